#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import power_sim

ROOT = power_sim.ROOT
MACROS = ["lb0a", "lb0b", "lb1a", "lb1b", "lb2a", "lb2b", "lb3a", "lb3b", "ts0", "ts1"]
GROUPS = [MACROS[0:4], MACROS[4:8], MACROS[8:10]]
WORDS = {name: 512 for name in MACROS}
WIDTH = {name: 64 if name.startswith("lb") else 32 for name in MACROS}
DONE = 1 << 16
BUSY = 1 << 17
EXIT_CLOCKS = 64
TWO_PORT = ["ts0", "ts1"]
# BIST access counts of each port of a macro: March C- reads and writes every word five times
ACCESSES = {**{f"{name} A": (2560, 2560) for name in MACROS if name not in TWO_PORT},
            **{f"{name} A": (2560, 0) for name in TWO_PORT}, **{f"{name} B": (0, 2560) for name in TWO_PORT}}
# one stuck cell in each macro in turn, at both ends of the address and bit ranges and in between
FAULTS = ["lb0a:0:0:1", "lb0b:511:63:0", "lb1a:0x0f3:17:1", "lb1b:0x100:40:0", "lb2a:0x001:62:1",
          "lb2b:0x0a5:37:1", "lb3a:0x1fe:1:0", "lb3b:0x155:32:1", "ts0:0:31:1", "ts1:0x1c3:12:0"]
# Port B of the statistics SRAMs carries only their writes. A stuck bit of its address or data,
# after the macro's BIST multiplexer, is reached by no read, so only writes through port B find it.
PORT_B_FAULTS = ["ts0:port_b_address:4:1", "ts1:port_b_address:0:0", "ts0:port_b_data:7:0", "ts1:port_b_data:30:1"]
KINDS = {"cell": 0, "port_b_address": 1, "port_b_data": 2}
TIMEOUT = 1800


def parse_fault(text):
    """MACRO:ADDRESS:BIT:VALUE for a stuck cell, or MACRO:port_b_address:BIT:VALUE and
    MACRO:port_b_data:BIT:VALUE for a stuck bit of port B of ts0 or ts1; numbers in any base
    Python reads. Returns (macro, kind, address, bit, value), address None for port B."""
    fields = text.split(":")
    if len(fields) != 4 or fields[0] not in MACROS:
        raise argparse.ArgumentTypeError(f"'{text}' is not MACRO:ADDRESS:BIT:VALUE with MACRO one of {MACROS}")
    macro = fields[0]
    try:
        if fields[1] in KINDS:
            kind, address = fields[1], None
        else:
            kind, address = "cell", int(fields[1], 0)
        bit, value = int(fields[2], 0), int(fields[3], 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' has a field that is not a number")
    if kind == "cell":
        inside = 0 <= address < WORDS[macro] and 0 <= bit < WIDTH[macro]
    else:
        inside = macro in TWO_PORT and 0 <= bit < (9 if kind == "port_b_address" else WIDTH[macro])
    if not inside or value not in (0, 1):
        raise argparse.ArgumentTypeError(f"'{text}' lies outside {macro}")
    return macro, kind, address, bit, value


def fault_options(fault):
    if fault is None:
        return []
    macro, kind, address, bit, value = fault
    return [f"+fault={MACROS.index(macro)}", f"+fault_kind={KINDS[kind]}", f"+fault_address={address or 0}",
            f"+fault_bit={bit}", f"+fault_value={value}"]


def fault_text(fault):
    if fault is None:
        return "healthy"
    macro, kind, address, bit, value = fault
    if kind == "cell":
        return f"{macro} address {address} bit {bit} stuck at {value}"
    return f"{macro} {kind.replace('_', ' ')} bit {bit} stuck at {value}"


def fault_name(fault):
    macro, kind, address, bit, value = fault
    return f"{macro}_{address if kind == 'cell' else kind}_{bit}_{value}"


def judge_sequence(text, fault):
    """Problems of one run of bist_bench against the outcome that its fault calls for."""
    problems = []

    def value(pattern):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            problems.append(f"{len(found)} lines match '{pattern}'")
            return None
        return found[0]

    expected = 0 if fault is None else 1 << MACROS.index(fault[0])
    errors = value(r"^run bist: \d+ clocks, (\d+) errors$")
    if errors is not None and int(errors):
        problems.extend(line for line in text.splitlines() if line.startswith("ERROR"))
    before = value(r"^STATUS before ([0-9a-f]{8})$")
    if before is not None and int(before, 16) != 0:
        problems.append(f"BIST_STATUS {before} before the entry, expected 0")
    done = value(r"^DONE after (\d+) clocks$")
    pins = value(r"^PINS done ([01]) fail ([01])$")
    if pins is not None and pins != ("1", str(int(fault is not None))):
        problems.append(f"bist_done {pins[0]} bist_fail {pins[1]} at the end, expected 1 {int(fault is not None)}")
    status = value(r"^STATUS done ([0-9a-f]{8})$")
    if status is not None and int(status, 16) != DONE | expected:
        problems.append(f"BIST_STATUS {status} at the end, expected {DONE | expected:08x}")
    exit_pins = value(r"^PINS exit ([01]) ([01]) after (\d+) clocks$")
    if exit_pins is not None and (exit_pins[:2] != ("0", "0") or int(exit_pins[2]) > EXIT_CLOCKS):
        problems.append(f"bist_done {exit_pins[0]} bist_fail {exit_pins[1]} {exit_pins[2]} clocks after the exit")
    exit_status = value(r"^STATUS exit ([0-9a-f]{8})$")
    if exit_status is not None and int(exit_status, 16) & (BUSY | 0x3ff):
        problems.append(f"BIST_STATUS {exit_status} after the exit, expected no fail or busy bit")
    select = value(r"^SELECT rise (-?\d+) fall (-?\d+)$")
    if select is not None and (int(select[0]) < 0 or int(select[1]) < 0):
        problems.append(f"BIST_EN rise {select[0]} fall {select[1]} clocks after bist_en")
    for port, (reads, writes) in ACCESSES.items():
        counts = value(rf"^ACCESS {port} reads (\d+) writes (\d+)$")
        if counts is not None and (int(counts[0]), int(counts[1])) != (reads, writes):
            problems.append(f"{port}: {counts[0]} BIST reads and {counts[1]} writes, expected {reads} and {writes}")

    # groups in order, each macro of a group over the same clocks
    spans = {}
    for name in MACROS:
        span = value(rf"^MEN {name} first (-?\d+) last (-?\d+)$")
        if span is not None:
            spans[name] = (int(span[0]), int(span[1]))
    if len(spans) == len(MACROS):
        previous = -1
        for number, group in enumerate(GROUPS, 1):
            ranges = {spans[name] for name in group}
            first, last = min(spans[name][0] for name in group), max(spans[name][1] for name in group)
            if len(ranges) != 1 or first < 0:
                problems.append(f"group {number} BIST_MEN spans {[spans[name] for name in group]}")
            elif first <= previous:
                problems.append(f"group {number} starts at clock {first}, before group {number - 1} ends")
            previous = last
    summary = None
    if done is not None and len(spans) == len(MACROS):
        summary = (f"done after {done} clocks, status {status}, groups at clocks "
                   + ", ".join(f"{spans[group[0]][0]}-{spans[group[0]][1]}" for group in GROUPS))
    return problems, summary


def judge_frame(text):
    """Problems of a run of the testbench on the bist case."""
    problems = [line for line in text.splitlines() if line.startswith("ERROR")]
    if "BENCH PASS" not in text:
        problems.append("no BENCH PASS")
    summary = [line for line in text.splitlines() if line.startswith("run ")]
    done = [line for line in text.splitlines() if line.startswith("bist_done ")]
    checked = [line for line in text.splitlines() if line.startswith("checked ")]
    if not done:
        problems.append("no bist_done line")
    return problems, "; ".join(summary + done + checked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="flat netlist, or a database whose netlist OpenROAD writes")
    parser.add_argument("--rtl", nargs="?", const=os.path.join(ROOT, "rtl"), metavar="DIR",
                        help="simulate the RTL of design.json instead, its rtl files taken from DIR (default rtl)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/bist_netlist"))
    parser.add_argument("--faults", nargs="*", type=parse_fault,
                        default=[parse_fault(text) for text in FAULTS + PORT_B_FAULTS])
    parser.add_argument("--frame-fault", type=parse_fault,
                        help="stuck cell or port B bit in the testbench run of the bist case")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if (args.netlist is None) == (args.rtl is None):
        parser.error("give either a netlist or --rtl")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    cells = power_sim.cell_models(os.path.join(out, "cells"))
    if not cells:
        return 1
    models = [cells, power_sim.CLOCK_GATE_MODELS, *power_sim.SRAM_MODELS]

    # design sources
    if args.rtl:
        rtl = os.path.abspath(args.rtl)
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = [os.path.join(rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/")
                      else os.path.join(ROOT, name) for name in json.load(handle)["files"]]
        missing = [name for name in design if not os.path.exists(name)]
        if missing:
            print(f"FAIL  rtl: {', '.join(missing)} missing")
            return 1
        stage = "rtl"
        sequence_options = frame_options = ["-DFAULT_RTL"]
        print(f"rtl: {rtl}")
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.exists(netlist):
            print(f"FAIL  netlist: {netlist} does not exist")
            return 1
        stage = os.path.splitext(os.path.basename(netlist))[0]
        if netlist.endswith(".odb"):
            netlist = power_sim.write_netlist(netlist, out)
            if not netlist:
                return 1
        print(f"netlist: {stage} ({netlist})")
        masters, problems = power_sim.model_problems(netlist, models)
        for problem in problems:
            print(f"FAIL  cell model: {problem}")
        if problems:
            return 1
        design = [netlist]
        # gate optimization is off in the testbench model of a netlist for the reason given in power_sim.py
        sequence_options, frame_options = [], ["-fno-gate"]

    # two models, built side by side
    fault_model = os.path.join(ROOT, "scripts/sram_fault.sv")
    sequence_sources = [*models, *design, fault_model, os.path.join(ROOT, "scripts/bist_bench.sv")]
    frame_sources = [*models, *design, fault_model, os.path.join(ROOT, "tb/enshi_lfm_tb.sv"),
                     os.path.join(ROOT, "scripts/bist_frame_bench.sv")]
    half = max(1, args.jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        sequence_build = pool.submit(power_sim.build_model, "bist_bench", sequence_sources,
                                     ["-DFUNCTIONAL", "-DFAULT_ROOT=bist_bench.dut",
                                      "-DFAULT_CLOCK=bist_bench.core_clk", *sequence_options],
                                     os.path.join(out, "obj_sequence"), os.path.join(out, "build_sequence.log"), half)
        frame_build = pool.submit(power_sim.build_model, "bist_frame_bench", frame_sources,
                                  ["-DFUNCTIONAL", "-DFAULT_ROOT=bist_frame_bench.tb.dut",
                                   "-DFAULT_CLOCK=bist_frame_bench.tb.core_clk", *frame_options],
                                  os.path.join(out, "obj_frame"), os.path.join(out, "build_frame.log"), half)
        sequence_binary, frame_binary = sequence_build.result(), frame_build.result()
    if not sequence_binary or not frame_binary:
        return 1

    # runs
    runs = [("healthy", sequence_binary, [], None, "sequence")]
    for fault in args.faults:
        runs.append((fault_name(fault), sequence_binary, fault_options(fault), fault, "sequence"))
    runs.append(("frame", frame_binary, ["+test=bist", *fault_options(args.frame_fault), "+period_ns=8.68"],
                 args.frame_fault, "frame"))

    waiting = list(runs)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, binary, options, fault, kind = waiting.pop(0)
            log = open(os.path.join(out, name + ".log"), "w")
            process = subprocess.Popen([binary, *options], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, log, time.time(), fault, kind)
        for name, (process, log, started, fault, kind) in list(running.items()):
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
            if kind == "sequence":
                problems, summary = judge_sequence(text, fault)
            else:
                problems, summary = judge_frame(text)
            if process.returncode != 0:
                problems.append(f"exit status {process.returncode}")
            if late:
                problems.append(f"time-out after {TIMEOUT} s")
            seconds = time.time() - started
            passed = not problems
            what = fault_text(fault)
            print(f"{'PASS' if passed else 'FAIL'}  {name} ({kind}, {what}) on {stage}: {summary} ({seconds:.0f} s)")
            if not passed:
                for problem in problems[:10]:
                    print(f"      {problem}")
                print(f"      log {log.name}")
            results[name] = passed
        time.sleep(1)

    failed = sum(not passed for passed in results.values())
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
