#pragma once

#include <cstdint>
#include <cstdio>
#include <random>
#include <vector>

namespace linktest {

// zlib crc32() over the little-endian bytes of each word, bit by bit.
inline uint32_t crc32_words(const std::vector<uint32_t>& words, size_t first, size_t count,
                            uint32_t init = 0xFFFFFFFFu) {
    uint32_t crc = init;
    for (size_t i = first; i < first + count; ++i) {
        for (int byte = 0; byte < 4; ++byte) {
            crc ^= (words[i] >> (8 * byte)) & 0xFFu;
            for (int bit = 0; bit < 8; ++bit)
                crc = (crc >> 1) ^ ((crc & 1u) ? 0xEDB88320u : 0u);
        }
    }
    return ~crc;
}

// Check value of the CRC-32 catalogue: "123456789" gives 0xCBF43926.
inline bool crc32_self_check() {
    const char* text = "123456789";
    uint32_t crc = 0xFFFFFFFFu;
    for (const char* p = text; *p; ++p) {
        crc ^= static_cast<uint8_t>(*p);
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ ((crc & 1u) ? 0xEDB88320u : 0u);
    }
    return ~crc == 0xCBF43926u;
}

struct Failures {
    int count = 0;
    void fail(const char* what) {
        if (count < 40)
            std::printf("FAIL: %s\n", what);
        ++count;
    }
};

}  // namespace linktest
