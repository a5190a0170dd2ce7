#!/usr/bin/env python3
"""Leakage of one level by kind of cell, from the sign-off's per-instance
power table (power/instances.tsv of a sign-off run).

Kinds: the SRAM macros, standard cells by threshold voltage (L, R, SL),
taps and fill, and hardened partitions (whose leakage the table gives in
their own run). Fails on a row it cannot read or on a cell it cannot place.

usage: leakage_split.py INSTANCES_TSV
"""
import csv
import re
import sys
from collections import Counter

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def kind(cell):
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return "SRAM macros"
    if cell == "gtpu_slice":
        return "slice partitions (own run)"
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", cell)
    if not match:
        return None
    if re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
        return "taps and fill"
    return {"L": "standard cells, LVT", "R": "standard cells, RVT", "SL": "standard cells, SLVT"}[match.group(2)]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    leak, count = Counter(), Counter()
    with open(sys.argv[1]) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != FIELDS:
            sys.exit(f"FAIL unexpected columns {reader.fieldnames}")
        for row in reader:
            name = kind(row["cell"])
            if name is None:
                sys.exit(f"FAIL no kind for {row['instance']} ({row['cell']})")
            try:
                leak[name] += float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL unreadable leakage in row {row}")
            count[name] += 1
    if not count:
        sys.exit("FAIL empty table")
    total = sum(leak.values())
    print(f"{'kind':32s} {'cells':>9s} {'leakage uW':>11s} {'share':>7s}")
    for name, value in sorted(leak.items(), key=lambda item: -item[1]):
        share = 100 * value / total if total else 0.0
        print(f"{name:32s} {count[name]:9d} {value * 1e6:11.2f} {share:6.1f}%")
    print(f"{'total':32s} {sum(count.values()):9d} {total * 1e6:11.2f}")


if __name__ == "__main__":
    main()
