#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : view copies with one pin wrong
# ============================================================================
import re
import sys

RENAMED_SUFFIX = "_renamed"
MOVE_UM = 3.0


def rename_lef_pin(lines, pin):
    done = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] in (["PIN", pin], ["END", pin]):
            lines[index] = line.replace(pin, pin + RENAMED_SUFFIX)
            done += 1
    return done == 2


# The pin's rectangle slides along its edge, which runs across its narrow
# side, so it stays on the edge.
def move_lef_pin(lines, pin):
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if x2 - x1 < y2 - y1:
                x1, x2 = x1 + MOVE_UM, x2 + MOVE_UM
            else:
                y1, y2 = y1 + MOVE_UM, y2 + MOVE_UM
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n"
            return True
    return False


def turn_liberty_pin(lines, pin):
    inside = False
    for index, line in enumerate(lines):
        if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line):
            inside = True
        elif inside and re.match(r"\s*direction\s*:", line):
            turned = "output" if "input" in line else "input"
            lines[index] = re.sub(r"(direction\s*:\s*)\w+", rf"\g<1>{turned}", line)
            return True
    return False


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("rename", "move", "direction"):
        print("usage: plant_fault.py rename|move|direction PIN SOURCE OUTPUT", file=sys.stderr)
        return 2
    fault, pin, source, output = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    planted = {"rename": rename_lef_pin, "move": move_lef_pin, "direction": turn_liberty_pin}[fault](lines, pin)
    if not planted:
        print(f"plant_fault: {pin} not found in {source}", file=sys.stderr)
        return 1
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"plant_fault: {fault} {pin} in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
