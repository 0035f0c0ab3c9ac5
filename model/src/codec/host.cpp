#include "codec/host.h"

#include <cstdio>
#include <fstream>

namespace jc::codec {

// PCAP
namespace {

constexpr uint32_t magic_micro = 0xA1B2C3D4;
constexpr uint32_t magic_nano = 0xA1B23C4D;

uint32_t swap32(uint32_t v)
{
    return v >> 24 | (v >> 8 & 0xFF00) | (v << 8 & 0xFF0000) | v << 24;
}

uint32_t read_le32(const uint8_t* p)
{
    return uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
}

void put_le32(std::ofstream& out, uint32_t v)
{
    char bytes[4] = {char(v), char(v >> 8), char(v >> 16), char(v >> 24)};
    out.write(bytes, 4);
}

void put_le16(std::ofstream& out, uint16_t v)
{
    char bytes[2] = {char(v), char(v >> 8)};
    out.write(bytes, 2);
}

}

bool read_pcap(const std::string& path, std::vector<PcapPacket>& packets, std::string& error)
{
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    uint8_t header[24];
    if (!in.read(reinterpret_cast<char*>(header), 24)) {
        error = path + ": shorter than a pcap header";
        return false;
    }

    uint32_t magic = read_le32(header);
    bool swapped = false;
    if (magic != magic_micro && magic != magic_nano) {
        magic = swap32(magic);
        swapped = true;
        if (magic != magic_micro && magic != magic_nano) {
            error = path + ": not a classic pcap file (pcapng is not read)";
            return false;
        }
    }
    auto field = [&](const uint8_t* p) { return swapped ? swap32(read_le32(p)) : read_le32(p); };
    uint32_t linktype = field(header + 20) & 0xFFFF;
    if (linktype != 1) {
        error = path + ": link type " + std::to_string(linktype) + ", only Ethernet (1) is read";
        return false;
    }

    packets.clear();
    uint8_t record[16];
    while (in.read(reinterpret_cast<char*>(record), 16)) {
        PcapPacket packet;
        packet.seconds = field(record);
        packet.fraction = field(record + 4);
        uint32_t length = field(record + 8);
        if (length > 262144) {
            error = path + ": record of " + std::to_string(length) + " bytes, file damaged";
            return false;
        }
        packet.data.resize(length);
        if (!in.read(reinterpret_cast<char*>(packet.data.data()), length)) {
            error = path + ": last record cut short";
            return false;
        }
        packets.push_back(std::move(packet));
    }
    if (in.gcount() != 0) {
        error = path + ": trailing bytes after the last record";
        return false;
    }
    return true;
}

bool write_pcap(const std::string& path, const std::vector<PcapPacket>& packets)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        return false;
    put_le32(out, magic_micro);
    put_le16(out, 2);
    put_le16(out, 4);
    put_le32(out, 0);
    put_le32(out, 0);
    put_le32(out, 65535);
    put_le32(out, 1);
    for (const PcapPacket& packet : packets) {
        put_le32(out, packet.seconds);
        put_le32(out, packet.fraction);
        put_le32(out, uint32_t(packet.data.size()));
        put_le32(out, uint32_t(packet.data.size()));
        out.write(reinterpret_cast<const char*>(packet.data.data()), std::streamsize(packet.data.size()));
    }
    return bool(out);
}

// LOSS COUNTING
// A difference of 2 to 2^23 counts as lost packets, any other difference
// (zero and backward steps included) as one packet out of order.
void LossCount::add(uint32_t counter)
{
    counter &= counter_mask;
    ++packets;
    if (started) {
        uint32_t difference = (counter - last) & counter_mask;
        if (difference == 1)
            ++in_order;
        else if (difference >= 2 && difference <= (1u << 23))
            lost += difference - 1;
        else
            ++out_of_order;
    }
    started = true;
    last = counter;
}

// CAPTURE
namespace {

struct Assembly {
    link::FrameHeader header;
    link::Window window{};
    unsigned parts = 0;
};

struct AssemblyKey {
    StreamKey stream;
    unsigned chain;
    unsigned carrier;
    bool operator<(const AssemblyKey& other) const
    {
        if (stream < other.stream || other.stream < stream)
            return stream < other.stream;
        return chain != other.chain ? chain < other.chain : carrier < other.carrier;
    }
};

}

HostReport analyse(const std::vector<PcapPacket>& packets, const HostHandlers& handlers)
{
    HostReport report;
    std::map<AssemblyKey, Assembly> assemblies;

    for (const PcapPacket& packet : packets) {
        ++report.frames;
        UdpPacket udp;
        if (parse_udp_frame(packet.data.data(), packet.data.size(), udp) != UdpResult::ok) {
            ++report.not_udp;
            continue;
        }
        PayloadKind kind = payload_kind(udp.payload.size());
        if (kind == PayloadKind::unknown) {
            ++report.unknown_payload;
            continue;
        }

        StreamKey key{udp.endpoints.source_ip, udp.endpoints.destination_port};
        HostStream& stream = report.streams[key];
        stream.kind = kind;
        uint8_t flags = 0;
        uint32_t counter = 0;
        get_drop_header(udp.payload, flags, counter);
        report.flags_set += flags != 0;
        stream.count.add(counter);

        // records
        if (kind == PayloadKind::estimates) {
            std::vector<EstimateRecord> records;
            parse_estimate_payload(udp.payload, records);
            stream.records += records.size();
            if (handlers.record)
                for (const EstimateRecord& record : records)
                    handlers.record(key, record);
            continue;
        }

        // raw window parts
        RawPart part;
        if (!parse_raw_payload(udp.payload, part)) {
            ++report.unknown_payload;
            continue;
        }
        Assembly& assembly = assemblies[{key, part.header.chain, part.header.carrier}];
        if (assembly.parts != 0 && !(assembly.header == part.header)) {
            ++stream.partial_windows;
            assembly = Assembly{};
        }
        assembly.header = part.header;
        assembly.parts |= 1u << part.part;
        std::copy(part.pairs.begin(), part.pairs.end(), assembly.window.begin() + raw_pairs_per_part * part.part);
        if (assembly.parts == 0xF) {
            ++stream.windows;
            if (handlers.window)
                handlers.window({key, assembly.header, assembly.window});
            assembly = Assembly{};
        }
    }

    for (const auto& [key, assembly] : assemblies)
        if (assembly.parts != 0)
            ++report.streams[key.stream].partial_windows;
    return report;
}

std::string format_ip(uint32_t address)
{
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", address >> 24, address >> 16 & 0xFF, address >> 8 & 0xFF,
                  address & 0xFF);
    return text;
}

}
