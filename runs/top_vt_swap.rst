Threshold swap on the routed top
================================

The release run of commit ``9d564ad`` (``release_1_0_9d564ad.rst``) left
the top 9.9 ps short of setup at SS on one path, ``in3_pkt_valid`` into
``u_slice3/in_pkt_valid``. This record gives the cause and the fix, an ECO
stage on the routed top, and the runs that judged it before the second
release run.

The path
--------

The 355 ps input budget counts from the mean clock arrival at the top's
registers (556.5 ps at SS in that build, 591.6 ps with the 5% late derate
on the launch side). From the port, three LVT ``BUFx12f`` cells carry the
signal about 300 um down the spine to slice 3's pin, on M6 and M7 as
``flow/encap/ingress.tcl`` keeps it. Port to pin took 146.3 ps in the
sign-off's timing, against 137.6 ps in the layout of ``f622d79`` that had
passed.

The flow had already seen the path: its last repair on extracted wires
(``route_repair`` with a 15 ps setup margin) ended at -2.4 ps, 7.5 ps more
hopeful than the sign-off's extraction. That repair had nothing left to
use: the buffers were the largest in the flow's libraries and already LVT,
and the wire could not be shortened without placing the top again.

What the fix does
-----------------

A stage after detailed routing, ``flow/encap/vt_swap.tcl`` (``make
encap-vt``, ``build/gtpu_encap/6_vt.odb``), times the routed top on its own
extraction at SS and FF, takes every setup path with less than 20 ps of
slack, and swaps each LVT or RVT buffer and inverter on it for its SLVT
twin. An SLVT cell's abstract differs from the LVT cell's only in its
threshold layers (``LVTN``/``LVTP`` against ``SLVTN``/``SLVTP``; pins,
obstructions and size are the same), so no cell moves and no wire is
touched. The stage lists each swapped cell in
``reports/6_vt_swaps.rpt``, times both corners again, and stops the flow
on a setup or hold miss, or on more than 200 cells to swap. The final
stage then writes the database, DEF and netlist from ``6_vt.odb``.

It swapped 26 cells: the three ``BUFx12f`` of ``in3_pkt_valid``, the
input buffers of ``out0_ready`` and ``out1_ready``, and the buffers of six
more ingress paths of slice 3 (``in3_pkt_data[239]`` and ``[178]``,
``in3_desc_data[60]``, ``[23]`` and ``[3]``, ``in3_desc_empty[3]``). That is 0.1% of the
top's 21,910 placed cells, against the specification's 25% ceiling on
SLVT cells. Every later step that reads the top now reads the SLVT cells'
abstract, Liberty (buffers and inverters) and models: the final stage, the
top's hand-off views and the revision tops' views, the pictures, the
layout streams (with the kit's SLVT cell stream), flat timing, clock
spread, the scan check and the gate-level bench.

Runs
----

The top was built again to ``6_route.odb`` under ``024d66f``; that
database is bit-identical to the release build of ``9d564ad``, which
shows the top's flow repeats exactly with its pinned thread counts. The
swap and the final stage then ran on it.

===========================================  ==================  ===================
Figure                                       Before the swap     After the swap
===========================================  ==================  ===================
Flow, setup WNS at SS (own extraction)       -2.4 ps             +13.6 ps
Flow, hold WNS (both corners)                +10.9 ps            +10.9 ps
Sign-off ``slack``, setup at SS              -9.9 ps             +6.1 ps
Sign-off ``slack``, hold at FF               +10.3 ps            +10.3 ps
``in3_pkt_valid``, port to slice pin (SS)    146.3 ps            130.6 ps
Cell area                                    2,722.9 um2         2,722.9 um2
===========================================  ==================  ===================

The sign-off figures come from ``signoff run signoff/gtpu_encap.toml
--only slack,electrical,placement,routing,lvs,clocks`` on that build:
placement, lvs, electrical and clocks passed, and slack failed only on
its pending row, which no longer named a miss; the run was stopped before
its routing check ended. ``--only placement,slack --record`` on the same
build then renewed the top's cell area and slack in ``signoff.csv``
(``06594e3``). Before the stage was written, a timing session outside the
flow read the release build with the sign-off's own SS parasitics, swapped
the same path's buffers by hand, and read -10.1 ps before and +5.8 ps
after.

On the swapped build, ``make check-clocks CLOCK_LEVEL=gtpu_encap`` and
``make check-gatesim GATESIM_NETLISTS=final`` (directed and register runs
on the final netlists) passed. ``--only drc`` on the same build, beside the
release run, passed: no violation beyond the 13 rules that stock blocks
break too, on the 405 of 2,024 windows that the sign-off draws (57 minutes
on six cores).

What it leaves
--------------

The path keeps 6.1 ps at SS. Its three buffers are now the fastest cells
the kit has at that size, so the next step, if the path is to gain more,
is a placement that shortens the run down the spine, not a repair.
