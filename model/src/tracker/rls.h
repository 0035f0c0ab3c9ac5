#pragma once
#include <cstdint>

namespace jc {

struct RlsConfig {
    int lambda_shift = 14;
    int p_bound_log2 = 0;
    int p_init_log2 = -1;
};

// Upper triangle of P as 36-bit mantissas, P = M * 2^(exponent - 34).
struct RlsState {
    int64_t tap_re[3] = {0, 0, 0};
    int64_t tap_im[3] = {0, 0, 0};
    int64_t diag[3] = {0, 0, 0};
    int64_t off_re[3] = {0, 0, 0};   // M01, M02, M12
    int64_t off_im[3] = {0, 0, 0};
    int exponent = 0;
    int64_t power = 0;               // forgetting sums of |x(n-L)|^2
    int64_t lag_one_re = 0;          // and of x(n-L) conj(x(n-L-1))
    int64_t lag_one_im = 0;
};

// Values of one update that the RTL testbench and the unit tests look at.
struct RlsTrace {
    int norm_shift = 0;
    int64_t pi_re[3] = {}, pi_im[3] = {};   // normalized
    int64_t gamma = 0;
    int gamma_exponent = 0;
    int64_t mantissa = 0;
    int64_t seed = 0;
    int64_t newton = 0;
    int64_t reciprocal = 0;
    int64_t gain_re[3] = {}, gain_im[3] = {};
    int64_t error_re = 0;
    int64_t error_im = 0;
    bool forgetting = true;
    bool diag_clamped = false;
};

constexpr int EXPONENT_MIN = -100;
constexpr int EXPONENT_MAX = 7;
constexpr int MOVE_EXPONENT_STEP = 9;   // P times 512 on a lag move

void rls_reset(RlsState& state, const RlsConfig& config);
void rls_renormalize(RlsState& state);
void rls_update(RlsState& state, const int reg_re[3], const int reg_im[3], int y_re, int y_im,
                const RlsConfig& config, RlsTrace* trace = nullptr);
void rls_shift_lag(RlsState& state, int direction);
int64_t rls_diag_max(const RlsState& state);
int64_t reciprocal_seed(int index);

}
