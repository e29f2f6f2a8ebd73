R02 whole sign-off passes
=========================

The whole sign-off ran on the repaired layout of R01, built by the flow at
commit 4c47401, with ``signoff run signoff/whitebeam.toml --out
build/signoff/whole2``. It took 62 minutes, most of it in the DRC deck (54
minutes with the extra rules) and LVS (20 minutes). The main figures had been
written to ``runs/signoff.csv`` by a ``--record`` run of the figure checks on
the same layout, so the record check compared them.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  electrical   28 of 28 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS whitebeam

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.783 ns
   * - Hold slack, worst mode and corner
     - +0.083 ns
   * - Static IR drop, VDD, at the workload's power
     - 4.61 mV (0.38%, limit 1.6%)
   * - Power of the workload's virus window, typical corner
     - 110.5 mW (SRAMs 60.3 mW, pads 27.4 mW)
   * - Utilization of cells and macros over the core
     - 55.9%
   * - Standard cell area
     - 716,595 um2
   * - Signal wire length
     - 3.08 m
   * - DRC markers, router markers, antenna faults
     - 0, 0, 0
   * - Clock latency, clock skew, port skew (slow corner)
     - 3.85 ns, 0.60 ns, 0.50 ns
   * - Coverage of lines and branches
     - 99.7%, 99.6%
   * - Mutants caught, all and control
     - 90%, 90%

The routed layout is ``r02_routed.png``. The first drop maps of VDD and VSS,
made before any change to the grid, are ``r02_ir_vdd.png`` and
``r02_ir_vss.png``. The grid needed no hot-spot fix, because the drop is a
quarter of its budget.

The own checks of the final netlist pass: it is proved equal to the RTL with
``test_scan_en`` and ``test_mode`` held low, all eight scan chains shift
through at their listed lengths, and no control output is unknown after
reset. The own utilization check passes at 55.9%. The own clock check fails
its 0.30 ns bound on the spread of register clock arrivals at the slow corner
(0.53 ns on ``core_clk``, 0.52 ns on ``adc_clk``, 0.44 ns on ``out_phase``)
and wants echo 1's read clock 0.30 ns ahead of the registers at the fast
corner, where it is 0.286 ns. That miss stands in ``signoff/pending``, so the
design is not yet signed off.

Not run in this session: a rebuild of the layout from a clean checkout ahead
of the sign-off run (the layout was built step by step while the flow was
written), and the stricter antenna deck for the SRAM pins.
