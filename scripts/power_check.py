#!/usr/bin/env python3
"""Standard-cell power of the three workloads against the specification's limits, or with
--bist the power of the March C- interval against full load.

    python3 scripts/power_check.py PLACED.odb --classes TABLE [--sim build/power/sim]
        [--out build/power/report] [--spef FILE] [--bist]

The SAIF files come from scripts/power_sim.py and the unit and class of each instance from
scripts/cell_classes.py, both run on the same database.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOADS = ["workload_full", "workload_partial", "workload_idle"]
IDLE_LIMIT = 15.0
PARTIAL_LIMIT = 45.0
# partial-load budget of each unit in % of full load, and its split over clock network, registers
# and logic with SRAM-bus repeaters (specification, Power budget)
UNIT_BUDGETS = {"u_estimator": 8.9, "u_line_buffer": 8.4, "u_normalizer": 6.2, "u_regs": 3.5, "u_gain_match": 3.5,
                "u_output": 3.2, "u_input": 2.6, "u_tile_stats": 2.5, "u_window": 2.4, "u_frame_timing": 0.7,
                "u_mbist": 0.1}
CLASS_SHARES = {"clock": 0.3, "register": 0.4, "logic": 0.3}
CLASS_GROUPS = {"clock": ["clock_root", "clock_unit", "clock_stage"], "register": ["register"],
                "logic": ["logic", "sram_bus"]}
# the power grid's IR drop is analysed at 1.25 times full-load power
BIST_FACTOR = 1.25
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAM_LIBERTY = {"lb": os.path.join(SRAM_LIB, "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
                "ts": os.path.join(SRAM_LIB, "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib")}
STATE_BITS = {"MEN": 4, "WEN": 2, "REN": 1}
TIMEOUT = 1800
CLASSES = ["clock_root", "clock_unit", "clock_stage", "register", "logic", "sram_bus"]
PHYSICAL = ["antenna", "filler"]


def judge(label, value, limit):
    ok = value <= limit
    print(f"{'PASS' if ok else 'FAIL'}  {label}: {value:.1f} %, limit {limit:.0f} %")
    return ok


def breakdown(power, workloads, path):
    """Prints and writes the standard-cell power by unit and class. False when the parts do not add
    up to the totals."""
    lines = []
    ok = True
    units = sorted(set().union(*(result["breakdown_w"] for result in power.values())))
    full = power["workload_full"]["cells_w"]["total"]
    for workload in workloads:
        result = power[workload]["breakdown_w"]
        parts = sum(values.get(cls, 0.0) for values in result.values() for cls in CLASSES + PHYSICAL)
        total = power[workload]["cells_w"]["total"]
        if abs(parts - total) > 1e-6 * max(total, 1e-9):
            print(f"FAIL  {workload}: the classes add up to {1e3 * parts:.3f} mW, not {1e3 * total:.3f} mW")
            ok = False
        unknown = {cls for values in result.values() for cls in values} - set(CLASSES + PHYSICAL + ["sram"])
        if unknown:
            print(f"FAIL  {workload}: unknown classes {', '.join(sorted(unknown))}")
            ok = False
        lines.append(f"{workload}, mW:")
        lines.append(f"  {'unit':16}" + "".join(f"{cls:>12}" for cls in CLASSES) + f"{'total':>10}{'% of full':>10}"
                     + f"{'SRAMs':>9}")
        column = collections.defaultdict(float)
        for unit in units:
            values = result.get(unit, {})
            cells = sum(values.get(cls, 0.0) for cls in CLASSES + PHYSICAL)
            if not cells and not values.get("sram"):
                continue
            for cls in CLASSES:
                column[cls] += values.get(cls, 0.0)
            lines.append(f"  {unit:16}" + "".join(f"{1e3 * values.get(cls, 0.0):12.3f}" for cls in CLASSES)
                         + f"{1e3 * cells:10.3f}{100.0 * cells / full:10.1f}{1e3 * values.get('sram', 0.0):9.3f}")
        lines.append(f"  {'all':16}" + "".join(f"{1e3 * column[cls]:12.3f}" for cls in CLASSES)
                     + f"{1e3 * total:10.3f}{100.0 * total / full:10.1f}{1e3 * power[workload]['macros_w']:9.3f}")
    lines.append("partial and idle load against full load, standard cells by unit:")
    lines.append(f"  {'unit':16}{'full mW':>10}{'partial mW':>12}{'idle mW':>10}{'partial %':>11}{'idle %':>8}"
                 f"{'partial % of full total':>25}")
    for unit in units:
        values = [sum(power[workload]["breakdown_w"].get(unit, {}).get(cls, 0.0) for cls in CLASSES + PHYSICAL)
                  for workload in WORKLOADS if workload in power]
        if len(values) != 3 or not values[0]:
            continue
        lines.append(f"  {unit:16}{1e3 * values[0]:10.3f}{1e3 * values[1]:12.3f}{1e3 * values[2]:10.3f}"
                     f"{100.0 * values[1] / values[0]:11.1f}{100.0 * values[2] / values[0]:8.1f}"
                     f"{100.0 * values[1] / full:25.1f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"      {line}")
    return ok


def unit_budgets(partial, reference, path):
    """Judges each unit at partial load against its budget and writes the classes beside their
    shares. False when a unit is over its budget or has none."""
    ok = True
    lines = [f"  {'unit':16}{'partial %':>10}{'budget %':>10}" + "".join(f"{name + ' %':>12}{'of':>6}"
                                                                     for name in CLASS_GROUPS)]
    units = sorted(set(partial) | set(UNIT_BUDGETS))
    for unit in units:
        values = partial.get(unit, {})
        cells = sum(values.get(cls, 0.0) for cls in CLASSES + PHYSICAL)
        if not cells and not values.get("sram") and unit not in UNIT_BUDGETS:
            continue
        share = 100.0 * cells / reference
        budget = UNIT_BUDGETS.get(unit)
        if budget is None:
            print(f"FAIL  {unit}: no power budget")
            ok = False
            continue
        groups = {name: 100.0 * sum(values.get(cls, 0.0) for cls in members) / reference
                  for name, members in CLASS_GROUPS.items()}
        lines.append(f"  {unit:16}{share:10.2f}{budget:10.1f}" + "".join(
            f"{groups[name]:12.2f}{CLASS_SHARES[name] * budget:6.2f}" for name in CLASS_GROUPS))
        within = share <= budget
        ok = ok and within
        print(f"{'PASS' if within else 'FAIL'}  {unit} at partial load: {share:.2f} % of full load, budget {budget:.1f} %")
    with open(path, "w") as handle:
        handle.write("partial load by unit and class, % of full load, against the budgets:\n" + "\n".join(lines) + "\n")
    for line in lines:
        print(f"      {line}")
    return ok


def saif_microseconds(path):
    scale = {"fs": 1e-9, "ps": 1e-6, "ns": 1e-3, "us": 1.0}
    timescale = duration = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", line)
            if match:
                timescale = int(match.group(1)) * scale[match.group(2)]
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
            if line.startswith(" (INSTANCE"):
                break
    return duration * timescale if duration and timescale else None


def clock_energies(path):
    """Energy in pJ of one cycle of each clock pin of an SRAM, by the state of {MEN, WEN, REN}."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise ValueError(f"{path}: energy unit is not pF x V2")
    energies = {}
    for pin in re.finditer(r"pin\s*\(\s*(\w+)_CLK\s*\)\s*\{", text):
        depth, end = 1, pin.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        port = pin.group(1)
        table = [None] * 8
        for power in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\('
                                 r'\s*([-\d.eE+]+)\s*\)\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\('
                                 r'\s*([-\d.eE+]+)\s*\)', text[pin.end():end]):
            state = 0
            for term in power.group(1).split("&"):
                name = term.strip().lstrip("!").strip()
                if not name.startswith(port + "_") or name[len(port) + 1:] not in STATE_BITS:
                    raise ValueError(f"{path}: cannot read the condition '{power.group(1)}' of {port}_CLK")
                if not term.strip().startswith("!"):
                    state |= STATE_BITS[name[len(port) + 1:]]
            table[state] = float(power.group(2)) + float(power.group(3))
        if None in table:
            raise ValueError(f"{path}: {port}_CLK lacks the energy of {table.count(None)} states")
        energies[port] = table
    return energies


def counted_macro_power(access_file, seconds):
    """SRAM clock-pin power from the access counts of a run, in W."""
    with open(access_file) as handle:
        access = json.load(handle)
    energies = {kind: clock_energies(path) for kind, path in SRAM_LIBERTY.items()}
    total = 0.0
    for name, counts in access.items():
        sram, port = name.split()
        table = energies[sram[:2]].get(port)
        if table is None or len(counts) != 8:
            raise ValueError(f"{access_file}: no clock energy for {name}")
        total += sum(count * energy for count, energy in zip(counts, table))
    return total * 1e-12 / seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="placed database, or a netlist for early work")
    parser.add_argument("--sim", default=os.path.join(ROOT, "build/power/sim"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/report"))
    parser.add_argument("--spef", help="parasitics for report_power instead of placement estimates")
    parser.add_argument("--classes", required=True, help="table of scripts/cell_classes.py")
    parser.add_argument("--bist", action="store_true", help="BIST against full load instead of the workloads")
    args = parser.parse_args()
    source = os.path.abspath(args.source)
    os.makedirs(args.out, exist_ok=True)
    workloads = ["workload_full", "bist"] if args.bist else WORKLOADS
    if args.spef and not os.path.exists(args.spef):
        print(f"FAIL  parasitics: {os.path.abspath(args.spef)} does not exist")
        return 1
    if not os.path.exists(args.classes):
        print(f"FAIL  cell classes: {os.path.abspath(args.classes)} does not exist")
        return 1

    # the activity must come from this netlist
    try:
        with open(os.path.join(args.sim, "source.txt")) as handle:
            simulated = handle.read().strip()
    except OSError:
        simulated = None
    if simulated != source:
        print(f"FAIL  activity: the SAIF files in {args.sim} come from {simulated}, not {source}")
        return 1

    # one OpenROAD run per workload
    processes = {}
    for workload in workloads:
        result = os.path.join(args.out, workload + ".json")
        if os.path.exists(result):
            os.remove(result)
        log = open(os.path.join(args.out, workload + ".log"), "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
                   os.path.join(ROOT, "scripts/power_report.py"), source,
                   os.path.join(args.sim, workload + ".saif"), result, "--classes", os.path.abspath(args.classes)]
        if args.spef:
            command += ["--spef", os.path.abspath(args.spef)]
        processes[workload] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    power = {}
    for workload, (process, log) in processes.items():
        try:
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            print(f"FAIL  {workload}: time-out after {TIMEOUT} s")
        log.close()
        try:
            with open(os.path.join(args.out, workload + ".json")) as handle:
                power[workload] = json.load(handle)
        except (OSError, ValueError):
            print(f"FAIL  {workload}: no power result, see {log.name}")
    if len(power) != len(workloads):
        return 1

    failed = 0
    full = power["workload_full"]
    print(f"netlist: {full['stage']} ({full['source']}), wires: {full['parasitics']}")
    if full["stage"] not in ("3_place", "6_final"):
        print("note: these figures come from neither the placed nor the final database")

    # parasitics, the same for every workload
    if args.spef:
        annotation = full["spef_annotation"]
        missing = annotation["missing_with_loads"]
        failed += bool(missing)
        print(f"{'FAIL' if missing else 'PASS'}  parasitics: {annotation['unannotated']} drivers without and"
              f" {annotation['partially_unannotated']} partly without parasitics, {len(missing)} of them with loads"
              + (f" ({', '.join(missing[:4])})" if missing else ""))

    # activity annotation
    for workload, result in power.items():
        annotation = result["annotation"]
        ok = annotation.get("saif", 0) > 0 and annotation.get("unannotated") == 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {workload} activity: {annotation.get('saif', 0)} pins from SAIF,"
              f" {annotation.get('unannotated', 'unknown')} unannotated")

    # totals
    for workload, result in power.items():
        cells = result["cells_w"]
        print(f"      {workload}: standard cells {1e3 * cells['total']:.3f} mW (internal {1e3 * cells['internal']:.3f},"
              f" switching {1e3 * cells['switching']:.3f}, leakage {1e3 * cells['leakage']:.3f}),"
              f" SRAM macros {1e3 * result['macros_w']:.3f} mW")
    reference = full["cells_w"]["total"]
    if reference <= 0:
        print("FAIL  full-load power is zero")
        return 1

    # BIST against full load, cells and macros together
    if args.bist:
        bist = power["bist"]
        length = saif_microseconds(bist["saif"])
        if not length:
            print(f"FAIL  BIST interval: no duration in {bist['saif']}")
            return 1
        counted = {}
        for workload in workloads:
            try:
                counted[workload] = counted_macro_power(os.path.join(args.sim, workload + ".access"),
                                                        1e-6 * saif_microseconds(power[workload]["saif"]))
            except (OSError, ValueError, TypeError) as error:
                print(f"FAIL  {workload} SRAM accesses: {error}")
                return 1
            print(f"      {workload}: SRAM clock pins {1e3 * counted[workload]:.3f} mW from counted accesses")
        for label, macros in (("SRAM macros by report_power", {name: power[name]["macros_w"] for name in workloads}),
                              ("SRAM clock pins by counted accesses", counted)):
            full_total = full["cells_w"]["total"] + macros["workload_full"]
            bist_total = bist["cells_w"]["total"] + macros["bist"]
            ok = bist_total <= BIST_FACTOR * full_total
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  BIST power over {length:.1f} us of March C-, {label}:"
                  f" {1e3 * bist_total:.3f} mW against {BIST_FACTOR} x full load {1e3 * full_total:.3f} mW"
                  f" = {1e3 * BIST_FACTOR * full_total:.3f} mW ({bist_total / full_total:.2f} x full load)")
        print(f"{'PASS' if not failed else 'FAIL'}  BIST power: {failed} failed")
        return 1 if failed else 0
    failed += not judge("idle / full", 100.0 * power["workload_idle"]["cells_w"]["total"] / reference, IDLE_LIMIT)
    failed += not judge("partial / full", 100.0 * power["workload_partial"]["cells_w"]["total"] / reference,
                        PARTIAL_LIMIT)

    # by unit and class
    failed += not breakdown(power, workloads, os.path.join(args.out, "breakdown.txt"))
    failed += not unit_budgets(power["workload_partial"]["breakdown_w"], reference,
                               os.path.join(args.out, "budgets.txt"))

    print(f"{'PASS' if not failed else 'FAIL'}  standard-cell power: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
