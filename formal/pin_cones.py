#!/usr/bin/env python3
"""Check the input cones of the register-file and clock-gate pins.

    pin_cones.py DESIGN.json

DESIGN.json is cone_top (formal/cone_top.sv) flattened by Yosys, with the
macros and the clock gate as black boxes (formal/macro_boxes.sv). From every
data pin of each macro and the enable pins of each clock gate, the cone is
followed back through combinational cells. It must end only at constants and
at flops on the rising edge of core_clk or of a gated clock whose gate is
clocked by core_clk. A block input, a latch, a macro output, an undriven bit
or any other clock in a cone is a failure, and the script exits with 3, so
that a crash (exit 1) is never taken for a failing cone.
"""
import json
import sys
from collections import Counter

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
STATE = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff",
         "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2",
         "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
MACRO_PINS = ["wen_in", "waddr_in", "wdata_in", "wmask_in", "ren_in", "raddr_in"]
GATE_PINS = ["ENA", "SE"]


def main():
    design = json.load(open(sys.argv[1]))
    module = design["modules"]["cone_top"]
    cells = module["cells"]
    ports = module["ports"]

    inputs = {b for p in ports.values() if p["direction"] == "input" for b in p["bits"]}
    core_clk = ports["core_clk"]["bits"][0]

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    macros = sorted(n for n, c in cells.items() if c["type"].startswith("fakeregfile_"))
    gates = sorted(n for n, c in cells.items() if c["type"] == "ICGx4_ASAP7_75t_L")
    clocks = {core_clk: "core_clk"}
    for name in gates:
        if cells[name]["connections"]["CLK"] != [core_clk]:
            sys.exit(f"pin_cones.py: {name} is not clocked by core_clk")
        clocks[cells[name]["connections"]["GCLK"][0]] = "gated"

    failures = []
    for sink in macros + gates:
        pins = MACRO_PINS if sink in macros else GATE_PINS
        todo = [b for p in pins for b in cells[sink]["connections"][p] if isinstance(b, int)]
        seen = set()
        flops = set()
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                failures.append(f"{sink}: block input bit {bit}")
                continue
            if bit not in driver:
                failures.append(f"{sink}: undriven bit {bit}")
                continue
            name, port = driver[bit]
            cell = cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                flops.add(name)
                continue
            if kind in STATE or not kind.startswith("$"):
                failures.append(f"{sink}: {kind} {name} in the cone")
                continue
            # An AND with a low input stays low, as the test-mode reset term
            # does with scan_mode tied to 0.
            if kind in ("$and", "$logic_and") and any(
                    all(b == "0" for b in cell["connections"][side]) for side in ("A", "B")):
                continue
            for other, bits in cell["connections"].items():
                if cell["port_directions"].get(other) == "input":
                    todo.extend(b for b in bits if isinstance(b, int))
        kinds = Counter()
        for name in flops:
            cell = cells[name]
            clock = cell["connections"]["CLK"][0]
            if clock not in clocks or not cell["parameters"].get("CLK_POLARITY", "1").endswith("1"):
                failures.append(f"{sink}: {cell['type']} {name} on another clock or edge")
                continue
            kinds[clocks[clock]] += 1
        print(f"{sink}: {len(flops)} flops ({', '.join(f'{n} on {k}' for k, n in sorted(kinds.items()))})")

    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print(f"pin_cones.py: {len(failures)} failures")
        sys.exit(3)
    print(f"pin_cones.py: {len(macros)} macros and {len(gates)} clock gates, every cone on rising core_clk edges")


if __name__ == "__main__":
    main()
