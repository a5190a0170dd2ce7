Integration notes
=================

``gtpu_encap`` is delivered as a hard block with its GDS, LEF, Liberty for
the SS, TT and FF corners, netlist, SPEF and SDC. Its four slices are
hardened inside it, so the chip sees one block. This page lists what the
chip around the engine must provide and keep to.

Placement and pins
------------------

The block is an L. The packet buffer's queue manager fills the north-east
notch, and the engine's ingress pins stand on the notch's west and south
edges: slices 0 and 1 on the west edge of the notch, slices 2 and 3 on the
west end of its south edge. The egress pins are on the block's west edge,
each slice's in front of it, slice 0 at the north. APB, both clocks, both
resets and scan are on the south edge. The block routes up to M7 and
leaves M8 and above to the chip.

Clocks and timing budgets
-------------------------

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous to each other,
and no path between them needs a phase relation. The port budgets count
from the mean clock arrival at the block's port registers, which are held
within 30 ps of that mean across all four slices, so the chip can treat the
block's insertion delay as a constant for each interface.

==================  ====================================  ==============
Interface           Ports                                 Outside the block
==================  ====================================  ==============
Packet buffer       ``inN_*``, ready outputs included     355 ps
Egress MACs         ``outN_*``, ready inputs included     445 ps
APB                 ``apb_*``                             4.5 ns
Scan shift          every data port                       4.5 ns of 10 ns
==================  ====================================  ==============

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
each output. In the SDC a port delay counts from one register near the mean
of the top's own registers (the sign-off's ``at_mean_arrival`` helper), so
the SDC of each mode, as signed off, sources that helper from the sign-off
installation. The hand-off therefore also holds each mode's SDC resolved at
each corner (``LEVEL.MODE.CORNER.sdc``, below), in which every port delay
names its reference register's clock pin; these load with the netlist
alone. The register is the one nearest the mean in the hand-off's own
timing session, over the hand-off SPEF, and the sign-off's session, over
its own extraction, may pick another one near the mean. In the release 1.0
build of the base, timed in the hand-off's session, the two ``clk``
registers of the top arrive at most 2.4 ps apart (SS 2.3, TT 2.2, FF 2.4
ps, late arrivals), those of ``pclk`` at most 0.5 ps and those of the slice
at most 1.1 ps (a one-off probe, not a step of the flow), so a port budget
read from the resolved SDC can sit that much from the sign-off's.

Port buffers
------------

Every port of the block that switches has one buffer of its own between
the pin and the block's logic, and so does every such port of a slice
inside it. The sign-off asks for a buffer at each port that switches, and
the boundary needs one on both sides:

- Packet buffer (``inN_*`` inputs): the packet buffer drives each input
  with a ``BUFx2_ASAP7_75t_R`` (the budgets above), so each input must load
  it with a known, small pin capacitance, that of one buffer's input near
  the pin, and not with the logic and wires behind it. The ready outputs
  to the packet buffer are driven the same way as the egress outputs.
- Egress MACs (``outN_*`` outputs): each MAC input is 5 fF, and each output
  is driven by a known cell, a buffer in the column along the west edge, so
  the output's delay and slew into the MAC do not hang on the logic behind
  it. The ready inputs from the MACs are buffered as the ingress inputs.
- APB, reset and scan ports keep a buffer for the same reasons. The clock
  inputs get none, since their trees start at the pin.

In release 1.1 the base top has one buffer at each of its switching ports
and nothing else was kept at the boundary: buffers that the placer's timing
passes and the repairs against crosstalk had added beside them are gone
(``runs/area_recovery.rst``).

Clock insertion
---------------

The figures are the mean clock arrival at the registers in the sign-off of
release 1.1 (base levels), from the clock pin, with extracted wires and no
derate. A slice's figure counts from its own clock pin; ``eco2``'s slice
reads under 1 ps more, and a revision's top is the base top's layout.

==============================  =========  =========  =========
Clock pin                       SS         TT         FF
==============================  =========  =========  =========
``clk`` of ``gtpu_encap``       533 ps     399 ps     324 ps
``pclk`` of ``gtpu_encap``      178 ps     132 ps     106 ps
``clk`` of ``gtpu_slice``       302 ps     221 ps     176 ps
==============================  =========  =========  =========

Release 1.0 read 557, 423 and 347 ps for the top's ``clk``, and 292, 215
and 171 ps for the slice's.

Inside the top the slices' clock pins are held about 20 ps later than the
tree alone would put them, so that the slices' registers trail the top's
own by about that much (within the 30 ps that the port registers may lie
from their common mean). The egress readys have the least slack of the
ports, and this gives them part of the egress data's.

Hand-off views
--------------

In release 1.1, as in release 1.0, the views of every level come from a
layout that the release run judged: the base slice, the base top and
``eco2``'s slice sign off with ``--release``, and ``eco2``'s top, which is
the base top's layout with ``eco2``'s slice in each slice instance, also
signs off with ``--release`` (README, release section).

The threshold swap after routing (``flow/encap/vt_swap.tcl``, listed in
``build/gtpu_encap/reports/6_vt_swaps.rpt``) puts SLVT buffers on the
top's setup paths that keep less than 20 ps; in the release 1.1 build no
path needed one, so both levels hold LVT and RVT cells only. After it, LVT
gates with setup to spare become RVT at both levels
(``flow/vt_recover.tcl``; ``reports/6_vt_swaps.rpt`` of the slice and
``reports/6_vt_recovered.rpt`` of the top). The chip's own verification of
the block needs the kit's LVT and RVT cells.

``make handoff`` writes one folder for each delivered revision (the base
and ``eco2``) and level under ``build/handoff``, with a checksum list:

==================================  ===========================================================
File                                Contents and how it was made
==================================  ===========================================================
``LEVEL.gds``                       the layout stream: the router's DEF merged with the kit's
                                    cells (and, for the top, the slice's own stream in each
                                    slice instance); the SRAM macros are empty cells
``LEVEL.lef``                       the abstract, written from the routed database with the
                                    occupied layers blocked
``LEVEL_ss.lib``, ``_tt``, ``_ff``  timing views from the routed database with extracted
                                    wires, one corner a session, from the SDC without its
                                    port driver; the arcs carry the level's own 5% derates
``LEVEL_ss.spef``, tt, ff           extracted parasitics (one set of RC rules serves every
                                    corner in this kit)
``LEVEL.v``                         the routed netlist without fill and tap cells
``LEVEL.func.sdc``, ``.shift.sdc``  the constraints of each mode, as signed off; they source
                                    the sign-off's port-budget helper
``LEVEL.MODE.CORNER.sdc``           each mode's constraints resolved at SS, TT and FF
                                    (``flow/handoff_sdc.tcl``): read with that corner's
                                    Liberty, the routed database and the hand-off SPEF, and
                                    written back with every port delay's reference register
                                    named. A second session reads the written file alone
                                    and must find the same worst setup and hold slacks, of
                                    the whole level, of its input and output paths and of
                                    each clock, as the first. Each run also reads two bad
                                    copies of the functional SS file: without its reference
                                    registers it must give other figures, and sourcing the
                                    helper it must be refused. Figures and logs are kept in
                                    ``build/handoff/REVISION/LEVEL.sdc_check``
==================================  ===========================================================

A user of the top's Liberty view must give its instance no further derate,
as the top's own constraints do for the slices.

Supplies
--------

VDD and VSS enter the top on its M7 straps, which are its supply pins:
0.544 um wide, 5.4 um apart over the slices and 21.6 um apart east of them.
The slice's supply pins are its M6 straps, 0.288 um wide and 4.32 um apart,
which the top joins with 4 x 7 V6 arrays under every M7 strap.

Estimates
---------

The SRAM macros of both levels have a typical view only, with no layout.
Paths through them carry a 10% derate, and every power and IR-drop figure,
and the macros' share of each timing view, rest on those views and are
estimates.

Resets
------

``rst_n`` must be shared with the packet buffer's engine-side ports and the
MACs' framing. After ``rst_n`` the packet buffer may finish the packet it
was sending, which the engine drops, and must then start its descriptor and
packet streams at the same packet. Every packet whose descriptor was taken
before the reset is gone, and the packet buffer must not offer it again.
``presetn`` clears only the APB slave, and traffic goes on through it.

Software
--------

After ``rst_n``, software waits until STATUS.READY reads 1 (every access
ends with an error until then), loads the session table, the templates and
the chains, and then sets CTRL.ENABLE. Templates and chains survive a reset,
but the session table does not.

A template that is in use can be rewritten at any time, and each packet
carries either the whole old or the whole new one. To give a template to
another peer, software must first retire every session that uses it, and
make sure that no packet of those sessions still waits to read it:

#. clear VALID of each session that uses the template;
#. write DRAIN of every slice;
#. wait until DRAIN bit 0 reads 1 on every slice;
#. rewrite the template.

Without the drain, packets of a retired session that were looked up before
the VALID write can still be waiting while an egress is held, and would go
to the new peer with the old TEID.

Power
-----

The block has one supply pair, VDD and VSS, on its M7 straps. The static
IR drop inside the block is held to 3% of the supply, shared as 2.0% in each
slice and 1.0% at the top, counted from the M7 straps. The chip's own grid
above M7 comes on top of that.

Scan
----

``scan_en`` at 1 puts every flop into shift. There are 20 chains, four
for each slice (``scan_in[4N+3:4N]`` to ``scan_out[4N+3:4N]``), three at
the top on ``clk`` (16 to 18) and one on ``pclk`` (19). In shift mode both
clocks run at 10 ns. ASAP7's scan flop has only an inverted output, so the
chains invert and a pattern comes out complemented after an odd number of
flops.
