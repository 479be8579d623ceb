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
# Each lane's gearbox is placed on fixed sites beside the lane's pins before placement: the
# lane toggle, its two tx_fast samples and the load flag next to each other, the bit
# registers and the symbol register around them, and each pin pair's two pin registers in
# the row of its pin. A LUT that feeds a flip-flop's DI goes in the same slice. Left free,
# lane 0's toggle sample went to X22/Y66 while its rising-edge copy stayed by the pins, and
# the lane toggle to tx_fast crossing took up to 3.19 ns against its bound of 1.5 ns (run
# 24); these crossings are not timed by nextpnr, so the placer has no reason to keep them
# short. Boxes of eight columns for the same cells (run 26) kept the logic legalisation
# searching for 20 minutes on four seeds of six. The static placer treats cells bound
# before it starts as fixed.
FF_Z = (1, 5, 9, 13, 17, 21, 25, 29)       # FF0 and FF1 of slices A to D; the LUT is z - 1
NO_FABRIC_ROWS = {0, 1, 10, 22, 34, 46, 58, 70, 82, 94, 95}
# Rows of each lane's four data pins (doc/pinout.rst), the edge column of fabric beside
# them, the direction into the die and the row of the gearbox's centre.
LANE_SITES = [
    ([83, 86, 89, 92], 2, 1, 86),
    ([17, 20, 35, 38], 2, 1, 27),
    ([17, 20, 35, 38], 124, -1, 27),
    ([83, 86, 89, 92], 124, -1, 86),
]
bels_at = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) in ("TRELLIS_FF", "TRELLIS_COMB"):
        loc = ctx.getBelLocation(bel)
        bels_at[(loc.x, loc.y, loc.z)] = bel


def near(x0, dx, y0, columns, rows):
    tiles = [(x0 + dx * i, y0 + j) for i in range(columns) for j in range(-rows, rows + 1)]
    tiles = [t for t in tiles if t[1] not in NO_FABRIC_ROWS]
    return sorted(tiles, key=lambda t: (abs(t[0] - x0) + abs(t[1] - y0), t))


def place_fixed(cell_name, tiles):
    cell = ctx.cells[cell_name]
    # The LUT that drives DI goes in the same slice, so the flip-flop takes its output there.
    di = cell.ports["DI"].net if "DI" in cell.ports else None
    lut = di.driver.cell if di is not None and di.driver.cell is not None \
        and di.driver.cell.type == "TRELLIS_COMB" else None
    for x, y in tiles:
        for z in FF_Z:
            bel, lut_bel = bels_at.get((x, y, z)), bels_at.get((x, y, z - 1))
            if bel is None or not ctx.checkBelAvail(bel):
                continue
            if lut is not None and (lut.bel is not None or not ctx.checkBelAvail(lut_bel)):
                continue
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if lut is not None:
                ctx.bindBel(lut_bel, lut, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False) and (lut is None or ctx.isBelLocationValid(lut_bel, False)):
                return 1 + (lut is not None)
            ctx.unbindBel(bel)
            if lut is not None:
                ctx.unbindBel(lut_bel)
    raise SystemExit(f"no fixed site for {cell_name}")


GEARBOX_GROUPS = ("lane_toggle", "toggle_fall", "toggle_rise", "toggle_last", "load_next",
                  "first_bit", "second_bit", "held_half", "symbol")
for lane, (pin_rows, x0, dx, yc) in enumerate(LANE_SITES):
    prefix = f"g_lane[{lane}].u_tx."
    flops = []
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type == "TRELLIS_FF":
            flops.append(name)
    flops.sort()
    fixed = 0
    centre = near(x0, dx, yc, 4, 3)
    for group in GEARBOX_GROUPS:
        for name in flops:
            if name[len(prefix):].startswith(group + "_"):
                fixed += place_fixed(name, centre)
    # pin_first[k] and pin_second[k] drive the ODDRX1F of data pin k.
    for name in flops:
        rest = name[len(prefix):]
        if rest.startswith(("pin_first_", "pin_second_")):
            bit = int(ctx.cells[name].ports["Q"].net.name.rsplit("[", 1)[1].rstrip("]"))
            fixed += place_fixed(name, near(x0, dx, pin_rows[bit], 3, 2))
    # 45 flip-flops and the 10 LUTs that feed DI of lane_toggle, load_next and the bit registers
    print(f"fixed lane{lane}_gearbox: {fixed} cells")
    if fixed != 55:
        raise SystemExit(f"lane{lane}_gearbox: {fixed} cells fixed, 55 expected")

# LANE QUEUES
# Each lane queue's two DP16KD sit in the block RAM row through the lane's pins, nearest
# the lane's edge. Left free, the queues of lanes 0 and 3 went there on every seed of run 27,
# but those of lanes 1 and 2 went to rows 22 to 70 anywhere from X 10 to X 120, and lane 2's
# read side spread from X72/Y3 to X112/Y39 and missed clk_lane at 86.2 MHz on seed 1.
LANE_QUEUE_ROWS = [82, 22, 22, 82]
ram_bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        ram_bels.append(bel)
for lane, row in enumerate(LANE_QUEUE_ROWS):
    edge = LANE_SITES[lane][1]
    sites = [bel for bel in ram_bels if ctx.getBelLocation(bel).y == row]
    sites.sort(key=lambda bel: (abs(ctx.getBelLocation(bel).x - edge), ctx.getBelLocation(bel).z))
    rams = []
    for name, cell in ctx.cells:
        if name.startswith(f"g_lane[{lane}].u_tx.u_queue.") and cell.type == "DP16KD":
            rams.append(name)
    for name in sorted(rams):
        free = [bel for bel in sites if ctx.checkBelAvail(bel)]
        if not free:
            raise SystemExit(f"no block RAM site in row {row} for {name}")
        ctx.bindBel(free[0], ctx.cells[name], STRENGTH_USER)
    print(f"fixed lane{lane}_queue: {len(rams)} DP16KD in row {row}")
    if len(rams) != 2:
        raise SystemExit(f"lane{lane}_queue: {len(rams)} DP16KD, 2 expected")

for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
    print(f"region {name}: {counts[name]} cells in {tiles} tiles")
    if counts[name] == 0:
        raise SystemExit(f"region {name}: no cell matched")
