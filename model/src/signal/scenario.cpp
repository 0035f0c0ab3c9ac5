#include "signal/scenario.h"

#include <cmath>

namespace jc {

double gain_db(int16_t value) { return value / 1024.0; }
double phase_deg(int16_t value) { return value * 360.0 / 65536.0; }
double delay_samples(int16_t value) { return value / 1024.0; }

Response TruthPlan::at(double time) const
{
    auto swing = [time](const Drift& drift) {
        return drift.amplitude * std::sin(2.0 * M_PI * time / drift.period + drift.phase);
    };
    Response value = base;
    value.gain_db += swing(gain);
    value.phase_deg += swing(phase);
    value.delay += swing(delay);
    for (const TruthStep& step : steps) {
        if (time >= step.time) {
            value.gain_db += step.change.gain_db;
            value.phase_deg += step.change.phase_deg;
            value.delay += step.change.delay;
        }
    }
    return value;
}

ChainRun::ChainRun(const Scenario& scenario, GroupEstimator& estimator, int index, const CorrConfig& corr_config)
    : scenario_(scenario), estimator_(estimator), index_(index), corr_config_(corr_config), source_(scenario.seed),
      corrector_(scenario.corrector)
{
}

const Traffic& ChainRun::traffic_at(double time)
{
    while (segment_ + 1 < scenario_.traffic.size() && time >= scenario_.traffic[segment_].end)
        segment_++;
    return scenario_.traffic[segment_].traffic;
}

void ChainRun::step()
{
    const double now = time();
    truth_ = scenario_.truth.at(now);
    const Traffic& traffic = traffic_at(now);

    // WINDOW
    // With the reference taken before the corrector, the feedback carries the
    // corrector and the chain while the reference carries neither.
    const Response chain = scenario_.reference_after_corrector ? truth_ : combine(corrector_, truth_);
    const Response sent = scenario_.reference_after_corrector ? corrector_ : Response();
    if (scenario_.fast)
        source_.make_fast(traffic, chain, sent, window_);
    else
        source_.make(traffic, chain, sent, window_);

    // CORRELATOR AND ESTIMATOR
    correlation_ = correlate(window_.x_re, window_.x_im, window_.y_re, window_.y_im, estimator_.chain(index_).lag,
                             corr_config_);
    EstJob job;
    job.event_id = uint16_t(window_index_);
    job.present[index_] = true;
    job.excite[index_] = correlation_.excite;
    job.peak_far[index_] = correlation_.peak_far;
    job.peak_lag[index_] = correlation_.peak_lag;
    job.rho1_re[index_] = correlation_.rho1_re;
    job.rho1_im[index_] = correlation_.rho1_im;
    const WindowSamples samples{window_.x_re, window_.x_im, window_.y_re, window_.y_im};
    estimator_.run_one(index_, job, samples, scenario_.target, 0, record_);

    // CORRECTION LOOP
    if (scenario_.closed_loop && record_.flags.updated && !record_.flags.held) {
        corrector_.gain_db = gain_db(record_.cor_gain);
        corrector_.phase_deg = phase_deg(record_.cor_phase);
        corrector_.delay = delay_samples(record_.cor_delay);
    }

    counts_.windows++;
    counts_.updated += record_.flags.updated;
    counts_.frozen += record_.flags.frozen;
    counts_.reacq += record_.flags.reacq;
    counts_.lag_moves += record_.flags.lag_moved;
    window_index_++;
}

}

namespace jc {

StepResult run_step(const StepSpec& spec)
{
    Scenario scenario;
    scenario.seed = spec.seed;
    scenario.traffic = spec.traffic;
    scenario.truth.base = Response{spec.gain_db, spec.phase_deg, spec.lag + spec.fraction};
    scenario.truth.steps.push_back(TruthStep{spec.settle, spec.step});
    scenario.truth.steps.insert(scenario.truth.steps.end(), spec.drift.begin(), spec.drift.end());
    scenario.target.base_lag = spec.lag;
    scenario.target.delay = spec.lag * 1024;
    scenario.reference_after_corrector = spec.reference_after_corrector;

    GroupEstimator estimator(spec.est_config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, spec.corr_config);

    const int64_t windows = int64_t(std::llround((spec.settle + spec.after) * scenario.window_rate));
    for (int64_t i = 0; i < windows; i++)
        run.step();

    StepResult result;
    const EstRecord& record = run.record();
    const Response& truth = run.truth();
    result.gain_error = gain_db(record.gain) - truth.gain_db;
    result.phase_error = wrap_degrees(phase_deg(record.phase) - truth.phase_deg);
    result.delay_error = delay_samples(record.delay) - truth.delay;
    const Response total = combine(run.corrector(), truth);
    result.loop_gain_error = total.gain_db - gain_db(int16_t(scenario.target.gain));
    result.loop_phase_error = wrap_degrees(total.phase_deg - phase_deg(int16_t(scenario.target.phase)));
    result.loop_delay_error = total.delay - delay_samples(int16_t(scenario.target.delay));
    result.counts = run.counts();
    result.final_lag = record.lag;
    result.final_skipped = record.skipped;
    result.held = record.flags.held;
    return result;
}

bool within_targets(const StepResult& result)
{
    return std::fabs(result.gain_error) <= 0.1 && std::fabs(result.phase_error) <= 0.5
        && std::fabs(result.delay_error) <= 0.01;
}

}
