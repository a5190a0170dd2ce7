Runs
====

One line for each run that reached a new stage or decided something. The
records beside this table give the cause, the fix and the figures. Slack is
at the slow corner with 5% derates and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `slice_first_placement <slice_first_placement.rst>`_
     - ``gtpu_slice``
     - placement, ideal clock
     - +35
     - 0
     - +37
     - 0.099 (global placement)
     - not routed
     - 4,531
   * - `slice_first_route <slice_first_route.rst>`_
     - ``gtpu_slice``
     - routed, filled, GDS and views
     - +71
     - 0
     - -19 (FF)
     - 786 edges over adjusted capacity, none over tracks
     - 0
     - see record
   * - `slice_first_signoff <slice_first_signoff.rst>`_
     - ``gtpu_slice``
     - whole sign-off
     - +39.8
     - 0
     - +15.4 (FF)
     - routed
     - 0 (router); no deck rule beyond stock
     - 4,903
   * - `encap_first_route <encap_first_route.rst>`_
     - ``gtpu_encap``
     - GDS, extracted, routed slice views
     - +9.8
     - 0
     - +10.1
     - 0 (global route)
     - 0 (router's check)
     - 2,751
   * - `eco_dry_run <eco_dry_run.rst>`_
     - ``gtpu_slice``
     - both ECOs on the routed slice: 106 and 2 cells added, none moved
     - +59
     - 0
     - -12 (FF)
     - incremental, none over tracks
     - 0
     - see record
   * - `release_signoff <release_signoff.rst>`_
     - ``gtpu_slice``
     - whole sign-off, clean checkout, SIGNOFF PASS
     - +11.2
     - 0
     - +14.9 (FF)
     - routed
     - 0 beyond stock rules
     - 4,908
   * - `release_signoff <release_signoff.rst>`_
     - ``gtpu_encap``
     - whole sign-off, clean checkout, FAIL (setup, IR drop)
     - -54.4
     - -455
     - +11.2 (FF)
     - routed
     - 0 beyond stock rules
     - see record
   * - `flat_timing_check <flat_timing_check.rst>`_
     - both levels, flat
     - the project's flat check corrected, on the release layout
     - -57.4
     - see record
     - +11.2 (FF)
     - routed
     - not judged
     - see record
   * - `encap_closure <encap_closure.rst>`_
     - ``gtpu_encap``
     - slice egress split, no second derate on the slices, slice pins held back
     - -31.7
     - see record
     - +11.0 (FF)
     - routed
     - not judged
     - see record
   * - `encap_closure <encap_closure.rst>`_
     - ``gtpu_encap``
     - wires cut at 60 um, M7 every 5.4 um everywhere (failed: ingress detour)
     - -160.9
     - see record
     - not read
     - routed
     - not judged
     - see record
   * - `encap_closure <encap_closure.rst>`_
     - ``gtpu_encap``
     - M7 dense over the slices only; IR drop 0.35%
     - -5.8
     - -15.9
     - +10.5 (FF)
     - routed
     - not judged
     - see record
   * - `encap_closure <encap_closure.rst>`_
     - ``gtpu_encap``
     - scan enable repaired with the rest, larger setup margins; flat timing passes
     - +7.0
     - 0
     - +10.4 (FF)
     - routed
     - router clean (sign-off ``routing``)
     - see record
   * - `release_closure <release_closure.rst>`_
     - ``gtpu_slice``
     - whole sign-off and ``--release``, clean checkout, SIGNOFF PASS
     - +10.7
     - 0
     - +16.0 (FF)
     - routed
     - 0 beyond stock rules
     - 4,916
   * - `release_closure <release_closure.rst>`_
     - ``gtpu_encap``
     - whole sign-off, clean checkout, SIGNOFF PASS
     - +13.0
     - 0
     - +11.6 (FF)
     - routed
     - 0 beyond stock rules
     - 2,616 own
   * - `eco_revisions <eco_revisions.rst>`_
     - ``gtpu_slice``
     - ``eco1`` on the rebuilt base: a new cell seeded at the core's corner (failed)
     - -622.9
     - see record
     - +11.4 (FF)
     - routed
     - not judged
     - see record
   * - `eco_revisions <eco_revisions.rst>`_
     - ``gtpu_slice``
     - ``eco2`` on ``eco1``, release: whole sign-off, SIGNOFF PASS
     - +10.2
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - 4,926
   * - `eco_revisions <eco_revisions.rst>`_
     - ``gtpu_slice``
     - ``eco1`` on the release base: whole sign-off, SIGNOFF PASS
     - +11.0
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - see record
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_slice``
     - release 1.0, clean checkout: whole sign-off with ``--release``, SIGNOFF PASS
     - +10.7
     - 0
     - +16.0 (FF)
     - routed
     - 0 beyond stock rules
     - 4,916
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_encap``
     - release 1.0, clean checkout: whole sign-off with ``--release``, SIGNOFF FAIL (slack, record)
     - -9.9
     - -9.9
     - +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_slice``
     - first release run, ``eco1``: whole sign-off with ``--release``, SIGNOFF PASS
     - +11.0
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - 4,926
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_encap``
     - first release run, ``eco1``'s top: whole sign-off, SIGNOFF FAIL (slack; frozen and goals open)
     - -7.8
     - -7.8
     - +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_slice``
     - first release run, ``eco2``: whole sign-off with ``--release``, SIGNOFF PASS
     - +10.2
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - 4,926
   * - `release_1_0_9d564ad <release_1_0_9d564ad.rst>`_
     - ``gtpu_encap``
     - first release run, ``eco2``'s top: whole sign-off (run again on the same build), stopped before its end; slack failed
     - -7.8
     - -7.8
     - n/f
     - routed
     - n/f
     - n/f own
   * - `top_vt_swap <top_vt_swap.rst>`_
     - ``gtpu_encap``
     - threshold swap of 26 buffers on the routed top; sign-off ``--only`` slack, lvs and others
     - +6.1
     - 0
     - +10.3 (FF)
     - routed, unchanged
     - 0 beyond stock rules (``--only drc``)
     - 2,723 own
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_slice``
     - first release run (06594e3), clean checkout: whole sign-off with ``--release``, SIGNOFF PASS
     - +10.7
     - 0
     - +16.0 (FF)
     - routed
     - 0 beyond stock rules
     - 4,916
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_encap``
     - first release run (06594e3), clean checkout: whole sign-off with ``--release``, SIGNOFF PASS
     - +6.1
     - 0
     - +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_slice``
     - first release run, ``eco1``: whole sign-off with ``--release``, SIGNOFF PASS
     - +11.0
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - 4,926
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_encap``
     - first release run, ``eco1``'s top: whole sign-off, SIGNOFF OPEN (frozen, goals)
     - +8.2
     - 0
     - +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_slice``
     - first release run, ``eco2``: whole sign-off with ``--release``, SIGNOFF PASS
     - +10.2
     - 0
     - +12.5 (FF)
     - routed
     - 0 beyond stock rules
     - 4,926
   * - `release_1_0 <release_1_0.rst>`_
     - ``gtpu_encap``
     - first release run, ``eco2``'s top: whole sign-off, SIGNOFF OPEN (frozen, goals)
     - +8.2
     - 0
     - +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0 <release_1_0.rst>`_
     - all six levels
     - first release run repeated on a replaced machine (6a37fa6), clean checkout: same verdicts, figures equal to the last digit
     - as above
     - 0
     - as above
     - routed
     - 0 beyond stock rules
     - as above
   * - `release_1_0 <release_1_0.rst>`_
     - all six levels
     - earlier release run of 191ed37, clean checkout on a replaced machine, every project check including the timing views by corner: base and revision slices SIGNOFF PASS with ``--release``, revision tops SIGNOFF OPEN (frozen, goals); figures equal to the first release run's to the last digit
     - +10.7, +6.1, +11.0, +8.2, +10.2, +8.2
     - 0
     - +16.0, +10.3, +12.5, +10.3, +12.5, +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - as above
   * - `release_1_0 <release_1_0.rst>`_
     - all six levels
     - earlier release run of 361a503, clean checkout, every project check including the timing views by corner and the hand-off's SDC resolved at each corner: base and revision slices SIGNOFF PASS with ``--release``, revision tops SIGNOFF OPEN (frozen, goals); figures equal to the earlier runs' to the last digit
     - +10.7, +6.1, +11.0, +8.2, +10.2, +8.2
     - 0
     - +16.0, +10.3, +12.5, +10.3, +12.5, +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - as above
   * - `release_1_0 <release_1_0.rst>`_
     - all six levels
     - earlier release run of 361a503 repeated on a replaced machine, clean checkout: same verdicts, figures equal to the last digit
     - as above
     - 0
     - as above
     - routed
     - 0 beyond stock rules
     - as above
   * - `eco_revisions <eco_revisions.rst>`_
     - ``gtpu_encap``
     - both revision tops without a frozen table (1a66240), on the build of the repeat of 361a503: whole sign-off with ``--record``, then with ``--release``, SIGNOFF PASS
     - +8.2, +8.2
     - 0
     - +10.3, +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - 2,723 own
   * - `release_1_0 <release_1_0.rst>`_
     - all six levels
     - release 1.0 (1a66240), clean checkout, every project check and the hand-off views: all six levels SIGNOFF PASS with ``--release``; figures equal to the earlier runs' to the last digit
     - +10.7, +6.1, +11.0, +8.2, +10.2, +8.2
     - 0
     - +16.0, +10.3, +12.5, +10.3, +12.5, +10.3 (FF)
     - routed
     - 0 beyond stock rules
     - as above
   * - `area_recovery <area_recovery.rst>`_
     - all six levels
     - release 1.1 candidate (375904f), clean checkout: 35 steps pass; each sign-off fails only record (and the tops levels), since runs/signoff.csv holds release 1.0's figures
     - +6.4, +20.3, +7.0, +20.5, +6.0, +20.5
     - 0
     - +10.8, +9.6, +10.8, +9.4, +10.8, +9.4 (FF)
     - routed
     - 0 beyond stock rules
     - 4,676 slice, 2,274 top own
   * - `area_recovery <area_recovery.rst>`_
     - all six levels
     - recording run: the six whole sign-offs of 865b807 with ``--record`` on the build of the 375904f run; runs/signoff.csv renewed (6c9e51c), every figure equal to its report's
     - +6.4, +20.3, +7.0, +20.5, +6.0, +20.5
     - 0
     - +10.8, +9.6, +10.8, +9.4, +10.8, +9.4 (FF)
     - routed
     - 0 beyond stock rules
     - 4,676 slice, 2,274 top own
   * - `area_recovery <area_recovery.rst>`_
     - all six levels
     - release 1.1 (6c9e51c), clean checkout, all 41 steps: all six levels SIGNOFF PASS with ``--release``; figures equal to the 375904f run's
     - +6.4, +20.3, +7.0, +20.5, +6.0, +20.5
     - 0
     - +10.8, +9.6, +10.8, +9.4, +10.8, +9.4 (FF)
     - routed
     - 0 beyond stock rules
     - 4,676 slice, 2,274 top own
   * - `interface_review <interface_review.rst>`_
     - ``gtpu_encap`` (RTL)
     - RTL simulation with a one-off monitor, no layout: the interface's new bounds (APB access phase, drop and length-error counts) are met in every run, and only documents changed
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not built
