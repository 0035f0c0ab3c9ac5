#include "signal/check.h"
#include "signal/scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

using namespace jc;

namespace {

// Gain error of a fit at lag 20 that, instead of skipping, takes the missing
// reference samples from the other buffer half, which holds another window.
double other_half_gain_error()
{
    WindowSource source(61);
    const Response chain{1.0, 10.0, 20.3};
    RlsConfig config;
    RlsState state;
    rls_reset(state, config);
    Window previous, current;
    source.make(full_load(), chain, Response(), previous);
    const int lag = 20;
    for (int w = 0; w < 200; w++) {
        source.make(full_load(), chain, Response(), current);
        rls_renormalize(state);
        for (int n = 0; n < 512; n++) {
            int reg_re[3], reg_im[3];
            for (int i = 0; i < 3; i++) {
                const int m = n - lag + 1 - i;
                reg_re[i] = m >= 0 ? current.x_re[m] : previous.x_re[512 + m];
                reg_im[i] = m >= 0 ? current.x_im[m] : previous.x_im[512 + m];
            }
            rls_update(state, reg_re, reg_im, current.y_re[n], current.y_im[n], config);
        }
        previous = current;
    }
    const Extraction result = extract(state, lag);
    return result.gain / 1024.0 - chain.gain_db;
}

}

int main()
{
    Check check;

    // LAGS 0, 2 AND 20
    for (int lag : {0, 2, 20}) {
        StepSpec spec;
        spec.seed = 51 + lag;
        spec.traffic.push_back(TrafficSegment{1e9, full_load()});
        spec.lag = lag;
        spec.fraction = 0.3;
        spec.gain_db = 1.0;
        spec.phase_deg = 10.0;
        const StepResult result = run_step(spec);
        const int expected = std::max(std::abs(result.final_lag) + 1, 2);
        check(result.final_lag == lag && result.final_skipped == expected && within_targets(result),
              "lag %d: %d updates skipped, errors %+.4f dB, %+.3f deg, %+.4f samples", lag, result.final_skipped,
              result.gain_error, result.phase_error, result.delay_error);
    }

    // CHECK SEEN TO FAIL
    // Reading the other half instead of skipping must miss the gain target.
    const double error = other_half_gain_error();
    check(std::fabs(error) > 0.1, "lag 20 reading the other half: gain error %+.3f dB, caught", error);

    return check.finish();
}
