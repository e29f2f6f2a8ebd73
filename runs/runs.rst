Runs
====

Each row is one run of the flow that decided something. Slack figures are
setup at the slow corner with ideal clocks before the clock tree, and
propagated clocks after it. WNS and TNS are for ``core_clk`` unless the record
says otherwise. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S01
     - 90370cd
     - synthesis
     - -0.13
     - -
     - -
     - -
     - -
     - 510,192
     - `S01 first synthesis <s01_first_synthesis.rst>`_
   * - P01
     - 05acc8d
     - global placement (check failed)
     - 1.11
     - -
     - -
     - 0
     - -
     - -
     - `P01 first placement <p01_first_placement.rst>`_
   * - P02
     - 90370cd
     - detailed placement
     - -1.68
     - -10.28
     - -
     - 0
     - -
     - 644,596
     - `P02 placement with scan clocks fixed <p02_placement.rst>`_
   * - P03
     - 2c7fb03
     - detailed placement
     - 0.76
     - 0
     - -0.43 (SRAM inputs, before the tree)
     - 0
     - -
     - 639,304
     - `P03 placement timing met <p03_placement.rst>`_
   * - R01
     - 29c726f
     - GDS, whole sign-off (FAIL: routing, electrical, record)
     - 0.95 (all clocks)
     - 0
     - 0.014
     - 1,051 tracks over the adjusted capacity, none over the full
     - 0
     - 714,529
     - `R01 first routed layout and whole sign-off <r01_first_signoff.rst>`_
   * - R02
     - 4c47401
     - GDS, whole sign-off (PASS)
     - 0.78 (all clocks)
     - 0
     - 0.083
     - 1,051 tracks over the adjusted capacity, none over the full
     - 0
     - 716,595
     - `R02 whole sign-off passes <r02_signoff_pass.rst>`_
   * - R03
     - 581459e (layout of 037fa98)
     - clean rebuild to GDS, whole sign-off with ``--record`` (PASS)
     - 0.69 (all clocks)
     - 0
     - 0.101
     - 2,674 tracks over the adjusted capacity, none over the full
     - 0
     - 711,493
     - `R03 clean rebuild and whole sign-off <r03_clean_rebuild.rst>`_
   * - R04
     - 581459e
     - release 1.0, whole sign-off with ``--release`` on the build of R03 (PASS)
     - 0.69 (all clocks)
     - 0
     - 0.101
     - as R03
     - 0
     - 711,493
     - `R04 release 1.0 <r04_release.rst>`_
   * - R05
     - 4d1db1c
     - clean rebuild to GDS, whole sign-off with ``--record`` (PASS)
     - 0.36 (all clocks)
     - 0
     - 0.110
     - 23 tracks over the adjusted capacity, none over the full
     - 0
     - 718,455
     - `R05 falling-edge echo writes, SRAM gaps opened <r05_clean_rebuild.rst>`_
   * - R06
     - 4d1db1c
     - release 1.1, whole sign-off with ``--release`` on the build of R05 (PASS)
     - 0.36 (all clocks)
     - 0
     - 0.110
     - as R05
     - 0
     - 718,455
     - `R06 release 1.1 <r06_release.rst>`_
   * - R07
     - 5aab150 (release 1.1 of 63b6a95)
     - clean rebuild of release 1.1 and its whole sign-off (PASS), extra DRC
       rules on its GDS (PASS), first ECO and the ECO's whole sign-off (FAIL:
       slew, hold goal, record)
     - 0.37 (all clocks)
     - 0
     - 0.098 (fails)
     - as R05 for release 1.1; the ECO routes 809 nets again
     - 0
     - 698,742
     - `R07 first hold recovery ECO <r07_first_eco.rst>`_
   * - R08
     - 0c4ee47 (release 1.1), 3806a22 (ECO)
     - clean rebuild, whole sign-off of release 1.1 and of the ECO with the
       extra DRC rules, both with ``--record`` (PASS)
     - 0.36 (all clocks)
     - 0
     - 0.111
     - as R05 for release 1.1; the ECO routes 1,227 nets again with no
       violation
     - 0
     - 699,941
     - `R08 hold recovery ECO from a clean rebuild <r08_eco_rebuild.rst>`_
   * - R09
     - 3806a22
     - release 1.2, ECO level with ``--release`` on the build of R08 (PASS),
       and ``make release-checks`` on the ECO's layout (13 of 13)
     - 0.36 (all clocks)
     - 0
     - 0.111
     - as R08
     - 0
     - 699,941
     - `R09 release 1.2 <r09_release.rst>`_
   * - R10
     - eaabaca to c700d61
     - output shift ECO bring-up in a working build, sign-off runs with
       ``--only`` (no DRC)
     - 0.355 (all clocks, at c700d61)
     - 0
     - 0.111
     - 1,356 nets routed again with no violation
     - 0
     - 712,727
     - `R10 output shift ECO trials <r10_output_shift_trials.rst>`_
   * - R11
     - c700d61
     - clean rebuild, whole sign-off of release 1.1, the hold recovery ECO and
       the output shift ECO with ``--record`` (PASS), release run of the
       output shift ECO (PASS), release checks 17 of 18 (clock spread fails)
     - 0.355 (all clocks)
     - 0
     - 0.111
     - 1,356 nets routed again with no violation
     - 0
     - 712,727
     - `R11 output shift ECO from a clean rebuild <r11_clean_rebuild.rst>`_
   * - R12
     - 72a7efe
     - output shift ECO rerun in the working build with clock leaves chosen
       by arrival; its sign-off with ``--record`` (PASS), release checks 18
       of 18; release run (PASS)
     - 0.350 (all clocks)
     - 0
     - 0.110
     - 1,366 nets routed again with no violation
     - 0
     - 712,773
     - `R12 output shift ECO with clock leaves chosen by arrival <r12_leaf_by_arrival.rst>`_
   * - R13
     - 9ae1bcd
     - clean rebuild: release 1.1, the hold recovery ECO and the output
       shift ECO each with ``--record`` (PASS, PASS, PASS); release run of
       the output shift ECO (PASS); release checks 18 of 18
     - 0.350 (all clocks)
     - 0
     - 0.110
     - 1,366 nets routed again with no violation
     - 0
     - 712,773
     - `R13 release 1.3 from a clean rebuild <r13_clean_rebuild.rst>`_
   * - R14
     - 93da03a, 4264cc2
     - empty marker ECO trials in the working build; the first trial's
       sign-off failed routing, DRC (faults at anchor pins) and record, the
       second trial's frozen and routing checks pass
     - 0.350 (all clocks)
     - 0
     - 0.110
     - 28 nets routed again, 10 router faults at anchor pins in the first
       trial, none in the second
     - 2 (first trial)
     - 712,773
     - `R14 empty marker ECO trials <r14_marker_trials.rst>`_
   * - R15
     - 31d8526
     - clean rebuild of four levels with ``--record``: release 1.1, the
       hold recovery ECO and the output shift ECO PASS; the empty marker
       ECO's sign-off was killed for lack of memory
     - 0.350 (all clocks, ``whitebeam-eco2``)
     - 0
     - 0.110
     - -
     - 0 (three levels)
     - 712,773
     - `R15 first clean rebuild of four levels <r15_four_level_rebuild.rst>`_
   * - R16
     - 2869a56
     - clean rebuild of four levels with ``--record``: release 1.1, the
       hold recovery ECO and the empty marker ECO PASS; the output shift ECO's
       sign-off killed for lack of memory
     - 0.350 (all clocks, ``whitebeam-eco3``)
     - 0
     - 0.110
     - 28 nets routed again with no violation
     - 0
     - 712,773
     - `R16 empty marker ECO from a clean rebuild <r16_marker_rebuild.rst>`_
   * - R17
     - a2caa2c
     - clean rebuild of four levels with ``--record``, two sign-offs at a
       time: all four levels PASS; then the empty marker ECO's release run
       (PASS, record 19 of 19) and ``make release-checks-eco3`` (21 passed)
     - 0.350 (all clocks, ``whitebeam-eco3``)
     - 0
     - 0.110
     - 28 nets routed again with no violation
     - 0
     - 712,773
     - `R17 release 1.4 from a clean rebuild <r17_release.rst>`_
   * - R18
     - 67bf6b7
     - trial of release 1.4's function at 130 MHz on release 1.1's floorplan
       and flow: placed slack by endpoint class, then routed and the
       sign-off's slack, clock and electrical checks (setup -0.221 ns in
       ``mbist``, hold -0.017 ns)
     - 0.195 (ideal clocks, placed)
     - -
     - -0.017 (routed)
     - -
     - -
     - 642,769 (placed)
     - `R18 trial at 130 MHz <r18_f130_trial.rst>`_
   * - R19
     - 3ed6005 to e4291ba
     - eleven layouts of the grade: SRAM hold on routed taps, spare
       clusters, SRAM taps aimed at their capture registers, row registers
       tried and dropped, falling-edge third reset stage, routed ECO stage,
       smaller gate taps
     - 0.483 (sign-off, last layout)
     - 0
     - 0.121
     - 0
     - -
     - 733,690
     - `R19 layouts of the 130 MHz grade <r19_f130_layouts.rst>`_
   * - R20
     - 3a088ce
     - whole sign-off of ``whitebeam-f130`` with ``--record`` in the working
       build, and ``make release-checks-f130`` (25 passed, 1 failed)
     - 0.483 (all clocks)
     - 0
     - 0.121
     - 0
     - 0
     - 733,690
     - `R20 whole sign-off of the 130 MHz grade <r20_f130_signoff.rst>`_
   * - R21
     - 5daa765
     - releases 1.2 to 1.4 after the grade's changes: the three ECOs rebuilt
       byte for byte, and the release checks of releases 1.3 and 1.4 through
       the shared definition (17 and 20 passed; the one failure each a race
       of the two lists started together, which passes alone)
     - -
     - -
     - -
     - -
     - -
     - -
     - `R21 releases 1.2 to 1.4 after the grade's changes <r21_release_checks_shared.rst>`_
   * - R22
     - 9d49ce3
     - bench of all five levels with the testbench's corrected throughput
       count, ``--only lock,design,bench --record``: 4.000 core cycles per
       set on each
     - -
     - -
     - -
     - -
     - -
     - -
     - `R22 throughput with the testbench's corrected count <r22_throughput_count.rst>`_
   * - R23
     - 4d5a64b
     - layouts of release 1.6 and of the grade with the fixes, judged with
       ``--only placement,parasitics,slack,power``; the routed ECO stage
       fixed to repair timing with the test ports held; release 1.1 signed
       off again (PASS, ``final.def`` byte-equal)
     - 0.662 (release 1.6, all clocks)
     - 0
     - 0.048
     - 0
     - 0
     - 716,270
     - `R23 layouts of release 1.6 and of the grade with the fixes <r23_fixed_layouts.rst>`_
   * - R24
     - c0b9296
     - whole sign-offs with ``--record`` in the working build:
       ``whitebeam-f115`` (release 1.6) PASS, 30 passed, and its release run
       PASS, 31 passed; ``whitebeam-f130`` (the grade with the fixes) 29
       passed, ``constrained`` failed; release checks 25/1 and 26/2
     - 0.662 (release 1.6, all clocks)
     - 0
     - 0.048
     - 0
     - 0
     - 716,265
     - `R24 whole sign-offs of release 1.6 and of the grade with the fixes <r24_fixed_signoff.rst>`_
   * - R25
     - 25e8d0f
     - table port mend; release 1.6 laid out three times (clock gate aim,
       DEF path order) and signed off with ``--record``: PASS, 30 passed;
       the grade laid out once and signed off with ``--record``: PASS, 30
       passed; release checks 28/0 and 27/1
     - 0.658 (release 1.6, all clocks)
     - 0
     - 0.127
     - 0
     - 0
     - 699,976
     - `R25 table port mend: release 1.6 and the grade laid out and signed off again <r25_table_port.rst>`_
   * - R26
     - f4f307f
     - every layout rebuilt in an empty build; the grade laid out again with
       its core rings 5 um apart (TM2.bR) and signed off with ``--record``:
       PASS, 30 passed; release checks 29/1
     - 0.414 (the grade, all clocks)
     - 0
     - 0.106
     - 0
     - 0
     - 708,013
     - `R26 core ring space: the grade laid out again with its rings 5 um apart <r26_wide_space.rst>`_
   * - R27
     - 5e30fac
     - release 1.6 laid out again with its core rings 5 um apart (TM2.bR)
       and signed off with ``--record``: PASS, 30 passed; release checks
       30/0
     - 0.630 (release 1.6, all clocks)
     - 0
     - 0.119
     - 0
     - 0
     - 699,511
     - `R27 core ring space: release 1.6 laid out again with its rings 5 um apart <r27_f115_rings.rst>`_
