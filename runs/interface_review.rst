Interface page against the RTL
==============================

We read the interface page, and the specification's table of the top's
units, against the RTL of both revisions. The ECO patches change only
``u_ext`` and ``u_fixup``, and none of the points below lives there except
the last, so each holds for the base and for ``eco2`` alike. Two sentences
of the interface and one row of the specification were wrong, and nine
points were left open. In every case the design serves a user as it is, so
only the documents changed: no RTL, constraint, flow or testbench change,
no new test and no layout run. The sign-off figures of release 1.1 stand.

What was wrong
--------------

When a length error is counted. The page said "when the slice has taken the
whole payload". ``u_align`` raises ``stat_len_err`` on ``done``, which needs
both the read of the packet's end beat and the push of its last payload beat
into the two-beat queue in front of the egress. With ``outN_ready`` held low
that queue stays full, so the count waits for the egress, and a SNAPSHOT
taken meanwhile holds fewer length errors than the page promised. The count
is never lost or doubled. The page now gives the earliest and latest moment.

The staging register after ``rst_n``. The page listed what ``rst_n`` clears
and what keeps its contents, and the staging words are neither. They have
no reset, and their clock gate opens during reset (the wrapper ORs the
reset into the enable), so each word loads ``cfg_wdata`` of its slice, a
register without reset that holds the data of the last access forwarded to
that slice. The page now says that they hold no defined value and that
software stages a whole image before its next MEM_CMD write. This is the
ground on which the testbench README gives mutant top 9 as surviving.

Reset synchronizers. The specification's row for ``u_reset`` said the
``clk`` reset was pipelined to each slice. ``gtpu_reset.sv`` has a two-flop
synchronizer for each slice, one for the top's units followed by a register
stage for each unit, and one for ``presetn``. The row now says so.

Points that were open
---------------------

=================================  ==================================================  ============================
Point                              What the RTL does                                   Where the page says it now
=================================  ==================================================  ============================
MEM_CMD and DRAIN after ``rst_n``  ``mem_cmd`` and ``drain_pending`` are reset         ``rst_n`` alone
Snapshots after ``rst_n``          the snapshot registers load zero during reset       Counters, ``rst_n`` alone
Unused template and chain bytes    bytes ``T`` to 59 and chain bytes from ``C`` never  Template, Extension chain
                                   reach a lane; CONTAINER only places the QFI/RQI
                                   octet, which needs PRESENT
MEM_CMD read-back                  returns ``mem_cmd & 0xFF07``                        Template and chain access
Access under way at ``rst_n``      ends as usual if its acknowledge had reached the    ``rst_n`` alone
                                   ``pclk`` synchronizer, else with ``apb_pslverr``
Length of an access                derived below                                       Registers
When a drop is counted             at the descriptor's pop with a context not valid,   Counters
                                   derived below
Framing error against its clear    ``error <= (error & ~wdata) | desc_error_q``, so    Where requests meet
                                   an error of the clear's cycle is kept
First ECO, longer container        the PPI octet and three zero octets go right after  ECO provisions
                                   the QFI/RQI octet; TS 38.415 puts optional fields
                                   there and the padding at the end
=================================  ==================================================  ============================

Two of the nine are less simple than they look. An access
under way when ``rst_n`` falls does not always end with ``apb_pslverr``. If
the acknowledge rose and a ``pclk`` edge caught it before the synchronized
reset cleared it, three or four ``clk`` cycles after the fall, the access
ends as usual, so the page gives both outcomes. The ``rstn`` run already
accepts both ("pslverr or the right data"). A bound on the drop count that
starts from the packet directly ahead does not hold. The payload reader
keeps the lengths of at most four popped packets, and a drop leaves the
intake only while that queue has room. Four drops ahead whose payloads have
not arrived, or one unsent packet ahead held by the egress with three drops
behind it, keep the queue full for as long as they wait. The page therefore
starts the bound from the last of three events: the descriptor taken, the
whole packet ahead taken, and every packet ahead sent or counted as a drop.
Both cases come from reading the RTL and were not simulated.

Bounds
------

APB access. On the ``clk`` side the longest access is a TBL_CMD that loses
the bank to the four slices. From the rise of the request: two or three
edges of synchronizer, one to start the access, one for the register block,
one to raise the table request, up to four lost arbitrations, the grant, two
response registers, the register block's done, the crossing's acknowledge
state and the acknowledge register, 16 edges or 14.2 ns at 888.8 ps. A
MEM_CMD read waits for at most three cycles of datapath reads (three
template slots, and a slot is released no earlier than five cycles after its
allocation) and takes 15. On the ``pclk`` side, with the setup phase ending
at edge 1, the request rises at edge 2. An acknowledge that rises within
20 ns of the request is caught at edge 4, or at edge 5 after metastability, seen at edge 6,
turned into ``apb_pready`` at edge 7 and taken at edge 8. The access phase
is therefore at most seven cycles. Back to back, the acknowledge falls within
five ``clk`` cycles of the request's fall, well before the next setup phase
ends, so the next access never waits for it.

The first access after ``presetn`` waits longer. The APB slave leaves reset
two or three edges after ``presetn`` rises, and its acknowledge synchronizer
resets to 1 and needs two more edges to fall. With the setup phase in the
first cycle of ``presetn`` high, the request rises at edge 5, or 6 after a
late release, and the same crossing as above ends the access by edge 12, so
its access phase lasts at most eleven cycles.

Counters. We take a packet ahead as finished when every packet ahead has been
sent or counted as a drop and the slice has taken its whole payload. The
lookup of the next descriptor then issues within one cycle, since all
earlier lookups have answered and returned their credits, and its context
is back within 7 cycles plus 4 lost arbitrations. It pops one cycle later
and reaches the counter two cycles after that, 15 cycles in all. The payload
reader has at most 64 beats of earlier packets to read and throw away, one
a cycle, and no push waits for the egress, so its length queue is empty
after 64 cycles. The drop then pops in the next cycle and is counted two
cycles later, 67. A length error is counted at the end of the same reading,
two cycles after ``done``, so at most 66 cycles after the packet has been
taken whole and its last beat sent.

Probe runs
----------

A one-off monitor, bound into the bench and not part of the repository,
measured the access phase of every APB access and the cycles from the last
of the conditions above to each counter's increment. It ran the directed,
errors, config, backpressure, presetn and registers runs with seeds 1 to 3,
and the hotbank, workload and rstn runs with seed 1, all with
``+pclk_ns=10 +period_ns=0.8888`` in Verilator 5.046 on the RTL of
``80b1b97``. Every run ended with BENCH PASS. The monitor sees a counter one
cycle after it changes, so its cycle figures may be one high.

=============================================  ===============  ==========================
Figure                                         Longest seen     Bound on the page
=============================================  ===============  ==========================
Access phase (TBL_CMD, config seed 1)          6 cycles         7
Access phase, first after ``presetn``          8 cycles         11
Drop after its three events (errors runs)      13 cycles        67
Length error after taken whole and sent        18 cycles        66
(directed runs)
=============================================  ===============  ==========================

Most drops and length errors were counted before all their events had
happened, as the page allows (config seed 1: 660 of 662 drops). No run
holds the egress with drops queued behind it, or reads 64 beats of a cut
packet after its last beat has left, so the counter bounds are met with a
wide margin here and rest on the derivation.

What was not checked
--------------------

- The testbench checks none of the new bounds. Its README, held equal to
  its locked copy by ``signoff lock``, lists them among what it does not
  check, and its paragraph on mutant top 109 says that the interface bounds
  the access phase only from above. That mutant only shortens a MEM_CMD
  read, so it survives the upper bound.
- The length-error case with every ``outN_ready`` held low, and the two
  cases against a drop bound from the packet directly ahead, were found by
  reading the RTL and were not simulated here.
