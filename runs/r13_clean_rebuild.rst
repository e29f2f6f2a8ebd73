R13 release 1.3 from a clean rebuild
====================================

Run R13 cloned commit 9ae1bcd into an empty build folder and ran, with an
empty ``HOME``:

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: it rebuilt release 1.1
  and signed it off, ran the hold recovery ECO and signed it off with the
  kit's extra DRC rules, and then ran the output shift ECO and signed it off,
  also with the extra rules. All three levels give SIGNOFF PASS, in 2 hours
  45 minutes (16:37 to 19:23 UTC).
* after it, side by side: ``signoff run signoff/whitebeam_eco2.toml
  --release --out build/signoff/eco2_release`` (22 minutes) and ``make
  release-checks-eco2 THREADS=8`` (31 minutes).

Commit 9ae1bcd differs from R12's 72a7efe only in how the output shift ECO's
stages read their tables (one reader that checks each table's header and
row width) and in a comment. The finished databases equal those of R12's
working build byte for byte: the output shift ECO's ``final.def`` and
``12_finish.def`` (sha256 4bfc1feb) and ``12_finish.odb`` (sha256
b3a3602f), and the hold recovery ECO's ``final.def`` (sha256 46966643). The
``--record`` run wrote the same rows into ``signoff.csv`` as R12, so that
file is unchanged. The routed, spare and drop pictures of this build equal
R12's file for file, and the README shows ``r12_routed.png``,
``r12_spares.png``, ``r12_ir_vdd.png`` and ``r12_ir_vss.png`` for both runs.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1182 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS whitebeam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 208 s
           note: clock_tree: frozen.except allows 70 changes
           note: placement: frozen.except allows 229 changes
   PASS  drc          3 of 3 items passed, 3158 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS whitebeam-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  slack        63 of 63 items passed, 130 s
   PASS  frozen       8 of 8 items passed, 238 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  lvs          23 of 23 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 3252 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS whitebeam-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run of the output shift ECO passed, with the record check
comparing against the rows of ``signoff.csv``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 143 s
   PASS  frozen       7 of 7 items passed, 254 s
   PASS  lvs          23 of 23 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam-eco2: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R08)
     - Release 1.3 (R13)
   * - Setup slack, worst mode and corner
     - +0.361 ns
     - +0.350 ns (goal +0.35; func and mbist, slow)
   * - Hold slack, worst mode and corner
     - +0.111 ns
     - +0.110 ns (goal +0.10; fast)
   * - Rounding path, slow corner, ECO check's extraction
     - +2.57 ns
     - +0.42 ns
   * - Power of the virus window
     - 110.23 mW
     - 110.43 mW (goal 111.0)
   * - Placed cells
     - 41,496
     - 42,462 (goal 42,790, planned)
   * - Cell area
     - -
     - 712,773 um2
   * - Static IR drop, VDD and VSS
     - 4.72 and 3.90 mV
     - 4.74 and 3.91 mV
   * - DRC with the extra rules, LVS
     - clean
     - clean
   * - ``core_clk`` register spread from the mean, slow and fast
     - 0.216 ns
     - 0.219 and 0.104 ns (bound 0.30)

The frozen check counts 1,195 cells added, 229 removed, none resized or
moved, and 1,366 nets routed again. The slow corner's setup by mode: func
and mbist +0.350 ns, shift +2.371 ns; hold at the fast corner +0.110 ns in
every mode. The ECO's own check reads the rounding path at +0.423 ns and
passes every endpoint:

.. code-block:: text

   eco check: every endpoint meets the goals or keeps its released slack, and no pin is over a new limit

Own checks
----------

``make release-checks-eco2`` ran after the sign-off had written the drop
analysis, and passed all 18 checks (``18 passed, 0 failed``): equivalence
of the scan netlist with the patched RTL, scan shift through all eight
chains (846, 846, 847, 847, 847, 846, 277 and 438 flip-flops, 60 spare
flip-flops named from the list) and its failure test, no unknown output in
the patched RTL and both netlists, the stuck-cell self-test of the patched
copy, read latency 9 core cycles in 10 of 10 runs and its failure test at
17, the virus activity and its items with their failure test, the strict
antenna deck (1,524 s) and its failure test, the hand-off views and their
checks with the failure test, and the spare list read back from the
hand-off netlist with its failure test. From ``own-checks``:

.. code-block:: text

   check utilization: 55.8% of the core (limit 70.0%)
   check clocks: slow core_clk: 5014 registers, insertion 2.435 ns (limit 4.348), mean 2.293 ns, skew 0.361 ns, spread 0.219 ns from the mean (limit 0.300), derate gap 0.270 ns
   check clocks: fast core_clk: 5014 registers, insertion 1.059 ns (limit 4.348), mean 0.983 ns, skew 0.179 ns, spread 0.104 ns from the mean (limit 0.300), derate gap 0.112 ns
   ir map: VDD 167411 nodes, worst drop 4.74 mV (0.40% of 1.20 V) at (1259.5 1417.5) um, mean 3.70 mV
   ir map: VSS 167399 nodes, worst drop 3.91 mV (0.33% of 1.20 V) at (1158.2 1368.4) um, mean 2.89 mV
   handoff spares: 660 of 660 listed spare cells in build/handoff_eco2/whitebeam.v with their listed masters

Before the clean run, the working build reran the output shift ECO's stages
at 9ae1bcd with ``make eco2 THREADS=8``; its ``final.def``, ``final.v`` and
``12_finish.def`` equalled R12's. The new table reader was seen to stop on a
table with a different header and on a short row.

CI on a fresh clone of 9ae1bcd with an empty ``HOME`` (``bash .ci/run``):
13 passed, 0 failed.

Weaknesses
----------

* ``half_data[0]/RESET_B`` (recovery from the core reset synchronizer) is the
  level's worst endpoint, +0.350 ns at the sign-off against the goal of
  +0.35 ns, and the ECO's own check passes it by 0.1 ps of its 10 ps
  tolerance. What it loses comes from new and rerouted wires that couple
  onto the ``core_clk`` trunk clocking the synchronizer; a later metal
  change near that trunk can break the goal.
* The baseline stage of the output shift ECO lists the register arrivals
  itself, with the worst arrival over all scenes loaded together (mean
  2.43 ns), while the layout flow's clock report already writes a table per
  corner (mean 2.293 ns at the slow corner). Reading the flow's table would
  move the centre of the 0.10 ns leaf window and can change the chosen
  leaves, so it was left as it is in this release.

Not run
-------

No DRC was run on the hand-off copy of the GDS beyond the sign-off's. The
self-test on the ECO's netlist runs only in the sign-off's gate-level runs.
RC resistance corners are not extracted (see the README's Status).

After the run
-------------

Commit 9b50582, after the ``release-1.3`` tag, makes the chain file reader of
the output shift ECO use the same table reader (header and row width
checked). ``make eco2 THREADS=8`` in the working build at that commit reran
the ECO's stages from ``0_baseline``; its own check passed, and the chain
file, ``final.def``, ``final.v`` and ``12_finish.def`` equal R13's byte for
byte. No whole sign-off and no clean rebuild were run at that commit.
