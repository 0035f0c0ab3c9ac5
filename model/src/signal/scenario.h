#pragma once
#include <cstdint>
#include <vector>

#include "signal/traffic.h"
#include "tracker/tracker.h"

namespace jc {

// Temperature-like slow drift of one quantity.
struct Drift {
    double amplitude = 0.0;
    double period = 1.0;   // seconds
    double phase = 0.0;    // radians
};

struct TruthStep {
    double time = 0.0;
    Response change;
};

struct TruthPlan {
    Response base;
    Drift gain, phase, delay;
    std::vector<TruthStep> steps;

    Response at(double time) const;
};

struct TrafficSegment {
    double end = 1e9;   // seconds
    Traffic traffic;
};

struct Scenario {
    TruthPlan truth;
    std::vector<TrafficSegment> traffic;
    ChainTarget target;
    Response corrector;                    // correction in the ASIC at the start
    bool closed_loop = true;
    bool reference_after_corrector = true;
    bool fast = false;
    double window_rate = 4800.0;
    uint64_t seed = 1;
};

struct RunCounts {
    int64_t windows = 0;
    int64_t updated = 0;
    int64_t frozen = 0;
    int64_t reacq = 0;
    int64_t lag_moves = 0;
};

// One chain of a group estimator driven by a scenario, window by window, with
// the ASIC's corrector in the loop.
class ChainRun {
public:
    ChainRun(const Scenario& scenario, GroupEstimator& estimator, int index, const CorrConfig& corr_config);

    void step();
    double time() const { return double(window_index_) / scenario_.window_rate; }

    const Response& truth() const { return truth_; }
    const Response& corrector() const { return corrector_; }
    const EstRecord& record() const { return record_; }
    const CorrResult& correlation() const { return correlation_; }
    const RunCounts& counts() const { return counts_; }
    const Window& window() const { return window_; }

private:
    const Traffic& traffic_at(double time);

    Scenario scenario_;
    GroupEstimator& estimator_;
    int index_;
    CorrConfig corr_config_;
    WindowSource source_;
    int64_t window_index_ = 0;
    size_t segment_ = 0;
    Response truth_, corrector_;
    Window window_;
    CorrResult correlation_;
    EstRecord record_;
    RunCounts counts_;
};

double gain_db(int16_t value);
double phase_deg(int16_t value);
double delay_samples(int16_t value);

}

namespace jc {

// Step test of the requirements: the tracker settles on a chain, the chain
// steps by 1 dB and 5 degrees, and the estimate is compared with the truth
// a set time later.
struct StepSpec {
    uint64_t seed = 1;
    std::vector<TrafficSegment> traffic;
    int lag = 2;
    double fraction = 0.0;
    double gain_db = 0.0;
    double phase_deg = 0.0;
    double settle = 0.1;   // seconds before the step
    double after = 0.1;    // seconds after the step
    Response step{1.0, 5.0, 0.0};
    std::vector<TruthStep> drift;   // further changes of the truth
    EstConfig est_config;
    CorrConfig corr_config;
    bool reference_after_corrector = true;
};

struct StepResult {
    double gain_error = 0.0;    // estimate minus truth
    double phase_error = 0.0;
    double delay_error = 0.0;
    double loop_gain_error = 0.0;   // corrector plus chain minus target
    double loop_phase_error = 0.0;
    double loop_delay_error = 0.0;
    RunCounts counts;
    int final_lag = 0;
    int final_skipped = 0;
    bool held = false;
};

StepResult run_step(const StepSpec& spec);

bool within_targets(const StepResult& result);

}
