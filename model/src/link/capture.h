#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "link/frame.h"
#include "link/timebase.h"

namespace jc::link {

// NR TIMING AT 30 KHZ
constexpr int slot_samples = 61440;         // 0.5 ms at 122.88 Msps
constexpr int symbol_samples = 4096;
constexpr int long_prefix = 352;            // symbol 0 of every slot
constexpr int short_prefix = 288;
constexpr int slots_per_radio_frame = 20;

// CONTRACT
constexpr int64_t event_spacing_words = 22500;      // 150 us
constexpr int64_t contract_span_words = 375000;     // 2.5 ms
constexpr int contract_span_events = 12;
constexpr int64_t send_words_max = 22500;           // capture end to last frame end

struct CaptureEvent {
    unsigned event = 0;
    Ticks capture_end = 0;          // after the window's last sample
    int64_t first_word = 0;         // first header word of chain 0
    unsigned slot = 0;
    unsigned symbol = 0;
    unsigned sfn = 0;
};

struct BurstPlan {
    int periods = 1;                // DDDSU periods of 2.5 ms
    int events_per_period = 12;
    int64_t spacing_words = event_spacing_words;
    int special_downlink_symbols = 10;
    int first_sample = 288;         // earliest capture start in each period
    int64_t send_delay_words = 2504;        // latest that ends the event within 150 us
    unsigned first_event = 0;
};

// Events placed in downlink symbols of a DDDSU pattern, each capture inside
// one symbol's useful part, the earliest legal time after the spacing.
std::vector<CaptureEvent> plan_bursts(const BurstPlan& plan);

// Frames of an event go back to back in ascending chain order.
struct FrameSlot {
    FrameHeader header;
    int64_t first_word = 0;
    int words = frame_words;        // fewer for a cut frame
    Ticks capture_end = 0;
};

std::vector<FrameSlot> frame_slots(const std::vector<CaptureEvent>& events,
                                   const std::vector<unsigned>& offsets = {});

// Shortens one frame to the given number of words, and moves the later
// frames of its event up so that the next start mark lands inside it.
bool cut_frame(std::vector<FrameSlot>& slots, unsigned event, unsigned chain, int words);

struct ContractCheck {
    int64_t min_spacing_words = 0;
    int max_events_in_span = 0;
    double events_per_second = 0;
    int64_t max_send_words = 0;     // capture end to end of the event's last frame
    std::vector<std::string> violations;
    bool ok() const { return violations.empty(); }
};

// The average is taken over span_words of link time.
ContractCheck check_contract(const std::vector<CaptureEvent>& events, int64_t span_words);

}
