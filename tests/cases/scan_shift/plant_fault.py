#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : broken scan chain in a tile netlist
# ============================================================================
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_netlist  # noqa: E402


def chain_flops(netlist, chain):
    """Tile module and the flops of one chain, scan_out end first."""
    pdk = os.environ["PDK_ROOT"]
    cells = scan_netlist.read_cell_pins([f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                                         f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"])
    modules = scan_netlist.read_netlist([netlist], cells)
    tile = modules["grid_tile"]
    found, start = scan_netlist.trace_chain(modules, tile, f"scan_out[{chain}]")
    if found.errors or not found.flops:
        raise SystemExit(f"chain {chain} of {netlist} is already broken: {found.errors}")
    return tile, [instance for path, instance in found.flops]


def middle_flop(tile, flops, logic_data):
    """A flop about halfway along the chain.

    With logic_data the flop's D must come from a logic gate, so that the
    swapped scan data is not just another flop of a chain.
    """
    for instance in flops[len(flops) // 2:]:
        kind, value, inverted = scan_netlist.trace_source(tile, instance.net("D"))
        if not logic_data or (kind == "pin" and not scan_netlist.SCAN_FLOP.match(value[0].cell)):
            return instance
    raise SystemExit("no flop on the chain has D from a logic gate")


def chain_gates(tile, flops):
    """Clock gates that clock flops of the chain."""
    gates = {}
    for instance in flops:
        kind, value, inverted = scan_netlist.trace_source(tile, instance.net("CLK"))
        if kind == "pin" and scan_netlist.CLOCK_GATE.match(value[0].cell):
            gates[value[0].name] = value[0]
    if not gates:
        raise SystemExit("no flop on the chain is behind a clock gate")
    return list(gates.values())


def statement(text, instance):
    """Start and end of an instance statement, from its cell name to ';'."""
    head = f" {instance.cell} {instance.name} "
    begin = text.find(head)
    if begin < 0 or text.find(head, begin + 1) >= 0:
        raise SystemExit(f"instance {instance.name} not found exactly once")
    return begin, text.index(";", begin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "swap", "gate"])
    parser.add_argument("chain", type=int)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    tile, flops = chain_flops(args.source, args.chain)
    with open(args.source, encoding="utf-8") as handle:
        text = handle.read()

    # Gate: test enable of the chain's clock gates tied low
    if args.fault == "gate":
        gates = chain_gates(tile, flops)
        for gate in gates:
            begin, end = statement(text, gate)
            changed = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[begin:end])
            text = text[:begin] + changed + text[end:]
        with open(args.target, "w", encoding="utf-8") as handle:
            handle.write(text)
        print(f"gate on chain {args.chain} at {len(gates)} clock gates, first {gates[0].name}")
        return

    # Cut: scan data tied low.  Swap: scan data and functional data exchanged.
    instance = middle_flop(tile, flops, args.fault == "swap")
    begin, end = statement(text, instance)
    original = text[begin:end]
    scd = re.search(r"\.SCD\(([^()]*)\)", original)
    data = re.search(r"\.D\(([^()]*)\)", original)
    if not scd or not data:
        raise SystemExit(f"{instance.name} has no SCD or D connection")
    if args.fault == "cut":
        changed = original.replace(scd.group(0), ".SCD(1'b0)")
    else:
        renamed = {"SCD": "D", "D": "SCD"}
        changed = re.sub(r"\.(SCD|D)\(", lambda match: f".{renamed[match.group(1)]}(", original)
    with open(args.target, "w", encoding="utf-8") as handle:
        handle.write(text[:begin] + changed + text[end:])
    print(f"{args.fault} on chain {args.chain} at {instance.name}")


if __name__ == "__main__":
    main()
