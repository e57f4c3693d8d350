#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

const uint32_t kThresholdMax = (1u << 26) - 1;

// E read back through the threshold: the smallest T at which the pixel passes,
// or -1 when it fails even at the largest T.
int64_t measured_error(Config config, const Pixel* frame, int x, int y) {
  config.threshold = kThresholdMax;
  if (mansard::occluded(config, frame, x, y)) return -1;
  uint32_t low = 0, high = kThresholdMax;
  while (low < high) {
    const uint32_t middle = low + (high - low) / 2;
    config.threshold = middle;
    if (mansard::occluded(config, frame, x, y))
      low = middle + 1;
    else
      high = middle;
  }
  return low;
}

// Backward flows of every pixel that the check must not read.
void fill_garbage(std::vector<Pixel>* frame) {
  for (size_t i = 0; i < frame->size(); ++i) {
    (*frame)[i].bu = int16_t(i % 2 ? 2047 : -2048);
    (*frame)[i].bv = int16_t(i % 3 ? -2048 : 2047);
  }
}

}  // namespace

// CONFIGURATION

MODEL_TEST(config_defaults) {
  const Config config;
  CHECK_EQ(config.width, 1280);
  CHECK_EQ(config.height, 720);
  CHECK_EQ(config.reach, 9);
  CHECK_EQ(config.launch_lines, 14);
  CHECK_EQ(config.threshold, 256u);
  for (int r = 0; r < 7; ++r)
    for (int j = 0; j < 7; ++j) CHECK_EQ_AT(int(config.ws[r][j]), 255, "ws " + at(j, r));
  for (int d = 0; d < 512; ++d) {
    const int expected = 255 - (d >> 1) > 0 ? 255 - (d >> 1) : 0;
    CHECK_EQ_AT(int(config.wr[d]), expected, "wr[" + std::to_string(d) + "]");
  }
  CHECK(mansard::config_error(config) == nullptr);
}

MODEL_TEST(config_limits) {
  struct Case {
    int width, height, reach, launch_lines;
    bool usable;
  };
  const Case cases[] = {
      {1280, 720, 8, 13, true}, {16, 16, 8, 13, true},  {1280, 720, 8, 15, false}, {1280, 720, 9, 14, true},
      {1280, 720, 9, 15, false}, {1280, 720, 8, 14, false}, {14, 720, 8, 13, false}, {17, 720, 8, 13, false}, {1282, 720, 8, 13, false},
      {1280, 14, 8, 13, false}, {1280, 17, 8, 13, false}, {1280, 722, 8, 13, false}, {1280, 720, 8, 12, false},
      {1280, 720, 8, 16, false}, {1280, 720, 9, 13, false}, {1280, 720, 7, 13, false}, {1280, 720, 10, 15, false},
  };
  for (const Case& item : cases) {
    Config config;
    config.width = item.width;
    config.height = item.height;
    config.reach = item.reach;
    config.launch_lines = item.launch_lines;
    const std::string where = std::to_string(item.width) + "x" + std::to_string(item.height) + " reach " +
                              std::to_string(item.reach) + " DL " + std::to_string(item.launch_lines);
    CHECK_EQ_AT(mansard::config_error(config) == nullptr, item.usable, where);
  }
}

// BILINEAR BLEND

MODEL_TEST(blend_worked_examples) {
  // The first four are the published rounding examples. Entries for neighbours
  // of zero weight are garbage that must not reach the sum.
  const int garbage = 2047;
  struct Example {
    int ax, ay;
    int values[4];  // (x0,y0), (x0+1,y0), (x0,y0+1), (x0+1,y0+1)
    int blended;
  };
  const Example examples[] = {
      {4, 0, {1, 2, garbage, garbage}, 2},
      {4, 0, {-1, -2, garbage, garbage}, -1},
      {2, 6, {10, 20, 30, 40}, 28},
      {0, 0, {-5, garbage, garbage, garbage}, -5},
      {4, 0, {0, 1, -garbage, garbage}, 1},
      {4, 0, {0, -1, garbage, -garbage}, 0},
      {1, 0, {0, -1, garbage, garbage}, 0},
      {4, 4, {-1, 0, 0, -1}, 0},
      {4, 4, {-1, 0, 0, -2}, -1},
      {0, 3, {-7, garbage, 9, garbage}, -1},
      {7, 7, {100, 0, 0, 0}, 2},
      {3, 5, {2047, 2047, 2047, 2047}, 2047},
      {3, 5, {-2048, -2048, -2048, -2048}, -2048},
      {5, 0, {-2048, 2047, garbage, garbage}, 511},
  };

  const Config config = small_config(24, 24);
  for (const Example& example : examples) {
    for (int component = 0; component < 2; ++component) {
      // two landings with the same fraction pin the sign of eu or ev
      for (int step = 0; step < 2; ++step) {
        const int x = 12, y = 12;
        const int fu = example.ax - 16 * step;
        const int fv = example.ay - 8 * step;
        std::vector<Pixel> frame = flat_frame(config);
        fill_garbage(&frame);
        PixelGrid pixel{config, frame};
        pixel(x, y).fu = int16_t(fu);
        pixel(x, y).fv = int16_t(fv);

        const int x0 = x + (fu - example.ax) / 8;
        const int y0 = y + (fv - example.ay) / 8;
        const int neighbour_x[4] = {x0, x0 + 1, x0, x0 + 1};
        const int neighbour_y[4] = {y0, y0, y0 + 1, y0 + 1};
        const int weights[4] = {(8 - example.ax) * (8 - example.ay), example.ax * (8 - example.ay),
                                (8 - example.ax) * example.ay, example.ax * example.ay};
        for (int i = 0; i < 4; ++i) {
          if (weights[i] == 0) continue;
          Pixel& neighbour = pixel(neighbour_x[i], neighbour_y[i]);
          neighbour.bu = int16_t(component == 0 ? example.values[i] : 0);
          neighbour.bv = int16_t(component == 1 ? example.values[i] : 0);
        }

        const int64_t eu = fu + (component == 0 ? example.blended : 0);
        const int64_t ev = fv + (component == 1 ? example.blended : 0);
        const std::string where = "ax " + std::to_string(example.ax) + " ay " + std::to_string(example.ay) +
                                  (component == 0 ? " in bu" : " in bv") + " fu " + std::to_string(fu) +
                                  " fv " + std::to_string(fv);
        const reference::RoundTrip expected = reference::round_trip(config, frame.data(), x, y);
        CHECK_EQ_AT(component == 0 ? expected.bu_q : expected.bv_q, example.blended, "reference, " + where);
        CHECK_EQ_AT(measured_error(config, frame.data(), x, y), eu * eu + ev * ev, where);
      }
    }
  }
}

MODEL_TEST(blend_random_landings) {
  Random random(21);
  const Config config = small_config(40, 40);
  for (int trial = 0; trial < 3000; ++trial) {
    std::vector<Pixel> frame = flat_frame(config);
    fill_garbage(&frame);
    PixelGrid pixel{config, frame};
    const int x = random.range(10, 29), y = random.range(10, 29);
    const int fu = random.range(-70, 70), fv = random.range(-64, 64);
    pixel(x, y).fu = int16_t(fu);
    pixel(x, y).fv = int16_t(fv);
    const int x0 = (8 * x + fu) >> 3, y0 = (8 * y + fv) >> 3;
    for (int dy = 0; dy < 2; ++dy) {
      for (int dx = 0; dx < 2; ++dx) {
        pixel(x0 + dx, y0 + dy).bu = int16_t(random.chance(10) ? random.range(-2048, 2047) : random.range(-90, 90));
        pixel(x0 + dx, y0 + dy).bv = int16_t(random.chance(10) ? random.range(-2048, 2047) : random.range(-90, 90));
      }
    }
    const reference::RoundTrip expected = reference::round_trip(config, frame.data(), x, y);
    CHECK_EQ_AT(measured_error(config, frame.data(), x, y), expected.error,
                "fu " + std::to_string(fu) + " fv " + std::to_string(fv));
  }
}

// THRESHOLD

MODEL_TEST(threshold_equal_and_one_above) {
  Random random(22);
  Config config = small_config(32, 32);
  FrameRecipe recipe;
  recipe.backward_noise = 40;
  int compared = 0;
  for (int round = 0; round < 4; ++round) {
    const std::vector<Pixel> frame = random_frame(config, random, recipe);
    for (int y = 0; y < config.height; ++y) {
      for (int x = 0; x < config.width; ++x) {
        const reference::RoundTrip expected = reference::round_trip(config, frame.data(), x, y);
        if (expected.beyond_reach || expected.outside) continue;
        ++compared;
        config.threshold = uint32_t(expected.error);
        CHECK_EQ_AT(mansard::occluded(config, frame.data(), x, y), false, "E = T at " + at(x, y));
        if (expected.error > 0) {
          config.threshold = uint32_t(expected.error - 1);
          CHECK_EQ_AT(mansard::occluded(config, frame.data(), x, y), true, "E = T + 1 at " + at(x, y));
        }
      }
    }
  }
  CHECK(compared > 1000);

  // E near its largest value needs all 26 bits
  Config wide = small_config(320, 16);
  std::vector<Pixel> frame = flat_frame(wide);
  PixelGrid pixel{wide, frame};
  pixel(300, 12).fu = -2048;
  pixel(300, 12).fv = -64;
  pixel(44, 4).bu = -2048;
  pixel(44, 4).bv = -2048;
  const int64_t largest = 4096ll * 4096 + 2112ll * 2112;
  CHECK_EQ(reference::round_trip(wide, frame.data(), 300, 12).error, largest);
  wide.threshold = uint32_t(largest);
  CHECK_EQ(mansard::occluded(wide, frame.data(), 300, 12), false);
  wide.threshold = uint32_t(largest - 1);
  CHECK_EQ(mansard::occluded(wide, frame.data(), 300, 12), true);
  wide.threshold = 0;
  CHECK_EQ(mansard::occluded(wide, frame.data(), 300, 12), true);

  // E = 0 passes at T = 0
  pixel(300, 12).fu = -2040;
  pixel(45, 4).bu = 2040;
  pixel(45, 4).bv = 64;
  CHECK_EQ(reference::round_trip(wide, frame.data(), 300, 12).error, int64_t(0));
  CHECK_EQ(mansard::occluded(wide, frame.data(), 300, 12), false);
}

// FRAME EDGES AND REACH

MODEL_TEST(landing_on_frame_edges) {
  struct Landing {
    int x, y, fu, fv;
    bool inside;
  };
  // 16x16 frame, so 8(W-1) = 8(H-1) = 120
  const Landing landings[] = {
      {3, 5, -24, 0, true},   {3, 5, -24, 3, true},   {0, 0, 0, 0, true},     {0, 15, 0, 0, true},
      {10, 5, 40, 0, true},   {10, 5, 40, 5, true},   {15, 15, 0, 0, true},   {12, 15, 24, 0, true},
      {5, 4, 0, -32, true},   {5, 4, 3, -32, true},   {5, 8, 0, -64, true},   {5, 10, 0, 40, true},
      {5, 10, 6, 40, true},   {5, 7, 0, 64, true},    {15, 7, 0, 64, true},   {10, 10, 40, 40, true},
      {13, 13, 16, 16, true}, {8, 15, 7, 0, true},    {15, 8, 0, 7, true},    {3, 5, -25, 0, false},
      {0, 0, -1, 0, false},   {3, 0, -25, 0, false},  {10, 5, 41, 0, false},  {15, 15, 1, 0, false},
      {15, 3, 1, 5, false},   {5, 4, 0, -33, false},  {0, 0, 0, -1, false},   {0, 4, 0, -33, false},
      {5, 10, 0, 41, false},  {15, 15, 0, 1, false},  {4, 15, 3, 1, false},   {0, 0, -2048, -64, false},
      {15, 15, 2047, 64, false},
  };

  Random random(23);
  const Config config = small_config(16, 16);
  for (int layout = 0; layout < 2; ++layout) {
    const auto side = layout == 0 ? GuardedBuffer::guard_after : GuardedBuffer::guard_before;
    const size_t bytes = sizeof(Pixel) * config.width * config.height;
    GuardedBuffer buffer(bytes, side, 0xA5);
    Pixel* guarded = static_cast<Pixel*>(buffer.data());

    for (const Landing& landing : landings) {
      std::vector<Pixel> frame = flat_frame(config);
      for (Pixel& pixel : frame) {
        pixel.bu = int16_t(random.range(-40, 40));
        pixel.bv = int16_t(random.range(-40, 40));
      }
      Pixel& centre = frame[size_t(landing.y) * config.width + landing.x];
      centre.fu = int16_t(landing.fu);
      centre.fv = int16_t(landing.fv);
      std::memcpy(static_cast<void*>(guarded), frame.data(), bytes);

      const std::string where = std::string(layout == 0 ? "guard after, " : "guard before, ") + "pixel " +
                                at(landing.x, landing.y) + " fu " + std::to_string(landing.fu) + " fv " +
                                std::to_string(landing.fv);
      const reference::RoundTrip expected = reference::round_trip(config, frame.data(), landing.x, landing.y);
      CHECK_EQ_AT(!expected.outside && !expected.beyond_reach, landing.inside, "reference, " + where);
      if (landing.inside)
        CHECK_EQ_AT(measured_error(config, guarded, landing.x, landing.y), expected.error, where);
      else
        CHECK_EQ_AT(measured_error(config, guarded, landing.x, landing.y), int64_t(-1), where);
    }
  }
}

MODEL_TEST(reach_limits) {
  struct Reach {
    int reach, fv;
    bool occluded;
  };
  const Reach cases[] = {
      {8, 64, false}, {8, -64, false}, {8, 63, false}, {8, -63, false}, {8, 65, true},
      {8, -65, true}, {8, 72, true},   {8, 2047, true}, {8, -2048, true}, {9, 65, false},
      {9, 72, false}, {9, -72, false}, {9, 73, true},  {9, -73, true},
  };
  for (const Reach& item : cases) {
    Config config = small_config(16, 40);
    config.reach = item.reach;
    config.launch_lines = item.reach == 9 ? 14 : 13;
    config.threshold = 0;
    std::vector<Pixel> frame = flat_frame(config);

    // every backward flow cancels the forward flow, so E = 0 where it can be formed
    const int x = 8, y = 20;
    for (Pixel& pixel : frame) pixel.bv = int16_t(item.fv >= -2047 && item.fv <= 2047 ? -item.fv : 0);
    frame[size_t(y) * config.width + x].fv = int16_t(item.fv);
    const std::string where = "reach " + std::to_string(item.reach) + " fv " + std::to_string(item.fv);
    CHECK_EQ_AT(mansard::occluded(config, frame.data(), x, y), item.occluded, where);
    CHECK_EQ_AT(reference::round_trip(config, frame.data(), x, y).occluded, item.occluded, "reference, " + where);
  }
}

MODEL_TEST(round_trip_random_frames) {
  Random random(24);
  const uint32_t thresholds[] = {0, 1, 64, 256, 1000, 40000, kThresholdMax};
  const int sizes[][2] = {{16, 16}, {18, 20}, {32, 24}, {40, 16}};
  for (int round = 0; round < 16; ++round) {
    Config config = small_config(sizes[round % 4][0], sizes[round % 4][1]);
    FrameRecipe recipe;
    recipe.translate = round % 2 ? 40 : 8;
    recipe.backward_noise = round % 3 == 0 ? 20 : 5;
    recipe.wild_percent = round % 4 == 3 ? 30 : 5;
    const std::vector<Pixel> frame = random_frame(config, random, recipe);
    for (uint32_t threshold : thresholds) {
      config.threshold = threshold;
      for (int y = 0; y < config.height; ++y)
        for (int x = 0; x < config.width; ++x)
          CHECK_EQ_AT(mansard::occluded(config, frame.data(), x, y),
                      reference::round_trip(config, frame.data(), x, y).occluded,
                      "round " + std::to_string(round) + " T " + std::to_string(threshold) + " at " + at(x, y));
    }
  }
}
