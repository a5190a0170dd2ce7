#!/usr/bin/env python3
"""Check that a block's timing views are each timed at their own corner.

A block's Liberty views are written one corner a session. Written with
several corners loaded, the fast view takes the slow corner's delays, which
hides hold misses at the level above. This check reads the SS, TT and FF
views of one block and, for every delay arc (clock to output, the clock
tree's insertion, and any combinational arc), evaluates its delay tables at
one common point: no input transition, and the smallest load the arc's
table holds in all three views. Each arc must then be strictly faster at TT
than at SS, and at FF than at TT.

Arcs are matched by pin, related pin, timing type and their order within the
pin. Setup and hold constraints are not compared, since they need not follow
the corners' order. The check fails if a view cannot be read, if the views
hold different arcs, if no delay arc is found, or if any arc is out of order.

Usage: check_view_corners.py SS.lib TT.lib FF.lib
Prints one FIGURE line per corner pair and ends with CHECK PASS or CHECK FAIL.
"""

import bisect
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def groups(text, keyword):
    """Yield (argument, body) of each top-level group 'keyword(argument) { ... }' in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced group {keyword}({match.group(1)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([\w.]+)\"?\s*;", body)
    return match.group(1) if match else None


def read_view(path):
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        indices = {}
        for key in ("index_1", "index_2"):
            match = re.search(key + r"\s*\(\s*\"([^\"]*)\"", body)
            if match:
                indices[key] = numbers(match.group(1))
        variables = [attribute(body, "variable_1"), attribute(body, "variable_2")]
        templates[name] = (variables, indices)
    arcs = {}
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    for pin, body in groups(cells[0][1], "pin"):
        seen = {}
        for _, timing in groups(body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            if kind not in DELAY_TYPES:
                continue
            related = attribute(timing, "related_pin") or ""
            order = seen.get((related, kind), 0)
            seen[(related, kind)] = order + 1
            for name in DELAY_TABLES:
                found = list(groups(timing, name))
                if not found:
                    continue
                template, table_body = found[0]
                match = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not match:
                    raise ValueError(f"{path}: pin {pin}: {name} has no values")
                values = numbers(match.group(1).replace("\\", " "))
                arcs[(pin, related, kind, order, name)] = (templates.get(template), values)
    return arcs


def axis(variables, indices):
    """The table's axes as (transition axis or None, load axis or None)."""
    transition = load = None
    for variable, key in zip(variables, ("index_1", "index_2")):
        if variable is None or key not in indices:
            continue
        if "transition" in variable:
            transition = indices[key]
        elif "capacitance" in variable:
            load = indices[key]
    return transition, load


def interpolate(index, values, point):
    """Linear interpolation in one axis, clamped to the table's ends."""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def point_of(variable, load_point):
    """Where an axis is read: no input transition, or the common smallest load."""
    if "transition" in variable:
        return 0.0
    if "capacitance" in variable:
        return load_point
    raise ValueError(f"unknown table variable {variable}")


def evaluate(entry, load_point):
    template, values = entry
    if template is None:
        if len(values) != 1:
            raise ValueError("a table without a template holds several values")
        return values[0]
    variables, indices = template
    if variables[1] is not None:
        first, second = indices["index_1"], indices["index_2"]
        if len(values) != len(first) * len(second):
            raise ValueError("table size does not match its template")
        rows = [values[i:i + len(second)] for i in range(0, len(values), len(second))]
        along_second = [interpolate(second, row, point_of(variables[1], load_point)) for row in rows]
        return interpolate(first, along_second, point_of(variables[0], load_point))
    first = indices["index_1"]
    if len(values) != len(first):
        raise ValueError("table size does not match its template")
    return interpolate(first, values, point_of(variables[0], load_point))


def smallest_load(entries):
    """The largest of the views' smallest loads, so that no table is read below its range."""
    loads = []
    for template, _ in entries:
        if template is None:
            continue
        _, load = axis(*template)
        if load:
            loads.append(load[0])
    return max(loads) if loads else 0.0


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        print("CHECK FAIL: expected the SS, TT and FF views")
        return 1
    names = ("SS", "TT", "FF")
    try:
        views = [read_view(path) for path in argv[1:]]
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 1
    failures = []
    keys = set(views[0])
    for name, view in zip(names[1:], views[1:]):
        if set(view) != keys:
            missing = sorted(keys ^ set(view))[:5]
            failures.append(f"the {name} view holds other delay arcs than the SS view, such as {missing}")
    if not keys:
        failures.append("no delay arc found in the SS view")
    ratios = {"TT/SS": [], "FF/TT": []}
    if not failures:
        for key in sorted(keys):
            entries = [view[key] for view in views]
            load = smallest_load(entries)
            try:
                delays = [evaluate(entry, load) for entry in entries]
            except (ValueError, KeyError, ZeroDivisionError) as error:
                failures.append(f"{'/'.join(map(str, key))}: {error}")
                continue
            slow, typical, fast = delays
            label = f"{key[0]} from {key[1] or '-'} ({key[2]} {key[3]}, {key[4]})"
            if not (fast < typical < slow):
                failures.append(f"{label}: SS {slow:.2f}, TT {typical:.2f}, FF {fast:.2f}")
            if slow > 0 and typical > 0:
                ratios["TT/SS"].append((typical / slow, label))
                ratios["FF/TT"].append((fast / typical, label))
    print(f"FIGURE delay_arcs {len(keys)}")
    for pair, found in ratios.items():
        if found:
            worst = max(found)
            print(f"FIGURE ratio_{pair.replace('/', '_over_').lower()}_max {worst[0]:.3f} ({worst[1]})")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... and {len(failures) - 20} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
