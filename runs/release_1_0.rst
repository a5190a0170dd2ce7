Release 1.0: both revisions at both levels from a clean checkout
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of
commit ``1a66240`` with an empty build folder, on 2026-12-23 from 04:55 to
06:49 UTC, with the same tool versions as the earlier release runs
(``make versions``: synthesis 0.19.0, router 0.25.0, simulator 2026-12-14,
equivalence checker 0.14.0) and sign-off 1.6d. It built the base's slice
and top from RTL to GDS and views (the top with the threshold swap of
``top_vt_swap.rst``), applied both late changes (``eco1`` on the base's
routed slice, ``eco2`` on ``eco1``'s), built each revision's top, judged
the six levels, ran every project check on the base and on each revision
(the timing views by corner among them), and wrote the hand-off views.
Steps ran four at a time, with at most two sign-offs at once on seven cores
each; the flow's stages kept their pinned thread counts (slice 6, top 8,
ECO 4). Nothing was done by hand during the run.

``1a66240`` differs from ``361a503``, the earlier release commit, in the
sign-off configuration of the two revision tops and in ``signoff/pending``
alone: a revision's top is the base top's layout by design, so its
configuration has no ``[frozen]`` table and no ``cells_added`` or
``cells_moved`` goal, and the frozen check and targets of each late change
stand in the revision slice's configuration, whose keep list (logic, pins,
outline, clock tree, placement) holds the slice's abstract as the top sees
it. ``make eco1-top-frozen`` and ``make eco2-top-frozen`` record that each
revision top's DEF is the base top's. ``signoff/pending`` is empty, so
every level ran the whole sign-off with ``--release``.

Before the run, on the build of the repeat of ``361a503`` (below) with the
configuration of ``1a66240`` and each revision slice's report of that build
in place, each revision top's whole sign-off with ``--record`` ended
``SIGNOFF PASS`` with 28 checks passed (``frozen`` not applicable, "the
configuration freezes nothing"; ``record`` not applicable, "17 figures
were written to runs/signoff.csv, not compared"), and the same
configuration with ``--release`` ended ``SIGNOFF PASS`` with 29 passed.
``--record`` left ``runs/signoff.csv`` unchanged.

Verdicts
--------

=============  ========  ==========================================================
Revision       Level     Verdict line of the release run (all with ``--release``)
=============  ========  ==========================================================
base           slice     ``SIGNOFF PASS gtpu_slice: 28 passed; not applicable:
                         lock, frozen, antenna, rebuilt, levels, faults``
base           top       ``SIGNOFF PASS gtpu_encap: 29 passed; not applicable:
                         lock, frozen, antenna, rebuilt, faults``
``eco1``       slice     ``SIGNOFF PASS gtpu_slice_eco1: 29 passed; not applicable:
                         lock, antenna, rebuilt, levels, faults``
``eco1``       top       ``SIGNOFF PASS gtpu_encap_eco1: 29 passed; not applicable:
                         lock, frozen, antenna, rebuilt, faults``
``eco2``       slice     ``SIGNOFF PASS gtpu_slice_eco2: 29 passed; not applicable:
                         lock, antenna, rebuilt, levels, faults``
``eco2``       top       ``SIGNOFF PASS gtpu_encap_eco2: 29 passed; not applicable:
                         lock, frozen, antenna, rebuilt, faults``
=============  ========  ==========================================================

Every level passes every check that applies and is signed off. The
``lock`` check reads "not applicable" in a clean checkout, which lies
outside the project folder and so has no locked limits beside it to
compare; ``signoff lock`` in the project folder prints ``LOCK PASS``. The
revision tops' ``frozen`` check reads "the configuration freezes nothing",
as above; their goals (die area and egress efficiency) passed.

Figures
-------

==========================================  =========  =========  =========  =========  =========  =========
Figure                                      Slice      Top        Slice      Top        Slice      Top
                                            base       base       ``eco1``   ``eco1``   ``eco2``   ``eco2``
==========================================  =========  =========  =========  =========  =========  =========
setup slack, SS (``func``)                  +10.7 ps   +6.1 ps    +11.0 ps   +8.2 ps    +10.2 ps   +8.2 ps
hold slack, FF                              +16.0 ps   +10.3 ps   +12.5 ps   +10.3 ps   +12.5 ps   +10.3 ps
setup slack, SS (``shift``)                 +4.94 ns   +75.5 ps   +4.94 ns   +75.5 ps   +4.94 ns   +75.5 ps
static IR drop (TT, workload)               0.56%      0.45%      0.56%      0.45%      0.56%      0.45%
power (TT, workload, estimate)              49.0 mW    222.0 mW   49.0 mW    222.1 mW   49.0 mW    222.1 mW
placed cells, no fill or taps               30,630     21,910     30,743     21,910     30,745     21,910
cells after synthesis                       21,996     10,552     22,098     10,552     22,412     10,552
coverage, lines and branches                99.2,      99.1,      99.6,      99.3,      99.6,      99.3,
                                            98.2%      98.4%      99.4%      99.1%      99.4%      99.1%
mutants, all and control                    100,       96.7,      100,       96.7,      100,       96.7,
                                            100%       80.0%      100%       80.0%      100%       80.0%
DRC markers beyond stock rules, LVS         0, pass    0, pass    0, pass    0, pass    0, pass    0, pass
==========================================  =========  =========  =========  =========  =========  =========

The top's worst setup path at SS is still ``in3_pkt_valid`` into slice 3
(+6.1 ps in the base, +8.2 ps over the revisions' slice views). The
revision tops have the base top's cells; their power, IR drop, coverage
and slack differ only through the revision's slice views and bench.

Project checks
--------------

Every project check passed on the base and on each revision:

========================================  ==================  ==================  ==================
Check                                     base                ``eco1``            ``eco2``
========================================  ==================  ==================  ==================
cells added, moved (slice; 150, 1,000)    (start)             138, 0              2, 0
cells removed, resized (slice)            (start)             25, 0               0, 0
equivalence to the (patched) RTL          (sign-off equiv)    EQUIVALENT          EQUIVALENT
timing views by corner (FF < TT < SS)     pass                pass                pass
whole bench, every run                    (sign-off bench)    12 of 12 pass       12 of 12 pass
top unchanged (own check)                 (start)             pass                pass
scan shift, slice and top                 pass                pass                pass
clock spread, slice (port regs, SS)       11.7 ps             10.6 ps             10.6 ps
clock spread, top: top / slice port       12.0 / 20.4 ps      10.3 / 19.4 ps      10.3 / 19.4 ps
registers from the common mean, SS
same, FF                                  16.3 / 12.6 ps      15.3 / 12.2 ps      15.3 / 12.2 ps
gate-level bench                          4 of 4 pass         6 of 6 pass         6 of 6 pass
flat timing, func SS setup / hold         +11.6 / +36.4 ps    +14.4 / +36.4 ps    +14.4 / +36.4 ps
flat timing, func FF setup / hold         +173.5 / +10.3 ps   +174.1 / +10.3 ps   +174.1 / +10.3 ps
flat timing, shift SS setup / FF hold     +75.5 / +10.3 ps    +75.5 / +10.3 ps    +75.5 / +10.3 ps
========================================  ==================  ==================  ==================

The floorplan and scan targets of both levels (the top's SLVT share
included), the lookup latency (6 cycles) and the unknown-output check
passed. The timing views by corner read each level's SS, TT and FF
Liberty views: every delay arc is faster at TT than at SS and at FF than
at TT (FF/TT at most 0.813 in the slice views and 0.826 in the top's), so
no view carries another corner's delays, and the slow slice view given as
the fast one failed the check as it must.

``make handoff`` wrote the views of the base and of ``eco2`` at both levels
into ``build/handoff``: GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist, the SDC of each mode, and each mode's SDC resolved at SS, TT and
FF, with a ``SHA256SUMS`` of 17 files in each folder. For each of the 24
resolved files a second session read the file alone and found the same
worst setup and hold slacks as the session that read the mode's own SDC
(whole level, input paths, output paths and each clock; the files compare
equal byte for byte). In each of the four folders the functional SS file
without its reference registers gave other figures, and a copy that
sources the sign-off's helper was refused, as they must be.

Steps
-----

Results in the order the steps ended; a sign-off step's time includes its
wait for a slot (the base top's sign-off started at 05:12, had a slot from
05:54 and ended at 06:36).

=======================================  ======  ========
Step                                     Result  Time
=======================================  ======  ========
unknown outputs                          PASS    0 s
cell models of the gate-level benches    PASS    0 s
lookup latency                           PASS    0 s
slice to GDS and views                   PASS    92 s
slice targets                            PASS    1 s
scan shift                               PASS    2 s
clock spread                             PASS    11 s
first ECO routing and cells              PASS    35 s
second ECO routing and cells             PASS    48 s
first ECO equivalence                    PASS    14 s
first ECO bench                          PASS    20 s
top to GDS and views                     PASS    5 min
second ECO equivalence                   PASS    10 s
second ECO bench                         PASS    16 s
second ECO scan shift                    PASS    23 s
second ECO gate-level bench              PASS    93 s
top targets                              PASS    0 s
top scan shift                           PASS    9 s
top clock spread                         PASS    11 s
gate-level bench                         PASS    54 s
first ECO top                            PASS    91 s
first ECO scan shift                     PASS    18 s
first ECO clock spread                   PASS    31 s
first ECO gate-level bench               PASS    95 s
second ECO top                           PASS    94 s
first ECO top unchanged                  PASS    19 s
second ECO top unchanged                 PASS    18 s
slice sign-off                           PASS    14 min
second ECO clock spread                  PASS    24 s
timing views by corner                   PASS    34 s
hand-off views                           PASS    105 s
first ECO slice sign-off                 PASS    16 min
second ECO slice sign-off                PASS    29 min
first ECO top sign-off                   PASS    41 min
second ECO top sign-off                  PASS    40 min
first ECO flat timing                    PASS    15 min
second ECO flat timing                   PASS    15 min
top sign-off                             PASS    83 min
flat timing                              PASS    13 min
=======================================  ======  ========

All 39 steps passed and ``make signoff`` exited 0. The run took 114
minutes.

Earlier runs
------------

Release 1.0 was judged before by ``make signoff SIGNOFF_FLAGS=--record``
on clean checkouts of ``06594e3`` (2026-12-22, 05:31 to 08:51 UTC),
``191ed37`` (17:37 to 20:27 UTC) and ``361a503`` (21:13 to 00:16 UTC), and
by repeats of ``6a37fa6`` and ``361a503`` on replaced build machines, with
the same design, flow and constraints. In each, the base's two levels and
both revision slices signed off with ``--release``, and the revision tops,
whose configurations then held a ``[frozen]`` table that the sign-off
cannot judge on an unchanged top, ended ``SIGNOFF OPEN`` on ``frozen`` and
``goals`` with nothing failed. Every figure of the tables above was the
same in each of them to the last digit; in this run each level's
``report.json`` differs from the repeat of ``361a503`` only in the
simulator's run time, and every project check's log only in its times. An
earlier run still, on ``9d564ad``, missed the top's setup by 9.9 ps
(``release_1_0_9d564ad.rst``).

``.ci/run`` passed on a clean clone of ``b432b6e``, this record's commit,
with an empty home folder (``CI PASS``).
