// Lane stimulus and expected results from the reference model's arithmetic
//
// Case files are replayed subfield by subfield with the model's queue rules, so
// every lane input is what the manager would stream. The words of the replay
// must equal the model's own output stream before any vector is written.
// Random sections take their tables from case files and add stalls' worth of
// pieces, bad shots, poison and tile failures. With --trapezoid the random
// sections also draw trapezoid terms over the whole 13-bit range.
#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "fsc_model.h"

using namespace fsc;

namespace {

// Packed value built field by field from the most significant end
class Packed {
 public:
  Packed& field(int64_t value, int width) {
    for (int i = width - 1; i >= 0; --i) bits_.push_back((int)(((uint64_t)value >> i) & 1));
    return *this;
  }
  Packed& record(u128 value, int width) {
    for (int i = width - 1; i >= 0; --i) bits_.push_back((int)((value >> i) & 1));
    return *this;
  }
  std::string hex() const {
    std::vector<int> padded((4 - bits_.size() % 4) % 4, 0);
    padded.insert(padded.end(), bits_.begin(), bits_.end());
    std::string text;
    for (size_t i = 0; i < padded.size(); i += 4)
      text += "0123456789abcdef"[padded[i] * 8 + padded[i + 1] * 4 + padded[i + 2] * 2 + padded[i + 3]];
    return text;
  }

 private:
  std::vector<int> bits_;
};

struct Context {
  int stripe = 0, row = 0, column = 0, table_index = 0;
  bool hard_right = false, hard_top = false, last_column = false, poison = false;
  Coef coef;
};

struct Forward {
  Piece piece;
  int queue = 0, column = 0;
};

struct LaneWord {
  bool end_mark = false, poison = false;
  uint64_t word = 0;
};

struct Subfield {
  Context ctx;
  std::vector<Piece> seg1, seg3;
  std::vector<std::string> entries;  // 81-bit lane entries, end marker last
  std::vector<LaneWord> words;
  std::vector<Forward> right12, top12, right3, top3;
  int format_faults = 0, tile_faults = 0;
};

struct Section {
  std::string name;
  int pitch = 1024, margin = 16;
  bool calm = false;   // every ready high, for the latency check
  int abort_at = -1;   // subfield during which the bench pulses loop_reset or job_start
  std::vector<Subfield> subfields;
};

// Context up to fy as one packed value, then the two terms in decimal, so the
// bench fills coef_t field by field whatever width the terms have there
std::string ctx_text(const Context& c) {
  Packed p;
  p.field(c.stripe, 16).field(c.row, 16).field(c.column, 4).field(c.table_index, 12);
  p.field(c.hard_right, 1).field(c.hard_top, 1).field(c.last_column, 1).field(c.poison, 1);
  p.field(c.coef.gxx, 24).field(c.coef.gxy, 24).field(c.coef.gyx, 24).field(c.coef.gyy, 24);
  p.field(c.coef.ox, 24).field(c.coef.oy, 24).field(c.coef.rgxx, 24).field(c.coef.rgyy, 24);
  p.field(c.coef.fx, 18).field(c.coef.fy, 18);
  return p.hex() + " " + std::to_string(c.coef.txy) + " " + std::to_string(c.coef.tyx);
}

std::string piece_hex(const Piece& piece) {
  Packed p;
  p.field(0, 11).field(piece.poison, 1).field(piece.stripe, 16).field(piece.row, 16);
  p.field(piece.h, 12).field(piece.w, 12).field(piece.y, 14).field(piece.x, 14);
  return p.hex();
}

std::string entry_hex(bool end_mark, u128 record) {
  Packed p;
  p.field(end_mark, 1).record(record, 80);
  return p.hex();
}

std::string word_hex(const LaneWord& word) {
  Packed p;
  p.field(word.end_mark, 1).field(word.poison, 1).field((int64_t)(word.word >> 32), 32).field((int64_t)(word.word & 0xFFFFFFFFu), 32);
  return p.hex();
}

// Own-shot check of the lane description
bool shot_passes(u128 record, int pitch, int margin) {
  int type = (int)bits(record, 79, 76);
  Shot shot = decode_shot(record);
  return type == REC_SHOT && shot.shape == 0 && shot.x >= 0 && shot.x < pitch && shot.y >= 0 &&
         shot.y < pitch && shot.w >= 1 && shot.w < pitch - 2 * margin && shot.h >= 1 &&
         shot.h < pitch - 2 * margin;
}

// One subfield through the lane: segment pieces and own shots to words and forwards
class LaneRun {
 public:
  LaneRun(int pitch, int margin) : pitch_(pitch), margin_(margin) {}

  void open(Subfield& sf) {
    const Context& c = sf.ctx;
    DacWord word;
    word.kind = DAC_SUBFIELD;
    word.x = c.coef.fx;
    word.y = c.coef.fy;
    word.tag = ((uint32_t)(c.column & 0xF) << 22) | ((uint32_t)(c.stripe & 0x3F) << 16) | (uint32_t)(c.row & 0xFFFF);
    sf.words.push_back({false, c.poison, encode_dac(word)});
    for (const auto& piece : sf.seg1) process(sf, piece, sf.right12, sf.top12);
  }

  void shot(Subfield& sf, u128 record) {
    sf.entries.push_back(entry_hex(false, record));
    if (!shot_passes(record, pitch_, margin_)) {
      ++sf.format_faults;
      return;
    }
    Shot s = decode_shot(record);
    Piece piece;
    piece.x = s.x;
    piece.y = s.y;
    piece.w = s.w;
    piece.h = s.h;
    process(sf, piece, sf.right12, sf.top12);
  }

  void close(Subfield& sf) {
    sf.entries.push_back(entry_hex(true, 0));
    for (const auto& piece : sf.seg3) process(sf, piece, sf.right3, sf.top3);
    sf.words.push_back({true, sf.ctx.poison, 0});
  }

 private:
  void process(Subfield& sf, Piece piece, std::vector<Forward>& right, std::vector<Forward>& top) {
    const Context& c = sf.ctx;
    CutResult cut = cut_piece(c.coef, piece, pitch_, c.hard_right, c.hard_top);
    bool poison = piece.poison || c.poison;
    if (cut.has_stay) {
      Placement place = place_piece(c.coef, cut.stay, pitch_, margin_);
      if (!place.inside) ++sf.tile_faults;
      sf.words.push_back({false, poison || !place.inside, encode_dac(place.word)});
    }
    if (cut.has_right) {
      Forward f;
      f.piece = cut.right;
      f.piece.poison = poison;
      f.piece.row = c.row;
      f.piece.stripe = c.last_column ? ((c.stripe + 1) & 0xFFFF) : c.stripe;
      f.queue = c.last_column ? 2 : 0;
      f.column = c.column;
      right.push_back(f);
    }
    if (cut.has_top) {
      Forward f;
      f.piece = cut.top;
      f.piece.poison = poison;
      f.piece.row = (c.row + 1) & 0xFFFF;
      f.piece.stripe = c.stripe;
      f.queue = 1;
      f.column = c.column;
      top.push_back(f);
    }
  }

  int pitch_, margin_;
};

// Queue state between subfields of a replayed case
struct Queues {
  std::map<std::tuple<int, int, int>, std::vector<Piece>> direct;
  std::map<int, std::deque<Piece>> next_row;
  std::deque<Piece> next_stripe;
};

std::vector<Piece> pop_tagged(std::deque<Piece>& ring, int stripe, int row) {
  std::vector<Piece> pieces;
  while (!ring.empty()) {
    auto tag = std::make_pair(ring.front().stripe, ring.front().row);
    auto want = std::make_pair(stripe, row);
    if (tag > want) break;
    if (tag == want) pieces.push_back(ring.front());
    ring.pop_front();
  }
  return pieces;
}

Section replay_case(const std::string& path) {
  Case job = read_case(path);
  std::vector<u128> link = build_link_stream(job);
  TableImage image = build_table_image(job);
  Section section;
  section.name = path;
  section.pitch = job.cfg.pitch;
  section.margin = job.cfg.margin;
  LaneRun lane(job.cfg.pitch, job.cfg.margin);
  Queues queues;

  // Records of packets whose CRC checks
  std::vector<u128> records;
  for (size_t i = 0; i < link.size();) {
    size_t count = (size_t)bits(link[i], 59, 52);
    std::vector<u128> packet(link.begin() + i, link.begin() + i + count + 1);
    bool good = packet_crc(packet) == (uint32_t)bits(link[i + count + 1], 75, 44);
    if (good) records.insert(records.end(), packet.begin() + 1, packet.end());
    i += count + 2;
  }

  auto bank_for = [&](int stripe) {
    int bank = 0, from = -1;
    for (const auto& change : job.bank_switches)
      if (change.second <= stripe && change.second >= from) bank = change.first, from = change.second;
    return bank;
  };

  Subfield* open = nullptr;
  auto close_open = [&]() {
    if (!open) return;
    auto found = queues.direct.find({open->ctx.stripe, open->ctx.row, open->ctx.column});
    if (found != queues.direct.end()) {
      open->seg3 = found->second;
      queues.direct.erase(found);
    }
    // Forwards of segment 3 land in the queues before the next subfield opens
    size_t right_before = open->right3.size(), top_before = open->top3.size();
    lane.close(*open);
    auto route = [&](const std::vector<Forward>& list, size_t from) {
      for (size_t k = from; k < list.size(); ++k) {
        const Forward& f = list[k];
        if (f.queue == 0) queues.direct[{f.piece.stripe, f.piece.row, open->ctx.column + 1}].push_back(f.piece);
        else if (f.queue == 1) queues.next_row[open->ctx.column].push_back(f.piece);
        else queues.next_stripe.push_back(f.piece);
      }
    };
    route(open->right3, right_before);
    route(open->top3, top_before);
    open = nullptr;
  };

  for (u128 record : records) {
    int type = (int)bits(record, 79, 76);
    if (type == REC_SUBFIELD) {
      close_open();
      Header h = decode_header(record);
      Subfield sf;
      Context& c = sf.ctx;
      c.stripe = h.stripe;
      c.row = h.row;
      c.column = h.column;
      c.table_index = h.table_index;
      c.hard_right = h.column < job.cfg.columns - 1 || (!h.last_stripe && h.row < h.next_rows);
      c.hard_top = !h.last_row;
      c.last_column = h.column == job.cfg.columns - 1;

      // Table fetch as the dispatcher does it
      int bank = bank_for(h.stripe);
      uint32_t base = (uint32_t)(bank * 65536 + h.table_index * 16);
      uint32_t data[16];
      bool parity_ok = true;
      for (int k = 0; k < 16; ++k) {
        auto word = image.find(base + k);
        uint64_t value = word == image.end() ? 0 : word->second;
        parity_ok = parity_ok && sram_parity_ok(value);
        data[k] = (uint32_t)value;
      }
      bool reserved = (data[15] >> 13) != 0;
      for (int k = 10; k < 12; ++k) reserved = reserved || (uint32_t)sign_extend(data[k], 13) != data[k];
      for (int k = 12; k < 15; ++k) reserved = reserved || data[k] != 0;
      c.poison = h.table_index >= job.cfg.table_count || !parity_ok || reserved ||
                 (data[15] & 0x1FFF) != (uint32_t)(h.table_index | (bank << 12));
      if (h.table_index >= job.cfg.table_count) std::fill(data, data + 16, 0u), data[0] = data[3] = 1u << 22,
                                                data[6] = data[7] = 1u << 22;
      c.coef.gxx = sign_extend(data[0], 24);
      c.coef.gxy = sign_extend(data[1], 24);
      c.coef.gyx = sign_extend(data[2], 24);
      c.coef.gyy = sign_extend(data[3], 24);
      c.coef.ox = sign_extend(data[4], 24);
      c.coef.oy = sign_extend(data[5], 24);
      c.coef.rgxx = sign_extend(data[6], 24);
      c.coef.rgyy = sign_extend(data[7], 24);
      c.coef.fx = sign_extend(data[8], 18);
      c.coef.fy = sign_extend(data[9], 18);
      c.coef.txy = sign_extend(data[10], 13);
      c.coef.tyx = sign_extend(data[11], 13);

      if (h.column == 0) sf.seg1 = pop_tagged(queues.next_stripe, h.stripe, h.row);
      auto rows = pop_tagged(queues.next_row[h.column], h.stripe, h.row);
      sf.seg1.insert(sf.seg1.end(), rows.begin(), rows.end());
      section.subfields.push_back(sf);
      open = &section.subfields.back();
      size_t right_before = open->right12.size(), top_before = open->top12.size();
      lane.open(*open);
      for (size_t k = right_before; k < open->right12.size(); ++k) {
        const Forward& f = open->right12[k];
        if (f.queue == 0) queues.direct[{f.piece.stripe, f.piece.row, h.column + 1}].push_back(f.piece);
        else queues.next_stripe.push_back(f.piece);
      }
      for (size_t k = top_before; k < open->top12.size(); ++k) queues.next_row[h.column].push_back(open->top12[k].piece);
    } else if (open) {
      size_t right_before = open->right12.size(), top_before = open->top12.size();
      lane.shot(*open, record);
      for (size_t k = right_before; k < open->right12.size(); ++k) {
        const Forward& f = open->right12[k];
        if (f.queue == 0) queues.direct[{f.piece.stripe, f.piece.row, open->ctx.column + 1}].push_back(f.piece);
        else queues.next_stripe.push_back(f.piece);
      }
      for (size_t k = top_before; k < open->top12.size(); ++k)
        queues.next_row[open->ctx.column].push_back(open->top12[k].piece);
    }
  }
  close_open();

  // The replay must give the model's own word stream
  Result model = run_model(job, link, image);
  std::vector<uint64_t> words;
  std::vector<bool> poison;
  for (const auto& sf : section.subfields)
    for (const auto& w : sf.words)
      if (!w.end_mark) words.push_back(w.word), poison.push_back(w.poison);
  if (words != model.raw || poison != model.poison) {
    size_t n = 0;
    while (n < words.size() && n < model.raw.size() && words[n] == model.raw[n] && poison[n] == model.poison[n]) ++n;
    throw std::runtime_error(path + ": lane replay differs from the model at word " + std::to_string(n));
  }
  return section;
}

// Random sections

struct Random {
  std::mt19937_64 engine;
  explicit Random(uint64_t seed) : engine(seed) {}
  int64_t range(int64_t low, int64_t high) {  // inclusive
    return low + (int64_t)(engine() % (uint64_t)(high - low + 1));
  }
  bool chance(double p) { return (double)(engine() % 1000000) < p * 1e6; }
};

Piece random_piece(Random& rng, int pitch, int margin, bool wild) {
  Piece piece;
  int size = std::max(1, std::min(4095, pitch - 2 * margin - 1));
  if (wild && rng.chance(0.3)) {
    piece.x = (int)rng.range(-8192, 8191);
    piece.y = (int)rng.range(-8192, 8191);
    piece.w = (int)rng.range(1, 4095);
    piece.h = (int)rng.range(1, 4095);
  } else {
    auto coordinate = [&]() {
      switch (rng.range(0, 3)) {
        case 0: return (int)rng.range(-margin, pitch - 1);
        case 1: return (int)(pitch - rng.range(1, 12));
        case 2: return (int)rng.range(-margin, 12);
        default: return (int)rng.range(pitch - size, pitch - 1);
      }
    };
    piece.x = coordinate();
    piece.y = coordinate();
    piece.w = (int)rng.range(1, size);
    piece.h = (int)rng.range(1, size);
    // Outside the extended tile, which the tile check must catch
    if (rng.chance(0.04)) piece.x = -margin - (int)rng.range(3, 40);
    if (rng.chance(0.04)) piece.y = -margin - (int)rng.range(3, 40);
  }
  piece.poison = rng.chance(0.05);
  return piece;
}

u128 random_shot(Random& rng, int pitch, int margin, bool& bad) {
  Shot shot;
  int limit = pitch - 2 * margin;
  int size = std::min(limit - 1, 4095);
  shot.x = (int)(rng.chance(0.3) ? pitch - rng.range(1, 12) : rng.range(0, pitch - 1));
  shot.y = (int)(rng.chance(0.3) ? pitch - rng.range(1, 12) : rng.range(0, pitch - 1));
  shot.w = (int)rng.range(1, std::max(1, size));
  shot.h = (int)rng.range(1, std::max(1, size));
  u128 record;
  bad = rng.chance(0.04);
  if (!bad) return shot_record(shot);
  switch (rng.range(0, 8)) {
    case 0: shot.shape = (int)rng.range(1, 15); break;
    case 1: shot.x = (int)rng.range(-8192, -1); break;
    case 2: shot.x = (int)rng.range(pitch, std::min(8191, pitch + 50)); break;
    case 3: shot.y = (int)rng.range(-8192, -1); break;
    case 4: shot.y = pitch; break;
    case 5: shot.w = 0; break;
    case 6: shot.w = std::min(4095, limit + (int)rng.range(0, 3)); break;
    case 7: shot.h = rng.chance(0.5) ? 0 : std::min(4095, limit); break;
    default: break;
  }
  record = shot_record(shot);
  if (shot.shape == 0 && shot.x >= 0 && shot.x < pitch && shot.y >= 0 && shot.y < pitch && shot.w >= 1 &&
      shot.w < limit && shot.h >= 1 && shot.h < limit) {
    // A record of another type in place of a shot
    record &= ~((u128)0xF << 76);
    record |= (u128)(rng.chance(0.5) ? REC_SUBFIELD : 0x7) << 76;
  }
  return record;
}

int64_t random_term(Random& rng) {
  switch (rng.range(0, 5)) {
    case 0: return TERM_MIN;
    case 1: return TERM_MAX;
    case 2: return 0;
    default: return rng.range(TERM_MIN, TERM_MAX);
  }
}

Coef wild_coef(Random& rng, bool terms) {
  Coef c;
  auto s = [&](int width) { return rng.range(-(1ll << (width - 1)), (1ll << (width - 1)) - 1); };
  c.gxx = s(24);
  c.gxy = s(24);
  c.gyx = s(24);
  c.gyy = s(24);
  c.ox = s(24);
  c.oy = s(24);
  c.rgxx = s(24);
  c.rgyy = s(24);
  c.fx = s(18);
  c.fy = s(18);
  int64_t txy = s(24), tyx = s(24);
  c.txy = terms ? sign_extend((uint64_t)txy, 13) : 0;
  c.tyx = terms ? sign_extend((uint64_t)tyx, 13) : 0;
  return c;
}

Section random_section(Random& rng, const std::string& name, int pitch, int margin, const std::vector<Coef>& tables,
                       int subfields, bool dense, bool wild, bool terms = false) {
  Section section;
  section.name = name;
  section.pitch = pitch;
  section.margin = margin;
  LaneRun lane(pitch, margin);
  for (int n = 0; n < subfields; ++n) {
    Subfield sf;
    Context& c = sf.ctx;
    bool far = rng.chance(0.1);
    c.stripe = (int)(far ? rng.range(65530, 65535) : rng.range(0, 40));
    c.row = (int)(far ? rng.range(65530, 65535) : rng.range(0, 300));
    c.column = (int)rng.range(0, 15);
    c.table_index = (int)rng.range(0, 4095);
    c.hard_right = rng.chance(0.7);
    c.hard_top = rng.chance(0.7);
    c.last_column = rng.chance(0.25);
    c.poison = rng.chance(0.06);
    c.coef = (wild && rng.chance(0.5)) ? wild_coef(rng, terms) : tables[(size_t)rng.range(0, (int64_t)tables.size() - 1)];
    if (terms && rng.chance(0.3)) {
      c.coef.txy = random_term(rng);
      c.coef.tyx = random_term(rng);
    }

    int seg1 = (int)(rng.chance(0.3) ? 0 : rng.range(1, dense ? 12 : 5));
    int seg3 = (int)(rng.chance(0.3) ? 0 : rng.range(1, dense ? 10 : 4));
    int shots = (int)(rng.chance(0.1) ? 0 : rng.range(1, dense ? 60 : 10));
    for (int k = 0; k < seg1; ++k) sf.seg1.push_back(random_piece(rng, pitch, margin, wild));
    for (int k = 0; k < seg3; ++k) sf.seg3.push_back(random_piece(rng, pitch, margin, wild));

    lane.open(sf);
    for (int k = 0; k < shots; ++k) {
      bool bad = false;
      lane.shot(sf, random_shot(rng, pitch, margin, bad));
    }
    lane.close(sf);
    section.subfields.push_back(sf);
  }
  return section;
}

void write_section(std::ostream& out, const Section& s) {
  std::string label = s.name;
  std::replace(label.begin(), label.end(), ' ', '_');
  out << "SECTION " << s.pitch << " " << s.margin << " " << (s.calm ? 1 : 0) << " " << s.abort_at << " "
      << s.subfields.size() << " " << label << "\n";
  for (const auto& sf : s.subfields) {
    out << "SUBFIELD " << ctx_text(sf.ctx) << " " << sf.seg1.size() << " " << sf.entries.size() << " "
        << sf.seg3.size() << " " << sf.words.size() << " " << sf.right12.size() << " " << sf.top12.size() << " "
        << sf.right3.size() << " " << sf.top3.size() << " " << sf.format_faults << " " << sf.tile_faults << "\n";
    for (const auto& p : sf.seg1) out << "P " << piece_hex(p) << "\n";
    for (const auto& e : sf.entries) out << "E " << e << "\n";
    for (const auto& p : sf.seg3) out << "P " << piece_hex(p) << "\n";
    for (const auto& w : sf.words) out << "W " << word_hex(w) << "\n";
    for (const auto* list : {&sf.right12, &sf.right3, &sf.top12, &sf.top3})
      for (const auto& f : *list) out << "F " << piece_hex(f.piece) << " " << f.queue << " " << f.column << "\n";
  }
}

std::vector<Coef> case_tables(const Case& job) {
  std::vector<Coef> tables;
  for (const auto& t : job.tables) tables.push_back(t.coef);
  if (tables.empty()) tables.push_back(Coef());
  return tables;
}

// Pieces at the corners of the 14-bit coordinate range with the extreme
// terms, where txy*y and tyx*x reach 2^25 and the rounded term 2^19
Section corner_section(Random& rng, int pitch, int margin) {
  Section section;
  section.name = "term corners";
  section.pitch = pitch;
  section.margin = margin;
  LaneRun lane(pitch, margin);
  const int corners[] = {-8192, -8191, -1, 0, 8191};
  for (int64_t txy : {TERM_MIN, TERM_MAX, (int64_t)-1})
    for (int64_t tyx : {TERM_MIN, TERM_MAX, (int64_t)1}) {
      Subfield sf;
      Context& c = sf.ctx;
      c.stripe = (int)rng.range(0, 40);
      c.row = (int)rng.range(0, 300);
      c.column = (int)rng.range(0, 15);
      c.table_index = (int)rng.range(0, 4095);
      c.hard_right = rng.chance(0.5);
      c.hard_top = rng.chance(0.5);
      c.coef.gxx = rng.chance(0.5) ? (1 << 22) : (1 << 23) - 1;
      c.coef.gyy = rng.chance(0.5) ? (1 << 22) : -(1 << 23);
      c.coef.rgxx = reciprocal_gain(c.coef.gxx);
      c.coef.rgyy = reciprocal_gain(c.coef.gyy);
      c.coef.txy = txy;
      c.coef.tyx = tyx;
      for (int x : corners)
        for (int y : corners) {
          Piece piece;
          piece.x = x;
          piece.y = y;
          piece.w = (int)rng.range(1, 4095);
          piece.h = (int)rng.range(1, 4095);
          (rng.chance(0.5) ? sf.seg1 : sf.seg3).push_back(piece);
        }
      lane.open(sf);
      lane.close(sf);
      section.subfields.push_back(sf);
    }
  return section;
}

int usage() {
  std::cerr << "usage: lane_vectors --seed N [--random COUNT] [--trapezoid] [--case FILE]... [--tables FILE]... "
               "OUTPUT\n";
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  int random_count = 200;
  bool terms = false;
  std::vector<std::string> cases, table_cases;
  std::string output;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = std::stoull(argv[++i]);
    else if (arg == "--random" && i + 1 < argc) random_count = std::stoi(argv[++i]);
    else if (arg == "--trapezoid") terms = true;
    else if (arg == "--case" && i + 1 < argc) cases.push_back(argv[++i]);
    else if (arg == "--tables" && i + 1 < argc) table_cases.push_back(argv[++i]);
    else if (arg[0] != '-' && output.empty()) output = arg;
    else return usage();
  }
  if (output.empty()) return usage();

  try {
    Random rng(seed);
    std::vector<Section> sections;

    // Calm section first, for the latency figures of the lane description
    {
      Section calm;
      calm.name = "latency";
      LaneRun lane(1024, 16);
      Subfield sf;
      sf.ctx.hard_right = sf.ctx.hard_top = true;
      sf.ctx.coef.fx = 4096;
      Piece piece;
      piece.x = 1000;
      piece.y = 100;
      piece.w = 60;
      piece.h = 50;
      sf.seg1.push_back(piece);
      piece.x = 0;
      piece.y = 1000;
      sf.seg3.push_back(piece);
      lane.open(sf);
      Shot shot;
      shot.x = 300;
      shot.y = 300;
      shot.w = 20;
      shot.h = 20;
      lane.shot(sf, shot_record(shot));
      lane.close(sf);
      calm.calm = true;
      calm.subfields.push_back(sf);
      sections.push_back(calm);
    }

    for (const auto& path : cases) sections.push_back(replay_case(path));

    // Long runs are cut into sections of at most 250 subfields, which the bench searches linearly
    int index = 0;
    for (const auto& path : table_cases) {
      Case job = read_case(path);
      for (int done = 0; done < random_count; done += 250) {
        Section s = random_section(rng, "random tables of " + path, job.cfg.pitch, job.cfg.margin, case_tables(job),
                                   std::min(250, random_count - done), index % 2 == 1, false, terms);
        sections.push_back(s);
      }

      // The same tables again, cut short by a reset or job start in mid-subfield
      Section aborted =
          random_section(rng, "aborted", job.cfg.pitch, job.cfg.margin, case_tables(job), 12, true, false, terms);
      aborted.abort_at = (int)rng.range(2, 9);
      sections.push_back(aborted);
      ++index;
    }

    // Extreme coefficients and sizes
    for (int k = 0; k < 3; ++k) {
      int pitch = k == 0 ? 4095 : k == 1 ? 64 : (int)rng.range(64, 4095);
      int margin = k == 1 ? 0 : (int)rng.range(0, std::min(255, (pitch - 2) / 2));
      std::vector<Coef> tables{Coef()};
      for (int done = 0; done < random_count / 2; done += 250)
        sections.push_back(random_section(rng, "wild " + std::to_string(k), pitch, margin, tables,
                                          std::min(250, random_count / 2 - done), false, true, terms));
    }
    if (terms) {
      sections.push_back(corner_section(rng, 4095, 255));
      sections.push_back(corner_section(rng, 64, 0));
    }

    std::ofstream out(output);
    long pieces = 0, words = 0, forwards = 0;
    for (const auto& s : sections) {
      write_section(out, s);
      for (const auto& sf : s.subfields) {
        pieces += (long)(sf.seg1.size() + sf.seg3.size() + sf.entries.size()) - 1;
        words += (long)sf.words.size();
        forwards += (long)(sf.right12.size() + sf.top12.size() + sf.right3.size() + sf.top3.size());
      }
    }
    out << "END\n";
    std::cout << sections.size() << " sections, " << pieces << " pieces and shots, " << words << " words, "
              << forwards << " forwarded pieces\n";
  } catch (const std::exception& error) {
    std::cerr << "lane_vectors: " << error.what() << "\n";
    return 1;
  }
  return 0;
}
