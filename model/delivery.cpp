#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "jroi_model.h"

namespace jroi {

// PIN TIMES
PinTimes pin_times(const Scenario& s, const PinTiming& timing) {
  check(s.clock_stops.empty() && s.script.empty(),
        s.name + ": the zero-latency schedule knows no clock stops, resets or host accesses");
  PinTimes times;

  int64_t free_at = 0;
  for (const SeedLine& line : s.seed_lines) {
    const int64_t start = std::max<int64_t>(int64_t(line.slot) * kSlotNs + timing.seed_offset_ns, free_at);
    free_at = start + (line.marker ? timing.marker_ns : timing.seed_ns);
    if (!line.marker) times.seed_end[line.seed] = free_at;
  }

  // An event is complete when every link that sent its header has sent its trailer.
  for (int k = 0; k < kLinks; ++k) {
    free_at = 0;
    int header_slot = -1;
    for (const LinkLine& line : s.link_lines[size_t(k)]) {
      const int64_t start =
          std::max<int64_t>(int64_t(line.slot) * kSlotNs + timing.link_offset_ns[size_t(k)], free_at);
      free_at = start + kWordNs;
      if ((line.word & 0xFFF000) == 0xFF1000) header_slot = line.slot;
      if ((line.word & 0xFFF000) != 0xFF2000 || header_slot < 0) continue;
      int64_t& complete = times.event_complete[s.slot_event(header_slot)];
      complete = std::max(complete, free_at);
      header_slot = -1;
    }
  }
  return times;
}

// LANE REGIONS
std::vector<LaneRegion> lane_regions(const Scenario& s, const Result& result, const PinTimes& times) {
  std::vector<LaneRegion> regions;
  for (const Region& region : result.regions) {
    LaneRegion lane_region;
    lane_region.mask = region.mask;
    const int event_slot = s.event_slot(region.event);
    lane_region.delay = event_slot < 0 ? kDelayBins - 1 : std::min(region.slot - event_slot, kDelayBins - 1);
    check(lane_region.delay >= 0, s.name + ": a seed arrives before its event's slot");
    auto seed = times.seed_end.find(region.seed);
    check(seed != times.seed_end.end(), s.name + ": a region has no seed on the seed link");
    lane_region.seed_end_ns = seed->second;
    lane_region.ready_ns = seed->second;
    auto complete = times.event_complete.find(region.event);
    if (!region.expired) {
      check(complete != times.event_complete.end(), s.name + ": a region's event has no trailer");
      lane_region.ready_ns = std::max(lane_region.ready_ns, complete->second);
    }
    for (const Record& record : region.records) {
      check(record.sure, s.name + ": an optional record has no place in the zero-latency schedule");
      lane_region.symbols.push_back(record.is_long ? 3 : 2);
    }
    regions.push_back(lane_region);
  }
  return regions;
}

// ZERO-LATENCY SCHEDULE
Delivery schedule_delivery(const std::vector<LaneRegion>& regions, int64_t deadline_ns, int64_t margin_ns) {
  Delivery delivery;
  for (int lane = 0; lane < kLanes; ++lane) {
    int64_t free_at = INT64_MIN;
    for (const LaneRegion& region : regions) {
      if (!(region.mask >> lane & 1)) continue;
      check(region.delay >= 0 && region.delay < kDelayBins, "seed delay outside the delay bins");
      const size_t delay = size_t(region.delay);
      const int64_t start = std::max(free_at, region.ready_ns);
      const int64_t limit = region.seed_end_ns + deadline_ns - margin_ns;
      int64_t now = start + kHeaderSymbols * kLaneSymbolNs;
      bool truncated = false;
      for (int symbols : region.symbols) {
        const int64_t end = now + symbols * kLaneSymbolNs;
        truncated |= end > limit;
        if (!truncated) {
          now = end;
          ++delivery.sent[delay];
        }
      }
      now += kLaneSymbolNs;
      free_at = now;

      delivery.expected[delay] += int64_t(region.symbols.size());
      ++delivery.regions[delay];
      delivery.truncated[delay] += truncated;
      delivery.waited[delay] += start > region.ready_ns;
    }
  }
  return delivery;
}

int64_t Delivery::total(const std::array<int64_t, kDelayBins>& counts) {
  int64_t sum = 0;
  for (int64_t count : counts) sum += count;
  return sum;
}

// TESTBENCH FIGURES
// Reads the delivered lines of a full-load run, with or without the REPORT prefix. Any other
// form of such a line, a share without expected records or a missing total fails.
TestbenchDelivery read_testbench_delivery(const std::string& path) {
  std::ifstream in(path);
  check(bool(in), "cannot read " + path);
  TestbenchDelivery found;
  std::string text;
  while (std::getline(in, text)) {
    if (text.compare(0, 7, "REPORT ") == 0) text = text.substr(7);
    if (text.compare(0, 10, "delivered ") != 0) continue;
    std::istringstream words(text.substr(10));
    std::string label, of, rest;
    int64_t sent = -1, expected = -1;
    words >> label;
    if (label == "delay") {
      std::string bin;
      words >> bin;
      label += " " + bin;
    }
    words >> sent >> of >> expected >> rest;
    check(bool(words) && of == "of" && rest == "expected" && sent >= 0 && sent <= expected && expected > 0,
          path + ": delivered line not understood: " + text);
    int delay = -1;
    if (label == "total:") {
      check(found.expected_total < 0, path + ": two delivered totals");
      found.expected_total = expected;
      found.sent_total = sent;
      continue;
    }
    for (int d = 0; d < kDelayBins; ++d)
      if (label == "delay " + (d < kDelayBins - 1 ? std::to_string(d) : std::string("4+")) + ":") delay = d;
    check(delay >= 0 && !found.seen[size_t(delay)], path + ": delivered line not understood: " + text);
    found.seen[size_t(delay)] = true;
    found.expected[size_t(delay)] = expected;
    found.sent[size_t(delay)] = sent;
  }
  check(found.expected_total > 0, path + ": no delivered total");
  return found;
}

// REPORT
int run_delivery(const std::string& name, uint64_t seed, const std::string& testbench) {
  const Scenario scenario = make_case(name, seed);
  const Result result = run_model(scenario);
  const PinTimes times = pin_times(scenario, PinTiming{});
  const Delivery delivery = schedule_delivery(lane_regions(scenario, result, times), kDeadlineNs, kDeadlineMarginNs);

  std::printf("zero-latency schedule of %s: deadline %lld ns less the %lld ns stamp margin\n",
              scenario.command.c_str(), (long long)kDeadlineNs, (long long)kDeadlineMarginNs);
  bool defined = true;
  auto line = [&](const std::string& label, int64_t expected, int64_t sent, int64_t regions, int64_t truncated,
                  int64_t waited) {
    if (expected == 0) {
      std::printf("%s: no expected records, so no fraction, %lld regions\n", label.c_str(), (long long)regions);
      defined = false;
      return;
    }
    std::printf("%s: %lld of %lld expected records sent, %.2f %%, forced loss %lld, %lld of %lld regions truncated, "
                "%lld waited for their lane\n",
                label.c_str(), (long long)sent, (long long)expected, 100.0 * double(sent) / double(expected),
                (long long)(expected - sent), (long long)truncated, (long long)regions, (long long)waited);
  };
  for (int delay = 0; delay < kDelayBins; ++delay) {
    const size_t d = size_t(delay);
    if (delay == kDelayBins - 1 && delivery.regions[d] == 0) continue;
    line(delay < kDelayBins - 1 ? "delay " + std::to_string(delay) : "delay 4+", delivery.expected[d],
         delivery.sent[d], delivery.regions[d], delivery.truncated[d], delivery.waited[d]);
  }
  line("total", Delivery::total(delivery.expected), Delivery::total(delivery.sent), Delivery::total(delivery.regions),
       Delivery::total(delivery.truncated), Delivery::total(delivery.waited));
  if (!defined) {
    std::fputs("FAIL: a delivered fraction has no expected records\n", stdout);
    return 1;
  }
  if (testbench.empty()) return 0;

  // The testbench's loss is split into the forced loss above and what the design adds.
  const TestbenchDelivery run = read_testbench_delivery(testbench);
  std::printf("split of the records that %s did not send\n", testbench.c_str());
  bool agree = run.expected_total == Delivery::total(delivery.expected);
  auto split = [&](const std::string& label, int64_t expected, int64_t sent, int64_t model_expected,
                   int64_t model_sent) {
    std::printf("%s: %lld of %lld sent, %.2f %%, %lld not sent, forced %lld, design %lld\n", label.c_str(),
                (long long)sent, (long long)expected, 100.0 * double(sent) / double(expected),
                (long long)(expected - sent), (long long)(model_expected - model_sent),
                (long long)((expected - sent) - (model_expected - model_sent)));
  };
  for (int delay = 0; delay < kDelayBins; ++delay) {
    const size_t d = size_t(delay);
    if (!run.seen[d] && delivery.regions[d] == 0) continue;
    const std::string label = delay < kDelayBins - 1 ? "delay " + std::to_string(delay) : "delay 4+";
    if (!run.seen[d] || run.expected[d] != delivery.expected[d]) {
      std::printf("%s: the testbench expects %lld records and the model %lld\n", label.c_str(),
                  (long long)(run.seen[d] ? run.expected[d] : 0), (long long)delivery.expected[d]);
      agree = false;
      continue;
    }
    split(label, run.expected[d], run.sent[d], delivery.expected[d], delivery.sent[d]);
  }
  if (!agree) {
    std::fputs("FAIL: the testbench and the model expect different records\n", stdout);
    return 1;
  }
  split("total", run.expected_total, run.sent_total, Delivery::total(delivery.expected),
        Delivery::total(delivery.sent));
  return 0;
}

}  // namespace jroi
