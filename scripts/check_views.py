"""Usage: check_views.py --lef BLOCK.lef --liberty slow SLOW.lib --liberty fast FAST.lib --sdc-dir DIR

Compares the abstract and timing views of the block with its pin plan and with the port budgets of
the generated SDC (enshi_lfm_MODE_CORNER.sdc in DIR, as scripts/write_sdc.tcl writes them). An item
that cannot be evaluated fails, and any failure exits with 1.
"""

import argparse
import bisect
import os
import re
import sys
import tomllib
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "enshi_lfm"
MODES = ("func", "bist")
WEST_PREFIX = "s_axis_"
EAST_PREFIX = "m_axis_"
SUPPLY_SIDE = "north"
SUPPLY_LAYER = "TopMetal2"
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
UNUSED_KINDS = ("unread_input", "constant_output")
PORT_GROUPS = (
    ("s_axis_*", "s_axis_", None), ("m_axis_*", "m_axis_", None), ("s_axil_* in", "s_axil_", "input"),
    ("s_axil_* out", "s_axil_", "output"), ("irq bist_done bist_fail", "irq", None), ("irq bist_done bist_fail", "bist_done", None),
    ("irq bist_done bist_fail", "bist_fail", None), ("bist_en", "bist_en", None), ("resets", "core_rst_n", None),
    ("resets", "axi_rst_n", None), ("scan_in", "scan_in", None), ("scan_out", "scan_out", None),
)
GROUP_ORDER = ("s_axis_*", "m_axis_*", "s_axil_* in", "s_axil_* out", "irq bist_done bist_fail", "bist_en", "resets",
               "scan_in", "scan_out", "other")

results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def checked(name):
    def wrap(function):
        try:
            passed, detail = function()
        except Exception:
            passed, detail = False, "cannot evaluate: " + traceback.format_exc().strip().splitlines()[-1]
        item(name, passed, detail)
        return function
    return wrap


# LEF
def read_lef(path):
    with open(path) as lef:
        words = re.sub(r"#[^\n]*", "", lef.read()).replace(";", " ; ").split()
    macro = {"pins": {}, "obstructions": {}}
    at = 0
    pin = None
    section = None
    layer = None
    while at < len(words):
        word = words[at]
        if word == "MACRO":
            macro["name"] = words[at + 1]
            section = "macro"
        elif section and word == "SIZE":
            macro["size"] = (float(words[at + 1]), float(words[at + 3]))
        elif section and word == "PIN":
            pin = {"name": words[at + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            section = "pin"
        elif section == "pin" and word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif section == "pin" and word == "USE":
            pin["use"] = words[at + 1]
        elif section and word == "OBS":
            section = "obs"
        elif section in ("pin", "obs") and word == "LAYER":
            layer = words[at + 1]
        elif section in ("pin", "obs") and word == "RECT":
            box = tuple(float(value) for value in words[at + 1:at + 5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif word == "END":
            following = words[at + 1] if at + 1 < len(words) else ""
            if section == "pin" and following == pin["name"]:
                section = "macro"
            elif section == "obs":
                section = "macro"
            elif section == "macro" and following == macro.get("name"):
                section = None
        at += 1
    return macro


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def read_liberty(path):
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", " ", liberty.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def word():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while tokens[position] != "}":
            name = word()
            if tokens[position] == ":":
                position += 1
                body["attributes"][name] = word()
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(word())
                    else:
                        position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child["type"], child["arguments"] = name, arguments
                    body["groups"].append(child)
                    position += 1
                else:
                    body["attributes"].setdefault(name, []).append(arguments)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
        return body

    library_name = word()
    if library_name != "library":
        raise ValueError(f"{path} does not start with a library group")
    tokens.append("}")
    while tokens[position] != "{":
        position += 1
    position += 1
    library = group_body()
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {DESIGN}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["type"] == "bus":
                collect(child)
    collect(cells[0])
    return library, cells[0], pins


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, load=None):
    rows = [numbers(row) for row in table["attributes"]["values"][0]]
    values = [value for row in rows for value in row]
    if len(values) == 1:
        return values[0]
    if load is None:
        return max(values)
    if len(rows) != 1 or "index_1" not in table["attributes"]:
        raise ValueError(f"{table['type']} table is not indexed by load alone")
    index = numbers(table["attributes"]["index_1"][0][0])
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def arcs(pin, kinds):
    found = []
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") in kinds:
            tables = {group["type"]: group for group in timing["groups"]}
            found.append((timing["attributes"]["timing_type"], timing["attributes"].get("related_pin"), tables))
    return found


# generated SDC
OBJECT = re.compile(r"\[(get_ports|get_clocks|all_inputs|all_outputs)(?:\s+(\{[^}]*\}|[^\s\]]+))?\]")
IGNORED = ("set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_max_fanout", "set_units", "set")


def glob_match(pattern, names):
    expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
    return [name for name in names if expression.match(name)]


def read_sdc(path, inputs, outputs):
    ports = inputs + outputs
    sdc = {"clocks": {}, "uncertainty": {}, "load": {}, "delays": {}, "constant": set()}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        match = OBJECT.search(line)
        objects = []
        if match:
            kind, argument = match.groups()
            if kind == "all_inputs":
                objects = inputs
            elif kind == "all_outputs":
                objects = outputs
            else:
                patterns = (argument or "").strip("{}").split()
                for pattern in patterns:
                    found = glob_match(pattern, ports) if kind == "get_ports" else [pattern]
                    if not found:
                        raise ValueError(f"{path}:{number}: {pattern} matches no port of the views")
                    objects += found

        def option(flag, pattern=r"(\S+)"):
            found = re.search(r"(?:^|\s)" + flag + r"\s+" + pattern, line)
            return found.group(1) if found else None

        command = words[0]
        if command == "create_clock":
            waveform = numbers(option("-waveform", r"\{([^}]*)\}") or "0")
            sdc["clocks"][option("-name")] = {"period": float(option("-period")), "rise": waveform[0], "port": objects[0]}
        elif command == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if option("-" + side):
                    for clock in objects:
                        sdc["uncertainty"][(clock, side)] = float(option("-" + side))
        elif command == "set_load":
            for port in objects:
                sdc["load"][port] = float(words[1])
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if " -max " in line else "min" if " -min " in line else None
            if side is None or not option("-clock") or re.search(r"\s-(add_delay|clock_fall|rise|fall)\s", line):
                raise ValueError(f"{path}:{number}: a port delay that is not one -max or -min value on a rising clock")
            value = float(option("-" + side))
            for port in objects:
                sdc["delays"].setdefault(port, {})[side] = (option("-clock"), value)
        elif command == "set_case_analysis":
            sdc["constant"].update(objects)
        elif command not in IGNORED:
            raise ValueError(f"{path}:{number}: cannot read '{command}'")
    return sdc


def unused_ports():
    with open(os.path.join(ROOT, "signoff", f"{DESIGN}.toml"), "rb") as configuration:
        allowed = tomllib.load(configuration).get("allow", [])
    names = set()
    for entry in allowed:
        if entry.get("what") in UNUSED_KINDS:
            names.update(entry["names"])
    return names


def is_unused(port, unused):
    return port in unused or port.split("[")[0] in unused


def group_of(port, direction):
    for label, prefix, wanted in PORT_GROUPS:
        if port.startswith(prefix) and wanted in (None, direction):
            return label
    return "other"


# margins
def setup_relation(launch, capture):
    for clock in (launch, capture):
        if clock["rise"] != 0:
            raise ValueError("a clock whose rising edge is not at time zero")
    short, long = sorted((launch["period"], capture["period"]))
    if abs(long / short - round(long / short)) > 1e-6:
        raise ValueError("clocks whose periods are no multiple of each other")
    return short


def worst(tables, names, load=None):
    values = [table_value(tables[name], load) for name in names if name in tables]
    if not values:
        raise ValueError(f"an arc without {' or '.join(names)}")
    return values


def port_margins(corner, pins, sdc, unused):
    """{port: [(mode, setup margin, hold margin)]} and a list of problems."""
    margins = {}
    problems = []
    for mode, constraints in sdc.items():
        clocks = constraints["clocks"]
        clock_at_port = {clock["port"]: name for name, clock in clocks.items()}
        uncertainty = constraints["uncertainty"]
        for port, sides in sorted(constraints["delays"].items()):
            budget_clocks = {clock for clock, value in sides.values()}
            if len(budget_clocks) != 1 or set(sides) != {"max", "min"}:
                problems.append(f"{port} in {mode} has delays {sides}")
                continue
            budget_clock = budget_clocks.pop()
            maximum, minimum = sides["max"][1], sides["min"][1]
            direction = pins[port]["attributes"].get("direction")
            found = arcs(pins[port], ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",))
            if is_unused(port, unused):
                if found:
                    problems.append(f"{port} is listed as unused but has arcs at {corner}")
                continue
            setups, holds = [], []
            for kind, related, tables in found:
                if related not in clock_at_port:
                    problems.append(f"{port} has an arc to {related}, which no {mode} clock has")
                    continue
                arc_clock = clock_at_port[related]
                if direction == "input":
                    requirement = max(worst(tables, ("rise_constraint", "fall_constraint")))
                    if kind == "setup_rising":
                        relation = setup_relation(clocks[budget_clock], clocks[arc_clock])
                        setups.append(relation - uncertainty.get((arc_clock, "setup"), 0) - requirement - maximum)
                    else:
                        holds.append(minimum - requirement - uncertainty.get((arc_clock, "hold"), 0))
                else:
                    # The model holds one delay table per edge, so hold takes its shorter edge.
                    delays = worst(tables, ("cell_rise", "cell_fall"), constraints["load"].get(port, 0.0))
                    relation = setup_relation(clocks[arc_clock], clocks[budget_clock])
                    setups.append(relation - uncertainty.get((budget_clock, "setup"), 0) - max(delays) - maximum)
                    holds.append(min(delays) + minimum - uncertainty.get((budget_clock, "hold"), 0))
            if not setups or not holds:
                problems.append(f"{port} has a {mode} budget but no {'setup' if not setups else 'hold'} arc at {corner}")
                continue
            margins.setdefault(port, []).append((mode, min(setups), min(holds)))
    return margins, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--sdc-dir", required=True)
    options = parser.parse_args()

    for path in [options.lef] + [path for corner, path in options.liberty]:
        if not os.path.isfile(path):
            item("input", False, f"{path} does not exist")
            return 1
    macro = read_lef(options.lef)
    libraries = {corner: read_liberty(path) for corner, path in options.liberty}

    @checked("LEF macro")
    def check_macro():
        width, height = macro["size"]
        return macro.get("name") == DESIGN and width > 0 and height > 0, (
            f"{macro.get('name')}, {width} x {height} um, {len(macro['pins'])} pins")

    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    @checked("ports alike in LEF and Liberty")
    def check_ports():
        problems = []
        for corner, (_, cell, pins) in libraries.items():
            lib_names = set(pins) - set(supply_pins)
            problems += [f"{name} only in the LEF" for name in sorted(set(signal_pins) - lib_names)]
            problems += [f"{name} only in the {corner} Liberty" for name in sorted(lib_names - set(signal_pins))]
            for name in sorted(set(signal_pins) & lib_names):
                if signal_pins[name]["direction"].lower() != pins[name]["attributes"].get("direction"):
                    problems.append(f"{name} is {signal_pins[name]['direction']} in the LEF, "
                                    f"{pins[name]['attributes'].get('direction')} at {corner}")
        return not problems, "; ".join(problems[:8]) or f"{len(signal_pins)} signal pins in the LEF and each Liberty"

    # The abstract writer gives the supply ports plain pins in the Liberty. They are held to
    # carry no arc, and the missing pg_pin groups are noted.
    @checked("supply pins without arcs")
    def check_supply():
        problems = []
        notes = set()
        for corner, (_, cell, pins) in libraries.items():
            for name in sorted(supply_pins):
                pin = pins.get(name)
                if pin is None:
                    notes.add(f"{name} not in the {corner} Liberty")
                elif any(group["type"] == "timing" for group in pin["groups"]):
                    problems.append(f"{name} has arcs at {corner}")
                else:
                    notes.add(f"{name} a plain {pin['attributes'].get('direction')} pin at {corner}")
            if not any(group["type"] == "pg_pin" for group in cell["groups"]):
                notes.add(f"no pg_pin at {corner}")
        return not problems, "; ".join(problems + sorted(notes))

    width, height = macro["size"]
    for corner, (_, cell, pins) in libraries.items():
        print(f"NOTE  {corner} Liberty area {float(cell['attributes'].get('area', 'nan')):.0f} um2, "
              f"LEF outline {width * height:.0f} um2")

    def side(box):
        touching = [name for name, hit in (("west", box[0] <= 0), ("east", box[2] >= width),
                                           ("south", box[1] <= 0), ("north", box[3] >= height)) if hit]
        return touching[0] if len(touching) == 1 else "none"

    @checked("pin sides")
    def check_sides():
        problems = []
        counts = {}
        for name, pin in sorted(macro["pins"].items()):
            if name in supply_pins:
                wanted = SUPPLY_SIDE
            elif name.startswith(WEST_PREFIX):
                wanted = "west"
            elif name.startswith(EAST_PREFIX):
                wanted = "east"
            else:
                wanted = "south"
            sides = {side(box) for layer, box in pin["shapes"]}
            if sides != {wanted}:
                problems.append(f"{name} on {'/'.join(sorted(sides)) or 'no shape'}, {wanted} planned")
            for found in sides:
                counts[found] = counts.get(found, 0) + 1
        summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        return not problems, summary + ("; " + "; ".join(problems[:8]) if problems else "")

    @checked("pin layers")
    def check_layers():
        problems = []
        used = {}
        for name, pin in sorted(macro["pins"].items()):
            allowed = (SUPPLY_LAYER,) if name in supply_pins else SIGNAL_LAYERS
            for layer, box in pin["shapes"]:
                used[layer] = used.get(layer, 0) + 1
                if layer not in allowed:
                    problems.append(f"{name} on {layer}")
        summary = ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(used.items()))
        return not problems, summary + ("; " + "; ".join(problems[:8]) if problems else "")

    @checked("obstructions over the block")
    def check_obstructions():
        problems = []
        for layer in OBSTRUCTED_LAYERS:
            covered = covered_area(macro["obstructions"].get(layer, []), width, height)
            if covered < width * height * (1 - 1e-9):
                problems.append(f"{layer} {100 * covered / (width * height):.2f} % covered")
        others = sorted(set(macro["obstructions"]) - set(OBSTRUCTED_LAYERS))
        detail = f"{', '.join(OBSTRUCTED_LAYERS)} covered" if not problems else "; ".join(problems)
        return not problems, detail + (f" (also obstructed: {', '.join(others)})" if others else "")

    # budgets against the arcs
    unused = unused_ports()
    for corner, (_, cell, pins) in libraries.items():
        inputs = sorted(name for name, pin in pins.items() if pin["attributes"].get("direction") == "input")
        outputs = sorted(name for name, pin in pins.items() if pin["attributes"].get("direction") == "output")
        try:
            sdc = {mode: read_sdc(os.path.join(options.sdc_dir, f"{DESIGN}_{mode}_{corner}.sdc"), inputs, outputs)
                   for mode in MODES}
            margins, problems = port_margins(corner, pins, sdc, unused)
        except Exception:
            item(f"{corner} arcs against the port budgets", False,
                 "cannot evaluate: " + traceback.format_exc().strip().splitlines()[-1])
            continue

        print(f"\n{corner}: margins in ns of the Liberty arcs against the port budgets ({', '.join(MODES)})")
        print(f"{'ports':26} {'timed':>5} {'setup':>8} {'hold':>8}  worst setup at / worst hold at")
        worst_overall = []
        groups = {}
        for port, entries in margins.items():
            label = group_of(port, pins[port]["attributes"].get("direction"))
            for mode, setup, hold in entries:
                groups.setdefault(label, []).append((setup, hold, port, mode))
        for label in GROUP_ORDER:
            if label not in groups:
                continue
            entries = groups[label]
            setup = min(entries, key=lambda entry: entry[0])
            hold = min(entries, key=lambda entry: entry[1])
            worst_overall += [setup[0], hold[1]]
            count = len({entry[2] for entry in entries})
            print(f"{label:26} {count:>5} {setup[0]:>8.3f} {hold[1]:>8.3f}  {setup[2]} ({setup[3]}) / {hold[2]} ({hold[3]})")
        negative = sorted({port for port, entries in margins.items() for mode, setup, hold in entries if min(setup, hold) < 0})
        problems += [f"{port} misses its budget" for port in negative]
        budgeted = {port for constraints in sdc.values() for port in constraints["delays"]}
        clock_ports = {clock["port"] for constraints in sdc.values() for clock in constraints["clocks"].values()}
        held = set.intersection(*(constraints["constant"] for constraints in sdc.values()))
        unused_count = len([port for port in budgeted if is_unused(port, unused)])
        free = sorted(set(pins) - budgeted - clock_ports - held - set(supply_pins))
        print(f"  unused by the logic, so without arcs: {unused_count} ports; held by case analysis in every mode: "
              f"{', '.join(sorted(held))}; no budget: {', '.join(free) or 'none'}")
        for clock_port in sorted(clock_ports):
            tree = {kind: max(table_value(tables[name]) for name in ("cell_rise", "cell_fall") if name in tables)
                    for kind, related, tables in arcs(pins[clock_port], ("min_clock_tree_path", "max_clock_tree_path"))}
            print(f"  {clock_port} insertion delay: min {tree.get('min_clock_tree_path', float('nan')):.3f}, "
                  f"max {tree.get('max_clock_tree_path', float('nan')):.3f} ns")
        print()
        item(f"{corner} arcs against the port budgets", not problems and bool(margins),
             f"{len(margins)} ports timed, worst margin {min(worst_overall, default=float('nan')):.3f} ns"
             + ("; " + "; ".join(problems[:8]) if problems else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


def covered_area(boxes, width, height):
    boxes = [(max(0, x1), max(0, y1), min(width, x2), min(height, y2)) for x1, y1, x2, y2 in boxes]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


if __name__ == "__main__":
    sys.exit(main())
