"""Clock-gate coverage and gate levels of a netlist.

    openroad -no_init -no_splash -threads 1 -exit -python scripts/clock_gates.py NETLIST.v|PLACED.odb

Each item prints PASS or FAIL; a failure, or an item that cannot be evaluated, exits with 1.
"""

import os
import re
import sys
import traceback

import openroad

COVERAGE_LIMIT = 92.0
TOP = "enshi_lfm"
GATE_MASTERS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")

results = []
tech = openroad.Tech()


def item(name):
    def wrap(function):
        try:
            passed, detail = function()
        except Exception:
            passed, detail = False, "cannot evaluate: " + traceback.format_exc().strip().splitlines()[-1]
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        return function
    return wrap


def load(path):
    design = openroad.Design(tech)
    libraries = [f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{SRAM_DIR}/lib/{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
    if path.endswith(".odb"):
        commands = [f"read_db {path}"]
    else:
        commands = [f"read_lef {PLATFORM}/lef/sg13g2_tech.lef", f"read_lef {PLATFORM}/lef/sg13g2_stdcell.lef"]
        commands += [f"read_lef {SRAM_DIR}/lef/{sram}.lef" for sram in SRAMS]
    commands += [f"read_liberty {library}" for library in libraries]
    if not path.endswith(".odb"):
        commands += [f"read_verilog {path}", f"link_design {TOP}"]
    for command in commands:
        design.evalTclString(command)
    if openroad.get_db_block() is None:
        raise RuntimeError("no block after reading")
    return design


def driver(net):
    """The output ITerm or input BTerm that drives net."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_source(design, iterm):
    """The clock gate above a clock pin, or a description of the ungated root."""
    net = iterm.getNet()
    for _ in range(256):
        source = driver(net)
        if source is None:
            return None, "undriven"
        if not hasattr(source, "getInst"):
            return None, f"port {source.getName()}"
        inst = source.getInst()
        master = inst.getMaster()
        if master.getName() in GATE_MASTERS:
            return inst, None
        if design.isBuffer(master) or design.isInverter(master):
            net = inst.findITerm("A").getNet()
            continue
        return None, f"{master.getName()} {plain(inst)}"
    return None, "loop"


def plain(inst):
    return inst.getName().replace("\\", "")


def clock_pin(inst):
    for name in CLOCK_PINS:
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    raise ValueError(f"{inst.getName()} ({inst.getMaster().getName()}) has no clock pin")


if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
    print(f"FAIL  netlist: give one existing netlist or placed database, not {sys.argv[1:]}")
    sys.exit(1)

try:
    design = load(sys.argv[1])
    block = openroad.get_db_block()
    instances = list(block.getInsts())
except Exception:
    print("FAIL  netlist: cannot read: " + traceback.format_exc().strip().splitlines()[-1])
    sys.exit(1)
print(f"netlist: {sys.argv[1]}, {len(instances)} instances")

gates = [inst for inst in instances if inst.getMaster().getName() in GATE_MASTERS]
flops = [inst for inst in instances if design.isSequential(inst.getMaster())
         and not inst.getMaster().isBlock() and inst.getMaster().getName() not in GATE_MASTERS]
macros = [inst for inst in instances if inst.getMaster().isBlock()]


@item("clock-gate coverage")
def check_coverage():
    ungated = []
    for inst in flops:
        gate, root = clock_source(design, clock_pin(inst))
        if gate is None:
            ungated.append((plain(inst), root))
    if not flops:
        return False, "no flops found"
    share = 100.0 * (len(flops) - len(ungated)) / len(flops)
    print(f"      {len(ungated)} ungated flops:")
    for name, root in sorted(ungated):
        print(f"        {name}  ({root})")
    return share >= COVERAGE_LIMIT, (f"{len(flops) - len(ungated)} of {len(flops)} flops behind a clock gate,"
                                     f" {share:.2f} %, limit {COVERAGE_LIMIT} %")


def level_of(gate, parents):
    level = 1
    while parents[gate.getName()] is not None and level < 16:
        gate = parents[gate.getName()]
        level += 1
    return level


@item("gate levels")
def check_levels():
    if not gates:
        return False, "no clock gates found"
    parents = {gate.getName(): clock_source(design, gate.findITerm("CLK"))[0] for gate in gates}
    levels = {gate.getName(): level_of(gate, parents) for gate in gates}
    problems = []
    for gate in gates:
        name = plain(gate)
        parent = parents[gate.getName()]
        level = levels[gate.getName()]
        unit_named = "unit_gate" in name
        if unit_named and level > 1:
            problems.append(f"unit gate {name} sits below {plain(parent)} (level {level})")
        elif level > 2:
            problems.append(f"{name} is at level {level}")
        elif level == 2 and "unit_gate" not in plain(parent):
            problems.append(f"stage gate {name} hangs on {plain(parent)}, not on a unit gate")
        elif level == 1 and not unit_named:
            problems.append(f"stage gate {name} has no unit gate above it")
    for problem in problems:
        print(f"        {problem}")
    counts = [sum(1 for level in levels.values() if level == n) for n in (1, 2)]
    return not problems, (f"{counts[0]} unit gates, {counts[1]} stage gates, {len(gates) - sum(counts)} deeper,"
                          f" {len(problems)} misplaced")


@item("SRAM clock pins")
def check_srams():
    if not macros:
        return False, "no SRAM macros found"
    ungated = []
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().endswith("CLK") and iterm.getNet() is not None:
                gate, root = clock_source(design, iterm)
                if gate is None:
                    ungated.append(f"{plain(inst)}/{iterm.getMTerm().getName()} ({root})")
    for name in ungated:
        print(f"        {name}")
    return not ungated, f"{len(macros)} macros, {len(ungated)} clock pins without a gate"


failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
