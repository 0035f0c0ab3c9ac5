#include "link/crc.h"

#include <array>

namespace jc::link {

namespace {

std::array<uint32_t, 256> make_crc32_table()
{
    std::array<uint32_t, 256> table{};
    for (uint32_t i = 0; i < 256; ++i) {
        uint32_t value = i;
        for (int bit = 0; bit < 8; ++bit)
            value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
        table[i] = value;
    }
    return table;
}

const std::array<uint32_t, 256> crc32_table = make_crc32_table();

}

// The state is kept uninverted, so a run starts from 0xFFFFFFFF and ends
// with a final inversion.
uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t length)
{
    for (size_t i = 0; i < length; ++i)
        state = (state >> 8) ^ crc32_table[(state ^ data[i]) & 0xFF];
    return state;
}

uint32_t crc32(const uint8_t* data, size_t length)
{
    return crc32_update(0xFFFFFFFFu, data, length) ^ 0xFFFFFFFFu;
}

uint16_t crc16(const uint8_t* data, size_t length)
{
    uint16_t state = 0xFFFF;
    for (size_t i = 0; i < length; ++i) {
        state ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            state = (state & 1) ? (state >> 1) ^ 0x8408 : state >> 1;
    }
    return state ^ 0xFFFF;
}

}
