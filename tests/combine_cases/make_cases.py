#!/usr/bin/env python3
# ============================================================================
# make_cases.py : hard fine-combine cases for the tile testbench
# ============================================================================
import argparse
import random
from pathlib import Path

from combine_model import combine, normalizer

ROOT = Path(__file__).resolve().parent.parent.parent
UNKNOWN = (0, 0)


def window_classes(prep, update):
    """Index windows that a case selects: the leading-one position b of N
    and the two table index nibbles that the windows at b and b+4 decode."""
    norm = normalizer(combine(UNKNOWN, prep), update)
    lead = norm.bit_length() - 1
    high = (norm >> (lead - 4)) & 15
    low = (norm >> (lead - 8)) & 15
    return [("high", lead, high), ("low", lead, low)]


def pick_windows(rng, samples):
    found = {}
    for _ in range(samples):
        # Saturated preps and near-full updates reach the small normalizers
        if rng.random() < 0.5:
            free = rng.choice([255, rng.randrange(256)])
            prep = (free, rng.randrange(256 - free)) if rng.random() < 0.5 else (rng.randrange(256), 0)
            update = (rng.randrange(8), 255 - rng.randrange(16))
            if rng.random() < 0.5:
                prep, update = prep[::-1], update[::-1]
        else:
            prep = (rng.randrange(256), rng.randrange(256))
            update = (rng.randrange(256), rng.randrange(256))
        for key in window_classes(prep, update):
            found.setdefault(key, (prep, update))
    return [found[key] for key in sorted(found)]


def fixed_cases():
    cases = []

    # Near-total conflict on saturated cells, in both orders of the masses
    for mass in range(240, 256):
        cases.append(((255, 0), (0, mass)))
        cases.append(((0, 255), (mass, 0)))

    # Full free mass on occupied cells and full occupied mass on free ones
    for mass in (1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233):
        cases.append(((0, mass), (255, 0)))
        cases.append(((0, mass), (255, 255)))
        cases.append(((mass, 0), (0, 255)))

    # Clamped updates, vacuous updates and unknown cells
    for update in ((200, 100), (128, 200), (255, 255), (17, 255), (0, 0), (1, 0), (0, 1), (251, 4)):
        cases.append(((90, 90), update))
        cases.append((UNKNOWN, update))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--samples", type=int, default=400000)
    parser.add_argument("--out", default=str(ROOT / "tb" / "tile_cases_pkg.sv"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = fixed_cases() + pick_windows(rng, args.samples)
    classes = {key for prep, update in cases for key in window_classes(prep, update)}

    lines = [
        "// " + "=" * 76,
        "// tile_cases_pkg.sv : hard fine-combine cases, generated",
        "// " + "=" * 76,
        f"// Written by tests/combine_cases/make_cases.py --seed {args.seed} --samples {args.samples}.",
        f"// {len(cases)} cases reach {len(classes)} index windows of the combine.",
        "package tile_cases_pkg;",
        "",
        f"  localparam int CASE_COUNT = {len(cases)};",
        "",
        "  // {prep free, prep occ, update free, update occ}, the prep applied to an",
        "  // unknown cell",
        f"  localparam bit [31:0] CASES [CASE_COUNT] = '{{",
    ]
    words = [f"32'h{p[0]:02x}{p[1]:02x}{u[0]:02x}{u[1]:02x}" for p, u in cases]
    for start in range(0, len(words), 6):
        tail = "," if start + 6 < len(words) else ""
        lines.append("    " + ", ".join(words[start:start + 6]) + tail)
    lines += ["  };", "", "endpackage", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(cases)} cases, {len(classes)} index windows, written to {args.out}")


if __name__ == "__main__":
    main()
