#include <cstdlib>
#include <algorithm>
#include <cstdio>
#include <exception>
#include <filesystem>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <string>

#include "jroi_model.h"

using namespace jroi;

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
  }
}

uint32_t crc_of_text(const char* text, uint32_t poly, int width) {
  uint32_t crc = 0;
  for (const char* c = text; *c; ++c) crc = crc_bits(crc, uint8_t(*c), 8, poly, width);
  return crc;
}

// BIT ARITHMETIC AND CRCS
void test_arithmetic() {
  expect(asr(-1, 6) == -1 && asr(-64, 6) == -1 && asr(-65, 6) == -2 && asr(63, 6) == 0, "arithmetic shift");
  expect(wrap(-1, 18) == 0x3FFFF && wrap(0x40001, 18) == 1, "wrap");
  expect(sext(0x3FFFF, 18) == -1 && sext(0x1FFFF, 18) == 0x1FFFF && sext(0x20000, 18) == -0x20000, "sign extension");
  expect(crc_of_text("123456789", kCrc12Poly, 12) == 0xF5B, "CRC-12 check value");
  expect(crc_of_text("123456789", kCrc8Poly, 8) == 0xF4, "CRC-8 check value");
  expect(crc_bits(0x123, 0xABCDEF, 24, kCrc12Poly, 12) ==
             crc_bits(crc_bits(0x123, 0xAB, 8, kCrc12Poly, 12), 0xCDEF, 16, kCrc12Poly, 12),
         "CRC over split words");
}

// TABLES AND CONVERSION
void test_tables() {
  Random random(5);
  bool round_trip = true;
  for (int i = 0; i < 1000; ++i) {
    SegmentEntry s;
    s.phi_base = uint32_t(random.below(1 << 18));
    s.phi_step = random.below(4096) - 2048;
    s.r_base = uint32_t(random.below(1 << 14));
    s.r_step = random.below(1024) - 512;
    const SegmentEntry t = unpack_segment(pack_segment(s));
    round_trip &= t.phi_base == s.phi_base && t.phi_step == s.phi_step && t.r_base == s.r_base && t.r_step == s.r_step;
    ModuleEntry m;
    m.z_base = random.below(8192) - 4096;
    m.z_step = uint32_t(random.below(2048));
    m.layer = random.below(8);
    m.bin_base = uint32_t(random.below(512));
    const ModuleEntry n = unpack_module(pack_module(m));
    round_trip &= n.z_base == m.z_base && n.z_step == m.z_step && n.layer == m.layer && n.bin_base == m.bin_base;
    BinBase b;
    b.phi = uint32_t(random.below(1 << 18));
    b.z = random.below(8192) - 4096;
    b.r = uint32_t(random.below(1 << 14));
    const BinBase c = unpack_bin_base(pack_bin_base(b));
    round_trip &= c.phi == b.phi && c.z == b.z && c.r == b.r;
  }
  expect(round_trip, "table entries pack and unpack");

  Config config;
  config.modules[9] = {-100, 40, 2, 500};
  config.segments[9 * 8 + 5] = {0x3FFF0, -200, 5000, 7};
  config.bin_base[2][(500 + 5) % 512] = {0x3FE00, -100, 5000};
  const uint32_t word = 9u << 16 | 5u << 13 | 100u << 5 | 3u;
  const GlobalHit hit = convert(config, word);
  // phi = 3FFF0 + floor((100 * -200 + 32) / 64) = 3FFF0 - 312, r = 5000 + floor(732 / 64), z = -100 + (128 >> 4)
  expect(hit.layer == 2 && hit.bin == 505 && hit.phi == 0x3FFF0 - 312 && hit.r == 5011 && hit.z == -92,
         "conversion of one hit");
  expect(hit.ok && hit.dphi == 0x3FFF0 - 312 - 0x3FE00 && hit.dz == 8 && hit.dr == 11, "bin offsets of one hit");
  const GlobalHit unused = convert(config, 0xFE0000);
  expect(unused.unused_module && !unused.ok, "unused module is dropped");
  config.bin_base[2][505].r = 5012;
  expect(!convert(config, word).ok, "negative r offset is a range error");

  std::vector<std::pair<uint32_t, uint32_t>> writes = register_writes(config);
  expect(writes[0].first == 0x1001 && writes[1].first == 0x1000 && writes[18].first == 0x1013,
         "table words go word 1 first");
}

// SEEDS AND REGIONS
void test_seed_and_header() {
  SeedParams p;
  p.phi0 = 0x2ABCD;
  p.z0 = -3;
  p.kappa = -1000;
  p.cot = 77;
  const uint64_t seed = seed_word(0x1F3, 2, p);
  expect(parity(seed) == 0 && (seed >> 63) == 1, "seed parity is even");
  expect((seed >> 55 & 0xFF) == 0xF3 && (seed >> 53 & 3) == 2 && (seed >> 35 & 0x3FFFF) == 0x2ABCD &&
             sext(int64_t(seed >> 25), 10) == -3 && sext(int64_t(seed >> 13), 12) == -1000 &&
             sext(int64_t(seed >> 1), 12) == 77,
         "seed fields");
  expect(parity(seed ^ (uint64_t(1) << 40)) == 1, "flipped seed bit breaks parity");

  expect(extend_event(5, 5) == 5 && extend_event(5, 2) == 2 && extend_event(1, 0xFF) == 0xFFF, "event extension");
  expect(wrap(9 - 5, 8) == 4 && extend_event(6, 8) == wrap(6 - 254, 12), "late and future seeds extend far back");

  const std::string header = region_header(0xABC, 3, p, 0x9, true);
  const uint64_t high = std::stoull(header.substr(0, 4), nullptr, 16);
  const uint64_t low = std::stoull(header.substr(4), nullptr, 16);
  expect(header.size() == 20 && (high >> 13) == 6 && (high >> 1 & 0xFFF) == 0xABC && (high & 1) == 1 && (low >> 63) == 1 &&
             (low >> 45 & 0x3FFFF) == 0x2ABCD && sext(int64_t(low >> 35), 10) == -3 &&
             sext(int64_t(low >> 23), 12) == -1000 && sext(int64_t(low >> 11), 12) == 77 && (low >> 7 & 0xF) == 9 &&
             (low >> 6 & 1) == 1 && (low & 0x3F) == 0,
         "region header fields");
}

void test_records() {
  LayerRegs regs;
  regs.radius = 9000;
  regs.cut_phi = 4095;
  regs.cut_z = 4095;
  Random random(9);
  bool exact = true;
  int long_count = 0;
  for (int i = 0; i < 20000; ++i) {
    SeedParams p;
    p.phi0 = uint32_t(random.below(1 << 18));
    p.z0 = random.below(1024) - 512;
    p.kappa = random.below(4096) - 2048;
    p.cot = random.below(4096) - 2048;
    GlobalHit hit;
    hit.r = uint32_t(int(regs.radius) + random.below(600) - 300);
    const int64_t phi_pred = wrap(p.phi0 + asr(int64_t(p.kappa) * hit.r + 1024, 11), 18);
    const int64_t z_pred = p.z0 + asr(int64_t(p.cot) * hit.r + 2048, 12);
    hit.phi = uint32_t(wrap(phi_pred + random.below(3000) - 1500, 18));
    hit.z = int(std::max<int64_t>(-4096, std::min<int64_t>(4095, z_pred + random.below(400) - 200)));
    Record record;
    if (!encode_record(regs, 3, p, hit, record)) {
      exact = false;
      continue;
    }
    long_count += record.is_long;
    uint32_t phi, r;
    int z;
    exact &= reconstruct(regs, p, record, phi, z, r) && phi == hit.phi && z == hit.z && r == hit.r;
  }
  expect(exact, "every record rebuilds its hit");
  expect(long_count > 1000 && long_count < 19000, "both record forms occur");

  SeedParams zero;
  GlobalHit hit;
  hit.r = regs.radius;
  Record record;
  hit.phi = 511;
  expect(encode_record(regs, 0, zero, hit, record) && !record.is_long, "phi residual 511 is short");
  hit.phi = 512;
  expect(encode_record(regs, 0, zero, hit, record) && record.is_long, "phi residual 512 is long");
  hit.phi = uint32_t(wrap(-512, 18));
  expect(encode_record(regs, 0, zero, hit, record) && !record.is_long, "phi residual -512 is short");
  hit.phi = 0;
  hit.z = -129;
  expect(encode_record(regs, 0, zero, hit, record) && record.is_long, "z residual -129 is long");
  regs.cut_z = 128;
  expect(!encode_record(regs, 0, zero, hit, record), "z residual beyond the cut is rejected");
}

// BIN STORE
void test_bin_store() {
  std::vector<StoredHit> six;
  for (int i = 0; i < 6; ++i) six.push_back({i, 2, GlobalHit(), true});
  std::vector<StoredHit> kept = bin_survivors(six);
  expect(kept.size() == 4 && kept[0].hit == 5 && kept[3].hit == 2 && kept[0].sure && kept[3].sure,
         "one link keeps its newest four");

  std::vector<StoredHit> mixed = {{0, 0, {}, true}, {1, 1, {}, true}, {2, 0, {}, true}, {3, 0, {}, true}, {4, 1, {}, true}};
  kept = bin_survivors(mixed);
  int sure = 0;
  std::set<int> ids;
  for (const StoredHit& s : kept) {
    sure += s.sure;
    ids.insert(s.hit);
  }
  expect(kept.size() == 5 && sure == 3 && !ids.count(-1), "two links leave the survivors open");

  std::vector<StoredHit> four(six.begin(), six.begin() + 4);
  kept = bin_survivors(four);
  expect(kept.size() == 4 && kept[0].hit == 3, "four hits all stay");
}

// WINDOW AND LANES
void test_window() {
  LayerRegs regs;
  regs.radius = 0;
  regs.phi_origin = uint32_t(wrap(-1000, 18));
  regs.phi_recip = 1 << 16;  // 256 phi LSB a column
  regs.n_phi = 10;
  regs.z_origin = -300;
  regs.z_recip = 1 << 10;    // 64 z LSB a row
  regs.n_z = 3;
  regs.win_phi = 200;
  regs.win_z = 40;

  SeedParams p;
  p.phi0 = 0;      // column 3 (dp 1000), window 800..1200: columns 3 and 4
  p.z0 = -250;     // dq 50, window 10..90: rows 0 and 1
  LayerWindow w = layer_window(regs, p);
  expect(w.bins == std::vector<int>({3, 4, 13, 14}) && !w.clipped, "window bins row-major");

  regs.win_phi = 300;  // columns 2 to 5
  regs.win_z = 80;     // rows 0 to 2
  w = layer_window(regs, p);
  expect(w.bins.size() == 12 && w.clipped && w.bins[7] == 15 && w.bins[8] == 22, "window of twelve bins is clipped");

  p.phi0 = uint32_t(wrap(-1100, 18));
  regs.win_phi = 200;
  w = layer_window(regs, p);
  expect(w.bins.size() == 3 && w.bins[0] == 0, "window clamped at the grid edge");
  p.phi0 = uint32_t(wrap(-1300, 18));
  expect(layer_window(regs, p).bins.empty(), "window outside the grid reads nothing");
  p.phi0 = 0;
  p.z0 = 400;
  expect(layer_window(regs, p).bins.empty(), "window above the grid reads nothing");

  // Interleave groups of two columns: columns 3 and 4 widen to 2 to 5, and the grid edge
  // stays inside a group because N_PHI is even.
  p.z0 = -250;
  regs.win_z = 40;
  regs.interleave = 1;
  w = layer_window(regs, p);
  expect(w.bins == std::vector<int>({2, 3, 4, 5, 12, 13, 14, 15}) && !w.clipped, "window widened to interleave groups");
  regs.interleave = 2;
  w = layer_window(regs, p);
  expect(w.bins.size() == 16 && w.bins[0] == 0 && w.bins[7] == 7 && w.bins[8] == 10 && w.clipped,
         "window widened to groups of four is clipped");
  regs.interleave = 1;
  p.phi0 = uint32_t(wrap(-1300, 18));
  expect(layer_window(regs, p).bins.empty(), "interleaved window outside the grid reads nothing");
  p.phi0 = 0;
  regs.interleave = 0;

  Config config;
  config.lane_lo = {uint32_t(wrap(-5000, 18)), 0, 5000, 100000};
  config.lane_hi = {100, 5000, 10000, 120000};
  std::array<LayerWindow, kLayers> windows{};
  for (LayerWindow& x : windows) {
    x.phi_lo = uint32_t(wrap(-300, 18));
    x.phi_hi = uint32_t(wrap(-100, 18));
  }
  expect(lane_mask(config, windows) == 1, "lane range across phi zero");
  windows[2].phi_lo = 4990;
  windows[2].phi_hi = 5010;
  expect(lane_mask(config, windows) == 7, "window on a lane edge touches both lanes");
}

// HIT LINK RECEIVER
std::vector<LinkLine> framed(int slot, uint32_t event, const std::vector<uint32_t>& hits, bool bad_crc) {
  std::vector<LinkLine> lines;
  const uint32_t header = 0xFF1000 | event;
  uint32_t crc = crc_bits(0, header, 24, kCrc12Poly, 12);
  lines.push_back({slot, header, -1});
  for (size_t i = 0; i < hits.size(); ++i) {
    lines.push_back({slot, hits[i], int(i)});
    crc = crc_bits(crc, hits[i], 24, kCrc12Poly, 12);
  }
  lines.push_back({slot, 0xFF2000 | (bad_crc ? crc ^ 1 : crc), -1});
  return lines;
}

void test_receiver() {
  std::vector<LinkLine> lines = framed(0, 0, {0x010203, 0x020304}, false);
  std::vector<LinkLine> bad = framed(1, 1, {0x030405}, true);
  lines.insert(lines.end(), bad.begin(), bad.end());
  LinkReceiver rx = receive_link(lines, 0, {});
  expect(rx.events.size() == 2 && rx.events[0].complete && !rx.events[0].crc_error && rx.events[1].crc_error &&
             rx.events[1].hits.size() == 1 && rx.hits == 3 && rx.crc_errors == 1,
         "good and bad trailer CRC");

  // Framing error, garbage, then 15 idle words: the next event is lost.
  lines = framed(0, 0, {0x010203}, false);
  lines.insert(lines.begin() + 2, {0, 0xFFF000, -1});
  for (int i = 0; i < 10; ++i) lines.insert(lines.begin() + 3, {0, 0x123456, -1});
  std::vector<LinkLine> next = framed(0, 1, {0x020304}, false);
  for (LinkLine& l : next) l.slot = 0;
  next[0].slot = 1;
  lines.erase(lines.end() - 1);  // trailer of the broken event never comes
  lines.insert(lines.end(), next.begin(), next.end());
  // The broken event's words end at 260 ns, and the next header goes at 1000 ns: 37 idle words, so it relocks.
  rx = receive_link(lines, 0, {});
  expect(rx.framing_losses == 1 && rx.events.size() == 2 && !rx.events[0].complete && rx.events[0].hits.size() == 1 &&
             rx.events[1].complete,
         "framing error abandons the event and the link relocks on idle words");

  // Garbage runs to 980 ns and the next header goes at 1000 ns, one idle word later.
  lines = {{0, 0xFF1000, -1}, {0, 0xFFF000, -1}};
  for (int i = 0; i < 47; ++i) lines.push_back({0, 0x123456, -1});
  next = framed(1, 1, {}, false);
  lines.insert(lines.end(), next.begin(), next.end());
  rx = receive_link(lines, 0, {});
  expect(rx.framing_losses == 1 && rx.events.size() == 1 && !rx.events[0].complete, "no relock after too few idle words");

  lines = framed(0, 0, {0x010203}, false);
  next = framed(3, 3, {0x010203}, false);
  lines.insert(lines.end(), next.begin(), next.end());
  rx = receive_link(lines, 0, {{0, 500, 1500}});
  expect(rx.clock_losses == 1 && rx.events.size() == 2 && rx.events[1].slot == 3, "clock stop between events");
  bool refused = false;
  try {
    receive_link(lines, 0, {{0, 500, 2500}});
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "word during relock is refused");
}

// EVENT-NUMBER CHECK
bool mismatch_refused(const std::vector<Opening>& openings, const std::vector<HeaderArrival>& headers) {
  try {
    event_mismatches(openings, headers, 0);
  } catch (const std::exception&) {
    return true;
  }
  return false;
}

void test_event_check() {
  std::vector<Opening> openings;
  for (int64_t e = 0; e < 14; ++e) openings.push_back({e, e * 1000, e * 1000 + 500});
  auto up = [](std::initializer_list<int64_t> events) {
    std::vector<HeaderArrival> headers;
    for (int64_t e : events) headers.push_back({e, INT64_MIN, INT64_MIN, true});
    return headers;
  };

  expect(event_mismatches(openings, up({0, 1, 2, 3}), 0) == 0, "headers in order count nothing");
  expect(event_mismatches(openings, up({0, 1, 4, 5}), 0) == 1, "newer header skips two events and counts once");
  expect(event_mismatches(openings, up({0, 1, 1, 2}), 0) == 1, "older header is discarded and counted");
  expect(event_mismatches(openings, up({0, 1, 1, 3}), 0) == 2, "older header, then a newer one, counts twice");
  std::vector<HeaderArrival> late = up({0, 1, 4});
  late.back().counted = false;
  expect(event_mismatches(openings, late, 0) == 0, "header before the counters start is not counted");

  // Link down from event A, back between 11000 and 12000 ns, next header D.
  openings.erase(openings.begin(), openings.begin() + 9);
  std::vector<HeaderArrival> relock = up({9, 13});
  relock[1].up_from = 11000;
  relock[1].up_by = 12000;
  expect(event_mismatches(openings, relock, 0) == 1, "link back before event C opens counts once at D");
  relock[1].up_from = 12600;
  relock[1].up_by = 12900;
  expect(event_mismatches(openings, relock, 0) == 0, "link back after event C opens counts nothing");
  relock[1].up_from = 11500;
  relock[1].up_by = 12500;
  expect(mismatch_refused(openings, relock), "count that depends on the relock time is refused");
  relock = up({9, 12, 13});
  relock[1].up_from = 11500;
  relock[1].up_by = 12500;
  expect(mismatch_refused(openings, relock), "header of an event that may open before the relock is refused");

  Scenario old = make_case("link_drop_relock", 9);
  old.clock_stops[0].start_ns = 11500;
  bool refused = false;
  try {
    run_model(old);
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "link_drop_relock with the clock back at 11500 ns is refused");
}

// GEOMETRY AND CASES
void test_geometry() {
  const Geometry g = build_geometry(default_tuning());
  expect(g.config.modules_in_use <= 255 && g.config.modules_in_use == int(g.modules.size()), "at most 255 modules");
  bool layers_ok = true;
  for (int layer = 0; layer < kLayers; ++layer) {
    const LayerRegs& r = g.config.layer[layer];
    layers_ok &= r.n_phi * r.n_z <= 512 && parity(r.link_mask) == 0 && r.link_mask == 0xF;
  }
  expect(layers_ok, "bins per layer and links per layer");
  std::array<int, kLinks> modules{};
  for (const Module& m : g.modules) ++modules[m.link];
  expect(modules[0] - modules[3] <= 1, "modules spread over the links");
  expect(g.config.modules[0xFE].layer == 7, "module FE is not in use");
}

uint64_t counter(const Result& r, const std::string& name) { return r.counters.at(name); }

void test_cases() {
  for (const char* name : {"smoke", "idle_gaps", "crc_error", "bin_overflow", "seeds_late", "seeds_own_slot", "expired",
                           "no_lane", "link_drop_relock", "relock_missed_event", "dense", "skew_deadlock", "event_jump",
                           "reset_core", "reset_link", "reset_seed", "reset_lane", "full_load_short", "late_held",
                           "jump_back", "own_slot_47"}) {
    bool ran = true;
    Scenario s;
    Result r;
    try {
      s = make_case(name, 1);
      r = run_model(s);
    } catch (const std::exception& e) {
      std::printf("%s: %s\n", name, e.what());
      ran = false;
    }
    expect(ran, std::string(name) + " runs");
    if (!ran) continue;
    const std::string n = name;
    // The host needs about 79 us to rewrite the registers after a core reset, and the seed
    // link up to 94 us to relock after a seed reset.
    expect(s.num_slots <= (n == "reset_core" ? 107 : n == "reset_seed" ? 117 : 40), n + " fits its slots");
    bool counts = true;
    for (int lane = 0; lane < kLanes; ++lane) {
      int records = 0;
      for (const std::string& line : r.lane_lines[lane]) {
        if (line[0] == 'R' || line[0] == 'Q') ++records;
        if (line[0] == 'T') {
          counts &= (std::stoul(line.substr(2), nullptr, 16) & 0xFF) == unsigned(records);
          records = 0;
        }
      }
    }
    expect(counts, n + " trailer counts");
    if (n != "crc_error") expect(counter(r, "SEED.MARKER_ERRORS") == 0 && counter(r, "SEED.PARITY_ERRORS") == 0, n + " seed link clean");

    if (n == "smoke") {
      uint64_t long_records = 0;
      for (int lane = 0; lane < kLanes; ++lane) long_records += counter(r, "LANE" + std::to_string(lane) + ".LONG_RECORDS");
      expect(long_records > 0 && counter(r, "LAYER5.CLIPPED") > 0, "smoke has long records and clipped windows");
      expect(counter(r, "EVENTS_INCOMPLETE") == 0 && counter(r, "SEED.EXPIRED") == 0, "smoke is clean");
    }
    if (n == "idle_gaps") expect(s.first_event + int64_t(s.events.size()) > 4096, "idle_gaps crosses the event wrap");
    if (n == "crc_error") {
      expect(counter(r, "LINK1.CRC_ERRORS") == 1 && counter(r, "EVENTS_INCOMPLETE") == 1, "crc_error incomplete event");
      expect(counter(r, "SEED.PARITY_ERRORS") == 1 && counter(r, "SEED.MARKER_ERRORS") == 1, "crc_error seed errors");
      expect(counter(r, "LINK3.RANGE_ERRORS") == 1, "crc_error range error");
      bool flagged = false;
      for (const Region& region : r.regions) flagged |= region.event == 6 && region.incomplete && !region.records.empty();
      expect(flagged, "crc_error region of event 6 has hits and the flag");
    }
    if (n == "bin_overflow") {
      expect(counter(r, "LAYER1.OVERFLOWS") >= 2 && counter(r, "LAYER4.OVERFLOWS") >= 1, "bin_overflow counts");
      int layer1 = -1;
      for (size_t i = 0; i < s.seeds.size(); ++i) {
        if (s.seeds[i].event != 9 || s.seeds[i].track >= 0) continue;
        layer1 = 0;
        for (const Record& record : r.regions[size_t(r.region_of_seed.at(int(i)))].records) layer1 += record.layer == 1;
      }
      expect(layer1 == 3, "bin_overflow same column sees only its own event");
    }
    if (n == "seeds_own_slot") {
      bool heavy = true;
      for (const Event& ev : s.events) {
        int load = 0;
        for (const Hit& h : ev.hits) load += h.link == 1;
        heavy &= load == kMaxLinkLoad;
      }
      expect(heavy, "seeds_own_slot link 1 at 47 hits");
    }
    if (n == "own_slot_47") {
      bool heavy = true;
      for (const Event& ev : s.events) {
        int load = 0;
        const Hit* last = nullptr;
        for (const Hit& h : ev.hits)
          if (h.link == 2) {
            ++load;
            if (!last || h.word > last->word) last = &h;
          }
        heavy &= load == kMaxLinkLoad && last && last->layer == 5;
      }
      expect(heavy, "own_slot_47 link 2 at 47 hits, the last in layer 5");
      bool behind = s.seeds.size() >= 3;
      int previous_slot = -1;
      for (size_t i = 0; i < s.seed_lines.size(); ++i) {
        const SeedLine& line = s.seed_lines[i];
        if (line.marker) continue;
        const Seed& seed = s.seeds[size_t(line.seed)];
        behind &= line.slot == s.event_slot(seed.event) && i > 0 && s.seed_lines[i - 1].marker &&
                  line.slot > previous_slot + 1;
        previous_slot = line.slot;
      }
      expect(behind, "own_slot_47 one own-slot seed right behind the marker, every other slot");
      bool records = !r.regions.empty();
      for (const Region& region : r.regions) records &= region.records.size() >= 15;
      expect(records, "own_slot_47 regions of 15 records or more");
    }
    if (n == "expired") expect(counter(r, "SEED.EXPIRED") == 2, "expired seeds");
    if (n == "no_lane") expect(counter(r, "SEED.NO_LANE") == 1, "no_lane seed");
    if (n == "link_drop_relock")
      expect(counter(r, "LINK2.CLOCK_LOSSES") == 1 && counter(r, "EVENTS_INCOMPLETE") == 3 &&
                 counter(r, "LINK2.EVENT_MISMATCHES") == 1,
             "link_drop_relock losses and one mismatch");
    if (n == "relock_missed_event") {
      expect(counter(r, "LINK2.FRAMING_LOSSES") == 1 && counter(r, "EVENTS_INCOMPLETE") == 2, "relock_missed_event losses");
      bool got = false;
      for (const Region& region : r.regions)
        if (region.event == 10 && region.incomplete)
          for (const Record& record : region.records) got |= s.hits[size_t(record.hit)].link == 2;
      expect(got, "relock_missed_event seed gets the filed link 2 hit");
    }
    if (n == "dense") {
      uint64_t records = 0;
      for (int lane = 0; lane < kLanes; ++lane) records += counter(r, "LANE" + std::to_string(lane) + ".RECORDS");
      const double per_lane = double(records) / double(kLanes * s.events.size());
      expect(per_lane > 20 && per_lane < 45, "dense lanes carry about 30 hits an event");
    }
    if (n == "full_load_short") {
      bool own = s.seeds.size() >= 4 * 30;
      for (const SeedLine& line : s.seed_lines)
        if (!line.marker) own &= line.slot == s.event_slot(s.seeds[size_t(line.seed)].event);
      int heavy = 0;
      for (const Hit& h : s.hits) heavy += h.link == 2;
      expect(own && heavy == 47 * int(s.events.size()), "full_load_short own-slot seeds behind a full link 2");
    }
    if (n == "skew_deadlock") {
      std::vector<int64_t> order;
      for (const SeedLine& line : s.seed_lines)
        if (line.slot == 13 && !line.marker) order.push_back(s.seeds[size_t(line.seed)].event);
      expect(order == std::vector<int64_t>({13, 13, 11, 12, 10}), "skew_deadlock slot 13 seed order");
      bool heavy = s.geometry.config.layer[3].link_mask == 3;
      for (const Hit& h : s.hits) heavy &= h.layer != 3 || h.link < 2;
      expect(heavy, "skew_deadlock layer 3 on links 0 and 1");
    }
    if (n == "event_jump") {
      bool own = true, stale = false;
      for (const Region& region : r.regions) {
        for (const Record& record : region.records) own &= s.hits[size_t(record.hit)].event == region.event;
        stale |= region.event == 8 && region.incomplete && !region.records.empty();
      }
      expect(own && stale, "event_jump regions hold only their own event's hits");
      expect(counter(r, "SEED.EXPIRED") == 3 && counter(r, "LINK0.CLOCK_LOSSES") == 1, "event_jump expired seeds");
    }
    if (n == "reset_core") {
      bool after = true;
      for (const Region& region : r.regions)
        if (region.slot >= s.count_slot) after &= region.expired == (s.fate.count(s.event_slot(region.event)) != 0);
      expect(after && counter(r, "SEED.EXPIRED") == 3, "reset_core lost events give expired regions");
    }
    if (n == "reset_link")
      expect(counter(r, "EVENTS_INCOMPLETE") == 3 && counter(r, "LINK2.CLOCK_LOSSES") == 0 &&
                 counter(r, "LINK2.EVENT_MISMATCHES") == 1,
             "reset_link losses and one mismatch");
    if (n != "link_drop_relock" && n != "reset_link") {
      bool none = true;
      for (int k = 0; k < kLinks; ++k) none &= counter(r, "LINK" + std::to_string(k) + ".EVENT_MISMATCHES") == 0;
      expect(none, n + " has no event mismatch");
    }
    if (n == "reset_lane") {
      bool captured = false;
      for (const Region& region : r.regions)
        captured |= region.event % 8 == 0 && region.slot > s.lane_count_slot + 1 && !region.records.empty();
      expect(captured, "reset_lane has a region of a spy event after its lane reset");
    }
    if (n == "reset_seed") {
      bool quiet = true;
      for (const Seed& x : s.seeds) quiet &= x.slot != 9 && x.slot != 10;
      expect(quiet, "reset_seed sends no seed while the seed link is down");
    }
  }

  // Refusals: a seed for an event whose filing depends on timing, and a seed during a seed reset.
  Scenario jump = make_case("event_jump", 13);
  jump.seeds.push_back(jump.seeds.back());
  jump.seeds.back().event = jump.slot_event(24);
  jump.seeds.back().slot = 25;
  jump.seed_lines.clear();
  build_seed_link(jump);
  bool refused = false;
  try {
    run_model(jump);
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "seed for an event of unknown fate is refused");
  Scenario quiet = make_case("reset_seed", 16);
  quiet.seeds.back().slot = 9;
  quiet.seed_lines.clear();
  std::stable_sort(quiet.seeds.begin(), quiet.seeds.end(), [](const Seed& a, const Seed& b) { return a.slot < b.slot; });
  build_seed_link(quiet);
  refused = false;
  try {
    run_model(quiet);
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "seed during a seed reset is refused");
}

// MODULE HIT MASK
uint64_t layer_sum(const std::array<uint64_t, kBins>& bins) {
  uint64_t sum = 0;
  for (uint64_t n : bins) sum += n;
  return sum;
}

void test_mask() {
  Config config;
  set_mask_bit(config.mask, 0x05);
  MaskSwitch change;
  change.event = 9;
  set_mask_bit(change.mask, 0x24);
  set_mask_bit(change.mask, 0xFF);
  config.mask_switches.push_back(change);
  expect(config.masked(8, 0x05) && !config.masked(8, 0x24) && !config.masked(9, 0x05) && config.masked(9, 0x24),
         "mask switches at S");
  expect(!config.masked(9, 0xFF) && mask_bit(change.mask, 0xFF), "module FF bit is stored and has no effect");
  ModuleMask words{};
  set_mask_bit(words, 0x41);
  expect(words[2] == 2u && !mask_bit(words, 0x40) && mask_bit(words, 0x41), "mask bit of module 32k + b");

  Config plain;
  bool writes = true;
  for (auto [address, data] : register_writes(plain)) writes &= address < 0x20 || address > 0x28;
  expect(writes, "an all-zero mask adds no register write");
  Config one;
  set_mask_bit(one.mask, 0x41);
  const auto list = register_writes(one);
  expect(list.size() >= 2 && list[list.size() - 2] == std::make_pair(0x22u, 2u) && list.back() == std::make_pair(0x28u, 1u),
         "an initial mask is written and then committed");

  // Masked hits of every case: counted per link, filed before S and never after.
  for (const char* name : {"mask_start", "mask_commit", "mask_reset"}) {
    const std::string n = name;
    Scenario s;
    Result r;
    bool ran = true;
    try {
      s = make_case(n, n == "mask_start" ? 30 : n == "mask_commit" ? 31 : 32);
      r = run_model(s);
    } catch (const std::exception& e) {
      std::printf("%s: %s\n", name, e.what());
      ran = false;
    }
    expect(ran, n + " runs");
    if (!ran) continue;
    const Config& c = s.geometry.config;
    std::array<uint64_t, kLinks> masked{};
    bool never_filed = true, filed_before = true, never_sent = true;
    int before_switch = 0;
    for (size_t id = 0; id < s.hits.size(); ++id) {
      const Hit& h = s.hits[id];
      const int slot = s.event_slot(h.event);
      if (slot < 0 || h.word == 0) continue;
      const int module = int(h.word >> 16 & 0xFF);
      const bool is_masked = c.masked(h.event, module);
      const bool filed = r.survivor[id] >= 0;
      if (is_masked) {
        never_filed &= !filed;
        masked[size_t(h.link)] += slot >= s.count_slot && (s.fate.count(slot) == 0);
      }
      for (const MaskSwitch& commit : c.mask_switches)
        if (!commit.at_once && mask_bit(commit.mask, module) && h.event < commit.event) {
          filed_before &= filed;
          ++before_switch;
        }
    }
    for (const Region& region : r.regions)
      for (const Record& record : region.records)
        never_sent &= !c.masked(region.event, int(s.hits[size_t(record.hit)].word >> 16 & 0xFF));
    bool counted = true;
    uint64_t total = 0;
    for (int k = 0; k < kLinks; ++k) {
      counted &= counter(r, "LINK" + std::to_string(k) + ".MASKED") == masked[size_t(k)];
      total += masked[size_t(k)];
    }
    expect(never_filed && never_sent && counted && total > 0, n + " masked hits are counted and never filed or sent");
    Scenario open = s;
    open.geometry.config.mask = ModuleMask{};
    open.geometry.config.mask_switches.clear();
    expect(run_model(open).lane_lines != r.lane_lines, n + " mask changes what the lanes send");
    if (n == "mask_commit") {
      expect(filed_before && before_switch > 0, "mask_commit hits of the new mask's modules before S are filed");
      expect(r.counters.count("MASK_EVENT") && counter(r, "MASK_EVENT") == 9, "mask_commit MASK_EVENT is S");
    } else {
      expect(!r.counters.count("MASK_EVENT"), n + " leaves MASK_EVENT of a commit at once unchecked");
    }
    if (n == "mask_reset") {
      const MaskSwitch& last = c.mask_switches.back();
      bool old_filed = false;
      for (size_t id = 0; id < s.hits.size(); ++id)
        old_filed |= s.hits[id].event >= last.event && mask_bit(c.mask, int(s.hits[id].word >> 16 & 0xFF)) &&
                     r.survivor[id] >= 0;
      expect(old_filed, "mask_reset files the hits of the module masked before the reset");
    }
  }
}

// BIN OCCUPANCY
void test_occupancy() {
  for (const char* name : {"smoke", "bin_overflow", "dense", "full_load_short", "reset_core", "event_jump", "crc_error",
                           "mask_start", "mask_commit", "occupancy_dense", "occupancy_reset_read"}) {
    const std::string n = name;
    Scenario s;
    Result r;
    bool ran = true;
    try {
      const std::map<std::string, uint64_t> own = {
          {"mask_start", 30}, {"mask_commit", 31}, {"occupancy_dense", 33}, {"occupancy_reset_read", 35}};
      s = make_case(n, own.count(n) ? own.at(n) : 4);
      r = run_model(s);
    } catch (const std::exception& e) {
      std::printf("%s: %s\n", name, e.what());
      ran = false;
    }
    expect(ran, n + " runs for its occupancy");
    if (!ran) continue;
    bool sums = true;
    for (int layer = 0; layer < kLayers; ++layer) {
      const std::string prefix = "LAYER" + std::to_string(layer) + ".";
      sums &= layer_sum(r.occupancy_hits[size_t(layer)]) == counter(r, prefix + "HITS") &&
              layer_sum(r.occupancy_overflows[size_t(layer)]) == counter(r, prefix + "OVERFLOWS");
    }
    expect(sums, n + " bin counts sum to LAYERk.HITS and OVERFLOWS");
    if (n == "bin_overflow" || n == "occupancy_dense") {
      uint64_t overflows = 0;
      for (int layer = 0; layer < kLayers; ++layer) overflows += layer_sum(r.occupancy_overflows[size_t(layer)]);
      expect(overflows > 0, n + " has bin overflows");
    }
    if (n == "occupancy_dense") {
      Scenario narrow = s;
      narrow.geometry.config.hit_bits = 2;
      const Result low = run_model(narrow);
      narrow.geometry.config.hit_bits = kOccupancyBits - 1;
      const Result high = run_model(narrow);
      bool saturated = true, reached = false;
      for (int layer = 0; layer < kLayers; ++layer)
        for (int bin = 0; bin < kBins; ++bin) {
          const uint64_t hits = r.occupancy_hits[size_t(layer)][size_t(bin)];
          const uint64_t overflows = r.occupancy_overflows[size_t(layer)][size_t(bin)];
          saturated &= low.occupancy_hits[size_t(layer)][size_t(bin)] == std::min<uint64_t>(hits, 3) &&
                       high.occupancy_overflows[size_t(layer)][size_t(bin)] == std::min<uint64_t>(overflows, 1);
          reached |= hits > 3;
        }
      expect(saturated && reached, "occupancy counts saturate at their widths");
    }
    if (n == "occupancy_reset_read") {
      bool after_reset = true;
      for (const auto& [event, layer, bin, filed] : r.bin_fills)
        after_reset &= s.event_slot(event) >= s.count_slot || s.event_slot(event) < 6;
      const auto& read = s.occupancy_reads.at(0);
      uint64_t early = 0;
      for (const auto& [event, layer, bin, filed] : r.bin_fills)
        if (layer == read[0] && s.event_slot(event) <= 5) early += uint64_t(filed);
      expect(after_reset && early > 0 && layer_sum(r.occupancy_hits[size_t(read[0])]) ==
                                             counter(r, "LAYER" + std::to_string(read[0]) + ".HITS"),
             "occupancy_reset_read counts start from zero at the reset");
    }
  }

  // A clear counts only the events filed after it in the cleared layers.
  Scenario s = make_case("occupancy_clear", 34);
  const Result r = run_model(s);
  std::array<uint64_t, kLayers> later{};
  bool quiet = true;
  for (const auto& [event, layer, bin, filed] : r.bin_fills) {
    const int slot = s.event_slot(event);
    if (slot >= s.occupancy_slot[size_t(layer)]) later[size_t(layer)] += uint64_t(filed);
    quiet &= !((layer == 1 || layer == 3) && slot >= 6 && slot <= 17);
  }
  expect(quiet && later[1] > 0 && later[3] > 0 && layer_sum(r.occupancy_hits[1]) == later[1] &&
             layer_sum(r.occupancy_hits[3]) == later[3] && layer_sum(r.occupancy_hits[1]) < counter(r, "LAYER1.HITS") &&
             layer_sum(r.occupancy_hits[0]) == counter(r, "LAYER0.HITS"),
         "occupancy_clear counts the cleared layers from the clear");

  // occupancy.txt lists every non-zero bin of its ranges.
  const std::string folder = (std::filesystem::temp_directory_path() / "jroi_test_occupancy").string();
  std::filesystem::remove_all(folder);
  write_case(s, r, folder);
  std::ifstream file(folder + "/occupancy.txt");
  std::string line;
  std::array<int, 3> range{{-1, -1, -1}};
  std::array<uint64_t, kLayers> listed{};
  int ranges = 0;
  bool parsed = bool(file);
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string kind, extra;
    std::array<std::string, 4> text;
    fields >> kind >> text[0] >> text[1] >> text[2];
    if (kind == "B") fields >> text[3];
    std::array<uint64_t, 4> value{};
    for (size_t i = 0; i < (kind == "B" ? 4u : 3u); ++i) {
      size_t used = 0;
      try {
        value[i] = std::stoull(text[i], &used, 16);
      } catch (const std::exception&) {
        used = 0;
      }
      parsed &= used > 0 && used == text[i].size();
    }
    parsed &= !(fields >> extra);
    if (kind == "R") {
      range = {int(value[0]), int(value[1]), int(value[2])};
      ++ranges;
    } else if (kind == "B") {
      parsed &= int(value[0]) == range[0] && int(value[1]) >= range[1] && int(value[1]) <= range[2] &&
                value[0] < kLayers && (value[2] || value[3]) &&
                value[2] == r.occupancy_hits[value[0]][value[1]] && value[3] == r.occupancy_overflows[value[0]][value[1]];
      if (value[0] < kLayers) listed[value[0]] += value[2];
    } else {
      parsed = false;
    }
  }
  std::filesystem::remove_all(folder);
  expect(parsed, "occupancy.txt lines parse and lie in their ranges");
  expect(ranges == 3 && listed[1] == layer_sum(r.occupancy_hits[1]) && listed[3] == layer_sum(r.occupancy_hits[3]) &&
             listed[0] == layer_sum(r.occupancy_hits[0]) && listed[2] == 0,
         "occupancy.txt holds every counted hit of its ranges");
}

// DENSE GENERATOR
void test_dense() {
  const Geometry g = build_geometry(default_tuning());
  GenParams gen;
  make_dense(gen);
  Random random(21);
  int next_id = 0;
  bool limits = true;
  int cores = 0;
  for (int e = 0; e < 200; ++e) {
    const Event ev = generate_event(g, gen, random, e, next_id);
    std::array<int, kLinks> load{};
    for (const Hit& h : ev.hits) ++load[h.link];
    limits &= int(ev.hits.size()) <= gen.hits_per_event && int(ev.cores.size()) <= 4;
    for (int k = 0; k < kLinks; ++k) limits &= load[k] <= kMaxLinkLoad;
    cores += int(ev.cores.size());
  }
  expect(limits, "dense events keep the hit and link limits");
  expect(cores > 700, "dense events have about four core tracks");

  // Only uniform noise can land within two strips of another hit once clusters merge.
  auto close_pairs = [&](int merge_strips) {
    GenParams dense;
    make_dense(dense);
    dense.merge_strips = merge_strips;
    Random seeded(22);
    int ids = 0, pairs = 0;
    for (int e = 0; e < 200; ++e) {
      const Event ev = generate_event(g, dense, seeded, e, ids);
      for (size_t i = 0; i < ev.hits.size(); ++i)
        for (size_t j = 0; j < i; ++j)
          pairs += ((ev.hits[i].word ^ ev.hits[j].word) & 0xFF001F) == 0 &&
                   std::abs(int(ev.hits[i].word >> 5 & 0x7FF) - int(ev.hits[j].word >> 5 & 0x7FF)) <= 2;
    }
    return pairs;
  };
  const int merged = close_pairs(2), unmerged = close_pairs(0);
  expect(unmerged > 1000 && merged * 100 < unmerged, "cluster hits within two strips merge");

  // SUPERSTRIP GRID
  Tuning whole_chips = default_tuning();
  whole_chips.split_strip = {0, 0, 0, 0, 0, 0};
  whole_chips.interleave = {0, 0, 0, 0, 0, 0};
  const Geometry chips = build_geometry(whole_chips);
  Tuning contiguous = default_tuning();
  contiguous.split_strip = {2, 2, 2, 2, 1, 0};
  contiguous.interleave = {0, 0, 0, 0, 0, 0};
  const Geometry superstrips = build_geometry(contiguous);
  Tuning paired = default_tuning();
  paired.interleave[1] = 1;
  const Geometry strips = build_geometry(paired);
  const int module = strips.layer_modules[1][0];
  auto bin_of = [&](const Geometry& geo, uint32_t chip, uint32_t strip) {
    return convert(geo.config, uint32_t(module) << 16 | chip << 13 | strip << 5).bin;
  };
  expect(bin_of(chips, 3, 0) == bin_of(chips, 3, 255) && bin_of(superstrips, 3, 63) == bin_of(superstrips, 3, 0) &&
             bin_of(superstrips, 3, 64) == bin_of(superstrips, 3, 0) + 1 &&
             bin_of(superstrips, 3, 255) == bin_of(superstrips, 3, 0) + 3 &&
             bin_of(superstrips, 4, 0) == bin_of(superstrips, 3, 0) + 4,
         "a chip bin is four superstrips of 64 strips in layer 1 without interleave");
  const int even = bin_of(strips, 3, 0);
  expect(bin_of(strips, 3, 1) == even + 1 && bin_of(strips, 3, 2) == even && bin_of(strips, 3, 127) == even + 1 &&
             bin_of(strips, 3, 128) == even + 2 && bin_of(strips, 3, 129) == even + 3 &&
             bin_of(strips, 3, 254) == even + 2 && bin_of(strips, 4, 1) == even + 5 &&
             bin_of(superstrips, 3, 0) == even,
         "a layer 1 superstrip of 128 strips files odd and even strips in two bins");
  expect(strips.config.layer[1].n_phi == superstrips.config.layer[1].n_phi &&
             strips.config.layer[1].phi_recip == superstrips.config.layer[1].phi_recip,
         "the interleaved grid keeps the columns of the 64-strip grid");
  Scenario crowded = make_case("bin_overflow", 4);
  const Result split = run_model(crowded);
  crowded.geometry = chips;
  const Result whole = run_model(crowded);
  expect(split.counters.at("LAYER1.OVERFLOWS") >= 2 && whole.counters.at("LAYER1.OVERFLOWS") >= 2,
         "hits crowded in one superstrip overflow it with either grid");
  Tuning wide = default_tuning();
  wide.split_strip[5] = 1;
  bool refused = false;
  try {
    build_geometry(wide);
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "a split grid of more than 512 bins is refused");
  GenParams uniform;
  Random a(3), b(3);
  int id_a = 0, id_b = 0;
  const Event plain = generate_event(g, uniform, a, 0, id_a);
  uniform.cluster_hits = 9;
  const Event same = generate_event(g, uniform, b, 0, id_b);
  bool equal = plain.hits.size() == same.hits.size() && plain.cores.empty();
  for (size_t i = 0; equal && i < plain.hits.size(); ++i) equal &= plain.hits[i].word == same.hits[i].word;
  expect(equal, "cluster settings do not touch the uniform generator");
}

// DELIVERY AT ZERO LATENCY
bool refused(const std::function<void()>& action) {
  try {
    action();
  } catch (const std::exception&) {
    return true;
  }
  return false;
}

LaneRegion lane_region(uint32_t mask, int delay, int64_t seed_end, int64_t ready, const std::vector<int>& symbols) {
  LaneRegion region;
  region.mask = mask;
  region.delay = delay;
  region.seed_end_ns = seed_end;
  region.ready_ns = ready;
  region.symbols = symbols;
  return region;
}

void test_delivery() {
  // Pin times: link 2 carries 47 hits from 120 ns, so its trailer ends at 120 + 49 x 20 ns.
  // The seed follows the marker at 30 ns and ends at 270 ns, the next slot's at 1,270 ns.
  Scenario s;
  s.name = "hand";
  s.num_slots = 2;
  std::vector<uint32_t> heavy(47, 0x010203), light(2, 0x020304);
  s.link_lines[0] = framed(0, 0, light, false);
  s.link_lines[2] = framed(0, 0, heavy, false);
  s.seed_lines = {{0, true, 0, -1}, {0, false, 0, 0}, {1, true, 0, -1}, {1, false, 0, 1}};
  PinTimes times = pin_times(s, PinTiming{});
  expect(times.seed_end.size() == 2 && times.seed_end[0] == 270 && times.seed_end[1] == 1270,
         "seed ends at the pins");
  expect(times.event_complete.size() == 1 && times.event_complete[0] == 1100,
         "event complete at the last trailer at the pins");
  s.link_lines[3] = framed(0, 0, light, false);
  const std::vector<LinkLine> next = framed(1, 1, light, false);
  s.link_lines[3].insert(s.link_lines[3].end(), next.begin(), next.end());
  times = pin_times(s, PinTiming{});
  expect(times.event_complete.size() == 2 && times.event_complete[0] == 1100 && times.event_complete[1] == 1260,
         "each trailer completes its own event");
  s.clock_stops.push_back({1, 500, 900, false});
  expect(refused([&] { pin_times(s, PinTiming{}); }), "the schedule refuses clock stops");

  // Schedule by hand, deadline 2,000 ns less a 70 ns margin. A is the review's own-slot region
  // behind a 47-hit link: header at 1,100 to 1,150 ns, and records end by 2,200 ns, so 52 of
  // 60 go. B waits for A to 2,200 ns and has to 2,360 ns, so 5 of 10 go. C goes to lanes 0
  // and 2 and fits on both, one of them after B.
  std::vector<LaneRegion> regions = {
      lane_region(0x4, 0, 270, 1100, std::vector<int>(60, 2)),
      lane_region(0x4, 0, 430, 1100, std::vector<int>(10, 2)),
      lane_region(0x5, 1, 1270, 1270, {2, 3, 2}),
  };
  Delivery d = schedule_delivery(regions, 2000, 70);
  expect(d.expected[0] == 70 && d.sent[0] == 57 && d.truncated[0] == 2 && d.waited[0] == 1,
         "own-slot regions lose 13 records by hand");
  expect(d.expected[1] == 6 && d.sent[1] == 6 && d.regions[1] == 2 && d.truncated[1] == 0 && d.waited[1] == 1,
         "a region on two lanes counts on each");
  expect(Delivery::total(d.expected) == 76 && Delivery::total(d.sent) == 63, "delivery totals");

  // A record that ends at the deadline less the margin is sent (50 + 94 x 20 = 1,930 ns).
  // After the first record that does not fit, a shorter one that would is dropped as well.
  d = schedule_delivery({lane_region(0x1, 2, 0, 0, std::vector<int>(95, 2))}, 2000, 70);
  expect(d.sent[2] == 94 && d.truncated[2] == 1, "a record ending at the limit is sent");
  std::vector<int> mixed(93, 2);
  mixed.push_back(3);
  mixed.push_back(2);
  d = schedule_delivery({lane_region(0x1, 3, 0, 0, mixed)}, 2000, 70);
  expect(d.sent[3] == 93 && d.expected[3] == 95, "the region is cut at its first record that does not fit");
  d = schedule_delivery({lane_region(0x2, 4, 0, 0, {}), lane_region(0x2, 4, 0, 0, {2})}, 2000, 70);
  expect(d.regions[4] == 2 && d.sent[4] == 1 && d.waited[4] == 1, "an empty region still takes its header and trailer");
  expect(refused([&] { schedule_delivery({lane_region(0x1, 5, 0, 0, {2})}, 2000, 70); }),
         "a delay outside the bins is refused");

  // Full chain: own-slot seeds behind link 2 at 47 hits wait for its trailer, and the schedule
  // expects every record of the lane files.
  s = make_case("full_load_short", 18);
  Result r = run_model(s);
  times = pin_times(s, PinTiming{});
  regions = lane_regions(s, r, times);
  bool behind = !regions.empty();
  for (size_t i = 0; i < regions.size(); ++i)
    behind &= regions[i].delay == 0 &&
              regions[i].ready_ns >= int64_t(r.regions[i].slot) * kSlotNs + 120 + 49 * kWordNs;
  expect(behind, "own-slot regions are ready at the heavy link's trailer");
  int64_t listed = 0;
  for (const auto& lines : r.lane_lines)
    for (const std::string& line : lines) listed += line[0] == 'R';
  d = schedule_delivery(regions, kDeadlineNs, kDeadlineMarginNs);
  expect(Delivery::total(d.expected) == listed && d.sent[0] <= d.expected[0], "the schedule expects every lane record");
  Result optional = r;
  for (Region& region : optional.regions)
    if (!region.records.empty()) {
      region.records[0].sure = false;
      break;
    }
  expect(refused([&] { lane_regions(s, optional, times); }), "an optional record is refused");

  // Testbench figures
  const std::string path = (std::filesystem::temp_directory_path() / "jroi_delivered_test.txt").string();
  auto read_lines = [&](const std::string& text) {
    std::ofstream(path) << text;
    return read_testbench_delivery(path);
  };
  const std::string good =
      "REPORT delivered delay 0: 13165 of 30647 expected records sent before the deadline, 42.96 %, 1479 of 1600 regions truncated\n"
      "delivered delay 1: 29492 of 31309 expected records sent before the deadline, 94.20 %, 186 of 1652 regions truncated\n"
      "delivered total: 42657 of 61956 expected records sent before the deadline, 68.85 %, 1665 of 3252 regions truncated\n";
  const TestbenchDelivery run = read_lines(good);
  expect(run.seen[0] && run.seen[1] && !run.seen[2] && run.expected[1] == 31309 && run.sent[0] == 13165 &&
             run.expected_total == 61956 && run.sent_total == 42657,
         "testbench delivered lines are read");
  expect(refused([&] { read_lines("delivered delay 3: no expected records, so no fraction, 0 of 0 regions truncated\n" + good); }),
         "a testbench share without expected records is refused");
  expect(refused([&] { read_lines(good.substr(0, good.find("delivered total"))); }), "a missing total is refused");
  expect(refused([&] { read_lines(good.substr(0, good.find('\n') + 1) + good); }), "a delay given twice is refused");
  expect(refused([&] { read_lines(good + good.substr(good.find("delivered total"))); }), "a total given twice is refused");
  std::filesystem::remove(path);
}

}  // namespace

int main() {
  try {
    test_arithmetic();
    test_tables();
    test_seed_and_header();
    test_records();
    test_bin_store();
    test_window();
    test_receiver();
    test_event_check();
    test_geometry();
    test_cases();
    test_dense();
    test_mask();
    test_occupancy();
    test_delivery();
  } catch (const std::exception& e) {
    std::printf("FAIL unexpected error: %s\n", e.what());
    ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
