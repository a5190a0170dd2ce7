Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case they worked
through, its severity, the fix now in the design, and the test or run that
covers it. Bench runs are named as in the testbench's README
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - IPv6 template 2001:db8::1 to 2001:db8::2, TEID 0x12345678, chain ``01 00 49 00``, P = 20: the planned terms left out the TEID words, the QFI/RQI octet and the next type
     - the UDP checksum takes ten terms, the template holds zero TEID and next type, the chain word has a container flag
     - bench ``directed`` (IPv6, chains of 0 to 12 bytes), and the model's receiver-side check. The four missing terms add up to 0xB231 as the finding says; with UDP source port 2152, flags 0x34 and a zero payload the model gives 0xAB04 for the whole checksum, which the receiver-side sum confirms, so the finding's 0xD1E6 rests on field values it does not state
   * - R2
     - serious
     - four slices of two-beat packets on one bank reached 50% of their beats
     - the arbiter grants every slice asking for the winner's entry; the remaining limit for distinct sessions is specified
     - bench ``workload`` (efficiency at least 99%) and ``hotbank`` (recorded figures)
   * - R3
     - serious
     - a template written in two halves 0.5 us apart; about 280 packets read a half-new header
     - 512-bit staging, both template macros written in one cycle
     - bench ``config``
   * - R4
     - serious
     - ``rst_n`` alone: later packets paired with the wrong descriptors
     - ``rst_n`` shared with the packet buffer and MACs; the slice drops beats until a ``start``
     - bench ``rstn``
   * - R5
     - serious
     - the first ECO needed 165 to 205 cells, because synthesis removed the unread PPP, PPI and spare flag
     - PPP, PPI and the spare flag carried and kept in the base; each ECO measured by a dry run
     - ECO patches synthesized against the base, and each ECO's own sign-off
   * - R6
     - minor
     - egress budget of 416.8 ps looked short of 300 to 350 ps of insertion
     - port delays count from the mean clock arrival, port registers held within 30 ps of the mean
     - sign-off port budgets at the top; the skew script across the four slices
   * - R7
     - minor
     - the descriptor interface had no start, end or empty
     - ports added, wrong framing sets a sticky error
     - bench ``errors``
   * - R8
     - minor
     - a fixed IPv4 Identification with DF clear
     - IPv4 templates have DF set, MF clear, offset 0
     - the model's template check (model self-test)
   * - R9
     - minor
     - the first ECO left the container malformed
     - the ECO raises the length octet and sets PPP
     - ECO directed cases and the model self-test
   * - R10
     - minor
     - the slice outline did not match its area
     - core 194 x 103.68 um (384 rows)
     - the floorplan check (utilization, channels)
   * - R11
     - minor
     - the output buffer column could miss a supply strap
     - the column carries its own strap pair
     - the flow's unconnected-supply check
   * - R12
     - minor
     - a synchronous reset does not reach a flop behind a closed clock gate
     - the clock gate wrapper ORs the reset into the enable
     - four-state simulation after reset with every ready low; bench ``rstn``
   * - R13
     - minor
     - a descriptor trailing a long packet deadlocks the FIFO
     - the descriptor comes no later than the packet's first beat
     - bench ``backpressure`` and its assertion
   * - R14
     - minor
     - ``rst_n`` could clear read data the APB side still needs
     - the held read data and its error bit have no reset
     - bench ``rstn``

Cases from a second reading
---------------------------

A second reading of the plan and the requirements found two more cases.
Both held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - ``rst_n`` with descriptors 1 to 8 queued and packet 1 under way: if the packet buffer resumes with packet 2 and descriptor 9, every later packet carries another session's TEID
     - interface rule: after ``rst_n`` both streams restart at the same packet, and no packet whose descriptor was taken is offered again
     - bench ``rstn`` (several descriptors queued, source resumes mid-packet)
   * - S2
     - serious
     - a session retired and its template rewritten while eight of its packets wait in the context queue: they go to the new peer with the old TEID
     - a DRAIN register per slice shows when every lookup issued before it has read its template; the software sequence is specified
     - bench ``config`` (drain procedure)
