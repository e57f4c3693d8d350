#ifndef MODELTEST_REFERENCE_H
#define MODELTEST_REFERENCE_H

#include <cstddef>
#include <cstdint>
#include <vector>

#include "mansard_model.h"

// Slow implementation of the refinement, written from the definitions and
// sharing no code with the model. Only mansard::Pixel and mansard::Config are
// borrowed, as plain data.
namespace reference {

using mansard::Config;
using mansard::Pixel;

int sign_extend12(int value);
int floor_shift(int64_t value, int bits);

// ROUND-TRIP CHECK

struct RoundTrip {
  bool beyond_reach = false;
  bool outside = false;
  int bu_q = 0, bv_q = 0;     // only when neither of the above
  int64_t error = -1;         // E, only when neither of the above
  bool occluded = false;
};

RoundTrip round_trip(const Config&, const Pixel* frame, int x, int y);

// WINDOW

int colour_distance(const Pixel* frame, int width, int x, int y, int xc, int yc);
int sample_weight(const Config&, const Pixel* frame, const uint8_t* occ, int xc, int yc, int r, int j);

// Smallest 12-bit value m with 2 x (weight at or below m) >= total, found by
// walking the whole 12-bit range. Zero when the weights add up to zero.
int median_brute_force(const int* values, const int* weights, int n);

// The same definition over the sorted samples, fast enough for whole frames.
int median_sorted(const int* values, const int* weights, int n);

uint32_t output_word(int u, int v, bool occluded, bool valid);

void refine_frame(const Config&, const Pixel* in, uint32_t* out, uint8_t* occ);

// LINKS

uint32_t crc32_bytes(const uint8_t* bytes, size_t n);
uint32_t crc32_words(const uint32_t* words, size_t n);
uint64_t pack_pixel(const Pixel&);

}  // namespace reference

#endif
