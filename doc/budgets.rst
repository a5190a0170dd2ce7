Slice partition budgets
=======================

The slice is timed on its own, so each of its ports gets a share of the
888.8 ps clock period, and the top gets the rest. We derive the shares from
the top's port budgets and from the wires that the floorplan puts between
the top's ports or registers and the slice's pins. The slice's constraints
(``constraints/gtpu_slice.func.sdc``) carry the results. Like the top's,
the slice's delays count from the mean clock arrival at its registers, so
clock insertion cancels but for its derate (see below), and the spread of
the port registers around that mean (30 ps at most) has to fit in the
margins.

Figures used
------------

These are estimates at the slow corner (SS, 0.63 V, 100 C) with the 5%
derate. They are to be replaced by measured figures once the top is placed.

===========================================  ===========  ==========================================
Item                                         Figure       Basis
===========================================  ===========  ==========================================
Repeated wire on M4 to M6                    0.5 ps/um    BUFx4 repeaters about 60 um apart
Port buffer at the top                       25 ps        one BUFx4 with a short load
Register clock to output                     90 ps        SDFHx2 with 8 fF, as seen at placement
Register setup                               50 ps        SDFH at the slow corner
Ingress route across the spine               250 um       notch edges to the slices' east edges
Lookup and control route                     185 um       inner corner to the farthest slice pins
Egress stub                                  5 um         west buffer column beside the slice
===========================================  ===========  ==========================================

Budgets
-------

For an input the port delay is what the outside and the top use before the
pin. For an output it is what they need after the pin. The slice keeps the
period less that delay and the 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Outside and top
     - Top needs
     - Port delay
     - Slice keeps
   * - ``in_desc_*``, ``in_pkt_*``
     - in
     - 355 outside, 25 buffer, 125 wire
     - 505 ps
     - 505 ps
     - 357 ps
   * - ``in_desc_ready``, ``in_pkt_ready``
     - out
     - the same
     - 505 ps
     - 505 ps
     - 357 ps
   * - ``out_*``
     - out
     - 445 outside, 25 buffer, 3 wire, 40 clock
     - 513 ps
     - 520 ps
     - 342 ps
   * - ``out_ready``
     - in
     - the same
     - 513 ps
     - 520 ps
     - 342 ps
   * - ``lkup_rsp_*``, ``lkup_credit``
     - in
     - 90 register, 93 wire
     - 183 ps
     - 250 ps
     - 612 ps
   * - ``lkup_req_*``
     - out
     - 93 wire, 50 setup
     - 143 ps
     - 250 ps
     - 612 ps
   * - ``rst``, ``enable``, ``cfg_*`` inputs
     - in
     - 90 register, 93 wire
     - 183 ps
     - 250 ps
     - 612 ps
   * - ``cfg_rdata``, ``cfg_ack``, ``stat_*``
     - out
     - 93 wire, 50 setup
     - 143 ps
     - 250 ps
     - 612 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - idle in this mode
     - none
     - 250 ps
     - 612 ps

The egress share of 40 ps for the clock comes from how port paths are
timed. A port delay counts from one register near the mean, taken with the
late derate, and the capturing register is taken with the early derate,
with no credit for the clock path they share. Each level therefore pays 5%
of its register latency on both sides. The slice's own timing pays this on
its 305 ps at SS, but at the top the slices' registers sit behind about
550 ps of clock, since the top's registers are balanced to them, and the
egress readys then missed by 54 ps in the first sign-off of the top. The
egress has no top wire to shorten, so the slice takes the extra 40 ps.

The ingress has no margin of its own. The top's 355 ps outside is fixed by
the specification and the spine route is set by the L, so the slice must
register these ports close to its east edge, within its 357 ps. The egress
keeps 7 ps at the top. Between registers at both ends we give the top
250 ps, which leaves it 67 ps on inputs to the slice and 107 ps on outputs,
and gives the slice most of the period for its own fan-out (``rst`` reaches
every register, for example).

In the shift mode every data port has 4.5 ns of the 10 ns clock outside the
slice, as at the top, and the slice keeps 5.47 ns.

Minimum delays are 0 at every port, so the slice takes no credit for hold
from the top's wires. Hold across the boundary is checked in flat timing.

Every output of the slice keeps its slew under 250 ps at every corner (a
``set_max_transition`` in both modes' constraints). The top sees the slice's
outputs through views that add the slice's 5% derate, and drives its own
wire from the pin, so the slice leaves that room under the cells' 320 ps
limit. Without it, an output buffer that placement drew 146 um away from
its pin left 352 ps at the top's sign-off corner.
