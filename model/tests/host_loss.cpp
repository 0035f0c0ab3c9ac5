#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <unistd.h>

#include "check.h"
#include "codec/host.h"
#include "link/stream.h"

using namespace jc;
using namespace jc::codec;
using jc::test::check;

namespace {

constexpr uint16_t estimate_port = 50010;
constexpr uint16_t jump_port = 50011;
constexpr uint16_t raw_port = 50012;

struct Expected {
    uint64_t packets, in_order, lost, out_of_order;
};

bool matches(const LossCount& count, const Expected& expected)
{
    return count.packets == expected.packets && count.in_order == expected.in_order &&
           count.lost == expected.lost && count.out_of_order == expected.out_of_order;
}

PcapPacket packet_of(const Endpoints& endpoints, const Bytes& payload, uint32_t index)
{
    PcapPacket packet;
    packet.seconds = 1000 + index / 1000;
    packet.fraction = (index % 1000) * 1000;
    packet.data = udp_frame(endpoints, payload);
    return packet;
}

std::string temporary_path()
{
    const char* base = std::getenv("TMPDIR");
    std::string pattern = std::string(base ? base : "/tmp") + "/jc_host_XXXXXX";
    int fd = mkstemp(pattern.data());
    if (fd >= 0)
        close(fd);
    return pattern;
}

}

int main()
{
    std::vector<PcapPacket> packets;
    uint32_t index = 0;

    // ESTIMATE STREAM
    // Losses of 1, 2, 1 and 8, a wrap through 0, a repeat and one reordering.
    const uint32_t counters[] = {0xFFFFFA, 0xFFFFFB, 0xFFFFFD, 0xFFFFFE, 0xFFFFFF, 0x000000, 0x000001,
                                 0x000001, 0x000002, 0x000005, 0x000004, 0x000006, 0x000007, 0x000010};
    Endpoints estimates;
    estimates.destination_port = estimate_port;
    for (uint32_t counter : counters) {
        EstimateRecord record;
        record.chain = counter % 32;
        record.event = counter & 0xFFFF;
        record.flags = flag_updated;
        packets.push_back(packet_of(estimates, estimate_payload(counter, {record, record}), index++));
    }

    // JUMPS AT THE HALF RANGE
    // 2^23 counts 2^23 - 1 losses, 2^23 + 1 counts one out of order.
    Endpoints jumps = estimates;
    jumps.destination_port = jump_port;
    for (uint32_t counter : {0x000000u, 0x800000u, 0x000001u})
        packets.push_back(packet_of(jumps, estimate_payload(counter, {EstimateRecord{}}), index++));

    // RAW STREAM
    // Two windows of four parts, part 2 of the second one lost.
    Endpoints raw = estimates;
    raw.destination_port = raw_port;
    uint32_t raw_counter = 40;
    for (unsigned event = 0; event < 2; ++event) {
        link::FrameHeader header;
        header.chain = 9;
        header.event = 700 + event;
        link::Window window = link::test_window(header);
        for (unsigned part = 0; part < 4; ++part) {
            uint32_t counter = raw_counter++;
            if (event == 1 && part == 2)
                continue;
            packets.push_back(packet_of(raw, raw_payload(counter, header, part, window), index++));
        }
    }

    // NOT OURS
    PcapPacket arp;
    arp.data = Bytes(60, 0);
    arp.data[12] = 0x08;
    arp.data[13] = 0x06;
    packets.push_back(arp);

    // WRITE AND READ BACK
    const char* kept = std::getenv("JC_PCAP_OUT");
    std::string path = kept ? kept : temporary_path();
    check(write_pcap(path, packets), "pcap written");
    std::vector<PcapPacket> read;
    std::string error;
    check(read_pcap(path, read, error) && read.size() == packets.size(), "pcap read back");

    int windows_seen = 0;
    bool window_intact = true;
    HostHandlers handlers;
    handlers.window = [&](const RawWindow& w) {
        ++windows_seen;
        window_intact = window_intact && w.window == link::test_window(w.header) && w.header.event == 700;
    };
    HostReport report = analyse(read, handlers);

    // COUNTS
    const LossCount& estimate_count = report.streams[{estimates.source_ip, estimate_port}].count;
    const LossCount& jump_count = report.streams[{estimates.source_ip, jump_port}].count;
    const HostStream& raw_stream = report.streams[{estimates.source_ip, raw_port}];
    std::printf("estimates: %llu packets, %llu in order, %llu lost, %llu out of order\n",
                (unsigned long long)estimate_count.packets, (unsigned long long)estimate_count.in_order,
                (unsigned long long)estimate_count.lost, (unsigned long long)estimate_count.out_of_order);

    const Expected expected{14, 7, 12, 2};
    check(matches(estimate_count, expected), "estimate stream: 12 lost, 2 out of order, 7 in order");
    check(report.streams[{estimates.source_ip, estimate_port}].records == 28, "28 records decoded");
    check(matches(jump_count, {3, 0, (1u << 23) - 1, 1}), "jump of 2^23 is loss, 2^23 + 1 is out of order");
    check(matches(raw_stream.count, {7, 5, 1, 0}), "raw stream: one part lost");
    check(raw_stream.windows == 1 && raw_stream.partial_windows == 1 && windows_seen == 1 && window_intact,
          "one raw window complete and intact, one partial");
    check(report.not_udp == 1 && report.streams.size() == 3, "ARP frame skipped, three streams");

    // A WRONG COUNT MUST BE CAUGHT
    check(!matches(estimate_count, {14, 7, 11, 2}), "a count one short is caught");
    check(!matches(estimate_count, {14, 7, 12, 3}), "an extra out-of-order packet is caught");

    // DAMAGED FILES
    std::string damaged = temporary_path();
    check(write_pcap(damaged, packets), "second copy written");
    {
        std::ofstream header(damaged, std::ios::binary | std::ios::in | std::ios::out);
        header.write("\x0a\x0d\x0d\x0a", 4);
    }
    check(!read_pcap(damaged, read, error), "pcapng block type refused");
    std::printf("error: %s\n", error.c_str());
    check(write_pcap(damaged, packets) && truncate(damaged.c_str(), 24 + 16 + 50) == 0 &&
              !read_pcap(damaged, read, error),
          "record cut short refused");
    std::printf("error: %s\n", error.c_str());
    check(!read_pcap(damaged + ".none", read, error), "missing file refused");
    std::remove(damaged.c_str());

    // JC_PCAP_OUT keeps the capture for the jc_host check.
    if (!kept)
        std::remove(path.c_str());

    return jc::test::finish();
}
