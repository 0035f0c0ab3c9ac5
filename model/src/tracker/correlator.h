#pragma once
#include <cstdint>

namespace jc {

struct CorrConfig {
    int64_t energy_min = 16384;
    int peak_min = 128;
    int margin_shift = 3;
    int rho1_max = 58;
    int rho2_tol = 13;
};

struct CorrResult {
    int peak_lag = 0;
    int peak_strength = 0;
    int far_strength = 0;
    bool margin_ok = false;
    bool peak_far = false;
    int64_t r0 = 0;
    int64_t r1_re = 0, r1_im = 0;
    int64_t r2_re = 0, r2_im = 0;
    int rho1 = 63;
    int rho2 = 63;
    int rho1_re = 0, rho1_im = 0;   // signed parts of r1 / r0, for the estimator's load check
    bool energy_ok = false;
    bool peak_ok = false;
    bool spectrum_ok = false;
    bool excite = false;
};

constexpr int CORR_LAGS = 64;

int approx_magnitude(int64_t re, int64_t im);

// Halved sign correlation of the 64 lags. The packed form is the one in use,
// the plain form is its reference in the unit test.
void sign_correlation(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im, int lag,
                      int* acc_re, int* acc_im);
void sign_correlation_reference(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im,
                                int lag, int* acc_re, int* acc_im);
int quantized_ratio(int64_t magnitude, int64_t energy);
int signed_ratio(int64_t value, int64_t energy);

// One window of 512 samples; lag is the chain's lag in use.
CorrResult correlate(const int16_t* x_re, const int16_t* x_im, const int16_t* y_re, const int16_t* y_im,
                     int lag, const CorrConfig& config);

}
