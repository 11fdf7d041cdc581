#!/usr/bin/env python3
# ============================================================================
# cases.py    Small M8 layouts for eco/m8_rules.drc (needs KLayout's Python)
# ============================================================================
"""Write the test layouts of the M8 check into a folder, as GDS.

clean.gds   an M8 strap with a stack's bar ending inside it, a second bar at
            the same x, and a pad 40 nm beside it
notch.gds   two bars 10 nm apart on one strap, as two stacks on the east edge
            of run 024 drew them
step.gds    a pad 68 nm high, 12 nm beside a strap, as the stacks of run 024
            drew it beside the SRAMs

Usage: $PYTHON_EXE tests/cases/m8_rules/cases.py FOLDER
"""

import os
import sys

import klayout.db as db

M8 = (80, 0)


def write(folder, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("m8_case")
    layer = layout.layer(*M8)
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(db.Box(x0, y0, x1, y1))
    layout.write(os.path.join(folder, name))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    strap = (0, 0, 4000, 150)
    bar = (1973, -800, 2027, 95)
    write(folder, "clean.gds", [strap, bar, (1973, -1400, 2027, 95), (500, 190, 688, 230)])
    write(folder, "notch.gds", [strap, bar, (2037, -500, 2091, 95)])
    write(folder, "step.gds", [strap, (2800, 162, 3436, 230)])


if __name__ == "__main__":
    main()
