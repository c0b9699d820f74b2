#!/usr/bin/env python3
"""Gate-level workload simulation for power: SAIF and SRAM enable trace of each workload.

    python3 scripts/power_sim.py NETLIST [--out build/power/sim] [--tests workload_full ...]

NETLIST is a flat Verilog netlist, or a placed database (.odb) whose netlist OpenROAD writes
first. --rtl simulates the RTL of design.json instead, through the same wrapper.
"""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = f"{FLOW}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{name}.v" for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
WORKLOADS = ["workload_full", "workload_partial", "workload_idle"]
JOBS = 3
TIMEOUT = 1800


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def newer(target, *sources):
    return os.path.exists(target) and all(os.path.getmtime(target) >= os.path.getmtime(s) for s in sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/sim"))
    parser.add_argument("--tests", nargs="+", default=WORKLOADS)
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error("give a netlist, a placed database or --rtl")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # standard cells from the Liberty
    cells = os.path.join(ROOT, "build/power/cells/sg13g2_cells.v")
    os.makedirs(os.path.dirname(cells), exist_ok=True)
    if not newer(cells, LIBERTY):
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"
        if run(["yosys", "-q", "-p", script], cells + ".log") != 0:
            print(f"FAIL  cell models: yosys failed, see {cells}.log")
            return 1

    # design sources
    defines = []
    if args.rtl:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
        stage = "rtl"
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.exists(netlist):
            print(f"FAIL  netlist: {netlist} does not exist")
            return 1
        stage = os.path.splitext(os.path.basename(netlist))[0]
        if netlist.endswith(".odb"):
            written = os.path.join(out, stage + ".v")
            tcl = os.path.join(out, "write_netlist.tcl")
            with open(tcl, "w") as handle:
                handle.write(f"read_db {netlist}\nwrite_verilog {written}\n")
            status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl], written + ".log")
            if status != 0 or not os.path.exists(written):
                print(f"FAIL  netlist: write_verilog failed, see {written}.log")
                return 1
            netlist = written
        design = [netlist]
        defines = ["-DNETLIST"]
    print(f"netlist: {stage}" + ("" if args.rtl else f" ({os.path.relpath(netlist, ROOT)})"))

    # old results go first, so that the power check never reads them
    for test in args.tests:
        for suffix in (".saif", ".enables", ".log"):
            if os.path.exists(os.path.join(out, test + suffix)):
                os.remove(os.path.join(out, test + suffix))
    with open(os.path.join(out, "source.txt"), "w") as handle:
        handle.write("rtl\n" if args.rtl else os.path.abspath(args.netlist) + "\n")

    # verilator model
    model = os.path.join(out, "obj")
    sources = [cells, os.path.join(ROOT, "scripts/clock_gate_cells.v"), *SRAM_MODELS, *design,
               os.path.join(ROOT, "tb/enshi_lfm_tb.sv"), os.path.join(ROOT, "scripts/power_bench.sv")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL", *defines,
               "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "power_bench", "-j", str(JOBS), "--Mdir", model, "-o", "power_bench", *sources]
    start = time.time()
    if run(command, os.path.join(out, "build.log")) != 0:
        print(f"FAIL  verilator build, see {out}/build.log")
        return 1
    print(f"model built in {time.time() - start:.0f} s")

    # workloads, at most JOBS at once
    waiting = list(args.tests)
    running = {}
    failed = 0
    while waiting or running:
        while waiting and len(running) < JOBS:
            test = waiting.pop(0)
            log = open(os.path.join(out, test + ".log"), "w")
            # the testbench expects +period_ns last
            command = [os.path.join(model, "power_bench"), f"+test={test}", f"+saif={out}/{test}.saif",
                       f"+enable_trace={out}/{test}.enables", "+period_ns=8.68"]
            running[test] = (subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT), log, time.time())
        for test, (process, log, started) in list(running.items()):
            late = time.time() - started > TIMEOUT
            if process.poll() is None and not late:
                continue
            if late:
                process.kill()
                process.wait()
            log.close()
            del running[test]
            with open(log.name) as handle:
                text = handle.read()
            summary = [line for line in text.splitlines() if line.startswith("run ")]
            saif = f"{out}/{test}.saif"
            passed = (process.returncode == 0 and not late and "BENCH PASS" in text
                      and os.path.exists(saif) and os.path.getsize(saif) > 0)
            failed += not passed
            detail = f"time-out after {TIMEOUT} s" if late else summary[-1] if summary else "no summary"
            print(f"{'PASS' if passed else 'FAIL'}  {test} on {stage}: {detail} ({time.time() - started:.0f} s)")
        time.sleep(1)

    print(f"{len(args.tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
