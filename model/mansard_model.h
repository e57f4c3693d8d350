// Bit-exact model of the flow refinement and its two link formats.
#ifndef MANSARD_MODEL_H
#define MANSARD_MODEL_H

#include <cstddef>
#include <cstdint>
#include <vector>

namespace mansard {

// PIXELS AND CONFIGURATION

struct Pixel {
  uint8_t y, c;               // c is Cb on even columns, Cr on odd columns
  int16_t fu, fv, bu, bv;     // eighths of a pixel, sign-extended from 12 bits
};

uint64_t pack_pixel(const Pixel&);
Pixel unpack_pixel(uint64_t);

struct Config {
  int width = 1280, height = 720, reach = 9, launch_lines = 14;
  uint32_t threshold = 256;   // only bits [25:0] are used
  uint8_t ws[7][7];
  uint8_t wr[512];
  Config();
};

// Returns nullptr for a usable configuration, else a short reason.
const char* config_error(const Config&);

int sign_extend12(int value);

// PER-PIXEL FUNCTION

bool occluded(const Config&, const Pixel* frame, int x, int y);
int colour_distance(const Pixel* frame, int width, int x, int y, int xc, int yc);
int sample_weight(const Config&, const Pixel* frame, const uint8_t* occ, int x, int y, int xc, int yc, int r, int j);
int weighted_median_lower(const int* values, const int* weights, int n);

uint32_t output_word(int u, int v, bool occluded, bool valid);

// One output word computed directly from the functions above, for cross-checks.
uint32_t refine_pixel(const Config&, const Pixel* frame, const uint8_t* occ, int xc, int yc);

// WHOLE FRAME

void refine_frame(const Config&, const Pixel* in, uint32_t* out, uint8_t* occ_flags = nullptr);

// LINK FORMATS

uint32_t crc32_words(const uint32_t* words, size_t n);
uint32_t header_word0(uint16_t frame, int row);
uint32_t header_word1(int count);

std::vector<uint32_t> encode_rx_packet(const Config&, uint16_t frame, int row, const Pixel* row_pixels);
std::vector<uint32_t> encode_tx_packet(const Config&, uint16_t frame, int row, const uint32_t* row_words);

struct PacketHeader {
  uint16_t frame = 0;
  int row = 0;
  bool frame_start = false;
  int count = 0;
};

// Both return false on a wrong sync word, header, length or CRC.
bool decode_rx_packet(const uint32_t* words, size_t n, PacketHeader* header, std::vector<Pixel>* pixels);
bool decode_tx_packet(const uint32_t* words, size_t n, PacketHeader* header, std::vector<uint32_t>* row_words);

// ERROR RULE AND STATISTICS

// first_error_slot < 0 means no input error. next_frame_slot is one more than the slot of this
// frame that holds the next frame start plus the 64-cycle cut guard, so a launch due together with
// the next frame start is still sent; a negative value means none. reset_slot counts only with
// truncated_by_reset.
struct FrameErrors {
  int first_error_slot = -1;
  int next_frame_slot = 750;
  bool truncated_by_reset = false;
  int reset_slot = -1;
};

struct SentRow {
  uint16_t frame;
  int row;
  std::vector<uint32_t> words;
};

struct FrameStats {
  uint32_t occluded = 0, invalid = 0, rows_sent = 0;
};

std::vector<SentRow> output_rows(const Config&, uint16_t frame, const uint32_t* refined, const FrameErrors&,
                                 FrameStats*);

}  // namespace mansard

#endif
