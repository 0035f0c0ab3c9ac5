#include <cstdio>

#include "check.h"
#include "link/capture.h"
#include "sched/model.h"

using namespace jc;
using jc::test::check;

namespace {

sched::Scenario bursts(int periods)
{
    link::BurstPlan plan;
    plan.periods = periods;
    return sched::make_scenario(link::frame_slots(link::plan_bursts(plan)));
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

}

int main()
{
    // NOMINAL BURSTS
    sched::Result nominal = sched::run(bursts(2));
    std::printf("nominal: %s\n", sched::describe(nominal).c_str());
    check(nominal.summary.lost == 0 && nominal.summary.estimated == 768, "768 windows estimated, none lost");
    check(nominal.summary.worst_latency_us < 500.0, "every correction within 500 us");
    check(nominal.summary.worst_latency_us > 300.0, "latency includes the send and one estimator job");
    bool complete = true;
    for (const sched::JobResult& job : nominal.jobs)
        complete = complete && job.reason == sched::CloseReason::complete && job.windows == 4;
    check(complete && nominal.jobs.size() == 192, "every job closes complete with four windows");
    const sched::JobResult* first = job_of(nominal, 0, 0);
    check(first && first->finished - first->started == (14336 + 64) * est_cycle_ticks,
          "a job holds the estimator 14,336 cycles plus overhead");
    check(nominal.summary.longest_hold_us < 300.0, "a half is free before event k+2 can arrive");
    check(nominal.summary.least_slack_us > 0.0, "every chain's half is free before its window k+2");

    // A SLOW ESTIMATOR RUNS OUT OF HALVES
    sched::Settings slow;
    slow.job_overhead = 768;
    sched::Result starved = sched::run(bursts(2), slow);
    check(starved.summary.no_free_half > 0 && starved.summary.least_slack_us < 0.0,
          "768 cycles of job overhead runs a chain out of halves");

    // CRC FAILURE MID-GROUP, GROUP 0 AND GROUP 7
    for (unsigned chain : {1u, 29u}) {
        sched::Scenario scenario = bursts(2);
        sched::set_fault(scenario, 0, chain, sched::FrameFault::bad_crc);
        sched::Result result = sched::run(scenario);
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
        sched::Settings earlier;
        earlier.rule = sched::Rule::later_event;
        sched::Result old = sched::run(scenario, earlier);
        std::printf("chain %u fails, later-event rule: %s\n", chain, sched::describe(old).c_str());
        check(!one_window_lost(old) && old.summary.no_free_half > 0,
              "later-event rule: losses continue for want of a free half");
    }

    // TIMEOUT AT THE END OF A BURST
    {
        sched::Scenario scenario = bursts(2);
        sched::set_fault(scenario, 11, 31, sched::FrameFault::bad_crc);
        sched::Result result = sched::run(scenario);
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
        sched::Result result = sched::run(scenario);
        check(window_of(result, 3, 9)->outcome == sched::Outcome::cut, "cut frame is dropped");
        check(window_of(result, 5, 17)->outcome == sched::Outcome::bad_header, "bad header never starts");
        check(result.summary.lost == 2 && result.losses.empty(), "two windows lost, link kept");
    }

    return jc::test::finish();
}
