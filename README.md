# GTP-U encapsulation engine

This is the downlink GTP-U encapsulation engine of an 800G mobile user-plane
gateway ASIC, in ASAP7 at 1.125 GHz. For every downlink packet it prepends an
outer IPv4 or IPv6 header, a UDP header to port 2152 and a G-PDU header with
its extension chain (3GPP TS 29.281), fixes every length and checksum, and
sends the packet to one of four 200G egress MACs. Four identical slice
partitions (`gtpu_slice`) sit in a column under an L-shaped top
(`gtpu_encap`), which holds the 8,192-entry session table, the APB registers
and the counters.

![The routed top level: four slices on the west edge, the spine and the session banks in the foot of the L](doc/images/layout.png)

The design is **not signed off**. The table below and `signoff/pending` say
what is met and what is open.

## Targets and results

Figures come from the release run of commit `f26705e` (build and slice
sign-off) and `c3e229f` (top sign-off, same RTL and layout, the bench's APB
driver changed), rebuilt from a clean checkout with `make signoff`, unless
the row names another run. Records are in `runs/`.

| Target | Limit | Slice (`gtpu_slice`) | Top (`gtpu_encap`) |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | +11.2 ps | **-54.4 ps** (egress readys into the slices, open) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +14.9 ps | +11.2 ps |
| Scan shift at 100 MHz (`shift` mode) | slack >= 0 | +4.9 ns setup, +14.9 ps hold | +76.7 ps setup, +11.2 ps hold |
| Port budgets (355 ps `in*`, 445 ps `out*`, 4.5 ns APB) | sign-off `sdc` | partition budgets, pass | pass |
| Port registers around the mean clock arrival | 30 ps | 9.5 ps | 7.1 ps |
| Clock slew at registers (TT) | 60 ps | 36.5 ps | 32.5 ps |
| SLVT share of cells | 25% | 0% | 0% |
| Utilization at the start of the partition | 46% | 46.5% (50.5% routed) | not a partition |
| Channels between slices | 12 um | | 5.94, 6.48, 5.94 um |
| Outline | L around the north-east notch | 200.448 x 104.22 um | 451.0 x 435.24 um box, L of 147,223 um2 |
| Routing layers | M6 slice, M7 top | M6 | M7 |
| Static IR drop (TT, workload) | 2.0% slice, 1.0% top | 0.56% | **2.40% on VDD, 2.11% on VSS** (open; after the grid fix of `15f95a3`) |
| Session lookup, request to context | 10 cycles | | 6 cycles (`make check-latency`) |
| Egress efficiency, sustained workload | 99% | | 100.00% (bench `workload`) |
| Cells after synthesis | 52,000 and 32,000 (ceilings) | 22,287 | 10,552 own |
| DRC (kit deck, beyond stock rules) and LVS | none | 0 markers, LVS pass | 0 markers, LVS pass |
| Coverage (lines, branches) | 90% | 99.2%, 98.2% | 99.1%, 98.4% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 95.0% | 96.7%, 80.0% |
| First ECO: cells added, moved | 150, 1,000 | 106, 0 (`make eco1` on the release base) | |
| Second ECO: cells added, moved | 150, 1,000 | 2, 0 (`make eco2`) | |
| Power (TT, workload, SRAM views typical only: estimate) | none | 48.8 mW | 221.4 mW, each slice at its own 48.8 mW |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | SIGNOFF FAIL in the release run (slack, IR); with both misses listed, OPEN |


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
| `make signoff` | every level from a clean checkout to GDS, and the whole sign-off |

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
| Clock spread | `make check-clocks` | insertion, skew and the port registers' spread around the mean, at SS and FF |
| Flat timing | `make check-flat` | setup and hold of the top with every slice's netlist and parasitics in place |
| Gate-level bench | `make check-gatesim` | the bench's directed and register runs on the top's synthesized and final netlists in the project's simulator |
| Lookup latency | `make check-latency` | request to context at each slice's ports without contention |
| Unknown outputs | `make check-xprop` | no control output unknown after reset, with every egress ready low (four-state) |

## What is open

Each open item stands in `signoff/pending` with its figure. In short:

- **Top setup, -54.4 ps at SS** on the egress readys into the slices. The
  top's tree clocks its own registers about 65 ps after the slices'
  registers, and the egress budget counts from the top's mean. The top's
  tree must be balanced to the slices' register latency from their
  corrected timing views; the release run did not do that yet.
- **Top IR drop, 2.40% on VDD and 2.11% on VSS** at slice 0, against 1.0%.
  The release run read 289% because the top was fed over its M6 pin shapes;
  with the M7 straps made the block's supply pins (commit `15f95a3`) a
  rebuild of the top read 2.40%. Each slice's
  current enters the top's grid at one point and crosses M7 straps 21.6 um
  apart, so the top needs a denser M7 mesh over the slices. That rebuild
  was checked for grid, power, LVS and IR drop only; the top's timing
  figures above are the release run's.
- **Flat timing** (`make check-flat`, the project's own check) reads far
  worse than either level's sign-off, by hundreds of picoseconds; its cause
  is not found, and the check's own set-up of the hierarchy is as much in
  doubt as the layout.

Known weaknesses that no check fails on:

- The SRAMs have typical-only timing views, so paths through them carry a
  10% derate, and power and IR drop at both levels are estimates.
- Four mutants of the slice survive the bench (a reset value of
  `u_cfg.capture_tmpl`, `u_cfg.busy` held, the reset term of one descriptor
  entry's clock gate, and an early acknowledge of a MEM_CMD read), and one
  of the APB slave (its command registers loaded outside the idle state).
  None of them changes what the ports show in any case the specification
  defines; the testbench's README gives the reasoning.
- The ECO revisions' bench runs only the directed cases of each change, and
  neither revision has had a whole sign-off run; their `frozen`, `equiv`,
  `rtl`, `design` and `bench` checks pass on the release base.
- No spare cells are placed; the late changes' gates go into free sites.
