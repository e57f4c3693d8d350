// Refines the frames of an input file and writes the rows that are sent.
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>

#include "frame_io.h"
#include "mansard_model.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: mansard_refine [-t THRESHOLD] [-r REACH] [-d LAUNCH_LINES] [-e FRAME:SLOT] [-s FRAME:SLOT]\n"
               "                      [-x FRAME:SLOT] [-v] INPUT OUTPUT\n");
}

bool parse_number(const char* text, long low, long high, long* value) {
  char* end = nullptr;
  const long parsed = std::strtol(text, &end, 10);
  if (end == text || *end != '\0' || parsed < low || parsed > high) return false;
  *value = parsed;
  return true;
}

bool parse_pair(const std::string& text, std::map<int, int>* table) {
  const size_t colon = text.find(':');
  long frame = 0, slot = 0;
  if (colon == std::string::npos || !parse_number(text.substr(0, colon).c_str(), 0, 65535, &frame) ||
      !parse_number(text.substr(colon + 1).c_str(), -1, 100000, &slot))
    return false;
  (*table)[int(frame)] = int(slot);
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  mansard::Config cfg;
  std::map<int, int> error_slot, next_frame_slot, reset_slot;
  bool verbose = false, launch_given = false;
  std::string input, output;

  // options
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    const bool has_value = i + 1 < argc;
    long value = 0;
    if (option == "-v") {
      verbose = true;
    } else if (option == "-t" && has_value && parse_number(argv[i + 1], 0, (1L << 26) - 1, &value)) {
      cfg.threshold = uint32_t(value);
      ++i;
    } else if (option == "-r" && has_value && parse_number(argv[i + 1], 8, 9, &value)) {
      cfg.reach = int(value);
      ++i;
    } else if (option == "-d" && has_value && parse_number(argv[i + 1], 1, 63, &value)) {
      cfg.launch_lines = int(value);
      launch_given = true;
      ++i;
    } else if (option == "-e" && has_value && parse_pair(argv[i + 1], &error_slot)) {
      ++i;
    } else if (option == "-s" && has_value && parse_pair(argv[i + 1], &next_frame_slot)) {
      ++i;
    } else if (option == "-x" && has_value && parse_pair(argv[i + 1], &reset_slot)) {
      ++i;
    } else if (option[0] != '-' && input.empty()) {
      input = option;
    } else if (option[0] != '-' && output.empty()) {
      output = option;
    } else {
      usage();
      return 2;
    }
  }
  if (output.empty()) {
    usage();
    return 2;
  }
  if (!launch_given) cfg.launch_lines = cfg.reach + 5;

  mansard::InputFile in;
  std::string error;
  if (!mansard::read_input_file(input, &in, &error)) {
    std::fprintf(stderr, "mansard_refine: %s\n", error.c_str());
    return 1;
  }
  cfg.width = in.width;
  cfg.height = in.height;
  if (const char* why = mansard::config_error(cfg)) {
    std::fprintf(stderr, "mansard_refine: %s\n", why);
    return 1;
  }

  // frames
  mansard::OutputFile out;
  out.width = in.width;
  out.height = in.height;
  std::vector<uint32_t> refined(size_t(in.width) * in.height);
  for (size_t index = 0; index < in.frames.size(); ++index) {
    const int frame = int(index & 0xffff);
    const auto start = std::chrono::steady_clock::now();
    mansard::refine_frame(cfg, in.frames[index].data(), refined.data());
    const auto stop = std::chrono::steady_clock::now();
    if (verbose)
      std::fprintf(stderr, "frame %d refined in %.3f s\n", frame, std::chrono::duration<double>(stop - start).count());

    mansard::FrameErrors errors;
    if (error_slot.count(frame)) errors.first_error_slot = error_slot[frame];
    if (next_frame_slot.count(frame)) errors.next_frame_slot = next_frame_slot[frame];
    if (reset_slot.count(frame)) {
      errors.truncated_by_reset = true;
      errors.reset_slot = reset_slot[frame];
    }
    mansard::FrameStats stats;
    for (auto& row : mansard::output_rows(cfg, uint16_t(frame), refined.data(), errors, &stats))
      out.rows.push_back(std::move(row));
    std::printf("frame %d occluded %u invalid %u rows_sent %u\n", frame, stats.occluded, stats.invalid,
                stats.rows_sent);
  }

  if (!mansard::write_output_file(output, out, &error)) {
    std::fprintf(stderr, "mansard_refine: %s\n", error.c_str());
    return 1;
  }
  return 0;
}
