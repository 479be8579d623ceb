#pragma once

#include <cmath>

namespace jroi {

const double kPi = 3.14159265358979323846;
const double kPhiLsb = 2 * kPi / 262144.0;   // rad
const double kZLsb = 6.0 / 8192.0;           // m
const double kRLsb = 1.2 / 16384.0;          // m
const double kField = 3.8;                   // T
const double kPtMin = 2.0;                   // GeV
const double kTowerRadius = 0.6;             // m, radius at which the tower's phi sector is taken
const double kCotMax = 0.25;
const double kZ0Sigma = 0.015;               // m
const double kZ0Max = 0.045;                 // m

// Half the inverse diameter of the track circle, in 1/m.
inline double curvature(double pt) { return 0.3 * kField / (2 * pt); }

}  // namespace jroi
