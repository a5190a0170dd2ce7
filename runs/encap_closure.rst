Top closure: egress readys, ingress runs and the grid over the slices
=====================================================================

The release run left the top with setup at -54.4 ps at SS on the egress
readys into the slices and a static drop of 2.40% on VDD over the slices.
This record follows the runs that took both apart, each judged with the
sign-off's own ``--only`` checks on the rebuilt top.

Egress readys
-------------

The failing path of the release run, ``out1_ready`` into ``u_slice1``::

    0.5856 ^ u_counters.g_snapshot[1].held[140]$_SDFF_PP0_/CLK   (reference, late)
    0.4450    1.0306 v input external delay
    0.0267    1.0773 v input1395/Y (BUFx6f_ASAP7_75t_L)
              1.1083 ^ u_slice1/clk (gtpu_slice)                 (capture, early)
   -0.0583    1.0230   library setup time
             -0.0544   slack (VIOLATED)

The port delay counts from one register near the mean of the top's own,
taken with the late derate (586 ps), while the slice's clock pin is taken
early (220 ps) and the rest of the slice's clock lies inside its setup arc.
The two clock paths share their first three buffers, but a port path gets
no credit for that, so the 5% derate costs 5% of the whole latency on each
side. The slice's own sign-off pays that on its 305 ps; at the top the
same ports pay it on about 550 ps.

Two more findings came from reading the slice's Liberty views against its
layout:

* The views are written with the slice's own derates in every arc. The
  setup arc of ``out_ready`` at zero slew is 50 ps, as the slice's own
  timing gives with derates (49 ps), against 23 ps from a view written
  without them. The top then derated the slices' arcs a second time, which
  cost the egress data about 23 ps. The top's constraints now give the
  slice instances a derate of 1.0, with the reason under ``[timing]`` in
  the configuration.
* The port buffer that the slice's flow puts back on ``out_ready`` after
  global-route repair was an RVT BUFx4 held by dont-touch, 54 ps of the
  path. It is an LVT BUFx6f now.

The egress split moved 40 ps to the top (budgets page): the slice keeps
342 ps on its egress ports. Rebuilt with it, the slice's own sign-off
(``--only slack``) reads setup +10.7 ps at SS and hold +16.0 ps at FF.

After the tree is built, the top's clock stage holds each slice's clock
pin back by a BUFx2 while the readys have less slack than the egress data,
at most about 20 ps at SS, which keeps every port register within 30 ps of
the common mean (``make check-clocks``).

Ingress runs and the grid
-------------------------

With the egress fixed, the ingress of slice 3 down the spine failed
(-31.7 ps): three BUFx3 drove 33 fF and 28 fF of wire, and one of the
repair's slew buffers was an HB1xp67 delay cell. Delay cells are now kept
out of slew and setup repair, and placement cuts wires every 60 um.

The first denser grid put M7 straps every 5.4 um over the whole top. It
took a third of the spine's M7, and an ingress net kept on M6 and M7
detoured through 127 fF (-160.9 ps). The grid now has the 5.4 um pitch
over the slices alone and keeps 21.6 um east of them.

The drop analysis feeds each slice's current into its M6 straps at the
slice's centre line, as its files show (voltage of the slice's node, then
the M6 segment from the centre line to the first M7 strap)::

    old grid: u_slice0,VDD,M1,105.2460,383.7940,0.683227
              M6,105.2460,381.6340,M6,111.0440,381.6340,2.112e-03
    new grid: u_slice0,VDD,M1,105.2460,383.7940,0.697533
              M6,105.2460,381.6340,M6,105.7680,381.6340,2.539e-03

With 21.6 um between straps, the nearest lay 5.8 um from that line, and
2.9 mA a strap across 5.8 um of M6 gave the 2.4% measured. The new grid
puts a VDD and a VSS strap 0.52 um either side of the line, and the
specification derives about 0.4% from the same sums. The analysis read
0.35% on both rails.

Runs
----

Each row is a rebuilt top, judged by ``signoff run signoff/gtpu_encap.toml
--only ...`` with its own output folder. Slack is the worst at SS in
``func``; hold at FF.

=====================================  =========  ==========  ==========  =========  ======================
Run                                    Egress     Ingress     Egress      Hold       Other
                                       readys     (into       data
                                                  slices)
=====================================  =========  ==========  ==========  =========  ======================
release run                            -54.4      -46.3       +28.6       +11.2      IR 2.40%
slice split, no double derate,         +14.8      -31.7       +108.5      +11.0
slice pins held back
wires cut at 60 um, M7 every 5.4 um    not read   -160.9      not read    not read   slew 2 pins over
M7 dense over the slices only          +33.6      -5.8        +113.3      +10.5      IR 0.35%; scan_en
                                                                                     slew 41 pins over
scan enable repaired with the rest,    +7.0 (worst path of the top)       +10.4      electrical pass
setup margins 20 and 15 ps
=====================================  =========  ==========  ==========  =========  ======================

The scan enable's case analysis is now lifted around every repair, as it
already was at placement, so its tree follows the later changes. Setup
repair aims 20 ps past zero at global route and 15 ps on extracted wires,
because the sign-off's extraction read the ingress runs up to 12 ps worse
than the flow's.

The worst path of the last run is an ingress bit of slice 3, which the
clock's hold-back of the slices now helps::

    0.5538 ^ u_lookup.corner_session[46]$_DFF_P_/CLK            (reference, late)
    0.3550    0.9088 ^ input external delay
    0.0691    1.0603 ^ load_slew14086/Y (BUFx3_ASAP7_75t_L)
    0.0943    1.1545 ^ load_slew14561/Y (BUFx4_ASAP7_75t_L)
              1.1444 ^ u_slice3/clk (gtpu_slice)                 (capture, early)
              0.0070   slack (MET)

The last run reads, at SS: setup +7.0 ps in ``func`` and +75.4 ps in
``shift``; at FF: hold +10.4 ps in both. The drop was read on the run
before it, whose grid is the same, with each slice counted at the 48.8 mW
of its own sign-off (a configuration that names that figure, since the
slice's own run must be on the same layout for the sign-off to take it):
0.35% on VDD and VSS, against 1.0%. The release run reads both again.

Flat timing
-----------

``make check-flat``, with the set-up of ``flat_timing_check``, on the last
run's layout (both levels' netlists and extracted wires, the top's own
registers as the port reference) passes in both modes at both corners:

========  ===========================================  =============
Mode      Setup at SS                                  Hold at FF
========  ===========================================  =============
func      +10.7 ps, ``in3_pkt_data[218]`` into slice 3  +10.4 ps
shift     +75.4 ps, ``rst_n`` to a reset synchronizer   +10.4 ps
========  ===========================================  =============

On the release layout the same check read -57.4 ps (slice 3's ingress) and
-39.0 ps (egress readys).
