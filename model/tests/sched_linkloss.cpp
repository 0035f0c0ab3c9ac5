#include <cstdio>

#include "check.h"
#include "link/capture.h"
#include "sched/model.h"

using namespace jc;
using jc::test::check;

namespace {

sched::Scenario bursts(int periods)
{
    link::BurstPlan plan;
    plan.periods = periods;
    return sched::make_scenario(link::frame_slots(link::plan_bursts(plan)));
}

// Frozen windows, which the design keeps up with at full load, so that the
// latency check sees the link loss alone. sched_budget runs exciting windows.
sched::Settings frozen()
{
    sched::Settings settings;
    settings.exciting = false;
    return settings;
}

// Resume means taking a frame within 1 ms of the clock's return.
bool resumes(const sched::Result& result)
{
    for (const sched::LossResult& loss : result.losses)
        if (loss.first_frame < 0 || loss.first_frame - loss.clock_back > from_us(1000))
            return false;
    return !result.losses.empty();
}

Ticks first_fresh_correction(const sched::Result& result, Ticks after)
{
    Ticks first = -1;
    for (const sched::WindowResult& window : result.windows)
        if (window.claimed >= after && window.correction >= 0 && (first < 0 || window.correction < first))
            first = window.correction;
    return first;
}

bool partial_discarded(const sched::Result& result, Ticks seen)
{
    for (const sched::WindowResult& window : result.windows)
        if (window.claimed >= 0 && window.claimed < seen && window.freed >= seen &&
            window.outcome == sched::Outcome::link_down)
            return window.correction < 0;
    return false;
}

}

int main()
{
    // CLOCK STOPS FOR 50 US
    sched::Scenario scenario = bursts(2);
    int64_t gap_word = 200 * 150;
    scenario.gaps.push_back({gap_word, 50 * 150});
    sched::Result result = sched::run(scenario, frozen());
    std::printf("50 us gap: %s\n", sched::describe(result).c_str());
    check(result.losses.size() == 1, "one link loss");
    const sched::LossResult& loss = result.losses[0];
    std::printf("seen %.2f, back %.2f, relocked %.2f, first frame %.2f us\n", to_us(loss.detected),
                to_us(loss.clock_back), to_us(loss.relocked), to_us(loss.first_frame));
    check(loss.detected - gap_word * link_word_ticks <= from_us(2), "stop seen within 2 us");
    check(loss.relocked - loss.clock_back == from_us(250), "relock within the 250 us budget");
    check(partial_discarded(result, loss.detected), "partial window discarded, no correction from it");
    check(resumes(result), "a frame is taken within 1 ms of the clock's return");
    Ticks fresh = first_fresh_correction(result, loss.relocked);
    check(fresh > 0 && fresh - loss.clock_back < from_us(1000), "first fresh correction follows");
    check(result.summary.worst_latency_us < 500.0, "corrections still inside the slot");

    // 100 NS GAP, SEEN BY FRAMING
    sched::Scenario short_gap = bursts(1);
    int64_t inside = link::frame_word_index(link::frame_slots(link::plan_bursts(link::BurstPlan{})), 3, 20, 610);
    short_gap.gaps.push_back({inside, 15});
    sched::Result short_result = sched::run(short_gap, frozen());
    check(short_result.losses.size() == 1 && resumes(short_result), "100 ns gap loses and resumes the link");
    bool gapped_lost = false;
    for (const sched::WindowResult& window : short_result.windows)
        if (window.event == 3 && window.chain == 20)
            gapped_lost = window.outcome == sched::Outcome::link_down && window.correction < 0;
    check(gapped_lost, "the frame with words lost in the gap gives no correction");

    // SLIPS WITH THE CLOCK RUNNING
    for (bool frame_lane : {false, true}) {
        sched::Scenario slipped = bursts(1);
        slipped.slips.push_back({gap_word, frame_lane});
        sched::Result slip_result = sched::run(slipped, frozen());
        std::printf("%s slip: %s\n", frame_lane ? "frame-lane" : "data-lane", sched::describe(slip_result).c_str());
        bool quick = !slip_result.losses.empty() &&
                     slip_result.losses[0].detected - gap_word * link_word_ticks < from_us(15);
        check(quick, frame_lane ? "frame-lane slip declares loss" : "data-lane slip declares loss on two headers");
        check(resumes(slip_result), "link retrains and resumes");
        if (frame_lane)
            check(partial_discarded(slip_result, slip_result.losses[0].detected),
                  "frame-lane slip discards the partial window");
    }

    // CLOCK RETURNS AT EVERY PHASE OF A PERIOD
    int late = 0;
    for (int back_us = 100; back_us <= 2600; back_us += 100) {
        sched::Scenario phase = bursts(2);
        phase.gaps.push_back({int64_t(back_us - 50) * 150, 50 * 150});
        if (!resumes(sched::run(phase, frozen())))
            ++late;
    }
    check(late == 0, "resume within 1 ms for clock returns every 100 us of a period");

    // WORST PHASE
    // The clock returns so that relock ends just after the last frame of a
    // burst starts, and the next frame is the first of the next burst.
    link::BurstPlan plan;
    plan.periods = 2;
    std::vector<link::CaptureEvent> events = link::plan_bursts(plan);
    int64_t last_start = events[11].first_word + 31 * link::slot_words;
    for (int relock_us : {250, 300}) {
        sched::Settings settings = frozen();
        settings.relock_cycles = relock_us * 9216 / 100;
        sched::Scenario worst = bursts(2);
        int64_t back = last_start - int64_t(relock_us) * 150 + 1;
        worst.gaps.push_back({back - 50 * 150, 50 * 150});
        sched::Result worst_result = sched::run(worst, settings);
        double resume = worst_result.losses.empty() || worst_result.losses[0].first_frame < 0
                            ? -1
                            : to_us(worst_result.losses[0].first_frame - worst_result.losses[0].clock_back);
        std::printf("relock %d us at the worst phase: first frame %.1f us after the clock returns\n", relock_us,
                    resume);
        if (relock_us == 250)
            check(resumes(worst_result), "250 us relock takes a frame within 1 ms at the worst phase");
        else
            check(!resumes(worst_result), "300 us relock misses 1 ms at the worst phase");
    }

    // A 1 MS RELOCK MUST FAIL THE RESUME CHECK
    sched::Settings slow = frozen();
    slow.relock_cycles = 92160;
    sched::Result slow_result = sched::run(scenario, slow);
    check(!resumes(slow_result), "a 1 ms relock misses the resume limit");

    return jc::test::finish();
}
