// ==========================================================================
// fit_explore.cpp
// Worst fit cycles per CTU over every outcome
// ==========================================================================
//
// The clock of fit_model.py, searched over every pass/fail outcome of every
// CU. The search is breadth-first, one cycle at a time, inside a quadrant,
// with equal states merged. A quadrant ends in one of a few states, which
// start the next quadrant with the latest cycle that reached each one. The
// state holds everything that decides the future, so the latest arrival
// gives the latest end. F1 is allowed at every CU, more than the valid area
// can produce.
//
//   fit_explore [--bound N]   worst case; exit 1 if above N
//   fit_explore pattern FILE  cycles of each CTU of a pattern file

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

// --------------------------------------------------------------------------
// Model
// --------------------------------------------------------------------------

enum { FREE, PASS1, WAIT1, PASS2, WAIT2, PASS3, WAIT3, DONE };
enum { RUN, LOAD, DRAIN, END };

static const int CTU_CUS        = 196;
static const int CLASS_LOG_W[9] = {1, 2, 1, 2, 3, 1, 3, 2, 3};
static const int CLASS_LOG_H[9] = {1, 1, 2, 2, 1, 3, 2, 3, 3};
static const int CLASS_CUS[9]   = {16, 8, 8, 4, 4, 4, 2, 2, 1};
static const int FIRST_LOAD     = 70;
static const int QUADRANT_LOAD  = 69;
static const int MODEL_DELAY    = 9;
static const int MARK_DELAY     = 5;
static const int VECTOR_BUSY    = 12;
static const int END_DELAY      = 16;

struct Context {
  uint8_t state, step, fail, timer, size;
};

struct State {
  uint8_t phase, load_left, quadrant, shape, class_index, exhausted;
  Context ctx[4];
  uint8_t alloc_ptr, retire_ptr, lock_valid, lock_ctx, stream_end, vector_wait, end_wait;

  bool operator==(const State& other) const { return memcmp(this, &other, sizeof(State)) == 0; }
};

// FNV-1a over the bytes; every field is uint8_t, so there is no padding
struct StateHash {
  size_t operator()(const State& state) const {
    const unsigned char* bytes = reinterpret_cast<const unsigned char*>(&state);
    uint64_t hash = 1469598103934665603ull;
    for (size_t i = 0; i < sizeof(State); i++) {
      hash ^= bytes[i];
      hash *= 1099511628211ull;
    }
    return hash;
  }
};

struct Step {
  int successors;
  bool alloc;
  int model_ctx;
  int model_kind;
};

static int last_step(int pass_number, int size) {
  if (pass_number == 2) {
    switch (size) {
      case 3: return 3;
      case 4: return 7;
      case 5: return 15;
      case 6: return 31;
      default: return 1;
    }
  }
  switch (size) {
    case 4: return 1;
    case 5: return 3;
    case 6: return 7;
    default: return 0;
  }
}

static State initial() {
  State state;
  memset(&state, 0, sizeof state);
  state.phase = LOAD;
  state.load_left = FIRST_LOAD;
  for (int i = 0; i < 4; i++) state.ctx[i].size = 2;
  return state;
}

// One clock. out[0] follows a pass and out[1] a fail of the model result
// of this cycle, if there is one.
static Step step(const State& s, State out[2]) {
  bool reads_pending = false;
  for (int i = 0; i < 4; i++) {
    int state = s.ctx[i].state;
    if (state != FREE && state != WAIT3 && state != DONE) reads_pending = true;
  }

  // model results and inlier marks
  int model_ctx = -1, mark_ctx = -1;
  for (int i = 0; i < 4; i++) {
    const Context& c = s.ctx[i];
    if ((c.state == WAIT1 || c.state == WAIT3) && c.timer == 1) model_ctx = i;
    if (c.state == WAIT2 && c.timer == 1) mark_ctx = i;
  }

  // allocation
  bool alloc = s.phase == RUN && !s.exhausted && s.ctx[s.alloc_ptr].state == FREE &&
               !(s.class_index == 0 && reads_pending);

  // read port
  int fresh = -1, pass2 = -1, stream = -1;
  for (int offset = 3; offset >= 0; offset--) {
    int i = (s.retire_ptr + offset) & 3;
    int state = s.ctx[i].state;
    if (state == PASS2) {
      pass2 = i;
      if (s.ctx[i].step == 0) fresh = i;
    }
    if (state == PASS1 || state == PASS3) stream = i;
  }
  int pick = fresh >= 0 ? fresh : pass2 >= 0 ? pass2 : s.lock_valid ? s.lock_ctx : stream;
  bool pick_valid = false, pick_last = false;
  int pass_number = 1;
  if (pick >= 0) {
    int state = s.ctx[pick].state;
    pass_number = state == PASS2 ? 2 : (state == PASS3 ? 3 : 1);
    pick_last = s.ctx[pick].step == last_step(pass_number, s.ctx[pick].size);
    pick_valid = !(s.stream_end && pass_number != 2 && pick_last);
  }

  // retirement and end marker
  const Context& head = s.ctx[s.retire_ptr];
  bool retire = head.state == DONE && (head.fail || s.vector_wait == 0);
  bool take = retire && !head.fail;
  bool drained = s.phase == DRAIN;
  for (int i = 0; i < 4; i++) {
    if (s.ctx[i].state != FREE) drained = false;
  }
  bool end_push = drained && s.end_wait == 0;

  // registers
  State n = s;
  n.stream_end = (pick_valid && pass_number != 2 && pick_last) ? 1 : 0;
  if (pick_valid && pass_number != 2) {
    n.lock_valid = pick_last ? 0 : 1;
    n.lock_ctx = pick;
  }
  n.vector_wait = take ? VECTOR_BUSY : (s.vector_wait ? s.vector_wait - 1 : 0);
  n.end_wait = take ? END_DELAY : (s.end_wait ? s.end_wait - 1 : 0);
  for (int i = 0; i < 4; i++) {
    Context& c = n.ctx[i];
    if ((c.state == WAIT1 || c.state == WAIT2 || c.state == WAIT3) && c.timer > 0) c.timer--;
  }
  if (alloc) {
    Context& c = n.ctx[s.alloc_ptr];
    c.state = PASS1;
    c.step = 0;
    c.fail = 0;
    c.timer = 0;
    c.size = CLASS_LOG_W[s.shape] + CLASS_LOG_H[s.shape];
    n.alloc_ptr = (s.alloc_ptr + 1) & 3;
    n.class_index = s.class_index + 1;
    if (n.class_index == CLASS_CUS[s.shape]) {
      n.class_index = 0;
      if (s.shape == 8) n.exhausted = 1;
      else n.shape = s.shape + 1;
    }
  }
  if (pick_valid) {
    Context& c = n.ctx[pick];
    if (pick_last) {
      c.step = 0;
      if (c.state == PASS1) {
        c.state = WAIT1;
        c.timer = MODEL_DELAY;
      } else if (c.state == PASS2) {
        c.state = WAIT2;
        c.timer = MARK_DELAY;
      } else {
        c.state = WAIT3;
        c.timer = MODEL_DELAY;
      }
    } else {
      c.step++;
    }
  }
  if (retire) n.retire_ptr = (s.retire_ptr + 1) & 3;

  // phase
  if (s.phase == LOAD) {
    n.load_left = s.load_left - 1;
    if (n.load_left == 0) {
      n.phase = RUN;
      n.shape = 0;
      n.class_index = 0;
      n.exhausted = 0;
    }
  } else if (s.phase == RUN) {
    if (s.exhausted && !reads_pending) {
      if (s.quadrant == 3) {
        n.phase = DRAIN;
      } else {
        n.phase = LOAD;
        n.load_left = QUADRANT_LOAD;
        n.quadrant = s.quadrant + 1;
      }
    }
  } else if (s.phase == DRAIN && end_push) {
    n.phase = END;
  }

  // successors
  Step result;
  result.successors = model_ctx >= 0 ? 2 : 1;
  result.alloc = alloc;
  result.model_ctx = model_ctx;
  result.model_kind = model_ctx >= 0 ? (s.ctx[model_ctx].state == WAIT1 ? 1 : 3) : 0;
  for (int fail = 0; fail < result.successors; fail++) {
    State m = n;
    if (model_ctx >= 0) {
      Context& c = m.ctx[model_ctx];
      c.fail = fail;
      c.state = (s.ctx[model_ctx].state == WAIT1 && !fail) ? PASS2 : DONE;
      c.timer = 0;
    }
    if (mark_ctx >= 0) {
      m.ctx[mark_ctx].state = PASS3;
      m.ctx[mark_ctx].timer = 0;
    }
    if (retire) {
      Context& c = m.ctx[s.retire_ptr];
      c.state = FREE;
      c.step = 0;
      c.fail = 0;
      c.timer = 0;
      c.size = 2;
    }
    out[fail] = m;
  }
  return result;
}

// --------------------------------------------------------------------------
// Pattern mode
// --------------------------------------------------------------------------

static int ctu_cycles(const int* codes) {
  State state = initial();
  int context_cu[4] = {0, 0, 0, 0};
  int serial = 0;
  int cycles = 0;
  while (state.phase != END) {
    State out[2];
    int alloc_ptr = state.alloc_ptr;
    Step result = step(state, out);
    int fail = 0;
    if (result.successors == 2) {
      fail = codes[context_cu[result.model_ctx]] == result.model_kind ? 1 : 0;
    }
    if (result.alloc) context_cu[alloc_ptr] = serial++;
    state = out[fail];
    cycles++;
  }
  return cycles;
}

static int run_pattern(const char* path) {
  std::ifstream file(path);
  if (!file) {
    fprintf(stderr, "fit_explore: cannot read %s\n", path);
    return 1;
  }
  std::vector<int> codes;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    number++;
    line.erase(0, line.find_first_not_of(" \t\r"));
    line.erase(line.find_last_not_of(" \t\r") + 1);
    if (line.empty() || line.compare(0, 2, "//") == 0) continue;
    if (line != "0" && line != "1" && line != "3") {
      fprintf(stderr, "fit_explore: %s:%d: bad code '%s'\n", path, number, line.c_str());
      return 1;
    }
    codes.push_back(line[0] - '0');
  }
  if (codes.empty() || codes.size() % CTU_CUS != 0) {
    fprintf(stderr, "fit_explore: %s: %zu codes, not a whole number of CTUs\n", path, codes.size());
    return 1;
  }
  for (size_t ctu = 0; ctu < codes.size() / CTU_CUS; ctu++) {
    printf("CTU %zu cycles %d\n", ctu, ctu_cycles(&codes[ctu * CTU_CUS]));
  }
  return 0;
}

// --------------------------------------------------------------------------
// Exhaustive search
// --------------------------------------------------------------------------

static int worst_case() {
  std::unordered_map<State, int, StateHash> entries;
  entries[initial()] = 0;
  int worst = 0;
  for (int quadrant = 0; quadrant < 4; quadrant++) {
    std::unordered_map<State, int, StateHash> next_entries;
    size_t peak = 0;
    for (const auto& entry : entries) {
      std::unordered_set<State, StateHash> frontier{entry.first};
      int cycle = entry.second;
      while (!frontier.empty()) {
        std::unordered_set<State, StateHash> next;
        next.reserve(frontier.size() * 2);
        for (const State& state : frontier) {
          State out[2];
          Step result = step(state, out);
          for (int i = 0; i < result.successors; i++) {
            const State& m = out[i];
            if (m.phase == END) {
              worst = std::max(worst, cycle + 1);
              continue;
            }
            if (quadrant < 3 && m.phase == LOAD && m.quadrant == quadrant + 1) {
              auto found = next_entries.find(m);
              if (found == next_entries.end() || found->second < cycle + 1) next_entries[m] = cycle + 1;
              continue;
            }
            next.insert(m);
          }
        }
        frontier.swap(next);
        cycle++;
        peak = std::max(peak, frontier.size());
      }
    }
    int latest = 0;
    for (const auto& entry : next_entries) latest = std::max(latest, entry.second);
    if (quadrant < 3) {
      printf("quadrant %d: %zu entry states, peak frontier %zu, next quadrant by cycle %d\n",
             quadrant, entries.size(), peak, latest);
    } else {
      printf("quadrant %d: %zu entry states, peak frontier %zu\n", quadrant, entries.size(), peak);
    }
    fflush(stdout);
    entries.swap(next_entries);
  }
  return worst;
}

int main(int argc, char** argv) {
  if (argc == 3 && !strcmp(argv[1], "pattern")) return run_pattern(argv[2]);

  long bound = -1;
  if (argc == 3 && !strcmp(argv[1], "--bound")) {
    char* end;
    bound = strtol(argv[2], &end, 10);
    if (*argv[2] == '\0' || *end != '\0' || bound < 0) {
      fprintf(stderr, "fit_explore: bad bound '%s'\n", argv[2]);
      return 2;
    }
  } else if (argc != 1) {
    fprintf(stderr, "usage: fit_explore [--bound N] | fit_explore pattern FILE\n");
    return 2;
  }

  int worst = worst_case();
  if (worst <= 0) {
    fprintf(stderr, "fit_explore: the search reached no end of CTU\n");
    return 1;
  }
  printf("FIGURE fit_cycles_per_ctu_worst %d\n", worst);
  if (bound >= 0 && worst > bound) {
    printf("FAIL worst cycles per CTU %d above the bound of %ld\n", worst, bound);
    return 1;
  }
  if (bound >= 0) printf("PASS worst cycles per CTU %d within the bound of %ld\n", worst, bound);
  return 0;
}
