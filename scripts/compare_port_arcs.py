#!/usr/bin/env python3
# ============================================================================
# compare_port_arcs.py : Liberty port arcs against flat timing
# ============================================================================
import argparse
import bisect
import re
import sys


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", "")
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = arguments
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def table_value(table, templates, load):
    values = numbers(table.attributes["values"])
    if table.name == "scalar" or len(values) == 1:
        return values[0]
    index = table.attributes.get("index_1") or templates[table.name].attributes["index_1"]
    loads = numbers(index)
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def liberty_arcs(path, cell_name, load):
    library = parse_liberty(path).groups[0]
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next(group for group in library.groups if group.kind == "cell" and group.name == cell_name)
    pins = {}

    def visit(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.name] = child
            visit(child)
    visit(cell)

    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: group for group in timing.groups}
            if kind == "setup_rising":
                value = max(table_value(tables[key], templates, load)
                            for key in ("rise_constraint", "fall_constraint") if key in tables)
                arcs[("setup", name)] = (value, related)
            elif kind == "rising_edge":
                value = max(table_value(tables[key], templates, load)
                            for key in ("cell_rise", "cell_fall") if key in tables)
                arcs[("output", name)] = (value, related)
    return arcs


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--cell", default="grid_fuser")
    parser.add_argument("--load", type=float, default=0.020)
    options = parser.parse_args()

    arcs = liberty_arcs(options.lib, options.cell, options.load)
    with open(options.flat) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]

    print(f"{'arc':<7} {'port':<22} {'clock':<8} {'Liberty':>8} {'flat':>8} {'diff':>7}  flat path")
    missing = 0
    for row in rows:
        key = (row["kind"], row["port"])
        if key not in arcs:
            print(f"{row['kind']:<7} {row['port']:<22} no arc in the Liberty")
            missing += 1
            continue
        model, clock = arcs[key]
        if row["kind"] == "setup":
            # The port's setup as flat timing charges it, uncertainty included
            flat = float(row["clock_edge"]) - float(row["slack"]) - float(row["port_arrival"])
            path = (f"to {row['end']} (uncertainty {float(row['uncertainty']):.3f},"
                    f" capture clock {float(row['clock_latency']):.3f})")
        else:
            flat = float(row["data_arrival"]) - float(row["clock_edge"])
            path = f"from {row['start']} (launch clock {float(row['clock_latency']):.3f})"
        print(f"{row['kind']:<7} {row['port']:<22} {clock:<8} {model:8.3f} {flat:8.3f} {model - flat:+7.3f}  {path}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
