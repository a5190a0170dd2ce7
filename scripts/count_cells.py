#!/usr/bin/env python3
"""Count a level's placed cells by class, from its final netlist.

    count_cells.py LEVEL FINAL.v SYNTH.v [SYNTH.v ...]

FINAL.v is the level's routed netlist (6_final.v). The SYNTH.v files are the
netlists that synthesis wrote for it; a cell whose instance name stands in one
of them came from synthesis. Each cell of FINAL.v falls into exactly one class
by the rules below, taken in order; the first rule that matches decides. A
cell that no rule places stops the count with exit status 1, as does a netlist
with no cells or a line that looks like an instance but can't be read.

Taps, fill and decap are counted apart, and so are hardened blocks and
memories (the slice partitions and SRAM macros), which are not cells of the
level's own. The total of the level's own cells is the sum of the other
classes.
"""

import re
import sys

# Classes in the order of the table, with their rules: (class, test) pairs,
# where a test takes (instance name, master name, from synthesis).
APART = ("taps", "fill and decap", "blocks and memories")
CLASSES = (
    "logic from synthesis",
    "registers and clock gates",
    "logic rebuilt by timing repair",
    "ECO patch cells",
    "clock tree",
    "port buffers",
    "repeaters and repair buffers",
    "hold buffers",
    "tie cells",
)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
ASAP7_CELL = re.compile(r"_ASAP7_75t_[RLS]L?$")

RULES = (
    ("taps", lambda n, m, s: m.startswith("TAPCELL")),
    ("fill and decap", lambda n, m, s: m.startswith(("FILLER", "DECAP"))),
    ("blocks and memories", lambda n, m, s: not ASAP7_CELL.search(m)),
    ("tie cells", lambda n, m, s: m.startswith(("TIEHI", "TIELO"))),
    # The tree builder's buffers, the SRAM and slice clock buffers that the
    # flow hangs on its leaves, and the top's clock delay cells ahead of the
    # slices
    ("clock tree", lambda n, m, s: re.match(r"^(clkbuf_|clkload|clkinv|cts_)", n) is not None
        or re.search(r"(_clock_buffer|_clock_delay_\d+)$", n) is not None),
    # Buffers that the placement puts on ports (input, output), that the scan
    # stitch puts on the chain ends, and that the flow puts back on inputs
    ("port buffers", lambda n, m, s: re.match(r"^(input\d+|output\d+|port_buffer\d*|"
        r"scan_(in|out)_buffer_\d+|scan_en_port_buffer)$", n) is not None),
    ("hold buffers", lambda n, m, s: re.match(r"^hold\d+$", n) is not None),
    ("ECO patch cells", lambda n, m, s: re.match(r"^eco_\w+_cell\d+$", n) is not None),
    ("registers and clock gates", lambda n, m, s: SEQUENTIAL.match(m) is not None),
    ("logic from synthesis", lambda n, m, s: s),
    # Buffers of design repair (slew, load, fanout, wire length) and of setup
    # repair, and the flow's own tree of the scan enable
    ("repeaters and repair buffers", lambda n, m, s: re.match(r"^(rebuffer|load_slew|wire|max_length|"
        r"split|fanout|max_cap|buffer)\d+$|^scan_en_(leaf|trunk)_\d+$", n) is not None),
    ("logic rebuilt by timing repair", lambda n, m, s: re.match(r"^(remap|clone)\d+$", n) is not None),
)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.\$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(path):
    """(name, master) of each cell of the netlist's one module"""
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", ".", ")", "(")):
                continue
            first = stripped.split()[0]
            if first in KEYWORDS or first.startswith(("input", "output", "wire", "module", "endmodule")):
                continue
            match = INSTANCE.match(line)
            if not match:
                if re.match(r"^[A-Za-z_]\w*\s+\S", stripped) and stripped.endswith("("):
                    raise SystemExit(f"FAIL {path}:{number}: unread instance line: {stripped}")
                continue
            master, name = match.groups()
            cells.append((name.lstrip("\\").rstrip(), master))
    if not cells:
        raise SystemExit(f"FAIL {path}: no cells read")
    return cells


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    level, final, synth = sys.argv[1], sys.argv[2], sys.argv[3:]
    from_synthesis = set()
    for path in synth:
        from_synthesis.update(name for name, _ in instances(path))
    counts = {name: 0 for name in CLASSES + APART}
    unplaced = []
    for name, master in instances(final):
        for cls, test in RULES:
            if test(name, master, name in from_synthesis):
                counts[cls] += 1
                break
        else:
            unplaced.append((name, master))
    for name, master in unplaced[:20]:
        print(f"FAIL no class for {name} ({master})")
    if unplaced:
        print(f"CHECK FAIL: {len(unplaced)} cells of {level} in no class")
        return 1
    own = sum(counts[name] for name in CLASSES)
    width = max(len(name) for name in CLASSES + APART) + 2
    print(f"cells of {level} by class, from {final}")
    for name in CLASSES:
        print(f"  {name:<{width}} {counts[name]:>8}")
    print(f"  {'own cells':<{width}} {own:>8}")
    for name in APART:
        print(f"  {name + ' (apart)':<{width}} {counts[name]:>8}")
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
