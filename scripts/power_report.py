"""Power of one workload on a placed database, by unit and cell class, written as JSON.

    openroad -no_init -no_splash -threads 1 -exit -python scripts/power_report.py PLACED.odb WORKLOAD.saif OUT.json
        --classes TABLE [--spef FILE]

TABLE is the unit and class of every instance, from scripts/cell_classes.py on the same database.
A flat netlist (.v) is accepted in place of the database for early work. Wires come from the
SPEF when one is given, else from placement estimates for a database, else they are left out.
"""

import argparse
import collections
import json
import os
import re
import sys

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SDC = os.path.join(ROOT, "constraints/enshi_lfm_func.sdc")
SCOPE = "power_bench/tb/dut"
TOP = "enshi_lfm"

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    return design.evalTclString(command)


def read_classes(path):
    """Unit and class of each instance name, or an error text."""
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                return None, f"{path} line {number}: cannot read '{line.strip()}'"
            if fields[1] == "unattributed":
                return None, f"{path} line {number}: {fields[0]} has no unit"
            classes[fields[0]] = (fields[1], fields[2])
    if not classes:
        return None, f"{path} lists no instance"
    return classes, None


def loaded(names):
    """Drivers among names whose nets have a load. Drivers of unloaded nets (unused inputs,
    unused SRAM outputs) and output pins on no net carry no wire in a SPEF and draw no switching
    power. A name that is not in the database counts as loaded, marked '(not found)'."""
    block = openroad.get_db_block()
    result = []
    for name in names:
        net = None
        term = None
        for spelling in (name, name.replace("\\", "")):
            if "/" in spelling:
                instance, pin = spelling.rsplit("/", 1)
                inst = block.findInst(instance)
                term = inst.findITerm(pin) if inst else None
            else:
                term = block.findBTerm(spelling)
            net = term.getNet() if term else None
            if term:
                break
        if term is None:
            result.append(f"{name} (not found)")
            continue
        # An output pin on no net, such as that of a clock tree's dummy load (clkload*), drives
        # no wire.
        if net is None:
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        sinks += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if sinks:
            result.append(name)
    return result


def main():
    parser = argparse.ArgumentParser(prog="power_report.py")
    parser.add_argument("source")
    parser.add_argument("saif")
    parser.add_argument("out")
    parser.add_argument("--spef")
    parser.add_argument("--classes", required=True)
    try:
        args = parser.parse_args(sys.argv[1:])
    except SystemExit:
        print("FAIL  usage: power_report.py PLACED.odb|NETLIST.v WORKLOAD.saif OUT.json --classes TABLE [--spef FILE]")
        return 1
    source, saif, out = args.source, args.saif, args.out
    for path in (source, saif, SDC, args.classes, *([args.spef] if args.spef else [])):
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1
    classes, error = read_classes(args.classes)
    if error:
        print(f"FAIL  cell classes: {error}")
        return 1

    # design, typical corner, func mode
    placed = source.endswith(".odb")
    if placed:
        tcl(f"read_db {source}")
    else:
        tcl(f"read_lef {PLATFORM}/lef/sg13g2_tech.lef")
        tcl(f"read_lef {PLATFORM}/lef/sg13g2_stdcell.lef")
        for sram in SRAMS:
            tcl(f"read_lef {SRAM_DIR}/lef/{sram}.lef")
    tcl(f"read_liberty {PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    for sram in SRAMS:
        tcl(f"read_liberty {SRAM_DIR}/lib/{sram}_typ_1p20V_25C.lib")
    if not placed:
        tcl(f"read_verilog {source}")
        tcl(f"link_design {TOP}")
    tcl(f"read_sdc {SDC}")

    # wires
    spef = {}
    if args.spef:
        parasitics = f"from SPEF {os.path.abspath(args.spef)}"
        tcl(f"read_spef {os.path.abspath(args.spef)}")
        tcl(f"report_parasitic_annotation -report_unannotated > {out}.parasitics")
        found = {}
        kind = None
        with open(f"{out}.parasitics") as handle:
            for line in handle:
                match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
                if match:
                    kind = match.group(2)
                    found[kind] = (int(match.group(1)), [])
                elif line.startswith(" ") and kind and line.strip():
                    found[kind][1].append(line.strip())
                elif line.strip():
                    print(f"FAIL  cannot read '{line.strip()}' in {out}.parasitics")
                    return 1
        if sorted(found) != ["partially unannotated", "unannotated"] or any(
                count != len(names) for count, names in found.values()):
            print(f"FAIL  cannot read the parasitic annotation in {out}.parasitics")
            return 1
        spef = {"unannotated": found["unannotated"][0],
                "partially_unannotated": found["partially unannotated"][0],
                "missing_with_loads": loaded(found["unannotated"][1] + found["partially unannotated"][1])}
    elif placed:
        # Ideal clocks leave the clock nets out of the estimate, which left 44 pF of tree wire out
        # of the tree-stage figures of release 1.3's layout (48 pF once extracted).
        parasitics = "estimated from placement, clocks propagated"
        tcl("set_propagated_clock [all_clocks]")
        tcl(f"source {PLATFORM}/setRC.tcl")
        tcl("estimate_parasitics -placement")
    else:
        parasitics = "none (netlist without placement)"

    # activity
    tcl(f"read_saif -scope {SCOPE} {saif}")
    tcl(f"report_activity_annotation > {out}.annotation")
    with open(f"{out}.annotation") as handle:
        annotation = handle.read()
    print(annotation)
    counts = {}
    for line in annotation.splitlines():
        match = re.match(r"(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    print(tcl("report_power"))

    # every leaf instance
    rows = tcl("""
        set scene [sta::cmd_scene]
        set rows {}
        foreach inst [sta::network_leaf_instances] {
          lassign [sta::instance_power $inst $scene] internal switching leakage total
          lappend rows "[get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage"
        }
        join $rows "\\n"
    """)
    cells = [0.0, 0.0, 0.0]
    macro_power = 0.0
    breakdown = collections.defaultdict(lambda: collections.defaultdict(float))
    names = set()
    missing = []
    listing = open(out.replace(".json", "") + ".instances", "w")
    for row in rows.splitlines():
        name, master, *values = row.replace("\\", "").split()
        values = [float(value) for value in values]
        names.add(name)
        if name not in classes:
            missing.append(name)
            continue
        unit, cell_class = classes[name]
        listing.write(f"{name} {master} {unit} {cell_class} {sum(values):.4e}\n")
        breakdown[unit][cell_class] += sum(values)
        if cell_class == "sram":
            macro_power += sum(values)
        else:
            cells = [a + b for a, b in zip(cells, values)]
    listing.close()
    count = len(names)
    extra = [name for name in classes if name not in names]
    if missing or extra:
        print(f"FAIL  cell classes: {len(missing)} instances without a row in {args.classes}"
              f" ({', '.join(missing[:4])}), {len(extra)} rows for no instance ({', '.join(extra[:4])})")
        return 1

    result = {
        "source": os.path.abspath(source),
        "stage": os.path.splitext(os.path.basename(source))[0],
        "parasitics": parasitics,
        "spef_annotation": spef,
        "saif": os.path.abspath(saif),
        "annotation": counts,
        "instances": count,
        "classes": os.path.abspath(args.classes),
        "macros": sum(cell_class == "sram" for _, cell_class in classes.values()),
        "cells_w": {"internal": cells[0], "switching": cells[1], "leakage": cells[2], "total": sum(cells)},
        "macros_w": macro_power,
        "breakdown_w": {unit: dict(sorted(values.items())) for unit, values in sorted(breakdown.items())},
    }
    with open(out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"standard cells {1e3 * sum(cells):.3f} mW, SRAM macros {1e3 * macro_power:.3f} mW, {count} instances")
    return 0 if count and result["macros"] else 1


sys.exit(main())
