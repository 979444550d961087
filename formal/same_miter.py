#!/usr/bin/env python3
"""Write the miter of two releases whose registers are shared.

    same_miter.py PORTS.il OUT.v CLOCK[,CLOCK...] [--words-from PATCH [--words-required]]

PORTS.il holds the interfaces of the modules gold (the older release) and gate
(the newer one), as formal/rel20_same.ys leaves them: every register that both
have is an output of each under its own name, and in gate its readers take the
input NAME.i instead. The miter wires NAME.i to gold's NAME, so the newer
release computes its next state from the older release's registers. It asserts
in every step that each register of gate equals its twin in gold and that the
outputs agree, and it assumes both at the start, with every clock low.

By induction over the steps, the newer release read from the older release's
registers goes through the states it would go through on its own, for as long
as those assertions hold. Identical logic of the two then merges, and the
solver sees only the logic that differs.

A register that the newer release declares as a packed array where the older
one had an unpacked array holds the same words in the opposite order: the
reader puts an unpacked array's word 0 at the top bits and a packed array's at
the bottom. --words-from reads those declarations from the newer release's
patch, a removed "logic [H:L] NAME [N];" and an added "logic [..][H:L] NAME;",
and the miter pairs each such register word by word. With --words-required,
every such field must name at least one shared register.
"""
import re
import sys

PORT = re.compile(r"  wire (?:width (\d+) )?(?:offset -?\d+ )?(?:upto )?(?:signed )?(input|output) \d+ \\(\S+)$")


def read_ports(path):
    modules = {}
    name = None
    for line in open(path):
        match = re.match(r"module \\(\S+)$", line)
        if match:
            name = match.group(1)
            modules[name] = {}
            continue
        match = PORT.match(line)
        if match and name:
            modules[name][match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return modules


UNPACKED = re.compile(r"^-\s*logic\s+\[(\d+):(\d+)\]\s+(\w+)\s*\[[^\]]+\]\s*;")
PACKED = re.compile(r"^\+\s*logic\s+\[[^\]]+\]\s*\[(\d+):(\d+)\]\s+(\w+)\s*;")


def packed_fields(path):
    """The fields that the patch turns from unpacked into packed arrays, with their word widths."""
    removed, added = {}, {}
    for line in open(path):
        for pattern, found in ((UNPACKED, removed), (PACKED, added)):
            match = pattern.match(line)
            if match:
                found[match.group(3)] = int(match.group(1)) - int(match.group(2)) + 1
    fields = {}
    for name in sorted(set(removed) & set(added)):
        if removed[name] != added[name]:
            sys.exit(f"same_miter.py: {name} has words of {removed[name]} bits before and {added[name]} after")
        fields[name] = removed[name]
    return fields


def main():
    args = sys.argv[1:]
    required = "--words-required" in args
    args = [a for a in args if a != "--words-required"]
    fields = {}
    if "--words-from" in args:
        at = args.index("--words-from")
        patch = args[at + 1]
        fields = packed_fields(patch)
        args = args[:at] + args[at + 2:]
        if not fields:
            sys.exit(f"same_miter.py: no field turns from unpacked to packed in {patch}")
    if len(args) != 3:
        sys.exit(__doc__)
    ports_il, out, clocks = args[0], args[1], args[2].split(",")
    modules = read_ports(ports_il)
    if set(modules) != {"gold", "gate"}:
        sys.exit(f"same_miter.py: modules {sorted(modules)} instead of gold and gate")
    gold, gate = modules["gold"], modules["gate"]

    inputs = sorted(n for n, (kind, _) in gold.items() if kind == "input")
    state = sorted(n[:-2] for n, (kind, _) in gate.items() if kind == "input" and n not in gold)
    outputs = sorted(n for n, (kind, _) in gold.items() if kind == "output" and n not in state)

    # Every port must pair: a register cut in gate and exposed in gold, or a
    # common input or output of the same width.
    problems = [n for n in state if gold.get(n, ("", 0))[0] != "output" or gate.get(n) != gold[n]]
    problems += [n for n in gold if n not in gate and n + ".i" not in gate]
    problems += [n for n in gate if n not in gold and not (n.endswith(".i") and n[:-2] in state)]
    problems += [n for n in inputs + outputs if gate.get(n) != gold[n]]
    problems += [c for c in clocks if c not in inputs]
    if problems or not state or not outputs:
        sys.exit(f"same_miter.py: ports that do not pair: {', '.join(problems[:8]) or 'none at all'}")

    # Registers whose words lie in the opposite order: port index to word width
    reversed_words = {}
    matched = {name: 0 for name in fields}
    for index, port in enumerate(state):
        leaf = port.rsplit(".", 1)[-1]
        if leaf in fields:
            width, word = gold[port][1], fields[leaf]
            if width == word:
                continue  # a register of one word, such as another unit's bank_q, has no word order
            if width % word:
                sys.exit(f"same_miter.py: {port} has {width} bits, not whole words of {word}")
            reversed_words[index] = word
            matched[leaf] += 1
    unmatched = [name for name, count in matched.items() if not count]
    if required and unmatched:
        sys.exit(f"same_miter.py: packed fields that name no shared register: {', '.join(unmatched)}")

    lines = ["module same_miter ("]
    lines.append(",\n".join(f"  input wire [{gold[n][1] - 1}:0] {n}" for n in inputs))
    lines += [");", ""]
    for index, port in enumerate(state):
        lines.append(f"  wire [{gold[port][1] - 1}:0] gold_state_{index}, gate_state_{index};")
    for index, port in enumerate(outputs):
        lines.append(f"  wire [{gold[port][1] - 1}:0] gold_output_{index}, gate_output_{index};")
    lines.append("")
    # gold_view_N: gold's register in the newer release's word order
    for index, port in enumerate(state):
        width = gold[port][1]
        if index in reversed_words:
            word = reversed_words[index]
            parts = ", ".join(f"gold_state_{index}[{k * word + word - 1}:{k * word}]" for k in range(width // word))
            lines.append(f"  wire [{width - 1}:0] gold_view_{index} = {{{parts}}};  // {port}, words reversed")
        else:
            lines.append(f"  wire [{width - 1}:0] gold_view_{index} = gold_state_{index};")
    lines.append("")

    for module in ("gold", "gate"):
        connections = [f"    .{n}({n})" for n in inputs]
        connections += [f"    .\\{p} ({module}_state_{i})" for i, p in enumerate(state)]
        connections += [f"    .\\{p} ({module}_output_{i})" for i, p in enumerate(outputs)]
        if module == "gate":
            connections += [f"    .\\{p}.i (gold_view_{i})" for i, p in enumerate(state)]
        lines += [f"  {module} u_{module} (", ",\n".join(connections), "  );", ""]

    # Twins, one per line of the assertion, so that a trace names them
    for kind, names in (("state", state), ("output", outputs)):
        lines.append(f"  wire [{len(names) - 1}:0] {kind}_same;")
        for index, port in enumerate(names):
            left = f"gold_view_{index}" if kind == "state" else f"gold_output_{index}"
            lines.append(f"  assign {kind}_same[{index}] = {left} == gate_{kind}_{index};  // {port}")
        lines.append("")

    start = " && ".join(["&state_same"] + [f"!{c}" for c in clocks])
    lines += ["  always @* begin", "    if ($initstate)", f"      assume ({start});",
              "    registers_same: assert (&state_same);", "    outputs_same: assert (&output_same);",
              "  end", "", "endmodule", ""]
    open(out, "w").write("\n".join(lines))
    counts = ", ".join(f"{name} {count}" for name, count in matched.items())
    words = f", {len(reversed_words)} of them paired word by word ({counts})" if fields else ""
    print(f"same_miter.py: {len(state)} registers shared{words}, {len(outputs)} outputs, {len(inputs)} inputs")


if __name__ == "__main__":
    main()
