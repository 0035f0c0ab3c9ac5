#include <cstdio>

#include "check.h"
#include "link/capture.h"
#include "sched/model.h"

using namespace jc;
using jc::test::check;

namespace {

sched::Scenario bursts(int periods, int events = 12)
{
    link::BurstPlan plan;
    plan.periods = periods;
    plan.events_per_period = events;
    return sched::make_scenario(link::frame_slots(link::plan_bursts(plan)));
}

sched::Settings deferred(sched::LagMove move, bool lean = false, bool queue = true)
{
    sched::Settings settings;
    settings.lag_move = move;
    settings.lean = lean;
    settings.request_queue = queue;
    return settings;
}

bool within_budget(const sched::Result& result)
{
    return result.summary.lost == 0 && result.summary.worst_latency_us < 500.0 && result.summary.least_slack_us > 0.0;
}

// Some job of a group starts before the last extraction result of the one before.
bool overlaps_extraction(const sched::Result& result)
{
    for (const sched::JobResult& job : result.jobs)
        for (const sched::JobResult& next : result.jobs)
            if (next.group == job.group && next.id > job.id && next.windows > 0 && job.windows > 0 &&
                next.started < job.extracted)
                return true;
    return false;
}

// Every record enters the crossing after the last result of its job.
bool records_after_results(const sched::Result& result)
{
    for (const sched::WindowResult& window : result.windows)
        if (window.job >= 0 && window.record < result.jobs[size_t(window.job)].extracted)
            return false;
    return true;
}

// Every job that waited long enough for its rows and decisions takes its
// reset and renormalization rounds only, 55 cycles from the take.
bool lean_heads(const sched::Result& result)
{
    int queued = 0;
    for (const sched::JobResult& job : result.jobs) {
        if (job.windows == 0 || job.started - job.runnable <= 48 * est_cycle_ticks)
            continue;
        ++queued;
        if ((job.updating - job.started) / est_cycle_ticks != 55)
            return false;
    }
    return queued > 0;
}

}

int main()
{
    // MOVE BEFORE WINDOW K + 2
    struct Variant {
        const char* name;
        sched::LagMove move;
        bool queue;
    };
    const Variant variants[] = {{"lag round, snapshot", sched::LagMove::extra_round, false},
                                {"reset round, snapshot", sched::LagMove::priming, false},
                                {"reset round, request queue", sched::LagMove::priming, true}};
    for (const Variant& variant : variants) {
        const char* name = variant.name;
        sched::Result result = sched::run(bursts(2), deferred(variant.move, false, variant.queue));
        std::printf("%s: %s\n", name, sched::describe(result).c_str());
        check(within_budget(result), "moves two windows later: 768 estimated, within 500 us, halves free in time");
        check(overlaps_extraction(result), "a job starts before the results of the group's job before");
        check(records_after_results(result), "every record follows its job's extraction");
        check(result.summary.capture_stalls == 0, "no job waits for the results or records of the job before");
    }

    // The sequence with the move before window k + 1 fails the overlap and
    // budget checks, and a record moved ahead of its extraction fails the
    // order check.
    sched::Result before = sched::run(bursts(2), deferred(sched::LagMove::next_window));
    check(!overlaps_extraction(before), "move before k + 1: no job starts before the results of the job before");
    check(!within_budget(before), "move before k + 1: the budget is missed");
    sched::Result early = sched::run(bursts(1, 1), deferred(sched::LagMove::priming));
    for (sched::WindowResult& window : early.windows)
        if (window.job >= 0)
            window.record = early.jobs[size_t(window.job)].updated;
    check(!records_after_results(early), "a record at the last update fails the order check");

    // A shared unit that is slower than an event makes the snapshots wait.
    sched::Settings slow = deferred(sched::LagMove::priming);
    slow.extract_cycles = 500;
    sched::Result starved = sched::run(bursts(1), slow);
    check(starved.summary.capture_stalls > 0, "500 cycles an extraction: settle rounds wait for the job before");

    // LEAST SEQUENCE
    sched::Result lean = sched::run(bursts(2), deferred(sched::LagMove::priming, true));
    std::printf("reset round, least sequence: %s\n", sched::describe(lean).c_str());
    check(within_budget(lean) && lean.summary.least_slack_us > 20.0, "least sequence adds to the half slack");
    check(lean_heads(lean), "a queued job goes straight to its reset round");
    check(!lean_heads(sched::run(bursts(2), deferred(sched::LagMove::priming))),
          "with its rows and decisions a queued job takes longer");
    sched::Result lean_now = sched::run(bursts(2), deferred(sched::LagMove::next_window, true));
    check(!within_budget(lean_now), "least sequence with the move before window k + 1 misses the budget");

    return jc::test::finish();
}
