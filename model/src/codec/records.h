#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "codec/udp.h"
#include "link/frame.h"
#include "link/timebase.h"

namespace jc::codec {

// est_flags_t bits
constexpr uint8_t flag_reacq = 0x80;
constexpr uint8_t flag_lag_moved = 0x40;
constexpr uint8_t flag_held = 0x20;
constexpr uint8_t flag_no_window = 0x10;
constexpr uint8_t flag_frozen = 0x08;
constexpr uint8_t flag_updated = 0x04;

constexpr size_t record_bytes = 24;
constexpr int records_per_packet = 32;
constexpr int raw_parts = 4;
constexpr int raw_pairs_per_part = 128;
constexpr size_t raw_payload_bytes = 4 + 12 + raw_pairs_per_part * 6;     // 784

struct EstimateRecord {
    unsigned chain = 0;
    unsigned carrier = 0;
    uint8_t flags = 0;
    unsigned event = 0;
    int16_t gain = 0;
    int16_t phase = 0;
    int16_t delay = 0;
    int16_t cor_gain = 0;
    int16_t cor_phase = 0;
    int16_t cor_delay = 0;
    int8_t lag = 0;
    int8_t p_exp = 0;
    uint16_t skipped = 0;
    uint32_t p_diag_max = 0;

    bool operator==(const EstimateRecord& other) const;
};

void put_record(Bytes& out, const EstimateRecord& record);
EstimateRecord get_record(const uint8_t* bytes);

// UDP payloads
Bytes estimate_payload(uint32_t counter, const std::vector<EstimateRecord>& records);
bool parse_estimate_payload(const Bytes& payload, std::vector<EstimateRecord>& records);

struct RawPart {
    link::FrameHeader header;
    unsigned part = 0;
    std::array<link::Pair, raw_pairs_per_part> pairs{};
};

Bytes raw_payload(uint32_t counter, const link::FrameHeader& header, unsigned part, const link::Window& window);
bool parse_raw_payload(const Bytes& payload, RawPart& part);

// Estimate packets close at 32 records or 100 us after their first record.
struct TimedRecord {
    Ticks ready;
    EstimateRecord record;
};

struct EstimatePacket {
    Ticks sent;
    uint32_t counter;
    std::vector<EstimateRecord> records;
};

std::vector<EstimatePacket> packetize(const std::vector<TimedRecord>& records, uint32_t first_counter,
                                      Ticks timeout = 100 * ticks_per_us);

enum class PayloadKind { estimates, raw_window, unknown };

// The two kinds never share a length: 4 + 24n is at most 772, a raw part is 784.
PayloadKind payload_kind(size_t length);

}
