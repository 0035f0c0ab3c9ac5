#include <algorithm>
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

// Frozen windows take every step of a job but the extraction. The design
// keeps up with them at full load, so the closing rules are compared on them.
// sched_budget runs the same bursts with every window updating its chain.
sched::Settings frozen()
{
    sched::Settings settings;
    settings.exciting = false;
    return settings;
}

// One window lost and every correction inside the slot
bool one_window_lost(const sched::Result& result)
{
    return result.summary.lost == 1 && result.summary.worst_latency_us < 500.0;
}

const sched::JobResult* job_of(const sched::Result& result, int group, unsigned event)
{
    for (const sched::JobResult& job : result.jobs)
        if (job.group == group && job.event == event)
            return &job;
    return nullptr;
}

const sched::WindowResult* window_of(const sched::Result& result, unsigned event, unsigned chain)
{
    for (const sched::WindowResult& window : result.windows)
        if (window.event == event && window.chain == chain)
            return &window;
    return nullptr;
}

int64_t cycles(Ticks ticks)
{
    return ticks / est_cycle_ticks;
}

// Every job of a group starts after the last extraction result of the one before.
bool jobs_wait_for_results(const sched::Result& result)
{
    for (const sched::JobResult& job : result.jobs)
        for (const sched::JobResult& next : result.jobs)
            if (next.group == job.group && next.id > job.id && job.windows > 0 && next.windows > 0 &&
                next.started < job.extracted)
                return false;
    return true;
}

// Records of a job leave 8 cycles apart, the first 5 to 12 cycles after it is offered.
bool records_polled(const sched::Result& result)
{
    for (const sched::WindowResult& window : result.windows) {
        if (window.job < 0 || window.record < 0)
            continue;
        int64_t after = cycles(window.record - result.jobs[size_t(window.job)].recording) - 8 * (window.chain % 4);
        if (after < 5 || after > 12)
            return false;
    }
    return true;
}

// Jobs of groups p + 4 become runnable within a few cycles of their time
// with a correlator of their own.
int64_t share_delay(const sched::Result& shared, const sched::Result& own)
{
    int64_t longest = 0;
    for (const sched::JobResult& job : shared.jobs) {
        const sched::JobResult* alone = job_of(own, job.group, job.event);
        if (alone)
            longest = std::max(longest, cycles(job.runnable - alone->runnable));
    }
    return longest;
}

}

int main()
{
    // NOMINAL BURSTS
    sched::Result nominal = sched::run(bursts(2), frozen());
    std::printf("nominal: %s\n", sched::describe(nominal).c_str());
    check(nominal.summary.lost == 0 && nominal.summary.estimated == 768, "768 windows estimated, none lost");
    check(nominal.summary.worst_latency_us < 500.0, "every correction within 500 us");
    check(nominal.summary.worst_latency_us > 300.0, "latency includes the send and one estimator job");
    bool complete = true;
    for (const sched::JobResult& job : nominal.jobs)
        complete = complete && job.reason == sched::CloseReason::complete && job.windows == 4;
    check(complete && nominal.jobs.size() == 192, "every job closes complete with four windows");
    const sched::JobResult* first = job_of(nominal, 0, 0);
    check(first && first->updated - first->updating == 512 * 28 * est_cycle_ticks,
          "a job runs 512 update rounds of 28 cycles");
    check(nominal.summary.least_slack_us > 0.0, "every chain's half is free before its window k+2");

    // A SLOW ESTIMATOR RUNS OUT OF HALVES
    sched::Settings slow = frozen();
    slow.job_overhead = 256;
    sched::Result starved = sched::run(bursts(2), slow);
    check(starved.summary.no_free_half > 0 && starved.summary.least_slack_us < 0.0,
          "256 more cycles a job runs a chain out of halves");

    // EXTRACTION OF ONE EVENT
    // Each group finishes alone, so the shared unit serves its four chains
    // one after another without waiting for another group.
    sched::Result single = sched::run(bursts(1, 1));
    bool alone = single.jobs.size() == 8;
    for (const sched::JobResult& job : single.jobs) {
        int64_t extraction = cycles(job.extracted - job.updated);
        std::printf("group %d: results %lld cycles after the last update\n", job.group, (long long)extraction);
        alone = alone && extraction >= 4 * 167 && extraction <= 28 + 776;
    }
    check(alone, "one group's four results within a round and 776 cycles of its last update");
    check(records_polled(single), "records polled one group a cycle, 8 cycles apart");
    sched::Settings unpolled;
    unpolled.polled_records = false;
    check(!records_polled(sched::run(bursts(1, 1), unpolled)), "a collector that takes every cycle fails the poll check");

    // NEXT JOB WAITS FOR THE RESULTS
    // Only with the move before window k + 1. With the move before k + 2 the
    // next job starts beside the results (sched_lag_move).
    sched::Settings next_window;
    next_window.lag_move = sched::LagMove::next_window;
    check(jobs_wait_for_results(sched::run(bursts(2), next_window)),
          "move before window k + 1: every job starts after the results of the group's job before");
    sched::Result earlier = sched::run(bursts(2), sched::earlier_settings());
    check(!jobs_wait_for_results(earlier), "per-group extraction of the earlier model fails the same check");

    // SHARED CORRELATORS
    sched::Settings own = frozen();
    own.shared_correlator = false;
    int64_t normal_delay = share_delay(nominal, sched::run(bursts(2), own));
    std::printf("sharing delays a job by at most %lld cycles\n", (long long)normal_delay);
    check(normal_delay <= 8, "sharing adds no wait in normal traffic");
    sched::Settings slow_shared = frozen();
    slow_shared.correlate_cycles = 2500;
    sched::Settings slow_own = slow_shared;
    slow_own.shared_correlator = false;
    int64_t slow_delay = share_delay(sched::run(bursts(1), slow_shared), sched::run(bursts(1), slow_own));
    std::printf("at 2,500 cycles a window sharing delays a job by %lld cycles\n", (long long)slow_delay);
    check(slow_delay > 1000, "at 2,500 cycles a window group p + 4 waits for group p");

    // CRC FAILURE MID-GROUP, GROUP 0 AND GROUP 7
    for (unsigned chain : {1u, 29u}) {
        sched::Scenario scenario = bursts(2);
        sched::set_fault(scenario, 0, chain, sched::FrameFault::bad_crc);
        sched::Result result = sched::run(scenario, frozen());
        std::printf("chain %u fails: %s\n", chain, sched::describe(result).c_str());
        check(one_window_lost(result), "group close rule: one window lost, latency inside the slot");
        const sched::WindowResult* lost = window_of(result, 0, chain);
        check(lost && lost->outcome == sched::Outcome::bad_crc, "the failed window is the one lost");
        const sched::JobResult* job = job_of(result, int(chain / 4), 0);
        check(job && job->windows == 3 && job->reason == sched::CloseReason::later_frame,
              "event 0 runs with a frozen slot, closed by the next frame");
        bool in_step = true;
        for (const sched::JobResult& later : result.jobs)
            if (later.group == int(chain / 4) && later.event > 0)
                in_step = in_step && later.windows == 4;
        check(in_step, "every later event of the group runs with four windows");

        // the later-event rule on the same input must fail the same check
        sched::Settings later = frozen();
        later.rule = sched::Rule::later_event;
        sched::Result old = sched::run(scenario, later);
        std::printf("chain %u fails, later-event rule: %s\n", chain, sched::describe(old).c_str());
        check(!one_window_lost(old) && old.summary.no_free_half > 0,
              "later-event rule: losses continue for want of a free half");
    }

    // TIMEOUT AT THE END OF A BURST
    {
        sched::Scenario scenario = bursts(2);
        sched::set_fault(scenario, 11, 31, sched::FrameFault::bad_crc);
        sched::Result result = sched::run(scenario, frozen());
        const sched::JobResult* job = job_of(result, 7, 11);
        check(job && job->reason == sched::CloseReason::timeout && job->windows == 3,
              "last group of a burst closes on the 40 us timeout");
        check(job && job->closed - job->opened >= 3687 * est_cycle_ticks &&
                  job->closed - job->opened < 3690 * est_cycle_ticks,
              "timeout is 3,687 cycles after the first window");
        check(one_window_lost(result), "timeout case keeps the slot");
    }

    // CUT FRAME AND HEADER FAILURE
    {
        link::BurstPlan plan;
        std::vector<link::FrameSlot> slots = link::frame_slots(link::plan_bursts(plan));
        link::cut_frame(slots, 3, 9, 300);
        sched::Scenario scenario = sched::make_scenario(slots);
        sched::set_fault(scenario, 5, 17, sched::FrameFault::bad_header);
        sched::Result result = sched::run(scenario, frozen());
        check(window_of(result, 3, 9)->outcome == sched::Outcome::cut, "cut frame is dropped");
        check(window_of(result, 5, 17)->outcome == sched::Outcome::bad_header, "bad header never starts");
        check(result.summary.lost == 2 && result.losses.empty(), "two windows lost, link kept");
    }

    return jc::test::finish();
}
