#include "link/capture.h"

#include <algorithm>
#include <stdexcept>

namespace jc::link {

namespace {

constexpr int slots_per_period = 5;         // DDDSU
constexpr int symbols_per_slot = 14;

int64_t ceil_div(int64_t a, int64_t b) { return (a + b - 1) / b; }

int symbol_start(int symbol)
{
    return symbol == 0 ? 0 : long_prefix + symbol_samples + (symbol - 1) * (short_prefix + symbol_samples);
}

int useful_start(int symbol)
{
    return symbol_start(symbol) + (symbol == 0 ? long_prefix : short_prefix);
}

struct Placement {
    int64_t start;      // capture start, samples from the period start
    int slot;
    int symbol;
};

// Earliest capture start at or after the target that keeps the whole window
// inside the useful part of one downlink symbol.
bool place(int64_t target, int special_symbols, Placement& out)
{
    for (int slot = 0; slot < slots_per_period - 1; ++slot) {
        int symbols = slot < 3 ? symbols_per_slot : special_symbols;
        for (int symbol = 0; symbol < symbols; ++symbol) {
            int64_t first = int64_t(slot) * slot_samples + useful_start(symbol);
            int64_t last = first + symbol_samples - window_pairs;
            if (target > last)
                continue;
            out = {std::max(target, first), slot, symbol};
            return true;
        }
    }
    return false;
}

}

std::vector<CaptureEvent> plan_bursts(const BurstPlan& plan)
{
    int64_t spacing_samples = ceil_div(plan.spacing_words * link_word_ticks, sample_ticks);
    int64_t period_samples = int64_t(slots_per_period) * slot_samples;

    std::vector<CaptureEvent> events;
    unsigned number = plan.first_event;
    for (int p = 0; p < plan.periods; ++p) {
        int64_t base = int64_t(p) * period_samples;
        int64_t target = plan.first_sample;
        for (int e = 0; e < plan.events_per_period; ++e) {
            Placement placement;
            if (!place(target, plan.special_downlink_symbols, placement))
                throw std::runtime_error("capture events do not fit the downlink of a period");

            CaptureEvent event;
            event.event = number++ & 0xFFFF;
            event.capture_end = (base + placement.start + window_pairs) * sample_ticks;
            event.first_word = ceil_div(event.capture_end, link_word_ticks) + plan.send_delay_words;
            event.slot = unsigned((p % 4) * slots_per_period + placement.slot);
            event.symbol = unsigned(placement.symbol);
            event.sfn = unsigned(p / 4) % 1024;
            events.push_back(event);

            target = placement.start + spacing_samples;
        }
    }
    return events;
}

std::vector<FrameSlot> frame_slots(const std::vector<CaptureEvent>& events,
                                   const std::vector<unsigned>& offsets)
{
    std::vector<FrameSlot> slots;
    for (const CaptureEvent& event : events) {
        for (int chain = 0; chain < event_chains; ++chain) {
            FrameSlot slot;
            slot.header.chain = unsigned(chain);
            slot.header.event = event.event;
            slot.header.slot = event.slot;
            slot.header.symbol = event.symbol;
            slot.header.sfn = event.sfn;
            slot.header.offset = offsets.empty() ? 0 : offsets[chain % offsets.size()];
            slot.first_word = event.first_word + int64_t(chain) * slot_words;
            slot.capture_end = event.capture_end;
            slots.push_back(slot);
        }
    }
    return slots;
}

bool cut_frame(std::vector<FrameSlot>& slots, unsigned event, unsigned chain, int words)
{
    for (FrameSlot& slot : slots) {
        if (slot.header.event != event || slot.header.chain != chain)
            continue;
        int shift = slot.words - words;
        slot.words = words;
        for (FrameSlot& later : slots)
            if (later.header.event == event && later.header.chain > chain)
                later.first_word -= shift + (slot_words - frame_words);
        return true;
    }
    return false;
}

ContractCheck check_contract(const std::vector<CaptureEvent>& events, int64_t span_words)
{
    ContractCheck check;
    std::vector<int64_t> starts;
    for (const CaptureEvent& event : events)
        starts.push_back(event.first_word);
    std::sort(starts.begin(), starts.end());

    // spacing
    check.min_spacing_words = INT64_MAX;
    for (size_t i = 1; i < starts.size(); ++i)
        check.min_spacing_words = std::min(check.min_spacing_words, starts[i] - starts[i - 1]);
    if (starts.size() > 1 && check.min_spacing_words < event_spacing_words)
        check.violations.push_back("events " + std::to_string(check.min_spacing_words) +
                                   " words apart, under " + std::to_string(event_spacing_words));

    // events in any 2.5 ms
    size_t j = 0;
    for (size_t i = 0; i < starts.size(); ++i) {
        while (j < starts.size() && starts[j] < starts[i] + contract_span_words)
            ++j;
        check.max_events_in_span = std::max(check.max_events_in_span, int(j - i));
    }
    if (check.max_events_in_span > contract_span_events)
        check.violations.push_back(std::to_string(check.max_events_in_span) +
                                   " events in 2.5 ms, over 12");

    // average rate
    check.events_per_second = span_words > 0 ? double(events.size()) * 150e6 / double(span_words) : 0;
    if (check.events_per_second > 4800.0 + 1e-6)
        check.violations.push_back("average " + std::to_string(check.events_per_second) +
                                   " events a second, over 4800");

    // send time
    for (const CaptureEvent& event : events) {
        int64_t last_end = event.first_word + int64_t(event_chains - 1) * slot_words + frame_words;
        int64_t send = last_end - event.capture_end / link_word_ticks;
        check.max_send_words = std::max(check.max_send_words, send);
    }
    if (check.max_send_words > send_words_max)
        check.violations.push_back("last frame ends " + std::to_string(check.max_send_words) +
                                   " words after capture, over 22500");
    return check;
}

}
