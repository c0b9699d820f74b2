#!/usr/bin/env python3
"""Line-buffer SRAM enables per line and between frames, from the per-clock enable traces that
scripts/power_bench.sv writes (+enable_trace).

    python3 scripts/sram_enables.py build/power/sim/workload_full.enables ...
"""

import os
import sys

LINE_CLOCKS = 2400
LINE_LIMIT = 1080
LINE_SRAMS = ["lb0a", "lb0b", "lb1a", "lb1b", "lb2a", "lb2b", "lb3a", "lb3b"]
STATS_PORTS = ["ts0 A", "ts1 A", "ts0 B", "ts1 B"]


def read_trace(path):
    """Word of every clock, from the change records."""
    changes = []
    end = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 2 and fields[1] == "end":
                end = int(fields[0])
            elif len(fields) == 2:
                changes.append((int(fields[0]), int(fields[1], 16)))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if end is None or not changes:
        raise ValueError(f"{path}: no end record, the run did not finish")
    words = []
    for (cycle, word), (following, _) in zip(changes, changes[1:] + [(end, 0)]):
        words.extend([word] * (following - cycle))
    return words


def window_maximum(enabled, width):
    total = sum(enabled[:width])
    best = total
    for cycle in range(width, len(enabled)):
        total += enabled[cycle] - enabled[cycle - width]
        best = max(best, total)
    return best


def quiet_spans(words):
    """Clock ranges in which no line-buffer SRAM may be enabled."""
    spans = []
    reset = [cycle for cycle, word in enumerate(words) if not word >> 26 & 1]
    starts = [cycle for cycle, word in enumerate(words) if word >> 24 & 1]
    row_ends = [cycle for cycle, word in enumerate(words) if word >> 25 & 1]
    if reset:
        spans.append(("core reset", reset))
        released = reset[-1] + 1
        first = starts[0] if starts else len(words)
        spans.append(("reset release to first frame start", range(released, first)))
    for index, start in enumerate(starts):
        following = starts[index + 1] if index + 1 < len(starts) else len(words)
        last_row = max((cycle for cycle in row_ends if start < cycle < following), default=None)
        if last_row is None:
            spans.append((f"frame {index}: no output row", None))
        else:
            spans.append((f"frame {index}: last output row to next frame start", range(last_row + 1, following)))
    return spans, len(starts), len(row_ends)


def check(path):
    name = os.path.splitext(os.path.basename(path))[0]
    words = read_trace(path)
    failed = 0
    spans, frames, rows = quiet_spans(words)
    print(f"{name}: {len(words)} clocks, {frames} frame starts, {rows} output rows")

    # per line
    enabled_total = 0
    for index, sram in enumerate(LINE_SRAMS):
        enabled = [(word >> index & 1) | (word >> (8 + index) & 1) for word in words]
        enabled_total += sum(enabled)
        worst = window_maximum(enabled, LINE_CLOCKS)
        ok = worst <= LINE_LIMIT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name} {sram}: at most {worst} enabled clocks in any {LINE_CLOCKS}"
              f" ({100.0 * worst / LINE_CLOCKS:.1f} %), limit {LINE_LIMIT}, {sum(enabled)} in the run")
    if frames and not enabled_total:
        failed += 1
        print(f"FAIL  {name}: frames ran but no line-buffer SRAM was ever enabled")

    # between frames and in reset
    for label, span in spans:
        if span is None:
            failed += 1
            print(f"FAIL  {name} {label}: cannot find the end of the frame")
            continue
        busy = [cycle for cycle in span if words[cycle] & 0xFFFF]
        ok = not busy
        failed += not ok
        detail = f", first at clock {busy[0]}" if busy else ""
        print(f"{'PASS' if ok else 'FAIL'}  {name} {label}: {len(span)} clocks, {len(busy)} with a line-buffer"
              f" enable{detail}")

    # statistics banks, no limit
    for index, port in enumerate(STATS_PORTS):
        enabled = [word >> (16 + index) & 1 for word in words]
        print(f"      {name} {port}: at most {window_maximum(enabled, LINE_CLOCKS)} enabled clocks in any"
              f" {LINE_CLOCKS}, {sum(enabled)} in the run")
    return failed


def main():
    if len(sys.argv) < 2:
        print("FAIL  no enable trace given")
        return 1
    failed = 0
    for path in sys.argv[1:]:
        try:
            failed += check(path)
        except (OSError, ValueError) as error:
            failed += 1
            print(f"FAIL  {error}")
    print(f"{'PASS' if not failed else 'FAIL'}  SRAM enables: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
