#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell counts and area after synthesis
# ============================================================================
import json
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: cell_report.py STAT_JSON CELL_LIB REPORT [LEF...]")
stat_file, cell_lib, report_file = sys.argv[1:4]

text = open(stat_file).read()
stat = json.loads(text[text.index("{"):])
by_type = stat["design"]["num_cells_by_type"]

# Areas from the Liberty that synthesis mapped to, and from macro LEFs
areas = {}
for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", open(cell_lib).read()):
    areas[name] = float(area)
for lef in sys.argv[4:]:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        areas[name] = float(width) * float(height)

def group_of(cell):
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)$", cell):
        return "tie"
    if not cell.startswith("sg13g2_"):
        return "macro"
    return "logic"

groups = ("logic", "buffer", "tie", "macro")
totals = {group: [0, 0.0] for group in groups}
rows = []
for cell, count in sorted(by_type.items()):
    group = group_of(cell)
    area = count * areas[cell] if cell in areas else None
    if area is None and group != "macro":
        sys.exit(f"cell_report: no area for {cell}")
    totals[group][0] += count
    totals[group][1] += area or 0.0
    rows.append((cell, count, area, group))

lines = [f"{'group':<10}{'cells':>10}{'area um2':>16}"]
for group in groups:
    lines.append(f"{group:<10}{totals[group][0]:>10}{totals[group][1]:>16.1f}")
lines.append("")
lines.append(f"{'cell':<36}{'count':>8}{'area um2':>14}  group")
for cell, count, area, group in rows:
    shown = f"{area:>14.1f}" if area is not None else f"{'no view':>14}"
    lines.append(f"{cell:<36}{count:>8}{shown}  {group}")

with open(report_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(groups) + 1]))
