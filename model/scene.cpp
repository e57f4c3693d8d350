// Synthetic input frames from a short scene description.
#include "scene.h"

#include <algorithm>
#include <climits>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

namespace mansard {

namespace {

// RANDOM NUMBERS AND TEXTURE

uint64_t mix(uint64_t z) {
  z += 0x9E3779B97F4A7C15ull;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

class Random {
 public:
  explicit Random(uint64_t seed) : state_(mix(seed)) {}
  uint64_t next() { return mix(state_++); }
  int range(int low, int high) { return low + int(next() % uint64_t(high - low + 1)); }

 private:
  uint64_t state_;
};

uint64_t stream_seed(uint64_t seed, int frame, int stream) {
  return mix(seed ^ mix(uint64_t(frame) * 1000003u + uint64_t(stream)));
}

int64_t floor_div(int64_t a, int64_t b) {
  const int64_t q = a / b;
  return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

int clamp(int value, int low, int high) { return std::min(high, std::max(low, value)); }
int clamp12(int value) { return clamp(value, -2048, 2047); }
int clamp8(int value) { return clamp(value, 0, 255); }

int lattice(uint64_t seed, int64_t ix, int64_t iy, int salt) {
  return int(mix(seed ^ mix(uint64_t(ix) * 0x1F1F1F1Full ^ mix(uint64_t(iy) + uint64_t(salt) * 0x51ED27ull))) & 0xff);
}

// Value noise at a point given in 1/256 pixel, cell size 2^shift of those units.
int value_noise(uint64_t seed, int64_t px, int64_t py, int shift, int salt) {
  const int64_t cell = int64_t(1) << shift;
  const int64_t ix = floor_div(px, cell), iy = floor_div(py, cell);
  const int64_t fx = px - ix * cell, fy = py - iy * cell;
  const int64_t sum = lattice(seed, ix, iy, salt) * (cell - fx) * (cell - fy) +
                      lattice(seed, ix + 1, iy, salt) * fx * (cell - fy) +
                      lattice(seed, ix, iy + 1, salt) * (cell - fx) * fy +
                      lattice(seed, ix + 1, iy + 1, salt) * fx * fy;
  return int(sum >> (2 * shift));
}

// 8-pixel and 2-pixel octaves, 0..255
int texture(uint64_t seed, int64_t px, int64_t py, int salt) {
  return (3 * value_noise(seed, px, py, 11, salt) + value_noise(seed, px, py, 9, salt + 1)) / 4;
}

// PARSER

bool parse_int(const std::string& text, long long low, long long high, long long* value) {
  if (text.empty()) return false;
  char* end = nullptr;
  const long long parsed = std::strtoll(text.c_str(), &end, 10);
  if (*end != '\0' || parsed < low || parsed > high) return false;
  *value = parsed;
  return true;
}

struct Directive {
  const char* name;
  int count;  // number of arguments, -1 for one or more
};

const Directive directives[] = {
    {"size", 2},      {"frames", 1}, {"seed", 1},  {"background", 4}, {"translate", 2},
    {"zoom", 1},      {"bands", 3},  {"random", 2}, {"limits", 0},    {"rect", 9},
    {"disc", 8},      {"occlude", 4}, {"noise", 2}, {"expect", -1},
};

}  // namespace

const std::vector<std::string>& reach_edge_names() {
  static const std::vector<std::string> names = {
      "reach-row-top-up",     "reach-row-top-down",     "reach-row-bottom-up",     "reach-row-bottom-down",
      "reach-blend-top-up",   "reach-blend-top-down",   "reach-blend-bottom-up",   "reach-blend-bottom-down",
      "reach-outside-top",    "reach-outside-bottom",   "reach-exceeded-top",      "reach-exceeded-bottom",
  };
  return names;
}

const std::vector<std::string>& expectation_names() {
  static const std::vector<std::string> names = [] {
    std::vector<std::string> list = {
        "occluded",         "clear",           "invalid",          "valid",
        "reach-limit-clear", "reach-exceeded", "edge-left-clear",  "edge-right-clear",
        "edge-top-clear",   "edge-bottom-clear", "forward-extremes", "backward-extremes",
        "chroma-partner-left", "chroma-partner-right",
    };
    list.insert(list.end(), reach_edge_names().begin(), reach_edge_names().end());
    return list;
  }();
  return names;
}

bool parse_scene(std::istream& in, Scene* scene, std::string* error) {
  *scene = Scene();
  std::string line;
  int line_number = 0;
  int base_kinds = 0;
  bool have_size = false;

  auto fail = [&](const std::string& why) {
    *error = "line " + std::to_string(line_number) + ": " + why;
    return false;
  };

  while (std::getline(in, line)) {
    ++line_number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::istringstream words(line);
    std::vector<std::string> tokens;
    for (std::string token; words >> token;) tokens.push_back(token);
    if (tokens.empty()) continue;

    // directive and argument count
    const std::string& name = tokens[0];
    const Directive* directive = nullptr;
    for (const Directive& d : directives)
      if (name == d.name) directive = &d;
    if (!directive) return fail("unknown directive '" + name + "'");
    const int count = int(tokens.size()) - 1;
    if (directive->count >= 0 && count != directive->count)
      return fail("'" + name + "' takes " + std::to_string(directive->count) + " arguments");
    if (directive->count < 0 && count == 0) return fail("'" + name + "' needs at least one argument");

    if (name == "expect") {
      for (size_t i = 1; i < tokens.size(); ++i) {
        const auto& known = expectation_names();
        if (std::find(known.begin(), known.end(), tokens[i]) == known.end())
          return fail("unknown expectation '" + tokens[i] + "'");
        scene->expect.push_back(tokens[i]);
      }
      continue;
    }

    // numeric arguments
    long long arg[9] = {};
    auto number = [&](int index, long long low, long long high) {
      return parse_int(tokens[size_t(index) + 1], low, high, &arg[index]);
    };
    auto numbers = [&](std::initializer_list<std::pair<long long, long long>> ranges) {
      int index = 0;
      for (const auto& range : ranges) {
        if (!number(index, range.first, range.second)) return false;
        ++index;
      }
      return true;
    };
    const std::pair<long long, long long> byte{0, 255}, flow{-2047, 2047}, coordinate{-4096, 4096},
        extent{1, 4096};

    if (name == "size") {
      if (!numbers({{16, 1280}, {16, 720}}) || (arg[0] & 1))
        return fail("size needs an even width in 16..1280 and a height in 16..720");
      scene->width = int(arg[0]);
      scene->height = int(arg[1]);
      have_size = true;
    } else if (name == "frames") {
      if (!numbers({{1, 1000}})) return fail("frames must be in 1..1000");
      scene->frames = int(arg[0]);
    } else if (name == "seed") {
      if (!numbers({{0, LLONG_MAX}})) return fail("seed must be a non-negative integer");
      scene->seed = uint64_t(arg[0]);
    } else if (name == "background") {
      if (!numbers({byte, byte, byte, byte})) return fail("background takes Y CB CR CONTRAST in 0..255");
      scene->luma = int(arg[0]);
      scene->cb = int(arg[1]);
      scene->cr = int(arg[2]);
      scene->contrast = int(arg[3]);
    } else if (name == "translate") {
      if (!numbers({flow, flow})) return fail("translate takes U V in -2047..2047");
      scene->translate_u = int(arg[0]);
      scene->translate_v = int(arg[1]);
    } else if (name == "zoom") {
      if (!numbers({{-1024, 1024}})) return fail("zoom must be in -1024..1024");
      scene->zoom = int(arg[0]);
    } else if (name == "bands") {
      if (!numbers({{1, 256}, {1, 256}, {0, 512}}) || arg[0] > arg[1])
        return fail("bands takes MIN MAX SPREAD with 1 <= MIN <= MAX <= 256 and SPREAD in 0..512");
      scene->band_min = int(arg[0]);
      scene->band_max = int(arg[1]);
      scene->band_spread = int(arg[2]);
      ++base_kinds;
    } else if (name == "random") {
      if (!numbers({{1, 2047}, {0, 100}})) return fail("random takes AMPLITUDE in 1..2047 and OUTLIERS in 0..100");
      scene->random_amplitude = int(arg[0]);
      scene->random_outliers = int(arg[1]);
      ++base_kinds;
    } else if (name == "limits") {
      scene->limits = true;
      ++base_kinds;
    } else if (name == "rect") {
      if (!numbers({coordinate, coordinate, extent, extent, flow, flow, byte, byte, byte}))
        return fail("rect takes X Y W H U V Y CB CR");
      SceneObject object;
      object.x = int(arg[0]);
      object.y = int(arg[1]);
      object.width = int(arg[2]);
      object.height = int(arg[3]);
      object.u = int(arg[4]);
      object.v = int(arg[5]);
      object.luma = int(arg[6]);
      object.cb = int(arg[7]);
      object.cr = int(arg[8]);
      scene->objects.push_back(object);
    } else if (name == "disc") {
      if (!numbers({coordinate, coordinate, extent, flow, flow, byte, byte, byte}))
        return fail("disc takes X Y R U V Y CB CR");
      SceneObject object;
      object.disc = true;
      object.x = int(arg[0]);
      object.y = int(arg[1]);
      object.radius = int(arg[2]);
      object.u = int(arg[3]);
      object.v = int(arg[4]);
      object.luma = int(arg[5]);
      object.cb = int(arg[6]);
      object.cr = int(arg[7]);
      scene->objects.push_back(object);
    } else if (name == "occlude") {
      if (!numbers({coordinate, coordinate, extent, extent})) return fail("occlude takes X Y W H");
      scene->occluded.push_back({int(arg[0]), int(arg[1]), int(arg[2]), int(arg[3])});
    } else if (name == "noise") {
      if (!numbers({{0, 2047}, {0, 2047}})) return fail("noise takes FORWARD BACKWARD in 0..2047");
      scene->forward_noise = int(arg[0]);
      scene->backward_noise = int(arg[1]);
    }

    if (base_kinds > 1) return fail("only one of bands, random and limits may be given");
  }

  if (!have_size) {
    *error = "no size directive";
    return false;
  }
  return true;
}

bool load_scene(const std::string& path, Scene* scene, std::string* error) {
  std::ifstream in(path);
  if (!in) {
    *error = "cannot open " + path;
    return false;
  }
  if (!parse_scene(in, scene, error)) {
    *error = path + ": " + *error;
    return false;
  }
  return true;
}

// RENDERING

std::vector<Pixel> render_frame(const Scene& scene, int frame) {
  const int width = scene.width, height = scene.height;
  const size_t count = size_t(width) * height;
  const uint64_t seed = scene.seed;
  std::vector<int> luma(count), cb(count), cr(count);
  std::vector<int> base_u(count), base_v(count), layer(count, 0);

  // textured base moved by translation and zoom
  const int64_t centre_x = int64_t(width - 1) * 128, centre_y = int64_t(height - 1) * 128;
  const int64_t shift_x = int64_t(scene.translate_u) * 32, shift_y = int64_t(scene.translate_v) * 32;
  for (int y = 0; y < height; ++y) {
    for (int x = 0; x < width; ++x) {
      const size_t k = size_t(y) * width + x;
      int64_t px = int64_t(x) * 256, py = int64_t(y) * 256;
      for (int step = 0; step < frame; ++step) {
        px = centre_x + floor_div((px - shift_x - centre_x) * 4096, 4096 + scene.zoom);
        py = centre_y + floor_div((py - shift_y - centre_y) * 4096, 4096 + scene.zoom);
      }
      luma[k] = clamp8(scene.luma + (texture(seed, px, py, 0) - 128) * scene.contrast / 64);
      cb[k] = clamp8(scene.cb + (texture(seed, px, py, 2) - 128) * scene.contrast / 128);
      cr[k] = clamp8(scene.cr + (texture(seed, px, py, 4) - 128) * scene.contrast / 128);
      base_u[k] = scene.translate_u + int(floor_div(int64_t(scene.zoom) * (2 * x - (width - 1)) + 512, 1024));
      base_v[k] = scene.translate_v + int(floor_div(int64_t(scene.zoom) * (2 * y - (height - 1)) + 512, 1024));
    }
  }

  // base of colour bands
  if (scene.band_max > 0) {
    Random random(stream_seed(seed, 0, 1));
    std::vector<int> band_of(static_cast<size_t>(width));
    std::vector<int> band_cb, band_cr, band_u, band_v;
    for (int x = 0, band = 0; x < width; ++band) {
      const int size = random.range(scene.band_min, scene.band_max);
      const int jitter_cb = random.range(-12, 12), jitter_cr = random.range(-12, 12);
      band_cb.push_back(clamp8(scene.cb + ((band & 1) ? 88 : -88) + jitter_cb));
      band_cr.push_back(clamp8(scene.cr + ((band & 1) ? -88 : 88) + jitter_cr));
      band_u.push_back(scene.translate_u + random.range(-scene.band_spread, scene.band_spread));
      band_v.push_back(scene.translate_v + random.range(-scene.band_spread / 2, scene.band_spread / 2));
      for (int i = 0; i < size && x < width; ++i) band_of[size_t(x++)] = band;
    }
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        const size_t k = size_t(y) * width + x;
        const int band = band_of[size_t(x)];
        luma[k] = clamp8(scene.luma + (texture(seed, int64_t(x) * 256, int64_t(y) * 256, 0) - 128) * scene.contrast / 256);
        cb[k] = band_cb[size_t(band)];
        cr[k] = band_cr[size_t(band)];
        base_u[k] = band_u[size_t(band)];
        base_v[k] = band_v[size_t(band)];
      }
    }
  }

  // random base
  Random random_field(stream_seed(seed, frame, 2));
  auto random_flow = [&]() {
    if (random_field.range(0, 99) < scene.random_outliers) return random_field.range(-2048, 2047);
    return random_field.range(-scene.random_amplitude, scene.random_amplitude);
  };
  if (scene.random_amplitude > 0) {
    for (size_t k = 0; k < count; ++k) {
      luma[k] = random_field.range(0, 255);
      cb[k] = random_field.range(0, 255);
      cr[k] = random_field.range(0, 255);
      base_u[k] = random_flow();
      base_v[k] = random_flow();
    }
  }

  // base of flows at the limits
  if (scene.limits) {
    const int reach_flows[12] = {72, -72, 73, -73, 71, -71, 64, -64, 65, -65, 63, -63};  // reach 9, then reach 8
    Random jitter(stream_seed(seed, frame, 3));
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        const size_t k = size_t(y) * width + x;
        const int j = jitter.range(-3, 3);
        const int left = -8 * x, right = 8 * (width - 1 - x), top = -8 * y, bottom = 8 * (height - 1 - y);
        int u = j, v = j;
        // Cases come in 2x2 blocks. A pixel at fv = +-71 blends two rows, and the other pixel of its
        // column in the block lands on the second one, so that the round trip there can pass.
        const int kind = ((x >> 1) + (y >> 1)) % 18;
        switch (kind) {
          case 12: u = left; break;
          case 13: u = right; break;
          case 14: v = top; break;
          case 15: v = bottom; break;
          case 16:
            switch (y & 3) {
              case 0: u = left - 1; break;
              case 1: u = right + 1; break;
              case 2: v = top - 1; break;
              default: v = bottom + 1; break;
            }
            break;
          case 17:
            switch ((x + y) & 3) {
              case 0: u = -2048; break;
              case 1: u = 2047; break;
              case 2: v = -2048; break;
              default: v = 2047; break;
            }
            break;
          default: v = reach_flows[kind]; break;
        }
        base_u[k] = clamp12(u);
        base_v[k] = clamp12(v);
      }
    }
  }

  // objects, later ones on top
  std::vector<int> true_u = base_u, true_v = base_v;
  for (size_t i = 0; i < scene.objects.size(); ++i) {
    const SceneObject& object = scene.objects[i];
    const int64_t ox = 8 * int64_t(object.x) + int64_t(frame) * object.u;
    const int64_t oy = 8 * int64_t(object.y) + int64_t(frame) * object.v;
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        const int64_t dx = 8 * int64_t(x) - ox, dy = 8 * int64_t(y) - oy;
        const bool inside = object.disc ? dx * dx + dy * dy <= 64 * int64_t(object.radius) * object.radius
                                        : dx >= 0 && dx < 8 * object.width && dy >= 0 && dy < 8 * object.height;
        if (!inside) continue;
        const size_t k = size_t(y) * width + x;
        layer[k] = int(i) + 1;
        luma[k] = clamp8(object.luma + (texture(seed, dx * 32, dy * 32, 6 + 2 * int(i)) - 128) * 12 / 64);
        cb[k] = object.cb;
        cr[k] = object.cr;
        true_u[k] = object.u;
        true_v[k] = object.v;
      }
    }
  }

  // Backward flow as a flow engine reports it: the negated forward flow of whatever lands on a
  // pixel, and the base layer's own flow where nothing lands. The top layer wins, and within a
  // layer the shortest flow wins, so that flows far beyond the reach do not hide edge landings.
  const bool random_backward = scene.random_amplitude > 0;
  std::vector<int> back_u(count, INT_MIN), back_v(count, INT_MIN), back_level(count, -1), back_length(count, 0);
  if (random_backward) {
    for (size_t k = 0; k < count; ++k) {
      back_u[k] = random_flow();
      back_v[k] = random_flow();
    }
  }
  const int layers = int(scene.objects.size()) + 1;
  for (int level = random_backward ? 1 : 0; level < layers; ++level) {
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        const size_t k = size_t(y) * width + x;
        if (layer[k] != level) continue;
        const int64_t qx = x + floor_div(true_u[k] + 4, 8), qy = y + floor_div(true_v[k] + 4, 8);
        if (qx < 0 || qx >= width || qy < 0 || qy >= height) continue;
        const size_t q = size_t(qy) * width + size_t(qx);
        const int length = std::abs(true_u[k]) + std::abs(true_v[k]);
        if (back_level[q] == level && length > back_length[q]) continue;
        back_level[q] = level;
        back_length[q] = length;
        back_u[q] = clamp12(-true_u[k]);
        back_v[q] = clamp12(-true_v[k]);
      }
    }
  }
  for (size_t k = 0; k < count; ++k) {
    if (back_u[k] == INT_MIN) {
      back_u[k] = clamp12(-base_u[k]);
      back_v[k] = clamp12(-base_v[k]);
    }
  }

  // regions whose flows reach beyond any row store
  Random region_random(stream_seed(seed, frame, 4));
  for (const SceneRegion& region : scene.occluded) {
    for (int y = std::max(0, region.y); y < std::min(height, region.y + region.height); ++y) {
      for (int x = std::max(0, region.x); x < std::min(width, region.x + region.width); ++x) {
        const size_t k = size_t(y) * width + x;
        true_u[k] = region_random.range(-16, 16);
        true_v[k] = (region_random.range(0, 1) ? 1 : -1) * region_random.range(80, 400);
      }
    }
  }

  // noise and packing
  Random noise(stream_seed(seed, frame, 5));
  std::vector<Pixel> pixels(count);
  for (int y = 0; y < height; ++y) {
    for (int x = 0; x < width; ++x) {
      const size_t k = size_t(y) * width + x;
      Pixel& p = pixels[k];
      p.y = uint8_t(luma[k]);
      p.c = uint8_t((x & 1) ? cr[k] : cb[k]);
      const int nf = scene.forward_noise, nb = scene.backward_noise;
      p.fu = int16_t(clamp12(true_u[k] + (nf ? noise.range(-nf, nf) : 0)));
      p.fv = int16_t(clamp12(true_v[k] + (nf ? noise.range(-nf, nf) : 0)));
      p.bu = int16_t(clamp12(back_u[k] + (nb ? noise.range(-nb, nb) : 0)));
      p.bv = int16_t(clamp12(back_v[k] + (nb ? noise.range(-nb, nb) : 0)));
    }
  }

  // backward extremes sprinkled over the limits scene
  if (scene.limits) {
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        if ((7 * x + 3 * y) % 23 != 0) continue;
        Pixel& p = pixels[size_t(y) * width + x];
        switch ((x + y) & 3) {
          case 0: p.bu = -2048; break;
          case 1: p.bu = 2047; break;
          case 2: p.bv = -2048; break;
          default: p.bv = 2047; break;
        }
      }
    }
  }
  return pixels;
}

// COVERAGE

std::map<std::string, long> reach_edge_counts(const Config& cfg, const Pixel* frame, const uint8_t* occ) {
  std::map<std::string, long> counts;
  for (const std::string& name : reach_edge_names()) counts[name] = 0;
  const int width = cfg.width, height = cfg.height, limit = 8 * cfg.reach;

  for (int y = 0; y < height; ++y) {
    const bool top = y < cfg.reach + 3, bottom = y >= height - cfg.reach - 3;
    if (!top && !bottom) continue;
    for (int x = 0; x < width; ++x) {
      const size_t k = size_t(y) * width + x;
      const int fv = sign_extend12(frame[k].fv), size = std::abs(fv);
      if (size < limit - 1 || size > limit + 1) continue;
      const int qy = 8 * y + fv;
      const bool outside = qy < 0 || qy > 8 * (height - 1);
      const bool clear = occ ? !occ[k] : !occluded(cfg, frame, x, y);

      std::string kind, direction;
      if (size == limit + 1) {
        kind = "reach-exceeded-";
      } else if (outside) {
        kind = "reach-outside-";
      } else if (clear) {
        kind = size == limit ? "reach-row-" : "reach-blend-";
        direction = fv < 0 ? "-up" : "-down";
      } else {
        continue;
      }

      // A frame of fewer than 2R + 6 rows counts a pixel at both edges.
      if (top) counts[kind + "top" + direction] += 1;
      if (bottom) counts[kind + "bottom" + direction] += 1;
    }
  }
  return counts;
}

std::string format_counts(const std::map<std::string, long>& counts) {
  std::string text;
  for (const auto& entry : counts) {
    if (!text.empty()) text += ", ";
    text += entry.first + " " + std::to_string(entry.second);
  }
  return text;
}

std::map<std::string, long> coverage(const Config& cfg, const Pixel* frame, const uint32_t* refined,
                                     const uint8_t* occ) {
  std::map<std::string, long> counts;
  for (const std::string& name : expectation_names()) counts[name] = 0;
  const int width = cfg.width, height = cfg.height, reach = 8 * cfg.reach;
  long forward_low = 0, forward_high = 0, backward_low = 0, backward_high = 0;

  for (int y = 0; y < height; ++y) {
    for (int x = 0; x < width; ++x) {
      const size_t k = size_t(y) * width + x;
      const Pixel& p = frame[k];
      const bool clear = !occ[k];
      const int qx = 8 * x + p.fu, qy = 8 * y + p.fv;

      // check outcomes
      counts[clear ? "clear" : "occluded"] += 1;
      counts[((refined[k] >> 25) & 1) ? "valid" : "invalid"] += 1;
      counts["reach-limit-clear"] += clear && std::abs(p.fv) == reach;
      counts["reach-exceeded"] += std::abs(p.fv) == reach + 1;
      counts["edge-left-clear"] += clear && qx == 0 && p.fu < -16;
      counts["edge-right-clear"] += clear && qx == 8 * (width - 1) && p.fu > 16;
      counts["edge-top-clear"] += clear && qy == 0 && p.fv < -16;
      counts["edge-bottom-clear"] += clear && qy == 8 * (height - 1) && p.fv > 16;

      // number range
      forward_low += (p.fu == -2048) + (p.fv == -2048);
      forward_high += (p.fu == 2047) + (p.fv == 2047);
      backward_low += (p.bu == -2048) + (p.bv == -2048);
      backward_high += (p.bv == 2047) + (p.bu == 2047);

      // chroma partners outside the window edges
      const Pixel* row = frame + size_t(y) * width;
      const uint8_t* occ_row = occ + size_t(y) * width;
      if (clear && (x & 1) == 0 && x >= 4 && !occ_row[x - 3] && std::abs(row[x - 4].c - row[x - 2].c) >= 64)
        counts["chroma-partner-left"] += 1;
      if (clear && (x & 1) == 1 && x + 4 < width && !occ_row[x + 3] && std::abs(row[x + 4].c - row[x + 2].c) >= 64)
        counts["chroma-partner-right"] += 1;
    }
  }
  counts["forward-extremes"] = std::min(forward_low, forward_high);
  counts["backward-extremes"] = std::min(backward_low, backward_high);
  for (const auto& entry : reach_edge_counts(cfg, frame, occ)) counts[entry.first] = entry.second;
  return counts;
}

}  // namespace mansard
