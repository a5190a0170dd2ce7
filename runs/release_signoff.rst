Release run: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from a clean
checkout of commit ``f26705e``, in a folder of its own, and ran the slice's
whole sign-off: **SIGNOFF PASS** for ``gtpu_slice`` (27 checks passed, the
rest not applicable). The build of both levels, from synthesis to GDS, took
about 11 minutes; the slice's sign-off 17.

The clean build first failed twice, in ways an incremental build had hidden:

* the layout stream ran its script without an interpreter where
  ``PYTHON_EXE`` was unset, so the Makefile now falls back to ``python3``;
* setup repair took out the port buffer of ``out_ready`` while it
  rebuffered that wide fanout, and the sign-off's electrical check failed
  (``1 ports meet logic with no buffer or pad between: out_ready``). After
  global-route repair, an input without its own buffer now gets one back,
  and every port buffer is kept through the repair on extracted wires.

The top's sign-off then ran on the same build, from commit ``c3e229f``,
whose only changes were the bench's APB driver and the sign-off
configuration (crossings, ignored APB inputs, the APB slave mutated again).

The top's sign-off passed 26 checks, the DRC deck with no marker beyond the
stock blocks' rules, LVS, routing, crossings, the levels check against the
slice's passing run, coverage, mutants and the gate simulations among them.
It failed on setup at SS::

    fail setup/func/SS: -0.054352 ns (at least 0), out1_ready to u_slice1/out_ready;
    18 of 7836 endpoints miss, by 0.455 ns in all

The egress budget of 445 ps counts from the mean clock arrival of the top's
own registers, 586 ps at SS, while the slice's clock pin sees the clock at
220 ps and its registers about 300 ps later. The top's tree was built
against the corrected slice views, yet it still clocks the top's registers
about 65 ps after the slices', and the egress readys, which run from the
west-edge pins straight into the slices, carry that difference. The fix is
to balance the top's tree to the slices' register latency, which this run
did not do; the miss stays listed.

Power and IR drop could not run at first: the workload run drives pclk at 4
ns to shorten its set-up, and the sign-off wants the functional mode's 10
ns. The configuration now passes ``+pclk_ns=10`` to the workload, and a
second run of those two checks passed power (221.4 mW, each slice counted
at the 48.8 mW of its own run) and failed IR drop::

    fail drop/VDD: 289.16 % (at most 1), 2.02e+03 mV at u_slice0 (105.246, 384.21)
    fail drop/VSS: 277.31 % (at most 1), 1.94e+03 mV at u_slice0 (105.246, 384.21)

Each slice's current enters the top's grid at one point of its outline, and
a drop of nearly three times the supply says that the path from there to the
top's pins is far too thin. It has not been traced yet, and the miss stays
listed.

The project's own checks on the release build: floorplan and scan targets
of both levels, scan shift through every chain of both levels, clock spread
at both levels, the gate-level bench, the lookup latency (6 cycles) and the
unknown-output check passed. The flat timing check failed by far (setup
-534 ps at SS, hold -401 ps at SS and -261 ps at FF), which neither level's
own sign-off comes near; its cause is not found.

=====================================  ============  ============
Figure                                 Slice         Top
=====================================  ============  ============
setup slack, SS                        +11.2 ps      -54.4 ps
hold slack, FF                         +14.9 ps      +11.2 ps
port registers from the mean           9.5 ps        7.1 ps
clock slew at registers, TT            36.5 ps       32.5 ps
cells after synthesis                  22,287        10,552 own
DRC markers beyond stock rules         0             0
=====================================  ============  ============

Slice figures
-------------

=====================================  ===========
Figure                                 Value
=====================================  ===========
setup slack, SS                        +11.2 ps
hold slack, FF                         +14.9 ps
clock latency (SS), skew               305 ps, 17.9 ps
port registers from the mean           9.5 ps
utilization (routed)                   50.5%
power, TT workload (estimate)          48.8 mW
static IR drop                         0.56%
coverage, lines and branches           99.2%, 98.2%
mutants, all and control               96.7%, 95.0%
=====================================  ===========

Against the first sign-off (``slice_first_signoff``) setup fell from +39.8
to +11.2 ps. The build now carries the paging provision of the first ECO and
the port buffers kept through routed repair, both on the ingress and egress
paths that set the worst slack.

ECOs on the release base
------------------------

``make eco1`` and ``make eco2`` ran on the release base: the first ECO
added 106 cells and removed 32, the second added 2, and neither moved a
cell. Both netlists were proved equal to their patched RTL, both passed
their directed cases, and the sign-off's ``frozen``, ``equiv``, ``rtl``,
``design`` and ``bench`` checks passed on both revisions once the frozen
table was written from each run's own patch report (it had named hold
buffers of an older base). Neither revision has had a whole sign-off.

Grid fix after the release run
------------------------------

The drop analysis feeds a block over its supply pins on their highest
layer. The top's grid had made no pins of its M7 straps, so the analysis
fed it over 122 M6 shapes, and a slice's current had to reach them across
the L. Commit ``15f95a3`` makes the M7 straps the block's pins. The top
was rebuilt from the grid stage on the release build (7 minutes) and
``--only grid,ir,power,routing,lvs`` was run on it:

===========  =============  ==============
Check        Release run    After the fix
===========  =============  ==============
IR, VDD      289.16%        2.40%
IR, VSS      277.31%        2.11%
grid         pass           pass
LVS          pass           pass
power        221.4 mW       pass
===========  =============  ==============

The drop still exceeds the top's 1.0%. Its worst point is where slice 0's
48.8 mW enters the top's grid, whose M7 straps stand 21.6 um apart, so the
next step is a denser M7 mesh over the slices. The rebuilt top's timing was
not checked in this run; the timing figures above are the release run's.
