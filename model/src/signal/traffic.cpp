#include "signal/traffic.h"

#include <algorithm>
#include <cmath>

namespace jc {

namespace {

constexpr int SUBCARRIERS = RESOURCE_BLOCKS * 12;

int16_t quantize(double value)
{
    const double rounded = std::floor(value + 0.5);
    return int16_t(std::clamp(rounded, -2048.0, 2047.0));
}

inline std::complex<double> multiply(std::complex<double> a, std::complex<double> b)
{
    return {a.real() * b.real() - a.imag() * b.imag(), a.real() * b.imag() + a.imag() * b.real()};
}

double noise_sigma(const Traffic& traffic, const Response& chain)
{
    const double rms = 2048.0 * std::pow(10.0, -traffic.backoff_db / 20.0);
    return rms * std::pow(10.0, (chain.gain_db - traffic.snr_db) / 20.0) / std::sqrt(2.0);
}

std::complex<double> response_at(const Response& response, int subcarrier)
{
    const double angle = response.phase_deg * M_PI / 180.0
                       - 2.0 * M_PI * subcarrier * response.delay / FFT_SIZE;
    return std::polar(std::pow(10.0, response.gain_db / 20.0), angle);
}

}

Traffic full_load()
{
    Traffic traffic;
    traffic.blocks.push_back(Allocation{0, RESOURCE_BLOCKS});
    return traffic;
}

Traffic partial_load(int first_rb, int count)
{
    Traffic traffic;
    traffic.blocks.push_back(Allocation{first_rb, count});
    return traffic;
}

Traffic idle_traffic()
{
    return Traffic();
}

Traffic mirrored_blocks(int count, double offset_hz)
{
    Traffic traffic;
    const int offset = int(std::lround(offset_hz / 30e3));
    for (int side = -1; side <= 1; side += 2) {
        const int centre = side * offset + SUBCARRIERS / 2;
        traffic.blocks.push_back(Allocation{(centre - count * 6) / 12, count});
    }
    return traffic;
}

double wrap_degrees(double degrees)
{
    double wrapped = std::fmod(degrees + 180.0, 360.0);
    if (wrapped < 0)
        wrapped += 360.0;
    return wrapped - 180.0;
}

WindowSource::WindowSource(uint64_t seed)
    : random_(seed), fft_(FFT_SIZE), reference_(FFT_SIZE), feedback_(FFT_SIZE), fast_fft_(WINDOW_SAMPLES),
      fast_reference_(WINDOW_SAMPLES), fast_feedback_(WINDOW_SAMPLES)
{
}

void WindowSource::fill_symbol(const Traffic& traffic, const Response& chain, const Response& corrector)
{
    // Per-subcarrier amplitude so that full load has the stated rms.
    const double full_scale = 2048.0;
    const double rms = full_scale * std::pow(10.0, -traffic.backoff_db / 20.0);
    const double amplitude = rms / std::sqrt(double(SUBCARRIERS));

    std::fill(reference_.begin(), reference_.end(), std::complex<double>());
    std::fill(feedback_.begin(), feedback_.end(), std::complex<double>());

    // SUBCARRIERS
    // The phase ramps advance by one rotation per subcarrier, which keeps the
    // generator fast enough for the long runs.
    for (const Allocation& block : traffic.blocks) {
        const int first = block.first_rb * 12 - SUBCARRIERS / 2;
        std::complex<double> sent_response = response_at(corrector, first);
        std::complex<double> chain_response = response_at(chain, first);
        const std::complex<double> sent_step = std::polar(1.0, -2.0 * M_PI * corrector.delay / FFT_SIZE);
        const std::complex<double> chain_step = std::polar(1.0, -2.0 * M_PI * chain.delay / FFT_SIZE);
        for (int s = 0; s < block.count * 12; s++) {
            const int subcarrier = first + s;
            const double level_re = (2 * random_.below(4) - 3) * amplitude / std::sqrt(10.0);
            const double level_im = (2 * random_.below(4) - 3) * amplitude / std::sqrt(10.0);
            const std::complex<double> sent = multiply({level_re, level_im}, sent_response);
            const int bin = (subcarrier + FFT_SIZE) % FFT_SIZE;
            reference_[bin] = sent;
            feedback_[bin] = multiply(sent, chain_response);
            sent_response = multiply(sent_response, sent_step);
            chain_response = multiply(chain_response, chain_step);
        }
    }

    fft_.run(reference_);
    fft_.run(feedback_);
}

void WindowSource::make(const Traffic& traffic, const Response& chain, const Response& corrector,
                        Window& window)
{
    fill_symbol(traffic, chain, corrector);
    const double sigma = noise_sigma(traffic, chain);

    // CAPTURE
    // The window starts inside the useful part, so every feedback sample is an
    // exact delay of the reference for any delay shorter than the prefix.
    const int start = random_.below(FFT_SIZE - WINDOW_SAMPLES - 64) + 32;
    for (int n = 0; n < WINDOW_SAMPLES; n++) {
        const std::complex<double> x = reference_[(start + n) % FFT_SIZE];
        const std::complex<double> y = feedback_[(start + n) % FFT_SIZE];
        window.x_re[n] = quantize(x.real());
        window.x_im[n] = quantize(x.imag());
        window.y_re[n] = quantize(y.real() + sigma * random_.normal());
        window.y_im[n] = quantize(y.imag() + sigma * random_.normal());
    }
}

void WindowSource::make_fast(const Traffic& traffic, const Response& chain, const Response& corrector,
                             Window& window)
{
    constexpr int TONES = WINDOW_SAMPLES;
    constexpr int SPACING = FFT_SIZE / TONES;   // every eighth subcarrier

    // NOISE POOL
    if (noise_pool_.empty()) {
        noise_pool_.resize(1 << 16);
        for (double& value : noise_pool_)
            value = random_.normal();
    }

    // TONES
    // Each subcarrier of the allocation that falls on the 240 kHz grid of a
    // 512-point window becomes one tone, at the power per tone that keeps the
    // full-load rms.
    const double rms = 2048.0 * std::pow(10.0, -traffic.backoff_db / 20.0);
    const double amplitude = rms / std::sqrt(double(SUBCARRIERS / SPACING)) / std::sqrt(10.0);
    std::fill(fast_reference_.begin(), fast_reference_.end(), std::complex<double>());
    std::fill(fast_feedback_.begin(), fast_feedback_.end(), std::complex<double>());
    const Response total = combine(corrector, chain);
    for (const Allocation& block : traffic.blocks) {
        const int first = block.first_rb * 12 - SUBCARRIERS / 2;
        const int last = first + block.count * 12 - 1;
        const int low = (first + FFT_SIZE + SPACING - 1) / SPACING - FFT_SIZE / SPACING;
        std::complex<double> sent_response = response_at(corrector, low * SPACING);
        std::complex<double> total_response = response_at(total, low * SPACING);
        const std::complex<double> sent_step = std::polar(1.0, -2.0 * M_PI * corrector.delay / TONES);
        const std::complex<double> total_step = std::polar(1.0, -2.0 * M_PI * total.delay / TONES);
        for (int tone = low; tone * SPACING <= last; tone++) {
            const std::complex<double> level((2 * random_.below(4) - 3) * amplitude,
                                             (2 * random_.below(4) - 3) * amplitude);
            const int bin = (tone + TONES) % TONES;
            fast_reference_[bin] = multiply(level, sent_response);
            fast_feedback_[bin] = multiply(level, total_response);
            sent_response = multiply(sent_response, sent_step);
            total_response = multiply(total_response, total_step);
        }
    }
    fast_fft_.run(fast_reference_);
    fast_fft_.run(fast_feedback_);

    // CAPTURE
    // The window is one period of the multitone, so the delays are exact and
    // cyclic.
    const double sigma = noise_sigma(traffic, chain);
    const int offset = random_.below((1 << 16) - 2 * WINDOW_SAMPLES);
    for (int n = 0; n < WINDOW_SAMPLES; n++) {
        window.x_re[n] = quantize(fast_reference_[n].real());
        window.x_im[n] = quantize(fast_reference_[n].imag());
        window.y_re[n] = quantize(fast_feedback_[n].real() + sigma * noise_pool_[offset + 2 * n]);
        window.y_im[n] = quantize(fast_feedback_[n].imag() + sigma * noise_pool_[offset + 2 * n + 1]);
    }
}

Response combine(const Response& first, const Response& second)
{
    return Response{first.gain_db + second.gain_db, first.phase_deg + second.phase_deg, first.delay + second.delay};
}

}
