#!/usr/bin/env python3
# Metal spacing test layouts
import sys

import klayout.db as db

# Each layout holds (layer, datatype, x0, y0, x1, y1) boxes in nm
M3, M4, M5 = 30, 40, 50
DRAWN, PIN = 0, 251

LAYOUTS = {
    # Gaps that break the kit's spacing rules
    "bad": [
        # Two M3 wires 16 nm apart; each has 18 nm ends and long sides
        (M3, DRAWN, 0, 0, 18, 400), (M3, DRAWN, 34, 0, 52, 400),
        # An M3 wire end 16 nm from the side of another
        (M3, DRAWN, 200, 0, 218, 200), (M3, DRAWN, 100, 216, 400, 234),
        # Two M5 wires on one track whose ends are 36 nm apart
        (M5, DRAWN, 1000, 0, 1024, 300), (M5, DRAWN, 1000, 336, 1024, 600),
        # Two M4 wires on adjacent tracks 20 nm apart
        (M4, DRAWN, 2000, 0, 2400, 24), (M4, DRAWN, 2000, 44, 2400, 68),
        # An M3 pin shape 16 nm from a wire
        (M3, DRAWN, 3000, 0, 3018, 400), (M3, PIN, 3034, 0, 3052, 132),
    ],
    # The same shapes at the smallest legal gaps
    "clean": [
        (M3, DRAWN, 0, 0, 18, 400), (M3, DRAWN, 36, 0, 54, 400),
        (M3, DRAWN, 200, 0, 218, 200), (M3, DRAWN, 100, 218, 400, 236),
        (M5, DRAWN, 1000, 0, 1024, 300), (M5, DRAWN, 1000, 340, 1024, 600),
        (M5, DRAWN, 1048, 0, 1072, 600),
        (M4, DRAWN, 2000, 0, 2400, 24), (M4, DRAWN, 2000, 48, 2400, 72),
        # Two M5 wires on one track joined by a pin shape across their gap
        (M5, DRAWN, 3000, -300, 3024, 42), (M5, PIN, 3000, 0, 3024, 132), (M5, DRAWN, 3000, 80, 3024, 600),
    ],
}

# Write one layout
def write(name, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"spacing_{name}")
    for layer, datatype, x0, y0, x1, y1 in LAYOUTS[name]:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(x0, y0, x1, y1))
    layout.write(path)
    print(f"drc cases: wrote {path} ({len(LAYOUTS[name])} boxes, top cell spacing_{name})")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in LAYOUTS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(LAYOUTS)} OUT.gds")
    write(sys.argv[1], sys.argv[2])
