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

bool within_budget(const sched::Result& result)
{
    return result.summary.lost == 0 && result.summary.worst_latency_us < 500.0 && result.summary.least_slack_us > 0.0;
}

}

int main()
{
    // FULL LOAD, EVERY WINDOW UPDATING ITS CHAIN
    sched::Result result = sched::run(bursts(2));
    std::printf("as built: %s\n", sched::describe(result).c_str());
    check(result.summary.lost == 0 && result.summary.estimated == 768, "768 windows estimated, none lost");
    check(result.summary.worst_latency_us < 500.0, "every correction within 500 us");
    check(result.summary.least_slack_us > 0.0, "every chain's half is free before its window k+2");

    // The earlier model passes the same checks, and the sequence with the
    // move before window k + 1 fails them.
    sched::Result earlier = sched::run(bursts(2), sched::earlier_settings());
    std::printf("earlier model: %s\n", sched::describe(earlier).c_str());
    check(within_budget(earlier), "the earlier model meets the budget on the same bursts");
    sched::Settings next_window;
    next_window.lag_move = sched::LagMove::next_window;
    sched::Result before = sched::run(bursts(2), next_window);
    std::printf("move before window k + 1: %s\n", sched::describe(before).c_str());
    check(!within_budget(before) && before.summary.no_free_half > 0,
          "the move before window k + 1 misses the budget on the same bursts");

    return jc::test::finish();
}
