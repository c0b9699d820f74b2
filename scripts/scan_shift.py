#!/usr/bin/env python3

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

import power_sim

ROOT = power_sim.ROOT
TOP = "enshi_lfm"
CHAINS = 8
SHIFT_MARGIN = 64
CAPTURE_PORTS = {"test_mode": 1, "core_rst_n": 1, "axi_rst_n": 1}
TIMEOUT = 600

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def liberty_cells(path):
    """Direction and function of every pin, the state names of each flop and the next state,
    clear and preset of its ff group."""
    cells = {}
    flops = {}
    registers = {}
    depth = 0
    cell = pin = register = None
    pin_depth = register_depth = None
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
                register = registers.setdefault(cell, {})
                register_depth = depth
            attribute = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and pin is not None and depth == pin_depth + 1:
                pin[attribute.group(1)] = attribute.group(2).strip()
            attribute = re.match(r'\s*(next_state|clear|preset)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and register is not None and depth == register_depth + 1:
                register[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if register is not None and depth <= register_depth:
                register = None
    return cells, flops, registers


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
    """Chains from scan_in[i] to scan_out[i] as lists of flop names, with the inversion from scan_in to
    scan_out and from scan_in to the scan input of each flop."""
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
        entries = []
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
            entries.append(parity)
            master, name, pins = instances[hit]
            starts = [(pins[pin][0], parity ^ inversion) for pin, inversion in scan[master].items() if pins.get(pin)]
        chains.append(([instances[index][1] for index in flops], parity, entries))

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


OPERATORS = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as nested tuples. Inversion binds first, then XOR, AND and OR, and
    juxtaposition is AND."""
    tokens = OPERATORS.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise ValueError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return node


def evaluate(node, value):
    """Three-valued evaluation, None for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return value(node[1])
    if kind == "not":
        inner = evaluate(node[1], value)
        return None if inner is None else 1 - inner
    results = [evaluate(term, value) for term in node[1]]
    if kind == "and":
        return 0 if 0 in results else None if None in results else 1
    if kind == "or":
        return 1 if 1 in results else None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


class CaptureModel:
    """Value of every flop's next state from a loaded state, the port values and the macro outputs,
    evaluated from the Liberty functions of the netlist's cells."""

    def __init__(self, ports, instances, assigns, cells, registers):
        self.instances = instances
        self.ports = ports
        self.functions = {}
        self.driver = {}
        self.macro_nets = {}
        for index, (master, name, pins) in enumerate(instances):
            if master in cells:
                for pin, data in cells[master].items():
                    if data.get("direction") != "output":
                        continue
                    if (master, pin) not in self.functions:
                        function = data.get("function")
                        self.functions[(master, pin)] = parse_function(function) if function else None
                    for net in pins.get(pin, []):
                        self.driver[net] = (index, pin)
            elif master.startswith("RM_IHPSG13_"):
                for pin, nets in pins.items():
                    if pin.endswith("_DOUT"):
                        for position, net in enumerate(nets):
                            self.driver[net] = ("macro", name, pin, len(nets) - 1 - position)
        self.alias = {left: right for left, right in assigns}
        self.inputs = {bit for direction, bits in ports.values() if direction == "input" for bit in bits}
        self.registers = {master: {key: parse_function(text) for key, text in register.items()}
                          for master, register in registers.items()}
        self.flops = {name: index for index, (master, name, _) in enumerate(instances) if master in self.registers}

    def next_states(self, state, port_values, macro_values):
        """Next state of every flop by name: 0, 1 or None when it depends on an unknown."""
        memo = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

        def net_value(net):
            if net in memo:
                return memo[net]
            memo[net] = None
            constant = re.fullmatch(r"1'[bB]([01])", net)
            if constant:
                result = int(constant.group(1))
            elif net in self.alias:
                result = net_value(self.alias[net])
            elif net in self.driver:
                source = self.driver[net]
                if source[0] == "macro":
                    word = macro_values.get((source[1], source[2]))
                    result = None if word is None else (word >> source[3]) & 1
                else:
                    result = pin_value(*source)
            elif net in self.inputs:
                result = port_values.get(net)
            else:
                result = None
            memo[net] = result
            return result

        def pin_value(index, pin):
            master, name, pins = self.instances[index]
            function = self.functions[(master, pin)]
            if function is None:
                return None

            def variable(symbol):
                if symbol in ("IQ", "IQN") and name in state:
                    return state[name] if symbol == "IQ" else 1 - state[name]
                nets = pins.get(symbol)
                return net_value(nets[0]) if nets else None

            return evaluate(function, variable)

        result = {}
        for name, index in self.flops.items():
            master, _, pins = self.instances[index]
            register = self.registers[master]

            def variable(symbol):
                nets = pins.get(symbol)
                return net_value(nets[0]) if nets else None

            clear = evaluate(register["clear"], variable) if "clear" in register else 0
            preset = evaluate(register["preset"], variable) if "preset" in register else 0
            following = evaluate(register["next_state"], variable)
            if clear == 1:
                result[name] = 0
            elif preset == 1:
                result[name] = 1
            elif clear == 0 and preset == 0:
                result[name] = following
            else:
                result[name] = None
        return result


def capture(binary, chains, model, out, patterns, seed, corrupt):
    """Load, capture and unload of random patterns, against the evaluated next state of every flop.
    Returns a list of problems and a summary."""
    lengths = [len(names) for names, _, _ in chains]
    load_shifts = max(lengths)

    # patterns, shifted in last flop first
    generator = random.Random(seed)
    loads = []
    words = []
    for pattern in range(patterns):
        state = {}
        columns = []
        for names, _, entries in chains:
            bits = [generator.getrandbits(1) for _ in names]
            state.update(zip(names, bits))
            columns.append([bits[load_shifts - 1 - t] ^ entries[load_shifts - 1 - t]
                            if load_shifts - 1 - t < len(names) else 0 for t in range(load_shifts)])
        words.extend("".join(str(columns[chain][t]) for chain in reversed(range(CHAINS))) for t in range(load_shifts))
        loads.append(state)
    load_file = os.path.join(out, "capture_load.txt")
    with open(load_file, "w") as handle:
        handle.write("\n".join(words) + "\n")

    log = os.path.join(out, "capture.log")
    command = [binary, f"+capture={load_file}", f"+patterns={patterns}", f"+load_shifts={load_shifts}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"time-out after {TIMEOUT} s, see {log}"], None
    problems = [] if status == 0 else [f"exit status {status}, see {log}"]

    # unloaded bits and macro outputs
    macros = {}
    for master, name, _ in model.instances:
        match = re.search(r"\.u_(\w+)\.u_macro$", name)
        if master.startswith("RM_IHPSG13_") and match:
            macros[match.group(1)] = name
    unloaded = {}
    macro_values = collections.defaultdict(dict)
    done = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["UNLOAD"] and len(fields) == 4 and re.fullmatch(r"[01]{%d}" % CHAINS, fields[3]):
                unloaded[(int(fields[1]), int(fields[2]))] = [int(bit) for bit in reversed(fields[3])]
            elif fields[:1] == ["MACRO"] and len(fields) == 5 and fields[2] in macros:
                try:
                    macro_values[int(fields[1])][(macros[fields[2]], fields[3])] = int(fields[4], 16)
                except ValueError:
                    problems.append(f"cannot read '{line.strip()}' in {log}")
            elif line.startswith("CAPTURE DONE"):
                done = True
            elif fields[:1] in (["UNLOAD"], ["MACRO"]):
                problems.append(f"cannot read '{line.strip()}' in {log}")
    if not done:
        problems.append(f"no CAPTURE DONE line in {log}")
    if len(unloaded) != patterns * load_shifts:
        problems.append(f"{len(unloaded)} unload lines, expected {patterns * load_shifts}")
    if len(macros) != 10 or any(len(macro_values[pattern]) != 12 for pattern in range(patterns)):
        problems.append(f"macro outputs missing: {len(macros)} macros, "
                        f"{[len(macro_values[pattern]) for pattern in range(patterns)]} values a pattern")
    if problems:
        return problems, None

    # comparison
    ports = {bit: CAPTURE_PORTS.get(port, 0) for port, (direction, bits) in model.ports.items()
             if direction == "input" for bit in bits}
    compared = changed = unknown = mismatched = 0
    unknown_names = []
    chain_misses = [0] * len(chains)
    for pattern in range(patterns):
        expected = model.next_states(loads[pattern], ports, macro_values[pattern])
        if corrupt == "expected" and pattern == 0:
            name = chains[0][0][-1]
            expected[name] = 1 - expected[name]
        for chain, (names, parity, entries) in enumerate(chains):
            order = list(reversed(names)) if corrupt == "order" and chain == 0 else names
            for t in range(len(names)):
                position = len(names) - 1 - t
                name = order[position]
                seen = unloaded[(pattern, t)][chain] ^ entries[position] ^ parity
                if expected[name] is None:
                    unknown += 1
                    unknown_names.append(name)
                    continue
                compared += 1
                changed += expected[name] != loads[pattern][name]
                if seen != expected[name]:
                    mismatched += 1
                    chain_misses[chain] += 1
                    if mismatched <= 10:
                        problems.append(f"pattern {pattern} chain {chain} position {position} {name}:"
                                        f" unloaded {seen}, expected {expected[name]}")
    if mismatched:
        problems.append(f"{mismatched} mismatches, by chain {chain_misses}")
    summary = (f"{patterns} patterns, {compared} flop captures compared, {changed} of them change the loaded"
               f" value, {unknown} not predicted" + (f" (for example {', '.join(sorted(set(unknown_names))[:3])})"
                                                    if unknown else "") + f", {mismatched} mismatches")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist, or a database whose netlist OpenROAD writes")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/scan"))
    parser.add_argument("--jobs", type=int, default=power_sim.JOBS)
    parser.add_argument("--capture", action="store_true", help="capture patterns after the shift")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["expected", "order"],
                        help="flip one expected value, or reverse the order of chain 0, to see the check fail")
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
    cells, flops, registers = liberty_cells(power_sim.LIBERTY)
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
    for chain, (names, parity, _) in enumerate(chains):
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
    shifts = 2 * max(len(names) for names, _, _ in chains) + SHIFT_MARGIN
    command = [binary, f"+shifts={shifts}"]
    for chain, (names, parity, _) in enumerate(chains):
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
    if not passed or not args.capture:
        return 0 if passed else 1

    # capture
    start = time.time()
    try:
        model = CaptureModel(ports, instances, assigns, cells, registers)
    except ValueError as error:
        print(f"FAIL  capture: {error}")
        return 1
    problems, summary = capture(binary, chains, model, out, args.patterns, args.seed, args.corrupt)
    for problem in problems:
        print(f"FAIL  capture: {problem}")
    passed = not problems
    print(f"{'PASS' if passed else 'FAIL'}  scan capture on {stage}" + (f" with corrupted {args.corrupt}" if args.corrupt
          else "") + f": {summary or 'no result'} ({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
