"""Writes two small layouts for the strict antenna check: an inverter whose input carries a long
Metal2 wire (ratio about 250 against the kit's 200), and the same with an antenna diode joined to
the input on Metal1. The first must fail the check and the second pass it."""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
WIRE_LENGTH = 300.0
WIRE_WIDTH = 0.2


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def probe(library, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(library)
    top = layout.create_cell("antenna_probe")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))

    # input pin A lies at x 0.31 to 0.625, y 1.52 to 1.85 of sg13g2_inv_1
    box(top, layout, METAL1, -3.0, 1.52, 0.625, 1.85)
    box(top, layout, VIA1, -2.8, 1.59, -2.61, 1.78)
    box(top, layout, METAL2, -3.0 - WIRE_LENGTH, 1.585, -2.5, 1.585 + WIRE_WIDTH)

    if with_diode:
        # pin A of sg13g2_antennanp includes x 0.38 to 0.63, y 1.13 to 2.68
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(-8.0, 0.0)))
        box(top, layout, METAL1, -8.0 + 0.38, 1.52, -3.0, 1.85)

    return layout, top


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_probe.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    for name, with_diode in (("antenna_probe_bare.gds", False), ("antenna_probe_diode.gds", True)):
        layout, top = probe(library, with_diode)
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(os.path.join(folder, name), options)
        print("written", os.path.join(folder, name))


if __name__ == "__main__":
    main()
