# nextpnr --pre-place script: keeps the fabric cells of the pin-side units beside their banks.
# Only logic, flip-flop and LUT RAM cells are constrained. I/O cells, I/O registers, block
# RAM and multipliers have fixed or few sites, and a box that leaves them out of reach stops
# the placer's legalisation.
#
# Yosys names a LUT after one of its nets, and a LUT named after a port net of a unit can
# sit on either side of the port, so such LUTs are left free.

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

LINK_PORTS = ["out_word", "out_valid", "out_ready", "link_up", "clock_present", "bit_offset",
              "cnt_hits", "cnt_crc_errors", "cnt_framing_losses", "cnt_clock_losses",
              "cnt_events_skipped", "accept", "link_reset_req", "rst_core"]
LANE_PORTS = ["in_entry", "in_valid", "in_ready", "cnt_regions", "cnt_records", "cnt_long_records",
              "cnt_truncated", "cnt_dropped", "rst_core", "rst_lane", "lane_time"]
CONVERTER_PORTS = ["in_word", "in_valid", "in_ready", "out_word", "out_valid", "out_ready",
                   "range_error", "tbl_rst", "tbl_we", "tbl_re", "tbl_segment", "tbl_addr",
                   "tbl_wdata", "tbl_rdata", "rst"]
SPY_PORTS = ["link_word", "link_valid", "link_ready", "seed_valid", "seed_ready", "seed_is_marker",
             "seed", "lane_entry", "lane_valid", "lane_ready", "spy_arm", "link_crc_low",
             "link_framing_low", "seed_framing_low", "layer_overflow", "reg_req", "reg_we",
             "reg_addr", "reg_wdata", "reg_select", "reg_rdata", "lane_reg_req", "lane_reg_we",
             "lane_reg_addr", "lane_reg_wdata", "lane_reg_ack", "lane_reg_rdata", "rst_core",
             "rst_lane"]

# name, X0, Y0, X1, Y1 (tiles, inclusive), cell name prefix, port names of the unit
BOXES = [
    ("link0", 1, 47, 16, 63, "g_link[0].u_rx.", LINK_PORTS),
    ("link1", 1, 29, 16, 46, "g_link[1].u_rx.", LINK_PORTS),
    ("link2", 110, 62, 125, 78, "g_link[2].u_rx.", LINK_PORTS),
    ("link3", 110, 44, 125, 61, "g_link[3].u_rx.", LINK_PORTS),
    ("lane0", 1, 78, 18, 94, "g_lane[0].u_tx.", LANE_PORTS),
    ("lane1", 1, 10, 18, 28, "g_lane[1].u_tx.", LANE_PORTS),
    ("lane2", 108, 10, 125, 28, "g_lane[2].u_tx.", LANE_PORTS),
    ("lane3", 108, 79, 125, 94, "g_lane[3].u_tx.", LANE_PORTS),
    ("conv0", 17, 28, 40, 62, "u_core.g_conv[0].u_conv.", CONVERTER_PORTS),
    ("conv1", 86, 44, 109, 78, "u_core.g_conv[1].u_conv.", CONVERTER_PORTS),
    ("spy", 20, 1, 105, 15, "u_spy.", SPY_PORTS),
]


def in_unit(cell_name, cell_type, prefix, ports):
    if not cell_name.startswith(prefix):
        return False
    if cell_type != "TRELLIS_COMB":
        return True
    rest = cell_name[len(prefix):]
    for port in ports:
        if rest == port or rest.startswith(port + "_") or rest.startswith(port + "["):
            return False
    return True


counts = {}
for name, x0, y0, x1, y1, prefix, ports in BOXES:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    for name, x0, y0, x1, y1, prefix, ports in BOXES:
        if in_unit(cell_name, cell.type, prefix, ports):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, x0, y0, x1, y1, prefix, ports in BOXES:
    tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
    print(f"region {name}: {counts[name]} cells in {tiles} tiles")
    if counts[name] == 0:
        raise SystemExit(f"region {name}: no cell matched")
