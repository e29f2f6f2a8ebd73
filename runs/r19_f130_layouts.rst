R19 layouts of the 130 MHz grade
================================

Run R19 is the series of layouts that took the grade from the trial (run
R18) to the layout that run R20 signs off. Each one is ``make f130-route
THREADS=8`` on the working build (``build/f130``, or ``build/f130_dev`` for
the first), followed by ``signoff run signoff/whitebeam_f130.toml --only``
with the checks named below. The layout flow takes about 3 minutes to the
routed database and 8 more for the fill, so each idea was judged on a routed
layout and the sign-off's own slack check rather than at global route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - a
     - Release 1.4's function; spare clusters after detailed placement, hold
       into the SRAM inputs repaired only on the routed taps, SRAM taps at
       their pins, advance 0.5 ns
     - slack, clocks, electrical: PASS, setup +0.137 ns, hold +0.124 ns;
       echo self-test write pins behind delay cells 325 of 344 (R18) to 0
   * - b
     - Self-test broadcast registered in each macro row, rising edge
     - setup +0.228 ns, hold +0.047 ns; the slew of ``u_echo_1``
       ``B_CLK`` 0.61 ns (limit 0.595); 232 of 344 write pins behind delay
       cells
   * - c
     - Advance 0.9 ns, echo write advance 1.0 ns, SRAM tap halfway to its
       pins
     - slack PASS, setup +0.203 ns, hold +0.098 ns; a data net's slew
       2.96 ns (limit 2.51) left after the routed repair; 203 of 344 write
       pins behind delay cells, at most three in a chain
   * - d
     - Row registers on the falling edge
     - global route stopped at -0.504 ns: the reset's release into the
       falling-edge row registers across the core in half a cycle
   * - e
     - Falling-edge copy of the core reset's second stage
     - global route stopped at -0.364 ns: SRAM read captures, with SRAM
       taps up to 0.7 ns behind their target
   * - f
     - Three correction rounds for every tap
     - -1.141 ns at global route: the gate taps moved each round without
       settling
   * - g
     - SRAM taps aimed at each SRAM's own capture registers, one round
     - -0.173 ns at global route (``u_table_1``'s tap 0.56 ns late)
   * - h
     - Four correction rounds for the SRAM taps alone
     - routed -0.177 ns in ``func`` and -0.318 ns in ``mbist``: the
       falling-edge row registers' clock branch arrives 1.6 ns after the
       SRAMs' and the broadcast has half a cycle
   * - i
     - Row registers dropped; routed ECO stage added
     - setup +0.683 ns, hold +0.104 ns, power 125.7 mW; crossings FAIL:
       ``u_core_reset_sync.stage_first`` feeds two flip-flops
   * - j
     - Falling-edge third stage behind the second, in place of the copy
     - crossings, structure, equivalence and rtl PASS; flow's routed report
       +0.865 ns setup, +0.137 ns hold
   * - k
     - Gate and inverter taps of ``sg13g2_buf_4``
     - slack and power PASS: setup +0.483 ns, hold +0.121 ns, 124.38 mW

The sign-off lines of layout i:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset_sync.stage_first: stage 1 of 2 (u_core_reset_sync.stage_first) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.g_falling.stage_second_fall, u_core_reset_sync.stage
   PASS  power        5 of 5 items passed, 105 s
   figures: power_mw=125.7 period_ns=7.692 setup_slack_ns=0.68345 hold_slack_ns=0.10448

and of layout k:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 68 s
   PASS  power        5 of 5 items passed, 91 s
   figures: power_mw=124.38 period_ns=7.692 setup_slack_ns=0.48311 hold_slack_ns=0.12055

What the series decided
-----------------------

The self-test broadcast needs no row registers: the flow's hold repair on
routed taps leaves it about 2 ns, and registers beside the SRAMs miss either
their hold (rising edge) or the half cycle (falling edge). The SRAM taps must
be aimed at each SRAM's own capture registers, after the clock gates move,
and corrected until they settle; aimed at the mean of all registers, their
error decided whether a layout met 130 MHz. The core reset's falling-edge
registers take a third stage, which the sign-off's synchronizer rule allows
where a copy beside the second stage is not. In layout i the power of the
virus window was 0.7 mW over the plan's estimate, and 1.8 mW of it was in the
94 tap buffers of ``sg13g2_buf_8`` in front of clock gates; each drives one
cell, so the smaller buffer serves.

Not settled in R19: the echo self-test write pins are behind delay cells again
in the layouts with the 0.9 ns advance (326 of 344 in layout i), against none
in layout a. The self-test registers sit near the tree's mean while the table
SRAMs' taps run 0.4 ns ahead at the fast corner, and delay cells on the shared
branches of the broadcast serve both kinds of SRAM. Run R20 counts them on the
signed-off layout.
