#include "signal/check.h"
#include "signal/scenario.h"

#include <cmath>

using namespace jc;

namespace {

bool settled(const StepResult& result)
{
    return std::fabs(result.loop_gain_error) <= 0.1 && std::fabs(result.loop_phase_error) <= 0.5
        && std::fabs(result.loop_delay_error) <= 0.01;
}

StepSpec loop_spec(uint64_t seed, double fraction, bool after_corrector)
{
    StepSpec spec;
    spec.seed = seed;
    spec.traffic.push_back(TrafficSegment{1e9, full_load()});
    spec.fraction = fraction;
    spec.gain_db = 2.0;
    spec.phase_deg = -70.0;
    spec.reference_after_corrector = after_corrector;
    return spec;
}

}

int main()
{
    Check check;

    // REFERENCE AFTER THE CORRECTOR
    const double fractions[3] = {-0.45, 0.1, 0.55};
    for (int i = 0; i < 3; i++) {
        const StepResult result = run_step(loop_spec(41 + i, fractions[i], true));
        check(settled(result) && within_targets(result),
              "delay %+.2f: chain plus corrector off target by %+.4f dB, %+.3f deg, %+.4f samples",
              fractions[i], result.loop_gain_error, result.loop_phase_error, result.loop_delay_error);
    }

    // CHECK SEEN TO FAIL
    // Captured before the corrector, the estimate contains the correction and
    // an absolute correction can no longer settle at the target.
    const StepResult before = run_step(loop_spec(41, -0.45, false));
    check(!settled(before), "reference before the corrector: off target by %+.4f dB, %+.3f deg, caught",
          before.loop_gain_error, before.loop_phase_error);

    return check.finish();
}
