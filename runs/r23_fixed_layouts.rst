R23 layouts of release 1.6 and of the grade with the fixes
===========================================================

Run R23 laid out release 1.6 (``make f115-route THREADS=8``, ``build/f115``)
and the 130 MHz grade with the fixes (``make f130-route THREADS=8``,
``build/f130``) in the working build, and judged each layout with
``signoff run ... --only placement,parasitics,slack,power``. The same build
signed off release 1.1 again (``make signoff-base SIGNOFF_FLAGS=--record``:
SIGNOFF PASS, 29 passed, 36 minutes), whose ``final.def`` equals the
released one byte for byte (sha256 b3faa0a6) and whose recorded figures left
``runs/signoff.csv`` unchanged, and rebuilt the three ECOs for the frozen
start of both new levels.

Release 1.6's first synthesis has 27,868 cells against release 1.1's 29,857
and the same worst estimated path, from ``rst_n`` to ``rise_data[0]``'s
reset. Both layouts routed with no overflow and no design rule markers.

The routed ECO stage misread the layouts
----------------------------------------

The first routed layouts of both levels met the flow's own timing, but the
grade's route report showed ``out_data[7]`` at -0.321 ns of setup at the slow
corner. Five delay cells (``hold16224`` to ``hold16228``) stood after
``u_scan_out_7``'s multiplexer on the functional output path. The routed
ECO stage had put them there:

.. code-block:: text

   [INFO RSZ-0094] Found 517 endpoints with setup violations.
           0 |  ...  |   -8.470 |    -1203.0 |    517 | out_data[6]
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |  ...  |  -2.733 |  -5.557 | out_data[7]

The stage freed the test ports of their case analysis before it repaired
timing, so the scan outputs of the ``adc_clk`` and ``cmd_clk`` chains were
timed into ``out_data`` in ``func``. The routed repair before it frees them
only for the slew and load repair. Commit 4d5a64b repairs timing with the
ports held and frees them for slew and load alone, as the routed repair does.
The stage then found no setup to repair and put 87 and 103 delay cells into
the grade and release 1.6, against about 450 cells each before.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Placed cells
     - Utilization
   * - Release 1.6, stage misreading
     - +0.310
     - +0.108
     - 112.83
     - 43,946
     - 56.05%
   * - Release 1.6, stage fixed
     - +0.662
     - +0.048
     - 112.81
     - 43,587
     - 55.88%
   * - Release 1.6, hold margin 0.12 ns in the stage
     - +0.662
     - +0.048
     - 112.85
     - 44,609
     - 56.07%
   * - Grade, stage misreading
     - -0.321 (route report)
     - -
     - -
     - -
     - 56% (route report)
   * - Grade, stage fixed
     - +0.665
     - +0.101
     - 123.99
     - 42,532
     - 55.47%

Release 1.6's worst hold endpoint at the fast corner is one scan input:

.. code-block:: text

   Startpoint: u_core.gen_quad[3].u_table_controller.read_word[16]$_DFF_PN0_
   Endpoint: u_core.gen_quad[3].u_table_controller.table_address[7]$_SDFF_PP0_
     ... u_capture_gate.u_gate/GCLK (sg13g2_slgcp_1)
     ... table_address[7]$_SDFF_PP0_/SCD
                                        0.0483   slack (MET)

The launch register sits behind the capture clock gate and takes its clock
0.23 ns before the capture register. The stage reads the path above its hold
margin of 0.1 ns. A margin of 0.15 ns put 2,019 delay cells into the layout,
and 0.12 ns put 1,125 and left the path at +0.048 ns, so release 1.6 keeps
the stage's 0.1 ns and its hold goal is +0.04 ns (the plan, section Release
1.6). The next worst hold endpoints read +0.110 ns.

The grade's placed cells fell from 45,263 (run R20) to 42,532. R20's layout
ran the same stage with the ports freed, which in this run's first grade
layout added 378 buffers and 110 delay cells. The grade's utilization,
55.47%, stays within a point of 56%.

The structural check of the table SRAM inputs first failed on release 1.6's
routed netlist: repair had chained the tie net that holds the port
registers' reset pins at 1 through twelve buffers and inverters, and the
check followed at most eight cells. Commit f156a81 lets it follow a tie net
to any depth. It then passes both netlists of release 1.6 (4 SRAMs, 308
pins, 76 registers, none with an asynchronous reset or set).
