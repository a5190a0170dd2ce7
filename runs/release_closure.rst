Release run of the closed base
==============================

A clean checkout of commit ``f622d79`` built both levels from RTL to GDS
and views with ``make all encap`` (slice 6 threads, top 8), and was then
signed off level by level. The slice's first whole sign-off ran on the
clean build of commit ``6d583e0``, whose slice inputs (RTL, constraints,
flow) are the same; its slice views were then written again under
``f622d79`` (see below), and the slice's ``--release`` run and the top's
whole and ``--release`` runs are on ``f622d79``.

The first clean build of ``6d583e0`` failed the top's slack: the slice's
Liberty view claimed a minimum period of 908.9 ps, while the slice's own
sign-off met 888.8 ps, and ``min_period`` failed at every slice clock pin::

    fail min_period/func/SS: -0.020142 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
    fail setup/func/SS: -0.008105 ns (at least 0), out2_ready to u_slice2/out_ready

The views were timed with the router's default, which takes the inputs of
a gate that carry one signal as switching together, and read some of the
slice's paths up to 31 ps from the sign-off's figures. Timed with each
input singly, as the sign-off does, the view reads 863.0 ps and the setup
arc of ``out_ready`` falls by about 13 ps. The top was rebuilt from those
views and passed.

Verdicts
--------

=======================  ==========  =============================================
Level                    Commit      Verdict
=======================  ==========  =============================================
``gtpu_slice``           6d583e0     SIGNOFF PASS (28 passed)
``gtpu_slice --release`` f622d79     SIGNOFF PASS (29 passed)
``gtpu_encap``           f622d79     SIGNOFF PASS (29 passed)
``gtpu_encap --release`` f622d79     not finished: killed for memory (see below)
=======================  ==========  =============================================

Figures
-------

==========================================  ============  ============
Figure                                      Slice         Top
==========================================  ============  ============
setup slack, SS (``func``)                  +10.7 ps      +13.0 ps
hold slack, FF                              +16.0 ps      +11.6 ps
setup slack, SS (``shift``)                 +4.94 ns      +105.3 ps
clock arrival at registers, SS / FF         292 / 171 ps  514 / 309 ps
port registers from the mean, SS            10.0 ps       11.6 ps
clock slew at registers, TT                 36.2 ps       34.8 ps
static IR drop (TT, workload)               0.56%         0.35%
power (TT, workload, estimate)              49.0 mW       221.9 mW
cells after synthesis                       21,996        10,552 own
placed cells, no fill or taps               30,630        20,332 own
coverage, lines and branches                99.2%, 98.2%  99.1%, 98.4%
mutants, all and control                    100%, 100%    96.7%, 80.0%
DRC markers beyond stock rules, LVS         0, pass       0, pass
==========================================  ============  ============

The slice's mutant figures are those of its ``--release`` run on
``f622d79``, with the bench of ``16e0dfc``; its first run on ``6d583e0``
read 96.7% and 95.0%.

The top's worst setup path is the ingress of slice 3 (``in_pkt_valid``),
its worst hold path ``u_apb.access_address[7]`` into a scan input at FF.
The whole design has 142,852 placed cells (no fill or taps) and 98,507
logic cells after synthesis, against about 120,000 planned, and 32 SRAM
macros: seven in each slice and the top's four banks.

Project checks
--------------

Every project check ran on the release build and passed: the floorplan
and scan targets of both levels, scan shift through every chain of both
levels, clock spread at both levels (the top's port registers 10.4 ps and
the slices' 13.5 ps from their common mean at SS), lookup latency, unknown
outputs and the gate-level bench. Flat timing (``make check-flat``) passed in both modes at both corners:

========  ===========  ===========  ===========  ===========
Mode      Setup, SS    Hold, SS     Setup, FF    Hold, FF
========  ===========  ===========  ===========  ===========
func      +18.5 ps     +27.4 ps     +191.2 ps    +11.6 ps
shift     +105.3 ps    +27.4 ps     +417.5 ps    +11.6 ps
========  ===========  ===========  ===========  ===========

What went wrong
---------------

The top's ``--release`` run, started after its whole sign-off passed, was
killed by the kernel for memory, together with the first sign-off runs of
both ECO revisions' slices, when three sign-offs and the flat check ran side
by side (about 44 of 47 GB in use). The whole sign-off it would have
repeated passed, and it was not run again before this record was written.
The first flat check on this build ran twice into the same folder, from two
make calls, and was stopped; the figures above come from a run of its own
folder.
