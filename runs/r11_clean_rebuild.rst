R11 output shift ECO from a clean rebuild
=========================================

Run R11 cloned commit c700d61 into an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an empty ``HOME``. It
rebuilt release 1.1 and signed it off, ran the hold recovery ECO and signed
it off with the kit's extra DRC rules, and then ran the output shift ECO and
signed it off, also with the extra rules. All three levels give SIGNOFF PASS,
in 2 hours 32 minutes. The output shift ECO's finished database equals that
of run R10's last build byte for byte (sha256 ddff59af).

.. code-block:: text

   SIGNOFF PASS whitebeam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3132 s
   SIGNOFF PASS whitebeam-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  gatesim      24 of 24 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 179 s
   PASS  frozen       7 of 7 items passed, 191 s
           note: clock_tree: frozen.except allows 70 changes
           note: placement: frozen.except allows 229 changes
   PASS  lvs          23 of 23 items passed, 935 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS whitebeam-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run, ``signoff run signoff/whitebeam_eco2.toml --release`` on
the same build, gives ``SIGNOFF PASS whitebeam-eco2: 31 passed``, with the
record check comparing against the rows that R11 wrote.

Output shift ECO
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R08)
     - Release 1.3 (R11)
   * - Setup slack, worst mode and corner
     - +0.361 ns
     - +0.355 ns (goal +0.35)
   * - Hold slack, worst mode and corner
     - +0.111 ns
     - +0.111 ns (goal +0.10)
   * - Rounding path, slow corner, ECO check's extraction
     - +2.57 ns
     - +0.57 ns
   * - Power of the virus window
     - 110.23 mW
     - 110.42 mW (goal 111.0)
   * - Placed cells
     - 41,496
     - 42,462 (goal 42,790, planned)
   * - Static IR drop, VDD and VSS
     - 4.72 and 3.90 mV
     - 4.74 and 3.91 mV
   * - DRC with the extra rules, LVS
     - clean
     - clean

The frozen check counts 1,195 cells added, 229 removed, none resized or
moved, and 1,356 nets routed again. The added cells are the 416 logic cells
and 10 flip-flops of the new cones, 10 scan delay cells, 101 repair cells,
660 spare cells in 60 clusters and their diodes. Every standard cell lies
within 179 um of a spare cluster. Drop maps: ``r11_ir_vdd.png`` and
``r11_ir_vss.png``. Spare clusters: ``r11_spares.png``.

Own checks
----------

``make release-checks-eco2`` ran on this build beside the ECO's sign-off:
17 of its 18 checks passed. ``own-checks`` failed first because the drop
analysis was not written yet, and when rerun after the sign-off it failed on
the clock spread:

.. code-block:: text

   check clocks: FAIL slow core_clk: registers spread 0.496 ns from their mean, over 0.300 ns, farthest u_core.u_line_control.running_shift[0]$_DFFE_PN0P_/CLK

The new flip-flop ``running_shift[0]`` hangs on the nearest leaf with room,
whose clock arrives 0.5 ns from the mean of the ``core_clk`` registers
(release 1.2: 0.216 ns). The sign-off's clock and timing checks pass, and
its hold and setup figures include that arrival, but the project's own bound
of 0.30 ns is missed. The fix is to choose the leaf by its arrival as well as
its distance. Utilization (55.8%), both failure tests and the drop maps
passed. The other checks passed: equivalence with the patched RTL, scan
shift through all eight chains (846, 846, 847, 847, 847, 846, 277 and 438
flip-flops, 60 spare flip-flops named from the list) and its failure tests,
no unknown output in the patched RTL and both netlists, the stuck-cell
self-test of the patched copy, read latency 9 core cycles and its failure
test at 17, the virus activity and its items, the strict antenna deck and its
failure test, and the hand-off views with the spare list read back.

Not run
-------

No DRC was run on the hand-off copy of the GDS beyond the sign-off's. The
self-test on the ECO's netlist runs only in the sign-off's gate-level runs.
