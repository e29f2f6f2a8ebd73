Whitebeam-RBF integration notes
===============================

Whitebeam-RBF is a 16-channel ultrasound receive beamformer in IHP SG13G2. It
takes 16 ADC channels on a double data rate bus, delays, weights and sums
them, and sends one 20-bit beam sample per frame of four core cycles on a
forwarded double data rate output bus. The chip is one flat layout,
``whitebeam``, with twelve SRAMs, about 30,000 standard cells and a ring of 96
pads, on a die of 2,733 x 2,733 um inside its seal ring. A
64-element system uses four chips.

These notes are for you if you put the chip in a package and on a board, or
time and simulate it inside a larger system. The behaviour at the pins is
specified in the Whitebeam-RBF interface document, and the clocks, floorplan
and budgets in the Whitebeam-RBF plan. The measured figures come from the
routed layout of release 1.2 in run R08, the hold recovery ECO on release
1.1's layout, unless a row names another run. Release 1.3, the output shift
ECO on release 1.2's layout (run R13, a clean rebuild with every own check
passing), adds ``OUTPUT_SHIFT`` at ``0x06`` and 60 clusters of spare cells.
Its views come from ``make release-checks-eco2`` in ``build/handoff_eco2``,
with the spare list ``spares.tsv`` (instance, master, position, cluster) and
the chain file of ``build/eco2``, whose ``core_clk`` chains hold 846, 846,
847, 847, 847 and 846 flip-flops. Its ``core_clk`` registers spread 0.219 ns
from their mean at the slow corner (bound 0.30 ns), and it is tagged
``release-1.3``.

Release 1.5 is a second part, a 130 MHz grade for 27 MS/s ADCs, on the same
die, pad ring and pin order, so it fits the same package and board. Its clocks
and every figure that moves with them are in the interface document, section
130 MHz grade. Its views come from ``make release-checks-f130`` in
``build/handoff_f130``, with the grade's constraints in ``constraints/f130``
and the spare list of its layout (six columns, every cell unused); its pin
list equals release 1.4's. Its two core supply rings stand 5 um apart, so
its TopMetal2 keeps the kit's rule TM2.bR. Its figures come from run R26, and
it is not yet released.

Release 1.6 is release 1.4's part with three RTL fixes, laid out afresh on
the same die, pad ring and pin order (the README lists the faults of releases
1.1 to 1.4). Its views come from ``make release-checks-f115`` in
``build/handoff_f115``, with the release's constraints and the spare list of
its layout (six columns, every cell unused). Its two core supply rings stand
5 um apart, so its TopMetal2 keeps the kit's rule TM2.bR. Its figures come
from run R27.

Pad ring
--------

Every signal passes a kit pad. Inputs use ``sg13g2_IOPadIn`` and have no pull
resistors, and outputs use ``sg13g2_IOPadOut30mA``. Each pad cell is 80 um
wide and 180 um deep, and its 70 x 70 um bond pad on TopMetal2 stands between
the pad cell and the seal ring. Bond only to the bond pads. The pin list of
the hand-off gives the centre of every pad cell and bond pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Pads
   * - West
     - 20
     - 1
     - 1
     - 0
     - 0
     - 22
   * - South
     - 20
     - 1
     - 1
     - 1
     - 1
     - 24
   * - North
     - 20
     - 1
     - 1
     - 1
     - 1
     - 24
   * - East
     - 18
     - 3
     - 3
     - 1
     - 1
     - 26
   * - Total
     - 78
     - 6
     - 6
     - 3
     - 3
     - 96

The tables below give each side in the order in which the layout flow places
the pads. Positions on the west and east sides count from south to north, and
on the south and north sides from west to east. Supply pads use
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``.

.. list-table:: West side, south to north
   :header-rows: 1

   * - Position
     - Pad
     - Kind
   * - 1 to 9
     - ``adc_data[17]`` to ``adc_data[9]``
     - input
   * - 10
     - VSS
     - core ground
   * - 11
     - ``adc_clk``
     - input
   * - 12
     - VDD
     - core supply
   * - 13
     - ``adc_frame``
     - input
   * - 14 to 22
     - ``adc_data[8]`` to ``adc_data[0]``
     - input

.. list-table:: South side, west to east
   :header-rows: 1

   * - Position
     - Pad
     - Kind
   * - 1 to 10
     - ``adc_data[18]`` to ``adc_data[27]``
     - input
   * - 11
     - VDD
     - core supply
   * - 12
     - IOVDD
     - pad supply
   * - 13
     - IOVSS
     - pad ground
   * - 14
     - VSS
     - core ground
   * - 15 to 24
     - ``adc_data[28]`` to ``adc_data[37]``
     - input

.. list-table:: North side, west to east
   :header-rows: 1

   * - Position
     - Pad
     - Kind
   * - 1 to 10
     - ``adc_data[38]`` to ``adc_data[47]``
     - input
   * - 11
     - VDD
     - core supply
   * - 12
     - IOVDD
     - pad supply
   * - 13
     - IOVSS
     - pad ground
   * - 14
     - VSS
     - core ground
   * - 15 to 18
     - ``cmd_data[0]`` to ``cmd_data[3]``
     - input
   * - 19
     - ``cmd_clk``
     - input
   * - 20
     - ``cmd_valid``
     - input
   * - 21 to 24
     - ``cmd_data[4]`` to ``cmd_data[7]``
     - input

.. list-table:: East side, south to north
   :header-rows: 1

   * - Position
     - Pad
     - Kind
   * - 1
     - ``test_bist_done``
     - output
   * - 2
     - ``test_bist_en``
     - input
   * - 3
     - ``test_scan_en``
     - input
   * - 4
     - ``test_mode``
     - input
   * - 5
     - ``rst_n``
     - input
   * - 6
     - VDD
     - core supply
   * - 7
     - VSS
     - core ground
   * - 8 to 12
     - ``out_data[0]`` to ``out_data[4]``
     - output
   * - 13
     - VDD
     - core supply
   * - 14
     - ``core_clk``
     - input
   * - 15
     - VSS
     - core ground
   * - 16
     - ``out_clk``
     - output
   * - 17
     - ``out_valid``
     - output
   * - 18
     - IOVDD
     - pad supply
   * - 19
     - IOVSS
     - pad ground
   * - 20 to 24
     - ``out_data[5]`` to ``out_data[9]``
     - output
   * - 25
     - VDD
     - core supply
   * - 26
     - VSS
     - core ground

Supplies and IR drop
--------------------

Bond every supply pad. The core supply enters through six VDD and VSS pairs,
half of them on the east side, which faces the multipliers, the adder tree and
the trunk of the clock tree. The pad supply enters through three IOVDD and
IOVSS pairs. The west side has none, and the east pair stands among the output
pads, because the ten 30 mA output drivers draw up to about 300 mA together
when every bit switches into its 10 pF load (the Whitebeam-RBF plan, section
Pad ring).

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Corners
   * - VDD, VSS (core)
     - 6 pairs, one each west, south and north, three east
     - 1.2 V
     - 1.08 V to 1.32 V
   * - IOVDD, IOVSS (pads)
     - 3 pairs, one each south, north and east
     - 3.3 V
     - 3.0 V to 3.6 V

The specification allows a static IR drop of 24 mV (2%) per rail at 1.25
times the power-virus power. The chip takes all of that budget. Its sign-off
limit is 1.6% (19.2 mV) per rail at the virus power itself, which is the same
2% at 1.25 times the power, and the analysis covers the chip's own grid from
the supply pads inward. The drop in your package and board therefore comes on
top of the chip's figures and has no share of this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Power of the virus window, typical corner
     -
     - 110.2 mW (SRAMs 60.3 mW, pads 27.4 mW)
     - R08
   * - Static IR drop on VDD at the virus power
     - 19.2 mV (1.6%)
     - 4.72 mV (0.39%)
     - R08
   * - Static IR drop on VSS at the virus power
     - 19.2 mV (1.6%)
     - 3.90 mV (0.32%)
     - R08

The sign-off computes the drop at the typical corner with a 1.20 V supply,
for the core's 82.9 mW of the virus window (the pads draw from IOVDD).

Clocks
------

The three input clocks are asynchronous to each other, and the chip needs no
phase relation between them. ``out_clk`` is derived from the
falling edges of ``core_clk``. Its phase against ``core_clk`` at the pins is
not specified, so time the output bus against ``out_clk`` alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
   * - ``core_clk``
     - input, east
     - 8.695 ns (115 MHz)
     - board oscillator
   * - ``adc_clk``
     - input, west
     - 20.833 ns (48 MHz), data on both edges
     - forwarded by the ADC with its data
   * - ``cmd_clk``
     - input, north
     - 40 ns (25 MHz), data on the rising edge
     - forwarded by the host with its commands
   * - ``out_clk``
     - output, east
     - 34.78 ns (``core_clk`` / 4), data on both edges
     - forwarded by the chip with the output bus

The core reads one sample set every four core cycles (28.75 MS/s) while the
ADC writes one every two ``adc_clk`` cycles (24 MS/s). The window rules of the
interface document (section Line order and the buffer window) rely on the
reader being the faster, so run ``adc_clk`` no faster and ``core_clk`` no
slower than the table gives.

Signal timing
-------------

The constraints time every input as driven by a kit ``sg13g2_buf_4`` and every
output into a board load of 10 pF. Inputs are given as the time after the
reference edge at which they may change, and outputs as the setup and hold
that the receiver needs.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Inputs change
     - Captured on
   * - ``adc_data[47:0]``, ``adc_frame``
     - both edges of ``adc_clk``
     - 1.0 ns to 4.5 ns after the edge
     - the opposite edge
   * - ``cmd_data[7:0]``, ``cmd_valid``
     - rising edge of ``cmd_clk``
     - 2.0 ns to 18.0 ns after the edge
     - the next rising edge
   * - ``rst_n``
     - none
     - at any time
     - each domain's reset synchronizer
   * - ``test_mode``, ``test_bist_en``
     - rising edge of ``rst_n``
     - only while ``rst_n`` is low, at least 40 ns before it rises
     - not timed, static in each mode

The ADC window at the pins is 6.9 ns wide. Three delay cells stand behind each
ADC data and frame pad, so that the data reaches its capture flop after the
clock tree has brought the capture edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Outputs change
     - Receiver setup, hold
     - Margin setup, hold
   * - ``out_data[9:0]``, ``out_valid``
     - both edges of ``out_clk``
     - 13.0 ns before and 4.3 ns after each edge
     - 7.5 ns, -1.0 ns
     - 5.5 ns, 3.3 ns
   * - ``test_bist_done``
     - rising edge of ``out_clk``
     - once, when the self-test ends
     - 7.5 ns, -1.0 ns
     -

The margins are those of the Whitebeam-RBF interface document, section Output
bus, and they do not include the skew between the data and clock pads. The
sign-off times the bus against ``out_clk`` at its own pin into 10 pF at every
corner, and run R08 passes it. Keep each output net at or below 10 pF,
package included, and keep the skew across your package and board small
against the margins. The 10 pF load is above the 2.6 pF limit of the output
pad's timing model at the slow corner, but inside the range of its delay
tables (30 pF).

Reset
-----

One reset pin, ``rst_n``, clears every register of all three clock domains at
once. No clock has to run while ``rst_n`` is low, because every register has
an asynchronous reset, apart from the table port's address and write data
registers of release 1.6 and the 130 MHz grade, which have none and need
none. Follow this sequence at power-up and at every later reset:

#. Drive ``rst_n`` low for at least 80 ns.
#. Set ``test_mode`` and ``test_bist_en`` for the mode you want while
   ``rst_n`` is low, at least 40 ns before it rises. In normal operation they
   and ``test_scan_en`` stay low.
#. Hold ``adc_frame`` low while ``rst_n`` is low and for at least four
   ``adc_clk`` cycles (83.3 ns) after it rises.
#. Release ``rst_n``. Each domain leaves reset after its second rising clock
   edge, and a domain whose clock does not run stays in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Leaves reset
     - Then
   * - ADC
     - ``adc_clk``
     - at the second rising ``adc_clk`` edge after ``rst_n`` rises
     - writes set 0 at the first ``adc_frame`` high
   * - Command
     - ``cmd_clk``
     - at the second rising ``cmd_clk`` edge
     - opens the port once the core domain has also left reset and
       ``cmd_valid`` has been sampled low
   * - Core
     - ``core_clk``
     - at the second rising ``core_clk`` edge
     - runs ``out_clk`` with idle frames, and starts the self-test if
       ``test_bist_en`` is high

The command port is open at the latest at the fifth rising ``cmd_clk`` edge
after ``rst_n`` rises, and takes a packet whose first byte is sampled at that
edge, provided that ``core_clk`` has made three rising edges by the second of
those edges. Send no packet before then, because a packet that is under way
when the port opens is ignored as a whole. Reset does not clear the SRAMs, so
the delay tables survive a reset in normal operation. In releases 1.1 to 1.4
a reset that falls during a table access can write a partly cleared word into
either table set, so write the tables again after such a reset. In release
1.6 and the 130 MHz grade a falling reset only lowers the table SRAMs'
enables. Every table word keeps its value, except the word of a table write
under way, which may be written, kept or left corrupt, so write that word
again if a reset can fall while you write the tables.

Several chips
-------------

In a 64-element system, four chips share ``rst_n``, the ADC clock and frame
timing and the command stream. Each chip counts the sample sets it has written
since reset, and a line start names its base as an absolute set number on that
count. Chips that leave reset together can release their ADC domains one
``adc_clk`` cycle apart. Holding ``adc_frame`` low during reset and for four
``adc_clk`` cycles after it makes the same frame set 0 on every chip, so a
line start with the same base reads the same samples on all four, whenever
the packet crosses into each core. A line start that arrives as the pending
line begins, or a line whose lag is at a window limit, can therefore run on
one chip and give a marker on another. The item counts still align, but leave
such a line out of the sum.

Each chip sends the beam sum of its own 16 channels, and you add the four
beams outside the chips. The frames of the four chips need not line up in
time. Align them by counting, on each chip, the sample frames of each line
and the marker frames of dropped lines, which come in the order of the line
starts, and skip the idle frames.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_bist_en``
     - Constraints
   * - Normal operation
     - 0
     - 0
     - 0
     - ``whitebeam_func.sdc``
   * - Scan
     - 1
     - 1 to shift, 0 to capture
     - 0
     - ``whitebeam_shift.sdc``
   * - Memory self-test
     - 0
     - 0
     - 1
     - ``whitebeam_mbist.sdc``

Scan
~~~~

In scan mode the chip is eight chains of muxed-scan flip-flops. No chain mixes
clocks. ``rst_n`` drives the reset of every flip-flop directly, and every
clock gate is open while ``test_scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan in
     - Scan out
   * - 0 to 5
     - ``core_clk``
     - ``adc_data[0]`` to ``adc_data[5]``
     - ``out_data[0]`` to ``out_data[5]``
   * - 6
     - ``adc_clk``, falling-edge flip-flops first
     - ``adc_data[6]``
     - ``out_data[6]``
   * - 7
     - ``cmd_clk``
     - ``adc_data[7]``
     - ``out_data[7]``

Shift at 25 MHz (40 ns) on every clock. The shift constraints let the tester
inputs change 1.0 ns to 10.0 ns after a shift edge, and need the outputs
10.0 ns before the next edge with no hold time. The scan shift test resets the
chip for 100 ns with every clock low and then shifts the chains of one clock
at a time with the other clocks held low (Scan shift test, section Shift
plan). Chain 6 begins with falling-edge flip-flops, so its first flip-flop
takes its input on a falling edge of ``adc_clk``.

The layout flow writes the order and length of every chain to
``build/layout/scan_chains.tsv``, one line per flip-flop. Take the chain
lengths for your patterns from that file of the layout you receive. The ECO
keeps the chains of release 1.1. In run R08 the chains hold 844, 845, 845, 845, 845 and 845 flip-flops on
``core_clk`` (chains 0 to 5), 277 on ``adc_clk`` (chain 6) and 438 on
``cmd_clk`` (chain 7), and all eight shift through the final netlist.

The shift constraints hold ``test_scan_en`` high, so the capture cycle with
``test_scan_en`` low is timed by none of the hand-off constraints.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test runs March C- with a solid and then a checkerboard background on
two groups of six SRAMs, one group after the other, at one operation per core
cycle. To run it:

#. Hold ``test_bist_en`` high and ``test_mode`` and ``test_scan_en`` low,
   and reset the chip as described under Reset, with ``core_clk`` running.
#. Wait until ``test_bist_done`` goes high. The test takes 20,480 core cycles
   and ends at the latest 20,600 core cycles (179.1 us at 115 MHz) after the
   core domain leaves reset. Until then every frame is idle.
#. Read any later frame. Each one is a sample frame that carries the result,
   and a fail flag of 1 marks a failed SRAM.
#. Reset the chip with ``test_bist_en`` low to return to normal operation,
   and load the delay tables again, because the test writes every SRAM.

The ADC and command ports have no effect in this mode. ``test_bist_done``
stays high until the next reset.

.. list-table::
   :header-rows: 1

   * - Output bits
     - Rising edge of ``out_clk``
     - Falling edge of ``out_clk``
   * - ``out_data[7:0]``
     - fail flags of echo SRAMs 7 to 0
     - bits 7 to 3 low, bit 2 high (test done), bits 1 and 0 the fail flags
       of table SRAMs 3 and 2
   * - ``out_data[9:8]``
     - fail flags of table SRAMs 1 and 0
     - low
   * - ``out_valid``
     - high
     - high

In run R08 the self-test passes on all twelve SRAMs in the gate-level
simulation of the final netlist, and the stuck-cell runs flag the SRAMs that
hold the stuck cells.

Hand-off views
--------------

Run ``make handoff LAYOUT_DIR=build/eco`` from the repository root for the
views of release 1.2, the ECO's layout (``make release-checks`` does so too).
Without ``LAYOUT_DIR`` it hands off release 1.1's layout. It brings the
routed layout up to date first, writes every view into ``build/handoff/``, rebuilds a view only
when its inputs change, and prints the size and run time of each view at the
end. To build the views from a copy of a routed layout as it is, set
``HANDOFF_LAYOUT`` to the copy's folder, which must hold ``12_finish.odb``,
``final.def`` and ``whitebeam.gds``. ``make handoff-clean`` removes
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``whitebeam.gds``
     - the kit's cell layouts merged into the routed design, then the kit's
       seal ring and metal fill, top cell ``whitebeam``
   * - Logical netlist
     - ``whitebeam.v``
     - written from the finished layout without supply pins
   * - Power netlist
     - ``whitebeam_supplies.v``
     - written from the finished layout with the cells' supply pins
   * - Abstract
     - ``whitebeam.lef``
     - the die outline and the signal pins, with every layer in use blocked
       over the die
   * - Timing models
     - ``whitebeam_slow_1p08V_125C.lib``, ``whitebeam_typ_1p20V_25C.lib``,
       ``whitebeam_fast_1p32V_m40C.lib``
     - one cell ``whitebeam`` per corner, each written in a session of its
       own with only that corner's libraries loaded
   * - Parasitics
     - ``whitebeam_nominal.spef``
     - extraction of the routed wires with the layout flow's rules
   * - Constraints
     - ``whitebeam_func.sdc``, ``whitebeam_shift.sdc``,
       ``whitebeam_mbist.sdc``
     - copies of the constraints that the chip is signed off with
   * - Pin list
     - ``pins.csv``
     - read from the final DEF and held to the interface document's pin
       table
   * - Virus activity
     - ``whitebeam_virus.saif``
     - the workload run's virus window, simulated on the final netlist by
       ``make activity``

Each view leaves something out or rests on an assumption:

Layout
   The GDS holds the layouts of every cell, the seal ring and the fill. It
   passes the kit's DRC with its extra rules (run R08). The sign-off DRC does
   not count the markers inside the black boxes where a bond pad meets its
   pad cell (1,071 in runs R01 to R08). The stricter antenna deck for the
   SRAM pins finds no marker on it (runs R03, R05 and R08).

Logical netlist
   It holds the pads and SRAMs as kit cells, the scan chains and the clock
   tree, but no fill, pad filler, corner or bond pad cells and no supply
   pins. Run R08 proves it equal to the RTL with ``test_scan_en`` and
   ``test_mode`` held low.

Power netlist
   It holds the cells of the logical netlist with their supply pins
   connected, for tools that need the supply nets.

Abstract
   Each signal pin is one shape on Metal5 over the pin of its pad cell. The
   bond pads are not pins in the abstract, so place bond wires from the pin
   list.

Timing models
   Each model is timed on the nominal parasitics, with propagated clocks and
   the functional constraints less their ``set_driving_cell``, so that your
   tool applies the drive of your board or of the chip in front. The models
   cover normal operation only. Time the scan and self-test modes on the
   netlist with the parasitics and their own constraints. The fast model
   takes the kit's fast SRAM views, which are characterized at -55 C rather
   than -40 C.

Parasitics
   The layout flow has one set of extraction rules for IHP SG13G2, and they
   hold one nominal model, so this is a nominal extraction. The sign-off
   times the slow corner with maximum RC and the fast corner with minimum RC,
   and no parasitics at those RC corners are handed off. The nets that join a
   pad to its port by abutment carry no wire and have no parasitics.

Constraints
   They name pins inside the netlist (the ``out_phase`` clock is created on a
   buffer output of the output formatter), so they apply to the netlist and
   not to the timing models. They keep the board's ``sg13g2_buf_4`` driver and
   the 10 pF load.

Pin list
   It gives, for every pad, the pin or supply net, the direction, the side,
   the pad cell, the centres of the pad cell and the bond pad in um from the
   lower left corner of the die, the pad instance and its function. It holds
   no package or bond wire data. ``make pin-list-fails`` shows the list's
   check failing on a DEF that lost one input pad.

Virus activity
   The simulation has no cell delays, so the file holds no glitches, and the
   SRAMs are the kit's behavioural models. The 256 ``A_DOUT`` bits of the
   echo SRAMs stay unknown, because their port A only writes. The chip sits
   at scope ``activity_tb/bench/dut``. The window runs from 111,572.7 ns to
   152,443.9 ns (4,700 core cycles), and run R08 simulates it on the ECO's
   netlist. In run R05, on release 1.1's netlist, 63.3% of the net bits
   toggle in the window, at 0.091 toggles a net and core cycle on average.

Open items
----------

The chip is signed off by run R08 (SIGNOFF PASS of release 1.1 and of its ECO
from a clean rebuild, every own check passing on the ECO's layout) and run
R09 (the release bars), and release 1.3 by run R13 (SIGNOFF PASS of all
three levels from a clean rebuild, the release run of the output shift ECO,
and its 18 own checks). These items stay open:

* parasitics and timing models at the maximum and minimum RC corners, which
  the layout flow's single set of extraction rules cannot give,
* hold buffers and delay cells on 305 of the 344 echo SRAM self-test write
  pins, whose fix lies in the clock tree; release 1.6 keeps one delay cell on
  261 of them (run R27) and the 130 MHz grade one or two on 207 (run R26),
* for the 130 MHz grade and release 1.6, the clean rebuild, the release run
  and the tag,
* in releases 1.1 to 1.4, a line whose lag lies from 32,768 to 32,767 +
  ``D`` reads old sets at once, so send no such line start to those
  releases, a reset during a table access can corrupt a table word (section
  Reset), and a table write taken in the running line's last six frames can
  cost an idle frame before the next line,
* in releases 1.1 to 1.4, the two 10 um core supply rings stand 2 um
  apart on TopMetal2 along the north and south sides, where the kit's
  recommended rule TM2.bR asks 5.0 um beside a line wider than 5.0 um over a
  run of more than 50 um (two markers each, ``make wide-space``, run R26);
  the kit's DRC deck and so the sign-off do not report it.
