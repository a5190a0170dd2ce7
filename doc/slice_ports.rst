Slice partition ports
=====================

``gtpu_slice`` is hardened once and placed four times. Its ports are all
on ``clk``. The egress is on its west edge and every other port on its east
edge.

============================  ===  ========================================================
Port                          Dir  Meaning
============================  ===  ========================================================
``clk``                       in   main clock
``rst``                       in   synchronous reset, active high, from the top
``enable``                    in   ingress allowed (CTRL.ENABLE and the sweep has ended)
``scan_en``                   in   scan shift enable
``scan_in[3:0]``              in   scan chain inputs
``scan_out[3:0]``             out  scan chain outputs (tied low in the RTL)
``in_desc_*``                 -    descriptor stream, as ``inN_desc_*`` at the top
``in_pkt_*``                  -    packet stream, as ``inN_pkt_*`` at the top
``out_*``                     -    egress stream, as ``outN_*`` at the top
``lkup_req_valid``            out  lookup request, one cycle a request
``lkup_req_session[12:0]``    out  session index
``lkup_credit``               in   one request credit returned, one cycle a credit
``lkup_rsp_valid``            in   lookup response, one cycle a response
``lkup_rsp_context[38:0]``    in   session entry (TEID, TEMPLATE, VALID)
``cfg_sel``                   in   configuration access requested, held until ``cfg_ack``
``cfg_write``                 in   1 for a write
``cfg_addr[4:0]``             in   word address
``cfg_wdata[31:0]``           in   write data
``cfg_rdata[31:0]``           out  read data, valid with ``cfg_ack``
``cfg_ack``                   out  access done, one cycle
``stat_pkt``                  out  one packet sent, one cycle a packet
``stat_pkt_bytes[16:0]``      out  its length ``H+P``, with ``stat_pkt``
``stat_drop``                 out  one packet dropped
``stat_len_err``              out  one packet with a length error
``stat_desc_err``             out  one descriptor with the wrong framing
============================  ===  ========================================================

Lookup
------

The slice holds four credits after reset and spends one a request. The top
returns a credit when it takes the request out of its queue at the banks.
Responses come back in request order, one for each request, and the slice
takes every response in the cycle it arrives: it issues a request only
while its context queue has a free place for the answer. Without contention
``lkup_rsp_valid`` follows ``lkup_req_valid`` by six cycles.

Configuration
-------------

The top raises ``cfg_sel`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, and holds them until ``cfg_ack``. It lowers ``cfg_sel`` in
the cycle after ``cfg_ack`` and raises it again at the earliest one cycle
later.

=======  =========  ===========================================================
Address  Name       Meaning
=======  =========  ===========================================================
0..15    STAGE      staging word (read and write), acknowledged next cycle
16       MEM_CMD    as the top's MEM_CMD; acknowledged after the memory access
17       DRAIN      a write starts a drain; a read gives [0] drained
=======  =========  ===========================================================

Addresses 18 to 31 read 0 and ignore writes; the top never sends them.
