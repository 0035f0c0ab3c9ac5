#include <cstdio>
#include <cstdlib>
#include <string>

#include "codec/host.h"

using namespace jc;
using namespace jc::codec;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: jc_host [--records] [--raw-out FILE] [--summary] CAPTURE.pcap\n"
                 "  --records        print every estimate record\n"
                 "  --raw-out FILE   write each complete raw window, one pair a line\n"
                 "  --summary        print packet and loss counts per stream (the default)\n");
    std::exit(2);
}

const char* kind_name(PayloadKind kind)
{
    return kind == PayloadKind::estimates ? "estimates" : kind == PayloadKind::raw_window ? "raw" : "unknown";
}

}

int main(int argc, char** argv)
{
    bool records = false;
    bool summary = false;
    std::string raw_path;
    std::string capture;

    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--records")
            records = true;
        else if (arg == "--summary")
            summary = true;
        else if (arg == "--raw-out" && i + 1 < argc)
            raw_path = argv[++i];
        else if (!arg.empty() && arg[0] == '-')
            usage();
        else if (capture.empty())
            capture = arg;
        else
            usage();
    }
    if (capture.empty())
        usage();
    if (!records && raw_path.empty())
        summary = true;

    std::vector<PcapPacket> packets;
    std::string error;
    if (!read_pcap(capture, packets, error)) {
        std::fprintf(stderr, "jc_host: %s\n", error.c_str());
        return 2;
    }

    FILE* raw = nullptr;
    if (!raw_path.empty()) {
        raw = std::fopen(raw_path.c_str(), "w");
        if (!raw) {
            std::fprintf(stderr, "jc_host: cannot write %s\n", raw_path.c_str());
            return 2;
        }
        std::fprintf(raw, "# source event chain carrier slot symbol sfn offset pair ref_i ref_q fb_i fb_q\n");
    }

    HostHandlers handlers;
    if (records) {
        std::printf("source port chain carrier event flags gain phase delay cor_gain cor_phase cor_delay "
                    "lag p_exp skipped p_diag_max\n");
        handlers.record = [](const StreamKey& key, const EstimateRecord& r) {
            std::printf("%s %u %u %u %u 0x%02x %d %d %d %d %d %d %d %d %u 0x%08x\n", format_ip(key.source_ip).c_str(),
                        key.destination_port, r.chain, r.carrier, r.event, r.flags, r.gain, r.phase, r.delay,
                        r.cor_gain, r.cor_phase, r.cor_delay, r.lag, r.p_exp, r.skipped, r.p_diag_max);
        };
    }
    if (raw) {
        handlers.window = [raw](const RawWindow& w) {
            for (int k = 0; k < link::window_pairs; ++k) {
                link::Sample s = link::unpack_pair(w.window[size_t(k)]);
                std::fprintf(raw, "%s %u %u %u %u %u %u %u %d %d %d %d %d\n", format_ip(w.stream.source_ip).c_str(),
                             w.header.event, w.header.chain, w.header.carrier, w.header.slot, w.header.symbol,
                             w.header.sfn, w.header.offset, k, s.ref_i, s.ref_q, s.fb_i, s.fb_q);
            }
        };
    }

    HostReport report = analyse(packets, handlers);
    if (raw)
        std::fclose(raw);

    if (summary) {
        std::printf("frames %llu, not UDP %llu, unknown payload %llu, DROP flags set %llu\n",
                    (unsigned long long)report.frames, (unsigned long long)report.not_udp,
                    (unsigned long long)report.unknown_payload, (unsigned long long)report.flags_set);
        std::printf("source port kind packets lost out_of_order records windows partial\n");
        for (const auto& [key, stream] : report.streams)
            std::printf("%s %u %s %llu %llu %llu %llu %llu %llu\n", format_ip(key.source_ip).c_str(),
                        key.destination_port, kind_name(stream.kind), (unsigned long long)stream.count.packets,
                        (unsigned long long)stream.count.lost, (unsigned long long)stream.count.out_of_order,
                        (unsigned long long)stream.records, (unsigned long long)stream.windows,
                        (unsigned long long)stream.partial_windows);
    }
    return 0;
}
