#!/usr/bin/env python3
"""Write the directed cases in tests/cases from named request scenarios."""

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sch_reference as ref

COMMAND = "python3 model/make_cases.py tests/cases"

# The pipeline model's banks 0 and 1 sit in bank groups 0 and 1.
MODEL_BANK = {0: 0, 1: 4}
REGION_ROW = 0x0100
OTHER_ROW = 0x0200

# register writes before traffic: every timing at its floor except T_RTW
TIMING = [
    (0x100, 2), (0x104, 2), (0x108, 2), (0x10C, 2), (0x110, 2), (0x114, 2),
    (0x118, 1), (0x11C, 2), (0x120, 3), (0x124, 2), (0x128, 2), (0x12C, 2),
]
SETUP = TIMING + [
    (0x134, 1),
    (0x138, 2),
    (0x204, REGION_ROW),
    (0x208, REGION_ROW),
    (0x20C, 16),
    (0x210, 16),
    (0x200, 1),
]


class Scenario:
    def __init__(self):
        self.words = []
        self.transaction = 1

    def normal(self, kind, bank, row, column=0, gap=0, pseudo_channel=0, length=1):
        word = ((kind << 62) | (pseudo_channel << 59) | (bank << 55) | (row << 40)
                | (column << 34) | ((length - 1) << 31) | (self.transaction << 18) | gap)
        self.transaction += 1
        self.words.append(word)

    def read(self, bank, row, column=0, **kwargs):
        self.normal(ref.KIND_READ, bank, row, column, **kwargs)

    def write(self, bank, row, column=0, **kwargs):
        self.normal(ref.KIND_WRITE, bank, row, column, **kwargs)

    def part(self, channel, pwr=True, row=REGION_ROW, column=0, count=1, gap=0):
        word = ((ref.KIND_DESCRIPTOR << 62) | (channel << 60) | (int(pwr) << 58)
                | (row << 43) | (column << 37) | ((count - 1) << 33) | gap)
        self.words.append(word)

    def whole_set(self, pwr=True, column=0, gap=0):
        for channel in range(4):
            self.part(channel, pwr, column=column, gap=gap if channel == 0 else 0)


# pipeline model counterexamples, replayed with the idle gaps of the trace

def column_after_precharge(gap):
    case = Scenario()
    case.read(0, REGION_ROW)
    case.read(0, OTHER_ROW, gap=4 + gap)
    case.read(0, REGION_ROW, column=1, gap=gap)
    case.read(0, OTHER_ROW, column=1, gap=8)
    return case


def turnaround_starvation():
    case = Scenario()
    case.read(0, REGION_ROW)
    case.write(4, REGION_ROW, gap=2)
    for step in range(40):
        case.read(0 if step % 2 else 4, REGION_ROW, column=step % 8)
    case.read(4, REGION_ROW, gap=4)
    return case


def set_completion_order():
    case = Scenario()
    case.part(0)
    for step in range(24):
        case.read(0, REGION_ROW, column=step % 64)
    for channel in (1, 2, 3):
        case.part(channel)
    case.read(0, REGION_ROW, gap=2)
    return case


def waiting_hit_window():
    case = Scenario()
    case.write(0, REGION_ROW)
    case.read(0, REGION_ROW)
    case.whole_set(pwr=True)
    case.read(0, REGION_ROW)
    case.read(4, REGION_ROW, column=0)
    case.write(4, OTHER_ROW)
    return case


def refresh_between_windows():
    case = Scenario()
    for step in range(8):
        case.read(step % 2 * 4, OTHER_ROW, column=step)
    case.whole_set(pwr=True)
    case.whole_set(pwr=False)
    case.whole_set(pwr=True, column=1)
    case.read(0, REGION_ROW, column=0, gap=2)
    case.read(0, REGION_ROW, column=1)
    return case


def precharge_after_column():
    case = Scenario()
    case.write(0, REGION_ROW)
    case.whole_set(pwr=False)
    case.read(0, REGION_ROW)
    case.write(4, REGION_ROW)
    case.whole_set(pwr=True)
    case.read(4, REGION_ROW)
    return case


def double_precharge():
    case = Scenario()
    case.read(4, REGION_ROW)
    case.read(0, REGION_ROW, gap=1)
    case.read(4, OTHER_ROW, gap=2)
    case.read(4, REGION_ROW, column=1, gap=4)
    return case


def hazard_pair(first, second, gap):
    case = Scenario()
    case.write(0, OTHER_ROW, column=9)
    for kind, column in ((first, 1), (second, 2)):
        case.normal(kind, 0, REGION_ROW, column, gap=gap)
    for column in (1, 2, 9):
        case.read(0, REGION_ROW if column != 9 else OTHER_ROW, column=column, gap=6)
    return case


def same_column_pair(gap):
    case = Scenario()
    case.read(0, REGION_ROW, column=3)
    case.write(0, REGION_ROW, column=3, gap=gap)
    case.read(0, REGION_ROW, column=3, gap=gap)
    case.write(0, REGION_ROW, column=3, gap=gap)
    case.read(0, REGION_ROW, column=3, gap=gap)
    return case


def scenarios():
    cases = {}
    for gap in range(3):
        cases[f"cex_column_after_precharge_{gap}"] = column_after_precharge(gap)
    cases["cex_turnaround_starvation"] = turnaround_starvation()
    cases["cex_set_completion_order"] = set_completion_order()
    cases["cex_waiting_hit_window"] = waiting_hit_window()
    cases["refresh_between_windows"] = refresh_between_windows()
    cases["cex_precharge_after_column"] = precharge_after_column()
    cases["cex_double_precharge"] = double_precharge()
    names = {ref.KIND_READ: "read", ref.KIND_WRITE: "write"}
    for first, second in ((1, 0), (0, 1), (1, 1)):
        for gap in range(5):
            cases[f"hazard_{names[first]}_{names[second]}_{gap}"] = hazard_pair(first, second, gap)
    for gap in range(5):
        cases[f"hazard_same_column_{gap}"] = same_column_pair(gap)
    return cases


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    header = [f"generated by {COMMAND}, do not edit"]
    csr = [(address << 32) | data for address, data in SETUP]
    cases = scenarios()
    for name, case in cases.items():
        results = ref.Reference().run(case.words)
        files = {"req": case.words, "exp": results, "csr": csr}
        for suffix, words in files.items():
            with open(os.path.join(folder, f"{name}.{suffix}.hex"), "w") as handle:
                handle.write(ref.format_hex(words, header))
    with open(os.path.join(folder, "index.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in cases))
    return list(cases)


def check_cases(folder):
    with tempfile.TemporaryDirectory() as scratch:
        names = write_cases(scratch)
        stale = [entry for entry in os.listdir(scratch)
                 if not os.path.exists(os.path.join(folder, entry))
                 or not filecmp.cmp(os.path.join(scratch, entry), os.path.join(folder, entry), shallow=False)]
    if stale:
        print(f"cases out of date in {folder}: {' '.join(sorted(stale))}")
        return 1
    print(f"{len(names)} cases in {folder} match their generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()
    if args.check:
        return check_cases(args.folder)
    names = write_cases(args.folder)
    print(f"wrote {len(names)} cases to {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
