R06 release 1.1
===============

Release 1.1 is commit 4d1db1c. The release run took the build of run R05,
made from a fresh clone of that commit into an empty folder with
``THREADS=8``, and ran ``signoff run signoff/whitebeam.toml --release --out
build/signoff/release``. The release bars allow no open item and compare the
figures with ``runs/signoff.csv``, which run R05 wrote from the same layout.
The sign-off refuses ``--record`` together with ``--release``, so the record
and the release are two runs of one build. The whole run took 26
minutes.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 104 s
   PASS  clocks       33 of 33 items passed, 167 s
   PASS  gatesim      22 of 22 items passed, 167 s
   PASS  ir           2 of 2 items passed, 581 s
   PASS  lvs          23 of 23 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of R05: setup +0.361 ns and hold +0.110 ns, worst of
every mode and corner, 110.5 mW in the virus window, VDD drop 4.74 mV
(0.40%), 55.9% utilization, 0 DRC markers and a clean LVS. The kit's extra
DRC rules are left out, as the release bars do above 10,000 cells.

On the same build, ``make release-checks`` passed all 13 of its checks, and
its ``make handoff`` wrote every view into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - Layout with seal ring and fill
     - ``whitebeam.gds``
     - 101,193,962
   * - Logical netlist
     - ``whitebeam.v``
     - 5,828,696
   * - Netlist with supply pins
     - ``whitebeam_supplies.v``
     - 14,338,812
   * - Abstract
     - ``whitebeam.lef``
     - 50,391
   * - Timing models, slow, typical, fast
     - ``lib/whitebeam_*.lib``
     - 339,545, 339,596, 340,068
   * - Parasitics, nominal extraction
     - ``spef/whitebeam_nominal.spef``
     - 58,463,315
   * - Constraints of each mode
     - ``sdc/whitebeam_*.sdc``
     - 3,928, 3,167, 4,185
   * - Pin list
     - ``pins.csv``
     - 12,863
   * - Virus activity
     - ``activity/whitebeam_virus.saif``
     - 17,313,974

Each timing model was written in a session that loaded only its own corner's
libraries. Read back in the timer, the models match the flat timing of the
routed layout within 0.015 ns (slow), 0.005 ns (typical) and 0.002 ns (fast)
over 473 port arcs each, against a tolerance of 0.02 ns. Both netlists load
with the kit's cell, pad and SRAM models.

Open at the release: parasitics and timing models at the maximum and minimum
RC corners, the kit's extra DRC rules, and the items listed in the R05
record.
