#include "signal/check.h"
#include "signal/scenario.h"

#include <algorithm>
#include <cmath>

using namespace jc;

namespace {

struct Outcome {
    RunCounts counts;
    double diag_start = 0.0;   // true P diagonal when the blocks start
    double diag_peak = 0.0;    // largest during the blocks
    double phase_error = 0.0;
    double gain_error = 0.0;
    int lag = 0;
};

double true_diag(const EstRecord& record)
{
    return std::ldexp(double(record.p_diag_max) * 16.0, record.p_exp - 34);
}

// 50 ms of full load, then 100 ms of two equal narrow blocks at +-30.72 MHz.
Outcome run_blocks(const CorrConfig& corr_config)
{
    Scenario scenario;
    scenario.seed = 21;
    scenario.truth.base = Response{0.5, 40.0, 2.3};
    scenario.target.base_lag = 2;
    scenario.target.delay = 2 * 1024;
    scenario.traffic.push_back(TrafficSegment{0.05, full_load()});
    scenario.traffic.push_back(TrafficSegment{1e9, mirrored_blocks(10, 30.72e6)});

    GroupEstimator estimator;
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, corr_config);

    Outcome outcome;
    RunCounts before;
    for (int i = 0; i < 720; i++) {
        if (i == 240) {
            before = run.counts();
            outcome.diag_start = true_diag(run.record());
        }
        run.step();
        if (i >= 240)
            outcome.diag_peak = std::max(outcome.diag_peak, true_diag(run.record()));
    }
    outcome.counts = run.counts();
    outcome.counts.reacq -= before.reacq;
    outcome.counts.lag_moves -= before.lag_moves;
    outcome.counts.updated -= before.updated;
    outcome.phase_error = wrap_degrees(phase_deg(run.record().phase) - run.truth().phase_deg);
    outcome.gain_error = gain_db(run.record().gain) - run.truth().gain_db;
    outcome.lag = run.record().lag;
    return outcome;
}

bool clean(const Outcome& outcome)
{
    return outcome.counts.reacq == 0 && outcome.counts.lag_moves == 0 && outcome.diag_peak <= outcome.diag_start * 1.01
        && std::fabs(outcome.phase_error) <= 0.5 && std::fabs(outcome.gain_error) <= 0.1 && outcome.lag == 2;
}

void report(Check& check, const char* name, const Outcome& outcome, bool expect_clean)
{
    check(clean(outcome) == expect_clean,
          "%s: %lld updated, %lld re-acquisitions, %lld lag moves, lag %d, P diagonal %.3g to %.3g, "
          "phase error %.2f deg, gain error %.3f dB",
          name, (long long)outcome.counts.updated, (long long)outcome.counts.reacq,
          (long long)outcome.counts.lag_moves, outcome.lag, outcome.diag_start, outcome.diag_peak,
          outcome.phase_error, outcome.gain_error);
}

}

int main()
{
    Check check;

    // DEFAULT SETTINGS
    report(check, "default check", run_blocks(CorrConfig()), true);

    // CHECK SEEN TO FAIL
    // With the lag-two measure and the peak margin switched off, the same
    // traffic must wind P up or move the chain, and the same test must see it.
    CorrConfig open;
    open.rho1_max = 63;
    open.rho2_tol = 63;
    open.margin_shift = 31;
    report(check, "checks off", run_blocks(open), false);

    return check.finish();
}
