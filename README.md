# GTP-U encapsulation engine

This is the downlink GTP-U encapsulation engine of an 800G mobile user-plane
gateway ASIC, in ASAP7 at 1.125 GHz. For every downlink packet it prepends an
outer IPv4 or IPv6 header, a UDP header to port 2152 and a G-PDU header with
its extension chain (3GPP TS 29.281), fixes every length and checksum, and
sends the packet to one of four 200G egress MACs. Four identical slice
partitions (`gtpu_slice`) sit in a column under an L-shaped top
(`gtpu_encap`), which holds the 8,192-entry session table, the APB registers
and the counters.

![The routed top level of the release 1.1 build (6c9e51c, make readme-picture): four slices on the west edge, the spine and the session banks in the foot of the L](doc/images/layout.png)

Release 1.1 is commit `6c9e51c`, the area recovery of release 1.0, judged by
one run of `make signoff` from a clean checkout (`runs/area_recovery.rst`).
Every level signs off with **SIGNOFF PASS** under `--release`: the slice
and the top of the base, and the slice and the top of each ECO revision.
Release 1.0, commit `1a66240`, is named below with its verdicts; that
commit is unchanged, and its clean-checkout build and run are recorded in
`runs/release_1_0.rst` (not rebuilt since).

## Release 1.1 (area recovery)

Release 1.1 keeps the RTL, the testbench and the floorplan of release 1.0
and rebuilds the layout with less waste: scan chains ordered by clock leaf,
hold margins derived stage by stage from the sign-off's own figures, SRAMs
clocked one tree level early, no placer-kept or crosstalk buffers, shared
tie cells, and LVT gates with setup to spare swapped to RVT after routing.
The cause and fix of each class, with report lines, are in
`runs/area_recovery.rst`.

Placed cells (`make count-cells`; taps, fill and macros apart):

| Level | Release 1.0 | Release 1.1 | Plan |
| --- | --- | --- | --- |
| `gtpu_slice` | 30,630 | 26,080 | about 26,100 (specification; 26,000 before) |
| `gtpu_encap`, own cells | 21,910 | 15,195 | about 16,000 |
| whole design | 144,430 | 119,515 | about 120,000 |

The slice stands 80 cells over the first plan of 26,000, held there by its
hold buffers (1,171, against 5,011 in release 1.0): the repair after global
routing pads endpoints up to its 4 ps margin. The specification's planned
slice size is corrected to about 26,100.

Slack at sign-off, before and after (setup at SS, hold at FF, `func`):

| Level | Release 1.0 setup, hold | Release 1.1 setup, hold |
| --- | --- | --- |
| `gtpu_slice` | +10.7, +16.0 ps | +6.4, +10.8 ps |
| `gtpu_encap` | +6.1, +10.3 ps | +20.3, +9.6 ps |
| `gtpu_slice_eco1` | +11.0, +12.5 ps | +7.0, +10.8 ps |
| `gtpu_encap_eco1` | +8.2, +10.3 ps | +20.5, +9.4 ps |
| `gtpu_slice_eco2` | +10.2, +12.5 ps | +6.0, +10.8 ps |
| `gtpu_encap_eco2` | +8.2, +10.3 ps | +20.5, +9.4 ps |

Power at TT on the workload (an estimate: the SRAM views are typical only)
is 49.0 mW a slice and 222.0 mW for the whole block in both releases.
Leakage fell by under 1%, since the SRAM macros carry 98.6% of the slice's
and 99.0% of the top's own; the standard cells' leakage fell by 12% in the
slice and 52% at the top (`make leakage-split`).

| Revision | Level | Verdict |
| --- | --- | --- |
| base | slice | **SIGNOFF PASS** with `--release` (28 passed) |
| base | top | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco1` | slice | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco1` | top | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco2` | slice | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco2` | top | **SIGNOFF PASS** with `--release` (29 passed) |

The run (2026-12-23, 16:58 to 18:54 UTC) passed all 41 of its steps,
among them every project check of each revision and the hand-off views.
Both ECOs were made again by their scripts on the recovered base (138 cells added and none moved; 2 added and none moved), and each is
proved equivalent to its changed RTL. `runs/signoff.csv` holds the figures
that a recording run wrote for this layout (`runs/area_recovery.rst`,
"Recording run"), and `signoff/pending` is empty.

## Targets and results

Every figure comes from the release run of commit `6c9e51c` on a clean
checkout (`runs/area_recovery.rst`). The intermediate revision `eco1` is in
the release record; release 1.0's figures are in `runs/release_1_0.rst`.

| Target | Limit | Slice, base | Top, base | Slice, `eco2` | Top, `eco2` |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | +6.4 ps | +20.3 ps | +6.0 ps | +20.5 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +10.8 ps | +9.6 ps | +10.8 ps | +9.4 ps |
| Scan shift at 100 MHz (`shift` mode) | slack >= 0 | +4.88 ns setup, +10.8 ps hold | +42.0 ps setup, +9.6 ps hold | +4.89 ns setup, +10.8 ps hold | +42.0 ps setup, +9.4 ps hold |
| Port budgets (355 ps `in*`, 445 ps `out*`, 4.5 ns APB) | sign-off `sdc` | partition budgets, pass | pass | pass | pass |
| Flat timing, both levels together (`make check-flat`, func SS setup, FF hold) | slack >= 0 | | +20.6 ps, +8.7 ps | | +20.8 ps, +8.3 ps |
| Port registers around the common mean, both levels (`make check-clocks`, SS) | 30 ps | 11.3 ps | top 23.7 ps, slices 14.4 ps | 11.7 ps | top 23.9 ps, slices 14.4 ps |
| Outline | 20,900 and 196,300 um2 | 200.448 x 104.22 um (20,891 um2) | 451.0 x 435.24 um box, L of 147,223 um2 | frozen | frozen |
| Routing layers | M6 slice, M7 top | M6 | M7 | M6 | M7 |
| Static IR drop (TT, workload) | 2.0% slice, 1.0% top | 0.57% | 0.35% | 0.57% | 0.35% |
| Whole design: placed cells (no fill or taps) | about 120,000 | 26,080 a slice | 119,515 (four slices and the top's 15,195) | 26,200 a slice | 119,995 (the base top's 15,195) |
| Whole design: SRAM macros | 32 | 7 a slice | 32 (28 in the slices, 4 banks) | 7 a slice | 32 |
| SLVT cells | at most 25% | 0 | 0 | 0 | 0 (the base top's) |
| Session lookup, request to context | 10 cycles | | 6 cycles (`make check-latency`) | | |
| Egress efficiency, sustained workload | 99% | | 100.00% (bench `workload`) | | 100.00% |
| Cells after synthesis | 52,000 and 32,000 (ceilings) | 21,996 | 10,552 own | 22,412 (revision RTL) | 10,552 own |
| DRC (kit deck, beyond stock rules) and LVS | none | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| Coverage (lines, branches) | 90% | 99.2%, 98.2% | 99.1%, 98.4% | 99.6%, 99.4% | 99.3%, 99.1% |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 96.7%, 80.0% | 100%, 100% | 96.7%, 80.0% |
| Late changes: cells added, moved | 150, 1,000 each | | | 138, 0 (`eco1` on the base); 2, 0 (`eco2` on `eco1`) | none at this level: the top's DEF is the base top's (`make eco2-top-frozen`) |
| Power (TT, workload, SRAM views typical only: estimate) | none | 49.0 mW | 222.0 mW, each slice at its own 49.0 mW | 49.0 mW | 222.1 mW |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release` | **SIGNOFF PASS** with `--release` | **SIGNOFF PASS** with `--release` | **SIGNOFF PASS** with `--release` |

## Release 1.0

Release 1.0 is commit `1a66240`, the release before the area recovery
(30,630 cells a slice, 144,430 in all). One run of `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of it, with an empty build
folder, built the base and both ECO revisions at both levels, judged each
level with the whole sign-off and `--release`, ran every project check on
each revision and wrote the hand-off views, with nothing done by hand
(`runs/release_1_0.rst`). Its `signoff/pending` was empty. The `lock` check
reads "not applicable" in a clean checkout outside the project folder;
`signoff lock` in the project folder passes.

| Revision | Level | Verdict |
| --- | --- | --- |
| base | slice | **SIGNOFF PASS** with `--release` (28 passed) |
| base | top | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco1` | slice | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco1` | top | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco2` | slice | **SIGNOFF PASS** with `--release` (29 passed) |
| `eco2` | top | **SIGNOFF PASS** with `--release` (29 passed) |

Each late change is made once, in the partition, so its `frozen` check and
its cells added and moved are judged in the revision's slice
configuration, whose keep list holds the slice's abstract as the top sees
it. A revision's top is the base top's layout by design, has no frozen
table, and `make eco1-top-frozen` and `make eco2-top-frozen` record that its
DEF equals the base top's. Every project check passed on every revision.
An earlier release run, on `9d564ad`, missed the top's setup by 9.9 ps
(`runs/release_1_0_9d564ad.rst`); the threshold swap after routing closed
that path (`runs/top_vt_swap.rst`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), slice ports, partition budgets, integration notes, design review |
| `rtl/`, `macros/` | SystemVerilog of both levels; behavioural models of the SRAM macros |
| `model/`, `tests/cases/` | Python reference model, its self-test, and the directed cases it writes |
| `tb/` | self-checking top-level testbench, and the project's own check benches in `tb/checks/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/`, `Makefile` | one Tcl script a stage, driven by make, for the slice and (in `flow/encap/`) the top |
| `scripts/` | the project's own checks of targets that the sign-off does not measure |
| `signoff/` | sign-off configuration of each level, the locked limits, and the open items |
| `eco/` | the two late changes: RTL patches and scripts on the routed database |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the installed synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Use

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, bench and mutants, slice flow through global placement, equivalence, early sign-off of both levels, floorplan and scan targets, check benches |
| `make place`, `make encap` | the slice, or the top, through placement |
| `make signoff` | the release run: every level from a clean checkout to GDS, the whole sign-off of both levels of the base and of both ECO revisions (with `--release` where a level has no pending row), every project check on each revision, and the hand-off views. Independent steps run side by side, `SIGNOFF_JOBS` (4) at a time, with at most `SIGNOFF_SLOTS` (2) sign-offs at once; each step logs to `build/release/steps/`, and the summary names every result and sign-off verdict |
| `make signoff SIGNOFF_JUDGE=record SIGNOFF_FLAGS=--record` | the recording run: the same steps, with every level's whole sign-off run with `--record` and no `--release`, so that a changed layout's figures are written to `runs/signoff.csv` before a release run compares them |
| `make leakage-split` | each base level's leakage by kind of cell (SRAM macros, standard cells by threshold voltage), from its last whole sign-off's power table |
| `make handoff` | the hand-off views of the base and the delivered revision at both levels, in `build/handoff`, with each mode's SDC resolved at each corner and checked against its source |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit `0a9c5fd`, the last change of `rtl/`, which
added the first ECO's paging provision. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
late changes themselves stay patches in `eco/`.

## Checks of the project's own

The sign-off command judges everything it measures. These scripts cover
the rest, and each was seen to fail on a bad input.

| Check | Command | What it judges |
| --- | --- | --- |
| Floorplan and scan targets | `make ci-targets`, `make encap-targets` | start utilization, macro keep-outs and orientation, pin sides, chains traced whole, routing layers, SLVT share |
| Scan shift | `make check-scan` | a shift through every chain at gate level, against its traced length and polarity |
| Clock spread | `make check-clocks` | insertion, skew and the port registers' spread around the mean, at SS and FF; at the top, the top's and the slices' port registers against their common mean |
| Flat timing | `make check-flat` | setup and hold of the top with every slice's netlist and parasitics in place, both modes, SS and FF, in the sign-off's timer and extraction, with the levels' own worst paths timed again |
| Gate-level bench | `make check-gatesim` | the bench's directed and register runs on the top's synthesized and final netlists in the project's simulator |
| Lookup latency | `make check-latency` | request to context at each slice's ports without contention |
| Unknown outputs | `make check-xprop` | no control output unknown after reset, with every egress ready low (four-state) |
| Cell classes | `make count-cells` | each level's and revision's placed cells by class (logic from synthesis, registers, logic rebuilt by repair, ECO patch cells, clock tree, port buffers, repeaters and repair buffers, hold buffers, tie cells; taps, fill and macros apart); fails on a cell in no class, and `make count-cells-bad` must see it fail |
| Timing views by corner | `make check-views` | every delay arc of each level's and revision's Liberty views is faster at TT than at SS and at FF than at TT, so that no view was written with another corner's delays; `make check-views-bad` gives it the slow view as the fast one and must see it fail |

## What is open

Release 1.1 has no open item: `signoff/pending` is empty. Its slice places
80 cells over the first plan of 26,000, held by hold buffers; the
specification now plans about 26,100.

Known weaknesses that no check fails on:

- The slice's worst setup path, `out_ready` into the aligner's output
  register, keeps 6.4 ps at SS (6.0 ps in `eco2`), since the RVT swap after
  routing works down to 10 ps of the flow's own setup slack.
- Flat timing reads hold at FF 0.9 ps under the top's own sign-off (8.7
  against 9.6 ps), on an input path into slice 0; both are positive.
- The trial builds that chose the area fixes varied by up to about 500
  slice cells from one draw to the next. The release figures are one
  build's; the release run repeated every sign-off figure of the earlier
  run of `375904f`, which has the same design files, exactly.
- The SRAMs have typical-only timing views and no layout, so paths through
  them carry a 10% derate, and power and IR drop at both levels are
  estimates.
- Five mutants of the top's draw survive the bench: the reset value of
  `u_cfg.capture_tmpl`, `u_cfg.busy` held, the reset term of one
  descriptor entry's clock gate, an early acknowledge of a MEM_CMD read,
  and the APB slave's write data loaded outside the idle state. None can be
  shown at the ports in a case that the specification defines, and no
  equivalence proof of them finished; `tb/README.rst` gives each one.
- The sign-off's drop analysis feeds each slice's current into its M6
  straps at the slice's centre line, where the slice really draws it along
  their length. The top's M7 grid over the slices is dense enough for both
  (the specification derives the drop of each), but the top's figure of
  0.35% describes the analysis's feed, not the slice's real spread.
- The SDC of each mode as signed off sources the sign-off's port-budget
  helper. The hand-off adds each mode's SDC resolved at each corner, which
  loads without it, but its reference register is the one nearest the mean
  in the hand-off's own timing session; the sign-off's session may pick
  another (at most 2.4 ps apart in release 1.0's base top; integration
  notes, "Clocks and timing budgets").
- No spare cells are placed; the late changes' gates go into free sites.
- The interface's bounds on the APB access phase and on when a drop or a
  length error is counted are derived from the RTL. A one-off simulation
  monitor saw them met with a wide margin (`runs/interface_review.rst`),
  and the bench does not check them.
