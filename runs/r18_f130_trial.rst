R18 trial of release 1.4's function at 130 MHz
===============================================

Run R18 is the 130 MHz grade's first run. It synthesized release 1.4's
function unchanged (``F130_GRADE_PATCH`` empty) with the grade's functional
constraints (``core_clk`` 7.692 ns, ``adc_clk`` 18.518 ns) and placed it on
release 1.1's floorplan with release 1.1's layout settings, scan flip-flops,
clock gates, the 5% derates and the 0.25 ns setup uncertainty in:

* ``make f130-trial THREADS=8`` into ``build/f130/trial`` (synthesis,
  floorplan to detailed placement), on commit 67bf6b7 with the trial rule of
  ``f130/layout.mk`` and the constraint list fix of ``flow/layout.mk``, both
  committed with the grade's flow in the next commits;
* ``f130/report_classes.tcl`` on ``8_detail_place.odb``: slack by endpoint
  class at the slow corner, ideal clocks, wires estimated from the placement;
* then, to see what the clock tree does to it, the rest of release 1.1's flow
  (``report_route.done`` in the same folder) and ``signoff run
  signoff/whitebeam_f130.toml -D source=build/f130/trial_source -D
  layout=build/f130/trial --only slack,clocks,electrical``.

Synthesis gave 30,045 instances (29,937 cells, 5,796 registers, 512,715 um2)
and placement 36,056 standard cells, 54.0% of the core by the floorplan
check. Synthesis's own worst path (-1.23 ns) is the output bus, which it
times with ideal clocks and no pad latency.

Placed slack by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Worst (ns)
     - Worst endpoint
   * - SRAM read capture, echo
     - func
     - +0.195
     - ``u_echo_1`` ``B_DOUT[23]`` to ``u_bist.g_check[1].captured[23]``
   * - SRAM read capture, table
     - func
     - +0.374
     - ``u_table_2`` ``A_DOUT[14]`` to ``gen_quad[2].u_table_controller.read_word[14]``
   * - SRAM inputs
     - func
     - +5.169
     - ``u_echo_7.u_sram/A_DIN[20]``
   * - Rounding
     - func
     - +2.300
     - ``u_adder_tree.beam_sum[3]`` to ``u_output_formatter.result_data[6]``
   * - Line control broadcasts
     - func
     - +1.601
     - ``u_line_control.pending_set`` to ``gen_quad[3].u_table_controller.fetch_word[5]``
   * - Reset recovery
     - func
     - +0.328
     - ``u_core_reset_sync.stage_second`` to ``u_output_formatter.half_data[9]/RESET_B``
   * - Register to register, no reset
     - func
     - +1.200
     - ``u_output_formatter.result_data[4]`` to ``half_data[4]``
   * - Output ports
     - func
     - -1.186
     - ``out_data[7]``, ideal clocks (see below)
   * - ADC inputs
     - func
     - +0.641
     - ``adc_data[10]`` to ``u_adc_capture.aligned_fall_data[10]``
   * - Command port
     - func
     - +19.565
     - ``cmd_data[0]``
   * - Self-test registers
     - mbist
     - +1.262
     - ``u_bist.done`` to ``u_output_formatter.half_done``
   * - Self-test into the SRAMs
     - mbist
     - +3.147
     - ``u_bist.bist_address[6]`` to ``u_echo_0.u_sram/B_BIST_ADDR[6]``

The three worst paths of each class are in
``build/f130/trial/classes/placed.tsv``. With ideal clocks the output bus
lacks the forwarded clock's pad and tree latency, which the routed design
has: the flow's routed report gives it +0.951 ns.

Routed
------

Release 1.1's flow closed the trial almost as it stands. Its own routed
report gave +0.367 ns of setup in ``func`` (reset recovery into
``half_data``) and -0.111 ns in ``mbist``. The sign-off on the same layout:

.. code-block:: text

   fail setup/mbist/slow_1p08V_125C: -0.22137 ns (at least 0), u_bist.bist_address[0]$_DFF_PN0_/Q to u_echo_0.u_sram/B_BIST_ADDR[0]
   fail hold/func/fast_1p32V_m40C: -0.017062 ns (at least 0), u_adc_capture.first_fall_data[43]$_DFF_PN0_/Q to u_adc_capture.aligned_rise_data[47]$_DFF_PN0_/SCD
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_echo_6.u_sram/B_CLK 0.6303 ns (at most 0.5952)
   PASS  clocks       33 of 33 items passed

Its worst ``func`` setup path was the reset recovery into ``half_data[2]``
at +0.351 ns. The failing self-test path runs through six delay cells that
hold repair put on the address on the tree's estimated taps, and its SRAM
clock tap hangs on the tree's root. ``flow/report_sram_pins.tcl`` counts
such cells on the routed trial:

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Pins
     - Behind delay cells
     - Delay cells
     - Longest chain
   * - Echo read
     - 96
     - 84
     - 246
     - 6
   * - Echo write
     - 344
     - 0
     - 0
     - 0
   * - Echo self-test read
     - 88
     - 73
     - 204
     - 6
   * - Echo self-test write
     - 344
     - 325
     - 482
     - 5
   * - Table read and write
     - 176
     - 7
     - 7
     - 1
   * - Table self-test
     - 176
     - 158
     - 198
     - 4

What the trial decides
----------------------

The plan expected the rounding, broadcast, reset and register paths to fail
by about 0.5 ns at 7.692 ns. Laid out afresh, none of them does: rounding
keeps +2.30 ns placed, the broadcasts +1.60 ns, the datapath registers +1.20
ns, and the reset recovery +0.35 ns routed. Those RTL changes would add
flip-flops for no slack, so they are not made (the plan's section on the
grade gives each class and what was done). What fails is the self-test
broadcast into the SRAMs and the delay cells and clock taps on the SRAM pins:
the grade registers the self-test broadcast in each macro row, repairs hold
on the SRAM pins only on the routed taps, and sets the SRAM tap and advance
anew (runs R19 onwards).
