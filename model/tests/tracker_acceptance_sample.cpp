#include "signal/check.h"
#include "signal/scenario.h"

#include <cmath>
#include <thread>
#include <vector>

using namespace jc;

namespace {

StepSpec sample_spec(uint64_t seed, const Traffic& traffic)
{
    Random random(seed * 7919 + 17);
    StepSpec spec;
    spec.seed = seed;
    spec.traffic.push_back(TrafficSegment{1e9, traffic});
    spec.fraction = random.uniform(-0.6, 0.6);
    spec.gain_db = random.uniform(-3.0, 3.0);
    spec.phase_deg = random.uniform(-180.0, 180.0);
    spec.lag = random.below(5);
    return spec;
}

}

int main()
{
    Check check;

    // SAMPLE OF THE STEP RUNS
    // The first eight seeds of the full-load acceptance runs and two partial
    // loads, on two threads.
    std::vector<StepSpec> specs;
    for (uint64_t seed = 1; seed <= 8; seed++)
        specs.push_back(sample_spec(seed, full_load()));
    specs.push_back(sample_spec(10000, partial_load(0, 137)));
    specs.push_back(sample_spec(13000, partial_load(191, 82)));
    std::vector<StepResult> results(specs.size());
    std::thread other([&] {
        for (size_t i = 1; i < specs.size(); i += 2)
            results[i] = run_step(specs[i]);
    });
    for (size_t i = 0; i < specs.size(); i += 2)
        results[i] = run_step(specs[i]);
    other.join();

    for (size_t i = 0; i < specs.size(); i++) {
        const StepResult& r = results[i];
        check(within_targets(r) && std::fabs(r.loop_gain_error) <= 0.1,
              "seed %llu, lag %d, delay %+.3f: errors %+.4f dB %+.3f deg %+.4f samples",
              (unsigned long long)specs[i].seed, specs[i].lag, specs[i].fraction, r.gain_error, r.phase_error,
              r.delay_error);
    }

    // CHECK SEEN TO FAIL
    // An estimate taken 5 ms after the step still carries part of it.
    StepSpec early = specs[0];
    early.after = 0.005;
    const StepResult short_run = run_step(early);
    check(!within_targets(short_run), "estimate 5 ms after the step is off by %+.3f dB, caught",
          short_run.gain_error);

    return check.finish();
}
