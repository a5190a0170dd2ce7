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
each output.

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
