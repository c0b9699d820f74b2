#!/usr/bin/env python3
"""Four-state check that no control output of enshi_lfm is unknown after reset.

    python3 scripts/xcheck.py [--rtl DIR] [--out build/checks/xcheck]

Icarus 13 cannot read the RTL as written: it rejects the concurrent assertions (the SRAM
wrappers' bist_switch_quiet, lfm_output's matched_gain_present), the unpacked array
localparams of lfm_gain_match and the named struct patterns of lfm_tile_stats. The RTL is
therefore elaborated by Yosys (slang frontend, assertions ignored, processes only, no
optimization) into a copy under the output folder, which Icarus simulates with the kit's cell
and SRAM models. Every register of that copy starts at X.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")
ID = "4c464d01"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=ROOT, help="folder holding the design.json file list")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/xcheck"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(os.path.abspath(args.rtl), name) for name in json.load(handle)["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        print(f"FAIL  sources missing: {missing}")
        return 1

    # elaboration
    elaborated = os.path.join(out, "enshi_lfm_elaborated.v")
    libraries = [f"{FLOW}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{SRAM}/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_slang --keep-hierarchy --ignore-assertions --top enshi_lfm {' '.join(files)}; "
               f"setattr -unset init; hierarchy -top enshi_lfm; proc; write_verilog -noattr {elaborated}")
    with open(os.path.join(out, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL  elaboration: yosys failed, see {out}/yosys.log")
            return 1

    # simulation
    image = os.path.join(out, "xcheck.vvp")
    sources = [f"{CELLS}/verilog/sg13g2_udp.v", f"{CELLS}/verilog/sg13g2_stdcell.v"]
    sources += [f"{SRAM}/verilog/{name}.v" for name in SRAMS + SRAM_CORES]
    sources += [elaborated, os.path.join(ROOT, "scripts/xcheck_bench.sv")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_bench", "-o", image, *sources]
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL  compile: iverilog failed, see {out}/iverilog.log")
            return 1
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL  simulation: time-out")
        return 1
    with open(os.path.join(out, "vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print("      " + line[7:])

    # verdict
    failed = 0
    before = [re.match(r"XCHECK (\d+) of 15 control outputs unknown before reset", line) for line in lines]
    before = [int(match.group(1)) for match in before if match]
    ok = run.returncode == 0 and bool(before) and before[0] > 0
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  registers start unknown: "
          f"{before[0] if before else 'no'} of 15 control outputs unknown before reset")

    summary = [re.match(r"XCHECK (\d+) samples, (\d+) unknown control values", line) for line in lines]
    summary = [match for match in summary if match]
    ok = bool(summary) and int(summary[0].group(1)) > 0 and int(summary[0].group(2)) == 0
    failed += not ok
    detail = (f"{summary[0].group(2)} unknown values in {summary[0].group(1)} samples" if summary
              else "no summary from the simulation")
    print(f"{'PASS' if ok else 'FAIL'}  control outputs after reset: {detail}")

    read = [line for line in lines if line.startswith("XCHECK ID read")]
    ok = bool(read) and read[0].split()[3] == ID and read[0].split()[5] == "00"
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  ID register read: {read[0][15:] if read else 'not answered'}, expected {ID} OKAY")

    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
