#include "signal/check.h"
#include "signal/traffic.h"

#include <cmath>
#include <complex>
#include <cstring>

using namespace jc;

namespace {

using Complex = std::complex<double>;

Complex reference(const Window& w, int n) { return Complex(w.x_re[n], w.x_im[n]); }
Complex feedback(const Window& w, int n) { return Complex(w.y_re[n], w.y_im[n]); }

double rms_dbfs(const Traffic& traffic, int windows)
{
    WindowSource source(3);
    Window window;
    double power = 0;
    for (int w = 0; w < windows; w++) {
        source.make(traffic, Response(), Response(), window);
        for (int n = 0; n < WINDOW_SAMPLES; n++)
            power += std::norm(reference(window, n));
    }
    return 10.0 * std::log10(power / (windows * WINDOW_SAMPLES) / (2048.0 * 2048.0));
}

// Feedback against the reference through a 129-tap Kaiser-windowed sinc of the
// stated response, away from the window edges, as a ratio in dB.
double residual_db(const Traffic& traffic, const Response& chain, uint64_t seed)
{
    WindowSource source(seed);
    Window window;
    source.make(traffic, chain, Response(), window);
    const Complex scale = std::polar(std::pow(10.0, chain.gain_db / 20.0), chain.phase_deg * M_PI / 180.0);
    const double beta = 10.0, norm = std::cyl_bessel_i(0.0, beta);
    double error = 0, signal = 0;
    for (int n = 100; n < WINDOW_SAMPLES - 100; n++) {
        Complex ideal = 0;
        for (int k = -64; k <= 64; k++) {
            const double t = k + (chain.delay - std::floor(chain.delay));
            const double sinc = t == 0 ? 1.0 : std::sin(M_PI * t) / (M_PI * t);
            const double r = t / 65.0;
            const double taper = std::cyl_bessel_i(0.0, beta * std::sqrt(1.0 - r * r)) / norm;
            ideal += sinc * taper * reference(window, n - int(std::floor(chain.delay)) + k);
        }
        error += std::norm(feedback(window, n) - scale * ideal);
        signal += std::norm(feedback(window, n));
    }
    return 10.0 * std::log10(error / signal);
}

}

int main()
{
    Check check;

    // LEVELS
    const double full = rms_dbfs(full_load(), 40);
    check(std::fabs(full + 13.0) < 0.2, "full load at %.2f dBFS", full);
    const double half = rms_dbfs(partial_load(0, 137), 40);
    check(std::fabs(half - full + 3.0) < 0.3, "half load %.2f dB below full load", full - half);

    // DELAYS AND NOISE
    Traffic quiet = full_load();
    quiet.snr_db = 200.0;
    const double integer = residual_db(quiet, Response{1.0, 30.0, 3.0}, 7);
    check(integer < -55.0, "integer delay of 3 without noise: residual %.1f dB", integer);
    const double fraction = residual_db(quiet, Response{-2.0, -100.0, 2.37}, 8);
    check(fraction < -45.0, "band-limited delay of 2.37 without noise: residual %.1f dB", fraction);
    const double noisy = residual_db(full_load(), Response{0.0, 0.0, 1.5}, 9);
    check(std::fabs(noisy + 30.0) < 0.7, "30 dB feedback SNR measured as %.2f dB", -noisy);

    // FAST PATH
    WindowSource fast(10);
    Window window;
    fast.make_fast(quiet, Response{0.0, 90.0, 2.0}, Response(), window);
    double worst = 0;
    for (int n = 0; n < WINDOW_SAMPLES; n++) {
        const Complex expected = Complex(0, 1) * reference(window, (n - 2 + WINDOW_SAMPLES) % WINDOW_SAMPLES);
        worst = std::max(worst, std::abs(feedback(window, n) - expected));
    }
    check(worst <= 1.5, "multitone window: cyclic delay of 2 exact to %.2f LSB", worst);

    // IDLE, BLOCKS AND SEEDS
    WindowSource idle_source(11);
    idle_source.make(idle_traffic(), Response(), Response(), window);
    bool zero = true;
    for (int n = 0; n < WINDOW_SAMPLES; n++)
        zero = zero && window.x_re[n] == 0 && window.x_im[n] == 0;
    check(zero, "idle reference is zero");
    WindowSource blocks(12);
    blocks.make(mirrored_blocks(10, 30.72e6), Response(), Response(), window);
    Complex lag_two = 0;
    double power = 0;
    for (int n = 2; n < WINDOW_SAMPLES; n++) {
        lag_two += reference(window, n) * std::conj(reference(window, n - 2));
        power += std::norm(reference(window, n));
    }
    check(lag_two.real() / power < -0.9, "blocks at +-30.72 MHz: lag-two correlation %.2f", lag_two.real() / power);
    Window first, second;
    WindowSource a(13), b(13);
    a.make(full_load(), Response(), Response(), first);
    b.make(full_load(), Response(), Response(), second);
    check(std::memcmp(&first, &second, sizeof(Window)) == 0, "same seed, same window");

    // CHECK SEEN TO FAIL
    Traffic poor = full_load();
    poor.snr_db = 27.0;
    const double poorer = residual_db(poor, Response{0.0, 0.0, 1.5}, 9);
    check(std::fabs(poorer + 30.0) >= 0.7, "27 dB SNR measured as %.2f dB, caught by the 30 dB check", -poorer);

    return check.finish();
}
