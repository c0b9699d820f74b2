"""Usage: python3 scripts/path_summary.py SIGNOFF_REPORT_DIR [--count N]

Lists the worst setup paths of each mode at the slow corner and the worst hold paths at the fast
corner from the path reports of a sign-off run, with the launch and capture clock arrivals and the
largest single step of the data path.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
STEP = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def parse_paths(path):
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{path}: no paths")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise ValueError(f"{path}: cannot read the path from {start}")
        launch = capture = None
        steps = []
        section = "launch"
        for line in lines:
            if "data arrival time" in line:
                section = "capture"
                continue
            match = STEP.match(line)
            if not match:
                continue
            delay, time, _, pin, cell = match.groups()
            if section == "launch":
                steps.append((float(delay), float(time), pin, cell))
            elif pin.endswith("/CLK") or pin.endswith("/CLK_A") or pin.endswith("/CLK_B") or pin.endswith("/A_CLK") or pin.endswith("/B_CLK"):
                capture = float(time) if capture is None else capture
        # the launch clock ends at the first register or macro clock pin
        data_start = 0
        for index, (_, time, pin, _) in enumerate(steps):
            if re.search(r"/(CLK|A_CLK|B_CLK|CLK_A|CLK_B)$", pin):
                launch = time
                data_start = index + 1
                break
            if pin == start:
                launch = 0.0 if launch is None else launch
                data_start = index
                break
        data = steps[data_start:]
        if not data:
            raise ValueError(f"{path}: no data path from {start}")
        largest = max(data, key=lambda step: step[0])
        paths.append({
            "start": start,
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "launch": launch,
            "capture": capture,
            "data": data[-1][1] - (launch or 0.0),
            "largest": f"{largest[0]:.3f} ns at {largest[2]}" + (f" ({largest[3]})" if largest[3] else ""),
        })
    return paths


def table(title, paths, count):
    print(title)
    print()
    print("=====  ===============================================  ===============================================  =======  ======  =======  =======================================")
    print("Slack  Start                                            End                                              Launch   Data    Capture  Largest step")
    print("=====  ===============================================  ===============================================  =======  ======  =======  =======================================")
    for item in sorted(paths, key=lambda item: item["slack"])[:count]:
        launch = "port" if item["launch"] is None else f"{item['launch']:.3f}"
        capture = "port" if item["capture"] is None else f"{item['capture']:.3f}"
        print(f"{item['slack']:.3f}  {item['start'][:47]:47}  {item['end'][:47]:47}  {launch:7}  {item['data']:6.3f}  {capture:7}  {item['largest']}")
    print("=====  ===============================================  ===============================================  =======  ======  =======  =======================================")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = Path(args.report) / "timing"
    status = 0
    for mode in MODES:
        for corner, kind in ((SLOW, "setup"), (FAST, "hold")):
            path = timing / mode / corner / f"{kind}.rpt"
            try:
                paths = parse_paths(path)
            except (OSError, ValueError) as error:
                print(f"FAIL  {mode} {corner} {kind}: {error}")
                status = 1
                continue
            table(f"{mode}, {kind} at {corner} ({len(paths)} paths in the report)", paths, args.count)
    return status


if __name__ == "__main__":
    sys.exit(main())
