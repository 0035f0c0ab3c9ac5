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

int signed_ratio(int64_t value, int64_t energy)
{
    const int magnitude = quantized_ratio(value < 0 ? -value : value, energy);
    return value < 0 ? -magnitude : magnitude;
}

void sign_correlation_reference(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im,
                                int lag, int* acc_re, int* acc_im)
{
    for (int k = 0; k < CORR_LAGS; k++) {
        const int shift = lag - 32 + k;
        int sum_re = 0, sum_im = 0;
        for (int n = 0; n < N; n++) {
            const int m = n - shift;
            if (m < 0 || m >= N)
                continue;
            const int syi = sign_of(y_re[n]), syq = sign_of(y_im[n]);
            const int sxi = sign_of(x_re[m]), sxq = sign_of(x_im[m]);
            sum_re += (syi * sxi + syq * sxq) / 2;
            sum_im += (syq * sxi - syi * sxq) / 2;
        }
        acc_re[k] = sum_re;
        acc_im[k] = sum_im;
    }
}

// Signs packed one bit a sample (1 for negative). With a = syi^sxi,
// b = syq^sxq, c = syq^sxi and d = syi^sxq, a term is 1-a-b in the real part
// and d-c in the imaginary part.
void sign_correlation(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im, int lag,
                      int* acc_re, int* acc_im)
{
    constexpr int WORDS = N / 64;
    uint64_t xi[WORDS + 2] = {}, xq[WORDS + 2] = {}, yi[WORDS] = {}, yq[WORDS] = {};
    for (int n = 0; n < N; n++) {
        xi[n / 64 + 1] |= uint64_t(x_re[n] < 0) << (n % 64);
        xq[n / 64 + 1] |= uint64_t(x_im[n] < 0) << (n % 64);
        yi[n / 64] |= uint64_t(y_re[n] < 0) << (n % 64);
        yq[n / 64] |= uint64_t(y_im[n] < 0) << (n % 64);
    }

    // Bits of x shifted so that bit n holds x(n - shift), with a valid mask.
    auto shifted = [](const uint64_t* bits, int shift, int w) -> uint64_t {
        const int start = w * 64 - shift + 64;   // bit index into the padded array
        if (start <= -64 || start >= (WORDS + 2) * 64)
            return 0;
        const int word = start >> 6, offset = start & 63;
        auto get = [bits](int i) -> uint64_t { return i >= 0 && i < WORDS + 2 ? bits[i] : 0; };
        if (offset == 0)
            return get(word);
        return (get(word) >> offset) | (get(word + 1) << (64 - offset));
    };

    for (int k = 0; k < CORR_LAGS; k++) {
        const int shift = lag - 32 + k;
        int count = 0, sum_re = 0, sum_im = 0;
        for (int w = 0; w < WORDS; w++) {
            uint64_t valid = ~uint64_t(0);
            for (int b = 0; b < 64; b += 64) {
                const int first = w * 64 - shift, last = first + 63;
                if (last < 0 || first > N - 1) {
                    valid = 0;
                } else {
                    if (first < 0)
                        valid &= ~uint64_t(0) << (-first);
                    if (last > N - 1)
                        valid &= ~uint64_t(0) >> (last - (N - 1));
                }
            }
            if (!valid)
                continue;
            const uint64_t sxi = shifted(xi, shift, w), sxq = shifted(xq, shift, w);
            const uint64_t a = (yi[w] ^ sxi) & valid, b = (yq[w] ^ sxq) & valid;
            const uint64_t c = (yq[w] ^ sxi) & valid, d = (yi[w] ^ sxq) & valid;
            count += __builtin_popcountll(valid);
            sum_re -= __builtin_popcountll(a) + __builtin_popcountll(b);
            sum_im += __builtin_popcountll(d) - __builtin_popcountll(c);
        }
        acc_re[k] = count + sum_re;
        acc_im[k] = sum_im;
    }
}

CorrResult correlate(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im,
                     int lag, const CorrConfig& config)
{
    CorrResult result;

    // SIGN CORRELATION
    int acc_re[CORR_LAGS], acc_im[CORR_LAGS];
    sign_correlation(x_re, x_im, y_re, y_im, lag, acc_re, acc_im);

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
    result.rho1_re = signed_ratio(result.r1_re, result.r0);
    result.rho1_im = signed_ratio(result.r1_im, result.r0);
    const bool single_block = std::abs(result.rho2 - int(RHO2_EXPECT[result.rho1])) <= config.rho2_tol;
    result.spectrum_ok = result.rho1 <= config.rho1_max && single_block;

    // EXCITATION
    result.energy_ok = result.r0 >= config.energy_min;
    result.peak_ok = result.peak_strength >= config.peak_min;
    result.excite = result.energy_ok && result.peak_ok && result.margin_ok && result.spectrum_ok;
    return result;
}

}
