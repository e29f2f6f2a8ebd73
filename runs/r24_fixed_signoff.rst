R24 whole sign-offs of release 1.6 and of the grade with the fixes
===================================================================

Run R24 signed off run R23's layouts in the working build with ``make
f130-signoff-run SIGNOFF_FLAGS=--record`` at commit af379f1 and ``make
f115-signoff-run SIGNOFF_FLAGS=--record`` at commit c0b9296, side by side,
7 cores each, and then ran each release's own checks (``make
release-checks-f130`` and ``make release-checks-f115``, ``THREADS=4``).
Release 1.6's layout was laid out again at c0b9296 after two trials of the
routed ECO stage's hold margin, and equals the one that R23 judged: the same
figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whitebeam-f115`` (release 1.6)
     - ``whitebeam-f130`` (the grade)
     - Grade before the fixes (R20)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, ``constrained`` failed
     - SIGNOFF PASS, 30 passed
   * - Setup (ns)
     - +0.662 (goal +0.05)
     - +0.665 (goal +0.05)
     - +0.483
   * - Hold (ns)
     - +0.048 (goal +0.04)
     - +0.101 (goal +0.05)
     - +0.121
   * - Power (mW)
     - 112.81 (goal 114.0)
     - 123.99 (goal 125.0)
     - 124.38
   * - Placed cells
     - 43,587 (goal 44,100)
     - 42,532 (goal 46,750)
     - 45,263
   * - Utilization
     - 55.88%
     - 55.47%
     - 56.32%
   * - Worst IR drop
     - 5.27 mV
     - 5.32 mV
     - 5.42 mV
   * - DRC with the extra rules, LVS
     - 0 markers, 23 of 23
     - 0 markers, 23 of 23
     - 0 markers, 23 of 23
   * - Frozen ports, pins, pin order, outline
     - 4 of 4
     - 4 of 4
     - 4 of 4
   * - Bench, throughput
     - 12 runs, 4.000
     - 12 runs, 4.000
     - 12 runs, 3.997 (old count)

The verdict lines of the three runs:

.. code-block:: text

   SIGNOFF PASS whitebeam-f115: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL whitebeam-f130 (not signed off): 29 passed; failed: constrained; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS whitebeam-f115: 31 passed; not applicable: rebuilt, levels, faults   (--release)

Both levels pass their goals (6 of 6) and the mutant bars (26 of 30 and 18
of 20). Release 1.6's survivors are release 1.4's: 3, 17, 20, 26, 92 and 94.

The grade's ``constrained`` check
---------------------------------

.. code-block:: text

   FAIL  constrained  23 of 26 items passed
     fail endpoints/func: 3 endpoints are unconstrained:
       u_core.u_command_dispatch.table_write_data[16]$_DFF_P_/SCD, ...[17]..., ...[2]...
     fail endpoints/mbist: 3 endpoints are unconstrained:
       u_bist.address[1]$_DFFE_PN0P_/SCD, u_bist.address[2]..., u_bist.address[6]...
     note: 6 register inputs are timed in no mode, by exceptions or case analysis

The scan stitcher orders each chain by placement, and in the grade's new
placement three write data registers follow a memory self-test register and
three self-test address registers follow a write data register. The write
data registers sit behind the command dispatch's clock gate, which no mode
opens in ``mbist``, and the self-test registers behind the self-test's gate,
which ``func`` holds shut; the sign-off's view of ``shift`` does not time
those three hops either, although the project's own timing session with the
shift constraints reports a path from ``u_bist.bist_address[4]`` to
``table_write_data[16]``'s scan input with its setup check. The same gates
stood in release 1.4, and no chain of release 1.6 or of R20's grade layout
joins their registers. The fix lies in the stitcher, which should keep the
registers of the two gates out of each other's neighbourhood; it changes a
stage that release 1.1 runs, so it was not made in this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Release checks
     - Release 1.6 (``release-checks-f115``)
     - The grade (``release-checks-f130``)
   * - Result
     - 25 passed, 1 failed (``check-clocks``)
     - 26 passed, 2 failed (``f130-scan-test``, ``f130-check-clocks``)
   * - Scan equivalence, scan shift and its failure test, four-state check
     - pass
     - pass, the scan shift after commit 9f9947f (run alone)
   * - Table SRAM input registers (synthesized and final netlist)
     - 76 traced, none with an asynchronous reset or set
     - 76 traced, none
   * - Read latency
     - 9 core cycles, and its failure test fails at 17
     - 9 core cycles, and its failure test
   * - Utilization (55 to 57%)
     - 55.88%
     - 55.47%
   * - ``core_clk`` spread from the mean at the slow corner (at most 0.30 ns)
     - 0.422 ns, missed (``gen_quad[0]`` ``access_tag`` farthest)
     - 0.499 ns, missed
   * - Drop maps
     - VDD 5.27 mV, VSS 4.03 mV
     - VDD 5.32 mV, VSS 4.27 mV
   * - Strict SRAM antenna deck
     - 0 markers
     - 0 markers
   * - Hand-off views and their checks, spare list
     - pass, 561 spare cells unused
     - pass, 638 spare cells unused
   * - Pins against release 1.4's
     - the frozen check
     - 96 of 96 equal (``f130-pin-compare``)

``signoff run signoff/whitebeam_f115.toml --release`` on the same build gave
SIGNOFF PASS, 31 passed, with the record check 19 of 19 against the rows that
the whole run had written.

The grade's scan test first failed on all six ``core_clk`` chains, with an
unknown bit where it expected a reset 0: release 1.6's fixes leave the 76
table port registers without an asynchronous reset, so the test's reset does
not clear them. Commit 9f9947f makes the test follow each reset pin to a tie
cell and compare the shifted pattern alone for those registers, after which
the grade's eight chains pass.

The grade's ``core_clk`` registers spread 0.499 ns from their mean at the
slow corner, against the project's bound of 0.30 ns (R20: 0.318 ns). The
farthest is ``gen_channel[0].u_channel.weight[5]``. The sign-off's own clock
check passes.

Pictures: ``r24_routed.png`` and ``r24_spares.png`` (release 1.6),
``r24_f130_routed.png`` and ``r24_f130_spares.png`` (the grade).

``flow/report_sram_pins.tcl`` on both finished layouts counts the delay cells
that drive the SRAM input pins:

.. code-block:: text

   release 1.6
   sram pins: echo  self-test read     88 pins,    7 behind    9 delay cells, at most 2 in a chain
   sram pins: echo  self-test write   344 pins,    5 behind    6 delay cells, at most 2 in a chain
   sram pins: table read and write    176 pins,    4 behind    4 delay cells, at most 1 in a chain
   the grade
   sram pins: echo  read               96 pins,    8 behind    8 delay cells, at most 1 in a chain
   sram pins: echo  self-test read     88 pins,    9 behind   10 delay cells, at most 2 in a chain
   sram pins: echo  self-test write   344 pins,    4 behind    4 delay cells, at most 1 in a chain
   sram pins: table read and write    176 pins,    5 behind    5 delay cells, at most 1 in a chain

The other classes have none. R20's grade layout had 74 of the 344 echo
self-test write pins behind one delay cell each.
