#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
PSD = (14, 0)
NWELL = (31, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
SITE = 480
ROW = 3780


def library_cell(layout, name, width, gate_width=130):
    cell = layout.create_cell(name)

    def shapes(key):
        return cell.shapes(layout.layer(*key))

    shapes(NWELL).insert(db.Box(-310, 1940, width + 310, 4100))
    shapes(PSD).insert(db.Box(0, 0, width, 1400))
    shapes(ACTIV).insert(db.Box(200, 300, width - 200, 1000))
    shapes(ACTIV).insert(db.Box(200, 2300, width - 200, 3400))
    shapes(GATPOLY).insert(db.Box(width // 2 - gate_width // 2, 150, width // 2 + gate_width // 2, 3600))
    shapes(CONT).insert(db.Box(260, 560, 420, 720))
    shapes(CONT).insert(db.Box(width - 420, 2760, width - 260, 2920))
    shapes(METAL1).insert(db.Box(0, -220, width, 220))
    shapes(METAL1).insert(db.Box(0, ROW - 220, width, ROW + 220))
    shapes(METAL1).insert(db.Box(width // 2 + 200, 1200, width // 2 + 460, 2600))
    shapes(METAL1_PIN).insert(db.Box(width // 2 + 200, 1200, width // 2 + 460, 2600))
    return cell


def write(path, moved=False, widened=False, metal=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    inverter = library_cell(layout, "sg13g2_inv_1", 2 * SITE)
    nand = library_cell(layout, "sg13g2_nand2_1", 3 * SITE, 260 if widened else 130)

    x = 0
    pins = []
    for cell in (inverter, nand, inverter, nand):
        width = cell.bbox().width() - 620
        shift = SITE if moved and len(pins) == 2 else 0
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x + shift, 0))))
        pins.append(x + width // 2 + 330)
        x += width

    # Metal2 from the first cell's pin to the second's (the third's in metal.gds), a cut at each pin
    metal2 = top.shapes(layout.layer(*METAL2))
    via1 = top.shapes(layout.layer(*VIA1))
    reached = pins[:3] if metal else pins[:2]
    metal2.insert(db.Box(reached[0] - 200, 1700, reached[-1] + 200, 2100))
    for pin in reached:
        via1.insert(db.Box(pin - 95, 1805, pin + 95, 1995))
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text("net1", db.Trans(db.Vector(pins[0], 1900))))
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_masks.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    # A row of four cells with a Metal2 wire and Via1 cuts over it, and copies with one change each.
    # The NAND2's gate is widened in its library cell, so both of its instances change.
    write(folder / "base.gds")
    write(folder / "metal.gds", metal=True)
    write(folder / "moved.gds", moved=True)
    write(folder / "gatpoly.gds", widened=True)
    db.Layout().write(str(folder / "no_top.gds"))
    (folder / "not_gds.gds").write_text("not a stream file\n")
    print(f"{folder}: base.gds, metal.gds, moved.gds, gatpoly.gds, no_top.gds, not_gds.gds")


if __name__ == "__main__":
    main()
