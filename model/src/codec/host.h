#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "codec/records.h"
#include "codec/udp.h"

namespace jc::codec {

// CLASSIC PCAP
struct PcapPacket {
    uint32_t seconds = 0;
    uint32_t fraction = 0;          // microseconds, or nanoseconds in a nanosecond file
    Bytes data;
};

// Reads either byte order and either timestamp resolution, Ethernet only.
bool read_pcap(const std::string& path, std::vector<PcapPacket>& packets, std::string& error);
bool write_pcap(const std::string& path, const std::vector<PcapPacket>& packets);

// LOSS COUNTING
struct LossCount {
    uint64_t packets = 0;
    uint64_t in_order = 0;
    uint64_t lost = 0;
    uint64_t out_of_order = 0;      // out of order or repeated
    bool started = false;
    uint32_t last = 0;

    void add(uint32_t counter);
};

struct StreamKey {
    uint32_t source_ip;
    uint16_t destination_port;
    bool operator<(const StreamKey& other) const
    {
        return source_ip != other.source_ip ? source_ip < other.source_ip
                                            : destination_port < other.destination_port;
    }
};

struct HostStream {
    PayloadKind kind = PayloadKind::unknown;
    LossCount count;
    uint64_t records = 0;
    uint64_t windows = 0;           // raw windows with all four parts
    uint64_t partial_windows = 0;
};

struct HostReport {
    std::map<StreamKey, HostStream> streams;
    uint64_t frames = 0;
    uint64_t not_udp = 0;
    uint64_t unknown_payload = 0;
    uint64_t flags_set = 0;         // DROP flags other than 0
};

struct RawWindow {
    StreamKey stream;
    link::FrameHeader header;
    link::Window window{};
};

struct HostHandlers {
    std::function<void(const StreamKey&, const EstimateRecord&)> record;
    std::function<void(const RawWindow&)> window;
};

HostReport analyse(const std::vector<PcapPacket>& packets, const HostHandlers& handlers = {});

std::string format_ip(uint32_t address);

}
