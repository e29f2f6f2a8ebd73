R07 first hold recovery ECO
===========================

Run R07 rebuilt release 1.1 from an empty build folder with the flow of
commit 63b6a95 and ``THREADS=8``, signed it off, checked its GDS with the
kit's extra DRC rules, and then ran the first version of the ECO (commit
5aab150) and the ECO's own whole sign-off on that build. The ECO's sign-off
failed on slew, on the hold goal and on the record, which it had no row for
yet. Its layout is not released.

Release 1.1 rebuilt
-------------------

The whole sign-off of level ``whitebeam`` on the rebuild gave SIGNOFF PASS in
21 minutes, with every figure equal to run R05's.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 102 s
   PASS  lvs          23 of 23 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/whitebeam_eco.toml -D layout=build/layout --only drc``
then ran the DRC of the ECO's configuration, which includes the kit's extra
rules, on release 1.1's GDS. It passed in 43 minutes. The only markers are the
1,071 that the sign-off notes and does not count, where a bond pad meets its
pad cell.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2598 s
           note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

First ECO
---------

The first ECO removed each hold cell whose worst hold path, less its delay,
kept 0.15 ns, with 0.05 ns beyond the bound, and checked only the fanout and
capacitance of the driver that took over its loads. It removed 643 hold
cells and 1,926 diodes and downsized 103 cells. Its sign-off:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_echo_2.u_sram/B_ADDR[1] 1.404 ns (at most 0.5952),
                u_echo_5.u_sram/B_BIST_ADDR[8] 0.7505 ns (at most 0.5952)
   PASS  slack        63 of 63 items passed, 121 s
   PASS  frozen       8 of 8 items passed, 223 s
   PASS  lvs          23 of 23 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 2918 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.098057 (at least 0.1)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for whitebeam-eco: run once with --record, and commit it
   SIGNOFF FAIL whitebeam-eco (not signed off): 28 passed; failed: electrical, goals, record

Slew. ``u_echo_2`` ``B_ADDR[1]`` had been driven through ``rebuffer3188``,
``hold11304`` and ``hold11305``. With all three gone, the read address
register's ``sg13g2_sdfrbpq_1`` drove the whole wire to the SRAM. The cells'
capacitance limits allowed that load, but not the slew. Commit 0c4ee47 times
each removal's driver and puts the cell back where slew or capacitance pass
85% of their limits. Three cells stayed for that reason in the next version.

Hold. ``u_echo_0`` ``B_ADDR[2]`` lost six of its seven delay cells and kept
0.098 ns of hold at the fast corner. The ECO had foretold 0.167 ns, because
it can only estimate the wire of the net that takes over the removed cells'
loads, and the routed wire was 0.07 ns faster. The same session, given the
sign-off's extraction of this layout, reads 0.0981 ns as the sign-off does,
so the two timers agree and the difference lies in the wire. Commit e75e320
raises the margin beyond the bound from 0.05 to 0.08 ns, holds every path
through a driver that takes over a cell's loads at 0.361 + 0.08 ns of setup,
and adds a check stage that extracts the finished layout as the sign-off does
and stops where any endpoint falls below 0.10 ns.

The first attempt at that check also repaired every endpoint below 0.12 ns
with the router's hold repair. On the worst endpoint, a self-test register's
scan input that the ECO does not touch (0.110 ns), the repair inserted 534
buffers and resized 28 cells, so the check stage now only checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (release 1.1)
     - R07 (first ECO)
   * - Setup, worst mode and corner
     - +0.361 ns
     - +0.371 ns
   * - Hold, worst mode and corner
     - +0.110 ns
     - +0.098 ns (fails)
   * - Power of the virus window
     - 110.51 mW
     - 110.21 mW
   * - Placed cells
     - 43,946
     - 41,377
   * - Cell area
     - 718,455 um2
     - 698,742 um2
   * - Utilization
     - 55.9%
     - 55.4%
   * - VDD drop
     - 4.74 mV
     - 4.72 mV
   * - Slew faults
     - 0
     - 2 pins

The own checks were not run on this layout, and it was not recorded.
