#!/usr/bin/env python3
"""Cells added, removed, resized and moved by an ECO, from the DEF before and after."""

import re
import sys

FILL = ("FILLER", "TAPCELL", "DECAP")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if match:
                    cells[match.group(1)] = (match.group(2), None, None, None)
            statement = ""
    return cells


def main():
    before = components(sys.argv[1])
    after = components(sys.argv[2])

    def logic(cells):
        return {name for name, (master, *_) in cells.items() if not master.startswith(FILL)}

    added = sorted(logic(after) - logic(before))
    removed = sorted(logic(before) - logic(after))
    kept = logic(before) & logic(after)
    resized = sorted(n for n in kept if before[n][0] != after[n][0])
    moved = sorted(n for n in kept if before[n][1:] != after[n][1:])
    fill_added = len(set(after) - set(before) - set(added))
    fill_removed = len(set(before) - set(after) - set(removed))

    for name in added:
        print(f"added {name} {after[name][0]}")
    for name in removed:
        print(f"removed {name} {before[name][0]}")
    for name in resized:
        print(f"resized {name} {before[name][0]} {after[name][0]}")
    for name in moved:
        print(f"moved {name} {before[name][1:]} {after[name][1:]}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_fill_added {fill_added}")
    print(f"FIGURE eco_fill_removed {fill_removed}")
    return 0 if len(added) <= 150 and len(moved) <= 1000 else 1


if __name__ == "__main__":
    sys.exit(main())
