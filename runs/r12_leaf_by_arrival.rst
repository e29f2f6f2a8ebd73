R12 output shift ECO with clock leaves chosen by arrival
========================================================

Run R12 reran the output shift ECO in the working build at commit 72a7efe,
whose stages choose a new flip-flop's clock leaf by its arrival as well as
its distance and repair setup without pin swaps (the plan, section Output
shift ECO). Release 1.1 and the hold recovery ECO were not rebuilt or signed
off again in this run: their sources are those of run R11, and the hold
recovery ECO's ``final.def`` in this build equals R11's clean build byte for
byte. The ECO's stages ran again from ``0_baseline`` on, and then:

* ``make eco2-signoff SIGNOFF_FLAGS=--record THREADS=8`` (empty ``HOME``),
  with the kit's extra DRC rules;
* ``make release-checks-eco2 THREADS=8`` beside it, and ``own-checks`` again
  after the sign-off had written its drop analysis;
* ``signoff run signoff/whitebeam_eco2.toml --release`` on the same build.

A clean rebuild of this commit from an empty build folder was not run.

Why the run was needed
----------------------

In runs R10 and R11 the patch hung ``running_shift[0]`` on the nearest net
with room that drove any clock pin. That net drives five slot clock gates
and arrives 0.50 ns before the mean of the ``core_clk`` registers, so the
own clock check failed (bound 0.30 ns). The baseline stage now lists every
``core_clk`` register's arrival on the released layout, and a leaf qualifies
only if all its loads are listed register clock pins whose mean lies within
0.10 ns of the registers' mean.

The first route with these leaves stopped at the ECO's own check: the new
flip-flops now launch about 0.45 ns later into the rounding logic, setup
repair rebuilt 69 cones and added 118 buffers (281 repair cells) while it
chased ``half_data[0]/RESET_B``, an old endpoint that it may not change, and
the new wires coupled onto the ``core_clk`` trunk ahead of the core reset
synchronizer. That endpoint lost 10.6 ps against the release on the check's
extraction, over the tolerance of 10 ps:

.. code-block:: text

   eco check: func_slow setup u_core.u_output_formatter.half_data[0]$_DFF_NN0_/RESET_B 0.283 ns, released 0.294 ns

Setup repair without pin swaps added 101 cells, and the endpoint lost 9.9 ps
(0.2842 against 0.2941 ns). It passes the check's tolerance by 0.1 ps, and
the sign-off reads the level's worst setup at +0.350 ns against the goal of
+0.35 ns: this endpoint has no margin left (see Weaknesses).

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  clocks       33 of 33 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  power        5 of 5 items passed, 284 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  lvs          23 of 23 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS whitebeam-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run's result is given under Release run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R08)
     - R11
     - R12
   * - Setup slack, worst mode and corner
     - +0.361 ns
     - +0.355 ns
     - +0.350 ns (goal +0.35; func and mbist, slow)
   * - Hold slack, worst mode and corner
     - +0.111 ns
     - +0.111 ns
     - +0.110 ns (goal +0.10; fast)
   * - Rounding path, slow corner, ECO check's extraction
     - +2.57 ns
     - +0.57 ns
     - +0.42 ns
   * - Power of the virus window
     - 110.23 mW
     - 110.42 mW
     - 110.43 mW (goal 111.0)
   * - Placed cells
     - 41,496
     - 42,462
     - 42,462 (goal 42,790, planned)
   * - Static IR drop, VDD and VSS
     - 4.72 and 3.90 mV
     - 4.74 and 3.91 mV
     - 4.74 and 3.91 mV
   * - DRC with the extra rules, LVS
     - clean
     - clean
     - clean
   * - ``core_clk`` register spread from the mean, slow and fast
     - 0.216 ns
     - 0.496 ns (missed)
     - 0.219 and 0.104 ns (bound 0.30)

The frozen check counts 1,195 cells added, 229 removed, none resized or
moved, and 1,366 nets routed again (R11: 1,356). The slow corner's setup at
the sign-off by mode: func and mbist +0.350 ns, shift +2.371 ns; hold at the
fast corner +0.110 ns in every mode. Chains: 846, 846, 847, 847, 847, 846,
277 and 438 flip-flops. Pictures: ``r12_routed.png``, ``r12_spares.png``;
drop maps ``r12_ir_vdd.png`` and ``r12_ir_vss.png``.

Own checks
----------

``make release-checks-eco2`` ran beside the sign-off. ``own-checks`` failed
first because the drop analysis was not written yet, as in R11, and the
other 17 checks passed. After the sign-off, ``own-checks`` was called by
hand with ``SIGNOFF_OUT`` set to the ECO's sign-off folder and without
``ECO_PARASITICS``, so that make rebuilt the hold recovery ECO and this ECO
from the output shift ECO's parasitics while the sign-off's DRC was still
running. The build was then restored with ``make eco2`` (the hold recovery
ECO's ``final.def`` equals R11's, and this ECO's ``final.def`` equals the
one that the sign-off copied into its frozen folder), and these checks ran
again on it and passed:

.. code-block:: text

   check utilization: 55.8% of the core (limit 70.0%)
   check clocks: slow core_clk: 5014 registers, insertion 2.434 ns (limit 4.348), mean 2.293 ns, skew 0.360 ns, spread 0.219 ns from the mean (limit 0.300)
   check clocks: fast core_clk: 5014 registers, insertion 1.058 ns (limit 4.348), mean 0.983 ns, skew 0.179 ns, spread 0.104 ns from the mean (limit 0.300)
   ir map: VDD 167411 nodes, worst drop 4.74 mV (0.40% of 1.20 V)
   ir map: VSS 167399 nodes, worst drop 3.91 mV (0.33% of 1.20 V)
   handoff spares: 660 of 660 listed spare cells in build/handoff_eco2/whitebeam.v with their listed masters

``own-checks`` (utilization, clock spread, drop maps and both failure
tests), ``handoff``, ``handoff-checks``, ``handoff-checks-fails``,
``eco2-handoff-spares`` and ``eco2-handoff-spares-fails`` ran again, since
the hand-off checks of the first pass may have read the rebuilt files. All
18 own checks of release 1.3 have passed on this build.

Weaknesses
----------

* ``half_data[0]/RESET_B`` (recovery from the core reset synchronizer) is the
  level's worst endpoint, +0.350 ns at the sign-off against the goal of
  +0.35 ns. Its data path is old logic that the ECO keeps; what it loses
  comes from new and rerouted wires coupling onto the ``core_clk`` trunk
  that clocks the synchronizer. A later metal change that reroutes near that
  trunk can break the goal.
* The ECO's own check passes that endpoint by 0.1 ps of its 10 ps
  tolerance.

Not run
-------

A clean rebuild of commit 72a7efe from an empty build folder, and the whole
sign-off of release 1.1 and of the hold recovery ECO in this run (R11 signed
both off from the same sources). No DRC was run on the hand-off copy of the
GDS beyond the sign-off's.

Release run
-----------

``signoff run signoff/whitebeam_eco2.toml --release --out
build/signoff/eco2_release`` was started on the restored build at 15:49 UTC.
It passed, with the record check comparing against the rows that R12
wrote:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 222 s
   PASS  lvs          23 of 23 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam-eco2: 31 passed; not applicable: rebuilt, levels, faults
