#include "frames.h"

#include <algorithm>
#include <cstdio>

namespace modeltest {

Config small_config(int width, int height) {
  Config config;
  config.width = width;
  config.height = height;
#ifdef TEST_REACH
  config.reach = TEST_REACH;
  config.launch_lines = TEST_REACH + 5;
#endif
  return config;
}

std::vector<Pixel> flat_frame(const Config& config) {
  Pixel grey{128, 128, 0, 0, 0, 0};
  return std::vector<Pixel>(size_t(config.width) * config.height, grey);
}

std::vector<Pixel> random_frame(const Config& config, Random& random, const FrameRecipe& recipe) {
  const int width = config.width;
  const int height = config.height;
  std::vector<Pixel> frame(size_t(width) * height);
  const int global_u = random.range(-recipe.translate, recipe.translate);
  const int global_v = random.range(-recipe.translate, recipe.translate);
  const int palette[] = {0, 16, 40, 128, 129, 200, 255};

  for (int y = 0; y < height; ++y) {
    int luma = random.range(0, 255);
    int chroma_b = palette[random.range(0, 6)], chroma_r = palette[random.range(0, 6)];
    for (int x = 0; x < width; ++x) {
      Pixel& pixel = frame[size_t(y) * width + x];

      // colour in column pairs with occasional strong steps
      if (x % 2 == 0 && random.chance(recipe.colour_steps)) {
        chroma_b = palette[random.range(0, 6)];
        chroma_r = palette[random.range(0, 6)];
        luma = random.range(0, 255);
      }
      pixel.y = uint8_t(std::clamp(luma + random.range(-6, 6), 0, 255));
      pixel.c = uint8_t(x % 2 == 0 ? chroma_b : chroma_r);

      // flows
      int fu = global_u + random.range(-recipe.flow_noise, recipe.flow_noise);
      int fv = global_v + random.range(-recipe.flow_noise, recipe.flow_noise);
      if (random.chance(recipe.reach_percent)) fv = (random.chance(50) ? 1 : -1) * random.range(60, 70);
      if (random.chance(recipe.wild_percent)) {
        fu = random.range(-2048, 2047);
        fv = random.range(-2048, 2047);
      }
      int bu = -global_u + random.range(-recipe.backward_noise, recipe.backward_noise);
      int bv = -global_v + random.range(-recipe.backward_noise, recipe.backward_noise);
      if (random.chance(recipe.wild_percent)) {
        bu = random.range(-2048, 2047);
        bv = random.range(-2048, 2047);
      }
      pixel.fu = int16_t(std::clamp(fu, -2048, 2047));
      pixel.fv = int16_t(std::clamp(fv, -2048, 2047));
      pixel.bu = int16_t(std::clamp(bu, -2048, 2047));
      pixel.bv = int16_t(std::clamp(bv, -2048, 2047));
    }
  }
  return frame;
}

void randomise_tables(Config* config, Random& random) {
  for (auto& row : config->ws)
    for (auto& entry : row) entry = uint8_t(random.chance(15) ? 0 : random.range(0, 255));
  for (auto& entry : config->wr) entry = uint8_t(random.chance(15) ? 0 : random.range(0, 255));
}

std::string describe_word(uint32_t word) {
  auto field = [](uint32_t bits) { return int(bits & 0x800 ? int(bits) - 0x1000 : int(bits)); };
  char text[96];
  std::snprintf(text, sizeof text, "0x%08x (u %d, v %d, occluded %u, valid %u)", word, field(word & 0xFFF),
                field((word >> 12) & 0xFFF), (word >> 24) & 1, (word >> 25) & 1);
  return text;
}

std::string at(int x, int y) { return "(" + std::to_string(x) + ", " + std::to_string(y) + ")"; }

}  // namespace modeltest
