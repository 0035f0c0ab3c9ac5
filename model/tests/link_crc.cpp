#include <cstring>

#include "check.h"
#include "link/crc.h"
#include "link/frame.h"

using namespace jc::link;
using jc::test::check;

int main()
{
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};

    // CHECK VALUES
    check(crc32(digits, 9) == 0xCBF43926, "CRC-32 check value 0xCBF43926");
    check(crc16(digits, 9) == 0x906E, "CRC-16 check value 0x906E");

    // BYTE ORDER ACROSS CALLS
    uint32_t state = crc32_update(0xFFFFFFFF, digits, 4);
    state = crc32_update(state, digits + 4, 5);
    check((state ^ 0xFFFFFFFF) == 0xCBF43926, "CRC-32 in two parts");

    // BAD INPUT
    uint8_t corrupted[9];
    std::memcpy(corrupted, digits, 9);
    corrupted[3] ^= 0x10;
    check(crc32(corrupted, 9) != 0xCBF43926, "CRC-32 catches one flipped bit");
    check(crc16(corrupted, 9) != 0x906E, "CRC-16 catches one flipped bit");

    // HEADER CHECK OVER WORDS 1 AND 2
    FrameHeader header;
    header.chain = 22;
    header.event = 0xBEEF;
    header.slot = 19;
    header.symbol = 13;
    header.sfn = 1023;
    header.offset = 517;
    auto fields = header_fields(header);
    uint8_t bytes[10];
    for (int i = 0; i < 5; ++i) {
        bytes[i] = uint8_t(fields[0] >> (8 * i));
        bytes[5 + i] = uint8_t(fields[1] >> (8 * i));
    }
    check(header_check(fields[0], fields[1]) == crc16(bytes, 10), "header check runs over ten stream bytes");
    check(header_check(fields[0] ^ (uint64_t(1) << 39), fields[1]) != header_check(fields[0], fields[1]),
          "header check covers bit 39 of word 1");

    return jc::test::finish();
}
