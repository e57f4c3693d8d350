#include <cstring>
#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

void compare_frames(const Config& config, const Pixel* in, const uint32_t* out, const uint8_t* occ,
                    const std::string& label) {
  const size_t count = size_t(config.width) * config.height;
  std::vector<uint32_t> expected(count);
  std::vector<uint8_t> expected_occ(count);
  reference::refine_frame(config, in, expected.data(), expected_occ.data());
  for (size_t i = 0; i < count; ++i) {
    const std::string where = label + " at " + at(int(i % config.width), int(i / config.width));
    if (out[i] != expected[i])
      CHECK_EQ_AT(describe_word(out[i]), describe_word(expected[i]), where);
    if (occ) CHECK_EQ_AT(int(occ[i]), int(expected_occ[i]), where + " occluded flag");
  }
}

void refine_and_compare(const Config& config, const std::vector<Pixel>& frame, const std::string& label) {
  std::vector<uint32_t> out(frame.size(), 0xDEADBEEFu);
  std::vector<uint8_t> occ(frame.size(), 0x77);
  mansard::refine_frame(config, frame.data(), out.data(), occ.data());
  compare_frames(config, frame.data(), out.data(), occ.data(), label);

  std::vector<uint32_t> again(frame.size(), 0);
  mansard::refine_frame(config, frame.data(), again.data());
  CHECK_EQ_AT(std::memcmp(again.data(), out.data(), out.size() * sizeof(uint32_t)), 0, label + " without flags");
}

// Moves some pixels so that they land exactly on an edge of the frame, or one
// step beyond it.
void add_edge_landings(const Config& config, std::vector<Pixel>* frame, Random& random) {
  const int width = config.width, height = config.height;
  for (int i = 0; i < width * height / 6; ++i) {
    const int x = random.range(0, width - 1), y = random.range(0, height - 1);
    Pixel& pixel = (*frame)[size_t(y) * width + x];
    const int step = random.range(-1, 1);
    const int target_x = random.chance(50) ? 0 - (step < 0) : 8 * (width - 1) + (step > 0);
    const int target_y = random.chance(50) ? 0 - (step < 0) : 8 * (height - 1) + (step > 0);
    const int fu = target_x - 8 * x;
    const int fv = target_y - 8 * y;
    switch (random.range(0, 2)) {
      case 0:
        if (fu >= -2048 && fu <= 2047) pixel.fu = int16_t(fu);
        break;
      case 1:
        if (fv >= -8 * config.reach && fv <= 8 * config.reach) pixel.fv = int16_t(fv);
        break;
      default:
        if (fu >= -2048 && fu <= 2047 && fv >= -8 * config.reach && fv <= 8 * config.reach) {
          pixel.fu = int16_t(fu);
          pixel.fv = int16_t(fv);
        }
        break;
    }
  }
}

}  // namespace

MODEL_TEST(refine_frame_small_frames) {
  Random random(41);
  const int sizes[][2] = {{16, 16}, {18, 16}, {16, 22}, {24, 20}, {40, 18}, {30, 30}};
  const uint32_t thresholds[] = {256, 0, 40, 5000, (1u << 26) - 1};
  for (int round = 0; round < 30; ++round) {
    Config config = small_config(sizes[round % 6][0], sizes[round % 6][1]);
    config.threshold = thresholds[round % 5];
    if (round % 3 != 0) randomise_tables(&config, random);
    FrameRecipe recipe;
    recipe.translate = round % 4 == 0 ? 60 : 10;
    recipe.flow_noise = round % 2 ? 2 : 12;
    recipe.backward_noise = round % 5 == 0 ? 30 : 5;
    recipe.wild_percent = round % 7 == 0 ? 25 : 4;
    recipe.colour_steps = round % 3 == 1 ? 70 : 25;
    std::vector<Pixel> frame = random_frame(config, random, recipe);
    add_edge_landings(config, &frame, random);
    refine_and_compare(config, frame, "round " + std::to_string(round));
  }
}

MODEL_TEST(refine_frame_guarded_buffers) {
  // Every sample outside the frame must be skipped without a read, and no word
  // written outside the output.
  Random random(42);
  Config config = small_config(16, 16);
  randomise_tables(&config, random);
  const size_t count = size_t(config.width) * config.height;
  for (int layout = 0; layout < 2; ++layout) {
    const auto side = layout == 0 ? GuardedBuffer::guard_before : GuardedBuffer::guard_after;
    FrameRecipe recipe;
    recipe.translate = 30;
    std::vector<Pixel> frame = random_frame(config, random, recipe);
    add_edge_landings(config, &frame, random);

    GuardedBuffer pixel_buffer(sizeof(Pixel) * count, side, 0x81);
    GuardedBuffer out_buffer(sizeof(uint32_t) * count, side, 0xEE);
    GuardedBuffer occ_buffer(count, side, 0xEE);
    Pixel* pixels = static_cast<Pixel*>(pixel_buffer.data());
    uint32_t* out = static_cast<uint32_t*>(out_buffer.data());
    uint8_t* occ = static_cast<uint8_t*>(occ_buffer.data());
    std::memcpy(static_cast<void*>(pixels), frame.data(), sizeof(Pixel) * count);

    mansard::refine_frame(config, pixels, out, occ);
    compare_frames(config, frame.data(), out, occ, layout == 0 ? "guard before" : "guard after");
  }
}

MODEL_TEST(refine_frame_reach_nine) {
  Random random(43);
  for (int round = 0; round < 6; ++round) {
    Config config = small_config(24, 30);
    config.reach = 9;
    config.launch_lines = 14;
    if (round % 2) randomise_tables(&config, random);
    FrameRecipe recipe;
    recipe.reach_percent = 25;
    std::vector<Pixel> frame = random_frame(config, random, recipe);
    add_edge_landings(config, &frame, random);
    refine_and_compare(config, frame, "reach 9 round " + std::to_string(round));
  }
}

MODEL_TEST(refine_frame_full_size) {
  Random random(44);
  Config config;
  FrameRecipe recipe;
  recipe.translate = 120;
  recipe.flow_noise = 6;
  recipe.backward_noise = 10;
  std::vector<Pixel> frame = random_frame(config, random, recipe);
  add_edge_landings(config, &frame, random);
  refine_and_compare(config, frame, "1280x720");
}
