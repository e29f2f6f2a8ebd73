R25 table port mend: release 1.6 and the grade laid out and signed off again
=============================================================================

Run R25 mended release 1.6's table port (``fixes/table_write_hold.patch``),
laid out release 1.6 (``make f115-route THREADS=8``, ``build/f115``) and the
130 MHz grade (``make f130-route THREADS=8``, ``build/f130``) from the mended
RTL in the working build, signed off both and ran their own checks. Release
1.6's layout was made three times, each time for a cause found in the one
before. The grade's layout was made once and made again after the flow
changes below, which leave it as it was (``final.def`` md5 ca7abf62 both
times).

The two faults
--------------

A falling ``rst_n`` reached the table port's address, enable and write
flip-flops through their synchronous reset, at any phase of ``core_clk``, so
they could split and write a word at a partly cleared address. The enable and
write flip-flops now take the asynchronous reset, and the address and write
data flip-flops have none. ``scripts/check_sram_inputs.py`` now requires an
asynchronous clear behind each enable and no reset of any kind, synchronous
ones included, behind every other input:

.. code-block:: text

   release 1.1, synthesized:            76 traced, 8 enable registers cleared, 68 failed
   release 1.6 before the mend:         76 traced, 0 enable registers cleared, 44 failed
   release 1.6, synthesized and final:  76 traced, 8 enable registers cleared, 0 failed

A table write taken in the running line's last frames went ahead of the
pending line's last table reads and cost an idle frame. While a line is
pending a write now waits for a cycle without table reads, and the command
dispatch takes no packet meanwhile. The line boundary case
(``tests/line_gap/``, 95 back-to-back lines, 6,080 samples):

.. list-table::
   :header-rows: 1

   * - Design
     - Idle frames
     - Core cycles per set
   * - Release 1.1 and release 1.6 before the mend
     - 11
     - 4.007
   * - Release 1.6 and the grade's RTL
     - 0
     - 4.000

A monitor of the write hold, run beside the chip testbench on release 1.6's
RTL and not kept, saw 10 holds in the ``workload`` run, the longest 4 core
cycles, none in ``order``, ``output_shift`` and ``reset_crossing``, and no
packet waiting more than one cycle for the core.

First layout: clock gate taps
-----------------------------

The first layout met timing (setup +0.920 ns, hold +0.122 ns) but measured
115.23 mW against release 1.6's goal of 114.0 mW. The sign-off's power table
put the difference on the clock gate taps: 214 tap nets held 25.6 pF of wire,
against 10.3 pF in run R24's layout, and their buffers took 6.3 mW against
3.5 mW. The tree stage aims each clock gate at the registers' mean arrival,
which it took right after the tree was built. Release 1.6's SRAM taps then
load the upper tree and delay every register (mean 2.046 ns to 2.388 ns), so
all 204 gates read 0.44 ns late against the stale mean and took taps from the
few tree nets with an early enough arrival, about 1 mm away:

.. code-block:: text

   clock tree: 203 of 204 clock gates on core_clk moved to bring their registers to the mean
   clock tree: 154 gate taps corrected
   tap nets after the tree: 214, 205 mm of half-perimeter wire

Neither a wider gate tolerance (0.15 and 0.2 ns), another tap buffer
(``sg13g2_buf_4``, ``sg13g2_buf_16``), a longer tap delay (0.35 ns) nor a tap
at the tree net's nearest pin changed that, each tried at the tree stage
alone. Measured right after the tree, the gated branches lie within 0.1 ns
of the mean (mean offset -0.001 ns, one gate over 0.1 ns). The new setting
``gate_target_after_taps`` takes the mean again once the SRAM taps are in
place:

.. code-block:: text

   clock tree: core_clk rising-edge registers arrive at 2.388 ns on average once the other taps are in place
   clock tree: 0 of 204 clock gates on core_clk moved to bring their registers to the mean
   tap nets after the tree: 10, 7 mm of half-perimeter wire

The second layout measured 109.52 mW, setup +0.658 ns and hold +0.127 ns,
and its ``core_clk`` registers spread 0.261 ns from their mean at the slow
corner, within the project's 0.30 ns bound that run R24's layout missed at
0.422 ns.

Second layout: a net that the sign-off read cut
-----------------------------------------------

The whole sign-off of the second layout failed its parasitics check, and was
stopped:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
     fail slow_1p08V_125C: 1 of 38412 loaded nets have no or partial parasitics (unrouted or open?): spare_38_tie0_net

The net's routes are whole, and the router's own extraction of the same
routes holds all seven pins. Its Metal2 branch to ``spare_38_buf_1/A`` is
listed in the DEF before the path that reaches the branch's start point, and
the sign-off's extraction left the buffer's input on a floating piece. An
extraction of the DEF with that net's paths listed so that each starts on a
point of an earlier one found the net whole, and so did one with every net
listed that way. The order is enough for this net, but it is not the reader's
whole rule: 35,238 nets of the same DEF break it and read back whole. The
finish stage now runs ``scripts/def_path_order.py`` when ``def_path_order``
is set, which rewrites the paths of each net whose order breaks the rule and
leaves the others as written. Release 1.6 sets it (35,238 nets reordered,
geometry unchanged); release 1.1 and the grade do not, and their final DEFs
stay as they were. The third layout equals the second up to the finish stage,
with the same routed ECO figures, and its parasitics check passes.

Mutants
-------

The mutation check of both levels first caught 25 of 30 (85% needed). The new
survivor was ``refill_request[1]`` inverted in table controller 1's
``pending_read``, which holds a write whenever channel 5 has no read due. The
bench had no write taken while a line was pending and the port idle. Release
1.6's ``output_shift`` run and the grade's ``f130_workload`` run gained a
table write burst behind a pending line (16 writes at the port's full rate to
set 1, read back by a third line), which fails with that mutant in controller
1 alone and with ``pending_read`` forced to ``pending_valid``. Both levels then
catch 26 of 30. The grade's control survivor 106, the holding address loaded
on every cycle but a write's, is caught by the line boundary case, which the
sign-off does not run. Control survivor 103, ``!write_held`` stuck at 1 in
``command_take``, needs a packet waiting in the FIFO while a write is held;
packets come at least 23 core cycles apart and no run held a write longer than
4 cycles, so no bench item catches it.

Sign-off and own checks
-----------------------

Release 1.6's third layout was signed off with ``make f115-signoff-run
SIGNOFF_FLAGS=--record`` at commit 25e8d0f, and the grade's layout with ``make
f130-signoff-run`` at commit 5580fc5, before its workload gained the burst
item. That run passed 28 checks and failed ``mutants`` (25 of 30),
``constrained`` (only on its pending row, which no endpoint needed any more)
and ``record`` (not recorded). The grade was signed off again with ``make
f130-signoff-run SIGNOFF_FLAGS=--record`` at commit cc76289, with the burst
item and without the stale row, on the same layout:

.. code-block:: text

   SIGNOFF PASS whitebeam-f115: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS whitebeam-f130: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whitebeam-f115`` (release 1.6)
     - ``whitebeam-f130`` (the grade)
     - Release 1.6 in run R24
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (second run)
     - SIGNOFF PASS, 30 passed
   * - Setup (ns)
     - +0.658 (goal +0.05)
     - +0.856 (goal +0.05)
     - +0.662
   * - Hold (ns)
     - +0.127 (goal +0.04)
     - +0.115 (goal +0.05)
     - +0.048
   * - Power (mW)
     - 109.52 (goal 114.0)
     - 124.48 (goal 125.0)
     - 112.81
   * - Placed cells
     - 42,268 (goal 44,100)
     - 42,696 (goal 46,750)
     - 43,587
   * - Utilization
     - 55.48%
     - 55.70%
     - 55.88%
   * - Worst IR drop (VDD, VSS)
     - 4.57 mV, 3.77 mV
     - 5.15 mV, 4.18 mV
     - 5.27 mV, 4.03 mV
   * - DRC with the extra rules, LVS
     - 0 markers, 23 of 23
     - 0 markers, 23 of 23
     - 0 markers, 23 of 23
   * - Mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20 (second run)
     - 26 of 30, 18 of 20
   * - ``core_clk`` spread from the mean, slow corner (own bound 0.30 ns)
     - 0.261 ns
     - 0.414 ns, missed
     - 0.422 ns, missed

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Release checks
     - Release 1.6 (``release-checks-f115``)
     - The grade (``release-checks-f130``)
   * - Result
     - 28 passed, 0 failed
     - 27 passed, 1 failed (``f130-check-clocks``)
   * - Scan equivalence, scan shift and its failure test, four-state check
     - pass
     - pass
   * - Table SRAM inputs (synthesized and final netlist), and the failure test
     - 76 traced, 8 enable registers cleared, none failed; the failure test
       names the registers of both bad netlists
     - 76 traced, none failed
   * - Line boundary case and its failure test
     - 0 idle frames, 4.000; 11 idle frames before the mend
     - not run (built for release 1.6's clocks)
   * - Read latency and its failure test
     - 9 core cycles; 17 on the slow output path
     - 9 core cycles; 17 on the slow output path
   * - Drop maps
     - VDD 4.57 mV, VSS 3.77 mV
     - VDD 5.15 mV, VSS 4.18 mV
   * - Strict SRAM antenna deck
     - 0 markers
     - 0 markers
   * - Hand-off views and their checks, spare list
     - pass, 638 spare cells unused
     - pass, 693 spare cells unused
   * - Pins against release 1.4's
     - the frozen check
     - 96 of 96 equal (``f130-pin-compare``)

The grade's release checks ran on the layout that both whole runs signed off,
after the flow changes had made it again unchanged, with the sign-off output
of the first run and before its workload gained the burst item.

The clean rebuild of all six levels with ``make signoff``, the release runs
(``--release``) and the tags were not run.


