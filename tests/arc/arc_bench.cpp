// ----------------------------------------------------------------------
// arc_bench.cpp: arc unit driver and checker, one and two lanes
// ----------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Varc_tb.h"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------

struct Point {
  int32_t x;
  int32_t y;
  int clamped;
};

struct Record {
  int32_t cx;
  int32_t cy;
  uint32_t r;
  int32_t a0;
  int32_t s;
  uint32_t e;
  bool reject = false;
  std::vector<Point> points;
};

struct Run {
  std::string name;
  std::string drain;
  int measure = 0;
  long reset_after = 0;
  long pace = 0;
  std::string vertex;
  std::vector<Record> records;
};

std::vector<Run> read_cases(const char* path) {
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "cannot read %s\n", path);
    std::exit(2);
  }
  std::vector<Run> runs;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "run") {
      Run run;
      words >> run.name >> run.drain >> run.measure >> run.reset_after >> run.pace >> run.vertex;
      runs.push_back(run);
    } else if (key == "rec") {
      Record record;
      long long cx, cy, r, a0, s, e;
      words >> cx >> cy >> r >> a0 >> s >> e;
      record.cx = static_cast<int32_t>(cx);
      record.cy = static_cast<int32_t>(cy);
      record.r = static_cast<uint32_t>(r);
      record.a0 = static_cast<int32_t>(a0);
      record.s = static_cast<int32_t>(s);
      record.e = static_cast<uint32_t>(e);
      runs.back().records.push_back(record);
    } else if (key == "reject") {
      runs.back().records.back().reject = true;
    } else if (key == "points") {
      size_t count = 0;
      words >> count;
      auto& points = runs.back().records.back().points;
      for (size_t i = 0; i < count; i++) {
        long long x, y;
        int c;
        in >> x >> y >> c;
        points.push_back({static_cast<int32_t>(x), static_cast<int32_t>(y), c});
      }
      std::getline(in, line);
    }
  }
  return runs;
}

// ----------------------------------------------------------------------
// Port access for one instance
// ----------------------------------------------------------------------

struct Ports {
  int bit;
  IData* cx;
  IData* cy;
  IData* r;
  IData* a0;
  IData* s;
  IData* e;
  SData* free_words;
  IData* ah_points;
  CData* ao_count;
  CData* ao_clamped;
  IData* p0x;
  IData* p0y;
  IData* p1x;
  IData* p1y;
  CData* ev;
};

int bit_of(CData value, int bit) { return (value >> bit) & 1; }

void set_bit(CData& value, int bit, bool on) {
  value = static_cast<CData>(on ? (value | (1 << bit)) : (value & ~(1 << bit)));
}

// ----------------------------------------------------------------------
// Driver and checker
// ----------------------------------------------------------------------

constexpr int RING_WORDS = 128;
constexpr long STALL_LIMIT = 400000;
constexpr int REPORT_LIMIT = 8;

// A vertex read reaches the packer 46 cycles later (VERTEX_LATENCY less
// PACKER_WRITE_LATENCY), as would a group issued VERTEX_SHADOW cycles
// after the read. The issue event lags the issue by one cycle.
constexpr int VERTEX_TO_PACKER = 48 - 2;
constexpr int VERTEX_SHADOW = 16;
constexpr int HISTORY = 64;

class Driver {
 public:
  Driver(int lanes, Ports ports, const std::vector<Run>& runs)
      : lanes_(lanes), ports_(ports), runs_(runs), random_(lanes * 7919) {
    begin_run(0);
  }

  bool finished() const { return run_ >= runs_.size(); }
  int passed() const { return passed_; }
  int failed() const { return failed_; }

  // Inputs for this cycle, driven while the clock is low
  void drive(Varc_tb* top) {
    bool in_reset = reset_left_ > 0;
    set_bit(top->rst, ports_.bit, in_reset);
    bool paced = sent_ == 0 || run_cycle_ + 1 - taken_cycle_ >= run_pace();
    valid_ = !finished() && !in_reset && !interrupted_ && gap_ == 0 && sent_ < records().size() && paced;
    set_bit(top->arc_valid, ports_.bit, valid_);
    bool read = vertex_read();
    set_bit(top->vertex_read, ports_.bit, read);
    reads_.push_back(read && !in_reset);
    reads_.pop_front();
    if (valid_) {
      const Record& record = records()[sent_];
      *ports_.cx = static_cast<IData>(record.cx);
      *ports_.cy = static_cast<IData>(record.cy);
      *ports_.r = record.r;
      *ports_.a0 = static_cast<IData>(record.a0);
      *ports_.s = static_cast<IData>(record.s);
      *ports_.e = record.e;
    }
    *ports_.free_words = static_cast<SData>(reported_free_);
  }

  // Outputs of this cycle, read before the rising edge
  void sample(Varc_tb* top, uint64_t cycle) {
    if (reset_left_ > 0) {
      reset_left_--;
      return;
    }
    if (finished()) {
      return;
    }
    if (gap_ > 0) {
      gap_--;
      return;
    }
    run_cycle_++;

    bool ready = bit_of(top->arc_ready, ports_.bit);
    if (valid_ && ready) {
      sent_++;
      progress_ = run_cycle_;
      taken_cycle_ = run_cycle_;
    }

    check_shadow(top);
    check_points(top);
    check_header(top);
    if (bit_of(top->arc_done, ports_.bit)) {
      done_count_++;
    }
    if (bit_of(top->arc_busy, ports_.bit) == bit_of(top->arc_idle, ports_.bit)) {
      error(-1, "arc_busy equals arc_idle");
    }

    // Issue rate
    int issued = *ports_.ev;
    if (issued != 0) {
      if (issued_points_ == 0) {
        first_issue_ = cycle;
      }
      last_issue_ = cycle;
      issued_points_ += issued;
    }

    update_ring();

    if (interrupted_) {
      after_reset(top);
      return;
    }
    if (run().reset_after > 0 && run_cycle_ == run().reset_after) {
      reset_left_ = 3;
      interrupted_ = true;
      quiet_cycles_ = 0;
      return;
    }
    if (run_complete(top)) {
      finish_run();
      return;
    }
    if (run_cycle_ - progress_ > STALL_LIMIT) {
      error(-1, "no progress");
      finish_run();
    }
  }

 private:
  const Run& run() const { return runs_[run_]; }
  const std::vector<Record>& records() const { return runs_[run_].records; }
  long run_pace() const { return finished() ? 0 : runs_[run_].pace; }

  // Vertex reads of a path beside the arcs: every second cycle, or at
  // random but never in two cycles running, as the issuer reads
  bool vertex_read() {
    if (finished() || run().vertex == "none") {
      return false;
    }
    bool previous = reads_.back();
    if (run().vertex == "full") {
      return !previous;
    }
    return !previous && (random_() % 2) == 0;
  }

  bool read_before(int cycles) const { return reads_[HISTORY - 1 - cycles]; }

  // No group reaches the packer together with a vertex, and with reads
  // at full rate the lanes idle only in shadowed cycles
  void check_shadow(Varc_tb* top) {
    bool vertex_here = read_before(VERTEX_TO_PACKER);
    if (vertex_here) {
      vertex_arrivals_++;
    }
    if (bit_of(top->ao_valid, ports_.bit)) {
      if (vertex_here) {
        groups_with_vertex_++;
        error(static_cast<long>(point_record_), "group output in the cycle of a vertex at the packer");
      }
      if (read_before(VERTEX_TO_PACKER + 1)) {
        groups_after_vertex_++;
      }
    }
    bool issued = *ports_.ev != 0;
    bool shadowed = read_before(VERTEX_SHADOW + 1);
    if (issued && shadowed) {
      shadowed_issues_++;
      error(-1, "group issued in a shadowed cycle");
    }
    if (issued_points_ != 0) {
      if (issued) {
        idle_lane_cycles_ += idle_pending_;
        idle_pending_ = 0;
      } else if (!shadowed) {
        idle_pending_++;
      }
    }
  }

  void begin_run(size_t index) {
    run_ = index;
    if (finished()) {
      return;
    }
    size_t count = records().size();
    sent_ = 0;
    header_ = 0;
    point_record_ = 0;
    point_index_ = 0;
    done_count_ = 0;
    run_cycle_ = 0;
    progress_ = 0;
    taken_cycle_ = 0;
    issued_points_ = 0;
    first_issue_ = 0;
    last_issue_ = 0;
    run_errors_ = 0;
    vertex_arrivals_ = 0;
    groups_after_vertex_ = 0;
    groups_with_vertex_ = 0;
    shadowed_issues_ = 0;
    idle_lane_cycles_ = 0;
    idle_pending_ = 0;
    interrupted_ = false;
    header_seen_.assign(count, false);
    complete_.assign(count, false);
    record_bad_.assign(count, false);
    gap_ = 4;
  }

  void error(long record, const std::string& text) {
    run_errors_++;
    if (record >= 0) {
      record_bad_[record] = true;
    }
    if (run_errors_ <= REPORT_LIMIT) {
      std::printf("lanes %d run %s record %ld: %s\n", lanes_, run().name.c_str(), record, text.c_str());
    }
  }

  void check_points(Varc_tb* top) {
    if (!bit_of(top->ao_valid, ports_.bit)) {
      return;
    }
    progress_ = run_cycle_;
    while (point_record_ < records().size() && complete_[point_record_]) {
      point_record_++;
    }
    if (point_record_ >= records().size() || !header_seen_[point_record_]) {
      error(static_cast<long>(point_record_), "points before their header");
      return;
    }
    const Record& record = records()[point_record_];
    long id = static_cast<long>(point_record_);
    size_t left = record.points.size() - point_index_;
    size_t count = *ports_.ao_count;
    size_t expect = left < static_cast<size_t>(lanes_) ? left : static_cast<size_t>(lanes_);
    if (count != expect) {
      error(id, "ao_count " + std::to_string(count) + ", expected " + std::to_string(expect));
      count = expect;
    }

    int clamped = 0;
    for (size_t j = 0; j < count; j++) {
      const Point& want = record.points[point_index_ + j];
      int32_t x = static_cast<int32_t>(j == 0 ? *ports_.p0x : *ports_.p1x);
      int32_t y = static_cast<int32_t>(j == 0 ? *ports_.p0y : *ports_.p1y);
      if (x != want.x || y != want.y) {
        std::ostringstream text;
        text << "point " << point_index_ + j << " (" << x << ", " << y << "), expected ("
             << want.x << ", " << want.y << ")";
        error(id, text.str());
      }
      clamped += want.clamped;
      if ((point_index_ + j) % 2 == 0) {
        arriving_++;
      }
    }
    if (static_cast<int>(*ports_.ao_clamped) != clamped) {
      error(id, "ao_clamped " + std::to_string(*ports_.ao_clamped) + ", expected " + std::to_string(clamped));
    }

    point_index_ += count;
    bool last = point_index_ == record.points.size();
    if (bit_of(top->ao_last, ports_.bit) != static_cast<int>(last)) {
      error(id, "ao_last wrong at point " + std::to_string(point_index_ - 1));
    }
    if (last) {
      complete_[point_record_] = true;
      point_record_++;
      point_index_ = 0;
    }
  }

  void check_header(Varc_tb* top) {
    if (!bit_of(top->ah_valid, ports_.bit)) {
      return;
    }
    progress_ = run_cycle_;
    if (header_ >= records().size()) {
      error(-1, "header without a record");
      return;
    }
    if (header_ >= sent_) {
      error(static_cast<long>(header_), "header before the record's hand-off");
    }
    long id = static_cast<long>(header_);
    for (size_t i = 0; i < header_; i++) {
      if (!complete_[i]) {
        error(id, "header before the end of record " + std::to_string(i));
        break;
      }
    }
    const Record& record = records()[header_];
    bool reject = bit_of(top->ah_reject, ports_.bit);
    if (reject != record.reject) {
      error(id, std::string("ah_reject ") + (reject ? "1" : "0"));
    } else if (!reject && *ports_.ah_points != record.points.size()) {
      error(id, "ah_points " + std::to_string(*ports_.ah_points) + ", expected " +
                    std::to_string(record.points.size()));
    }
    header_seen_[header_] = true;
    if (record.reject) {
      complete_[header_] = true;
    }
    header_++;
  }

  // Arc ring stand-in: words are counted two cycles after the beat and
  // drained by the chosen pattern.
  void update_ring() {
    bool drain = false;
    if (run().drain == "free") {
      drain = true;
    } else if (run().drain == "slow") {
      drain = (run_cycle_ % 4) == 0;
    } else {
      drain = (random_() % 10) < 3;
    }
    if (drain && occupancy_ > 0) {
      occupancy_--;
    }
    occupancy_ += pending_;
    pending_ = arriving_;
    arriving_ = 0;
    if (occupancy_ > RING_WORDS) {
      error(-1, "arc ring overflow, " + std::to_string(occupancy_) + " words");
      occupancy_ = RING_WORDS;
    }
    reported_free_ = RING_WORDS - occupancy_;
  }

  bool run_complete(Varc_tb* top) const {
    if (sent_ < records().size() || header_ < records().size()) {
      return false;
    }
    for (bool done : complete_) {
      if (!done) {
        return false;
      }
    }
    return bit_of(top->arc_idle, ports_.bit) && !bit_of(top->lane_clock_enable, ports_.bit);
  }

  void finish_run() {
    size_t count = records().size();
    if (done_count_ != count) {
      error(-1, "arc_done pulses " + std::to_string(done_count_) + ", expected " + std::to_string(count));
    }
    if (sent_ != count) {
      error(-1, "hand-offs " + std::to_string(sent_) + ", expected " + std::to_string(count));
    }
    if (run().vertex != "none") {
      std::printf("lanes %d run %-12s %lu vertices at the packer, %lu groups in the cycle after one, "
                  "%lu in the same cycle, %lu issued in a shadowed cycle\n",
                  lanes_, run().name.c_str(), static_cast<unsigned long>(vertex_arrivals_),
                  static_cast<unsigned long>(groups_after_vertex_), static_cast<unsigned long>(groups_with_vertex_),
                  static_cast<unsigned long>(shadowed_issues_));
      if (vertex_arrivals_ == 0 || groups_after_vertex_ == 0) {
        error(-1, "no group came beside the vertex reads");
      }
    }
    size_t points = 0;
    size_t groups = 0;
    size_t paced_span = 0;
    for (size_t i = 0; i < count; i++) {
      size_t n = records()[i].points.size();
      size_t record_groups = (n + lanes_ - 1) / lanes_;
      points += n;
      groups += record_groups;
      if (i + 1 < count) {
        paced_span += record_groups > static_cast<size_t>(run().pace) ? record_groups : run().pace;
      } else if (record_groups > 0) {
        paced_span += record_groups - 1;
      }
      if (complete_[i] && !record_bad_[i]) {
        passed_++;
      } else {
        failed_++;
      }
    }

    // Run-level checks: issue count, ring and status
    bool run_ok = issued_points_ == points && run_errors_ == 0;
    for (size_t i = 0; i < count; i++) {
      run_ok = run_ok && !record_bad_[i];
    }
    if (issued_points_ != points) {
      std::printf("lanes %d run %s: ev_arc_points sum %lu, expected %lu\n", lanes_, run().name.c_str(),
                  static_cast<unsigned long>(issued_points_), static_cast<unsigned long>(points));
    }
    if (run_ok) {
      passed_++;
    } else {
      failed_++;
    }
    std::printf("lanes %d run %-12s %3lu records %6lu points %7ld cycles %s\n", lanes_, run().name.c_str(),
                static_cast<unsigned long>(count), static_cast<unsigned long>(points), run_cycle_,
                run_ok ? "ok" : "FAILED");

    if (run().measure == 3) {
      uint64_t span = last_issue_ - first_issue_;
      double figure = 1000.0 * static_cast<double>(span) * lanes_ / static_cast<double>(points);
      bool rate_ok = issued_points_ == points && idle_lane_cycles_ == 0;
      std::printf("lanes %d FIGURE shadowed_arc_lane_cycles_per_kpoint %.1f (span %lu cycles, %lu points, "
                  "%lu idle cycles outside the vertex shadow) %s\n",
                  lanes_, figure, static_cast<unsigned long>(span), static_cast<unsigned long>(points),
                  static_cast<unsigned long>(idle_lane_cycles_), rate_ok ? "ok" : "FAILED");
      if (rate_ok) {
        passed_++;
      } else {
        failed_++;
      }
    } else if (run().measure == 2) {
      uint64_t span = last_issue_ - first_issue_;
      double figure = 1000.0 * static_cast<double>(span) * lanes_ / static_cast<double>(points);
      bool rate_ok = issued_points_ == points && span <= paced_span;
      std::printf("lanes %d FIGURE short_arc_lane_cycles_per_kpoint %.1f (span %lu cycles, %lu points, "
                  "the pace allows %lu) %s\n",
                  lanes_, figure, static_cast<unsigned long>(span), static_cast<unsigned long>(points),
                  static_cast<unsigned long>(paced_span), rate_ok ? "ok" : "FAILED");
      if (rate_ok) {
        passed_++;
      } else {
        failed_++;
      }
    } else if (run().measure == 1) {
      uint64_t span = last_issue_ - first_issue_;
      double figure = 1000.0 * static_cast<double>(span) * lanes_ / static_cast<double>(points);
      double floor_figure = 1000.0 * static_cast<double>(groups - 1) * lanes_ / static_cast<double>(points);
      bool rate_ok = issued_points_ == points && figure <= 1000.0;
      std::printf("lanes %d FIGURE arc_lane_cycles_per_kpoint %.1f (span %lu cycles, %lu points, "
                  "per-record groups allow %.1f) %s\n",
                  lanes_, figure, static_cast<unsigned long>(span), static_cast<unsigned long>(points),
                  floor_figure, rate_ok ? "ok" : "FAILED");
      if (rate_ok) {
        passed_++;
      } else {
        failed_++;
      }
    }
    begin_run(run_ + 1);
  }

  // After a reset in mid-traffic the unit must be idle and silent
  void after_reset(Varc_tb* top) {
    if (bit_of(top->ah_valid, ports_.bit) || bit_of(top->ao_valid, ports_.bit) ||
        bit_of(top->arc_done, ports_.bit) || *ports_.ev != 0) {
      error(-1, "output after reset");
    }
    if (!bit_of(top->arc_idle, ports_.bit)) {
      error(-1, "busy after reset");
    }
    quiet_cycles_++;
    if (quiet_cycles_ < 50) {
      return;
    }
    bool ok = run_errors_ == 0;
    std::printf("lanes %d run %-12s reset after %ld cycles, %lu records sent, %s\n", lanes_,
                run().name.c_str(), run().reset_after, static_cast<unsigned long>(sent_),
                ok ? "ok" : "FAILED");
    if (ok) {
      passed_++;
    } else {
      failed_++;
    }
    occupancy_ = 0;
    pending_ = 0;
    arriving_ = 0;
    reported_free_ = RING_WORDS;
    begin_run(run_ + 1);
  }

  int lanes_;
  Ports ports_;
  const std::vector<Run>& runs_;
  std::mt19937 random_;

  size_t run_ = 0;
  bool valid_ = false;
  int gap_ = 0;
  int reset_left_ = 0;
  bool interrupted_ = false;
  int quiet_cycles_ = 0;

  size_t sent_ = 0;
  size_t header_ = 0;
  size_t point_record_ = 0;
  size_t point_index_ = 0;
  size_t done_count_ = 0;
  std::deque<bool> reads_ = std::deque<bool>(HISTORY, false);
  uint64_t vertex_arrivals_ = 0;
  uint64_t groups_after_vertex_ = 0;
  uint64_t groups_with_vertex_ = 0;
  uint64_t shadowed_issues_ = 0;
  uint64_t idle_lane_cycles_ = 0;
  uint64_t idle_pending_ = 0;
  std::vector<bool> header_seen_;
  std::vector<bool> complete_;
  std::vector<bool> record_bad_;

  long run_cycle_ = 0;
  long progress_ = 0;
  long taken_cycle_ = 0;
  int run_errors_ = 0;

  uint64_t issued_points_ = 0;
  uint64_t first_issue_ = 0;
  uint64_t last_issue_ = 0;

  int occupancy_ = 0;
  int pending_ = 0;
  int arriving_ = 0;
  int reported_free_ = RING_WORDS;

  int passed_ = 0;
  int failed_ = 0;
};

}  // namespace

// ----------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* cases = argc > 1 ? argv[1] : "cases.txt";
  std::vector<Run> runs = read_cases(cases);

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Varc_tb>(context.get());

  Ports one = {0, &top->arc_cx, &top->arc_cy, &top->arc_r, &top->arc_a0, &top->arc_s, &top->arc_e,
               &top->arc_free_words, &top->ah_points, &top->ao_count, &top->ao_clamped,
               &top->ao_p0_x, &top->ao_p0_y, &top->ao_p1_x, &top->ao_p1_y, &top->ev_arc_points};
  Ports two = {1, &top->arc_cx_2, &top->arc_cy_2, &top->arc_r_2, &top->arc_a0_2, &top->arc_s_2,
               &top->arc_e_2, &top->arc_free_words_2, &top->ah_points_2, &top->ao_count_2,
               &top->ao_clamped_2, &top->ao_p0_x_2, &top->ao_p0_y_2, &top->ao_p1_x_2, &top->ao_p1_y_2,
               &top->ev_arc_points_2};
  Driver drivers[2] = {Driver(1, one, runs), Driver(2, two, runs)};

  // Reset
  top->clk = 0;
  top->rst = 3;
  top->arc_valid = 0;
  top->vertex_read = 0;
  top->arc_free_words = RING_WORDS;
  top->arc_free_words_2 = RING_WORDS;
  for (int i = 0; i < 6; i++) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }

  uint64_t cycle = 0;
  while (!drivers[0].finished() || !drivers[1].finished()) {
    top->clk = 0;
    for (Driver& driver : drivers) {
      driver.drive(top.get());
    }
    top->eval();
    for (Driver& driver : drivers) {
      driver.sample(top.get(), cycle);
    }
    top->clk = 1;
    top->eval();
    cycle++;
  }
  top->final();

  int passed = drivers[0].passed() + drivers[1].passed();
  int failed = drivers[0].failed() + drivers[1].failed();
  std::printf("%lu cycles\n", static_cast<unsigned long>(cycle));
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
