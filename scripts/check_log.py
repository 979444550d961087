#!/usr/bin/env python3
"""Judges a self-checking simulation from its log: a zero exit status, the bench's pass line and no failure."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("verdict", help="the line the bench prints when every check passed, such as 'SCAN PASS'")
    parser.add_argument("name", help="name of the check in the verdict line")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as text:
            lines = text.read().splitlines()
    except OSError as error:
        print(f"FAIL  {args.name}: {error}")
        return 1

    failed_word = args.verdict.split()[0] + " FAIL"
    status = [line for line in lines if line.startswith("exit status ")]
    passed = [line for line in lines if line.startswith(args.verdict)]
    for line in lines:
        if re.match(r"^(chain |check |reset |" + re.escape(failed_word) + ")", line) or failed_word in line:
            print(f"      {line}")

    problems = []
    if not status:
        problems.append("the log has no exit status, so the run did not end")
    elif status[-1] != "exit status 0":
        problems.append(f"the simulator ended with {status[-1]}")
        if not any(failed_word in line for line in lines):
            problems += [line.strip() for line in lines if re.search(r"error|fatal", line, re.IGNORECASE)][:5]
    if any(failed_word in line for line in lines):
        problems.append(f"the bench printed {failed_word}")
    if not passed:
        problems.append(f"no '{args.verdict}' line")

    if problems:
        for problem in problems:
            print(f"      {problem}")
        print(f"FAIL  {args.name}: {problems[0]} ({args.log})")
        return 1
    print(f"PASS  {args.name}: {passed[-1][len(args.verdict):].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
