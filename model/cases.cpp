#include <algorithm>
#include <cmath>
#include <filesystem>
#include <fstream>

#include "jroi_model.h"
#include "physics.h"

namespace jroi {

// SLOTS AND EVENT NUMBERS
int64_t Scenario::slot_event(int slot) const {
  return first_event + slot + (slot >= jump_slot ? jump : 0);
}

int Scenario::event_slot(int64_t event) const {
  const int64_t before = event - first_event;
  if (before >= 0 && before < jump_slot) return int(before);
  const int64_t after = event - first_event - jump;
  if (after >= jump_slot && after < (int64_t(1) << 30)) return int(after);
  return -1;
}

// HIT LINK FRAMING
void add_framed_event(Scenario& s, const Event& event, const std::array<LinkMode, kLinks>& modes,
                      Random& random) {
  const int slot = s.event_slot(event.number);
  check(slot >= 0, "event number outside the scenario");
  for (const Hit& hit : event.hits) {
    if (s.hits.size() <= size_t(hit.id)) s.hits.resize(size_t(hit.id) + 1);
    s.hits[size_t(hit.id)] = hit;
  }
  for (int k = 0; k < kLinks; ++k) {
    const LinkMode& mode = modes[k];
    if (mode.silent) continue;
    std::vector<const Hit*> hits;
    for (const Hit& hit : event.hits)
      if (hit.link == k) hits.push_back(&hit);
    std::stable_sort(hits.begin(), hits.end(), [](const Hit* a, const Hit* b) { return a->word < b->word; });

    auto& out = s.link_lines[k];
    const uint32_t header = 0xFF1000 | uint32_t(wrap(event.number, 12));
    uint32_t crc = crc_bits(0, header, 24, kCrc12Poly, 12);
    out.push_back({slot, header, -1});
    for (size_t i = 0; i < hits.size(); ++i) {
      if (mode.framing_after == int(i) || mode.stop_after == int(i)) break;
      const bool late = mode.trailer_next_slot && i + 1 == hits.size();
      out.push_back({late ? slot + 1 : slot, hits[i]->word, hits[i]->id});
      crc = crc_bits(crc, hits[i]->word, 24, kCrc12Poly, 12);
    }
    if (mode.framing_after >= 0) {
      out.push_back({slot, 0xFFF000, -1});
      for (int g = 0; g < mode.garbage_words + mode.garbage_next_slot; ++g) {
        uint32_t word;
        do {
          word = uint32_t(random.next() >> 40);
        } while (word == kIdleWord);
        out.push_back({g < mode.garbage_words ? slot : slot + 1, word, -1});
      }
      continue;
    }
    if (mode.stop_after >= 0) continue;
    if (mode.bad_crc) crc ^= 0x5A5;
    out.push_back({mode.trailer_next_slot ? slot + 1 : slot, 0xFF2000 | crc, -1});
  }
}

// SEED LINK
void build_seed_link(Scenario& s) {
  std::vector<int> order(s.seeds.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = int(i);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
    const Seed& x = s.seeds[size_t(a)];
    const Seed& y = s.seeds[size_t(b)];
    if (x.slot != y.slot) return x.slot < y.slot;
    if (x.rank != y.rank) return x.rank < y.rank;
    if (x.event != y.event) return x.event < y.event;
    return x.number < y.number;
  });

  std::vector<uint64_t> previous;
  size_t next = 0;
  for (int slot = 0; slot < s.num_slots; ++slot) {
    const int64_t slot_event = wrap(s.slot_event(slot), 12);
    uint64_t marker = uint64_t(1) << 30 | uint64_t(slot_event) << 18 | uint64_t(previous.size() & 7) << 15;
    uint32_t crc = 0;
    for (uint64_t seed : previous) crc = crc_bits(crc, seed, 64, kCrc8Poly, 8);
    crc = crc_bits(crc, marker >> 8, 24, kCrc8Poly, 8);
    s.seed_lines.push_back({slot, true, marker | crc, -1});
    previous.clear();

    int in_slot = 0;
    for (; next < order.size() && s.seeds[size_t(order[next])].slot == slot; ++next, ++in_slot) {
      const Seed& seed = s.seeds[size_t(order[next])];
      const uint64_t bits = seed_word(seed.event, seed.number, seed.params);
      previous.push_back(bits);
      s.seed_lines.push_back({slot, false, seed.corrupt ? bits ^ (uint64_t(1) << 40) : bits, order[next]});
    }
    check(in_slot <= kMaxSeedsPerSlot, "more seeds in a slot than the seed link carries");
  }
  check(next == order.size(), "seed arrives after the last slot");
}

// A host reset of one domain lasts 64 eth_clk cycles.
constexpr int64_t kResetNs = 512;

// SEED CHOICE
static int seeds_in_slot(const Scenario& s, int slot) {
  int n = 0;
  for (const Seed& seed : s.seeds) n += seed.slot == slot;
  return n;
}

static int seeds_of_event(const Scenario& s, int64_t event) {
  int n = 0;
  for (const Seed& seed : s.seeds) n += seed.event == event;
  return n;
}

static void add_seed(Scenario& s, int64_t event, int track, int delay, Random& random,
                     const SeedParams* params = nullptr) {
  Seed seed;
  seed.event = event;
  seed.number = seeds_of_event(s, event);
  check(seed.number < 4, "more than four seeds for one event");
  seed.track = track;
  const int slot = s.event_slot(event);
  check(slot >= 0, "seed for an event outside the scenario");
  const Event& ev = s.events[size_t(slot)];
  seed.params = params ? *params : fit_seed(s.geometry, ev.tracks[size_t(track)], &random);
  seed.slot = slot + delay;
  check(seeds_in_slot(s, seed.slot) < kMaxSeedsPerSlot, "seed slot is full");
  s.seeds.push_back(seed);
}

static int layers_hit(const Track& t) {
  int n = 0;
  for (const auto& hits : t.hits) n += !hits.empty();
  return n;
}

// In dense mode the core tracks are the seeds. A seed that finds all four of its slots full is
// left out, because four seeds an event fill the seed link to 80 %.
static void choose_core_seeds(Scenario& s, const GenParams& gen, const Event& ev, Random& random) {
  const int base = s.event_slot(ev.number);
  const int span = gen.max_delay - gen.min_delay + 1;
  for (int track : ev.cores) {
    int delay = gen.min_delay + random.below(span);
    int tries = 0;
    for (; seeds_in_slot(s, base + delay) >= kMaxSeedsPerSlot && tries < span; ++tries)
      delay = gen.min_delay + (delay - gen.min_delay + 1) % span;
    if (tries < span) add_seed(s, ev.number, track, delay, random);
  }
}

static void choose_seeds(Scenario& s, const GenParams& gen, Random& random) {
  for (const Event& ev : s.events) {
    if (gen.dense) {
      choose_core_seeds(s, gen, ev, random);
      continue;
    }
    std::vector<int> candidates;
    for (const Track& t : ev.tracks)
      if (layers_hit(t) >= 4) candidates.push_back(t.id);
    int wanted = gen.min_seeds + random.below(gen.max_seeds - gen.min_seeds + 1);
    wanted = std::min<int>(wanted, int(candidates.size()));
    for (int i = 0; i < wanted; ++i) {
      const int pick = i + random.below(int(candidates.size()) - i);
      std::swap(candidates[size_t(i)], candidates[size_t(pick)]);
      const int base = s.event_slot(ev.number);
      int delay = gen.min_delay + random.below(gen.max_delay - gen.min_delay + 1);
      for (int tries = 0; seeds_in_slot(s, base + delay) >= kMaxSeedsPerSlot && tries < 4; ++tries)
        delay = gen.min_delay + (delay - gen.min_delay + 1) % (gen.max_delay - gen.min_delay + 1);
      add_seed(s, ev.number, candidates[size_t(i)], delay, random);
    }
  }
}

// SEED FIFO UNDER A LANE HOLD
// While the lanes are held in reset nothing leaves the lane buffers. Each lane stops at the
// first region of the hold, whose first header entry waits in the lane's output register,
// and its order takes the next region and 60 more that have not started. Dispatch then
// waits, so the pool takes eight seeds, and from the first seed that finds the pool full the
// window generator (2), the seed queue (16), the register slice in front of it (2) and the
// seed receiver's FIFO (32) hold 52 records. Every later record is lost until the lanes
// return.
constexpr int kLaneRegions = 62;
constexpr int kPoolSeeds = 8;
constexpr int kHeldRecords = 2 + 16 + 2 + 32;
constexpr int64_t kLaneReturnNs = 800;
constexpr int64_t kSeedOffsetNs = 30;   // the testbench's seed link runs 30 ns into each slot

// The banks of an engine take turns, so a half gets at most 31 of a lane's 62 regions.
// Records stop at 152 entries and every later region adds its two header entries and its
// end entry. Those must stay clear of the 249 entries at which a header or end entry holds
// the engine, or the halves rather than the lane order would stop the hold. Three entries
// cover the records that pass while the record limit is registered.
constexpr int kRecordLimit = 152;
constexpr int kHeaderRoom = 249;

static bool half_stays_open(int records) {
  const int whole = kRecordLimit / (records + 3);
  const int most = kRecordLimit + 3 + 3 * ((kLaneRegions + 1) / 2 - whole);
  return most + 8 <= kHeaderRoom;
}

// The template region also needs enough records that a few events take the halves past
// the record limit.
static bool seed_fifo_region_fits(int records) { return records >= 16 && half_stays_open(records); }

static void predict_seed_drops(Scenario& s, int64_t hold_from, int64_t hold_to) {
  const Result plain = run_model(s);
  s.seed_lost.assign(s.seed_lines.size(), false);
  s.seed_lost_count = 0;

  std::array<int, kLanes> regions{};
  int pool = 0, held = 0;
  bool blocking = false;
  int64_t seed_free = 0;
  for (size_t i = 0; i < s.seed_lines.size(); ++i) {
    const SeedLine& line = s.seed_lines[i];
    const int64_t start = std::max<int64_t>(int64_t(line.slot) * kSlotNs, seed_free);
    seed_free = start + (line.marker ? 80 : 160);
    const int64_t end = seed_free + kSeedOffsetNs;
    if (end < hold_from) continue;
    check(!(end >= hold_to && end < hold_to + kLaneReturnNs), "seed record arrives as the lanes return");
    if (end >= hold_to) break;

    if (blocking) {
      if (held < kHeldRecords) {
        ++held;
      } else {
        s.seed_lost[i] = true;
        ++s.seed_lost_count;
      }
      continue;
    }
    if (line.marker) continue;
    auto it = plain.region_of_seed.find(line.seed);
    if (it == plain.region_of_seed.end()) continue;
    const Region& region = plain.regions[size_t(it->second)];
    check(half_stays_open(int(region.records.size())), "a region of the lane hold could fill a lane buffer half");

    if (*std::max_element(regions.begin(), regions.end()) < kLaneRegions) {
      for (int lane = 0; lane < kLanes; ++lane) regions[size_t(lane)] += region.mask >> lane & 1;
      continue;
    }
    if (pool < kPoolSeeds) {
      ++pool;
      continue;
    }
    blocking = true;
    held = 1;
  }
  check(s.seed_lost_count > 0, "the lane hold ends before the seed FIFO drops a record");
}

// SCENARIOS
static Scenario base(const std::string& name, uint64_t seed, const GenParams& gen, int events,
                     int64_t first_event, Random& random, const Geometry* geometry = nullptr) {
  Scenario s;
  s.name = name;
  s.command = "jroi_model case " + name + " --seed " + std::to_string(seed);
  s.geometry = geometry ? *geometry : build_geometry(default_tuning());
  s.first_event = first_event;
  s.num_slots = events + 4;
  int next_hit_id = 0;
  for (int i = 0; i < events; ++i)
    s.events.push_back(generate_event(s.geometry, gen, random, first_event + i, next_hit_id));
  return s;
}

static void frame_all(Scenario& s, Random& random,
                      const std::map<int64_t, std::array<LinkMode, kLinks>>& modes = {}) {
  for (const Event& ev : s.events) {
    auto it = modes.find(ev.number);
    add_framed_event(s, ev, it == modes.end() ? std::array<LinkMode, kLinks>{} : it->second, random);
  }
  build_seed_link(s);
}

Scenario make_run(const Geometry& geometry, const GenParams& gen, int events, int64_t first_event,
                  Random& random) {
  Scenario s = base("run", 0, gen, events, first_event, random, &geometry);
  choose_seeds(s, gen, random);
  frame_all(s, random);
  return s;
}

// Counters that the core reset's timing decides, every link counter but MASKED, which a
// mask case must still check.
static void unknown_after_core_reset(Scenario& s) {
  s.unknown = {"EVENTS", "SEED.DROPS"};
  for (int k = 0; k < kLinks; ++k)
    for (const char* counter : {"HITS", "CRC_ERRORS", "FRAMING_LOSSES", "CLOCK_LOSSES", "EVENT_MISMATCHES",
                                "RANGE_ERRORS", "EVENTS_SKIPPED"})
      s.unknown.push_back("LINK" + std::to_string(k) + "." + counter);
}

static int next_hit(const Scenario& s) {
  int n = 0;
  for (const Event& ev : s.events)
    for (const Hit& h : ev.hits) n = std::max(n, h.id + 1);
  return n;
}

static const Hit* primary_hit(const Event& ev, int track, int layer) {
  for (const Hit& h : ev.hits)
    if (h.track == track && h.layer == layer && h.primary) return &h;
  return nullptr;
}

// Adds hits near an existing one in the same bin, a whole interleave group apart and at higher
// strips where they fit, so that they follow it on the link.
static void crowd_bin(Event& ev, const Hit& near, int extra, int& next_id, const Config& config) {
  const LayerRegs& regs = config.layer[near.layer];
  const uint32_t strip = near.word >> 5 & 0xFF;
  const uint32_t last = strip | (255u >> regs.strip_split);
  const uint32_t step = 1u << regs.interleave;
  for (int i = 1; i <= extra; ++i) {
    Hit h = near;
    h.id = next_id++;
    h.track = -1;
    h.primary = false;
    const uint32_t moved = strip + step * uint32_t(i) <= last ? strip + step * uint32_t(i) : strip - step * uint32_t(i);
    h.word = (near.word & ~(0xFFu << 5)) | moved << 5;
    ev.hits.push_back(h);
  }
}

static std::vector<int> tracks_with_layers(const Event& ev, std::initializer_list<int> layers) {
  std::vector<int> found;
  for (const Track& t : ev.tracks) {
    bool all = layers_hit(t) >= 5;
    for (int layer : layers) all &= primary_hit(ev, t.id, layer) != nullptr;
    if (all) found.push_back(t.id);
  }
  return found;
}

static int track_with_layers(const Event& ev, std::initializer_list<int> layers) {
  for (const Track& t : ev.tracks) {
    bool all = layers_hit(t) >= 5;
    for (int layer : layers) all &= primary_hit(ev, t.id, layer) != nullptr;
    if (all) return t.id;
  }
  fail("no track with the wanted layers");
}

// MASK AND OCCUPANCY HELPERS
constexpr int64_t kLinkOffsetNs = 200;   // above the testbench's largest link offset
static int module_of(const Hit& hit) { return int(hit.word >> 16 & 0xFF); }

static int module_hits(const Scenario& s, int module, int first_slot, int last_slot) {
  int n = 0;
  for (int slot = first_slot; slot <= last_slot && slot < int(s.events.size()); ++slot)
    for (const Hit& h : s.events[size_t(slot)].hits) n += module_of(h) == module;
  return n;
}

// Modules of the seeded tracks' hits in these events, in seed order.
static std::vector<int> seeded_modules(const Scenario& s, int first_slot, int last_slot) {
  std::vector<int> found;
  for (const Seed& seed : s.seeds) {
    const int slot = s.event_slot(seed.event);
    if (slot < first_slot || slot > last_slot || seed.track < 0) continue;
    for (const Hit& h : s.events[size_t(slot)].hits)
      if (h.track == seed.track && h.primary && std::find(found.begin(), found.end(), module_of(h)) == found.end())
        found.push_back(module_of(h));
  }
  return found;
}

static std::string mask_access(const ModuleMask& mask, int module) {
  const int word = module >> 5;
  return "access W " + hex(uint64_t(0x20 + word), 4) + " " + hex(mask[size_t(word)], 8);
}

// Slot words are sent back to back from the slot start, as the receiver model times them.
static int64_t slot_end_ns(const Scenario& s, int link, int slot) {
  int64_t free_at = 0, end = int64_t(slot) * kSlotNs;
  for (const LinkLine& line : s.link_lines[size_t(link)]) {
    free_at = std::max<int64_t>(int64_t(line.slot) * kSlotNs, free_at) + kWordNs;
    if (line.slot == slot) end = free_at;
  }
  return end;
}

static void empty_event(Scenario& s, int slot) { s.events[size_t(slot)].hits.clear(); }

static void drop_layers(Scenario& s, int slot, std::initializer_list<int> layers) {
  auto& hits = s.events[size_t(slot)].hits;
  hits.erase(std::remove_if(hits.begin(), hits.end(),
                            [&](const Hit& h) {
                              return std::find(layers.begin(), layers.end(), h.layer) != layers.end();
                            }),
             hits.end());
}

// HOLD TIME-OUT, CLOCK LOSS AND SPY RESET CASES
static bool recovery_case(const std::string& name, uint64_t seed, Scenario& s) {
  Random random(seed);
  GenParams gen;

  if (name == "marker_timeout") {
    // Filing that opened an event only every 3.2 us would fill link 2's 512-word FIFO, at 49
    // words an event, in about 15 quiet slots, so 24 are enough to show it.
    constexpr int kFirstQuiet = 8, kLastQuiet = 31;
    gen.heavy_link = 2;
    s = base(name, seed, gen, 36, 0, random);
    s.description = "The seed link stays locked but sends only idle words in slots 8 to 1F, so no slot marker or "
                    "seed enters the seed queue for 24 slots. The four hit links send an event in every slot, link 2 "
                    "with 47 hits. The E+4 hold stops waiting 160 core cycles after the last marker, every event is "
                    "filed one a slot as in an ordinary run, and no link FIFO overflows. Seeds and markers resume in "
                    "slot 20.";
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(),
                                 [&](const Seed& x) { return x.slot >= kFirstQuiet && x.slot <= kLastQuiet; }),
                  s.seeds.end());
    frame_all(s, random);
    s.seed_lines.erase(std::remove_if(s.seed_lines.begin(), s.seed_lines.end(),
                                      [&](const SeedLine& line) {
                                        return line.slot >= kFirstQuiet && line.slot <= kLastQuiet;
                                      }),
                       s.seed_lines.end());
    return true;
  }

  if (name == "bridge_clock_stop") {
    // Every region has left before the clock stops. The main PLL drops its lock three
    // missing periods later, so the reads meet a core and lane that are already down.
    constexpr int kEvents = 10;
    constexpr int64_t kStopNs = 13000;
    s = base(name, seed, gen, kEvents, 0, random);
    s.num_slots = 24;
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(), [](const Seed& x) { return x.slot > 8; }),
                  s.seeds.end());
    frame_all(s, random);
    s.script.push_back({kStopNs, "machine_clock_stop"});
    s.script.push_back({kStopNs + 1000, "read 0000 down"});
    s.script.push_back({kStopNs + 1200, "read 0000 down"});
    s.script.push_back({kStopNs + 1400, "read 0308 down"});
    s.script.push_back({kStopNs + 6000, "machine_clock_start"});
    s.count_slot = s.num_slots;
    s.unknown = {"EVENTS", "LINK", "SEED"};
    s.description = "Ten events with seeds up to slot 8. The machine clock stops in slot D, so the main PLL loses "
                    "lock and the core and lane clocks stop. One, 1.2 and 1.4 us later the host reads ID twice and "
                    "LANE0.REGIONS, and each read must be answered with err within 8 eth_clk cycles. The clock "
                    "returns 6 us after it stopped, so that a read that waits for a time-out still meets the stopped "
                    "clock. The core and lane counters clear with the reset and run stays "
                    "clear, so the layer and lane counters read 0.";
    return true;
  }

  if (name == "spy_reset_core") {
    constexpr int kResetSlot = 8;
    constexpr int64_t kCutNs = kResetSlot * kSlotNs + 300;
    s = base(name, seed, gen, 24, 0, random);
    for (int e = 0; e <= 3; ++e) {
      const std::vector<int> tracks = tracks_with_layers(s.events[size_t(e)], {});
      for (int i = 0; i < int(tracks.size()) && i < 2; ++i) add_seed(s, e, tracks[size_t(i)], 0, random);
    }
    frame_all(s, random);
    s.script.push_back({kCutNs, "reset 01"});
    s.script.push_back({(kResetSlot + 2) * kSlotNs, "write 0002 00000002"});
    for (int slot = kResetSlot; slot < s.num_slots; ++slot) s.fate[slot] = Fate::kDropped;
    s.clear_slot = kResetSlot;
    s.count_slot = kResetSlot + 1;
    s.unknown = {"EVENTS", "LINK", "SEED.DROPS", "LAYER0.HITS", "LAYER1.HITS", "LAYER2.HITS", "LAYER3.HITS",
                 "LAYER4.HITS", "LAYER5.HITS", "LAYER0.OVERFLOWS", "LAYER1.OVERFLOWS", "LAYER2.OVERFLOWS",
                 "LAYER3.OVERFLOWS", "LAYER4.OVERFLOWS", "LAYER5.OVERFLOWS"};
    s.description = "The spy is armed and captures events 0 and 8. RESET bit 0 resets the core 300 ns into slot 8, "
                    "while event 8 is captured, and the host re-arms the spy without run in slot A. Seeds only for "
                    "events 0 to 3, in their own slots. Events 8 and later are dropped. Every spy record of event 8 "
                    "that the reset cut must end with a part that carries the truncated flag.";
    return true;
  }

  return false;
}

// RESETS AGAINST A SEED'S CHECK
// Each group starts with a slot marker and seeds in the group's first slot, and the reset
// begins a few ns after a seed's last bit, while the seed is still in the receiver. The
// start steps by kStepNs from group to group, so that some groups raise the seed PLL's reset
// right after the clock edge that checks the last seed. The seed link then sends only lock
// symbols, and the reads come after the seed link's 94 us relock.
static void seed_reset_groups(Scenario& s, const std::string& name, uint64_t seed, GenParams& gen, Random& random) {
  constexpr int kEvents = 8;
  constexpr int kFirstGroup = 12;
  constexpr int kGroupSlots = 100;
  constexpr int kGroups = 8;
  constexpr int kStepNs = 3;
  const bool board = name == "reset_board_seed";

  // A RESET write starts the core reset about 50 ns after it is issued, so it is timed from
  // the first of two seeds and lands after the second one.
  const int seeds = board ? 1 : 2;
  const int first_ns = board ? 34 : 166;

  s = base(name, seed, gen, kEvents, 0, random);
  choose_seeds(s, gen, random);
  s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(), [](const Seed& x) { return x.slot > kEvents - 3; }),
                s.seeds.end());
  frame_all(s, random);
  s.num_slots = kFirstGroup + kGroups * kGroupSlots;
  s.seed_lost.assign(s.seed_lines.size(), false);

  // The marker of a group counts the seeds of the group before, as the model expects. The
  // receiver relocks in between and checks no first marker after lock.
  SeedParams away;
  away.phi0 = 0x20000;
  std::vector<uint64_t> previous;
  for (int group = 0; group < kGroups; ++group) {
    const int slot = kFirstGroup + group * kGroupSlots;
    const uint64_t marker = uint64_t(1) << 30 | uint64_t(wrap(s.slot_event(slot), 12)) << 18 |
                            uint64_t(previous.size()) << 15;
    uint32_t crc = 0;
    for (uint64_t bits : previous) crc = crc_bits(crc, bits, 64, kCrc8Poly, 8);
    crc = crc_bits(crc, marker >> 8, 24, kCrc8Poly, 8);
    s.seed_lines.push_back({slot, true, marker | crc, -1});
    s.seed_lost.push_back(false);
    previous.clear();
    for (int number = 0; number < seeds; ++number) {
      previous.push_back(seed_word(s.slot_event(slot), number, away));
      s.seed_lines.push_back({slot, false, previous.back(), -1});
      s.seed_lost.push_back(true);
      ++s.seed_lost_count;
    }

    const std::string fall = hex(uint64_t(first_ns + group * kStepNs), 1);
    s.script.push_back({int64_t(slot) * kSlotNs, board ? "board_reset " + fall : "reset_at_seed " + fall + " 01"});
    int64_t read_ns = int64_t(slot + kGroupSlots - 4) * kSlotNs;
    for (const char* read : {"read 0003 0000007F", "read 0180 00000003", "read 0181 00000000", "read 0182 00000000",
                             "read 0183 00000000", "read 0186 00000000", "read 0188 00000000"}) {
      s.script.push_back({read_ns, read});
      read_ns += 500;
    }
  }
  s.count_slot = s.num_slots;
  s.unknown = {"EVENTS", "LINK"};
  s.description = "Eight events with seeds up to slot 5, then eight groups " + std::to_string(kGroupSlots) +
                  " slots apart from slot " + hex(uint64_t(kFirstGroup), 1) + ". A group is a slot marker and " +
                  (board ? "one seed, and board_reset_n falls " : "two seeds, and RESET bit 0 is written ") +
                  std::to_string(first_ns) + " ns after the " + (board ? "seed's" : "first seed's") +
                  " last bit in the first group and " + std::to_string(kStepNs) + " ns later in each next one" +
                  (board ? ", for 1 us" : "") + ". The seed link then sends only lock symbols. Once the links have "
                  "relocked, STATUS reads 7Fh and the seed counters read 0, because they clear on the core reset "
                  "and no seed arrives after it.";
}

// CORE RESET IN MID-TRAFFIC
// Extra accesses follow the register rewrite, 1 us apart, before run is set. Returns the slot
// in which run is set.
static int core_reset_case(Scenario& s, const std::string& name, uint64_t seed, const GenParams& gen,
                           Random& random, const std::vector<std::string>& extra = {}) {
  // An access is a write and its read-back, about 800 ns through the register bridge, so
  // the accesses are 1 us apart. Run is set only after the registers are back, so that no
  // region depends on how far the host has come.
  constexpr int64_t kAccessNs = 1000;
  std::vector<std::pair<uint32_t, uint32_t>> first, rest;
  for (auto [address, data] : register_writes(build_geometry(default_tuning()).config)) {
    if (address < 0x200 || address >= 0x340) continue;
    const uint32_t offset = address & 0x1F;
    if (address < 0x300 && offset == 0xB && data == 0xF) continue;
    if (address < 0x300 && offset >= 0xC && data == 0) continue;
    (address >= 0x300 || offset == 0 || offset == 7 ? first : rest).emplace_back(address, data);
  }
  first.insert(first.end(), rest.begin(), rest.end());
  const int64_t configured = 7500 + kAccessNs * int64_t(first.size() - 1 + extra.size());
  const int64_t run_ns = configured + 2000;
  const int run_slot = int(run_ns / kSlotNs);
  const int events = run_slot + 14;
  s = base(name, seed, gen, events, 0, random);
  s.description = "RESET bit 0 resets the core 400 ns into slot 6, and the first access after the reset rewrites "
                  "the radius of layer 0. The host then rewrites the other layer and lane registers, one access "
                  "every 1 us, and sets run 2 us after the last one, in slot " + hex(uint64_t(run_slot), 1) +
                  ". Events 6 to " + hex(uint64_t(run_slot), 1) + " are dropped, the next two may be, and later "
                  "events are filed. Seeds: events 0 to 3 before the reset, events " +
                  hex(uint64_t(run_slot - 3), 1) + " to " + hex(uint64_t(run_slot - 1), 1) +
                  " three slots late (expired), and events " + hex(uint64_t(run_slot + 10), 1) + " to " +
                  hex(uint64_t(run_slot + 13), 1) + ". No seed arrives while the registers are rewritten. "
                  "Counters count from the reset.";
  for (int e = 0; e <= 3; ++e) {
    const std::vector<int> tracks = tracks_with_layers(s.events[size_t(e)], {});
    for (int i = 0; i < int(tracks.size()) && i < 2; ++i) add_seed(s, e, tracks[size_t(i)], std::min(i, 3 - e), random);
  }
  for (int e = run_slot - 3; e < run_slot; ++e) add_seed(s, e, track_with_layers(s.events[size_t(e)], {}), 3, random);
  for (int e = run_slot + 10; e <= run_slot + 13; ++e) {
    const std::vector<int> tracks = tracks_with_layers(s.events[size_t(e)], {});
    for (int i = 0; i < int(tracks.size()) && i <= std::min(2, e - run_slot - 10); ++i)
      add_seed(s, e, tracks[size_t(i)], run_slot + 13 + i - e, random);
  }
  for (int slot = 6; slot <= run_slot; ++slot) s.fate[slot] = Fate::kDropped;
  s.fate[run_slot + 1] = s.fate[run_slot + 2] = Fate::kUnknown;
  s.clear_slot = 6;
  s.count_slot = 7;
  s.script.push_back({6400, "reset 01 W " + hex(first[0].first, 4) + " " + hex(first[0].second, 8)});
  for (size_t i = 1; i < first.size(); ++i)
    s.script.push_back({7500 + kAccessNs * int64_t(i - 1),
                        "access W " + hex(first[i].first, 4) + " " + hex(first[i].second, 8)});
  for (size_t i = 0; i < extra.size(); ++i)
    s.script.push_back({7500 + kAccessNs * int64_t(first.size() - 1 + i), extra[i]});
  s.script.push_back({run_ns, "access W 0002 00000001"});
  check(configured + kAccessNs <= int64_t(run_slot) * kSlotNs, name + " seeds arrive before the registers are back");
  s.unknown = {"EVENTS", "LINK", "SEED.DROPS", "LAYER0.HITS", "LAYER1.HITS", "LAYER2.HITS", "LAYER3.HITS", "LAYER4.HITS",
               "LAYER5.HITS", "LAYER0.OVERFLOWS", "LAYER1.OVERFLOWS", "LAYER2.OVERFLOWS", "LAYER3.OVERFLOWS",
               "LAYER4.OVERFLOWS", "LAYER5.OVERFLOWS"};
  return run_slot;
}

// LANE OVERLOAD AND LANE RESETS
// Every layer takes half chips and a cut wider than its window, and one lane covers the grid,
// so each seed's region goes to that lane alone. The other lanes cover a range half a turn
// away, which no window reaches. The window is a column and a half either side and one row,
// so that it fits the eight bins read a layer and holds the whole cluster of its track. The
// cores of the dense generator are the seeds, and each gets a cluster in every layer that it
// crosses, so the lane has about twice the records that it can send.
constexpr int kOverloadLane = 1;

static Scenario lane_overload_case(const std::string& name, uint64_t seed, int events, double cluster_hits) {
  Random random(seed);
  Tuning tuning = default_tuning();
  // Layer 5 keeps whole chips, because its 7 rows of 48 chip columns would need 672 bins
  // at STRIP_SPLIT 1.
  for (int layer = 0; layer < kLayers; ++layer) {
    tuning.split_strip[size_t(layer)] = layer == 5 ? 0 : 1;
    tuning.interleave[size_t(layer)] = 0;
    tuning.cut_phi[size_t(layer)] = 0x700;
    tuning.cut_z[size_t(layer)] = 0x200;
  }
  Geometry geometry = build_geometry(tuning);
  int64_t origin = 0;
  for (LayerRegs& regs : geometry.config.layer) {
    origin = std::min(origin, sext(regs.phi_origin, 18));
    regs.win_phi = uint32_t(-3 * sext(regs.phi_origin, 18) / int64_t(2 * regs.n_phi));
    regs.win_z = 0x20;
  }
  for (int lane = 0; lane < kLanes; ++lane) {
    const int64_t far = origin + 0x20000;
    geometry.config.lane_lo[size_t(lane)] = uint32_t(wrap(lane == kOverloadLane ? origin - 8192 : far, 18));
    geometry.config.lane_hi[size_t(lane)] = uint32_t(wrap(lane == kOverloadLane ? origin + 40000 : far, 18));
  }

  GenParams gen;
  make_dense(gen);
  gen.hits_per_event = kLinks * kMaxLinkLoad;
  gen.mean_tracks = 7;
  gen.cluster_hits = cluster_hits;
  gen.cluster_phi = 6e-3;
  gen.cluster_cot = 5e-3;
  Scenario s = base(name, seed, gen, events, 0, random, &geometry);

  // At most four seeds after one slot marker
  constexpr int kSeedsPerMarker = 4;
  int seeded = 0;
  for (const Event& ev : s.events)
    for (int track : ev.cores) {
      const int first = random.below(4);
      for (int step = 0; step < 4; ++step) {
        const int delay = (first + step) % 4;
        if (seeds_in_slot(s, s.event_slot(ev.number) + delay) >= kSeedsPerMarker) continue;
        add_seed(s, ev.number, track, delay, random);
        ++seeded;
        break;
      }
    }
  frame_all(s, random);

  const Result result = run_model(s);
  size_t records = 0;
  for (const Region& region : result.regions) {
    check(region.mask == 1u << kOverloadLane, name + ": a region goes to another lane");
    records += region.records.size();
  }
  s.description = std::to_string(events) + " events from the dense generator with every link at up to 47 hits and " +
                  std::to_string(seeded) + " seeds, four an event where the event has four cores, 0 to 3 slots late "
                  "and at most four after one slot marker. Every layer has a cut of 700 in phi and 200 in z and a "
                  "window of a column and a half either side in one row, and layers 0 to 4 have STRIP_SPLIT 1. Lane " +
                  std::to_string(kOverloadLane) + " covers the whole grid and takes every region, " +
                  std::to_string(records) + " records in all (" + std::to_string(records / size_t(events)) +
                  " an event), about twice what it can send. It must truncate late regions at once, while every "
                  "event is filed from every link and every seed is answered.";
  return s;
}

// Every layer has two rows of modules and half chips, so that layer 5 fits in 192 bins, and
// one event fills every slot. The other lanes have LANE_LO 1 and LANE_HI 0. The signed range
// test passes a window that holds phi 0 there, so the regions near the middle of the grid go
// to all four lanes. With full links, noise takes every link to 47 hits and the other lanes
// cover a range half a turn away, so lane 1 alone takes the regions and the events are filed
// late in their slots. Tracks are kept below a cot of 0.04 to stay inside the two rows.
// Each seeded track gets six hits a layer on the module that it crosses, three either side of
// the column edge nearest the crossing, so that no bin takes more than four of them. Where the
// nearest edge would be the module's own, or a hit would lie more than 500 phi units off the
// track (CUT_PHI is 700), the track is drawn again.
constexpr int kTrackHitsPerLayer = 6;
constexpr int64_t kTrackHitPhi = 500;

static bool slot_overload_track(const Geometry& geometry, Random& random, Track& track,
                                std::array<std::vector<uint32_t>, kLayers>& words) {
  track.charge = random.uniform() < 0.5 ? -1 : 1;
  track.pt = kPtMin / std::max(0.02, 1.0 - random.uniform());
  const double phi_tower = (2 * random.uniform() - 1) * geometry.sector_half;
  track.phi0 = phi_tower - track.charge * std::asin(curvature(track.pt) * geometry.reference_radius);
  track.cot = (2 * random.uniform() - 1) * 0.04;
  do {
    track.z0 = random.gauss() * kZ0Sigma;
  } while (std::fabs(track.z0) > geometry.z0_max);

  GenParams single;
  single.overlap_second = 0;
  single.inefficiency = 0;
  const std::vector<Hit> crossings = track_hits(geometry, track, 0, single, random);
  if (crossings.size() != size_t(kLayers)) return false;

  // Three strips either side of the edge
  constexpr std::array<int, kTrackHitsPerLayer> kOffsets{{-6, -4, -2, 1, 3, 5}};
  for (const Hit& crossing : crossings) {
    const Module& module = geometry.modules[size_t(crossing.word >> 16)];
    const int strips = 128;
    const int address = int(crossing.word >> 5 & 0x7FF);
    const int edge = (address + strips / 2) / strips * strips;
    if (edge <= 0 || edge >= 2048) return false;
    const int reach = std::abs(address - edge) + 6;
    if (double(reach) * module.pitch / module.perp / kPhiLsb > double(kTrackHitPhi)) return false;
    words[size_t(crossing.layer)].clear();
    for (int offset : kOffsets) {
      const uint32_t strip = uint32_t(edge + offset);
      words[size_t(crossing.layer)].push_back((crossing.word & 0xFF001F) | strip << 5);
    }
  }
  return true;
}

static Scenario lane_overload_slot_case(const std::string& name, uint64_t seed, int events, bool full_links) {
  Random random(seed);
  Tuning tuning = default_tuning();
  tuning.rows = 2;
  for (int layer = 0; layer < kLayers; ++layer) {
    tuning.split_strip[size_t(layer)] = 1;
    tuning.interleave[size_t(layer)] = 0;
    tuning.win_phi[size_t(layer)] = 600;
    tuning.win_z[size_t(layer)] = 120;
    tuning.cut_phi[size_t(layer)] = 700;
    tuning.cut_z[size_t(layer)] = 200;
  }
  Scenario s;
  s.name = name;
  s.command = "jroi_model case " + name + " --seed " + std::to_string(seed);
  s.geometry = build_geometry(tuning);
  int64_t origin = 0;
  for (const LayerRegs& regs : s.geometry.config.layer) origin = std::min(origin, sext(regs.phi_origin, 18));
  const uint32_t other_lo = full_links ? uint32_t(wrap(origin + 0x20000, 18)) : 1;
  const uint32_t other_hi = full_links ? uint32_t(wrap(origin + 0x20000, 18)) : 0;
  for (int lane = 0; lane < kLanes; ++lane) {
    s.geometry.config.lane_lo[size_t(lane)] = lane == kOverloadLane ? uint32_t(wrap(origin - 8192, 18)) : other_lo;
    s.geometry.config.lane_hi[size_t(lane)] = lane == kOverloadLane ? uint32_t(wrap(8192 - origin, 18)) : other_hi;
  }
  s.num_slots = events + 4;

  // Tracks and hits
  int next_id = 0, cut = 0;
  for (int slot = 0; slot < events; ++slot) {
    Event event;
    event.number = slot;
    std::vector<Hit> hits;
    for (int number = 0; number < 4; ++number) {
      Track track;
      track.id = number;
      std::array<std::vector<uint32_t>, kLayers> words;
      while (!slot_overload_track(s.geometry, random, track, words)) {
      }
      for (int layer = 0; layer < kLayers; ++layer)
        for (size_t i = 0; i < words[size_t(layer)].size(); ++i) {
          Hit hit;
          hit.event = event.number;
          hit.word = words[size_t(layer)][i];
          hit.link = s.geometry.modules[size_t(hit.word >> 16)].link;
          hit.track = track.id;
          hit.layer = layer;
          hit.primary = i == 0;
          hits.push_back(hit);
        }
      event.tracks.push_back(track);
    }

    // Cut each link to 47 hits
    for (int link = 0; link < kLinks; ++link) {
      std::vector<size_t> on_link;
      for (size_t i = 0; i < hits.size(); ++i)
        if (hits[i].link == link) on_link.push_back(i);
      while (on_link.size() > size_t(kMaxLinkLoad)) {
        const size_t pick = size_t(random.below(int(on_link.size())));
        hits[on_link[pick]].link = -1;
        on_link.erase(on_link.begin() + std::ptrdiff_t(pick));
        ++cut;
      }
    }
    for (Hit& hit : hits) {
      if (hit.link < 0) continue;
      hit.id = next_id++;
      event.tracks[size_t(hit.track)].hits[size_t(hit.layer)].push_back(hit.id);
      event.hits.push_back(hit);
    }
    if (full_links) add_noise(s.geometry, event, kLinks * kMaxLinkLoad, random, next_id, -1);
    s.events.push_back(event);
  }

  // At most four seeds after one slot marker
  constexpr int kSeedsPerMarker = 4;
  for (const Event& ev : s.events)
    for (const Track& track : ev.tracks) {
      const int first = random.below(4);
      for (int step = 0; step < 4; ++step) {
        const int delay = (first + step) % 4;
        if (seeds_in_slot(s, s.event_slot(ev.number) + delay) >= kSeedsPerMarker) continue;
        add_seed(s, ev.number, track.id, delay, random);
        break;
      }
    }
  check(s.seeds.size() == size_t(4 * events), name + ": a seed found no slot");
  frame_all(s, random);

  const Result result = run_model(s);
  size_t records = 0, shared = 0;
  for (const Region& region : result.regions) {
    check(region.mask >> kOverloadLane & 1, name + ": a region misses lane " + std::to_string(kOverloadLane));
    records += region.records.size();
    shared += region.mask != 1u << kOverloadLane;
  }
  check(result.regions.size() == s.seeds.size(), name + ": a seed sends no region");
  check(!full_links || shared == 0, name + ": a region goes to another lane");
  const std::string links = full_links ? "noise that takes every link to 47 hits" : "every link cut to 47 hits";
  const std::string lanes =
      full_links ? "The other lanes cover a range half a turn away."
                 : "The other lanes have LANE_LO 1 and LANE_HI 0, which a window that holds phi 0 meets, so " +
                       std::to_string(shared) + " regions go to all four lanes.";
  s.description = std::to_string(events) + " events, one a slot, each with four tracks of six hits a layer, three "
                  "either side of the column edge nearest the track, and " + links + " (" + std::to_string(cut) +
                  " track hits cut in all). Every layer has two rows of modules, STRIP_SPLIT 1, WIN_PHI 600, WIN_Z "
                  "120, CUT_PHI 700 and CUT_Z 200. Four seeds an event, 0 to 3 slots late and at most four after "
                  "one slot marker. Lane " + std::to_string(kOverloadLane) + " covers the grid and takes every "
                  "region, " + std::to_string(records) + " records in all (" + std::to_string(records / size_t(events)) +
                  " an event). " + lanes + " Every lane must keep sending the records that can still meet their "
                  "deadlines, while every event is filed from every link and every seed is answered.";
  return s;
}

// The five lane resets (RESET bit 6) fall at other phases of the slot, so that at least one
// lands between the two header entries of a region.
static Scenario lane_reset_header_case(const std::string& name, uint64_t seed) {
  constexpr int kFirstResetSlot = 8, kResetSlots = 7, kResets = 5;
  constexpr std::array<int64_t, kResets> kPhaseNs{{130, 330, 530, 730, 930}};
  Random random(seed);
  GenParams gen;
  make_dense(gen);
  Scenario s = base(name, seed, gen, kFirstResetSlot + kResetSlots * (kResets - 1) + 6, 0, random);
  choose_seeds(s, gen, random);
  std::string phases;
  for (int i = 0; i < kResets; ++i) {
    const int slot = kFirstResetSlot + kResetSlots * i;
    s.script.push_back({int64_t(slot) * kSlotNs + kPhaseNs[size_t(i)], "reset 40"});
    phases += (i ? i + 1 == kResets ? " and " : ", " : "") + std::to_string(kPhaseNs[size_t(i)]) + " ns into slot " +
              hex(uint64_t(slot), 1);
  }
  frame_all(s, random);
  s.description = "RESET bit 6 resets the lane domain five times, " + phases + ", in dense traffic from the dense "
                  "generator at 120 hits with four seeds an event, 0 to 3 slots late, on several lanes. A region "
                  "near a reset may be lost or cut, and every region that leaves carries its own seed's header.";
  s.unknown = {"LANE"};
  return s;
}

Scenario make_case(const std::string& name, uint64_t seed) {
  if (name == "reset_lane_header") return lane_reset_header_case(name, seed);
  if (name == "lane_overload") return lane_overload_case(name, seed, 50, 7.0);
  if (name == "lane_overload_four") return lane_overload_case(name, seed, 30, 3.0);
  if (name == "lane_overload_slot" || name == "lane_overload_slot_2" || name == "lane_overload_slot_3")
    return lane_overload_slot_case(name, seed, 50, false);
  if (name == "lane_overload_slot_full" || name == "lane_overload_slot_full_2" || name == "lane_overload_slot_full_3")
    return lane_overload_slot_case(name, seed, 50, true);
  Random random(seed);
  GenParams gen;
  Scenario s;

  if (name == "smoke") {
    s = base(name, seed, gen, 16, 0, random);
    s.description = "16 events at 120 hits, 1 to 4 seeds each, 0 to 3 slots late. Layer 0 has a wide z "
                    "window and cut and layer 5 a wide phi window and cut, so that long records appear.";
    s.geometry.config.layer[0].win_z = 0x100;
    s.geometry.config.layer[0].cut_z = 0x200;
    s.geometry.config.layer[5].win_phi = 0x600;
    s.geometry.config.layer[5].cut_phi = 0x800;
    choose_seeds(s, gen, random);
    frame_all(s, random);

  } else if (name == "idle_gaps") {
    gen.hits_per_event = 8;
    gen.mean_tracks = 1;
    gen.max_seeds = 2;
    s = base(name, seed, gen, 24, 0xFF8, random);
    s.description = "24 short events from event FF8 across the 12-bit wrap. Link 3 is empty in every third "
                    "event. Link 0 sends the last hit and trailer of events FFD and 5 one slot late.";
    for (size_t i = 0; i < s.events.size(); i += 3) {
      auto& hits = s.events[i].hits;
      hits.erase(std::remove_if(hits.begin(), hits.end(), [](const Hit& h) { return h.link == 3; }), hits.end());
    }
    choose_seeds(s, gen, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    modes[0xFFD][0].trailer_next_slot = true;
    modes[0x1005][0].trailer_next_slot = true;
    frame_all(s, random, modes);

  } else if (name == "crc_error") {
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Event 6 has a bad trailer CRC on link 1, so it is incomplete and its hits stay filed. "
                    "Event 4 has a hit on unused module FE, a range error on link 3.";
    int next_id = next_hit(s);
    Hit stray;
    stray.id = next_id++;
    stray.event = 4;
    stray.word = 0xFE0000 | 3u << 13 | 17u << 5;
    stray.link = 3;
    s.events[4].hits.push_back(stray);
    choose_seeds(s, gen, random);
    if (seeds_of_event(s, 6) == 0) add_seed(s, 6, track_with_layers(s.events[6], {}), 1, random);
    Seed* flipped = nullptr;
    for (Seed& candidate : s.seeds)
      if (!flipped && candidate.slot >= 8 && candidate.event != 6) flipped = &candidate;
    check(flipped != nullptr, "no seed to corrupt");
    flipped->corrupt = true;
    s.description += " One seed in slot " + hex(uint64_t(flipped->slot), 1) +
                     " has a bit flipped on the line, a parity error here and a marker error in the next slot.";
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    modes[6][1].bad_crc = true;
    frame_all(s, random, modes);

  } else if (name == "bin_overflow") {
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Event 5 has six back-to-back hits in one layer 1 bin on one link, the seeded track's "
                    "hit first, and five hits in one layer 4 bin. Event 9 files three hits in the same "
                    "layer 1 bin and column, and a seed with the same parameters must see only those.";
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(),
                                 [](const Seed& x) { return x.event == 5 || x.event == 9; }),
                  s.seeds.end());
    int next_id = next_hit(s);
    Event& ev = s.events[5];
    const int track = track_with_layers(ev, {1, 4});
    const Hit first = *primary_hit(ev, track, 1);
    const Hit second = *primary_hit(ev, track, 4);
    auto same_chip = [](const Hit& a, const Hit& b) { return (a.word >> 13) == (b.word >> 13) && a.id != b.id; };
    ev.hits.erase(std::remove_if(ev.hits.begin(), ev.hits.end(),
                                 [&](const Hit& h) { return same_chip(h, first) || same_chip(h, second); }),
                  ev.hits.end());
    crowd_bin(ev, first, 5, next_id, s.geometry.config);
    crowd_bin(ev, second, 4, next_id, s.geometry.config);
    Hit later = first;
    later.event = 9;
    later.track = -1;
    later.primary = false;
    later.id = next_id++;
    s.events[9].hits.push_back(later);
    crowd_bin(s.events[9], later, 2, next_id, s.geometry.config);
    add_seed(s, 5, track, 3, random);
    const SeedParams same = s.seeds.back().params;
    add_seed(s, 9, -1, 0, random, &same);
    frame_all(s, random);

  } else if (name == "seeds_late") {
    gen.min_seeds = gen.max_seeds = 4;
    gen.min_delay = gen.max_delay = 3;
    gen.mean_tracks = 10;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Every event has up to four seeds, each arriving exactly three slots late, so both "
                    "engines are busy at the end of the slot before the next event is filed.";
    choose_seeds(s, gen, random);
    frame_all(s, random);

  } else if (name == "seed_eye") {
    gen.min_seeds = gen.max_seeds = 4;
    gen.mean_tracks = 10;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "16 events without hits, up to four seeds each, 0 to 3 slots late. No hit needs the "
                    "module, segment and bin tables, so the configuration leaves them out and the case "
                    "starts its slots after 86 register writes.";
    choose_seeds(s, gen, random);
    for (Event& ev : s.events) ev.hits.clear();
    s.tables = false;
    frame_all(s, random);

  } else if (name == "seeds_own_slot") {
    gen.min_delay = gen.max_delay = 0;
    gen.heavy_link = 1;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Every seed arrives in its own event's slot, and link 1 carries 47 hits in every event.";
    choose_seeds(s, gen, random);
    frame_all(s, random);

  } else if (name == "own_slot_47") {
    // Link words are sorted by module and modules are numbered layer by layer, so link 2
    // ends each event with its layer 5 hits. Seeds come only in odd slots, so every region
    // starts on an idle lane.
    make_dense(gen);
    gen.heavy_link = 2;
    s = base(name, seed, gen, 8, 0, random);
    s.description = "8 events from the dense generator, link 2 at 47 hits in every event with its last hit in "
                    "layer 5. Events 1, 3, 5 and 7 have one seed each, right behind their own slot marker.";
    for (int slot = 1; slot < int(s.events.size()); slot += 2) {
      const Event& ev = s.events[size_t(slot)];
      int best = -1;
      for (int track : ev.cores)
        if (best < 0 || layers_hit(ev.tracks[size_t(track)]) > layers_hit(ev.tracks[size_t(best)])) best = track;
      check(best >= 0, "own_slot_47 event without a core track");
      add_seed(s, ev.number, best, 0, random);
    }
    for (const Event& ev : s.events) {
      const Hit* last = nullptr;
      int load = 0;
      for (const Hit& h : ev.hits)
        if (h.link == 2) {
          ++load;
          if (!last || h.word > last->word) last = &h;
        }
      check(load == kMaxLinkLoad && last && last->layer == 5, "own_slot_47 link 2 does not end in layer 5");
    }
    frame_all(s, random);

  } else if (name == "expired") {
    gen.max_seeds = 3;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "A seed for event 5 arrives in slot 9, four slots late, and a seed for event 8 arrives "
                    "in slot 6. Both get an empty region flagged expired.";
    choose_seeds(s, gen, random);
    add_seed(s, 5, track_with_layers(s.events[5], {}), 4, random);
    add_seed(s, 8, track_with_layers(s.events[8], {}), -2, random);
    frame_all(s, random);

  } else if (name == "late_held") {
    // Link 3 holds the last hit and trailer of event 8 until slot 9, so event 9 opens late
    // in slot 9 and event 5 is still held in its column when its late seed arrives.
    gen.max_seeds = 3;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Link 3 sends the last hit and trailer of event 8 in slot 9, so event 9 opens late in its "
                    "slot. A seed for event 5 arrives first in slot 9, four slots late, while event 5 is still "
                    "held in its column. It gets an empty region flagged expired.";
    choose_seeds(s, gen, random);
    add_seed(s, 5, track_with_layers(s.events[5], {}), 4, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    modes[8][3].trailer_next_slot = true;
    frame_all(s, random, modes);

  } else if (name == "late_held_long") {
    // Link 3 carries 47 hits in event 8 and sends the last 36 with the trailer in slot 9,
    // about 740 ns of words, so event 9 cannot open until slot 9 is nearly over. The late
    // seed for event 5 reaches the pool while event 5 is still held in its column.
    constexpr int kTailHits = 36;
    gen.max_seeds = 3;
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Link 3 carries 47 hits in event 8 and sends the last 36 and the trailer in slot 9, so event 9 "
                    "opens only near the end of its slot. A seed for event 5 arrives first in slot 9, four slots "
                    "late, while event 5 is still held in its column. It gets an empty region flagged expired.";
    int next_id = next_hit(s);
    add_noise(s.geometry, s.events[8], 0, random, next_id, 3);
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(),
                                 [](const Seed& x) { return x.event == 8 && x.slot == 8; }),
                  s.seeds.end());
    add_seed(s, 5, track_with_layers(s.events[5], {}), 4, random);
    frame_all(s, random);

    auto& lines = s.link_lines[3];
    auto header = std::find_if(lines.begin(), lines.end(), [](const LinkLine& l) { return l.word == 0xFF1008; });
    check(header != lines.end(), "no header of event 8 on link 3");
    auto trailer = std::find_if(header, lines.end(), [](const LinkLine& l) { return (l.word & 0xFFF000) == 0xFF2000; });
    check(trailer != lines.end() && trailer - header > kTailHits, "event 8 on link 3 is too short");
    for (auto line = trailer - kTailHits; line <= trailer; ++line) line->slot = 9;

  } else if (name == "jump_back") {
    // The event numbers fall by 256 at slot B, after every link has stopped its clock in
    // event 308h. Events 309h and 30Ah are never sent, so they never open, and before the
    // jump they look later than the newest event.
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 31, 0x300, random);
    s.jump_slot = 11;
    s.jump = -256;
    for (size_t i = size_t(s.jump_slot); i < s.events.size(); ++i) {
      s.events[i].number += s.jump;
      for (Hit& h : s.events[i].hits) h.event += s.jump;
    }
    s.description = "Every hit link stops its clock 400 ns into event 308, after its header and eight hits, and "
                    "restarts it 1 us later. Nothing is sent for events 309 and 30A. The links return in slot B "
                    "at header 20B, 256 below, and filing resumes after the full scrub, so events 20B to 217 are "
                    "dropped, 218 and 219 may be, and later events are filed. Seeds: events 300 to 307, event 308 "
                    "(incomplete), events 309 and 30A in their own slots (expired, because they never open), and "
                    "events 21A to 21D (ordinary regions).";
    s.fate[9] = s.fate[10] = Fate::kDropped;
    for (int slot = 11; slot <= 23; ++slot) s.fate[slot] = Fate::kDropped;
    s.fate[24] = s.fate[25] = Fate::kUnknown;
    s.clear_slot = 11;

    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    for (int k = 0; k < kLinks; ++k) {
      modes[0x308][k].stop_after = 8;
      modes[0x309][k].silent = true;
      modes[0x30A][k].silent = true;
      s.clock_stops.push_back({k, 8400, 9400, false});
    }
    for (int slot = 0; slot < 8; ++slot) {
      const Event& ev = s.events[size_t(slot)];
      int added = 0;
      for (const Track& t : ev.tracks)
        if (layers_hit(t) >= 4 && added < 2)
          add_seed(s, ev.number, t.id, random.below(2), random), ++added;
    }
    add_seed(s, 0x308, -1, 1, random, &s.seeds.back().params);
    add_seed(s, 0x309, -1, 0, random, &s.seeds.back().params);
    add_seed(s, 0x309, -1, 1, random, &s.seeds.back().params);
    add_seed(s, 0x30A, -1, 0, random, &s.seeds.back().params);
    for (int slot = 26; slot < 30; ++slot) {
      const Event& ev = s.events[size_t(slot)];
      for (const Track& t : ev.tracks)
        if (layers_hit(t) >= 4) {
          add_seed(s, ev.number, t.id, random.below(2), random);
          break;
        }
    }
    frame_all(s, random, modes);
    s.unknown = {"EVENTS", "LINK0.HITS", "LINK1.HITS", "LINK2.HITS", "LINK3.HITS", "LINK0.EVENT", "LINK1.EVENT",
                 "LINK2.EVENT", "LINK3.EVENT", "LAYER0.HITS", "LAYER1.HITS", "LAYER2.HITS", "LAYER3.HITS",
                 "LAYER4.HITS", "LAYER5.HITS", "LAYER0.OVERFLOWS", "LAYER1.OVERFLOWS", "LAYER2.OVERFLOWS",
                 "LAYER3.OVERFLOWS", "LAYER4.OVERFLOWS", "LAYER5.OVERFLOWS"};

  } else if (name == "no_lane") {
    gen.max_seeds = 3;
    s = base(name, seed, gen, 12, 0, random);
    s.description = "A seed for event 6 points at phi = pi, outside every lane, and sends no region.";
    choose_seeds(s, gen, random);
    SeedParams away;
    away.phi0 = 0x20000;
    add_seed(s, 6, -1, 1, random, &away);
    frame_all(s, random);

  } else if (name == "link_drop_relock") {
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 20, 0, random);
    // The clock returns at the start of slot B, so link 2 is back before event C opens. It is
    // expected for C and counts one mismatch at the header of D, whether or not it was already
    // back when B opened.
    s.description = "The clock of link 2 stops after event 9 and returns at the start of slot B. Link 2 sends "
                    "nothing for events A to C, which are incomplete, and rejoins at the header of event D. "
                    "Link 2 is back before event C opens, so the header of D counts one event mismatch.";
    choose_seeds(s, gen, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    for (int64_t e = 10; e <= 12; ++e) modes[e][2].silent = true;
    s.clock_stops.push_back({2, 9800, 11000});
    frame_all(s, random, modes);

  } else if (name == "relock_missed_event") {
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 20, 0, random);
    s.description = "Link 2 loses framing in event A after the hit of a seeded track, sends garbage into "
                    "slot B and rejoins at the header of event C. A seed for event A in slot D gets the "
                    "filed hits and the incomplete flag.";
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(), [](const Seed& x) { return x.event == 10; }),
                  s.seeds.end());
    const Event& ev = s.events[10];
    std::vector<const Hit*> link2;
    for (const Hit& h : ev.hits)
      if (h.link == 2) link2.push_back(&h);
    std::stable_sort(link2.begin(), link2.end(), [](const Hit* a, const Hit* b) { return a->word < b->word; });
    int track = -1, position = 0;
    for (size_t i = 0; i < link2.size() && track < 0; ++i)
      if (link2[i]->track >= 0 && layers_hit(ev.tracks[size_t(link2[i]->track)]) >= 5) {
        track = link2[i]->track;
        position = int(i);
      }
    check(track >= 0, "no seeded track on link 2 in event 10");
    add_seed(s, 10, track, 3, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    LinkMode& lost = modes[10][2];
    lost.framing_after = position + 1;
    lost.garbage_words = std::max(0, 40 - lost.framing_after);
    lost.garbage_next_slot = 15;
    modes[11][2].silent = true;
    frame_all(s, random, modes);

  } else if (name == "dense") {
    make_dense(gen);
    s = base(name, seed, gen, 16, 0, random);
    s.description = "16 events at 120 hits from the dense generator: four seeds an event, each on a track with "
                    "about three hits per layer in its road after close hits merge, 0 to 3 slots late.";
    choose_seeds(s, gen, random);
    frame_all(s, random);

  } else if (name == "skew_deadlock") {
    // Layer 3 is fed by links 0 and 1 only, and link 1 carries 47 hits an event behind its
    // 60 ns testbench offset, so its trailer of an event leaves after link 0's next header.
    Geometry geometry = build_geometry(default_tuning());
    for (Module& m : geometry.modules)
      if (m.layer == 3) m.link = m.id % 2;
    geometry.config.layer[3].link_mask = 0x3;
    gen.heavy_link = 1;
    s = base(name, seed, gen, 18, 0, random, &geometry);
    s.description = "Layer 3 is fed by links 0 and 1 alone (LINK_MASK 3), and link 1 carries 47 hits in every event, "
                    "so link 0 starts each event a few words before link 1 ends the last one. Slot D carries two "
                    "seeds for event D first, then seeds for events B and C, and last a legal seed for event A. "
                    "The regions are those of an ordinary run.";
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(),
                                 [](const Seed& x) { return x.slot == 13 || (x.event >= 10 && x.event <= 13); }),
                  s.seeds.end());
    const std::vector<int> own = tracks_with_layers(s.events[13], {3});
    check(own.size() >= 2, "skew_deadlock needs two tracks of event 13 in layer 3");
    add_seed(s, 13, own[0], 0, random);
    add_seed(s, 13, own[1], 0, random);
    add_seed(s, 11, track_with_layers(s.events[11], {3}), 2, random);
    s.seeds.back().rank = 1;
    add_seed(s, 12, track_with_layers(s.events[12], {3}), 1, random);
    s.seeds.back().rank = 1;
    add_seed(s, 10, track_with_layers(s.events[10], {3}), 3, random);
    s.seeds.back().rank = 2;
    frame_all(s, random);

  } else if (name == "event_jump") {
    // Slot B carries event 108h, 256 above the interrupted event 8, so it has the tag and the
    // column of the stale hits of event 8. The jump, its drain and the 1,024-cycle full scrub
    // drop every event up to slot 17h for certain. Slots 18h and 19h depend on timing.
    // The clocks stop for 1 us, longer than the 64 core cycles after which the clock monitor
    // declares a clock lost, and leave the links 1.6 us to relock before slot B.
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 31, 0, random);
    s.jump_slot = 11;
    s.jump = 253;
    for (size_t i = size_t(s.jump_slot); i < s.events.size(); ++i) {
      s.events[i].number += s.jump;
      for (Hit& h : s.events[i].hits) h.event += s.jump;
    }
    s.description = "Every hit link stops its clock 400 ns into event 8, after its header and eight hits, and "
                    "restarts it 1 us later, so every link counts a clock loss. Nothing is sent for events 9 and A. "
                    "The links return in slot B at header 108, 256 above event 8, whose stale hits share its tag "
                    "and column. Filing resumes after the full scrub, so events 108 to 114 are dropped, 115 and 116 "
                    "may be, and from 117 on the stores hold only new hits. Event 8 is incomplete. Seeds: event 8 "
                    "in slots 8 and 9 (incomplete, with its filed hits), event 108 with the same parameters "
                    "(expired), events 10C and 10D (expired), and events 117 to 11B (ordinary regions).";
    s.fate[9] = s.fate[10] = Fate::kDropped;
    for (int slot = 11; slot <= 23; ++slot) s.fate[slot] = Fate::kDropped;
    s.fate[24] = s.fate[25] = Fate::kUnknown;
    s.clear_slot = 11;

    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    for (int k = 0; k < kLinks; ++k) {
      modes[8][k].stop_after = 8;
      modes[9][k].silent = true;
      modes[10][k].silent = true;
      s.clock_stops.push_back({k, 8400, 9400, false});
    }

    auto seed_event = [&](int slot, int first_delay, int spread) {
      const Event& ev = s.events[size_t(slot)];
      int added = 0;
      for (const Track& t : ev.tracks)
        if (layers_hit(t) >= 4 && added < 2)
          add_seed(s, ev.number, t.id, first_delay + random.below(spread), random), ++added;
    };
    for (int slot = 0; slot < 8; ++slot) seed_event(slot, 0, 2);
    for (int slot = 26; slot < 31; ++slot) seed_event(slot, 0, 4);

    const Event& stopped = s.events[8];
    int early = -1;
    for (int k = 0; k < kLinks && early < 0; ++k) {
      std::vector<const Hit*> sent;
      for (const Hit& h : stopped.hits)
        if (h.link == k) sent.push_back(&h);
      std::stable_sort(sent.begin(), sent.end(), [](const Hit* x, const Hit* y) { return x->word < y->word; });
      for (size_t i = 0; i < sent.size() && i < 8 && early < 0; ++i)
        if (sent[i]->track >= 0 && layers_hit(stopped.tracks[size_t(sent[i]->track)]) >= 4) early = sent[i]->track;
    }
    check(early >= 0, "no seeded track of event 8 has a hit before the stop");
    add_seed(s, 8, early, 0, random);
    const SeedParams stale = s.seeds.back().params;
    add_seed(s, 8, -1, 1, random, &stale);
    add_seed(s, s.slot_event(11), -1, 1, random, &stale);
    add_seed(s, s.slot_event(15), -1, 2, random, &stale);
    add_seed(s, s.slot_event(16), -1, 1, random, &stale);
    frame_all(s, random, modes);
    s.unknown = {"EVENTS", "LINK0.HITS", "LINK1.HITS", "LINK2.HITS", "LINK3.HITS", "LINK0.EVENT", "LINK1.EVENT",
                 "LINK2.EVENT", "LINK3.EVENT", "LAYER0.HITS", "LAYER1.HITS", "LAYER2.HITS", "LAYER3.HITS",
                 "LAYER4.HITS", "LAYER5.HITS", "LAYER0.OVERFLOWS", "LAYER1.OVERFLOWS", "LAYER2.OVERFLOWS",
                 "LAYER3.OVERFLOWS", "LAYER4.OVERFLOWS", "LAYER5.OVERFLOWS"};

  } else if (name == "reset_link" || name == "reset_link0" || name == "reset_link1" || name == "reset_link3") {
    const int link = name == "reset_link" ? 2 : name.back() - '0';
    const std::string number = std::to_string(link);
    const unsigned bit = 1u << (link + 1);
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 20, 0, random);
    // The link may be back when event A opens and is back for certain when B opens. It sends
    // neither, so the header of C counts one mismatch either way.
    s.description = "Link " + number + " sends the header and eight hits of event 9, and RESET bit " +
                    std::to_string(link + 1) + " resets its domain " + (link == 3 ? "480" : "400") +
                    " ns into the slot. It sends nothing for events A and B and rejoins at the header of event C. "
                    "Events 9 to B are incomplete, the hits filed before the reset stay, and the header of C "
                    "counts one event mismatch.";
    choose_seeds(s, gen, random);
    for (int64_t e = 9; e <= 10; ++e)
      if (seeds_of_event(s, e) == 0 && seeds_in_slot(s, int(e) + 1) < kMaxSeedsPerSlot)
        add_seed(s, e, track_with_layers(s.events[size_t(e)], {}), 1, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    modes[9][link].stop_after = 8;
    modes[10][link].silent = true;
    modes[11][link].silent = true;

    // Link 3 sends its slot 180 ns after link 0, so at 400 ns its last hits of event 9 are
    // still in the receiver and are lost, which the model's word times do not show. Its reset
    // is moved to 480 ns, which keeps it back for certain before event B opens.
    const int64_t reset_ns = link == 3 ? 9480 : 9400;
    s.clock_stops.push_back({link, reset_ns, reset_ns + kResetNs, true});
    s.script.push_back({reset_ns, "reset " + hex(bit, 2) + " R " + hex(0x100u + 0x20u * unsigned(link), 4)});
    frame_all(s, random, modes);

  } else if (name == "reset_seed") {
    // The seed link relocks only after its eye search, which the interface note bounds at
    // 94 us after the seed domain leaves its reset, so seeds resume in the first slot after that.
    constexpr int64_t kReset = 8700;
    constexpr int64_t kSeedRelockNs = 94000;
    const int64_t quiet_end = kReset + kResetNs + kSeedRelockNs + 1000;
    const int resume = int((quiet_end + kSlotNs - 1) / kSlotNs);
    gen.hits_per_event = 80;
    s = base(name, seed, gen, resume + 8, 0, random);
    s.description = "RESET bit 5 resets the seed domain 700 ns into slot 8, after the slot's seeds. The markers of "
                    "slots 9 to " + hex(uint64_t(resume - 1), 1) + " are lost while the link relocks, no seed is "
                    "sent until slot " + hex(uint64_t(resume), 1) + ", and the marker of that slot is the first "
                    "after lock, so it is not checked.";
    choose_seeds(s, gen, random);
    std::vector<Seed> kept;
    std::map<int, int> used;
    for (Seed x : s.seeds) {
      if (x.slot >= 9 && x.slot < resume) {
        if (x.event >= resume - 3)
          x.slot = resume;
        else if (x.event < 8)
          x.slot = 8;
        else
          continue;
      }
      if (used[x.slot] < (x.slot == 8 ? 2 : kMaxSeedsPerSlot)) {
        ++used[x.slot];
        kept.push_back(x);
      }
    }
    s.seeds = kept;
    s.seed_quiet = {kReset, quiet_end};
    s.script.push_back({kReset, "reset 20 R 0180"});
    s.unknown = {"SEED.FRAMING_LOSSES", "SEED.CLOCK_LOSSES", "SEED.DROPS"};
    frame_all(s, random);

  } else if (name == "reset_board_seed" || name == "reset_core_seed") {
    seed_reset_groups(s, name, seed, gen, random);

  } else if (name == "reset_lane") {
    // No seed arrives in slots 6 to 8, so every lane is idle when the reset begins. The
    // seeds of slot 9 are stamped while the lane domain is in reset, and their regions are
    // truncated against deadlines that hold only if the lane timebase kept running.
    make_dense(gen);
    gen.hits_per_event = 140;
    gen.heavy_link = 2;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "RESET bit 6 resets the lane domain at the start of slot 9, when every lane is idle, and the "
                    "first access after it reads LANE0.REGIONS as zero. Events come from the dense generator at "
                    "140 hits with link 2 at 47 hits. Events 0 to 2 have one seed each, three slots late, and "
                    "from event 9 on every seed arrives in its own slot. The seeds of slot 9 arrive during the reset and their regions are cut at "
                    "their deadlines. Every region is sent as in an ordinary run, and the lane counters count "
                    "from slot 9. Event 10h is the first event after the reset that the spy captures.";
    for (int e = 0; e <= 2; ++e) add_seed(s, e, s.events[size_t(e)].cores.at(0), 3, random);
    for (const Event& ev : s.events)
      if (ev.number >= 9)
        for (int track : ev.cores) add_seed(s, ev.number, track, 0, random);

    // Event 10h is the first that the spy captures after the reset. It is drawn after the
    // seeds above, so events 0 to F keep their hits and seeds.
    int next_id = next_hit(s);
    s.events.push_back(generate_event(s.geometry, gen, random, 16, next_id));
    s.num_slots = int(s.events.size()) + 4;
    for (int track : s.events.back().cores) add_seed(s, 16, track, 0, random);
    s.script.push_back({9000, "reset 40 R 0308 00000000"});
    s.lane_count_slot = 9;
    frame_all(s, random);

  } else if (name == "reset_lane_cut") {
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 20, 0, random);
    s.description = "RESET bit 6 resets the lane domain 500 ns into slot 9. Regions on the lanes or queued at that "
                    "moment may be lost or cut, so the lane counters are not predicted. Every other region is sent "
                    "as in an ordinary run.";
    choose_seeds(s, gen, random);
    s.script.push_back({9500, "reset 40 R 0308"});
    s.unknown = {"LANE"};
    frame_all(s, random);

  } else if (name == "silent_link") {
    gen.hits_per_event = 80;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Link 1 sends the header and five hits of event 6 and then only idle words to the end, with its "
                    "clock running and its framing kept. It is lost for event 6 when the time-out ends after the "
                    "last other link, and is not expected for later events. Events 6 to F are incomplete, and the "
                    "hits of event 6 filed before the silence stay.";
    choose_seeds(s, gen, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    modes[6][1].stop_after = 5;
    for (int64_t e = 7; e < 16; ++e) modes[e][1].silent = true;
    frame_all(s, random, modes);

  } else if (name == "silent_seed_link") {
    // Twelve slots of link 2's words overflow its 512-word FIFO, so filing that waited for the
    // missing markers would skip events.
    constexpr int kFirstQuiet = 6, kLastQuiet = 17;
    gen.heavy_link = 2;
    s = base(name, seed, gen, 20, 0, random);
    s.description = "The seed link sends only idle words in slots 6 to 11, with its clock running, so no slot marker "
                    "closes the seed window of events 2 to D. Link 2 carries 47 hits in every event. Seeds and "
                    "markers resume in slot 12, and every event is filed as in an ordinary run.";
    choose_seeds(s, gen, random);
    s.seeds.erase(std::remove_if(s.seeds.begin(), s.seeds.end(),
                                 [&](const Seed& x) { return x.slot >= kFirstQuiet && x.slot <= kLastQuiet; }),
                  s.seeds.end());
    frame_all(s, random);
    s.seed_lines.erase(std::remove_if(s.seed_lines.begin(), s.seed_lines.end(),
                                      [&](const SeedLine& line) {
                                        return line.slot >= kFirstQuiet && line.slot <= kLastQuiet;
                                      }),
                       s.seed_lines.end());

  } else if (name == "reset_core") {
    core_reset_case(s, name, seed, gen, random);
    frame_all(s, random);

  } else if (name == "mask_start") {
    s = base(name, seed, gen, 16, 0, random);
    choose_seeds(s, gen, random);
    const std::vector<int> seeded = seeded_modules(s, 0, 15);
    check(!seeded.empty(), "mask_start has no seeded hit");
    const int module = seeded[0];
    set_mask_bit(s.geometry.config.mask, module);
    const int link = module % kLinks;
    s.description = "Module " + hex(uint64_t(module), 2) + " (layer " +
                    std::to_string(s.geometry.config.modules[size_t(module)].layer) + ", link " + std::to_string(link) +
                    ") is masked from the start. config.txt writes MASK" + std::to_string(module >> 5) +
                    " and MASK_COMMIT before run, so the commit applies at once. Its " +
                    std::to_string(module_hits(s, module, 0, 15)) + " hits are counted in LINK" + std::to_string(link) +
                    ".MASKED and LINK" + std::to_string(link) + ".HITS, and never filed, counted in a layer or sent. "
                    "16 events at 120 hits, 1 to 4 seeds each, 0 to 3 slots late.";
    frame_all(s, random);

  } else if (name == "mask_commit") {
    // Event k's header enters the converters about 200 ns into slot k, once the slot marker
    // of k has closed the seed window of k - 4. Seeds at most one slot late and 40 hits an
    // event keep every hold short, so the commit lands between the trailers of k and the
    // first header of k + 1 whatever the bridge delay.
    constexpr int kQuietSlot = 8;
    constexpr int64_t kCommitNs = kQuietSlot * kSlotNs + 600;
    gen.hits_per_event = 40;
    gen.max_delay = 1;
    s = base(name, seed, gen, 16, 0, random);
    choose_seeds(s, gen, random);
    const int switch_slot = kQuietSlot + 1;
    std::vector<int> candidates = seeded_modules(s, switch_slot, 15);
    for (int module = 0; module < kModules; ++module)
      if (std::find(candidates.begin(), candidates.end(), module) == candidates.end()) candidates.push_back(module);
    int first = -1, second = -1;
    for (int module : candidates) {
      if (s.geometry.config.modules[size_t(module)].layer >= kLayers) continue;
      if (module_hits(s, module, 0, kQuietSlot) == 0 || module_hits(s, module, switch_slot, 15) == 0) continue;
      if (first < 0) first = module;
      else if (module >> 5 != first >> 5) {
        second = module;
        break;
      }
    }
    check(first >= 0 && second >= 0, "mask_commit found no two modules with hits before and after the switch");
    MaskSwitch change;
    change.event = s.slot_event(switch_slot);
    set_mask_bit(change.mask, first);
    set_mask_bit(change.mask, second);
    s.geometry.config.mask_switches.push_back(change);
    s.script.push_back({int64_t(kQuietSlot - 3) * kSlotNs + 500, mask_access(change.mask, first)});
    s.script.push_back({int64_t(kQuietSlot - 2) * kSlotNs + 500, mask_access(change.mask, second)});
    s.script.push_back({kCommitNs, "write 0028 00000001"});
    s.description = "Modules " + hex(uint64_t(first), 2) + " and " + hex(uint64_t(second), 2) + " are masked in mid-traffic. "
                    "The host writes MASK" + std::to_string(first >> 5) + " in slot " + hex(uint64_t(kQuietSlot - 3), 1) +
                    " and MASK" + std::to_string(second >> 5) + " in slot " + hex(uint64_t(kQuietSlot - 2), 1) +
                    " (write and read-back), and MASK_COMMIT 600 ns into slot " + hex(uint64_t(kQuietSlot), 1) +
                    ", after every trailer of event " + hex(uint64_t(kQuietSlot), 1) + " and before any header of event " +
                    hex(uint64_t(switch_slot), 1) + ". The switch event S is " + hex(uint64_t(switch_slot), 1) +
                    ", so hits of events 0 to " + hex(uint64_t(kQuietSlot), 1) + " are filed and later hits of the two "
                    "modules are dropped and counted in MASKED. MASK_EVENT reads " + hex(uint64_t(switch_slot), 8) +
                    " after the case. 16 events at 40 hits, seeds 0 or 1 slot late.";
    frame_all(s, random);
    for (int k = 0; k < kLinks; ++k)
      check(slot_end_ns(s, k, kQuietSlot) + kLinkOffsetNs + 100 <= kCommitNs,
            "mask_commit: link " + std::to_string(k) + " is still sending event " + std::to_string(kQuietSlot));
    check(kCommitNs + 300 <= int64_t(switch_slot) * kSlotNs, "mask_commit: the commit may meet the next header");

  } else if (name == "mask_reset") {
    // The events whose filing after run depends on timing carry no hits, so every layer and
    // MASKED count is exact.
    ModuleMask before{}, after{};
    int module_before = -1, module_after = -1;
    Random probe = random;
    Scenario trial;
    const int probe_run = core_reset_case(trial, name, seed, gen, probe, {"", ""});
    const std::vector<int> early = seeded_modules(trial, 0, 3);
    const std::vector<int> late = seeded_modules(trial, probe_run + 10, probe_run + 13);
    for (int a : early) {
      for (int b : late)
        if (b >> 5 != a >> 5 && module_hits(trial, a, probe_run + 3, probe_run + 13) > 0 &&
            module_hits(trial, b, 0, 5) > 0) {
          module_before = a;
          module_after = b;
          break;
        }
      if (module_before >= 0) break;
    }
    check(module_before >= 0, "mask_reset found no pair of modules");
    set_mask_bit(before, module_before);
    set_mask_bit(after, module_after);
    const int run_slot =
        core_reset_case(s, name, seed, gen, random, {mask_access(after, module_after), "write 0028 00000001"});
    check(run_slot == probe_run, "mask_reset moved its run slot");
    s.geometry.config.mask = before;
    MaskSwitch cleared;
    cleared.event = s.slot_event(6);
    cleared.at_once = true;
    MaskSwitch rewritten;
    rewritten.event = s.slot_event(run_slot + 1);
    rewritten.mask = after;
    rewritten.at_once = true;
    s.geometry.config.mask_switches = {cleared, rewritten};
    // A dropped event that reached the converters after the new commit would count its masked
    // hits, so the dropped events carry none.
    for (int slot = 6; slot <= run_slot; ++slot) {
      auto& hits = s.events[size_t(slot)].hits;
      hits.erase(std::remove_if(hits.begin(), hits.end(), [&](const Hit& h) { return module_of(h) == module_after; }),
                 hits.end());
    }
    empty_event(s, run_slot + 1);
    empty_event(s, run_slot + 2);
    s.description = "Module " + hex(uint64_t(module_before), 2) + " is masked in config.txt before run (MASK" +
                    std::to_string(module_before >> 5) + " and MASK_COMMIT). RESET bit 0 resets the core 400 ns into "
                    "slot 6, which clears the shadow and the committed mask, and the first access after the reset "
                    "rewrites the radius of layer 0. The host rewrites the layer and lane registers 1 us apart, then "
                    "MASK" + std::to_string(module_after >> 5) + " alone for module " + hex(uint64_t(module_after), 2) +
                    " and MASK_COMMIT, which applies at once while run is clear, and sets run in slot " +
                    hex(uint64_t(run_slot), 1) + ". Events 6 to " + hex(uint64_t(run_slot), 1) + " are dropped, events " +
                    hex(uint64_t(run_slot + 1), 1) + " and " + hex(uint64_t(run_slot + 2), 1) + " carry no hits, the "
                    "dropped events none of module " + hex(uint64_t(module_after), 2) + ", and later events are filed "
                    "with module " + hex(uint64_t(module_after), 2) + " masked and module " +
                    hex(uint64_t(module_before), 2) + " not. Seeds as in reset_core. Counters count from the reset.";
    unknown_after_core_reset(s);
    frame_all(s, random);

  } else if (name == "occupancy_dense") {
    make_dense(gen);
    gen.hits_per_event = 140;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "16 events at 140 hits from the dense generator, four seeds an event, 0 to 3 slots late. After the "
                    "case every bin of every layer is read, both words.";
    choose_seeds(s, gen, random);
    for (int layer = 0; layer < kLayers; ++layer) s.occupancy_reads.push_back({layer, 0, kBins - 1});
    frame_all(s, random);

  } else if (name == "occupancy_clear") {
    // A sweep takes 512 core cycles (6.4 us). The cleared layers get no hits from two events
    // before the clear to ten after it, so neither a held filing nor the sweep's own timing
    // can change a count.
    constexpr int kClearSlot = 8, kQuietBefore = 2, kQuietAfter = 9;
    s = base(name, seed, gen, 24, 0, random);
    choose_seeds(s, gen, random);
    for (int slot = kClearSlot - kQuietBefore; slot <= kClearSlot + kQuietAfter; ++slot) drop_layers(s, slot, {1, 3});
    s.occupancy_slot[1] = s.occupancy_slot[3] = kClearSlot;
    s.script.push_back({int64_t(kClearSlot) * kSlotNs + 500, "write 0235 00000001"});
    s.script.push_back({int64_t(kClearSlot + 1) * kSlotNs + 500, "write 0275 00000001"});
    s.occupancy_reads = {{1, 0, kBins - 1}, {3, 0, kBins - 1}, {0, 0, kBins - 1}};
    s.expect_extra["LAYER1.OCCUPANCY_STATUS"] = 0;
    s.expect_extra["LAYER3.OCCUPANCY_STATUS"] = 0;
    s.description = "OCCUPANCY_CLEAR of layer 1 is written 500 ns into slot " + hex(uint64_t(kClearSlot), 1) +
                    " and of layer 3 500 ns into slot " + hex(uint64_t(kClearSlot + 1), 1) + ", without read-back. "
                    "Events " + hex(uint64_t(kClearSlot - kQuietBefore), 1) + " to " +
                    hex(uint64_t(kClearSlot + kQuietAfter), 1) + " have no hits in layers 1 and 3, so both sweeps "
                    "end before a hit reaches them, and the counts of those layers are those of events " +
                    hex(uint64_t(kClearSlot + kQuietAfter + 1), 1) + " to 17. Layer 0 counts every event. Layers 1, 3 "
                    "and 0 are read whole after the case. 24 events at 120 hits, 1 to 4 seeds each, 0 to 3 slots late.";
    frame_all(s, random);

  } else if (name == "occupancy_reset_read") {
    // The read goes out 300 ns before the reset, and a core read is answered about 450 ns
    // after its request, so the reset rises while it is outstanding.
    constexpr int64_t kReadNs = 6100;
    const int run_slot = core_reset_case(s, name, seed, gen, random);
    int layer = 0, bin = 0;
    uint64_t most = 0;
    std::map<std::pair<int, int>, uint64_t> filled;
    for (int slot = 0; slot <= 5; ++slot)
      for (const Hit& h : s.events[size_t(slot)].hits) {
        const GlobalHit g = convert(s.geometry.config, h.word);
        if (!g.ok) continue;
        const uint64_t n = ++filled[{g.layer, g.bin}];
        if (n > most) {
          most = n;
          layer = g.layer;
          bin = g.bin;
        }
      }
    empty_event(s, run_slot + 1);
    empty_event(s, run_slot + 2);
    const uint32_t address = 0x8000 + 0x400 * uint32_t(layer) + 2 * uint32_t(bin);
    s.script.push_back({kReadNs, "read " + hex(address, 4) + " err"});
    s.occupancy_reads = {{layer, 0, kBins - 1}};
    s.description = "The host reads word 0 of layer " + std::to_string(layer) + " bin " + hex(uint64_t(bin), 3) + " (" +
                    hex(address, 4) + "h), which holds " + std::to_string(most) + " hits of events 0 to 5, 100 ns into "
                    "slot 6, and RESET bit 0 resets the core 300 ns later, while the read is outstanding. The read "
                    "must be answered with err, and the RESET write must go out at its own time, not after that "
                    "answer. The first access after the reset rewrites the radius of layer 0, the host rewrites the "
                    "layer and lane registers 1 us apart and sets run in slot " + hex(uint64_t(run_slot), 1) +
                    ". Events 6 to " + hex(uint64_t(run_slot), 1) + " are dropped, events " +
                    hex(uint64_t(run_slot + 1), 1) + " and " + hex(uint64_t(run_slot + 2), 1) + " carry no hits, "
                    "and later events are filed. The counters start from zero at the reset, and layer " +
                    std::to_string(layer) + " is read whole after the case. Seeds as in reset_core.";
    unknown_after_core_reset(s);
    frame_all(s, random);

  } else if (name == "seed_drops") {
    // Every region of the hold goes to the same lanes, so the lane order fills at the same
    // seed whichever engine and bank take the regions.
    constexpr int kHoldSlot = 4, kEmptyEvents = 23, kDrainSlots = 18, kMostFillEvents = 12;
    make_dense(gen);
    gen.hits_per_event = 60;
    const int events = kHoldSlot + kMostFillEvents + kEmptyEvents + 2 + kDrainSlots + 3;
    s = base(name, seed, gen, events, 0, random);
    for (int layer = 0; layer < kLayers; ++layer) {
      s.geometry.config.layer[layer].cut_phi = 0x7FF;
      s.geometry.config.layer[layer].cut_z = 0x7FF;
    }
    int next_id = next_hit(s);
    auto copy_event = [&](int from, int to) {
      std::vector<Hit>& hits = s.events[size_t(to)].hits;
      hits = s.events[size_t(from)].hits;
      for (Hit& h : hits) {
        h.id = next_id++;
        h.event = to;
        h.track = -1;
        h.primary = false;
      }
    };

    // Template region: a core track whose region, with its bins crowded layer by layer,
    // has enough records to take the halves past the record limit.
    auto region_records = [&](const Event& event, int number, const SeedParams& p) {
      Scenario probe = s;
      probe.events[size_t(number)] = event;
      probe.seeds.clear();
      add_seed(probe, number, -1, 1, random, &p);
      frame_all(probe, random);
      const Result r = run_model(probe);
      if (r.regions.size() != 1) return -1;
      for (const Record& rec : r.regions[0].records)
        if (!rec.sure) return -1;
      return int(r.regions[0].records.size());
    };
    int pick = -1, records = -1;
    SeedParams params;
    for (int e = kHoldSlot; e < kHoldSlot + kMostFillEvents && pick < 0; ++e)
      for (int track : s.events[size_t(e)].cores) {
        Event event = s.events[size_t(e)];
        const SeedParams p = fit_seed(s.geometry, event.tracks[size_t(track)], nullptr);
        int id = next_id;
        int n = region_records(event, e, p);
        for (int layer = 0; layer < kLayers && n >= 0 && !seed_fifo_region_fits(n); ++layer) {
          const Hit* near = primary_hit(event, track, layer);
          for (int extra = 1; near && extra <= 3 && !seed_fifo_region_fits(n); ++extra) {
            Event crowded = event;
            int crowded_id = id;
            crowd_bin(crowded, *near, extra, crowded_id, s.geometry.config);
            const int m = region_records(crowded, e, p);
            if (m < 0) break;
            if (seed_fifo_region_fits(m) || extra == 3) {
              event = crowded;
              id = crowded_id;
              n = m;
            }
          }
        }
        if (n < 0 || !seed_fifo_region_fits(n)) continue;
        s.events[size_t(e)] = event;
        next_id = id;
        pick = e;
        records = n;
        params = p;
        break;
      }
    check(seed_fifo_region_fits(records), "seed_drops found no region of a usable size");

    // Four seeds an event spread over the four halves of a lane, so each half gets about
    // one region an event and passes the record limit.
    const int fill_events = kRecordLimit / (records + 3) + 3;
    check(fill_events <= kMostFillEvents, "seed_drops needs more fill events");
    const int hold_last_event = kHoldSlot + fill_events + kEmptyEvents - 1;
    const int hold_end_slot = hold_last_event + 3;

    for (int e = 0; e < 2; ++e) add_seed(s, e, s.events[size_t(e)].cores.at(0), 1, random);
    for (int e = kHoldSlot; e <= hold_last_event; ++e) {
      if (e < kHoldSlot + fill_events) {
        if (e != pick) copy_event(pick, e);
      } else {
        s.events[size_t(e)].hits.clear();
      }
      for (int number = 0; number < 4; ++number) add_seed(s, e, -1, 1, random, &params);
    }
    for (int e = hold_last_event + 1; e < events - 3; ++e) s.events[size_t(e)].hits.clear();
    for (int e = events - 3; e < events - 1; ++e) add_seed(s, e, s.events[size_t(e)].cores.at(0), 1, random);

    const int64_t hold_from = int64_t(kHoldSlot) * kSlotNs + 100;
    const int64_t hold_to = int64_t(hold_end_slot) * kSlotNs + 250;
    // Each write comes well inside the 512 ns of the one before, so the lanes never leave reset.
    for (int64_t ns = hold_from; ns < hold_to - kResetNs; ns += 400) s.script.push_back({ns, "reset 40"});
    s.script.push_back({hold_to - kResetNs, "reset 40"});
    frame_all(s, random);
    predict_seed_drops(s, hold_from, hold_to);
    s.description = "RESET bit 6 is written every 400 ns from slot " + hex(uint64_t(kHoldSlot), 1) +
                    " to slot " + hex(uint64_t(hold_end_slot), 1) + ", so the lanes stay in reset for " +
                    std::to_string(hold_end_slot - kHoldSlot) + " slots while four seeds arrive in every slot. " +
                    "The seeds of events " + hex(uint64_t(kHoldSlot), 1) + " to " +
                    hex(uint64_t(kHoldSlot + fill_events - 1), 1) + " have regions of " + std::to_string(records) +
                    " records on the same lanes, which take the lane buffer halves past their record limit, "
                    "and the seeds of the empty events that follow send regions of a header and an end entry. "
                    "Each lane stops at the first region of the hold and its order takes 61 more, so dispatch "
                    "waits and the seeds that follow fill the pool, the seed queue and the seed FIFO. "
                    "The FIFO then drops " + std::to_string(s.seed_lost_count) + " records until the lanes return.";
    s.unknown = {"LANE"};

  } else if (name == "full_load_short") {
    // The opening of full_load_140, where own-slot seeds behind a full link once held back
    // filing through the E+4 hold until the seed receiver lost a slot marker.
    make_dense(gen);
    gen.hits_per_event = 140;
    gen.heavy_link = 2;
    s = base(name, seed, gen, 34, 0, random);
    s.description = "34 events at 140 hits from the dense generator, link 2 at 47 hits in every event, and "
                    "every seed in its own event's slot.";
    for (const Event& ev : s.events)
      for (int track : ev.cores) add_seed(s, ev.number, track, 0, random);
    frame_all(s, random);

  } else if (name == "full_load_120" || name == "full_load_140") {
    make_dense(gen);
    gen.hits_per_event = name == "full_load_120" ? 120 : 140;
    gen.heavy_link = 2;
    const int events = 1000;
    s = base(name, seed, gen, events, 0, random);
    s.description = "1,000 events at " + std::to_string(gen.hits_per_event) + " hits from the dense generator, "
                    "link 2 at 47 hits in every event. The seed delay is 0 slots for the first 250 events, then "
                    "1, 2 and 3 slots.";
    for (const Event& ev : s.events) {
      const int slot = s.event_slot(ev.number);
      for (int track : ev.cores) add_seed(s, ev.number, track, slot * 4 / events, random);
    }
    frame_all(s, random);

  } else if (!recovery_case(name, seed, s)) {
    fail("unknown case " + name);
  }
  return s;
}

// CASE FILES
void write_case(const Scenario& s, const Result& result, const std::string& folder) {
  std::filesystem::create_directories(folder);
  const std::string stamp = "# written by model/jroi_model: " + s.command;
  auto open = [&](const std::string& file) {
    std::ofstream out(folder + "/" + file);
    check(bool(out), "cannot write " + folder + "/" + file);
    out << stamp << "\n";
    return out;
  };

  {
    std::ofstream out = open("config.txt");
    for (auto [address, data] : register_writes(s.geometry.config))
      if (s.tables || address < 0x1000) out << "W " << hex(address, 4) << " " << hex(data, 8) << "\n";
  }
  for (int k = 0; k < kLinks; ++k) {
    std::ofstream out = open("link" + std::to_string(k) + ".txt");
    for (const LinkLine& line : s.link_lines[k]) out << hex(uint64_t(line.slot), 1) << " " << hex(line.word, 6) << "\n";
  }
  {
    std::ofstream out = open("seed.txt");
    for (const SeedLine& line : s.seed_lines)
      out << hex(uint64_t(line.slot), 1) << (line.marker ? " S " : " D ") << hex(line.bits, line.marker ? 8 : 16) << "\n";
  }
  bool maybe = false;
  for (int lane = 0; lane < kLanes; ++lane) {
    std::ofstream out = open("lane" + std::to_string(lane) + ".txt");
    for (const std::string& line : result.lane_lines[lane]) {
      out << line << "\n";
      maybe |= line[0] == 'Q';
    }
  }
  {
    std::ofstream out = open("expect.txt");
    for (const auto& [name, value] : result.counters) {
      const bool lane_records = name.find("RECORDS") != std::string::npos;
      if (lane_records && maybe) continue;
      bool unknown = false;
      for (const std::string& prefix : s.unknown) unknown |= name.compare(0, prefix.size(), prefix) == 0;
      if (unknown) continue;
      out << name << " " << hex(value, 1) << "\n";
    }
  }
  if (!s.occupancy_reads.empty()) {
    std::ofstream out = open("occupancy.txt");
    for (const auto& [layer, first, last] : s.occupancy_reads) {
      out << "R " << hex(uint64_t(layer), 1) << " " << hex(uint64_t(first), 1) << " " << hex(uint64_t(last), 1) << "\n";
      for (int bin = first; bin <= last; ++bin) {
        const uint64_t hits = result.occupancy_hits[size_t(layer)][size_t(bin)];
        const uint64_t overflows = result.occupancy_overflows[size_t(layer)][size_t(bin)];
        if (hits || overflows)
          out << "B " << hex(uint64_t(layer), 1) << " " << hex(uint64_t(bin), 1) << " " << hex(hits, 1) << " "
              << hex(overflows, 1) << "\n";
      }
    }
  }
  {
    std::ofstream out = open("events.txt");
    out << "# " << s.description << "\n";
    out << "E " << hex(uint64_t(s.num_slots), 1) << "\n";
    std::vector<ScriptLine> lines;
    for (const ClockStop& stop : s.clock_stops) {
      if (stop.reset) continue;
      lines.push_back({stop.stop_ns, "hit_clock_stop " + std::to_string(stop.link)});
      lines.push_back({stop.start_ns, "hit_clock_start " + std::to_string(stop.link)});
    }
    lines.insert(lines.end(), s.script.begin(), s.script.end());
    std::stable_sort(lines.begin(), lines.end(), [](const ScriptLine& a, const ScriptLine& b) { return a.ns < b.ns; });
    for (const ScriptLine& line : lines) out << "X " << hex(uint64_t(line.ns), 1) << " " << line.action << "\n";
  }
}

}  // namespace jroi
