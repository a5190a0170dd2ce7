Release 1.1: area recovery of both levels
=========================================

Release 1.0 (``1a66240``) placed 30,630 cells in the slice and 21,910 of
the top's own, against the planned 26,000 and 16,000, so the whole design
held 144,430 placed cells against about 120,000. This record gives the
cells of each level by class before and after, the cause and the fix of
each class that carried waste, the slack and power before and after, and
what failed or was not checked. The "after" figures come from the release
run, one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of the
release commit ``6c9e51c`` (below), which repeated those of the first run of
the candidate ``375904f`` exactly; the "before" figures from the build of the
release 1.0 run of ``1a66240`` (``runs/release_1_0.rst``), counted with the
same script.

Cells by class
--------------

``make count-cells`` (``scripts/count_cells.py``) places every cell of a
level's final netlist in one class by its name and master, and fails on a
cell that no rule places. ``make count-cells-bad`` renames one hold buffer
of the slice's netlist to a name that no rule knows, and passes only if the
count then fails on that cell; it did so (``FAIL no class for
unknown_cell_1 (BUFx2_ASAP7_75t_L)``), and the count also failed on its own
the first time the flow built a scan enable tree with names of its own, in
a trial that was not kept. Taps, fill and decap, and the blocks and
memories, are counted apart.

================================  =====================  =====================  =====================  =====================
Class (1.0 / 1.1)                 ``gtpu_slice``         ``gtpu_encap``         ``gtpu_slice_eco1``    ``gtpu_slice_eco2``
================================  =====================  =====================  =====================  =====================
logic from synthesis              14,320 / 14,518        7,541 / 7,541          14,302 / 14,500        14,302 / 14,500
registers and clock gates         7,122 / 7,122          2,970 / 2,970          7,122 / 7,122          7,122 / 7,122
logic rebuilt by timing repair    745 / 442              44 / 37                745 / 442              745 / 442
ECO patch cells                   0 / 0                  0 / 0                  138 / 138              140 / 140
clock tree                        406 / 368              145 / 122              406 / 368              406 / 368
port buffers                      758 / 745              2,063 / 2,403          758 / 745              758 / 745
repeaters and repair buffers      1,969 / 1,639          6,258 / 1,746          1,968 / 1,639          1,968 / 1,639
hold buffers                      5,011 / 1,171          2,889 / 376            5,006 / 1,170          5,006 / 1,170
tie cells                         299 / 75               0 / 0                  298 / 74               298 / 74
own cells                         30,630 / 26,080        21,910 / 15,195        30,743 / 26,198        30,745 / 26,200
taps                              3,360 / 3,360          0 / 0                  3,360 / 3,360          3,360 / 3,360
blocks and memories               7 / 7                  8 / 8                  7 / 7                  7 / 7
================================  =====================  =====================  =====================  =====================

The slice's 26,080 cells stand 80 over the planned 26,000, and the class
that holds them there is its hold buffers. After global routing the
repair's log reads ``Found 7 endpoints with hold violations`` and
``Inserted 558 hold buffers``: the 4 ps margin (below) pads endpoints that
already meet hold. The specification's planned size of the slice is now
about 26,100. The top's own 15,195 cells are within its 16,000, and the
whole design holds 4 x 26,080 + 15,195 = 119,515.

Causes and fixes
----------------

Each fix was judged on trial builds of the slice (about four minutes) and
the top (about six), and on the sign-off's slack and electrical checks of
a few of them. The trials ran on working copies between the commits below,
so they are not repeatable from a commit, and their figures are given only
as the reason for each step. The flow is chaotic in its cell counts: a
change anywhere before placement moved the slice's hold and repair buffers
by up to 500 cells from one trial to the next.

Hold buffers of the slice (5,011 before). After the tree, release 1.0
found 2,434 endpoints under its 10 ps hold margin, nearly all scan inputs:
the chains were stitched by location before the tree, so only 2,580 of
7,078 chain neighbours shared a clock leaf in the release 1.1 build before
the reordering, and a ``QN`` to ``SI`` hop has
no delay to absorb the skew between two leaves. The chains are now ordered
by leaf once the tree is built (``flow/scan_order.tcl``); afterwards 6,641
share one (``5_cts.log``). Following each hold buffer of the final
netlists to the pin that it feeds (a one-off count, not a step of the
flow), 3,354 fed scan inputs in release 1.0 and 180 in release 1.1. The second cause was the margins: 10 ps after the
tree, 8 after global routing and 15 after detailed routing, on top of the
8 ps uncertainty, where the routed slice already met hold (the last repair
raised it from +8.5 to +16.5 ps with 1,412 buffers). The margins are now
derived (specification, "Margins by stage") from ``make stage-slack`` on
the release 1.0 layouts: the flow's extraction read hold at most 4.0 ps
better than the sign-off, so every stage aims at 4 ps. The third was the
SRAM inputs, which want 50 ps of hold: clocked at their leaf's own time
they took 1,148 delay cells in a trial; clocked one tree level ahead,
419. A trial that moved the SRAM clocks up until they led the registers'
mean by 30 ps at SS took more (500), and was not kept.

Repeaters and repair buffers of the slice. The placer's timing passes had
built the scan enable's tree (447 small buffers) and buffered nets that
repair buffered again; with ``-keep_resize_below_overflow 0`` the repair
after placement builds what the limits need. In the trials this cut the
slice's repair buffers from 2,154 to 1,388 and its hold buffers from 1,148
to 795. A scan enable tree of the flow's own (136 large buffers for the
7,122 pins) was tried twice and both trials placed about 700 more cells in
all, so it was not kept.

Tie cells of the slice (299 before). Design repair gives every tied pin a
tie cell (RSZ-9912), 256 of them on the register files' write masks, and
the tool's own sharing merged none. Tied macro pins now share a tie cell,
eight to one, under dont_touch, since the repair on extracted wires parted
them again in a trial that left them free.

Repair buffers of the top (6,258 before). After global route, release 1.0's
repair reported ``Found 4313 net(s) into or over blocks that need sharper
edges`` and ``Inserted 4434 buffers in 4286 nets``: the tool's repair
buffers nets into or over hardened blocks against crosstalk, which no limit
of this block asks for. With that turned off (``repair_for_limits_only`` in
``tools/hooks.tcl``) the same repair inserted 2 buffers in 2 nets in the
first trial. Placement had cut every wire at 60 um (``Found 1782 long
wires``, ``Inserted 3271 buffers in 1830 nets``); without the cut, setup at
global route was better in the trial (+27.4 against +16.9 ps), and the cut
is gone. Without the crosstalk buffers, 18 APB inputs were left with no
buffer at their ports, which the sign-off's electrical check failed
(``18 ports meet logic with no buffer or pad between``), so every port now
keeps its buffer through repair (``keep_port_buffers``). The slices'
configuration read data then broke the 320 ps slew limit at the slice pins
(``u_slice1/cfg_rdata[5] 0.3325 ns``): the slice's output buffer stood
146 um from its pin. The slice now holds its outputs under 250 ps, and the
top's repair after global route keeps 10% of each slew limit in hand.

Port buffers. The sign-off wants a buffer at each port that switches, and
the boundary needs one (integration notes, "Port buffers"), so none was
dropped. The slice has 745 port buffers (758 before) and the top 2,403
(2,063 before, when some of its ports were served by the crosstalk repair's
buffers); the sign-off's port-buffer item passed at both levels in the
release 1.1 run.

Hold buffers of the top (2,889 before). In release 1.0, 2,658 came from the
repair after global route at an 8 ps margin, after setup repair had broken
hold at 34 endpoints. With 4 ps at every stage the release build has
376 hold buffers, 367 of them from the repair after global route
(``Found 9 endpoints with hold violations``)

Threshold voltage. After routing, LVT gates with setup to spare become RVT
(``flow/vt_recover.tcl``): in the slice down to 10 ps of the flow's setup
slack, at the top down to 30 ps, since the top's extraction read setup up
to 26 ps better than the sign-off. The first slice trial timed a gate's
inputs together, read 24.8 ps of setup, and swapped gates that the slice's
timing view then counted into a minimum period of 913.1 ps at SS, 24 ps
over the clock, which failed the top's ``min_period`` check; the stage now
times inputs one at a time, as the sign-off does, and the view's minimum
period came out at 876.4 ps. The ECO script returns base gates to LVT
where its change needs the slack (``restore_lvt``). In the
release 1.1 build 3,605 of the slice's gates and 2,002 of the top's became
RVT: the slice holds 4,469 LVT cells against 6,839 in release 1.0, the top
1,808 against 4,637, and neither holds SLVT (26 at the top before). The
first change returned four base gates to LVT. Leakage at TT hardly moved
(below): the SRAM macros' views carry most of it (see "Where the leakage
sits").

Libraries. The flow read both FF SIMPLE_RVT files of the kit; they hold
the same library (the same contents, named ``..._250407``), and the flow
now reads the one that the sign-off reads (211120) in every session.

First run of the candidate
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``375904f`` with an empty build folder, from 12:13 UTC on 2026-12-23, with
the tool versions of release 1.0 and sign-off 1.6d. 35 steps passed: both
levels of the base and both ECO revisions built to GDS and views, both
ECOs (138 cells added and none moved; 2 added, none moved), their
equivalence proofs and benches, scan shift, clock spread, gate-level
benches, flat timing of all three revisions, the timing views by corner,
the hand-off views, the cell classes (with the failing bad input) and the
margins by stage. The six sign-off steps failed, each on one check only:

======================  ============================================
Level                   Verdict
======================  ============================================
``gtpu_slice``          FAIL, 27 passed; failed: record
``gtpu_slice_eco1``     FAIL, 28 passed; failed: record
``gtpu_slice_eco2``     FAIL, 28 passed; failed: record
``gtpu_encap``          FAIL, 27 passed; failed: levels, record
``gtpu_encap_eco1``     FAIL, 27 passed; failed: levels, record
``gtpu_encap_eco2``     FAIL, 27 passed; failed: levels, record
======================  ============================================

``record`` compares a run's main figures with ``runs/signoff.csv``, which
still held release 1.0's: the slice's cell area is 4,676 um2 against
4,915.6, the top's own 2,273.9 against 2,722.9. A level with no pending row
ran only ``--release``, which compares and cannot renew the figures, so the
release 1.1 commit needed a recording run first.
``levels`` at each top fails only because its slice's report reads FAIL.
The nine items went into ``signoff/pending`` (``865b807``), and
``signoff.mk`` got a recording mode, ``make signoff SIGNOFF_JUDGE=record
SIGNOFF_FLAGS=--record``, which runs every level's whole sign-off with
``--record`` and no ``--release``.

Recording run
-------------

The six whole sign-offs with ``--record`` (``make signoff-whole
SIGNOFF_FLAGS=--record`` for each level's configuration, two at a time on
seven cores, the revision tops after their slices) ran from 15:19 to 16:56
UTC on 2026-12-23 in a checkout of ``865b807``, on the build of the run
above, whose design files are those of ``865b807``; nothing was rebuilt. Each
run wrote its level's figures to ``runs/signoff.csv`` and ended with
``record`` failing only as the pending list asks (``nothing fails under the
pending row gtpu_slice:record: remove the row``), and each top's ``levels``
open on its pending row; every other check passed, as in the run above.
Every one of the 99 figures written equals the figure of its level's
``report.json``, and equals the run of ``375904f``. The renewed
``runs/signoff.csv`` and an empty ``signoff/pending`` are commit
``6c9e51c``, the release commit.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``6c9e51c`` with an empty build folder, from 16:58 to 18:54 UTC on
2026-12-23, with the same tool versions and sign-off 1.6d. With no pending
row, every level ran its whole sign-off with ``--release``. All 41 steps
passed (``release run of 6c9e51c``, then one ``PASS`` line a step):

======================  ============================================
Level                   Verdict
======================  ============================================
``gtpu_slice``          SIGNOFF PASS with ``--release``, 28 passed
``gtpu_slice_eco1``     SIGNOFF PASS with ``--release``, 29 passed
``gtpu_slice_eco2``     SIGNOFF PASS with ``--release``, 29 passed
``gtpu_encap``          SIGNOFF PASS with ``--release``, 29 passed
``gtpu_encap_eco1``     SIGNOFF PASS with ``--release``, 29 passed
``gtpu_encap_eco2``     SIGNOFF PASS with ``--release``, 29 passed
======================  ============================================

Not applicable, as in release 1.0: ``lock`` (no lock folder beside a clean
checkout outside the project folder; ``signoff lock`` in the project folder
passes), ``frozen`` at the base slice and at the tops (nothing frozen there),
``antenna`` (the kit has no antenna rules), ``rebuilt``, ``faults``, and
``levels`` at the slices. Every figure of each level's ``report.json``
equals that of the recording run, apart from the simulator's run time, and
the project checks' figures (clock spread, flat timing, ECO cells, cell
classes) equal those of the run of ``375904f``. Both ECOs again added 138
and 2 cells and moved none, were proved equivalent to their changed RTL and
passed their benches. Flat timing: setup at SS +20.6 ps and hold at FF
+8.7 ps for the base (``eco1`` +20.8 and +8.3, ``eco2`` +20.8 and +8.3).
The README's picture was drawn from this build (``make readme-picture``).

Excerpts of two sign-off logs of this run (``build/signoff_release/gtpu_encap.release.log`` and ``gtpu_slice_eco1.release.log``; a few of the check lines and the verdict)::

    PASS  lvs          7 of 7 items passed, 820 s
    PASS  electrical   13 of 13 items passed, 1051 s
    PASS  slack        36 of 36 items passed, 1051 s
    PASS  clocks       16 of 16 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  routing      6 of 6 items passed, 2159 s
    PASS  drc          3 of 3 items passed, 2577 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gtpu_encap: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    PASS  frozen       6 of 6 items passed, 136 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gtpu_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


Slack and power (sign-off figures; power at TT on the workload, an
estimate since the SRAM views are typical only):

==============================  ===================  ===================
Figure                          Release 1.0          Release 1.1
==============================  ===================  ===================
Slice setup at SS               +10.7 ps             +6.4 ps
Slice hold at FF                +16.0 ps             +10.8 ps
Top setup at SS                 +6.1 ps              +20.3 ps
Top hold at FF                  +10.3 ps             +9.6 ps
``eco2`` slice setup, hold      +10.2, +12.5 ps      +6.0, +10.8 ps
``eco2`` top setup, hold        +8.2, +10.3 ps       +20.5, +9.4 ps
Slice power, total              48.97 mW             48.98 mW
Slice logic (sequential,        4.22, 1.20 mW        4.37, 1.15 mW
combinational)
Slice clock, leakage            2.18, 0.917 mW       2.09, 0.915 mW
Top power, total                222.0 mW             222.0 mW
Top own logic (sequential,      2.99, 0.83 mW        3.04, 0.72 mW
combinational)
Top own clock, leakage          1.69, 0.527 mW       1.68, 0.521 mW
IR drop, slice and top          0.56%, 0.45%         0.57%, 0.35%
==============================  ===================  ===================

Where the leakage sits
----------------------

``make leakage-split`` (``scripts/leakage_split.py``) sums the leakage
column of the sign-off's per-instance power table (``power/instances.tsv``
of each base level's whole run, TT, workload) by kind of cell, and fails on
a row or a cell that it cannot read; given a table with an unknown cell it
stopped with ``FAIL no kind for x (FOO)``. Release 1.0's figures come from
the tables of its release run's build, release 1.1's from the recording
run (below), whose power figures equal those of the run of ``375904f``.

==============================  ===================  ===================
Leakage at TT                   Release 1.0          Release 1.1
==============================  ===================  ===================
Slice: SRAM macros (7)          902.30 uW            902.30 uW
Slice: LVT standard cells       11.47 uW (6,839)     9.64 uW (4,469)
Slice: RVT standard cells       3.41 uW (23,791)     3.52 uW (21,611)
Top own: SRAM macros (4)        515.60 uW            515.60 uW
Top own: LVT standard cells     7.76 uW (4,637)      3.00 uW (1,808)
Top own: RVT standard cells     2.32 uW (17,247)     2.24 uW (13,387)
Top own: SLVT standard cells    0.83 uW (26)         none
==============================  ===================  ===================

The counts in brackets are the level's own cells of that kind, as in the
class table. The standard cells' leakage
fell by 12% in the slice (14.88 to 13.16 uW) and by 52% at the top (10.91
to 5.24 uW), but the SRAM macros' views carry 98.6% of the slice's leakage
and 99.0% of the top's own, and they did not change, so the totals moved
by under 1%. The macros' figures are those of their typical-only views.

What failed or was not checked
------------------------------

- In the first run of the candidate, the sign-off's record check at all
  six levels, and levels at the three tops as its consequence (above); the
  recording run and the release run closed both.
- The slice stays 80 cells over its planned 26,000 (hold buffers; the plan
  is corrected to about 26,100).
- Leakage fell by under 1% at both levels although 5,607 gates became RVT,
  since the SRAM macros' typical views carry 98.6% and 99.0% of it (above);
  how far the macros' real leakage differs from those views is not known.
- The trials ran on working copies and are not repeatable from a commit;
  the run-to-run spread of the cell counts (up to 500 cells in the slice)
  was seen but not measured over several draws.

