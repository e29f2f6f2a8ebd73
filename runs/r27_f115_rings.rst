R27 core ring space: release 1.6 laid out again with its rings 5 um apart
=========================================================================

Run R27 laid release 1.6 out again with its two core supply rings 5 um apart
(``make f115-route THREADS=8`` at commit 5e30fac, in the working build),
measured the TopMetal2 space beside wide lines on its GDS, signed it off with
``--record`` and ran its own checks (``make release-checks-f115`` at commit
c84d2de, which adds ``wide-space`` and ``wide-space-fails`` to them).

The rule
--------

The kit's recommended rule TM2.bR asks 5.0 um between two TopMetal2 lines
where one is wider than 5.0 um and they run side by side over more than
50 um. The core rings are 10 um wide; along the north and south sides both
are TopMetal2. The kit's DRC deck does not measure the rule where both lines
are wide (run R26), so ``make wide-space`` (``scripts/check_wide_space.py``)
does. On run R25's layout of release 1.6 (as rebuilt in run R26, with the
flow's default of 2 um between the rings) and on the new layout:

.. code-block:: text

   run R25's layout:
     wide space: 275 TopMetal2 polygons, 215 parts wider than 5.0 um, 2 pairs under 5.0 um over more than 50.0 um
     wide space: FAIL rule/TM2.bR at (1363.44, 347.38), space 2.00 um over 2039.29 um
     wide space: FAIL rule/TM2.bR at (1363.44, 2381.78), space 2.00 um over 2039.29 um
     wide space: FAIL, 2 markers of rule/TM2.bR
   run R27's layout (build/f115/layout):
     wide space: 275 TopMetal2 polygons, 215 parts wider than 5.0 um, 0 pairs under 5.0 um over more than 50.0 um
     wide space: PASS, no TopMetal2 space under 5.0 um beside a line wider than 5.0 um

The new layout
--------------

``f115/settings.tcl`` sets ``ring_space 5``, as the grade's settings do. The
inner ring stays 4.5 um outside the core and the outer ring lies 3 um nearer
the pads, 13.4 um inside the pad ring's inner edge. The rings' centre lines
on the south side now lie at y = 338.38 and 353.38 um (run R25: 341.38 and
353.38 um). Every stage ran again, since the settings file is an input of
each. The router reported 0 violations and 0 antenna nets after detailed
routing, repair and the routed ECO. 5,354 of the 162,083 cells that both
layouts share stand elsewhere (median 3.4 um). Spare clusters: 58, 638 cells
with their tie cells, every standard cell within 179 um of one.

Sign-off
--------

``make f115-signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit 5e30fac,
in about 50 minutes (DRC 2,663 s, LVS 1,225 s, side by side):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 133 s
   PASS  frozen       4 of 4 items passed, 205 s
   PASS  power        5 of 5 items passed, 381 s
   PASS  ir           2 of 2 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  lvs          23 of 23 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitebeam-f115: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R25
     - Run R27
   * - Setup slack, worst of all modes and corners
     - +0.658 ns
     - +0.630 ns (recovery, ``u_core_reset_sync.stage_second`` to
       ``u_output_formatter`` ``half_data[9]``)
   * - Hold slack
     - +0.127 ns
     - +0.119 ns (``mbist`` at the fast corner, ``u_bist.data_even`` to
       ``u_echo_3`` ``A_BIST_DIN[14]``; goal +0.04 ns)
   * - Power of the virus window
     - 109.52 mW
     - 109.54 mW (goal 114.0 mW)
   * - Static IR drop, VDD and VSS
     - 4.57 and 3.77 mV
     - 4.62 and 3.77 mV
   * - Placed cells
     - 42,268
     - 42,236 (goal 44,100)
   * - Utilization
     - 55.48%
     - 55.46%
   * - Wire length
     - 2.740 m
     - 2.802 m
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The frozen check (ports, pins, pin order, outline) passes against release
1.4's final DEF with the outer ring moved. The DRC check ran the kit's main
and extra rules and counted 0 markers outside the black boxes, as in run
R25.

Own checks
----------

``make release-checks-f115`` at commit c84d2de on this layout: 30 passed,
0 failed (run R25: 28 passed, without the two below). ``wide-space`` passes
(0 markers) and ``wide-space-fails`` passes; the strict antenna deck counts
0 markers (1,089 s). ``core_clk`` registers spread 0.260 ns from their mean at the slow
corner and 0.161 ns at the fast one (bound 0.30 ns). The read address
reaches the output pins in 9 core cycles, the table SRAM inputs trace as
before (76 registers, 8 enable registers cleared asynchronously, 0 failed),
and the line boundary case runs with no idle frame.

Delay cells on the SRAM pins
----------------------------

``flow/report_sram_pins.tcl`` on ``12_finish.odb`` of this layout and of run
R25's layout as rebuilt in run R26 (``final.def`` md5 5af943c0):

.. code-block:: text

   run R27                                       run R25
   echo  read               96 pins,    0        0
   echo  write             344 pins,    0        0
   echo  self-test read     88 pins,    9        9
   echo  self-test write   344 pins,  261      202
   table read and write    176 pins,    5        5
   table self-test         176 pins,  116      100

Each pin has at most one delay cell in front of it. The README had quoted
5, 7, 0 and 4 for run R25, which are not the counts of that layout as
rebuilt; it now gives the counts above. On ``9_cts.odb`` and
``11_detail_route.odb`` of the new layout one self-test read pin has a delay
cell in front of it, and the hold repair on the routed taps (``11_repair``)
brings the self-test pins to the counts above.

A probe, not kept in the tree, timed every SRAM input on
``11_detail_route.odb`` with its extracted wires, in all three modes at both
corners, for both layouts (run R25's remade up to ``11_repair`` in a scratch
folder). Before the routed repair both have the same worst hold, -0.029 ns
in ``mbist`` at the fast corner, and few self-test pins under the repair's
0.1 ns margin: 5 echo self-test address and 11 echo self-test data pins on
the new layout, 4 and 13 on run R25's, and no table pin on either. The
write port clock pins of five of the eight echo SRAMs arrive 0.05 to 0.10
ns later in the functional mode's clock table at the fast corner
(``flow/report_clocks.tcl`` on both ``12_finish.odb``), and the echo
self-test pins' hold slack is 0.05 to 0.07 ns lower on average. The repair
then reports 18 endpoints with hold violations (run R25's layout: 19) and
inserts 1,165 hold buffers (1,108). Why so many of them land in front of
SRAM pins that were over the margin has not been looked into.

CI
--

``bash .ci/run`` on a fresh clone at commit c84d2de with an empty home: 27
passed, 0 failed, in about 8 minutes.

Pictures: ``r27_routed.png``, ``r27_spares.png``, ``r27_ir_vdd.png`` and
``r27_ir_vss.png``.
