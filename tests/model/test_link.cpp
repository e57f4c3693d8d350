#include <cstring>
#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

std::vector<Pixel> random_row(int width, Random& random) {
  std::vector<Pixel> row(width);
  for (Pixel& pixel : row) {
    pixel.y = uint8_t(random.range(0, 255));
    pixel.c = uint8_t(random.range(0, 255));
    pixel.fu = int16_t(random.range(-2048, 2047));
    pixel.fv = int16_t(random.range(-2048, 2047));
    pixel.bu = int16_t(random.range(-2048, 2047));
    pixel.bv = int16_t(random.range(-2048, 2047));
  }
  return row;
}

std::vector<uint32_t> random_output_row(int width, Random& random) {
  std::vector<uint32_t> row(width);
  for (uint32_t& word : row) word = uint32_t(random.next()) & 0x03FFFFFFu;
  return row;
}

uint32_t expected_header0(uint16_t frame, int row) {
  return uint32_t(frame) | (uint32_t(row) << 16) | (row == 0 ? 1u << 27 : 0u);
}

bool same_pixel(const Pixel& a, const Pixel& b) {
  return reference::pack_pixel(a) == reference::pack_pixel(b);
}

bool decode_rx(const std::vector<uint32_t>& words, mansard::PacketHeader* header, std::vector<Pixel>* pixels) {
  return mansard::decode_rx_packet(words.data(), words.size(), header, pixels);
}

bool decode_tx(const std::vector<uint32_t>& words, mansard::PacketHeader* header, std::vector<uint32_t>* row) {
  return mansard::decode_tx_packet(words.data(), words.size(), header, row);
}

// Rewrites the CRC word after a deliberate header change, so that only the
// header rule can reject the packet.
void reseal(std::vector<uint32_t>* words, size_t first_covered) {
  words->back() = reference::crc32_words(words->data() + first_covered, words->size() - 1 - first_covered);
}

}  // namespace

// CRC

MODEL_TEST(crc_zlib_values) {
  const char check[] = "123456789";
  CHECK_EQ(hex(reference::crc32_bytes(reinterpret_cast<const uint8_t*>(check), 9)), hex(0xCBF43926u));
  CHECK_EQ(hex(reference::crc32_bytes(nullptr, 0)), hex(0));

  // values from zlib's crc32() over the little-endian byte image
  const uint32_t counting[] = {0x04030201u, 0x08070605u};
  const uint32_t digits[] = {0x34333231u, 0x38373635u};  // "12345678"
  const uint32_t zero = 0, ones = 0xFFFFFFFFu;
  const uint32_t syncs_and_header[] = {0x55555555u, 0xAAAAAAAAu, 0x0000BEEFu};
  CHECK_EQ(hex(mansard::crc32_words(counting, 2)), hex(0x3FCA88C5u));
  CHECK_EQ(hex(mansard::crc32_words(digits, 2)), hex(0x9AE0DAAFu));
  CHECK_EQ(hex(mansard::crc32_words(&zero, 1)), hex(0x2144DF1Cu));
  CHECK_EQ(hex(mansard::crc32_words(&ones, 1)), hex(0xFFFFFFFFu));
  CHECK_EQ(hex(mansard::crc32_words(syncs_and_header, 3)), hex(0xAA86938Fu));
  CHECK_EQ(hex(mansard::crc32_words(nullptr, 0)), hex(0));
  CHECK_EQ(hex(reference::crc32_words(digits, 2)), hex(0x9AE0DAAFu));

  Random random(51);
  for (int trial = 0; trial < 500; ++trial) {
    std::vector<uint32_t> words(random.range(0, 80));
    for (uint32_t& word : words) word = uint32_t(random.next());
    CHECK_EQ_AT(hex(mansard::crc32_words(words.data(), words.size())),
                hex(reference::crc32_words(words.data(), words.size())), std::to_string(words.size()) + " words");
  }
}

// PIXEL AND HEADER LAYOUT

MODEL_TEST(pixel_layout) {
  const Pixel pixel{0x12, 0x34, 0x567, -1, -2048, 2047};
  CHECK_EQ(hex(mansard::pack_pixel(pixel)), hex(0x7FF800FFF5673412ull));
  const Pixel back = mansard::unpack_pixel(0x7FF800FFF5673412ull);
  CHECK_EQ(int(back.y), 0x12);
  CHECK_EQ(int(back.c), 0x34);
  CHECK_EQ(back.fu, 0x567);
  CHECK_EQ(back.fv, -1);
  CHECK_EQ(back.bu, -2048);
  CHECK_EQ(back.bv, 2047);

  Random random(52);
  for (int trial = 0; trial < 5000; ++trial) {
    const uint64_t word = random.next();
    const Pixel unpacked = mansard::unpack_pixel(word);
    CHECK_EQ(hex(mansard::pack_pixel(unpacked)), hex(word));
    CHECK_EQ(int(unpacked.fu), reference::sign_extend12(int(word >> 16)));
    CHECK_EQ(int(unpacked.fv), reference::sign_extend12(int(word >> 28)));
    CHECK_EQ(int(unpacked.bu), reference::sign_extend12(int(word >> 40)));
    CHECK_EQ(int(unpacked.bv), reference::sign_extend12(int(word >> 52)));
  }
}

MODEL_TEST(header_layout) {
  CHECK_EQ(hex(mansard::header_word0(0xBEEF, 719)), hex(0x02CFBEEFu));
  CHECK_EQ(hex(mansard::header_word0(0xBEEF, 0)), hex(0x0800BEEFu));
  CHECK_EQ(hex(mansard::header_word0(0, 1)), hex(0x00010000u));
  CHECK_EQ(hex(mansard::header_word0(0xFFFF, 2047)), hex(0x07FFFFFFu));
  CHECK_EQ(hex(mansard::header_word1(1280)), hex(0x00000500u));
  CHECK_EQ(hex(mansard::header_word1(16)), hex(0x00000010u));
}

// RECEIVE PACKET

MODEL_TEST(rx_packet_layout) {
  Random random(53);
  const int widths[] = {16, 96, 1280};
  for (int width : widths) {
    const Config config = small_config(width, 16);
    const std::vector<Pixel> row = random_row(width, random);
    for (int row_number : {0, 1, 15}) {
      const uint16_t frame = uint16_t(random.range(0, 65535));
      const std::vector<uint32_t> words = mansard::encode_rx_packet(config, frame, row_number, row.data());
      const std::string where = "N " + std::to_string(width) + " row " + std::to_string(row_number);
      CHECK_EQ_AT(words.size(), size_t(2 * width + 5), where);
      if (words.size() != size_t(2 * width + 5)) continue;
      CHECK_EQ_AT(hex(words[0]), hex(0x55555555u), where);
      CHECK_EQ_AT(hex(words[1]), hex(0xAAAAAAAAu), where);
      CHECK_EQ_AT(hex(words[2]), hex(expected_header0(frame, row_number)), where);
      CHECK_EQ_AT(hex(words[3]), hex(uint32_t(width)), where);
      for (int x = 0; x < width; ++x) {
        const uint64_t pixel = reference::pack_pixel(row[x]);
        CHECK_EQ_AT(hex(words[4 + 2 * x]), hex(uint32_t(pixel)), where + " pixel " + std::to_string(x));
        CHECK_EQ_AT(hex(words[5 + 2 * x]), hex(uint32_t(pixel >> 32)), where + " pixel " + std::to_string(x));
      }
      CHECK_EQ_AT(hex(words[4 + 2 * width]), hex(reference::crc32_words(words.data() + 2, 2 + 2 * width)), where);
    }
  }
}

MODEL_TEST(rx_packet_round_trip) {
  Random random(54);
  for (int trial = 0; trial < 40; ++trial) {
    const int width = 2 * random.range(8, 640);
    const Config config = small_config(width, 720);
    const std::vector<Pixel> row = random_row(width, random);
    const int row_number = trial % 4 == 0 ? 0 : random.range(1, 719);
    const uint16_t frame = uint16_t(random.range(0, 65535));
    const std::vector<uint32_t> words = mansard::encode_rx_packet(config, frame, row_number, row.data());

    mansard::PacketHeader header;
    std::vector<Pixel> decoded;
    const std::string where = "N " + std::to_string(width) + " row " + std::to_string(row_number);
    CHECK_EQ_AT(decode_rx(words, &header, &decoded), true, where);
    CHECK_EQ_AT(header.frame, frame, where);
    CHECK_EQ_AT(header.row, row_number, where);
    CHECK_EQ_AT(header.frame_start, row_number == 0, where);
    CHECK_EQ_AT(header.count, width, where);
    CHECK_EQ_AT(decoded.size(), size_t(width), where);
    for (size_t x = 0; x < decoded.size() && x < row.size(); ++x)
      CHECK_EQ_AT(same_pixel(decoded[x], row[x]), true, where + " pixel " + std::to_string(x));
  }
}

MODEL_TEST(rx_packet_corruption) {
  Random random(55);
  const Config config = small_config(16, 16);
  const std::vector<Pixel> row = random_row(16, random);
  for (int row_number : {0, 9}) {
    const std::vector<uint32_t> good = mansard::encode_rx_packet(config, 0x1234, row_number, row.data());
    mansard::PacketHeader header;
    std::vector<Pixel> decoded;
    CHECK_EQ(decode_rx(good, &header, &decoded), true);

    // every single-bit error, sync words and CRC word included
    for (size_t word = 0; word < good.size(); ++word) {
      for (int bit = 0; bit < 32; ++bit) {
        std::vector<uint32_t> bad = good;
        bad[word] ^= 1u << bit;
        const bool accepted = decode_rx(bad, &header, &decoded);
        CHECK_EQ_AT(accepted, false,
                    "row " + std::to_string(row_number) + " word " + std::to_string(word) + " bit " +
                        std::to_string(bit));
      }
    }

    // wrong length
    std::vector<uint32_t> shorter(good.begin(), good.end() - 1);
    CHECK_EQ(decode_rx(shorter, &header, &decoded), false);
    std::vector<uint32_t> longer = good;
    longer.push_back(0);
    CHECK_EQ(decode_rx(longer, &header, &decoded), false);
    std::vector<uint32_t> dropped_pixel = good;
    dropped_pixel.erase(dropped_pixel.begin() + 4, dropped_pixel.begin() + 6);
    reseal(&dropped_pixel, 2);
    CHECK_EQ(decode_rx(dropped_pixel, &header, &decoded), false);
  }
}

MODEL_TEST(rx_header_rules) {
  // Each packet carries a correct CRC, so only its header can reject it.
  Random random(56);
  const Config config = small_config(16, 16);
  const std::vector<Pixel> row = random_row(16, random);
  mansard::PacketHeader header;
  std::vector<Pixel> decoded;

  std::vector<uint32_t> words = mansard::encode_rx_packet(config, 7, 5, row.data());
  words[2] |= 1u << 27;
  reseal(&words, 2);
  CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "frame start on row 5");

  words = mansard::encode_rx_packet(config, 7, 0, row.data());
  words[2] &= ~(1u << 27);
  reseal(&words, 2);
  CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "row 0 without frame start");

  for (int bit = 28; bit < 32; ++bit) {
    words = mansard::encode_rx_packet(config, 7, 3, row.data());
    words[2] |= 1u << bit;
    reseal(&words, 2);
    CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "header 0 bit " + std::to_string(bit));
  }
  for (int bit = 11; bit < 32; ++bit) {
    words = mansard::encode_rx_packet(config, 7, 3, row.data());
    words[3] |= 1u << bit;
    reseal(&words, 2);
    CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "header 1 bit " + std::to_string(bit));
  }

  words = mansard::encode_rx_packet(config, 7, 3, row.data());
  words[3] = 15;
  reseal(&words, 2);
  CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "count 15 in a packet of 16 pixels");

  words = mansard::encode_rx_packet(config, 7, 3, row.data());
  words[0] = 0xAAAAAAAAu;
  words[1] = 0x55555555u;
  CHECK_EQ_AT(decode_rx(words, &header, &decoded), false, "sync words swapped");
}

// TRANSMIT PACKET

MODEL_TEST(tx_packet_layout) {
  Random random(57);
  const int widths[] = {16, 96, 1280};
  for (int width : widths) {
    const Config config = small_config(width, 16);
    const std::vector<uint32_t> row = random_output_row(width, random);
    for (int row_number : {0, 1, 15}) {
      const uint16_t frame = uint16_t(random.range(0, 65535));
      const std::vector<uint32_t> words = mansard::encode_tx_packet(config, frame, row_number, row.data());
      const std::string where = "N " + std::to_string(width) + " row " + std::to_string(row_number);
      CHECK_EQ_AT(words.size(), size_t(width + 4), where);
      if (words.size() != size_t(width + 4)) continue;
      CHECK_EQ_AT(hex(words[0]), hex(0xAAAA5555u), where);
      CHECK_EQ_AT(hex(words[1]), hex(expected_header0(frame, row_number)), where);
      CHECK_EQ_AT(hex(words[2]), hex(uint32_t(width)), where);
      for (int x = 0; x < width; ++x)
        CHECK_EQ_AT(hex(words[3 + x]), hex(row[x]), where + " word " + std::to_string(x));
      CHECK_EQ_AT(hex(words[3 + width]), hex(reference::crc32_words(words.data() + 1, 2 + width)), where);
    }
  }
}

MODEL_TEST(tx_packet_round_trip) {
  Random random(58);
  for (int trial = 0; trial < 40; ++trial) {
    const int width = 2 * random.range(8, 640);
    const Config config = small_config(width, 720);
    const std::vector<uint32_t> row = random_output_row(width, random);
    const int row_number = trial % 4 == 0 ? 0 : random.range(1, 719);
    const uint16_t frame = uint16_t(random.range(0, 65535));
    const std::vector<uint32_t> words = mansard::encode_tx_packet(config, frame, row_number, row.data());

    mansard::PacketHeader header;
    std::vector<uint32_t> decoded;
    const std::string where = "N " + std::to_string(width) + " row " + std::to_string(row_number);
    CHECK_EQ_AT(decode_tx(words, &header, &decoded), true, where);
    CHECK_EQ_AT(header.frame, frame, where);
    CHECK_EQ_AT(header.row, row_number, where);
    CHECK_EQ_AT(header.frame_start, row_number == 0, where);
    CHECK_EQ_AT(header.count, width, where);
    CHECK_EQ_AT(decoded == row, true, where);
  }
}

MODEL_TEST(tx_packet_corruption) {
  Random random(59);
  const Config config = small_config(16, 16);
  const std::vector<uint32_t> row = random_output_row(16, random);
  for (int row_number : {0, 11}) {
    const std::vector<uint32_t> good = mansard::encode_tx_packet(config, 0x4321, row_number, row.data());
    mansard::PacketHeader header;
    std::vector<uint32_t> decoded;
    CHECK_EQ(decode_tx(good, &header, &decoded), true);

    for (size_t word = 0; word < good.size(); ++word) {
      for (int bit = 0; bit < 32; ++bit) {
        std::vector<uint32_t> bad = good;
        bad[word] ^= 1u << bit;
        const bool accepted = decode_tx(bad, &header, &decoded);
        CHECK_EQ_AT(accepted, false,
                    "row " + std::to_string(row_number) + " word " + std::to_string(word) + " bit " +
                        std::to_string(bit));
      }
    }

    std::vector<uint32_t> shorter(good.begin(), good.end() - 1);
    CHECK_EQ(decode_tx(shorter, &header, &decoded), false);
    std::vector<uint32_t> longer = good;
    longer.push_back(0);
    CHECK_EQ(decode_tx(longer, &header, &decoded), false);

    std::vector<uint32_t> flagged = good;
    flagged[1] ^= 1u << 27;
    reseal(&flagged, 1);
    CHECK_EQ_AT(decode_tx(flagged, &header, &decoded), false, "frame-start flag flipped, CRC correct");
  }
}
