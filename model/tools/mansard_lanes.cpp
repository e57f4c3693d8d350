// Writes the receive link word stream of one frame of a scene, and the transmit packets the
// model expects for it, as a hex file for a Verilog testbench ($readmemh).
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "mansard_model.h"
#include "scene.h"

namespace {

constexpr uint32_t kMagic = 0x4D4C4E31u;          // "MLN1"
constexpr uint32_t kTrainingWord = 0xCCCCCCCCu;   // the nibble 1100 on every lane
constexpr int kHeaderWords = 16;

void usage() {
  std::fprintf(stderr,
               "usage: mansard_lanes [-f FRAME] [-r ROWS] [-p LINE_PERIOD] [-b BLANK_LINES] [-n NUMBER]"
               " SCENE OUTPUT\n"
               "  -f FRAME        frame of the scene, from 0 (default 0)\n"
               "  -r ROWS         keep the first ROWS rows of the frame (default all)\n"
               "  -p LINE_PERIOD  line period in core_clk cycles (default 400)\n"
               "  -b BLANK_LINES  vertical blanking after the last row, in lines (default 12)\n"
               "  -n NUMBER       frame number in the headers (default 1)\n");
}

bool parse_int(const char* text, long low, long high, long* value) {
  char* end = nullptr;
  const long parsed = std::strtol(text, &end, 0);
  if (end == text || *end != '\0' || parsed < low || parsed > high) return false;
  *value = parsed;
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  long frame_index = 0, rows = 0, line_period = 400, blank_lines = 12, number = 1;
  int arg = 1;
  for (; arg + 1 < argc && argv[arg][0] == '-' && argv[arg][1] != '\0' && argv[arg][2] == '\0'; arg += 2) {
    bool ok = false;
    switch (argv[arg][1]) {
      case 'f': ok = parse_int(argv[arg + 1], 0, 1000, &frame_index); break;
      case 'r': ok = parse_int(argv[arg + 1], 16, 720, &rows); break;
      case 'p': ok = parse_int(argv[arg + 1], 1, 65535, &line_period); break;
      case 'b': ok = parse_int(argv[arg + 1], 0, 1000, &blank_lines); break;
      case 'n': ok = parse_int(argv[arg + 1], 0, 0xFFFF, &number); break;
      default: break;
    }
    if (!ok) {
      usage();
      return 2;
    }
  }
  if (argc - arg != 2) {
    usage();
    return 2;
  }
  const std::string scene_path = argv[arg], output_path = argv[arg + 1];

  mansard::Scene scene;
  std::string error;
  if (!mansard::load_scene(scene_path, &scene, &error)) {
    std::fprintf(stderr, "mansard_lanes: %s\n", error.c_str());
    return 1;
  }
  if (frame_index >= scene.frames) {
    std::fprintf(stderr, "mansard_lanes: the scene has %d frames\n", scene.frames);
    return 1;
  }
  if (rows > scene.height) {
    std::fprintf(stderr, "mansard_lanes: the scene has %d rows\n", scene.height);
    return 1;
  }

  // The configuration the testbench commits: registers at their defaults but the frame size.
  mansard::Config config;
  config.width = scene.width;
  config.height = rows > 0 ? int(rows) : scene.height;
  if (const char* reason = mansard::config_error(config)) {
    std::fprintf(stderr, "mansard_lanes: %s\n", reason);
    return 1;
  }
  std::vector<mansard::Pixel> pixels = mansard::render_frame(scene, int(frame_index));
  pixels.resize(size_t(config.width) * config.height);

  // The short-frame conditions of doc/specification.rst (Line period for short frames).
  const double step_length = config.width + 84.0, row_end = 1.2 * config.width + 4.0;
  if (line_period < 1.2 * (config.width + 4) + 64 || line_period <= step_length ||
      2.0 * line_period < row_end + step_length)
    std::fprintf(stderr, "mansard_lanes: warning: line period %ld is below the short-frame conditions of width %d\n",
                 line_period, config.width);

  // RECEIVE STREAM
  // As the SoC of tests/top/bench.cpp: line l starts at word round(l * words per line) of the
  // stream, a row's packet starts its line, and training fills the rest.
  const double words_per_line = double(line_period) * 150.0 / 90.0;
  const uint16_t frame_number = uint16_t(number);
  const long lines = config.height + blank_lines;
  std::vector<uint32_t> stream;
  for (long line = 0; line < lines; ++line) {
    const size_t end = size_t(std::llround(double(line + 1) * words_per_line));
    if (line < config.height) {
      const std::vector<uint32_t> packet = mansard::encode_rx_packet(
          config, frame_number, int(line), &pixels[size_t(line) * config.width]);
      if (double(packet.size()) + 16 > words_per_line) {
        std::fprintf(stderr, "mansard_lanes: a packet of %zu words does not fit in the line period\n",
                     packet.size());
        return 1;
      }
      stream.insert(stream.end(), packet.begin(), packet.end());
    }
    stream.resize(end, kTrainingWord);
  }

  // EXPECTED TRANSMIT PACKETS
  std::vector<uint32_t> refined(pixels.size());
  mansard::refine_frame(config, pixels.data(), refined.data());
  mansard::FrameErrors errors;
  errors.next_frame_slot = -1;
  mansard::FrameStats stats;
  const std::vector<mansard::SentRow> sent =
      mansard::output_rows(config, frame_number, refined.data(), errors, &stats);
  std::vector<uint32_t> expected;
  for (const mansard::SentRow& row : sent) {
    const std::vector<uint32_t> packet = mansard::encode_tx_packet(config, row.frame, row.row, row.words.data());
    expected.insert(expected.end(), packet.begin(), packet.end());
  }

  // FILE
  std::vector<uint32_t> header(kHeaderWords, 0);
  header[0] = kMagic;
  header[1] = uint32_t(config.width);
  header[2] = uint32_t(config.height);
  header[3] = uint32_t(line_period);
  header[4] = uint32_t(blank_lines);
  header[5] = frame_number;
  header[6] = uint32_t(stream.size());
  header[7] = uint32_t(sent.size());
  header[8] = stats.occluded;
  header[9] = stats.invalid;
  header[10] = stats.rows_sent;

  FILE* out = std::fopen(output_path.c_str(), "w");
  if (!out) {
    std::fprintf(stderr, "mansard_lanes: cannot write %s\n", output_path.c_str());
    return 1;
  }
  std::fprintf(out,
               "// mansard_lanes %s frame %ld: %d x %d, line period %ld, %ld blank lines, frame number %u\n"
               "// header: magic width height period blank number stream_words rows occluded invalid rows_sent\n",
               scene_path.c_str(), frame_index, config.width, config.height, line_period, blank_lines,
               unsigned(frame_number));
  for (uint32_t word : header) std::fprintf(out, "%08x\n", word);
  std::fprintf(out, "// receive stream, one link word per rx_sclk cycle, line 0 first\n");
  for (uint32_t word : stream) std::fprintf(out, "%08x\n", word);
  std::fprintf(out, "// expected transmit packets, %zu rows of %d words from the sync word\n", sent.size(),
               config.width + 4);
  for (uint32_t word : expected) std::fprintf(out, "%08x\n", word);
  if (std::fclose(out) != 0) {
    std::fprintf(stderr, "mansard_lanes: cannot write %s\n", output_path.c_str());
    return 1;
  }
  return 0;
}
