// ============================================================================
// testbench.cpp -- envelope fetch against a cycle model of its channels
// ============================================================================

#include "Venvelope_fetch.h"
#include "Venvelope_fetch___024root.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

// The held form counts a held credit and moves an unfetched start to the
// front of the age order, which is its arbiter's order (older). The release,
// slack and need forms take the gate's step with the command (first_step).
// In the release and slack forms the arbiter's order follows the slack
// counts. The slack form counts cycles in 12 bits and keeps the age order in
// a register of its own. The release form counts ticks of 2**s cycles in 5
// bits and keeps both orders in the pair registers of older, read through
// the views order and age. The tick form is the release form before its
// start counts were lowered by a tick and start-now first words lost their
// urgency.
#ifdef FORM_TICK
#define FORM_RELEASE
#endif

#if defined(FORM_RELEASE) || defined(FORM_SLACK)
static const bool UNFETCHED_FIRST = false;
#define FORM_STEP
#define FORM_NEED_ORDER
#define AGE_ORDER FETCH(age)
#define AGE_NAME "age"
#elif defined(FORM_HELD)
static const bool UNFETCHED_FIRST = true;
#define AGE_ORDER FETCH(older)
#define AGE_NAME "older"
#elif defined(FORM_NEED)
static const bool UNFETCHED_FIRST = false;
#define FORM_STEP
#define AGE_ORDER FETCH(older)
#define AGE_NAME "older"
#else
#error "build with -DFORM_RELEASE, -DFORM_TICK, -DFORM_SLACK, -DFORM_HELD or -DFORM_NEED"
#endif

#ifdef FORM_RELEASE
#define ORDER_NAME "order"
#else
#define ORDER_NAME "older"
#endif

#define FETCH(name) (top->rootp->envelope_fetch__DOT__##name)

static const int CHANNELS     = 7;
static const int FIFO_DEPTH   = 2;
static const int CHANNEL_LAG  = 3;
static const int STORE_LAG    = 6;
static const int PRESS_SLACK  = 4;
static const int ERRORS_SHOWN = 40;
#ifdef FORM_RELEASE
static const int SLACK_TOP    = 31;
static const int NEAR_TOP     = 31;
static const int WORD_TICKS   = 8;
static const int READ_TOP     = SLACK_TOP - WORD_TICKS;
static const int READ_SPARE   = 0;
#ifdef FORM_TICK
static const int START_SHORT  = 3;
#else
static const int START_SHORT  = 4;
#endif
#else
static const int SLACK_TOP    = 4095;
static const int NEAR_TOP     = 63;
// The 12-bit count was set for a word that meets its need in the cycle it
// reaches the channel, so it may read one cycle past the last read.
static const int READ_SPARE   = 1;
#endif
static const int WEIGHT_FULL  = 16;
static const int LOAD_LIMIT   = 6 * WEIGHT_FULL;
static const int FIRST_NEED   = 7;
static const int FIRST_CREDITS = 6;
static const int NO_FIGURE    = -1;
static const unsigned MARKER  = 0xA5A5A5u;

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------

struct Gate {
  int number, dispatch, channel, tag, shape, length, step, start;
};

struct Scenario {
  int cycles = 400;
  int part = 0;
  int host_read = 0;
  int write_percent = 0;
  int seed = 1;
  std::vector<Gate> gates;
};

static bool read_scenario(const char* path, Scenario& scenario) {
  FILE* file = fopen(path, "r");
  if (!file) return false;
  char line[256];
  bool good = true;
  while (fgets(line, sizeof line, file)) {
    char key[32];
    if (sscanf(line, "%31s", key) != 1 || key[0] == '#') continue;
    if (!strcmp(key, "cycles")) good &= sscanf(line, "%*s %d", &scenario.cycles) == 1;
    else if (!strcmp(key, "part")) good &= sscanf(line, "%*s %d", &scenario.part) == 1;
    else if (!strcmp(key, "host_read")) good &= sscanf(line, "%*s %d", &scenario.host_read) == 1;
    else if (!strcmp(key, "host_write"))
      good &= sscanf(line, "%*s %d %d", &scenario.write_percent, &scenario.seed) == 2;
    else if (!strcmp(key, "gate")) {
      Gate g;
      g.number = (int)scenario.gates.size() + 1;
      good &= sscanf(line, "%*s %d %d %d %d %d %d %d", &g.dispatch, &g.channel, &g.tag, &g.shape,
                     &g.length, &g.step, &g.start) == 7;
      good &= g.channel >= 0 && g.channel < CHANNELS;
      scenario.gates.push_back(g);
    } else good = false;
  }
  fclose(file);
  return good;
}

// ----------------------------------------------------------------------------
// Findings
// ----------------------------------------------------------------------------

enum Kind { UNDERRUN, LATE_FIRST, LOST, MISPLACED, FAULT };

struct Findings {
  int errors = 0, underruns = 0, late_first = 0, lost = 0, misplaced = 0, faults = 0;
  int queue_drops = 0, foreign_drops = 0, unfetched_starts = 0, ahead_starts = 0;
  int largest_due = 0, largest_stale = 0, largest_backlog = 0, credit_waits = 0;
  int least_margin = NO_FIGURE, pressed_reads = NO_FIGURE, least_slack = NO_FIGURE;
  int late_marks = NO_FIGURE, overloaded_cycles = NO_FIGURE;
  std::vector<std::string> lines;

  static void lower(int& figure, int value) {
    if (figure == NO_FIGURE || value < figure) figure = value;
  }

  void error(Kind kind, int cycle, const char* format, ...) {
    errors++;
    if (kind == UNDERRUN) underruns++;
    else if (kind == LATE_FIRST) late_first++;
    else if (kind == LOST) lost++;
    else if (kind == MISPLACED) misplaced++;
    else faults++;
    // Underruns are always shown, because the runners name the gates that
    // ended early from them. A gate ends at its first underrun.
    if (kind != UNDERRUN && (int)lines.size() >= ERRORS_SHOWN) return;
    char text[400];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    static const char* names[] = {"UNDERRUN", "LATE_FIRST", "LOST", "MISPLACED", "FAULT"};
    char line[480];
    snprintf(line, sizeof line, "ERROR @%d %s %s", cycle, names[kind], text);
    lines.push_back(line);
  }
};

// ----------------------------------------------------------------------------
// Channel side
// ----------------------------------------------------------------------------

struct Word {
  int tag, address, arrival;
  bool first;
};

struct Pending {
  Gate gate;
  bool ready;
};

struct Channel {
  std::deque<Pending> pending;
  std::deque<Word> fifo;
  bool word_in = false;
  Word input;
  bool playing = false;
  Gate gate;
  int started_at = 0;
  int next_word = 0;
  int returns = 0;
  int credit = 0;
};

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

struct Bench {
  Scenario scenario;
  Findings found;
  VerilatedContext context;
  Venvelope_fetch* top;
  Channel channels[CHANNELS];

  std::map<int, Gate> requested;
  std::deque<Gate> waiting;
  std::map<int, Gate> dispatched;
  int first_outstanding = 0;
  std::map<int, std::vector<Gate>> arrivals;
  std::vector<int> time_seen;

  // fetch side, as the testbench follows it
  long outstanding[CHANNELS] = {0};
  std::deque<Gate> queued[CHANNELS];
  bool gate_on[CHANNELS] = {false};
  Gate fetch_gate[CHANNELS];
  bool gate_unfetched[CHANNELS] = {false};
  int first_read[CHANNELS];
  std::set<int> ended_tags[CHANNELS];
  std::map<int, bool> unfetched_gate;
  std::vector<int> age;

  // need order, as the testbench follows it
  int reads_ahead[CHANNELS] = {0};
  int reads_done[CHANNELS] = {0};
  int started_at[CHANNELS] = {0};
  bool past_need[CHANNELS] = {false};
  int slack_model[CHANNELS] = {0};
  int near_before[CHANNELS] = {0};
  bool moved_model[CHANNELS] = {false};
  uint64_t age_before = 0;

  // first-word queue: start field and start-now mark of each entry
  std::deque<std::pair<int, bool>> first_queue;

  // late gates and the overload, as the testbench follows them
  bool words_to_read[CHANNELS] = {false};
  bool late_model[CHANNELS] = {false};
  bool late_before[CHANNELS] = {false};
  int weight_model[CHANNELS] = {0};
  int need_step_model[CHANNELS];
  int step_now[CHANNELS] = {0};
  bool tick_now[CHANNELS] = {false};
  bool overloaded_model = false;
  bool overloaded_before = false;
  int load_before = 0;

  Bench() : top(new Venvelope_fetch(&context)) {
    for (int c = 0; c < CHANNELS; c++) {
      age.push_back(c);
      first_read[c] = -1;
      need_step_model[c] = -1;
      for (int d = 0; d < CHANNELS; d++)
        if (c < d) age_before |= 1ull << (c * CHANNELS + d);
    }
  }
  ~Bench() { delete top; }

  void power_on() {
    top->clk = 0;
    top->reset = 1;
    top->scan_en = 0;
    top->part_index = scenario.part;
    top->time_low = 0;
    top->first_valid = 0;
    top->host_write = 0;
    top->host_read = 0;
    top->env_credit = 0;
    for (int i = 0; i < 3; i++) {
      top->clk = 0;
      top->eval();
      top->clk = 1;
      top->eval();
    }
    top->clk = 0;
    top->reset = 0;
    top->eval();
  }

  void write_host(int address) {
    top->host_write = 1;
    top->host_address = address;
    for (int w = 0; w < 4; w++) top->host_data[w] = 0;
    top->host_data[0] = (MARKER << 8) | address;
  }

  // Drive
  void drive(int n) {
    top->time_low = n & 0xFF;
    top->first_valid = 0;

    // The dispatch holds six first-word credits for the partition and
    // sends one request a cycle. A request that finds none waits.
    auto it = requested.find(n);
    if (it != requested.end()) waiting.push_back(it->second);
    bool send = !waiting.empty() && first_outstanding < FIRST_CREDITS;
    found.credit_waits += (int)waiting.size() - send;
    first_outstanding += (int)send - (int)top->first_served;
    if (send) {
      dispatched[n] = waiting.front();
      waiting.pop_front();
      const Gate& g = dispatched[n];
      top->first_valid = 1;
      top->first_channel = g.channel;
      top->first_tag = g.tag;
      top->first_shape = g.shape;
      top->first_length = g.length;
      // time_q is time_low one cycle late, so a start field of S - 1 starts
      // the gate at the fetch in cycle S.
      top->first_start = (g.start - 1) & 0xFF;
      top->first_now = 0;
#ifdef FORM_STEP
      top->first_step = g.step;
#endif
      arrivals[n + CHANNEL_LAG].push_back(g);
    }

    // One host read waits for every host slot. The random writes come from
    // the C library's generator, so a seed gives the same run everywhere
    // with this library.
    top->host_read = 0;
    top->host_write = 0;
    if (scenario.host_read && (int)FETCH(slot_phase) == ((scenario.part + 2) & 3)) {
      top->host_read = 1;
      top->host_address = 250;
      top->read_slot = 0;
    }
    if (!top->host_read && scenario.write_percent && rand() % 100 < scenario.write_percent
        && FETCH(data_count) < 1)
      write_host(240 + rand() % 8);

    int credits = 0;
    for (int c = 0; c < CHANNELS; c++) credits |= (channels[c].credit & 1) << c;
    top->env_credit = credits;
    top->clk = 0;
    top->eval();
  }

  // Fetch checks
  void observe(int n) {
    int started = FETCH(started), sent = FETCH(sent), ahead = FETCH(ahead);
    int counted = FETCH(credit_q), push = FETCH(push);
#ifdef FORM_HELD
    int unfetched = FETCH(unfetched), served = FETCH(served);
    int held = FETCH(held), urgent = FETCH(urgent);
#else
    int unfetched = started & ~ahead, served = 0, held = 0, urgent = 0;
#endif
    uint64_t older = AGE_ORDER;
    time_seen[n] = FETCH(time_q);

#ifdef FORM_NEED_ORDER
    observe_need(n);
#endif

    // credit count
    for (int c = 0; c < CHANNELS; c++) {
      int credits = (FETCH(credits) >> (2 * c)) & 3;
      int due = (FETCH(due) >> (4 * c)) & 15;
      int hold = (held >> c) & 1;
      if (due != outstanding[c])
        found.error(FAULT, n, "ch%d due=%d but %ld words read and not counted back", c, due, outstanding[c]);
      if (outstanding[c] < 0 || outstanding[c] > 15)
        found.error(FAULT, n, "ch%d %ld words outstanding, outside 0..15 (due wraps)", c, outstanding[c]);
      if (credits + hold > FIFO_DEPTH) found.error(FAULT, n, "ch%d credits=%d held=%d above two", c, credits, hold);
      int in_use = FIFO_DEPTH - credits - hold;
      int stale = due - in_use;
      if (in_use < 0 || stale < 0 || stale > due)
        found.error(FAULT, n, "ch%d stale=%d (due %d, in use %d) wraps", c, stale, due, in_use);
      found.largest_due = std::max(found.largest_due, due);
      found.largest_stale = std::max(found.largest_stale, std::max(stale, 0));
      if (hold && !((urgent >> c) & 1) && !((served >> c) & 1))
        found.error(FAULT, n, "ch%d held without urgent or served", c);
    }

    // age order
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < CHANNELS; d++) {
        if (c == d) continue;
        bool expected = std::find(age.begin(), age.end(), c) < std::find(age.begin(), age.end(), d);
        int bit = (older >> (c * CHANNELS + d)) & 1;
        if (bit != expected) found.error(FAULT, n, AGE_NAME "[%d][%d]=%d against the age order", c, d, bit);
      }

    // continuation reads
    int read_channel = -1, read_tag = -1;
    if (FETCH(continue_go)) {
      int c = FETCH(pick_channel);
      int tag = (FETCH(word_tag) >> (4 * c)) & 15;
      bool starting = (started >> c) & 1;
      read_channel = c;
      read_tag = tag;
      if (sent != (1 << c)) found.error(FAULT, n, "sent=%02x does not match the pick (ch%d)", sent, c);
      if (!starting && ended_tags[c].count(tag))
        found.error(FAULT, n, "ch%d read for tag %d of a gate ended at the fetch", c, tag);
#ifdef FORM_HELD
      if (gate_on[c] && !starting && tag == fetch_gate[c].tag && gate_unfetched[c]) {
        if (first_read[c] == -1) first_read[c] = n;
        else if (first_read[c] >= 0) {
          if (n - first_read[c] < 2)
            found.error(FAULT, n, "ch%d urgent gate read again %d cycle after its first read", c, n - first_read[c]);
          first_read[c] = -2;
        }
      }
#endif
    }

    // reads of the started gate and of the head fetched ahead
    bool head_read = false;
    if (read_channel >= 0) {
      int c = read_channel;
      if (!queued[c].empty() && read_tag == queued[c].front().tag) {
        head_read = true;
        reads_ahead[c]++;
      } else if (gate_on[c] && read_tag == fetch_gate[c].tag) {
        reads_done[c]++;
      }
    }

#ifdef FORM_NEED_ORDER
    mark_late(started, read_channel);
    count_slack(started, sent, read_channel, head_read);
#endif

    // starts at the fetch
    for (int c = 0; c < CHANNELS; c++) {
      if (!((started >> c) & 1)) continue;
      if (queued[c].empty()) {
        found.error(FAULT, n, "ch%d starts at the fetch with no command queued", c);
        continue;
      }
      Gate g = queued[c].front();
      queued[c].pop_front();
      reads_done[c] = reads_ahead[c];
      reads_ahead[c] = 0;
      started_at[c] = n;
      past_need[c] = false;
      if (gate_on[c]) ended_tags[c].insert(fetch_gate[c].tag);
      gate_on[c] = true;
      fetch_gate[c] = g;
      gate_unfetched[c] = (unfetched >> c) & 1;
      first_read[c] = -1;
      if (gate_unfetched[c]) found.unfetched_starts++;
      else found.ahead_starts++;
      unfetched_gate[g.number] = gate_unfetched[c];
    }
    if (top->first_valid) {
      int c = top->first_channel;
      ended_tags[c].erase(top->first_tag);
      if ((push >> c) & 1) queued[c].push_back(dispatched[n]);
    }

    // Unfetched starts go to the front in the held form. Other starts and
    // the served gates go to the back, each group in channel order.
    std::vector<int> front, middle, back;
    for (int c = 0; c < CHANNELS; c++) {
      bool start = (started >> c) & 1;
      if (start && ((unfetched >> c) & 1) && UNFETCHED_FIRST) front.push_back(c);
      else if (start || ((served >> c) & 1)) back.push_back(c);
    }
    for (int c : age)
      if (std::find(front.begin(), front.end(), c) == front.end()
          && std::find(back.begin(), back.end(), c) == back.end())
        middle.push_back(c);
    age = front;
    age.insert(age.end(), middle.begin(), middle.end());
    age.insert(age.end(), back.begin(), back.end());

    for (int c = 0; c < CHANNELS; c++) outstanding[c] += ((sent >> c) & 1) - ((counted >> c) & 1);
  }

#ifdef FORM_NEED_ORDER
#ifdef FORM_SLACK
  // A field of a register wider than 64 bits
  template <typename Wide>
  static int wide_field(const Wide& value, int lsb, int width) {
    int word = lsb / 32, shift = lsb % 32;
    uint64_t bits = value[word];
    if (shift + width > 32) bits |= (uint64_t)value[word + 1] << 32;
    return (int)((bits >> shift) & ((1u << width) - 1));
  }
#else
  // Step of the words that a channel reads, the head's once it is fetched
  // ahead
  int channel_step(int c, int ahead) const {
    if ((ahead >> c) & 1) return queued[c].empty() ? 0 : queued[c].front().step;
    return gate_on[c] ? fetch_gate[c].step : 0;
  }
#endif

  // Need order checks, on the registers of this cycle
  void observe_need(int n) {
    uint64_t older = FETCH(older), age_now = FETCH(age);
    int ahead = FETCH(ahead), late = FETCH(late), moved = FETCH(moved_q);
    int words_left_of[CHANNELS], slack_of[CHANNELS], near_of[CHANNELS], cycles_of[CHANNELS];
    if (found.late_marks == NO_FIGURE) found.pressed_reads = found.late_marks = found.overloaded_cycles = 0;
#ifdef FORM_RELEASE
    uint64_t order = FETCH(order), slack_bits = FETCH(slack);
    int ticks = FETCH(tick);
#else
    uint64_t order = older, weights = FETCH(weight);
#endif

    // slack count and its bound
    for (int c = 0; c < CHANNELS; c++) {
      const Gate& g = fetch_gate[c];
#ifdef FORM_RELEASE
      step_now[c] = channel_step(c, ahead);
      tick_now[c] = (time_seen[n] & ((1 << step_now[c]) - 1)) == 0;
      if ((bool)((ticks >> c) & 1) != tick_now[c])
        found.error(FAULT, n, "ch%d tick=%d against %d (time %d, step %d)", c, (ticks >> c) & 1, tick_now[c],
                    time_seen[n], step_now[c]);
      // The simulator keeps no net of near, which the order and pressed
      // show instead.
      slack_of[c] = (slack_bits >> (5 * c)) & 31;
      near_of[c] = std::min(slack_of[c] << step_now[c], NEAR_TOP);
      cycles_of[c] = slack_of[c] << step_now[c];
      int bound_cycles = slack_of[c] << g.step;
#else
      slack_of[c] = wide_field(FETCH(slack), 12 * c, 12);
      near_of[c] = std::min(slack_of[c], NEAR_TOP);
      cycles_of[c] = slack_of[c];
      int bound_cycles = slack_of[c];
#endif
      words_left_of[c] = (FETCH(words_left) >> (6 * c)) & 63;
      if (slack_of[c] != slack_model[c])
        found.error(FAULT, n, "ch%d slack=%d but the count gives %d", c, slack_of[c], slack_model[c]);
      if (!gate_on[c] || past_need[c] || n <= started_at[c] || reads_done[c] >= g.length) continue;
      // A word read in cycle n is stored at the end of n + 5, so the last
      // read for a need in N is at N - 6, where the count may still be 0.
      int need = started_at[c] + CHANNEL_LAG + 1 + ((8 * (reads_done[c] + 1) - 1) << g.step);
      int bound = need - STORE_LAG - n + READ_SPARE;
      if (n > need - STORE_LAG) past_need[c] = true;
      else if (bound_cycles > bound)
        found.error(FAULT, n, "ch%d slack=%d (%d cycles) above the %d cycles left to the last read of word %d of "
                    "gate %d", c, slack_of[c], bound_cycles, bound, reads_done[c] + 1, g.number);
    }

    // a channel that started or was read in the cycle before
    for (int c = 0; c < CHANNELS; c++)
      if ((bool)((moved >> c) & 1) != moved_model[c])
        found.error(FAULT, n, "ch%d moved_q=%d against %d", c, (moved >> c) & 1, moved_model[c]);
    if (FETCH(continue_go) && moved_model[FETCH(pick_channel)])
      found.error(FAULT, n, "ch%d read in the cycle after it started or was read", (int)FETCH(pick_channel));

    // started gates with words to read, and their need of the cycle before
    int load = 0;
#ifdef FORM_RELEASE
    int full = FETCH(full_need), part = FETCH(part_need);
#endif
    for (int c = 0; c < CHANNELS; c++) {
      words_to_read[c] = gate_on[c] && reads_done[c] < fetch_gate[c].length;
      bool counted = words_left_of[c] && !((ahead >> c) & 1);
      if (counted != words_to_read[c])
        found.error(FAULT, n, "ch%d words_left=%d ahead=%d, but gate %d has %d of %d words read", c,
                    words_left_of[c], (ahead >> c) & 1, fetch_gate[c].number, reads_done[c], fetch_gate[c].length);
#ifdef FORM_RELEASE
      int step = need_step_model[c];
      bool full_model = step == 0, part_model = step >= 1 && step <= 4;
      if ((bool)((full >> c) & 1) != full_model || (bool)((part >> c) & 1) != part_model)
        found.error(FAULT, n, "ch%d full_need=%d part_need=%d against %d and %d (step %d)", c, (full >> c) & 1,
                    (part >> c) & 1, full_model, part_model, step);
      if (step >= 0) load += WEIGHT_FULL >> step;
#else
      int weight = (weights >> (5 * c)) & 31;
      if (weight != weight_model[c])
        found.error(FAULT, n, "ch%d weight=%d against %d", c, weight, weight_model[c]);
      load += weight_model[c];
#endif
    }

    // late marks and the overload, registered in the cycle before
    for (int c = 0; c < CHANNELS; c++)
      if ((bool)((late >> c) & 1) != late_model[c])
        found.error(FAULT, n, "ch%d late=%d against %d", c, (late >> c) & 1, late_model[c]);
    if ((bool)FETCH(overloaded) != overloaded_model)
      found.error(FAULT, n, "overloaded=%d against %d (load %d in the cycle before)", (int)FETCH(overloaded),
                  overloaded_model, load_before);
    if (overloaded_model) found.overloaded_cycles++;

    // The order register follows the late marks, near view and age of the
    // cycle before, or that age alone while overloaded.
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < CHANNELS; d++) {
        if (c == d) continue;
        bool by_age = (age_before >> (c * CHANNELS + d)) & 1;
#ifdef FORM_RELEASE
        int near_c = near_before[c] >> 1, near_d = near_before[d] >> 1;
#else
        int near_c = near_before[c], near_d = near_before[d];
#endif
        bool expected = near_c < near_d || (near_c == near_d && by_age);
        const char* rule = "the need order";
        if (overloaded_before) {
          expected = by_age;
          rule = "the age order while overloaded";
        } else if (late_before[c] != late_before[d]) {
          expected = late_before[d];
          rule = "a late gate last";
        }
        int bit = (order >> (c * CHANNELS + d)) & 1;
        if (bit != expected) found.error(FAULT, n, "%s[%d][%d]=%d against %s", ORDER_NAME, c, d, bit, rule);
#ifdef FORM_RELEASE
        int pair = (older >> (c * CHANNELS + d)) & 1;
        if (c < d && pair != expected)
          found.error(FAULT, n, "older[%d][%d]=%d against %s, above the diagonal", c, d, pair, rule);
#endif
      }

#ifdef FORM_RELEASE
    // Below the diagonal older holds the age order. Both views are clear on
    // the diagonal.
    for (int c = 0; c < CHANNELS; c++) {
      for (int d = 0; d < c; d++) {
        bool expected = std::find(age.begin(), age.end(), c) < std::find(age.begin(), age.end(), d);
        int pair = (older >> (c * CHANNELS + d)) & 1;
        if (pair != expected)
          found.error(FAULT, n, "older[%d][%d]=%d against the age order, below the diagonal", c, d, pair);
      }
      int diagonal = c * (CHANNELS + 1);
      if (((order >> diagonal) & 1) || ((age_now >> diagonal) & 1))
        found.error(FAULT, n, "order[%d][%d]=%d age[%d][%d]=%d on the diagonal", c, c, (int)((order >> diagonal) & 1),
                    c, c, (int)((age_now >> diagonal) & 1));
    }
#endif
    std::copy(near_of, near_of + CHANNELS, near_before);
    age_before = age_now;
    std::copy(late_model, late_model + CHANNELS, late_before);
    overloaded_before = overloaded_model;

    // A started gate close to its need, unless it is late, has just moved
    // or the partition is overloaded
    bool pressed = false;
    for (int c = 0; c < CHANNELS; c++) {
      int credits = (FETCH(credits) >> (2 * c)) & 3;
      if (words_to_read[c] && credits && !moved_model[c] && !late_model[c] && !overloaded_model
          && near_of[c] < PRESS_SLACK)
        pressed = true;
    }
    if (pressed != (bool)FETCH(pressed)) found.error(FAULT, n, "pressed=%d against %d", (int)FETCH(pressed), pressed);

    // The head of the first-word queue is urgent within four cycles of
    // its need, three before its start at the fetch. In the release form a
    // start-now first word is never urgent, and in the tick and slack forms
    // always.
    bool pending = !first_queue.empty(), urgent = false;
    if (pending) {
      int left = (first_queue.front().first - ((n - 1) & 0xFF)) & 0xFF;
      bool now = first_queue.front().second;
      urgent = left >= 128 || left < FIRST_NEED;
#if defined(FORM_RELEASE) && !defined(FORM_TICK)
      urgent = urgent && !now;
#else
      urgent = urgent || now;
#endif
      if (urgent != (bool)FETCH(first_urgent))
        found.error(FAULT, n, "first_urgent=%d against %d (%d cycles left)", (int)FETCH(first_urgent), urgent, left);
    }
    if (pending != (bool)FETCH(first_pending))
      found.error(FAULT, n, "first_pending=%d against %zu entries", (int)FETCH(first_pending), first_queue.size());
    bool first_go = pending && !FETCH(host_go) && !(pressed && !urgent);
    if (first_go != (bool)FETCH(first_go))
      found.error(FAULT, n, "first_go=%d against %d (pressed %d, urgent %d)", (int)FETCH(first_go), first_go,
                  pressed, urgent);
    if (pressed && pending && !urgent && FETCH(continue_go)) found.pressed_reads++;
    if (FETCH(continue_go)) {
      int c = FETCH(pick_channel);
      if (!((ahead >> c) & 1) && !((FETCH(started) >> c) & 1)) Findings::lower(found.least_slack, cycles_of[c]);
    }
    if (FETCH(first_go) && pending) first_queue.pop_front();
    if (top->first_valid) first_queue.push_back({(int)top->first_start, (bool)top->first_now});

    overloaded_model = load > LOAD_LIMIT;
    load_before = load;
    for (int c = 0; c < CHANNELS; c++) {
      weight_model[c] = words_to_read[c] ? WEIGHT_FULL >> fetch_gate[c].step : 0;
      need_step_model[c] = words_to_read[c] ? fetch_gate[c].step : -1;
    }
  }

  // A started gate that could be read with its slack at 0, in the release
  // form in a cycle with a tick, and is not stays late until its channel's
  // next start.
  void mark_late(int started, int read_channel) {
    for (int c = 0; c < CHANNELS; c++) {
      int credits = (FETCH(credits) >> (2 * c)) & 3;
      bool missed = words_to_read[c] && credits && !moved_model[c] && slack_model[c] == 0 && c != read_channel;
#ifdef FORM_RELEASE
      missed = missed && tick_now[c];
#endif
      bool next = !((started >> c) & 1) && (late_model[c] || missed);
      if (next && !late_model[c]) found.late_marks++;
      late_model[c] = next;
    }
  }

  // Slack of the next cycle, as the Design Specification, section 6, counts
  // it, and the channels that move in this cycle
  void count_slack(int started, int sent, int read_channel, bool head_read) {
    for (int c = 0; c < CHANNELS; c++) {
      bool read = c == read_channel;
      moved_model[c] = ((started | sent) >> c) & 1;
#ifdef FORM_RELEASE
      int next = slack_model[c] - tick_now[c];
      if ((started >> c) & 1) {
        if (queued[c].empty()) continue;
        int step = queued[c].front().step;
        int words = 1 + reads_ahead[c];
        next = WORD_TICKS * words - START_SHORT + (step != 0);
      } else if ((sent >> c) & 1) {
        next = slack_model[c] > READ_TOP ? SLACK_TOP : slack_model[c] + WORD_TICKS - tick_now[c];
      }
#else
      int next = slack_model[c] - 1;
      if ((started >> c) & 1) {
        if (queued[c].empty()) continue;
        int step = queued[c].front().step;
        int kept = reads_ahead[c] - (read && head_read);
        next = (8 << step) * (1 + kept) - (1 << step) - 2 + (read && head_read ? 8 << step : 0);
      } else if ((sent >> c) & 1) {
        int step = head_read && !queued[c].empty() ? queued[c].front().step : fetch_gate[c].step;
        next = slack_model[c] + (8 << step) - 1;
      }
#endif
      slack_model[c] = std::min(std::max(next, 0), SLACK_TOP);
    }
  }
#endif

  // Channel cycle, in the order of channel.sv. The FIFO and the pending
  // commands are registers, so a word that arrives in this cycle is stored
  // at its end and is seen from the next cycle on.
  void run_channel(int c, int n) {
    Channel& ch = channels[c];
    int events = 0;

    // tags live at the start of the cycle
    std::set<int> live;
    if (ch.playing) live.insert(ch.gate.tag);
    for (const Pending& p : ch.pending) live.insert(p.gate.tag);

    // The channel's time is the fetch's time_q three cycles late.
    bool start = false;
    if (!ch.pending.empty() && n >= CHANNEL_LAG) {
      int lag = (time_seen[n - CHANNEL_LAG] - (ch.pending.front().gate.start - 1)) & 0xFF;
      start = !(lag & 0x80);
    }

    // command arrival
    int pushed = -1;
    auto arriving = arrivals.find(n);
    if (arriving != arrivals.end())
      for (const Gate& g : arriving->second) {
        if (g.channel != c) continue;
        if ((int)ch.pending.size() - (start ? 1 : 0) < 2) {
          ch.pending.push_back({g, false});
          pushed = (int)ch.pending.size() - 1;
        } else found.queue_drops++;
      }

    // Word arrival. A first word marks a command that does not start in
    // this cycle. A continuation word takes a slot that is free at the
    // start of the cycle.
    size_t stored = ch.fifo.size();
    if (ch.word_in) {
      const Word& w = ch.input;
      if (w.first) {
        for (size_t i = (start ? 1 : 0); i < ch.pending.size(); i++) {
          Pending& p = ch.pending[i];
          if (p.ready || p.gate.tag != w.tag) continue;
          if (w.address != (p.gate.shape & 0xFF))
            found.error(MISPLACED, n, "ch%d first word address %d for gate %d of shape %d", c, w.address,
                        p.gate.number, p.gate.shape);
          p.ready = true;
          break;
        }
      } else {
        bool wanted = live.count(w.tag) || (pushed >= 0 && ch.pending[pushed].gate.tag == w.tag);
        if (wanted && (int)stored < FIFO_DEPTH) ch.fifo.push_back(w);
        else {
          events++;
          if (wanted)
            found.error(LOST, n, "ch%d word address %d tag %d, FIFO full", c, w.address, w.tag);
          else found.foreign_drops++;
        }
      }
    }

    // A start keeps the stored words of its own gate, if it has its first
    // word, and discards the others. Otherwise the stored words of tags that
    // were not live go, such as those of a gate that ended or underran.
    std::deque<Word> kept;
    int new_tag = -1;
    bool plays = false;
    if (start) {
      Pending head = ch.pending.front();
      ch.pending.pop_front();
      plays = head.ready;
      new_tag = head.gate.tag;
      if (!plays) found.error(LATE_FIRST, n, "ch%d gate %d started without its first word", c, head.gate.number);
      ch.playing = plays;
      ch.gate = head.gate;
      ch.started_at = n;
      ch.next_word = 1;
    }
    for (size_t i = 0; i < ch.fifo.size(); i++) {
      const Word& w = ch.fifo[i];
      bool keep = i >= stored || (start ? plays && w.tag == new_tag : live.count(w.tag) > 0);
      if (keep) kept.push_back(w);
      else events++;
    }
    ch.fifo = kept;

    // The points of a gate count from the cycle after its start. Word k of
    // a step-s gate is needed in the first cycle of the last point of word
    // k-1, at its start plus 1 + (8k-1)*2^s, and taken in the last cycle of
    // that point, at its start plus 8k*2^s.
    if (ch.playing && !start) {
      int period = 8 << ch.gate.step;
      int need = ch.started_at + 1 + period * ch.next_word - (1 << ch.gate.step);
      int taken = ch.started_at + period * ch.next_word;
      bool ready = !ch.fifo.empty() && ch.fifo.front().arrival < n;
      if (ch.next_word <= ch.gate.length && n == need) {
        if (!ready) {
          found.error(UNDERRUN, n, "ch%d gate %d word %d step %d %s (start at the channel %d)", c,
                      ch.gate.number, ch.next_word, ch.gate.step,
                      unfetched_gate[ch.gate.number] ? "unfetched" : "ahead", ch.started_at);
          ch.playing = false;
        } else Findings::lower(found.least_margin, need - ch.fifo.front().arrival - 1);
      }
      if (ch.playing && ch.next_word <= ch.gate.length && n == taken) {
        if (!ready) {
          found.error(UNDERRUN, n, "ch%d gate %d word %d step %d emptied before its end", c, ch.gate.number,
                      ch.next_word, ch.gate.step);
          ch.playing = false;
        } else {
          Word w = ch.fifo.front();
          ch.fifo.pop_front();
          events++;
          if (w.tag != ch.gate.tag || w.address != ((ch.gate.shape + ch.next_word) & 0xFF))
            found.error(MISPLACED, n, "ch%d gate %d word %d got tag %d address %d", c, ch.gate.number,
                        ch.next_word, w.tag, w.address);
          ch.next_word++;
        }
      }
      if (ch.playing && n == ch.started_at + period * (ch.gate.length + 1)) ch.playing = false;
    }

    // One credit returns a cycle, the rest wait.
    ch.returns += events;
    found.largest_backlog = std::max(found.largest_backlog, ch.returns);
    ch.credit = ch.returns > 0;
    if (ch.returns > 0) ch.returns--;
  }

  // Word output, taken by the channel's input register
  void take_word(int n) {
    for (int c = 0; c < CHANNELS; c++) channels[c].word_in = false;
    if (!top->env_valid) return;
    Channel& ch = channels[top->env_channel];
    ch.word_in = true;
    ch.input.tag = top->env_tag;
    ch.input.address = top->env_data[0] & 0xFF;
    ch.input.first = top->env_first;
    ch.input.arrival = n + 1;
    if ((top->env_data[0] >> 8) != MARKER) found.error(FAULT, n, "word data %08x lost its marker", top->env_data[0]);
  }

  // Every idle channel must end with both credits and nothing due.
  void check_rest() {
    int n = scenario.cycles;
    for (int c = 0; c < CHANNELS; c++) {
      const Channel& ch = channels[c];
      int credits = (FETCH(credits) >> (2 * c)) & 3;
      int due = (FETCH(due) >> (4 * c)) & 15;
      int left = (FETCH(words_left) >> (6 * c)) & 63;
#ifdef FORM_HELD
      int hold = (FETCH(held) >> c) & 1, urgent = (FETCH(urgent) >> c) & 1;
#else
      int hold = 0, urgent = 0;
#endif
      if (left || ch.returns || ch.playing || !ch.pending.empty()) continue;
      // An unfetched gate with no word to read keeps its credit held.
      if (hold && urgent && credits == 1 && due == 0) continue;
      if (credits != FIFO_DEPTH || due != 0 || hold)
        found.error(FAULT, n, "ch%d at rest with credits=%d due=%d held=%d urgent=%d", c, credits, due, hold, urgent);
    }
  }

  int run() {
    time_seen.assign(scenario.cycles + 16, 0);
    for (const Gate& g : scenario.gates) {
      if (requested.count(g.dispatch)) {
        fprintf(stderr, "two commands in cycle %d\n", g.dispatch);
        return 2;
      }
      requested[g.dispatch] = g;
    }
    srand(scenario.seed);
    power_on();

    for (int n = 0; n < scenario.cycles; n++) {
      top->reset = 0;
      drive(n);
      observe(n);
      for (int c = 0; c < CHANNELS; c++) run_channel(c, n);
      take_word(n);
      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
    }
    check_rest();

    printf("RESULT errors=%d underruns=%d late_first=%d lost=%d misplaced=%d faults=%d queue_drops=%d "
           "foreign_drops=%d unfetched_starts=%d ahead_starts=%d largest_due=%d largest_stale=%d "
           "largest_backlog=%d least_margin=%d pressed_reads=%d least_slack=%d late_marks=%d "
           "overloaded_cycles=%d credit_waits=%d\n",
           found.errors, found.underruns, found.late_first, found.lost, found.misplaced, found.faults,
           found.queue_drops, found.foreign_drops, found.unfetched_starts, found.ahead_starts, found.largest_due,
           found.largest_stale, found.largest_backlog, found.least_margin, found.pressed_reads, found.least_slack,
           found.late_marks, found.overloaded_cycles, found.credit_waits);
    for (const std::string& line : found.lines) printf("%s\n", line.c_str());
    return 0;
  }
};

int main(int argc, char** argv) {
  if (argc != 2) {
    fprintf(stderr, "usage: %s SCENARIO\n", argv[0]);
    return 2;
  }
  Bench bench;
  if (!read_scenario(argv[1], bench.scenario)) {
    fprintf(stderr, "%s: cannot read the scenario\n", argv[1]);
    return 2;
  }
  return bench.run();
}
