#!/usr/bin/env python3
# ============================================================================
# make_lines.py : TopMetal2 line pairs for the TM2.bR check
# ============================================================================
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

# Name, line width, space and run in um. Only the first pair breaks the rule.
PAIRS = [
    ("wide_close",  6.0, 3.0, 60.0),
    ("narrow_close", 4.0, 3.0, 60.0),
    ("wide_short",  6.0, 3.0, 40.0),
    ("wide_apart",  6.0, 5.0, 60.0),
]


def write(path, width, space, run):
    """One line in a child cell and its neighbour in the top, as a tile's
    shape beside the top's."""
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)
    top = layout.create_cell("lines_top")
    child = layout.create_cell("lines_child")
    child.shapes(layer).insert(db.DBox(0.0, 0.0, run, width))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(10.0, 10.0))))
    top.shapes(layer).insert(db.DBox(10.0, 10.0 + width + space, 10.0 + run, 10.0 + 2 * width + space))
    layout.write(str(path))


def main(out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for name, width, space, run in PAIRS:
        write(out / f"{name}.gds", width, space, run)
        print(f"make_lines: {name}.gds, {width:g} um lines {space:g} um apart over {run:g} um")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: make_lines.py OUT_DIR", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
