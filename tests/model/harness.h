#ifndef MODELTEST_HARNESS_H
#define MODELTEST_HARNESS_H

#include <cstddef>
#include <cstdint>
#include <sstream>
#include <string>
#include <vector>

namespace modeltest {

// REGISTRATION

using TestBody = void (*)();

struct Register {
  Register(const char* name, TestBody body);
};

#define MODEL_TEST(name)                                                \
  static void name();                                                   \
  static const modeltest::Register register_##name(#name, name);       \
  static void name()

// FAILURES

void record_failure(const char* file, int line, const std::string& message);
int failures_in_test();

#define CHECK(condition)                                                          \
  do {                                                                            \
    if (!(condition)) modeltest::record_failure(__FILE__, __LINE__, #condition);  \
  } while (0)

#define CHECK_EQ(actual, expected)                                               \
  do {                                                                            \
    const auto actual_value = (actual);                                           \
    const auto expected_value = (expected);                                       \
    if (!(actual_value == expected_value)) {                                      \
      std::ostringstream message;                                                 \
      message << #actual << " is " << actual_value << ", expected "               \
              << expected_value;                                                  \
      modeltest::record_failure(__FILE__, __LINE__, message.str());              \
    }                                                                             \
  } while (0)

// Same as CHECK_EQ, with a description of the case in the message.
#define CHECK_EQ_AT(actual, expected, where)                                     \
  do {                                                                            \
    const auto actual_value = (actual);                                           \
    const auto expected_value = (expected);                                       \
    if (!(actual_value == expected_value)) {                                      \
      std::ostringstream message;                                                 \
      message << where << ": " << #actual << " is " << actual_value               \
              << ", expected " << expected_value;                                 \
      modeltest::record_failure(__FILE__, __LINE__, message.str());              \
    }                                                                             \
  } while (0)

std::string hex(uint64_t value);

// RANDOM NUMBERS

// xorshift64*, so that every library gives the same cases
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next();
  int range(int low, int high);  // inclusive
  bool chance(int percent);

 private:
  uint64_t state_;
};

// GUARDED MEMORY

// A buffer placed flush against an inaccessible page, so that a read one element
// beyond the chosen end faults. The runner turns the fault into a failure of the
// running test. The readable slack on the other side holds garbage.
class GuardedBuffer {
 public:
  enum Side { guard_before, guard_after };
  GuardedBuffer(size_t bytes, Side side, uint8_t garbage);
  ~GuardedBuffer();
  GuardedBuffer(const GuardedBuffer&) = delete;
  GuardedBuffer& operator=(const GuardedBuffer&) = delete;
  void* data() const { return data_; }

 private:
  void* mapping_ = nullptr;
  size_t mapping_bytes_ = 0;
  void* data_ = nullptr;
};

}  // namespace modeltest

#endif
