// Unit and property tests of the reference model
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

#include "fsc_model.h"

using namespace fsc;

namespace {

int passed = 0, failed = 0;
std::string current;
std::vector<std::string> problems;

void check(bool condition, const std::string& what) {
  if (!condition) problems.push_back(what);
}

template <typename A, typename B>
void check_equal(const A& actual, const B& wanted, const std::string& what) {
  if (!(actual == (A)wanted)) {
    std::ostringstream text;
    text << what << ": got " << actual << ", want " << wanted;
    problems.push_back(text.str());
  }
}

void run_test(const std::string& name, const std::function<void()>& body) {
  problems.clear();
  current = name;
  try {
    body();
  } catch (const std::exception& error) {
    problems.push_back(std::string("exception: ") + error.what());
  }
  if (problems.empty()) {
    ++passed;
    std::printf("PASS %s\n", name.c_str());
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
    for (const auto& problem : problems) std::printf("     %s\n", problem.c_str());
  }
}

Case text_case(const std::string& text) { return parse_case(text, "inline"); }

// Pieces of one subfield, in output order
std::vector<PieceRecord> pieces_of(const Result& result, int stripe, int row, int column) {
  std::vector<PieceRecord> found;
  for (const auto& record : result.pieces)
    if (record.stripe == stripe && record.row == row && record.column == column) found.push_back(record);
  return found;
}

void check_piece(const PieceRecord& record, int x, int y, int w, int h, const std::string& what) {
  const Piece& p = record.piece;
  bool same = p.x == x && p.y == y && p.w == w && p.h == h;
  char text[200];
  std::snprintf(text, sizeof text, "%s: piece (%d, %d, %d, %d), want (%d, %d, %d, %d)", what.c_str(), p.x, p.y, p.w,
                p.h, x, y, w, h);
  check(same, text);
}

void check_word(const PieceRecord& record, int64_t x, int64_t y, int64_t w, int64_t h, const std::string& what) {
  const DacWord& d = record.place.word;
  bool same = d.x == x && d.y == y && d.w == w && d.h == h;
  char text[200];
  std::snprintf(text, sizeof text, "%s: word (%lld, %lld, %lld, %lld), want (%lld, %lld, %lld, %lld)", what.c_str(),
                (long long)d.x, (long long)d.y, (long long)d.w, (long long)d.h, (long long)x, (long long)y,
                (long long)w, (long long)h);
  check(same, text);
}

bool has_event(const Result& result, int bit, long index) {
  for (const auto& event : result.events)
    if (event.bit == bit && event.index == index) return true;
  return false;
}

// Property checks, each returning a list of problems

struct Rect {
  long x0, y0, x1, y1;
};

Rect shot_rect(const Case& job, const CaseSubfield& subfield, const Shot& shot) {
  long ox = (long)(subfield.header.stripe * job.cfg.columns + subfield.header.column) * job.cfg.pitch;
  long oy = (long)subfield.header.row * job.cfg.pitch;
  return {ox + shot.x, oy + shot.y, ox + shot.x + shot.w, oy + shot.y + shot.h};
}

Rect piece_rect(const Case& job, const PieceRecord& record) {
  long ox = (long)(record.stripe * job.cfg.columns + record.column) * job.cfg.pitch;
  long oy = (long)record.row * job.cfg.pitch;
  const Piece& p = record.piece;
  return {ox + p.x, oy + p.y, ox + p.x + p.w, oy + p.y + p.h};
}

std::vector<std::string> tiling_problems(const Case& job, const std::vector<PieceRecord>& pieces) {
  std::vector<std::string> found;
  std::vector<Rect> shots;
  for (const auto& subfield : job.subfields)
    for (const auto& shot : subfield.shots) shots.push_back(shot_rect(job, subfield, shot));
  std::vector<std::vector<Rect>> parts(shots.size());
  for (const auto& record : pieces) {
    if (record.shot < 0 || record.shot >= (int)shots.size()) {
      found.push_back("piece with unknown shot " + std::to_string(record.shot));
      continue;
    }
    parts[record.shot].push_back(piece_rect(job, record));
  }
  for (size_t n = 0; n < shots.size(); ++n) {
    const Rect& s = shots[n];
    long area = 0;
    for (size_t i = 0; i < parts[n].size(); ++i) {
      const Rect& a = parts[n][i];
      if (a.x0 < s.x0 || a.y0 < s.y0 || a.x1 > s.x1 || a.y1 > s.y1 || a.x0 >= a.x1 || a.y0 >= a.y1)
        found.push_back("shot " + std::to_string(n) + ": piece outside the shot or empty");
      area += (a.x1 - a.x0) * (a.y1 - a.y0);
      for (size_t j = i + 1; j < parts[n].size(); ++j) {
        const Rect& b = parts[n][j];
        if (a.x0 < b.x1 && b.x0 < a.x1 && a.y0 < b.y1 && b.y0 < a.y1)
          found.push_back("shot " + std::to_string(n) + ": pieces overlap");
      }
    }
    if (area != (s.x1 - s.x0) * (s.y1 - s.y0))
      found.push_back("shot " + std::to_string(n) + ": piece area " + std::to_string(area) + " of " +
                      std::to_string((s.x1 - s.x0) * (s.y1 - s.y0)));
  }
  return found;
}

std::vector<std::string> order_problems(const Case& job, const std::vector<PieceRecord>& pieces) {
  std::vector<std::string> found;
  std::map<std::tuple<int, int, int>, size_t> position;
  for (size_t n = 0; n < job.subfields.size(); ++n) {
    const Header& h = job.subfields[n].header;
    position[{h.stripe, h.row, h.column}] = n;
  }
  long last_index = -1;
  size_t last_subfield = 0;
  int last_segment = 0, last_shot = -1;
  for (const auto& record : pieces) {
    size_t subfield = position[{record.stripe, record.row, record.column}];
    if (record.index <= last_index) found.push_back("piece index not increasing");
    if (subfield < last_subfield) found.push_back("subfields out of input order");
    if (subfield != last_subfield) last_segment = 0, last_shot = -1;
    if (record.segment < last_segment) found.push_back("segments out of order");
    if (record.segment == 2 && record.shot <= last_shot) found.push_back("own shots out of input order");
    if (record.segment == 2) last_shot = record.shot;
    last_index = record.index;
    last_subfield = subfield;
    last_segment = record.segment;
  }
  return found;
}

std::vector<std::string> tile_problems(const std::vector<PieceRecord>& pieces) {
  std::vector<std::string> found;
  for (const auto& record : pieces)
    if (!record.place.inside) found.push_back("piece of shot " + std::to_string(record.shot) + " outside its tile");
  return found;
}

// Split fraction against the generator's target: the generator places exactly
// round(target * shots) shots across a hard edge unless too few shots can
// reach one, so the stated tolerance is half a shot plus 0.5% of the shots.
std::vector<std::string> split_problems(double target, long shots, long split_shots) {
  std::vector<std::string> found;
  double tolerance = 0.5 / (double)shots + 0.005;
  double measured = (double)split_shots / (double)shots;
  if (shots == 0 || measured < target - tolerance || measured > target + tolerance) {
    char text[120];
    std::snprintf(text, sizeof text, "split fraction %.4f against target %.4f (tolerance %.4f)", measured, target,
                  tolerance);
    found.push_back(text);
  }
  return found;
}

// Seam error of the trapezoid terms. A piece is a rectangle, so its edges
// follow the exact map only along its bottom and left side. Where two pieces
// of a shot meet, each edge is compared with the exact image of the seam at
// the far end of the shared part, in real arithmetic. The rotation term is
// held at the piece's origin, as in release 1.x, so that only the terms are
// measured. An edge must stay within |t| (|x| + w) h of the seam (|t| (|y| +
// h) w on y) plus the rounding allowance: half a grid unit for the rounded
// edge and 2^-23 per grid unit from the origin for the rounded local gain.
// The wedge between the two pieces, in design units, is held to the sum of
// both edges' limits divided by their local gains. A case whose terms keep
// the specification's range must also hold every edge to the stitching
// tolerance, a quarter unit, plus the same rounding allowance.

struct SeamReport {
  long seams = 0, skewed = 0;
  double worst_wedge = 0, worst_ratio = 0;
  std::string worst;
  std::vector<std::string> problems;
};

std::map<std::tuple<int, int, int>, Coef> subfield_coefs(const Case& job) {
  std::map<std::pair<int, int>, Coef> loaded;
  for (const auto& entry : job.tables) loaded[{entry.bank, entry.index}] = entry.coef;
  std::map<std::tuple<int, int, int>, Coef> coefs;
  for (const auto& subfield : job.subfields) {
    const Header& h = subfield.header;
    int bank = 0, from = -1;
    for (const auto& change : job.bank_switches)
      if (change.second <= h.stripe && change.second >= from) bank = change.first, from = change.second;
    coefs[{h.stripe, h.row, h.column}] = loaded[{bank, h.table_index}];
  }
  return coefs;
}

struct Edge {
  double error;  // corrected grid units, positive past the seam toward +x or +y
  double gain;   // local gain across the seam at the far end
  double limit;     // skew bound plus rounding allowance, corrected grid units
  double rounding;  // rounding allowance alone
};

// Edge of a piece at its frame position u (across the seam) and v (along it),
// from the word's rounded edge
Edge seam_edge(const Coef& c, const PieceRecord& record, bool vertical, bool far_side, double u, double v,
               bool plan_bound) {
  const Piece& p = record.piece;
  const DacWord& word = record.place.word;
  double gain_across = std::ldexp((double)(vertical ? c.gxx : c.gyy), -22);
  double cross = std::ldexp((double)(vertical ? c.gxy : c.gyx), -22);
  double term = std::ldexp((double)(vertical ? c.txy : c.tyx), -28);
  double offset = std::ldexp((double)(vertical ? c.ox : c.oy), -8);
  double origin_along = vertical ? p.y : p.x;
  double edge = vertical ? (double)(word.x - c.fx + (far_side ? word.w : 0))
                         : (double)(word.y - c.fy + (far_side ? word.h : 0));
  double exact = gain_across * u + cross * origin_along + term * u * v + offset;
  double start = vertical ? p.x : p.y, size = vertical ? p.w : p.h;
  double length = vertical ? p.h : p.w;
  Edge result;
  result.error = edge - exact;
  result.gain = gain_across + term * v;
  double reach = plan_bound ? size : std::fabs(start) + size;
  result.rounding = 0.5 + std::ldexp(std::fabs(start) + size, -23);
  result.limit = std::fabs(term) * reach * length + result.rounding;
  return result;
}

// plan_bound takes the bound of the plan before review, |t| w h, which must
// fail. A tolerance of zero or less leaves the tolerance unchecked.
SeamReport seam_report(const Case& job, const Result& result, bool plan_bound = false, double tolerance = 0) {
  SeamReport report;
  auto coefs = subfield_coefs(job);
  std::map<int, std::vector<const PieceRecord*>> shots;
  for (const auto& record : result.pieces) shots[record.shot].push_back(&record);
  for (const auto& entry : shots) {
    for (const PieceRecord* a : entry.second) {
      for (const PieceRecord* b : entry.second) {
        Rect ra = piece_rect(job, *a), rb = piece_rect(job, *b);
        for (bool vertical : {true, false}) {
          // a below or left of the seam, b beyond it
          long seam = vertical ? ra.x1 : ra.y1;
          if (seam != (vertical ? rb.x0 : rb.y0)) continue;
          long low = vertical ? std::max(ra.y0, rb.y0) : std::max(ra.x0, rb.x0);
          long high = vertical ? std::min(ra.y1, rb.y1) : std::min(ra.x1, rb.x1);
          if (high <= low) continue;
          ++report.seams;

          const Coef& ca = coefs[{a->stripe, a->row, a->column}];
          const Coef& cb = coefs[{b->stripe, b->row, b->column}];
          if ((vertical ? ca.txy : ca.tyx) != 0 || (vertical ? cb.txy : cb.tyx) != 0) ++report.skewed;
          double a_origin = vertical ? ra.x0 - a->piece.x : ra.y0 - a->piece.y;
          double b_origin = vertical ? rb.x0 - b->piece.x : rb.y0 - b->piece.y;
          double a_along = vertical ? ra.y0 - a->piece.y : ra.x0 - a->piece.x;
          double b_along = vertical ? rb.y0 - b->piece.y : rb.x0 - b->piece.x;

          // The wedge is linear along the seam, so its ends bound it
          for (long at : {low, high}) {
            Edge ea = seam_edge(ca, *a, vertical, true, seam - a_origin, at - a_along, plan_bound);
            Edge eb = seam_edge(cb, *b, vertical, false, seam - b_origin, at - b_along, plan_bound);
            double wedge = eb.error / eb.gain - ea.error / ea.gain;
            double wedge_limit = ea.limit / ea.gain + eb.limit / eb.gain;
            char text[300];
            std::snprintf(text, sizeof text,
                          "shot %d, %s seam at %ld, %ld: edges %.4f and %.4f (limits %.4f, %.4f), wedge %.4f of %.4f",
                          entry.first, vertical ? "x" : "y", seam, at, ea.error, eb.error, ea.limit, eb.limit, wedge,
                          wedge_limit);
            if (std::fabs(ea.error) > ea.limit || std::fabs(eb.error) > eb.limit || std::fabs(wedge) > wedge_limit)
              report.problems.push_back(text);
            if (tolerance > 0 && (std::fabs(ea.error) > tolerance + ea.rounding ||
                                  std::fabs(eb.error) > tolerance + eb.rounding))
              report.problems.push_back(std::string("over the tolerance: ") + text);
            double ratio = std::fabs(wedge) / wedge_limit;
            if (std::fabs(wedge) > report.worst_wedge) report.worst_wedge = std::fabs(wedge), report.worst = text;
            report.worst_ratio = std::max(report.worst_ratio, ratio);
          }
        }
      }
    }
  }
  return report;
}

// Stitching tolerance of a generated case whose terms keep the range, from
// its third line, or zero
double stated_tolerance(const std::string& path) {
  std::ifstream file(path);
  std::string line;
  for (int k = 0; k < 3 && std::getline(file, line); ++k) {
  }
  long limit = 0, budget = 0, tolerance = 0;
  if (std::sscanf(line.c_str(), "# terms up to %ld, margin budget %ld, stitching tolerance %ld", &limit, &budget,
                  &tolerance) != 3)
    return 0;
  return limit <= std::min(budget, tolerance) ? 0.25 : 0;
}

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(file, line)) lines.push_back(line);
  return lines;
}

const std::string identity_2x1 =
    "PITCH 1024\nMARGIN 16\nCOLUMNS 2\nTABLE_COUNT 2\nPACKET_SIZE 8\n"
    "TABLE 0 0 fx=-1024 fy=0\nTABLE 0 1 fx=0 fy=0\n";

}  // namespace

int main(int argc, char** argv) {
  std::string case_dir = argc > 1 ? argv[1] : "tests/cases";
  std::string scratch = argc > 2 ? argv[2] : "build/refmodel/test";

  // CRCs and parity

  run_test("crc32 check value", [] { check_equal(crc32_bytes("123456789"), 0xFC891918u, "CRC-32"); });
  run_test("crc16 check value", [] { check_equal(crc16_bytes("123456789"), (uint16_t)0x29B1, "CRC-16"); });

  run_test("byte parity", [] {
    check_equal(byte_parity(0x00000000u), 0u, "zero");
    check_equal(byte_parity(0x01010101u), 0xFu, "one bit per byte");
    check_equal(byte_parity(0x03000080u), 0x1u, "two bits in byte 3, one in byte 0");
    check_equal(sram_word(0x01000000u), 0x801000000ull, "parity in [35:32]");
    check(!sram_parity_ok(sram_word(0x12345678u) ^ (1ull << 33)), "flipped parity bit detected");
  });

  run_test("floor shift", [] {
    check_equal(asr(-1, 1), -1ll, "-1 >>> 1");
    check_equal(asr(-3, 1), -2ll, "-3 >>> 1");
    check_equal(asr(5, 1), 2ll, "5 >>> 1");
    // R(v) rounds half up: -0.5 grid goes to 0, +0.5 to 1
    check_equal(asr(-(1ll << 21) + (1ll << 21), 22), 0ll, "R(-0.5)");
    check_equal(asr((1ll << 21) + (1ll << 21), 22), 1ll, "R(+0.5)");
  });

  // Records

  run_test("shot and subfield records", [] {
    Shot shot{-5, 1023, 4095, 1, 0};
    Shot back = decode_shot(shot_record(shot));
    check(back.x == -5 && back.y == 1023 && back.w == 4095 && back.h == 1 && back.shape == 0, "shot round trip");
    check_equal(record_hex(shot_record(Shot{1, 2, 3, 4, 0})), std::string("10000400200300400000"), "shot hex");
    Header header{4095, 15, 65535, 7, true, false, 300};
    Header h = decode_header(subfield_record(header));
    check(h.table_index == 4095 && h.column == 15 && h.row == 65535 && h.stripe == 7 && h.last_row &&
              !h.last_stripe && h.next_rows == 300,
          "header round trip");
    check_equal(record_hex((u128)0 | IDLE_PATTERN), std::string("05a5a5c33ca50ff096e1"), "IDLE record");
  });

  run_test("pending piece words", [] {
    Piece piece;
    piece.x = -2;
    piece.y = 8191;
    piece.w = 4095;
    piece.h = 7;
    piece.row = 65535;
    piece.stripe = 3;
    piece.poison = true;
    auto words = pack_pending(piece);
    // x = -2 is 0x3FFE in [13:0], y = 8191 is 0x1FFF in [27:14], w[3:0] in [31:28]
    check_equal(words[0] & 0xFFFFFFFFull, 0xF7FFFFFEull, "word 0 data");
    bool ok = false;
    Piece back = unpack_pending(words, &ok);
    check(ok, "parity good");
    check(back.x == -2 && back.y == 8191 && back.w == 4095 && back.h == 7 && back.row == 65535 &&
              back.stripe == 3 && back.poison,
          "round trip");
    words[1] ^= 1ull << 35;
    unpack_pending(words, &ok);
    check(!ok, "parity error seen");
  });

  run_test("table entry words", [] {
    Coef c;
    c.gxx = 0x400831;
    c.ox = -256;
    c.fx = -1601;
    auto words = table_words(c, 1, 7);
    check_equal(words[0], 0x00400831u, "gxx");
    check_equal(words[4], 0xFFFFFF00u, "ox sign-extended to 32 bits");
    check_equal(words[8], 0xFFFFF9BFu, "fx sign-extended");
    check_equal(words[15], 0x1007u, "check word with bank bit 12");
    check_equal(reciprocal_gain(4196401), 4192208ll, "reciprocal of 1.0005");
  });

  // Transform and cut by hand. Table: unit gains, ox = 2.5 (raw 640), oy =
  // -1.25 (raw -320), fx = 1000, fy = -2000, L = 1024.
  // Right cut: NX = (1024 - 2.5) * 16 = 16344, xc = floor(1021.5 + 0.5) = 1022.
  // Top cut: NY = (1024 + 1.25) * 16 = 16404, yc = floor(1025.25 + 0.5) = 1025.
  const std::string offset_table =
      "PITCH 1024\nMARGIN 16\nCOLUMNS 2\nTABLE_COUNT 2\n"
      "TABLE 0 0 ox=2.5 oy=-1.25 fx=1000 fy=-2000\nTABLE 0 1 fx=2024 fy=-2000\n";

  run_test("interior shot", [&] {
    Case job = text_case(offset_table + "SUBFIELD 0 0 0 0\nSHOT 100 200 30 40\nSUBFIELD 0 0 1 1\n");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)1, "pieces");
    // x: 102.5 -> 103, 132.5 -> 133; y: 198.75 -> 199, 238.75 -> 239
    check_piece(r.pieces[0], 100, 200, 30, 40, "stays whole");
    check_word(r.pieces[0], 1103, -1801, 30, 40, "corrected");
    check_equal(r.expected.size(), (size_t)3, "words");
    check_equal(r.expected[1], encode_dac(r.pieces[0].place.word), "word without stage term");
  });

  run_test("right edge", [&] {
    Case job = text_case(offset_table + "SUBFIELD 0 0 0 0\nSHOT 1000 200 50 40\nSUBFIELD 0 0 1 1\n");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)2, "pieces");
    check_piece(r.pieces[0], 1000, 200, 22, 40, "left of xc = 1022");
    // 1002.5 -> 1003 and 1024.5 -> 1025
    check_word(r.pieces[0], 2003, -1801, 22, 40, "left word");
    check_piece(r.pieces[1], -2, 200, 28, 40, "right piece in the neighbor's frame");
    check_word(r.pieces[1], 2022, -2000 + 200, 28, 40, "right word");
    check_equal(r.pieces[1].segment, 3, "right piece comes through segment 3");
    check_equal(r.summary.queued_direct, 1l, "direct queue");
  });

  run_test("top edge", [&] {
    Case job = text_case(offset_table +
                         "SUBFIELD 0 0 0 0\nSHOT 100 1000 30 50\nSUBFIELD 0 0 1 1\n"
                         "SUBFIELD 0 1 0 0\nSUBFIELD 0 1 1 1\n");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)2, "pieces");
    check_piece(r.pieces[0], 100, 1000, 30, 25, "below yc = 1025");
    check_piece(r.pieces[1], 100, 1, 30, 25, "upper part, 1025 - L");
    check_equal(r.pieces[1].row, 1, "owner row");
    check_equal(r.pieces[1].segment, 1, "upper part comes through segment 1");
    check_equal(r.summary.queued_row, 1l, "next-row queue");
  });

  // Corner with corrections 3 units apart. T0 has ox = oy = -1.5, so xc = yc =
  // floor(1025.5 + 0.5) = 1026. T1 (right) has oy = +1.5, yc = 1023. T2 (above)
  // has ox = +1.5, xc = 1023. T3 is the identity.
  run_test("corner gives five pieces", [&] {
    Case job = read_case(case_dir + "/unit_corner.case");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)5, "pieces");
    check_equal(r.summary.max_pieces, 5, "pieces of the shot");
    auto own = pieces_of(r, 0, 0, 0), right = pieces_of(r, 0, 0, 1);
    auto above = pieces_of(r, 0, 1, 0), diagonal = pieces_of(r, 0, 1, 1);
    if (own.size() != 1 || right.size() != 1 || above.size() != 1 || diagonal.size() != 2) {
      check(false, "piece count per subfield");
      return;
    }
    check_piece(own[0], 1000, 1000, 26, 26, "own");
    check_piece(right[0], 2, 1000, 24, 23, "right, below its yc = 1023");
    check_piece(above[0], 1000, 2, 23, 24, "above, left of its xc = 1023");
    check_piece(diagonal[0], 2, -1, 24, 27, "diagonal through the right neighbor (segment 1)");
    check_piece(diagonal[1], -1, 2, 3, 24, "diagonal through the subfield above (segment 3)");
    check_equal(diagonal[0].segment, 1, "segment");
    check_equal(diagonal[1].segment, 3, "segment");
    // 998.5 -> 999 and 1024.5 -> 1025 in T0
    check_word(own[0], 999, 999, 26, 26, "own word");
    check(tiling_problems(job, r.pieces).empty(), "pieces tile the shot");
  });

  run_test("stripe edge", [] {
    Case job = text_case(identity_2x1 +
                         "SUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1000 100 50 20\n"
                         "SUBFIELD 1 0 0 0\nSUBFIELD 1 0 1 1\n");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)2, "pieces");
    check_piece(r.pieces[0], 1000, 100, 24, 20, "last column keeps the part left of 1024");
    check_equal(r.pieces[1].stripe, 1, "next stripe");
    check_equal(r.pieces[1].column, 0, "column 0");
    check_piece(r.pieces[1], 0, 100, 26, 20, "in column 0 of the next stripe");
    check_equal(r.summary.queued_stripe, 1l, "next-stripe queue");
    check_equal(r.summary.ring_high, 1l, "ring high-water mark");
    check_equal(r.pieces[1].index, 4l, "after the next stripe's SUBFIELD word");
  });

  run_test("soft edge overlap", [] {
    // Last column of the last stripe: right edge soft, 6 units past L is kept
    Case job = text_case(identity_2x1 + "SUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1010 100 20 20\n");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)1, "pieces");
    check_piece(r.pieces[0], 1010, 100, 20, 20, "whole");
    check(r.events.empty(), "no fault");
    // Left soft edge: ox = -10 moves x = 0 to -10, inside the 16-unit margin
    Case left = text_case(
        "PITCH 1024\nMARGIN 16\nCOLUMNS 2\nTABLE_COUNT 2\nTABLE 0 0 ox=-10\nTABLE 0 1\n"
        "SUBFIELD 0 0 0 0\nSHOT 0 5 10 10\nSUBFIELD 0 0 1 1\n");
    Result l = run_case(left);
    check_equal(l.pieces.size(), (size_t)1, "left pieces");
    check_equal(l.pieces[0].place.X0, -10ll, "X0");
    check(l.events.empty(), "no fault on the left");
  });

  run_test("tile check poisons and blanks", [] {
    // 1020 + 30 = 1050 > L + m = 1040
    Case job = text_case(identity_2x1 +
                         "SUBFIELD 0 0 0 0\nSHOT 10 10 5 5\nSUBFIELD 0 0 1 1\nSHOT 1020 100 30 20\nSHOT 5 5 5 5\n");
    Result r = run_case(job);
    check_equal(r.expected.size(), (size_t)5, "words");
    check(has_event(r, F_TILE, 3), "F_TILE at 3");
    check(has_event(r, F_POISON, 3), "F_POISON at 3");
    check_equal(r.expected[1], r.raw[1], "word before the fault passes");
    check_equal(r.expected[3], DAC_BLANK_WORD, "poisoned word blanked");
    check_equal(r.expected[4], DAC_BLANK_WORD, "later word blanked by the latch");
    check(!r.pieces[1].place.inside, "outside");
  });

  run_test("last row has a soft top", [] {
    std::string shot = "SHOT 100 1010 20 20\n";
    Case one = text_case(identity_2x1 + "SUBFIELD 0 0 0 0\n" + shot + "SUBFIELD 0 0 1 1\n");
    Result a = run_case(one);
    check_equal(a.pieces.size(), (size_t)1, "one row: kept whole");
    Case two = text_case(identity_2x1 + "SUBFIELD 0 0 0 0\n" + shot +
                         "SUBFIELD 0 0 1 1\nSUBFIELD 0 1 0 0\nSUBFIELD 0 1 1 1\n");
    Result b = run_case(two);
    check_equal(b.pieces.size(), (size_t)2, "two rows: cut at 1024");
  });

  run_test("last stripe has a soft right edge", [] {
    std::string jobs = "SUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1010 100 20 20\nSUBFIELD 1 0 0 0\n"
                       "SUBFIELD 1 0 1 1\nSHOT 1010 200 20 20\n";
    Result r = run_case(text_case(identity_2x1 + jobs));
    check_equal(r.pieces.size(), (size_t)3, "pieces");
    check_piece(r.pieces[0], 1010, 100, 14, 20, "stripe 0 cuts at L");
    check_piece(r.pieces[1], 0, 100, 6, 20, "into stripe 1");
    check_piece(r.pieces[2], 1010, 200, 20, 20, "stripe 1 keeps it whole");
  });

  run_test("shorter next stripe", [] {
    std::string jobs = "SUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1010 100 20 20\n"
                       "SUBFIELD 0 1 0 0\nSUBFIELD 0 1 1 1\nSHOT 1010 100 20 20\n"
                       "SUBFIELD 1 0 0 0\nSUBFIELD 1 0 1 1\n";
    Case job = text_case(identity_2x1 + jobs);
    check_equal(job.subfields[3].header.next_rows, 1, "next_rows");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)3, "pieces");
    check_piece(r.pieces[0], 1010, 100, 14, 20, "row 0 cut");
    check_piece(r.pieces[1], 1010, 100, 20, 20, "row 1 soft, whole");
    check_equal(r.pieces[2].stripe, 1, "row 0 piece moved on");
    check_equal(r.summary.unconsumed, 0l, "nothing left in the ring");
  });

  // Seam: gxx = round(1.0005 * 2^22) = 4196401, rgxx = round(2^44 / 4196401) =
  // 4192208, ox = round(0.8005 * 256) = 205. NX = 1601 * 16 = 25616 and
  // xc = floor(25616 * 4192208 / 2^26 + 0.5) = floor(1600.70) = 1600.
  // Left: 800.40 -> 800, 1600.80 -> 1601. Right: x = -1 gives -0.1997 -> 0.
  run_test("seam lands at 1601", [&] {
    Case job = read_case(case_dir + "/unit_seam.case");
    check_equal(job.tables[0].coef.gxx, 4196401ll, "gxx");
    check_equal(job.tables[0].coef.rgxx, 4192208ll, "rgxx");
    check_equal(job.tables[1].coef.ox, 205ll, "ox");
    Result r = run_case(job);
    check_equal(r.pieces.size(), (size_t)2, "pieces");
    check_piece(r.pieces[0], 800, 100, 800, 50, "left of xc = 1600");
    check_piece(r.pieces[1], -1, 100, 200, 50, "right");
    check_equal(r.pieces[0].place.X0, 800ll, "left X0");
    check_equal(r.pieces[0].place.X1, 1601ll, "left X1");
    check_equal(r.pieces[1].place.X0, 0ll, "right X0");
    check_equal(r.pieces[0].place.word.w, 801ll, "left width");
    check_equal(r.pieces[0].place.word.x + r.pieces[0].place.word.w, r.pieces[1].place.word.x,
                "left end meets right start on the DAC grid");
    check_equal(r.pieces[1].place.word.x - (-1601), 1601ll, "seam at 1601 in the first frame");
  });

  run_test("order within a subfield", [&] {
    Case job = read_case(case_dir + "/unit_order.case");
    Result r = run_case(job);
    auto cell = pieces_of(r, 1, 1, 0), next = pieces_of(r, 1, 1, 1);
    if (cell.size() != 5 || next.size() != 2) {
      check(false, "piece counts " + std::to_string(cell.size()) + " and " + std::to_string(next.size()));
      return;
    }
    check_piece(cell[0], 0, 100, 26, 20, "previous stripe first");
    check_piece(cell[1], 100, 0, 20, 26, "then the row below");
    check_piece(cell[2], 10, 10, 5, 5, "own shots in order");
    check_piece(cell[3], 20, 20, 5, 5, "own shots in order");
    check_piece(cell[4], 1000, 500, 24, 10, "own shot, left part");
    check_piece(next[0], 30, 30, 5, 5, "own shot before the left neighbor's piece");
    check_piece(next[1], 0, 500, 26, 10, "segment 3 last");
    check_equal(cell[0].index, cell[2].index - 2, "SUBFIELD word, then segment 1");
    check(order_problems(job, r.pieces).empty(), "order property");
  });

  // Faults

  run_test("bad packet CRC drops the packet", [&] {
    // Packets of two: [SUB 0, a], [b, c], [SUB 1, d]. Packet 1 is dropped.
    Case job = read_case(case_dir + "/unit_crc_drop.case");
    Result r = run_case(job);
    check_equal(r.summary.shots, 2l, "shots accepted");
    check_equal(r.expected.size(), (size_t)4, "words");
    check(has_event(r, F_SHOT_CRC, 2), "F_SHOT_CRC at 2");
    check_equal(r.expected[1], r.raw[1], "word before the drop passes");
    check_equal(r.expected[2], DAC_BLANK_WORD, "SUBFIELD word after the drop blanked");
    check_equal(r.expected[3], DAC_BLANK_WORD, "shot after the drop blanked");
  });

  run_test("table parity error", [] {
    Case job = text_case(identity_2x1 + "FAULT PARITY 0 1 3\nSUBFIELD 0 0 0 0\nSHOT 10 10 5 5\nSUBFIELD 0 0 1 1\n");
    Result r = run_case(job);
    check(has_event(r, F_TABLE_PARITY, 2), "F_TABLE_PARITY at the SUBFIELD word of column 1");
    check_equal(r.expected[2], DAC_BLANK_WORD, "blanked");
    check_equal(r.expected[1], r.raw[1], "column 0 untouched");
  });

  run_test("table index out of range", [] {
    Case job = text_case(identity_2x1 + "FAULT INDEX 1 2\nSUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1 1 1 1\n");
    Result r = run_case(job);
    check(has_event(r, F_TABLE_RANGE, 1), "F_TABLE_RANGE at 1");
    check(r.poison[2], "shot of the subfield poisoned");
  });

  run_test("ring overflow", [] {
    Case job = text_case(identity_2x1 +
                         "RING_LIMIT 1\nSUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1000 100 50 20\n"
                         "SHOT 1000 300 50 20\nSUBFIELD 1 0 0 0\nSUBFIELD 1 0 1 1\n");
    Result r = run_case(job);
    // The second left part is word 3, and its right part overflows after it
    check(has_event(r, F_RING_OVERFLOW, 4), "F_RING_OVERFLOW at 4");
    check_equal(r.summary.ring_high, 1l, "high-water mark");
  });

  run_test("ring row tag", [] {
    // Stripe 1 starts at row 1, so the ring head still holds the row 0 piece
    Case job = text_case(identity_2x1 +
                         "SUBFIELD 0 0 0 0\nSUBFIELD 0 0 1 1\nSHOT 1000 100 50 20\n"
                         "SUBFIELD 0 1 0 0\nSUBFIELD 0 1 1 1\n"
                         "SUBFIELD 1 0 0 0\nSUBFIELD 1 0 1 1\nSUBFIELD 1 1 0 0\nSUBFIELD 1 1 1 1\n");
    job.subfields.erase(job.subfields.begin() + 4, job.subfields.begin() + 6);
    Result r = run_case(job);
    check(has_event(r, F_HEADER, 5), "F_HEADER at 5");
    check(has_event(r, F_ROW_TAG, 6), "F_ROW_TAG at 6");
  });

  run_test("shot format", [] {
    // w = L - 2m is one too wide; shape 1 is not a rectangle
    Case job = text_case(identity_2x1 + "SUBFIELD 0 0 0 0\nSHOT 1 1 992 5\nSHOT 1 1 5 5 1\nSUBFIELD 0 0 1 1\n");
    Result r = run_case(job);
    check_equal(r.summary.dropped_shots, 2l, "dropped");
    check(has_event(r, F_SHOT_FORMAT, 1), "F_SHOT_FORMAT at 1");
  });

  // Stage-error prediction and apply

  run_test("stage term and rotation", [] {
    Sample s;
    s.ex = 384;      // 1.5
    s.ey = -128;     // -0.5
    s.eyaw = 1 << 20;  // 2^-12 rad
    Limits limits;
    DacWord word{DAC_SHOT, 100, 2048, 7, 9, 0};
    // sx = (384 + 128) >>> 8 = 2, sy = 0, rx = (2^20 * 2048 + 2^31) >>> 32 = 1,
    // ry = (2^20 * 100 + 2^31) >>> 32 = 0
    ApplyResult a = apply_stage(encode_dac(word), s, s, 0, limits);
    DacWord out = decode_dac(a.word);
    check(!a.fault, "no fault");
    check(out.kind == DAC_SHOT && out.x == 101 && out.y == 2048 && out.w == 7 && out.h == 9, "out word");
    for (int d : {1, 100, 200, 249}) check_equal(apply_stage(encode_dac(word), s, s, d, limits).word, a.word, "d");
    DacWord sub{DAC_SUBFIELD, 100, 2048, 0, 0, 0x2ABCDEF};
    DacWord sub_out = decode_dac(apply_stage(encode_dac(sub), s, s, 0, limits).word);
    check(sub_out.kind == DAC_SUBFIELD && sub_out.x == 101 && sub_out.tag == 0x2ABCDEF, "SUBFIELD word");
  });

  run_test("stage prediction", [] {
    Sample n, older;
    n.ex = 256;
    older.ex = 0;
    // d = 25: K = 131075, (256 * 131075) >>> 16 = 512, qx = 768, sx = 3
    check_equal(predict_stage(n, older, 25).sx, 3ll, "two periods ahead");
    // d = 300 saturates at 255: K = 1336965, 256 * K >>> 16 = 5222, sx = 5606 >>> 8 = 21
    check_equal(predict_stage(n, older, 300).sx, 21ll, "saturated d");
    n.eyaw = -1000;
    older.eyaw = 0;
    // d = 13: K = 68159, (-1000 * 68159) >>> 16 = floor(-1040.02) = -1041
    check_equal(predict_stage(n, older, 13).qyaw, -2041ll, "yaw");
  });

  run_test("stage blanking", [] {
    Sample n, older;
    n.stamp = 1000;
    older.stamp = 988;
    Limits limits;
    limits.defl_max = 1000;
    limits.defl_min = -1000;
    uint64_t word = encode_dac(DacWord{DAC_SHOT, 999, 0, 1, 1, 0});
    ApplyResult fresh = apply_stage(word, n, older, 237, limits);
    check(!fresh.fault && fresh.word == word, "age 249 passes");
    ApplyResult stale = apply_stage(word, n, older, 238, limits);
    check(stale.fault && stale.fault_bit == F_STALE && stale.word == DAC_BLANK_WORD, "age 250 blanks");
    n.ex = older.ex = 256;
    ApplyResult edge = apply_stage(word, n, older, 0, limits);
    check(!edge.fault && decode_dac(edge.word).x == 1000, "sum at DEFL_MAX passes");
    n.ex = older.ex = 512;
    ApplyResult over = apply_stage(word, n, older, 0, limits);
    check(over.fault && over.fault_bit == F_RANGE && over.word == DAC_BLANK_WORD, "sum above DEFL_MAX blanks");
    uint64_t low = encode_dac(DacWord{DAC_SHOT, -1000, 0, 1, 1, 0});
    n.ex = older.ex = -128;
    check(apply_stage(low, n, older, 0, limits).fault_bit == -1, "-1000.5 rounds to -1000 and passes");
    n.ex = older.ex = -129;
    check(apply_stage(low, n, older, 0, limits).fault_bit == F_RANGE, "sum below DEFL_MIN blanks");
    ApplyResult poisoned = apply_stage(word, older, older, 0, limits, true);
    check(poisoned.fault_bit == F_POISON && poisoned.word == DAC_BLANK_WORD, "poison blanks");
    ApplyResult latched = apply_stage(word, older, older, 0, limits, false, true);
    check(!latched.fault && latched.word == DAC_BLANK_WORD, "latched fault blanks");
  });

  run_test("stage term and range in a case", [&] {
    // sx = (640 + 128) >>> 8 = 3, and x = 1000 and 1001 give 1003 and 1004
    // against DEFL_MAX = 1003. Rotation is below half a step at these positions.
    Case job = read_case(case_dir + "/unit_stage_range.case");
    Result r = run_case(job);
    check_equal(r.expected.size(), (size_t)5, "words");
    check_equal(decode_dac(r.expected[0]).x, -1021ll, "SUBFIELD word moved too");
    check_equal(decode_dac(r.expected[3]).x, 1003ll, "sum at DEFL_MAX");
    check(has_event(r, F_RANGE, 4), "F_RANGE at 4");
    check_equal(r.expected[4], DAC_BLANK_WORD, "sum over DEFL_MAX blanked");
  });

  run_test("generator stripe-edge shots", [&] {
    // --edge-shots 25 --edge-rows 1,3 with no other shots: rows 1 to 3 of the
    // last column of stripe 0 get 9, 8 and 8 shots, each across the right
    // edge, so column 0 of stripe 1 reads exactly those from the ring.
    Case job = read_case(case_dir + "/gen_edge_shots.case");
    Result r = run_case(job);
    check(r.events.empty(), "no fault");
    check_equal(r.summary.shots, 25l, "shots");
    check_equal(r.summary.split_shots, 25l, "every shot split");
    check_equal(r.summary.queued_stripe, 25l, "next-stripe queue");
    check_equal(r.summary.ring_high, 25l, "ring high-water mark");
    long per_row[5] = {0, 0, 0, 0, 0}, elsewhere = 0;
    for (const auto& record : r.pieces) {
      if (record.segment != 1) continue;
      if (record.stripe == 1 && record.column == 0 && record.row >= 0 && record.row < 5) ++per_row[record.row];
      else ++elsewhere;
    }
    check_equal(elsewhere, 0l, "segment-1 pieces outside column 0 of stripe 1");
    check_equal(per_row[0] + per_row[4], 0l, "no ring piece in rows 0 and 4");
    check_equal(per_row[1], 9l, "row 1");
    check_equal(per_row[2], 8l, "row 2");
    check_equal(per_row[3], 8l, "row 3");
  });

  // Trapezoid terms

  run_test("trapezoid local gains", [] {
    // AX = (txy*y + 32) >>> 6: -3700 -> floor(-57.31) = -58, halves go up
    Coef c;
    c.txy = -37;
    check_equal(local_gains(c, 0, 100).gx, (1ll << 22) - 58, "txy -37 at y 100");
    c.txy = 1;
    check_equal(local_gains(c, 0, 32).gx, (1ll << 22) + 1, "+0.5 rounds up");
    c.txy = -1;
    check_equal(local_gains(c, 0, 32).gx, 1ll << 22, "-0.5 rounds up to 0");
    check_equal(local_gains(c, 0, 33).gx, (1ll << 22) - 1, "-0.52 rounds to -1");
    // Corners of the coordinate range: 4095 * 8191 and -4096 * -8192, which
    // reaches 2^19 exactly, one above the largest 20-bit signed value
    c.tyx = 4095;
    check_equal(local_gains(c, 8191, 0).gy - (1ll << 22), 524096ll, "tyx 4095 at x 8191");
    c.tyx = -4096;
    check_equal(local_gains(c, -8192, 0).gy - (1ll << 22), 524288ll, "tyx -4096 at x -8192");

    // Piece (100, 200, 30, 40), unit gains, txy = 2048, tyx = -1024:
    // GX = 2^22 + 6400, GY = 2^22 - 1600. X0 = R(100 GX) = R(100.153) = 100,
    // X1 = R(130 GX) = R(130.198) = 130, Y0 = R(200 GY) = R(199.924) = 200,
    // Y1 = R(240 GY) = R(239.908) = 240. At x = 3000, y = 3000: GX = 2^22 +
    // 96000, X0 = R(3068.66) = 3069, X1 = R(3099.34) = 3099 (width 30 -> 30),
    // and GY = 2^22 - 48000, Y0 = R(2965.67) = 2966, Y1 = R(3005.21) = 3005.
    c = Coef();
    c.txy = 2048;
    c.tyx = -1024;
    Piece piece;
    piece.x = 100, piece.y = 200, piece.w = 30, piece.h = 40;
    Placement near = place_piece(c, piece, 4095, 16);
    check(near.X0 == 100 && near.X1 == 130 && near.Y0 == 200 && near.Y1 == 240, "near the origin");
    piece.x = 3000, piece.y = 3000;
    Placement far = place_piece(c, piece, 4095, 16);
    check_equal(far.X0, 3069ll, "X0 far");
    check_equal(far.X1, 3099ll, "X1 far");
    check_equal(far.Y0, 2966ll, "Y0 far");
    check_equal(far.Y1, 3005ll, "Y1 far");
  });

  run_test("trapezoid terms in cases and table words", [] {
    Case job = text_case(identity_2x1 + "TABLE 1 0 txy=-4096 tyx=4095\nTABLE 1 1 txy=-0x25 tyx=0\n");
    check_equal(job.tables[2].coef.txy, -4096ll, "txy");
    check_equal(job.tables[3].coef.txy, -37ll, "hex txy");
    auto words = table_words(job.tables[2].coef, 1, 0);
    check_equal(words[10], 0xFFFFF000u, "word 10 sign-extended");
    check_equal(words[11], 0x00000FFFu, "word 11");
    bool refused = false;
    try {
      text_case(identity_2x1 + "TABLE 1 0 txy=4096\n");
    } catch (const std::exception&) {
      refused = true;
    }
    check(refused, "4096 is beyond the 13-bit range");
    refused = false;
    try {
      text_case(identity_2x1 + "TABLE 1 0 tyx=0.5\n");
    } catch (const std::exception&) {
      refused = true;
    }
    check(refused, "a real number is refused");
  });

  run_test("reserved bits of release 2.0", [] {
    // Words 10 and 11 must be sign-extended 13-bit values; FAULT WORD keeps parity good
    auto run = [](const std::string& table, const std::string& fault) {
      return run_case(text_case("PITCH 1024\nMARGIN 16\nCOLUMNS 2\nTABLE_COUNT 2\nTABLE 0 0 fx=-1024\n" + table +
                                "\n" + fault + "SUBFIELD 0 0 0 0\nSHOT 10 10 5 5\nSUBFIELD 0 0 1 1\nSHOT 10 10 5 5\n"));
    };
    Result good = run("TABLE 0 1 txy=-4096 tyx=4095", "");
    check(good.events.empty(), "extreme terms are no fault");
    struct Bad {
      std::string fault, what;
    } bad[] = {{"FAULT WORD 0 1 10 0x1000\n", "word 10 = 0x1000 is not sign-extended"},
               {"FAULT WORD 0 1 11 0xFFFFE000\n", "word 11 = 0xFFFFE000 is not sign-extended"},
               {"FAULT WORD 0 1 10 0x80000000\n", "bit 31 of word 10"},
               {"FAULT WORD 0 1 12 0x1\n", "word 12"},
               {"FAULT WORD 0 1 14 0x80000000\n", "word 14"},
               {"FAULT WORD 0 1 15 0x2000\n", "check word bit 13"}};
    for (const auto& b : bad) {
      Result r = run("TABLE 0 1", b.fault);
      check(has_event(r, F_TABLE_RESERVED, 2), b.what + ": F_TABLE_RESERVED at the SUBFIELD word");
      check(r.poison[2] && r.poison[3], b.what + ": subfield poisoned");
      check(!has_event(r, F_TABLE_CHECK, 2), b.what + ": no check-word fault");
    }
    // 0x1FFF in word 11 is -1 in [12:0] with the upper bits clear: reserved,
    // and the lane still sees -1
    Result r = run("TABLE 0 1 tyx=0", "FAULT WORD 0 1 11 0x1FFF\n");
    check(has_event(r, F_TABLE_RESERVED, 2), "word 11 = 0x1FFF");
  });

  run_test("review row T1 on the model", [&] {
    // Staying piece (4000, 1000, 95, 2000): GX = 2^22 + 2000, X1 = R(4096.95)
    // = 4097 against the exact 4100.86 at y = 3000, 3.86 units short
    Case job = read_case(case_dir + "/unit_trap_t1.case");
    Result r = run_case(job);
    check(r.events.empty(), "no fault");
    auto own = pieces_of(r, 0, 0, 0);
    if (own.size() != 2) {
      check(false, "two staying pieces");
      return;
    }
    check_word(own[0], 4002, 1002, 95, 2004, "x seam piece");
    SeamReport report = seam_report(job, r);
    check(report.problems.empty(), "within the bound");
    check(report.worst_wedge > 3.84 && report.worst_wedge < 3.87, "widest wedge " + std::to_string(report.worst_wedge));
    check_equal(report.seams, 2l, "seams");
  });

  // Negative checks: each property must reject a bad input

  run_test("property checks reject bad input", [] {
    Case job = text_case(
        "PITCH 1024\nMARGIN 16\nCOLUMNS 2\nTABLE_COUNT 4\n"
        "TABLE 0 0 ox=-1.5 oy=-1.5\nTABLE 0 1 oy=1.5 fx=1024\nTABLE 0 2 ox=1.5 fy=1024\nTABLE 0 3 fx=1024 fy=1024\n"
        "SUBFIELD 0 0 0 0\nSHOT 1000 1000 50 50\nSHOT 5 5 5 5\nSUBFIELD 0 0 1 1\nSUBFIELD 0 1 0 2\n"
        "SUBFIELD 0 1 1 3\n");
    Result r = run_case(job);
    check(tiling_problems(job, r.pieces).empty(), "good input passes tiling");
    check(order_problems(job, r.pieces).empty(), "good input passes order");
    auto missing = r.pieces;
    missing.pop_back();
    check(!tiling_problems(job, missing).empty(), "a missing piece is caught");
    auto doubled = r.pieces;
    doubled.push_back(r.pieces[0]);
    check(!tiling_problems(job, doubled).empty(), "a doubled piece is caught");
    auto shifted = r.pieces;
    shifted[0].piece.x += 1;
    shifted[0].piece.w -= 1;
    shifted[1].piece.w += 1;
    check(!tiling_problems(job, shifted).empty(), "a gap with equal area is caught");
    auto swapped = r.pieces;
    std::swap(swapped[0].shot, swapped[1].shot);
    check(!order_problems(job, swapped).empty(), "own shots out of order are caught");
    auto outside = r.pieces;
    outside[2].place.inside = false;
    check(!tile_problems(outside).empty(), "a piece outside its tile is caught");
    check(!split_problems(0.2, 100, 25).empty(), "a split fraction off target is caught");
    check(split_problems(0.2, 100, 20).empty(), "a split fraction on target passes");
  });

  // Generated cases

  std::vector<std::string> names;
  if (DIR* dir = opendir(case_dir.c_str())) {
    while (dirent* entry = readdir(dir)) {
      std::string name = entry->d_name;
      if (name.rfind("gen_", 0) == 0 && name.size() > 5 && name.substr(name.size() - 5) == ".case")
        names.push_back(name);
    }
    closedir(dir);
  }
  std::sort(names.begin(), names.end());
  run_test("generated cases present", [&] { check(names.size() >= 4, "at least four gen_*.case in " + case_dir); });

  for (const auto& name : names) {
    run_test("properties of " + name, [&] {
      Case job = read_case(case_dir + "/" + name);
      Result r = run_case(job);
      bool faulty = !job.faults.empty();
      for (const auto& problem : tiling_problems(job, r.pieces)) check(faulty, problem);
      for (const auto& problem : order_problems(job, r.pieces)) check(false, problem);
      for (const auto& problem : tile_problems(r.pieces)) check(false, problem);
      check(r.summary.max_pieces <= 5, "at most five pieces per shot");
      check(faulty || r.events.empty(), "no fault in a fault-free case");
      check(faulty || r.summary.unconsumed == 0, "every queued piece consumed");
      auto at = job.first_line.find("--split ");
      double target = at == std::string::npos ? 0.2 : std::atof(job.first_line.c_str() + at + 8);
      if (!faulty)
        for (const auto& problem : split_problems(target, r.summary.shots, r.summary.split_shots))
          check(false, problem);

      // The generator also states how many shots it placed across an edge
      std::ifstream file(case_dir + "/" + name);
      std::string line;
      std::getline(file, line);
      std::getline(file, line);
      long planned = -1, total = -1;
      auto comma = line.find(", ");
      if (line.rfind("# split target ", 0) != 0 || comma == std::string::npos ||
          std::sscanf(line.c_str() + comma + 2, "%ld of %ld", &planned, &total) != 2) {
        check(false, "second line does not state the planned split count");
      } else if (!faulty) {
        check_equal(r.summary.split_shots, planned, "split shots against the generator's plan");
        check_equal(r.summary.shots, total, "shots against the generator's count");
      }
    });
  }

  // CLI outputs read back on their own terms
  for (const auto& name : names) {
    run_test("output files of " + name, [&] {
      Case job = read_case(case_dir + "/" + name);
      std::string outdir = scratch + "/" + name.substr(0, name.size() - 5);
      write_outputs(job, outdir);

      // Packet CRCs are recomputed byte-wise from the text, apart from the model's record path
      auto shots = read_lines(outdir + "/shots.hex");
      std::vector<u128> packet;
      std::string packet_bytes;
      int packets = 0, bad = 0;
      for (const auto& line : shots) {
        u128 record;
        if (!parse_record_hex(line, &record)) {
          check(false, "unparsed shots.hex line " + line);
          return;
        }
        int type = (int)bits(record, 79, 76);
        if (type == REC_PACKET) packet.clear(), packet_bytes.clear();
        if (type == REC_CRC) {
          ++packets;
          if (crc32_bytes(packet_bytes) != (uint32_t)bits(record, 75, 44)) ++bad;
          check(!packet.empty() && packet.size() == (size_t)bits(packet[0], 59, 52) + 1, "packet length");
        } else {
          packet.push_back(record);
          for (size_t k = 0; k < 20; k += 2) packet_bytes += (char)std::stoul(line.substr(k, 2), nullptr, 16);
        }
      }
      int injected = 0;
      for (const auto& fault : job.faults) injected += fault.kind == "CRC";
      check_equal(bad, injected, "packets failing their CRC");
      check(packets > 0, "packets written");

      for (const auto& line : read_lines(outdir + "/tables.hex")) {
        unsigned address = 0;
        unsigned long long word = 0;
        if (std::sscanf(line.c_str(), "%5x %9llx", &address, &word) != 2 || line.size() != 15) {
          check(false, "unparsed tables.hex line " + line);
          return;
        }
        int parity_faults = 0;
        for (const auto& fault : job.faults)
          parity_faults += fault.kind == "PARITY" && (unsigned)(fault.a * 65536 + fault.b * 16 + fault.c) == address;
        check_equal(sram_parity_ok(word), parity_faults == 0, "parity of table word");
      }

      for (const auto& line : read_lines(outdir + "/ifm.hex")) {
        if (line.size() != 32) {
          check(false, "unparsed ifm.hex line " + line);
          return;
        }
        uint16_t crc = 0xFFFF;
        for (int k = 0; k < 28; ++k) crc = crc16_update(crc, std::stoul(line.substr(k, 1), nullptr, 16), 4);
        check_equal(crc, (uint16_t)std::stoul(line.substr(28, 4), nullptr, 16), "frame CRC-16");
      }

      Result r = run_case(job);
      size_t words = 0, markers = 0;
      for (const auto& line : read_lines(outdir + "/expected.hex")) {
        if (line.rfind("# fault ", 0) == 0) ++markers;
        else if (line.size() == 16) ++words;
        else check(false, "unparsed expected.hex line " + line);
      }
      check_equal(words, r.expected.size(), "expected words");
      check_equal(markers, r.events.size(), "fault markers");
    });
  }

  // Seam error of every trapezoid case against its bound (review row T1)
  std::vector<std::string> seam_cases{"unit_trap_t1.case"};
  for (const auto& name : names)
    if (name.rfind("gen_trap_", 0) == 0) seam_cases.push_back(name);
  run_test("seam_bound", [&] {
    check(seam_cases.size() >= 4, "at least three gen_trap_*.case");
    int in_range = 0;
    for (const auto& name : seam_cases) {
      Case job = read_case(case_dir + "/" + name);
      double tolerance = stated_tolerance(case_dir + "/" + name);
      in_range += tolerance > 0;
      SeamReport report = seam_report(job, run_case(job), false, tolerance);
      for (const auto& problem : report.problems) check(false, name + ": " + problem);
      check(report.skewed > 0, name + ": no seam with a nonzero term");
      std::printf("     %s: %ld seams, %ld with terms, widest wedge %.3f, at most %.0f%% of its limit%s\n",
                  name.c_str(), report.seams, report.skewed, report.worst_wedge, 100 * report.worst_ratio,
                  tolerance > 0 ? ", terms in range" : "");
    }
    check(in_range >= 2, "fewer than two cases with terms in range");
  });

  // The plan's bound before review, |t| w h, gives 0.59 units on the T1
  // case, whose wedge is 3.85, so the same measurement must fail with it
  run_test("seam_bound rejects the plan's bound", [&] {
    Case job = read_case(case_dir + "/unit_trap_t1.case");
    SeamReport report = seam_report(job, run_case(job), true);
    check(!report.problems.empty(), "no seam over the plan's bound");
    for (const auto& problem : report.problems) std::printf("     caught: %s\n", problem.c_str());
  });

  // T = 128 with a 2,000-unit shot is sixteen times the range at L = 4095,
  // so the T1 case must fail the stitching tolerance
  run_test("seam_bound rejects terms beyond the tolerance", [&] {
    Case job = read_case(case_dir + "/unit_trap_t1.case");
    SeamReport report = seam_report(job, run_case(job), false, 0.25);
    check(!report.problems.empty(), "no edge over the tolerance");
    for (const auto& problem : report.problems) std::printf("     caught: %s\n", problem.c_str());
  });

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
