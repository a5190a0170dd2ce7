ECO revisions eco1 and eco2 on the release base
===============================================

The delivered revision now carries both late changes in a chain. ``make
eco1`` applies the first change (PPI octet) to the base's routed slice, and
``make eco2`` applies the second (computed IPv4 UDP checksum) to eco1's
routed slice, with eco1's RTL as its starting point. Each revision's top is
the base top's routed database with that revision's slice views and layout
in the four slice instances (``make eco1-top``, ``eco2-top``). These runs
started from the release build of commit ``51dfbf6``, not from a fresh
base, because the base is being rebuilt. Its slice SDC still had the 480 ps
egress budget, so the runs used that budget too.

The bench of each revision runs every run of the base's list with its
reference model patched like the RTL (``eco/*_model.patch`` on copies of
``tb/`` and ``model/``), plus the change's own directed cases.

The first ECO missed setup by 276 ps
------------------------------------

The first whole sign-off of eco1 failed only ``slack`` (and ``record``,
which has no row for the revision yet)::

    FAIL  slack        35 of 36 items passed, 666 s
            fail setup/func/SS: -0.27638 ns (at least 0), u_ext.paging$_DFF_P_/QN to u_ext.x3_chain[7]$_DFF_P_/D; 21 of 15140 endpoints miss, by 1.655 ns in all

Two things added up. Synthesis had folded the raised length octet into the
byte's select as an increment whose carry-in was the paging select, so six
new OR gates rippled behind the latest signal of ``u_ext``. The patch also
took its paging terms from the base's own select tree: the paging flop's
output gained 8 loads and the select net ``_20622_`` gained 13, which slowed
the base's paths through that tree by about 200 ps. The patch script's own
timing report had not shown this, because its extraction never reached the
timer.

We made three changes. The raised bytes are kept whole in the RTL patch
(``(* keep *)``), so the increment works on the chain word and the paging
select only picks its result. A net of the database that would gain four or
more new loads now drives them through one new buffer (14 nets in eco1).
After routing, the new cells alone may be sized or swapped to LVT on
extracted wires, the base cells being held, and the resized cells are
placed and routed again (3 swaps in eco1). The ECO's timing report now
reads the extraction through the timer.

================================  ==============  =============  ===========
Figure (sign-off)                 eco1, first     eco1, final    eco2 on
                                  try                            eco1
================================  ==============  =============  ===========
Cells added (limit 150)           106             128            2
Cells removed                     32              26             0
Cells moved (limit 1,000)         0               0              0
Nets rerouted                     266             292            7
Setup WNS at SS                   -276.4 ps       +10.9 ps       +9.6 ps
Hold WNS at FF                    +14.9 ps        +14.9 ps       +14.9 ps
================================  ==============  =============  ===========

The base signed off at +11.2 ps setup and +14.9 ps hold. eco2 needs no new
cone: one OR of ``x3_ipv6`` and ``x3_spare`` on the routed select net
``net1690``, moved to 21 pins, gives all 48 changed checksum bits, plus one
inverter. Neither change adds a flop, so no new flop had to join a clock
leaf or a scan chain. The patch script still stops on a register that the
database lacks.

Proofs and benches
------------------

Both routed netlists were proved equal to their patched RTL by the
equivalence checker (``make eco1-equiv``, ``eco2-equiv``, scan held off):
eco1 against base plus the first patch, eco2 against base plus both. Each
took under a minute. As a check of the check, eco1's netlist against eco2's
RTL ended ``NOT-EQUIVALENT (exit 1)``.

All twelve runs of each revision's bench passed in the project's simulator
(``make eco1-bench``, ``eco2-bench``). The cycle counts of the random runs
are the same on both revisions, for example 38,549 for ``workload`` and
79,163 for ``rstn``. The revision's bench failed 41 times on the base RTL in
the workload run, the base bench failed 41 times on eco1's RTL, and eco1's
bench failed on eco2's RTL, so the random runs do reach both changes. The
model's self-test (39 tests) passes, and it failed 57 times when the paging
term of the first model patch was cut.

The gate-level bench (``make eco1-gatesim``, ``eco2-gatesim``) passed on
the top's synthesized and final netlists with the revision's slice beside
them, for the revision's directed run, the change's directed cases and the
register run, 11 to 38 s each.

Own checks
----------

================================  ===================  ===================
Check                             eco1                 eco2
================================  ===================  ===================
Scan shift, slice and top         pass (4 and 20       pass
                                  chains)
Clock spread, slice, SS           port spread 8.7 ps   same
Clock spread, top, SS             fails: top port      same
                                  registers 32.9 ps
                                  from common mean
Flat timing, func at SS           -534.4 ps setup,     -57.2 ps setup,
                                  -401.0 ps hold       +36.3 ps hold
                                  (first check)        (current check)
Gate-level bench                  6 of 6 pass          6 of 6 pass
================================  ===================  ===================

The top's clock spread fails as it does on the base, whose top is the same
database (33.1 ps on the release layout). eco1's flat timing ran with the
check as it stood then, which read the base the same way (-534.0 and
-400.9 ps). The rewritten check, run on eco2 against the ``--only`` slack
runs of both levels, misses only on ``in3_desc_data[0]`` into ``u_slice3``
at SS, the path on which the top's own sign-off misses too (below); its
other three sessions pass.

The slice's scan check runs on the routed database here, where the tree has
resized the clock gates, so it reads the models of every clock gate size and
flavour.

Sign-off runs
-------------

eco1 had one whole sign-off, on the first try's database, which gave 28
passes and failed ``slack`` and ``record`` as above. DRC, LVS, IR drop,
power, coverage, mutants and the gate-level bench all passed then. The
final database differs from it by 22 more cells added, 6 fewer removed and
the nets routed again around them.
The final eco1 database and eco2 were judged with ``--only``:

================================  ==========================================
Run                               Result
================================  ==========================================
eco1 slice, final                 frozen, slack, design, bench, equiv, rtl
                                  and placement pass
eco2 slice                        design, bench, frozen, equiv, rtl, slack and
                                  placement pass
eco1 top                          design and bench pass; levels fails, since
                                  no whole run has judged the final eco1 GDS
eco2 top                          design, bench and macros pass; slack fails
                                  as the base top does (see below)
================================  ==========================================

Both tops' ``frozen`` check ends in an error, ``frozen.start is the final
layout itself``: the top's DEF is a copy of the one it starts from, and the
sign-off refuses to compare a layout with itself, so its cells added and
moved are not measured there either. The copy itself is the proof that
nothing of the top moved.

eco2's top misses setup by 62.3 ps at SS on ``in3_desc_data[0]`` into
``u_slice3``, where the release top missed by 54.4 ps on the egress readys
and by 46.3 ps on that same input. The slice views written now from the
release base itself, with the same script, give the same clock-tree arcs as
the revision's (287.0 ps against 308.5 ps in the release views), so the
shift comes from writing the views again, not from the change. The top's
configuration as committed now, which gives the slice instances no derate of
the top's own, reads the same -62.3 ps, because this path ends at the
slice's pin. The top closure that is under way changes the top's layout
itself, so these top figures hold for the release top only.

On the rebuilt base, eco1 missed setup by 623 ps
-------------------------------------------------

The base was rebuilt with the 520 ps egress budget and an LVT port buffer,
and signs off at +10.7 ps setup (SS) and +16.0 ps hold (FF). On it ``make
eco1`` added 138 cells and moved none, but its slice failed ``slack`` and
``electrical``::

    fail setup/func/SS: -0.62289 ns (at least 0), u_ext.word[32]$_DFF_P_/QN to u_ext.x3_chain[37]$_DFF_P_/D; 6 of 15140 endpoints miss, by 2.877 ns in all
    fail slew/func/SS: 8 pins over; worst eco_eco1_cell77/B1 0.4587 ns (at most 0.32), _35318_/A2 0.454 ns (at most 0.32)

The cause was the seed placement of the new cells. Each new cell was put at
the mean of the placed pins on its nets, and a cell with no placed
neighbour went to the core's lower left corner. On this base the patch
gives ``word[32]``'s net a new buffer (``eco_eco1_cell251``) with a new
inverter behind it (``eco_eco1_cell71``), and every pin of the inverter's
nets is new. The inverter was placed at (0.9, 0.3) um while its loads stand
between 55 and 122 um to the right, and the buffer and the cells after it
were drawn towards it, so the nets of the path carried 7 to 29 fF. The same
synthesized cells meet timing once they are placed near their loads, so the
cone's logic is not at fault. Nor is the repair's last row: the rows
before ``final`` leave out the ends that the repair had set apart
(RSZ-9934), so their -13.7 ps was the slack of the other ends. The six far
ends, 650 ps behind, were never within reach of sizing.

New cells are now seeded from the centres of their nets, new cells included
once they have a place, over rounds until no cell moves by more than
0.1 um (12 rounds in eco1). Nets of more than 64 pins are left out of the
means. The ECO script now times gate inputs one at a time, as the sign-off
does, and fails the make step on a miss of setup, hold, slew or
capacitance, or on a wiring fault, with the layout renamed to
``6_final.*.failed``. With the old seed placement it stopped with ``FLOW
FAIL: ECO eco1 misses setup -636.8 ps, 8 slew misses``.

================================  ==============  =============  ===========
Figure (sign-off, --only)         eco1, before    eco1, after    eco2 on
                                                                 eco1
================================  ==============  =============  ===========
Cells added (limit 150)           138             138            2
Cells removed                     25              25             0
Cells moved (limit 1,000)         0               0              0
Setup WNS at SS                   -622.9 ps       +11.0 ps       +10.2 ps
Hold WNS at FF                    +11.4 ps        +12.5 ps       +12.5 ps
Worst slew at SS (limit 320 ps)   458.7 ps        287.5 ps       287.5 ps
ECO script's own setup, hold      -652.4, +11.9   +10.1, +13.1   +10.1, +13.1
================================  ==============  =============  ===========

Both revisions were proved equal to their patched RTL (``make eco1-equiv``,
``eco2-equiv``). The runs after the fix were judged with ``--only
slack,electrical,frozen``, which passed for both. The legalizer still moves
87 of eco1's new cells by up to 15 um, since the seeds gather where their
cones meet. The bench, the tops and the whole sign-off were not run again on
the rebuilt base.

Release runs
------------

The revisions were built again on the release base (commit ``abbc258`` of
the ECO scripts, 4 threads) and judged as a release. The base's routed
slice and top come from the release build of ``f622d79``.

==============================  ==============  ==============
Check                           ``eco1``        ``eco2``
==============================  ==============  ==============
cells added, moved (slice)      138, 0          2, 0
equivalence to patched RTL      EQUIVALENT      EQUIVALENT
whole bench (every run)         pass            pass
slice whole sign-off            SIGNOFF PASS    SIGNOFF PASS
top whole sign-off              FAIL, see text  killed (memory)
top unchanged (own check)       pass            pass
scan shift, gate-level bench    pass            pass
clock spread                    pass            not finished
flat timing                     not finished    not finished
==============================  ==============  ==============

``eco1``'s slice reads setup +11.0 ps at SS and hold +12.5 ps at FF,
``eco2``'s +10.2 ps and +12.5 ps; both have an IR drop of 0.56%. The first slice sign-offs of both revisions, and the whole
sign-off of ``eco2``'s top, were killed by the kernel for memory while
other sign-offs ran beside them; both slices passed when run again.
``eco1``'s top was started again and ended SIGNOFF FAIL: 25 checks passed,
``slack`` (36 of 36 items), ``sdc``, ``drc`` and ``routing`` among them,
and ``power``, ``ir`` and ``levels`` stopped with "there is no file
build/signoff/gtpu_slice_eco1/report.json", since the slice's run that
they read had been started again and had not yet written it. It needs a
run after the slice's.
The tops' ``frozen`` check stood open under its ``tool:`` row, since the
sign-off refuses a start equal to the final layout; ``make ecoN-top-frozen``
stands in and passed on both (no cell added, removed, resized or moved).

Release 1.0
-----------

The first release run (``runs/release_1_0_9d564ad.rst``, a clean checkout of commit
``9d564ad``) built both revisions again from an empty build folder, with
the ECO's own four threads, and judged them:

==============================  ==============  ==============
Check                           ``eco1``        ``eco2``
==============================  ==============  ==============
cells added, moved (slice)      138, 0          2, 0
cells removed, nets rerouted    25, 276         0, 5
equivalence to patched RTL      EQUIVALENT      EQUIVALENT
whole bench (every run)         12 of 12 pass   12 of 12 pass
slice, whole with --release     SIGNOFF PASS    SIGNOFF PASS
slice setup SS, hold FF         +11.0, +12.5    +10.2, +12.5
top, whole                      FAIL, -7.8 ps   FAIL, -7.8 ps
top unchanged (own check)       pass            pass
scan shift, gate-level bench    pass            pass
clock spread                    pass            pass
flat timing                     FAIL, -1.6 ps   failed
==============================  ==============  ==============

Both revisions' slices have an IR drop of 0.56%, no DRC marker beyond the
stock rules, and caught every mutant. The tops fail because the base top's
clean build misses one ingress path at SS (``in3_pkt_valid`` into slice 3,
-9.9 ps at the base); the revision tops are that layout.

Release 1.0, second run
-----------------------

The release run of ``06594e3`` (``runs/release_1_0.rst``), with the base
top's threshold swap (``runs/top_vt_swap.rst``), built both revisions again
from an empty build folder and judged them:

==============================  ==============  ==============
Check                           ``eco1``        ``eco2``
==============================  ==============  ==============
cells added, moved (slice)      138, 0          2, 0
cells removed, resized          25, 0           0, 0
equivalence to patched RTL      EQUIVALENT      EQUIVALENT
whole bench (every run)         12 of 12 pass   12 of 12 pass
slice, whole with --release     SIGNOFF PASS    SIGNOFF PASS
slice setup SS, hold FF         +11.0, +12.5    +10.2, +12.5
top, whole                      SIGNOFF OPEN    SIGNOFF OPEN
top setup SS, hold FF           +8.2, +10.3     +8.2, +10.3
top unchanged (own check)       pass            pass
scan shift, gate-level bench    pass            pass
clock spread                    pass            pass
flat timing (func SS setup)     pass, +14.4     pass, +14.4
==============================  ==============  ==============

Each revision top passed 28 checks and failed none; ``frozen`` and the
goals that take its figures stay open under their ``tool:`` rows, so the
revision tops are not signed off.

Release 1.0, revision tops without a frozen table
--------------------------------------------------

From ``1a66240`` the revision tops' configurations have no ``[frozen]``
table and no ``cells_added`` or ``cells_moved`` goal: each change is made
once, in the partition, and its frozen check and targets stand in the
revision slice's configuration, whose keep list (logic, pins, outline,
clock tree, placement) holds the slice's abstract as the top sees it. A
revision's top has no change of its own to compare, and ``make
ecoN-top-frozen`` records that its DEF is the base top's. The four
``tool:`` rows that had kept the tops open were removed.

On the build of the repeat of ``361a503`` (``runs/release_1_0.rst``), with
the configuration of ``1a66240`` and each slice's report of that build in
place, each revision top's whole sign-off with ``--record`` ended
``SIGNOFF PASS`` with 28 checks passed (``frozen`` not applicable: "the
configuration freezes nothing"; ``goals`` 2 of 2), and then with
``--release`` ``SIGNOFF PASS`` with 29 passed. ``runs/signoff.csv`` was
unchanged. Top setup at SS +8.2 ps on both, hold at FF +10.3 ps. The
release run of ``1a66240`` then judged every level again from a clean
checkout (``runs/release_1_0.rst``).

What is open
------------

Nothing: both revision tops sign off with ``--release``.
