// Binary files of input frames and sent output rows.
#include "frame_io.h"

#include <fstream>
#include <iterator>

namespace mansard {

namespace {

const char input_magic[4] = {'M', 'S', 'I', '1'};
const char output_magic[4] = {'M', 'S', 'O', '1'};

void put(std::vector<unsigned char>& bytes, uint64_t value, int size) {
  for (int i = 0; i < size; ++i) bytes.push_back(uint8_t(value >> (8 * i)));
}

class Reader {
 public:
  explicit Reader(const std::vector<unsigned char>& bytes) : bytes_(bytes) {}
  bool get(int size, uint64_t* value) {
    if (position_ + size_t(size) > bytes_.size()) return false;
    *value = 0;
    for (int i = 0; i < size; ++i) *value |= uint64_t(bytes_[position_++]) << (8 * i);
    return true;
  }
  bool done() const { return position_ == bytes_.size(); }
  size_t left() const { return bytes_.size() - position_; }

 private:
  const std::vector<unsigned char>& bytes_;
  size_t position_ = 0;
};

bool save(const std::string& path, const std::vector<unsigned char>& bytes, std::string* error) {
  std::ofstream out(path, std::ios::binary);
  out.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
  out.close();
  if (!out) {
    *error = "cannot write " + path;
    return false;
  }
  return true;
}

bool load(const std::string& path, const char* magic, std::vector<unsigned char>* bytes, std::string* error) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    *error = "cannot open " + path;
    return false;
  }
  bytes->assign(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
  if (bytes->size() < 4 || !std::equal(magic, magic + 4, bytes->begin())) {
    *error = path + ": wrong file type";
    return false;
  }
  return true;
}

bool size_ok(uint64_t width, uint64_t height) {
  return width >= 16 && width <= 1280 && (width & 1) == 0 && height >= 16 && height <= 720;
}

}  // namespace

bool write_input_file(const std::string& path, const InputFile& file, std::string* error) {
  std::vector<unsigned char> bytes(input_magic, input_magic + 4);
  put(bytes, uint64_t(file.width), 4);
  put(bytes, uint64_t(file.height), 4);
  put(bytes, file.frames.size(), 4);
  for (const auto& frame : file.frames)
    for (const Pixel& p : frame) put(bytes, pack_pixel(p), 8);
  return save(path, bytes, error);
}

bool read_input_file(const std::string& path, InputFile* file, std::string* error) {
  std::vector<unsigned char> bytes;
  if (!load(path, input_magic, &bytes, error)) return false;
  Reader reader(bytes);
  uint64_t magic = 0, width = 0, height = 0, frames = 0;
  reader.get(4, &magic);
  if (!reader.get(4, &width) || !reader.get(4, &height) || !reader.get(4, &frames) || !size_ok(width, height)) {
    *error = path + ": bad header";
    return false;
  }
  const size_t pixels = size_t(width * height);
  if (reader.left() != frames * pixels * 8) {
    *error = path + ": length does not match " + std::to_string(frames) + " frames";
    return false;
  }
  file->width = int(width);
  file->height = int(height);
  file->frames.assign(size_t(frames), std::vector<Pixel>(pixels));
  for (auto& frame : file->frames) {
    for (Pixel& p : frame) {
      uint64_t word = 0;
      reader.get(8, &word);
      p = unpack_pixel(word);
    }
  }
  return true;
}

bool write_output_file(const std::string& path, const OutputFile& file, std::string* error) {
  std::vector<unsigned char> bytes(output_magic, output_magic + 4);
  put(bytes, uint64_t(file.width), 4);
  put(bytes, uint64_t(file.height), 4);
  for (const SentRow& row : file.rows) {
    put(bytes, row.frame, 4);
    put(bytes, uint64_t(row.row), 4);
    for (uint32_t word : row.words) put(bytes, word, 4);
  }
  return save(path, bytes, error);
}

bool read_output_file(const std::string& path, OutputFile* file, std::string* error) {
  std::vector<unsigned char> bytes;
  if (!load(path, output_magic, &bytes, error)) return false;
  Reader reader(bytes);
  uint64_t magic = 0, width = 0, height = 0;
  reader.get(4, &magic);
  if (!reader.get(4, &width) || !reader.get(4, &height) || !size_ok(width, height)) {
    *error = path + ": bad header";
    return false;
  }
  file->width = int(width);
  file->height = int(height);
  file->rows.clear();
  while (!reader.done()) {
    uint64_t frame = 0, row = 0;
    if (reader.left() < 8 + 4 * width || !reader.get(4, &frame) || !reader.get(4, &row) || frame > 0xffff ||
        row >= height) {
      *error = path + ": bad row record";
      return false;
    }
    SentRow sent{uint16_t(frame), int(row), std::vector<uint32_t>(size_t(width))};
    for (uint32_t& word : sent.words) {
      uint64_t value = 0;
      reader.get(4, &value);
      word = uint32_t(value);
    }
    file->rows.push_back(std::move(sent));
  }
  return true;
}

}  // namespace mansard
