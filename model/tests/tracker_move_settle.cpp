#include "signal/check.h"
#include "signal/scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

using namespace jc;

namespace {

struct MoveCase {
    const char* name;
    Traffic traffic;
    uint64_t seed;
    int lag;
    Response truth;
    double ramp;          // samples per second from 30 ms on, or 0
    double step;          // samples at 30 ms
    double seconds;
};

struct Settle {
    int moves = 0;
    int moved_at = -1;
    int lag_before = 0, lag_after = 0;
    int held = 0;                     // held records from the move on
    bool correction_kept = true;      // while held
    int released = 0;
    int outside = 0;                  // released records beyond a target
    int last_outside = -1;            // windows after the move
    double worst_gain = 0, worst_phase = 0, worst_delay = 0;
};

Settle run_case(const MoveCase& c, const EstConfig& config)
{
    Scenario scenario;
    scenario.seed = c.seed;
    scenario.traffic.push_back(TrafficSegment{1e9, c.traffic});
    scenario.truth.base = c.truth;
    if (c.step != 0.0)
        scenario.truth.steps.push_back(TruthStep{0.03, Response{0.0, 0.0, c.step}});
    if (c.ramp != 0.0) {
        const int windows = int((c.seconds - 0.03) * 4800.0);
        for (int i = 0; i < windows; i++)
            scenario.truth.steps.push_back(TruthStep{0.03 + i / 4800.0, Response{0.0, 0.0, c.ramp / 4800.0}});
    }
    scenario.target.base_lag = c.lag;
    scenario.target.delay = c.lag * 1024;

    GroupEstimator estimator(config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());

    Settle s;
    int last_lag = c.lag;
    int16_t kept[3] = {};
    const int windows = int(c.seconds * 4800.0);
    for (int i = 0; i < windows; i++) {
        run.step();
        const EstRecord& r = run.record();
        if (r.flags.lag_moved) {
            s.moves++;
            if (s.moved_at < 0) {
                s.moved_at = i;
                s.lag_before = last_lag;
                s.lag_after = r.lag;
            }
        }
        last_lag = r.lag;
        if (s.moved_at < 0 || i - s.moved_at > 200 || !r.flags.updated)
            continue;

        if (r.flags.held) {
            if (s.held == 0) {
                kept[0] = r.cor_gain;
                kept[1] = r.cor_phase;
                kept[2] = r.cor_delay;
            } else if (r.cor_gain != kept[0] || r.cor_phase != kept[1] || r.cor_delay != kept[2]) {
                s.correction_kept = false;
            }
            s.held++;
            continue;
        }

        const double gain = std::fabs(gain_db(r.gain) - run.truth().gain_db);
        const double phase = std::fabs(wrap_degrees(phase_deg(r.phase) - run.truth().phase_deg));
        const double delay = std::fabs(delay_samples(r.delay) - run.truth().delay);
        s.released++;
        s.worst_gain = std::max(s.worst_gain, gain);
        s.worst_phase = std::max(s.worst_phase, phase);
        s.worst_delay = std::max(s.worst_delay, delay);
        if (gain > 0.1 || phase > 0.5 || delay > 0.01) {
            s.outside++;
            s.last_outside = i - s.moved_at;
        }
    }
    return s;
}

long long run_load_change(const EstConfig& config, int& first_lag, int& last_lag)
{
    Scenario scenario;
    scenario.seed = 3;
    scenario.traffic.push_back(TrafficSegment{0.33, partial_load(72, 89)});
    scenario.traffic.push_back(TrafficSegment{0.53, idle_traffic()});
    scenario.traffic.push_back(TrafficSegment{1e9, full_load()});
    scenario.truth.base = Response{0.4, 30.0, 2.75};
    for (int i = 0; i < 1440; i++)
        scenario.truth.steps.push_back(TruthStep{0.03 + i / 4800.0, Response{0.0, 0.0, -0.305 / 1440}});
    scenario.target.base_lag = 3;
    scenario.target.delay = 3 * 1024;

    GroupEstimator estimator(config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());
    first_lag = 0;
    last_lag = 0;
    for (int i = 0; i < int(0.75 * 4800); i++) {
        run.step();
        if (run.record().flags.lag_moved && first_lag == 0)
            first_lag = run.record().lag;
        last_lag = run.record().lag;
    }
    return run.counts().lag_moves;
}

}

int main()
{
    Check check;
    const EstConfig config;

    // LAG MOVES
    // The delay step of the acceptance record's scratch run, then slow drifts
    // across the move threshold both ways at full and partial load.
    const MoveCase cases[] = {
        {"step 3.25 to 3.85, full load", full_load(), 20005, 3, Response{0.5, 20.0, 3.25}, 0.0, 0.6, 0.09},
        {"drift up from 3.45, full load", full_load(), 31, 3, Response{-1.2, 140.0, 3.45}, 0.3, 0.0, 0.62},
        {"drift down from 2.55, 137 RB", partial_load(0, 137), 32, 3, Response{1.7, -60.0, 2.55}, -0.3, 0.0, 0.62},
    };

    for (const MoveCase& c : cases) {
        const Settle s = run_case(c, config);
        const int direction = c.ramp + c.step > 0 ? 1 : -1;
        check(s.moves == 1 && s.lag_after == s.lag_before + direction,
              "%s: %d move, lag %d to %d at window %d", c.name, s.moves, s.lag_before, s.lag_after, s.moved_at);
        check(s.held == config.hold_windows && s.correction_kept,
              "%s: %d updated records held from the move on, correction %s", c.name, s.held,
              s.correction_kept ? "kept" : "changed");
        check(s.released > 150 && s.outside == 0,
              "%s: %d of %d released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last %d windows after the "
              "move), largest errors %.3f dB, %.3f deg, %.4f samples",
              c.name, s.outside, s.released, s.last_outside, s.worst_gain, s.worst_phase, s.worst_delay);
    }

    // MOVE AFTER A CHANGE OF LOAD
    // Without the restart rule a fit trained on 89 RB reads beyond the
    // threshold for a few full-load windows and moves the lag although the
    // truth stays 0.555 sample inside it. The settling fit at the new lag
    // must not move straight back. With the rule the windows after the
    // change are held, so they count no move.
    EstConfig without = config;
    without.load_restart = false;
    int first_lag = 0, last_lag = 0;
    const long long moves = run_load_change(without, first_lag, last_lag);
    check(moves == 1 && first_lag == 2 && last_lag == 2, "change of load: %lld moves, first to lag %d, lag %d at the end",
          moves, first_lag, last_lag);
    const long long restarted_moves = run_load_change(config, first_lag, last_lag);
    check(restarted_moves == 0 && last_lag == 3, "restart after a change of load: %lld moves, lag %d at the end",
          restarted_moves, last_lag);

    return check.finish();
}
