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

# BRIDGE MASTER SIDES
# The eth_clk flip-flops of both register bridges, and the bridge LUTs that feed them, sit
# in one box above the host port. Left free, the placer pulled each bridge's state towards its
# target side, up to 80 tiles from the request and reset registers beside it (run 14).
BRIDGE_BOX = ("bridge_master", 56, 79, 84, 92)
BRIDGE_PREFIXES = ("u_lane_bridge.", "u_core_bridge.")
ctx.createRectangularRegion(*BRIDGE_BOX)
counts[BRIDGE_BOX[0]] = 0


def eth_flop(cell):
    clock = cell.ports["CLK"].net if cell.type == "TRELLIS_FF" else None
    return clock is not None and clock.name == "clk_eth"


# nextpnr's Python API cannot walk a net's users, so a LUT is taken when it drives an
# input of one of the boxed flip-flops.
taken = set()
for cell_name, cell in ctx.cells:
    if not cell_name.startswith(BRIDGE_PREFIXES) or not eth_flop(cell):
        continue
    taken.add(cell_name)
    for port in ("DI", "M", "CE", "LSR"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB" and driver.name.startswith(BRIDGE_PREFIXES):
            taken.add(driver.name)
for cell_name in sorted(taken):
    ctx.constrainCellToRegion(cell_name, BRIDGE_BOX[0])
counts[BRIDGE_BOX[0]] = len(taken)
BOXES.append(BRIDGE_BOX + ((), (), False))

# SEED RECEIVER
# The seed domain's flip-flops, and the LUTs that feed them, sit in one box beside the seed
# pins. Left free, the record logic went to the top of the die with the seed FIFO while the
# eye search and the alignment stayed by the pins, and paths between them took up to 11.6 ns
# of route (run 22). The FIFO's core side is left free.
SEED_BOX = ("seed", 90, 79, 124, 92)
SEED_CLOCKS = ("u_seed.clk_seed", "u_seed.clk_seed_fast")
ctx.createRectangularRegion(*SEED_BOX)


def seed_flop(cell):
    clock = cell.ports["CLK"].net if cell.type == "TRELLIS_FF" else None
    return clock is not None and clock.name in SEED_CLOCKS


seed_taken = set()
for cell_name, cell in ctx.cells:
    if not cell_name.startswith("u_seed.") or not seed_flop(cell):
        continue
    seed_taken.add(cell_name)
    for port in ("DI", "M", "CE", "LSR"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB" and driver.name.startswith("u_seed."):
            seed_taken.add(driver.name)
for cell_name in sorted(seed_taken):
    ctx.constrainCellToRegion(cell_name, SEED_BOX[0])
counts[SEED_BOX[0]] = len(seed_taken)
BOXES.append(SEED_BOX + ((), (), False))

for name, x0, y0, x1, y1, prefixes, excluded, hard in BOXES:
    tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
    print(f"region {name}: {counts[name]} cells in {tiles} tiles")
    if counts[name] == 0:
        raise SystemExit(f"region {name}: no cell matched")
