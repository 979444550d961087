#!/usr/bin/env python3
"""Registers whose next state differs, read from an equivalence report, added to a list of changed registers.

Exit 0 when the report proves the netlists equal, 3 when it names registers to add, 1 otherwise.
"""
import json
import sys

report_path, list_path = sys.argv[1:3]
report = json.load(open(report_path))
known = {line.strip() for line in open(list_path) if line.strip()}
if report.get('verdict') == 'EQUIVALENT' and report.get('exit_code') == 0:
    print(f'equivalent with {len(known)} changed registers')
    sys.exit(0)
if report.get('verdict') != 'NOT-EQUIVALENT':
    sys.exit(f'the equivalence check gave {report.get("verdict")}: {report.get("why")}')

found = set()
for point in report['diagnosis']['failing']:
    for side in ('golden', 'candidate'):
        name = point[side]
        if not name.endswith(':data'):
            sys.exit(f'a difference at {name}, which is no register input, cannot be patched')
        found.add('\\' + name[:-len(':data')])
new = sorted(found - known)
if not new:
    sys.exit('the report names no register beyond the list, so another round would not progress')
with open(list_path, 'a') as out:
    out.write(''.join(f'{name}\n' for name in new))
print(f'{len(new)} registers added to {list_path}')
sys.exit(3)
