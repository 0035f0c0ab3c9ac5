#include "tracker/correlator.h"
#include "tracker/tables.h"

#include <algorithm>
#include <cstdlib>

namespace jc {

namespace {

constexpr int N = 512;

inline int sign_of(int v) { return v >= 0 ? 1 : -1; }

}

int approx_magnitude(int64_t re, int64_t im)
{
    const int64_t a = std::llabs(re), b = std::llabs(im);
    const int64_t high = std::max(a, b), low = std::min(a, b);
    return int(std::max(high, high - (high >> 3) + (low >> 1)));
}

int quantized_ratio(int64_t magnitude, int64_t energy)
{
    if (energy <= 0)
        return 63;
    return int(std::min<int64_t>(63, (magnitude << 6) / energy));
}

CorrResult correlate(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im,
                     int lag, const CorrConfig& config)
{
    CorrResult result;

    // SIGN CORRELATION
    // Every term of the full sum is even, so the halving is done once at the end.
    int8_t sxi[N], sxq[N], syi[N], syq[N];
    for (int m = 0; m < N; m++) {
        sxi[m] = int8_t(sign_of(x_re[m]));
        sxq[m] = int8_t(sign_of(x_im[m]));
        syi[m] = int8_t(sign_of(y_re[m]));
        syq[m] = int8_t(sign_of(y_im[m]));
    }
    int acc_re[CORR_LAGS] = {}, acc_im[CORR_LAGS] = {};
    for (int k = 0; k < CORR_LAGS; k++) {
        const int shift = lag - 32 + k;
        const int first = std::max(0, shift), last = std::min(N - 1, N - 1 + shift);
        int sum_re = 0, sum_im = 0;
        for (int n = first; n <= last; n++) {
            const int m = n - shift;
            sum_re += syi[n] * sxi[m] + syq[n] * sxq[m];
            sum_im += syq[n] * sxi[m] - syi[n] * sxq[m];
        }
        acc_re[k] = sum_re / 2;
        acc_im[k] = sum_im / 2;
    }

    // PEAK AND MARGIN
    int strength[CORR_LAGS];
    int best = 0;
    for (int k = 0; k < CORR_LAGS; k++) {
        strength[k] = approx_magnitude(acc_re[k], acc_im[k]);
        if (strength[k] > strength[best])
            best = k;
    }
    int far = 0;
    for (int k = 0; k < CORR_LAGS; k++)
        if (std::abs(k - best) >= 2)
            far = std::max(far, strength[k]);

    result.peak_lag = lag - 32 + best;
    result.peak_strength = strength[best];
    result.far_strength = far;
    result.margin_ok = strength[best] - far >= (strength[best] >> config.margin_shift);
    result.peak_far = std::abs(result.peak_lag - lag) >= 2;

    // REFERENCE AUTOCORRELATION
    for (int n = 0; n < N; n++) {
        result.r0 += std::abs(x_re[n]) + std::abs(x_im[n]);
        if (n >= 1) {
            const int si = sign_of(x_re[n - 1]), sq = sign_of(x_im[n - 1]);
            result.r1_re += x_re[n] * si + x_im[n] * sq;
            result.r1_im += x_im[n] * si - x_re[n] * sq;
        }
        if (n >= 2) {
            const int si = sign_of(x_re[n - 2]), sq = sign_of(x_im[n - 2]);
            result.r2_re += x_re[n] * si + x_im[n] * sq;
            result.r2_im += x_im[n] * si - x_re[n] * sq;
        }
    }

    // SPECTRUM CHECK
    result.rho1 = quantized_ratio(approx_magnitude(result.r1_re, result.r1_im), result.r0);
    result.rho2 = quantized_ratio(approx_magnitude(result.r2_re, result.r2_im), result.r0);
    const bool single_block = std::abs(result.rho2 - int(RHO2_EXPECT[result.rho1])) <= config.rho2_tol;
    result.spectrum_ok = result.rho1 <= config.rho1_max && single_block;

    // EXCITATION
    result.energy_ok = result.r0 >= config.energy_min;
    result.peak_ok = result.peak_strength >= config.peak_min;
    result.excite = result.energy_ok && result.peak_ok && result.margin_ok && result.spectrum_ok;
    return result;
}

}
