#ifndef MODELTEST_FRAMES_H
#define MODELTEST_FRAMES_H

#include <cstdint>
#include <string>
#include <vector>

#include "harness.h"
#include "mansard_model.h"

namespace modeltest {

using mansard::Config;
using mansard::Pixel;

Config small_config(int width, int height);

struct PixelGrid {
  const Config& config;
  std::vector<Pixel>& frame;
  Pixel& operator()(int x, int y) { return frame[size_t(y) * config.width + x]; }
};

// A frame of uniform pixels (zero flows, mid grey) to be edited by a test.
std::vector<Pixel> flat_frame(const Config&);

struct FrameRecipe {
  int translate = 12;        // largest global flow, eighths
  int flow_noise = 3;        // forward flow around the global flow
  int backward_noise = 6;    // backward flow around its negation
  int wild_percent = 5;      // flows drawn from the whole 12-bit range
  int reach_percent = 5;     // |fv| from 60 to 70
  int colour_steps = 30;     // chance of a new colour at a column pair
};

std::vector<Pixel> random_frame(const Config&, Random&, const FrameRecipe&);
void randomise_tables(Config*, Random&);

std::string describe_word(uint32_t word);
std::string at(int x, int y);

}  // namespace modeltest

#endif
