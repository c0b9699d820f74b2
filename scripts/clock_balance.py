#!/usr/bin/env python3
"""Balance of the two clock trees on the routed database (specification, Clock tree).

The mean clock arrival of the axi_clk flops must lie within LIMIT of the core_clk flops' mean at
the slow, typical and fast corners. scripts/clock_arrivals.tcl times the database at each corner
in a session of its own, with that corner's Liberty of the cells and SRAMs, the func constraints
and that corner's extraction. Every corner must report both means and every clock pin must have an
arrival; a missing line, a failed session or an unparsed mean fails the check.

usage: clock_balance.py ODB --slow SPEF --typ SPEF --fast SPEF --out DIR [--limit NS]
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
SRAM_LIB = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
CLOCKS = ("core_clk", "axi_clk")
MEAN = re.compile(r"^(\S+)\s+flops\s+(\d+) pins\s+mean (-?[0-9.]+)\s")
MISSING = re.compile(r"^(\S+): (\d+) clock pins without an arrival$")


def libraries(corner):
    cell, sram = CORNERS[corner]
    files = [os.path.join(CELL_LIB, f"sg13g2_stdcell_{cell}.lib")]
    files += [os.path.join(SRAM_LIB, f"{name}_{sram}.lib") for name in SRAMS]
    return files


def measure(corner, odb, spef, out):
    """Means of both clocks at one corner, or the reason there are none."""
    log = os.path.join(out, f"clock_arrivals_{corner}.log")
    for path in libraries(corner) + [odb, spef]:
        if not os.path.isfile(path):
            return None, f"no file {path}"
    env = dict(os.environ, ARRIVAL_LIBS=" ".join(libraries(corner)), ARRIVAL_ODB=odb,
               ARRIVAL_SPEF=spef, ARRIVAL_SDC=os.path.join(ROOT, "constraints/enshi_lfm_func.sdc"))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts/clock_arrivals.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        return None, f"openroad returned {status}, see {log}"
    means = {}
    missing = {}
    with open(log) as handle:
        for line in handle:
            found = MEAN.match(line)
            if found:
                means[found.group(1)] = (int(found.group(2)), float(found.group(3)))
            found = MISSING.match(line.strip())
            if found:
                missing[found.group(1)] = int(found.group(2))
    for clock in CLOCKS:
        if clock not in means:
            return None, f"no mean flop arrival of {clock} in {log}"
        if missing.get(clock) != 0:
            return None, f"{clock}: clock pins without an arrival ({missing.get(clock, 'line missing')}) in {log}"
    return means, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=0.2)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="SPEF")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    odb = os.path.abspath(args.odb)

    with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
        runs = {corner: pool.submit(measure, corner, odb, os.path.abspath(getattr(args, corner)),
                                    args.out) for corner in CORNERS}
        results = {corner: run.result() for corner, run in runs.items()}

    lines = [f"clock tree balance of {args.odb}: mean flop clock arrival, ns, limit {args.limit:.3f} ns",
             f"{'corner':8s} {'core_clk':>18s} {'axi_clk':>18s} {'axi - core':>11s}  result"]
    failed = False
    for corner in CORNERS:
        means, detail = results[corner]
        if means is None:
            lines.append(f"{corner:8s} not measured: {detail}  FAIL")
            failed = True
            continue
        (core_count, core), (axi_count, axi) = means["core_clk"], means["axi_clk"]
        apart = axi - core
        result = "pass" if abs(apart) <= args.limit else "FAIL"
        failed |= result != "pass"
        lines.append(f"{corner:8s} {core:8.3f} ({core_count:5d}) {axi:8.3f} ({axi_count:5d}) "
                     f"{apart:+11.3f}  {result}")
    lines.append("CLOCK BALANCE FAIL" if failed else "CLOCK BALANCE PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "clock_balance.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
