"""Holds a placed level and the flow's settings to the floorplan and scan targets; exits non-zero on any miss.

Run under openroad -python with FLOW_DIR, LEVEL, REV, OUT and INPUT set.
"""
import os
import pathlib
import re
import sys
import tomllib

from openroad import Design, Tech

# Targets
# Utilization is the spec's: placed cells with buffers, clock cells and taps, without fill or decap, over the
# core less the macros. At placement it must leave the growth to come, and an outline more than 12 points
# above the need is oversized.
UTILIZATION = {
    ("crux_sched", "base"): 51.0, ("crux_sched", "final"): 55.0,
    ("crux_merge", "base"): 53.0, ("crux_merge", "final"): 56.0,
}
UTILIZATION_SLACK = 12.0
# Chain counts are crux_pkg's; the top's two AXI chains are the plan's.
PACKAGE = pathlib.Path("rtl/crux_pkg.sv").read_text()


def package_value(name):
    found = re.search(rf"localparam int {name} = (\d+);", PACKAGE)
    if not found:
        sys.exit(f"target MISS crux_pkg has no {name}")
    return int(found.group(1))


TOP_CHAINS = package_value("TOP_SCAN_CHAINS")
CHAINS = {"crux_sched": {"clk": package_value("SCHED_SCAN_CHAINS")},
          "crux_merge": {"clk": package_value("MERGE_SCAN_CHAINS")},
          "crux_pmu": {"clk": TOP_CHAINS - 2, "axi_clk": 2}}
CHAIN_LIMIT = 300
HOLD_ROOM_UM = 4.0

flow = os.environ["FLOW_DIR"]
level = os.environ["LEVEL"]
revision = os.environ["REV"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/kit.tcl; source {flow}/levels/{level}.tcl")
tech.readLef(design.evalTclString("set tech_lef"))
for lef in design.evalTclString("concat [cell_lefs $vt_flavours] $sram_lef").split():
    tech.readLef(lef)
for view in os.environ.get("VIEWS", "").split():
    tech.readLef(view + ".lef")
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
misses = []


def miss(text):
    misses.append(text)
    print(f"target MISS {text}")


def um(value):
    return value / dbu


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2


core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# Utilization
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in block.getInsts()
                if not i.getMaster().isBlock() and not i.getMaster().getName().startswith(("FILLER", "DECAP")))
macro_area = sum(um(m.getBBox().getDX()) * um(m.getBBox().getDY()) for m in macros)
free = um(core.dx()) * um(core.dy()) - macro_area
utilization = 100.0 * cell_area / free
target = UTILIZATION.get((level, revision))
if target is not None:
    if utilization > target:
        miss(f"utilization {utilization:.1f} % is over the {target:.0f} % target")
    elif utilization < target - UTILIZATION_SLACK:
        miss(f"utilization {utilization:.1f} % is more than {UTILIZATION_SLACK:.0f} points under the {target:.0f} %"
             " target: the outline is oversized")
print(f"target utilization {utilization:.1f} % (target {target})")

# Macros: orientation, corners and keep-outs
# An SRAM's pins are on its left edge in R0, so their edge must face the core's centre line.
halo = float(design.evalTclString("set macro_halo"))
rows = list(block.getRows())
blockages = [b for b in block.getBlockages() if b.isSoft()]
centre = (core.xMin() + core.xMax()) / 2
for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    if macro.getMaster().getName() != "fakeregfile_128x64":
        if macro.getOrient() != "R0":
            miss(f"partition {name} is placed {macro.getOrient()}, not R0")
        continue
    pin_x = [centre_x(term.getBBox()) for term in macro.getITerms() if term.getSigType() == "SIGNAL"]
    pins_left = sum(pin_x) / len(pin_x) < centre_x(box)
    faces_centre = pins_left == (centre_x(box) > centre)
    if not faces_centre:
        miss(f"{name} ({macro.getOrient()}) has its pin edge away from the centre")
    if level != "crux_pmu" and box.yMin() - core.yMin() > 0.05 * dbu:
        miss(f"{name} is not flush with the south edge of the core")
    if level == "crux_sched" and min(box.xMin() - core.xMin(), core.xMax() - box.xMax()) > 0.06 * dbu:
        miss(f"{name} is not flush with a side of the core")
    reach = int(halo * dbu) - 1
    for row in rows:
        area = row.getBBox()
        if (area.xMin() < box.xMax() + reach and box.xMin() - reach < area.xMax()
                and area.yMin() < box.yMax() + reach and box.yMin() - reach < area.yMax()):
            miss(f"row {row.getName()} runs into the {halo} um halo of {name}")
            break
    front = box.xMin() if pins_left else box.xMax()
    room = [b.getBBox() for b in blockages
            if b.getBBox().yMin() <= box.yMin() and b.getBBox().yMax() >= box.yMax()
            and (b.getBBox().xMax() <= front if pins_left else b.getBBox().xMin() >= front)]
    depth = max((um(r.xMax() - r.xMin()) for r in room), default=0.0)
    if depth < HOLD_ROOM_UM:
        miss(f"{name} has {depth:.2f} um of hold-buffer room in front of its pins, under {HOLD_ROOM_UM}")
    print(f"target macro {name} {macro.getOrient()} pins {'left' if pins_left else 'right'}, hold room {depth:.2f} um")

def buffered(net, depth=6):
    """The nets that a net reaches through the port and repair buffers and inverters on it, itself included."""
    nets = [net]
    if depth:
        for load in net.getITerms():
            inst = load.getInst()
            if not load.isInputSignal() or not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets += buffered(output.getNet(), depth - 1)
    return nets


def reached_through_buffers(net):
    return {each.getName() for each in buffered(net)}


def scan_inputs(net):
    return [t for each in buffered(net) for t in each.getITerms() if t.getMTerm().getName() == "SI"]


# This level's chains start at the scan_in bits that reach no partition pin.
partitions = {inst.getName() for inst in macros if inst.getMaster().getName() != "fakeregfile_128x64"}
scan_bits = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith("scan_in[") or bterm.getNet() is None:
        continue
    reached = {t.getInst().getName() for each in buffered(bterm.getNet()) for t in each.getITerms()}
    if not reached & partitions:
        scan_bits.append(int(name[len("scan_in["):-1]))

# Pin sides
# The side of each port by its name: the plan's port edges at every level.
SIDES = {
    "crux_sched": [("sched_", "N"), ("scan_in", "N"), ("scan_out", "N"), ("", "S")],
    "crux_merge": [("src0_", "W"), ("src1_", "W"), ("src2_", "E"), ("src3_", "E"), ("scan_in", "N"),
                   ("scan_out", "N"), ("reg_", "W"), ("ts_value", "W"), ("rst_n", "W"), ("shared_event", "E"),
                   ("scan_en", "E"), ("trace_", "S"), ("clk", "S")],
    "crux_pmu": [("sched", "N"), ("shared_", "E"), ("trace_", "S"), ("axi_", "W"), ("clk", "S"), ("rst_n", "S"),
                 ("scan_en", "W"), ("scan_", "N"), ("", "S")],
}


def side_of(box):
    if box.yMax() >= die.yMax():
        return "N"
    if box.yMin() <= die.yMin():
        return "S"
    if box.xMin() <= die.xMin():
        return "W"
    return "E"


def scan_bit(name):
    return int(name[name.index("[") + 1:name.index("]")]) if "[" in name else -1


wrong = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    want = next(side for prefix, side in SIDES[level] if name.startswith(prefix))
    if level == "crux_pmu" and name.startswith("scan_") and scan_bit(name) in scan_bits:
        want = "W"
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        miss(f"port {name} is not placed")
        continue
    got = side_of(boxes[0])
    if got != want:
        wrong += 1
        if wrong <= 10:
            miss(f"port {name} is on the {got} edge, not {want}")
if level != "crux_pmu":
    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    if abs(centre_x(clock) - centre_x(die)) > dbu:
        miss(f"clk is {um(centre_x(clock) - centre_x(die)):.2f} um off the middle of the south edge")
print(f"target pin sides: {wrong} ports on a wrong edge")

# Scan chains, traced in the database from each scan_in to its scan_out
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
seen = set()
per_clock = {}


def clock_root(net):
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


for bit in sorted(scan_bits):
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    if scan_in is None or scan_out is None:
        miss(f"scan port bit {bit} is missing")
        continue
    net = scan_in.getNet()
    length = 0
    clocks = set()
    while True:
        loads = scan_inputs(net)
        if not loads:
            break
        if len(loads) > 1:
            miss(f"chain {bit} forks at net {net.getName()}")
            break
        flop = loads[0].getInst()
        if flop.getName() in seen:
            miss(f"chain {bit} loops at {flop.getName()}")
            break
        seen.add(flop.getName())
        clocks.add(clock_root(flop.findITerm("CLK").getNet()))
        length += 1
        net = flop.findITerm("QN").getNet()
    if scan_out.getNet() is None or scan_out.getNet().getName() not in reached_through_buffers(net):
        miss(f"chain {bit} does not end on scan_out[{bit}]")
    if len(clocks) != 1:
        miss(f"chain {bit} mixes clocks {sorted(clocks)}")
    if length > CHAIN_LIMIT:
        miss(f"chain {bit} holds {length} flops, over {CHAIN_LIMIT}")
    if length == 0:
        miss(f"chain {bit} is empty")
    for clock in clocks:
        per_clock[clock] = per_clock.get(clock, 0) + 1
    print(f"target chain {bit}: {length} flops on {','.join(sorted(clocks))}")
if per_clock != CHAINS[level]:
    miss(f"chains by clock are {per_clock}, not {CHAINS[level]}")
outside = len(flops) - len(seen)
if outside:
    miss(f"{outside} scan flops are in no chain")

# Routing layers
# The flow's top layer must be the one that the locked limits allow, and no pin or supply shape may lie above it.
limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())["routing"]
top_layer = design.evalTclString("set top_routing_layer")
if top_layer != limits["top_layer"]:
    miss(f"flow's top routing layer {top_layer} is not the limits' {limits['top_layer']}")
allowed = tech.getDB().getTech().findLayer(limits["top_layer"]).getRoutingLevel()
supply_allowed = tech.getDB().getTech().findLayer(limits["top_supply_layer"]).getRoutingLevel()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            ceiling = supply_allowed if bterm.getSigType() in ("POWER", "GROUND") else allowed
            if layer.getRoutingLevel() > ceiling:
                miss(f"port {bterm.getName()} has a pin on {layer.getName()}")
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > supply_allowed:
                miss(f"supply {net.getName()} has a wire on {layer.getName()}")
                break
print(f"target routing layers: signals to {top_layer}, supplies to {limits['top_supply_layer']}")

print(f"target result: {len(misses)} misses")
sys.exit(1 if misses else 0)
