#include "signal/check.h"
#include "tracker/extract.h"
#include "tracker/fixed.h"
#include "tracker/tables.h"

#include <algorithm>
#include <cmath>
#include <complex>

using namespace jc;

namespace {

using Complex = std::complex<double>;

struct Errors {
    double gain = 0, phase = 0, delay = 0;
};

// Least-squares taps of a pure delay over a flat block of width (fraction of
// the sample rate) centred at centre (radians per sample), by integration over
// the block, and the spectrum sums that go with them.
RlsState fitted_state(double width, double centre, double delay, double gain_db, double phase_deg)
{
    constexpr int POINTS = 4000;
    const int offsets[3] = {1, 0, -1};
    Complex r[3][3] = {}, p[3] = {}, lag_one = 0;
    for (int k = 0; k < POINTS; k++) {
        const double w = centre + M_PI * width * (2.0 * (k + 0.5) / POINTS - 1.0);
        for (int i = 0; i < 3; i++) {
            for (int j = 0; j < 3; j++)
                r[i][j] += std::polar(1.0 / POINTS, w * (offsets[j] - offsets[i]));
            p[i] += std::polar(1.0 / POINTS, w * (-delay - offsets[i]));
        }
        lag_one += std::polar(1.0 / POINTS, w);
    }
    // Gaussian elimination on the Hermitian system.
    for (int c = 0; c < 3; c++) {
        for (int i = c + 1; i < 3; i++) {
            const Complex f = r[i][c] / r[c][c];
            for (int j = c; j < 3; j++)
                r[i][j] -= f * r[c][j];
            p[i] -= f * p[c];
        }
    }
    Complex h[3];
    for (int i = 2; i >= 0; i--) {
        Complex s = p[i];
        for (int j = i + 1; j < 3; j++)
            s -= r[i][j] * h[j];
        h[i] = s / r[i][i];
    }
    const Complex scale = std::polar(std::pow(10.0, gain_db / 20.0), phase_deg * M_PI / 180.0);
    RlsState state;
    for (int i = 0; i < 3; i++) {
        const Complex tap = scale * h[i];
        state.tap_re[i] = std::llround(std::ldexp(tap.real(), 28));
        state.tap_im[i] = std::llround(std::ldexp(tap.imag(), 28));
    }
    state.power = int64_t(1) << 36;
    state.lag_one_re = std::llround(std::ldexp(lag_one.real(), 36));
    state.lag_one_im = std::llround(std::ldexp(lag_one.imag(), 36));
    return state;
}

Errors worst_errors(bool corrected)
{
    Errors worst;
    for (double width : {0.8, 0.6, 0.45, 0.3}) {
        const double edge = M_PI * (0.8 - width);
        for (double centre : {-edge, 0.0, edge}) {
            for (double delay : {-0.6, -0.3, 0.0, 0.25, 0.5, 0.6}) {
                const RlsState state = fitted_state(width, centre, delay, 1.5, 37.0);
                Extraction result = extract(state, 3);
                if (!corrected) {
                    // Tap sum alone, as if the bias tables were zero.
                    double re = 0, im = 0;
                    for (int i = 0; i < 3; i++) {
                        re += std::ldexp(double(state.tap_re[i]), -28);
                        im += std::ldexp(double(state.tap_im[i]), -28);
                    }
                    result.gain = int(std::lround(1024.0 * 20.0 * std::log10(std::hypot(re, im))));
                }
                worst.gain = std::max(worst.gain, std::fabs(result.gain / 1024.0 - 1.5));
                worst.phase = std::max(worst.phase, std::fabs(result.phase * 360.0 / 65536.0 - 37.0));
                worst.delay = std::max(worst.delay, std::fabs(result.delay / 1024.0 - 3.0 - delay));
            }
        }
    }
    return worst;
}

}

int main()
{
    Check check;

    // CORDIC
    const Cordic vector = cordic_vector(-3000000, 4000000);
    const double angle = vector.angle * 360.0 / 16777216.0;
    check(std::fabs(angle - 126.8699) < 0.005 && std::fabs(vector.x * 16384.0 / CORDIC_GAIN_Q14 - 5e6) < 200,
          "vectoring of (-3, 4): %.4f degrees, magnitude %.1f", angle, vector.x * 16384.0 / CORDIC_GAIN_Q14);
    const Cordic rotated = cordic_rotate(1000000, 0, -5592405);   // -120 degrees
    check(std::fabs(rotated.x * 16384.0 / CORDIC_GAIN_Q14 + 500000) < 100
              && std::fabs(rotated.y * 16384.0 / CORDIC_GAIN_Q14 + 866025) < 100,
          "rotation by -120 degrees: (%.0f, %.0f)", rotated.x * 16384.0 / CORDIC_GAIN_Q14,
          rotated.y * 16384.0 / CORDIC_GAIN_Q14);

    // EXTRACTION OF EXACT FITS
    const Errors corrected = worst_errors(true);
    check(corrected.gain <= 0.02 && corrected.phase <= 0.1 && corrected.delay <= 0.003,
          "blocks of 30 to 80%% width anywhere in the band, delays to 0.6: worst %.4f dB, %.3f deg, %.4f samples",
          corrected.gain, corrected.phase, corrected.delay);

    // CHECK SEEN TO FAIL
    // The plain tap sum has the bias of the first review finding.
    const Errors plain = worst_errors(false);
    check(plain.gain > 0.02, "tap-sum gain without the bias tables is %.3f dB off, caught", plain.gain);

    return check.finish();
}
