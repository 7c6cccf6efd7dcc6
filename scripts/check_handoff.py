#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : abstract against layout, Liberty against netlist
# ============================================================================
import argparse
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the routing layers, with datatype 2 for pin shapes and
# 25 for their labels (sg13g2.map)
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
LABEL_TYPE = 25

misses = 0


def judge(ok, item, text):
    global misses
    if not ok:
        misses += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<10} {text}")


def bits(name, low, high):
    if low is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(path, cell):
    """{pin: {"direction", "use", "rects": [(layer, box)]}} of one macro"""
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == cell
            elif not inside:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin is None:
                if words[0] == "END" and words[1:] == [cell]:
                    inside = False
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                pins[pin]["rects"].append((layer, tuple(values)))
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    if not pins:
        raise ValueError(f"{path} has no pins of {cell}")
    return pins


def read_gds(path, cell):
    """pin shapes {layer: Region} and labels [(layer, name, x, y)] of the cell itself"""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        raise ValueError(f"{path} has no cell {cell}")
    shapes = {}
    labels = []
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, PIN_TYPE)
        shapes[layer] = kdb.Region() if index is None else kdb.Region(top.shapes(index))
        index = layout.find_layer(number, LABEL_TYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.append((layer, text.string, text.x, text.y))
    return layout.dbu, shapes, labels


def read_liberty(path, cell):
    """{pin: direction} of one cell, bus members included"""
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                inside = match.group(1) == cell
                continue
            if not inside:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins[pin] = None
                continue
            match = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
            if match and pins:
                last = next(reversed(pins))
                if pins[last] is None:
                    pins[last] = match.group(1)
    if not pins:
        raise ValueError(f"{path} has no pins of {cell}")
    return pins


def read_netlist(path, cell):
    """{port bit: direction} of one module"""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*module\s+(\S+?)\s*\(', line)
            if match:
                inside = match.group(1) == cell
                continue
            if not inside:
                continue
            if re.match(r'\s*(wire|endmodule|\w+\s+\S+\s*\()', line) and not re.match(r'\s*(input|output|inout)\b', line):
                if ports:
                    break
                continue
            match = re.match(r'\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', line)
            if match:
                direction, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    span = (int(low), int(high)) if high is not None else (None, None)
                    for bit in bits(name, *span):
                        ports[bit] = direction
    if not ports:
        raise ValueError(f"{path} has no ports of module {cell}")
    return ports


# ----------------------------------------------------------------------------
# Abstract against layout
# ----------------------------------------------------------------------------
def check_pins(cell, lef_path, gds_path):
    pins = read_lef(lef_path, cell)
    dbu, shapes, labels = read_gds(gds_path, cell)
    scale = round(1 / dbu)

    def box(rect):
        x1, y1, x2, y2 = (round(value * scale) for value in rect)
        return kdb.Box(x1, y1, x2, y2)

    labelled = {}
    for layer, name, x, y in labels:
        labelled.setdefault(name, []).append((layer, x, y))

    # Signal pins: one label each, inside a pin shape equal to the abstract's
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        if len(pin["rects"]) != 1:
            wrong.append(f"{name}: {len(pin['rects'])} rectangles in the abstract")
            continue
        layer, rect = pin["rects"][0]
        expected = box(rect)
        found = [(lay, x, y) for lay, x, y in labelled.get(name, [])]
        if not found:
            wrong.append(f"{name}: no label in the GDS")
            continue
        lay, x, y = found[0]
        if lay != layer:
            wrong.append(f"{name}: label on {lay}, abstract on {layer}")
            continue
        if not expected.contains(kdb.Point(x, y)):
            wrong.append(f"{name}: label at ({x * dbu:.3f}, {y * dbu:.3f}) outside the abstract's {layer} box {rect}")
            continue
        under = [polygon.bbox() for polygon in shapes[layer].each() if polygon.bbox().contains(kdb.Point(x, y))]
        if expected not in under:
            drawn = ", ".join(str(item) for item in under) or "none"
            wrong.append(f"{name}: GDS pin shape {drawn} differs from the abstract's {layer} box {rect}")
    judge(not wrong, "pins", f"{len(signal) - len(wrong)} of {len(signal)} signal pins of {cell} match the GDS"
          + ("" if not wrong else ": " + "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "")))

    extra = sorted(name for name in labelled if name not in pins)
    judge(not extra, "labels", f"{len(labelled)} labels in the GDS, {len(extra)} naming no pin of the abstract"
          + ("" if not extra else ": " + ", ".join(extra[:8])))

    # Supply pins: every abstract rectangle drawn as a pin shape, and each
    # supply labelled on its layer inside one of its own rectangles
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(supply.items()):
        for layer in sorted({layer for layer, _ in pin["rects"]}):
            wanted = kdb.Region([box(rect) for lay, rect in pin["rects"] if lay == layer])
            missing = wanted - shapes[layer]
            if not missing.is_empty():
                wrong.append(f"{name}: {missing.area() * dbu * dbu:.1f} um2 of its {layer} pins not drawn as pins")
            inside = [(x, y) for lay, x, y in labelled.get(name, [])
                      if lay == layer and wanted.interacting(kdb.Region(kdb.Box(x - 1, y - 1, x + 1, y + 1))).count()]
            if not inside:
                wrong.append(f"{name}: no {layer} label on its pins")
    judge(not wrong and supply, "supplies", f"{len(supply)} supply pins of {cell} against the GDS"
          + ("" if not wrong else ": " + "; ".join(wrong)))


# ----------------------------------------------------------------------------
# Liberty against netlist
# ----------------------------------------------------------------------------
def check_ports(cell, lib_path, netlist_path, supplies):
    pins = read_liberty(lib_path, cell)
    ports = read_netlist(netlist_path, cell)
    wrong = []
    for name in sorted(set(pins) | set(ports)):
        if name in supplies and name not in ports:
            continue
        if name not in ports:
            wrong.append(f"{name}: in the Liberty only")
        elif name not in pins:
            wrong.append(f"{name}: in the netlist only")
        elif pins[name] != ports[name]:
            wrong.append(f"{name}: {pins[name]} in the Liberty, {ports[name]} in the netlist")
    judge(not wrong, "ports", f"{len(ports)} ports of {cell} in {lib_path.split('/')[-1]} and the netlist"
          + ("" if not wrong else ": " + "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    options = parser.parse_args()

    print(f"check_handoff: {options.cell}")
    try:
        check_pins(options.cell, options.lef, options.gds)
        supplies = {name for name, pin in read_lef(options.lef, options.cell).items()
                    if pin["use"] in ("POWER", "GROUND")}
        for lib in options.lib:
            check_ports(options.cell, lib, options.netlist, supplies)
    except (OSError, RuntimeError, ValueError) as error:
        judge(False, "input", str(error))
    print(f"check_handoff: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
