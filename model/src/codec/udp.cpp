#include "codec/udp.h"

#include <algorithm>

#include "link/crc.h"

namespace jc::codec {

namespace {

constexpr size_t ethernet_header = 14;
constexpr size_t ip_header = 20;
constexpr size_t udp_header = 8;
constexpr size_t minimum_frame = 60;        // without the FCS

void put16(Bytes& out, uint16_t value)
{
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value)
{
    put16(out, uint16_t(value >> 16));
    put16(out, uint16_t(value));
}

uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }

uint32_t get32(const uint8_t* p) { return uint32_t(get16(p)) << 16 | get16(p + 2); }

}

// CHECKSUMS
uint16_t ipv4_checksum(const uint8_t* header, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += get16(header + i);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

uint32_t ethernet_fcs(const uint8_t* frame, size_t length)
{
    return link::crc32(frame, length);
}

// FRAMES
Bytes udp_frame(const Endpoints& endpoints, const Bytes& payload)
{
    Bytes out;
    out.insert(out.end(), endpoints.destination_mac.begin(), endpoints.destination_mac.end());
    out.insert(out.end(), endpoints.source_mac.begin(), endpoints.source_mac.end());
    put16(out, 0x0800);

    // IPv4, no options, DF, identification 0, TTL 64
    size_t ip_start = out.size();
    put16(out, 0x4500);
    put16(out, uint16_t(ip_header + udp_header + payload.size()));
    put16(out, 0x0000);
    put16(out, 0x4000);
    out.push_back(64);
    out.push_back(17);
    put16(out, 0);
    put32(out, endpoints.source_ip);
    put32(out, endpoints.destination_ip);
    uint16_t checksum = ipv4_checksum(&out[ip_start], ip_header);
    out[ip_start + 10] = uint8_t(checksum >> 8);
    out[ip_start + 11] = uint8_t(checksum);

    // UDP with checksum 0
    put16(out, endpoints.source_port);
    put16(out, endpoints.destination_port);
    put16(out, uint16_t(udp_header + payload.size()));
    put16(out, 0);

    out.insert(out.end(), payload.begin(), payload.end());
    if (out.size() < minimum_frame)
        out.resize(minimum_frame, 0);
    return out;
}

Bytes wire_bytes(const Bytes& frame)
{
    Bytes out(7, 0x55);
    out.push_back(0xD5);
    out.insert(out.end(), frame.begin(), frame.end());
    uint32_t fcs = ethernet_fcs(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        out.push_back(uint8_t(fcs >> (8 * i)));
    return out;
}

bool check_wire(const Bytes& wire, Bytes& frame)
{
    if (wire.size() < 8 + minimum_frame + 4)
        return false;
    for (int i = 0; i < 7; ++i)
        if (wire[size_t(i)] != 0x55)
            return false;
    if (wire[7] != 0xD5)
        return false;
    frame.assign(wire.begin() + 8, wire.end() - 4);
    uint32_t fcs = ethernet_fcs(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        if (wire[wire.size() - 4 + size_t(i)] != uint8_t(fcs >> (8 * i)))
            return false;
    return true;
}

const char* udp_result_name(UdpResult result)
{
    switch (result) {
    case UdpResult::ok: return "ok";
    case UdpResult::short_frame: return "short frame";
    case UdpResult::not_ipv4: return "not IPv4";
    case UdpResult::bad_ip_header: return "bad IPv4 header";
    case UdpResult::not_udp: return "not UDP";
    case UdpResult::bad_length: return "bad length";
    case UdpResult::fragment: return "fragment";
    }
    return "?";
}

UdpResult parse_udp_frame(const uint8_t* frame, size_t length, UdpPacket& packet)
{
    if (length < ethernet_header + ip_header + udp_header)
        return UdpResult::short_frame;
    size_t offset = ethernet_header;
    uint16_t type = get16(frame + 12);
    if (type == 0x8100) {                   // one VLAN tag
        type = get16(frame + 16);
        offset += 4;
    }
    if (type != 0x0800)
        return UdpResult::not_ipv4;

    const uint8_t* ip = frame + offset;
    size_t header_length = size_t(ip[0] & 0xF) * 4;
    if ((ip[0] >> 4) != 4 || header_length < ip_header || offset + header_length + udp_header > length)
        return UdpResult::bad_ip_header;
    if (ipv4_checksum(ip, header_length) != 0)
        return UdpResult::bad_ip_header;
    if (ip[9] != 17)
        return UdpResult::not_udp;
    if ((get16(ip + 6) & 0x3FFF) != 0)
        return UdpResult::fragment;
    size_t total = get16(ip + 2);
    if (total < header_length + udp_header || offset + total > length)
        return UdpResult::bad_length;

    const uint8_t* udp = ip + header_length;
    size_t udp_length = get16(udp + 4);
    if (udp_length < udp_header || udp_length != total - header_length)
        return UdpResult::bad_length;

    std::copy(frame, frame + 6, packet.endpoints.destination_mac.begin());
    std::copy(frame + 6, frame + 12, packet.endpoints.source_mac.begin());
    packet.endpoints.source_ip = get32(ip + 12);
    packet.endpoints.destination_ip = get32(ip + 16);
    packet.endpoints.source_port = get16(udp);
    packet.endpoints.destination_port = get16(udp + 2);
    packet.payload.assign(udp + udp_header, udp + udp_length);
    return UdpResult::ok;
}

// DROP HEADER
void put_drop_header(Bytes& out, uint8_t flags, uint32_t counter)
{
    put32(out, uint32_t(flags) << 24 | (counter & counter_mask));
}

bool get_drop_header(const Bytes& payload, uint8_t& flags, uint32_t& counter)
{
    if (payload.size() < 4)
        return false;
    uint32_t word = get32(payload.data());
    flags = uint8_t(word >> 24);
    counter = word & counter_mask;
    return true;
}

// RGMII
std::vector<RgmiiCycle> to_rgmii(const Bytes& wire, int idle_before, const std::vector<bool>& errors)
{
    std::vector<RgmiiCycle> cycles(static_cast<size_t>(idle_before));
    for (size_t i = 0; i < wire.size(); ++i) {
        bool error = i < errors.size() && errors[i];
        RgmiiCycle cycle;
        cycle.rise_data = wire[i] & 0xF;
        cycle.fall_data = wire[i] >> 4;
        cycle.rise_ctl = true;
        cycle.fall_ctl = !error;
        cycles.push_back(cycle);
    }
    return cycles;
}

std::vector<RgmiiFrame> from_rgmii(const std::vector<RgmiiCycle>& cycles)
{
    std::vector<RgmiiFrame> frames;
    bool active = false;
    for (const RgmiiCycle& cycle : cycles) {
        bool enable = cycle.rise_ctl;
        bool error = cycle.rise_ctl != cycle.fall_ctl;
        if (!enable) {
            active = false;
            continue;
        }
        if (!active)
            frames.emplace_back();
        active = true;
        frames.back().bytes.push_back(uint8_t(cycle.rise_data | cycle.fall_data << 4));
        frames.back().error = frames.back().error || error;
    }
    return frames;
}

}
