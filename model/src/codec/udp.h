#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace jc::codec {

using Bytes = std::vector<uint8_t>;
using Mac = std::array<uint8_t, 6>;

struct Endpoints {
    Mac source_mac{0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
    Mac destination_mac{0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    uint32_t source_ip = 0xC0A80A02;        // 192.168.10.2
    uint32_t destination_ip = 0xC0A80A01;
    uint16_t source_port = 50000;
    uint16_t destination_port = 50000;
};

// CHECKSUMS
uint16_t ipv4_checksum(const uint8_t* header, size_t length);
uint32_t ethernet_fcs(const uint8_t* frame, size_t length);

// Ethernet II frame from the destination MAC to the end of the padding,
// without the FCS
Bytes udp_frame(const Endpoints& endpoints, const Bytes& payload);

// Preamble, start delimiter, frame and FCS, as RGMII sends them
Bytes wire_bytes(const Bytes& frame);

struct UdpPacket {
    Endpoints endpoints;
    Bytes payload;
};

enum class UdpResult { ok, short_frame, not_ipv4, bad_ip_header, not_udp, bad_length, fragment };

const char* udp_result_name(UdpResult result);

// Accepts a frame with or without padding, without the FCS
UdpResult parse_udp_frame(const uint8_t* frame, size_t length, UdpPacket& packet);

bool check_wire(const Bytes& wire, Bytes& frame);     // preamble, SFD and FCS

// DROP DEFAULT HEADER
constexpr uint32_t counter_mask = 0xFFFFFF;

void put_drop_header(Bytes& out, uint8_t flags, uint32_t counter);
bool get_drop_header(const Bytes& payload, uint8_t& flags, uint32_t& counter);

// RGMII
// Data on the rising edge of TXC is the low nibble, on the falling edge the
// high nibble. TX_CTL is TX_EN on the rising edge and TX_EN xor TX_ER on
// the falling edge.
struct RgmiiCycle {
    uint8_t rise_data = 0;
    uint8_t fall_data = 0;
    bool rise_ctl = false;
    bool fall_ctl = false;
};

std::vector<RgmiiCycle> to_rgmii(const Bytes& wire, int idle_before = 12, const std::vector<bool>& errors = {});

struct RgmiiFrame {
    Bytes bytes;
    bool error = false;             // TX_ER seen inside the frame
};

std::vector<RgmiiFrame> from_rgmii(const std::vector<RgmiiCycle>& cycles);

}
