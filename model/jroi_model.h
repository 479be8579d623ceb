#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace jroi {

// SIZES AND WORDS
constexpr int kLinks = 4;
constexpr int kLayers = 6;
constexpr int kLanes = 4;
constexpr int kBins = 512;
constexpr int kSlotsPerBin = 4;
constexpr int kMaxBinsRead = 8;
constexpr int kModules = 256;
constexpr int kMaxLinkLoad = 47;
constexpr int kMaxSeedsPerSlot = 5;
constexpr uint32_t kIdleWord = 0xFF0B53;
constexpr uint32_t kCrc12Poly = 0x80F;
constexpr uint32_t kCrc8Poly = 0x07;
constexpr int kWordNs = 20;
constexpr int kSlotNs = 1000;
constexpr int kMaskWords = 8;
constexpr int kOccupancyBits = 36;
constexpr int kHitBits = 19;             // HIT_BITS of the occupancy entry, the rest counts overflows
constexpr int64_t kDeadlineNs = 2000;
constexpr int64_t kDeadlineMarginNs = 70;   // the deadline stamp margin of seed_rx
constexpr int64_t kLaneSymbolNs = 10;
constexpr int kHeaderSymbols = 5;
constexpr int kDelayBins = 5;            // seed delays 0 to 3, then later

// BIT ARITHMETIC
int64_t asr(int64_t value, int shift);
int64_t wrap(int64_t value, int bits);
int64_t sext(int64_t value, int bits);
uint32_t crc_bits(uint32_t crc, uint64_t value, int bits, uint32_t poly, int width);
int parity(uint64_t value);
std::string hex(uint64_t value, int digits);

[[noreturn]] void fail(const std::string& message);
void check(bool condition, const std::string& message);

// TABLE ENTRIES
struct SegmentEntry {
  uint32_t phi_base = 0;  // 18 bits
  int phi_step = 0;       // 12 bits signed
  uint32_t r_base = 0;    // 14 bits
  int r_step = 0;         // 10 bits signed
};

struct ModuleEntry {
  int z_base = 0;         // 13 bits signed
  uint32_t z_step = 0;    // 11 bits
  int layer = 7;
  uint32_t bin_base = 0;  // 9 bits
};

struct BinBase {
  uint32_t phi = 0;
  int z = 0;
  uint32_t r = 0;
};

uint64_t pack_segment(const SegmentEntry& entry);
uint64_t pack_module(const ModuleEntry& entry);
uint64_t pack_bin_base(const BinBase& entry);
SegmentEntry unpack_segment(uint64_t bits);
ModuleEntry unpack_module(uint64_t bits);
BinBase unpack_bin_base(uint64_t bits);

struct LayerRegs {
  uint32_t radius = 0;
  uint32_t phi_origin = 0;
  uint32_t phi_recip = 0;
  uint32_t n_phi = 0;
  int z_origin = 0;
  uint32_t z_recip = 0;
  uint32_t n_z = 0;
  uint32_t win_phi = 0;
  uint32_t win_z = 0;
  uint32_t cut_phi = 0;
  uint32_t cut_z = 0;
  uint32_t link_mask = 0xF;
  uint32_t strip_split = 0;   // a chip bin is 2^n superstrips
  uint32_t interleave = 0;    // 2^n neighbouring bins share their strips by the low strip bits
};

// MODULE HIT MASK
using ModuleMask = std::array<uint32_t, kMaskWords>;

struct MaskSwitch {
  int64_t event = 0;      // S, the first event that takes the mask
  ModuleMask mask{};
  bool at_once = false;   // committed while no event was open
};

bool mask_bit(const ModuleMask& mask, int module);
void set_mask_bit(ModuleMask& mask, int module);

struct Config {
  std::array<ModuleEntry, kModules> modules{};
  std::array<SegmentEntry, kModules * 8> segments{};
  std::array<std::array<BinBase, kBins>, kLayers> bin_base{};
  std::array<std::array<bool, kBins>, kLayers> bin_used{};
  std::array<LayerRegs, kLayers> layer{};
  std::array<uint32_t, kLanes> lane_lo{};
  std::array<uint32_t, kLanes> lane_hi{};
  int modules_in_use = 0;
  int bins_read = kMaxBinsRead;   // the window generator's cap a layer
  int pair_filing = 0;            // study only: 1 less full bin of a pair, 2 pushed-out word to the other bin
  ModuleMask mask{};              // written and committed in config.txt before run
  std::vector<MaskSwitch> mask_switches;  // in event order
  int hit_bits = kHitBits;
  const ModuleMask& mask_of(int64_t event) const;
  bool masked(int64_t event, int module) const;
};

std::vector<std::pair<uint32_t, uint32_t>> register_writes(const Config& config);

// CONVERSION
struct GlobalHit {
  bool ok = false;
  bool unused_module = false;
  int layer = 0;
  int bin = 0;
  uint32_t phi = 0;
  int z = 0;
  uint32_t r = 0;
  uint32_t dphi = 0;
  int dz = 0;
  int dr = 0;
};

GlobalHit convert(const Config& config, uint32_t word);

// GEOMETRY
struct Module {
  int id = 0;
  int layer = 0;
  int link = 0;
  bool ps = false;
  int row = 0;
  int column = 0;
  double phi_center = 0;  // rad
  double perp = 0;        // m, distance of the module plane from the beam line
  double z_center = 0;
  double half_width = 0;
  double half_length = 0;
  double pitch = 0;       // m per strip address
  int segments = 0;
};

struct Geometry {
  std::vector<Module> modules;
  std::array<std::vector<int>, kLayers> layer_modules;
  std::array<double, kLayers> radius{};
  double sector_half = 0;
  double reference_radius = 0;
  double cot_max = 0;
  double z0_max = 0;
  Config config;
};

struct Tuning {
  std::array<uint32_t, kLayers> win_phi{};
  std::array<uint32_t, kLayers> win_z{};
  std::array<uint32_t, kLayers> cut_phi{};
  std::array<uint32_t, kLayers> cut_z{};
  std::array<uint32_t, kLayers> split_strip{};
  std::array<uint32_t, kLayers> interleave{};
  int bins_read = kMaxBinsRead;
  int pair_filing = 0;
  int rows = 0;           // module rows a layer, 0 for as many as the z coverage needs
};

Tuning default_tuning();
Geometry build_geometry(const Tuning& tuning);

// TRACKS AND HITS
struct Track {
  int id = 0;
  int charge = 1;
  double pt = 0;
  double phi0 = 0;
  double cot = 0;
  double z0 = 0;
  std::array<std::vector<int>, kLayers> hits;  // hit ids per layer, first crossed first
  double phi_at(double r) const;
  double z_at(double r) const;
};

struct Hit {
  int id = 0;
  int64_t event = 0;
  uint32_t word = 0;
  int link = 0;
  int track = -1;         // -1 for noise
  int layer = 0;
  bool primary = false;
};

struct SeedParams {
  uint32_t phi0 = 0;
  int z0 = 0;
  int kappa = 0;
  int cot = 0;
};

struct Seed {
  int64_t event = 0;
  int number = 0;
  int track = -1;
  SeedParams params;
  int slot = 0;           // arrival slot index
  int rank = 0;           // order within the slot ahead of event and seed number
  bool corrupt = false;   // one bit flipped on the line after parity and CRC
};

uint64_t seed_word(int64_t event, int number, const SeedParams& params);

struct Event {
  int64_t number = 0;
  std::vector<Hit> hits;
  std::vector<Track> tracks;
  std::vector<int> cores;           // dense mode: tracks inside a hit cluster, seeded first
};

// RANDOM NUMBERS
class Random {
 public:
  explicit Random(uint64_t seed);
  uint64_t next();
  double uniform();                 // [0, 1)
  int below(int n);                 // 0 .. n-1
  double gauss();
  int poisson(double mean);
 private:
  uint64_t state_[4];
};

struct GenParams {
  int hits_per_event = 120;
  double mean_tracks = 8;
  double pt_min = 2.0;
  double overlap_second = 0.25;
  double inefficiency = 0.01;
  int min_seeds = 1;
  int max_seeds = 4;
  int min_delay = 0;
  int max_delay = 3;
  int heavy_link = -1;              // this link is filled to the maximum load
  bool dense = false;               // clusters of extra hits around the seeded tracks
  double cluster_hits = 7.0;        // mean extra hits per layer of each core track, before merging
  double cluster_phi = 0.5e-3;      // rad, spread of a cluster around its core track
  double cluster_cot = 2.0e-3;
  int merge_strips = 2;             // dense: a cluster hit this close to another is not resolved
};

void make_dense(GenParams& params);
Event generate_event(const Geometry& geometry, const GenParams& params, Random& random,
                     int64_t number, int& next_hit_id);
std::vector<Hit> track_hits(const Geometry& geometry, const Track& track, int64_t event,
                            const GenParams& params, Random& random);
SeedParams fit_seed(const Geometry& geometry, const Track& track, Random* random);
void add_noise(const Geometry& geometry, Event& event, int target, Random& random,
               int& next_hit_id, int heavy_link);

// STIMULUS
struct LinkLine {
  int slot = 0;
  uint32_t word = 0;
  int hit = -1;           // hit id of a hit word
};

struct SeedLine {
  int slot = 0;
  bool marker = false;
  uint64_t bits = 0;
  int seed = -1;          // index into the seed list
};

struct ClockStop {
  int link = 0;
  int64_t stop_ns = 0;
  int64_t start_ns = 0;
  bool reset = false;     // a host reset of the link domain, not a lost clock
};

// What became of the event of a slot after a jump or a core reset.
enum class Fate { kFiled, kDropped, kUnknown };

struct ScriptLine {
  int64_t ns = 0;
  std::string action;
};

struct Scenario {
  std::string name;
  std::string description;
  std::string command;
  Geometry geometry;
  int64_t first_event = 0;
  int num_slots = 0;
  std::vector<Event> events;
  std::vector<Seed> seeds;
  std::vector<Hit> hits;  // indexed by hit id
  std::array<std::vector<LinkLine>, kLinks> link_lines;
  std::vector<SeedLine> seed_lines;
  std::vector<ClockStop> clock_stops;
  std::vector<ScriptLine> script;     // events.txt actions other than clock stops
  int jump_slot = 1 << 30;            // event numbers from this slot on are moved by jump
  int64_t jump = 0;
  std::map<int, Fate> fate;           // slots whose event is not filed, or may not be
  int clear_slot = -1;                // the event table is cleared inside this slot
  int count_slot = 0;                 // counters count from this slot (core reset)
  int lane_count_slot = 0;            // lane counters count from this slot (lane reset)
  std::array<int64_t, 2> seed_quiet{{-1, -1}};  // ns: no seed record may be sent in this span
  std::vector<std::string> unknown;   // counter name prefixes that depend on timing
  std::vector<bool> seed_lost;        // seed lines that the seed FIFO drops
  int seed_lost_count = 0;
  bool tables = true;                 // config.txt writes the module, segment and bin tables
  std::array<int, kLayers> occupancy_slot{};          // occupancy counts from this slot (clear)
  std::vector<std::array<int, 3>> occupancy_reads;    // layer, first bin, last bin
  std::map<std::string, uint64_t> expect_extra;       // registers that only this case reads
  int64_t slot_event(int slot) const;
  int event_slot(int64_t event) const;
};

struct LinkMode {
  bool silent = false;            // the link sends nothing for this event
  bool bad_crc = false;
  int framing_after = -1;         // hits sent before an unknown control word
  int garbage_words = 0;          // garbage after the framing error, this slot
  int garbage_next_slot = 0;      // and in the next slot
  bool trailer_next_slot = false; // last hit and trailer wait for the next slot
  int stop_after = -1;            // header and this many hits, then nothing
};

void add_framed_event(Scenario& scenario, const Event& event,
                      const std::array<LinkMode, kLinks>& modes, Random& random);
void build_seed_link(Scenario& scenario);

// DATA PATH
struct Record {
  int layer = 0;
  int hit = -1;
  bool sure = true;       // false: survival in its bin depends on arrival order
  bool is_long = false;
  uint64_t bits = 0;
};

struct LayerWindow {
  uint32_t phi_lo = 0;
  uint32_t phi_hi = 0;
  std::vector<int> bins;  // every covered bin, row-major
  bool clipped = false;
};

struct Region {
  int seed = 0;
  int slot = 0;
  int64_t event = 0;
  uint32_t mask = 0;
  bool expired = false;
  bool incomplete = false;
  bool clipped = false;
  std::string header;
  uint32_t trailer = 0;
  std::array<LayerWindow, kLayers> windows;
  std::vector<Record> records;
};

struct DeliveredEvent {
  int64_t number = 0;     // 12-bit header value
  int slot = 0;           // slot of the header
  std::vector<int> hits;
  bool complete = true;
  bool crc_error = false;
  int64_t up_from = INT64_MIN;  // ns: the link came up again between these times before the header
  int64_t up_by = INT64_MIN;
};

struct LinkReceiver {
  std::vector<DeliveredEvent> events;
  uint64_t hits = 0;
  uint64_t crc_errors = 0;
  uint64_t framing_losses = 0;
  uint64_t clock_losses = 0;
};

struct StoredHit {
  int hit = 0;
  int link = 0;
  GlobalHit global;
  bool sure = true;
  int64_t sequence = 0;   // filing order
};

struct Result {
  std::array<LinkReceiver, kLinks> links;
  std::map<std::string, uint64_t> counters;
  std::vector<Region> regions;
  std::array<std::vector<std::string>, kLanes> lane_lines;
  std::vector<GlobalHit> converted;      // by hit id
  std::vector<int8_t> survivor;          // by hit id: -1 not filed, 0 pushed out, 1 kept, 2 may be kept
  std::map<int64_t, bool> incomplete;
  std::map<int, int> region_of_seed;     // seed index -> region index
  std::array<std::array<uint64_t, kBins>, kLayers> occupancy_hits{};
  std::array<std::array<uint64_t, kBins>, kLayers> occupancy_overflows{};
  std::vector<std::array<int64_t, 4>> bin_fills;  // event, layer, bin, hits filed
};

LinkReceiver receive_link(const std::vector<LinkLine>& lines, int link,
                          const std::vector<ClockStop>& stops);

// EVENT-NUMBER CHECK
struct Opening {
  int64_t event = 0;
  int64_t earliest = 0;   // ns
  int64_t latest = 0;
};

struct HeaderArrival {
  int64_t event = 0;
  int64_t up_from = INT64_MIN;
  int64_t up_by = INT64_MIN;
  bool counted = true;
};

uint64_t event_mismatches(const std::vector<Opening>& openings, const std::vector<HeaderArrival>& headers,
                          int link);

int64_t grid_column(uint32_t phi, const LayerRegs& regs);
int64_t grid_row(int64_t z, const LayerRegs& regs);
LayerWindow layer_window(const LayerRegs& regs, const SeedParams& params, int bins_read = kMaxBinsRead);
uint32_t lane_mask(const Config& config, const std::array<LayerWindow, kLayers>& windows);
int64_t extend_event(int64_t slot_event, int field);
std::vector<StoredHit> bin_survivors(const std::vector<StoredHit>& arrivals);
bool encode_record(const LayerRegs& regs, int layer, const SeedParams& params,
                   const GlobalHit& hit, Record& record);
bool reconstruct(const LayerRegs& regs, const SeedParams& params, const Record& record,
                 uint32_t& phi, int& z, uint32_t& r);
std::string region_header(int64_t event, int number, const SeedParams& params, uint32_t mask,
                          bool expired);
Result run_model(const Scenario& scenario);

// OUTPUT
void write_case(const Scenario& scenario, const Result& result, const std::string& folder);
Scenario make_case(const std::string& name, uint64_t seed);
Scenario make_run(const Geometry& geometry, const GenParams& gen, int events, int64_t first_event,
                  Random& random);
int run_efficiency(const Tuning& tuning, const GenParams& gen, int events, uint64_t seed, double target,
                   const std::string& report, const ModuleMask& mask = ModuleMask{});
int run_occupancy(const Tuning& tuning, const GenParams& gen, int events, uint64_t seed, const std::string& report);
int run_tuning(const Tuning& tuning, int hits, int events, uint64_t seed);

// DELIVERY AT ZERO LATENCY
// Times at the pins as the testbench drives them: link k starts 60k ns into its slot and the
// seed link 30 ns, every word back to back at the nominal rate.
struct PinTiming {
  std::array<int64_t, kLinks> link_offset_ns{{0, 60, 120, 180}};
  int64_t seed_offset_ns = 30;
  int64_t marker_ns = 80;
  int64_t seed_ns = 160;
};

struct PinTimes {
  std::map<int, int64_t> seed_end;          // by seed index, last bit
  std::map<int64_t, int64_t> event_complete;  // by event, last bit of its last trailer
};

struct LaneRegion {
  uint32_t mask = 0;
  int delay = 0;
  int64_t seed_end_ns = 0;
  int64_t ready_ns = 0;     // seed arrived and event complete
  std::vector<int> symbols; // lane symbols of each expected record, in order
};

struct Delivery {
  std::array<int64_t, kDelayBins> expected{};
  std::array<int64_t, kDelayBins> sent{};
  std::array<int64_t, kDelayBins> regions{};
  std::array<int64_t, kDelayBins> truncated{};
  std::array<int64_t, kDelayBins> waited{};   // regions that started after they were ready
  static int64_t total(const std::array<int64_t, kDelayBins>& counts);
};

// Delivered lines of a testbench run
struct TestbenchDelivery {
  std::array<int64_t, kDelayBins> expected{};
  std::array<int64_t, kDelayBins> sent{};
  std::array<bool, kDelayBins> seen{};
  int64_t expected_total = -1;
  int64_t sent_total = -1;
};

PinTimes pin_times(const Scenario& scenario, const PinTiming& timing);
std::vector<LaneRegion> lane_regions(const Scenario& scenario, const Result& result, const PinTimes& times);
Delivery schedule_delivery(const std::vector<LaneRegion>& regions, int64_t deadline_ns, int64_t margin_ns);
TestbenchDelivery read_testbench_delivery(const std::string& path);
int run_delivery(const std::string& name, uint64_t seed, const std::string& testbench);

}  // namespace jroi
