Slice: first route
==================

The placed slice (``gtpu_slice``) was taken through the clock tree, repair,
global and detailed routing, fill and the layout stream by ``make gds
route-picture slice-views``. Each stage ran in one to two minutes on six
threads, and detailed routing took 11 seconds.

Clock tree
----------

The tree is built of ``BUFx12_ASAP7_75t_L`` with a skew bound of 20 ps and a
slew aim of 60 ps, and clock wires are estimated on M5. The SRAM clock pins
are taken off the clock while the tree is built. Each SRAM then gets a buffer
of its own, fed from the net that feeds the nearest ungated leaf, so it is
clocked with the registers and adds no load to them.

Two first attempts at hanging the SRAMs were wrong. Hanging them straight on
the nearest leaf put ``u_tmpl_lo`` behind the clock gate of ``u_cfg``, which
changes the logic, and once gated leaves were excluded the extra load made
that leaf's port registers 39 ps late against the 30 ps that the budgets
allow.

================================  ===========  ===========
Figure (estimated wires, SS)      After tree   Global route
================================  ===========  ===========
Insertion delay of the tree       269-291 ps   --
Register latency spread           34.5 ps      57.6 ps
Port registers from the mean      21.7 ps      22.4 ps
================================  ===========  ===========

On extracted wires the register latency is 181 to 218 ps at SS (100 to 121
ps at FF), and the port registers lie within 23.0 ps of the mean at SS and
13.2 ps at FF.

Timing
------

Setup is repaired at SS and hold at FF with both corners loaded, 15 ps of
setup margin and 10 ps of hold margin at the tree, 10 and 8 at global route,
and 10 and 15 after detailed routing, where the repair works on extracted
wires.

===================  ==========  ==========  ==========  ==========
Stage                WNS SS      Hold (all)  TNS setup   TNS hold
===================  ==========  ==========  ==========  ==========
placement (ideal)    +41         +38         0           0
tree, before repair  +3          -38         --          --
tree, repaired       +7          +10         0           0
global route         -66         -17         --          --
global route, rep.   +23         +10         0           0
routed, repaired     +41         +15         0           0
final extraction     +71         -19         0           -215
===================  ==========  ==========  ==========  ==========

The final report extracts every net exactly and finds hold at FF missed by up
to 19 ps at the inputs of ``u_chain.u_ram``, where the repair's own selective
extraction read +15 ps. That difference is not yet understood.

Routing
-------

The first detailed route stopped with no access to 2,141 macro pins, because
the macros stood flush with the core edge and their M4 pins fell 18 ps off
the M4 tracks. The floorplan now moves each macro by less than one track so
that its pins lie on them, and it parts the back-to-back FIFO macros by
0.1 um, since their obstructions broke metal spacing at 0.01 um.

Global routing ends with 786 gcell edges over the adjusted capacity (a
quarter held back on M2 to M6), all with free tracks, mostly over and
between the template macros. Detailed routing then finished with no
violation, the checker found 0 markers and ``check_wiring`` no fault. The
technology LEF has no antenna rules, and ``check_antennas`` found nothing.
Every row gap is filled with plain fillers of both Vt flavours (338,686
cells), and taps stay.

Left open
---------

* Hold at FF on the SRAM inputs by the final extraction (-19 ps).
* The sign-off's results are in the section below, as far as they ran.
* The top's own view rule writes the same abstract and Liberty files from the
  final database, so the last one to run wins.
