#include "signal/check.h"
#include "signal/traffic.h"
#include "tracker/correlator.h"

#include <cstdio>

using namespace jc;

namespace {

CorrResult correlate_window(WindowSource& source, const Traffic& traffic, double delay, int lag)
{
    Window window;
    source.make(traffic, Response{0.5, 40.0, delay}, Response(), window);
    return correlate(window.x_re, window.x_im, window.y_re, window.y_im, lag, CorrConfig());
}

bool finds(const CorrResult& result, int lag, bool excite)
{
    return result.peak_lag == lag && result.excite == excite;
}

}

int main()
{
    Check check;
    WindowSource source(5);

    // LAG SEARCH
    const CorrResult near = correlate_window(source, full_load(), 2.2, 0);
    check(finds(near, 2, true) && near.peak_far, "full load, delay 2.2 around lag 0: peak %d, strength %d, far %d",
          near.peak_lag, near.peak_strength, near.far_strength);
    const CorrResult large = correlate_window(source, full_load(), 20.3, 20);
    check(finds(large, 20, true) && !large.peak_far, "delay 20.3 around lag 20: peak %d", large.peak_lag);
    const CorrResult edge = correlate_window(source, full_load(), -29.1, 0);
    check(finds(edge, -29, true), "delay -29.1 around lag 0: peak %d", edge.peak_lag);
    const CorrResult half = correlate_window(source, partial_load(136, 137), 1.4, 1);
    check(half.excite && (half.peak_lag == 1 || half.peak_lag == 2), "upper half band, delay 1.4: peak %d, rho1 %d",
          half.peak_lag, half.rho1);

    // REJECTED WINDOWS
    const CorrResult idle = correlate_window(source, idle_traffic(), 2.0, 2);
    check(!idle.energy_ok && !idle.excite, "idle window fails the energy test (r0 %lld)", (long long)idle.r0);
    const CorrResult narrow = correlate_window(source, partial_load(100, 20), 2.0, 2);
    check(!narrow.spectrum_ok && !narrow.excite, "20 resource blocks fail the spectrum test (rho1 %d)", narrow.rho1);
    const CorrResult mirrored = correlate_window(source, mirrored_blocks(10, 30.72e6), 2.3, 2);
    check(!mirrored.margin_ok && !mirrored.spectrum_ok && !mirrored.excite,
          "blocks at +-30.72 MHz fail margin (peak %d, far %d) and spectrum (rho1 %d, rho2 %d)",
          mirrored.peak_strength, mirrored.far_strength, mirrored.rho1, mirrored.rho2);

    // PACKED AND PLAIN SIGN CORRELATION
    int mismatches = 0;
    for (int w = 0; w < 60; w++) {
        Window window;
        const Traffic traffic = w % 3 == 0 ? full_load() : (w % 3 == 1 ? partial_load(20, 100) : idle_traffic());
        source.make_fast(traffic, Response{0.0, 10.0 * w, (w % 41) - 20.3}, Response(), window);
        for (int lag = -40; lag <= 40; lag += 7) {
            int packed_re[CORR_LAGS], packed_im[CORR_LAGS], plain_re[CORR_LAGS], plain_im[CORR_LAGS];
            sign_correlation(window.x_re, window.x_im, window.y_re, window.y_im, lag, packed_re, packed_im);
            sign_correlation_reference(window.x_re, window.x_im, window.y_re, window.y_im, lag, plain_re, plain_im);
            for (int k = 0; k < CORR_LAGS; k++)
                mismatches += packed_re[k] != plain_re[k] || packed_im[k] != plain_im[k];
        }
    }
    check(mismatches == 0, "packed sign correlation equals the plain sums on 60 windows and 12 lags each");

    // MAGNITUDE RULE
    check(approx_magnitude(512, 0) == 512 && approx_magnitude(0, -512) == 512, "axis magnitudes exact");
    check(approx_magnitude(362, 362) == 498, "magnitude at 45 degrees %d", approx_magnitude(362, 362));

    // CHECK SEEN TO FAIL
    check(!finds(near, 3, true), "expecting lag 3 for the first window is caught");

    return check.finish();
}
