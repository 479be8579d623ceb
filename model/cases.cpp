#include <algorithm>
#include <filesystem>
#include <fstream>

#include "jroi_model.h"

namespace jroi {

// HIT LINK FRAMING
void add_framed_event(Scenario& s, const Event& event, const std::array<LinkMode, kLinks>& modes,
                      Random& random) {
  const int slot = int(event.number - s.first_event);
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
      if (mode.framing_after == int(i)) break;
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
    if (x.event != y.event) return x.event < y.event;
    return x.number < y.number;
  });

  std::vector<uint64_t> previous;
  size_t next = 0;
  for (int slot = 0; slot < s.num_slots; ++slot) {
    const int64_t slot_event = wrap(s.first_event + slot, 12);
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
  const Event& ev = s.events[size_t(event - s.first_event)];
  seed.params = params ? *params : fit_seed(s.geometry, ev.tracks[size_t(track)], &random);
  seed.slot = int(event - s.first_event) + delay;
  check(seeds_in_slot(s, seed.slot) < kMaxSeedsPerSlot, "seed slot is full");
  s.seeds.push_back(seed);
}

static int layers_hit(const Track& t) {
  int n = 0;
  for (const auto& hits : t.hits) n += !hits.empty();
  return n;
}

static void choose_seeds(Scenario& s, const GenParams& gen, Random& random) {
  for (const Event& ev : s.events) {
    std::vector<int> candidates;
    for (const Track& t : ev.tracks)
      if (layers_hit(t) >= 4) candidates.push_back(t.id);
    int wanted = gen.min_seeds + random.below(gen.max_seeds - gen.min_seeds + 1);
    wanted = std::min<int>(wanted, int(candidates.size()));
    for (int i = 0; i < wanted; ++i) {
      const int pick = i + random.below(int(candidates.size()) - i);
      std::swap(candidates[size_t(i)], candidates[size_t(pick)]);
      const int base = int(ev.number - s.first_event);
      int delay = gen.min_delay + random.below(gen.max_delay - gen.min_delay + 1);
      for (int tries = 0; seeds_in_slot(s, base + delay) >= kMaxSeedsPerSlot && tries < 4; ++tries)
        delay = gen.min_delay + (delay - gen.min_delay + 1) % (gen.max_delay - gen.min_delay + 1);
      add_seed(s, ev.number, candidates[size_t(i)], delay, random);
    }
  }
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

// Adds hits next to an existing one in the same chip, at higher strips so that they follow it on the link.
static void crowd_bin(Event& ev, const Hit& near, int extra, int& next_id) {
  const uint32_t strip = near.word >> 5 & 0xFF;
  for (int i = 1; i <= extra; ++i) {
    Hit h = near;
    h.id = next_id++;
    h.track = -1;
    h.primary = false;
    const uint32_t moved = strip + uint32_t(i) <= 255 ? strip + uint32_t(i) : strip - uint32_t(i);
    h.word = (near.word & ~(0xFFu << 5)) | moved << 5;
    ev.hits.push_back(h);
  }
}

static int track_with_layers(const Event& ev, std::initializer_list<int> layers) {
  for (const Track& t : ev.tracks) {
    bool all = layers_hit(t) >= 5;
    for (int layer : layers) all &= primary_hit(ev, t.id, layer) != nullptr;
    if (all) return t.id;
  }
  fail("no track with the wanted layers");
}

Scenario make_case(const std::string& name, uint64_t seed) {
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
    crowd_bin(ev, first, 5, next_id);
    crowd_bin(ev, second, 4, next_id);
    Hit later = first;
    later.event = 9;
    later.track = -1;
    later.primary = false;
    later.id = next_id++;
    s.events[9].hits.push_back(later);
    crowd_bin(s.events[9], later, 2, next_id);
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

  } else if (name == "seeds_own_slot") {
    gen.min_delay = gen.max_delay = 0;
    gen.heavy_link = 1;
    s = base(name, seed, gen, 16, 0, random);
    s.description = "Every seed arrives in its own event's slot, and link 1 carries 47 hits in every event.";
    choose_seeds(s, gen, random);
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
    s.description = "The clock of link 2 stops after event 9 and returns in slot B. Link 2 sends nothing "
                    "for events A to C, which are incomplete, and rejoins at the header of event D.";
    choose_seeds(s, gen, random);
    std::map<int64_t, std::array<LinkMode, kLinks>> modes;
    for (int64_t e = 10; e <= 12; ++e) modes[e][2].silent = true;
    s.clock_stops.push_back({2, 9800, 11500});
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

  } else {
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
      out << "W " << hex(address, 4) << " " << hex(data, 8) << "\n";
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
      out << name << " " << hex(value, 1) << "\n";
    }
  }
  {
    std::ofstream out = open("events.txt");
    out << "# " << s.description << "\n";
    out << "E " << hex(uint64_t(s.num_slots), 1) << "\n";
    for (const ClockStop& stop : s.clock_stops) {
      out << "X " << hex(uint64_t(stop.stop_ns), 1) << " hit_clock_stop " << stop.link << "\n";
      out << "X " << hex(uint64_t(stop.start_ns), 1) << " hit_clock_start " << stop.link << "\n";
    }
  }
}

}  // namespace jroi
