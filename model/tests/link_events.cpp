#include <cstdio>

#include "check.h"
#include "link/capture.h"
#include "link/stream.h"

using namespace jc::link;
using jc::test::check;

int main()
{
    // DDDSU BURSTS
    BurstPlan plan;
    plan.periods = 8;
    std::vector<CaptureEvent> events = plan_bursts(plan);
    ContractCheck contract = check_contract(events, int64_t(plan.periods) * contract_span_words);
    std::printf("min spacing %lld words, %d in 2.5 ms, %.1f a second, send %lld words\n",
                (long long)contract.min_spacing_words, contract.max_events_in_span,
                contract.events_per_second, (long long)contract.max_send_words);
    check(events.size() == 96, "12 events in each of 8 periods");
    check(contract.ok(), "bursts meet the capture contract");
    check(contract.min_spacing_words >= 22500 && contract.min_spacing_words < 22500 + 1000,
          "events close to 150 us apart");
    check(contract.max_events_in_span == 12, "12 events in the worst 2.5 ms");
    check(contract.events_per_second == 4800.0, "4,800 events a second on average");
    check(contract.max_send_words <= 22500 && contract.max_send_words >= 22499,
          "the last frame ends 150 us after capture at the latest");

    // SLOT AND SYMBOL FIELDS
    bool downlink = true;
    for (const CaptureEvent& event : events)
        downlink = downlink && event.slot % 5 < 4 && (event.slot % 5 < 3 || event.symbol < 10);
    check(downlink, "every capture in a downlink symbol");
    check(events[48].sfn == 1 && events[48].slot == 0, "radio frame number steps every four periods");
    check(events[95].event == 95, "event numbers count up");

    // LINK LOAD
    int64_t frame_words_total = int64_t(frame_slots(events).size()) * slot_words;
    double load = double(frame_words_total) / double(plan.periods * contract_span_words);
    std::printf("link load %.4f\n", load);
    check(load > 0.6399 && load < 0.6401, "64% average link load");

    // TOO MUCH DOWNLINK ASKED
    BurstPlan crowded = plan;
    crowded.special_downlink_symbols = 2;
    bool refused = false;
    try {
        plan_bursts(crowded);
    } catch (const std::exception&) {
        refused = true;
    }
    check(refused, "12 events do not fit a DDDSU period with two downlink symbols in S");

    // BAD SCHEDULES
    std::vector<CaptureEvent> close = events;
    close[5].first_word -= 10;
    check(!check_contract(close, int64_t(plan.periods) * contract_span_words).ok(),
          "events 149.9 us apart are caught");

    std::vector<CaptureEvent> thirteen = events;
    CaptureEvent extra = thirteen[11];
    extra.first_word = thirteen[11].first_word + 22500;
    thirteen.insert(thirteen.begin() + 12, extra);
    ContractCheck crowded_check = check_contract(thirteen, int64_t(plan.periods) * contract_span_words);
    check(!crowded_check.ok() && crowded_check.max_events_in_span == 13, "13 events in 2.5 ms are caught");

    std::vector<CaptureEvent> late = events;
    late[3].first_word += 10;
    check(check_contract(late, int64_t(plan.periods) * contract_span_words).max_send_words > 22500,
          "a late send is caught");

    return jc::test::finish();
}
