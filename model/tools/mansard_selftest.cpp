// Sanity checks of the model, the scene cases and the tool files.
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "frame_io.h"
#include "mansard_model.h"
#include "scene.h"

using namespace mansard;

namespace {

int passed = 0, failed = 0;

void check(bool ok, const std::string& name) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
  }
}

// bitwise CRC-32, independent of the table in the model
uint32_t crc32_reference(const std::vector<uint8_t>& bytes) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int k = 0; k < 8; ++k) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

// smallest m in the 12-bit range with 2 * (weight at or below m) >= total
int median_reference(const std::vector<int>& values, const std::vector<int>& weights) {
  long total = 0;
  for (int w : weights) total += w;
  if (total == 0) return 0;
  for (int m = -2048; m <= 2047; ++m) {
    long below = 0;
    for (size_t i = 0; i < values.size(); ++i)
      if (values[i] <= m) below += weights[i];
    if (2 * below >= total) return m;
  }
  return 2047;
}

std::vector<Pixel> blank_frame(const Config& cfg) {
  Pixel zero{0, 0, 0, 0, 0, 0};
  return std::vector<Pixel>(size_t(cfg.width) * cfg.height, zero);
}

Pixel& at(std::vector<Pixel>& frame, const Config& cfg, int x, int y) { return frame[size_t(y) * cfg.width + x]; }

Config random_config(std::mt19937& random, int width, int height) {
  Config cfg;
  cfg.width = width;
  cfg.height = height;
  cfg.reach = (random() & 1) ? 8 : 9;
  cfg.threshold = random() % 2000;
  for (auto& row : cfg.ws)
    for (auto& entry : row) entry = uint8_t(random());
  for (auto& entry : cfg.wr) entry = uint8_t(random());
  return cfg;
}

std::vector<Pixel> random_frame(std::mt19937& random, const Config& cfg, int amplitude) {
  std::vector<Pixel> frame(size_t(cfg.width) * cfg.height);
  auto flow = [&]() {
    if (random() % 20 == 0) return int16_t(sign_extend12(int(random())));
    return int16_t(int(random() % uint32_t(2 * amplitude + 1)) - amplitude);
  };
  for (Pixel& p : frame) {
    p.y = uint8_t(random());
    p.c = uint8_t(random());
    p.fu = flow();
    p.fv = flow();
    p.bu = flow();
    p.bv = flow();
  }
  return frame;
}

// refine_frame against the per-pixel functions, pixel by pixel
bool matches_naive(const Config& cfg, const std::vector<Pixel>& frame, const std::vector<uint32_t>& refined,
                   const std::vector<uint8_t>& occ) {
  for (int y = 0; y < cfg.height; ++y) {
    for (int x = 0; x < cfg.width; ++x) {
      const size_t k = size_t(y) * cfg.width + x;
      if (occ[k] != (occluded(cfg, frame.data(), x, y) ? 1 : 0)) return false;
      if (refined[k] != refine_pixel(cfg, frame.data(), occ.data(), x, y)) {
        std::printf("  mismatch at (%d, %d): %08x\n", x, y, refined[k]);
        return false;
      }
    }
  }
  return true;
}

// UNIT CHECKS

void check_crc() {
  const uint32_t text[2] = {0x34333231u, 0x38373635u};  // "12345678"
  check(crc32_words(text, 2) == 0x9AE0DAAFu, "crc of 12345678");
  check(crc32_words(text, 0) == 0, "crc of nothing");

  std::mt19937 random(11);
  bool same = true;
  for (int trial = 0; trial < 200; ++trial) {
    std::vector<uint32_t> words(random() % 40);
    std::vector<uint8_t> bytes;
    for (uint32_t& word : words) {
      word = random();
      for (int b = 0; b < 4; ++b) bytes.push_back(uint8_t(word >> (8 * b)));
    }
    same = same && crc32_words(words.data(), words.size()) == crc32_reference(bytes);
  }
  check(same, "crc against bitwise reference");
}

void check_pixel_format() {
  const Pixel p{0x12, 0x34, -1, 0x123, -2048, 2047};
  check(pack_pixel(p) == 0x7FF800123FFF3412ull, "pack_pixel field positions");
  const Pixel q = unpack_pixel(0x7FF800123FFF3412ull);
  check(q.y == 0x12 && q.c == 0x34 && q.fu == -1 && q.fv == 0x123 && q.bu == -2048 && q.bv == 2047,
        "unpack_pixel sign extension");

  std::mt19937_64 random(5);
  bool same = true;
  for (int trial = 0; trial < 1000; ++trial) {
    const uint64_t word = random();
    same = same && pack_pixel(unpack_pixel(word)) == word;
  }
  check(same, "pack of unpack is identity");
  check(output_word(-1, -2048, true, true) == 0x03800FFFu, "output word fields");
}

void check_defaults() {
  const Config cfg;
  check(cfg.wr[0] == 255 && cfg.wr[1] == 255 && cfg.wr[2] == 254 && cfg.wr[510] == 0 && cfg.wr[511] == 0,
        "default range weights");
  check(cfg.ws[0][0] == 255 && cfg.ws[6][6] == 255 && cfg.ws[3][3] == 255, "default position weights");
  check(cfg.threshold == 256 && cfg.reach == 9 && cfg.launch_lines == 14, "default registers");
  check(config_error(cfg) == nullptr, "default config accepted");
  Config odd = cfg;
  odd.width = 17;
  check(config_error(odd) != nullptr, "odd width refused");
}

void check_median() {
  check(weighted_median_lower(std::vector<int>{1, 2, 3}.data(), std::vector<int>{1, 1, 1}.data(), 3) == 2,
        "median of three");
  check(weighted_median_lower(std::vector<int>{2, 1}.data(), std::vector<int>{1, 1}.data(), 2) == 1,
        "lower median of two");
  check(weighted_median_lower(std::vector<int>{5, -3}.data(), std::vector<int>{0, 0}.data(), 2) == 0,
        "empty median is 0");
  check(weighted_median_lower(std::vector<int>{-2048, 2047}.data(), std::vector<int>{3, 2}.data(), 2) == -2048,
        "median at the range ends");

  std::mt19937 random(3);
  bool same = true;
  for (int trial = 0; trial < 300; ++trial) {
    const int n = 1 + int(random() % 49);
    std::vector<int> values(static_cast<size_t>(n)), weights(static_cast<size_t>(n));
    const int spread = (trial & 1) ? 4 : 2048;
    for (int i = 0; i < n; ++i) {
      values[size_t(i)] = sign_extend12(int(random() % uint32_t(2 * spread)) - spread);
      weights[size_t(i)] = (random() % 4 == 0) ? 0 : int(random() % 256);
    }
    same = same && weighted_median_lower(values.data(), weights.data(), n) == median_reference(values, weights);
  }
  check(same, "median against definition");
}

void check_round_trip() {
  Config cfg;
  cfg.width = 16;
  cfg.height = 16;
  auto frame = blank_frame(cfg);
  Pixel& p = at(frame, cfg, 5, 5);

  // threshold boundary, E = fu^2
  p.fu = 16;
  check(!occluded(cfg, frame.data(), 5, 5), "E = T is clear");
  p.fu = 17;
  check(occluded(cfg, frame.data(), 5, 5), "E = T + 1 is occluded");
  cfg.threshold = 289;
  check(!occluded(cfg, frame.data(), 5, 5), "threshold register");
  cfg.threshold = 256;

  // vertical reach 8
  cfg.reach = 8;
  p.fu = 0;
  p.fv = 64;
  at(frame, cfg, 5, 13).bv = -64;
  check(!occluded(cfg, frame.data(), 5, 5), "|fv| = 64 reaches");
  p.fv = -64;
  check(occluded(cfg, frame.data(), 5, 5), "|fv| = 64 upwards leaves the frame");
  p.fv = 65;
  at(frame, cfg, 5, 14).bv = -65;
  at(frame, cfg, 5, 13).bv = -65;
  check(occluded(cfg, frame.data(), 5, 5), "|fv| = 65 is out of reach 8");
  cfg.reach = 9;
  check(!occluded(cfg, frame.data(), 5, 5), "|fv| = 65 is within reach 9");
  at(frame, cfg, 5, 13).bv = 0;
  at(frame, cfg, 5, 14).bv = 0;

  // vertical reach 9
  p.fv = 72;
  at(frame, cfg, 5, 14).bv = -72;
  check(!occluded(cfg, frame.data(), 5, 5), "|fv| = 72 reaches row y + 9 alone");
  p.fv = 71;
  at(frame, cfg, 5, 13).bv = -71;
  at(frame, cfg, 5, 14).bv = -71;
  check(!occluded(cfg, frame.data(), 5, 5), "|fv| = 71 blends rows y + 8 and y + 9");
  p.fv = 73;
  at(frame, cfg, 5, 14).bv = -73;
  at(frame, cfg, 5, 15).bv = -73;
  check(occluded(cfg, frame.data(), 5, 5), "|fv| = 73 is out of reach 9");
  p.fv = -72;
  check(occluded(cfg, frame.data(), 5, 5), "|fv| = 72 upwards leaves the frame");
  for (int row = 13; row <= 15; ++row) at(frame, cfg, 5, row).bv = 0;

  // landings on the frame edges
  p.fv = 0;
  p.fu = -40;
  at(frame, cfg, 0, 5).bu = 40;
  check(!occluded(cfg, frame.data(), 5, 5), "landing on the left edge");
  p.fu = -41;
  check(occluded(cfg, frame.data(), 5, 5), "landing left of the frame");
  p.fu = 80;
  at(frame, cfg, 15, 5).bu = -80;
  check(!occluded(cfg, frame.data(), 5, 5), "landing on the right edge");
  p.fu = 81;
  check(occluded(cfg, frame.data(), 5, 5), "landing right of the frame");
  p.fu = 0;
  p.fv = -40;
  at(frame, cfg, 5, 0).bv = 40;
  check(!occluded(cfg, frame.data(), 5, 5), "landing on the top edge");
  p.fv = -41;
  check(occluded(cfg, frame.data(), 5, 5), "landing above the frame");

  // The buffer ends at the corner pixel, so a read past it is out of bounds under a sanitizer.
  Pixel& corner = at(frame, cfg, 15, 15);
  corner.bu = 0;
  check(!occluded(cfg, frame.data(), 15, 15), "corner landing reads no neighbour outside");

  // bilinear weights 15, 9, 25, 15 at ax = 3, ay = 5
  frame = blank_frame(cfg);
  Pixel& s = at(frame, cfg, 5, 5);
  s.fu = 3;
  s.fv = 5;
  const int bu[4] = {10, -7, 3, -1};
  for (int n = 0; n < 4; ++n) {
    at(frame, cfg, 5 + (n & 1), 5 + (n >> 1)).bu = int16_t(bu[n]);
    at(frame, cfg, 5 + (n & 1), 5 + (n >> 1)).bv = -5;
  }
  cfg.threshold = 25;  // bu_q = (147 + 32) >> 6 = 2, so E = 5^2
  check(!occluded(cfg, frame.data(), 5, 5), "bilinear sum rounds up");
  cfg.threshold = 24;
  check(occluded(cfg, frame.data(), 5, 5), "bilinear sum exact");
  for (int n = 0; n < 4; ++n) at(frame, cfg, 5 + (n & 1), 5 + (n >> 1)).bu = int16_t(-bu[n]);
  cfg.threshold = 1;  // (-147 + 32) >> 6 = -2 with a floor shift, so E = 1
  check(!occluded(cfg, frame.data(), 5, 5), "bilinear shift floors negative sums");
  cfg.threshold = 0;
  check(occluded(cfg, frame.data(), 5, 5), "bilinear negative sum exact");

  // halfway sums of +-32 round towards plus infinity
  frame = blank_frame(cfg);
  at(frame, cfg, 5, 5).fu = 4;
  at(frame, cfg, 5, 5).bu = 1;
  cfg.threshold = 24;  // (32 + 32) >> 6 = 1, so E = 5^2
  check(occluded(cfg, frame.data(), 5, 5), "bilinear halfway sum rounds up");
  cfg.threshold = 25;
  check(!occluded(cfg, frame.data(), 5, 5), "bilinear halfway sum exact");
  at(frame, cfg, 5, 5).bu = -1;
  cfg.threshold = 15;  // (-32 + 32) >> 6 = 0, so E = 4^2
  check(occluded(cfg, frame.data(), 5, 5), "bilinear negative halfway sum rounds up");
  cfg.threshold = 16;
  check(!occluded(cfg, frame.data(), 5, 5), "bilinear negative halfway sum exact");

  // neighbour with zero weight
  frame = blank_frame(cfg);
  cfg.threshold = 0;
  at(frame, cfg, 5, 5).fv = 5;
  at(frame, cfg, 6, 5).bu = 2047;
  at(frame, cfg, 6, 6).bv = -2048;
  at(frame, cfg, 5, 5).bv = -5;
  at(frame, cfg, 5, 6).bv = -5;
  check(!occluded(cfg, frame.data(), 5, 5), "zero-weight neighbours never count");
}

void check_weights() {
  Config cfg;
  cfg.width = 16;
  cfg.height = 16;
  auto frame = blank_frame(cfg);
  const int c[4] = {10, 200, 50, 90};
  for (int i = 0; i < 4; ++i) at(frame, cfg, 4 + i, 2).c = uint8_t(c[i]);
  at(frame, cfg, 5, 2).y = 100;
  at(frame, cfg, 6, 2).y = 30;
  check(colour_distance(frame.data(), 16, 5, 2, 6, 2) == 220, "colour distance uses 4:2:2 partners");
  at(frame, cfg, 5, 2).y = 255;
  at(frame, cfg, 4, 2).c = 255;
  at(frame, cfg, 5, 2).c = 255;
  at(frame, cfg, 7, 2).c = 0;
  at(frame, cfg, 6, 2).y = 0;
  at(frame, cfg, 6, 2).c = 0;
  check(colour_distance(frame.data(), 16, 5, 2, 6, 2) == 511, "colour distance saturates");

  std::vector<uint8_t> occ(256, 0);
  check(sample_weight(cfg, frame.data(), occ.data(), 8, 8, 8, 8, 3, 3) == 255, "centre weight");
  check(sample_weight(cfg, frame.data(), occ.data(), -1, 3, 2, 3, 3, 0) == 0, "weight outside the frame");
  occ[3 * 16 + 4] = 1;
  check(sample_weight(cfg, frame.data(), occ.data(), 4, 3, 5, 3, 3, 2) == 0, "weight of an occluded sample");
  cfg.ws[1][2] = 100;
  cfg.wr[220] = 77;
  check(sample_weight(cfg, frame.data() , occ.data(), 0, 0, 1, 2, 1, 2) == 1 + ((100 * cfg.wr[0]) >> 8),
        "position weight");
  at(frame, cfg, 6, 2).y = 30;
  at(frame, cfg, 4, 2).c = 10;
  at(frame, cfg, 5, 2).c = 200;
  at(frame, cfg, 6, 2).c = 50;
  at(frame, cfg, 7, 2).c = 90;
  at(frame, cfg, 5, 2).y = 100;
  check(sample_weight(cfg, frame.data(), occ.data(), 5, 2, 6, 3, 1, 2) ==
            1 + ((100 * cfg.wr[colour_distance(frame.data(), 16, 5, 2, 6, 3)]) >> 8),
        "range weight");
  check(sample_weight(cfg, frame.data(), occ.data(), 6, 2, 5, 2, 1, 2) == 1 + ((100 * 77) >> 8),
        "range weight at distance 220");
}

void check_frames() {
  std::mt19937 random(17);
  const int sizes[][2] = {{16, 16}, {18, 17}, {40, 20}, {16, 31}};
  bool same = true;
  for (const auto& size : sizes) {
    for (int trial = 0; trial < 3; ++trial) {
      const Config cfg = random_config(random, size[0], size[1]);
      const auto frame = random_frame(random, cfg, trial == 0 ? 8 : 40);
      std::vector<uint32_t> refined(frame.size());
      std::vector<uint8_t> occ(frame.size());
      refine_frame(cfg, frame.data(), refined.data(), occ.data());
      same = same && matches_naive(cfg, frame, refined, occ);
    }
  }
  check(same, "refine_frame against per-pixel functions");

  // every sample occluded
  Config cfg;
  cfg.width = 16;
  cfg.height = 16;
  auto frame = blank_frame(cfg);
  for (Pixel& p : frame) p.fv = 100;
  std::vector<uint32_t> refined(frame.size());
  refine_frame(cfg, frame.data(), refined.data());
  bool empty = true;
  for (uint32_t word : refined) empty = empty && word == (1u << 24);
  check(empty, "empty windows send occluded, invalid, zero flows");
}

void check_packets() {
  Config cfg;
  cfg.width = 16;
  cfg.height = 16;
  std::mt19937 random(23);
  const auto frame = random_frame(random, cfg, 2047);

  const auto rx = encode_rx_packet(cfg, 0x1234, 5, frame.data());
  check(rx.size() == 2 * 16 + 5 && rx[0] == 0x55555555u && rx[1] == 0xAAAAAAAAu, "rx sync and length");
  check(rx[2] == 0x00051234u && rx[3] == 16, "rx header");
  check(rx[4] == uint32_t(pack_pixel(frame[0])) && rx[5] == uint32_t(pack_pixel(frame[0]) >> 32), "rx pixel order");
  check(rx.back() == crc32_words(rx.data() + 2, rx.size() - 3), "rx crc");
  check(encode_rx_packet(cfg, 7, 0, frame.data())[2] == 0x08000007u, "rx frame start flag");

  PacketHeader header;
  std::vector<Pixel> pixels;
  check(decode_rx_packet(rx.data(), rx.size(), &header, &pixels) && header.frame == 0x1234 && header.row == 5 &&
            !header.frame_start && pixels.size() == 16 && pack_pixel(pixels[3]) == pack_pixel(frame[3]),
        "rx decode");
  auto bad = rx;
  bad[10] ^= 0x100;
  check(!decode_rx_packet(bad.data(), bad.size(), &header, &pixels), "rx decode refuses a bad crc");

  std::vector<uint32_t> row(16);
  for (uint32_t& word : row) word = random() & 0x03FFFFFFu;
  const auto tx = encode_tx_packet(cfg, 0xBEEF, 0, row.data());
  check(tx.size() == 16 + 4 && tx[0] == 0xAAAA5555u && tx[1] == 0x0800BEEFu && tx[2] == 16, "tx framing");
  check(tx.back() == crc32_words(tx.data() + 1, tx.size() - 2), "tx crc");
  std::vector<uint32_t> words;
  check(decode_tx_packet(tx.data(), tx.size(), &header, &words) && words == row && header.frame_start, "tx decode");
  bad = tx;
  bad[1] ^= 1;
  check(!decode_tx_packet(bad.data(), bad.size(), &header, &words), "tx decode refuses a bad crc");
}

void check_error_rule() {
  Config cfg;
  cfg.reach = 8;
  cfg.launch_lines = 13;
  std::vector<uint32_t> refined(size_t(cfg.width) * cfg.height);
  for (size_t k = 0; k < refined.size(); ++k) refined[k] = (k % 3 == 0) ? 0x01000000u : 0x02000123u;
  const uint32_t flagged = 307200;  // words with k % 3 == 0

  auto run = [&](const FrameErrors& errors, const Config& c, FrameStats* stats) {
    return output_rows(c, 9, refined.data(), errors, stats);
  };
  auto first_invalid = [](const std::vector<SentRow>& rows) {
    for (const SentRow& row : rows)
      if (row.words[1] == 0) return row.row;
    return -1;
  };

  FrameStats stats;
  FrameErrors errors;
  auto rows = run(errors, cfg, &stats);
  check(rows.size() == 720 && stats.rows_sent == 720 && stats.occluded == flagged &&
            stats.invalid == flagged && rows[5].frame == 9 && rows[5].row == 5,
        "no error sends every row");

  errors.first_error_slot = 0;
  rows = run(errors, cfg, &stats);
  check(first_invalid(rows) == 0 && stats.invalid == 720 * 1280 && stats.occluded == 0, "error in slot 0");

  errors.first_error_slot = 100;
  rows = run(errors, cfg, &stats);
  check(first_invalid(rows) == 88 && rows[87].words[1] == refined[87 * 1280 + 1] && stats.rows_sent == 720,
        "error in slot 100 invalidates rows from 88");
  const Config later;
  rows = run(errors, later, &stats);
  check(first_invalid(rows) == 87, "launch lines move the invalid rows");

  errors.first_error_slot = 745;
  rows = run(errors, cfg, &stats);
  check(first_invalid(rows) == -1, "error late in the blanking");
  errors.first_error_slot = 731;
  rows = run(errors, cfg, &stats);
  check(first_invalid(rows) == 719, "error in the last launch slot");
  errors.first_error_slot = 732;
  rows = run(errors, later, &stats);
  check(first_invalid(rows) == 719, "error in the last launch slot at reach 9");

  errors = FrameErrors();
  errors.first_error_slot = 300;
  errors.next_frame_slot = 400;
  rows = run(errors, cfg, &stats);
  check(stats.rows_sent == 387 && rows.back().row == 386 && first_invalid(rows) == 288,
        "good frame start cuts the owed rows");

  errors = FrameErrors();
  errors.truncated_by_reset = true;
  errors.reset_slot = 200;
  rows = run(errors, cfg, &stats);
  check(stats.rows_sent == 188 && rows.back().row == 187, "reset ends the frame");
}

// SCENE CASES

// One pixel of every reach case near the edges, one with a failing round trip and one mid-frame.
void check_reach_edge_counts() {
  Config cfg;
  cfg.width = 16;
  cfg.height = 32;
  auto frame = blank_frame(cfg);
  struct Directed {
    int x, y, fv, landing_rows;
  };
  const Directed pixels[] = {
      {2, 10, -72, 1},  {4, 0, 72, 1},   {6, 25, -72, 1}, {8, 21, 72, 1},  {10, 11, -71, 2}, {12, 1, 71, 2},
      {1, 30, -71, 2},  {14, 22, 71, 2}, {3, 5, -72, 0},  {5, 28, 72, 0},  {7, 2, 73, 0},    {9, 29, -73, 0},
      {11, 10, -72, 0}, {13, 15, 72, 1},
  };
  for (const Directed& d : pixels) {
    at(frame, cfg, d.x, d.y).fv = int16_t(d.fv);
    const int first = (8 * d.y + d.fv) >> 3;
    for (int row = first; row < first + d.landing_rows; ++row) at(frame, cfg, d.x, row).bv = int16_t(-d.fv);
  }

  std::vector<uint32_t> refined(frame.size());
  std::vector<uint8_t> occ(frame.size());
  refine_frame(cfg, frame.data(), refined.data(), occ.data());
  const auto counts = reach_edge_counts(cfg, frame.data(), occ.data());
  bool one_each = counts.size() == reach_edge_names().size();
  for (const std::string& name : reach_edge_names()) one_each = one_each && counts.count(name) && counts.at(name) == 1;
  check(one_each, "reach edge counts: " + format_counts(counts));
  check(reach_edge_counts(cfg, frame.data()) == counts, "reach edge counts run their own round-trip check");
}

bool check_scene(const std::string& path) {
  Scene scene;
  std::string error;
  if (!load_scene(path, &scene, &error)) {
    check(false, error);
    return false;
  }
  Config cfg;
  cfg.width = scene.width;
  cfg.height = scene.height;

  std::map<std::string, long> seen;
  bool same = true;
  for (int f = 0; f < scene.frames; ++f) {
    const auto frame = render_frame(scene, f);
    std::vector<uint32_t> refined(frame.size());
    std::vector<uint8_t> occ(frame.size());
    refine_frame(cfg, frame.data(), refined.data(), occ.data());
    same = same && matches_naive(cfg, frame, refined, occ);
    for (const auto& entry : coverage(cfg, frame.data(), refined.data(), occ.data())) seen[entry.first] += entry.second;
    FrameStats stats;
    output_rows(cfg, uint16_t(f), refined.data(), FrameErrors(), &stats);
    std::printf("%s frame %d: occluded %u invalid %u\n", path.c_str(), f, stats.occluded, stats.invalid);
    std::printf("  %s\n", format_counts(reach_edge_counts(cfg, frame.data(), occ.data())).c_str());
  }
  check(same, path + ": refine_frame against per-pixel functions");
  for (const std::string& name : scene.expect) check(seen[name] > 0, path + ": expect " + name);
  check(!scene.expect.empty(), path + ": states what it exercises");
  return true;
}

// TOOL FILES

bool parse_stats(const std::string& path, std::vector<FrameStats>* stats) {
  std::ifstream in(path);
  if (!in) return false;
  std::string line;
  int expected = 0;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string frame_word, occluded_word, invalid_word, rows_word;
    int frame = -1;
    FrameStats s;
    std::string rest;
    if (!(words >> frame_word >> frame >> occluded_word >> s.occluded >> invalid_word >> s.invalid >> rows_word >>
          s.rows_sent) ||
        (words >> rest) || frame_word != "frame" || occluded_word != "occluded" || invalid_word != "invalid" ||
        rows_word != "rows_sent" || frame != expected)
      return false;
    stats->push_back(s);
    ++expected;
  }
  return true;
}

void check_files(const std::string& input_path, const std::string& output_path, const std::string& stats_path) {
  InputFile in;
  OutputFile out;
  std::string error;
  std::vector<FrameStats> reported;
  if (!read_input_file(input_path, &in, &error) || !read_output_file(output_path, &out, &error)) {
    check(false, error);
    return;
  }
  if (!parse_stats(stats_path, &reported)) {
    check(false, stats_path + ": unreadable statistics line");
    return;
  }

  Config cfg;
  cfg.width = in.width;
  cfg.height = in.height;
  std::vector<SentRow> expected_rows;
  std::vector<FrameStats> expected_stats;
  std::vector<uint32_t> refined(size_t(cfg.width) * cfg.height);
  for (size_t f = 0; f < in.frames.size(); ++f) {
    refine_frame(cfg, in.frames[f].data(), refined.data());
    FrameStats stats;
    for (auto& row : output_rows(cfg, uint16_t(f), refined.data(), FrameErrors(), &stats))
      expected_rows.push_back(std::move(row));
    expected_stats.push_back(stats);
    std::printf("%s frame %zu: occluded %u invalid %u rows_sent %u\n", input_path.c_str(), f, stats.occluded,
                stats.invalid, stats.rows_sent);
  }

  bool same_rows = out.width == in.width && out.height == in.height && out.rows.size() == expected_rows.size();
  for (size_t i = 0; same_rows && i < out.rows.size(); ++i)
    same_rows = out.rows[i].frame == expected_rows[i].frame && out.rows[i].row == expected_rows[i].row &&
                out.rows[i].words == expected_rows[i].words;
  check(same_rows, output_path + ": rows as the model sends them");

  bool same_stats = reported.size() == expected_stats.size();
  for (size_t i = 0; same_stats && i < reported.size(); ++i)
    same_stats = reported[i].occluded == expected_stats[i].occluded &&
                 reported[i].invalid == expected_stats[i].invalid && reported[i].rows_sent == expected_stats[i].rows_sent;
  check(same_stats, stats_path + ": statistics as the model counts them");
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> scenes;
  std::vector<std::vector<std::string>> files;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "--scene" && i + 1 < argc) {
      scenes.push_back(argv[++i]);
    } else if (option == "--files" && i + 3 < argc) {
      files.push_back({argv[i + 1], argv[i + 2], argv[i + 3]});
      i += 3;
    } else {
      std::fprintf(stderr, "usage: mansard_selftest [--scene FILE]... [--files INPUT OUTPUT STATS]...\n");
      return 2;
    }
  }

  if (scenes.empty() && files.empty()) {
    check_crc();
    check_pixel_format();
    check_defaults();
    check_median();
    check_round_trip();
    check_weights();
    check_frames();
    check_packets();
    check_error_rule();
    check_reach_edge_counts();
  }
  for (const auto& path : scenes) check_scene(path);
  for (const auto& set : files) check_files(set[0], set[1], set[2]);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
