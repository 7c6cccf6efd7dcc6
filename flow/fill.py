#!/usr/bin/env python3
# ============================================================================
# fill.py : kit fill shapes in the top cell of a final GDS
# ============================================================================
import argparse
import fnmatch
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------
# Metals are filled in passes of fill cells, large boxes first and smaller
# ones in what is left. The clearance is kept from every drawn, pin, fill,
# no-fill and slit shape of the layer. TopMetal2 keeps 5 um, the TM2.bR space,
# so that no piece sits in the gap beside a wide strap.
FILLS = {
    # name         layer  clearance  passes: (box w, box h, gap) in um
    "Metal1":    (8,    0.45,      [(5.0, 2.0, 0.6), (2.0, 2.0, 0.6), (1.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal2":    (10,   0.5,       [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal3":    (30,   0.5,       [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal4":    (50,   0.5,       [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal5":    (67,   0.5,       [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "TopMetal1": (126,  3.0,       [(10.0, 10.0, 3.05), (5.0, 5.0, 3.05)]),
    "TopMetal2": (134,  5.0,       [(10.0, 10.0, 3.05), (5.0, 5.0, 3.05)]),
}

# The gap of a pass holds only between boxes of one free polygon. Two free
# polygons that meet at a corner can take boxes closer than the kit's filler
# space (0.31 um on Metal2 of the tile, M2Fil.b), so such boxes are dropped.
FILL_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
              "TopMetal1": 3.0, "TopMetal2": 3.0}

# Activ fits only in the narrow margins and halos outside the cells, where
# square boxes waste much of the area. It is drawn instead as stripes across
# the free region, each just under the 5 um width of AFil.a, and parts narrower than
# AFil.a1 or closer than AFil.b are dropped. The clearance is AFil.c, the
# widest of the kit's Activ:filler spaces to Cont, GatPoly, NWell and TRANS.
#              layer  clearance  stripe  gap   min width  min space
ACTIV_FILL = (1,    1.1,       4.9,    0.5,  1.0,       0.42)

FRONT_END = ("Activ",)
FILL_TYPE = 22
KEPT_TYPES = (0, 2, 22, 23, 24)

# Layers whose shapes mark a child of the top cell as a placed cell rather
# than a via: diffusion, poly, contact, NWell and the boundary
CELL_LAYERS = ((1, 0), (5, 0), (6, 0), (31, 0), (189, 0), (189, 4))

# Front-end layers of the top cell itself that Activ keeps clear of, with the
# wider AFil.i space to PWell:block
FRONT_END_KEPT = {(1, 0): 1.1, (5, 0): 1.1, (6, 0): 1.1, (7, 21): 1.1, (14, 0): 1.1, (26, 0): 1.1,
                  (28, 0): 1.1, (31, 0): 1.1, (32, 0): 1.1, (46, 21): 1.5}


def parse():
    parser = argparse.ArgumentParser(description="kit fill shapes in the top cell of a final GDS")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("-top", required=True, help="top cell")
    parser.add_argument("-layers", required=True, help="comma-separated layers to fill: Activ, " + ", ".join(FILLS))
    parser.add_argument("-edge", type=float, default=0.6, help="clearance of Activ from the die edge in um")
    parser.add_argument("-metal_edge", type=float, default=1.5, help="clearance of the metals from the die edge in um")
    parser.add_argument("-fillers", default="sg13g2_fill_*", help="filler cells, open to Metal1 fill between their rails")
    parser.add_argument("-over", action="append", default=[],
                        help="CELL=LAYER,LAYER: fill over that placed cell on those layers, clear of its shapes")
    return parser.parse_args()


def activ_stripes(free, die, um):
    _, _, width, gap, least_width, least_space = ACTIV_FILL
    stripes = db.Region()
    x = die.left
    while x < die.right:
        stripes.insert(db.Box(x, die.bottom, x + um(width), die.top))
        x += um(width + gap)
    pieces = (free & stripes).merged()

    # Parts narrower or closer than the kit allows are dropped, not mended
    half = um(least_width) // 2
    pieces = pieces.sized(-half).sized(half).merged()
    narrow = pieces.width_check(um(least_width)).polygons()
    close = pieces.space_check(um(least_space)).polygons()
    return pieces - pieces.interacting(narrow + close)


def fill_passes(layout, top, free, die, name, prefix, fill_layer, passes, um):
    """Fill cells placed pass by pass, each in what the earlier ones left, one gap from them."""
    total, counts, pieces = 0.0, [], []
    for at, (width, height, gap) in enumerate(passes):
        piece = layout.create_cell(f"{prefix}{name}_{at}")
        box = db.Box(0, 0, um(width), um(height))
        piece.shapes(fill_layer).insert(box)
        left, untouched = db.Region(), db.Region()
        row, column = db.Vector(um(width + gap), 0), db.Vector(0, um(height + gap))
        top.fill_region(free, piece.cell_index(), box, row, column, die.p1 if at == 0 else None,
                        left, db.Vector(um(gap), um(gap)), untouched)
        free = (left + untouched).merged()
        pieces.append((piece, width, height))

    # Boxes of any two passes closer than the filler space. The fill cells
    # come as instance arrays, which are split where a box is dropped.
    boxes = db.Region()
    for piece, width, height in pieces:
        box = db.Box(0, 0, um(width), um(height))
        for parent in piece.each_parent_inst():
            for trans in parent.child_inst().cell_inst.each_trans():
                boxes.insert(box.transformed(trans))
    close = boxes.space_check(um(FILL_SPACE[name])).polygons()
    doomed = {polygon.bbox() for polygon in boxes.interacting(close).each()}
    if doomed:
        cells = {piece.cell_index() for piece, _, _ in pieces}
        for instance in list(top.each_inst()):
            if instance.cell_index not in cells:
                continue
            piece_box = layout.cell(instance.cell_index).bbox()
            kept = [trans for trans in instance.cell_inst.each_trans() if piece_box.transformed(trans) not in doomed]
            if len(kept) < instance.size():
                index = instance.cell_index
                instance.delete()
                for trans in kept:
                    top.insert(db.CellInstArray(index, trans))

    for piece, width, height in pieces:
        count = sum(parent.child_inst().size() for parent in piece.each_parent_inst())
        counts.append(f"{count} of {width:g} x {height:g} um")
        total += count * width * height
    counts.append(f"{len(doomed)} dropped for the space")
    return total, counts


def main():
    args = parse()
    started = time.time()
    wanted = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in wanted if name not in FILLS and name not in FRONT_END]
    if unknown or not wanted:
        sys.exit(f"fill.py: unknown or no layers {unknown}; known: {', '.join(FRONT_END + tuple(FILLS))}")
    over = {}
    for entry in args.over:
        cell, _, layers = entry.partition("=")
        over[cell] = {name.strip() for name in layers.split(",")}
        if not over[cell] <= set(FILLS):
            sys.exit(f"fill.py: -over {entry} names an unknown layer")

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill.py: no cell {args.top} in {args.gds_in}")
    dbu = layout.dbu

    def um(value):
        return round(value / dbu)

    # ------------------------------------------------------------------------
    # Earlier fill of this cell
    # ------------------------------------------------------------------------
    prefix = f"{args.top}_fill_"
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(prefix):
            instance.delete()
    for cell in [cell for cell in layout.each_cell() if cell.name.startswith(prefix)]:
        layout.delete_cell(cell.cell_index())
    for layer in [ACTIV_FILL[0]] + [layer for layer, _, _ in FILLS.values()]:
        index = layout.find_layer(layer, FILL_TYPE)
        if index is not None:
            top.shapes(index).clear()

    # ------------------------------------------------------------------------
    # Die
    # ------------------------------------------------------------------------
    die = db.Box()
    for boundary in ((189, 0), (189, 4)):
        index = layout.find_layer(*boundary)
        if index is not None:
            die += top.bbox(index)
    if die.empty():
        die = top.bbox()

    # ------------------------------------------------------------------------
    # Placed cells, macros and vias
    # ------------------------------------------------------------------------
    def draws(cell, layers):
        for layer in layers:
            index = layout.find_layer(*layer)
            if index is not None and not cell.bbox(index).empty():
                return True
        return False

    upper_metals = [(layer, 0) for name, (layer, _, _) in FILLS.items() if name != "Metal1"]
    kinds = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith(prefix):
            continue
        if not draws(cell, CELL_LAYERS):
            kinds[index] = "via"
        elif draws(cell, upper_metals):
            kinds[index] = "macro"
        elif fnmatch.fnmatchcase(cell.name, args.fillers):
            kinds[index] = "filler"
        else:
            kinds[index] = "cell"

    cells, fillers, macros = db.Region(), db.Region(), {}
    for instance in top.each_inst():
        kind = kinds.get(instance.cell_index)
        if kind == "cell":
            cells.insert(instance.bbox())
        elif kind == "filler":
            fillers.insert(instance.bbox())
        elif kind == "macro":
            macros.setdefault(instance.cell.name, db.Region()).insert(instance.bbox())
    cells.merge()
    fillers.merge()
    print(f"fill.py: {args.top}, die {die.to_dtype(dbu)}, "
          f"{sum(kind == 'cell' for kind in kinds.values())} cell masters, "
          f"{sum(kind == 'filler' for kind in kinds.values())} filler masters, macros {', '.join(sorted(macros)) or 'none'}")

    # ------------------------------------------------------------------------
    # Fill by layer
    # ------------------------------------------------------------------------
    die_um2 = die.area() * dbu * dbu
    for name in wanted:
        front_end = name in FRONT_END
        layer, clearance = ACTIV_FILL[:2] if front_end else FILLS[name][:2]
        clear = um(clearance)

        # Shapes of the layer from the top cell, its vias, the filler cells on
        # Metal1, and the macros that this layer may be filled over
        open_kinds = ("via", "filler") if name == "Metal1" else ("via",)
        shut = [index for index, kind in kinds.items()
                if kind not in open_kinds and name not in over.get(layout.cell(index).name, ())]
        shapes = db.Region()
        for datatype in KEPT_TYPES:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            through = top.begin_shapes_rec(index)
            through.unselect_cells(shut)
            shapes.insert(through)
        keep_out = shapes.sized(clear)

        # Cells are kept out whole on Activ and Metal1, and filler cells on
        # Activ, since no device layer may cover a cell
        if front_end or name == "Metal1":
            keep_out += cells.sized(clear)
        if front_end:
            keep_out += fillers.sized(clear)
            for kept, space in FRONT_END_KEPT.items():
                index = layout.find_layer(*kept)
                if index is not None:
                    keep_out += db.Region(top.shapes(index)).sized(um(space))
        for cell, region in macros.items():
            if name not in over.get(cell, ()):
                keep_out += region.sized(clear)

        edge = um(args.edge if front_end else args.metal_edge)
        free = db.Region(die).sized(-edge) - keep_out
        free.merge()
        free_um2 = free.area() * dbu * dbu
        fill_layer = layout.layer(layer, FILL_TYPE)

        if front_end:
            pieces = activ_stripes(free, die, um)
            top.shapes(fill_layer).insert(pieces)
            total = pieces.area() * dbu * dbu
            counts = [f"{pieces.count()} stripe parts"]
        else:
            total, counts = fill_passes(layout, top, free, die, name, prefix, fill_layer, FILLS[name][2], um)
        print(f"fill.py: {name:<10} {total:11.0f} um2, {100 * total / die_um2:5.2f}% of the die "
              f"in {100 * free_um2 / die_um2:5.2f}% free ({', '.join(counts)})")

    layout.write(args.gds_out)
    print(f"fill.py: wrote {args.gds_out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
