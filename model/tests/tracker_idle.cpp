#include "signal/check.h"
#include "signal/scenario.h"

#include <cstring>

using namespace jc;

namespace {

struct Outcome {
    RunCounts counts;   // during the idle stretch only
    bool state_kept = false;
};

// 50 ms of full load, then an idle stretch with no transmit signal.
Outcome run_idle(const CorrConfig& corr_config, double idle_seconds)
{
    Scenario scenario;
    scenario.seed = 31;
    scenario.truth.base = Response{-1.0, 120.0, 1.55};
    scenario.target.base_lag = 2;
    scenario.target.delay = 2 * 1024;
    scenario.traffic.push_back(TrafficSegment{0.05, full_load()});
    scenario.traffic.push_back(TrafficSegment{1e9, idle_traffic()});

    GroupEstimator estimator;
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, corr_config);

    for (int i = 0; i < 240; i++)
        run.step();
    const RunCounts before = run.counts();
    const ChainState saved = estimator.chain(0);
    const int idle_windows = int(idle_seconds * 4800.0 + 0.5);
    for (int i = 0; i < idle_windows; i++)
        run.step();

    Outcome outcome;
    outcome.counts = run.counts();
    outcome.counts.reacq -= before.reacq;
    outcome.counts.lag_moves -= before.lag_moves;
    outcome.counts.updated -= before.updated;
    const ChainState& now = estimator.chain(0);
    outcome.state_kept = std::memcmp(&now.rls, &saved.rls, sizeof(RlsState)) == 0 && now.lag == saved.lag
                      && now.gain == saved.gain && now.phase == saved.phase && now.delay == saved.delay;
    return outcome;
}

bool clean(const Outcome& outcome)
{
    return outcome.counts.reacq == 0 && outcome.counts.lag_moves == 0 && outcome.counts.updated == 0
        && outcome.state_kept;
}

}

int main()
{
    Check check;

    // IDLE STRETCHES
    for (double seconds : {0.001, 0.1}) {
        const Outcome outcome = run_idle(CorrConfig(), seconds);
        check(clean(outcome), "%.0f ms idle: %lld updated, %lld re-acquisitions, %lld lag moves, state %s",
              seconds * 1e3, (long long)outcome.counts.updated, (long long)outcome.counts.reacq,
              (long long)outcome.counts.lag_moves, outcome.state_kept ? "kept" : "changed");
    }

    // CHECK SEEN TO FAIL
    // Without the excitation check every idle window updates and its random
    // peak soon re-acquires the chain.
    CorrConfig open;
    open.energy_min = 0;
    open.peak_min = 0;
    open.margin_shift = 31;
    open.rho1_max = 63;
    open.rho2_tol = 63;
    const Outcome opened = run_idle(open, 0.01);
    check(!clean(opened), "10 ms idle with the check off: %lld updated, %lld re-acquisitions, caught",
          (long long)opened.counts.updated, (long long)opened.counts.reacq);

    return check.finish();
}
