#include "signal/scenario.h"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

using namespace jc;

namespace {

int thread_count = 6;
std::mutex print_lock;

void parallel_for(int count, const std::function<void(int)>& body)
{
    std::atomic<int> next{0};
    std::vector<std::thread> workers;
    for (int t = 0; t < std::min(thread_count, count); t++) {
        workers.emplace_back([&] {
            for (int i = next++; i < count; i = next++)
                body(i);
        });
    }
    for (std::thread& worker : workers)
        worker.join();
}

// STEP RUNS

struct Load {
    const char* name;
    Traffic traffic;
};

StepSpec step_spec(uint64_t seed, const Traffic& traffic)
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

// Runs count step tests on one load and lists every miss. Returns the number
// of runs within the targets.
// With moving set, the delay starts 0.1 to 0.3 sample off the lag and moves
// by 0.6 sample away from it, either way, 30 ms into the run, so the chain
// moves its lag once before the step.
int run_steps(const char* title, const Traffic& traffic, int count, uint64_t first_seed, bool required,
              bool moving = false)
{
    std::vector<StepSpec> specs(count);
    std::vector<StepResult> results(count);
    for (int i = 0; i < count; i++) {
        specs[i] = step_spec(first_seed + i, traffic);
        if (moving) {
            Random random(first_seed + i + 4099);
            const double sign = random.uniform() < 0.5 ? -1.0 : 1.0;
            specs[i].fraction = sign * random.uniform(0.1, 0.3);
            specs[i].lag = 2 + random.below(3);
            specs[i].drift.push_back(TruthStep{0.03, Response{0.0, 0.0, sign * 0.6}});
        }
    }
    parallel_for(count, [&](int i) { results[i] = run_step(specs[i]); });

    int pass = 0;
    double worst_gain = 0, worst_phase = 0, worst_delay = 0, worst_loop = 0;
    std::vector<double> gains, phases, delays;
    std::printf("\n%s: %d runs, step of 1 dB and 5 degrees, estimate 100 ms after it\n", title, count);
    for (int i = 0; i < count; i++) {
        const StepResult& r = results[i];
        const bool ok = within_targets(r);
        pass += ok;
        gains.push_back(std::fabs(r.gain_error));
        phases.push_back(std::fabs(r.phase_error));
        delays.push_back(std::fabs(r.delay_error));
        worst_gain = std::max(worst_gain, std::fabs(r.gain_error));
        worst_phase = std::max(worst_phase, std::fabs(r.phase_error));
        worst_delay = std::max(worst_delay, std::fabs(r.delay_error));
        worst_loop = std::max(worst_loop, std::fabs(r.loop_gain_error));
        if (!ok)
            std::printf("  miss seed %llu lag %d delay %+.3f gain %+.2f dB: errors %+.4f dB %+.3f deg %+.4f samples, "
                        "%lld of %lld windows updated, %lld re-acquisitions, %lld lag moves\n",
                        (unsigned long long)specs[i].seed, specs[i].lag, specs[i].fraction, specs[i].gain_db,
                        r.gain_error, r.phase_error, r.delay_error, (long long)r.counts.updated,
                        (long long)r.counts.windows, (long long)r.counts.reacq, (long long)r.counts.lag_moves);
    }
    auto percentile = [](std::vector<double> values, double p) {
        std::sort(values.begin(), values.end());
        return values[std::min(values.size() - 1, size_t(p * values.size()))];
    };
    std::printf("  within 0.1 dB, 0.5 deg and 0.01 sample: %d of %d (%.1f%%)%s\n", pass, count, 100.0 * pass / count,
                required ? (pass >= 0.95 * count ? ", target met" : ", TARGET MISSED") : "");
    std::printf("  95th percentile errors: %.4f dB, %.3f deg, %.4f samples\n", percentile(gains, 0.95),
                percentile(phases, 0.95), percentile(delays, 0.95));
    std::printf("  largest errors: %.4f dB, %.3f deg, %.4f samples; largest loop gain error %.4f dB\n", worst_gain,
                worst_phase, worst_delay, worst_loop);
    if (moving) {
        int moved = 0, moves = 0, resets = 0;
        for (const StepResult& r : results) {
            moved += r.counts.lag_moves > 0;
            moves += int(r.counts.lag_moves);
            resets += int(r.counts.reacq) - 1;
        }
        std::printf("  %d of %d runs moved their lag, %d moves, %d re-acquisitions after the first\n", moved, count,
                    moves, resets);
    }
    return pass;
}

// HOUR OF TRAFFIC

struct HourStats {
    RunCounts counts;
    int lag_min = 1000, lag_max = -1000;
    double within = 0, judged = 0;
    double due_within = 0, due_judged = 0;     // fitted while a move was due
    int64_t undone = 0;                         // moves back within 48 windows
};

std::vector<TrafficSegment> hour_traffic(uint64_t seed, double seconds)
{
    Random random(seed);
    std::vector<TrafficSegment> segments;
    double time = 0.0;
    while (time < seconds) {
        time += random.uniform(0.05, 2.0);
        const double pick = random.uniform();
        Traffic traffic;
        if (pick < 0.40) {
            traffic = full_load();
        } else if (pick < 0.60) {
            const int count = 82 + random.below(191);
            traffic = partial_load(random.below(273 - count + 1), count);
        } else if (pick < 0.75) {
            const int count = 4 + random.below(37);
            traffic = partial_load(random.below(273 - count + 1), count);
        } else if (pick < 0.95) {
            traffic = idle_traffic();
        } else {
            traffic = mirrored_blocks(10, 30.72e6);
        }
        segments.push_back(TrafficSegment{time, traffic});
    }
    return segments;
}

int run_hour(double seconds, int chains)
{
    std::printf("\nHour run: %d chains of one group, %.0f s of traffic at 4,800 windows a second each\n", chains,
                seconds);
    std::printf("  traffic: 40%% full load, 20%% partial (82 to 272 RB), 15%% narrowband (4 to 40 RB), "
                "20%% idle, 5%% two blocks at +-30.72 MHz, stretches of 0.05 to 2 s\n");
    std::printf("  truth: drift of 1 dB, 30 degrees and 0.9 sample over 500 to 1,200 s, steps of 0.5 dB and "
                "5 degrees every 300 s\n");
    std::fflush(stdout);

    GroupEstimator estimator;
    std::vector<Scenario> scenarios(chains);
    ChainTarget targets[GROUP_CHAINS];
    for (int c = 0; c < chains; c++) {
        Scenario& s = scenarios[c];
        Random random(900 + c);
        s.seed = 1000 + c;
        s.fast = true;
        s.truth.base = Response{random.uniform(-2.0, 2.0), random.uniform(-180.0, 180.0), 2.0 + random.uniform(-0.3, 0.3)};
        s.truth.gain = Drift{1.0, 700.0 + 100.0 * c, random.uniform(0.0, 6.28)};
        s.truth.phase = Drift{30.0, 500.0 + 50.0 * c, random.uniform(0.0, 6.28)};
        s.truth.delay = Drift{0.9, 900.0 + 80.0 * c, random.uniform(0.0, 6.28)};
        for (int k = 1; 300.0 * k < seconds; k++)
            s.truth.steps.push_back(TruthStep{300.0 * k, Response{k % 2 ? 0.5 : -0.5, k % 2 ? 5.0 : -5.0, 0.0}});
        s.traffic = hour_traffic(2000 + c, seconds + 1.0);
        s.target.base_lag = 2;
        s.target.delay = 2 * 1024;
        targets[c] = s.target;
    }
    estimator.power_up(targets);

    std::vector<HourStats> stats(chains);
    const int64_t windows = int64_t(seconds * 4800.0);
    const int saved_threads = thread_count;
    thread_count = chains;
    parallel_for(chains, [&](int c) {
        ChainRun run(scenarios[c], estimator, c, CorrConfig());
        HourStats& st = stats[c];
        int last_lag = scenarios[c].target.base_lag;
        int last_move = 0;
        int64_t last_move_window = -1000;
        for (int64_t i = 0; i < windows; i++) {
            run.step();
            const EstRecord& record = run.record();
            if (record.flags.lag_moved) {
                const int move = record.lag - last_lag;
                if (move == -last_move && i - last_move_window <= 48)
                    st.undone++;
                last_move = move;
                last_move_window = i;
            }
            if (record.flags.reacq)
                last_move = 0;
            last_lag = record.lag;
            const bool move_due = estimator.chain(c).move_due != 0;
            st.lag_min = std::min(st.lag_min, int(record.lag));
            st.lag_max = std::max(st.lag_max, int(record.lag));
            if (record.flags.updated && !record.flags.held && run.time() > 1.0) {
                const Response& truth = run.truth();
                const bool ok = std::fabs(gain_db(record.gain) - truth.gain_db) <= 0.1
                             && std::fabs(wrap_degrees(phase_deg(record.phase) - truth.phase_deg)) <= 0.5
                             && std::fabs(delay_samples(record.delay) - truth.delay) <= 0.01;
                st.within += ok;
                st.judged += 1;
                if (move_due) {
                    st.due_within += ok;
                    st.due_judged += 1;
                }
            }
            if ((i + 1) % (4800 * 300) == 0) {
                const ChainStatistics& cs = estimator.statistics(c);
                std::lock_guard<std::mutex> guard(print_lock);
                std::fprintf(stderr, "  chain %d at %4.0f s: P diagonal %.3g to %.3g, exponent %d to %d, lag %d to %d\n",
                             c, run.time(), cs.diag_min, cs.diag_max, cs.exponent_min, cs.exponent_max, st.lag_min,
                             st.lag_max);
            }
        }
        st.counts = run.counts();
    });
    thread_count = saved_threads;

    bool bounded = true;
    for (int c = 0; c < chains; c++) {
        const ChainStatistics& cs = estimator.statistics(c);
        const HourStats& st = stats[c];
        const int headroom = 35 - (64 - __builtin_clzll(uint64_t(cs.mantissa_max)));
        std::printf("  chain %d: %lld windows, %lld updated, %lld frozen, %lld re-acquisitions, %lld lag moves, "
                    "lag %d to %d\n",
                    c, (long long)st.counts.windows, (long long)st.counts.updated, (long long)st.counts.frozen,
                    (long long)st.counts.reacq, (long long)st.counts.lag_moves, st.lag_min, st.lag_max);
        std::printf("    P diagonal %.4g to %.4g, block exponent %d to %d, largest mantissa %lld (%d bits of "
                    "headroom), forgetting stopped on %lld of %lld updates, %lld diagonal clamps\n",
                    cs.diag_min, cs.diag_max, cs.exponent_min, cs.exponent_max, (long long)cs.mantissa_max, headroom,
                    (long long)cs.forgetting_stopped, (long long)cs.updates, (long long)cs.diag_clamped);
        if (st.judged > 0)
            std::printf("    updated windows within 0.1 dB, 0.5 deg and 0.01 sample of the drifting truth: %.1f%% of "
                        "%.0f\n", 100.0 * st.within / st.judged, st.judged);
        else
            std::printf("    no updated window after the first second\n");
        std::printf("    fitted with a move due: %.0f updated windows, %.1f%% within the targets; %lld moves undone "
                    "within 48 windows\n",
                    st.due_judged, st.due_judged > 0 ? 100.0 * st.due_within / st.due_judged : 0.0,
                    (long long)st.undone);
        bounded = bounded && cs.diag_clamped == 0 && headroom >= 1 && cs.exponent_max <= EXPONENT_MAX
               && cs.exponent_min > EXPONENT_MIN && cs.diag_max <= 4.0;
    }
    std::printf("  states bounded: %s\n", bounded ? "yes" : "NO");
    return bounded ? 0 : 1;
}

// CHANGES OF LOAD

struct LoadSequence {
    const char* name;
    std::function<std::vector<TrafficSegment>(Random&, double)> traffic;
};

struct LoadResult {
    int updated = 0;
    int released = 0;
    int outside = 0;
    int last_outside = -1;              // windows after the first change
    int lag_moves = 0;
    double worst_gain = 0, worst_phase = 0, worst_delay = 0;
};

// Loads that pass the excitation check, as a scheduler might give them slot
// by slot.
Traffic realistic_load(Random& random)
{
    const double pick = random.uniform();
    if (pick < 0.35)
        return full_load();
    const int count = 82 + random.below(191);
    return partial_load(random.below(273 - count + 1), count);
}

const double load_settle = 0.1;
const double slot_seconds = 0.5e-3;

std::vector<TrafficSegment> slot_by_slot(Random& random, double seconds, bool frozen_slots)
{
    std::vector<TrafficSegment> segments{{load_settle, full_load()}};
    for (double end = load_settle + slot_seconds; end < seconds + slot_seconds; end += slot_seconds) {
        Traffic traffic = realistic_load(random);
        if (frozen_slots && random.uniform() < 0.25) {
            const int count = 4 + random.below(37);
            traffic = random.uniform() < 0.5 ? idle_traffic() : partial_load(random.below(273 - count + 1), count);
        }
        segments.push_back(TrafficSegment{end, traffic});
    }
    return segments;
}

// A chain settles on the first load for 100 ms with the loop closed, then
// the load changes and every record released from then on is judged against
// the fixed truth. The delay stays within 0.3 sample of the lag, half the
// move threshold, so that lag moves stay out of the figures.
LoadResult run_load_change(const LoadSequence& sequence, uint64_t seed, double seconds)
{
    Random random(seed * 104729 + 3);
    Scenario scenario;
    scenario.seed = seed;
    scenario.traffic = sequence.traffic(random, seconds);
    const int lag = 2 + random.below(3);
    scenario.truth.base = Response{random.uniform(-3.0, 3.0), random.uniform(-180.0, 180.0),
                                   lag + random.uniform(-0.3, 0.3)};
    scenario.target.base_lag = lag;
    scenario.target.delay = lag * 1024;

    GroupEstimator estimator;
    ChainTarget targets[GROUP_CHAINS];
    targets[0] = scenario.target;
    estimator.power_up(targets);
    ChainRun run(scenario, estimator, 0, CorrConfig());

    LoadResult result;
    const int first = int(std::lround(load_settle * 4800.0));
    const int windows = int(std::lround(seconds * 4800.0));
    for (int i = 0; i < windows; i++) {
        run.step();
        const EstRecord& record = run.record();
        result.lag_moves += record.flags.lag_moved;
        if (i < first || !record.flags.updated)
            continue;
        result.updated++;
        if (record.flags.held)
            continue;
        const Response& truth = run.truth();
        const double gain = std::fabs(gain_db(record.gain) - truth.gain_db);
        const double phase = std::fabs(wrap_degrees(phase_deg(record.phase) - truth.phase_deg));
        const double delay = std::fabs(delay_samples(record.delay) - truth.delay);
        result.released++;
        result.worst_gain = std::max(result.worst_gain, gain);
        result.worst_phase = std::max(result.worst_phase, phase);
        result.worst_delay = std::max(result.worst_delay, delay);
        if (gain > 0.1 || phase > 0.5 || delay > 0.01) {
            result.outside++;
            result.last_outside = i - first;
        }
    }
    return result;
}

int run_loads(int count, double seconds)
{
    const LoadSequence sequences[] = {
        {"Full load throughout, for reference",
         [](Random&, double) { return std::vector<TrafficSegment>{{1e9, full_load()}}; }},
        {"89 RB (RB 72 to 160) throughout, for reference",
         [](Random&, double) { return std::vector<TrafficSegment>{{1e9, partial_load(72, 89)}}; }},
        {"89 RB (RB 72 to 160) to full load",
         [](Random&, double) { return std::vector<TrafficSegment>{{load_settle, partial_load(72, 89)}, {1e9, full_load()}}; }},
        {"Lower half (RB 0 to 136) to full load",
         [](Random&, double) { return std::vector<TrafficSegment>{{load_settle, partial_load(0, 137)}, {1e9, full_load()}}; }},
        {"Full load to 89 RB (RB 72 to 160)",
         [](Random&, double) { return std::vector<TrafficSegment>{{load_settle, full_load()}, {1e9, partial_load(72, 89)}}; }},
        {"Full load to 82 RB at the upper edge",
         [](Random&, double) { return std::vector<TrafficSegment>{{load_settle, full_load()}, {1e9, partial_load(191, 82)}}; }},
        {"Upper half to lower half (RB 136 to 272, then 0 to 136)",
         [](Random&, double) { return std::vector<TrafficSegment>{{load_settle, partial_load(136, 137)}, {1e9, partial_load(0, 137)}}; }},
        {"Slot by slot, full load or 82 to 272 RB",
         [](Random& random, double seconds) { return slot_by_slot(random, seconds, false); }},
        {"Slot by slot, with a quarter of the slots idle or 4 to 40 RB",
         [](Random& random, double seconds) { return slot_by_slot(random, seconds, true); }},
        {"Slot by slot for 50 ms, then 82 RB at the upper edge",
         [](Random& random, double) {
             std::vector<TrafficSegment> segments = slot_by_slot(random, load_settle + 0.05, false);
             segments.push_back(TrafficSegment{1e9, partial_load(191, 82)});
             return segments;
         }},
        {"Slot by slot for 50 ms, then full load",
         [](Random& random, double) {
             std::vector<TrafficSegment> segments = slot_by_slot(random, load_settle + 0.05, false);
             segments.push_back(TrafficSegment{1e9, full_load()});
             return segments;
         }},
    };

    std::printf("\nChanges of load: %d runs a sequence, %.0f ms on the first load, then %.0f ms judged, every "
                "released record within 0.1 dB, 0.5 deg and 0.01 sample of the truth\n",
                count, load_settle * 1e3, (seconds - load_settle) * 1e3);
    int failures = 0;
    uint64_t first_seed = 40000;
    for (const LoadSequence& sequence : sequences) {
        std::vector<LoadResult> results(count);
        parallel_for(count, [&](int i) { results[i] = run_load_change(sequence, first_seed + i, seconds); });

        LoadResult total;
        int runs_outside = 0;
        for (const LoadResult& r : results) {
            total.updated += r.updated;
            total.released += r.released;
            total.outside += r.outside;
            total.lag_moves += r.lag_moves;
            total.last_outside = std::max(total.last_outside, r.last_outside);
            total.worst_gain = std::max(total.worst_gain, r.worst_gain);
            total.worst_phase = std::max(total.worst_phase, r.worst_phase);
            total.worst_delay = std::max(total.worst_delay, r.worst_delay);
            runs_outside += r.outside > 0;
        }
        const bool ok = total.outside == 0 && total.released > 0;
        failures += !ok;
        std::printf("\n%s\n", sequence.name);
        std::printf("  %d of %d released records beyond the targets, in %d of %d runs%s\n", total.outside,
                    total.released, runs_outside, count, ok ? "" : ", TARGET MISSED");
        std::printf("  largest errors: %.4f dB, %.3f deg, %.4f samples; %d lag moves\n", total.worst_gain,
                    total.worst_phase, total.worst_delay, total.lag_moves);
        std::printf("  %d of %d updated records held (%.1f%%)\n", total.updated - total.released, total.updated,
                    100.0 * (total.updated - total.released) / std::max(1, total.updated));
        if (total.outside > 0)
            std::printf("  last record beyond the targets %d windows after the first change\n", total.last_outside);
        for (int i = 0; i < count; i++) {
            const LoadResult& r = results[i];
            if (r.outside > 0)
                std::printf("  miss seed %llu: %d of %d released records beyond, the last %d windows after the "
                            "change, largest %.4f dB, %.3f deg, %.4f samples\n",
                            (unsigned long long)(first_seed + i), r.outside, r.released, r.last_outside,
                            r.worst_gain, r.worst_phase, r.worst_delay);
        }
        std::fflush(stdout);
        first_seed += 1000;
    }
    return failures;
}

// DIRECTED RUNS

int run_lags()
{
    std::printf("\nLags 0, 2 and 20 (finding 2), full load, 10 runs each\n");
    int failures = 0;
    for (int lag : {0, 2, 20}) {
        std::vector<StepResult> results(10);
        std::vector<StepSpec> specs(10);
        for (int i = 0; i < 10; i++) {
            specs[i] = step_spec(500 + 10 * lag + i, full_load());
            specs[i].lag = lag;
        }
        parallel_for(10, [&](int i) { results[i] = run_step(specs[i]); });
        int pass = 0, skip_ok = 0;
        for (int i = 0; i < 10; i++) {
            pass += within_targets(results[i]);
            skip_ok += results[i].final_skipped == std::max(std::abs(results[i].final_lag) + 1, 2);
        }
        std::printf("  lag %2d: %d of 10 within targets, skip count right in %d of 10 (expected %d per window "
                    "at lag %d)\n",
                    lag, pass, skip_ok, std::max(lag + 1, 2), lag);
        failures += (pass < 10) + (skip_ok < 10);
    }
    return failures;
}

int run_idle()
{
    std::printf("\nIdle stretches (finding 5), 4 chains, 50 ms of full load then 1 ms and 100 ms of idle\n");
    int failures = 0;
    for (double idle : {0.001, 0.1}) {
        int moves = 0, resets = 0, updates = 0;
        for (int c = 0; c < 4; c++) {
            Scenario s;
            s.seed = 700 + c;
            s.truth.base = Response{0.3 * c, 45.0 * c, 2.0 + 0.15 * c};
            s.target.base_lag = 2;
            s.target.delay = 2048;
            s.traffic.push_back(TrafficSegment{0.05, full_load()});
            s.traffic.push_back(TrafficSegment{1e9, idle_traffic()});
            GroupEstimator estimator;
            ChainTarget targets[GROUP_CHAINS];
            targets[0] = s.target;
            estimator.power_up(targets);
            ChainRun run(s, estimator, 0, CorrConfig());
            for (int i = 0; i < 240; i++)
                run.step();
            const RunCounts before = run.counts();
            for (int i = 0; i < int(idle * 4800 + 0.5); i++)
                run.step();
            moves += int(run.counts().lag_moves - before.lag_moves);
            resets += int(run.counts().reacq - before.reacq);
            updates += int(run.counts().updated - before.updated);
        }
        std::printf("  %5.0f ms idle: %d lag moves, %d resets, %d updates over 4 chains\n", idle * 1e3, moves, resets,
                    updates);
        failures += moves + resets + updates > 0;
    }
    return failures;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: acceptance [--threads N] [--runs N] [--hour-seconds S] [--load-seconds S] MODE...\n"
                 "modes: step partial lags idle hour moves loads\n");
}

}

int main(int argc, char** argv)
{
    int runs = 200;
    double hour_seconds = 3600.0;
    double load_seconds = 0.3;
    std::vector<std::string> modes;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--threads" && i + 1 < argc)
            thread_count = std::max(1, std::atoi(argv[++i]));
        else if (arg == "--runs" && i + 1 < argc)
            runs = std::max(1, std::atoi(argv[++i]));
        else if (arg == "--hour-seconds" && i + 1 < argc)
            hour_seconds = std::atof(argv[++i]);
        else if (arg == "--load-seconds" && i + 1 < argc)
            load_seconds = std::max(0.15, std::atof(argv[++i]));
        else if (arg == "step" || arg == "partial" || arg == "lags" || arg == "idle" || arg == "hour"
                 || arg == "moves" || arg == "loads")
            modes.push_back(arg);
        else {
            usage();
            return 2;
        }
    }
    if (modes.empty()) {
        usage();
        return 2;
    }

    int failures = 0;
    for (const std::string& mode : modes) {
        if (mode == "step") {
            failures += run_steps("Full load", full_load(), runs, 1, true) < 0.95 * runs;
        } else if (mode == "partial") {
            const Load loads[4] = {{"Partial load, lower half (RB 0 to 136)", partial_load(0, 137)},
                                   {"Partial load, upper half (RB 136 to 272)", partial_load(136, 137)},
                                   {"Partial load, centre 100 RB", partial_load(86, 100)},
                                   {"Partial load, 82 RB at the upper edge", partial_load(191, 82)}};
            for (int l = 0; l < 4; l++)
                run_steps(loads[l].name, loads[l].traffic, runs / 4, 10000 + 1000 * l, false);
        } else if (mode == "moves") {
            failures += run_steps("Full load, delay beyond the move threshold", full_load(), runs, 20000, true, true)
                        < 0.95 * runs;
        } else if (mode == "lags") {
            failures += run_lags();
        } else if (mode == "idle") {
            failures += run_idle();
        } else if (mode == "loads") {
            failures += run_loads(runs, load_seconds);
        } else if (mode == "hour") {
            failures += run_hour(hour_seconds, 4);
        }
        std::fflush(stdout);
    }
    std::printf("\n%s\n", failures ? "ACCEPTANCE: targets missed, see above" : "ACCEPTANCE: all targets met");
    return failures ? 1 : 0;
}
