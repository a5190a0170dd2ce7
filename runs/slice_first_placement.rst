Slice, first placement at full size
===================================

This run took the slice from RTL to a legal placement with stitched scan
chains, at the real clock (888.8 ps) and with every macro. It fixed the
outline and the partition budgets.

Outline
-------

The floorplan script measured 4,171 um2 of cells, with every register at
the area of its scan twin, and 5,328 um2 of macros. At 46% over the core and
384 rows this gives a core of 199.584 x 103.68 um, 5.6 um wider than the
first cut of 194 um. After taps and placement repair the utilization is 48%.

Budgets
-------

The first synthesis gave the lookup, configuration and status ports 400 ps
outside the slice. Its estimate missed the clock by 119 ps, and the worst
paths ran from ``rst`` and ``cfg_addr`` into the slice's registers::

    Endpoint u_align.in_ready_q$_SDFF_PP0_/D, slack -187.8017
    Startpoint rst, rising edge of clk
    Endpoint u_cfg.cfg_rdata[9]$_DFFE_PP_/D, slack -149.9264
    Startpoint cfg_addr[0], rising edge of clk

The top needs only about 185 ps on these register-to-register paths (the
derivation is in the slice partition budgets), so we gave it 250 ps. The
miss fell to 35 ps. With the ingress readys registered in the RTL the
synthesis estimate met the clock.

Placement
---------

=========================================  ============  ============
Figure                                     Synthesis     Placement
=========================================  ============  ============
Cells (without taps)                       22,138        25,331
Registers (scan flops after the swap)      7,081         7,081
Cell area, um2                             3,655         4,531
Setup WNS, ps                              met (est.)    +35
Setup TNS, ps                                            0
Hold WNS, ps                                             +37
=========================================  ============  ============

The worst setup paths at placement are these (clock ideal, SS, 5% derates,
27 ps uncertainty):

- ``out_ready`` (480 ps outside) to ``u_align.out_data[*]``, +35 ps. The
  ready fans out through six buffer levels to the hold multiplexers of all
  256 data registers.
- ``u_fixup.x3_s6[15]`` to ``u_xbar.g_slot[*].udp_csum[0]``, +49 ps, through
  three full adders of the checksum's carry (about 230 ps) and twelve
  gates of select and fold logic (about 440 ps).
- ``in_pkt_valid`` (505 ps outside) to ``u_align.in_ready_q``, through a
  full adder of the FIFO count.
- Outputs are registered and have over 100 ps to spare.

The four chains hold 1,770 or 1,771 flops each and were traced whole after
placement repair. The netlist after stitching was proved equal to the RTL
with ``scan_en`` held low.

Not checked
-----------

There is no clock tree yet, so clock gates, skew and the port registers'
spread were not timed, and hold at the fast corner was not run. Nothing is
routed. The SRAM figures rest on their single typical view, with a 10%
derate, and are estimates.
