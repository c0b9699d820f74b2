#!/usr/bin/env python3
"""Standard-cell power of the three workloads against the specification's limits.

    python3 scripts/power_check.py PLACED.odb [--sim build/power/sim] [--out build/power/report]

The SAIF files come from scripts/power_sim.py run on the same database.
"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOADS = ["workload_full", "workload_partial", "workload_idle"]
IDLE_LIMIT = 15.0
PARTIAL_LIMIT = 45.0
EVERY_PIXEL_LIMIT = 40.0
TIMEOUT = 1800
EVERY_PIXEL_UNITS = ["u_clock_mux", "u_input", "u_normalizer", "u_estimator", "u_frame_timing",
                     "u_line_buffer", "u_window", "u_tile_stats", "u_output"]


def judge(label, value, limit):
    ok = value <= limit
    print(f"{'PASS' if ok else 'FAIL'}  {label}: {value:.1f} %, limit {limit:.0f} %")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="placed database, or a netlist for early work")
    parser.add_argument("--sim", default=os.path.join(ROOT, "build/power/sim"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/report"))
    args = parser.parse_args()
    source = os.path.abspath(args.source)
    os.makedirs(args.out, exist_ok=True)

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
    for workload in WORKLOADS:
        result = os.path.join(args.out, workload + ".json")
        if os.path.exists(result):
            os.remove(result)
        log = open(os.path.join(args.out, workload + ".log"), "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
                   os.path.join(ROOT, "scripts/power_report.py"), source,
                   os.path.join(args.sim, workload + ".saif"), result]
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
    if len(power) != len(WORKLOADS):
        return 1

    failed = 0
    full = power["workload_full"]
    print(f"netlist: {full['stage']} ({full['source']}), wires: {full['parasitics']}")
    if full["stage"] != "3_place":
        print("note: these figures do not come from the placed database 3_place.odb")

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
    failed += not judge("idle / full", 100.0 * power["workload_idle"]["cells_w"]["total"] / reference, IDLE_LIMIT)
    failed += not judge("partial / full", 100.0 * power["workload_partial"]["cells_w"]["total"] / reference,
                        PARTIAL_LIMIT)

    # split by unit
    units = sorted(set().union(*(result["units_w"] for result in power.values())))
    print(f"      {'unit':16} {'full mW':>9} {'partial mW':>11} {'idle mW':>9} {'partial % of full':>18}")
    for unit in units:
        values = [power[workload]["units_w"].get(unit, 0.0) for workload in WORKLOADS]
        mark = "  every pixel" if unit in EVERY_PIXEL_UNITS else ""
        print(f"      {unit:16} {1e3 * values[0]:9.3f} {1e3 * values[1]:11.3f} {1e3 * values[2]:9.3f}"
              f" {100.0 * values[1] / reference:17.1f}{mark}")
    # cells that no unit name reaches count as every-pixel logic
    unassigned = power["workload_partial"]["units_w"].get("unassigned", 0.0)
    every_pixel = sum(power["workload_partial"]["units_w"].get(unit, 0.0) for unit in EVERY_PIXEL_UNITS)
    failed += not judge("every-pixel logic at partial load / full", 100.0 * (every_pixel + unassigned) / reference,
                        EVERY_PIXEL_LIMIT)

    print(f"{'PASS' if not failed else 'FAIL'}  standard-cell power: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
