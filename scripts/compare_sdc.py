"""Usage: compare_sdc.py --odb FINAL.odb --sdc-dir DIR --out DIR
       --corner slow SLOW.spef LIB... --corner fast FAST.spef LIB... [--modes func shift bist] [--jobs 3]

Times the final database with the project's constraints and with the generated SDC of each mode,
one corner in each openroad session, and fails when their figures differ.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_SCRIPT = os.path.join(ROOT, "scripts", "sdc_timing.tcl")

# The generated SDC rounds each delay to 0.1 ps, so slacks agree to well under a picosecond.
SLACK_TOLERANCE_NS = 0.001
HEADLINE = ("setup_slack", "hold_slack", "endpoints", "setup_failing", "hold_failing",
            "ports_timed_setup", "ports_timed_hold")
COUNTS = ("endpoints", "setup_failing", "hold_failing", "ports_timed_setup", "ports_timed_hold")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar=("NAME SPEF", "LIB"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    for corner in options.corner:
        if len(corner) < 3:
            parser.error("--corner takes a name, a SPEF and at least one Liberty file")
    return options


def time_one(options, mode, corner, kind, sdc):
    name = f"{mode}_{corner[0]}_{kind}"
    figures = os.path.join(options.out, name + ".txt")
    log = os.path.join(options.out, name + ".log")
    if os.path.exists(figures):
        os.remove(figures)
    for path in [sdc, options.odb, corner[1], *corner[2:]]:
        if not os.path.isfile(path):
            return name, None, f"{path} does not exist"
    environment = dict(os.environ, TIMING_LIBS=" ".join(corner[2:]), TIMING_ODB=options.odb,
                       TIMING_SPEF=corner[1], TIMING_SDC=sdc, TIMING_FIGURES=figures)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", TIMING_SCRIPT]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {options.timeout} s (log {log})"
    if result.returncode != 0 or not os.path.isfile(figures):
        return name, None, f"openroad exited with {result.returncode} (log {log})"
    values = {}
    with open(figures) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2:
                return name, None, f"{figures}:{number}: cannot read '{line.strip()}'"
            values[words[0]] = words[1]
    missing = [key for key in HEADLINE if key not in values]
    if missing:
        return name, None, f"{figures} lacks {', '.join(missing)}"
    return name, values, ""


def differences(project, generated):
    found = []
    for key in sorted(set(project) | set(generated)):
        if key not in project or key not in generated:
            found.append(f"{key} only in {'project' if key in project else 'generated'}")
            continue
        mine, theirs = project[key], generated[key]
        if mine == theirs:
            continue
        if key in COUNTS or "INF" in (mine, theirs):
            same = False
        elif key.startswith("period_"):
            same = abs(float(mine) - float(theirs)) < 1e-6
        else:
            same = abs(float(mine) - float(theirs)) <= SLACK_TOLERANCE_NS
        if not same:
            found.append(f"{key} {mine} against {theirs}")
    return found


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    runs = []
    for mode in options.modes:
        for corner in options.corner:
            runs.append((mode, corner, "project", os.path.join(ROOT, "constraints", f"enshi_lfm_{mode}.sdc")))
            runs.append((mode, corner, "generated", os.path.join(options.sdc_dir, f"enshi_lfm_{mode}_{corner[0]}.sdc")))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(time_one, options, mode, corner, kind, sdc) for mode, corner, kind, sdc in runs]
        for job in concurrent.futures.as_completed(jobs):
            name, values, problem = job.result()
            results[name] = (values, problem)

    failed = 0
    print(f"slack tolerance {SLACK_TOLERANCE_NS} ns, counts exact; project / generated")
    print(f"{'mode':6} {'corner':6} {'setup ns':>17} {'hold ns':>17} {'endpoints':>13} {'failing s/h':>11} {'ports timed':>15}  verdict")
    for mode in options.modes:
        for corner in options.corner:
            key = f"{mode}_{corner[0]}"
            project, problem_project = results[key + "_project"]
            generated, problem_generated = results[key + "_generated"]
            if project is None or generated is None:
                failed += 1
                print(f"{mode:6} {corner[0]:6} FAIL  {problem_project or problem_generated}")
                continue
            found = differences(project, generated)
            failed += bool(found)

            def pair(name):
                return f"{project[name]}/{generated[name]}"

            ports = f"{project['ports_timed_setup']}+{project['ports_timed_hold']}"
            failing = f"{project['setup_failing']}+{project['hold_failing']}"
            print(f"{mode:6} {corner[0]:6} {pair('setup_slack'):>17} {pair('hold_slack'):>17} {pair('endpoints'):>13} "
                  f"{failing:>11} {ports:>15}  {'FAIL' if found else 'PASS'}")
            for line in found[:12]:
                print(f"    {line}")
            if len(found) > 12:
                print(f"    and {len(found) - 12} more")
    print(f"{len(options.modes) * len(options.corner) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
