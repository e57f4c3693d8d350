#include <string>
#include <vector>

#include "frames.h"
#include "reference.h"

using namespace modeltest;

namespace {

std::string window_text(const int* values, const int* weights, int n) {
  std::string text;
  for (int i = 0; i < n; ++i) {
    if (weights[i] == 0) continue;
    text += std::to_string(values[i]) + "(" + std::to_string(weights[i]) + ") ";
  }
  return text.empty() ? "all weights zero" : text;
}

void check_window(const int* values, const int* weights, int n) {
  const int expected = reference::median_brute_force(values, weights, n);
  CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, n), expected, window_text(values, weights, n));
}

int draw_weight(Random& random, int zero_percent) {
  if (random.chance(zero_percent)) return 0;
  switch (random.range(0, 3)) {
    case 0: return 1;
    case 1: return 255;
    default: return random.range(1, 255);
  }
}

}  // namespace

MODEL_TEST(median_specification_examples) {
  struct Example {
    int values[2], weights[2], median;
  };
  const Example examples[] = {
      {{5, 9}, {1, 1}, 5},
      {{5, 9}, {1, 2}, 9},
      {{-3, 2}, {1, 1}, -3},
      {{7, 4}, {0, 0}, 0},
  };
  for (const Example& example : examples) {
    CHECK_EQ(reference::median_brute_force(example.values, example.weights, 2), example.median);
    CHECK_EQ_AT(mansard::weighted_median_lower(example.values, example.weights, 2), example.median,
                window_text(example.values, example.weights, 2));
  }
}

MODEL_TEST(median_random_windows) {
  Random random(11);
  for (int trial = 0; trial < 40000; ++trial) {
    int values[49], weights[49];
    const int style = trial % 6;
    int set[5];
    for (int& member : set) member = random.range(-2048, 2047);
    set[0] = -2048;
    set[1] = 2047;

    for (int i = 0; i < 49; ++i) {
      switch (style) {
        case 0:  // whole range
          values[i] = random.range(-2048, 2047);
          weights[i] = draw_weight(random, 20);
          break;
        case 1:  // few distinct values, many repeats
          values[i] = set[random.range(0, 4)];
          weights[i] = draw_weight(random, 40);
          break;
        case 2:  // around the sign change
          values[i] = random.range(-3, 2);
          weights[i] = draw_weight(random, 30);
          break;
        case 3:  // extremes only
          values[i] = random.chance(50) ? -2048 : 2047;
          weights[i] = draw_weight(random, 20);
          break;
        case 4:  // mostly empty
          values[i] = random.range(-2048, 2047);
          weights[i] = random.chance(90) ? 0 : draw_weight(random, 0);
          break;
        default:  // equal weights
          values[i] = random.range(-40, 40);
          weights[i] = random.chance(30) ? 0 : 7;
          break;
      }
    }
    check_window(values, weights, 49);
  }
}

MODEL_TEST(median_exact_halves) {
  // Two groups of equal weight: the lower one holds exactly half, so it wins.
  Random random(12);
  for (int trial = 0; trial < 4000; ++trial) {
    int values[49] = {}, weights[49] = {};
    const int low = random.range(-2048, 2046);
    const int high = random.range(low + 1, 2047);
    const int count = random.range(1, 24);
    const int weight = random.range(1, 255);
    for (int i = 0; i < count; ++i) {
      values[2 * i] = low;
      weights[2 * i] = weight;
      values[2 * i + 1] = high;
      weights[2 * i + 1] = weight;
    }
    values[48] = random.range(-2048, 2047);  // zero weight
    CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, 49), low, window_text(values, weights, 49));
    check_window(values, weights, 49);

    // one more unit of weight on the high side moves the median up
    weights[1] += weights[1] < 255 ? 1 : -1;
    if (weights[1] > weight) {
      CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, 49), high, window_text(values, weights, 49));
    }
    check_window(values, weights, 49);
  }
}

MODEL_TEST(median_extremes) {
  int values[49], weights[49];
  for (int i = 0; i < 49; ++i) {
    values[i] = -2048;
    weights[i] = 255;
  }
  CHECK_EQ(mansard::weighted_median_lower(values, weights, 49), -2048);

  for (int& value : values) value = 2047;
  CHECK_EQ(mansard::weighted_median_lower(values, weights, 49), 2047);

  // 24 at the bottom against 25 at the top
  for (int i = 0; i < 24; ++i) values[i] = -2048;
  CHECK_EQ(mansard::weighted_median_lower(values, weights, 49), 2047);
  values[24] = -2048;
  CHECK_EQ(mansard::weighted_median_lower(values, weights, 49), -2048);

  // one sample carries the whole weight
  for (int i = 0; i < 49; ++i) {
    values[i] = i - 24;
    weights[i] = 0;
  }
  for (int i = 0; i < 49; ++i) {
    weights[i] = 1;
    CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, 49), i - 24, "single sample " + std::to_string(i));
    weights[i] = 0;
  }
}

MODEL_TEST(median_zero_weights) {
  int values[49], weights[49] = {};
  Random random(13);
  for (int trial = 0; trial < 200; ++trial) {
    for (int& value : values) value = random.range(-2048, 2047);
    CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, 49), 0, "all weights zero");
  }
  values[0] = -2048;
  values[1] = 2047;
  CHECK_EQ(mansard::weighted_median_lower(values, weights, 49), 0);

  // the value carried by a zero-weight sample never matters
  for (int trial = 0; trial < 2000; ++trial) {
    for (int i = 0; i < 49; ++i) {
      values[i] = random.range(-100, 100);
      weights[i] = draw_weight(random, 50);
    }
    const int before = mansard::weighted_median_lower(values, weights, 49);
    for (int i = 0; i < 49; ++i)
      if (weights[i] == 0) values[i] = random.chance(50) ? -2048 : 2047;
    CHECK_EQ_AT(mansard::weighted_median_lower(values, weights, 49), before, window_text(values, weights, 49));
    check_window(values, weights, 49);
  }
}
