#include <cstdio>
#include <stdexcept>

#include "jroi_model.h"

namespace jroi {

// BIT ARITHMETIC
int64_t asr(int64_t value, int shift) {
  if (value >= 0) return value >> shift;
  return -((-value - 1) >> shift) - 1;
}

int64_t wrap(int64_t value, int bits) {
  const int64_t modulus = int64_t(1) << bits;
  int64_t result = value % modulus;
  return result < 0 ? result + modulus : result;
}

int64_t sext(int64_t value, int bits) {
  const int64_t low = wrap(value, bits);
  return low >= (int64_t(1) << (bits - 1)) ? low - (int64_t(1) << bits) : low;
}

uint32_t crc_bits(uint32_t crc, uint64_t value, int bits, uint32_t poly, int width) {
  const uint32_t mask = (uint32_t(1) << width) - 1;
  for (int i = bits - 1; i >= 0; --i) {
    const uint32_t in = uint32_t(value >> i) & 1;
    const uint32_t top = (crc >> (width - 1)) & 1;
    crc = (crc << 1) & mask;
    if (top ^ in) crc ^= poly;
  }
  return crc;
}

int parity(uint64_t value) {
  int result = 0;
  while (value) {
    result ^= int(value & 1);
    value >>= 1;
  }
  return result;
}

std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "%0*llX", digits, static_cast<unsigned long long>(value));
  return text;
}

void fail(const std::string& message) {
  throw std::runtime_error(message);
}

void check(bool condition, const std::string& message) {
  if (!condition) fail(message);
}

static uint64_t field(int64_t value, int bits) {
  return uint64_t(wrap(value, bits));
}

// TABLE PACKING
uint64_t pack_segment(const SegmentEntry& e) {
  check(e.phi_step >= -2048 && e.phi_step < 2048, "phi_step out of range");
  check(e.r_step >= -512 && e.r_step < 512, "r_step out of range");
  return field(e.phi_base, 18) << 36 | field(e.phi_step, 12) << 24 | field(e.r_base, 14) << 10 |
         field(e.r_step, 10);
}

uint64_t pack_module(const ModuleEntry& e) {
  check(e.z_step < 2048, "z_step out of range");
  return field(e.z_base, 13) << 23 | field(e.z_step, 11) << 12 | field(e.layer, 3) << 9 |
         field(e.bin_base, 9);
}

uint64_t pack_bin_base(const BinBase& e) {
  return field(e.phi, 18) << 27 | field(e.z, 13) << 14 | field(e.r, 14);
}

SegmentEntry unpack_segment(uint64_t bits) {
  SegmentEntry e;
  e.phi_base = uint32_t(bits >> 36 & 0x3FFFF);
  e.phi_step = int(sext(int64_t(bits >> 24), 12));
  e.r_base = uint32_t(bits >> 10 & 0x3FFF);
  e.r_step = int(sext(int64_t(bits), 10));
  return e;
}

ModuleEntry unpack_module(uint64_t bits) {
  ModuleEntry e;
  e.z_base = int(sext(int64_t(bits >> 23), 13));
  e.z_step = uint32_t(bits >> 12 & 0x7FF);
  e.layer = int(bits >> 9 & 7);
  e.bin_base = uint32_t(bits & 0x1FF);
  return e;
}

BinBase unpack_bin_base(uint64_t bits) {
  BinBase e;
  e.phi = uint32_t(bits >> 27 & 0x3FFFF);
  e.z = int(sext(int64_t(bits >> 14), 13));
  e.r = uint32_t(bits & 0x3FFF);
  return e;
}

// MODULE HIT MASK
bool mask_bit(const ModuleMask& mask, int module) {
  return mask[size_t(module >> 5)] >> (module & 31) & 1;
}

void set_mask_bit(ModuleMask& mask, int module) {
  mask[size_t(module >> 5)] |= 1u << (module & 31);
}

const ModuleMask& Config::mask_of(int64_t event) const {
  const ModuleMask* active = &mask;
  for (const MaskSwitch& change : mask_switches)
    if (event >= change.event) active = &change.mask;
  return *active;
}

// Module FFh carries the control words, so its bit has no effect.
bool Config::masked(int64_t event, int module) const {
  return module != 0xFF && mask_bit(mask_of(event), module);
}

// REGISTER WRITES
std::vector<std::pair<uint32_t, uint32_t>> register_writes(const Config& config) {
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  auto entry = [&](uint32_t address, uint64_t bits) {
    writes.emplace_back(address + 1, uint32_t(bits >> 32));
    writes.emplace_back(address, uint32_t(bits & 0xFFFFFFFFu));
  };

  for (int m = 0; m < kModules; ++m) entry(0x1000 + 2 * m, pack_module(config.modules[m]));

  for (int m = 0; m < kModules; ++m) {
    if (config.modules[m].layer >= kLayers) continue;
    for (int chip = 0; chip < 8; ++chip) {
      const int index = m * 8 + chip;
      entry(0x2000 + 2 * index, pack_segment(config.segments[index]));
    }
  }

  for (int layer = 0; layer < kLayers; ++layer)
    for (int bin = 0; bin < kBins; ++bin)
      if (config.bin_used[layer][bin])
        entry(0x4000 + 0x400 * layer + 2 * bin, pack_bin_base(config.bin_base[layer][bin]));

  for (int layer = 0; layer < kLayers; ++layer) {
    const LayerRegs& r = config.layer[layer];
    const uint32_t base = 0x200 + 0x20 * layer;
    const uint32_t values[14] = {r.radius,  r.phi_origin, r.phi_recip, r.n_phi,
                                 uint32_t(wrap(r.z_origin, 13)), r.z_recip, r.n_z,
                                 r.win_phi, r.win_z, r.cut_phi, r.cut_z, r.link_mask,
                                 r.strip_split, r.interleave};
    for (uint32_t offset = 0; offset < 14; ++offset) writes.emplace_back(base + offset, values[offset]);
  }

  for (int lane = 0; lane < kLanes; ++lane) {
    writes.emplace_back(0x300 + 0x10 * lane, config.lane_lo[lane]);
    writes.emplace_back(0x301 + 0x10 * lane, config.lane_hi[lane]);
  }

  bool any = false;
  for (int word = 0; word < kMaskWords; ++word) {
    if (config.mask[size_t(word)] == 0) continue;
    writes.emplace_back(0x20 + word, config.mask[size_t(word)]);
    any = true;
  }
  if (any) writes.emplace_back(0x28, 1);
  return writes;
}

// CONVERSION
GlobalHit convert(const Config& config, uint32_t word) {
  GlobalHit hit;
  const int module = int(word >> 16 & 0xFF);
  const int chip = int(word >> 13 & 7);
  const int64_t strip = word >> 5 & 0xFF;
  const int64_t zseg = word & 0x1F;
  const ModuleEntry& mod = config.modules[module];
  if (mod.layer >= kLayers) {
    hit.unused_module = true;
    return hit;
  }
  const SegmentEntry& seg = config.segments[module * 8 + chip];
  hit.layer = mod.layer;
  hit.phi = uint32_t(wrap(seg.phi_base + asr(strip * seg.phi_step + 32, 6), 18));
  hit.r = uint32_t(wrap(seg.r_base + asr(strip * seg.r_step + 32, 6), 14));
  hit.z = int(sext(mod.z_base + ((zseg * mod.z_step + 8) >> 4), 13));
  const LayerRegs& regs = config.layer[hit.layer];
  const int64_t superstrip = (int64_t(chip) << 8 | strip) >> (8 - regs.strip_split + regs.interleave);
  const int64_t low = strip & ((int64_t(1) << regs.interleave) - 1);
  const int64_t part = superstrip << regs.interleave | low;
  hit.bin = int(wrap(mod.bin_base + part, 9));

  const BinBase& base = config.bin_base[hit.layer][hit.bin];
  hit.dphi = uint32_t(wrap(int64_t(hit.phi) - base.phi, 18));
  hit.dz = hit.z - base.z;
  hit.dr = int(hit.r) - int(base.r);
  hit.ok = hit.dphi < (1u << 13) && hit.dz >= 0 && hit.dz <= 255 && hit.dr >= 0 && hit.dr <= 127;
  return hit;
}

// SEED RECORD
uint64_t seed_word(int64_t event, int number, const SeedParams& p) {
  check(p.z0 >= -512 && p.z0 < 512, "seed z0 out of range");
  check(p.kappa >= -2048 && p.kappa < 2048, "seed kappa out of range");
  check(p.cot >= -2048 && p.cot < 2048, "seed cot out of range");
  uint64_t bits = uint64_t(1) << 63 | field(event, 8) << 55 | field(number, 2) << 53 |
                  field(p.phi0, 18) << 35 | field(p.z0, 10) << 25 | field(p.kappa, 12) << 13 |
                  field(p.cot, 12) << 1;
  return bits | uint64_t(parity(bits));
}

// LANE RECORDS
std::string region_header(int64_t event, int number, const SeedParams& p, uint32_t mask,
                          bool expired) {
  const uint64_t high = uint64_t(6) << 13 | field(event, 12) << 1 | (field(number, 2) >> 1);
  const uint64_t low = (field(number, 2) & 1) << 63 | field(p.phi0, 18) << 45 |
                       field(p.z0, 10) << 35 | field(p.kappa, 12) << 23 | field(p.cot, 12) << 11 |
                       field(mask, 4) << 7 | uint64_t(expired) << 6;
  return hex(high, 4) + hex(low, 16);
}

}  // namespace jroi
