#!/usr/bin/env python3
"""Gate-level workload simulation for power: SAIF and SRAM enable trace of each workload.

    python3 scripts/power_sim.py NETLIST [--out build/power/sim] [--tests workload_full ... bist]

NETLIST is a flat Verilog netlist, or a placed or routed database (.odb) whose netlist OpenROAD
writes first. --rtl simulates the RTL of design.json instead, through the same wrapper. The bist
run gives the SAIF of its March C- interval alone (see saif_window).
"""

import argparse
import hashlib
import itertools
import json
import os
import re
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
CLOCK_GATE_MODELS = os.path.join(ROOT, "scripts/clock_gate_cells.v")
WORKLOADS = ["workload_full", "workload_partial", "workload_idle"]
# Verilator's SAIF always counts from time zero, so a windowed run is simulated twice more, cut
# at each end of the window, and its SAIF is the difference of the two.
WINDOWS = {"bist": ("bist_start", "bist_done")}
JOBS = 3
TIMEOUT = 1800


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def newer(target, *sources):
    return os.path.exists(target) and all(os.path.getmtime(target) >= os.path.getmtime(s) for s in sources)


def cell_models(directory):
    """Standard-cell models from the Liberty, or None."""
    cells = os.path.join(directory, "sg13g2_cells.v")
    os.makedirs(directory, exist_ok=True)
    if not newer(cells, LIBERTY):
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"
        if run(["yosys", "-q", "-p", script], cells + ".log") != 0:
            print(f"FAIL  cell models: yosys failed, see {cells}.log")
            return None
    return cells


def write_netlist(database, out):
    """Netlist of a database, without the cells that have no signal pins (fill, decap, tap)."""
    stage = os.path.splitext(os.path.basename(database))[0]
    written = os.path.join(out, stage + ".v")
    tcl = os.path.join(out, "write_netlist.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"""read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
set count 0
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] in $physical}} {{
    incr count
  }}
}}
puts "left out $count instances of cells without signal pins"
write_verilog -remove_cells $physical {written}
""")
    if os.path.exists(written):
        os.remove(written)
    status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl], written + ".log")
    if status != 0 or not os.path.exists(written):
        print(f"FAIL  netlist: write_verilog failed, see {written}.log")
        return None
    with open(written + ".log") as handle:
        for line in handle:
            if line.startswith("left out"):
                print(f"netlist: {line.strip()}")
    return written


def model_modules(paths):
    """Outputs, undriven outputs and inouts of every module in the model files."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", text,
                                 re.S | re.M):
            name, ports, body = match.groups()
            declared = body + " " + ports
            outputs = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", declared)
            inouts = re.findall(r"\binout\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", declared)
            undriven = [port for port in outputs
                        if not re.search(rf"(\bassign\s+{port}\b|\b{port}\s*<?=|\.\w+\s*\(\s*{port}\s*\))", body)]
            modules[name] = (outputs, undriven, inouts)
    return modules


def model_problems(netlist, model_files):
    """Masters of the netlist that have no model, or a model that is not a whole function."""
    modules = model_modules(model_files)
    masters = {}
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    problems = []
    for master, count in sorted(masters.items()):
        if master not in modules:
            problems.append(f"{master} ({count} instances) has no model")
            continue
        outputs, undriven, inouts = modules[master]
        if undriven:
            problems.append(f"{master} ({count} instances): the model leaves {', '.join(undriven)} undriven")
        if inouts:
            problems.append(f"{master} ({count} instances): the model has inout {', '.join(inouts)}")
    return masters, problems


def build_model(top, sources, options, model, log, jobs):
    """Verilator binary of top. A build is kept while its sources and options are unchanged."""
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *options, "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", top, "-j", str(jobs), "--Mdir", model, "-o", top,
               *sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(model, "inputs.sha256")
    binary = os.path.join(model, top)
    try:
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest() and os.path.exists(binary):
                print(f"model {top} kept, its sources are unchanged")
                return binary
    except OSError:
        pass
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    if run(command, log) != 0 or not os.path.exists(binary):
        print(f"FAIL  verilator build of {top}, see {log}")
        return None
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print(f"model {top} built in {time.time() - start:.0f} s")
    return binary


SAIF_NET = re.compile(r"(\s*\()(.+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def saif_window(before, after, result):
    """SAIF of the interval between two runs of one model cut at different times. Both files
    list the same nets in the same order. Returns the start and end of the interval in ns."""
    start = end = unit = None
    with open(before) as first, open(after) as second, open(result, "w") as out:
        for number, (line_a, line_b) in enumerate(itertools.zip_longest(first, second), 1):
            if line_a is None or line_b is None:
                raise ValueError(f"{before} and {after} differ in length at line {number}")
            net_a = SAIF_NET.match(line_a)
            net_b = SAIF_NET.match(line_b)
            if net_a and net_b and net_a.group(2) == net_b.group(2):
                if end is None:
                    raise ValueError(f"net before the DURATION line at line {number}")
                high = int(net_b.group(4)) - int(net_a.group(4))
                toggles = int(net_b.group(5)) - int(net_a.group(5))
                if high < 0 or high > end - start or toggles < 0:
                    raise ValueError(f"line {number}: {net_b.group(2)} counts less in the later run")
                out.write(f"{net_b.group(1)}{net_b.group(2)} (T0 {end - start - high}) (T1 {high})"
                          f" (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            elif line_a.startswith("(DURATION") and line_b.startswith("(DURATION"):
                start = int(line_a.split()[1].rstrip(")"))
                end = int(line_b.split()[1].rstrip(")"))
                if end <= start:
                    raise ValueError(f"the later run ends at {end}, before {start}")
                out.write(f"(DURATION {end - start})\n")
            elif line_a == line_b and not net_a and not net_b:
                if line_b.startswith("(TIMESCALE"):
                    scale = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", line_b)
                    if not scale:
                        raise ValueError(f"cannot read '{line_b.strip()}'")
                    unit = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
                out.write(line_b)
            else:
                raise ValueError(f"line {number} differs: '{line_a.strip()}' and '{line_b.strip()}'")
    if end is None or unit is None:
        raise ValueError("no DURATION or TIMESCALE line")
    return start * unit, end * unit


def sram_access(log):
    """Access counts of each SRAM port from a run log, by the state of {MEN, WEN, REN}."""
    counts = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["SRAM", "ACCESS"]:
                if len(fields) != 12:
                    raise ValueError(f"cannot read '{line.strip()}' in {log}")
                counts[" ".join(fields[2:4])] = [int(field) for field in fields[4:]]
    if not counts:
        raise ValueError(f"no SRAM ACCESS lines in {log}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/sim"))
    parser.add_argument("--tests", nargs="+", default=WORKLOADS)
    parser.add_argument("--jobs", type=int, default=JOBS)
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error("give a netlist, a placed database or --rtl")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    cells = cell_models(os.path.join(out, "cells"))
    if not cells:
        return 1

    # design sources
    options = []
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
            netlist = write_netlist(netlist, out)
            if not netlist:
                return 1
        masters, problems = model_problems(netlist, [cells, CLOCK_GATE_MODELS, *SRAM_MODELS])
        for problem in problems:
            print(f"FAIL  cell model: {problem}")
        if problems:
            return 1
        print(f"cell models: {len(masters)} masters, {sum(masters.values())} instances, all with a model")
        design = [netlist]
        # Gate optimization is off: with it, Verilator 5.046 folds the buffers on core_rst_n into
        # traced nets, puts the trace activity flag of the testbench's delayed reset process outside
        # its function and stops in V3Localize (AstVarRef not under function). The runs are slower.
        options = ["-DNETLIST", "-fno-gate"]
    print(f"netlist: {stage}" + ("" if args.rtl else f" ({os.path.relpath(netlist, ROOT)})"))

    # each run of a windowed test: the whole run for its checks, and one cut at each end
    runs = []
    for test in args.tests:
        if test in WINDOWS:
            runs.append((test, test, None))
            runs.extend((f"{test}_{edge}", test, edge) for edge in WINDOWS[test])
        else:
            runs.append((test, test, None))

    # old results go first, so that the power check never reads them
    for name, _, _ in runs:
        for suffix in (".saif", ".enables", ".log", ".access"):
            if os.path.exists(os.path.join(out, name + suffix)):
                os.remove(os.path.join(out, name + suffix))
    with open(os.path.join(out, "source.txt"), "w") as handle:
        handle.write("rtl\n" if args.rtl else os.path.abspath(args.netlist) + "\n")

    sources = [cells, CLOCK_GATE_MODELS, *SRAM_MODELS, *design, os.path.join(ROOT, "tb/enshi_lfm_tb.sv"),
               os.path.join(ROOT, "scripts/power_bench.sv")]
    binary = build_model("power_bench", sources, ["-DFUNCTIONAL", *options, "--trace-saif", "--trace-underscore"],
                         os.path.join(out, "obj"), os.path.join(out, "build.log"), args.jobs)
    if not binary:
        return 1

    # at most --jobs runs at once
    waiting = list(runs)
    running = {}
    passed = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, test, edge = waiting.pop(0)
            log = open(os.path.join(out, name + ".log"), "w")
            command = [binary, f"+test={test}"]
            if edge:
                command.append(f"+saif_stop={edge}")
            if edge or test not in WINDOWS:
                command.append(f"+saif={out}/{name}.saif")
            if not edge:
                command.append(f"+enable_trace={out}/{name}.enables")
            # the testbench expects +period_ns last
            command.append("+period_ns=8.68")
            running[name] = (subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT), log,
                             time.time(), edge)
        for name, (process, log, started, edge) in list(running.items()):
            late = time.time() - started > TIMEOUT
            if process.poll() is None and not late:
                continue
            if late:
                process.kill()
                process.wait()
            log.close()
            del running[name]
            with open(log.name) as handle:
                text = handle.read()
            saif = f"{out}/{name}.saif"
            saif_ok = os.path.exists(saif) and os.path.getsize(saif) > 0
            if edge:
                stops = [line for line in text.splitlines() if line.startswith(f"SAIF STOP {edge}")]
                ok = process.returncode == 0 and not late and len(stops) == 1 and "ERROR" not in text and saif_ok
                summary = stops[0] if stops else f"no SAIF STOP {edge}"
            else:
                summaries = [line for line in text.splitlines() if line.startswith("run ")]
                ok = (process.returncode == 0 and not late and "BENCH PASS" in text
                      and (saif_ok or name in WINDOWS))
                summary = summaries[-1] if summaries else "no summary"
            if late:
                summary = f"time-out after {TIMEOUT} s"
            passed[name] = ok
            print(f"{'PASS' if ok else 'FAIL'}  {name} on {stage}: {summary} ({time.time() - started:.0f} s)")
        time.sleep(1)

    # window SAIF of each windowed test, and the SRAM accesses of every test over its SAIF
    for test in args.tests:
        if test not in WINDOWS:
            if passed[test]:
                try:
                    access = sram_access(f"{out}/{test}.log")
                except (OSError, ValueError) as error:
                    print(f"FAIL  {test} SRAM accesses: {error}")
                    passed[test] = False
                    continue
                with open(f"{out}/{test}.access", "w") as handle:
                    json.dump(access, handle, indent=1)
            continue
        first, last = (f"{test}_{edge}" for edge in WINDOWS[test])
        if not (passed[first] and passed[last]):
            passed[test] = False
            continue
        try:
            start, end = saif_window(f"{out}/{first}.saif", f"{out}/{last}.saif", f"{out}/{test}.saif")
            before = sram_access(f"{out}/{first}.log")
            after = sram_access(f"{out}/{last}.log")
            if sorted(before) != sorted(after):
                raise ValueError(f"{first}.log and {last}.log count different SRAM ports")
            access = {port: [b - a for a, b in zip(before[port], after[port])] for port in after}
            if any(count < 0 for counts in access.values() for count in counts):
                raise ValueError(f"{last}.log counts fewer SRAM accesses than {first}.log")
        except (OSError, ValueError) as error:
            print(f"FAIL  {test} window: {error}")
            passed[test] = False
            continue
        with open(f"{out}/{test}.access", "w") as handle:
            json.dump(access, handle, indent=1)
        print(f"PASS  {test} window: {start / 1e3:.3f} to {end / 1e3:.3f} us, {(end - start) / 8.68:.0f} clocks"
              f" of 8.68 ns, SAIF {test}.saif")

    failed = sum(not ok for ok in passed.values())
    print(f"{len(passed) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
