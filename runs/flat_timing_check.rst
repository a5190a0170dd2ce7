Flat timing check: set-up corrected
===================================

The flat check (``make check-flat``) times the top ``gtpu_encap`` with the
slice's routed netlist under each of ``u_slice0`` to ``u_slice3``, against
the top's SDC, one session for each mode and corner. On the release build
it read setup -534 ps and hold -401 ps at SS and hold -261 ps at FF, while
the slice's own sign-off reads +11.2 ps and +14.9 ps and the top's -54.4 ps
and +11.2 ps. Nearly all of that gap was the check's own set-up. All runs
below are on the release build, with the constraints of that revision.

Known paths
-----------

A path wholly inside one slice or wholly inside the top must read, flat,
the slack of its own level's sign-off. We took the worst register paths and
the worst paths at an SRAM pin from each level's sign-off reports and timed
them again flat. The old set-up got the top's register paths right but not
the slice's, nor anything at a port:

==========================================================  ========  =========  =========
Path (sign-off corner)                                      Sign-off  Old check  New check
==========================================================  ========  =========  =========
slice ``x3_early_s[0]`` to ``udp_csum[1]``, setup SS           +62.1      +57.0      +62.1
slice ``e0_rot[3]`` to ``u_tmpl_hi.u_ram/addr_in[1]``, SS      +80.5      +79.7      +80.5
slice ``u_tmpl_hi.u_ram/rd_out[225]`` to ``x2_s4[11]``, SS     +94.4     +105.7      +94.4
slice ``u_chain.u_ram/rd_out[112]``, hold FF                  +166.6     +177.1     +166.6
top ``length_errors[35]`` to ``[63]``, setup SS                +28.9      +28.9      +28.9
top ``held[60]`` to ``cfg_rdata_q[58]/SI``, hold FF            +11.2      +11.2      +11.2
top ``scan_in[16]`` to ``rsp_context[149]/SI``, setup SS      +273.5     +859.3     +273.5
top ``apb_pwdata[23]`` to ``held_write_data[23]``, hold FF     +23.3      -75.0      +23.3
==========================================================  ========  =========  =========

Slack in ps. The old check's figures are its set-up (the place-and-route
tool's timer, no port reference, no derate on the slice's SRAMs) on this
run's extraction. The new check now does this itself: each session times
again the worst 6 register paths and 3 SRAM paths of each level's sign-off
for setup and for hold (90 paths, each slice's in all four copies) and
fails if one differs by more than 1 ps. In all four sessions every one read
its sign-off slack to the 0.1 ps printed.

Cause
-----

The worst flat setup path ran from ``u_slice0/u_align.out_data[125]`` to
the port ``out0_data[125]``, and the worst hold path from ``in0_desc_valid``
to ``u_slice0/u_intake.write_ptr[2]``. Segment by segment at SS:

=============================================  =========  ==============  =========
Segment of ``out_data[125]`` to ``out0_data``  Old check  Top, with view  New check
=============================================  =========  ==============  =========
clock out of the top's buffer to ``u_slice0``      241.6           241.6      241.6
clock at the launching register                    548.7   (in the view)      548.7
register to the slice's pin                        171.1    525.2 (view)      170.8
slice's pin to ``out0_data[125]``                  231.1           183.7      231.0
clock at the port's reference register (late)        0.0           585.0      585.6
slack                                             -534.1           +43.1      +51.8
=============================================  =========  ==============  =========

Times in ps from the launching edge. The middle column is the top timed
alone as its sign-off times it, with the slice's view (the sign-off's own
report gives +43.7 ps). The launch side agrees and the port's clock does
not. The top's SDC counts every port budget from the mean clock arrival of
the registers (``at_mean_arrival``), which gives ``-clock clk`` alone until
the tree is marked as built. The old check read the SDC without that mark
and before it propagated the clocks, so every port budget counted from the
ideal edge at 0 ps while the registers of ``clk`` sat about 550 ps later.
The hold path shows the same segment from the other side. Its input
launched at 0 ps into a register clocked at 550 ps and read -414.8 ps, and
it now reads +102.1 ps (+83.2 ps for the top with the slice's view). At
FF the worst hold, ``in0_pkt_data[247]`` into slice 0, went from -274.1 ps
to +43.2 ps.

The reference is now the register nearest the mean clock arrival of the
top's own registers, as in the top's sign-off, and the check reads a copy
of the SDC in which its own ``at_mean_arrival`` stands in for the sign-off
helper. The helper, read flat, would also count the 28,356 slice
registers and move the reference from 551 ps to 517 ps at SS, and so shift
every port budget of the top by an amount that comes from the slices' own
trees. The port budgets are the top's constraints, and they mean what the
top's sign-off makes of them. Macros are no sinks, as there.

Further differences
-------------------

Six more set-up faults came out of the comparisons, each smaller:

* The slice's SRAMs carried 5% derate instead of their 10%, since the top's
  SDC names only its own banks, and paths from ``rd_out`` read 11 ps
  optimistic. The check now sets the slice's SRAM derates itself.
* The SPEF files were the flow's, from the place-and-route tool's own
  extraction: the slice's nets carry 15% more capacitance and 2% less
  resistance (medians) than in sign-off's. Both levels are now extracted
  from their DEF in OpenROAD with the sign-off's via resistance on each cut
  layer, and the slice's file is the same as sign-off's
  ``parasitics/SS.spef`` but for its date. The technology LEF gives the
  cuts no resistance, and without them the nets kept 42% of theirs.
* The place-and-route tool's timer times the inputs of a gate that carry
  one signal as switching together, which sign-off does not. On the slice
  alone it read 398 of the 15,139 endpoints more than 1 ps apart from
  sign-off at setup (by up to 31 ps) and 954 at hold (by up to 15 ps). The
  sessions now run in OpenSTA, the timer inside sign-off's OpenROAD.
  OpenROAD's own hierarchical link left 3,551 drivers without parasitics,
  so it was not used.
* Read per level (``read_spef -path``), each of the 3,052 slice nets that
  continue a top net through a port stays a network of its own, and the
  driver sees no wire beyond the port. The inverter driving
  ``u_slice2/cfg_wdata[0]`` read 23.0 ps against 36.8 ps. The check now
  joins the two files into one flat SPEF (``scripts/merge_spef.py``), which
  gives that driver the same network as the place-and-route tool builds.
* At FF the kit holds two SIMPLE RVT libraries (211120 and 250407), and the
  check read both. It now reads the 211120 one, as sign-off does.
* The kit's clock gates time CLK to GCLK under the condition
  ``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 in the shift mode the timer
  disabled that arc, so 704 of the top's 2,877 registers and the slices'
  gated registers had no clock, and known paths were not found. Sign-off
  reads that arc without the condition, and the check now does the same, on
  copies of the sequential libraries in its work folder.

The shift mode was not timed before. Each mode is now timed with its own SDC.

Figures
-------

The check ran as::

    make -j2 check-flat CHECK_THREADS=2 FLAT_BUILD=RELEASE/build \
        FLAT_DIR=WORK/final FLAT_CONSTRAINTS=RELEASE/constraints

where ``RELEASE`` is the clean checkout of the release run and ``WORK`` a
folder of its own.

It took 10 minutes from an empty folder on a shared machine, of which the
extraction of both levels and the joining of their files took about 2.5.

============  ============  ===========  =========  ========
Mode, corner  Setup before  Hold before  Setup now  Hold now
============  ============  ===========  =========  ========
func, SS            -534.0       -400.9      -57.4     +36.3
func, FF            -131.7       -260.8     +153.6     +11.2
shift, SS           +506.7       -412.2      +76.7     +36.3
shift, FF           +710.6       -271.5     +388.3     +11.2
============  ============  ===========  =========  ========

Slack in ps. The func figures before are the release run's. The shift
figures before come from the old script on the release netlists, with the
top's SPEF of this run in place of the release's, which is gone.

The worst paths now:

==============  ==============================================================================
Figure          Path
==============  ==============================================================================
setup func SS   ``in3_desc_data[0]`` to ``u_slice3/u_intake.g_entry[3].desc_entry[0]``
setup func FF   ``out1_ready`` to ``u_slice1/u_align.out_data[150]``
setup shift     ``rst_n`` to ``u_reset.g_slice[1].u_slice_sync.meta`` (SS and FF)
hold SS         ``u_slice3/u_align.previous[191]`` to ``previous[91]/SI`` (both modes)
hold FF         ``u_counters.g_snapshot[0].held[60]`` to ``u_regs.cfg_rdata_q[58]/SI`` (both modes)
==============  ==============================================================================

What remains is a real miss, at SS in the functional mode only: 1,140
endpoints. Of these, 1,095 are the egress readys ``out0_ready`` to
``out3_ready`` into each slice's ``u_align.out_data`` registers, worst at
-39.0 ps from ``out1_ready`` (the top's sign-off reads -54.4 ps through the
slice's view). The other 45 are the ingress of slice 3 (``in3_desc_data``,
``in3_pkt_data``, ``in3_pkt_start`` and ``in3_pkt_empty``), worst at -57.4
ps (-46.3 ps in the top's sign-off). On the worst, the top's budget hands
``in3_desc_data[0]`` over at 940.6 ps (its reference at 585.6 ps plus 355
ps), and the top's own buffers to slice 3's pin take 243.5 ps more, through
two long-wire buffers, so the bit reaches the slice's pin at 1,184 ps. The
slice was signed off with its inputs 505 ps after its own mean clock
arrival, about 1,030 ps here, with 88 ps to spare on this register. The two
levels' ingress budgets don't add up for slice 3, which the sign-off of
either level can't see.

Bad input
---------

``make check-flat-bad-spef`` (same variables, ``CHECK_THREADS=4``, 4.5
minutes) times the functional mode at
SS with the slice's parasitics in which every resistor of
``clknet_leaf_36_clk`` is ten times too large (136 resistors), and passes
only if the check then fails on known paths. It did::

    FAIL known path differs by more than 1 ps: KNOWN slice setup u_slice0/u_xbar.g_slot[1].udp_csum[1]$_DFF_P_/D
        from u_fixup.x3_early_s[0]$_DFF_P_/QN: sign-off 62.1, flat 38.8 ps
    CHECK PASS: the bad parasitics failed 12 known paths

Worst setup stayed at -57.4 ps and worst hold fell only from +36.3 to +30.2
ps, so slack alone would not have shown the fault. A first version of the
target let the extraction rule overwrite the bad file, and it then reported
``FAIL the check failed the bad parasitics, but on no known path``.

Not checked
-----------

The typical corner was not timed. The comparisons cover the worst paths of
each level only, not every endpoint. The flat check reads the sign-off's
timing reports of the same layouts, so it fails where those runs are
missing or stale.
