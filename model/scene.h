// Synthetic input frames from a short scene description.
#ifndef MANSARD_SCENE_H
#define MANSARD_SCENE_H

#include <cstdint>
#include <iosfwd>
#include <map>
#include <string>
#include <vector>

#include "mansard_model.h"

namespace mansard {

struct SceneObject {
  bool disc = false;
  int x = 0, y = 0;            // top-left corner of a rect, centre of a disc, at frame 0
  int width = 0, height = 0;   // rect only
  int radius = 0;              // disc only
  int u = 0, v = 0;            // motion per frame, eighths
  int luma = 128, cb = 128, cr = 128;
};

struct SceneRegion {
  int x = 0, y = 0, width = 0, height = 0;
};

struct Scene {
  int width = 0, height = 0, frames = 1;
  uint64_t seed = 1;

  // base layer, one of texture (default), bands, random and limits
  int luma = 128, cb = 128, cr = 128, contrast = 48;
  int translate_u = 0, translate_v = 0, zoom = 0;
  int band_min = 0, band_max = 0, band_spread = 0;
  int random_amplitude = 0, random_outliers = 0;
  bool limits = false;

  std::vector<SceneObject> objects;
  std::vector<SceneRegion> occluded;
  int forward_noise = 0, backward_noise = 0;
  std::vector<std::string> expect;
};

bool parse_scene(std::istream& in, Scene* scene, std::string* error);
bool load_scene(const std::string& path, Scene* scene, std::string* error);

// Pixels of frame number `frame` (row-major, width x height).
std::vector<Pixel> render_frame(const Scene& scene, int frame);

// Names accepted by the expect directive.
const std::vector<std::string>& expectation_names();

// Pixels of one refined frame that show each expectation (occ as from refine_frame).
std::map<std::string, long> coverage(const Config&, const Pixel* frame, const uint32_t* refined, const uint8_t* occ);

// The expectations of the reach limit near the top and bottom edges, counted for one frame.
// A null occ runs the round-trip check here.
const std::vector<std::string>& reach_edge_names();
std::map<std::string, long> reach_edge_counts(const Config&, const Pixel* frame, const uint8_t* occ = nullptr);

// "name count" pairs separated by commas, for a log line.
std::string format_counts(const std::map<std::string, long>&);

}  // namespace mansard

#endif
