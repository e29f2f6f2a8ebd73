R17 release 1.4 from a clean rebuild
====================================

Run R17 cloned commit a2caa2c into an empty build folder and ran, with an
empty ``HOME``:

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: it rebuilt release 1.1
  and signed it off, built the hold recovery ECO, the output shift ECO and
  the empty marker ECO in turn, and signed off the three ECO levels two at a
  time (``SIGNOFF_SIDE_BY_SIDE`` 2, each sign-off with 7 of the 15 cores).
  All four levels give SIGNOFF PASS, and make ended with status 0 after 159
  minutes (02:41 to 05:21 UTC). The largest single process held 9.0 GB.
* after it, side by side: ``signoff run signoff/whitebeam_eco3.toml
  --release --out build/signoff/eco3_release -j 7`` (19 minutes) and ``make
  release-checks-eco3 THREADS=8`` (30 minutes).

This is the first clean rebuild in which all four levels were signed off in
one ``make signoff``: in runs R15 and R16, with three sign-offs side by
side, one sign-off was ended for lack of memory.

The finished layouts equal those of the earlier runs byte for byte: the
output shift ECO's ``final.def`` (sha256 4bfc1feb, as in R13 and R16) and
the empty marker ECO's ``final.def`` (sha256 cfd0f157, as in R16 and the
second trial of R14). The ``--record`` run wrote the same rows into
``signoff.csv`` as R16, so that file is unchanged. The ECO picture
(``build/eco3/eco.png``) and the two drop maps equal R16's
``runs/r16_marker.png``, ``runs/r16_ir_vdd.png`` and ``runs/r16_ir_vss.png``
file for file, and the README shows those files for both runs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Placed cells
   * - ``whitebeam``
     - SIGNOFF PASS, 29 passed
     - +0.361
     - +0.110
     - 110.51
     - 43,946
   * - ``whitebeam-eco``
     - SIGNOFF PASS, 30 passed
     - +0.361
     - +0.111
     - 110.23
     - 41,496
   * - ``whitebeam-eco2``
     - SIGNOFF PASS, 30 passed
     - +0.350
     - +0.110
     - 110.43
     - 42,462
   * - ``whitebeam-eco3``
     - SIGNOFF PASS, 30 passed, with ``--record``; release run 31 passed
     - +0.350 (goal +0.34)
     - +0.110 (goal +0.10)
     - 110.45 (goal 111.0)
     - 42,462 (goal 42,462)

Excerpt of the make log (the four verdicts, and the empty marker ECO's
layout checks):

.. code-block:: text

   SIGNOFF PASS whitebeam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS whitebeam-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS whitebeam-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed, 183 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  ir           2 of 2 items passed, 430 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  lvs          23 of 23 items passed, 983 s
   PASS  drc          3 of 3 items passed, 2819 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitebeam-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The empty marker ECO's frozen check: 0 cells added, removed, resized or
moved, 28 nets rerouted, and no change on Metal5, TopMetal1, TopMetal2,
Via4, TopVia1 or TopVia2. Static drop at the virus load: VDD 4.74 mV
(0.40%), VSS 3.91 mV (0.33%). DRC with the kit's extra rules: 0 markers
outside the kit's black boxes. Mutants: 26 of 30 and 18 of 20, the same six
survivors as in R16.

The release run of the empty marker ECO passed, with the record check
comparing against the committed rows of ``signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 730 s
   PASS  lvs          23 of 23 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam-eco3: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

``make release-checks-eco3`` ran after the sign-off had written the drop
analysis, and passed all 21 checks (``21 passed, 0 failed``). From its log:

.. code-block:: text

   check: eco3-equivalence-scan passed in 22 s
   eco3 spares: 652 of 660 listed spare cells unused in build/eco3/spares.tsv
   scan: chain 0 on core_clk, 847 flip-flops: pass
   scan: chain 6 on adc_clk, 277 flip-flops: pass
   scan: chain 7 on cmd_clk, 438 flip-flops: pass
   scan: FAIL, 1 scan flip-flops are in no chain, first spare_22_sdfrbpq_1
   scan: FAIL, 1 spare cells are in a chain, first spare_0_sdfrbpq_1 in chain 7
   check: eco3-scan-test-fails passed in 10 s
   check utilization: 55.80% of the core (specified 56.0%, allowed 55.0% to 57.0%)
   check clocks: slow core_clk: 5016 registers, insertion 2.435 ns (limit 4.348), mean 2.294 ns, skew 0.360 ns, spread 0.218 ns from the mean (limit 0.300), derate gap 0.270 ns
   check clocks: fast core_clk: 5016 registers, insertion 1.059 ns (limit 4.348), mean 0.983 ns, skew 0.179 ns, spread 0.104 ns from the mean (limit 0.300), derate gap 0.112 ns
   ir map: VDD 167411 nodes, worst drop 4.74 mV (0.40% of 1.20 V) at (1259.5 1417.5) um, mean 3.70 mV
   ir map: VSS 167399 nodes, worst drop 3.91 mV (0.33% of 1.20 V) at (1158.2 1368.4) um, mean 2.89 mV
   latency: workload: pass, worst 9 core cycles
   antenna: 0 markers in whitebeam
   check: antenna-strict passed in 1377 s
   port timing: slow_1p08V_125C 473 arcs compared, worst difference +0.0146 ns at out_data[2] delay_max rising rise, tolerance 0.02 ns
   mask list: Differing layers: Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler
   mask list: FAIL Metal5.drawing (67/0) differs in 47 shapes, 1167.895 um2
   eco3-mask-list-fails: the mask list named Metal5 and failed, as it must
   21 passed, 0 failed

The two ``scan: FAIL`` lines and the ``mask list: FAIL`` line come from the
checks' failure tests, which pass when the check fails on the broken input.
The 5,016 core registers include the two spare flip-flops that the ECO put
to use (5,014 in release 1.3). This closes the item that R16 left open: the
release checks had run only in the working build, with the drop maps of
R14's first trial.

Not run
-------

No DRC was run on the hand-off copy of the GDS beyond the sign-off's. The
self-test on the ECO's netlist runs only in the sign-off's gate-level runs.
RC resistance corners are not extracted (see the README's Status). No
sign-off other than the release run was repeated after the tag.

After the run
-------------

Commit e21bca3, after the ``release-1.4`` tag, makes the route check that
the three ECOs share stop on a missing design rule report (it read a missing
report as zero violations), and lets the finish stage read its two net
lists with closed files. A probe calling the check on a missing report
stopped with ``no design rule report``. ``make eco``, ``make eco2`` and
``make eco3`` with ``THREADS=8`` reran every changed stage in the working
build in 5 minutes; the three ECOs' ``final.def`` (sha256 46966643,
4bfc1feb, cfd0f157) and ``final.v`` equal R17's byte for byte, so the GDS
stages were not redone. No sign-off and no clean rebuild were run at that
commit.
