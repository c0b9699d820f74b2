#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
import time

import power_sim

ROOT = power_sim.ROOT
TOP = "enshi_lfm"
CHAINS = 8
SHIFT_MARGIN = 64
TIMEOUT = 600

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def liberty_cells(path):
    """Direction and function of every pin, and the state names of each flop."""
    cells = {}
    flops = {}
    depth = 0
    cell = pin = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
            if group and depth == 1 and group.group(1) == "cell":
                cell = group.group(2)
                cells[cell] = {}
            elif group and depth == 2 and cell and group.group(1) == "pin":
                pin = cells[cell].setdefault(group.group(2), {})
                pin_depth = depth
            elif group and depth == 2 and cell and group.group(1) == "ff":
                flops[cell] = [name.strip().strip('"') for name in group.group(2).split(",")]
            attribute = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and pin is not None and depth == pin_depth + 1:
                pin[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells, flops


def classify(cells, flops):
    """Buffers and inverters as (input, output, inversion); scan flops as their outputs with
    inversion."""
    through = {}
    scan = {}
    for name, pins in cells.items():
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
            if function == inputs[0]:
                through[name] = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                through[name] = (inputs[0], outputs[0], 1)
        if "SCD" in pins and "SCE" in pins and name in flops:
            states = flops[name]
            scan[name] = {pin: states.index(pins[pin].get("function", "")) for pin in outputs
                          if pins[pin].get("function", "") in states}
    return through, scan


def read_netlist(path, top):
    """Ports, instances as (master, name, {pin: [nets]}) and assigns of one flat module."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = [match.group(1) and "\\" + match.group(1) or match.group(2) or match.group(3) or match.group(4)
              for match in TOKEN.finditer(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def net():
        name = take()
        if tokens[position] == "[":
            take("[")
            index = take()
            if tokens[position] == ":":
                raise ValueError(f"part select of {name} near token {position}")
            take("]")
            name = f"{name}[{index}]"
        return name

    def nets():
        if tokens[position] == "{":
            take("{")
            result = []
            while tokens[position] != "}":
                result.extend(nets())
                if tokens[position] == ",":
                    take(",")
            take("}")
            return result
        if tokens[position] == ")":
            return []
        return [net()]

    ports = {}
    instances = []
    assigns = []
    found = False
    while position < len(tokens):
        if take() != "module":
            continue
        name = take()
        if name != top:
            while take() != "endmodule":
                pass
            continue
        found = True
        while tokens[position] != ";":
            take()
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while tokens[position] == ",":
                    take(",")
                    names.append(take())
                take(";")
                if keyword != "wire":
                    for port in names:
                        if width:
                            bits = [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        else:
                            bits = [port]
                        ports[port] = (keyword, bits)
            elif keyword == "assign":
                left = nets()
                take("=")
                right = nets()
                take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                assigns.extend(zip(left, right))
            else:
                master, instance = keyword, take()
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = nets()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                instances.append((master, instance, pins))
        break
    if not found:
        raise ValueError(f"no module {top}")
    return ports, instances, assigns


def trace(ports, instances, assigns, through, scan):
    """Chains from scan_in[i] to scan_out[i] as lists of flop names, with their inversion."""
    problems = []
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, connected in pins.items():
            for net in connected:
                loads[net].append((index, pin))
    for index, (master, name, pins) in enumerate(instances):
        outputs = [through[master][1]] if master in through else list(scan.get(master, {}))
        for pin in outputs:
            for net in pins.get(pin, []):
                drivers[net].append(index)
    aliases = collections.defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)
    scan_in = ports.get("scan_in", ("", []))[1]
    scan_out = ports.get("scan_out", ("", []))[1]

    def forward(starts):
        """Scan flops and scan outputs that nets reach through buffers and inverters."""
        hits = []
        stack = list(starts)
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in scan_out:
                hits.append((net, parity))
            stack.extend((alias, parity) for alias in aliases[net])
            for index, pin in loads[net]:
                master, name, pins = instances[index]
                if master in scan and pin == "SCD":
                    hits.append((index, parity))
                elif master in through and pin == through[master][0]:
                    for following in pins.get(through[master][1], []):
                        stack.append((following, parity ^ through[master][2]))
        return hits

    # chains
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        problems.append(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, not {CHAINS}")
    owner = {}
    chains = []
    for chain, start in enumerate(scan_in):
        flops = []
        starts = [(start, 0)]
        while True:
            hits = forward(starts)
            if len(hits) != 1:
                where = f"after {instances[flops[-1]][1]}" if flops else f"at {start}"
                targets = ", ".join(hit if isinstance(hit, str) else instances[hit][1] for hit, _ in hits[:4])
                problems.append(f"chain {chain} {'branches' if hits else 'ends'} {where}, {len(flops)} flops in"
                                + (f", to {targets}" if hits else ""))
                break
            hit, parity = hits[0]
            if isinstance(hit, str):
                if hit != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} from {start} reaches {hit}")
                break
            if hit in owner:
                problems.append(f"{instances[hit][1]} is on chain {owner[hit]} and on chain {chain}")
                break
            owner[hit] = chain
            flops.append(hit)
            master, name, pins = instances[hit]
            starts = [(pins[pin][0], parity ^ inversion) for pin, inversion in scan[master].items() if pins.get(pin)]
        chains.append(([instances[index][1] for index in flops], parity))

    # flops on no chain
    lost = [name for index, (master, name, pins) in enumerate(instances) if master in scan and index not in owner]
    if lost:
        problems.append(f"{len(lost)} scan flops on no chain, for example {', '.join(lost[:4])}")

    # scan enables
    wrong = []
    for index, (master, name, pins) in enumerate(instances):
        if master not in scan:
            continue
        net, parity, steps = (pins.get("SCE") or [None])[0], 0, 0
        while net is not None and net != "scan_en" and steps < 64:
            sources = drivers.get(net, []) + [right for left, right in assigns if left == net]
            if len(sources) != 1 or not isinstance(sources[0], str) and instances[sources[0]][0] not in through:
                net = None
                break
            if isinstance(sources[0], str):
                net = sources[0]
            else:
                source_master, _, source_pins = instances[sources[0]]
                net = source_pins[through[source_master][0]][0]
                parity ^= through[source_master][2]
            steps += 1
        if net != "scan_en" or parity:
            wrong.append(name)
    if wrong:
        problems.append(f"{len(wrong)} scan flops with SCE not driven by scan_en, for example {', '.join(wrong[:4])}")
    return chains, sum(master in scan for master, _, _ in instances), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist, or a database whose netlist OpenROAD writes")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/scan"))
    parser.add_argument("--jobs", type=int, default=power_sim.JOBS)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    if not os.path.exists(netlist):
        print(f"FAIL  netlist: {netlist} does not exist")
        return 1
    stage = os.path.splitext(os.path.basename(netlist))[0]
    if netlist.endswith(".odb"):
        netlist = power_sim.write_netlist(netlist, out)
        if not netlist:
            return 1
    print(f"netlist: {stage} ({os.path.relpath(netlist, ROOT)})")

    # structure
    start = time.time()
    cells, flops = liberty_cells(power_sim.LIBERTY)
    through, scan = classify(cells, flops)
    if not scan or not through:
        print(f"FAIL  liberty: {len(scan)} scan flops and {len(through)} buffers or inverters found")
        return 1
    try:
        ports, instances, assigns = read_netlist(netlist, TOP)
    except (ValueError, IndexError) as error:
        print(f"FAIL  netlist: cannot read {netlist}: {error}")
        return 1
    chains, flop_count, problems = trace(ports, instances, assigns, through, scan)
    for chain, (names, parity) in enumerate(chains):
        print(f"      chain {chain}: {len(names)} flops, {parity} inversion{'s' if parity != 1 else ''},"
              f" first {names[0] if names else '-'}, last {names[-1] if names else '-'}")
    for problem in problems:
        print(f"FAIL  structure: {problem}")
    if problems:
        return 1
    print(f"PASS  structure: {len(chains)} chains hold all {flop_count} scan flops once, every SCE on scan_en"
          f" ({time.time() - start:.0f} s)")

    # shift
    cell_file = power_sim.cell_models(os.path.join(out, "cells"))
    if not cell_file:
        return 1
    masters, problems = power_sim.model_problems(netlist, [cell_file, power_sim.CLOCK_GATE_MODELS,
                                                           *power_sim.SRAM_MODELS])
    for problem in problems:
        print(f"FAIL  cell model: {problem}")
    if problems:
        return 1
    sources = [cell_file, power_sim.CLOCK_GATE_MODELS, *power_sim.SRAM_MODELS, netlist,
               os.path.join(ROOT, "scripts/scan_bench.sv")]
    binary = power_sim.build_model("scan_bench", sources, ["-DFUNCTIONAL"], os.path.join(out, "obj"),
                                   os.path.join(out, "build.log"), args.jobs)
    if not binary:
        return 1
    shifts = 2 * max(len(names) for names, _ in chains) + SHIFT_MARGIN
    command = [binary, f"+shifts={shifts}"]
    for chain, (names, parity) in enumerate(chains):
        command += [f"+length{chain}={len(names)}", f"+invert{chain}={parity}"]
    log = os.path.join(out, "shift.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  shift: time-out after {TIMEOUT} s, see {log}")
        return 1
    with open(log) as handle:
        text = handle.read()
    results = {}
    for line in text.splitlines():
        match = re.match(r"chain (\d+): .*: (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(2) == "PASS"
            print(f"{match.group(2)}  {line[:line.rindex(':')]}")
    summary = [line for line in text.splitlines() if line.startswith("SCAN ")]
    passed = (status == 0 and len(summary) == 1 and summary[0].startswith("SCAN PASS")
              and sorted(results) == list(range(len(chains))) and all(results.values()))
    detail = summary[0] if summary else f"no summary, see {log}"
    print(f"{'PASS' if passed else 'FAIL'}  scan shift on {stage}: {detail} ({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
