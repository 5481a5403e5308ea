// fsc_gen: seeded case generator for the reference model and the testbenches
//
// Shots are placed with a guard band around every hard edge, so a shot either
// clearly straddles the cut or clearly stays, whatever the table's correction.
// That lets the generator hit a split count exactly instead of on average.
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "fsc_model.h"

namespace {

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}

  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  // Inclusive integer range
  int range(int low, int high) {
    if (high <= low) return low;
    return low + (int)(next() % (uint64_t)(high - low + 1));
  }

  double real(double low, double high) { return low + (high - low) * (double)(next() >> 11) / 9007199254740992.0; }
};

struct Options {
  uint64_t seed = 1;
  int pitch = 1024;
  int margin = 16;
  int columns = 4;
  int stripes = 2;
  std::vector<int> rows{3};
  std::string mix = "small";
  std::vector<int> shots;
  double split = 0.2;
  double corner = 0.2;
  int packet = 16;
  int positions = 2;
  bool stage = false;
  int max_shot = 0;
  long edge_shots = 0;
  std::vector<int> edge_rows;
  std::vector<std::string> faults;
  bool trapezoid = false;
  int term_limit = -1;
  int data_margin = -1;
};

[[noreturn]] void usage(const std::string& message) {
  std::fprintf(stderr, "fsc_gen: %s\n", message.c_str());
  std::fprintf(stderr,
               "usage: fsc_gen --seed N [--pitch L] [--margin M] [--columns C] [--stripes S]\n"
               "               [--rows R[,R...]] [--mix small|dense|mixed] [--shots N[,M]]\n"
               "               [--split F] [--corner F]\n"
               "               [--packet N] [--positions P] [--max-shot W] [--stage]\n"
               "               [--edge-shots T] [--edge-rows A,B]\n"
               "               [--trapezoid [--term-limit T] [--data-margin D]]\n"
               "               [--fault-crc P,R] [--fault-parity B,I,W] [--fault-index S,I]\n");
  std::exit(2);
}

std::vector<int> int_list(const std::string& text) {
  std::vector<int> values;
  std::stringstream stream(text);
  std::string item;
  while (std::getline(stream, item, ',')) {
    char* end = nullptr;
    long value = std::strtol(item.c_str(), &end, 10);
    if (item.empty() || *end) usage("bad number list " + text);
    values.push_back((int)value);
  }
  return values;
}

std::string hex(int64_t value) {
  char text[32];
  if (value < 0) std::snprintf(text, sizeof text, "-0x%llx", (unsigned long long)(-value));
  else std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
  return text;
}

enum Kind { STAY, RIGHT, TOP, CORNER };

struct PlannedShot {
  int subfield;
  Kind kind = STAY;
};

}  // namespace

int main(int argc, char** argv) {
  Options opt;
  bool have_seed = false;
  std::string command = "fsc_gen";
  for (int i = 1; i < argc; ++i) {
    command += " ";
    command += argv[i];
  }

  // Options
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage(arg + " needs a value");
      return argv[++i];
    };
    if (arg == "--seed") opt.seed = std::strtoull(value().c_str(), nullptr, 10), have_seed = true;
    else if (arg == "--pitch") opt.pitch = std::atoi(value().c_str());
    else if (arg == "--margin") opt.margin = std::atoi(value().c_str());
    else if (arg == "--columns") opt.columns = std::atoi(value().c_str());
    else if (arg == "--stripes") opt.stripes = std::atoi(value().c_str());
    else if (arg == "--rows") opt.rows = int_list(value());
    else if (arg == "--mix") opt.mix = value();
    else if (arg == "--shots") opt.shots = int_list(value());
    else if (arg == "--split") opt.split = std::atof(value().c_str());
    else if (arg == "--corner") opt.corner = std::atof(value().c_str());
    else if (arg == "--packet") opt.packet = std::atoi(value().c_str());
    else if (arg == "--positions") opt.positions = std::atoi(value().c_str());
    else if (arg == "--max-shot") opt.max_shot = std::atoi(value().c_str());
    else if (arg == "--stage") opt.stage = true;
    else if (arg == "--edge-shots") opt.edge_shots = std::atol(value().c_str());
    else if (arg == "--edge-rows") opt.edge_rows = int_list(value());
    else if (arg == "--trapezoid") opt.trapezoid = true;
    else if (arg == "--term-limit") opt.term_limit = std::atoi(value().c_str());
    else if (arg == "--data-margin") opt.data_margin = std::atoi(value().c_str());
    else if (arg == "--fault-crc" || arg == "--fault-parity" || arg == "--fault-index") {
      auto numbers = int_list(value());
      std::string kind = arg == "--fault-crc" ? "CRC" : arg == "--fault-parity" ? "PARITY" : "INDEX";
      size_t want = kind == "PARITY" ? 3 : 2;
      if (numbers.size() != want) usage(arg + " takes " + std::to_string(want) + " numbers");
      std::string line = "FAULT " + kind;
      for (int number : numbers) line += " " + std::to_string(number);
      opt.faults.push_back(line);
    } else usage("unknown option " + arg);
  }

  // Checks
  const int guard = 6;
  if (!have_seed) usage("--seed is required");
  if (opt.pitch < 64 || opt.pitch > 4095) usage("--pitch must be 64 to 4095");
  if (opt.margin < (opt.trapezoid ? 0 : 2 * guard) || opt.margin > 255)
    usage(opt.trapezoid ? "--margin must be 0 to 255" : "--margin must be 12 to 255");
  if (!opt.trapezoid && (opt.term_limit >= 0 || opt.data_margin >= 0))
    usage("--term-limit and --data-margin need --trapezoid");
  if (opt.term_limit > 4096) usage("--term-limit must be 0 to 4096");
  if (opt.data_margin > opt.margin) usage("--data-margin must be 0 to --margin");
  if (opt.columns < 2 || opt.columns > 16) usage("--columns must be 2 to 16");
  if (opt.stripes < 1 || opt.stripes > 64) usage("--stripes must be 1 to 64");
  for (int rows : opt.rows)
    if (rows < 1 || rows > 1000) usage("--rows must be 1 to 1000");
  if (opt.mix != "small" && opt.mix != "dense" && opt.mix != "mixed") usage("--mix must be small, dense or mixed");
  if (!opt.shots.empty() && (opt.shots.size() > 2 || opt.shots.front() < 0 || opt.shots.back() < opt.shots.front()))
    usage("--shots takes N or N,M with 0 <= N <= M");
  if (opt.split < 0 || opt.split > 1 || opt.corner < 0 || opt.corner > 1) usage("--split and --corner are fractions");
  if (opt.packet < 1 || opt.packet > 64) usage("--packet must be 1 to 64");
  if (opt.positions < 1 || opt.columns * opt.positions > 4096) usage("--positions out of range");
  if (opt.edge_shots < 0 || opt.edge_shots > 1000000) usage("--edge-shots must be 0 to 1000000");
  if (!opt.edge_rows.empty() && (opt.edge_rows.size() != 2 || opt.edge_rows[0] < 0 || opt.edge_rows[1] < opt.edge_rows[0]))
    usage("--edge-rows takes A,B with 0 <= A <= B");

  const int L = opt.pitch, m = opt.margin, C = opt.columns;
  int largest = L - 2 * m - 1;
  int max_shot = opt.max_shot > 0 ? std::min(opt.max_shot, largest) : std::min(L / 4, largest);
  if (max_shot < 2 * guard + 2) usage("shots too small to split; raise --pitch or --max-shot");
  Random rng(opt.seed);

  // Range of the trapezoid terms: the smaller of the margin budget and the
  // stitching tolerance. The data runs d units into the margin at edges with
  // no later neighbor, the base map moves an edge by at most base units, and
  // rounding takes a quarter unit, so the term |T| L (L + m) 2^-28 gets the
  // rest of m. The tolerance holds every edge to a quarter unit,
  // |T| (L + m) H 2^-28 <= 1/4 for shots up to H. The base map shrinks with
  // small margins, down to the identity at m = 0.
  double base_scale = std::min(1.0, m / 16.0);
  int data_margin = opt.data_margin >= 0 ? opt.data_margin : m / 4;
  double base = base_scale * ((2e-4 + 1e-4) * (L + m) + 1.5);
  double room = m - data_margin - base - 0.25;
  int budget = room <= 0 ? 0 : (int)std::floor(std::ldexp(room, 28) / ((double)L * (L + m)));
  int tolerance = (int)std::floor(std::ldexp(1.0, 26) / ((double)(L + m) * max_shot));
  int term_limit = opt.term_limit >= 0 ? opt.term_limit : std::min({budget, tolerance, 4095});
  auto draw_term = [&]() -> int64_t {
    int pick = rng.range(0, 9);
    if (pick < 2) return std::min(term_limit, 4095);
    if (pick < 4) return -std::min(term_limit, 4096);
    if (pick == 4) return 0;
    return rng.range(-std::min(term_limit, 4096), std::min(term_limit, 4095));
  };

  // Tables: one entry per column and row position in the deflection field
  int table_count = C * opt.positions;
  std::vector<fsc::Coef> tables(table_count);
  for (int index = 0; index < table_count; ++index) {
    int column = index % C, position = index / C;
    fsc::Coef& c = tables[index];
    double scale = opt.trapezoid ? base_scale : 1.0;
    c.gxx = (int64_t)std::llround(std::ldexp(1.0 + scale * rng.real(-2e-4, 2e-4), 22));
    c.gyy = (int64_t)std::llround(std::ldexp(1.0 + scale * rng.real(-2e-4, 2e-4), 22));
    c.gxy = (int64_t)std::llround(std::ldexp(scale * rng.real(-1e-4, 1e-4), 22));
    c.gyx = (int64_t)std::llround(std::ldexp(scale * rng.real(-1e-4, 1e-4), 22));
    c.ox = (int64_t)std::llround(std::ldexp(scale * rng.real(-1.5, 1.5), 8));
    c.oy = (int64_t)std::llround(std::ldexp(scale * rng.real(-1.5, 1.5), 8));
    c.rgxx = fsc::reciprocal_gain(c.gxx);
    c.rgyy = fsc::reciprocal_gain(c.gyy);
    c.fx = (int64_t)(column - C / 2) * L;
    c.fy = (int64_t)(position - opt.positions / 2) * L;
    if (opt.trapezoid) {
      c.txy = draw_term();
      c.tyx = draw_term();
    }
  }

  // Job structure and shot counts
  struct Sub {
    int stripe, row, column;
    bool hard_right, hard_top;
    int count;
    int edge = 0;
  };
  std::vector<int> stripe_rows;
  for (int s = 0; s < opt.stripes; ++s) stripe_rows.push_back(opt.rows[s % opt.rows.size()]);
  std::vector<Sub> subs;
  for (int s = 0; s < opt.stripes; ++s) {
    int next_rows = s + 1 < opt.stripes ? stripe_rows[s + 1] : 0;
    for (int r = 0; r < stripe_rows[s]; ++r)
      for (int c = 0; c < C; ++c) {
        Sub sub{s, r, c, c < C - 1 || r < next_rows, r < stripe_rows[s] - 1, 0};
        bool dense = opt.mix == "dense" || (opt.mix == "mixed" && rng.range(0, 9) < 3);
        if (!opt.shots.empty()) sub.count = rng.range(opt.shots.front(), opt.shots.back());
        else sub.count = dense ? rng.range(20, 60) : rng.range(0, 6);
        subs.push_back(sub);
      }
  }

  // Stripe-edge load: the last column's right edge takes --edge-shots shots in
  // every stripe that has a next stripe, spread evenly over the edge rows.
  if (opt.edge_shots > 0) {
    for (int s = 0; s + 1 < opt.stripes; ++s) {
      std::vector<Sub*> edge;
      for (auto& sub : subs)
        if (sub.stripe == s && sub.column == C - 1 && sub.hard_right &&
            (opt.edge_rows.empty() || (sub.row >= opt.edge_rows[0] && sub.row <= opt.edge_rows[1])))
          edge.push_back(&sub);
      if (edge.empty()) usage("--edge-shots finds no last-column subfield with a hard right edge");
      for (size_t k = 0; k < edge.size(); ++k)
        edge[k]->edge = (int)(opt.edge_shots / (long)edge.size() + ((long)k < opt.edge_shots % (long)edge.size()));
    }
  }

  // Exactly round(split * shots) shots straddle a hard edge, picked at random
  // Stripe-edge shots count toward it and the rest are drawn as before.
  std::vector<PlannedShot> plan;
  std::vector<size_t> eligible;
  size_t edge_count = 0;
  for (size_t n = 0; n < subs.size(); ++n) {
    for (int k = 0; k < subs[n].count; ++k) {
      if (subs[n].hard_right || subs[n].hard_top) eligible.push_back(plan.size());
      plan.push_back({(int)n, STAY});
    }
    for (int k = 0; k < subs[n].edge; ++k) plan.push_back({(int)n, RIGHT});
    edge_count += (size_t)subs[n].edge;
  }
  size_t split_count = (size_t)std::llround(opt.split * (double)plan.size());
  if (split_count < edge_count) usage("--split is below the share of --edge-shots");
  if (split_count > edge_count + eligible.size()) split_count = edge_count + eligible.size();
  for (size_t k = 0; k < eligible.size(); ++k) std::swap(eligible[k], eligible[k + (rng.next() % (eligible.size() - k))]);
  for (size_t k = 0; k < split_count - edge_count; ++k) {
    PlannedShot& shot = plan[eligible[k]];
    const Sub& sub = subs[shot.subfield];
    if (sub.hard_right && sub.hard_top) shot.kind = rng.real(0, 1) < opt.corner ? CORNER : (rng.range(0, 1) ? RIGHT : TOP);
    else shot.kind = sub.hard_right ? RIGHT : TOP;
  }

  // Header
  std::cout << "# " << command << "\n";
  std::cout << "# split target " << opt.split << ", " << split_count << " of " << plan.size() << " shots planned\n";
  if (opt.trapezoid)
    std::cout << "# terms up to " << term_limit << ", margin budget " << budget << ", stitching tolerance "
              << tolerance << ", data margin " << data_margin << "\n";
  std::cout << "PITCH " << L << "\nMARGIN " << m << "\nCOLUMNS " << C << "\nTABLE_COUNT " << table_count
            << "\nPACKET_SIZE " << opt.packet << "\n";
  for (int index = 0; index < table_count; ++index) {
    const fsc::Coef& c = tables[index];
    std::cout << "TABLE 0 " << index << " gxx=" << hex(c.gxx) << " gxy=" << hex(c.gxy) << " gyx=" << hex(c.gyx)
              << " gyy=" << hex(c.gyy) << " ox=" << hex(c.ox) << " oy=" << hex(c.oy) << " rgxx=" << hex(c.rgxx)
              << " rgyy=" << hex(c.rgyy) << " fx=" << c.fx << " fy=" << c.fy;
    if (opt.trapezoid) std::cout << " txy=" << c.txy << " tyx=" << c.tyx;
    std::cout << "\n";
  }
  if (opt.stage) {
    std::cout << "STAGE ex=" << hex(rng.range(-512, 512)) << " ey=" << hex(rng.range(-512, 512))
              << " eyaw=" << hex(rng.range(-200000, 200000)) << "\n";
  }
  for (const auto& line : opt.faults) std::cout << line << "\n";

  // Shots. A shot that must stay keeps clear of hard edges by the guard and of
  // soft edges by the guard inside the margin, so some shots overlap soft edges.
  size_t next = 0;
  for (size_t n = 0; n < subs.size(); ++n) {
    const Sub& sub = subs[n];
    int index = sub.column + C * (sub.row % opt.positions);
    std::cout << "SUBFIELD " << sub.stripe << " " << sub.row << " " << sub.column << " " << index << "\n";
    int soft_limit = opt.trapezoid ? L + data_margin : L + m - guard;
    int x_limit = sub.hard_right ? L - guard : soft_limit;
    int y_limit = sub.hard_top ? L - guard : soft_limit;
    for (int k = 0; k < sub.count + sub.edge; ++k, ++next) {
      Kind kind = plan[next].kind;
      bool cross_x = kind == RIGHT || kind == CORNER, cross_y = kind == TOP || kind == CORNER;
      int w = rng.range(cross_x ? 2 * guard + 1 : 1, max_shot);
      int h = rng.range(cross_y ? 2 * guard + 1 : 1, max_shot);
      int x = cross_x ? rng.range(L + guard - w, L - guard - 1) : rng.range(0, std::min(L - 1, x_limit - w));
      int y = cross_y ? rng.range(L + guard - h, L - guard - 1) : rng.range(0, std::min(L - 1, y_limit - h));
      std::cout << "SHOT " << x << " " << y << " " << w << " " << h << "\n";
    }
  }
  return 0;
}
