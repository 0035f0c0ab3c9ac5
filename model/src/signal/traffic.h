#pragma once
#include <complex>
#include <cstdint>
#include <vector>

#include "signal/fft.h"
#include "signal/random.h"

namespace jc {

constexpr int FFT_SIZE = 4096;
constexpr int CYCLIC_PREFIX = 288;
constexpr int RESOURCE_BLOCKS = 273;
constexpr int WINDOW_SAMPLES = 512;
constexpr double SAMPLE_RATE = 122.88e6;

// Gain in dB, phase in degrees, delay in samples. As a chain's truth the delay
// is the lag left after the capture offset plus the fractional part.
struct Response {
    double gain_db = 0.0;
    double phase_deg = 0.0;
    double delay = 0.0;
};

// Contiguous resource blocks, numbered 0 to 272 from the lowest subcarrier.
struct Allocation {
    int first_rb = 0;
    int count = RESOURCE_BLOCKS;
};

struct Traffic {
    std::vector<Allocation> blocks;   // empty for an idle stretch
    double backoff_db = 13.0;         // full-load rms below full scale
    double snr_db = 30.0;             // feedback SNR at full load
};

Traffic full_load();
Traffic partial_load(int first_rb, int count);
Traffic idle_traffic();
// Two equal blocks of count resource blocks centred at +-offset_hz.
Traffic mirrored_blocks(int count, double offset_hz);

struct Window {
    int16_t x_re[WINDOW_SAMPLES], x_im[WINDOW_SAMPLES];
    int16_t y_re[WINDOW_SAMPLES], y_im[WINDOW_SAMPLES];
};

// One OFDM symbol per window. The reference is the symbol after the ASIC's
// corrector and the feedback is the chain applied to it, both as exact
// per-subcarrier phase ramps, captured inside the same symbol.
class WindowSource {
public:
    explicit WindowSource(uint64_t seed);
    void make(const Traffic& traffic, const Response& chain, const Response& corrector, Window& window);

    // Faster path for long runs. The window is one period of a 512-point
    // multitone on every eighth subcarrier of the allocation, so both
    // responses are exact cyclic delays, and the noise comes from a pool.
    void make_fast(const Traffic& traffic, const Response& chain, const Response& corrector, Window& window);

private:
    void fill_symbol(const Traffic& traffic, const Response& chain, const Response& corrector);

    Random random_;
    InverseFft fft_;
    std::vector<std::complex<double>> reference_, feedback_;
    InverseFft fast_fft_;
    std::vector<std::complex<double>> fast_reference_, fast_feedback_;
    std::vector<double> noise_pool_;
};

Response combine(const Response& first, const Response& second);

double wrap_degrees(double degrees);

}
