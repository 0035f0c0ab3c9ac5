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

// Every window that is not a failed frame gets its record after its job's
// last result.
bool every_request_served(const sched::Result& result, int failed)
{
    int estimated = 0;
    for (const sched::WindowResult& window : result.windows) {
        if (window.outcome != sched::Outcome::estimated)
            continue;
        ++estimated;
        if (window.record < 0 || window.job < 0 || window.record < result.jobs[size_t(window.job)].extracted)
            return false;
    }
    return estimated == int(result.windows.size()) - failed;
}

void print(const char* name, const sched::Result& result)
{
    std::printf("%s: %s, %d settle rounds repeated, %d requests queued at most\n", name,
                sched::describe(result).c_str(), result.summary.settle_repeats, result.summary.queue_peak);
}

}

int main()
{
    // NOMINAL BURSTS
    // A group's chains are offered 7 cycles apart and the input register
    // takes 5 to write one, so no settle round repeats.
    sched::Result nominal = sched::run(bursts(2));
    print("nominal", nominal);
    check(every_request_served(nominal, 0) && nominal.summary.settle_repeats == 0,
          "every request queued in its settle round and served");
    check(nominal.summary.queue_peak <= 4, "at most one group's requests in the queue");

    // GROUP 1 OVERTAKES GROUP 0
    // Group 1 loses its frames of events 0 and 1, and its later jobs run
    // back to back with group 0's.
    sched::Scenario overtaken = bursts(2);
    for (unsigned event : {0u, 1u})
        for (unsigned chain = 4; chain < 8; ++chain)
            sched::set_fault(overtaken, event, chain, sched::FrameFault::bad_crc);
    sched::Result behind = sched::run(overtaken);
    print("group 1 loses events 0 and 1", behind);
    check(every_request_served(behind, 8), "only the eight failed windows are lost");
    check(behind.summary.worst_latency_us < 500.0 && behind.summary.least_slack_us > 0.0,
          "latency and halves within the budget");
    check(behind.summary.queue_peak > 4, "two groups' requests in the queue together");

    // REPEATED SETTLE ROUNDS
    // An input register that takes longer than a slot refuses a group's next
    // chain. The settle round repeats and every request is still served, but
    // without the repeat the refused windows get no estimate.
    sched::Settings slow;
    slow.queue_write_cycles = 10;
    sched::Result repeated = sched::run(bursts(2), slow);
    print("10 cycles a write", repeated);
    check(repeated.summary.settle_repeats > 0 && every_request_served(repeated, 0),
          "refused offers are repeated and served");
    slow.settle_repeat = false;
    sched::Result dropped = sched::run(bursts(2), slow);
    print("10 cycles a write, no repeat", dropped);
    check(!every_request_served(dropped, 0), "without the repeat refused offers are lost, caught");

    return jc::test::finish();
}
