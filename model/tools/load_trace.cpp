#include "signal/scenario.h"
#include "tracker/extract.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

using namespace jc;

namespace {

// Spectrum sums kept beside the chain's own, with their own memory.
struct Sums {
    int shift = 16;
    bool active = false;
    int64_t power = 0, lag_one_re = 0, lag_one_im = 0;

    void add(const int reg_re[3], const int reg_im[3], bool forgetting)
    {
        if (forgetting) {
            power -= power >> shift;
            lag_one_re -= lag_one_re >> shift;
            lag_one_im -= lag_one_im >> shift;
        }
        power += int64_t(reg_re[1]) * reg_re[1] + int64_t(reg_im[1]) * reg_im[1];
        lag_one_re += int64_t(reg_re[1]) * reg_re[2] + int64_t(reg_im[1]) * reg_im[2];
        lag_one_im += int64_t(reg_im[1]) * reg_re[2] - int64_t(reg_re[1]) * reg_im[2];
    }
};

struct Shadow {
    const Window* window = nullptr;
    const GroupEstimator* estimator = nullptr;
    RlsConfig rls;
    int last_sample = 1 << 30;

    Sums fresh;          // cleared at the change
    Sums matched;        // forgets at P's rate from power-up
    RlsState refit;      // fit reset at the change
    bool refit_active = false;
};

void on_update(void* context, int chain, int sample, const RlsTrace& trace, const RlsState&)
{
    Shadow& shadow = *static_cast<Shadow*>(context);
    if (chain != 0)
        return;

    const int lag = shadow.estimator->chain(0).lag;
    const Window& w = *shadow.window;
    const int reg_re[3] = {w.x_re[sample - lag + 1], w.x_re[sample - lag], w.x_re[sample - lag - 1]};
    const int reg_im[3] = {w.x_im[sample - lag + 1], w.x_im[sample - lag], w.x_im[sample - lag - 1]};

    shadow.matched.add(reg_re, reg_im, trace.forgetting);
    if (shadow.fresh.active)
        shadow.fresh.add(reg_re, reg_im, trace.forgetting);

    if (shadow.refit_active) {
        if (sample < shadow.last_sample)
            rls_renormalize(shadow.refit);
        rls_update(shadow.refit, reg_re, reg_im, w.y_re[sample], w.y_im[sample], shadow.rls);
    }
    shadow.last_sample = sample;
}

Traffic parse_load(const std::string& text)
{
    if (text == "full")
        return full_load();
    if (text == "idle")
        return idle_traffic();
    const size_t colon = text.find(':');
    if (colon == std::string::npos) {
        std::fprintf(stderr, "load_trace: load '%s' is not full, idle or FIRST:COUNT\n", text.c_str());
        std::exit(2);
    }
    return partial_load(std::atoi(text.substr(0, colon).c_str()), std::atoi(text.substr(colon + 1).c_str()));
}

RlsState with_spectrum(RlsState state, const Sums& sums)
{
    state.power = sums.power;
    state.lag_one_re = sums.lag_one_re;
    state.lag_one_im = sums.lag_one_im;
    return state;
}

RlsState with_taps(RlsState state, const RlsState& taps)
{
    for (int i = 0; i < 3; i++) {
        state.tap_re[i] = taps.tap_re[i];
        state.tap_im[i] = taps.tap_im[i];
    }
    return state;
}

struct Tally {
    const char* name;
    int released = 0, outside = 0, last_outside = -1;
    double worst_gain = 0, worst_phase = 0, worst_delay = 0;
};

}

int main(int argc, char** argv)
{
    uint64_t seed = 3;
    std::string before = "72:89", after = "full";
    double idle = 0.0, change = 0.33, delay = 3.25, span = 0.06;
    int lag = 3;
    bool quiet = false;
    bool restart = false;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        auto next = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "load_trace: %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--seed")
            seed = std::strtoull(next().c_str(), nullptr, 10);
        else if (arg == "--before")
            before = next();
        else if (arg == "--after")
            after = next();
        else if (arg == "--idle")
            idle = std::atof(next().c_str());
        else if (arg == "--change")
            change = std::atof(next().c_str());
        else if (arg == "--delay")
            delay = std::atof(next().c_str());
        else if (arg == "--lag")
            lag = std::atoi(next().c_str());
        else if (arg == "--span")
            span = std::atof(next().c_str());
        else if (arg == "--quiet")
            quiet = true;
        else if (arg == "--load-restart")
            restart = true;
        else {
            std::fprintf(stderr, "usage: load_trace [--seed S] [--before LOAD] [--after LOAD] [--idle SECONDS] "
                                 "[--change SECONDS] [--delay D] [--lag L] [--span SECONDS] [--load-restart] "
                                 "[--quiet]\n  LOAD is full, idle or FIRST:COUNT in resource blocks\n");
            return 2;
        }
    }

    // SCENARIO
    Scenario scenario;
    scenario.seed = seed;
    scenario.traffic.push_back(TrafficSegment{change, parse_load(before)});
    if (idle > 0)
        scenario.traffic.push_back(TrafficSegment{change + idle, idle_traffic()});
    scenario.traffic.push_back(TrafficSegment{1e9, parse_load(after)});
    scenario.truth.base = Response{0.4, 30.0, delay};
    scenario.target.base_lag = lag;
    scenario.target.delay = lag * 1024;

    EstConfig config;
    config.load_restart = restart;
    GroupEstimator estimator(config);
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());

    Shadow shadow;
    shadow.window = &run.window();
    shadow.estimator = &estimator;
    shadow.rls = config.rls;
    shadow.matched.shift = config.rls.lambda_shift;
    shadow.fresh.shift = config.rls.lambda_shift + 2;
    estimator.observe(on_update, &shadow);

    // WINDOWS
    // Each record is extracted again from four states: the chain's own, its
    // taps with spectrum sums cleared at the change, its taps with sums that
    // forget at P's rate, and a fit reset at the change with the cleared sums.
    const int first_new = int(std::ceil((change + idle) * scenario.window_rate));
    const int last = first_new + int(span * scenario.window_rate);
    Tally tallies[4] = {{"record"}, {"sums cleared at change"}, {"sums at P rate"}, {"refit and cleared sums"}};
    if (!quiet)
        std::printf("# win flags lag E   gain_err  ph_err  dly_err  rho  centre_deg  raw   frac  | gain_err: cleared "
                    "P-rate refit | rho: cleared P-rate\n");
    for (int i = 0; i < last; i++) {
        if (i == first_new) {
            shadow.fresh.active = true;
            shadow.fresh.power = shadow.fresh.lag_one_re = shadow.fresh.lag_one_im = 0;
            rls_reset(shadow.refit, config.rls);
            shadow.refit_active = true;
        }
        shadow.last_sample = 1 << 30;
        run.step();
        const EstRecord& r = run.record();
        if (i < first_new - 5)
            continue;

        const RlsState& state = estimator.chain(0).rls;
        const int fitted = r.lag;
        const Extraction own = extract(state, fitted);
        const Extraction cleared = extract(with_spectrum(state, shadow.fresh), fitted);
        const Extraction matched = extract(with_spectrum(state, shadow.matched), fitted);
        const Extraction refit = extract(with_taps(with_spectrum(state, shadow.fresh), shadow.refit), fitted);
        const Response& truth = run.truth();
        auto gain_error = [&](const Extraction& e) { return e.gain / 1024.0 - truth.gain_db; };
        auto phase_error = [&](const Extraction& e) {
            return wrap_degrees(phase_deg(int16_t(e.phase)) - truth.phase_deg);
        };
        auto delay_error_of = [&](const Extraction& e) { return delay_samples(int16_t(e.delay)) - truth.delay; };

        const double gain = gain_db(r.gain) - truth.gain_db;
        const double phase = wrap_degrees(phase_deg(r.phase) - truth.phase_deg);
        const double delay_error = delay_samples(r.delay) - truth.delay;
        if (!quiet)
            std::printf("%5d %c%c%c%c %3d %3d %+8.4f %+7.3f %+8.4f %4d %+8.3f %5d %5d | %+8.4f %+8.4f %+8.4f | %4d "
                        "%4d\n",
                        i - first_new, r.flags.updated ? 'U' : (r.flags.frozen ? 'F' : '-'),
                        r.flags.held ? 'H' : '-', r.flags.lag_moved ? 'M' : '-', r.flags.reacq ? 'R' : '-', r.lag,
                        r.p_exp, gain, phase, delay_error, own.rho, own.centre * 360.0 / 16777216.0, own.raw_delay,
                        own.fraction, gain_error(cleared), gain_error(matched), gain_error(refit), cleared.rho,
                        matched.rho);

        // TALLIES
        // A variant counts only where the record itself was released.
        if (i < first_new || !r.flags.updated || r.flags.held)
            continue;
        const Extraction* variants[4] = {&own, &cleared, &matched, &refit};
        for (int v = 0; v < 4; v++) {
            Tally& t = tallies[v];
            const double g = v == 0 ? gain : gain_error(*variants[v]);
            const double p = v == 0 ? phase : phase_error(*variants[v]);
            const double d = v == 0 ? delay_error : delay_error_of(*variants[v]);
            t.released++;
            t.worst_gain = std::max(t.worst_gain, std::fabs(g));
            t.worst_phase = std::max(t.worst_phase, std::fabs(p));
            t.worst_delay = std::max(t.worst_delay, std::fabs(d));
            if (std::fabs(g) > 0.1 || std::fabs(p) > 0.5 || std::fabs(d) > 0.01) {
                t.outside++;
                t.last_outside = i - first_new;
            }
        }
    }

    // SUMMARY
    for (const Tally& t : tallies)
        std::printf("%-24s %d of %d released beyond the targets, last at +%d, largest errors %.3f dB, %.3f deg, "
                    "%.4f sample\n",
                    t.name, t.outside, t.released, t.last_outside, t.worst_gain, t.worst_phase, t.worst_delay);
    return 0;
}
