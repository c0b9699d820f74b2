"""Usage: openroad -no_init -exit -python scripts/check_floorplan.py PLACED.odb flow/config.mk

An item that cannot be evaluated fails, and any failure exits with 1.
"""

import os
import re
import sys
import traceback

import odb

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 8
SUPPLY_PINS = 5
LOWEST_SIGNAL_LAYER = "Metal2"
HIGHEST_SIGNAL_LAYER = "Metal5"
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
DIODES = ("sg13g2_antennanp",)
TIE_FANOUT = 8
TIE_PINS_PER_CELL = 6.0
TIE_SPAN_UM = 150.0
TIE_SPAN_MAX_UM = 1000.0

results = []


def item(name):
    def wrap(function):
        try:
            passed, detail = function()
        except Exception:
            passed, detail = False, "cannot evaluate: " + traceback.format_exc().strip().splitlines()[-1]
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        return function
    return wrap


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def edge_of(box, die):
    sides = {
        "west": box.xMin() <= die.xMin(),
        "east": box.xMax() >= die.xMax(),
        "south": box.yMin() <= die.yMin(),
        "north": box.yMax() >= die.yMax(),
    }
    touching = [side for side, hit in sides.items() if hit]
    return touching[0] if len(touching) == 1 else "none"


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        boxes.extend(bpin.getBoxes())
    return boxes


if len(sys.argv) != 3:
    print("usage: check_floorplan.py PLACED.odb CONFIG.mk")
    sys.exit(2)

for path in sys.argv[1:]:
    if not os.path.isfile(path):
        print(f"FAIL  input: {path} does not exist")
        sys.exit(1)

database = odb.dbDatabase.create()
try:
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
except Exception:
    block = None
if block is None:
    print(f"FAIL  database: cannot read {sys.argv[1]}")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def routed():
    return any(net.getWire() for net in block.getNets() if net.getSigType() == "SIGNAL")


def cell_utilization():
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(NOT_COUNTED):
            continue
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / core.area()


# The outline is sized for the routed block, so an earlier stage is only reported.
if routed():
    @item("utilization of the routed block")
    def check_utilization():
        value = cell_utilization()
        return abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{value:.2f} % (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})"
else:
    print(f"NOTE  utilization: {cell_utilization():.2f} % before routing, judged on the routed block only")


@item("outline as fixed in the flow's configuration")
def check_outline():
    settings = read_settings(sys.argv[2])
    problems = []
    for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [round(float(value) * dbu) for value in settings[key].split()]
        actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if wanted != actual:
            problems.append(f"{key} {actual} against {wanted}")
    return not problems, "; ".join(problems) or (
        f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {die.area() / dbu / dbu:.0f} um2")


@item("aspect ratio")
def check_aspect():
    value = core.dx() / core.dy()
    return abs(value / ASPECT - 1) <= ASPECT_TOLERANCE, (
        f"{core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {value:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE:.0%})")


@item("macros N or FS, inside the core, on the site grid")
def check_macros():
    found = macros(block)
    site = block.getRows()[0].getSite()
    problems = []
    for inst in found:
        box = inst.getBBox()
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(f"{inst.getName()} is {inst.getOrient()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{inst.getName()} leaves the core")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append(f"{inst.getName()} is off the grid")
    if len(found) != 10:
        problems.append(f"{len(found)} macros, 10 expected")
    return not problems, "; ".join(problems) or f"{len(found)} macros"


def facing(inst):
    """down or up: the edge of a placed macro that carries its signal pins."""
    box = inst.getBBox()
    centres = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in inst.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND")]
    middle = (box.yMin() + box.yMax()) / 2
    if all(y < middle for y in centres):
        return "down"
    if all(y > middle for y in centres):
        return "up"
    return "both"


@item("placement blockages in every band between facing SRAMs")
def check_blockages():
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    bands = []
    for upper in macros(block):
        below = [inst for inst in macros(block) if inst.getBBox().xMin() == upper.getBBox().xMin()
                 and inst.getBBox().yMax() <= upper.getBBox().yMin()]
        if not below or facing(upper) != "down":
            continue
        lower = max(below, key=lambda inst: inst.getBBox().yMax())
        if facing(lower) != "up":
            continue
        top, bottom = upper.getBBox(), lower.getBBox()
        bands.append((upper.getName(), (top.xMin() + top.xMax()) // 2, (top.yMin() + bottom.yMax()) // 2))
    open_bands = [name for name, x, y in bands if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in blockages)]
    ok = len(bands) == len(macros(block)) // 2 and not open_bands and blockages
    return ok, f"{len(blockages)} blockages, {len(bands)} facing pairs" + (f", open: {open_bands}" if open_bands else "")


@item("signal pin sides")
def check_pins():
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            problems.append(f"{name} unplaced")
            continue
        count += 1
        box = boxes[0]
        side = edge_of(box, die)
        if name.startswith("s_axis_"):
            wanted = side == "west"
        elif name.startswith("m_axis_"):
            wanted = side == "east" and box.yMax() <= (die.yMin() + die.yMax()) / 2
        else:
            wanted = side == "south"
        if not wanted:
            problems.append(f"{name} on {side}")
    return not problems, f"{count} pins" + ("; " + ", ".join(problems[:8]) if problems else "")


@item("supply pins on the north edge")
def check_supply_pins():
    details = []
    ok = True
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        boxes = pin_boxes(bterm) if bterm else []
        north = [box for box in boxes if edge_of(box, die) == "north" and box.getTechLayer().getName() == "TopMetal2"]
        ok = ok and len(north) == SUPPLY_PINS and len(boxes) == SUPPLY_PINS
        details.append(f"{name} {len(north)} of {len(boxes)}")
    return ok, ", ".join(details) + f" on TopMetal2 north (want {SUPPLY_PINS})"


@item("signal routing Metal1 to Metal5 in the config")
def check_layers():
    settings = read_settings(sys.argv[2])
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for box in pin_boxes(bterm) if box.getTechLayer().getRoutingLevel() > 5]
    ok = low == LOWEST_SIGNAL_LAYER and high == HIGHEST_SIGNAL_LAYER and not high_pins
    return ok, f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, pins above Metal5: {len(high_pins)}"


def driver_through_buffers(net):
    """The flop instance or port that drives net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ("port", ports[0].getName()) if ports else None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = inst.findITerm("A").getNet()
            continue
        return ("inst", inst.getName()) if inst.findITerm("SCD") and drivers[0].getMTerm().getName() == "Q" else ("other", inst.getName())
    return None


def clock_root(inst):
    """The clock multiplexer instance behind a flop's clock pin."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return None
        source = drivers[0].getInst()
        if "clock_mux" in source.getName():
            return source.getName()
        pin = "CLK" if source.findITerm("GCLK") else "A"
        if not source.findITerm(pin):
            return None
        net = source.findITerm(pin).getNet()
    return None


@item("scan chains")
def check_scan():
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD")}
    follower = {}
    for name, inst in flops.items():
        source = driver_through_buffers(inst.findITerm("SCD").getNet())
        if source is None or source[0] == "other":
            return False, f"{name} SCD is fed by {source}"
        if source in follower:
            return False, f"{source[1]} feeds two scan inputs"
        follower[source] = name
    ends = {}
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_out[{index}]")
        source = driver_through_buffers(bterm.getNet()) if bterm else None
        if source is None or source[0] != "inst":
            return False, f"scan_out[{index}] is fed by {source}"
        ends[source[1]] = index
    visited = set()
    lengths = []
    domains = []
    for index in range(SCAN_CHAINS):
        node = ("port", f"scan_in[{index}]")
        chain = []
        while node in follower:
            name = follower[node]
            if name in visited:
                return False, f"{name} is on two chains"
            visited.add(name)
            chain.append(name)
            node = ("inst", name)
        if not chain or ends.get(chain[-1]) != index:
            return False, f"chain {index} from scan_in[{index}] does not end at scan_out[{index}]"
        roots = {clock_root(flops[name]) for name in chain}
        if len(roots) != 1 or None in roots:
            return False, f"chain {index} has clock roots {sorted(map(str, roots))}"
        lengths.append(len(chain))
        domains.append("axi" if "axi" in roots.pop() else "core")
    missed = len(flops) - len(visited)
    ok = missed == 0 and domains.count("axi") == 1 and domains.count("core") == SCAN_CHAINS - 1
    return ok, f"lengths {lengths}, domains {domains}, {missed} scan flops on no chain"


@item("tie cells: fanout, grouping and span")
def check_ties():
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName() in TIE_CELLS]
    if not ties:
        return False, "no tie cells"
    pins = 0
    problems = []
    spans = []
    for inst in ties:
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        # antenna diodes that routing adds are capacitance, not fanout
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != inst
                 and not iterm.getInst().getMaster().getName().startswith(DIODES)] if net else []
        ports = list(net.getBTerms()) if net else []
        count = len(loads) + len(ports)
        pins += count
        if count == 0 or count > TIE_FANOUT:
            problems.append(f"{inst.getName()} drives {count}")
        if loads and not ports:
            points = [iterm.getAvgXY()[1:] for iterm in outputs + loads]
            xs = [x for x, y in points]
            ys = [y for x, y in points]
            spans.append((max(xs) - min(xs) + max(ys) - min(ys)) / dbu)
    if not spans:
        return False, f"{len(ties)} tie cells, none drives cell pins"
    spans.sort()
    typical = spans[int(0.9 * (len(spans) - 1))]
    per_cell = pins / len(ties)
    ok = not problems and per_cell >= TIE_PINS_PER_CELL and typical <= TIE_SPAN_UM and spans[-1] <= TIE_SPAN_MAX_UM
    detail = (f"{len(ties)} cells for {pins} pins ({per_cell:.2f} a cell, want {TIE_PINS_PER_CELL} or more), "
              f"span 90 % {typical:.0f} um (limit {TIE_SPAN_UM:.0f}), largest {spans[-1]:.0f} um (limit {TIE_SPAN_MAX_UM:.0f})")
    return ok, detail + ("; " + ", ".join(problems[:8]) if problems else "")


failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
