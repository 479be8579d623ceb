# nextpnr --pre-place script: the floorplan of doc/floorplan.rst as placement regions.
#
# Cells are taken by name. Yosys names a LUT after one of its nets, so some LUTs of the
# hit router are named after a link's link_up net, and those are left free.

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
HARD = {"DP16KD", "MULT18X18D"}

# LAYERS
# Each box spans one multiplier row and one block RAM row, half the die wide. It holds the
# layer's store with its block RAM and the fine cut of both engines for that layer with its
# multipliers, so that the bin words never leave the box.
LAYER_BOXES = [
    (2, 10, 62, 30),
    (63, 10, 124, 30),
    (2, 34, 62, 54),
    (63, 34, 124, 54),
    (2, 58, 62, 78),
    (63, 58, 124, 78),
]

# name, X0, Y0, X1, Y1 (tiles, inclusive), cell name prefixes, excluded name prefixes,
# whether block RAM and multipliers go in the box too ("only" for them alone)
# The lane boxes of runs 08 to 10 are left out: with the netlist of c5f7f88 the static
# placer's strict legalisation did not finish on any try while they were in, and took about
# two minutes without them (runs/pnr-11-third-path-round.md).
# The link boxes are 20 columns wide. At 16 columns the logic legalisation of seed 1 of run
# 12 never ended, and at 20 it took the usual time. A link unit has about 22 clock and reset
# pairs, and the flip-flops of one tile must share one, so a crowded box can leave a late
# flip-flop without any tile it may join.
BOXES = [
    ("link0", 1, 47, 20, 63, ["g_link[0].u_rx."], ["g_link[0].u_rx.link_up"], False),
    ("link1", 1, 29, 20, 46, ["g_link[1].u_rx."], ["g_link[1].u_rx.link_up"], False),
    ("link2", 106, 62, 125, 78, ["g_link[2].u_rx."], ["g_link[2].u_rx.link_up"], False),
    ("link3", 106, 44, 125, 61, ["g_link[3].u_rx."], ["g_link[3].u_rx.link_up"], False),
]

# SPY CAPTURE FIFO
# The capture FIFO's block RAM is read by the ring, which sits under the SRAM pins at the
# top right. Left free, the RAM went as far as X13/Y70 and its read enable took 6 ns of
# route. Only the RAM is boxed, in the right half of the top block RAM row, because boxes
# that held the whole spy did not legalise.
BOXES.append(("spy_fifo", 63, 20, 124, 24, ["u_spy.u_capture_fifo."], [], "only"))
for layer, (x0, y0, x1, y1) in enumerate(LAYER_BOXES):
    BOXES.append((f"layer{layer}", x0, y0, x1, y1,
                  [f"u_core.g_store[{layer}].u_store.",
                   f"u_core.u_query.g_engine[0].u_engine.g_layer[{layer}].",
                   f"u_core.u_query.g_engine[1].u_engine.g_layer[{layer}]."], [], True))

counts = {}
for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC and cell.type not in HARD:
        continue
    for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
        if cell.type in HARD and not hard:
            continue
        if cell.type not in HARD and hard == "only":
            continue
        if not any(cell_name.startswith(prefix) for prefix in prefixes):
            continue
        if cell.type == "TRELLIS_COMB" and any(cell_name.startswith(prefix) for prefix in excluded):
            break
        ctx.constrainCellToRegion(cell_name, name)
        counts[name] += 1
        break

# BOXES OF FLIP-FLOPS AND THEIR LUTS
# nextpnr's Python API cannot walk a net's users, so a LUT is taken when it drives an
# input of one of the boxed flip-flops and carries the unit's prefix. prefix is a string or
# a tuple of strings.
def box_flops(box, prefix, flop):
    ctx.createRectangularRegion(*box)
    taken = set()
    for cell_name, cell in ctx.cells:
        if not cell_name.startswith(prefix) or cell.type != "TRELLIS_FF" or not flop(cell_name, cell):
            continue
        taken.add(cell_name)
        for port in ("DI", "M", "CE", "LSR"):
            if port not in cell.ports or cell.ports[port].net is None:
                continue
            driver = cell.ports[port].net.driver.cell
            if driver is not None and driver.type == "TRELLIS_COMB" and driver.name.startswith(prefix):
                taken.add(driver.name)
    for cell_name in sorted(taken):
        ctx.constrainCellToRegion(cell_name, box[0])
    counts[box[0]] = len(taken)
    BOXES.append(box + ((), (), False))


def clocked_by(*clocks):
    def flop(cell_name, cell):
        clock = cell.ports["CLK"].net
        return clock is not None and clock.name in clocks
    return flop


# BRIDGE MASTER SIDES
# The eth_clk flip-flops of both register bridges, and the bridge LUTs that feed them, sit
# in one box above the host port. Left free, the placer pulled each bridge's state towards its
# target side, up to 80 tiles from the request and reset registers beside it (run 14).
box_flops(("bridge_master", 56, 79, 84, 92), ("u_lane_bridge.", "u_core_bridge."), clocked_by("clk_eth"))

# SEED RECEIVER
# The seed domain's flip-flops, and the LUTs that feed them, sit in one box beside the seed
# pins. Left free, the record logic went to the top of the die with the seed FIFO while the
# eye search and the alignment stayed by the pins, and paths between them took up to 11.6 ns
# of route (run 22). The FIFO's core side is left free.
box_flops(("seed", 90, 79, 124, 92), "u_seed.", clocked_by("u_seed.clk_seed", "u_seed.clk_seed_fast"))

# LANE GEARBOXES
# Each lane's gearbox sits beside the lane's pins: the lane toggle and its two tx_fast
# samples, the load flag, the symbol register, the bit registers and the pin registers,
# with the LUTs that feed them. Left free, lane 0's toggle sample went to X22/Y66 while its
# rising-edge copy stayed by the pins, and the lane toggle to tx_fast crossing took up to
# 3.19 ns against its bound of 1.5 ns (run 24). The framing and the queue stay free.
GEARBOX = ("lane_toggle", "toggle_fall", "toggle_rise", "toggle_last", "load_next",
           "symbol", "first_bit", "second_bit", "held_half", "pin_first", "pin_second")
LANE_BOXES = [(1, 79, 8, 92), (1, 12, 8, 40), (118, 12, 125, 40), (118, 79, 125, 92)]
for lane, (x0, y0, x1, y1) in enumerate(LANE_BOXES):
    prefix = f"g_lane[{lane}].u_tx."
    box_flops((f"lane{lane}_gearbox", x0, y0, x1, y1), prefix,
              lambda cell_name, cell, prefix=prefix: cell_name[len(prefix):].startswith(GEARBOX))

for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
    print(f"region {name}: {counts[name]} cells in {tiles} tiles")
    if counts[name] == 0:
        raise SystemExit(f"region {name}: no cell matched")
