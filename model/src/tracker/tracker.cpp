#include "tracker/tracker.h"
#include "tracker/fixed.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace jc {

int limit_lag(int lag)
{
    return std::clamp(lag, -LAG_LIMIT, LAG_LIMIT);
}

int16_t correction_gain(int target, int estimate)
{
    return int16_t(saturate(int64_t(target) - estimate, 16));
}

int16_t correction_phase(int target, int estimate)
{
    return int16_t(uint16_t((target - estimate) & 0xFFFF));
}

int16_t correction_delay(int target, int estimate)
{
    return int16_t(saturate(int64_t(target) - estimate, 16));
}

EstJob make_job(uint16_t event_id, const bool present[GROUP_CHAINS], const CorrResult results[GROUP_CHAINS])
{
    EstJob job;
    job.event_id = event_id;
    for (int i = 0; i < GROUP_CHAINS; i++) {
        job.present[i] = present[i];
        if (!present[i])
            continue;
        job.excite[i] = results[i].excite;
        job.peak_far[i] = results[i].peak_far;
        job.peak_lag[i] = results[i].peak_lag;
        job.rho1_re[i] = results[i].rho1_re;
        job.rho1_im[i] = results[i].rho1_im;
    }
    return job;
}

GroupEstimator::GroupEstimator(const EstConfig& config) : config_(config)
{
    ChainTarget targets[GROUP_CHAINS];
    power_up(targets);
}

void GroupEstimator::power_up(const ChainTarget targets[GROUP_CHAINS])
{
    for (int i = 0; i < GROUP_CHAINS; i++) {
        chains_[i] = ChainState();
        rls_reset(chains_[i].rls, config_.rls);
        chains_[i].lag = limit_lag(targets[i].base_lag);
        chains_[i].hold = config_.hold_windows;
        statistics_[i] = ChainStatistics();
    }
}

void GroupEstimator::reset_chain(ChainState& chain, const EstJob& job, int index)
{
    rls_reset(chain.rls, config_.rls);
    chain.lag = limit_lag(job.peak_lag[index]);
    chain.acquired = true;
    chain.hold = config_.hold_windows;
    chain.move_count = 0;
    chain.move_sign = 0;
    chain.move_due = 0;
    chain.move_next = 0;
    chain.far_count = 0;
    chain.steady = 0;
    chain.confirm = 0;
    chain.mixed = false;
}

void GroupEstimator::run(const EstJob& job, const WindowSamples windows[GROUP_CHAINS],
                         const ChainTarget targets[GROUP_CHAINS], int group, EstRecord records[GROUP_CHAINS])
{
    for (int i = 0; i < GROUP_CHAINS; i++) {
        records[i] = EstRecord();
        records[i].chain = group * GROUP_CHAINS + i;
        records[i].carrier = job.carrier;
        records[i].event_id = job.event_id;
        run_chain(i, job, windows[i], targets[i], records[i]);
    }
}

void GroupEstimator::run_one(int index, const EstJob& job, const WindowSamples& window, const ChainTarget& target,
                             int group, EstRecord& record)
{
    record = EstRecord();
    record.chain = group * GROUP_CHAINS + index;
    record.carrier = job.carrier;
    record.event_id = job.event_id;
    run_chain(index, job, window, target, record);
}

void GroupEstimator::run_chain(int index, const EstJob& job, const WindowSamples& window,
                               const ChainTarget& target, EstRecord& record)
{
    ChainState& chain = chains_[index];
    ChainStatistics& stats = statistics_[index];
    const bool updating = job.present[index] && target.enable && job.excite[index];

    // ACQUISITION
    // The peak is compared with the lag that this job's reset round leaves,
    // and a reset drops every pending move.
    if (updating) {
        if (!chain.acquired) {
            reset_chain(chain, job, index);
            record.flags.reacq = true;
        } else if (std::abs(job.peak_lag[index] - (chain.lag + chain.move_due)) >= 2) {
            if (++chain.far_count >= config_.reacq_windows) {
                reset_chain(chain, job, index);
                record.flags.reacq = true;
            }
        } else {
            chain.far_count = 0;
        }
    }

    // PENDING MOVE
    // A move decided by job k is made in the reset round of job k + 2,
    // whatever window the chain has in that job, and flags its record. The
    // correction is held as after a reset while the fit settles at the new
    // lag.
    if (chain.move_due != 0) {
        chain.lag += chain.move_due;
        rls_shift_lag(chain.rls, chain.move_due);
        chain.hold = config_.hold_windows;
        record.flags.lag_moved = true;
    }
    chain.move_due = chain.move_next;
    chain.move_next = 0;
    int fitted_lag = chain.lag;

    // CHANGE OF LOAD
    // W and C keep the old load for about 128 windows and the taps for about
    // 32, and the extraction reads that mixture as one flat block. A change
    // from a steady load is confirmed over LOAD_CONFIRM_WINDOWS, then the sums
    // restart and E is raised, with the correction held meanwhile. A change
    // before the load was steady marks the chain mixed, and it restarts in the
    // same way once LOAD_STEADY_WINDOWS pass without a change.
    if (updating && config_.load_restart) {
        const int change = std::abs(job.rho1_re[index] - chain.rho1_re) + std::abs(job.rho1_im[index] - chain.rho1_im);
        const bool changed = chain.spectrum_known && !record.flags.reacq && change > LOAD_CHANGE_LIMIT;
        bool restart = false;
        if (changed) {
            chain.confirm = chain.steady >= LOAD_STEADY_WINDOWS ? 1 : 0;
            if (chain.confirm > 0)
                chain.hold = std::max(chain.hold, LOAD_CONFIRM_WINDOWS + 1);
            else
                chain.mixed = true;
        } else if (chain.mixed) {
            restart = chain.steady + 1 == LOAD_STEADY_WINDOWS;
        } else if (chain.confirm > 0) {
            restart = ++chain.confirm > LOAD_CONFIRM_WINDOWS;
        }
        if (restart) {
            chain.confirm = 0;
            chain.mixed = false;
            chain.rls.exponent = std::max(chain.rls.exponent, LOAD_RESTART_EXPONENT);
            chain.rls.power = 0;
            chain.rls.lag_one_re = 0;
            chain.rls.lag_one_im = 0;
            chain.hold = std::max(chain.hold, config_.load_hold_windows);
            record.flags.load_changed = true;
        }
        chain.steady = changed ? 0 : std::min(chain.steady + 1, 63);
        chain.spectrum_known = true;
        chain.rho1_re = job.rho1_re[index];
        chain.rho1_im = job.rho1_im[index];
    }

    // FROZEN SLOTS
    if (!job.present[index] || !target.enable) {
        record.flags.no_window = true;
    } else if (!job.excite[index]) {
        record.flags.frozen = true;
    } else {
        record.flags.updated = true;

        // UPDATES
        rls_renormalize(chain.rls);
        const int lag = chain.lag;
        fitted_lag = lag;
        int updates = 0;
        for (int n = 0; n < SAMPLES; n++) {
            if (n - lag - 1 < 0 || n - lag + 1 > SAMPLES - 1)
                continue;
            const int reg_re[3] = {window.x_re[n - lag + 1], window.x_re[n - lag], window.x_re[n - lag - 1]};
            const int reg_im[3] = {window.x_im[n - lag + 1], window.x_im[n - lag], window.x_im[n - lag - 1]};
            RlsTrace trace;
            rls_update(chain.rls, reg_re, reg_im, window.y_re[n], window.y_im[n], config_.rls, &trace);
            if (observer_)
                observer_(observer_context_, index, n, trace, chain.rls);
            updates++;
            stats.forgetting_stopped += !trace.forgetting;
            stats.diag_clamped += trace.diag_clamped;
            stats.gamma_max = std::max(stats.gamma_max, trace.gamma >> std::max(0, trace.gamma_exponent));
        }
        stats.updates += updates;
        record.skipped = SAMPLES - updates;

        // EXTRACTION
        const Extraction result = extract(chain.rls, lag);
        if (result.valid) {
            chain.gain = int16_t(result.gain);
            chain.phase = int16_t(result.phase);
            chain.delay = int16_t(result.delay);
            chain.fraction = result.fraction;
        }

        // LAG TRACKING
        // A window fitted while a move is due counts none, because its lag
        // is about to change. A held window counts none, because a fit that
        // is still settling after a move can overshoot the threshold and
        // move straight back. A move past the lag limit counts none either.
        const int threshold = config_.move_threshold * 4;
        if (chain.move_due == 0 && chain.hold == 0 && result.valid && std::abs(result.fraction) > threshold) {
            const int sign = result.fraction > 0 ? 1 : -1;
            chain.move_count = chain.move_sign == sign ? chain.move_count + 1 : 1;
            chain.move_sign = sign;
            if (chain.move_count >= config_.move_windows) {
                chain.move_count = 0;
                if (limit_lag(chain.lag + sign) == chain.lag + sign)
                    chain.move_next = sign;
            }
        } else {
            chain.move_count = 0;
        }

        // CORRECTION
        // On a mixed load the extraction's error grows with the fraction, so
        // only a fit close to its lag is released.
        const int fraction_size = result.fraction < 0 ? ~result.fraction : result.fraction;
        const bool mixed_hold = chain.mixed && !(result.valid && fraction_size < LOAD_MIXED_FRACTION);
        if (chain.hold > 0) {
            chain.hold--;
            record.flags.held = true;
        } else if (mixed_hold) {
            record.flags.held = true;
        } else {
            chain.cor_gain = correction_gain(target.gain, chain.gain);
            chain.cor_phase = correction_phase(target.phase, chain.phase);
            chain.cor_delay = correction_delay(target.delay, chain.delay);
        }
    }
    if (chain.hold > 0 && !record.flags.updated)
        record.flags.held = true;

    // RECORD
    record.gain = chain.gain;
    record.phase = chain.phase;
    record.delay = chain.delay;
    record.cor_gain = chain.cor_gain;
    record.cor_phase = chain.cor_phase;
    record.cor_delay = chain.cor_delay;
    record.lag = fitted_lag;
    record.p_exp = chain.rls.exponent;
    record.p_diag_max = uint32_t(rls_diag_max(chain.rls) >> 4);

    if (record.flags.updated) {
        for (int i = 0; i < 3; i++) {
            const double value = std::ldexp(double(chain.rls.diag[i]), chain.rls.exponent - 34);
            stats.diag_max = std::max(stats.diag_max, value);
            stats.diag_min = std::min(stats.diag_min, value);
        }
        stats.mantissa_max = std::max(stats.mantissa_max, rls_diag_max(chain.rls));
    }
    stats.exponent_max = std::max(stats.exponent_max, chain.rls.exponent);
    stats.exponent_min = std::min(stats.exponent_min, chain.rls.exponent);
}

}
