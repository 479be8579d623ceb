#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "jroi_model.h"

namespace jroi {

namespace {

constexpr int kChunk = 500;
constexpr double kSpyWords = 524288;

enum Cause { kFound, kWindow, kCut, kOverflow, kExpiry, kClipping, kNoLane, kLost, kMasked, kCauses };
const char* const kCauseName[kCauses] = {"found", "window", "cut", "overflow", "expiry", "clipping", "no lane", "link loss or range",
                                         "masked"};

double percentile(std::vector<double> values, double fraction) {
  if (values.empty()) return 0;
  std::sort(values.begin(), values.end());
  const size_t index = std::min(values.size() - 1, size_t(std::ceil(fraction * double(values.size()))) - 1);
  return values[index];
}

double mean(const std::vector<double>& values) {
  double sum = 0;
  for (double v : values) sum += v;
  return values.empty() ? 0 : sum / double(values.size());
}

int region_bits(const Region& region) {
  int bits = 96;
  for (const Record& r : region.records) bits += r.is_long ? 48 : 32;
  return bits;
}

}  // namespace

int run_efficiency(const Tuning& tuning, const GenParams& gen, int events, uint64_t seed, double target,
                   const std::string& report, const ModuleMask& mask) {
  Geometry geometry = build_geometry(tuning);
  geometry.config.mask = mask;
  bool any_mask = false;
  for (uint32_t word : mask) any_mask |= word != 0;
  const int hits = gen.hits_per_event;
  Random random(seed);

  std::array<uint64_t, kCauses> causes{};
  std::array<std::array<uint64_t, 2>, kLayers> per_layer{};
  uint64_t records = 0, long_records = 0, regions = 0, seeds = 0, lanes_touched = 0;
  std::vector<double> lane_bits, link_load, spy_words, region_records, region_bins, event_bins;
  std::array<uint64_t, 65> busiest_histogram{};
  std::array<uint64_t, kLayers> layer_bins{}, layer_clipped{};
  std::vector<double> lane_hits, event_lane_hits, event_lane_bits;
  std::array<uint64_t, kMaxLinkLoad + 2> load_histogram{};

  for (int start = 0; start < events; start += kChunk) {
    const int count = std::min(kChunk, events - start);
    const Scenario s = make_run(geometry, gen, count, start, random);
    const Result result = run_model(s);

    // EFFICIENCY BY CAUSE
    for (size_t i = 0; i < s.seeds.size(); ++i) {
      const Seed& seed_record = s.seeds[i];
      const Event& ev = s.events[size_t(s.event_slot(seed_record.event))];
      const Track& track = ev.tracks[size_t(seed_record.track)];
      ++seeds;
      auto found_region = result.region_of_seed.find(int(i));
      const Region* region = found_region == result.region_of_seed.end() ? nullptr : &result.regions[size_t(found_region->second)];
      for (int layer = 0; layer < kLayers; ++layer) {
        if (track.hits[layer].empty()) continue;
        const int id = track.hits[layer].front();
        Cause cause = kFound;
        bool seen = false;
        if (region)
          for (const Record& r : region->records)
            for (int own : track.hits[layer]) seen |= r.hit == own;
        if (!seen) {
          const GlobalHit& g = result.converted[size_t(id)];
          if (geometry.config.masked(seed_record.event, int(s.hits[size_t(id)].word >> 16 & 0xFF))) {
            cause = kMasked;
          } else if (!region) {
            cause = kNoLane;
          } else if (region->expired) {
            cause = kExpiry;
          } else if (result.survivor[size_t(id)] < 0 || !g.ok) {
            cause = kLost;
          } else if (result.survivor[size_t(id)] == 0) {
            cause = kOverflow;
          } else {
            const auto& bins = region->windows[layer].bins;
            const auto at = std::find(bins.begin(), bins.end(), g.bin);
            if (at == bins.end()) cause = kWindow;
            else if (at - bins.begin() >= geometry.config.bins_read) cause = kClipping;
            else cause = kCut;
          }
        }
        ++causes[cause];
        ++per_layer[layer][cause == kFound];
      }
    }

    // LANE LOAD
    // By arrival slot, which is what one lane must send in one microsecond, and by the seed's event.
    std::map<std::pair<int, int>, double> bits, hits_sent, event_hits, event_bits;
    std::map<int, double> bins_of_event;
    for (const Region& region : result.regions) {
      ++regions;
      region_records.push_back(double(region.records.size()));
      size_t most = 0;
      for (int layer = 0; layer < kLayers; ++layer) {
        const size_t read = std::min(region.windows[layer].bins.size(), size_t(geometry.config.bins_read));
        most = std::max(most, read);
        layer_bins[layer] += read;
        layer_clipped[layer] += region.windows[layer].clipped;
      }
      region_bins.push_back(double(most));
      ++busiest_histogram[most];
      bins_of_event[region.event] += double(most);
      const int event_slot = s.event_slot(region.event);
      for (int lane = 0; lane < kLanes; ++lane) {
        if (!(region.mask >> lane & 1)) continue;
        ++lanes_touched;
        bits[{region.slot, lane}] += region_bits(region);
        hits_sent[{region.slot, lane}] += double(region.records.size());
        event_bits[{event_slot, lane}] += region_bits(region);
        event_hits[{event_slot, lane}] += double(region.records.size());
        records += region.records.size();
        for (const Record& r : region.records) long_records += r.is_long;
      }
    }
    for (const auto& [number, bins] : bins_of_event) event_bins.push_back(bins);
    for (int slot = 3; slot < count; ++slot)
      for (int lane = 0; lane < kLanes; ++lane) {
        lane_bits.push_back(bits[{slot, lane}]);
        lane_hits.push_back(hits_sent[{slot, lane}]);
      }
    for (int slot = 0; slot < count; ++slot)
      for (int lane = 0; lane < kLanes; ++lane) {
        event_lane_bits.push_back(event_bits[{slot, lane}]);
        event_lane_hits.push_back(event_hits[{slot, lane}]);
      }

    // LINK LOAD AND SPY
    for (const Event& ev : s.events) {
      std::array<int, kLinks> load{};
      for (const Hit& h : ev.hits) ++load[h.link];
      for (int k = 0; k < kLinks; ++k) {
        link_load.push_back(load[k]);
        ++load_histogram[size_t(std::min(load[k], kMaxLinkLoad + 1))];
        check(load[k] <= kMaxLinkLoad, "link load above 47 hits");
      }
      if (ev.number % 8 != 0) continue;
      // Spy records as doc/spy.rst packs them, one part header each and no split parts.
      int words = 0;
      for (int k = 0; k < kLinks; ++k) words += 1 + (2 * load[k] + 2) / 3;
      for (size_t i = 0; i < s.seeds.size(); ++i) {
        if (s.seeds[i].event != ev.number) continue;
        words += 3;
        auto it = result.region_of_seed.find(int(i));
        if (it == result.region_of_seed.end()) continue;
        const Region& region = result.regions[size_t(it->second)];
        int region_words = 1;
        for (const Record& r : region.records) region_words += r.is_long ? 2 : 1;
        for (int lane = 0; lane < kLanes; ++lane)
          if (region.mask >> lane & 1) words += region_words;
      }
      spy_words.push_back(words);
    }
  }

  // REPORT
  uint64_t truths = 0;
  for (uint64_t c : causes) truths += c;
  const double efficiency = double(causes[kFound]) / double(truths);
  const double error = std::sqrt(efficiency * (1 - efficiency) / double(truths));
  std::ostringstream out;
  char line[256];
  std::snprintf(line, sizeof line, "hits per event %d, events %d, seed %llu, generator %s\n", hits, events,
                (unsigned long long)seed, gen.dense ? "dense" : "uniform");
  out << line;
  if (gen.dense) {
    std::snprintf(line, sizeof line,
                  "  cluster hits per layer %.2f, phi spread %.4f rad, cot spread %.4f, merged within %d strips\n",
                  gen.cluster_hits, gen.cluster_phi, gen.cluster_cot, gen.merge_strips);
    out << line;
  }
  for (int layer = 0; layer < kLayers; ++layer) {
    const LayerRegs& r = geometry.config.layer[layer];
    std::snprintf(line, sizeof line, "  layer %d WIN_PHI %u WIN_Z %u CUT_PHI %u CUT_Z %u STRIP_SPLIT %u INTERLEAVE %u bins %u\n",
                  layer, r.win_phi, r.win_z, r.cut_phi, r.cut_z, r.strip_split, r.interleave, r.n_phi * r.n_z);
    out << line;
  }
  std::snprintf(line, sizeof line, "seeds %llu, true hits %llu, found %llu\n", (unsigned long long)seeds,
                (unsigned long long)truths, (unsigned long long)causes[kFound]);
  out << line;
  std::snprintf(line, sizeof line, "window efficiency %.5f +- %.5f\n", efficiency, error);
  out << line;
  if (any_mask) {
    out << "  module mask";
    for (int word = kMaskWords - 1; word >= 0; --word) out << " " << hex(mask[size_t(word)], 8);
    out << "\n";
  }
  for (int c = 1; c < kCauses; ++c) {
    if (c == kMasked && !any_mask) continue;
    std::snprintf(line, sizeof line, "  lost, %-18s %8llu  %.5f\n", kCauseName[c], (unsigned long long)causes[c],
                  double(causes[c]) / double(truths));
    out << line;
  }
  for (int layer = 0; layer < kLayers; ++layer) {
    const double n = double(per_layer[layer][0] + per_layer[layer][1]);
    std::snprintf(line, sizeof line, "  layer %d efficiency %.5f of %.0f\n", layer, double(per_layer[layer][1]) / n, n);
    out << line;
  }
  std::snprintf(line, sizeof line, "regions %llu, lanes per region %.3f, records per region %.2f (99%% %.0f)\n",
                (unsigned long long)regions, double(lanes_touched) / double(regions), mean(region_records),
                percentile(region_records, 0.99));
  out << line;
  std::snprintf(line, sizeof line, "bins read a region, most of any layer: mean %.2f, 99%% %.0f, max %.0f\n",
                mean(region_bins), percentile(region_bins, 0.99), percentile(region_bins, 1.0));
  out << line;
  out << "bins read a region, most of any layer, histogram (bins: regions):";
  for (int bins = 0; bins <= geometry.config.bins_read; ++bins) {
    std::snprintf(line, sizeof line, " %d:%llu", bins, (unsigned long long)busiest_histogram[size_t(bins)]);
    out << line;
  }
  out << "\n";
  std::snprintf(line, sizeof line, "bins read an event, sum of the busiest layers of its regions: mean %.2f, 99%% %.0f, max %.0f\n",
                mean(event_bins), percentile(event_bins, 0.99), percentile(event_bins, 1.0));
  out << line;
  for (int layer = 0; layer < kLayers; ++layer) {
    std::snprintf(line, sizeof line, "  layer %d bins read a region %.2f, clipped windows %llu\n", layer,
                  double(layer_bins[layer]) / double(regions), (unsigned long long)layer_clipped[layer]);
    out << line;
  }
  std::snprintf(line, sizeof line, "lane records %llu, long %llu, long share %.5f\n", (unsigned long long)records,
                (unsigned long long)long_records, records ? double(long_records) / double(records) : 0.0);
  out << line;
  const double bits_99 = percentile(lane_bits, 0.99);
  uint64_t over = 0;
  for (double b : lane_bits) over += b > 1600;
  std::snprintf(line, sizeof line, "lane hits per slot per lane: mean %.2f, 99%% %.0f, max %.0f\n", mean(lane_hits),
                percentile(lane_hits, 0.99), percentile(lane_hits, 1.0));
  out << line;
  std::snprintf(line, sizeof line, "lane hits per event per lane: mean %.2f, 99%% %.0f, max %.0f\n", mean(event_lane_hits),
                percentile(event_lane_hits, 0.99), percentile(event_lane_hits, 1.0));
  out << line;
  std::snprintf(line, sizeof line, "lane bits per slot per lane: mean %.1f, 99%% %.0f, max %.0f, budget 1600\n",
                mean(lane_bits), bits_99, percentile(lane_bits, 1.0));
  out << line;
  std::snprintf(line, sizeof line, "lane bits per event per lane: mean %.1f, 99%% %.0f, max %.0f\n", mean(event_lane_bits),
                percentile(event_lane_bits, 0.99), percentile(event_lane_bits, 1.0));
  out << line;
  std::snprintf(line, sizeof line, "lane slots above 1600 bits: %llu of %zu (%.4f)\n", (unsigned long long)over,
                lane_bits.size(), lane_bits.empty() ? 0.0 : double(over) / double(lane_bits.size()));
  out << line;
  out << "lane bits per slot histogram (bits: lane slots):";
  for (int bucket = 0; bucket < 3200; bucket += 200) {
    uint64_t n = 0;
    for (double b : lane_bits) n += b >= bucket && (b < bucket + 200 || bucket == 3000);
    std::snprintf(line, sizeof line, " %d%s:%llu", bucket, bucket == 3000 ? "+" : "", (unsigned long long)n);
    out << line;
  }
  out << "\n";
  std::snprintf(line, sizeof line, "link load per event per link: mean %.2f, 1%% %.0f, 99%% %.0f, max %.0f\n",
                mean(link_load), percentile(link_load, 0.01), percentile(link_load, 0.99), percentile(link_load, 1.0));
  out << line;
  out << "link load histogram (hits: link events):";
  for (int bucket = 0; bucket <= kMaxLinkLoad; bucket += 5) {
    uint64_t n = 0;
    for (int h = bucket; h < bucket + 5 && h <= kMaxLinkLoad; ++h) n += load_histogram[size_t(h)];
    std::snprintf(line, sizeof line, " %d-%d:%llu", bucket, std::min(bucket + 4, kMaxLinkLoad), (unsigned long long)n);
    out << line;
  }
  out << "\n";
  const double spy_mean = mean(spy_words);
  std::snprintf(line, sizeof line, "spy words per captured event: mean %.1f, 99%% %.0f; ring depth %.0f events\n",
                spy_mean, percentile(spy_words, 0.99), kSpyWords / spy_mean);
  out << line;

  std::fputs(out.str().c_str(), stdout);
  if (!report.empty()) {
    std::ofstream file(report);
    check(bool(file), "cannot write " + report);
    file << out.str();
  }

  int status = 0;
  if (target > 0 && efficiency < target) {
    std::printf("FAIL: window efficiency %.5f below the target %.5f\n", efficiency, target);
    status = 1;
  }
  if (target > 0 && bits_99 > 1600) {
    std::printf("FAIL: lane bits 99%% point %.0f above the 1600-bit budget\n", bits_99);
    status = 1;
  }
  return status;
}

// BIN OCCUPANCY RATES
// A fixed bin never gains more in an event than the hottest bin of that event, so the mean of
// the hottest bin bounds the long-run rate of every bin, and its worst bounds a burst.
int run_occupancy(const Tuning& tuning, const GenParams& gen, int events, uint64_t seed, const std::string& report) {
  const Geometry geometry = build_geometry(tuning);
  Random random(seed);
  std::array<std::vector<double>, kLayers + 1> hottest_hits, hottest_overflows;   // index kLayers: any layer
  std::array<std::array<double, kBins>, kLayers> total_hits{}, total_overflows{};

  for (int start = 0; start < events; start += kChunk) {
    const int count = std::min(kChunk, events - start);
    const Scenario s = make_run(geometry, gen, count, start, random);
    const Result result = run_model(s);
    std::map<int64_t, std::array<std::array<int64_t, 2>, kLayers + 1>> hottest;
    for (const auto& [event, layer, bin, filed] : result.bin_fills) {
      const int64_t pushed = std::max<int64_t>(0, filed - kSlotsPerBin);
      auto& top = hottest[event];
      for (const int index : {int(layer), kLayers}) {
        top[size_t(index)][0] = std::max(top[size_t(index)][0], filed);
        top[size_t(index)][1] = std::max(top[size_t(index)][1], pushed);
      }
      total_hits[size_t(layer)][size_t(bin)] += double(filed);
      total_overflows[size_t(layer)][size_t(bin)] += double(pushed);
    }
    for (const Event& ev : s.events) {
      const auto top = hottest[ev.number];
      for (int index = 0; index <= kLayers; ++index) {
        hottest_hits[size_t(index)].push_back(double(top[size_t(index)][0]));
        hottest_overflows[size_t(index)].push_back(double(top[size_t(index)][1]));
      }
    }
  }

  // REPORT
  std::ostringstream out;
  char line[256];
  std::snprintf(line, sizeof line, "hits per event %d, events %d, seed %llu, generator %s\n", gen.hits_per_event, events,
                (unsigned long long)seed, gen.dense ? "dense" : "uniform");
  out << line;
  out << "layer  hottest bin a event: hits mean, worst | overflows mean, worst | busiest bin over the run: hits, overflows a event\n";
  for (int index = 0; index <= kLayers; ++index) {
    double busiest_hits = 0, busiest_overflows = 0;
    for (int layer = 0; layer < kLayers; ++layer) {
      if (index < kLayers && layer != index) continue;
      for (int bin = 0; bin < kBins; ++bin) {
        busiest_hits = std::max(busiest_hits, total_hits[size_t(layer)][size_t(bin)] / double(events));
        busiest_overflows = std::max(busiest_overflows, total_overflows[size_t(layer)][size_t(bin)] / double(events));
      }
    }
    const auto& h = hottest_hits[size_t(index)];
    const auto& o = hottest_overflows[size_t(index)];
    std::snprintf(line, sizeof line, "%-5s  %6.3f %4.0f | %6.3f %4.0f | %7.4f %7.4f\n",
                  index < kLayers ? std::to_string(index).c_str() : "any", mean(h), percentile(h, 1.0), mean(o),
                  percentile(o, 1.0), busiest_hits, busiest_overflows);
    out << line;
  }

  // COUNTER WIDTHS
  // Both counts of the 36-bit entry at the mean of the hottest bin, at 1 MHz, balanced so that
  // the first of them to saturate runs as long as possible.
  const double rate_hits = mean(hottest_hits[kLayers]) * 1e6, rate_overflows = mean(hottest_overflows[kLayers]) * 1e6;
  const double worst_hits = percentile(hottest_hits[kLayers], 1.0) * 1e6;
  const double worst_overflows = percentile(hottest_overflows[kLayers], 1.0) * 1e6;
  check(rate_hits > 0 && rate_overflows > 0, "no bin overflowed, so the widths cannot be balanced");
  auto seconds = [](int bits, double rate) { return (std::ldexp(1.0, bits) - 1) / rate; };
  int best = 1;
  for (int bits = 1; bits < kOccupancyBits; ++bits)
    if (std::min(seconds(bits, rate_hits), seconds(kOccupancyBits - bits, rate_overflows)) >
        std::min(seconds(best, rate_hits), seconds(kOccupancyBits - best, rate_overflows)))
      best = bits;
  out << "HIT_BITS  overflow bits | seconds to saturate at 1 MHz, hottest-bin mean: hits, overflows | at the worst event: hits, overflows\n";
  for (int bits = std::max(1, best - 3); bits <= std::min(kOccupancyBits - 1, best + 3); ++bits) {
    std::snprintf(line, sizeof line, "%8d  %13d | %10.3f %10.3f | %10.3f %10.3f%s\n", bits, kOccupancyBits - bits,
                  seconds(bits, rate_hits), seconds(kOccupancyBits - bits, rate_overflows), seconds(bits, worst_hits),
                  seconds(kOccupancyBits - bits, worst_overflows), bits == best ? "  balanced" : "");
    out << line;
  }
  std::snprintf(line, sizeof line, "balanced HIT_BITS %d, overflow bits %d\n", best, kOccupancyBits - best);
  out << line;

  std::fputs(out.str().c_str(), stdout);
  if (!report.empty()) {
    std::ofstream file(report);
    check(bool(file), "cannot write " + report);
    file << out.str();
  }
  return 0;
}

// WINDOW AND CUT TUNING
int run_tuning(const Tuning& tuning, int hits, int events, uint64_t seed) {
  const Geometry geometry = build_geometry(tuning);
  GenParams gen;
  gen.hits_per_event = hits;
  Random random(seed);
  std::array<std::vector<double>, kLayers> need_phi, need_z, res_phi, res_z;

  for (int start = 0; start < events; start += kChunk) {
    const int count = std::min(kChunk, events - start);
    const Scenario s = make_run(geometry, gen, count, start, random);
    for (const Seed& seed_record : s.seeds) {
      const Event& ev = s.events[size_t(s.event_slot(seed_record.event))];
      const Track& track = ev.tracks[size_t(seed_record.track)];
      const SeedParams& p = seed_record.params;
      for (int layer = 0; layer < kLayers; ++layer) {
        if (track.hits[layer].empty()) continue;
        const Hit& hit = s.hits[size_t(track.hits[layer].front())];
        const GlobalHit g = convert(geometry.config, hit.word);
        const LayerRegs& regs = geometry.config.layer[layer];
        const int64_t column = g.bin % int(regs.n_phi), row = g.bin / int(regs.n_phi);
        const int64_t phi_c = wrap(p.phi0 + asr(int64_t(p.kappa) * regs.radius + 1024, 11), 18);
        const int64_t z_c = p.z0 + asr(int64_t(p.cot) * regs.radius + 2048, 12);
        const int64_t group = (int64_t(1) << regs.interleave) - 1;
        auto covers_phi = [&](int64_t w) {
          const int64_t lo = std::max<int64_t>(0, grid_column(uint32_t(wrap(phi_c - w, 18)), regs)) & ~group;
          const int64_t hi = grid_column(uint32_t(wrap(phi_c + w, 18)), regs) | group;
          return lo <= column && column <= hi;
        };
        auto covers_z = [&](int64_t w) {
          const int64_t lo = std::max<int64_t>(0, grid_row(z_c - w, regs));
          const int64_t hi = grid_row(z_c + w, regs);
          return lo <= row && row <= hi;
        };
        int64_t w_phi = 0, w_z = 0;
        while (w_phi < 4095 && !covers_phi(w_phi)) ++w_phi;
        while (w_z < 4095 && !covers_z(w_z)) ++w_z;
        need_phi[layer].push_back(double(w_phi));
        need_z[layer].push_back(double(w_z));
        const int64_t phi_pred = wrap(p.phi0 + asr(int64_t(p.kappa) * g.r + 1024, 11), 18);
        const int64_t z_pred = p.z0 + asr(int64_t(p.cot) * g.r + 2048, 12);
        res_phi[layer].push_back(std::fabs(double(sext(int64_t(g.phi) - phi_pred, 18))));
        res_z[layer].push_back(std::fabs(double(g.z - z_pred)));
      }
    }
  }
  std::printf("modules %d\n", geometry.config.modules_in_use);
  for (int layer = 0; layer < kLayers; ++layer) {
    const LayerRegs& r = geometry.config.layer[layer];
    std::printf("layer %d: RADIUS %u N_PHI %u N_Z %u bins %u PHI_ORIGIN %05X PHI_RECIP %u Z_ORIGIN %d Z_RECIP %u LINK_MASK %X\n",
                layer, r.radius, r.n_phi, r.n_z, r.n_phi * r.n_z, r.phi_origin, r.phi_recip, r.z_origin, r.z_recip,
                r.link_mask);
  }
  for (int lane = 0; lane < kLanes; ++lane)
    std::printf("lane %d: LANE_LO %05X LANE_HI %05X\n", lane, geometry.config.lane_lo[lane], geometry.config.lane_hi[lane]);
  std::printf("layer  need WIN_PHI 99%% 99.9%% max | need WIN_Z 99%% 99.9%% max | |dphi| 99%% 99.9%% max | |dz| 99%% 99.9%% max\n");
  for (int layer = 0; layer < kLayers; ++layer) {
    auto q = [&](const std::vector<double>& v) {
      char text[64];
      std::snprintf(text, sizeof text, "%5.0f %5.0f %5.0f", percentile(v, 0.99), percentile(v, 0.999), percentile(v, 1.0));
      return std::string(text);
    };
    std::printf("%d      %s | %s | %s | %s\n", layer, q(need_phi[layer]).c_str(), q(need_z[layer]).c_str(),
                q(res_phi[layer]).c_str(), q(res_z[layer]).c_str());
  }
  return 0;
}

}  // namespace jroi
