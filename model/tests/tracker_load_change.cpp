#include "signal/check.h"
#include "signal/scenario.h"

#include <algorithm>
#include <cmath>

using namespace jc;

namespace {

struct LoadCase {
    const char* name;
    Traffic before, after;
    uint64_t seed;
    double delay;
    bool alternate = false;   // after the change, each slot swaps before and after
    double random_span = 0;   // seconds after the change with a random load each slot
};

struct Outcome {
    int restarts = 0;
    int restart_window = -1;         // windows after the change
    int last_change = -1;            // window of the last slot boundary after the change
    bool held = true;                // every updated record from the change to the hold's end
    int released = 0;
    int outside = 0;                 // released records beyond a target
    int last_outside = -1;
    double worst_gain = 0, worst_phase = 0, worst_delay = 0;
    double diag_max = 0;             // true P diagonal
};

constexpr double CHANGE = 0.1;
constexpr double JUDGED = 0.1;
constexpr double SLOT = 0.5e-3;

Outcome run_case(const LoadCase& c, const EstConfig& config)
{
    Scenario scenario;
    scenario.seed = c.seed;
    scenario.traffic.push_back(TrafficSegment{CHANGE, c.before});
    if (c.alternate) {
        for (int slot = 1; slot <= int(JUDGED / SLOT); slot++)
            scenario.traffic.push_back(TrafficSegment{CHANGE + slot * SLOT, slot % 2 ? c.after : c.before});
    }

    // Loads that pass the excitation check, full load in a third of the slots
    Random random(c.seed * 7 + 1);
    for (int slot = 1; slot <= int(std::lround(c.random_span / SLOT)); slot++) {
        Traffic traffic = full_load();
        if (random.uniform() >= 0.35) {
            const int count = 82 + random.below(191);
            traffic = partial_load(random.below(273 - count + 1), count);
        }
        scenario.traffic.push_back(TrafficSegment{CHANGE + slot * SLOT, traffic});
    }
    scenario.traffic.push_back(TrafficSegment{1e9, c.after});
    scenario.truth.base = Response{-1.3, 75.0, c.delay};
    scenario.target.base_lag = 3;
    scenario.target.delay = 3 * 1024;

    GroupEstimator estimator(config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());

    Outcome outcome;
    const int first = int(std::lround(CHANGE * scenario.window_rate));
    if (c.random_span > 0)
        outcome.last_change = int(std::ceil(c.random_span * scenario.window_rate));
    const int windows = int(std::lround((CHANGE + JUDGED) * scenario.window_rate));
    int held_after_restart = 0;
    for (int i = 0; i < windows; i++) {
        run.step();
        const EstRecord& r = run.record();
        if (r.flags.load_changed && outcome.restarts++ == 0)
            outcome.restart_window = i - first;
        if (i < first || !r.flags.updated)
            continue;

        if (outcome.restarts == 0 || held_after_restart < config.load_hold_windows) {
            outcome.held &= r.flags.held;
            held_after_restart += outcome.restarts > 0;
        }
        if (r.flags.held)
            continue;

        const double gain = std::fabs(gain_db(r.gain) - run.truth().gain_db);
        const double phase = std::fabs(wrap_degrees(phase_deg(r.phase) - run.truth().phase_deg));
        const double delay = std::fabs(delay_samples(r.delay) - run.truth().delay);
        outcome.released++;
        outcome.worst_gain = std::max(outcome.worst_gain, gain);
        outcome.worst_phase = std::max(outcome.worst_phase, phase);
        outcome.worst_delay = std::max(outcome.worst_delay, delay);
        if (gain > 0.1 || phase > 0.5 || delay > 0.01) {
            outcome.outside++;
            outcome.last_outside = i - first;
        }
    }
    outcome.diag_max = estimator.statistics(0).diag_max;
    return outcome;
}

}

int main()
{
    Check check;
    const EstConfig config;
    EstConfig without;
    without.load_restart = false;

    // STEP CHANGES OF LOAD
    // Each case settles 100 ms on the first load and is judged for 100 ms
    // after the change, with the delay 0.4 sample off the lag where the
    // three-tap bias is largest.
    const LoadCase cases[] = {
        {"89 RB to full load", partial_load(72, 89), full_load(), 11, 3.4},
        {"full load to 89 RB", full_load(), partial_load(72, 89), 12, 2.6},
        {"upper half to lower half", partial_load(136, 137), partial_load(0, 137), 13, 3.4},
        {"full load to 82 RB at the upper edge", full_load(), partial_load(191, 82), 14, 2.6},
    };
    for (const LoadCase& c : cases) {
        const Outcome o = run_case(c, config);
        check(o.restarts == 1 && o.restart_window == LOAD_CONFIRM_WINDOWS && o.held,
              "%s: %d restart at window %d after the change, updated records %s from the change to %d after the "
              "restart",
              c.name, o.restarts, o.restart_window, o.held ? "held" : "not all held", config.load_hold_windows);
        check(o.diag_max <= 4.0, "%s: largest true P diagonal %.3f, within the reciprocal's range of 4", c.name,
              o.diag_max);
        check(o.released > 300 && o.outside == 0,
              "%s: %d of %d released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last %d windows after the "
              "change), largest errors %.3f dB, %.3f deg, %.4f samples",
              c.name, o.outside, o.released, o.last_outside, o.worst_gain, o.worst_phase, o.worst_delay);
    }

    // STEADY LOAD
    // Window-to-window scatter of the lag-one parts must not restart a chain
    // on an unchanging load.
    const LoadCase steady[] = {
        {"steady full load", full_load(), full_load(), 15, 3.3},
        {"steady 82 RB at the upper edge", partial_load(191, 82), partial_load(191, 82), 16, 3.3},
    };
    for (const LoadCase& c : steady) {
        const Outcome o = run_case(c, config);
        check(o.restarts == 0 && o.outside == 0, "%s: %d restarts, %d of %d released records beyond the targets",
              c.name, o.restarts, o.outside, o.released);
    }

    // LOAD CHANGING EVERY SLOT
    // The new load never stays long enough to confirm, so the chain is not
    // restarted. It is mixed from the second change on, and a fit this close
    // to its lag is released as without the setting.
    const LoadCase alternating = {"full load and 100 RB every slot", full_load(), partial_load(86, 100), 17, 3.05, true};
    const Outcome a = run_case(alternating, config);
    const Outcome a_built = run_case(alternating, without);
    check(a.restarts == 0 && a.released > 400 && a.released >= a_built.released - (LOAD_CONFIRM_WINDOWS + 1),
          "%s: %d restarts, %d of %d windows released (%d without the setting)", alternating.name, a.restarts,
          a.released, int(JUDGED * 4800), a_built.released);

    // A fit 0.3 sample off its lag is held on such a load, where the setting
    // off releases records beyond the targets.
    const LoadCase random_slots = {"random load every slot", full_load(), full_load(), 18, 3.3, false, JUDGED};
    const Outcome r = run_case(random_slots, config);
    const Outcome r_built = run_case(random_slots, without);
    check(r.outside == 0 && r_built.outside > 0,
          "%s, 0.3 sample off the lag: %d of %d released records beyond the targets, largest errors %.3f dB, "
          "%.3f deg, %.4f samples (%d of %d without the setting)",
          random_slots.name, r.outside, r.released, r.worst_gain, r.worst_phase, r.worst_delay, r_built.outside,
          r_built.released);

    // Once the load stays, the mixed chain restarts after LOAD_STEADY_WINDOWS
    // and fits the new load alone.
    const LoadCase settling = {"random load every slot for 50 ms, then 82 RB at the upper edge", full_load(),
                               partial_load(191, 82), 19, 2.7, false, 0.05};
    // The last slot's window can straddle the boundary, so the restart may
    // come one window later.
    const Outcome s = run_case(settling, config);
    const int settled = s.restart_window - s.last_change;
    check(s.restarts == 1 && settled >= LOAD_STEADY_WINDOWS && settled <= LOAD_STEADY_WINDOWS + 1,
          "%s: %d restart, %d windows after the last change of slot", settling.name, s.restarts, settled);
    check(s.released > 100 && s.outside == 0,
          "%s: %d of %d released records beyond the targets, largest errors %.3f dB, %.3f deg, %.4f samples",
          settling.name, s.outside, s.released, s.worst_gain, s.worst_phase, s.worst_delay);

    // WITHOUT THE SETTING
    // Without the rule the model keeps the old load's sums and fit, and
    // releases records beyond the targets long after the change.
    const Outcome old = run_case(cases[0], without);
    check(old.restarts == 0 && old.outside > 100,
          "without load_restart, %s: %d of %d released records beyond the targets, largest errors %.3f dB, "
          "%.3f deg, %.4f samples",
          cases[0].name, old.outside, old.released, old.worst_gain, old.worst_phase, old.worst_delay);

    return check.finish();
}
