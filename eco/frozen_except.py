#!/usr/bin/env python3
"""Write an ECO revision's [frozen] table from the patch report of its dry run.

The removed gates and hold buffers of a patch depend on the base database, so
the exceptions are written from the report of the run that made the ECO.
"""
import re
import sys

report, start, out = sys.argv[1:4]

registers = set()
removed = []
for line in open(report):
    changed = re.match(r"\s+changed (\S+)/\w+$", line)
    if changed:
        name = changed.group(1).split("$")[0]
        registers.add(re.sub(r"\\?\[[^\]]*\\?\]", "*", name))
    gone = re.match(r"\s+removed (\S+) \S+$", line)
    if gone:
        removed.append(gone.group(1))

if not registers:
    sys.exit(f"{report}: no changed register found")

names = sorted(registers) + sorted(removed)
with open(out, "w") as table:
    table.write(f"# Written by eco/frozen_except.py from {report}\n")
    table.write("[frozen]\n")
    table.write(f'start = "{start}"\n')
    table.write('keep = ["logic", "pins", "outline", "clock_tree", "placement"]\n')
    table.write("except = [\n")
    for name in names:
        table.write(f'    "{name}",\n')
    table.write("]\n")
    table.write('reason = "the registers that the change gives new logic, and the gates and hold '
                'buffers of the base that then drive nothing and are removed, as the patch report '
                'of this run lists them"\n')
print(f"{len(registers)} register groups and {len(removed)} removed cells excepted")
