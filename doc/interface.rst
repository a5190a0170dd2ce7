Interface of gtpu_encap
=======================

The engine takes downlink packets from the packet buffer, puts an outer IPv4 or
IPv6 header, a UDP header to port 2152 and a G-PDU header with its extension
chain in front of each one, and sends them to four egress MACs. It has four
identical slices, one for each egress port. Everything runs on ``clk`` except
the APB slave, which runs on ``pclk``. This page gives what is seen at the
ports and registers, exactly enough to build a testbench from it. The
formats follow 3GPP TS 29.281 (G-PDU and extension headers), 3GPP TS 38.415
(PDU Session Container), RFC 768 (UDP), RFC 791 (IPv4) and RFC 8200 (IPv6).

Ports
-----

``N`` runs from 0 to 3. Every input is sampled and every output changes on
the rising edge of its clock.

=================================  =====  ======  ==========================================
Port                               Dir    Clock   Meaning
=================================  =====  ======  ==========================================
``clk``                            in             main clock, 1.125 GHz
``rst_n``                          in     async   reset of the ``clk`` domain, active low
``pclk``                           in             APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                        in     async   reset of the APB slave, active low
``inN_desc_valid``                 in     clk     descriptor offered
``inN_desc_ready``                 out    clk     descriptor taken when valid and ready
``inN_desc_data[63:0]``            in     clk     descriptor
``inN_desc_start``                 in     clk     must be 1
``inN_desc_end``                   in     clk     must be 1
``inN_desc_empty[4:0]``            in     clk     must be 0
``inN_pkt_valid``                  in     clk     packet beat offered
``inN_pkt_ready``                  out    clk     beat taken when valid and ready
``inN_pkt_data[255:0]``            in     clk     32 bytes, byte 0 in bits 7:0
``inN_pkt_start``                  in     clk     first beat of a packet
``inN_pkt_end``                    in     clk     last beat of a packet
``inN_pkt_empty[4:0]``             in     clk     unused bytes at the top of the last beat
``outN_valid``                     out    clk     egress beat offered
``outN_ready``                     in     clk     beat taken when valid and ready
``outN_data[255:0]``               out    clk     32 bytes, byte 0 in bits 7:0
``outN_start``                     out    clk     first beat of a packet
``outN_end``                       out    clk     last beat of a packet
``outN_empty[4:0]``                out    clk     unused bytes at the top of the last beat, else 0
``apb_psel``                       in     pclk    APB4
``apb_penable``                    in     pclk    APB4
``apb_pwrite``                     in     pclk    APB4
``apb_paddr[11:0]``                in     pclk    byte address, bits 1:0 ignored
``apb_pwdata[31:0]``               in     pclk    APB4
``apb_pstrb[3:0]``                 in     pclk    APB4
``apb_pprot[2:0]``                 in     pclk    ignored
``apb_pready``                     out    pclk    APB4
``apb_prdata[31:0]``               out    pclk    APB4
``apb_pslverr``                    out    pclk    APB4
``scan_en``                        in     clk     scan shift enable, 0 in functional mode
``scan_in[19:0]``                  in     clk     scan chain inputs
``scan_out[19:0]``                 out    clk     scan chain outputs
=================================  =====  ======  ==========================================

Slice ``N`` serves ``inN_*`` and ``outN_*``, and the slices are independent
apart from the shared session table.

Streams
-------

A transfer takes place on a rising edge of ``clk`` where ``valid`` and
``ready`` are both 1. A source that raises ``valid`` keeps it and its data
until the transfer. ``ready`` may change at any time and may depend on
``valid``. The egress does the same as a source, so ``outN_valid`` never
falls and ``outN_data`` never changes before the beat is taken.

Byte 0 of a beat is ``data[7:0]``, byte 31 is ``data[255:248]``. ``empty``
counts the unused bytes at the top of a beat that has ``end`` set, and is
zero on every other beat. A packet of ``L`` bytes takes ``ceil(L/32)``
beats.

Descriptor
~~~~~~~~~~

A descriptor is one beat with ``start`` and ``end`` set and ``empty`` zero.
A descriptor with any other framing sets the slice's bit in ``ERROR`` and is
used as it is. Each descriptor belongs to one packet, in order, and must be
offered no later than the first beat of its packet: the payload FIFO holds
64 beats, and a packet longer than that whose descriptor comes later stalls
for good.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
12:0     SESSION     index into the session table
20:13    CHAIN       extension chain (0 to 255)
26:21    QFI         QoS flow identifier for the PDU Session Container
27       RQI         reflective QoS indicator
28       PPP         paging policy present (an ECO provision, see below)
31:29    PPI         paging policy indicator (an ECO provision)
47:32    LENGTH      payload length ``P`` in bytes
63:48    PSUM        payload sum
=======  ==========  ===================================================

PSUM is the 16-bit ones'-complement sum of the packet's payload, taken as
big-endian 16-bit words (byte ``2k`` high, byte ``2k+1`` low, a zero byte
added after an odd last byte), with the end-around carry folded in.

Packet in
~~~~~~~~~

A packet is a run of beats from one with ``start`` to one with ``end``. The
slice counts the packet's bytes from its beats and compares them with the
descriptor's LENGTH. The egress always carries LENGTH bytes of payload:

* a packet shorter than LENGTH is padded with zero bytes;
* a packet longer than LENGTH is cut after LENGTH bytes;
* both count a length error.

The beat after one with ``end`` begins the next packet. ``start`` is only
looked at after a reset (see `Resets`_).

Egress
~~~~~~

Each egress packet is the outer header (``H`` bytes) followed by the
payload (``P`` = LENGTH bytes), ``ceil((H+P)/32)`` beats, with
``empty = (32 - (H+P) mod 32) mod 32`` on the last. Unused bytes of the last
beat are zero. The egress sends packets in descriptor order, one beat a
cycle, and has no idle cycle between packets while descriptors and payload
are waiting, ``outN_ready`` is 1 and the session table can serve the
lookups (see `Where requests meet`_).

A packet whose session entry is not valid is dropped: its payload is taken
from the packet input and thrown away, nothing goes out, and the slice's
DROPS counter counts it.

Formats
-------

Session entry
~~~~~~~~~~~~~

The session table has 8,192 entries of 39 bits.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31:0     TEID        tunnel endpoint identifier sent in the G-PDU header
37:32    TEMPLATE    outer template, 0 to 63, in the packet's slice
38       VALID       entry in use
=======  ==========  ===================================================

Template
~~~~~~~~

Each slice has 64 templates of 64 bytes. Bytes 0 to ``T-1`` are the outer
header as sent, apart from the fields that the engine writes. ``T`` lies
between 40 and 60 and may be odd: bytes ahead of the IP header (a label
stack, for example) are sent as they are.

=======  =====================================================================
Byte     Content
=======  =====================================================================
0..T-1   outer header, with every field of the next table's list zero, except
         the two partial sums
T..59    ignored
60       ``T``
61       bit 0: IP version, 0 for IPv4 and 1 for IPv6; bit 1: compute the
         IPv4 UDP checksum (spare, an ECO provision); bits 7:2 zero
62, 63   zero
=======  =====================================================================

The engine finds every field from ``T`` and the version. The IPv4 header
starts at ``B = T-40`` and has no options. The IPv6 header starts at
``B = T-60``, so an IPv6 template has ``T = 60``. The UDP header starts at
``U = T-20`` and the 12-byte G-PDU header at ``G = T-12``. The template's
G-PDU header has E set, so its optional fields are present.

The template holds two partial sums, each a 16-bit ones'-complement sum of
constant fields, not inverted:

* IPv4 header checksum field (``B+10``): every 16-bit word of the IPv4
  header, with the total length and the checksum taken as zero.
* UDP checksum field (``U+6``): the source and destination addresses, the
  protocol value 17 (pseudo-header), both UDP ports, and the G-PDU words at
  ``G``, ``G+8`` and ``G+10``, with the next-extension type taken as zero.
  An IPv4 template holds this sum too.

An IPv4 template has DF set, MF clear and a fragment offset of zero, so its
fixed Identification is allowed by RFC 6864. Templates that break any rule
of this section are not supported.

Extension chain
~~~~~~~~~~~~~~~

Each slice has 256 chains of 128 bits, chosen by the descriptor's CHAIN.

=========  ==========  ===============================================================
Bits       Field       Meaning
=========  ==========  ===============================================================
95:0       BYTES       extension header bytes, byte ``i`` in bits ``8i+7:8i``
103:96     FIRST       type of the first extension header, 0 for an empty chain
105:104    LENGTH      chain length ``C`` in 4-byte units, 0 to 3
107:106    CONTAINER   offset of the PDU Session Container in 4-byte units
108        PRESENT     the chain has a PDU Session Container
111:109    zero
127:112    SUM         ones'-complement sum of the ``C`` chain bytes as big-endian words
=========  ==========  ===============================================================

The chain bytes are sent as they are, except the container's QFI/RQI octet
at byte ``4*CONTAINER+2``, which the chain holds as zero and SUM leaves out.
The last extension header's next-type octet is zero. Chain bytes from ``C``
on, and CONTAINER while PRESENT is 0, are ignored.

Fields written by the engine
----------------------------

With ``C = 4*LENGTH`` of the chain and ``H = T + C``:

====================  ==============================  ====================================
Field                 Bytes                           Value
====================  ==============================  ====================================
IPv4 total length     ``B+2``                         ``40 + C + P``
IPv4 header checksum  ``B+10``                        ``~(S4 + total length)``
IPv6 payload length   ``B+4``                         ``20 + C + P``
UDP length            ``U+4``                         ``20 + C + P``
UDP checksum          ``U+6``                         IPv4: 0. IPv6: see below
G-PDU length          ``G+2``                         ``4 + C + P``
TEID                  ``G+4``                         the session's TEID
next extension type   ``G+11``                        the chain's FIRST
QFI/RQI octet         ``T+4*CONTAINER+2``             ``RQI<<6 | QFI``, when PRESENT
====================  ==============================  ====================================

Multi-byte fields are big-endian. ``+`` is the ones'-complement sum and
``~`` the bitwise complement, on 16 bits. The IPv4 header checksum is sent
as computed, 0x0000 included. ``S4`` and ``S6`` are the
template's two partial sums. Lengths are taken modulo 2^16, and the packet
buffer never sends a LENGTH that makes the IP length overflow.

The IPv6 UDP checksum is the complement of the ones'-complement sum of ten
terms, and 0xFFFF where that gives 0x0000:

#. ``S6``, the template's UDP partial sum;
#. the UDP length (pseudo-header);
#. the UDP length (UDP header);
#. the G-PDU length;
#. the TEID's upper 16 bits;
#. the TEID's lower 16 bits;
#. the next extension type, as a low byte;
#. ``(RQI<<6 | QFI) << 8``, when the chain has a container, else 0;
#. the chain's SUM;
#. the descriptor's PSUM.

Every term lands at an even offset from the UDP header, because ``T``
cancels and ``C`` is a multiple of 4, so no term is byte-swapped.

Registers
---------

Registers are 32 bits wide and take whole-word accesses. A write whose
``apb_pstrb`` is not 0xF, and any access to an address not listed, ends with
``apb_pslverr`` and changes nothing. Bits not listed read 0 and ignore
writes. A write to a read-only register is ignored, and a read of a
write-only register gives 0, both without an error. Every register lives in
the ``clk`` domain, so every access crosses to ``clk`` and back. At the rated
clocks the access phase lasts at most seven ``pclk`` cycles, and at most
eleven for the first access after ``presetn``.

==============================  ==========  ======  ===================================================
Address                         Name        Access  Fields
==============================  ==========  ======  ===================================================
0x000                           CTRL        RW      [0] ENABLE: the ingress takes descriptors and beats
0x004                           STATUS      RO      [0] READY: the session table sweep is done
0x008                           ERROR       RW1C    [3:0] descriptor framing error, one bit a slice
0x00C                           SNAPSHOT    WO      any write copies every counter to its snapshot
0x010                           TBL_INDEX   RW      [12:0] session index
0x014                           TBL_TEID    RW      [31:0] TEID
0x018                           TBL_ENTRY   RW      [5:0] TEMPLATE, [8] VALID
0x01C                           TBL_CMD     WO      [0] write the entry, [1] read the entry
0x100 + 0x80*N + 4*w, w < 16    STAGE       RW      slice N, staging word w
0x140 + 0x80*N                  MEM_CMD     RW      slice N: [0] write, [1] read, [2] chain (1) or
                                                    template (0), [15:8] index
0x144 + 0x80*N                  DRAIN       RW      slice N: a write starts a drain; [0] reads 1 once
                                                    it has ended
0x300 + 0x20*N                  PKTS_LO     RO      packets sent, bits 31:0 (snapshot)
0x304 + 0x20*N                  PKTS_HI     RO      packets sent, bits 47:32 in [15:0] (snapshot)
0x308 + 0x20*N                  BYTES_LO    RO      bytes sent, bits 31:0 (snapshot)
0x30C + 0x20*N                  BYTES_HI    RO      bytes sent, bits 63:32 (snapshot)
0x310 + 0x20*N                  DROPS       RO      packets dropped (snapshot)
0x314 + 0x20*N                  LENERR      RO      packets with a length error (snapshot)
==============================  ==========  ======  ===================================================

CTRL.ENABLE resets to 0. Both ingress ``ready`` outputs of every slice stay
low while ENABLE is 0 or the sweep runs. Clearing ENABLE stops the ingress at
once, in mid-packet too, and the egress sends what it already holds.

ERROR bit N is set by a descriptor with the wrong framing on slice N, and is
cleared by writing 1 to it.

Session table access
~~~~~~~~~~~~~~~~~~~~

Software writes TBL_INDEX, TBL_TEID and TBL_ENTRY, then writes 1 to TBL_CMD
bit 0. The TBL_CMD write ends after the entry is written. A read writes
TBL_INDEX, then 2 to TBL_CMD, and finds the entry in TBL_TEID and
TBL_ENTRY once the TBL_CMD write has ended. A value with both or neither bit
set does nothing.

Template and chain access
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a 512-bit staging register, read and written as 16 words.
Word ``w`` holds bytes ``4w`` to ``4w+3`` of a template, byte ``4w`` in bits
7:0. For a chain, words 0 to 3 hold bits 31:0 to 127:96 of the chain word.

A write of MEM_CMD with bit 0 set writes the staging register to the
template or chain at the index: a template as one 64-byte write to both
halves in the same cycle, a chain from words 0 to 3. The write leaves the
staging register as it was, so one image can be written to several indices
in turn. With bit 1 set it reads the template or chain into the staging
register (a chain into words 0 to 3, leaving the others). The MEM_CMD write
ends after the memory access.
Bits 15:14 of the index are ignored for a template. A value with both or
neither of bits 0 and 1 set does nothing. MEM_CMD reads back bits 15:8 and
2:0 of the last value written.

Counters
~~~~~~~~

Each slice has four counters, wrapping at their width: packets sent (48
bits), bytes sent (64 bits, ``H+P`` a packet), packets dropped and packets
with a length error (32 bits each). ``rst_n`` clears the counters and their
snapshots. Registers read the snapshot, which a write to SNAPSHOT takes of
all 16 counters in the same cycle.

A packet and its bytes are counted when its last beat is sent. A length
error is counted after the slice has taken the whole payload, and at the
latest 66 ``clk`` cycles after it has both taken the whole payload and sent
the packet's last beat, so a snapshot may hold the one without the other. A
dropped packet counts no length error.

A drop is counted after its descriptor is taken, possibly before its payload
arrives. It is counted at the latest 67 ``clk`` cycles after the last of
these: its descriptor is taken, the slice has taken the whole packet ahead
of it, and every packet ahead of it has been sent or counted as a drop.

Drain
~~~~~

A write to a slice's DRAIN register marks every lookup that the slice has
issued before the write. DRAIN bit 0 reads 1 once each marked lookup's
packet has read its template, or has been dropped, and reads 1 while no
drain is pending. Software retires a session and reuses its
template as follows: clear the session's VALID, write DRAIN of every slice,
wait until each reads 1, then write the template.

Where requests meet
-------------------

=================================================  ===========================================================
Case                                               Outcome
=================================================  ===========================================================
A template or chain write and a packet reading it  The packet sees the whole old or the whole new one; which
                                                   one depends on the cycle, and the order is free
An APB table write and a lookup of the same entry  The lookup sees the whole old or the whole new entry; the
                                                   bank's arbiter decides, and the order is free
Several slices looking up the same entry           One bank read serves every slice whose oldest pending
                                                   lookup is that entry; each gets the same context
Distinct entries on one bank                       Served one a cycle, round robin over the four slices and
                                                   the APB table port
A SNAPSHOT write and a counter increment           The snapshot takes the count before the increment, and the
                                                   increment is kept
A descriptor framing error and a write of 1 to     The bit ends set or clear, depending on the cycle; the order
its ERROR bit                                      is free
Two APB accesses                                   APB takes one at a time, in order
=================================================  ===========================================================

A bank serves one entry a cycle, so distinct sessions on one bank limit the
four slices together to one lookup a cycle on it. In the worst case (four
slices of two-beat packets, each on its own session and all on one bank) a
slice gets one packet every four cycles.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and are synchronized
inside, so the slices and the APB slave act on them two or three cycles of
their clock late, and the other units of the top (the lookup path, the
register block, the counters and the ``clk`` side of the APB crossing) one
``clk`` cycle later.
Hold each low for at least four cycles of its clock, and of ``clk`` for
``rst_n``.

``rst_n`` alone
~~~~~~~~~~~~~~~

* Clears the slices, the lookup path, the counters and their snapshots,
  CTRL, ERROR, the table access registers, MEM_CMD and DRAIN. MEM_CMD then
  reads 0 and DRAIN reads 1. Templates, chains and the held APB read data
  keep their contents. The staging registers hold no defined value after the
  reset, so software stages a whole image before its next MEM_CMD write.
* An egress packet under way ends without its end beat: ``outN_valid`` is 0
  after the fifth rising edge of ``clk`` that follows the fall of ``rst_n``,
  whatever ``outN_ready`` does.
* Both ingress ``ready`` outputs are 0 after the fifth rising edge of ``clk``
  that follows the fall of ``rst_n``, from the same cycle as the logic
  behind them enters reset, and stay 0 until the sweep has ended and
  software has set ENABLE.
* After the reset the engine writes zero to every session entry, 2,048
  cycles on the four banks at once, then sets STATUS.READY. Until then
  every APB access ends with ``apb_pslverr`` and changes nothing. A STATUS
  read therefore gives READY = 1 or an error.
* An access under way when ``rst_n`` falls ends as usual or with
  ``apb_pslverr``, and is done whole or not at all. The error does not show
  which.
* ``rst_n`` is shared with the packet buffer's engine-side ports and the MACs'
  framing. After the reset the packet buffer may finish the packet it was
  sending; the slice drops packet beats until one with ``start``. From then
  on both streams start at the same packet: the first descriptor and the
  first packet offered after the reset belong together, and every packet
  whose descriptor the engine had taken before the reset is not offered
  again.

``presetn`` alone
~~~~~~~~~~~~~~~~~

* Clears only the APB slave. Traffic goes on.
* ``apb_pready`` is 0 during the reset.
* An access under way is done whole or not at all, and a read does not
  return data of another access.
* The first access after the reset is served as usual.

ECO provisions
--------------

The descriptor's PPP and PPI and the template's byte 61 bit 1 are carried
through the slice to the units that will use them, but the base revision
ignores them. Two changes are planned:

* With PPP set and a chain with a container, the container gets its PPI
  octet: its length octet is raised by one, PPP (bit 7 of the QFI/RQI octet)
  is set, the octet ``PPI<<5`` and three zero octets follow the QFI/RQI
  octet, the rest of the chain moves 4 bytes later, and ``C`` grows by 4 in
  every length. The UDP checksum gains the term ``0x0100 + 0x8000 + PPI<<5``.
  PPP is supported only with a four-byte container (length octet 1).
* With template byte 61 bit 1 set, an IPv4 packet's UDP checksum is
  computed as for IPv6, from the same ten terms.
