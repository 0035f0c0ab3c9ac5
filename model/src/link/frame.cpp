#include "link/frame.h"

#include "link/crc.h"

namespace jc::link {

namespace {

uint64_t field(int value, int bits)
{
    return uint64_t(value) & ((uint64_t(1) << bits) - 1);
}

int sign_extend12(uint64_t value)
{
    int v = int(value & 0xFFF);
    return v >= 2048 ? v - 4096 : v;
}

void word_bytes(uint64_t word, uint8_t* bytes)
{
    for (int i = 0; i < 5; ++i)
        bytes[i] = uint8_t(word >> (8 * i));
}

}

// PAIRS
Pair pack_pair(const Sample& sample)
{
    return field(sample.ref_i, 12) | field(sample.ref_q, 12) << 12 |
           field(sample.fb_i, 12) << 24 | field(sample.fb_q, 12) << 36;
}

Sample unpack_pair(Pair pair)
{
    return {sign_extend12(pair), sign_extend12(pair >> 12), sign_extend12(pair >> 24),
            sign_extend12(pair >> 36)};
}

uint64_t reference_row(const Window& window, int row)
{
    return (window[size_t(2 * row)] & 0xFFFFFF) | (window[size_t(2 * row + 1)] & 0xFFFFFF) << 24;
}

uint64_t feedback_row(const Window& window, int row)
{
    return (window[size_t(2 * row)] >> 24 & 0xFFFFFF) | (window[size_t(2 * row + 1)] >> 24 & 0xFFFFFF) << 24;
}

// HEADER
bool FrameHeader::operator==(const FrameHeader& other) const
{
    return chain == other.chain && carrier == other.carrier && event == other.event &&
           slot == other.slot && symbol == other.symbol && sfn == other.sfn &&
           offset == other.offset;
}

std::array<uint64_t, 2> header_fields(const FrameHeader& header)
{
    uint64_t word1 = uint64_t(header.chain & 0x1F) | uint64_t(header.carrier & 0x3) << 5 |
                     uint64_t(header.event & 0xFFFF) << 8 | uint64_t(header.slot & 0x1F) << 24 |
                     uint64_t(header.symbol & 0xF) << 29;
    uint64_t word2 = uint64_t(header.sfn & 0x3FF) | uint64_t(header.offset & 0x3FF) << 10;
    return {word1, word2};
}

uint16_t header_check(uint64_t word1, uint64_t word2)
{
    uint8_t bytes[10];
    word_bytes(word1, bytes);
    word_bytes(word2, bytes + 5);
    return crc16(bytes, sizeof bytes);
}

HeaderResult decode_header(const uint64_t* words, FrameHeader& header)
{
    if ((words[0] & word_mask) != sync_word)
        return HeaderResult::bad_sync;

    uint64_t word1 = words[1] & word_mask;
    uint64_t word2 = words[2] & word_mask;
    uint64_t word3 = words[3] & word_mask;
    if ((word3 & 0xFFFF) != header_check(word1, word2))
        return HeaderResult::bad_check;

    header.chain = word1 & 0x1F;
    header.carrier = word1 >> 5 & 0x3;
    header.event = word1 >> 8 & 0xFFFF;
    header.slot = word1 >> 24 & 0x1F;
    header.symbol = word1 >> 29 & 0xF;
    header.sfn = word2 & 0x3FF;
    header.offset = word2 >> 10 & 0x3FF;
    return HeaderResult::ok;
}

// PAYLOAD
std::vector<uint8_t> payload_stream(const Window& window)
{
    std::vector<uint8_t> bytes(payload_bytes, 0);
    for (int k = 0; k < window_pairs; ++k)
        for (int i = 0; i < 6; ++i)
            bytes[6 * k + i] = uint8_t(window[k] >> (8 * i));
    return bytes;
}

FrameWords encode_frame(const FrameHeader& header, const Window& window)
{
    FrameWords words{};
    auto fields = header_fields(header);
    words[0] = sync_word;
    words[1] = fields[0];
    words[2] = fields[1];
    words[3] = header_check(fields[0], fields[1]);

    std::vector<uint8_t> bytes = payload_stream(window);
    for (int w = 0; w < payload_words; ++w) {
        uint64_t word = 0;
        for (int i = 0; i < 5; ++i)
            word |= uint64_t(bytes[5 * w + i]) << (8 * i);
        words[header_words + w] = word;
    }
    words[trailer_word] = crc32(bytes.data(), bytes.size());
    return words;
}

bool decode_payload(const uint64_t* words, Window& window)
{
    std::vector<uint8_t> bytes(payload_bytes);
    for (int w = 0; w < payload_words; ++w)
        word_bytes(words[header_words + w], &bytes[5 * w]);

    for (int k = 0; k < window_pairs; ++k) {
        Pair pair = 0;
        for (int i = 0; i < 6; ++i)
            pair |= Pair(bytes[6 * k + i]) << (8 * i);
        window[k] = pair;
    }

    uint64_t trailer = words[trailer_word] & word_mask;
    return trailer == crc32(bytes.data(), bytes.size());
}

}
