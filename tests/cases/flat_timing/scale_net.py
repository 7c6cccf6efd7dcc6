#!/usr/bin/env python3
# ============================================================================
# scale_net.py : SPEF copy with one net's capacitance scaled
# ============================================================================
import argparse
import pathlib
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="SPEF file, or a folder holding CORNER.spef or CORNER_*.spef")
    parser.add_argument("corner")
    parser.add_argument("net")
    parser.add_argument("factor", type=float)
    parser.add_argument("out_dir")
    options = parser.parse_args()

    source = pathlib.Path(options.source)
    if source.is_dir():
        named = sorted(source.glob(f"{options.corner}_*.spef"))
        plain = source / f"{options.corner}.spef"
        source = named[0] if not plain.exists() and len(named) == 1 else plain
    if not source.is_file():
        sys.exit(f"scale_net: {source} is missing")
    target = pathlib.Path(options.out_dir) / f"{options.corner}.spef"
    target.parent.mkdir(parents=True, exist_ok=True)

    # Names may go through the name map
    names = {options.net}
    section = None
    in_net = False
    scaled = 0
    before = after = None
    with source.open() as reader, target.open("w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
            if section == "*NAME_MAP" and len(fields) == 2 and unescape(fields[1]) == options.net:
                names.add(fields[0])
            if fields and fields[0] == "*D_NET":
                in_net = unescape(fields[1]) in names
                if in_net:
                    before = float(fields[2])
                    after = before * options.factor
                    line = f"*D_NET {fields[1]} {after:g}\n"
            elif fields and fields[0] == "*END":
                in_net = False
            elif in_net and section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * options.factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            writer.write(line)

    if before is None:
        sys.exit(f"scale_net: net {options.net} is not in {source}")
    print(f"scale_net: {options.net} in {target} from {before:g} to {after:g} "
          f"({scaled} capacitances times {options.factor:g})")


if __name__ == "__main__":
    main()
