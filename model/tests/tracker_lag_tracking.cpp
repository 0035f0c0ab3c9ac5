#include "signal/check.h"
#include "signal/scenario.h"

#include <cmath>

using namespace jc;

namespace {

struct Outcome {
    RunCounts counts;
    int lag = 0;
    int held_after_jump = 0;
    double delay_error = 0, gain_error = 0, phase_error = 0;
};

// Full load, with the delay changed by the given steps.
Outcome run_delay_steps(const std::vector<TruthStep>& steps, double seconds, const EstConfig& config)
{
    Scenario scenario;
    scenario.seed = 81;
    scenario.truth.base = Response{0.7, -35.0, 2.3};
    scenario.truth.steps = steps;
    scenario.target.base_lag = 2;
    scenario.target.delay = 2 * 1024;
    scenario.traffic.push_back(TrafficSegment{1e9, full_load()});

    GroupEstimator estimator(config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());

    Outcome outcome;
    const int windows = int(seconds * 4800.0);
    for (int i = 0; i < windows; i++) {
        run.step();
        if (run.counts().reacq > 1 && run.record().flags.held)
            outcome.held_after_jump++;
    }
    outcome.counts = run.counts();
    outcome.lag = run.record().lag;
    outcome.delay_error = delay_samples(run.record().delay) - run.truth().delay;
    outcome.gain_error = gain_db(run.record().gain) - run.truth().gain_db;
    outcome.phase_error = wrap_degrees(phase_deg(run.record().phase) - run.truth().phase_deg);
    return outcome;
}

bool tracked(const Outcome& o)
{
    return std::fabs(o.delay_error) <= 0.01 && std::fabs(o.gain_error) <= 0.1 && std::fabs(o.phase_error) <= 0.5;
}

std::vector<TruthStep> creeping_delay()
{
    std::vector<TruthStep> steps;
    for (int k = 1; k <= 4; k++)
        steps.push_back(TruthStep{0.05 * k, Response{0.0, 0.0, 0.25}});
    return steps;
}

}

int main()
{
    Check check;

    // LAG MOVE
    // The delay creeps from 2.3 to 3.3 samples in steps of a quarter sample.
    const Outcome move = run_delay_steps(creeping_delay(), 0.35, EstConfig());
    check(tracked(move) && move.lag == 3 && move.counts.lag_moves == 1 && move.counts.reacq == 1,
          "delay 2.3 to 3.3: lag %d after %lld move, %lld acquisition, errors %+.4f samples %+.4f dB %+.3f deg",
          move.lag, (long long)move.counts.lag_moves, (long long)move.counts.reacq, move.delay_error,
          move.gain_error, move.phase_error);

    // RE-ACQUISITION AND HOLD
    // A jump of three samples puts the peak far from the lag in use.
    const Outcome jump = run_delay_steps({TruthStep{0.05, Response{0.0, 0.0, 3.0}}}, 0.2, EstConfig());
    check(tracked(jump) && jump.lag == 5 && jump.counts.reacq == 2 && jump.held_after_jump == 16,
          "jump of 3 samples: lag %d, %lld acquisitions, %d held records after the jump, errors %+.4f samples",
          jump.lag, (long long)jump.counts.reacq, jump.held_after_jump, jump.delay_error);

    // CHECK SEEN TO FAIL
    // With the move threshold at its largest the lag cannot follow the creep.
    EstConfig stuck;
    stuck.move_threshold = 1023;
    const Outcome frozen = run_delay_steps(creeping_delay(), 0.35, stuck);
    check(!tracked(frozen), "lag moves off: lag %d, delay error %+.4f samples, caught", frozen.lag,
          frozen.delay_error);

    return check.finish();
}
