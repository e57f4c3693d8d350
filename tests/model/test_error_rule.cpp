#include <algorithm>
#include <string>
#include <vector>

#include "frames.h"

using namespace modeltest;
using mansard::FrameErrors;
using mansard::FrameStats;

namespace {

// Words of a refined frame, with empty windows and occluded centres mixed in.
std::vector<uint32_t> refined_words(const Config& config, Random& random) {
  std::vector<uint32_t> words(size_t(config.width) * config.height);
  for (uint32_t& word : words) {
    if (random.chance(10)) {
      word = 0x01000000u;
    } else {
      word = (uint32_t(random.next()) & 0x00FFFFFFu) | (1u << 25);
      if (random.chance(20)) word |= 1u << 24;
    }
  }
  return words;
}

FrameErrors error_in(int slot) {
  FrameErrors errors;
  errors.first_error_slot = slot;
  return errors;
}

FrameErrors frame_start_cut(int s) {
  FrameErrors errors;
  errors.next_frame_slot = s;
  return errors;
}

FrameErrors reset_in(int slot) {
  FrameErrors errors;
  errors.truncated_by_reset = true;
  errors.reset_slot = slot;
  return errors;
}

// Rows 0 to first_unsent-1 must be sent, those from first_invalid on as
// all-zero words. Statistics are not published for a frame cut by a reset.
void check_rows(const std::string& label, const Config& config, uint16_t frame, const std::vector<uint32_t>& refined,
                const FrameErrors& errors, int first_unsent, int first_invalid) {
  const int width = config.width;
  FrameStats stats;
  stats.occluded = stats.invalid = stats.rows_sent = 0xFFFFFFFFu;
  const std::vector<mansard::SentRow> rows = mansard::output_rows(config, frame, refined.data(), errors, &stats);

  CHECK_EQ_AT(rows.size(), size_t(first_unsent), label + ", rows sent");
  FrameStats expected;
  for (size_t i = 0; i < rows.size(); ++i) {
    const mansard::SentRow& row = rows[i];
    const std::string where = label + ", row " + std::to_string(i);
    CHECK_EQ_AT(row.row, int(i), where);
    CHECK_EQ_AT(row.frame, frame, where);
    CHECK_EQ_AT(row.words.size(), size_t(width), where);
    if (row.words.size() != size_t(width) || int(i) >= config.height) continue;

    const bool invalid_row = int(i) >= first_invalid;
    int wrong = 0;
    for (int x = 0; x < width; ++x) {
      const uint32_t word = invalid_row ? 0u : refined[i * width + x];
      wrong += row.words[x] != word;
      expected.occluded += (word >> 24) & 1;
      expected.invalid += !((word >> 25) & 1);
    }
    CHECK_EQ_AT(wrong, 0, where + (invalid_row ? ", words of an invalid row" : ", words of a valid row"));
    ++expected.rows_sent;
  }

  if (!errors.truncated_by_reset) {
    CHECK_EQ_AT(stats.occluded, expected.occluded, label + ", occluded words");
    CHECK_EQ_AT(stats.invalid, expected.invalid, label + ", invalid words");
    CHECK_EQ_AT(stats.rows_sent, expected.rows_sent, label + ", rows sent counter");
  }

  const std::vector<mansard::SentRow> without_stats =
      mansard::output_rows(config, frame, refined.data(), errors, nullptr);
  CHECK_EQ_AT(without_stats.size(), rows.size(), label + ", without statistics");
}

Config error_config(int width, int height, int launch_lines) {
  Config config = small_config(width, height);
  config.launch_lines = launch_lines;
  return config;
}

}  // namespace

MODEL_TEST(rows_no_error) {
  Random random(61);
  const Config config = error_config(16, 720, 13);
  const std::vector<uint32_t> refined = refined_words(config, random);
  check_rows("no error", config, 0x0123, refined, FrameErrors(), 720, 720);
  check_rows("no error, frame 0xffff", config, 0xFFFF, refined, FrameErrors(), 720, 720);
  check_rows("no next frame", config, 0, refined, frame_start_cut(-1), 720, 720);
  check_rows("frame start at s = H + DL", config, 0, refined, frame_start_cut(733), 720, 720);
  FrameErrors errors;
  errors.reset_slot = 5;
  check_rows("reset slot without reset", config, 0, refined, errors, 720, 720);
}

MODEL_TEST(rows_error_slot_zero) {
  Random random(62);
  const Config config = error_config(16, 720, 13);
  const std::vector<uint32_t> refined = refined_words(config, random);
  check_rows("error in slot 0", config, 9, refined, error_in(0), 720, 0);
  check_rows("error in slot 1", config, 9, refined, error_in(1), 720, 0);
  check_rows("error in slot 12", config, 9, refined, error_in(12), 720, 0);
  check_rows("error in slot 13", config, 9, refined, error_in(13), 720, 1);
}

MODEL_TEST(rows_error_mid_frame) {
  Random random(63);
  Config config = error_config(16, 720, 13);
  std::vector<uint32_t> refined = refined_words(config, random);
  check_rows("error in slot 100", config, 3, refined, error_in(100), 720, 88);
  check_rows("error in slot 400", config, 3, refined, error_in(400), 720, 388);
  check_rows("error in slot 719", config, 3, refined, error_in(719), 720, 707);

  config = error_config(16, 720, 14);
  check_rows("DL 14, error in slot 500", config, 3, refined, error_in(500), 720, 487);
  config = error_config(16, 720, 15);
  check_rows("DL 15, error in slot 360", config, 3, refined, error_in(360), 720, 346);

  config = error_config(20, 32, 13);
  refined = refined_words(config, random);
  check_rows("32 rows, error in slot 20", config, 3, refined, error_in(20), 32, 8);
}

MODEL_TEST(rows_error_in_blanking) {
  Random random(64);
  Config config = error_config(16, 720, 13);
  std::vector<uint32_t> refined = refined_words(config, random);

  // clock loss in slot 725 of a 720-row frame: rows 713 to 719
  check_rows("error in slot 725", config, 1, refined, error_in(725), 720, 713);

  // first slot after the last row: the last DL-1 rows
  check_rows("error in slot H", config, 1, refined, error_in(720), 720, 708);
  check_rows("error in slot H+DL-2", config, 1, refined, error_in(731), 720, 719);
  check_rows("error in slot H+DL-1", config, 1, refined, error_in(732), 720, 720);
  check_rows("error in slot 749", config, 1, refined, error_in(749), 720, 720);

  config = error_config(16, 720, 14);
  check_rows("DL 14, error in slot H", config, 1, refined, error_in(720), 720, 707);
  config = error_config(16, 32, 15);
  refined = refined_words(config, random);
  check_rows("32 rows, DL 15, error in slot H", config, 1, refined, error_in(32), 32, 18);
  check_rows("32 rows, DL 15, error in slot H+DL-1", config, 1, refined, error_in(46), 32, 32);
}

MODEL_TEST(rows_frame_start_cut) {
  // next_frame_slot carries s, one more than the slot that holds the frame
  // start (plus its guard), so the row launched at the start of that slot is
  // still sent.
  Random random(65);
  Config config = error_config(16, 720, 13);
  const std::vector<uint32_t> refined = refined_words(config, random);
  check_rows("frame start in slot 725", config, 2, refined, frame_start_cut(726), 713, 720);
  check_rows("frame start in slot 731", config, 2, refined, frame_start_cut(732), 719, 720);
  check_rows("frame start in slot 13", config, 2, refined, frame_start_cut(14), 1, 720);
  check_rows("frame start in slot 0", config, 2, refined, frame_start_cut(1), 0, 720);

  FrameErrors errors = error_in(700);
  errors.next_frame_slot = 726;
  check_rows("error in slot 700, frame start in slot 725", config, 2, refined, errors, 713, 688);

  // a frame start in the middle of the frame is also a header error there
  errors = error_in(300);
  errors.next_frame_slot = 301;
  check_rows("frame start in slot 300", config, 2, refined, errors, 288, 288);

  config = error_config(16, 720, 15);
  check_rows("DL 15, frame start in slot 725", config, 2, refined, frame_start_cut(726), 711, 720);
}

MODEL_TEST(rows_reset_truncation) {
  Random random(66);
  const Config config = error_config(16, 720, 13);
  const std::vector<uint32_t> refined = refined_words(config, random);
  check_rows("reset in slot 200", config, 4, refined, reset_in(200), 188, 720);
  check_rows("reset in slot 0", config, 4, refined, reset_in(0), 0, 720);
  check_rows("reset in slot 12", config, 4, refined, reset_in(12), 0, 720);
  check_rows("reset in slot 13", config, 4, refined, reset_in(13), 1, 720);
  check_rows("reset in slot 725", config, 4, refined, reset_in(725), 713, 720);
  check_rows("reset in slot 732", config, 4, refined, reset_in(732), 720, 720);

  FrameErrors errors = reset_in(200);
  errors.first_error_slot = 100;
  check_rows("error in slot 100, reset in slot 200", config, 4, refined, errors, 188, 88);
  errors = reset_in(400);
  errors.next_frame_slot = 301;
  check_rows("frame start in slot 300, reset in slot 400", config, 4, refined, errors, 288, 720);
}

MODEL_TEST(frame_statistics) {
  Config config = error_config(16, 16, 13);
  std::vector<uint32_t> refined(16 * 16, (1u << 25) | 0x00123456u);
  for (int x = 0; x < 3; ++x) refined[2 * 16 + x] |= 1u << 24;
  for (int x = 10; x < 14; ++x) refined[5 * 16 + x] = 0x01000000u;

  struct Case {
    const char* label;
    FrameErrors errors;
    uint32_t occluded, invalid, rows;
  };
  const Case cases[] = {
      {"no error", FrameErrors(), 7, 4, 16},
      {"error in slot 15", error_in(15), 3, 13 * 16, 16},
      {"error in slot 0", error_in(0), 0, 16 * 16, 16},
      {"frame start in slot 17", frame_start_cut(18), 3, 0, 5},
      {"frame start in slot 18", frame_start_cut(19), 7, 4, 6},
  };
  for (const Case& item : cases) {
    FrameStats stats;
    const std::vector<mansard::SentRow> rows = mansard::output_rows(config, 5, refined.data(), item.errors, &stats);
    CHECK_EQ_AT(stats.occluded, item.occluded, item.label);
    CHECK_EQ_AT(stats.invalid, item.invalid, item.label);
    CHECK_EQ_AT(stats.rows_sent, item.rows, item.label);
    CHECK_EQ_AT(rows.size(), size_t(item.rows), item.label);
  }
}

MODEL_TEST(rows_rule_sweep) {
  Random random(67);
  for (int launch_lines = 13; launch_lines <= 15; ++launch_lines) {
    for (int height : {16, 22}) {
      const Config config = error_config(16, height, launch_lines);
      const std::vector<uint32_t> refined = refined_words(config, random);
      const int last = height + launch_lines + 2;
      auto clamp_row = [&](int row) { return std::min(std::max(row, 0), height); };

      for (int k = -1; k <= last; ++k) {
        for (int s = -1; s <= last; s += 3) {
          FrameErrors errors;
          errors.first_error_slot = k;
          errors.next_frame_slot = s;
          const int first_invalid = k < 0 ? height : clamp_row(k + 1 - launch_lines);
          const int first_unsent = s < 0 ? height : clamp_row(s - launch_lines);
          const std::string label = "H " + std::to_string(height) + " DL " + std::to_string(launch_lines) +
                                    " k " + std::to_string(k) + " s " + std::to_string(s);
          check_rows(label, config, uint16_t(k), refined, errors, first_unsent, first_invalid);
        }
        for (int r = 0; r <= last; r += 2) {
          FrameErrors errors = reset_in(r);
          errors.first_error_slot = k;
          const int first_invalid = k < 0 ? height : clamp_row(k + 1 - launch_lines);
          const int first_unsent = clamp_row(r + 1 - launch_lines);
          const std::string label = "H " + std::to_string(height) + " DL " + std::to_string(launch_lines) +
                                    " k " + std::to_string(k) + " reset " + std::to_string(r);
          check_rows(label, config, uint16_t(k), refined, errors, first_unsent, first_invalid);
        }
      }
    }
  }
}
