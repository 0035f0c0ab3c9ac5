#include "signal/check.h"
#include "signal/random.h"
#include "tracker/fixed.h"
#include "tracker/rls.h"

#include <algorithm>
#include <cmath>
#include <complex>

using namespace jc;

namespace {

using Complex = std::complex<double>;

struct Fit {
    double tap_error = 0.0;      // largest tap error
    double diag_true = 0.0;      // largest true P diagonal at the end
    bool normalized = true;      // every renormalization landed in [2^32, 2^33)
    int64_t forgetting_stopped = 0;
    int64_t clamped = 0;
};

// White complex Gaussian reference at -13 dBFS through an exact three-tap
// channel with 30 dB SNR, fitted window by window.
Fit fit_channel(const Complex truth[3], const RlsConfig& config, int windows, uint64_t seed,
                const Complex* compare = nullptr)
{
    if (!compare)
        compare = truth;
    Random random(seed);
    RlsState state;
    rls_reset(state, config);
    Fit fit;
    const double sigma = 2048.0 * std::pow(10.0, -13.0 / 20.0) / std::sqrt(2.0);
    for (int w = 0; w < windows; w++) {
        int x_re[512], x_im[512];
        for (int n = 0; n < 512; n++) {
            x_re[n] = int(std::clamp(std::lround(sigma * random.normal()), -2048L, 2047L));
            x_im[n] = int(std::clamp(std::lround(sigma * random.normal()), -2048L, 2047L));
        }
        rls_renormalize(state);
        const int64_t top = rls_diag_max(state);
        fit.normalized = fit.normalized && top >= (int64_t(1) << 32) && top < (int64_t(1) << 33);
        for (int n = 1; n < 511; n++) {
            const int reg_re[3] = {x_re[n + 1], x_re[n], x_re[n - 1]};
            const int reg_im[3] = {x_im[n + 1], x_im[n], x_im[n - 1]};
            Complex y = 0;
            for (int i = 0; i < 3; i++)
                y += truth[i] * Complex(reg_re[i], reg_im[i]);
            const int y_re = int(std::clamp(std::lround(y.real() + 0.0316 * sigma * random.normal()), -2048L, 2047L));
            const int y_im = int(std::clamp(std::lround(y.imag() + 0.0316 * sigma * random.normal()), -2048L, 2047L));
            RlsTrace trace;
            rls_update(state, reg_re, reg_im, y_re, y_im, config, &trace);
            fit.forgetting_stopped += !trace.forgetting;
            fit.clamped += trace.diag_clamped;
        }
    }
    for (int i = 0; i < 3; i++) {
        const Complex tap(std::ldexp(double(state.tap_re[i]), -28), std::ldexp(double(state.tap_im[i]), -28));
        fit.tap_error = std::max(fit.tap_error, std::abs(tap - compare[i]));
        fit.diag_true = std::max(fit.diag_true, std::ldexp(double(state.diag[i]), state.exponent - 34));
    }
    return fit;
}

}

int main()
{
    Check check;
    const Complex truth[3] = {{0.12, -0.05}, {0.85, 0.40}, {-0.20, 0.07}};
    const Complex wrong[3] = {{0.12, 0.05}, {0.85, -0.40}, {-0.20, -0.07}};

    // CONVERGENCE
    RlsConfig config;
    const Fit fit = fit_channel(truth, config, 40, 11);
    check(fit.tap_error < 2e-3, "taps within %.2g of an exact three-tap channel", fit.tap_error);
    check(fit.normalized, "every renormalization puts the largest diagonal in [2^32, 2^33)");
    check(fit.clamped == 0, "no diagonal clamped");
    check(fit.forgetting_stopped == 0, "forgetting never stopped at the default bound");

    // Expected steady P diagonal is about 2^-m / (variance of x) in Q0.11 units.
    const double variance = std::pow(10.0, -13.0 / 10.0);
    const double expected = std::ldexp(1.0, -config.lambda_shift) / variance;
    check(fit.diag_true > 0.5 * expected && fit.diag_true < 2.0 * expected,
          "P diagonal %.3g near 2^-m / power = %.3g", fit.diag_true, expected);

    // FORGETTING BOUND
    RlsConfig low_bound = config;
    low_bound.p_bound_log2 = -24;
    const Fit bounded = fit_channel(truth, low_bound, 4, 12);
    check(bounded.forgetting_stopped == 4 * 510, "bound below P stops forgetting on all %lld updates",
          (long long)bounded.forgetting_stopped);

    // LAG SHIFT
    RlsState state;
    rls_reset(state, config);
    for (int i = 0; i < 3; i++)
        state.tap_re[i] = 100 + i;
    state.diag[1] = 7;
    state.diag[2] = 9;
    state.off_re[2] = 5;
    state.exponent = -8;
    rls_shift_lag(state, 1);
    check(state.tap_re[0] == 101 && state.tap_re[1] == 102 && state.tap_re[2] == 0, "lag +1 moves taps to [h1, h2, 0]");
    check(state.diag[0] == 7 && state.diag[1] == 9 && state.diag[2] == 9 && state.off_re[0] == 5,
          "lag +1 keeps the lower block and sets the new diagonal to the larger one");
    check(state.exponent == 1, "lag move raises the block exponent from -8 to %d", state.exponent);
    rls_shift_lag(state, -1);
    check(state.tap_re[0] == 0 && state.tap_re[1] == 101 && state.tap_re[2] == 102, "lag -1 moves taps to [0, h0, h1]");
    check(state.exponent == EXPONENT_MAX, "a second move stops the exponent at %d", state.exponent);

    // CHECK SEEN TO FAIL
    // Taps fitted to the conjugate channel must miss the same tolerance.
    const Fit mismatch = fit_channel(wrong, config, 10, 11, truth);
    check(mismatch.tap_error >= 2e-3, "a fit to the conjugate channel is %.2g from the truth, caught",
          mismatch.tap_error);

    return check.finish();
}
