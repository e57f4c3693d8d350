#include <cstring>
#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

int model_weight(const Config& config, const Pixel* frame, const uint8_t* occ, int xc, int yc, int r, int j) {
  return mansard::sample_weight(config, frame, occ, xc - 3 + j, yc - 3 + r, xc, yc, r, j);
}

// Distances and weights of all 49 samples against the reference.
void check_window(const Config& config, const Pixel* frame, const uint8_t* occ, int xc, int yc,
                  const std::string& label) {
  for (int r = 0; r < 7; ++r) {
    for (int j = 0; j < 7; ++j) {
      const int x = xc - 3 + j, y = yc - 3 + r;
      const std::string where = label + ", centre " + at(xc, yc) + " sample " + at(x, y);
      if (x >= 0 && x < config.width && y >= 0 && y < config.height)
        CHECK_EQ_AT(mansard::colour_distance(frame, config.width, x, y, xc, yc),
                    reference::colour_distance(frame, config.width, x, y, xc, yc), where);
      CHECK_EQ_AT(model_weight(config, frame, occ, xc, yc, r, j),
                  reference::sample_weight(config, frame, occ, xc, yc, r, j), where);
    }
  }
}

}  // namespace

// COLOUR DISTANCE

MODEL_TEST(chroma_partner_even_centre) {
  Config config = small_config(112, 16);
  std::vector<Pixel> frame = flat_frame(config);
  PixelGrid pixel{config, frame};
  for (int y = 0; y < config.height; ++y)
    for (int x = 0; x < config.width; ++x) {
      pixel(x, y).y = 50;
      pixel(x, y).c = 0;
    }

  // column 97 takes its Cb from column 96, outside the window of centre 100
  for (int y = 0; y < config.height; ++y) pixel(96, y).c = 200;
  for (int y = 5; y <= 11; ++y) {
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 97, y, 100, 8), 200, "column 97 row " + std::to_string(y));
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 98, y, 100, 8), 0, "column 98 row " + std::to_string(y));
  }

  // column 104 lies outside this window, and its Cr does not reach column 103
  for (int y = 0; y < config.height; ++y) pixel(104, y).c = 90;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 103, 8, 100, 8), 0);

  // the centre's own Cr comes from column 101
  pixel(101, 8).c = 30;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 99, 6, 100, 8), 30);
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 97, 6, 100, 8), 230);
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 101, 8, 100, 8), 0);
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 100, 8, 100, 8), 0);

  const std::vector<uint8_t> occ(frame.size(), 0);
  for (int d = 0; d < 512; ++d) config.wr[d] = uint8_t(255 - (d % 256));
  check_window(config, frame.data(), occ.data(), 100, 8, "even centre");
}

MODEL_TEST(chroma_partner_odd_centre) {
  Config config = small_config(112, 16);
  std::vector<Pixel> frame = flat_frame(config);
  PixelGrid pixel{config, frame};
  for (int y = 0; y < config.height; ++y)
    for (int x = 0; x < config.width; ++x) {
      pixel(x, y).y = 50;
      pixel(x, y).c = 0;
    }

  // column 104 takes its Cr from column 105, outside the window of centre 101
  for (int y = 0; y < config.height; ++y) pixel(105, y).c = 150;
  for (int y = 5; y <= 11; ++y) {
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 104, y, 101, 8), 150, "column 104 row " + std::to_string(y));
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 103, y, 101, 8), 0, "column 103 row " + std::to_string(y));
  }

  // column 97 lies outside this window, and its Cb does not reach column 98
  for (int y = 0; y < config.height; ++y) pixel(97, y).c = 90;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 98, 8, 101, 8), 0);

  // the centre's own Cb comes from column 100
  pixel(100, 8).c = 60;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 102, 10, 101, 8), 60);
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 104, 10, 101, 8), 210);
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 100, 8, 101, 8), 0);

  const std::vector<uint8_t> occ(frame.size(), 0);
  for (int d = 0; d < 512; ++d) config.wr[d] = uint8_t(255 - (d % 256));
  check_window(config, frame.data(), occ.data(), 101, 8, "odd centre");
}

MODEL_TEST(chroma_partner_columns_that_matter) {
  // Strong chroma steps everywhere. A change at column xc-4 must move the
  // distance of column xc-3 for an even centre only, and a change at column
  // xc+4 that of column xc+3 for an odd centre only.
  Random random(31);
  Config config = small_config(40, 16);
  std::vector<Pixel> frame = flat_frame(config);
  PixelGrid pixel{config, frame};
  for (Pixel& item : frame) {
    item.y = uint8_t(random.range(0, 255));
    item.c = uint8_t(random.chance(50) ? 0 : 255);
  }

  for (int xc = 4; xc < 36; ++xc) {
    const int yc = 8;
    for (int side = -1; side <= 1; side += 2) {
      const int column = xc + 4 * side;
      const int edge = xc + 3 * side;
      const bool matters = (side < 0) == (xc % 2 == 0);
      const int before = mansard::colour_distance(frame.data(), config.width, edge, yc, xc, yc);
      for (int y = 0; y < config.height; ++y) pixel(column, y).c ^= 0xFF;
      const int after = mansard::colour_distance(frame.data(), config.width, edge, yc, xc, yc);
      const std::string where = "centre " + std::to_string(xc) + " column " + std::to_string(column);
      CHECK_EQ_AT(before != after, matters, where);
      CHECK_EQ_AT(after, reference::colour_distance(frame.data(), config.width, edge, yc, xc, yc), where);
      for (int y = 0; y < config.height; ++y) pixel(column, y).c ^= 0xFF;
    }
  }
}

MODEL_TEST(colour_distance_clamp) {
  Config config = small_config(16, 16);
  std::vector<Pixel> frame = flat_frame(config);
  PixelGrid pixel{config, frame};
  for (int d = 0; d < 512; ++d) config.wr[d] = 1;
  config.wr[509] = 3;
  config.wr[510] = 10;
  config.wr[511] = 200;
  const std::vector<uint8_t> occ(frame.size(), 0);

  // centre (4, 8), sample (6, 8) at r = 3, j = 5
  pixel(4, 8).y = 0;
  pixel(4, 8).c = 0;
  pixel(5, 8).c = 0;
  pixel(6, 8).y = 255;
  pixel(6, 8).c = 255;
  pixel(7, 8).y = 255;
  struct Case {
    int cr, distance, weight;
  };
  const Case cases[] = {{0, 510, 10}, {1, 511, 200}, {2, 511, 200}, {255, 511, 200}};
  for (const Case& item : cases) {
    pixel(7, 8).c = uint8_t(item.cr);
    const std::string where = "sample Cr " + std::to_string(item.cr);
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), item.distance, where);
    CHECK_EQ_AT(mansard::colour_distance(frame.data(), config.width, 7, 8, 4, 8), item.distance, where);
    CHECK_EQ_AT(model_weight(config, frame.data(), occ.data(), 4, 8, 3, 5), item.weight, where);
  }

  // the other way round, centre bright and sample dark
  pixel(6, 8).y = 0;
  pixel(6, 8).c = 0;
  pixel(7, 8).c = 0;
  pixel(4, 8).y = 255;
  pixel(4, 8).c = 255;
  pixel(5, 8).c = 255;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), 511);
  pixel(5, 8).c = 0;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), 510);
  pixel(5, 8).c = 1;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), 511);
  pixel(4, 8).y = 254;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), 510);
  CHECK_EQ(model_weight(config, frame.data(), occ.data(), 4, 8, 3, 5), 10);
  pixel(4, 8).y = 253;
  CHECK_EQ(mansard::colour_distance(frame.data(), config.width, 6, 8, 4, 8), 509);
  CHECK_EQ(model_weight(config, frame.data(), occ.data(), 4, 8, 3, 5), 3);
}

MODEL_TEST(colour_and_weight_random_windows) {
  Random random(32);
  const int sizes[][2] = {{16, 16}, {20, 18}, {34, 16}};
  for (int round = 0; round < 12; ++round) {
    Config config = small_config(sizes[round % 3][0], sizes[round % 3][1]);
    randomise_tables(&config, random);
    FrameRecipe recipe;
    recipe.colour_steps = round % 2 ? 80 : 20;
    const std::vector<Pixel> frame = random_frame(config, random, recipe);
    std::vector<uint8_t> occ(frame.size());
    for (uint8_t& flag : occ) flag = uint8_t(random.chance(25));
    for (int yc = 0; yc < config.height; ++yc)
      for (int xc = 0; xc < config.width; ++xc)
        check_window(config, frame.data(), occ.data(), xc, yc, "round " + std::to_string(round));
  }
}

// WEIGHTS

MODEL_TEST(weight_plus_one) {
  Config config = small_config(16, 16);
  const std::vector<Pixel> frame = flat_frame(config);
  const std::vector<uint8_t> occ(frame.size(), 0);

  struct Case {
    int ws, wr, weight;
  };
  const Case cases[] = {{0, 0, 1},     {0, 255, 1},  {255, 0, 1},  {255, 1, 1},    {1, 255, 1},
                        {16, 16, 2},   {128, 2, 2},  {200, 100, 79}, {255, 255, 255}, {255, 128, 128}};
  for (const Case& item : cases) {
    for (auto& row : config.ws)
      for (auto& entry : row) entry = uint8_t(item.ws);
    config.wr[0] = uint8_t(item.wr);
    for (int r = 0; r < 7; ++r)
      for (int j = 0; j < 7; ++j)
        CHECK_EQ_AT(model_weight(config, frame.data(), occ.data(), 8, 8, r, j), item.weight,
                    "ws " + std::to_string(item.ws) + " wr " + std::to_string(item.wr) + " at " + at(j, r));
  }

  // one position entry at a time
  config.wr[0] = 255;
  for (int r = 0; r < 7; ++r)
    for (int j = 0; j < 7; ++j) config.ws[r][j] = uint8_t(7 * r + j);
  for (int r = 0; r < 7; ++r)
    for (int j = 0; j < 7; ++j)
      CHECK_EQ_AT(model_weight(config, frame.data(), occ.data(), 8, 8, r, j), 1 + ((7 * r + j) * 255 >> 8),
                  "position " + at(j, r));
}

MODEL_TEST(weight_zero_occluded_or_outside) {
  Config config = small_config(16, 16);
  const std::vector<Pixel> frame = flat_frame(config);
  const size_t count = frame.size();

  for (int layout = 0; layout < 2; ++layout) {
    const auto side = layout == 0 ? GuardedBuffer::guard_before : GuardedBuffer::guard_after;
    GuardedBuffer pixel_buffer(sizeof(Pixel) * count, side, 0x3C);
    GuardedBuffer occ_buffer(count, side, 0);
    Pixel* pixels = static_cast<Pixel*>(pixel_buffer.data());
    uint8_t* occ = static_cast<uint8_t*>(occ_buffer.data());
    std::memcpy(static_cast<void*>(pixels), frame.data(), sizeof(Pixel) * count);
    std::memset(occ, 0, count);

    // corners and edges, 16 of 49 samples in the frame at a corner
    struct Centre {
      int xc, yc, in_frame;
    };
    const Centre centres[] = {{0, 0, 16},  {15, 0, 16}, {0, 15, 16}, {15, 15, 16}, {1, 1, 25}, {14, 14, 25},
                              {2, 2, 36},  {13, 13, 36}, {3, 3, 49},  {12, 12, 49}, {0, 8, 28},  {15, 8, 28},
                              {8, 0, 28},  {8, 15, 28}};
    for (const Centre& centre : centres) {
      int in_frame = 0;
      for (int r = 0; r < 7; ++r) {
        for (int j = 0; j < 7; ++j) {
          const int x = centre.xc - 3 + j, y = centre.yc - 3 + r;
          const bool inside = x >= 0 && x < 16 && y >= 0 && y < 16;
          const int weight = model_weight(config, pixels, occ, centre.xc, centre.yc, r, j);
          CHECK_EQ_AT(weight, inside ? 255 : 0, "centre " + at(centre.xc, centre.yc) + " sample " + at(x, y));
          in_frame += weight > 0;
        }
      }
      CHECK_EQ_AT(in_frame, centre.in_frame, "centre " + at(centre.xc, centre.yc));
    }

    // occluded samples, the centre among them
    for (int y = 5; y <= 11; ++y)
      for (int x = 5; x <= 11; ++x) occ[y * 16 + x] = uint8_t((x + y) % 3 == 0);
    for (int r = 0; r < 7; ++r)
      for (int j = 0; j < 7; ++j) {
        const int x = 5 + j, y = 5 + r;
        CHECK_EQ_AT(model_weight(config, pixels, occ, 8, 8, r, j), (x + y) % 3 == 0 ? 0 : 255, "sample " + at(x, y));
      }
  }
}

// OUTPUT WORD AND EMPTY WINDOWS

MODEL_TEST(output_word_fields) {
  CHECK_EQ(mansard::output_word(3, -2, true, true), 0x03FFE003u);
  CHECK_EQ(mansard::output_word(-2048, 2047, false, true), 0x027FF800u);
  CHECK_EQ(mansard::output_word(0, 0, true, false), 0x01000000u);
  CHECK_EQ(mansard::output_word(0, 0, false, false), 0x00000000u);
  Random random(33);
  for (int trial = 0; trial < 1000; ++trial) {
    const int u = random.range(-2048, 2047), v = random.range(-2048, 2047);
    const bool occluded = random.chance(50), valid = random.chance(50);
    CHECK_EQ(mansard::output_word(u, v, occluded, valid), reference::output_word(u, v, occluded, valid));
  }
}

MODEL_TEST(empty_window) {
  Config config = small_config(32, 32);
  std::vector<Pixel> frame = flat_frame(config);
  PixelGrid pixel{config, frame};

  // every pixel passes except a 15x15 block whose flow is beyond the reach
  for (int y = 8; y <= 22; ++y)
    for (int x = 8; x <= 22; ++x) {
      pixel(x, y).fu = 40;
      pixel(x, y).fv = 100;
    }
  std::vector<uint32_t> out(frame.size());
  std::vector<uint8_t> occ(frame.size());
  mansard::refine_frame(config, frame.data(), out.data(), occ.data());
  for (int y = 11; y <= 19; ++y)
    for (int x = 11; x <= 19; ++x)
      CHECK_EQ_AT(out[size_t(y) * 32 + x], 0x01000000u, "empty window at " + at(x, y));

  // an occluded centre with unoccluded neighbours still takes their median
  CHECK_EQ_AT(out[size_t(8) * 32 + 8], 0x03000000u, "block corner");
  CHECK_EQ_AT(out[size_t(10) * 32 + 15], 0x03000000u, "block edge");

  // a whole frame with nothing to take the median of
  for (Pixel& item : frame) item.fv = -65;
  mansard::refine_frame(config, frame.data(), out.data(), occ.data());
  for (size_t i = 0; i < out.size(); ++i) {
    CHECK_EQ_AT(out[i], 0x01000000u, "all occluded at " + at(int(i % 32), int(i / 32)));
    CHECK_EQ_AT(int(occ[i]), 1, "all occluded at " + at(int(i % 32), int(i / 32)));
  }
}

MODEL_TEST(occluded_centre_in_uniform_field) {
  Config config = small_config(32, 32);
  std::vector<Pixel> frame = flat_frame(config);
  for (Pixel& item : frame) {
    item.fu = 3;
    item.fv = -2;
    item.bu = -3;
    item.bv = 2;
  }
  frame[size_t(10) * 32 + 10].fv = 100;
  std::vector<uint32_t> out(frame.size());
  std::vector<uint8_t> occ(frame.size());
  mansard::refine_frame(config, frame.data(), out.data(), occ.data());
  CHECK_EQ(out[size_t(10) * 32 + 10], 0x03FFE003u);
  CHECK_EQ(out[size_t(10) * 32 + 11], 0x02FFE003u);
  CHECK_EQ(int(occ[size_t(10) * 32 + 10]), 1);
  CHECK_EQ(int(occ[size_t(10) * 32 + 11]), 0);
}
