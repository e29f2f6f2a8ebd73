R09 release 1.2
===============

Release 1.2 is the layout of the hold recovery ECO in run R08. The release run
took R08's build and ran ``signoff run signoff/whitebeam_eco.toml --release
--out build/signoff/eco_release`` at commit 3806a22, beside ``make
release-checks``, which reads the ECO's database, netlist, GDS and sign-off.
The release bars allow no open item and compare the figures with the rows
for ``whitebeam-eco`` in ``runs/signoff.csv``, which R08 wrote from the same
layout. The whole run took 20 minutes.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 118 s
   PASS  gatesim      22 of 22 items passed, 212 s
   PASS  frozen       8 of 8 items passed, 242 s
   PASS  lvs          23 of 23 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1174 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whitebeam-eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave out the kit's extra DRC rules above 10,000 cells. Run
R08's whole sign-off of the same GDS ran them and passed.

``make release-checks`` passed all 13 of its checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO's layout
   * - Equivalence of the final netlist to the RTL
     - equivalent, with ``test_scan_en`` and ``test_mode`` held low
   * - Scan shift through all eight chains
     - pass: 844, 845, 845, 845, 845, 845, 277 and 438 flip-flops
   * - No control output unknown after reset
     - pass, RTL and both netlists
   * - Utilization
     - 55.5% of the core (cells 699,941 um2)
   * - Clock spread from the mean
     - 0.216 ns on ``core_clk``, 0.162 ns on ``adc_clk`` (slow); least SRAM
       read clock advance 0.315 ns at the fast corner
   * - Drop maps
     - VDD 4.72 mV, VSS 3.90 mV at 82.9 mW (``r08_ir_vdd.png``,
       ``r08_ir_vss.png``)
   * - Self-test with stuck SRAM cells
     - pass
   * - Read latency, and its failing copy
     - 9 core cycles; the slow output path measures 17 and fails
   * - Virus activity, its items, and the items without one SRAM
     - 137,822 pins annotated, none left; 5 of 5 items; 2 items fail
       without ``u_echo_5``
   * - Strict antenna deck, and its failing copies
     - 0 markers
   * - Hand-off views and their read-back
     - every view written; port timing models within 0.015 ns of flat timing
       at each corner (tolerance 0.02 ns)

After the release run, ``make eco-check-fails`` on the same build, at the
commit that adds it, fed the ECO's check a table that gives every endpoint
1 ns more hold before the ECO. The check failed, as it must, naming the
self-test register scan input ``u_bist.g_check[7].captured[31]`` at
0.111 ns. The settings file of that commit only moves two lines, but the
ECO's stages sum it, so they ran again and wrote a database byte-identical
to the one that R08 signed off.

``make eco-report`` on the same build gave the correlation and the cell
counts of the R08 record. CI (``bash .ci/run`` on a fresh clone of commit
56c04ca with an empty ``HOME``) passed 12 of 12 of its checks.
