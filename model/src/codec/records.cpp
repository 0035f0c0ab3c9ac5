#include "codec/records.h"

namespace jc::codec {

namespace {

void put16(Bytes& out, uint16_t value)
{
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }

}

bool EstimateRecord::operator==(const EstimateRecord& other) const
{
    return chain == other.chain && carrier == other.carrier && flags == other.flags && event == other.event &&
           gain == other.gain && phase == other.phase && delay == other.delay && cor_gain == other.cor_gain &&
           cor_phase == other.cor_phase && cor_delay == other.cor_delay && lag == other.lag &&
           p_exp == other.p_exp && skipped == other.skipped && p_diag_max == other.p_diag_max;
}

// RECORDS
void put_record(Bytes& out, const EstimateRecord& record)
{
    out.push_back(uint8_t((record.chain & 0x1F) | (record.carrier & 0x3) << 5));
    out.push_back(record.flags);
    put16(out, uint16_t(record.event));
    put16(out, uint16_t(record.gain));
    put16(out, uint16_t(record.phase));
    put16(out, uint16_t(record.delay));
    put16(out, uint16_t(record.cor_gain));
    put16(out, uint16_t(record.cor_phase));
    put16(out, uint16_t(record.cor_delay));
    out.push_back(uint8_t(record.lag));
    out.push_back(uint8_t(record.p_exp));
    put16(out, record.skipped);
    put16(out, uint16_t(record.p_diag_max >> 16));
    put16(out, uint16_t(record.p_diag_max));
}

EstimateRecord get_record(const uint8_t* bytes)
{
    EstimateRecord record;
    record.chain = bytes[0] & 0x1F;
    record.carrier = bytes[0] >> 5 & 0x3;
    record.flags = bytes[1];
    record.event = get16(bytes + 2);
    record.gain = int16_t(get16(bytes + 4));
    record.phase = int16_t(get16(bytes + 6));
    record.delay = int16_t(get16(bytes + 8));
    record.cor_gain = int16_t(get16(bytes + 10));
    record.cor_phase = int16_t(get16(bytes + 12));
    record.cor_delay = int16_t(get16(bytes + 14));
    record.lag = int8_t(bytes[16]);
    record.p_exp = int8_t(bytes[17]);
    record.skipped = get16(bytes + 18);
    record.p_diag_max = uint32_t(get16(bytes + 20)) << 16 | get16(bytes + 22);
    return record;
}

// ESTIMATE PACKETS
Bytes estimate_payload(uint32_t counter, const std::vector<EstimateRecord>& records)
{
    Bytes out;
    put_drop_header(out, 0, counter);
    for (const EstimateRecord& record : records)
        put_record(out, record);
    return out;
}

bool parse_estimate_payload(const Bytes& payload, std::vector<EstimateRecord>& records)
{
    if (payload_kind(payload.size()) != PayloadKind::estimates)
        return false;
    records.clear();
    for (size_t offset = 4; offset < payload.size(); offset += record_bytes)
        records.push_back(get_record(&payload[offset]));
    return true;
}

// RAW WINDOW PACKETS
Bytes raw_payload(uint32_t counter, const link::FrameHeader& header, unsigned part, const link::Window& window)
{
    Bytes out;
    put_drop_header(out, 0, counter);
    out.push_back(uint8_t((header.chain & 0x1F) | (header.carrier & 0x3) << 5));
    out.push_back(uint8_t(part));
    put16(out, uint16_t(header.event));
    out.push_back(uint8_t(header.slot));
    out.push_back(uint8_t(header.symbol));
    put16(out, uint16_t(header.sfn));
    put16(out, uint16_t(header.offset));
    put16(out, 0);
    for (int k = 0; k < raw_pairs_per_part; ++k) {
        link::Pair pair = window[size_t(raw_pairs_per_part * part + unsigned(k))];
        for (int i = 5; i >= 0; --i)
            out.push_back(uint8_t(pair >> (8 * i)));
    }
    return out;
}

bool parse_raw_payload(const Bytes& payload, RawPart& part)
{
    if (payload.size() != raw_payload_bytes || payload[5] >= raw_parts)
        return false;
    part.header.chain = payload[4] & 0x1F;
    part.header.carrier = payload[4] >> 5 & 0x3;
    part.part = payload[5];
    part.header.event = get16(&payload[6]);
    part.header.slot = payload[8];
    part.header.symbol = payload[9];
    part.header.sfn = get16(&payload[10]);
    part.header.offset = get16(&payload[12]);
    for (int k = 0; k < raw_pairs_per_part; ++k) {
        link::Pair pair = 0;
        for (int i = 0; i < 6; ++i)
            pair = pair << 8 | payload[16 + size_t(6 * k + i)];
        part.pairs[size_t(k)] = pair;
    }
    return true;
}

// PACKETS IN TIME
std::vector<EstimatePacket> packetize(const std::vector<TimedRecord>& records, uint32_t first_counter,
                                      Ticks timeout)
{
    std::vector<EstimatePacket> packets;
    uint32_t counter = first_counter;
    bool open = false;
    Ticks opened = 0;
    for (const TimedRecord& timed : records) {
        if (open && timed.ready >= opened + timeout) {
            packets.back().sent = opened + timeout;
            open = false;
        }
        if (!open) {
            packets.push_back({0, counter++ & counter_mask, {}});
            opened = timed.ready;
            open = true;
        }
        packets.back().records.push_back(timed.record);
        if (packets.back().records.size() == size_t(records_per_packet)) {
            packets.back().sent = timed.ready;
            open = false;
        }
    }
    if (open)
        packets.back().sent = opened + timeout;
    return packets;
}

PayloadKind payload_kind(size_t length)
{
    if (length == raw_payload_bytes)
        return PayloadKind::raw_window;
    if (length >= 4 + record_bytes && length <= 4 + record_bytes * records_per_packet &&
        (length - 4) % record_bytes == 0)
        return PayloadKind::estimates;
    return PayloadKind::unknown;
}

}
