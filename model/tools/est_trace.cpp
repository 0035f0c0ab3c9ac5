#include "signal/scenario.h"

#include <cstdio>
#include <cstdlib>
#include <string>

using namespace jc;

namespace {

struct Files {
    FILE* updates = nullptr;
    int64_t window = 0;
};

void write_update(void* context, int chain, int sample, const RlsTrace& t, const RlsState& s)
{
    Files& files = *static_cast<Files*>(context);
    std::fprintf(files.updates, "%lld %d %d n_pi %d gamma %lld g %lld eg %d seed %lld d %lld r %lld", (long long)files.window,
                 chain, sample, t.norm_shift, (long long)t.gamma, (long long)t.mantissa,
                 t.gamma_exponent, (long long)t.seed, (long long)t.newton,
                 (long long)t.reciprocal);
    std::fprintf(files.updates, " pi");
    for (int i = 0; i < 3; i++)
        std::fprintf(files.updates, " %lld %lld", (long long)t.pi_re[i], (long long)t.pi_im[i]);
    std::fprintf(files.updates, " k");
    for (int i = 0; i < 3; i++)
        std::fprintf(files.updates, " %lld %lld", (long long)t.gain_re[i], (long long)t.gain_im[i]);
    std::fprintf(files.updates, " e %lld %lld forget %d h", (long long)t.error_re, (long long)t.error_im,
                 t.forgetting);
    for (int i = 0; i < 3; i++)
        std::fprintf(files.updates, " %lld %lld", (long long)s.tap_re[i], (long long)s.tap_im[i]);
    std::fprintf(files.updates, " m %lld %lld %lld", (long long)s.diag[0], (long long)s.diag[1], (long long)s.diag[2]);
    for (int i = 0; i < 3; i++)
        std::fprintf(files.updates, " %lld %lld", (long long)s.off_re[i], (long long)s.off_im[i]);
    std::fprintf(files.updates, " w %lld c %lld %lld\n", (long long)s.power, (long long)s.lag_one_re,
                 (long long)s.lag_one_im);
}

}

int main(int argc, char** argv)
{
    uint64_t seed = 1;
    int windows = 20;
    double delay = 2.3;
    std::string load = "full";
    std::string prefix;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 10);
        else if (arg == "--windows" && i + 1 < argc)
            windows = std::atoi(argv[++i]);
        else if (arg == "--delay" && i + 1 < argc)
            delay = std::atof(argv[++i]);
        else if (arg == "--load" && i + 1 < argc)
            load = argv[++i];
        else if (prefix.empty() && arg[0] != '-')
            prefix = arg;
        else
            prefix.clear(), i = argc;
    }
    if (prefix.empty() || (load != "full" && load != "half" && load != "idle" && load != "blocks")) {
        std::fprintf(stderr, "usage: est_trace [--seed S] [--windows N] [--delay D] [--load full|half|idle|blocks] "
                             "PREFIX\n");
        return 2;
    }

    // SCENARIO
    // Four chains of group 0, each with its own delay offset, closed loop.
    const Traffic traffic = load == "full" ? full_load()
                          : load == "half" ? partial_load(0, 137)
                          : load == "idle" ? idle_traffic() : mirrored_blocks(10, 30.72e6);
    GroupEstimator estimator;
    ChainTarget targets[GROUP_CHAINS];
    Response corrector[GROUP_CHAINS];
    WindowSource source(seed);
    for (int c = 0; c < GROUP_CHAINS; c++) {
        targets[c].base_lag = int(delay);
        targets[c].delay = int(delay) * 1024;
    }
    estimator.power_up(targets);

    Files files;
    files.updates = std::fopen((prefix + ".updates.txt").c_str(), "w");
    FILE* samples = std::fopen((prefix + ".windows.txt").c_str(), "w");
    FILE* records = std::fopen((prefix + ".records.txt").c_str(), "w");
    if (!files.updates || !samples || !records) {
        std::perror(prefix.c_str());
        return 1;
    }
    estimator.observe(write_update, &files);

    for (int w = 0; w < windows; w++) {
        files.window = w;
        Window window[GROUP_CHAINS];
        CorrResult results[GROUP_CHAINS];
        WindowSamples views[GROUP_CHAINS];
        bool present[GROUP_CHAINS];
        for (int c = 0; c < GROUP_CHAINS; c++) {
            const Response chain{0.5 * c - 1.0, 40.0 * c, delay + 0.2 * c};
            source.make(traffic, chain, corrector[c], window[c]);
            results[c] = correlate(window[c].x_re, window[c].x_im, window[c].y_re, window[c].y_im,
                                   estimator.chain(c).lag, CorrConfig());
            views[c] = WindowSamples{window[c].x_re, window[c].x_im, window[c].y_re, window[c].y_im};
            present[c] = true;
            for (int n = 0; n < WINDOW_SAMPLES; n++)
                std::fprintf(samples, "%d %d %d %d %d %d\n", w, c, window[c].x_re[n], window[c].x_im[n],
                             window[c].y_re[n], window[c].y_im[n]);
        }
        EstJob job = make_job(uint16_t(w), present, results);
        EstRecord out[GROUP_CHAINS];
        estimator.run(job, views, targets, 0, out);
        for (int c = 0; c < GROUP_CHAINS; c++) {
            const EstRecord& r = out[c];
            std::fprintf(records,
                         "%d chain %d flags %02x excite %d peak %d gain %d phase %d delay %d cor %d %d %d lag %d "
                         "p_exp %d skipped %d p_diag_max %u\n",
                         w, r.chain, r.flags.bits(), job.excite[c], job.peak_lag[c], r.gain, r.phase, r.delay,
                         r.cor_gain, r.cor_phase, r.cor_delay, r.lag, r.p_exp, r.skipped, r.p_diag_max);
            if (r.flags.updated && !r.flags.held)
                corrector[c] = Response{gain_db(r.cor_gain), phase_deg(r.cor_phase), delay_samples(r.cor_delay)};
        }
    }
    std::fclose(files.updates);
    std::fclose(samples);
    std::fclose(records);
    return 0;
}
