// Case file reader and the link and table images built from a case
#include <cmath>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

#include "fsc_model.h"

namespace fsc {

namespace {

struct Reader {
  std::string name;
  int line = 0;

  [[noreturn]] void fail(const std::string& message) const {
    throw std::runtime_error(name + ":" + std::to_string(line) + ": " + message);
  }

  long integer(const std::string& token, long low, long high) const {
    size_t used = 0;
    long value = 0;
    try {
      value = std::stol(token, &used, 0);
    } catch (...) {
      fail("not an integer: " + token);
    }
    if (used != token.size()) fail("not an integer: " + token);
    if (value < low || value > high)
      fail(token + " outside " + std::to_string(low) + " to " + std::to_string(high));
    return value;
  }

  // A value with a 0x prefix is raw fixed point, anything else is a decimal
  // in the field's unit and is rounded to the nearest step.
  int64_t fixed(const std::string& token, int fraction_bits, int width) const {
    int64_t value;
    bool negative = !token.empty() && token[0] == '-';
    std::string body = negative ? token.substr(1) : token;
    if (body.size() > 2 && body[0] == '0' && (body[1] == 'x' || body[1] == 'X')) {
      size_t used = 0;
      unsigned long long raw = 0;
      try {
        raw = std::stoull(body, &used, 16);
      } catch (...) {
        fail("bad hex value: " + token);
      }
      if (used != body.size()) fail("bad hex value: " + token);
      value = negative ? -(int64_t)raw : (int64_t)raw;
    } else {
      size_t used = 0;
      double real = 0;
      try {
        real = std::stod(token, &used);
      } catch (...) {
        fail("bad number: " + token);
      }
      if (used != token.size()) fail("bad number: " + token);
      value = (int64_t)std::llround(std::ldexp(real, fraction_bits));
    }
    if (!fits_signed(value, width)) fail(token + " does not fit " + std::to_string(width) + " signed bits");
    return value;
  }
};

std::vector<std::string> split_words(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

void fill_header_flags(Case& job) {
  std::map<int, int> rows;
  int last_stripe = -1;
  for (const auto& subfield : job.subfields) {
    int& count = rows[subfield.header.stripe];
    count = std::max(count, subfield.header.row + 1);
    last_stripe = std::max(last_stripe, subfield.header.stripe);
  }
  for (auto& subfield : job.subfields) {
    Header& header = subfield.header;
    header.last_row = header.row == rows[header.stripe] - 1;
    header.last_stripe = header.stripe == last_stripe;
    auto next = rows.find(header.stripe + 1);
    header.next_rows = next == rows.end() ? 0 : next->second;
  }
}

}  // namespace

Case parse_case(const std::string& text, const std::string& name) {
  Case job;
  Reader reader{name};
  std::istringstream stream(text);
  std::string line;
  std::set<std::pair<int, int>> loaded;

  while (std::getline(stream, line)) {
    ++reader.line;
    if (reader.line == 1) job.first_line = line;
    auto hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    auto words = split_words(line);
    if (words.empty()) continue;
    const std::string& key = words[0];
    auto need = [&](size_t low, size_t high) {
      if (words.size() < low || words.size() > high) reader.fail("wrong number of fields for " + key);
    };

    // Registers
    if (key == "PITCH") {
      need(2, 2);
      job.cfg.pitch = (int)reader.integer(words[1], 64, 4095);
    } else if (key == "MARGIN") {
      need(2, 2);
      job.cfg.margin = (int)reader.integer(words[1], 0, 255);
    } else if (key == "COLUMNS") {
      need(2, 2);
      job.cfg.columns = (int)reader.integer(words[1], 2, 16);
    } else if (key == "TABLE_COUNT") {
      need(2, 2);
      job.cfg.table_count = (int)reader.integer(words[1], 0, 4096);
    } else if (key == "DEFL_MIN") {
      need(2, 2);
      job.cfg.defl_min = (int)reader.integer(words[1], -131072, 131071);
    } else if (key == "DEFL_MAX") {
      need(2, 2);
      job.cfg.defl_max = (int)reader.integer(words[1], -131072, 131071);
    } else if (key == "PACKET_SIZE") {
      need(2, 2);
      job.cfg.packet_size = (int)reader.integer(words[1], 1, 64);
    } else if (key == "RING_LIMIT") {
      need(2, 2);
      job.cfg.ring_limit = reader.integer(words[1], 1, 250000);

    // Tables
    } else if (key == "TABLE") {
      if (words.size() < 3) reader.fail("TABLE needs a bank and an index");
      CaseTable entry;
      entry.bank = (int)reader.integer(words[1], 0, 1);
      entry.index = (int)reader.integer(words[2], 0, 4095);
      bool have_rgxx = false, have_rgyy = false;
      for (size_t i = 3; i < words.size(); ++i) {
        auto equal = words[i].find('=');
        if (equal == std::string::npos) reader.fail("expected key=value: " + words[i]);
        std::string field = words[i].substr(0, equal), value = words[i].substr(equal + 1);
        Coef& c = entry.coef;
        if (field == "gxx") c.gxx = reader.fixed(value, 22, 24);
        else if (field == "gxy") c.gxy = reader.fixed(value, 22, 24);
        else if (field == "gyx") c.gyx = reader.fixed(value, 22, 24);
        else if (field == "gyy") c.gyy = reader.fixed(value, 22, 24);
        else if (field == "ox") c.ox = reader.fixed(value, 8, 24);
        else if (field == "oy") c.oy = reader.fixed(value, 8, 24);
        else if (field == "rgxx") c.rgxx = reader.fixed(value, 22, 24), have_rgxx = true;
        else if (field == "rgyy") c.rgyy = reader.fixed(value, 22, 24), have_rgyy = true;
        else if (field == "fx") c.fx = reader.fixed(value, 0, 18);
        else if (field == "fy") c.fy = reader.fixed(value, 0, 18);
        else if (field == "txy") c.txy = reader.integer(value, TERM_MIN, TERM_MAX);
        else if (field == "tyx") c.tyx = reader.integer(value, TERM_MIN, TERM_MAX);
        else reader.fail("unknown table field " + field);
      }
      if (!have_rgxx) entry.coef.rgxx = reciprocal_gain(entry.coef.gxx);
      if (!have_rgyy) entry.coef.rgyy = reciprocal_gain(entry.coef.gyy);
      if (!fits_signed(entry.coef.rgxx, 24) || !fits_signed(entry.coef.rgyy, 24))
        reader.fail("reciprocal gain does not fit s2.22");
      if (!loaded.insert({entry.bank, entry.index}).second) reader.fail("table entry loaded twice");
      job.tables.push_back(entry);
    } else if (key == "BANK") {
      need(3, 3);
      job.bank_switches.push_back(
          {(int)reader.integer(words[1], 0, 1), (int)reader.integer(words[2], 0, 65535)});

    // Stage error
    } else if (key == "STAGE") {
      job.has_stage = true;
      for (size_t i = 1; i < words.size(); ++i) {
        auto equal = words[i].find('=');
        if (equal == std::string::npos) reader.fail("expected key=value: " + words[i]);
        std::string field = words[i].substr(0, equal), value = words[i].substr(equal + 1);
        if (field == "ex") job.stage.ex = reader.fixed(value, 8, 32);
        else if (field == "ey") job.stage.ey = reader.fixed(value, 8, 32);
        else if (field == "eyaw") job.stage.eyaw = reader.fixed(value, 32, 24);
        else reader.fail("unknown stage field " + field);
      }

    // Job
    } else if (key == "SUBFIELD") {
      need(5, 5);
      CaseSubfield subfield;
      subfield.header.stripe = (int)reader.integer(words[1], 0, 65535);
      subfield.header.row = (int)reader.integer(words[2], 0, 65535);
      subfield.header.column = (int)reader.integer(words[3], 0, 15);
      subfield.header.table_index = (int)reader.integer(words[4], 0, 4095);
      job.subfields.push_back(subfield);
    } else if (key == "SHOT") {
      need(5, 6);
      if (job.subfields.empty()) reader.fail("SHOT before the first SUBFIELD");
      Shot shot;
      shot.x = (int)reader.integer(words[1], -8192, 8191);
      shot.y = (int)reader.integer(words[2], -8192, 8191);
      shot.w = (int)reader.integer(words[3], 0, 4095);
      shot.h = (int)reader.integer(words[4], 0, 4095);
      if (words.size() == 6) shot.shape = (int)reader.integer(words[5], 0, 15);
      job.subfields.back().shots.push_back(shot);

    // Injected faults
    } else if (key == "FAULT") {
      CaseFault fault;
      fault.kind = words.size() > 1 ? words[1] : "";
      if (fault.kind == "CRC") need(4, 5);
      else if (fault.kind == "PARITY") need(5, 5);
      else if (fault.kind == "INDEX") need(4, 4);
      else if (fault.kind == "WORD") need(6, 6);
      else reader.fail("unknown fault " + fault.kind);
      fault.a = (int)reader.integer(words[2], 0, 1 << 24);
      fault.b = (int)reader.integer(words[3], 0, 1 << 24);
      fault.c = fault.kind == "CRC" ? 44 : 0;
      if (words.size() >= 5) fault.c = (int)reader.integer(words[4], 0, 1 << 24);
      if (words.size() == 6) fault.mask = (uint32_t)reader.integer(words[5], 1, 0xFFFFFFFFl);
      job.faults.push_back(fault);
    } else {
      reader.fail("unknown keyword " + key);
    }
  }

  if (job.cfg.defl_min > job.cfg.defl_max) throw std::runtime_error(name + ": DEFL_MIN above DEFL_MAX");
  fill_header_flags(job);
  return job;
}

Case read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::stringstream text;
  text << file.rdbuf();
  return parse_case(text.str(), path);
}

std::vector<u128> build_link_stream(const Case& job) {
  std::vector<u128> records;
  for (size_t n = 0; n < job.subfields.size(); ++n) {
    Header header = job.subfields[n].header;
    for (const auto& fault : job.faults)
      if (fault.kind == "INDEX" && fault.a == (int)n) header.table_index = fault.b & 0xFFF;
    records.push_back(subfield_record(header));
    for (const auto& shot : job.subfields[n].shots) records.push_back(shot_record(shot));
  }
  records.push_back((u128)REC_END << 76);

  std::vector<u128> link;
  int sequence = 0;
  for (size_t start = 0; start < records.size(); start += job.cfg.packet_size, ++sequence) {
    size_t count = std::min(records.size() - start, (size_t)job.cfg.packet_size);
    std::vector<u128> packet{packet_record(sequence, (int)count)};
    packet.insert(packet.end(), records.begin() + start, records.begin() + start + count);
    uint32_t crc = packet_crc(packet);

    // The bit is flipped after the CRC is computed, so the receiver must drop the packet
    for (const auto& fault : job.faults) {
      if (fault.kind != "CRC" || fault.a != sequence) continue;
      if (fault.b >= (int)count || fault.c >= 80)
        throw std::runtime_error("FAULT CRC names a record or bit that packet " + std::to_string(sequence) +
                                 " does not have");
      packet[1 + fault.b] ^= (u128)1 << fault.c;
    }

    link.insert(link.end(), packet.begin(), packet.end());
    link.push_back(crc_record(crc));
  }

  for (const auto& fault : job.faults)
    if (fault.kind == "CRC" && fault.a >= sequence)
      throw std::runtime_error("FAULT CRC names packet " + std::to_string(fault.a) + " beyond the last");
  return link;
}

TableImage build_table_image(const Case& job) {
  TableImage image;
  for (const auto& entry : job.tables) {
    auto words = table_words(entry.coef, entry.bank, entry.index);
    uint32_t base = (uint32_t)(entry.bank * 65536 + entry.index * 16);
    for (int k = 0; k < 16; ++k) image[base + k] = sram_word(words[k]);
  }
  for (const auto& fault : job.faults) {
    if (fault.kind != "PARITY" && fault.kind != "WORD") continue;
    uint32_t address = (uint32_t)(fault.a * 65536 + fault.b * 16 + fault.c);
    auto word = image.find(address);
    if (fault.a > 1 || fault.b > 4095 || fault.c > 15 || word == image.end())
      throw std::runtime_error("FAULT " + fault.kind + " names a table word that the case does not load");
    // WORD keeps the parity good, so that only the changed bits are seen
    if (fault.kind == "PARITY")
      word->second ^= 1ull << 32;
    else
      word->second = sram_word((uint32_t)word->second ^ fault.mask);
  }
  return image;
}

}  // namespace fsc
