#include "harness.h"

#include <setjmp.h>
#include <signal.h>
#include <sys/mman.h>
#include <unistd.h>

#include <cstdio>
#include <cstring>
#include <exception>
#include <stdexcept>

namespace modeltest {

namespace {

struct Test {
  const char* name;
  TestBody body;
};

std::vector<Test>& registry() {
  static std::vector<Test> tests;
  return tests;
}

const int kPrintedFailures = 8;
const unsigned kTestSeconds = 300;

int failure_count = 0;
sigjmp_buf fault_jump;
volatile sig_atomic_t fault_armed = 0;
char timeout_message[256];

void on_fault(int signal_number) {
  if (fault_armed) {
    fault_armed = 0;
    siglongjmp(fault_jump, signal_number);
  }
  signal(signal_number, SIG_DFL);
  raise(signal_number);
}

// A hung test cannot be unwound safely, so the runner reports it and stops.
void on_timeout(int) {
  ssize_t written = write(STDOUT_FILENO, timeout_message, strlen(timeout_message));
  (void)written;
  _exit(3);
}

// Returns why the test was abandoned, or nothing when it ran to its end.
std::string run_body(TestBody body) {
  const int signal_number = sigsetjmp(fault_jump, 1);
  if (signal_number != 0)
    return signal_number == SIGSEGV ? "memory fault, a read outside its buffer" : "bus error, a read outside its buffer";

  fault_armed = 1;
  std::string reason;
  try {
    body();
  } catch (const std::exception& error) {
    reason = std::string("exception: ") + error.what();
  } catch (...) {
    reason = "unknown exception";
  }
  fault_armed = 0;
  return reason;
}

}  // namespace

Register::Register(const char* name, TestBody body) { registry().push_back({name, body}); }

void record_failure(const char* file, int line, const std::string& message) {
  ++failure_count;
  if (failure_count <= kPrintedFailures) {
    const char* base = strrchr(file, '/');
    std::printf("    %s:%d: %s\n", base ? base + 1 : file, line, message.c_str());
  } else if (failure_count == kPrintedFailures + 1) {
    std::printf("    further failures of this test not shown\n");
  }
}

int failures_in_test() { return failure_count; }

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// RANDOM NUMBERS

uint64_t Random::next() {
  state_ ^= state_ >> 12;
  state_ ^= state_ << 25;
  state_ ^= state_ >> 27;
  return state_ * 0x2545F4914F6CDD1Dull;
}

int Random::range(int low, int high) {
  const uint64_t span = static_cast<uint64_t>(static_cast<int64_t>(high) - low + 1);
  return static_cast<int>(low + static_cast<int64_t>((next() >> 11) % span));
}

bool Random::chance(int percent) { return range(0, 99) < percent; }

// GUARDED MEMORY

GuardedBuffer::GuardedBuffer(size_t bytes, Side side, uint8_t garbage) {
  const size_t page = static_cast<size_t>(sysconf(_SC_PAGESIZE));
  const size_t body = (bytes + page - 1) / page * page;
  mapping_bytes_ = body + 2 * page;
  mapping_ = mmap(nullptr, mapping_bytes_, PROT_READ | PROT_WRITE, MAP_PRIVATE | MAP_ANONYMOUS, -1, 0);
  if (mapping_ == MAP_FAILED) throw std::runtime_error("mmap of a guarded buffer failed");

  uint8_t* first = static_cast<uint8_t*>(mapping_);
  std::memset(first + page, garbage, body);
  if (mprotect(first, page, PROT_NONE) != 0 || mprotect(first + page + body, page, PROT_NONE) != 0)
    throw std::runtime_error("mprotect of a guard page failed");
  data_ = side == guard_before ? first + page : first + page + body - bytes;
}

GuardedBuffer::~GuardedBuffer() {
  if (mapping_ && mapping_ != MAP_FAILED) munmap(mapping_, mapping_bytes_);
}

}  // namespace modeltest

// RUNNER

int main(int argc, char** argv) {
  using namespace modeltest;
  std::setvbuf(stdout, nullptr, _IOLBF, 0);

  std::vector<Test> selected;
  for (const Test& test : registry()) {
    bool wanted = argc < 2;
    for (int i = 1; i < argc; ++i)
      if (std::strcmp(argv[i], test.name) == 0) wanted = true;
    if (wanted) selected.push_back(test);
  }

  int passed = 0;
  int failed = 0;
  if (selected.empty()) {
    std::printf("no test matches the arguments\n");
    failed = 1;
  }

  struct sigaction fault_action;
  std::memset(&fault_action, 0, sizeof fault_action);
  fault_action.sa_handler = on_fault;
  sigemptyset(&fault_action.sa_mask);
  fault_action.sa_flags = SA_NODEFER;
  sigaction(SIGSEGV, &fault_action, nullptr);
  sigaction(SIGBUS, &fault_action, nullptr);
  signal(SIGALRM, on_timeout);

  for (const Test& test : selected) {
    std::fflush(stdout);
    std::snprintf(timeout_message, sizeof timeout_message,
                  "%s FAIL (no result after %u s)\n%d passed, %d failed\n", test.name, kTestSeconds, passed,
                  failed + 1 + static_cast<int>(&selected.back() - &test));
    failure_count = 0;
    alarm(kTestSeconds);
    const std::string abort_reason = run_body(test.body);
    alarm(0);

    if (!abort_reason.empty()) {
      std::printf("    %s\n", abort_reason.c_str());
      ++failure_count;
    }
    if (failure_count == 0) {
      std::printf("%s PASS\n", test.name);
      ++passed;
    } else {
      std::printf("%s FAIL\n", test.name);
      ++failed;
    }
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
