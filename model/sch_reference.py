#!/usr/bin/env python3
"""Sequential reference model of Ontinyent-SCH read results.

Requests run one at a time in acceptance order. A descriptor set runs at the
acceptance of its last descriptor, on every bank of both pseudo-channels of
each channel. Every read column access yields the value of the latest earlier
write to its location, so the scheduler's reordered stream can be compared
with this one, bank by bank.
"""

import argparse
import sys

PSEUDO_CHANNELS = 8
CHANNELS = 4
BANKS = 16
COLUMNS = 64

KIND_READ = 0
KIND_WRITE = 1
KIND_DESCRIPTOR = 2
KIND_RESERVED = 3


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def write_value(transaction, column):
    return (1 << 31) | ((transaction & 0x1FFF) << 6) | column


def pim_value(set_number, column):
    return (1 << 31) | (1 << 30) | ((set_number % 8192) << 6) | column


def result_word(pseudo_channel, transaction, column, value):
    return (pseudo_channel << 61) | (transaction << 48) | (column << 40) | value


class Reference:
    def __init__(self):
        self.memory = {}
        self.results = []
        self.pending = [[] for _ in range(CHANNELS)]
        self.sets_placed = 0
        self.reserved = 0

    def accept(self, word):
        kind = field(word, 63, 62)
        if kind == KIND_RESERVED:
            self.reserved += 1
        elif kind == KIND_DESCRIPTOR:
            self.descriptor(word)
        else:
            self.access(kind, word)

    def access(self, kind, word):
        pseudo_channel = field(word, 61, 59)
        bank = field(word, 58, 55)
        row = field(word, 54, 40)
        start = field(word, 39, 34)
        length = field(word, 33, 31) + 1
        transaction = field(word, 30, 18)
        for step in range(length):
            column = (start + step) % COLUMNS
            key = (pseudo_channel, bank, row, column)
            if kind == KIND_WRITE:
                self.memory[key] = write_value(transaction, column)
            else:
                value = self.memory.get(key, 0)
                self.results.append(result_word(pseudo_channel, transaction, column, value))

    # The k-th descriptor of every channel forms set k, numbered from 0.
    def descriptor(self, word):
        channel = field(word, 61, 60)
        self.pending[channel].append(word)
        if all(self.pending[c] for c in range(CHANNELS)):
            heads = [self.pending[c].pop(0) for c in range(CHANNELS)]
            for c, head in enumerate(heads):
                self.run_descriptor(c, head, self.sets_placed)
            self.sets_placed += 1

    def run_descriptor(self, channel, word, set_number):
        if field(word, 58, 58) == 0:
            return
        row = field(word, 57, 43)
        start = field(word, 42, 37)
        count = field(word, 36, 33) + 1
        for pseudo_channel in (2 * channel, 2 * channel + 1):
            for bank in range(BANKS):
                for step in range(count):
                    column = (start + step) % COLUMNS
                    key = (pseudo_channel, bank, row, column)
                    self.memory[key] = pim_value(set_number, column)

    def run(self, words):
        for word in words:
            self.accept(word)
        return self.results


def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            lines.append(int(text, 16))
    if not lines:
        raise ValueError(f"{path}: no count line")
    count = lines[0]
    if count != len(lines) - 1:
        raise ValueError(f"{path}: count {count} but {len(lines) - 1} words")
    return lines[1:]


def format_hex(words, header=()):
    text = [f"// {line}" for line in header]
    text.append(f"{len(words):016x}")
    text.extend(f"{word:016x}" for word in words)
    return "\n".join(text) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("requests", help="NAME.req.hex")
    parser.add_argument("--check", metavar="EXP", help="compare with NAME.exp.hex")
    args = parser.parse_args(argv)

    results = Reference().run(read_hex(args.requests))
    if args.check is None:
        sys.stdout.write(format_hex(results))
        return 0

    expected = read_hex(args.check)
    if sorted(expected) != sorted(results):
        print(f"MISMATCH {args.check}: {len(expected)} expected, {len(results)} from the model")
        return 1
    print(f"OK {args.check}: {len(results)} reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
