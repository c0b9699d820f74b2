"""Antenna ratios of a GDS with the metal and gates inside its SRAMs, by the kit's antenna deck made
stricter: a diode or driver counts for a layer only when metal up to that layer joins it to the
gate, where the kit's deck lets any diode on the net count for every layer. The kit's limit of 200
holds for every layer (rules Ant.b, cumulative metal, and Ant.d, cumulative via)."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# each edit of the kit's deck, with the number of lines it must change
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def strict_deck(folder):
    decks = os.path.join(os.environ["PDK_ROOT"], DECKS)
    with open(os.path.join(decks, "antenna.drc")) as handle:
        lines = handle.read().split("\n")

    for old, new, expected in EDITS:
        found = sum(old in line for line in lines)
        if found != expected:
            sys.exit("antenna: the kit's deck has %d lines with '%s', expected %d" % (found, old, expected))
        lines = [line.replace(old, new) for line in lines]

    # the deck's own folder holds the rule values that it loads
    found = 0
    for index, line in enumerate(lines):
        if line.strip().startswith("script_dir ="):
            lines[index] = "  script_dir = '%s'" % decks
            found += 1
    if found != 1:
        sys.exit("antenna: the kit's deck sets script_dir on %d lines, expected 1" % found)

    path = os.path.join(folder, "strict_antenna.drc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# the deck's cumulative ratio that each rule compares
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
        "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}


def markers(report):
    tree = ElementTree.parse(report)
    categories = [item.findtext("name") for item in tree.getroot().iter("category")]
    found = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category").strip("'")
        texts = [value.text for value in item.iter("value")]
        shape = next((text.split(")")[0] + ")" for text in texts if text.startswith("polygon")), "no shape")
        ratios = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", " ".join(texts)))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = ratios.get(SUMS.get(layer, ""))
        found.append((category, shape, None if ratio is None else float(ratio)))
    return categories, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    if not os.path.isfile(arguments.gds):
        sys.exit("antenna: no GDS at %s" % arguments.gds)
    deck = strict_deck(arguments.folder)
    # the deck takes a relative report path from the layout's folder
    report = os.path.abspath(os.path.join(arguments.folder, "antenna.lyrdb"))
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % os.path.abspath(arguments.gds), "-rd", "topcell=%s" % arguments.top,
               "-rd", "report=%s" % report, "-rd", "threads=%d" % arguments.threads]
    with open(os.path.join(arguments.folder, "antenna.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            sys.exit("antenna: the deck did not end within %d s" % arguments.timeout)
    if result.returncode != 0 or not os.path.isfile(report):
        sys.exit("antenna: the deck failed (exit %d), see %s/antenna.log" % (result.returncode, arguments.folder))

    categories, found = markers(report)
    if not any(name.startswith("Ant.b") for name in categories):
        sys.exit("antenna: the report has no Ant.b category")

    lines = ["antenna (kit's deck, diodes and drivers counted only from the metal that joins them): %s" % arguments.gds]
    for category, shape, ratio in found:
        lines.append("%s %s ratio %s" % (category, shape, "--" if ratio is None else "%.1f" % ratio))
    for category in sorted(set(category for category, _, _ in found)):
        ratios = [ratio for name, _, ratio in found if name == category and ratio is not None]
        worst = "%.1f" % max(ratios) if ratios else "--"
        lines.append("category %s markers %d worst ratio %s" % (category, sum(name == category for name, _, _ in found), worst))
    lines.append("markers %d" % len(found))
    lines.append("ANTENNA %s" % ("FAIL" if found else "PASS"))
    with open(os.path.join(arguments.folder, "antenna.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
