#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <memory>

#include "Vjc_extract.h"
#include "verilated.h"

#include "tracker/rls.h"

namespace extract_tb {

constexpr int PORT_REQUESTERS = 8;

struct PortResult {
    bool valid = false;
    int64_t gain = 0, phase = 0, delay = 0, fraction = 0;
};

// ext_req_t and ext_result_t, most significant field first, on jc_extract's
// own ports.
class ExtractPort {
public:
    // The model sees its reset as an edge, so rst_n starts high and the first
    // cycle lowers it, as a power-up reset holds the registers.
    ExtractPort() : top_(new Vjc_extract)
    {
        top_->clk = 0;
        top_->rst_n = 1;
        top_->eval();
    }
    ~ExtractPort() { top_->final(); }

    void reset(bool asserted) { top_->rst_n = !asserted; }

    void request(int g, bool valid, const jc::RlsState& s, int lag)
    {
        const uint8_t bit = uint8_t(1u << g);
        top_->req_valid = uint8_t(valid ? top_->req_valid | bit : top_->req_valid & ~bit);
        int at = g * REQUEST_BITS;
        put(at, 8, uint64_t(lag));
        put(at, 44, uint64_t(s.lag_one_im));
        put(at, 44, uint64_t(s.lag_one_re));
        put(at, 44, uint64_t(s.power));
        for (int i = 2; i >= 0; i--) {
            put(at, 32, uint64_t(s.tap_im[i]));
            put(at, 32, uint64_t(s.tap_re[i]));
        }
    }

    // Evaluates the cycle with the inputs given, keeps what the outputs show
    // in it, then takes the rising edge.
    void clock()
    {
        for (size_t i = 0; i < bus_.size(); i++)
            top_->req[i] = bus_[i];
        top_->clk = 0;
        top_->eval();
        valid_ = top_->req_valid;
        ack_ = top_->req_ack;
        strobe_ = top_->res_valid;
        const uint64_t r = top_->res;
        result_.fraction = field(r, 0, 13);
        result_.delay = field(r, 13, 16);
        result_.phase = field(r, 29, 16);
        result_.gain = field(r, 45, 16);
        result_.valid = (r >> 61) & 1;
        top_->clk = 1;
        top_->eval();
    }

    uint8_t offered() const { return valid_; }
    uint8_t acknowledged() const { return ack_; }
    uint8_t strobes() const { return strobe_; }
    const PortResult& result() const { return result_; }

private:
    static constexpr int REQUEST_BITS = 6 * 32 + 3 * 44 + 8;

    void put(int& at, int width, uint64_t value)
    {
        while (width > 0) {
            const int bit = at % 32, count = std::min(width, 32 - bit);
            const uint32_t mask = uint32_t(((uint64_t(1) << count) - 1) << bit);
            uint32_t& word = bus_[size_t(at / 32)];
            word = (word & ~mask) | (uint32_t(value << bit) & mask);
            value >>= count;
            width -= count;
            at += count;
        }
    }

    static int64_t field(uint64_t word, int low, int width)
    {
        const uint64_t value = (word >> low) & ((uint64_t(1) << width) - 1);
        const uint64_t sign = uint64_t(1) << (width - 1);
        return int64_t((value ^ sign) - sign);
    }

    std::unique_ptr<Vjc_extract> top_;
    std::array<uint32_t, (PORT_REQUESTERS * REQUEST_BITS + 31) / 32> bus_{};
    uint8_t valid_ = 0, ack_ = 0, strobe_ = 0;
    PortResult result_;
};

}
