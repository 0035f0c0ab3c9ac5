#pragma once

#include <cstddef>
#include <cstdint>

namespace jc::link {

// Ethernet CRC-32, also the link trailer
uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t length);

// CRC-16/IBM-SDLC, the link header check
uint16_t crc16(const uint8_t* data, size_t length);

}
