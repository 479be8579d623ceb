# nextpnr --pre-place script: the floorplan of doc/floorplan.rst as placement regions.
#
# Cells are taken by name. Yosys names a LUT after one of its nets, so some LUTs of the
# hit router are named after a link's link_up net, and those are left free.

import collections
import os
import re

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

# SITE AND CELL TABLES
# The device's bels and the netlist's cells are each walked once here, and every step below
# works from these tables.
bels_at = {}
ram_sites = {}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type in ("TRELLIS_FF", "TRELLIS_COMB"):
        loc = ctx.getBelLocation(bel)
        bels_at[(loc.x, loc.y, loc.z)] = bel
    elif bel_type == "DP16KD":
        loc = ctx.getBelLocation(bel)
        ram_sites[(loc.x, loc.y)] = bel
fabric_tiles = {(x, y) for x, y, z in bels_at}
FABRIC_X = (min(x for x, y in fabric_tiles), max(x for x, y in fabric_tiles))
FABRIC_Y = (min(y for x, y in fabric_tiles), max(y for x, y in fabric_tiles))
RAM_ROWS = sorted({y for x, y in ram_sites})

flops = []                # every TRELLIS_FF, for the flip-flop boxes and the fixed sites
rams = []                 # every DP16KD
pin_of = {}               # flip-flop name -> location of the I/O cell whose gearing it feeds
port_pins = {}            # top-level port bit -> location of its I/O cell
counts = {}
region_of = {}            # cell name -> region, for the carry chain step below
# The logic cells of a layer box leave the link boxes to the links, because the strict
# legalisation cannot take back a site that a layer's logic cell holds in a crowded link
# box. The layer's block RAM and multipliers keep the whole box. The logic region is the
# larger of two rectangles clear of the links, the box without the link columns or the box
# without the link rows: with the link boxes cut out of a region that is not a rectangle,
# the annealing after the legalisation made no progress in two hours on any seed of run
# 43, and with every layer box trimmed to the link columns the legalisation stalled on
# every seed of run 44.
LINK_BOXES = [box[1:5] for box in BOXES if box[0].startswith("link")]


def logic_rectangle(x0, y0, x1, y1):
    links = [l for l in LINK_BOXES if l[0] <= x1 and l[2] >= x0 and l[1] <= y1 and l[3] >= y0]
    if not links:
        return x0, y0, x1, y1
    left = [l for l in links if l[0] <= x0]
    right = [l for l in links if l[2] >= x1]
    by_columns = (max([l[2] + 1 for l in left], default=x0), y0,
                  min([l[0] - 1 for l in right], default=x1), y1)
    top, bottom = min(l[1] for l in links), max(l[3] for l in links)
    by_rows = (x0, y0, x1, top - 1) if top - y0 >= y1 - bottom else (x0, bottom + 1, x1, y1)
    area = lambda r: (r[2] - r[0] + 1) * (r[3] - r[1] + 1)
    return max(by_columns, by_rows, key=area)


for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0
    if name.startswith("layer"):
        logic = logic_rectangle(x0, y0, x1, y1)
        ctx.createRectangularRegion(name + "_logic", *logic)
        print(f"region {name}_logic: columns {logic[0]} to {logic[2]}, rows {logic[1]} to {logic[3]}")


Tile = collections.namedtuple("Tile", "x y")


# The packer leaves an I/O cell's site from the LPF as a BEL attribute (X65/Y0/PIOB).
def bel_location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
    if match is None:
        raise SystemExit(f"{cell.name}: unparsed BEL attribute {cell.attrs['BEL']}")
    return Tile(int(match.group(1)), int(match.group(2)))


for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flops.append(cell_name)
    elif cell.type == "DP16KD":
        rams.append(cell_name)
    elif cell.type in ("IOLOGIC", "SIOLOGIC") and "BEL" in cell.attrs:
        for port in ("TXDATA0", "TXDATA1"):
            net = cell.ports[port].net if port in cell.ports else None
            if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF":
                pin_of[net.driver.cell.name] = bel_location(cell)
    elif cell.type == "TRELLIS_IO" and "BEL" in cell.attrs and cell_name.endswith("$tr_io"):
        port_pins[cell_name[:-len("$tr_io")]] = bel_location(cell)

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
        region = name + "_logic" if name.startswith("layer") and cell.type in FABRIC else name
        ctx.constrainCellToRegion(cell_name, region)
        region_of[cell_name] = region
        counts[name] += 1
        break
flops.sort()
rams.sort()

# BOXES OF FLIP-FLOPS AND THEIR LUTS
# nextpnr's Python API cannot walk a net's users, so a LUT is taken when it drives an
# input of one of the boxed flip-flops and carries the unit's prefix. prefix is a string or
# a tuple of strings.
def box_flops(box, prefix, flop):
    ctx.createRectangularRegion(*box)
    taken = set()
    for cell_name in flops:
        cell = ctx.cells[cell_name]
        if not cell_name.startswith(prefix) or not flop(cell):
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
        region_of[cell_name] = box[0]
    counts[box[0]] = len(taken)
    BOXES.append(box + ((), (), False))


def clocked_by(*clocks):
    def flop(cell):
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

# FIXED SITES BESIDE THE PINS
# Each lane's gearbox and the SRAM controller's phase toggle are placed on fixed sites beside
# their pins before placement. The sites are found from the I/O cells that the netlist and
# the LPF give, so they follow the pin plan. Left free, lane 0's toggle sample went to
# X22/Y66 while its rising-edge copy stayed by the pins, and the lane toggle to tx_fast
# crossing took up to 3.19 ns against its bound of 1.5 ns (run 24); these crossings are not
# timed by nextpnr, so the placer has no reason to keep them short. Boxes of eight columns
# for the same cells (run 26) kept the logic legalisation searching for 20 minutes on four
# seeds of six. The static placer treats cells bound before it starts as fixed.
FF_Z = (1, 5, 9, 13, 17, 21, 25, 29)       # FF0 and FF1 of slices A to D; the LUT is z - 1

# Every fixed flip-flop and LUT must lie at most REACH_IN tiles in from the I/O tile of the
# pin it serves, and along the edge within REACH_ALONG tiles of that pin. A gearbox's
# shared registers serve all four data pins of their lane and must lie within
# GEARBOX_REACH_ALONG of each. A lane queue's block RAM must lie within QUEUE_REACH
# columns of its lane's pins.
REACH_IN = 5
REACH_ALONG = 3
GEARBOX_REACH_ALONG = 15
QUEUE_REACH = 10


def inward(pin):
    if pin.x < FABRIC_X[0]:
        return FABRIC_X[0], pin.y, (1, 0)
    if pin.x > FABRIC_X[1]:
        return FABRIC_X[1], pin.y, (-1, 0)
    if pin.y < FABRIC_Y[0]:
        return pin.x, FABRIC_Y[0], (0, 1)
    if pin.y > FABRIC_Y[1]:
        return pin.x, FABRIC_Y[1], (0, -1)
    raise SystemExit(f"pin at X{pin.x}/Y{pin.y} is not on an edge of the die")


def near(x0, y0, direction, depth, spread):
    dx, dy = direction
    tiles = [(x0 + dx * i + dy * j, y0 + dy * i + dx * j)
             for i in range(depth) for j in range(-spread, spread + 1)]
    tiles = [tile for tile in tiles if tile in fabric_tiles]
    return sorted(tiles, key=lambda tile: (abs(tile[0] - x0) + abs(tile[1] - y0), tile))


def reach(site, pin):
    if pin.x < FABRIC_X[0] or pin.x > FABRIC_X[1]:
        return abs(site.x - pin.x), abs(site.y - pin.y)
    return abs(site.y - pin.y), abs(site.x - pin.x)


def check_beside(unit, cells, pins, along_limit):
    for cell_name in cells:
        site = ctx.getBelLocation(ctx.cells[cell_name].bel)
        for pin in pins:
            depth, along = reach(site, pin)
            if depth > REACH_IN or along > along_limit:
                raise SystemExit(f"{unit}: {cell_name} at X{site.x}/Y{site.y} is {depth} tiles in and "
                                 f"{along} along from its pin at X{pin.x}/Y{pin.y}, "
                                 f"limits {REACH_IN} and {along_limit}")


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
                return [cell_name] + ([lut.name] if lut is not None else [])
            ctx.unbindBel(bel)
            if lut is not None:
                ctx.unbindBel(lut_bel)
    raise SystemExit(f"no fixed site for {cell_name}")


# LANE GEARBOXES
# Around the lane's centre, nearest first: the lane toggle, its two tx_fast samples and the
# load flag, then the bit registers and the symbol register. Each pin pair's two pin
# registers go beside the I/O cell that they feed. The centre row lies halfway between the
# lane's outer data pins.
GEARBOX_GROUPS = ("lane_toggle", "toggle_fall", "toggle_rise", "toggle_last", "load_next",
                  "first_bit", "second_bit", "held_half", "symbol")
lane_pins = []
for lane in range(4):
    prefix = f"g_lane[{lane}].u_tx."
    pin_flops = [name for name in flops if name.startswith(prefix)
                 and name[len(prefix):].startswith(("pin_first_", "pin_second_"))]
    data_pins = {}
    for name in pin_flops:
        if name not in pin_of:
            raise SystemExit(f"lane{lane}_gearbox: {name} feeds no I/O cell")
        data_pins[(pin_of[name].x, pin_of[name].y)] = pin_of[name]
    if len(data_pins) != 4:
        raise SystemExit(f"lane{lane}_gearbox: {len(data_pins)} data pins found, 4 expected")
    pins = sorted(data_pins.values(), key=lambda pin: pin.y)
    lane_pins.append(pins)
    x0, y0, direction = inward(pins[0])
    centre_row = (pins[0].y + pins[-1].y) // 2

    fixed = []
    centre = near(x0, centre_row, direction, 4, 3)
    shared = []
    for group in GEARBOX_GROUPS:
        for name in flops:
            if name.startswith(prefix) and name[len(prefix):].startswith(group + "_"):
                shared += place_fixed(name, centre)
    check_beside(f"lane{lane}_gearbox", shared, pins, GEARBOX_REACH_ALONG)
    fixed += shared

    for name in pin_flops:
        pin = pin_of[name]
        x0, y0, direction = inward(pin)
        cells = place_fixed(name, near(x0, y0, direction, 3, 2))
        check_beside(f"lane{lane}_gearbox", cells, [pin], REACH_ALONG)
        fixed += cells
    # 45 flip-flops and the 10 LUTs that feed DI of lane_toggle, load_next and the bit registers
    print(f"fixed lane{lane}_gearbox: {len(fixed)} cells, centre row {centre_row}")
    if len(fixed) != 55:
        raise SystemExit(f"lane{lane}_gearbox: {len(fixed)} cells fixed, 55 expected")

# SRAM CONTROLLER PHASE TOGGLE
# The toggle, its two tx_fast samples, the previous sample and mid_next sit beside the
# sram_clk pin, whose ODDRX1F takes the last load enable copy and which lies near the middle
# of the SRAM pins, so mid_next reaches the copies at both ends of the top banks. Left free,
# its crossing routed 0.885 to 1.092 ns against the 1.14 ns bound on the seeds of run 28.
SRAM_GROUPS = ("lane_toggle", "toggle_fall", "toggle_rise", "toggle_last", "mid_next")
prefix = "u_spy.u_sram."
clock_pin = port_pins.get("sram_clk")
if clock_pin is None:
    raise SystemExit("sram_toggle: no I/O cell for sram_clk")
x0, y0, direction = inward(clock_pin)
tiles = near(x0, y0, direction, 4, REACH_ALONG)
fixed = []
for group in SRAM_GROUPS:
    for name in flops:
        if name.startswith(prefix) and name[len(prefix):].startswith(group + "_"):
            fixed += place_fixed(name, tiles)
check_beside("sram_toggle", fixed, [clock_pin], REACH_ALONG)
# 5 flip-flops and the 2 LUTs that feed DI of lane_toggle and mid_next
print(f"fixed sram_toggle: {len(fixed)} cells beside sram_clk at X{clock_pin.x}/Y{clock_pin.y}")
if len(fixed) != 7:
    raise SystemExit(f"sram_toggle: {len(fixed)} cells fixed, 7 expected")

# LANE QUEUES
# Each lane queue's two DP16KD sit in the block RAM row nearest the lane's centre, at the
# sites nearest the lane's edge. Left free, the queues of lanes 0 and 3 went there on every
# seed of run 27, but those of lanes 1 and 2 went to rows 22 to 70 anywhere from X 10 to
# X 120, and lane 2's read side spread from X72/Y3 to X112/Y39 and missed clk_lane at
# 86.2 MHz on seed 1.
for lane, pins in enumerate(lane_pins):
    edge = pins[0].x
    middle = sum(pin.y for pin in pins) / len(pins)
    row = min(RAM_ROWS, key=lambda y: abs(y - middle))
    sites = sorted(((x, y) for x, y in ram_sites if y == row), key=lambda site: (abs(site[0] - edge), site))
    queue = [name for name in rams if name.startswith(f"g_lane[{lane}].u_tx.u_queue.")]
    for name in queue:
        free = [site for site in sites if ctx.checkBelAvail(ram_sites[site])]
        if not free or abs(free[0][0] - edge) > QUEUE_REACH:
            raise SystemExit(f"lane{lane}_queue: no block RAM site in row {row} within "
                             f"{QUEUE_REACH} columns of X{edge} for {name}")
        ctx.bindBel(ram_sites[free[0]], ctx.cells[name], STRENGTH_USER)
    print(f"fixed lane{lane}_queue: {len(queue)} DP16KD in row {row}")
    if len(queue) != 2:
        raise SystemExit(f"lane{lane}_queue: {len(queue)} DP16KD, 2 expected")

# OCCUPANCY COUNTERS
# Each layer's counter block RAM is left to the placer, which puts it in a free site of the
# block RAM rows (doc/floorplan.rst, Block RAM sites). Bound to the sites of that list before
# placement, the logic legalisation stalled on seeds 2, 3, 4 and 6 of run 30, and with the
# counters free it ended on every seed of run 31. Layer 1's counter module is built with FAR set,
# because row 22 right, beside its store, is full. Each layer must still have exactly one
# counter block. JROI_NO_COUNTERS=1 lets a netlist without any counter block through, for
# place and route of older RTL. The release flow never sets it.
counter_rams = [[name for name in rams if name.startswith(f"u_core.g_store[{layer}].u_counters.")]
                for layer in range(len(LAYER_BOXES))]
if not any(counter_rams) and os.environ.get("JROI_NO_COUNTERS") == "1":
    print("counters: no counter block in the netlist, skipped by JROI_NO_COUNTERS=1")
else:
    for layer in range(len(LAYER_BOXES)):
        if len(counter_rams[layer]) != 1:
            raise SystemExit(f"layer{layer}_counters: {len(counter_rams[layer])} DP16KD, 1 expected")
        print(f"counters of layer {layer}: {counter_rams[layer][0]}, placed freely")

# CARRY CHAINS
# A carry chain is placed as one piece, but a box can hold only part of one: the packer
# starts and ends chains with logic cells of its own ($nextpnr_CCU2C_*), which no name prefix
# takes, and each CCU2C becomes two logic cells, of which the flip-flop boxes take the one
# that feeds a flip-flop. The strict legalisation then searches without end for a site of
# such a chain (run 38, 1,212 cell pairs split across a box edge). Every cell of a chain
# that has a boxed cell therefore goes into that box.
chain_parent = {}


def chain_root(name):
    while chain_parent.setdefault(name, name) != name:
        chain_parent[name] = chain_parent[chain_parent[name]]
        name = chain_parent[name]
    return name


for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or "FCO" not in cell.ports or cell.ports["FCO"].net is None:
        continue
    for user in cell.ports["FCO"].net.users:
        if user.cell is not None and user.port == "FCI":
            chain_parent[chain_root(user.cell.name)] = chain_root(cell_name)

chain_region = {}
for cell_name in chain_parent:
    if cell_name in region_of:
        root = chain_root(cell_name)
        if chain_region.setdefault(root, region_of[cell_name]) != region_of[cell_name]:
            raise SystemExit(f"{cell_name}: carry chain in regions {chain_region[root]} and "
                             f"{region_of[cell_name]}")
added = 0
for cell_name in chain_parent:
    root = chain_root(cell_name)
    if root in chain_region and cell_name not in region_of:
        ctx.constrainCellToRegion(cell_name, chain_region[root])
        region_of[cell_name] = chain_region[root]
        counts[chain_region[root].removesuffix("_logic")] += 1
        added += 1
print(f"carry chains: {added} cells joined the box of their chain")

for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
    print(f"region {name}: {counts[name]} cells in {tiles} tiles")
    if counts[name] == 0:
        raise SystemExit(f"region {name}: no cell matched")
