// Fixed-point arithmetic, CRCs and record encodings
#include <cstdio>
#include <stdexcept>

#include "fsc_model.h"

namespace fsc {

const u128 IDLE_PATTERN = ((u128)0x5A5 << 64) | (u128)0xA5C33CA50FF096E1ull;
const uint64_t DAC_IDLE_PATTERN = 0x2B5CC3A596E10FF0ull;

const char* fault_name(int bit) {
  static const char* names[] = {
      "F_SHOT_CRC",      "F_SHOT_SEQUENCE", "F_SHOT_FORMAT",  "F_SHOT_RESET",    "F_IFM_LINK",
      "F_IFM_RESET",     "F_HEADER",        "F_TABLE_RANGE",  "F_TABLE_PARITY",  "F_TABLE_CHECK",
      "F_TILE",          "F_PIECE_PARITY",  "F_RING_OVERFLOW", "F_ROW_TAG",      "F_QUEUE_OVERFLOW",
      "F_STALE",         "F_RANGE",         "F_LOOP_RESET",   "F_SRAM_RESET",    "F_DAC_RESET",
      "F_POWER_UP",      "F_CLOCK",         "F_POISON",       "F_REORDER",       "F_TABLE_RESERVED",
      "F_BEAM_WITHDRAWN"};
  if (bit < 0 || bit >= 26) return "F_UNKNOWN";
  return names[bit];
}

// Floor division by a power of two, whatever the compiler does with >> on negatives
int64_t asr(int64_t value, int shift) {
  if (value >= 0) return value >> shift;
  return -((-(value + 1)) >> shift) - 1;
}

int64_t sign_extend(uint64_t value, int width) {
  uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
  value &= mask;
  if (width < 64 && (value >> (width - 1)) & 1) value |= ~mask;
  return (int64_t)value;
}

bool fits_signed(int64_t value, int width) {
  int64_t limit = 1ll << (width - 1);
  return value >= -limit && value < limit;
}

uint64_t bits(u128 value, int high, int low) {
  int width = high - low + 1;
  u128 shifted = value >> low;
  if (width >= 64) return (uint64_t)shifted;
  return (uint64_t)shifted & ((1ull << width) - 1);
}

// CRCs

uint32_t crc32_update(uint32_t crc, uint64_t value, int width) {
  for (int i = width - 1; i >= 0; --i) {
    uint32_t feedback = (uint32_t)((value >> i) & 1) ^ (crc >> 31);
    crc <<= 1;
    if (feedback) crc ^= 0x04C11DB7u;
  }
  return crc;
}

uint32_t crc32_bytes(const std::string& text) {
  uint32_t crc = 0xFFFFFFFFu;
  for (unsigned char byte : text) crc = crc32_update(crc, byte, 8);
  return ~crc;
}

uint16_t crc16_update(uint16_t crc, uint64_t value, int width) {
  for (int i = width - 1; i >= 0; --i) {
    unsigned feedback = (unsigned)((value >> i) & 1) ^ (crc >> 15);
    crc = (uint16_t)(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint16_t crc16_bytes(const std::string& text) {
  uint16_t crc = 0xFFFF;
  for (unsigned char byte : text) crc = crc16_update(crc, byte, 8);
  return crc;
}

uint32_t packet_crc(const std::vector<u128>& records) {
  uint32_t crc = 0xFFFFFFFFu;
  for (u128 record : records) {
    crc = crc32_update(crc, bits(record, 79, 64), 16);
    crc = crc32_update(crc, (uint64_t)record, 64);
  }
  return ~crc;
}

// SRAM words

uint32_t byte_parity(uint32_t data) {
  uint32_t parity = 0;
  for (int j = 0; j < 4; ++j) {
    uint32_t byte = (data >> (8 * j)) & 0xFF;
    parity |= (uint32_t)__builtin_parity(byte) << j;
  }
  return parity;
}

uint64_t sram_word(uint32_t data) { return ((uint64_t)byte_parity(data) << 32) | data; }

bool sram_parity_ok(uint64_t word) { return ((word >> 32) & 0xF) == byte_parity((uint32_t)word); }

// Table entries

int64_t reciprocal_gain(int64_t gain) {
  if (gain == 0) return 0;
  int64_t numerator = 1ll << 44;
  int64_t magnitude = gain < 0 ? -gain : gain;
  int64_t value = (numerator + magnitude / 2) / magnitude;
  return gain < 0 ? -value : value;
}

std::vector<uint32_t> table_words(const Coef& coef, int bank, int index) {
  std::vector<uint32_t> words(16, 0);
  auto put = [&](int k, int64_t value) { words[k] = (uint32_t)(int32_t)value; };
  put(0, coef.gxx);
  put(1, coef.gxy);
  put(2, coef.gyx);
  put(3, coef.gyy);
  put(4, coef.ox);
  put(5, coef.oy);
  put(6, coef.rgxx);
  put(7, coef.rgyy);
  put(8, coef.fx);
  put(9, coef.fy);
  put(10, coef.txy);
  put(11, coef.tyx);
  words[15] = (uint32_t)((index & 0xFFF) | ((bank & 1) << 12));
  return words;
}

// Pending piece

std::vector<uint64_t> pack_pending(const Piece& piece) {
  u128 value = 0;
  value |= (u128)(piece.x & 0x3FFF);
  value |= (u128)(piece.y & 0x3FFF) << 14;
  value |= (u128)(piece.w & 0xFFF) << 28;
  value |= (u128)(piece.h & 0xFFF) << 40;
  value |= (u128)(piece.row & 0xFFFF) << 52;
  value |= (u128)(piece.stripe & 0xFFFF) << 68;
  value |= (u128)(piece.poison ? 1 : 0) << 84;
  return {sram_word((uint32_t)bits(value, 31, 0)), sram_word((uint32_t)bits(value, 63, 32)),
          sram_word((uint32_t)bits(value, 95, 64))};
}

Piece unpack_pending(const std::vector<uint64_t>& words, bool* parity_ok) {
  bool ok = true;
  u128 value = 0;
  for (int k = 0; k < 3; ++k) {
    ok = ok && sram_parity_ok(words[k]);
    value |= (u128)(uint32_t)words[k] << (32 * k);
  }
  if (parity_ok) *parity_ok = ok;
  Piece piece;
  piece.x = (int)sign_extend(bits(value, 13, 0), 14);
  piece.y = (int)sign_extend(bits(value, 27, 14), 14);
  piece.w = (int)bits(value, 39, 28);
  piece.h = (int)bits(value, 51, 40);
  piece.row = (int)bits(value, 67, 52);
  piece.stripe = (int)bits(value, 83, 68);
  piece.poison = bits(value, 84, 84) != 0;
  return piece;
}

// Transform and cut

CutResult cut_piece(const Coef& coef, const Piece& piece, int pitch, bool hard_right, bool hard_top) {
  CutResult result;
  const int64_t L = pitch;
  Piece stay = piece;
  bool staying = true;

  if (hard_right) {
    int64_t nx = asr((L << 22) - (coef.ox << 14) - coef.gxy * piece.y, 18);
    int64_t xc = asr(nx * coef.rgxx + (1ll << 25), 26);
    result.xc = xc;
    if (xc <= piece.x) {
      result.has_right = true;
      result.right = piece;
      result.right.x = (int)(piece.x - L);
      staying = false;
    } else if (xc < piece.x + piece.w) {
      stay.w = (int)(xc - piece.x);
      result.has_right = true;
      result.right = piece;
      result.right.x = (int)(xc - L);
      result.right.w = (int)(piece.x + piece.w - xc);
    }
  }

  if (hard_top && staying) {
    int64_t ny = asr((L << 22) - (coef.oy << 14) - coef.gyx * stay.x, 18);
    int64_t yc = asr(ny * coef.rgyy + (1ll << 25), 26);
    result.yc = yc;
    if (yc <= stay.y) {
      result.has_top = true;
      result.top = stay;
      result.top.y = (int)(stay.y - L);
      staying = false;
    } else if (yc < stay.y + stay.h) {
      result.has_top = true;
      result.top = stay;
      result.top.y = (int)(yc - L);
      result.top.h = (int)(stay.y + stay.h - yc);
      stay.h = (int)(yc - stay.y);
    }
  }

  result.has_stay = staying;
  if (staying) result.stay = stay;
  return result;
}

// DAC words

uint64_t encode_dac(const DacWord& word) {
  uint64_t value = (uint64_t)(word.kind & 3) << 62;
  if (word.kind == DAC_IDLE) return value | DAC_IDLE_PATTERN;
  if (word.kind == DAC_BLANK) return value;
  value |= ((uint64_t)word.x & 0x3FFFF) << 44;
  value |= ((uint64_t)word.y & 0x3FFFF) << 26;
  if (word.kind == DAC_SUBFIELD) return value | (word.tag & 0x3FFFFFF);
  value |= ((uint64_t)word.w & 0x1FFF) << 13;
  value |= (uint64_t)word.h & 0x1FFF;
  return value;
}

DacWord decode_dac(uint64_t value) {
  DacWord word;
  word.kind = (int)(value >> 62);
  word.x = sign_extend(value >> 44, 18);
  word.y = sign_extend(value >> 26, 18);
  word.w = (int64_t)((value >> 13) & 0x1FFF);
  word.h = (int64_t)(value & 0x1FFF);
  word.tag = (uint32_t)(value & 0x3FFFFFF);
  return word;
}

static int64_t round_grid(int64_t value) { return asr(value + (1ll << 21), 22); }

// Trapezoid term at the origin, rounded to the gain's 22 fraction bits with halves up
Gains local_gains(const Coef& coef, int64_t x, int64_t y) {
  Gains gains;
  gains.gx = coef.gxx + asr(coef.txy * y + (1ll << 5), 6);
  gains.gy = coef.gyy + asr(coef.tyx * x + (1ll << 5), 6);
  return gains;
}

Placement place_piece(const Coef& coef, const Piece& stay, int pitch, int margin) {
  Placement result;
  Gains gains = local_gains(coef, stay.x, stay.y);
  int64_t px = gains.gx * stay.x + coef.gxy * stay.y + (coef.ox << 14);
  int64_t py = coef.gyx * stay.x + gains.gy * stay.y + (coef.oy << 14);
  result.X0 = round_grid(px);
  result.X1 = round_grid(px + gains.gx * stay.w);
  result.Y0 = round_grid(py);
  result.Y1 = round_grid(py + gains.gy * stay.h);

  result.word.kind = DAC_SHOT;
  result.word.x = coef.fx + result.X0;
  result.word.y = coef.fy + result.Y0;
  result.word.w = result.X1 - result.X0;
  result.word.h = result.Y1 - result.Y0;

  int64_t low = -margin, high = (int64_t)pitch + margin;
  result.inside = result.X0 >= low && result.Y0 >= low && result.X1 <= high && result.Y1 <= high &&
                  result.word.w >= 0 && result.word.w < 8192 && result.word.h >= 0 && result.word.h < 8192 &&
                  fits_signed(result.word.x, 18) && fits_signed(result.word.y, 18);
  return result;
}

// Stage-error prediction and apply

StageTerm predict_stage(const Sample& newest, const Sample& older, int d) {
  if (d < 0) d = 0;
  if (d > 255) d = 255;
  int64_t k = (int64_t)d * 5243;
  int64_t qx = newest.ex + asr((newest.ex - older.ex) * k, 16);
  int64_t qy = newest.ey + asr((newest.ey - older.ey) * k, 16);
  StageTerm term;
  term.qyaw = newest.eyaw + asr((newest.eyaw - older.eyaw) * k, 16);
  term.sx = asr(qx + 128, 8);
  term.sy = asr(qy + 128, 8);
  return term;
}

ApplyResult apply_stage(uint64_t word, const Sample& sample_n, const Sample& sample_n_minus_1, int d,
                        const Limits& limits, bool poisoned, bool latched) {
  ApplyResult result;
  DacWord in = decode_dac(word);
  if (in.kind == DAC_IDLE || in.kind == DAC_BLANK) {
    result.word = word;
    return result;
  }

  StageTerm term = predict_stage(sample_n, sample_n_minus_1, d);
  int64_t rx = asr(term.qyaw * in.y + (1ll << 31), 32);
  int64_t ry = asr(term.qyaw * in.x + (1ll << 31), 32);
  int64_t out_x = in.x + term.sx - rx;
  int64_t out_y = in.y + term.sy + ry;
  int64_t age = (int64_t)d + (sample_n.stamp - sample_n_minus_1.stamp) + limits.latency;

  if (poisoned) {
    result.fault = true;
    result.fault_bit = F_POISON;
  } else if (age >= limits.age_limit) {
    result.fault = true;
    result.fault_bit = F_STALE;
  } else if (out_x < limits.defl_min || out_x > limits.defl_max || out_y < limits.defl_min ||
             out_y > limits.defl_max) {
    result.fault = true;
    result.fault_bit = F_RANGE;
  }
  if (result.fault || latched) return result;

  DacWord out = in;
  out.x = out_x;
  out.y = out_y;
  result.word = encode_dac(out);
  return result;
}

// Shot link records

u128 shot_record(const Shot& shot) {
  u128 value = (u128)REC_SHOT << 76;
  value |= (u128)(shot.shape & 0xF) << 72;
  value |= (u128)(shot.x & 0x3FFF) << 58;
  value |= (u128)(shot.y & 0x3FFF) << 44;
  value |= (u128)(shot.w & 0xFFF) << 32;
  value |= (u128)(shot.h & 0xFFF) << 20;
  return value;
}

u128 subfield_record(const Header& header) {
  u128 value = (u128)REC_SUBFIELD << 76;
  value |= (u128)(header.table_index & 0xFFF) << 64;
  value |= (u128)(header.column & 0xF) << 60;
  value |= (u128)(header.row & 0xFFFF) << 44;
  value |= (u128)(header.stripe & 0xFFFF) << 28;
  value |= (u128)(header.last_row ? 1 : 0) << 27;
  value |= (u128)(header.last_stripe ? 1 : 0) << 26;
  value |= (u128)(header.next_rows & 0xFFFF) << 10;
  return value;
}

u128 packet_record(int sequence, int count) {
  return ((u128)REC_PACKET << 76) | ((u128)(sequence & 0xFFFF) << 60) | ((u128)(count & 0xFF) << 52);
}

u128 crc_record(uint32_t crc) { return ((u128)REC_CRC << 76) | ((u128)crc << 44); }

Shot decode_shot(u128 record) {
  Shot shot;
  shot.shape = (int)bits(record, 75, 72);
  shot.x = (int)sign_extend(bits(record, 71, 58), 14);
  shot.y = (int)sign_extend(bits(record, 57, 44), 14);
  shot.w = (int)bits(record, 43, 32);
  shot.h = (int)bits(record, 31, 20);
  return shot;
}

Header decode_header(u128 record) {
  Header header;
  header.table_index = (int)bits(record, 75, 64);
  header.column = (int)bits(record, 63, 60);
  header.row = (int)bits(record, 59, 44);
  header.stripe = (int)bits(record, 43, 28);
  header.last_row = bits(record, 27, 27) != 0;
  header.last_stripe = bits(record, 26, 26) != 0;
  header.next_rows = (int)bits(record, 25, 10);
  return header;
}

std::string record_hex(u128 record) {
  char text[32];
  std::snprintf(text, sizeof text, "%04llx%016llx", (unsigned long long)bits(record, 79, 64),
                (unsigned long long)(uint64_t)record);
  return text;
}

bool parse_record_hex(const std::string& text, u128* record) {
  if (text.size() != 20) return false;
  u128 value = 0;
  for (char ch : text) {
    int digit;
    if (ch >= '0' && ch <= '9') digit = ch - '0';
    else if (ch >= 'a' && ch <= 'f') digit = ch - 'a' + 10;
    else if (ch >= 'A' && ch <= 'F') digit = ch - 'A' + 10;
    else return false;
    value = (value << 4) | (u128)digit;
  }
  *record = value;
  return true;
}

// Interferometer frame

u128 ifm_frame(int sequence, const Sample& sample, bool valid) {
  u128 value = (u128)IFM_SYNC << 120;
  value |= (u128)(sequence & 0xFF) << 112;
  value |= (u128)((uint64_t)sample.ex & 0xFFFFFFFFull) << 80;
  value |= (u128)((uint64_t)sample.ey & 0xFFFFFFFFull) << 48;
  value |= (u128)((uint64_t)sample.eyaw & 0xFFFFFFull) << 24;
  value |= (u128)(valid ? 1 : 0) << 16;
  uint16_t crc = 0xFFFF;
  crc = crc16_update(crc, bits(value, 127, 64), 64);
  crc = crc16_update(crc, bits(value, 63, 16), 48);
  return value | crc;
}

}  // namespace fsc
