#include <cstdio>
#include <cstdlib>
#include <exception>
#include <sstream>
#include <string>

#include "jroi_model.h"

namespace {

void usage() {
  std::fputs("usage: jroi_model case NAME --seed N --out DIR\n"
             "       jroi_model efficiency --hits N --events N --seed N [--target F] [--report FILE] [GENERATOR] [TUNING]\n"
             "       jroi_model efficiency ... --mask-modules LIST: hex module IDs, as in 0C,41, masked from the start\n"
             "       jroi_model occupancy --hits N --events N --seed N [--report FILE] [GENERATOR] [TUNING] (dense unless\n"
             "           --generator uniform)\n"
             "       jroi_model tune --hits N --events N --seed N [TUNING]\n"
             "       jroi_model delivery NAME --seed N [--testbench REPORT]: records of case NAME sent with the design's\n"
             "           latency at zero, and the split of what a testbench run of the case did not send\n"
             "GENERATOR: --generator uniform|dense, and for dense --cluster-hits F (mean extra hits per layer of a seeded track),\n"
             "           --cluster-phi RAD, --cluster-cot F (spreads), --merge-strips N (cluster hits closer than this merge)\n"
             "TUNING: --win-phi, --win-z, --cut-phi, --cut-z, each six values for layers 0 to 5, as in 320,180,140,120,120,120\n"
             "       --split-strip, six values 0 to 3: a chip is 2^n bins (default 2,2,2,2,1,0)\n"
             "       --interleave, six values 0 to 3: 2^n neighbouring bins share their strips by the low strip bits (default 0,0,1,0,0,0)\n"
             "       --bins-read N: bins a window reads in a layer, 1 to 64 (default 8)\n"
             "       --filing newest|pair|spill: study only, pair files a hit in the less full bin of its interleave\n"
             "           pair, spill files a word pushed out of a full bin in the other bin of the pair\n",
             stderr);
}

bool parse_layers(const char* text, std::array<uint32_t, jroi::kLayers>& values) {
  std::stringstream list(text);
  std::string item;
  size_t count = 0;
  while (std::getline(list, item, ',')) {
    if (count == values.size() || item.empty()) return false;
    char* end = nullptr;
    const unsigned long value = std::strtoul(item.c_str(), &end, 10);
    if (*end != 0 || value > 4095) return false;
    values[count++] = uint32_t(value);
  }
  return count == values.size();
}

bool parse_modules(const char* text, jroi::ModuleMask& mask) {
  std::stringstream list(text);
  std::string item;
  while (std::getline(list, item, ',')) {
    char* end = nullptr;
    const unsigned long module = std::strtoul(item.c_str(), &end, 16);
    if (item.empty() || *end != 0 || module > 0xFE) return false;
    jroi::set_mask_bit(mask, int(module));
  }
  return !std::string(text).empty();
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    usage();
    return 2;
  }
  const std::string command = argv[1];
  std::string name, out, report, testbench;
  int hits = 120, events = 10000;
  unsigned long long seed = 1;
  double target = 0;
  jroi::GenParams gen;
  jroi::Tuning tuning = jroi::default_tuning();
  jroi::ModuleMask mask{};
  bool good = true;
  bool uniform = false;
  int i = 2;
  if (command == "case" || command == "delivery") {
    if (argc < 3) {
      usage();
      return 2;
    }
    name = argv[2];
    i = 3;
  }
  for (; i < argc; ++i) {
    const std::string option = argv[i];
    if (i + 1 >= argc) {
      usage();
      return 2;
    }
    const char* value = argv[++i];
    if (option == "--seed") seed = std::strtoull(value, nullptr, 10);
    else if (option == "--out") out = value;
    else if (option == "--hits") hits = std::atoi(value);
    else if (option == "--events") events = std::atoi(value);
    else if (option == "--target") target = std::atof(value);
    else if (option == "--report") report = value;
    else if (option == "--testbench") testbench = value;
    else if (option == "--generator" && (std::string(value) == "uniform" || std::string(value) == "dense")) {
      gen.dense = std::string(value) == "dense";
      uniform = !gen.dense;
    }
    else if (option == "--mask-modules") good &= parse_modules(value, mask);
    else if (option == "--cluster-hits") {
      char* end = nullptr;
      gen.cluster_hits = std::strtod(value, &end);
      good &= *end == 0 && gen.cluster_hits >= 0 && gen.cluster_hits <= 20;
    }
    else if (option == "--cluster-phi" || option == "--cluster-cot") {
      char* end = nullptr;
      const double spread = std::strtod(value, &end);
      good &= *end == 0 && spread >= 0 && spread <= 0.05;
      (option == "--cluster-phi" ? gen.cluster_phi : gen.cluster_cot) = spread;
    }
    else if (option == "--merge-strips") {
      char* end = nullptr;
      gen.merge_strips = int(std::strtol(value, &end, 10));
      good &= *end == 0 && gen.merge_strips >= 0 && gen.merge_strips <= 16;
    }
    else if (option == "--win-phi") good &= parse_layers(value, tuning.win_phi);
    else if (option == "--win-z") good &= parse_layers(value, tuning.win_z);
    else if (option == "--cut-phi") good &= parse_layers(value, tuning.cut_phi);
    else if (option == "--cut-z") good &= parse_layers(value, tuning.cut_z);
    else if (option == "--split-strip") good &= parse_layers(value, tuning.split_strip);
    else if (option == "--interleave") good &= parse_layers(value, tuning.interleave);
    else if (option == "--filing" && (std::string(value) == "newest" || std::string(value) == "pair" ||
                                      std::string(value) == "spill"))
      tuning.pair_filing = std::string(value) == "pair" ? 1 : std::string(value) == "spill" ? 2 : 0;
    else if (option == "--bins-read") {
      char* end = nullptr;
      tuning.bins_read = int(std::strtol(value, &end, 10));
      good &= *end == 0 && tuning.bins_read >= 1 && tuning.bins_read <= 64;
    }
    else {
      usage();
      return 2;
    }
  }

  if (!good) {
    std::fputs("jroi_model: a tuning list needs six values from 0 to 4095, --cluster-hits 0 to 20, spreads 0 to 0.05, "
               "--merge-strips 0 to 16, --bins-read 1 to 64, --mask-modules hex IDs 00 to FE\n", stderr);
    return 2;
  }
  try {
    if (command == "case") {
      if (out.empty()) {
        usage();
        return 2;
      }
      const jroi::Scenario scenario = jroi::make_case(name, seed);
      const jroi::Result result = jroi::run_model(scenario);
      jroi::write_case(scenario, result, out);
      return 0;
    }
    if (command == "efficiency") {
      gen.hits_per_event = hits;
      if (gen.dense) jroi::make_dense(gen);
      return jroi::run_efficiency(tuning, gen, events, seed, target, report, mask);
    }
    if (command == "occupancy") {
      gen.hits_per_event = hits;
      if (!uniform) jroi::make_dense(gen);
      return jroi::run_occupancy(tuning, gen, events, seed, report);
    }
    if (command == "delivery") return jroi::run_delivery(name, seed, testbench);
    if (command == "tune") return jroi::run_tuning(tuning, hits, events, seed);
  } catch (const std::exception& e) {
    std::fprintf(stderr, "jroi_model: %s\n", e.what());
    return 1;
  }
  usage();
  return 2;
}
