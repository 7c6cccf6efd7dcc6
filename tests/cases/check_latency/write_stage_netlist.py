#!/usr/bin/env python3
# ============================================================================
# write_stage_netlist.py : one more register stage on a bank's write port
# ============================================================================
import re
import sys

WRITE_PINS = ("B_MEN", "B_WEN", "B_ADDR", "B_DIN", "B_BM")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def connection(body, pin):
    match = re.search(r"\." + pin + r"\(", body)
    if not match:
        sys.exit(f"write_stage_netlist: no pin {pin} on the macro")
    depth = 0
    for index in range(match.end() - 1, len(body)):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        if depth == 0:
            return match.end(), index
    sys.exit(f"write_stage_netlist: pin {pin} is not closed")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: write_stage_netlist.py BANK NETLIST OUT")
    bank, source, target = sys.argv[1:]
    text = open(source, encoding="utf-8").read()
    start = re.search(MACRO + r"\s+\\g_bank\[" + bank + r"\]\.\S+\s*\(", text)
    if not start:
        sys.exit(f"write_stage_netlist: no macro of bank {bank}")
    end = text.index(";", start.end())
    body = text[start.start():end]

    clock_start, clock_end = connection(body, "B_CLK")
    clock = body[clock_start:clock_end].strip()

    # Each write pin takes its bits through a flop on the macro's own clock
    cells = []
    for pin in WRITE_PINS:
        left, right = connection(body, pin)
        expression = body[left:right].strip()
        bits = [bit.strip() for bit in expression.strip("{}").split(",")]
        name = f"latency_case_{pin.lower()}"
        cells.append(f"  wire [{len(bits) - 1}:0] {name};")
        for position, bit in enumerate(bits):
            index = len(bits) - 1 - position
            cells.append(f"  sg13g2_dfrbpq_1 {name}_reg_{index} (.CLK({clock} ), .D({bit} ), "
                         f".RESET_B(1'b1), .Q({name}[{index}]));")
        body = body[:left] + name + body[right:]

    tail = text.index("endmodule", end)
    text = text[:start.start()] + body + text[end:tail] + "\n".join(cells) + "\n" + text[tail:]
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"write_stage_netlist: bank {bank} write port delayed by one stage in {target}")


if __name__ == "__main__":
    main()
