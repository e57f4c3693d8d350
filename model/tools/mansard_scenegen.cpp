// Writes the input frames of a scene file.
#include <cstdio>
#include <string>

#include "frame_io.h"
#include "scene.h"

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: mansard_scenegen SCENE OUTPUT\n");
    return 2;
  }

  mansard::Scene scene;
  std::string error;
  if (!mansard::load_scene(argv[1], &scene, &error)) {
    std::fprintf(stderr, "mansard_scenegen: %s\n", error.c_str());
    return 1;
  }

  mansard::InputFile file;
  file.width = scene.width;
  file.height = scene.height;
  for (int frame = 0; frame < scene.frames; ++frame) file.frames.push_back(mansard::render_frame(scene, frame));

  if (!mansard::write_input_file(argv[2], file, &error)) {
    std::fprintf(stderr, "mansard_scenegen: %s\n", error.c_str());
    return 1;
  }
  return 0;
}
