# Runs inside nextpnr-ecp5 (--run) on a routed netlist. Walks the route of each lane clock
# net back from every lane I/O cell to the DCCA and writes nextpnr's delay of each pip.
import json
import os
import re

NETS = ("clk_fast", "clk_fast90")
SINKS = re.compile(r"lane_(data|clk)\[\d+\]\$tr_io\$IOL\Z")


def location(name):
    x, y = re.match(r"X(\d+)/Y(\d+)/", name).groups()
    return int(x), int(y)


def basename(name):
    return name.split("/", 2)[2]


def fixed_hop(routes, wire):
    # The global router binds a branch tap, a spine tap and a spine entry without a pip, so
    # the walk jumps to the bound wire that drives them: the branch driver in the same row,
    # the spine driver in the next column and nearest row, or the quadrant wire whose pip
    # lies in the same row and nearest in x.
    x, y = location(wire)
    name = basename(wire)
    driven = [w for w, pip in routes.items() if pip]

    branch = re.fullmatch(r"G_HPBX(\d+)", name)
    if branch:
        pattern = re.compile(rf"[LR]_HPBX{branch.group(1)}\Z")
        candidates = [w for w in driven if pattern.match(basename(w)) and location(w)[1] == y]
        return min(candidates, key=lambda w: abs(location(w)[0] - x), default=None)

    spine = re.fullmatch(r"G_VPTX(\d+)", name)
    if spine:
        pattern = re.compile(rf"G_VPTX{spine.group(1)}\Z")
        candidates = [w for w in driven if pattern.match(basename(w)) and abs(location(w)[0] - x) <= 1]
        return min(candidates, key=lambda w: abs(location(w)[1] - y), default=None)

    if re.fullmatch(r"G_HPRX\d+", name):
        pattern = re.compile(r"G_[UL][LR]PCLK\d+\Z")
        candidates = [w for w in driven if pattern.match(basename(w)) and location(routes[w])[1] == y]
        return min(candidates, key=lambda w: abs(location(routes[w])[0] - x), default=None)
    return None


def walk(net, sink_wire, source_wire):
    routes = {}
    for item in net.wires:
        pip = item.second.pip
        routes[str(item.first)] = str(pip) if pip is not None and str(pip) else None
    if sink_wire not in routes:
        raise RuntimeError(f"{net.name}: sink wire {sink_wire} not routed")

    delay, pips, hops, path = 0, 0, 0, [sink_wire]
    wire = sink_wire
    while wire != source_wire:
        pip = routes.get(wire)
        if pip is None:
            jump = fixed_hop(routes, wire)
            if jump is None or jump in path:
                raise RuntimeError(f"{net.name}: route from {sink_wire} stops at {wire}")
            hops += 1
            wire = jump
        else:
            delay += ctx.getPipDelay(pip).maxDelay()
            pips += 1
            wire = str(ctx.getPipSrcWire(pip))
        path.append(wire)
        if len(path) > 64:
            raise RuntimeError(f"{net.name}: route from {sink_wire} does not reach {source_wire}")
    return {"delay_ps": delay, "pips": pips, "fixed_hops": hops, "path": path}


result = {}
for net_name in NETS:
    net = ctx.nets[net_name]
    driver = net.driver.cell
    source_wire = str(ctx.getBelPinWire(driver.bel, net.driver.port))
    sinks = {}
    for user in net.users:
        cell = user.cell
        if not SINKS.match(cell.name):
            continue
        bel = str(cell.bel)
        sink_wire = re.sub(r"IOLOGIC([A-D])\Z", r"JCLK\1_IOLOGIC", bel)
        sinks[cell.name] = walk(net, sink_wire, source_wire)
    result[net_name] = {"driver": driver.name, "sinks": sinks}

with open(os.environ["IO_ROUTED_CLOCKS"], "w") as out:
    json.dump(result, out, indent=1)
