R20 whole sign-off of the 130 MHz grade
=======================================

Run R20 signed off the grade's layout k of run R19 in the working build, at
commit 3a088ce, and ran its own checks on the same build:

* ``make f130-route THREADS=8``, which changed nothing but the copy of the
  sources (the latency bench's slow formatter) and a synthesis whose netlist
  equals the one laid out, so the layout stayed as layout k (``final.def``
  sha256 94f7c679);
* ``make f130-signoff-run SIGNOFF_FLAGS=--record`` (``signoff run
  signoff/whitebeam_f130.toml --record``, 7 jobs), which also wrote the
  grade's rows into ``runs/signoff.csv``;
* ``make release-checks-f130 THREADS=4 SIGNOFF_JOBS=4`` beside it, after the
  sign-off's drop analysis was written.

This is not the clean rebuild that the release asks for: the build folder
held the earlier layouts of R19, and make reran only what their inputs
changed. Three of the release checks (the strict antenna deck, the hand-off
views and the virus activity) found their results current from a run of the
same layout an hour before and read them back rather than running again.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2576 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... bench_cycles=20605 bench_cycles_per_set=3.997 synth_cells=29932 ... power_mw=124.38 period_ns=7.692 setup_slack_ns=0.48311 hold_slack_ns=0.12055 ...
   SIGNOFF PASS whitebeam-f130: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds ports, pins, pin order and outline equal to release
1.4's final DEF, while every cell may change (7,890 added, 7,006 removed and
33,558 moved against it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - R20
   * - Setup, worst of ``func``, ``shift`` and ``mbist`` at three corners
     - at least +0.05 ns
     - +0.483 ns (``func`` and ``mbist``, slow corner; ``gen_channel[2].u_channel.gate``
       to ``gen_pair[1].u_apodization`` ``partial_even[32]``)
   * - Hold
     - at least +0.05 ns
     - +0.121 ns (fast corner)
   * - Power of the virus window, typical corner
     - at most 125.0 mW
     - 124.38 mW (clock 8.98 mW, macros 68.15 mW, pads 30.68 mW)
   * - Placed cells
     - at most 46,750
     - 45,263
   * - Core clock period
     - 7.692 ns
     - 7.692 ns; ``adc_clk`` 18.518 ns
   * - Core cycles per set
     - at most 4.0
     - 3.997
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
   * - Static IR drop
     - 1.6% per rail
     - VDD 5.42 mV (0.45%), VSS 4.32 mV (0.36%), at 93.7 mW
   * - DRC with the kit's extra rules, LVS
     - none
     - 0 markers; LVS 23 of 23

The drop maps are ``r20_ir_vdd.png`` and ``r20_ir_vss.png``, the layout
``r20_routed.png`` and its 64 spare clusters ``r20_spares.png``.

Own checks
----------

``make release-checks-f130``: 25 passed, 1 failed.

.. code-block:: text

   check clocks: slow core_clk: 5017 registers, insertion 2.944 ns (limit 3.846), mean 2.626 ns, skew 0.490 ns, spread 0.318 ns from the mean (limit 0.300), derate gap 0.302 ns
   failed checks: f130-check-clocks
   25 passed, 1 failed

The failing check is the project's own bound on the ``core_clk`` registers'
spread at the slow corner, 0.30 ns from their mean, which release 1.4 met at
0.219 ns. The grade's farthest register, ``gen_pair[7].u_echo_reader``
``sample_even[0]``, lies 0.318 ns from the mean. The capture registers of
echo SRAMs 4, 6 and 7 and table SRAM 3 spread over 0.30 to 0.34 ns among
themselves behind their clock gates, which the gate moves, working on each
gate's mean, do not reach. The sign-off's own clock check passes (33 of 33).
The check stays in the list as a miss.

Every SRAM's clock pin runs ahead of the mean of its own read capture
registers, by 0.90 to 1.26 ns at the slow corner and 0.38 to 0.55 ns at the
fast one. The other checks passed: the scan netlist equal to the grade's RTL
(equivalence check), shift through all eight chains (847 x 6, 277, 438) with the 704
spare cells named and its failure test, no unknown control output after reset
on the RTL and both netlists, utilization 56.32% (55 to 57% allowed) with its
two failure tests, read latency 9 core cycles and its failure test (17
cycles), the output shift and self-test runs on both netlists, the virus
activity at 7.692 ns with its items, the drop maps, the strict antenna deck
(0 markers), the hand-off views read back (port arcs within 0.014 ns), the
spare list against the hand-off netlist, and the pin list equal to release
1.4's (96 of 96), each with its failure test.

Delay cells on the SRAM pins (``flow/report_sram_pins.tcl`` on
``12_finish.odb``):

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Pins
     - Behind delay cells
     - Longest chain
   * - Echo read
     - 96
     - 14
     - 1
   * - Echo write
     - 344
     - 0
     - 0
   * - Echo self-test read
     - 88
     - 9
     - 1
   * - Echo self-test write
     - 344
     - 74
     - 1
   * - Table read and write
     - 176
     - 9
     - 1
   * - Table self-test
     - 176
     - 35
     - 1

The trial (R18) had 325 of the echo self-test write pins behind chains of up
to five cells, and release 1.2 305 behind hold cells. The 74 that keep one
cell each lie on branches of the broadcast that the table SRAMs share, whose
taps run 0.4 ns ahead of the self-test registers at the fast corner.

Not run in R20: the clean rebuild of all five levels with ``make signoff``,
the release run of ``whitebeam-f130`` and the tag; the clean rebuild takes
longer than the session had left.
