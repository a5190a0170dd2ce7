ECO dry runs on the routed slice
================================

Both ECO scripts ran on a routed slice: ``make eco1`` and ``make eco2`` from
``eco/eco.mk``, each with its patch from ``eco/``. The base database was
built by the project's own slice flow, unchanged, from the RTL of commit
``0a9c5fd`` into ``build/eco/base``, because that commit added the paging
provision and the slice's main database was older. That base met setup by
59 ps and missed hold by 12 ps at FF (131 ps in all), with no router
violation.

The first ECO did not fit
-------------------------

The base RTL wrote the chain's second segment with a constant shift of zero,
so synthesis folded the move away. The first ECO then had to rebuild the
4-byte mux in ``u_ext`` and, because C feeds the lengths, H, the beat counts
and the tail, every adder behind C in ``u_fixup``. Units synthesized alone
grew by about 157 cells. On the routed database the cost was far higher,
since a patch has to rebuild every register input whose function changes.
The patch step alone, run on the slice's older database with the original
patch, gave::

    endpoints changed 187
    cells added 542
    cells removed 212

We put the structure of the change into the base instead, as the plan's
late changes allow. A kept register, ``u_ext.paging``, which the base loads
with zero, now steers the second segment's move by four bytes behind a zero
gap, the extra 4 in C, and the paging term in spare bits of two carry-save
rows (0x0100 above the next-type octet, 0x8000 and PPI << 5 around the
QFI/RQI octet). The base behaves exactly as before: the bench gave the same
15 passing items and the same figures (38,387 cycles, egress efficiency 100%)
before and after the change. The first ECO now only loads the register with
PPP and the container bit, raises the length octet and writes the PPI octet.
A container always lies within the chain's first 12 bytes, so the patch
leaves bytes 12 to 15 alone.

Results
-------

The counts are those of ``eco/eco_count.py`` on the DEFs before and after.
Sign-off's own ``frozen`` check gave the same figures, with 270 nets
rerouted for the first ECO and 5 for the second.

=======================================  ===================  ============  ============
Figure                                   First ECO, original  First ECO     Second ECO
=======================================  ===================  ============  ============
Register inputs changed                  187                  34            48
Cells added (limit 150)                  542                  106           2
Cells removed                            212                  31            0
Pins moved to another net                187                  34            21
Cells moved (limit 1,000)                not placed           0             0
Fill cells removed and added             not placed           482, 207      14, 10
Router violations after the ECO          not routed           0             0
Setup WNS, SS (ps)                       not routed           +59           +59
Hold WNS, FF (ps)                        not routed           -12           -12
=======================================  ===================  ============  ============

The second ECO needs no new cone. Its changed registers gain one input
(``x3_spare``), so the patch script first tries one gate on one existing
net and finds that an OR of ``x3_ipv6`` and ``x3_spare`` on the routed
select net, moved to 21 pins, gives every new checksum bit. The first try,
which rebuilt the select logic from the new netlist, had added 50 cells and
removed 40.

The new gates were legalized with every other cell locked. Four of the
first ECO's gates went 12 rows or more from their start (up to 12.8 um), and
so did the second ECO's inverter (17.2 um), because the rows around them are
full. Slack did not change in either
ECO, so no repair was run.

Each revision's RTL passed its directed cases with the top testbench
(``make eco1-sim`` and ``eco2-sim``, which run
``+test=directed +directed=tests/cases/eco1.memh`` or ``eco2.memh``), and
both patches together passed ``eco_both.memh``. The base RTL fails
``eco1.memh``, as it should. Sign-off's ``design`` and ``bench`` checks
passed on both revisions' configurations, with the same directed runs.

Equivalence
-----------

The equivalence checker proved the routed netlist of the first ECO equal to
its patched RTL (``make eco1-equiv``, scan held off) in under a minute.

The first patch of the second ECO was rightly refused. The patch script
had matched a net to a constant because random values never made the
checksum equal 0xFFFF, and the checker found the difference. The script now
rebuilds any net that random values seldom set or clear. The rebuilt select
logic then ran the checker out of its 900 s budget without an answer (exit
code 2), which counts as a failure.

With the one-gate patch the routed netlist is the base's but for that gate,
and it was proved equal to the patched RTL (``make eco2-equiv``) in about
two minutes.

Sign-off was run with ``--only frozen,equiv`` on both revisions, and both
checks passed on both::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  frozen       6 of 6 items passed, 109 s
            note: logic: frozen.except allows 34 changes
            note: placement: frozen.except allows 31 changes

The second revision's ``frozen`` check allows only its 48 changed registers,
since it removes no cell.

What is open
------------

* The dry runs started from a base rebuilt in ``build/eco/base``
  (``make ECO_BASE=build/eco/base eco1``), not from the slice's own routed
  database. The removed gates that the first revision's configuration lists
  under ``frozen.except`` belong to that base, so they must be listed again
  from ``build/eco/eco1/patch.rpt`` once the ECO runs on the final base.
* Neither ECO adds a flop, so joining a new flop to a clock leaf and a scan
  chain was not exercised. The patch script stops if the new netlist has a
  register that the database lacks.
* The ECO revisions' bench runs only the directed cases. The random runs of
  the testbench compute the expected egress without either change, so they
  do not apply to these revisions.
* No whole sign-off run was made on either revision, so timing, DRC, LVS,
  antennas and the bench on the revisions' netlists are unchecked by
  sign-off. The ECO script's own timing report on extracted wires showed
  the base's slack unchanged.
* The ECOs place their gates in free sites next to their pins. The spare
  cells that the plan spreads through ``u_ext``, ``u_xbar`` and ``u_fixup``
  are not in the flow yet, so none were used.
