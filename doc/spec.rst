GTP-U encapsulation engine: specification
=========================================

The engine sits between the packet buffer and four 200G egress MACs of the
user-plane gateway. For each downlink packet it prepends an outer IPv4 or
IPv6 header, a UDP header to port 2152 and a G-PDU header with its chain of
extension headers, as 3GPP TS 29.281 describes. It has four identical slices,
one for each egress port, and a top level that holds the session table, the
APB registers and the counters. Everything runs on ``clk`` at 1.125 GHz
except the APB slave, which runs on ``pclk`` at 100 MHz.

The ports, formats and registers are given in the interface page, and the
slice partition's own ports in the slice ports page. This page explains how
the engine is built and derives its main sizes and margins.

Levels and names
----------------

==============  ==================================================  =================
Level           Contents                                            Planned cells
==============  ==================================================  =================
``gtpu_encap``  L-shaped top: lookup, APB, registers,               about 16,000 own
                counters, reset and four slice instances
``gtpu_slice``  one slice partition, hardened once and              about 26,100
                placed four times (``u_slice0`` to ``u_slice3``)
==============  ==================================================  =================

=========  ==================================================================
Item       Value
=========  ==================================================================
Clocks     ``clk`` 888.8 ps, ``pclk`` 10 ns, asynchronous to each other
Modes      ``func``; ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` at 1)
Resets     ``rst_n`` for ``clk``, ``presetn`` for ``pclk``, active low,
           asynchronous at the pins, synchronized inside
Corners    SS (0.63 V, 100 C) for setup, FF for hold, TT for power and IR drop;
           5% OCV; uncertainty 27 ps for setup and 8 ps for hold
=========  ==================================================================

How a packet goes through a slice
---------------------------------

Data flows from east to west. A descriptor arrives first, or at the latest
with the first beat of its packet, and the slice does the following:

#. ``u_intake`` checks the descriptor's framing and puts it in an 8-entry
   queue. It sends the session index to the top as a lookup request, in
   order and under credits, and keeps the descriptor until its context
   comes back. Lookups run up to eight packets ahead of the egress.
#. The context (TEID, template index, valid) arrives six cycles after the
   request when the banks are free. The slice then reads both template
   halves (``u_tmpl_lo`` and ``u_tmpl_hi``, the same address) and the chain
   word (``u_chain``) in one cycle.
#. ``u_fixup`` spends two cycles on the lengths and checksums. The IPv6 UDP
   checksum is a carry-save tree of the ten terms of the interface page, with
   room for one more row.
#. ``u_ext`` writes QFI and RQI into the PDU Session Container of the chain.
   The chain is kept in two segments around the container's next-type octet.
#. ``u_xbar`` builds the header beats, one a cycle. Each output byte lane
   takes the template byte of its own lane or one of 32 source bytes (chain
   bytes, TEID, lengths, checksums, container octets, next type). The
   selects for a beat are decoded one cycle ahead into registered one-hot
   vectors, replicated for each group of eight lanes.
#. ``u_align`` holds the payload in a 64-beat FIFO (``u_fifo0`` to
   ``u_fifo3``, 64 bits each) and rotates it by ``H mod 32`` behind the last
   header byte. The last header beat is merged with the first payload bytes.

Header length is ``H = T + C`` and a packet takes ``ceil((H+P)/32)`` beats.
Because ``T`` may be odd and ``C`` is any multiple of 4, the datapath never
assumes any alignment of a field.

Timing loops
~~~~~~~~~~~~

The byte offset of the payload is a loop from the empty count through the
select decode to every crossbar select, so it must be kept out of the cycle.
The rotate amount is fixed for the whole packet and known at least two
cycles before the first payload beat, so it is decoded into registered
one-hot selects. The empty count of the last input beat only feeds a
comparison with the descriptor's length: a short packet is padded with zeros
and a long one is cut, and both count a length error.

Throughput
~~~~~~~~~~

A slice sends 32 bytes a cycle, 288 Gb/s at 1.125 GHz, for a 200G port. The
shortest packets (``H = 44``, ``P = 20``) take two beats, so the lookup
path must deliver one context every two cycles. With a latency of six cycles
that needs three lookups in flight, and the slice allows eight.

A bank serves one entry a cycle. Lookups of one entry from several slices
are merged into one read, so only distinct sessions that share a bank slow
the slices down. In the worst case, four slices sending two-beat packets to
four distinct sessions of one bank, each slice gets a context every four
cycles. That is 281 Mpps a slice, still above the 245 Mpps of 64-byte IP
packets on a 200G Ethernet line (102 bytes a packet on the wire).

Top level
---------

=================  ==========================================================
Unit               Job
=================  ==========================================================
``u_lookup``       per-slice request pipeline and a four-entry queue at the
                   banks, one round-robin arbiter per bank, four banks of
                   2048x39 (bank = session bits 1:0), response pipeline,
                   credit return, the sweep after reset
``u_apb``          APB4 slave on ``pclk``, crossing to ``clk`` by a
                   four-phase handshake with held data
``u_regs``         every register on ``clk``
``u_counters``     packet, byte, drop and length-error counters per slice,
                   with snapshots
``u_reset``        a two-flop synchronizer of ``rst_n`` for each slice, one
                   for the top's units with a register stage for each unit,
                   and one of ``presetn`` for the APB slave
=================  ==========================================================

Lookup latency
~~~~~~~~~~~~~~

Without contention a lookup takes six cycles from the request at the slice's
port to the context at its port, against the limit of ten:

====  ===================================================================
Edge  Register
====  ===================================================================
1     request register at the inner corner of the L
2     queue register at the banks
3     arbitration and bank address (the bank's input register)
4     response register after the bank data
5     response register at the inner corner
6     context at the slice's port (its input register takes it at edge 7)
====  ===================================================================

The slice's own request register comes before edge 1. Each slice's requests
are granted in order, so responses return in order and carry no tag. A
bank's arbiter takes the four slices and the APB table port in round-robin
order, and grants every other slice whose oldest request is for the winner's
entry in the same cycle.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

Every register is on ``clk``, so each APB access crosses. The ``pclk`` side
holds the address, data and direction steady and raises a request, which
the ``clk`` side takes through a two-flop synchronizer. The ``clk`` side
does the access, holds the read data and the error bit, and raises an
acknowledge, which returns through another synchronizer. Each side waits for
the other's signal to fall before a new access, so a reset of either side
alone ends the access whole or not at all. The held read data and its error
bit have no reset, so a ``rst_n`` during a read can't turn it into a read of
zero.

Floorplan
---------

The die is an L inside a box of ``W x H``. The packet buffer's queue manager
fills the north-east notch of ``W/2 x H/2``. The four slices stand in a
column along the west edge, slice 0 at the north, each with its egress on
its west edge and all other pins on its east edge. A spine about 20 um wide
runs along the slices' east edges, and the top's foot fills the south-east
quadrant.

==========================================  ===========================  ==============================
Item                                        Plan                         First synthesis and floorplan
==========================================  ===========================  ==============================
slice cells after synthesis                 about 26,000                 22,138 (7,081 registers)
slice cells placed, taps aside              not planned                  25,331
slice cell area at scan-flop size           about 3,800 um2              4,171 um2
slice macros                                5,452 um2                    5,328 um2 (as placed, LEF size)
slice core at 46% (cells and macros)        194 x 103.68 um              199.584 x 103.68 um (384 rows)
top's own cells after placement             about 16,000                 16,314 (10,657 after synthesis)
channels between slices                     6 um, 12 um at most          5.94, 6.48 and 5.94 um
box ``W x H``                               about 440 x 434 um           451.0 x 435.24 um
L area                                      about 143,000 um2            147,223 um2
top banks                                   4 x 3,387 um2                4 x 3,387 um2
==========================================  ===========================  ==============================

The first synthesis sets the planned sizes above. ``CHAIN_BYTES`` is 12, the
larger of the two sizes that the chain word allows, because the slice came
out below its planned 26,000 cells even so. The slice holds more registers
than the 5,000 first estimated (7,081), mostly the three template slots
that keep minimum packets at one beat a cycle, and fewer gates, because the
crossbar and the rotator each shift in two registered one-hot steps (by
eights, then by ones) rather than in one 32-way select. The top's own logic
is smaller than estimated, since its counters and lookup pipeline need no
more.

Slices 0 and 1 face the notch's west edge across the spine. The ingress of
slices 2 and 3 enters on the west end of the notch's south edge and runs
down the spine. The banks stand in the foot near the inner corner, pins
facing the arbiter logic, so the corner is at most about 185 um from any
slice's lookup pins (75 um for slices 1 and 2). APB, clocks and scan pins
are on the south edge below the spine and foot. A column of about 5 um along
the west edge holds the top's output buffers and carries its own supply
strap pair.

Inside a slice, the macros sit flush with the north and south edges with
their pins facing the logic: the FIFO register files beside the packet
input, the chain and template macros beside the header path, and the
crossbar, rotator and output register as a byte-lane array in front of the
egress pins, in pin order. Each macro has a halo wide enough for five hold
buffers on each input. The crossbar region is placed at a lower density
than the rest, because it is wire-bound on M2 to M6. Slices are placed R0
or MX, never turned.

Clocks, power and scan
----------------------

``clk`` enters on the south edge below the spine, runs up to the inner
corner and branches there to the four slices' clock pins (middle of the
east edge) and to the foot, so slices 1 and 2, and slices 0 and 3, are at
equal distances. Each slice builds its own tree, and the top balances its
registers and the banks to the slices' insertion delay. ``pclk`` only
reaches the APB slave near the south edge.

The tree builder takes the slices' insertion from their timing views, which
are written one corner a session from the routed slice with extracted
wires. These views already carry the slice's own 5% derates in every arc
(the setup arc of ``out_ready`` is 50 ps with them and 23 ps without), so
the top's constraints give the slice instances no second derate. Once the
tree is built, each slice's clock pin is held back by a small buffer, at
most two steps and about 20 ps at SS, because the egress readys into the
slices have less slack than the egress data out of them. The slices'
registers then trail the top's by about 20 ps, within the 30 ps that the
port registers may lie from their common mean.

The slice's grid has M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top adds M7 straps over everything, joined to
the slices' M6 and to its own M5 and M6, and its supply pins are these M7
straps. Slices route to M6 and the top to M7. The static IR-drop limit of
3% per rail is shared as 2.0% in the slice and 1.0% at the top, because the
drops of the two levels add. Each 2048x39 bank counts 2 mW and every other
macro 1 mW.

The top's M7 pitch over the slices follows from the slices' current. A
slice draws about 49 mW in its own workload run, or 70 mA on each rail,
which its 24 M6 straps of a rail share at about 2.9 mA each. An M6 strap,
0.288 um wide at 0.38 ohm per square, has 1.32 ohm/um. Over the slices the
top's M7 straps (0.544 um) stand 5.4 um apart, so every M6 strap meets a
via array of 4 x 7 V6 cuts (0.29 ohm) every 5.4 um along its length. A
strap that draws its current evenly along its 200 um then loses at most
(2.9 mA / 200 um) x 1.32 ohm/um x (5.4 um)^2 / 8, about 0.07 mV, between
two arrays. The drop analysis is harsher: it feeds each M6 strap's whole
current in at the slice's centre line (x = 105.246 um), as its current
file shows. So a VDD and a VSS strap stand 0.52 um either side of that
line, and the expected drop is the M6 stub of about 0.5 um (0.6 ohm) and
one via array, (0.6 + 0.29) ohm x 2.9 mA, about 2.6 mV or 0.4% of 0.7 V.
The same sum for the first grid, with M7 straps 21.6 um apart and the
nearest 5.8 um from the centre line, gives 2.4%, which is what that grid
read. East of the slices the M7 pitch stays 21.6 um, which leaves the
spine's M7 tracks to the ingress runs.

Every flop has a synchronous reset or none, so each becomes an SDFH scan
flop without a mux. ASAP7's SDFH has only QN, so the chains invert. Clock
gates are ICG cells behind a wrapper whose test enable is ``scan_en``, and
the wrapper ORs the reset into the enable so that a gated flop still sees
its reset. Each slice has four chains on ``clk`` (``scan_in[4N+3:4N]`` to
``scan_out[4N+3:4N]``); the top has three on ``clk`` (16 to 18) and one on
``pclk`` (19). No chain ends on a synchronizer's first stage, and
``scan_en`` has a buffer tree.

Cells are LVT and RVT, and SLVT is allowed on at most 25% of the cells.
After routing, each level's LVT gates that have setup slack to spare become
their RVT twins, which leak less and have the same abstract, so nothing
moves; registers, clock gates, the clock tree and the slice's port
buffers keep their cells. The slice keeps every path at 10 ps, the margin of its repair
on extracted wires, and the top at 30 ps (see below).

Layout cells and margins
------------------------

The layout adds cells to what synthesis writes: registers become scan
flops, and the layout adds the clock tree, port buffers, repeaters and
repair buffers, hold buffers and tie cells. ``make count-cells`` counts each
level's placed cells in these classes. Release 1.0 placed 30,630 cells in
the slice and 21,910 of the top's own, against the planned 26,000 and
16,000; 5,011 of the slice's were hold buffers, and 4,434 of the top's were
repair buffers that no limit asked for. The flow now keeps out what no
limit asks for, and release 1.1 places 26,080 cells in the slice and 15,195
of the top's own, 119,515 in all. The slice's planned size is therefore
about 26,100, not 26,000: what holds it there is its 1,171 hold buffers,
558 of which the repair after global routing adds to bring endpoints that
already meet hold up to the 4 ps margin derived below. The top's own plan
of 16,000 stands.

- The placer's timing passes keep no buffers
  (``-keep_resize_below_overflow 0``). In the slice those passes had left
  a scan enable tree of 447 small buffers and buffered nets that later
  repair buffered again; at the top they left 3,271 buffers on 1,830 nets
  with the wire-length cut below. The repair after placement builds what
  the limits need, the scan enable's tree included.
- Each slice's scan chains are put in the order of the clock tree's leaves
  once the tree is built: the flops on one leaf follow each other, and the
  leaves follow the serpentine of the chain's band. A shift path from one
  flop's ``QN`` to the next ``SI`` has almost no delay, so skew between two
  leaves failed hold there. Each chain keeps its flops, so its length and
  its ends stay.
- Each SRAM is clocked from one tree level above the leaf nearest to it.
  The SRAMs' inputs want 50 ps of hold at FF, which at the leaf's own
  clock took about 1,100 delay cells; their setup at SS keeps more than
  80 ps.
- Tied macro pins share a tie cell, eight to one, along the macro's edge;
  each register file's write mask had a tie cell for each of its 64 pins.
  The shared ties are kept under dont_touch, since later repair would part
  them again.
- The slice keeps the slew of its outputs under 250 ps (an SDC limit), so
  that the top's wire beyond each pin and the 5% that the slice's views add
  stay under the cells' 320 ps. Without that limit an output buffer drawn
  146 um away from its pin left 352 ps at SS.
- At the top, repair buffers nets for slew, load and wire length only, and
  not against crosstalk on nets into or over the slices, which no limit of
  this block asks for; the repair after global routing keeps 10% of each
  slew limit in hand, for the slices' outputs on long top wires. Wires are
  no longer cut every 60 um for length alone: with the cut, setup at global
  route was no better, and timing repair buffers the runs that need it.
  Every port keeps its buffer through repair, since the sign-off wants a
  buffer at each port that switches.

Margins by stage
~~~~~~~~~~~~~~~~

The sign-off already applies the 8 ps hold uncertainty. The flow's hold
repair aims above it by a margin that covers how much better the flow's
wire model of the stage reads hold than the sign-off does. On the final
layouts of release 1.0, each endpoint's hold slack at FF was read under the
flow's placement estimate, its global-route estimate and its own
extraction, and compared with the sign-off's own figure for the same
endpoint (``make stage-slack``). Over the endpoints within 30 ps at
sign-off (6,225 in the slice, 2,516 at the top), the flow read hold better
than the sign-off by (ps):

=========================  ==========================  ==========================
Wire model                 Slice: median, p99, most    Top: median, p99, most
=========================  ==========================  ==========================
Placement estimate         +0.2, +6.2, +30.8           +0.4, +3.7, +7.2
Global-route estimate      +0.3, +5.6, +14.0           +0.5, +5.7, +16.0
Flow's extraction          +0.5, +2.3, +4.0            +0.4, +2.0, +3.7
=========================  ==========================  ==========================

The repair on extracted wires is the last one, and its extraction read hold
at most 4.0 ps better than the sign-off, so its hold margin is 4 ps. The
repairs after the tree and after global routing aim at the same 4 ps. What
their estimates misread (up to about 6 ps at the 99th percentile) is left to
the repair on extracted wires, which reads within 4 ps of the sign-off; a
larger early margin only pads endpoints that the routed layout does not
need padded. Release 1.0 used 10, 8 and 15 ps in the slice and 10, 8 and
10 ps at the top.

Setup, read the same way at SS over the endpoints within 30 ps at sign-off:

=========================  ==========================  ==========================
Wire model                 Slice: median, p99, most    Top: median, p99, most
=========================  ==========================  ==========================
Placement estimate         -19.6, -12.9, -0.6          +32.1, +44.7, +44.7
Global-route estimate      -14.9, -8.2, -8.0           +6.3, +25.9, +25.9
Flow's extraction          -8.6, -6.1, -4.6            +17.0, +26.2, +26.2
=========================  ==========================  ==========================

The slice's flow reads setup worse than the sign-off everywhere, so its
setup margins (15, 10 and 10 ps) only leave slack at sign-off, and they
stay. The top's extraction reads setup up to 26 ps better than the
sign-off (its own repair keeps 15 ps and the threshold swap 20 ps, which
left 6.1 ps at sign-off in release 1.0), so the top's threshold recovery
slows no path below 30 ps in the flow's timing.

ECO provisions
--------------

Both late changes are planned into the base, because each may add at most
150 cells and move at most 1,000. Synthesis would remove storage that the
base never reads, and putting it back would cost about 100 cells. The
descriptor's PPP and PPI are therefore carried in the descriptor queue and
down the pipeline to ``u_ext``, ``u_fixup`` and ``u_xbar``, and the
template's spare flag to ``u_fixup``, with keep attributes in the RTL and a
register policy in synthesis that keeps them.

Carrying the bits was not enough for the first change. A patch of it on the
routed slice had to rebuild every adder behind ``C`` and the 4-byte move of
the chain's second segment, 542 cells in all. The base therefore also
carries the structure of that change: a kept register ``u_ext.paging``,
loaded with zero in the base, steers the second segment's move behind a
4-byte gap of zeros, the extra 4 in ``C`` and every length, and the paging
term in spare bits of two carry-save rows of the UDP checksum (0x0100 above
the next-type octet, 0x8000 and ``PPI<<5`` around the QFI/RQI octet). The
first change then only loads ``paging`` from PPP and the container flag,
raises the container's length octet and writes the PPI octet. The second
change ORs the spare flag into the select of the computed checksum.

No spare cells are placed. The slice starts at 46% and ends near 50% after
routing, so the changes' few gates find free sites beside their logic. Each
change is kept as an RTL patch in ``eco/`` with a script that applies it to
the routed database. The second change starts from the first one's routed
database. On the released base the first change adds 138 cells and the
second 2, and neither moves a base cell. Where a change needs setup slack
that the base's threshold recovery spent, its script returns the base gates
on its paths to LVT (four for the first change in release 1.1), which moves
nothing. Each new cell is first put at the
centre of its nets, counting other new cells once they have a place, since
a cell whose nets hold only new cells otherwise lands at the core's corner.
