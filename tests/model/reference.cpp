#include "reference.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>
#include <utility>

namespace reference {

int sign_extend12(int value) {
  value &= 0xFFF;
  return value >= 0x800 ? value - 0x1000 : value;
}

// Floor division by a power of two, the arithmetic shift of the hardware.
int floor_shift(int64_t value, int bits) {
  const int64_t divisor = int64_t(1) << bits;
  int64_t quotient = value / divisor;
  if (value % divisor != 0 && value < 0) --quotient;
  return static_cast<int>(quotient);
}

// ROUND-TRIP CHECK

RoundTrip round_trip(const Config& config, const Pixel* frame, int x, int y) {
  const int width = config.width;
  const int height = config.height;
  const Pixel& pixel = frame[y * width + x];
  const int fu = sign_extend12(pixel.fu);
  const int fv = sign_extend12(pixel.fv);
  RoundTrip result;

  if (std::abs(fv) > 8 * config.reach) {
    result.beyond_reach = true;
    result.occluded = true;
    return result;
  }

  const int qx = 8 * x + fu;
  const int qy = 8 * y + fv;
  if (qx < 0 || qx > 8 * (width - 1) || qy < 0 || qy > 8 * (height - 1)) {
    result.outside = true;
    result.occluded = true;
    return result;
  }

  // neighbours with zero weight are skipped, never read
  const int x0 = qx / 8, ax = qx % 8;
  const int y0 = qy / 8, ay = qy % 8;
  const int neighbour_x[4] = {x0, x0 + 1, x0, x0 + 1};
  const int neighbour_y[4] = {y0, y0, y0 + 1, y0 + 1};
  const int neighbour_weight[4] = {(8 - ax) * (8 - ay), ax * (8 - ay), (8 - ax) * ay, ax * ay};
  int64_t sum_u = 0, sum_v = 0;
  for (int i = 0; i < 4; ++i) {
    if (neighbour_weight[i] == 0) continue;
    const Pixel& neighbour = frame[neighbour_y[i] * width + neighbour_x[i]];
    sum_u += int64_t(neighbour_weight[i]) * sign_extend12(neighbour.bu);
    sum_v += int64_t(neighbour_weight[i]) * sign_extend12(neighbour.bv);
  }
  result.bu_q = floor_shift(sum_u + 32, 6);
  result.bv_q = floor_shift(sum_v + 32, 6);

  const int64_t eu = fu + result.bu_q;
  const int64_t ev = fv + result.bv_q;
  result.error = eu * eu + ev * ev;
  result.occluded = result.error > int64_t(config.threshold & 0x3FFFFFFu);
  return result;
}

// WINDOW

int colour_distance(const Pixel* frame, int width, int x, int y, int xc, int yc) {
  const Pixel* row = frame + y * width;
  const Pixel* centre_row = frame + yc * width;
  const int cb = row[x & ~1].c, cr = row[x | 1].c;
  const int cb_centre = centre_row[xc & ~1].c, cr_centre = centre_row[xc | 1].c;
  const int distance = std::abs(row[x].y - centre_row[xc].y) + std::abs(cb - cb_centre) + std::abs(cr - cr_centre);
  return std::min(distance, 511);
}

int sample_weight(const Config& config, const Pixel* frame, const uint8_t* occ, int xc, int yc, int r, int j) {
  const int x = xc - 3 + j;
  const int y = yc - 3 + r;
  if (x < 0 || x >= config.width || y < 0 || y >= config.height) return 0;
  if (occ[y * config.width + x]) return 0;
  const int distance = reference::colour_distance(frame, config.width, x, y, xc, yc);
  return 1 + ((config.ws[r][j] * config.wr[distance]) >> 8);
}

int median_brute_force(const int* values, const int* weights, int n) {
  std::vector<int64_t> weight_at(4096, 0);
  int64_t total = 0;
  for (int i = 0; i < n; ++i) {
    if (values[i] < -2048 || values[i] > 2047) throw std::invalid_argument("value outside 12 bits");
    weight_at[values[i] + 2048] += weights[i];
    total += weights[i];
  }
  if (total == 0) return 0;

  int64_t at_or_below = 0;
  for (int m = -2048; m <= 2047; ++m) {
    at_or_below += weight_at[m + 2048];
    if (2 * at_or_below >= total) return m;
  }
  throw std::logic_error("no median found");
}

int median_sorted(const int* values, const int* weights, int n) {
  std::vector<std::pair<int, int>> samples;
  int64_t total = 0;
  for (int i = 0; i < n; ++i) {
    samples.push_back({values[i], weights[i]});
    total += weights[i];
  }
  if (total == 0) return 0;
  std::sort(samples.begin(), samples.end());

  int64_t at_or_below = 0;
  for (size_t i = 0; i < samples.size(); ++i) {
    at_or_below += samples[i].second;
    const bool last_of_value = i + 1 == samples.size() || samples[i + 1].first != samples[i].first;
    if (last_of_value && 2 * at_or_below >= total) return samples[i].first;
  }
  throw std::logic_error("no median found");
}

uint32_t output_word(int u, int v, bool occluded, bool valid) {
  return (uint32_t(u) & 0xFFFu) | ((uint32_t(v) & 0xFFFu) << 12) | (uint32_t(occluded) << 24) |
         (uint32_t(valid) << 25);
}

void refine_frame(const Config& config, const Pixel* in, uint32_t* out, uint8_t* occ) {
  const int width = config.width;
  const int height = config.height;
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) occ[y * width + x] = reference::round_trip(config, in, x, y).occluded;

  for (int yc = 0; yc < height; ++yc) {
    for (int xc = 0; xc < width; ++xc) {
      int u[49] = {}, v[49] = {}, weight[49] = {};
      int64_t total = 0;
      for (int r = 0; r < 7; ++r) {
        for (int j = 0; j < 7; ++j) {
          const int index = 7 * r + j;
          weight[index] = reference::sample_weight(config, in, occ, xc, yc, r, j);
          total += weight[index];
          if (weight[index] > 0) {
            const Pixel& sample = in[(yc - 3 + r) * width + xc - 3 + j];
            u[index] = sign_extend12(sample.fu);
            v[index] = sign_extend12(sample.fv);
          }
        }
      }
      const int median_u = reference::median_sorted(u, weight, 49);
      const int median_v = reference::median_sorted(v, weight, 49);
      out[yc * width + xc] = reference::output_word(median_u, median_v, occ[yc * width + xc], total > 0);
    }
  }
}

// LINKS

uint32_t crc32_bytes(const uint8_t* bytes, size_t n) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < n; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return crc ^ 0xFFFFFFFFu;
}

uint32_t crc32_words(const uint32_t* words, size_t n) {
  std::vector<uint8_t> bytes;
  for (size_t i = 0; i < n; ++i)
    for (int byte = 0; byte < 4; ++byte) bytes.push_back(uint8_t(words[i] >> (8 * byte)));
  return reference::crc32_bytes(bytes.data(), bytes.size());
}

uint64_t pack_pixel(const Pixel& pixel) {
  return uint64_t(pixel.y) | (uint64_t(pixel.c) << 8) | (uint64_t(pixel.fu & 0xFFF) << 16) |
         (uint64_t(pixel.fv & 0xFFF) << 28) | (uint64_t(pixel.bu & 0xFFF) << 40) |
         (uint64_t(pixel.bv & 0xFFF) << 52);
}

}  // namespace reference
