#include "signal/check.h"
#include "signal/scenario.h"

#include <cmath>
#include <vector>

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

// One chain fed window by window, with the correlator's peak given by the
// caller instead of measured, so that a re-acquisition can be placed on any
// window.
class DirectChain {
public:
    DirectChain(int base_lag, uint64_t seed) : source_(seed)
    {
        targets_[0].base_lag = base_lag;
        targets_[0].delay = base_lag * 1024;
        estimator_.power_up(targets_);
    }

    const EstRecord& step(double delay, int peak_lag)
    {
        source_.make(full_load(), Response{0.5, 20.0, delay}, Response(), window_);
        EstJob job;
        job.event_id = uint16_t(records_.size());
        job.present[0] = true;
        job.excite[0] = true;
        job.peak_lag[0] = peak_lag;
        job.peak_far[0] = std::abs(peak_lag - estimator_.chain(0).lag) >= 2;
        const WindowSamples samples{window_.x_re, window_.x_im, window_.y_re, window_.y_im};
        EstRecord record;
        estimator_.run_one(0, job, samples, targets_[0], 0, record);
        records_.push_back(record);
        return records_.back();
    }

    int lag() const { return estimator_.chain(0).lag; }
    bool move_decided() const { return estimator_.chain(0).move_next != 0; }
    const std::vector<EstRecord>& records() const { return records_; }

    int moves_flagged(size_t from = 0) const
    {
        int count = 0;
        for (size_t i = from; i < records_.size(); i++)
            count += records_[i].flags.lag_moved;
        return count;
    }

private:
    GroupEstimator estimator_;
    ChainTarget targets_[GROUP_CHAINS];
    WindowSource source_;
    Window window_;
    std::vector<EstRecord> records_;
};

// The chain settles at lag 2, then the delay jumps to 2.8 samples. The fits
// cross the move threshold some windows later, at window j, and window j + 1
// decides a move up. A first run finds j. In the second, far peaks from
// window j on make job j + 2 re-acquire the chain, and without them job j + 3
// makes the move.
struct MoveCase {
    int decided = -1;           // window j + 1
    bool flag_on_decider = false;
    bool flag_on_reset = false;
    bool flag_on_maker = false;
    bool reacq = false;
    int lag_after = 0;          // record j + 2
    int lag_made = 0;           // record j + 3
    int flagged = 0;
};

constexpr int SETTLE_WINDOWS = 40;

int first_beyond()
{
    DirectChain probe(2, 91);
    for (int i = 0; i < SETTLE_WINDOWS; i++)
        probe.step(2.05, 2);
    for (int i = SETTLE_WINDOWS; i < SETTLE_WINDOWS + 200; i++) {
        probe.step(2.8, 2);
        if (probe.move_decided())
            return i - 1;
    }
    return -1;
}

MoveCase deferred_move(int j, bool far_peaks)
{
    MoveCase outcome;
    if (j < SETTLE_WINDOWS)
        return outcome;
    DirectChain chain(2, 91);
    for (int i = 0; i < SETTLE_WINDOWS; i++)
        chain.step(2.05, 2);
    for (int i = SETTLE_WINDOWS; i < j + 4; i++)
        chain.step(2.8, far_peaks && i >= j ? 5 : 2);
    outcome.decided = j + 1;
    const std::vector<EstRecord>& records = chain.records();
    outcome.flag_on_decider = records[size_t(j + 1)].flags.lag_moved;
    outcome.flag_on_reset = records[size_t(j + 2)].flags.lag_moved;
    outcome.flag_on_maker = records[size_t(j + 3)].flags.lag_moved;
    outcome.reacq = records[size_t(j + 2)].flags.reacq;
    outcome.lag_after = records[size_t(j + 2)].lag;
    outcome.lag_made = records[size_t(j + 3)].lag;
    outcome.flagged = chain.moves_flagged();
    return outcome;
}

// A chain at the given lag whose fits stay a long way beyond the threshold.
struct LimitCase {
    int lag = 0;
    int flagged = 0;
    int lag_min = 1000, lag_max = -1000;
};

LimitCase pushed(int base_lag, double offset, int windows)
{
    DirectChain chain(base_lag, 93);
    LimitCase outcome;
    for (int i = 0; i < windows; i++) {
        const EstRecord& record = chain.step(chain.lag() + offset, chain.lag());
        outcome.lag_min = std::min(outcome.lag_min, record.lag);
        outcome.lag_max = std::max(outcome.lag_max, record.lag);
    }
    outcome.lag = chain.lag();
    outcome.flagged = chain.moves_flagged();
    return outcome;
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

    // MOVE BEFORE WINDOW K + 2
    // Without far peaks, job j + 3 makes the move and flags its record.
    const int j = first_beyond();
    const MoveCase made = deferred_move(j, false);
    check(!made.flag_on_decider && !made.reacq && made.lag_after == 2 && made.lag_made == 3 && made.flag_on_maker
              && made.flagged == 1,
          "move decided by window %d: lag %d at job j + 2 and %d at job j + 3, %d record flagged, the maker's %s",
          made.decided, made.lag_after, made.lag_made, made.flagged, made.flag_on_maker ? "yes" : "no");

    // A move decided by window j + 1 and cancelled by the reset of job j + 2
    // flags no record.
    const MoveCase cancelled = deferred_move(j, true);
    check(cancelled.reacq && cancelled.lag_after == 5 && !cancelled.flag_on_decider && !cancelled.flag_on_reset
              && cancelled.flagged == 0,
          "L2 move cancelled by the reset of job j + 2: re-acquired at lag %d, %d records flagged lag_moved",
          cancelled.lag_after, cancelled.flagged);

    // LAG LIMIT
    // Fits 0.8 sample beyond the lag would move it every third window.
    const LimitCase below = pushed(93, 0.8, 150);
    check(below.lag == 96 && below.flagged == 3 && below.lag_max == 96,
          "chain from lag 93 moving up: lag %d after %d moves", below.lag, below.flagged);
    const LimitCase top = pushed(96, 0.8, 150);
    check(top.lag == 96 && top.lag_max == 96 && top.flagged == 0,
          "L6 chain at lag 96 moving up: lag %d to %d, %d moves", top.lag_min, top.lag_max, top.flagged);
    const LimitCase bottom = pushed(-96, -0.8, 150);
    check(bottom.lag == -96 && bottom.lag_min == -96 && bottom.flagged == 0,
          "L6 chain at lag -96 moving down: lag %d to %d, %d moves", bottom.lag_min, bottom.lag_max, bottom.flagged);

    DirectChain high_base(120, 95);
    DirectChain low_base(-120, 95);
    check(high_base.lag() == 96 && low_base.lag() == -96, "L6 base lags 120 and -120 give lags %d and %d",
          high_base.lag(), low_base.lag());

    DirectChain high_peak(90, 97), low_peak(-90, 97);
    high_peak.step(90.0, 90);
    low_peak.step(-90.0, -90);
    for (int i = 0; i < 3; i++) {
        high_peak.step(90.0, 110);
        low_peak.step(-90.0, -110);
    }
    check(high_peak.records().back().flags.reacq && high_peak.lag() == 96 && low_peak.records().back().flags.reacq
              && low_peak.lag() == -96,
          "L6 re-acquisition at peaks 110 and -110 gives lags %d and %d", high_peak.lag(), low_peak.lag());

    // CHECK SEEN TO FAIL
    // With the move threshold at its largest the lag cannot follow the creep.
    EstConfig stuck;
    stuck.move_threshold = 1023;
    const Outcome frozen = run_delay_steps(creeping_delay(), 0.35, stuck);
    check(!tracked(frozen), "lag moves off: lag %d, delay error %+.4f samples, caught", frozen.lag,
          frozen.delay_error);

    return check.finish();
}
