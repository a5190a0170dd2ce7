Release 1.0: both revisions at both levels from a clean checkout
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of
commit ``361a503`` with an empty build folder, from 2026-12-22 21:13 to
2026-12-23 00:16 UTC, on the build machine of the run of ``191ed37``
(below), with the same tool versions (``make versions``: synthesis 0.19.0,
router 0.25.0, simulator 2026-12-14, equivalence checker 0.14.0) and
sign-off 1.6d. It built the base's slice and top from RTL to GDS and views
(the top with the threshold swap of ``top_vt_swap.rst``), applied both late
changes (``eco1`` on the base's routed slice, ``eco2`` on ``eco1``'s),
built each revision's top, judged the six levels, ran every project check
on the base and on each revision (the timing views by corner among them),
and wrote the hand-off views. Steps ran four at a time, with at most two
sign-offs at once on seven cores each; the flow's stages kept their pinned
thread counts (slice 6, top 8, ECO 4). Nothing was done by hand during the
run. ``361a503`` differs from ``191ed37`` in documents and records and in
the hand-off alone, which now also writes each mode's SDC resolved at each
corner and checks it (``flow/handoff_sdc.tcl``); the design, its flow, its
constraints and the sign-off configuration are the same, and so is every
figure below (see "Earlier runs").

Each level was judged once. A level with no row in ``signoff/pending`` ran
the whole sign-off with ``--release``; the two revision tops, whose
``frozen`` check and goals stand open under ``tool:`` rows, ran the whole
sign-off without it and recorded their figures (``--record`` left
``runs/signoff.csv`` unchanged, as every figure repeated).

Verdicts
--------

=============  ========  ==========================================================
Revision       Level     Verdict line of the release run
=============  ========  ==========================================================
base           slice     ``SIGNOFF PASS gtpu_slice: 28 passed; not applicable:
                         lock, frozen, antenna, rebuilt, levels, faults``
                         (``--release``)
base           top       ``SIGNOFF PASS gtpu_encap: 29 passed; not applicable:
                         lock, frozen, antenna, rebuilt, faults`` (``--release``)
``eco1``       slice     ``SIGNOFF PASS gtpu_slice_eco1: 29 passed; not applicable:
                         lock, antenna, rebuilt, levels, faults`` (``--release``)
``eco1``       top       ``SIGNOFF OPEN gtpu_encap_eco1 (not signed off): 27 passed;
                         open: frozen, goals; not applicable: lock, antenna,
                         rebuilt, faults, record``
``eco2``       slice     ``SIGNOFF PASS gtpu_slice_eco2: 29 passed; not applicable:
                         lock, antenna, rebuilt, levels, faults`` (``--release``)
``eco2``       top       ``SIGNOFF OPEN gtpu_encap_eco2 (not signed off): 27 passed;
                         open: frozen, goals; not applicable: lock, antenna,
                         rebuilt, faults, record``
=============  ========  ==========================================================

The ``lock`` check reads "not applicable" in a clean checkout, which lies
outside the project folder and so has no locked limits beside it to compare;
``signoff lock`` in the project folder prints ``LOCK PASS``.

Four levels pass every check and are signed off: the base's two levels
and both revision slices. The revision tops fail nothing: their only
open items are the ``frozen`` check, which stops with "frozen.start is the
final layout itself" (sign-off 1.6d, tried again in this run) since a
revision's top is by design the base top's layout, and the goals
``cells_added`` and ``cells_moved``, which take their figures from that
check. ``make eco1-top-frozen`` and ``make eco2-top-frozen`` stand in and
passed (no cell added, removed, resized or moved; the DEFs are equal). A
revision top is therefore not signed off: only SIGNOFF PASS is.

After the run, the ``tool:`` rows were tried once more in this build:
``signoff run signoff/gtpu_encap_eco1.toml --only frozen,goals`` with an
output folder of its own stopped again with "frozen.start is the final
layout itself". In the build of ``191ed37`` a scratch copy of the
configuration (not committed) with the base top's routed ``.odb`` as start
had stopped with "incompatible database schema revision 0.139 > 0.129".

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
wait for a slot (the first ECO top's sign-off started at 21:44, had a slot
from 22:53 and ran 68 minutes).

=======================================  ======  ========
Step                                     Result  Time
=======================================  ======  ========
unknown outputs                          PASS    0 s
cell models of the gate-level benches    PASS    1 s
lookup latency                           PASS    1 s
slice to GDS and views                   PASS    3 min
slice targets                            PASS    0 s
scan shift                               PASS    4 s
clock spread                             PASS    22 s
first ECO routing and cells              PASS    1 min
second ECO routing and cells             PASS    1 min
first ECO equivalence                    PASS    23 s
first ECO bench                          PASS    37 s
top to GDS and views                     PASS    8 min
second ECO equivalence                   PASS    14 s
second ECO bench                         PASS    24 s
second ECO scan shift                    PASS    29 s
second ECO gate-level bench              PASS    4 min
top targets                              PASS    0 s
top scan shift                           PASS    18 s
top clock spread                         PASS    23 s
gate-level bench                         PASS    2 min
first ECO top                            PASS    2 min
first ECO scan shift                     PASS    23 s
first ECO clock spread                   PASS    39 s
first ECO gate-level bench               PASS    3 min
second ECO top                           PASS    3 min
slice sign-off                           PASS    25 min
first ECO top unchanged                  PASS    33 s
second ECO top unchanged                 PASS    32 s
second ECO clock spread                  PASS    55 s
first ECO slice sign-off                 PASS    27 min
timing views by corner                   PASS    1 min
hand-off views                           PASS    3 min
second ECO slice sign-off                PASS    46 min
top sign-off                             PASS    69 min
second ECO top sign-off                  OPEN    73 min
flat timing                              PASS    26 min
second ECO flat timing                   PASS    23 min
first ECO top sign-off                   OPEN    136 min
first ECO flat timing                    PASS    16 min
=======================================  ======  ========

``make signoff`` exits 1 because a step that ends OPEN is not a pass: the
two revision tops.

Earlier runs
------------

The run of ``191ed37`` on 2026-12-22 from 17:37 to 20:27 UTC, on this
build machine just after it was replaced (sign-off 1.6d installed anew),
ran the same 39 steps with the hand-off's SDC of each mode alone. Its
verdict lines were the same as above, word for word, and every figure of
the tables above and of its project checks was the same to the last digit
(the sign-off's ``report.json`` of each of the six levels differs from this
run's only in the simulator's run time). ``.ci/run`` passed on a clean clone
of ``d629ca0``, its record, with an empty home folder (``CI PASS``), in 9
minutes.


The first release run, of ``06594e3`` on 2026-12-22 from 05:31 to 08:51
UTC, on an earlier build machine, ran the same steps but the timing views
by corner, which did not exist yet. Its verdicts were the same; the
``lock`` check passed there, which added one to each count:
``SIGNOFF PASS gtpu_slice: 29 passed``, ``SIGNOFF PASS gtpu_encap: 30
passed``, ``SIGNOFF PASS gtpu_slice_eco1`` and ``gtpu_slice_eco2: 30
passed`` (all with ``--release``), and ``SIGNOFF OPEN`` with 28 passed and
``frozen`` and ``goals`` open for both revision tops. Every figure of the
tables above is the same to the last digit. ``.ci/run`` passed on a clean
clone of its record commit ``118f8ac``. An earlier run still, on
``9d564ad``, missed the top's setup by 9.9 ps
(``release_1_0_9d564ad.rst``).

Repeat of 6a37fa6 on a replaced machine
---------------------------------------

The build machine was replaced, with the same tool versions (``make
versions``) and sign-off 1.6d installed anew. ``make signoff
SIGNOFF_FLAGS=--record`` ran again on a clean checkout of ``6a37fa6``,
whose only changes since ``06594e3`` are documents and records, with an
empty build folder, from 11:39 to 13:07 UTC, with nothing done by hand.

- Every step ended as in the run of ``06594e3``: 36 PASS, and OPEN for the two revision tops.
  The verdict lines are the same, except that the ``lock`` check now reads
  "not applicable" in the clean checkout, which lies outside the project
  folder, where it had passed; ``signoff lock`` in the project folder
  printed ``LOCK PASS`` (0 of 2 locked files missing or changed).
- Every figure of the tables above came out the same to the last digit
  (setup +10.7, +6.1, +11.0, +8.2, +10.2 and +8.2 ps; hold +16.0, +10.3,
  +12.5, +10.3, +12.5 and +10.3 ps; IR drop, power, cell counts, coverage
  and mutants alike), and ``--record`` left ``runs/signoff.csv`` unchanged.
  The flow's pinned thread counts make the build repeat exactly.
- The ``tool:`` rows were tried again: ``signoff run
  signoff/gtpu_encap_eco1.toml --only frozen,goals`` still stops with
  "frozen.start is the final layout itself", and with the base top's
  routed ``.odb`` as start (a scratch copy of the configuration, not
  committed) it still stops with "incompatible database schema revision
  0.139 > 0.129". The rows stay open.
- On this machine the run took 88 minutes, against 200 before: the slice
  reached GDS in 80 s and the top in 4 minutes; the top's sign-off (63
  minutes) was the longest step.

After the run, ``make check-views`` (added in ``4996a91``, and a step of
the release run from that commit on) read the SS, TT and FF Liberty views
of this run's six sets (slice and top of the base, ``eco1`` and ``eco2``)
and passed: every delay arc is faster at TT than at SS and at FF than at
TT (FF/TT at most 0.813 in the slice views and 0.826 in the top's, on
1,356 and 4,480 arcs), so no view carries another corner's delays.
``make check-views-bad``, given the slow slice view as the fast one,
failed as it must. The release runs of ``191ed37`` and ``361a503`` ran it
as a step.

``.ci/run`` passed on a clean clone of ``b9372ca`` (that repeat's record) with an
empty home folder (``CI PASS``) on the replaced machine.

Repeat of 361a503 on a replaced machine
---------------------------------------

The build machine was replaced again, with the same tool versions (``make
versions``: synthesis 0.19.0, router 0.25.0, simulator 2026-12-14,
equivalence checker 0.14.0) and sign-off 1.6d installed anew. ``make
signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of ``361a503``
with an empty build folder, on 2026-12-23 from 00:26 to 01:55 UTC, with
nothing done by hand.

- The 39 steps ended as above: 37 PASS, and OPEN for the two revision
  tops. The six verdict lines are the same as above, word for word.
- Every figure of the tables above came out the same to the last digit
  (from each level's ``report.json``: setup +10.7, +6.1, +11.0, +8.2,
  +10.2 and +8.2 ps at SS; hold +16.0, +10.3, +12.5, +10.3, +12.5 and
  +10.3 ps at FF; IR drop 0.56% and 0.45%; power, placed cells, coverage
  and mutants alike), and ``--record`` left ``runs/signoff.csv``
  unchanged.
- The hand-off views were written as above: 17 files in each of the four
  folders, each ``SHA256SUMS`` checked, and the step passed with the
  resolved SDC's checks and the two bad copies in it.
- The ``tool:`` rows were tried again in this build. ``signoff run
  signoff/gtpu_encap_eco1.toml --only frozen,goals`` and the same for
  ``eco2``, each with an output folder of its own, stopped with
  "frozen.start is the final layout itself"; a scratch copy of the first
  revision top's configuration (not committed) with the base top's routed
  ``.odb`` as start stopped with "incompatible database schema revision
  0.139 > 0.129". The rows stay open.
- The run took 89 minutes, against 183 for the release run above: the
  slice reached GDS and views in 107 s and the top in 5 minutes, and the
  first revision top's sign-off (62 minutes, started at 00:42) was the
  longest step. ``signoff lock`` in the project folder printed ``LOCK
  PASS``.

``.ci/run`` passed on a clean clone of ``8ec46e9``, the release run's
record, with an empty home folder (``CI PASS``) on this machine, in 9
minutes.

Tool rows and timing views, read again after the repeat
-------------------------------------------------------

On 2026-12-23 at 02:30 UTC, on the same machine and in the build of the
repeat of ``361a503`` above, with sign-off 1.6d:

- ``signoff run signoff/gtpu_encap_eco1.toml --only frozen,goals`` and the
  same for ``eco2``, each with an output folder of its own, stopped again
  with "frozen.start is the final layout itself". The goals check also
  found no figure for the bench and die-area goals, whose checks
  ``--only`` left out; in the whole runs above they pass. The rows stay
  open.
- The sign-off's guide to closing now says that a partition's timing view
  must be written in a session of its own for each corner, because with
  several corners loaded the fast view takes the slow delays and hides
  hold misses at the top. Every view of this project is written so
  (``flow/views.tcl`` and ``flow/encap/views.tcl``, one call a corner).
  The views of that build were read to confirm it: the smallest
  clock-to-output of a rising clock edge over all output arcs (the first
  table entry) is, at SS, TT and FF:

  ======================  ========  ========  ========
  View                    SS (ps)   TT (ps)   FF (ps)
  ======================  ========  ========  ========
  base slice              359.81    260.61    204.18
  ``eco1`` slice          360.45    261.09    204.57
  ``eco2`` slice          360.45    261.09    204.57
  base top                387.79    271.21    205.77
  ``eco1`` and ``eco2``   387.79    271.21    205.77
  top
  ======================  ========  ========  ========

  Each fast view carries the fast corner's delays. The revision tops'
  figures equal the base top's, since the top's own registers drive
  those arcs and nothing of the top changed.

``.ci/run`` passed on a clean clone of ``3eb60a2``, which added this
section, with an empty home folder (``CI PASS``) on the same machine.

On 2026-12-23 at 02:55 UTC, on the same machine, build and sign-off
1.6d, the ``tool:`` rows were tried once more: ``signoff run
signoff/gtpu_encap_eco1.toml --only frozen,goals`` and the same for
``eco2`` stopped with "frozen.start is the final layout itself", and the
scratch copy of the first revision top's configuration (not committed)
with the base top's routed ``.odb`` as start stopped with "incompatible
database schema revision 0.139 > 0.129". The rows stay open.

On 2026-12-23 at 03:09 UTC, on the same machine, build and sign-off
1.6d (the installed command unchanged since the 02:55 UTC retry), the
same three runs were made again with the same stops: "frozen.start is
the final layout itself" for both revision tops, and "incompatible
database schema revision 0.139 > 0.129" for the ``.odb`` start. The rows
stay open.
