// Bit-exact model of the flow refinement and its two link formats.
#include "mansard_model.h"

#include <algorithm>
#include <array>
#include <cstdlib>
#include <cstring>
#include <numeric>

namespace mansard {

namespace {

const uint32_t rx_sync0 = 0x55555555u;
const uint32_t rx_sync1 = 0xAAAAAAAAu;
const uint32_t tx_sync = 0xAAAA5555u;
const uint32_t threshold_mask = (1u << 26) - 1;

// Floor shift, so that negative sums round the way the hardware's arithmetic shift does.
int shift_floor(int value, int bits) { return value < 0 ? ~(~value >> bits) : value >> bits; }

int bilinear(int w00, int w10, int w01, int w11, int v00, int v10, int v01, int v11) {
  return shift_floor(w00 * v00 + w10 * v10 + w01 * v01 + w11 * v11 + 32, 6);
}

std::array<uint32_t, 256> make_crc_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t i = 0; i < 256; ++i) {
    uint32_t c = i;
    for (int k = 0; k < 8; ++k) c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
    table[i] = c;
  }
  return table;
}

// Lower weighted medians of u and v over biased keys (value with its sign bit inverted), MSB first.
// The arrays hold 56 entries with the last 7 weights at 0, and the sums are 16 bits wide
// (a window total is at most 12,495), so that the compiler can vectorize the inner loop at -O2.
const int window_slots = 56;

void median_pair(const uint16_t* key_u, const uint16_t* key_v, const uint16_t* weight, int total, int* u, int* v) {
  uint16_t prefix_u = 0, prefix_v = 0;
  int below_u = 0, below_v = 0;
  for (int bit = 11; bit >= 0; --bit) {
    const uint16_t mask = uint16_t((0xfffu << bit) & 0xfffu);
    uint16_t zero_u = 0, zero_v = 0;
    for (int s = 0; s < window_slots; ++s) {
      const uint16_t match_u = uint16_t(0 - uint16_t(uint16_t(key_u[s] & mask) == prefix_u));
      const uint16_t match_v = uint16_t(0 - uint16_t(uint16_t(key_v[s] & mask) == prefix_v));
      zero_u = uint16_t(zero_u + (weight[s] & match_u));
      zero_v = uint16_t(zero_v + (weight[s] & match_v));
    }
    if (2 * (below_u + zero_u) < total) {
      prefix_u = uint16_t(prefix_u | 1u << bit);
      below_u += zero_u;
    }
    if (2 * (below_v + zero_v) < total) {
      prefix_v = uint16_t(prefix_v | 1u << bit);
      below_v += zero_v;
    }
  }
  *u = sign_extend12(prefix_u ^ 0x800);
  *v = sign_extend12(prefix_v ^ 0x800);
}

}  // namespace

// PIXELS AND CONFIGURATION

int sign_extend12(int value) { return ((value & 0xfff) ^ 0x800) - 0x800; }

uint64_t pack_pixel(const Pixel& p) {
  return uint64_t(p.y) | uint64_t(p.c) << 8 | uint64_t(p.fu & 0xfff) << 16 | uint64_t(p.fv & 0xfff) << 28 |
         uint64_t(p.bu & 0xfff) << 40 | uint64_t(p.bv & 0xfff) << 52;
}

Pixel unpack_pixel(uint64_t word) {
  Pixel p;
  p.y = uint8_t(word);
  p.c = uint8_t(word >> 8);
  p.fu = int16_t(sign_extend12(int(word >> 16)));
  p.fv = int16_t(sign_extend12(int(word >> 28)));
  p.bu = int16_t(sign_extend12(int(word >> 40)));
  p.bv = int16_t(sign_extend12(int(word >> 52)));
  return p;
}

Config::Config() {
  for (auto& row : ws)
    for (auto& entry : row) entry = 255;
  for (int d = 0; d < 512; ++d) wr[d] = uint8_t(std::max(0, 255 - (d >> 1)));
}

const char* config_error(const Config& cfg) {
  if (cfg.width < 16 || cfg.width > 1280 || (cfg.width & 1)) return "width must be even and in 16..1280";
  if (cfg.height < 16 || cfg.height > 720 || (cfg.height & 1)) return "height must be even and in 16..720";
  if (cfg.reach != 8 && cfg.reach != 9) return "reach must be 8 or 9";
  if (cfg.launch_lines != cfg.reach + 5) return "launch_lines must be reach+5";
  if (cfg.threshold > threshold_mask) return "threshold must fit in 26 bits";
  return nullptr;
}

// PER-PIXEL FUNCTION

bool occluded(const Config& cfg, const Pixel* frame, int x, int y) {
  const int width = cfg.width, height = cfg.height;
  const Pixel& p = frame[size_t(y) * width + x];
  const int fu = sign_extend12(p.fu), fv = sign_extend12(p.fv);

  // reach and frame
  if (std::abs(fv) > 8 * cfg.reach) return true;
  const int qx = 8 * x + fu, qy = 8 * y + fv;
  if (qx < 0 || qx > 8 * (width - 1) || qy < 0 || qy > 8 * (height - 1)) return true;

  // bilinear fetch
  const int x0 = qx >> 3, ax = qx & 7, y0 = qy >> 3, ay = qy & 7;
  const int w00 = (8 - ax) * (8 - ay), w10 = ax * (8 - ay), w01 = (8 - ax) * ay, w11 = ax * ay;
  int bu[4] = {0, 0, 0, 0}, bv[4] = {0, 0, 0, 0};
  const int weights[4] = {w00, w10, w01, w11};
  for (int n = 0; n < 4; ++n) {
    if (weights[n] == 0) continue;  // a neighbour outside the frame always has weight 0
    const Pixel& b = frame[size_t(y0 + (n >> 1)) * width + x0 + (n & 1)];
    bu[n] = sign_extend12(b.bu);
    bv[n] = sign_extend12(b.bv);
  }
  const int bu_q = bilinear(w00, w10, w01, w11, bu[0], bu[1], bu[2], bu[3]);
  const int bv_q = bilinear(w00, w10, w01, w11, bv[0], bv[1], bv[2], bv[3]);

  // round-trip error
  const int64_t eu = fu + bu_q, ev = fv + bv_q;
  return eu * eu + ev * ev > int64_t(cfg.threshold & threshold_mask);
}

int colour_distance(const Pixel* frame, int width, int x, int y, int xc, int yc) {
  const Pixel* row = frame + size_t(y) * width;
  const Pixel* centre_row = frame + size_t(yc) * width;
  const int d = std::abs(int(row[x].y) - int(centre_row[xc].y)) +
                std::abs(int(row[x & ~1].c) - int(centre_row[xc & ~1].c)) +
                std::abs(int(row[x | 1].c) - int(centre_row[xc | 1].c));
  return std::min(511, d);
}

int sample_weight(const Config& cfg, const Pixel* frame, const uint8_t* occ, int x, int y, int xc, int yc, int r,
                  int j) {
  if (x < 0 || x >= cfg.width || y < 0 || y >= cfg.height) return 0;
  if (occ[size_t(y) * cfg.width + x]) return 0;
  const int d = colour_distance(frame, cfg.width, x, y, xc, yc);
  return 1 + ((int(cfg.ws[r][j]) * int(cfg.wr[d])) >> 8);
}

int weighted_median_lower(const int* values, const int* weights, int n) {
  int64_t total = 0;
  for (int i = 0; i < n; ++i) total += weights[i];
  if (total <= 0) return 0;

  std::vector<int> order(size_t(std::max(n, 0)));
  std::iota(order.begin(), order.end(), 0);
  std::sort(order.begin(), order.end(), [values](int a, int b) { return values[a] < values[b]; });

  int64_t below = 0;
  for (int i : order) {
    below += weights[i];
    if (2 * below >= total) return values[i];
  }
  return values[order.back()];
}

uint32_t output_word(int u, int v, bool is_occluded, bool valid) {
  return uint32_t(u & 0xfff) | uint32_t(v & 0xfff) << 12 | uint32_t(is_occluded) << 24 | uint32_t(valid) << 25;
}

uint32_t refine_pixel(const Config& cfg, const Pixel* frame, const uint8_t* occ, int xc, int yc) {
  int values_u[49], values_v[49], weights[49];
  int total = 0;
  for (int r = 0; r < 7; ++r) {
    for (int j = 0; j < 7; ++j) {
      const int x = xc - 3 + j, y = yc - 3 + r, s = 7 * r + j;
      weights[s] = sample_weight(cfg, frame, occ, x, y, xc, yc, r, j);
      const bool inside = x >= 0 && x < cfg.width && y >= 0 && y < cfg.height;
      values_u[s] = inside ? sign_extend12(frame[size_t(y) * cfg.width + x].fu) : 0;
      values_v[s] = inside ? sign_extend12(frame[size_t(y) * cfg.width + x].fv) : 0;
      total += weights[s];
    }
  }
  const int u = weighted_median_lower(values_u, weights, 49);
  const int v = weighted_median_lower(values_v, weights, 49);
  return output_word(u, v, occ[size_t(yc) * cfg.width + xc] != 0, total > 0);
}

// WHOLE FRAME

void refine_frame(const Config& cfg, const Pixel* in, uint32_t* out, uint8_t* occ_flags) {
  const int width = cfg.width, height = cfg.height;

  // round-trip check
  std::vector<uint8_t> occ(size_t(width) * height);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) occ[size_t(y) * width + x] = occluded(cfg, in, x, y) ? 1 : 0;
  if (occ_flags) std::copy(occ.begin(), occ.end(), occ_flags);

  // The planes carry a 3-pixel border and spare columns, so that the window loops run in whole
  // groups of 8 without bounds checks. The closed plane holds 512 outside the frame and at an
  // occluded sample, which selects a zero weight from the upper half of the table.
  const int pad = 3, groups = (width + 7) / 8, stride = 8 * groups + 8;
  const size_t plane = size_t(stride) * (height + 2 * pad);
  std::vector<int16_t> closed(plane, 512), luma(plane, 0), cb(plane, 0), cr(plane, 0);
  std::vector<uint16_t> key_u(plane, 0), key_v(plane, 0);
  for (int y = 0; y < height; ++y) {
    const Pixel* row = in + size_t(y) * width;
    for (int x = 0; x < width; ++x) {
      const size_t k = size_t(y + pad) * stride + x + pad;
      closed[k] = occ[size_t(y) * width + x] ? 512 : 0;
      luma[k] = row[x].y;
      cb[k] = row[x & ~1].c;
      cr[k] = row[x | 1].c;
      key_u[k] = uint16_t((row[x].fu ^ 0x800) & 0xfff);
      key_v[k] = uint16_t((row[x].fv ^ 0x800) & 0xfff);
    }
  }

  // weight per window position and distance
  std::vector<uint16_t> table(49 * 1024, 0);
  for (int s = 0; s < 49; ++s)
    for (int d = 0; d < 512; ++d) table[size_t(s) * 1024 + d] = uint16_t(1 + ((cfg.ws[s / 7][s % 7] * cfg.wr[d]) >> 8));

  // windows, one row of centres at a time
  const size_t dist_row = size_t(8) * groups;
  std::vector<int16_t> dist(49 * dist_row);
  uint16_t weight[window_slots] = {}, window_u[window_slots] = {}, window_v[window_slots] = {};
  for (int yc = 0; yc < height; ++yc) {
    const size_t centre_row = size_t(yc + pad) * stride + pad;

    // colour distances of all 49 positions for the row
    for (int s = 0; s < 49; ++s) {
      const size_t sample_row = size_t(yc + s / 7) * stride + s % 7;
      int16_t* dist_out = &dist[size_t(s) * dist_row];
      for (int group = 0; group < groups; ++group) {
        for (int lane = 0; lane < 8; ++lane) {
          const int xc = 8 * group + lane;
          const size_t k = sample_row + xc, c = centre_row + xc;
          const int d = std::abs(luma[k] - luma[c]) + std::abs(cb[k] - cb[c]) + std::abs(cr[k] - cr[c]);
          dist_out[xc] = int16_t(std::min(d, 511) | closed[k]);
        }
      }
    }

    // window row r sits at slots 8r..8r+6, slot 8r+7 keeps weight 0
    for (int xc = 0; xc < width; ++xc) {
      int total = 0;
      for (int s = 0; s < 49; ++s) {
        const int slot = s + s / 7;
        weight[slot] = table[size_t(s) * 1024 + dist[size_t(s) * dist_row + xc]];
        total += weight[slot];
      }
      for (int r = 0; r < 7; ++r) {
        const size_t k = size_t(yc + r) * stride + xc;
        std::memcpy(&window_u[8 * r], &key_u[k], 8 * sizeof(uint16_t));
        std::memcpy(&window_v[8 * r], &key_v[k], 8 * sizeof(uint16_t));
      }

      int u = 0, v = 0;
      if (total) median_pair(window_u, window_v, weight, total, &u, &v);
      out[size_t(yc) * width + xc] = output_word(u, v, occ[size_t(yc) * width + xc] != 0, total > 0);
    }
  }
}

// LINK FORMATS

uint32_t crc32_words(const uint32_t* words, size_t n) {
  static const std::array<uint32_t, 256> table = make_crc_table();
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < n; ++i)
    for (int b = 0; b < 4; ++b) crc = table[(crc ^ (words[i] >> (8 * b))) & 0xff] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

uint32_t header_word0(uint16_t frame, int row) {
  return uint32_t(frame) | uint32_t(row & 0x7ff) << 16 | uint32_t(row == 0) << 27;
}

uint32_t header_word1(int count) { return uint32_t(count & 0x7ff); }

std::vector<uint32_t> encode_rx_packet(const Config& cfg, uint16_t frame, int row, const Pixel* row_pixels) {
  const int count = cfg.width;
  std::vector<uint32_t> words;
  words.reserve(size_t(2 * count + 5));
  words.push_back(rx_sync0);
  words.push_back(rx_sync1);
  words.push_back(header_word0(frame, row));
  words.push_back(header_word1(count));
  for (int x = 0; x < count; ++x) {
    const uint64_t p = pack_pixel(row_pixels[x]);
    words.push_back(uint32_t(p));
    words.push_back(uint32_t(p >> 32));
  }
  words.push_back(crc32_words(words.data() + 2, words.size() - 2));
  return words;
}

std::vector<uint32_t> encode_tx_packet(const Config& cfg, uint16_t frame, int row, const uint32_t* row_words) {
  const int count = cfg.width;
  std::vector<uint32_t> words;
  words.reserve(size_t(count + 4));
  words.push_back(tx_sync);
  words.push_back(header_word0(frame, row));
  words.push_back(header_word1(count));
  words.insert(words.end(), row_words, row_words + count);
  words.push_back(crc32_words(words.data() + 1, words.size() - 1));
  return words;
}

namespace {

bool decode_header(uint32_t word0, uint32_t word1, PacketHeader* header) {
  if ((word0 >> 28) != 0 || (word1 >> 11) != 0) return false;
  header->frame = uint16_t(word0);
  header->row = int((word0 >> 16) & 0x7ff);
  header->frame_start = ((word0 >> 27) & 1) != 0;
  header->count = int(word1 & 0x7ff);
  return header->frame_start == (header->row == 0) && header->count >= 1 && header->count <= 1280;
}

}  // namespace

bool decode_rx_packet(const uint32_t* words, size_t n, PacketHeader* header, std::vector<Pixel>* pixels) {
  if (n < 5 || words[0] != rx_sync0 || words[1] != rx_sync1) return false;
  if (!decode_header(words[2], words[3], header)) return false;
  const size_t count = size_t(header->count);
  if (n != 2 * count + 5) return false;
  if (crc32_words(words + 2, n - 3) != words[n - 1]) return false;
  pixels->resize(count);
  for (size_t x = 0; x < count; ++x)
    (*pixels)[x] = unpack_pixel(uint64_t(words[4 + 2 * x]) | uint64_t(words[5 + 2 * x]) << 32);
  return true;
}

bool decode_tx_packet(const uint32_t* words, size_t n, PacketHeader* header, std::vector<uint32_t>* row_words) {
  if (n < 4 || words[0] != tx_sync) return false;
  if (!decode_header(words[1], words[2], header)) return false;
  const size_t count = size_t(header->count);
  if (n != count + 4) return false;
  if (crc32_words(words + 1, n - 2) != words[n - 1]) return false;
  row_words->assign(words + 3, words + 3 + count);
  return true;
}

// ERROR RULE AND STATISTICS

std::vector<SentRow> output_rows(const Config& cfg, uint16_t frame, const uint32_t* refined, const FrameErrors& errors,
                                 FrameStats* stats) {
  std::vector<SentRow> rows;
  FrameStats counts;
  for (int m = 0; m < cfg.height; ++m) {
    const int launch = m + cfg.launch_lines;  // slot whose start launches row m

    // cut by the next frame start or a reset
    if (errors.next_frame_slot >= 0 && launch >= errors.next_frame_slot) break;
    if (errors.truncated_by_reset && launch >= errors.reset_slot + 1) break;

    SentRow row{frame, m, std::vector<uint32_t>(size_t(cfg.width), 0u)};
    const bool invalidated = errors.first_error_slot >= 0 && launch >= errors.first_error_slot + 1;
    if (!invalidated) std::copy(refined + size_t(m) * cfg.width, refined + size_t(m + 1) * cfg.width, row.words.begin());

    for (uint32_t word : row.words) {
      counts.occluded += (word >> 24) & 1;
      counts.invalid += ((word >> 25) & 1) ^ 1;
    }
    counts.rows_sent += 1;
    rows.push_back(std::move(row));
  }
  if (stats) *stats = counts;
  return rows;
}

}  // namespace mansard
