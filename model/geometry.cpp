#include <algorithm>
#include <cmath>

#include "jroi_model.h"
#include "physics.h"

namespace jroi {

// LAYOUT
namespace {
const double kRadius[kLayers] = {0.23, 0.36, 0.51, 0.68, 0.87, 1.08};
const double kStagger = 0.002;       // m, alternate module planes in and out
const double kOverlap = 0.002;       // m, in phi and in z between neighbours
const double kMargin = 0.005;        // m, coverage beyond the tower edge
const double kPsPitch = 50e-6;
const double kPsSegment = 3.0e-3;
const double k2sPitch = 90e-6;
const double k2sSegment = 50e-3;
const double kLaneOverlap = 0.01;    // rad
}  // namespace

Tuning default_tuning() {
  Tuning t;
  t.win_phi = {320, 180, 140, 120, 120, 120};
  t.win_z = {10, 10, 10, 14, 14, 14};
  t.cut_phi = {64, 40, 48, 64, 56, 72};
  t.cut_z = {12, 14, 14, 52, 52, 56};
  t.split_strip = {2, 2, 2, 2, 1, 0};
  t.interleave = {0, 0, 1, 0, 0, 0};
  return t;
}

static void fit_line(const std::vector<double>& y, double& intercept, double& slope) {
  const double n = double(y.size());
  double sx = 0, sy = 0, sxx = 0, sxy = 0;
  for (size_t i = 0; i < y.size(); ++i) {
    sx += double(i);
    sy += y[i];
    sxx += double(i) * double(i);
    sxy += double(i) * y[i];
  }
  slope = (n * sxy - sx * sy) / (n * sxx - sx * sx);
  intercept = (sy - slope * sx) / n;
}

Geometry build_geometry(const Tuning& tuning) {
  Geometry g;
  g.sector_half = kPi / 9;
  g.reference_radius = kTowerRadius;
  g.cot_max = kCotMax;
  g.z0_max = kZ0Max;
  Config& config = g.config;
  const double c_max = curvature(kPtMin);
  double lane_half = 0;

  // MODULES AND GRID
  int next_id = 0;
  for (int layer = 0; layer < kLayers; ++layer) {
    const double radius = kRadius[layer];
    g.radius[layer] = radius;
    const bool ps = layer < 3;
    const double pitch = ps ? kPsPitch : k2sPitch;
    const int segments = ps ? 32 : 2;
    const double seg_length = ps ? kPsSegment : k2sSegment;
    const double half_width = 1024 * pitch;
    const double half_length = segments * seg_length / 2;

    const double phi_pitch = 2 * std::atan((half_width - kOverlap / 2) / radius);
    const double bend = std::max(std::fabs(std::asin(c_max * radius) - std::asin(c_max * kTowerRadius)), 0.0);
    const double phi_half = g.sector_half + bend + kMargin / radius;
    const int n_phi_modules = int(std::ceil(2 * phi_half / phi_pitch));
    const double z_pitch = 2 * half_length - kOverlap;
    const double z_half = kZ0Max + radius * kCotMax + kMargin;
    const int n_z_modules = tuning.rows > 0 ? tuning.rows : int(std::ceil(2 * z_half / z_pitch));
    lane_half = std::max(lane_half, n_phi_modules * phi_pitch / 2);

    // A column is 2^-split of a chip. A group of 2^interleave columns shares its strips out by
    // their low bits, so neighbouring strips file in different bins.
    LayerRegs& regs = config.layer[layer];
    check(tuning.split_strip[layer] <= 3, "STRIP_SPLIT above 3");
    check(tuning.interleave[layer] <= 3, "INTERLEAVE above 3");
    regs.strip_split = tuning.split_strip[layer];
    regs.interleave = tuning.interleave[layer];
    const int columns = 8 << regs.strip_split;
    regs.radius = uint32_t(std::lround(radius / kRLsb));
    regs.n_phi = uint32_t(columns * n_phi_modules);
    regs.n_z = uint32_t(n_z_modules);
    check(regs.n_phi * regs.n_z <= kBins, "layer needs more than 512 bins");
    const double column_lsb = phi_pitch / columns / kPhiLsb;
    regs.phi_origin = uint32_t(wrap(std::lround(-n_phi_modules * phi_pitch / 2 / kPhiLsb), 18));
    // Layer 2's superstrips need 65,576, so PHI_RECIP saturates there and its columns come out
    // 0.06 % wide, at most 0.08 of a column at the grid's edge, which the window covers.
    const double phi_recip = 16777216.0 / column_lsb;
    check(phi_recip < 65536 * 1.001, "PHI_RECIP does not fit 16 bits");
    regs.phi_recip = uint32_t(std::min<long>(std::lround(phi_recip), 65535));
    const double row_lsb = z_pitch / kZLsb;
    regs.z_origin = int(std::lround(-n_z_modules * z_pitch / 2 / kZLsb));
    regs.z_recip = uint32_t(std::lround(65536.0 / row_lsb));
    check(regs.z_recip < 65536, "Z_RECIP does not fit 16 bits");
    regs.win_phi = tuning.win_phi[layer];
    regs.win_z = tuning.win_z[layer];
    regs.cut_phi = tuning.cut_phi[layer];
    regs.cut_z = tuning.cut_z[layer];
    regs.link_mask = 0;

    for (int row = 0; row < n_z_modules; ++row) {
      for (int column = 0; column < n_phi_modules; ++column) {
        Module m;
        m.id = next_id++;
        check(m.id < kModules - 1, "more than 255 modules");
        m.layer = layer;
        m.link = m.id % kLinks;
        m.ps = ps;
        m.row = row;
        m.column = column;
        m.phi_center = (column - (n_phi_modules - 1) / 2.0) * phi_pitch;
        m.perp = radius + ((row + column) % 2 == 0 ? kStagger : -kStagger);
        m.z_center = (row - (n_z_modules - 1) / 2.0) * z_pitch;
        m.half_width = half_width;
        m.half_length = half_length;
        m.pitch = pitch;
        m.segments = segments;
        regs.link_mask |= 1u << m.link;
        g.layer_modules[layer].push_back(m.id);
        g.modules.push_back(m);
      }
    }
  }
  config.modules_in_use = next_id;
  check(tuning.bins_read >= 1 && tuning.bins_read <= 64, "bin read cap outside 1 to 64");
  config.bins_read = tuning.bins_read;
  config.pair_filing = tuning.pair_filing;

  // CONVERSION TABLES
  for (const Module& m : g.modules) {
    const LayerRegs& regs = config.layer[m.layer];
    ModuleEntry& entry = config.modules[m.id];
    const double seg_length = 2 * m.half_length / m.segments;
    entry.layer = m.layer;
    entry.bin_base = uint32_t(m.row) * regs.n_phi + uint32_t((8 << regs.strip_split) * m.column);
    entry.z_base = int(std::lround((m.z_center - m.half_length + seg_length / 2) / kZLsb));
    entry.z_step = uint32_t(std::lround(seg_length / kZLsb * 16));

    for (int chip = 0; chip < 8; ++chip) {
      std::vector<double> phi(256), r(256);
      for (int n = 0; n < 256; ++n) {
        const double u = -m.half_width + (256 * chip + n + 0.5) * m.pitch;
        phi[n] = (m.phi_center + std::atan2(u, m.perp)) / kPhiLsb;
        r[n] = std::hypot(m.perp, u) / kRLsb;
      }
      double phi_a, phi_b, r_a, r_b;
      fit_line(phi, phi_a, phi_b);
      fit_line(r, r_a, r_b);
      SegmentEntry& seg = config.segments[m.id * 8 + chip];
      seg.phi_base = uint32_t(wrap(std::llround(phi_a), 18));
      seg.phi_step = int(std::lround(phi_b * 64));
      seg.r_base = uint32_t(std::llround(r_a));
      seg.r_step = int(std::lround(r_b * 64));
      check(seg.phi_step >= -2048 && seg.phi_step < 2048, "phi step does not fit");
      check(seg.r_step >= -512 && seg.r_step < 512, "r step does not fit");
    }
  }

  // BIN BASES
  for (const Module& m : g.modules) {
    const ModuleEntry& entry = config.modules[m.id];
    const int split = int(config.layer[m.layer].strip_split);
    const int interleave = int(config.layer[m.layer].interleave);
    const int64_t strips = (256 << interleave) >> split;   // a group of columns
    for (int part = 0; part < 8 << split; ++part) {
      const int64_t first = (part >> interleave) * strips;
      const int64_t low = part & ((1 << interleave) - 1);
      const SegmentEntry& seg = config.segments[m.id * 8 + (first >> 8)];
      int64_t phi_low = 0;
      int64_t r_low = 1 << 14;
      for (int64_t address = first + low; address < first + strips; address += 1 << interleave) {
        const SegmentEntry& chip = config.segments[m.id * 8 + (address >> 8)];
        const int64_t n = address & 0xFF;
        phi_low = std::min(phi_low, sext(int64_t(chip.phi_base) - seg.phi_base + asr(n * chip.phi_step + 32, 6), 18));
        r_low = std::min(r_low, int64_t(wrap(chip.r_base + asr(n * chip.r_step + 32, 6), 14)));
      }
      const int bin = int(wrap(entry.bin_base + part, 9));
      BinBase& base = config.bin_base[m.layer][bin];
      check(!config.bin_used[m.layer][bin], "two superstrips share a bin");
      config.bin_used[m.layer][bin] = true;
      base.phi = uint32_t(wrap(seg.phi_base + phi_low, 18));
      int64_t z_low = 1 << 13;
      for (int64_t zseg = 0; zseg < m.segments; ++zseg)
        z_low = std::min(z_low, sext(entry.z_base + ((zseg * entry.z_step + 8) >> 4), 13));
      base.z = int(z_low);
      base.r = uint32_t(r_low);
    }
  }

  // EVERY ADDRESS FITS ITS BIN
  for (const Module& m : g.modules) {
    for (int chip = 0; chip < 8; ++chip) {
      for (int n = 0; n < 256; ++n) {
        for (int zseg = 0; zseg < m.segments; ++zseg) {
          const uint32_t word = uint32_t(m.id) << 16 | uint32_t(chip) << 13 | uint32_t(n) << 5 | uint32_t(zseg);
          const GlobalHit hit = convert(config, word);
          check(hit.ok, "module " + std::to_string(m.id) + " chip " + std::to_string(chip) +
                            " strip " + std::to_string(n) + " does not fit its bin");
          const int dr = int(hit.r) - int(config.layer[m.layer].radius);
          check(dr >= -256 && dr < 256, "hit radius too far from the layer radius");
        }
      }
    }
  }

  // LANES
  // The inner lane edges split the tower sector in four, and the outer lanes reach the widest layer's edge.
  for (int lane = 0; lane < kLanes; ++lane) {
    const double lo = lane == 0 ? -lane_half : -g.sector_half + lane * g.sector_half / 2 - kLaneOverlap;
    const double hi = lane == kLanes - 1 ? lane_half : -g.sector_half + (lane + 1) * g.sector_half / 2 + kLaneOverlap;
    config.lane_lo[lane] = uint32_t(wrap(std::lround(lo / kPhiLsb), 18));
    config.lane_hi[lane] = uint32_t(wrap(std::lround(hi / kPhiLsb), 18));
  }
  return g;
}

}  // namespace jroi
