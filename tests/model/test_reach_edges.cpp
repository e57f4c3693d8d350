#include <cstdlib>
#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

// One directed pixel in a 16x32 frame. Every other pixel has fv = 2047, which is
// beyond either reach, so the windows around the directed pixel hold its flow alone.
const int kWidth = 16, kHeight = 32;
const int kColumn = 8;
const int kForwardU = 16;

struct EdgePixel {
  int row, fv;
  bool occluded;
};

Config edge_config(int reach) {
  Config config = small_config(kWidth, kHeight);
  config.reach = reach;
  config.launch_lines = reach + 5;
  return config;
}

// The backward flow cancels the forward flow everywhere, so E = 0 wherever the
// check forms it and only the reach and the frame edges can occlude.
std::vector<Pixel> edge_frame(const Config& config, const EdgePixel& item) {
  std::vector<Pixel> frame = flat_frame(config);
  for (Pixel& pixel : frame) {
    pixel.fv = 2047;
    pixel.bu = -kForwardU;
    pixel.bv = int16_t(-item.fv);
  }
  Pixel& directed = frame[size_t(item.row) * kWidth + kColumn];
  directed.fu = kForwardU;
  directed.fv = int16_t(item.fv);
  return frame;
}

void check_edge_pixel(const Config& config, const EdgePixel& item) {
  const std::string where = "reach " + std::to_string(config.reach) + " row " + std::to_string(item.row) + " fv " +
                            std::to_string(item.fv);
  const std::vector<Pixel> frame = edge_frame(config, item);
  CHECK_EQ_AT(mansard::occluded(config, frame.data(), kColumn, item.row), item.occluded, where);

  // flags and windows
  std::vector<uint32_t> out(frame.size(), 0xDEADBEEFu);
  std::vector<uint8_t> occ(frame.size(), 0x77);
  mansard::refine_frame(config, frame.data(), out.data(), occ.data());
  for (int y = 0; y < kHeight; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      const size_t k = size_t(y) * kWidth + x;
      const bool directed = x == kColumn && y == item.row;
      const bool flag = directed ? item.occluded : true;
      const bool sees = !item.occluded && std::abs(x - kColumn) <= 3 && std::abs(y - item.row) <= 3;
      const uint32_t expected = reference::output_word(sees ? kForwardU : 0, sees ? item.fv : 0, flag, sees);
      CHECK_EQ_AT(int(occ[k]), int(flag), where + ", flag at " + at(x, y));
      if (out[k] != expected) CHECK_EQ_AT(describe_word(out[k]), describe_word(expected), where + ", word at " + at(x, y));
    }
  }
}

// Rows 0, R-1, R and R+1 and the same distances from the bottom edge, H = 32.
// A pixel whose landing stays in the frame is occluded by the reach alone.
const EdgePixel kReachNine[] = {
    {0, 72, false},  {0, -72, true},  {0, 73, true},   {0, -73, true},  {0, 71, false},  {0, -71, true},
    {8, 72, false},  {8, -72, true},  {8, 73, true},   {8, -73, true},  {8, 71, false},  {8, -71, true},
    {9, 72, false},  {9, -72, false}, {9, 73, true},   {9, -73, true},  {9, 71, false},  {9, -71, false},
    {10, -72, false}, {10, -73, true}, {9, -65, false}, {21, 72, false}, {21, 73, true},  {22, 65, false},
    {22, 72, false}, {22, -72, false}, {22, 73, true},  {22, -73, true}, {22, 71, false}, {22, -71, false},
    {23, 72, true},  {23, -72, false}, {23, 73, true},  {23, -73, true}, {23, 71, true},  {23, -71, false},
};

const EdgePixel kReachEight[] = {
    {0, 64, false},  {0, -64, true},  {0, 65, true},   {0, -65, true},  {0, 63, false},  {0, -63, true},
    {7, 64, false},  {7, -64, true},  {7, 65, true},   {7, -63, true},  {8, 64, false},  {8, -64, false},
    {8, -65, true},  {8, -63, false}, {9, -64, false}, {9, -65, true},  {22, 64, false}, {22, 65, true},
    {23, 64, false}, {23, -64, false}, {23, 65, true},  {23, 63, false}, {24, 64, true},  {24, -64, false},
    {24, 63, true},  {24, -63, false}, {24, -65, true},
};

}  // namespace

MODEL_TEST(reach_nine_frame_edges) {
  const Config config = edge_config(9);
  for (const EdgePixel& item : kReachNine) check_edge_pixel(config, item);
}

// Every pixel of the reach-9 table has abs(fv) > 64.
MODEL_TEST(reach_nine_pixels_at_reach_eight) {
  const Config config = edge_config(8);
  for (EdgePixel item : kReachNine) {
    item.occluded = true;
    check_edge_pixel(config, item);
  }
}

MODEL_TEST(reach_eight_frame_edges) {
  const Config config = edge_config(8);
  for (const EdgePixel& item : kReachEight) check_edge_pixel(config, item);
}
