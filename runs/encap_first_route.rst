Top, first route to GDS
=======================

This run took the top from the black-box synthesis through scan, the clock
tree, routing to M7 and the layout stream, against the routed slice's own
views (Liberty from the final slice database with its propagated tree and
extracted wires). It was the first sign-off of the top.

Scan
----

The 2,966 top registers were swapped to SDFH flops after the floorplan and
stitched by location after global placement. Each synchronizer's first stage
is followed on its chain by its own second stage, so no chain ends on one.

=====  =====  ======  ==================================
Chain  Clock  Flops   Last flop
=====  =====  ======  ==================================
16     clk    959     ``u_apb.access_strobe[1]``
17     clk    959     ``u_lookup.bank_data[117]``
18     clk    959     ``u_lookup.bank_read_d[3]``
19     pclk   89      ``u_reset.u_apb_sync.q``
=====  =====  ======  ==================================

The chains were traced whole on the routed netlists, the slices' sixteen
chains included (31,290 scan flops, none off a chain), and every chain
shifted its pattern without error at gate level. That run needed models of
the larger clock gates (ICGx2 to ICGx5, both flavours), which the routed
slice uses and the scan check's model list lacks, so they were added for the
run only.

Clock tree
----------

The slices stay on the ``clk`` tree as sinks that carry the insertion delay
of their views (about 190 to 210 ps at SS), so the tree builder clocks them
that much ahead of the top's registers. The banks were taken off the net
while the tree was built. Hung straight onto the nearest register leaf, as
in the slice, three banks landed on one leaf, whose registers then came 130
ps late, because a bank clock pin loads 25 fF. Each bank now gets a copy of
its nearest leaf buffer, fed from the same net.

Figures at the final database (extracted wires, midway between early and
late):

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
Top registers on ``clk``, latency, ps  419 to 453      252 to 273
Mean of the top's registers, ps        432             258
Slice clock pins, ps                   220, 220, 232,  133, 134, 143,
                                       235             146
Bank clock pins, ps                    438 to 453      258 to 273
``pclk`` registers, ps                 174 to 182      101 to 106
=====================================  ==============  ==============

The four slice pins lie within 7.4 ps of their mean at SS, so the slices'
port registers keep the same spread from the mean as inside one slice.

Routing
-------

The first detailed route left 1,357 markers, all between the notch pins and
the notch, which the router takes for a wide obstruction on every layer. The
pins had been centred on the notch edge, half outside the die. Set inside by
one pitch they still broke the 72 nm wide-metal spacing, and by two pitches
(96 nm) they routed clean. Four south pins then touched the M5 supply straps
and their via stacks, since pins are placed before the grid, which stopped
extraction (RCX-0577). The south pins now keep clear of each strap pair. The
spine's rows also end two sites short of the notch, where two M2 rail ends
had broken the end-of-line keep-out.

The same floorplan change moved the placement, and the ingress of slice 3
then missed setup by 28 ps after routing::

    in3_pkt_data[194] -> u_slice3/in_pkt_data[194]   slack -28.4 ps
    12 buffers of 20 to 33 ps over about 300 um, from the notch to the
    south end of the spine

Slice 2 had 82 ps on the same interface. The ingress pins of slice 3 now
take the end of the notch edge nearest the spine, and the whole buffered way
of the ingress of slices 2 and 3 is routed on M6 and M7.

======================  =========  =========  =========  =========
Stage                   Setup WNS  Setup TNS  Hold WNS   Hold TNS
======================  =========  =========  =========  =========
Tree, before repair     -86        -195       +0.5       0
Tree, after repair      +17.3      0          +10.4      0
Global route            +20.2      0          +10.3      0
Final, extracted        +9.8       0          +10.1      0
Before the ingress fix  -28.4      -45        +14.1      0
======================  =========  =========  =========  =========

Slack is in ps, setup at SS and hold at FF, with both corners loaded.
Global routing ended with no overflow against the real tracks (36 gcell
edges over the adjusted capacity, all with free tracks). The router's check
found 0 markers and the wiring check 0 faults.

Sign-off
--------

The timing groups of the sign-off agreed with the flow within 4 ps: the
worst setup path (``in3_desc_data[4]`` into slice 3) has +6.3 ps at SS and
the worst hold path +10.3 ps at FF. Parasitics, electrical, corners,
clocks, constrained and sdc passed. Slack failed on one endpoint in the
shift mode::

    output_hold/shift/FF: -0.031593 ns, u_reset.u_apb_sync.q$_DFF_P_/QN to scan_out[19]

The shift constraints timed every scan port against ``clk``, while chain 19
shifts on ``pclk``, whose registers are clocked about 150 ps earlier at FF.
``scan_in[19]`` and ``scan_out[19]`` now count from ``pclk`` as in the
functional mode, with the same 4.5 ns. That hold check has +123 ps in the
flow, and the whole sign-off that followed passed all 36 slack items. The exceptions item failed on three lines of the shift
constraints only because that file was edited while the run read it, and
the line numbers then pointed at other lines.

Slice views
-----------

The slice's views were written from a plain extraction. Timed on it, the
routed slice's registers see 134 to 198 ps of clock at SS, while an
extraction for timing, which matches the sign-off, gives 224 to 295 ps, and
the views' clock-tree arcs are short by about 90 ps. The top's own views had
the same fault and are now timed on an extraction for timing. With slice
views written that way, a trial run of the whole top flow balanced the
top's registers near 560 ps at SS and ended with setup at -0.5 ps (TNS
-1 ps) on the final extraction, after -28.3 ps at global route. The worst paths were then the egress readys into the slices,
about 5 um from their pins::

    out3_ready -> u_slice3/out_ready   -28.3 ps at global route
    out0_ready -> u_slice0/out_ready   -22.8 ps

These paths spend nearly all their time inside the slice, so the figures
above hold only for the slice views of this run.

Not run or not passed
---------------------

The whole sign-off passed lock, size, design, rtl, equiv, bench, coverage,
placement, lvs, grid, routing, parasitics, electrical, slack, corners,
clocks, constrained, exceptions and sdc. Its deck had checked 62 of the 405
drawn windows when this record was written, and these found markers of
rules beyond those of stock blocks, all in the spine and the foot near the
banks and the notch (for example ``M4.W.5`` at 255.5, 217.3 um and
``GCUT.AUX.1`` along the slices' east edge at x = 205.2 um):

==============  =======
Rule            Markers
==============  =======
V1.M2.EN.2      32
M4.W.5          24
GCUT.AUX.1      17
M5.W.5          10
M2.A.1          4
M3.A.1          2
M6.W.5          2
==============  =======

Power and IR drop did not run, because the workload fails on the final
netlist (no packet checked before the 600 us watchdog). The same tests fail
on the synthesized netlist in the gate-level simulation, before any layout
step, so the cause lies ahead of placement. Structure fails on five unread
APB inputs (``apb_paddr[1:0]``, ``apb_pprot[2:0]``) and crossings on 89
crossings that the sign-off configuration does not list yet. The level check
needs a passing whole run of the slice on the same GDS and RTL, which does
not exist yet.

