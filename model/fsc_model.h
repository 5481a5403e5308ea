// Bit-exact reference model of the field stitching corrector
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <tuple>
#include <vector>

namespace fsc {

using u128 = unsigned __int128;

// Fault bits, same positions as fsc_pkg
enum FaultBit : int {
  F_SHOT_CRC = 0,
  F_SHOT_SEQUENCE = 1,
  F_SHOT_FORMAT = 2,
  F_SHOT_RESET = 3,
  F_IFM_LINK = 4,
  F_IFM_RESET = 5,
  F_HEADER = 6,
  F_TABLE_RANGE = 7,
  F_TABLE_PARITY = 8,
  F_TABLE_CHECK = 9,
  F_TILE = 10,
  F_PIECE_PARITY = 11,
  F_RING_OVERFLOW = 12,
  F_ROW_TAG = 13,
  F_QUEUE_OVERFLOW = 14,
  F_STALE = 15,
  F_RANGE = 16,
  F_LOOP_RESET = 17,
  F_SRAM_RESET = 18,
  F_DAC_RESET = 19,
  F_POWER_UP = 20,
  F_CLOCK = 21,
  F_POISON = 22,
  F_REORDER = 23,
  F_TABLE_RESERVED = 24,
  F_BEAM_WITHDRAWN = 25,
};

const char* fault_name(int bit);

// Record types and fixed patterns
enum RecordType : int { REC_IDLE = 0, REC_SHOT = 1, REC_SUBFIELD = 2, REC_PACKET = 3, REC_CRC = 4, REC_END = 5 };
enum DacKind : int { DAC_IDLE = 0, DAC_SHOT = 1, DAC_SUBFIELD = 2, DAC_BLANK = 3 };

extern const u128 IDLE_PATTERN;          // 76 bits
extern const uint64_t DAC_IDLE_PATTERN;  // 62 bits
constexpr uint64_t DAC_BLANK_WORD = 3ull << 62;
constexpr int IFM_SYNC = 0xD5;

// Arithmetic helpers
int64_t asr(int64_t value, int shift);
int64_t sign_extend(uint64_t value, int width);
bool fits_signed(int64_t value, int width);
uint64_t bits(u128 value, int high, int low);

// CRC-32 (0x04C11DB7) and CRC-16-CCITT (0x1021), MSB first, no reflection
uint32_t crc32_update(uint32_t crc, uint64_t value, int width);
uint32_t crc32_bytes(const std::string& text);
uint16_t crc16_update(uint16_t crc, uint64_t value, int width);
uint16_t crc16_bytes(const std::string& text);
uint32_t packet_crc(const std::vector<u128>& records);

uint32_t byte_parity(uint32_t data);
uint64_t sram_word(uint32_t data);  // 36 bits with parity in [35:32]
bool sram_parity_ok(uint64_t word);

// Configuration registers and model-only sizes
struct Config {
  int pitch = 1024;
  int margin = 16;
  int columns = 4;
  int table_count = 4096;
  int defl_min = -131072;
  int defl_max = 131071;
  int packet_size = 64;
  long ring_limit = 250000;
};

// Table entry in raw fixed point; txy and tyx are the signed 13-bit T at 2^-28
struct Coef {
  int64_t gxx = 1 << 22, gxy = 0, gyx = 0, gyy = 1 << 22;
  int64_t ox = 0, oy = 0;
  int64_t rgxx = 1 << 22, rgyy = 1 << 22;
  int64_t fx = 0, fy = 0;
  int64_t txy = 0, tyx = 0;
};

constexpr int64_t TERM_MIN = -4096, TERM_MAX = 4095;

int64_t reciprocal_gain(int64_t gain);

// Local gains GX and GY at a piece's origin, s3.22
struct Gains {
  int64_t gx = 0, gy = 0;
};

Gains local_gains(const Coef& coef, int64_t x, int64_t y);
std::vector<uint32_t> table_words(const Coef& coef, int bank, int index);

struct Piece {
  int x = 0, y = 0, w = 0, h = 0;
  int stripe = 0, row = 0;
  bool poison = false;
  int shot = -1;  // model bookkeeping, not in the record
};

// Pending piece as three 36-bit SRAM words
std::vector<uint64_t> pack_pending(const Piece& piece);
Piece unpack_pending(const std::vector<uint64_t>& words, bool* parity_ok);

struct CutResult {
  bool has_stay = false, has_right = false, has_top = false;
  Piece stay, right, top;
  int64_t xc = 0, yc = 0;
};

CutResult cut_piece(const Coef& coef, const Piece& piece, int pitch, bool hard_right, bool hard_top);

struct DacWord {
  int kind = DAC_SHOT;
  int64_t x = 0, y = 0, w = 0, h = 0;
  uint32_t tag = 0;  // SUBFIELD: column and {stripe[5:0], row} in [25:0]
};

uint64_t encode_dac(const DacWord& word);
DacWord decode_dac(uint64_t word);

struct Placement {
  DacWord word;
  int64_t X0 = 0, X1 = 0, Y0 = 0, Y1 = 0;
  bool inside = true;
};

Placement place_piece(const Coef& coef, const Piece& stay, int pitch, int margin);

// Stage error, prediction and apply
struct Sample {
  int64_t ex = 0, ey = 0, eyaw = 0;  // s24.8, s24.8, 2^-32 rad
  int64_t stamp = 0;                 // dac_sclk cycle of arrival
};

struct Limits {
  int defl_min = -131072;
  int defl_max = 131071;
  int64_t age_limit = 250;  // dac_sclk cycles, 2 us at the pins
  int64_t latency = 0;      // fixed cycles not seen by the stamp
};

struct StageTerm {
  int64_t sx = 0, sy = 0, qyaw = 0;
};

StageTerm predict_stage(const Sample& newest, const Sample& older, int d);

struct ApplyResult {
  uint64_t word = DAC_BLANK_WORD;
  bool fault = false;
  int fault_bit = -1;
};

ApplyResult apply_stage(uint64_t word, const Sample& sample_n, const Sample& sample_n_minus_1, int d,
                        const Limits& limits, bool poisoned = false, bool latched = false);

// Shot link records
struct Shot {
  int x = 0, y = 0, w = 0, h = 0, shape = 0;
};

struct Header {
  int table_index = 0, column = 0, row = 0, stripe = 0;
  bool last_row = false, last_stripe = false;
  int next_rows = 0;
};

u128 shot_record(const Shot& shot);
u128 subfield_record(const Header& header);
u128 packet_record(int sequence, int count);
u128 crc_record(uint32_t crc);
Shot decode_shot(u128 record);
Header decode_header(u128 record);
std::string record_hex(u128 record);
bool parse_record_hex(const std::string& text, u128* record);

// Interferometer frame
u128 ifm_frame(int sequence, const Sample& sample, bool valid);

// Case file
struct CaseSubfield {
  Header header;
  std::vector<Shot> shots;
};

struct CaseTable {
  int bank = 0, index = 0;
  Coef coef;
};

struct CaseFault {
  std::string kind;  // CRC, PARITY, INDEX, WORD
  int a = 0, b = 0, c = 0;
  uint32_t mask = 0;  // WORD
};

struct Case {
  Config cfg;
  std::vector<CaseTable> tables;
  std::vector<std::pair<int, int>> bank_switches;  // bank, first stripe
  std::vector<CaseSubfield> subfields;
  bool has_stage = false;
  Sample stage;
  std::vector<CaseFault> faults;
  std::string first_line;
};

// Throws std::runtime_error with file and line on bad input
Case parse_case(const std::string& text, const std::string& name);
Case read_case(const std::string& path);

using TableImage = std::map<uint32_t, uint64_t>;

// Link and memory images after fault injection
std::vector<u128> build_link_stream(const Case& job);
TableImage build_table_image(const Case& job);

// Correction loop
struct Event {
  int bit;
  long index;
};

struct PieceRecord {
  int shot;
  int stripe, row, column;
  int segment;
  Piece piece;
  Placement place;
  long index;
};

struct Summary {
  long shots = 0;
  long dropped_shots = 0;
  long pieces = 0;
  long split_shots = 0;
  int max_pieces = 0;
  long queued_direct = 0, queued_row = 0, queued_stripe = 0;
  long ring_high = 0;
  long unconsumed = 0;
  long subfields = 0;
  long words = 0;
};

struct Result {
  std::vector<uint64_t> raw;       // lane words before apply
  std::vector<bool> poison;
  std::vector<uint64_t> expected;  // after apply and blanking
  std::vector<Event> events;       // sorted by index
  std::vector<PieceRecord> pieces;
  Summary summary;
};

Result run_model(const Case& job, const std::vector<u128>& link, const TableImage& image);
Result run_case(const Case& job);

// Output files
void write_outputs(const Case& job, const std::string& outdir);
std::string summary_text(const Case& job, const Result& result);
std::string pieces_text(const Case& job, const Result& result);

}  // namespace fsc
