# GTP-U encapsulation engine

This is the downlink GTP-U encapsulation engine of an 800G mobile user-plane
gateway ASIC, in ASAP7 at 1.125 GHz. For every downlink packet it prepends an
outer IPv4 or IPv6 header, a UDP header to port 2152 and a G-PDU header with
its extension chain (3GPP TS 29.281), fixes every length and checksum, and
sends the packet to one of four 200G egress MACs. Four identical slice
partitions (`gtpu_slice`) sit in a column under an L-shaped top
(`gtpu_encap`), which holds the 8,192-entry session table, the APB registers
and the counters.

![The routed top level of the release 1.0 build (1a66240, make readme-picture; byte for byte the image drawn from 06594e3): four slices on the west edge, the spine and the session banks in the foot of the L](doc/images/layout.png)

Release 1.0 is commit `1a66240`, judged by one run of `make signoff` from a
clean checkout (`runs/release_1_0.rst`). Every level signs off with
**SIGNOFF PASS** under `--release`: the slice and the top of the base, and
the slice and the top of each ECO revision. The earlier release runs, of
`06594e3`, `191ed37` and `361a503` and their repeats, are named in that
record.

## Release 1.1 (area recovery), not yet signed off

Commit `375904f` recovers the layout's area (`runs/area_recovery.rst`): the
slice places 26,080 cells (30,630 in release 1.0) and the top 15,195 of its
own (21,910), 119,515 in all. Its clean-checkout run of `make signoff`
passed 35 of 41 steps, every project check among them; the six sign-offs
each failed only the `record` check, which compares with the figures of
release 1.0 in `runs/signoff.csv`, and the tops' `levels` check, which reads
the slices' failed reports. These nine items are in `signoff/pending`. The
next step is a recording run (`make signoff SIGNOFF_JUDGE=record
SIGNOFF_FLAGS=--record`), then the release run again. Until then release
1.0 below is the signed-off release, and the table below is its own.

## Targets and results

Every figure comes from the release run of commit `1a66240` on a clean
checkout (`runs/release_1_0.rst`). The intermediate revision `eco1` is in
the release record.

| Target | Limit | Slice, base | Top, base | Slice, `eco2` | Top, `eco2` |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | +10.7 ps | +6.1 ps | +10.2 ps | +8.2 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +16.0 ps | +10.3 ps | +12.5 ps | +10.3 ps |
| Scan shift at 100 MHz (`shift` mode) | slack >= 0 | +4.94 ns setup, +16.0 ps hold | +75.5 ps setup, +10.3 ps hold | +4.94 ns setup, +12.5 ps hold | +75.5 ps setup, +10.3 ps hold |
| Port budgets (355 ps `in*`, 445 ps `out*`, 4.5 ns APB) | sign-off `sdc` | partition budgets, pass | pass | pass | pass |
| Flat timing, both levels together (`make check-flat`, func SS setup, FF hold) | slack >= 0 | | +11.6 ps, +10.3 ps | | +14.4 ps, +10.3 ps |
| Port registers around the common mean, both levels (`make check-clocks`, SS) | 30 ps | 11.7 ps | top 12.0 ps, slices 20.4 ps | 10.6 ps | top 10.3 ps, slices 19.4 ps |
| Outline | 20,900 and 196,300 um2 | 200.448 x 104.22 um (20,891 um2) | 451.0 x 435.24 um box, L of 147,223 um2 | frozen | frozen |
| Routing layers | M6 slice, M7 top | M6 | M7 | M6 | M7 |
| Static IR drop (TT, workload) | 2.0% slice, 1.0% top | 0.56% | 0.45% | 0.56% | 0.45% |
| Whole design: placed cells (no fill or taps) | about 120,000 | 30,630 a slice | 144,430 (four slices and the top's 21,910) | 30,745 a slice | 144,890 (the base top's 21,910) |
| Whole design: SRAM macros | 32 | 7 a slice | 32 (28 in the slices, 4 banks) | 7 a slice | 32 |
| SLVT cells | at most 25% | 0 | 26 of the top's 21,910 (0.1%), from the threshold swap | 0 | the base top's |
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

Release 1.0 is commit `1a66240`. One run of `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of it, with an empty build
folder, built the base and both ECO revisions at both levels, judged each
level with the whole sign-off and `--release`, ran every project check on
each revision and wrote the hand-off views, with nothing done by hand
(`runs/release_1_0.rst`). `signoff/pending` is empty. The `lock` check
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
| Timing views by corner | `make check-views` | every delay arc of each level's and revision's Liberty views is faster at TT than at SS and at FF than at TT, so that no view was written with another corner's delays; `make check-views-bad` gives it the slow view as the fast one and must see it fail |

## What is open

Release 1.0 has no open item. The release 1.1 candidate (`375904f`) has the
nine rows of `signoff/pending`: each level's `record` check, and each top's
`levels` check, until a recording run renews `runs/signoff.csv`
(`runs/area_recovery.rst`). Its slice places 80 cells over the planned
26,000, held by hold buffers; the specification now plans about 26,100.

Known weaknesses that no check fails on:

- The top's worst setup path, `in3_pkt_valid` into slice 3, keeps 6.1 ps
  at SS after the threshold swap; its buffers are the fastest the kit has
  at that size, so more margin there needs a placement that shortens the
  run down the spine.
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
  0.45% describes the analysis's feed, not the slice's real spread.
- The SDC of each mode as signed off sources the sign-off's port-budget
  helper. The hand-off adds each mode's SDC resolved at each corner, which
  loads without it, but its reference register is the one nearest the mean
  in the hand-off's own timing session; the sign-off's session may pick
  another (at most 2.4 ps apart in the base top's clock arrivals; integration
  notes, "Clocks and timing budgets").
- No spare cells are placed; the late changes' gates go into free sites.
