#include <algorithm>
#include <cstdint>
#include <cstdlib>

#include "jroi_model.h"

namespace jroi {

// A relocking link is assumed to be back within this time after its clock returns.
constexpr int64_t kRelockNs = 1000;

// An event is assumed to open within this time of its slot start. The testbench delays the
// links by less than kLinkOffsetNs, which the model's word times leave out.
constexpr int64_t kOpenNs = 500;
constexpr int64_t kLinkOffsetNs = 200;

// HIT LINK RECEIVER
LinkReceiver receive_link(const std::vector<LinkLine>& lines, int link,
                          const std::vector<ClockStop>& stops) {
  LinkReceiver rx;
  bool locked = true;
  bool synced = false;    // a header has been seen since lock
  bool in_event = false;
  uint32_t crc = 0;
  DeliveredEvent current;
  int64_t free_at = 0;
  int64_t last_end = 0;
  int64_t up_from = INT64_MIN;
  int64_t up_by = INT64_MIN;
  std::vector<ClockStop> pending;
  for (const ClockStop& stop : stops)
    if (stop.link == link) pending.push_back(stop);

  auto abandon = [&]() {
    if (!in_event) return;
    current.complete = false;
    rx.events.push_back(current);
    in_event = false;
  };
  auto framing_error = [&]() {
    abandon();
    ++rx.framing_losses;
    locked = false;
    synced = false;
  };
  auto clock_stops_before = [&](int64_t time) {
    for (auto it = pending.begin(); it != pending.end();) {
      if (it->stop_ns >= time) {
        ++it;
        continue;
      }
      abandon();
      if (!it->reset) ++rx.clock_losses;
      locked = true;
      synced = false;
      up_from = it->start_ns;
      up_by = it->start_ns + kRelockNs;
      last_end = std::max(last_end, it->start_ns + kRelockNs);
      it = pending.erase(it);
    }
  };

  for (const LinkLine& line : lines) {
    const int64_t start = std::max<int64_t>(int64_t(line.slot) * kSlotNs, free_at);
    free_at = start + kWordNs;
    for (const ClockStop& stop : pending)
      check(!(start < stop.start_ns + kRelockNs && free_at > stop.stop_ns),
            "link " + std::to_string(link) + " word scheduled while its clock is stopped or relocking");
    clock_stops_before(start);
    const int64_t idle_before = (start - last_end) / kWordNs;
    const int64_t lock_ns = last_end + 16 * kWordNs;
    last_end = free_at;

    const uint32_t w = line.word & 0xFFFFFF;
    check(w != kIdleWord, "idle word in a link file");
    if (!locked) {
      if (idle_before < 16) continue;
      locked = true;
      up_from = lock_ns;
      up_by = lock_ns + kLinkOffsetNs;
    }
    const bool control = (w >> 16) == 0xFF;
    const uint32_t type = w >> 12 & 0xF;

    if (control && type == 0) continue;
    if (control && type > 2) {
      framing_error();
      continue;
    }
    if (!in_event) {
      if (control && type == 1) {
        in_event = true;
        synced = true;
        current = DeliveredEvent();
        current.number = w & 0xFFF;
        current.slot = line.slot;
        current.up_from = up_from;
        current.up_by = up_by;
        crc = crc_bits(0, w, 24, kCrc12Poly, 12);
      } else if (synced) {
        framing_error();
      }
      continue;
    }

    if (!control) {
      crc = crc_bits(crc, w, 24, kCrc12Poly, 12);
      current.hits.push_back(line.hit);
      ++rx.hits;
    } else if (type == 2) {
      if ((w & 0xFFF) != crc) {
        current.crc_error = true;
        ++rx.crc_errors;
      }
      rx.events.push_back(current);
      in_event = false;
    } else {
      framing_error();
    }
  }
  clock_stops_before(INT64_MAX);
  abandon();
  return rx;
}

// EVENT-NUMBER CHECK
// The opening and the relock are known only to within kOpenNs and kRelockNs, so a case whose
// count depends on them is refused.
uint64_t event_mismatches(const std::vector<Opening>& openings, const std::vector<HeaderArrival>& headers,
                          int link) {
  const std::string name = "link " + std::to_string(link);
  uint64_t count = 0;
  size_t next = 0;
  for (const HeaderArrival& header : headers) {
    if (next < openings.size() && header.event < openings[next].event) {
      const Opening& filing = openings[next];
      const bool expected = filing.earliest >= header.up_by;
      check(expected || filing.latest < header.up_from,
            name + ": whether the header of an old event counts depends on the relock time");
      count += expected && header.counted;
      continue;
    }

    bool skipped_expected = false;
    bool skipped_maybe = false;
    for (; next < openings.size() && openings[next].event < header.event; ++next) {
      const Opening& skipped = openings[next];
      skipped_expected |= skipped.earliest >= header.up_by;
      skipped_maybe |= skipped.latest >= header.up_from;
    }
    check(skipped_expected || !skipped_maybe,
          name + ": whether the header of event " + hex(uint64_t(header.event), 3) +
              " counts depends on the relock time");
    count += skipped_expected && header.counted;

    if (next < openings.size() && openings[next].event == header.event) {
      check(openings[next].earliest >= header.up_by,
            name + ": event " + hex(uint64_t(header.event), 3) + " may open before the link is back");
      ++next;
    }
  }
  return count;
}

// WINDOW
int64_t grid_column(uint32_t phi, const LayerRegs& regs) {
  const int64_t dp = sext(int64_t(phi) - regs.phi_origin, 18);
  return dp < 0 ? -1 : (dp * regs.phi_recip) >> 24;
}

int64_t grid_row(int64_t z, const LayerRegs& regs) {
  const int64_t dq = sext(z - regs.z_origin, 14);
  return dq < 0 ? -1 : (dq * regs.z_recip) >> 16;
}

LayerWindow layer_window(const LayerRegs& regs, const SeedParams& p, int bins_read) {
  LayerWindow w;
  const int64_t radius = regs.radius;
  const int64_t phi_c = wrap(p.phi0 + asr(p.kappa * radius + 1024, 11), 18);
  const int64_t z_c = p.z0 + asr(p.cot * radius + 2048, 12);
  w.phi_lo = uint32_t(wrap(phi_c - regs.win_phi, 18));
  w.phi_hi = uint32_t(wrap(phi_c + regs.win_phi, 18));
  int64_t c0 = grid_column(w.phi_lo, regs), c1 = grid_column(w.phi_hi, regs);
  int64_t r0 = grid_row(z_c - regs.win_z, regs), r1 = grid_row(z_c + regs.win_z, regs);
  const int64_t n_phi = regs.n_phi, n_z = regs.n_z;
  const int64_t group = int64_t(1) << regs.interleave;
  c0 = std::max<int64_t>(c0, 0) & ~(group - 1);
  c1 = c1 < 0 ? -1 : std::min<int64_t>(c1, n_phi - 1) | (group - 1);
  r0 = std::max<int64_t>(r0, 0);
  r1 = std::min<int64_t>(r1, n_z - 1);
  if (c0 > c1 || r0 > r1) return w;
  for (int64_t row = r0; row <= r1; ++row)
    for (int64_t col = c0; col <= c1; ++col) w.bins.push_back(int(wrap(row * n_phi + col, 9)));
  w.clipped = w.bins.size() > size_t(bins_read);
  return w;
}

uint32_t lane_mask(const Config& config, const std::array<LayerWindow, kLayers>& windows) {
  uint32_t mask = 0;
  for (int lane = 0; lane < kLanes; ++lane)
    for (const LayerWindow& w : windows)
      if (sext(int64_t(w.phi_hi) - config.lane_lo[lane], 18) >= 0 &&
          sext(int64_t(config.lane_hi[lane]) - w.phi_lo, 18) >= 0)
        mask |= 1u << lane;
  return mask;
}

int64_t extend_event(int64_t slot_event, int field) {
  return wrap(slot_event - wrap(slot_event - field, 8), 12);
}

// BIN STORE
std::vector<StoredHit> bin_survivors(const std::vector<StoredHit>& arrivals) {
  std::array<int, kLinks> per_link{};
  for (const StoredHit& s : arrivals) ++per_link[s.link];
  const int total = int(arrivals.size());
  std::array<int, kLinks> seen{};
  std::vector<StoredHit> kept;
  for (const StoredHit& s : arrivals) {
    const int newer = per_link[s.link] - ++seen[s.link];
    const int others = total - per_link[s.link];
    if (newer >= kSlotsPerBin) continue;
    StoredHit copy = s;
    copy.sure = newer + others < kSlotsPerBin;
    kept.push_back(copy);
  }
  std::reverse(kept.begin(), kept.end());
  return kept;
}

// LANE RECORDS
bool encode_record(const LayerRegs& regs, int layer, const SeedParams& p, const GlobalHit& hit,
                   Record& record) {
  const int64_t r = hit.r;
  const int64_t phi_pred = wrap(p.phi0 + asr(p.kappa * r + 1024, 11), 18);
  const int64_t z_pred = p.z0 + asr(p.cot * r + 2048, 12);
  const int64_t dphi = sext(int64_t(hit.phi) - phi_pred, 18);
  const int64_t dz = hit.z - z_pred;
  const int64_t dr = r - int64_t(regs.radius);
  if (std::llabs(dphi) > regs.cut_phi || std::llabs(dz) > regs.cut_z) return false;
  check(dr >= -2048 && dr < 2048, "r residual does not fit a long record");

  record.layer = layer;
  record.is_long = !(dphi >= -512 && dphi < 512 && dz >= -128 && dz < 128 && dr >= -256 && dr < 256);
  if (record.is_long)
    record.bits = uint64_t(2) << 46 | uint64_t(layer) << 43 | uint64_t(wrap(dphi, 18)) << 25 |
                  uint64_t(wrap(dz, 13)) << 12 | uint64_t(wrap(dr, 12));
  else
    record.bits = uint64_t(1) << 30 | uint64_t(layer) << 27 | uint64_t(wrap(dphi, 10)) << 17 |
                  uint64_t(wrap(dz, 8)) << 9 | uint64_t(wrap(dr, 9));
  return true;
}

bool reconstruct(const LayerRegs& regs, const SeedParams& p, const Record& record, uint32_t& phi,
                 int& z, uint32_t& r) {
  int64_t dphi, dz, dr;
  const uint64_t b = record.bits;
  if (record.is_long) {
    if ((b >> 46) != 2 || int(b >> 43 & 7) != record.layer) return false;
    dphi = sext(int64_t(b >> 25), 18);
    dz = sext(int64_t(b >> 12), 13);
    dr = sext(int64_t(b), 12);
  } else {
    if ((b >> 30) != 1 || int(b >> 27 & 7) != record.layer) return false;
    dphi = sext(int64_t(b >> 17), 10);
    dz = sext(int64_t(b >> 9), 8);
    dr = sext(int64_t(b), 9);
  }
  const int64_t radius = int64_t(regs.radius) + dr;
  r = uint32_t(radius);
  phi = uint32_t(wrap(p.phi0 + asr(p.kappa * radius + 1024, 11) + dphi, 18));
  z = int(sext(p.z0 + asr(p.cot * radius + 2048, 12) + dz, 13));
  return true;
}

// WHOLE DATA PATH
Result run_model(const Scenario& s) {
  Result result;
  const Config& config = s.geometry.config;
  auto& counters = result.counters;
  const int num_events = int(s.events.size());
  auto fate_of = [&](int slot) {
    auto it = s.fate.find(slot);
    return it == s.fate.end() ? Fate::kFiled : it->second;
  };
  auto counted = [&](int slot) { return slot >= s.count_slot; };
  auto lane_counted = [&](int slot) { return counted(slot) && slot >= s.lane_count_slot; };

  // RECEIVERS
  for (int k = 0; k < kLinks; ++k) result.links[k] = receive_link(s.link_lines[k], k, s.clock_stops);

  // FILING
  result.converted.assign(s.hits.size(), GlobalHit());
  result.survivor.assign(s.hits.size(), -1);
  std::map<int64_t, std::array<const DeliveredEvent*, kLinks>> delivered;
  for (int k = 0; k < kLinks; ++k) {
    for (const DeliveredEvent& d : result.links[k].events) {
      const int64_t event = s.slot_event(d.slot);
      check(d.number == wrap(event, 12), "header number does not match its slot");
      delivered[event][k] = &d;
    }
  }

  std::map<std::tuple<int64_t, int, int>, std::vector<StoredHit>> arrivals;
  std::array<uint64_t, kLinks> range_errors{}, masked{};
  std::array<uint64_t, kLayers> layer_hits{}, overflows{}, clipped{};
  std::vector<Opening> openings;
  for (const Event& event : s.events) {
    const int slot = s.event_slot(event.number);
    if (fate_of(slot) == Fate::kFiled)
      openings.push_back({event.number, int64_t(slot) * kSlotNs, int64_t(slot) * kSlotNs + kOpenNs});
  }
  std::array<uint64_t, kLinks> mismatches{};
  for (int k = 0; k < kLinks; ++k) {
    std::vector<HeaderArrival> headers;
    for (const DeliveredEvent& d : result.links[k].events)
      if (fate_of(d.slot) == Fate::kFiled) headers.push_back({s.slot_event(d.slot), d.up_from, d.up_by, counted(d.slot)});
    mismatches[k] = event_mismatches(openings, headers, k);
  }

  int64_t filed = 0;
  for (const Event& event : s.events) {
    const int slot = s.event_slot(event.number);
    if (fate_of(slot) != Fate::kFiled) continue;
    bool incomplete = false;
    auto found = delivered.find(event.number);
    for (int k = 0; k < kLinks; ++k) {
      const DeliveredEvent* d = found == delivered.end() ? nullptr : found->second[k];
      if (!d || !d->complete || d->crc_error) incomplete = true;
      if (!d) continue;
      for (int id : d->hits) {
        const Hit& hit = s.hits[size_t(id)];
        const GlobalHit g = convert(config, hit.word);
        result.converted[size_t(id)] = g;
        if (config.masked(event.number, int(hit.word >> 16 & 0xFF))) {
          masked[k] += counted(slot);
          continue;
        }
        if (!g.ok) {
          range_errors[k] += counted(slot);
          continue;
        }
        layer_hits[g.layer] += counted(slot);
        StoredHit stored;
        stored.hit = id;
        stored.link = k;
        stored.global = g;
        stored.sequence = filed++;
        arrivals[{event.number, g.layer, g.bin}].push_back(stored);
      }
    }
    result.incomplete[event.number] = incomplete;
  }

  // PAIR FILING STUDY
  // A hit of an interleaved layer files in the other bin of its pair when that one holds fewer
  // words (1), or a word pushed out of a full bin files in the other bin, pushing out that
  // bin's oldest (2). Offsets are taken from the base of the bin filed. The window reads both
  // bins. No RTL does this.
  std::vector<int> spilled_out;
  auto move_to = [&](StoredHit& stored, int bin) {
    const BinBase& base = config.bin_base[stored.global.layer][bin];
    const uint32_t dphi = uint32_t(wrap(int64_t(stored.global.phi) - base.phi, 18));
    const int dz = stored.global.z - base.z;
    const int dr = int(stored.global.r) - int(base.r);
    if (!(dphi < (1u << 13) && dz >= 0 && dz <= 255 && dr >= 0 && dr <= 127)) return false;
    stored.global.bin = bin;
    stored.global.dphi = dphi;
    stored.global.dz = dz;
    stored.global.dr = dr;
    return true;
  };
  if (config.pair_filing) {
    std::map<std::tuple<int64_t, int, int>, std::vector<StoredHit>> pairs, refiled;
    for (auto& [key, list] : arrivals) {
      const int layer = std::get<1>(key);
      if (config.layer[layer].interleave == 0) {
        refiled[key] = list;
        continue;
      }
      auto& pair = pairs[{std::get<0>(key), layer, std::get<2>(key) & ~1}];
      pair.insert(pair.end(), list.begin(), list.end());
    }
    for (auto& [key, list] : pairs) {
      std::stable_sort(list.begin(), list.end(),
                       [](const StoredHit& a, const StoredHit& b) { return a.sequence < b.sequence; });
      const int layer = std::get<1>(key);
      if (config.pair_filing == 2) {
        std::map<int, std::vector<StoredHit>> bins;
        for (StoredHit stored : list) {
          auto& own = bins[stored.global.bin];
          own.push_back(stored);
          if (own.size() <= size_t(kSlotsPerBin)) continue;
          StoredHit out = own.front();
          own.erase(own.begin());
          if (!move_to(out, out.global.bin ^ 1)) {
            spilled_out.push_back(out.hit);
            continue;
          }
          auto& other = bins[out.global.bin];
          other.push_back(out);
          if (other.size() <= size_t(kSlotsPerBin)) continue;
          spilled_out.push_back(other.front().hit);
          other.erase(other.begin());
        }
        for (auto& [bin, kept] : bins) refiled[{std::get<0>(key), layer, bin}] = kept;
        continue;
      }
      std::map<int, int> held;
      for (StoredHit stored : list) {
        const int own = stored.global.bin, other = own ^ 1;
        if (std::min(held[other], kSlotsPerBin) < std::min(held[own], kSlotsPerBin)) move_to(stored, other);
        ++held[stored.global.bin];
        refiled[{std::get<0>(key), layer, stored.global.bin}].push_back(stored);
      }
    }
    arrivals.swap(refiled);
  }

  // BIN OCCUPANCY
  // Raw sums here, saturated at the entry's widths below.
  std::map<std::tuple<int64_t, int, int>, std::vector<StoredHit>> store;
  const uint64_t hit_limit = (uint64_t(1) << config.hit_bits) - 1;
  const uint64_t overflow_limit = (uint64_t(1) << (kOccupancyBits - config.hit_bits)) - 1;
  for (auto& [key, list] : arrivals) {
    const int layer = std::get<1>(key), number = std::get<2>(key);
    const int slot = s.event_slot(std::get<0>(key));
    const uint64_t pushed = list.size() > size_t(kSlotsPerBin) ? list.size() - kSlotsPerBin : 0;
    result.bin_fills.push_back({std::get<0>(key), layer, number, int64_t(list.size())});
    if (counted(slot) && slot >= s.occupancy_slot[layer]) {
      result.occupancy_hits[layer][size_t(number)] += list.size();
      result.occupancy_overflows[layer][size_t(number)] += pushed;
    }
    if (pushed && counted(slot)) overflows[layer] += pushed;
    for (const StoredHit& a : list) result.survivor[size_t(a.hit)] = 0;
    const std::vector<StoredHit> kept_hits = bin_survivors(list);
    auto& bin = store[{std::get<0>(key), layer, number}];
    bin.insert(bin.end(), kept_hits.begin(), kept_hits.end());
    for (const StoredHit& kept : kept_hits) result.survivor[size_t(kept.hit)] = kept.sure ? 1 : 2;
  }
  for (int hit : spilled_out) result.survivor[size_t(hit)] = 0;
  for (int layer = 0; layer < kLayers; ++layer)
    for (int bin = 0; bin < kBins; ++bin) {
      result.occupancy_hits[layer][bin] = std::min(result.occupancy_hits[layer][bin], hit_limit);
      result.occupancy_overflows[layer][bin] = std::min(result.occupancy_overflows[layer][bin], overflow_limit);
    }

  // SEED LINK
  uint64_t seeds_good = 0, parity_errors = 0, marker_errors = 0, expired = 0, no_lane = 0;
  std::array<uint64_t, kLanes> regions{}, records{}, long_records{};
  std::vector<uint64_t> slot_seeds;
  int64_t slot_event = -1;
  bool first_marker = true;
  int64_t seed_free = 0;
  uint64_t drops = 0;
  for (size_t index = 0; index < s.seed_lines.size(); ++index) {
    const SeedLine& line = s.seed_lines[index];
    const bool lost = index < s.seed_lost.size() && s.seed_lost[index];
    drops += lost && counted(line.slot);
    const int64_t start = std::max<int64_t>(int64_t(line.slot) * kSlotNs, seed_free);
    seed_free = start + (line.marker ? 80 : 160);
    if (seed_free > s.seed_quiet[0] && start < s.seed_quiet[1]) {
      check(line.marker, "seed sent while the seed link is in reset or relocking");
      first_marker = true;
      continue;
    }
    if (line.marker) {
      const uint64_t m = line.bits;
      check((m >> 30) == 1, "bad marker record");
      uint32_t crc = 0;
      for (uint64_t seed : slot_seeds) crc = crc_bits(crc, seed, 64, kCrc8Poly, 8);
      crc = crc_bits(crc, m >> 8, 24, kCrc8Poly, 8);
      if (!first_marker && ((m >> 15 & 7) != (slot_seeds.size() & 7) || (m & 0xFF) != crc)) ++marker_errors;
      first_marker = false;
      slot_event = int64_t(m >> 18 & 0xFFF);
      check(slot_event == wrap(s.slot_event(line.slot), 12), "marker slot number does not match its slot");
      slot_seeds.clear();
      continue;
    }
    slot_seeds.push_back(line.bits);
    if (parity(line.bits)) {
      parity_errors += counted(line.slot);
      continue;
    }
    seeds_good += counted(line.slot);
    if (lost) continue;
    const uint64_t b = line.bits;
    SeedParams p;
    const int field = int(b >> 55 & 0xFF);
    const int number = int(b >> 53 & 3);
    p.phi0 = uint32_t(b >> 35 & 0x3FFFF);
    p.z0 = int(sext(int64_t(b >> 25), 10));
    p.kappa = int(sext(int64_t(b >> 13), 12));
    p.cot = int(sext(int64_t(b >> 1), 12));
    const int64_t age = wrap(slot_event - field, 8);
    const int64_t event = s.slot_event(line.slot) - age;
    const int event_slot = s.event_slot(event);
    const bool held = event_slot >= 0 && event_slot < num_events && event_slot <= line.slot &&
                      s.slot_event(event_slot) == event;
    const bool cleared = held && s.clear_slot >= 0 && event_slot < s.clear_slot && line.slot >= s.clear_slot;
    check(!(cleared && line.slot == s.clear_slot && age <= 3),
          "seed for an old event arrives in the slot in which the event table is cleared");
    check(!(held && age <= 3 && fate_of(event_slot) == Fate::kUnknown),
          "seed for an event whose filing depends on timing");

    Region region;
    region.seed = line.seed;
    region.slot = line.slot;
    region.event = event;
    region.expired = age > 3 || !held || cleared || fate_of(event_slot) != Fate::kFiled;
    for (int layer = 0; layer < kLayers; ++layer) {
      region.windows[layer] = layer_window(config.layer[layer], p, config.bins_read);
      if (region.windows[layer].clipped) clipped[layer] += counted(line.slot);
    }
    region.mask = lane_mask(config, region.windows);
    if (region.mask == 0) {
      no_lane += counted(line.slot);
      continue;
    }
    region.header = region_header(extend_event(slot_event, field), number, p, region.mask, region.expired);

    // QUERY
    if (region.expired) {
      expired += counted(line.slot);
    } else {
      region.incomplete = result.incomplete.at(event);
      for (int layer = 0; layer < kLayers; ++layer) {
        const LayerWindow& w = region.windows[layer];
        region.clipped |= w.clipped;
        for (size_t i = 0; i < w.bins.size() && i < size_t(config.bins_read); ++i) {
          auto it = store.find({event, layer, w.bins[i]});
          if (it == store.end()) continue;
          const BinBase& base = config.bin_base[layer][w.bins[i]];
          for (const StoredHit& stored : it->second) {
            GlobalHit g;
            g.phi = uint32_t(wrap(int64_t(base.phi) + stored.global.dphi, 18));
            g.z = int(sext(int64_t(base.z) + stored.global.dz, 13));
            g.r = uint32_t(wrap(int64_t(base.r) + stored.global.dr, 14));
            Record record;
            if (!encode_record(config.layer[layer], layer, p, g, record)) continue;
            record.hit = stored.hit;
            record.sure = stored.sure;
            uint32_t phi, r;
            int z;
            check(reconstruct(config.layer[layer], p, record, phi, z, r) && phi == g.phi && z == g.z && r == g.r,
                  "record does not rebuild its hit");
            region.records.push_back(record);
          }
        }
      }
    }
    check(region.records.size() < 256, "region has more than 255 records");
    region.trailer = 7u << 13 | uint32_t(region.incomplete) << 11 | uint32_t(region.clipped) << 10 |
                     uint32_t(region.records.size());

    // LANES
    for (int lane = 0; lane < kLanes; ++lane) {
      if (!(region.mask >> lane & 1)) continue;
      auto& out = result.lane_lines[lane];
      out.push_back("H " + region.header);
      for (const Record& record : region.records) {
        out.push_back(std::string(record.sure ? "R " : "Q ") + hex(record.bits, record.is_long ? 12 : 8));
        records[lane] += lane_counted(line.slot);
        long_records[lane] += lane_counted(line.slot) && record.is_long;
      }
      out.push_back("T " + hex(region.trailer, 4));
      regions[lane] += lane_counted(line.slot);
    }
    result.region_of_seed[line.seed] = int(result.regions.size());
    result.regions.push_back(region);
  }

  // COUNTERS
  uint64_t incomplete_events = 0, filed_events = 0;
  for (auto& [event, flag] : result.incomplete) {
    if (!counted(s.event_slot(event))) continue;
    ++filed_events;
    incomplete_events += flag;
  }
  counters["EVENTS"] = filed_events;
  counters["EVENTS_INCOMPLETE"] = incomplete_events;
  counters["EVENTS_DROPPED"] = 0;
  for (int k = 0; k < kLinks; ++k) {
    const std::string name = "LINK" + std::to_string(k) + ".";
    uint64_t link_hits = 0, crc_errors = 0;
    for (const DeliveredEvent& d : result.links[k].events) {
      if (!counted(d.slot)) continue;
      link_hits += d.hits.size();
      crc_errors += d.crc_error;
    }
    counters[name + "HITS"] = link_hits;
    counters[name + "CRC_ERRORS"] = crc_errors;
    counters[name + "FRAMING_LOSSES"] = result.links[k].framing_losses;
    counters[name + "CLOCK_LOSSES"] = result.links[k].clock_losses;
    counters[name + "EVENT_MISMATCHES"] = mismatches[k];
    counters[name + "RANGE_ERRORS"] = range_errors[k];
    counters[name + "EVENTS_SKIPPED"] = 0;
    counters[name + "MASKED"] = masked[k];
  }

  // MASK_EVENT holds S of a commit in mid-traffic once every link has passed it. The event
  // field of a commit that applied at once is left open by the interface note.
  if (!config.mask_switches.empty() && !config.mask_switches.back().at_once)
    counters["MASK_EVENT"] = uint64_t(wrap(config.mask_switches.back().event, 12));
  for (const auto& [name, value] : s.expect_extra) counters[name] = value;
  counters["SEED.SEEDS"] = seeds_good;
  counters["SEED.PARITY_ERRORS"] = parity_errors;
  counters["SEED.MARKER_ERRORS"] = marker_errors;
  counters["SEED.EXPIRED"] = expired;
  counters["SEED.NO_LANE"] = no_lane;
  counters["SEED.FRAMING_LOSSES"] = 0;
  counters["SEED.CLOCK_LOSSES"] = 0;
  counters["SEED.DROPS"] = drops;
  for (int layer = 0; layer < kLayers; ++layer) {
    const std::string name = "LAYER" + std::to_string(layer) + ".";
    counters[name + "HITS"] = layer_hits[layer];
    counters[name + "OVERFLOWS"] = overflows[layer];
    counters[name + "CLIPPED"] = clipped[layer];
  }
  for (int lane = 0; lane < kLanes; ++lane) {
    const std::string name = "LANE" + std::to_string(lane) + ".";
    counters[name + "REGIONS"] = regions[lane];
    counters[name + "RECORDS"] = records[lane];
    counters[name + "LONG_RECORDS"] = long_records[lane];
  }
  return result;
}

}  // namespace jroi
