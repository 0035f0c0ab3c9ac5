#pragma once
#include <cstdint>

#include "tracker/correlator.h"
#include "tracker/extract.h"
#include "tracker/rls.h"

namespace jc {

constexpr int GROUP_CHAINS = 4;
constexpr int SAMPLES = 512;
constexpr int LAG_LIMIT = 96;   // keeps the correlator's search and a lag plus a move in 8 bits
constexpr int LOAD_CHANGE_LIMIT = 24;     // |d rho1_re| + |d rho1_im| of a change of load
constexpr int LOAD_STEADY_WINDOWS = 32;   // exciting windows without a change before one counts
constexpr int LOAD_CONFIRM_WINDOWS = 8;   // windows on the new load before the restart
constexpr int LOAD_RESTART_EXPONENT = 3;  // least E after a restart, P between 2 and 4
constexpr int LOAD_MIXED_FRACTION = 384;  // a(fraction) released on a mixed load stays below, 0.094 sample

struct EstConfig {
    RlsConfig rls;
    int hold_windows = 16;
    int move_windows = 2;
    int reacq_windows = 3;
    int move_threshold = 614;   // LSB 2^-10 sample

    // Restart of the fit and the spectrum sums after a change of load. Off
    // only where a test or tool shows the fault without it.
    bool load_restart = true;
    int load_hold_windows = 63;
};

// Mirrors cfg_row_t.
struct ChainTarget {
    bool enable = true;
    int base_lag = 0;
    int gain = 0;
    int phase = 0;
    int delay = 0;
};

// Mirrors est_job_t.
struct EstJob {
    uint16_t event_id = 0;
    int carrier = 0;
    bool present[GROUP_CHAINS] = {};
    bool excite[GROUP_CHAINS] = {};
    int half[GROUP_CHAINS] = {};
    bool peak_far[GROUP_CHAINS] = {};
    int peak_lag[GROUP_CHAINS] = {};
    int rho1_re[GROUP_CHAINS] = {};
    int rho1_im[GROUP_CHAINS] = {};
};

// Mirrors est_flags_t.
struct EstFlags {
    bool reacq = false;
    bool lag_moved = false;
    bool held = false;
    bool no_window = false;
    bool frozen = false;
    bool updated = false;
    bool load_changed = false;   // not in est_flags_t

    int bits() const
    {
        return reacq << 7 | lag_moved << 6 | held << 5 | no_window << 4 | frozen << 3 | updated << 2;
    }
};

// Mirrors est_rec_t.
struct EstRecord {
    int chain = 0;
    int carrier = 0;
    EstFlags flags;
    uint16_t event_id = 0;
    int16_t gain = 0, phase = 0, delay = 0;
    int16_t cor_gain = 0, cor_phase = 0, cor_delay = 0;
    int lag = 0;
    int p_exp = 0;
    int skipped = 0;
    uint32_t p_diag_max = 0;
};

// One window's samples as the estimator reads them from its buffer half.
struct WindowSamples {
    const int16_t* x_re;
    const int16_t* x_im;
    const int16_t* y_re;
    const int16_t* y_im;
};

struct ChainState {
    RlsState rls;
    int lag = 0;
    bool acquired = false;
    int hold = 0;
    int move_count = 0;
    int move_sign = 0;
    int move_due = 0;       // made by the next job
    int move_next = 0;      // decided by the last job, made by the job after next
    int far_count = 0;
    int16_t gain = 0, phase = 0, delay = 0;
    int16_t cor_gain = 0, cor_phase = 0, cor_delay = 0;
    int fraction = 0;
    bool spectrum_known = false;
    int rho1_re = 0, rho1_im = 0;   // of the last exciting window
    int steady = 0;                 // exciting windows since the last change of load
    int confirm = 0;                // windows on a new load, 0 when none is pending
    bool mixed = false;             // a change came before the load was steady
};

// Running extremes that the acceptance runs report.
struct ChainStatistics {
    double diag_max = 0.0;            // true P diagonal
    double diag_min = 1e300;
    int64_t mantissa_max = 0;
    int exponent_max = -1000;
    int exponent_min = 1000;
    int64_t updates = 0;
    int64_t forgetting_stopped = 0;
    int64_t diag_clamped = 0;
    int64_t gamma_max = 0;
};

// Called after every update, for trace files.
using UpdateObserver = void (*)(void* context, int chain, int sample, const RlsTrace& trace, const RlsState& state);

class GroupEstimator {
public:
    explicit GroupEstimator(const EstConfig& config = EstConfig());

    void observe(UpdateObserver observer, void* context)
    {
        observer_ = observer;
        observer_context_ = context;
    }

    void power_up(const ChainTarget targets[GROUP_CHAINS]);
    void run(const EstJob& job, const WindowSamples windows[GROUP_CHAINS],
             const ChainTarget targets[GROUP_CHAINS], int group, EstRecord records[GROUP_CHAINS]);

    // One chain of a job. Chains share nothing, so different chains of one
    // group may run in different threads.
    void run_one(int index, const EstJob& job, const WindowSamples& window, const ChainTarget& target, int group,
                 EstRecord& record);

    const ChainState& chain(int index) const { return chains_[index]; }
    ChainState& chain(int index) { return chains_[index]; }
    const ChainStatistics& statistics(int index) const { return statistics_[index]; }
    const EstConfig& config() const { return config_; }

    // The design takes its settings when a group accepts a job, so a caller
    // that follows setting writes sets them here between jobs.
    void set_config(const EstConfig& config) { config_ = config; }

private:
    void run_chain(int index, const EstJob& job, const WindowSamples& window, const ChainTarget& target,
                   EstRecord& record);
    void reset_chain(ChainState& chain, const EstJob& job, int index);

    EstConfig config_;
    UpdateObserver observer_ = nullptr;
    void* observer_context_ = nullptr;
    ChainState chains_[GROUP_CHAINS];
    ChainStatistics statistics_[GROUP_CHAINS];
};

// Correlator results of a group's windows gathered into a job.
EstJob make_job(uint16_t event_id, const bool present[GROUP_CHAINS], const CorrResult results[GROUP_CHAINS]);

int limit_lag(int lag);

int16_t correction_gain(int target, int estimate);
int16_t correction_phase(int target, int estimate);
int16_t correction_delay(int target, int estimate);

}
