"""Unit and class of every instance of a database, as a table of lines "instance unit class".

    openroad -no_init -no_splash -threads 1 -exit -python scripts/cell_classes.py DATABASE.odb TABLE

Registers, clock gates and SRAMs carry their unit in their names (u_estimator., u_gain_match., ...).
Every other cell takes the unit of the registers, gates and SRAMs in its fanout cone, and a clock
network cell that of the registers and SRAMs it clocks, through the gates below it. A cell whose
cone reaches several units takes the unit that holds the most of them, the first by name on a tie.
A cell whose fanout cone holds none takes the unit of the registers that feed it (output port
drivers), and a cell that drives ports alone (tie cells) the unit of most cells on the ports of its
interface (s_axil, m_axis, ...). A clock dummy load or an antenna diode takes the unit of the driver
of its net, or on an input port's net that of most of the net's other cells. Fill cells have no
signal pin and are listed with the unit "none". Any other cell left without a unit is an error.
"""

import collections
import os
import re
import sys

import openroad

UNIT = re.compile(r"(u_[a-z_]+)\.")
INTERFACE = re.compile(r"_[a-z]+(\[\d+\])?$")
CLASSES = ["clock_root", "clock_unit", "clock_stage", "register", "logic", "sram_bus", "sram", "antenna",
           "filler"]
LEVELS = ["clock_root", "clock_unit", "clock_stage"]

tech = openroad.Tech()
design = openroad.Design(tech)


def main():
    if len(sys.argv) != 3:
        print("FAIL  usage: cell_classes.py DATABASE.odb TABLE")
        return 1
    database, table = sys.argv[1:]
    if not os.path.exists(database):
        print(f"FAIL  {database} does not exist")
        return 1
    design.evalTclString(f"read_db {database}")
    block = openroad.get_db_block()
    errors = []

    # instances and their kinds
    insts = list(block.getInsts())
    number = {inst.getId(): n for n, inst in enumerate(insts)}
    names = [inst.getName().replace("\\", "") for inst in insts]
    kind = []
    for inst in insts:
        master = inst.getMaster()
        terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        ins = [mterm for mterm in terms if mterm.getIoType() == "INPUT"]
        outs = [mterm for mterm in terms if mterm.getIoType() == "OUTPUT"]
        if master.isBlock():
            kind.append("sram")
        elif not terms:
            kind.append("filler")
        elif not outs:
            kind.append("antenna")
        elif master.isSequential():
            kind.append("gate" if any(mterm.getName() == "GCLK" for mterm in outs) else "register")
        elif len(ins) == 1 and len(outs) == 1:
            kind.append("buffer")
        else:
            kind.append("logic")

    def clock_pin(n, mterm):
        if kind[n] == "sram":
            return mterm.getName().endswith("_CLK")
        return mterm.getSigType() == "CLOCK"

    # connections between instances, with the sink pin and whether it is a clock pin
    fanout = [[] for _ in insts]
    fanin = [[] for _ in insts]
    loaded = [False] * len(insts)
    attached = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    port_only = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers, sinks = [], []
        for iterm in net.getITerms():
            n = number[iterm.getInst().getId()]
            if iterm.isOutputSignal():
                drivers.append(n)
            elif iterm.isInputSignal():
                mterm = iterm.getMTerm()
                sinks.append((n, mterm.getName(), clock_pin(n, mterm)))
        ports = [bterm.getName() for bterm in net.getBTerms()]
        for port in ports:
            attached[port].extend(drivers + [sink for sink, _, _ in sinks])
        for driver in drivers:
            loaded[driver] = loaded[driver] or bool(sinks) or bool(ports)
            for sink, pin, is_clock in sinks:
                fanout[driver].append((sink, pin, is_clock))
                fanin[sink].append((driver, pin, is_clock))
        for n in drivers + [sink for sink, _, _ in sinks]:
            if kind[n] == "antenna":
                neighbours[n].extend(drivers + [sink for sink, _, _ in sinks])
        if not sinks:
            for driver in drivers:
                port_only[driver].extend(ports)

    # own units of registers, gates and SRAMs
    unit = {}
    for n in range(len(insts)):
        if kind[n] in ("register", "gate", "sram"):
            match = UNIT.match(names[n])
            if match:
                unit[n] = match.group(1)
            else:
                errors.append(f"{names[n]}: {kind[n]} without a unit prefix")
        if kind[n] in ("register", "gate") and sum(is_clock for _, _, is_clock in fanin[n]) != 1:
            errors.append(f"{names[n]}: {kind[n]} whose clock pin has no single driver")
    units = sorted(set(unit.values()))

    # clock network, traced back from every clock pin
    clock = set()
    queue = collections.deque(driver for n in range(len(insts)) for driver, _, is_clock in fanin[n] if is_clock)
    while queue:
        n = queue.popleft()
        if n in clock:
            continue
        if kind[n] == "gate":
            clock.add(n)
            queue.extend(driver for driver, _, is_clock in fanin[n] if is_clock)
        elif kind[n] in ("buffer", "logic"):
            clock.add(n)
            # a clock multiplexer is followed through its data inputs alone
            queue.extend(driver for driver, pin, _ in fanin[n] if pin != "S")
        else:
            errors.append(f"{names[n]} ({kind[n]}) drives a clock pin")

    # clock dummy loads: buffers on a clock net whose output has no load
    for n in range(len(insts)):
        if kind[n] == "buffer" and not loaded[n] and fanin[n] and fanin[n][0][0] in clock:
            clock.add(n)

    # gates on the way from the root to each clock cell and register, itself included
    gates = {}

    def gates_to(n):
        if n not in gates:
            gates[n] = 0
            inner = [driver for driver, _, is_clock in fanin[n] if driver in clock and
                     (is_clock or kind[n] not in ("gate", "register"))]
            gates[n] = max((gates_to(driver) for driver in inner), default=0) + (kind[n] == "gate")
        return gates[n]

    sys.setrecursionlimit(100000)
    level = {n: LEVELS[min(gates_to(n), 2)] for n in clock}

    # a bit for each register, gate and SRAM
    bit = {n: 1 << index for index, n in enumerate(sorted(unit))}
    masks = collections.defaultdict(int)
    for n, name in unit.items():
        masks[name] |= bit[n]

    # cones: data cones stop at every register, gate or SRAM, clock cones pass the gates
    cone = {}

    def reach(n):
        if n not in cone:
            cone[n] = 0
            total = 0
            for sink, _, _ in fanout[n]:
                if sink in bit:
                    total |= bit[sink]
                elif kind[sink] in ("buffer", "logic"):
                    total |= reach(sink)
            cone[n] = total
        return cone[n]

    clocked_cone = {}

    def clocked(n):
        if n not in clocked_cone:
            clocked_cone[n] = 0
            total = 0
            for sink, _, is_clock in fanout[n]:
                if kind[sink] == "gate" and is_clock:
                    total |= clocked(sink)
                elif sink in bit and is_clock:
                    total |= bit[sink]
                elif sink in clock and kind[sink] in ("buffer", "logic"):
                    total |= clocked(sink)
            clocked_cone[n] = total
        return clocked_cone[n]

    fanin_cone = {}

    def fed_by(n):
        if n not in fanin_cone:
            fanin_cone[n] = 0
            total = 0
            for driver, _, _ in fanin[n]:
                if driver in bit:
                    total |= bit[driver]
                elif kind[driver] in ("buffer", "logic"):
                    total |= fed_by(driver)
            fanin_cone[n] = total
        return fanin_cone[n]

    def majority(bits):
        counts = [((bits & masks[name]).bit_count(), name) for name in units]
        best = max(count for count, _ in counts)
        return next(name for count, name in counts if count == best) if best else None

    shared = collections.Counter()
    later = []
    for n in range(len(insts)):
        if n in unit or kind[n] in ("register", "gate", "sram"):
            continue
        if kind[n] == "filler":
            unit[n] = "none"
            continue
        if kind[n] == "antenna" or (n in clock and not loaded[n]):
            later.append(n)
            continue
        bits = clocked(n) if n in clock else reach(n) or fed_by(n)
        name = majority(bits)
        if name is None and port_only[n]:
            continue
        if name is None:
            errors.append(f"{names[n]} ({insts[n].getMaster().getName()}) reaches no register, gate or SRAM")
            continue
        unit[n] = name
        if sum(bool(bits & masks[other]) for other in units) > 1:
            shared[level.get(n, "logic")] += 1
    for n in later:
        drivers = [driver for driver, _, _ in fanin[n] if driver in unit]
        others = [unit[other] for other in neighbours[n] if other != n and other in unit]
        if drivers:
            unit[n] = unit[drivers[0]]
        elif others:
            unit[n] = collections.Counter(others).most_common(1)[0][0]
        else:
            errors.append(f"{names[n]} ({kind[n]}): its net has no other cell with a unit")

    # cells that drive ports alone (tie cells) take the unit of the port's interface
    interface = collections.defaultdict(collections.Counter)
    for port, cells in attached.items():
        interface[INTERFACE.sub("", port)].update(unit[n] for n in cells if n in unit)
    for n, ports in port_only.items():
        if n in unit:
            continue
        found = collections.Counter()
        for port in ports:
            found.update(interface[INTERFACE.sub("", port)])
        if found:
            unit[n] = found.most_common(1)[0][0]
        else:
            errors.append(f"{names[n]} ({insts[n].getMaster().getName()}) drives ports of no interface with a unit")

    # SRAM bus repeaters: buffer chains out of SRAM outputs and into SRAM inputs
    repeaters = set()
    for n in range(len(insts)):
        if kind[n] != "sram":
            continue
        queue = collections.deque([(sink, True) for sink, _, _ in fanout[n]] +
                                  [(driver, False) for driver, _, is_clock in fanin[n] if not is_clock])
        while queue:
            other, forward = queue.popleft()
            if kind[other] != "buffer" or other in clock or other in repeaters:
                continue
            repeaters.add(other)
            if forward:
                queue.extend((sink, True) for sink, _, _ in fanout[other])
            else:
                queue.extend((driver, False) for driver, _, _ in fanin[other])

    # classes
    cell_class = []
    for n in range(len(insts)):
        if n in clock:
            cell_class.append(level[n])
        elif kind[n] in ("register", "gate"):
            cell_class.append("register")
        elif kind[n] in ("sram", "filler", "antenna"):
            cell_class.append(kind[n])
        elif n in repeaters:
            cell_class.append("sram_bus")
        else:
            cell_class.append("logic")

    with open(table, "w") as out:
        out.write("# instance unit class\n")
        for n in range(len(insts)):
            out.write(f"{names[n]} {unit.get(n, 'unattributed')} {cell_class[n]}\n")

    # summary
    counts = collections.Counter((unit.get(n, "unattributed"), cell_class[n]) for n in range(len(insts)))
    print(f"{'cells':16}" + "".join(f"{name:>12}" for name in CLASSES))
    for name in units + ["none", "unattributed"]:
        if any(counts[(name, cls)] for cls in CLASSES):
            print(f"{name:16}" + "".join(f"{counts[(name, cls)]:12d}" for cls in CLASSES))
    print("cells whose cone reaches several units: "
          + ", ".join(f"{cls} {count}" for cls, count in sorted(shared.items())))
    top_gates = sorted(names[n] for n in clock if kind[n] == "gate" and gates_to(n) == 1)
    print(f"gates below no other gate: {len(top_gates)}")
    for name in top_gates:
        print(f"  {name}")
    below = collections.Counter((unit[n], min(gates_to(n), 2)) for n in range(len(insts))
                                if kind[n] == "register" and n in unit)
    print("registers by gates above them (none, one, two or more):")
    for name in units:
        print(f"  {name:16} {below[(name, 0)]:6d} {below[(name, 1)]:6d} {below[(name, 2)]:6d}")

    for error in errors:
        print(f"ERROR  {error}")
    missing = sum(n not in unit for n in range(len(insts)))
    failed = bool(errors or missing)
    print(f"{'FAIL' if failed else 'PASS'}  cell classes: {len(insts)} instances, {missing} without a unit,"
          f" {len(errors)} errors, table {table}")
    return 1 if failed else 0


sys.exit(main())
