#include <cstdio>

#include "check.h"
#include "codec/records.h"
#include "codec/udp.h"
#include "link/crc.h"
#include "link/stream.h"

using namespace jc;
using namespace jc::codec;
using jc::test::check;

int main()
{
    // IPV4 CHECKSUM
    const uint8_t sample[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
    check(ipv4_checksum(sample, 20) == 0xB861, "IPv4 header checksum 0xB861 on the textbook header");

    // FCS
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    check(ethernet_fcs(digits, 9) == 0xCBF43926, "FCS check value");

    // ESTIMATE PACKET
    Endpoints endpoints;
    endpoints.destination_port = 50001;
    std::vector<EstimateRecord> records;
    for (unsigned chain = 0; chain < 3; ++chain) {
        EstimateRecord r;
        r.chain = chain;
        r.flags = flag_updated | (chain == 2 ? flag_held : 0);
        r.event = (0xFFFE + chain) & 0xFFFF;
        r.gain = int16_t(-300 + int(chain));
        r.phase = -32768;
        r.delay = 511;
        r.cor_gain = 300;
        r.cor_phase = 12;
        r.cor_delay = -511;
        r.lag = -3;
        r.p_exp = -9;
        r.skipped = 5;
        r.p_diag_max = 0xDEADBEEF;
        records.push_back(r);
    }
    Bytes payload = estimate_payload(0x1ABCDEF, records);
    check(payload.size() == 4 + 3 * 24, "DROP header and 24-byte records");
    check(payload[0] == 0 && payload[1] == 0xAB && payload[2] == 0xCD && payload[3] == 0xEF,
          "DROP header: flags 0, 24-bit counter in network order");
    check(payload[4 + 4] == 0xFE && payload[4 + 5] == 0xD4, "gain estimate at bytes 4 and 5, big-endian");
    check(payload[4 + 20] == 0xDE && payload[4 + 23] == 0xEF, "P diagonal at bytes 20 to 23");
    check(payload[4 + 24 + 1] == flag_updated, "flags at byte 1");

    Bytes frame = udp_frame(endpoints, payload);
    check(frame.size() == 14 + 20 + 8 + payload.size(), "frame length");
    check(frame[12] == 0x08 && frame[13] == 0x00 && frame[20] == 0x40 && frame[22] == 64 && frame[23] == 17,
          "IPv4 type, DF, TTL 64, UDP");
    check(frame[40] == 0 && frame[41] == 0, "UDP checksum 0");
    check(ipv4_checksum(&frame[14], 20) == 0, "header checksum verifies");

    UdpPacket packet;
    std::vector<EstimateRecord> parsed;
    check(parse_udp_frame(frame.data(), frame.size(), packet) == UdpResult::ok &&
              packet.endpoints.destination_port == 50001 && parse_estimate_payload(packet.payload, parsed) &&
              parsed == records,
          "estimate packet round trip");

    Bytes damaged = frame;
    damaged[14 + 8] ^= 1;
    check(parse_udp_frame(damaged.data(), damaged.size(), packet) == UdpResult::bad_ip_header,
          "TTL bit error fails the header checksum");

    // SHORT FRAME PADDING
    Bytes tiny = udp_frame(endpoints, Bytes{1, 2});
    check(tiny.size() == 60, "short frame padded to 60 bytes before the FCS");
    check(parse_udp_frame(tiny.data(), tiny.size(), packet) == UdpResult::ok && packet.payload.size() == 2,
          "padding is not payload");

    // RAW WINDOW PACKET
    link::FrameHeader header;
    header.chain = 13;
    header.event = 400;
    header.slot = 17;
    header.symbol = 6;
    header.sfn = 1000;
    header.offset = 300;
    link::Window window = link::test_window(header);
    Bytes raw = raw_payload(77, header, 2, window);
    check(raw.size() == 784, "raw part is 784 bytes");
    check(raw[4] == 13 && raw[5] == 2 && raw[6] == 0x01 && raw[7] == 0x90 && raw[8] == 17 && raw[9] == 6,
          "window header fields");
    check(raw[16] == uint8_t(window[256] >> 40) && raw[21] == uint8_t(window[256]),
          "pair 256 first, network byte order");
    RawPart part;
    bool same = parse_raw_payload(raw, part) && part.part == 2 && part.header == header;
    for (int k = 0; k < 128; ++k)
        same = same && part.pairs[size_t(k)] == window[size_t(256 + k)];
    check(same, "raw part round trip");
    check(payload_kind(784) == PayloadKind::raw_window && payload_kind(772) == PayloadKind::estimates &&
              payload_kind(30) == PayloadKind::unknown,
          "payload kind from length");

    // PACKETS IN TIME
    std::vector<TimedRecord> timed;
    for (int i = 0; i < 40; ++i)
        timed.push_back({Ticks(i) * ticks_per_us, records[0]});
    timed.push_back({Ticks(500) * ticks_per_us, records[1]});
    std::vector<EstimatePacket> estimate_packets = packetize(timed, counter_mask);
    check(estimate_packets.size() == 3 && estimate_packets[0].records.size() == 32 &&
              estimate_packets[0].sent == 31 * ticks_per_us,
          "a packet leaves with its 32nd record");
    check(estimate_packets[1].records.size() == 8 && estimate_packets[1].sent == 132 * ticks_per_us,
          "a part-filled packet leaves 100 us after its first record");
    check(estimate_packets[0].counter == counter_mask && estimate_packets[1].counter == 0 &&
              estimate_packets[2].counter == 1,
          "packet counter wraps at 2^24");

    // WIRE AND FCS
    Bytes wire = wire_bytes(frame);
    Bytes unwrapped;
    check(wire[7] == 0xD5 && check_wire(wire, unwrapped) && unwrapped == frame, "preamble, SFD and FCS");
    uint32_t residue = link::crc32_update(0xFFFFFFFF, wire.data() + 8, wire.size() - 8);
    check(residue == 0xDEBB20E3, "CRC over frame and FCS leaves the Ethernet residue");
    wire[30] ^= 0x20;
    check(!check_wire(wire, unwrapped), "bit error fails the FCS");

    // RGMII
    wire = wire_bytes(frame);
    std::vector<bool> errors(wire.size(), false);
    std::vector<RgmiiCycle> cycles = to_rgmii(wire);
    check(cycles[12].rise_data == 0x5 && cycles[12 + 7].rise_data == 0x5 && cycles[12 + 7].fall_data == 0xD,
          "low nibble on the rising edge, high on the falling edge");
    check(!cycles[0].rise_ctl && cycles[12].rise_ctl && cycles[12].fall_ctl, "TX_EN and TX_EN xor TX_ER");
    std::vector<RgmiiFrame> received = from_rgmii(cycles);
    check(received.size() == 1 && received[0].bytes == wire && !received[0].error, "RGMII round trip");
    errors[40] = true;
    std::vector<RgmiiFrame> flagged = from_rgmii(to_rgmii(wire, 12, errors));
    check(flagged.size() == 1 && flagged[0].error && !to_rgmii(wire, 12, errors)[12 + 40].fall_ctl,
          "TX_ER shows as a low falling-edge TX_CTL");

    return jc::test::finish();
}
