Whitebeam-RBF design review
===========================

The plan was reviewed against the requirements before the RTL was written,
and a second review worked further cases through it. Each row gives a case
that fails the plan as first written, the fix now in the specification, and
the test or run that shows the fix. Bench runs are named by their ``+test``
argument. Rows R12 to R17 come from the second review, R18 from working the
window rules into the specification, and R19 from the first workload run.
Rows E1 to E5 belong to the output shift ECO of release 1.3, whose runs use
the patched copy of the sources and the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - major
     - A line whose base lies 511 sets behind the newest set starts after
       the header reads, so a channel with delay 0 reads overwritten sets,
       and port B can read the address that port A writes in the same
       cycle. A largest delay of 511 with one channel at 0 does the same.
     - A guard of 16 sets. The largest delay is at most 495, and a line
       begins only if its base is at most 495 sets behind the newest set and
       not before set 0. Other line starts are dropped.
     - ``test=window``: lag 495 and 496, largest delay 495 with a delay-0
       channel, a base before set 0
   * - R2
     - blocker
     - A base given as an offset from the newest set seen in the core
       resolves to N or N-1, depending on how the command and the set
       pointer cross, so four chips sum their beams one set apart.
     - The line start carries an absolute base on the writer's 16-bit set
       count.
     - ``test=phases``: one line start at several ``cmd_clk`` phases gives
       identical output
   * - R3
     - minor
     - 63 entry words hold 126 entries. A channel with 126 steps has no room
       for its end marker, and the refill reads the next channel's header as
       entries.
     - At most 125 steps and an end marker. The controller never reads past
       word 63, and a list without a marker ends after its 126th entry.
     - ``test=tables``: a full 125-step list and a list with no marker in
       word 63
   * - R4
     - major
     - The SRAM timing model has the read arc only from the functional
       clock, so BIST reads on a separate clock are untimed, and echo port A
       on ``adc_clk`` cannot run the test at 115 MHz. One comparator per
       SRAM tests only one port.
     - BIST clock pins share the functional clock nets. Echo port A is
       clocked through a clock mux that selects ``core_clk`` in self-test
       mode. BIST writes through port A and reads through port B.
     - Timing in mode ``mbist`` at both corners, ``test=mbist``, and the
       stuck-bit self-test run
   * - R5
     - major
     - Reset released inside a back-to-back packet stream lets the parser
       start on a data byte, and packets that arrive while the core is in
       reset are lost or misread.
     - A packet starts with the first byte after ``cmd_valid`` rises, with
       one idle cycle between packets. The port opens only after both
       domains leave reset and ``cmd_valid`` has been seen low.
     - ``test=port_open``: reset released at each byte of a packet, and
       ``core_clk`` started late
   * - R6
     - major
     - Each line start idles the read engine for 10 to 14 cycles of header
       loads, so back-to-back lines cannot keep one set per frame.
     - The pending line's headers and first entries are fetched behind the
       running line's end marker, so lines run back to back.
     - ``test=workload``: ``FIGURE cycles_per_set`` at most 4.0
   * - R7
     - major
     - March C- on all twelve SRAMs at once draws 66 mW of SRAM power, 1.55
       times the power virus, in the mode with the least read slack.
     - The self-test runs two groups of six SRAMs, one after the other.
     - ``test=mbist`` and the gate-level self-test run
   * - R8
     - major
     - Output registers on ``core_clk`` with ``out_clk`` edges 1.5 cycles
       later are timed from the nearest launch edge, half a cycle away, and
       miss by about 3.8 ns.
     - The output registers run on a divided phase of ``core_clk``, and
       ``out_clk`` comes from a falling-edge divider, so the relation is
       synchronous without an exception.
     - Output port timing in ``func`` and ``mbist`` at both corners
   * - R9
     - major
     - Three macros per row need 1,788 um, so the core cannot be narrower
       than about 1,958 um, which 56% utilization may not give.
     - The outline at RTL freeze is the larger of the 56% area and the
       narrowest core that fits the rows. If the rows bind, the table SRAMs
       leave the rows.
     - The floorplan check on the placed design
   * - R10
     - minor
     - ADC data reaches its capture flop about 1.1 ns after the pin edge,
       while the clock also passes a tree across three sides, which misses
       hold by about 0.45 ns.
     - Delay cells on the ADC data inputs centre the capture window at both
       corners.
     - Hold on the ADC inputs at both corners
   * - R11
     - minor
     - The 30 mA output pad allows 2.6 pF at the slow corner, and the board
       load is 10 pF, so the electrical check fails every output.
     - The pads' outside pins are listed as macro pins, held to the range of
       their delay tables (30 pF).
     - The electrical check
   * - R12
     - major
     - A line of length 100 whose channel lists boundaries at depths 200 to
       600 never pops its delay FIFO, so the next line starts with stale
       entries, and a line can start before its headers are read.
     - An entry at or beyond the line length ends the list. Entries carry a
       line tag and are flushed when a line begins or is dropped. A line
       begins only when all 16 channels hold its header and first entries.
     - ``test=tables``: entries beyond a short line, an end marker beyond the
       line length
   * - R13
     - major
     - Chips that share ``rst_n`` can release their ADC reset one cycle
       apart, so one calls a frame set 0 that another misses, and their
       beams are one set apart until the next reset.
     - ``adc_frame`` must stay low during reset and for four ``adc_clk``
       cycles after it, so every chip calls the same frame set 0.
     - ``test=adc_frame``: the first set after reset
   * - R14
     - major
     - A receiver cannot tell a dropped line from a run of throttled frames,
       so chips that drop different lines sum different lines from then on.
     - A dropped line gives one marker frame, ``out_valid`` high in the
       first half only, in the order of the line starts.
     - ``test=window`` and ``test=order``: marker frames against the model
   * - R15
     - major
     - The east side holds all output drivers but no I/O supply pair, so
       their switching current flows around the ring to another side.
     - The west I/O supply pair moves into the east output bus. East has 26
       pads, west 22, and the total stays 96.
     - The floorplan check of pad sides
   * - R16
     - major
     - A line start that arrives while another is pending has no defined
       outcome, and if it waits at the FIFO head it blocks the table writes
       behind it until they are lost.
     - Such a line start is dropped and reported by a marker frame after the
       pending line. The core takes every packet within 12 core cycles.
     - ``test=order``: 262 line starts behind one pending line
   * - R17
     - minor
     - A new line length or channel mask written while a line runs cuts it
       short, lets it run on, or changes a pending line.
     - Each line copies the line length and channel mask when its line start
       reaches the core.
     - ``test=order``: register writes between line starts
   * - R18
     - minor
     - The plan ends a running line that falls more than 495 sets behind.
       The reads outrun the writer, so a running line's lag only shrinks,
       and that rule could never act while adding untestable logic.
     - The window is checked when a line begins, and a running line is
       never cut short.
     - Reasoning in the specification's window section
   * - R19
     - major
     - With 4-entry delay FIFOs, back-to-back lines with a step at every
       depth and streamed table writes lose a frame whenever the next line's
       first entries arrive a cycle after the line-begin decision. The
       workload then measures 4.007 cycles per set (two frames lost in 31
       lines, on a 4-entry copy of the RTL, run R22).
     - Each channel's FIFO holds five entries, so the refill runs a frame
       ahead, for about 1,550 cells.
     - ``test=workload``: ``FIGURE cycles_per_set`` 4.000 (run R22)
   * - E1
     - blocker
     - ``OUTPUT_SHIFT`` at ``0x02``, the first free address, takes the write
       of ``0x0003`` that ``test=order`` sends to every address one bit away
       from the registers, so the lines after it come out shifted by three
       bits and the locked order case fails.
     - ``OUTPUT_SHIFT`` sits at ``0x06``.
     - Every locked run passing unchanged on the ECO's RTL, synthesized
       netlist and final netlist in the sign-off of the ECO's level
   * - E2
     - major
     - The shift and the saturation lengthen the rounding path, which has
       one core cycle. ``result_data`` may change only at the end of frame
       slot 3, because the formatter takes its halves on the falling edges in
       slots 0 and 2, and ``beam_sum`` and ``beam_carry`` load at the end of
       slot 2. A routed trial without timing repair misses that cycle.
     - The ECO keeps the path in one cycle and repairs setup on the new logic,
       with every other cell held. Neither shifting the carry-save words
       ahead of the beam registers nor a whole-frame stage with 13 cycles of
       read latency was needed, and the read latency stays 9 core cycles.
     - Routed timing of the rounding path at the slow corner,
       ``test=output_shift``: back-to-back lines of different shifts and
       values that cross the limit between adjacent samples, and
       ``make eco2-latency-check`` on the patched copy
   * - E3
     - major
     - The scan shift test reads the chain file of release 1.1's layout, so
       it misses the new flip-flops, and it would take a spare scan
       flip-flop for a flip-flop left out of its chain.
     - The ten new flip-flops join the shortest ``core_clk`` chains at their
       ends, after the last falling-edge flip-flop, with a delay cell behind
       a flip-flop of the same edge. The ECO writes its own chain file, and
       the test reads the chain file of the layout it checks and names the
       spares from the spare list. Spare flip-flops are in no chain.
     - Scan shift simulation through all eight chains of the ECO's netlist,
       and the scan test seen to fail on a functional flip-flop left out of
       its chain
   * - E4
     - minor
     - The slow copy of the output formatter that the latency check's failure
       test uses lacks the new ports, so that test would fail on the
       elaboration and not on the latency.
     - The patch gives the slow copy the same new ports.
     - ``make eco2-latency-check-fails`` on the patched copy, failing for its
       stated reason, a latency above 16 core cycles
   * - E5
     - minor
     - The adder tree delivers only ``S[25:2]``, and a shift that needed the
       low bits of the sum would change the frozen tree.
     - The shift stays at 3 or less, where the half step is at least 4 and
       the result depends only on ``S[25:2]``. The tree stays as frozen.
     - Equivalence of the ECO's netlist to the patched RTL, and the ``k`` = 3
       cases of ``test=output_shift`` against the model

Release 1.4 change review
-------------------------

Release 1.4 adds ``EMPTY_MARKER`` as an ECO that wires the change in metal
alone to spare cells of release 1.3's layout. Rows M1 to M4 belong to it, and
their runs use the copy of the sources with both patches and the ECO's layout.
Sign-off checks are named by their keys (``equiv``, ``gatesim``, ``frozen``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - major
     - Written inside the line-begin decision, the empty marked line changes
       the next state of 65 registers, and the cone comparison lists 65
       changed endpoints that no set of spares can rebuild. An OR of the
       empty marked line after ``window_drop`` gives the same frames only
       over time, so the register-by-register equivalence check fails.
     - The empty marked line is one more term of the registered window
       check. It is already exact in the cycle before the decision, because
       the pending copy changes only when a line start is accepted, and the D
       input of ``window_drop`` is the only changed endpoint.
     - The cone comparison listing exactly two new registers and one changed
       endpoint, ``equiv`` of the ECO's netlist with the resynthesized copy,
       and ``test=output_shift`` on the patched RTL and on the ECO's netlist
       (``gatesim``); closed in run R16
   * - M2
     - major
     - Release 1.3's cone comparison counts every sequential cell, so it
       stops at once on the 60 spare flip-flops that the new synthesis
       lacks. After the patch the two new registers exist only under spare
       names.
     - The comparison takes the spare list and the patch table. It leaves
       the spare flip-flops out of the released side, maps each new
       register to exactly one spare flip-flop, and in the final check names
       each used spare after its register.
     - The comparison's first run on release 1.3's netlist and its final
       check on the ECO's netlist with the spare map, and
       ``make eco3-cones-fails``, which stops on a table that swaps the two
       registers' spares and on one that maps a register to a spare NAND2;
       closed in run R16
   * - M3
     - major
     - The nearest clock leaf with room may lie behind a clock gate, such as
       the table write data gate beside the length register, which clocks
       the ``EMPTY_MARKER`` flip-flop only on table writes.
     - Both flip-flops hang on ungated ``core_clk`` leaves with room under
       the fanout limit, whose registers arrive within 0.10 ns of the
       ``core_clk`` mean in release 1.3's slow-corner clock table. The table
       check stops on a gated, full, early or late leaf.
     - ``test=output_shift`` on the ECO's final netlist at gate level,
       ``equiv`` (clock source and edge of every register), and the table
       check, which stops on a leaf behind a clock gate
       (``make eco3-table-fails``); closed in run R16
   * - M4
     - major
     - Every tapped net gains a pin. Routed again whole with Metal4 as the
       top layer, a net with Metal5 or Via4 wiring loses it, the frozen
       layer check fails and the mask list names Metal5. A whole reroute of
       a clock leaf moves the arrival of its other registers, whose hold
       stands at +0.110 ns against the bound of +0.10 ns.
     - Only the changed nets are routed, between Metal2 and Metal4 with
       Metal1 for pin access. A net that only gains pins keeps its wiring
       and gets a branch, every other net's wiring is fixed, and the new
       wiring is spliced into release 1.3's DEF.
     - ``signoff run --only frozen`` on each routed trial and in the level's
       sign-off, the mask list from the two GDS, and hold of the leaves'
       other registers at the sign-off; closed in run R16 (run R14 found and
       mended the faults at anchor pins)

Release 1.5 change review
-------------------------

Release 1.5 is the 130 MHz grade, laid out afresh from RTL with release 1.4's
function. Rows S1 to S5 belong to it, and their runs use the grade's copy of
the sources and its own layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - The worst register path of the carried function is the rounding
       stage, with +0.423 ns at 8.695 ns and its repair already spent, about
       -0.58 ns at 7.692 ns. The frame schedule holds it to one cycle, so the
       plan's general remedy, a register stage of one cycle, pairs the halves
       of two samples and makes false marker frames.
     - The plan names the path and takes one of release 1.3's two correct
       fixes (E2): the carry-save words shifted by ``k`` ahead of the beam
       registers, or a stage of a whole frame with the kind and ``k``
       pipelines one frame longer, which brings the first half to the pins
       at 13 core cycles.
     - Placed and routed timing of the rounding path at the slow corner in
       the grade's layout, ``test=output_shift`` on the grade's RTL
       (back-to-back lines of different shifts and values across the limit),
       and ``make f130-latency-check``. The trial (run R18) gave the
       rounding path +2.30 ns placed, so neither fix is needed and the path
       stays in one cycle; the grade's layout is in run R20, and the
       latency stays at 9 core cycles
   * - S2
     - major
     - The plan's area and SRAM input figures were those left after the
       ECOs. A fresh flow starts near 56.2% utilization, with about 0.8
       points (about 500 scan flip-flops) to 57.0%, and its hold repair on
       estimated taps leaves the SRAM read inputs 1.68 ns of setup behind
       delay cells. That is about 0.68 ns at 7.692 ns and nothing once the
       macros' clocks are advanced.
     - An area table from the trial synthesis counts each change before it
       is made. The grade's flow repairs hold on the SRAM pins against their
       routed taps, as release 1.2 found, which wins back about 0.4 points
       and the inputs' setup. If the cells still do not fit, hold cells give
       way first, then retiming replaces new stages, and the miss is listed
       with the area table. No function is cut and the outline stays.
     - The utilization check at 56% within one point, SRAM input setup at
       the slow corner in ``func`` and ``mbist`` with the clock advance in
       place, and the delay cells on SRAM pins counted
       (``flow/report_sram_pins.tcl``): runs R18 to R20
   * - S3
     - major
     - Dropping the reset of registers that a valid or frame flag qualifies
       leaves ``result_data``, the ``half_*`` registers and ``out_data``
       without one, so the first frame after reset is malformed and the
       locked testbench's check that ``out_data`` is 0 in reset fails. A
       regional stage behind the synchronizer also moves the release to the
       third edge, against the interface's release edge and port-open rule.
     - Each region gets a copy of the synchronizer's second stage, fed from
       the common first stage, so the release edge stays. Falling-edge
       registers take a falling-edge copy. Every register from the frame-kind
       gate to the pins and the ``out_clk`` divider keep their reset, and only
       channel datapath registers behind the aperture gate may drop it. In
       ``test_mode`` ``rst_n`` bypasses the regional stages.
     - The locked testbench's reset checks on the grade's RTL and final
       netlist, ``make xcheck`` on the control outputs after reset, recovery
       slack by region at both corners, and the scan shift test with
       ``rst_n`` driving every reset directly. No register drops its reset;
       the falling-edge registers take a falling-edge third stage instead
       of regional copies (plan, section 130 MHz grade); runs R19 and R20
   * - S4
     - minor
     - The output margin falls by 1.5 ns, not 0.6 ns. Release 1.1's 2.07 ns
       of output setup at the slow corner becomes about 0.57 ns and its hold
       about 2.88 ns. The interface's clock, read rate and output timing
       figures all move and were not restated.
     - The plan gives the figures and adds nothing on the output path. The
       interface specification has a section for the grade that restates
       every figure that moves.
     - Output port setup and hold at both corners in the grade's sign-off,
       and the port timing comparison of the hand-off: run R20
   * - S5
     - minor
     - The limits bound only the die area, so a smaller die or a changed pad
       order would pass sign-off while the grade no longer fits release
       1.4's board.
     - The level's ``frozen`` check starts at release 1.4's final DEF and
       keeps the ports, pins, pin order and outline.
     - ``frozen`` in the grade's sign-off, and the hand-off pin list compared
       with release 1.4's: run R20
