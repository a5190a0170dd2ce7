Slice: first whole sign-off
===========================

The routed slice of ``slice_first_route`` went through the whole sign-off
(``signoff run signoff/gtpu_slice.toml``, 14 minutes on this machine). Every
physical and timing check passed at the first attempt: placement, grid,
macros, routing, DRC, LVS, slack, clocks, electrical, corners, parasitics,
the constraint checks and the clock-domain crossings. Nine checks failed or
could not run, all for reasons in the configuration rather than the layout.

===========  ================================================================  ===========================================
Check        What the report said                                              Fix
===========  ================================================================  ===========================================
bench,       ``Cannot find file containing module: 'fakeram7_2048x39'``        the slice is tested in the top's bench, so
coverage,                                                                      its configuration names the bank's model too
gatesim,
power, ir
mutants
equiv, rtl   ``4 of 338 outputs differ ... scan_out[0]`` and every register's  scan listed under ``[[inserted]]``, held off
             next state differs                                                by ``scan_en = 0``
record       ``runs/signoff.csv has no row for gtpu_slice``                    recorded once the levels are final
===========  ================================================================  ===========================================

A second run of the failed groups
(``--only bench,coverage,gatesim,equiv,rtl,power,ir``) then passed all
seven. The figures below come from the two runs.

=====================  ============================
Figure                 Value
=====================  ============================
setup slack (SS)       +39.8 ps
hold slack (FF)        +15.4 ps
synthesized cells      22,131
cell area              4,903 um2
core area              20,693 um2
power (TT, workload)   49.2 mW, 41.4 mW of it macros
static IR drop         0.56% (limit 2.0%)
DRC markers            none beyond the stock blocks' 12 rules
=====================  ============================

The mutants check was not reached in the slice's runs; at the top it first
failed because the unmutated, flattened design hung its first APB access in
the simulator, and passed once the APB slave was kept as written (5
survivors of 50). Power and IR drop rest on the SRAMs' typical-only views
and their stated macro power, so they are estimates.
