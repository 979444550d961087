#!/usr/bin/env python3
"""Share the registers of a miter's two copies, for its induction step.

    share_state.py IN.json OUT.json [--keep NAME[@BIT] ...]

IN.json is the flattened miter as Yosys writes it: one module, the original
copy under "gold." and the mutated copy under "gate.", memories mapped to
flip-flops. For every flip-flop bit of the gate copy whose twin (the same name
under "gold.") is a flip-flop bit of the original, and which is not kept, every
reader in the gate copy is moved to the original's bit. The gate's flip-flop
stays, now read by one new assertion only: from the second cycle on (while the
miter's first_q is low) it must equal the original's bit.

Kept bits (--keep, the mutated registers) stay the gate copy's own.

This is the induction of the miter by register correspondence. Both copies
start in the same state, so by induction over cycles the shared model and the
miter go through the same states as long as the new assertions hold, and the
miter's own assertions (outputs equal, and the invariant on the kept bits) mean
the same in both. Identical logic of the two copies then merges (opt_merge), so
the solver sees only what the mutation changes.
"""
import argparse
import json
import sys
from collections import defaultdict

FF_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
            "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inp")
    parser.add_argument("out")
    parser.add_argument("--keep", action="append", default=[])
    args = parser.parse_args()

    design = json.load(open(args.inp))
    if len(design["modules"]) != 1:
        sys.exit("share_state.py: expected one flattened module")
    (top, module), = design["modules"].items()
    cells = module["cells"]
    nets = module["netnames"]

    q_cell = {}
    for name, cell in cells.items():
        if cell["type"] in FF_TYPES:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    q_cell[bit] = name

    public = defaultdict(list)
    for name, net in nets.items():
        if not name.startswith("$"):
            for index, bit in enumerate(net["bits"]):
                public[bit].append((name, index))

    keep = set()
    for spec in args.keep:
        name, _, index = spec.partition("@")
        if name not in nets:
            sys.exit(f"share_state.py: no net {name}")
        bits = nets[name]["bits"]
        keep.update(bits if not index else [bits[int(index)]])

    # Gate flip-flop bit -> the original's twin bit
    twin = {}
    unmatched = []
    for bit, cell in q_cell.items():
        names = [n for n in public[bit] if n[0].startswith("gate.")]
        if not names or bit in keep:
            continue
        name, index = names[0]
        gold = nets.get("gold." + name[len("gate."):])
        if gold is None or gold["bits"][index] not in q_cell:
            unmatched.append(f"{name}[{index}]")
            continue
        twin[bit] = gold["bits"][index]
    if unmatched:
        sys.exit(f"share_state.py: gate flip-flops without an original twin: {unmatched[:10]}")
    kept_q = sorted(b for b in keep if b in q_cell)

    # Move every reader, the gate's own flip-flops' inputs included
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            cell["connections"][port] = [twin.get(b, b) if isinstance(b, int) else b for b in bits]
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [twin.get(b, b) if isinstance(b, int) else b for b in port["bits"]]

    # One assertion per gate flip-flop cell
    next_bit = 1 + max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))
    first = nets["first_q"]["bits"][0]
    enable = next_bit
    next_bit += 1
    cells["share$enable"] = {
        "hide_name": 1, "type": "$not", "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [first], "Y": [enable]}}
    count = 0
    by_cell = defaultdict(list)
    for bit in twin:
        by_cell[q_cell[bit]].append(bit)
    for cell_name, bits in sorted(by_cell.items()):
        width = len(bits)
        same = next_bit
        next_bit += 1
        cells[f"share$eq{count}"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [twin[b] for b in bits], "B": bits, "Y": [same]}}
        cells[f"share$assert{count}"] = {
            "hide_name": 1, "type": "$assert", "parameters": {},
            "attributes": {"src": f"share_state.py: {cell_name}"},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": [enable]}}
        count += 1

    json.dump(design, open(args.out, "w"))
    print(f"share_state.py: {len(twin)} gate flip-flop bits shared and asserted in {count} groups, "
          f"{len(kept_q)} kept")


if __name__ == "__main__":
    main()
