R10 output shift ECO trials
===========================

Run R10 is the bring-up of the output shift ECO (release 1.3) in one working
build folder, from commit eaabaca (the patch) to c700d61. Release 1.1 and the
hold recovery ECO were rebuilt there at commit 495ad3f with ``THREADS=8``.
Release 1.1's whole sign-off gave SIGNOFF PASS, and the hold recovery ECO's
finished database equals run R08's byte for byte (sha256 1e77b0d2). Each
change below was judged on the ECO's own check stage or on sign-off runs of
level ``whitebeam-eco2`` with ``--only`` and without DRC, whose figures do not
sign anything off. Run R11 is the clean rebuild that does.

Rounding path
-------------

A first trial of the patch stage in a scratch folder, with no timing repair,
placed the 414 cells of the new rounding cone at the centres of their
connections and routed them. On the check stage's own extraction the path
from ``beam_carry[2]`` to ``result_data[2]`` read -1.25 ns at the slow
corner, with 8.6 ns of logic in 36 cells. Release 1.2's rounding path reads
+2.57 ns on the same extraction. Synthesis had estimated +0.36 ns for the new
path, so the cone needs the repair that the release flow gives its own logic.
The route stage now repairs setup and hold on the new logic alone. A 3-input
add of the half step into the carry-save pair was also tried in synthesis. It
estimated -0.61 ns against +0.36 ns, because the shift then selects the
addend at the head of the carry chain, so the RTL keeps the add followed by
the half step.

.. list-table::
   :header-rows: 1

   * - Repair setup margin
     - Repair cells
     - Rounding path, own extraction, slow corner
   * - none (scratch trial)
     - 0
     - -1.25 ns
   * - 0.45 ns, old cells dont_touch only
     - about 410
     - +0.87 ns
   * - 0.2 ns, old cells dont_touch only
     - 154
     - +0.36 ns
   * - 0.2 ns, old cells dont_touch and LOCKED
     - 106
     - +0.10 ns
   * - 0.35 ns, old cells dont_touch and LOCKED
     - 101
     - +0.57 ns
   * - 0.45 ns, old cells dont_touch and LOCKED
     - 102
     - +0.49 ns

The first three rows replace 19 of the 20 ``result_data`` cones (see below).
The estimate on global routes follows the extraction loosely on this path,
so the margin is set to the level's goal, 0.35 ns, and the check stage judges
the extracted result.

Scan splice
-----------

The first splice put each new flip-flop right after its chain's last
falling-edge flip-flop. There it stood in front of the output formatter's
``out_phase`` flip-flops, and the functional modes read -1.70 ns of hold from
``shift_late[1]`` to ``out_data[4]/SCD``. The new flip-flops now join the ends
of the shortest chains.

The splice then walked back from the next scan input through buffers to find
the net to take over. On one chain that walk passed ``max_cap15079``, a
functional buffer that also drives echo SRAM 0's ``B_ADDR[4]``, and moved the
buffer onto a new flip-flop's output. The workload run on the gate-level
netlist gave wrong samples from 109.4 us, and the scan-kind proof ended
inconclusive on ``u_echo_0.u_sram.B_ADDR[4]``. The walk now passes only
buffers and delay cells that serve the scan path alone. The comparison of the
finished netlist with the new synthesis, added then, names that pin on the
faulty layout:

.. code-block:: text

   cones: differs at u_echo_0.u_sram/B_ADDR[4]
   cones: FAIL, 1 endpoints differ and 0 registers are new

Recovery on the reset tree
--------------------------

The check stage's first run in the build stopped on one endpoint:

.. code-block:: text

   eco check: func_slow setup u_core.u_output_formatter.half_data[0]$_DFF_NN0_/RESET_B 0.285 ns, released 0.294 ns

This is release 1.2's worst path, the core reset's recovery at the
formatter. No new flip-flop hangs on its reset buffers, and the routes of its
clock nets are unchanged. The launch clock grew slower because new wires run
beside the core_clk trunk: ``clknet_4_1__f__00642_`` gained 6.4 fF and
``clknet_9_1_0__00642_`` 3.1 fF of coupling. New resets now avoid buffers
that drive a tight recovery check, and the check allows each endpoint below
the goals to lose the 10 ps by which release 1.2 met them at sign-off. The
sign-off of the build reads setup +0.355 ns (goal +0.35 ns) against release
1.2's +0.361 ns.

Sign-off trials
---------------

A sign-off run of commit 3f57aff, every check but DRC, failed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 258 s
           error run: the parasitics do not fit the layout (net u_core.u_line_control.pending_shift\[0\]$_DFFE_PN0P_ not found)
   FAIL  equiv        5 of 6 items passed, 316 s
           fail registers: 1 of 5794 registers' next states differ from the synthesised netlist: u_core.u_output_formatter.result_data[19]

The new flip-flops had been created with bare bit indices, where the
database holds the netlist's escaped ones, so the DEF and the extraction
named them differently. The comparison had found 19 changed ``result_data``
inputs by random values. Bit 19, the sign, changes only for sums from -8 to
-1, where the shift moves the half step across zero, and no random value hit
it. The comparison now proves every endpoint that random values cannot tell
apart with a combinational equivalence check, which finds bit 19, and the
whole old rounding cone (229 cells) goes.

The next run, of commit 89b2dea, passed every check but one:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 207 s
           fail placement: 1 changes: _41611_ (was 982.08 1372.14 MX, is 981.6 1372.14 MX)
           fail listed: 1 frozen.except names that match no change: eco_shift_*
   PASS  mutants      2 of 2 items passed, 486 s
   PASS  lvs          23 of 23 items passed, 1149 s
   PASS  goals        6 of 6 items passed, 0 s

Setup repair had moved a released cell by one site although it was
dont_touch. Old cells are now LOCKED as well during repair, and the new
cones, which change nothing that the frozen table keeps, left its exceptions.
A run of commit c700d61 with the frozen, equivalence, timing, placement,
routing, antenna and power checks passed them all: 42,462 placed cells,
110.42 mW, setup +0.355 ns and hold +0.111 ns. Its goals check could not
judge every figure, since the run left checks out.

Mutants
-------

The mutant check of the patched sources catches 26 of 30 drawn mutants and
18 of 20 control mutants, the same six survivors as release 1.2. Survivor 3,
``frame_begin`` set on a line that the window drops, lies in line control, a
module that the patch changes. It is argued in the testbench notes. A probe
traced the core with and without the mutant over the ``output_shift``,
``window``, ``order`` and ``tables`` runs: the read pointers differ until the
next line begins, and every ``result_data`` and output pin value is the
same.

Not judged here
---------------

DRC with the extra rules, the record check and the release bars were not run
on this build. The own checks of the release ran on this build with a layout
that changed during the run, so their results stand only in run R11's
record.
