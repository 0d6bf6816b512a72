#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>
#include "verilated.h"

// A net counts one transition per time step in which its settled value changed, so that the
// evaluation order of a zero-delay netlist adds no glitches.
struct Word {
  uint64_t settled = 0;
  uint64_t latest = 0;
  uint64_t time = 0;
  bool seen = false;
  uint64_t transitions[64] = {};
  double high_ns[64] = {};
  double since_ns[64] = {};
};

static std::vector<Word> words(EM_WORDS);
static FILE* counts = nullptr;

static double nanoseconds(uint64_t time) {
  static const double per_ns = std::pow(10.0, -9 - Verilated::threadContextp()->timeprecision());
  return time / per_ns;
}

static void settle(Word& word) {
  const double at = nanoseconds(word.time);
  for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
    const int bit = __builtin_ctzll(changed);
    word.transitions[bit]++;
    if (word.settled >> bit & 1) word.high_ns[bit] += at - word.since_ns[bit];
    word.since_ns[bit] = at;
  }
  word.settled = word.latest;
}

static void open_counts() {
  if (counts) return;
  const std::string argument = Verilated::commandArgsPlusMatch("em_counts=");
  if (argument.empty()) {
    fprintf(stderr, "em_window_count: no +em_counts=<file>\n");
    exit(2);
  }
  counts = fopen(argument.substr(strlen("+em_counts=")).c_str(), "w");
  if (!counts) {
    fprintf(stderr, "em_window_count: cannot write %s\n", argument.c_str());
    exit(2);
  }
  fprintf(counts, "nets %d\n", EM_WORDS * 64);
}

// the first value of a net is its initial state, not a transition
extern "C" void em_sample(int index, unsigned long long value) {
  Word& word = words[index];
  const uint64_t now = Verilated::time();
  if (!word.seen) {
    word.seen = true;
    word.settled = word.latest = value;
    word.time = now;
    return;
  }
  if (value == word.latest) return;
  if (now != word.time) settle(word);
  word.latest = value;
  word.time = now;
}

// cumulative transitions and high time of every net before the current time step
static void snapshot(const char* kind) {
  open_counts();
  const uint64_t now = Verilated::time();
  const double at = nanoseconds(now);
  fprintf(counts, "snapshot %s %.4f\n", kind, at);
  for (Word& word : words) {
    if (!word.seen) {
      fprintf(stderr, "em_window_count: a word of nets was never sampled\n");
      exit(2);
    }
    if (word.time != now) settle(word);
    for (int bit = 0; bit < 64; bit++) {
      double high = word.high_ns[bit];
      if (word.settled >> bit & 1) high += at - word.since_ns[bit];
      fprintf(counts, "%" PRIu64 " %.4f\n", word.transitions[bit], high);
    }
  }
}

extern "C" void em_event(int kind) {
  static const char* names[] = {"marker", "reset_release", "reset_assert", "ready", "readout"};
  if (kind < 0 || kind > 4) {
    fprintf(stderr, "em_window_count: unknown event %d\n", kind);
    exit(2);
  }
  snapshot(names[kind]);
}

extern "C" void em_finish() {
  for (Word& word : words) settle(word);
  snapshot("end");
  fclose(counts);
  counts = nullptr;
}
