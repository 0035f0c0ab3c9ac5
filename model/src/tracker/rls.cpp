#include "tracker/rls.h"
#include "tracker/fixed.h"

#include <algorithm>
#include <array>

namespace jc {

namespace {

constexpr int OFF_INDEX[3][3] = {{-1, 0, 1}, {0, -1, 2}, {1, 2, -1}};

}

int64_t reciprocal_seed(int index)
{
    static const std::array<int64_t, 1024> rom = [] {
        std::array<int64_t, 1024> values{};
        for (int i = 0; i < 1024; i++) {
            const int64_t d = 2049 + 2 * int64_t(i);
            values[i] = ((int64_t(1) << 28) + d) / (2 * d);
        }
        return values;
    }();
    return rom[index];
}

void rls_reset(RlsState& state, const RlsConfig& config)
{
    state = RlsState();
    for (int i = 0; i < 3; i++)
        state.diag[i] = int64_t(1) << 32;
    state.exponent = config.p_init_log2 + 2;
}

int64_t rls_diag_max(const RlsState& state)
{
    return std::max({state.diag[0], state.diag[1], state.diag[2]});
}

void rls_renormalize(RlsState& state)
{
    const int length = bit_length(uint64_t(std::max<int64_t>(rls_diag_max(state), 0)));
    if (length == 0 || length == 33)
        return;

    int shift = length - 33;
    shift = std::clamp(state.exponent + shift, EXPONENT_MIN, EXPONENT_MAX) - state.exponent;
    if (shift == 0)
        return;

    auto apply = [shift](int64_t& word) {
        word = shift > 0 ? round_shift(word, shift) : word << -shift;
    };
    for (int i = 0; i < 3; i++) {
        apply(state.diag[i]);
        apply(state.off_re[i]);
        apply(state.off_im[i]);
    }
    state.exponent += shift;
}

void rls_update(RlsState& state, const int reg_re[3], const int reg_im[3], int y_re, int y_im,
                const RlsConfig& config, RlsTrace* trace)
{
    const int m = config.lambda_shift;
    const int exponent = state.exponent;

    // P OPERANDS
    int64_t p_diag[3], p_re[3], p_im[3];
    for (int i = 0; i < 3; i++) {
        p_diag[i] = saturate(round_shift(state.diag[i], 18), 18);
        p_re[i] = saturate(round_shift(state.off_re[i], 18), 18);
        p_im[i] = saturate(round_shift(state.off_im[i], 18), 18);
    }

    bool forgetting = true;
    const int bound_bit = config.p_bound_log2 + 34 - exponent;
    for (int i = 0; i < 3; i++) {
        if (bound_bit <= 0 || (bound_bit < 63 && state.diag[i] >= (int64_t(1) << bound_bit)))
            forgetting = false;
    }

    // P TIMES CONJUGATE REGRESSOR
    // Row i takes P(i,j) = conj(P(j,i)) below the diagonal. A term is
    // (a + jb)(c - jd) = (ac + bd) + j(bc - ad).
    const int64_t c0 = reg_re[0], d0 = reg_im[0], c1 = reg_re[1], d1 = reg_im[1], c2 = reg_re[2], d2 = reg_im[2];
    const int64_t a01 = p_re[0], b01 = p_im[0], a02 = p_re[1], b02 = p_im[1], a12 = p_re[2], b12 = p_im[2];
    int64_t pi_re[3], pi_im[3];
    pi_re[0] = p_diag[0] * c0 + (a01 * c1 + b01 * d1) + (a02 * c2 + b02 * d2);
    pi_im[0] = -p_diag[0] * d0 + (b01 * c1 - a01 * d1) + (b02 * c2 - a02 * d2);
    pi_re[1] = (a01 * c0 - b01 * d0) + p_diag[1] * c1 + (a12 * c2 + b12 * d2);
    pi_im[1] = (-b01 * c0 - a01 * d0) - p_diag[1] * d1 + (b12 * c2 - a12 * d2);
    pi_re[2] = (a02 * c0 - b02 * d0) + (a12 * c1 - b12 * d1) + p_diag[2] * c2;
    pi_im[2] = (-b02 * c0 - a02 * d0) + (-b12 * c1 - a12 * d1) - p_diag[2] * d2;

    // NORMALIZE PI
    uint64_t ored = 0;
    for (int i = 0; i < 3; i++)
        ored |= ones_magnitude(pi_re[i]) | ones_magnitude(pi_im[i]);
    const int norm_shift = std::max(0, bit_length(ored) - 16);
    for (int i = 0; i < 3; i++) {
        pi_re[i] = round_shift(pi_re[i], norm_shift);
        pi_im[i] = round_shift(pi_im[i], norm_shift);
    }

    // QUADRATIC FORM AND DENOMINATOR
    int64_t quad = 0;
    for (int i = 0; i < 3; i++)
        quad += reg_re[i] * pi_re[i] - reg_im[i] * pi_im[i];

    int align = 38 - norm_shift - exponent;
    if (align > 40) {
        quad >>= (align - 40);
        align = 40;
    }
    int64_t gamma = (int64_t(1) << align) - (int64_t(1) << (align - m)) + quad;
    gamma = std::max(gamma, int64_t(1) << (align - 1));

    // RECIPROCAL
    const int lead = bit_length(uint64_t(gamma)) - 1;
    const int64_t mantissa = gamma >> (lead - 16);
    const int gamma_exponent = lead - align;
    const int64_t seed = reciprocal_seed(int((mantissa >> 6) & 1023));
    const int64_t newton = round_shift((int64_t(1) << 33) - mantissa * seed, 16);
    const int64_t reciprocal = round_shift(seed * newton, 16);

    // GAIN VECTOR
    int64_t k_re[3], k_im[3];
    for (int i = 0; i < 3; i++) {
        k_re[i] = saturate(round_shift(pi_re[i] * reciprocal, 16 + gamma_exponent), 18);
        k_im[i] = saturate(round_shift(pi_im[i] * reciprocal, 16 + gamma_exponent), 18);
    }

    // A-PRIORI ERROR
    int64_t fit_re = 0, fit_im = 0;
    for (int i = 0; i < 3; i++) {
        const int64_t h_re = saturate(round_shift(state.tap_re[i], 14), 18);
        const int64_t h_im = saturate(round_shift(state.tap_im[i], 14), 18);
        fit_re += reg_re[i] * h_re - reg_im[i] * h_im;
        fit_im += reg_re[i] * h_im + reg_im[i] * h_re;
    }
    const int64_t e_re = saturate(round_shift((int64_t(y_re) << 14) - fit_re, 9), 18);
    const int64_t e_im = saturate(round_shift((int64_t(y_im) << 14) - fit_im, 9), 18);

    // TAP UPDATE
    const int tap_shift = norm_shift + exponent - 15;
    for (int i = 0; i < 3; i++) {
        const int64_t step_re = k_re[i] * e_re - k_im[i] * e_im;
        const int64_t step_im = k_re[i] * e_im + k_im[i] * e_re;
        state.tap_re[i] = saturate(state.tap_re[i] + scale_shift(step_re, tap_shift), 32);
        state.tap_im[i] = saturate(state.tap_im[i] + scale_shift(step_im, tap_shift), 32);
    }

    // P UPDATE
    const int p_shift = 2 * norm_shift + exponent - 20;
    for (int i = 0; i < 3; i++) {
        const int64_t w = k_re[i] * pi_re[i] + k_im[i] * pi_im[i];
        state.diag[i] -= scale_shift(w, p_shift);
    }
    for (int i = 0; i < 3; i++) {
        for (int j = i + 1; j < 3; j++) {
            const int k = OFF_INDEX[i][j];
            const int64_t w_re = k_re[i] * pi_re[j] + k_im[i] * pi_im[j];
            const int64_t w_im = k_im[i] * pi_re[j] - k_re[i] * pi_im[j];
            state.off_re[k] -= scale_shift(w_re, p_shift);
            state.off_im[k] -= scale_shift(w_im, p_shift);
        }
    }

    // FORGETTING
    bool clamped = false;
    for (int i = 0; i < 3; i++) {
        if (forgetting) {
            state.diag[i] += state.diag[i] >> m;
            state.off_re[i] += state.off_re[i] >> m;
            state.off_im[i] += state.off_im[i] >> m;
        }
        state.diag[i] = saturate(state.diag[i], 36);
        state.off_re[i] = saturate(state.off_re[i], 36);
        state.off_im[i] = saturate(state.off_im[i], 36);
        if (state.diag[i] < 1) {
            state.diag[i] = 1;
            clamped = true;
        }
    }

    // REFERENCE SPECTRUM
    // These sums forget four times slower than P, because the spectrum centre
    // taken from them multiplies the delay in the phase.
    if (forgetting) {
        state.power -= state.power >> (m + 2);
        state.lag_one_re -= state.lag_one_re >> (m + 2);
        state.lag_one_im -= state.lag_one_im >> (m + 2);
    }
    state.power += int64_t(reg_re[1]) * reg_re[1] + int64_t(reg_im[1]) * reg_im[1];
    state.lag_one_re += int64_t(reg_re[1]) * reg_re[2] + int64_t(reg_im[1]) * reg_im[2];
    state.lag_one_im += int64_t(reg_im[1]) * reg_re[2] - int64_t(reg_re[1]) * reg_im[2];

    if (trace) {
        trace->norm_shift = norm_shift;
        for (int i = 0; i < 3; i++) {
            trace->pi_re[i] = pi_re[i];
            trace->pi_im[i] = pi_im[i];
            trace->gain_re[i] = k_re[i];
            trace->gain_im[i] = k_im[i];
        }
        trace->gamma = gamma;
        trace->gamma_exponent = gamma_exponent;
        trace->mantissa = mantissa;
        trace->seed = seed;
        trace->newton = newton;
        trace->reciprocal = reciprocal;
        trace->error_re = e_re;
        trace->error_im = e_im;
        trace->forgetting = forgetting;
        trace->diag_clamped = clamped;
    }
}

void rls_shift_lag(RlsState& state, int direction)
{
    RlsState old = state;
    if (direction > 0) {
        // Lag grows by one: the taps move towards the advanced end.
        state.tap_re[0] = old.tap_re[1];
        state.tap_im[0] = old.tap_im[1];
        state.tap_re[1] = old.tap_re[2];
        state.tap_im[1] = old.tap_im[2];
        state.tap_re[2] = state.tap_im[2] = 0;
        state.diag[0] = old.diag[1];
        state.diag[1] = old.diag[2];
        state.diag[2] = std::max(old.diag[1], old.diag[2]);
        state.off_re[0] = old.off_re[2];
        state.off_im[0] = old.off_im[2];
        state.off_re[1] = state.off_im[1] = 0;
        state.off_re[2] = state.off_im[2] = 0;
    } else {
        state.tap_re[2] = old.tap_re[1];
        state.tap_im[2] = old.tap_im[1];
        state.tap_re[1] = old.tap_re[0];
        state.tap_im[1] = old.tap_im[0];
        state.tap_re[0] = state.tap_im[0] = 0;
        state.diag[2] = old.diag[1];
        state.diag[1] = old.diag[0];
        state.diag[0] = std::max(old.diag[0], old.diag[1]);
        state.off_re[2] = old.off_re[0];
        state.off_im[2] = old.off_im[0];
        state.off_re[0] = state.off_im[0] = 0;
        state.off_re[1] = state.off_im[1] = 0;
    }

    // The moved taps are not the fit at the new lag. Scaling P by 512 lets
    // the fit forget them within a few windows instead of about 100.
    state.exponent = std::min(state.exponent + MOVE_EXPONENT_STEP, EXPONENT_MAX);
}

}
