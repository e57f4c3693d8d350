// Binary files of input frames and sent output rows.
#ifndef MANSARD_FRAME_IO_H
#define MANSARD_FRAME_IO_H

#include <string>
#include <vector>

#include "mansard_model.h"

namespace mansard {

struct InputFile {
  int width = 0, height = 0;
  std::vector<std::vector<Pixel>> frames;
};

struct OutputFile {
  int width = 0, height = 0;
  std::vector<SentRow> rows;
};

bool write_input_file(const std::string& path, const InputFile& file, std::string* error);
bool read_input_file(const std::string& path, InputFile* file, std::string* error);
bool write_output_file(const std::string& path, const OutputFile& file, std::string* error);
bool read_output_file(const std::string& path, OutputFile* file, std::string* error);

}  // namespace mansard

#endif
