Whitebeam-RBF plan
==================

Whitebeam-RBF is a 16-channel dynamic-focus receive beamformer in IHP SG13G2.
It writes the samples of 16 ADC channels into eight two-port echo SRAMs,
reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from a compact table, gates and weights the samples,
and sums them into one 20-bit beam sample every four core cycles. The chip is
one flat level, ``whitebeam``, with its 96 pads, twelve SRAMs and about 32,000
standard cells. A 64-element system uses four chips that share the ADC
stream timing, the reset and the line starts.

This document is the specification of the implementation: clocks, data
flow, memories, floorplan and the budgets that follow from them. What you see
at the pins and registers is specified in the Whitebeam-RBF interface
document, and the review findings are in the design review document.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - pad
     - core, command FIFO read side, self-test, output dividers
   * - ``adc_clk``
     - 20.833 ns (48 MHz, data on both edges)
     - pad
     - ADC capture, echo writer, echo SRAM port A (falling edge)
   * - ``cmd_clk``
     - 40 ns (25 MHz)
     - pad
     - command parser, command FIFO write side
   * - ``out_phase``
     - 17.39 ns (``core_clk`` / 2)
     - divider on the rising edge of ``core_clk``
     - output registers
   * - ``out_clk``
     - 34.78 ns (``core_clk`` / 4)
     - divider on the falling edge of ``core_clk``
     - forwarded on its pad

The three input clocks are asynchronous to each other. The ``out_*`` clocks
are synchronous to ``core_clk`` and exist in ``func`` and ``mbist`` only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Timed clocks
   * - ``func``
     - ``test_mode`` = 0, ``test_bist_en`` = 0
     - all, at the periods above
   * - ``shift``
     - ``test_mode`` = 1, ``test_scan_en`` = 1
     - ``core_clk``, ``adc_clk`` and ``cmd_clk`` at 40 ns
   * - ``mbist``
     - ``test_bist_en`` = 1
     - all, ``core_clk`` at 8.695 ns, echo port A on ``core_clk``

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``adc_clk``
     - ``core_clk``
     - 16-bit Gray set pointer through two-flop synchronizers
   * - ``cmd_clk``
     - ``core_clk``
     - asynchronous FIFO of 8 entries, Gray pointers both ways
   * - ``core_clk``
     - ``cmd_clk``
     - core-ready flag through a two-flop synchronizer
   * - ``rst_n``
     - each domain
     - asynchronous assertion, release through a two-flop reset
       synchronizer on the domain's clock

The echo SRAMs carry the sample data between ``adc_clk`` and ``core_clk``. A
word is read only after the set pointer shows it written, and the window rules
of the interface specification keep every read at least 16 sets away from the
set being written.

Data flow
---------

The core is built from four quads. Quad ``q`` serves channels ``4q`` to
``4q+3`` with echo SRAMs ``2q`` and ``2q+1`` and table SRAM ``q``, and its logic
sits in the band that faces those SRAMs' pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ADC capture
     - ``adc_clk``, both edges
     - capture flops next to the pads of each side, retiming to the rising
       edge, set assembly by ``adc_frame`` into eight 24-bit words
   * - Echo writer
     - ``adc_clk``
     - 16-bit set count, writes set ``n`` to address ``n mod 512`` of all
       eight echo SRAMs, publishes the count as a Gray pointer
   * - Command parser and FIFO
     - ``cmd_clk``
     - packet framing, decoding, asynchronous FIFO into the core
   * - Command dispatch
     - ``core_clk``
     - registers, table writes, line starts to line control
   * - Line control
     - ``core_clk``
     - running and pending line, window checks, depth counter, throttle,
       marker frames
   * - Table controller (x4)
     - ``core_clk``
     - refills four delay FIFOs, prefetches the pending line's headers and
       first entries, takes table writes to free sets
   * - Channel (x16)
     - ``core_clk``
     - 5-entry delay FIFO, delay register, echo read address
   * - Echo reader (x8)
     - ``core_clk``
     - port B of one echo SRAM, two channels a frame
   * - Apodization (x16 or x8)
     - ``core_clk``
     - aperture gate, channel mask, 12 x 10 multiply in two stages
   * - Adder tree and rounding
     - ``core_clk``
     - 16 products to a 26-bit sum in two stages, rounding to 20 bits
   * - Output formatter
     - ``core_clk``, ``out_phase``
     - dividers, DDR halves, ``out_valid``, self-test result frames
   * - Memory self-test
     - ``core_clk``
     - March C- sequencer on the SRAMs' BIST ports, two groups of six

Throughput
----------

A frame is four core cycles, so the read engine takes one set per 34.78 ns
(28.75 MS/s). The ADC writes one set per two ``adc_clk`` cycles, 41.67 ns
(24 MS/s). Each echo reader reads its two channels in two cycles of a frame
and leaves the other two free.

The read engine gains 0.165 sets per depth on the writer. A line whose base
lags the newest set by ``L`` sets with largest delay ``D`` runs at full rate
for about 6 (``L`` - ``D``) depths, and afterwards at the writer's rate. The
workload run sends its lines with enough lag to stay at full rate.

A table SRAM serves four channels. In the worst case every channel steps its
delay at every depth and pops one entry a frame, which is two table words per
frame of four cycles. The other two cycles of each frame carry the pending
line's headers and first entries and the table writes. The headers and first
entries of the pending line are fetched while the running line still runs, so
lines follow each other without idle frames.

A pending line can begin only once every running list has been read to its
end and every channel holds its header and the first word of its new list.
With steps at every depth these reads fall in the running line's last frames.
Releases 1.1 to 1.4 grant a table write ahead of every read, and a write taken
13 to 21 core cycles before the running line's last sample leaves pushes the
last first word past the begin decision, which costs one idle frame. In
release 1.6 a write taken while a line is pending waits in a holding register
of its table controller for a cycle in which no list or header read is
requested, and the command dispatch takes no packet while any write waits,
so the write data register keeps the word. The wait is bounded by the delay
FIFOs. While a line is pending, each channel reads at most one header and
ends at most two lists, every other read brings two entries, its FIFO holds
five and it pops at most one entry a frame. Four channels therefore make at
most 24 + T / 2 reads in any T core cycles, and a write waits at most 48
core cycles.

Each channel's delay FIFO holds five entries, one more than first planned.
With four, the refill read the last word of a running list only three depths
before the line ended. Where a streamed table write then fell on the next
line's table reads, its first word arrived a cycle after the line-begin
decision, and the line lost a frame. The fifth entry lets the refill run a
frame ahead for about 1,550 more cells (R19). The workload measures 4.000
cycles per set, and a copy of the RTL with four entries and a refill
threshold of two loses two frames in the 31 measured lines and measures 4.007
(run R22).

Read path and latency
---------------------

The boundary rule is the main timing risk: the compare of the head entry
against the depth, the step of the delay and the address add that uses the
new delay must form the read address of the same depth. Only the nine address
bits are needed there. The full 16-bit set number is needed only for the
window and throttle checks in line control, once per frame.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - address register at the SRAM's ``B_ADDR``
   * - 1
     - SRAM access, 6.6 ns at the slow corner, data captured next to the
       macro pins
   * - 2 to 3
     - multiply by each half of the weight, then join the halves; channel
       ``2k+1`` follows one cycle later and is aligned with ``2k``
   * - 4 to 5
     - adder tree as carry-save words, quad sums then the beam sum
   * - 6
     - rounding into the frame result register
   * - 7 to 9
     - half staged on the falling edge, then the ``out_phase`` output
       register at the pin

The first half of a sample leaves the chip 9 core cycles after its read
address is launched, inside the limit of 16 core cycles. The aperture gate and
channel mask are decided with the read address, so a closed channel's read is
skipped and its product is zero.

Instead of adding base, depth and delay in the boundary cycle, each channel
keeps its read address as a running pointer. A line loads it with the base plus
the initial delay, and every depth adds 1, or 0 or 2 where a boundary lowers or
raises the delay. The boundary compare is done one cycle ahead of the step, so
the step and the address register need only a 9-bit increment in the cycle
that forms the address.

The SRAM read path has 8.695 - 6.6 = 2.1 ns beyond the access time. The
250 ps setup uncertainty, 5% derate on the clock and data paths and the
capture flop's setup time take about 0.8 ns of it, which leaves about 1 ns
for the wire from ``DOUT`` to the capture flop and for clock skew. The
capture flops therefore stand at the macro pins, and the macros' clock pins
are tapped early in the clock tree.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Port A
     - Port B
   * - ``u_echo_0`` to ``u_echo_7``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - write, falling edge of ``adc_clk`` (``core_clk`` in self-test)
     - read, ``core_clk``
   * - ``u_table_0`` to ``u_table_3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - read and write, ``core_clk``
     -

Each macro's BIST clock pin shares the net of its functional clock pin,
because the timing model has the read arc only from the functional clock. A
clock mux ahead of echo port A selects ``core_clk`` when ``test_bist_en`` is
high, so BIST writes and reads both run at 115 MHz and are timed in
``mbist``. In functional mode the mux passes ``adc_clk`` through an
inverter, so port A writes on the falling edge, half a cycle after the
rising-edge registers that drive it. The SRAM needs 0.37 ns of hold at the
fast corner, more than a register's clock-to-output and the shortest route,
and on the rising edge each write pin needed a hold buffer that every
routing change could move. On the falling edge the hold margin is about
10 ns (9.92 ns at the fast corner in run R05), and the slowest write path
takes 4.2 ns of the 10.4 ns left for setup at the slow corner (6.0 ns of
slack in run R05). The pointer still shows the set at the second
rising edge after the launch, now one and a half cycles after the write. ``A_DLY`` and ``B_DLY`` are tied high, as the macro's datasheet
asks.

Input and output timing
-----------------------

ADC port. Each edge launches data that is valid from 4.5 ns after that edge
to 1.0 ns after the next edge, and the opposite edge captures it. With a half
period of 10.42 ns the window at the pins is 10.42 + 1.0 - 4.5 = 6.9 ns wide,
centred 7.7 ns after the launching edge. The capture edge arrives after the
clock pad and the ``adc_clk`` tree, about 1.5 ns at the slow corner, while the
data passes only its pad. Without delay on the data, hold misses by about
0.45 ns (R10), while setup has about 5 ns to spare. Delay cells on each data
input therefore move the data later by about 1 ns at the slow corner, which
keeps at least 0.5 ns of hold margin at the fast corner, where the delay cells
and the tree both shrink.

Command port. Data is valid 18 ns after the rising edge of ``cmd_clk`` and
held until 2 ns after the next one, so a 40 ns period leaves 22 ns of setup
and 2 ns of hold before the clock tree.

Output bus. The output registers change ``out_data`` and ``out_valid`` on the
rising edge of ``out_phase``, and ``out_clk`` toggles on the falling edge of
``core_clk`` 1.5 core cycles (13.04 ns) later. The next change follows 0.5 core
cycles (4.35 ns) after the ``out_clk`` edge. With 7.5 ns setup and -1.0 ns hold
at the receiver, setup has 13.04 - 7.5 = 5.5 ns and hold 4.35 - 1.0 = 3.3 ns
of margin, before pad delay and skew between the data and clock pads. The
relation is synchronous and needs no multicycle path (R8).

The output pads drive a 10 pF board load, above the 2.6 pF limit of the pad's
timing model at the slow corner but inside the range of its delay tables
(30 pF). Their outside pins are therefore listed as macro pins in the sign-off
configuration, with that reason (R11).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Twelve macros
     - 8 x 150,650 + 4 x 79,720 = 1,524,084 um2
   * - Standard cells, estimate after clock tree and repair
     - 0.70 mm2
   * - Core at 56% utilization of cells and macros
     - (1.524 + 0.70) / 0.56 = 3.97 mm2, 1,993 um square
   * - Narrowest core that fits a macro row
     - 1,788 um of macros, 60 um west channel, 110 um east channel,
       1,958 um
   * - Core outline
     - 2,000 x 2,000 um
   * - Pad ring
     - 180 um pads 40 um outside the core, 140 um to the die edge for the
       bond pads and seal ring
   * - Die outline
     - 2,000 + 2 x (40 + 180 + 140) = 2,720 um square

The outline is fixed at RTL freeze as the larger of the area at 56% and the
narrowest square that fits the macro rows with their channels. If the cells
come out below about 0.62 mm2, the rows bind, and the table SRAMs move out of
the rows so that the core can shrink to 56% (R9). The figures above are the
estimate made before the RTL existed.

RTL freeze and outline
----------------------

The RTL is frozen at commit 90370cd. Later RTL changes need a reason from a
report, a review row or a failing test. The one change since, the inverter
that makes the echo SRAMs write on the falling edge of ``adc_clk``, answers
the hold report of run R03 (see Memories).

The routed layout of the first whole sign-off runs (R01 and R02) has about
716,600 um2 of standard cells after the clock tree and repair, above the
0.62 mm2 at which the rows would bind, so the table SRAMs stay in the rows.
Cells and macros fill 55.9% of the core in R02, and the outline below was
fixed from that run.

The floorplan stage takes this outline as given and no longer sizes it from
the netlist. It reports the share of the core that the netlist's cells, their
scan versions and the macros fill (52.8% at freeze), and it stops when that
share passes 56%, because the clock tree and repair add about three points.
It also stops when a macro row or a side of pads no longer fits.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 2,001.12
     - 2,003.40
     - 4,009,044
   * - Die
     - 2,733.00
     - 2,733.00
     - 7,469,289

The core is square to within one row, because its height is a whole number of
rows and its corner sits on a common multiple of the site width and the row
height. The die adds 40 um between core and pads, 180 um of pads, and 70 um
of bond pad and 70 um of seal ring space on each side, and the east side's
26 pads with the gaps beside its supply pads set its length.

The macros stand in four rows of echo, echo and table SRAMs, one quad each.
Macros keep their drawn orientation or its mirror image and never turn by 90
degrees, and all their pins lie on one long edge.

.. list-table::
   :header-rows: 1

   * - Band, from north
     - Height
     - Contents
   * - North band
     - 260 um
     - quad 0 logic, command port, north ADC capture
   * - Row A, mirrored, pins up
     - 220 um
     - quad 0 SRAMs
   * - Row B, as drawn, pins down
     - 220 um
     - quad 1 SRAMs, back to back with row A
   * - Centre band
     - 600 um
     - quad 1 and quad 2 logic, line control, self-test, final adder,
       output formatter at its east end
   * - Row C, mirrored, pins up
     - 220 um
     - quad 2 SRAMs
   * - Row D, as drawn, pins down
     - 220 um
     - quad 3 SRAMs, back to back with row C
   * - South band
     - 260 um
     - quad 3 logic, south ADC capture

The bands give each quad's logic its home, but the placer is not fenced.
With fences, the line control's single-cycle broadcasts to the channels and
the channel state reduction back to it cross the rows and miss by up to
3.4 ns. Unfenced, the echo readers stand at their SRAMs' pins, and about 60%
of each outer quad's logic sits in the centre band.

Each row leaves a west channel of about 60 um for the west pads and the ADC
write buses, and an east channel of about 110 um that joins the three bands
for the quad sums, broadcasts and the clock. Metal5 is horizontal and the
SRAMs block Metal1 to Metal4, so nets from one band to another pass through
these channels and through the 21.6 um gaps between the SRAMs of a row.

Global routing keeps back part of each layer's tracks for detailed routing,
and on Metal2 most of all, because the cells' pins are reached on it. Where
cells stand, 0.65 of the Metal2 tracks are kept back. The gaps between the
SRAMs hold no cells and keep back only 0.3, up to 10 um beyond the rows. With
0.65 everywhere, the vertical wires through the gaps overflowed the adjusted
capacity by 2,674 tracks in run R03; with the split, 23 tracks remain at the
gaps' mouths in run R05, none over the whole capacity.

Pad ring
--------

Each side has room for 26 pads of 80 um between its corner cells.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supply pads
     - Pads
   * - West
     - ``adc_clk``, ``adc_frame``, ``adc_data[17:0]``
     - VDD, VSS
     - 22
   * - South
     - ``adc_data[37:18]``
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - North
     - ``adc_data[47:38]``, ``cmd_clk``, ``cmd_valid``, ``cmd_data[7:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - East
     - ``out_clk``, ``out_valid``, ``out_data[9:0]``, ``core_clk``,
       ``rst_n``, ``test_mode``, ``test_scan_en``, ``test_bist_en``,
       ``test_bist_done``
     - 3 VDD, 3 VSS, IOVDD, IOVSS
     - 26

The east I/O supply pair stands among the output pads, because the ten 30 mA
output drivers draw up to about 300 mA together when all bits switch into
their 10 pF loads (R15). ``adc_clk`` and the west supplies sit in the middle of
the west side. ``core_clk``, the output bus and the east supply pairs face the
centre band.

Clock tree
----------

Each of ``core_clk``, ``adc_clk`` and ``cmd_clk`` gets its own tree from its
pad, built by the tree builder with a skew bound of 0.15 ns and clusters of at
most eight sinks, because the kit's cells allow a fanout of eight. Five kinds
of sinks are then moved by script to a tree level that brings them to their
target, each through a tap buffer placed beside the tree buffer that feeds it.
The script picks the level from the timed arrivals, places the buffers, times
them again and moves any tap that misses its target by more than 0.06 ns.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Target
     - Reason
   * - SRAM read clocks (``B_CLK`` of the echo SRAMs, ``A_CLK`` of the table
       SRAMs)
     - 1.0 ns ahead of the ``core_clk`` registers' mean
     - the read path has about 1 ns beyond the access time, and the clock
       check asks 0.3 ns at the fast corner (about 0.7 ns at the slow one),
       while routed taps have landed up to 0.25 ns behind their aim
   * - Inverter ahead of the echo write clock mux
     - the ``adc_clk`` registers' mean, on the falling edge
     - the write port takes the falling edge (see Memories)
   * - Echo write clock mux, ``core_clk`` input
     - 0.6 ns ahead of the ``core_clk`` registers' mean, or the clock root
       where that is too early
     - self-test writes launch on the rising edge, and the SRAM's hold time
       at the fast corner (0.37 ns) is longer than a register's
       clock-to-output and the shortest route
   * - Inverters in front of falling-edge registers
     - the mean of the rising-edge registers of the same clock
     - the pad's falling edge is slower than its rising edge
   * - Clock gates whose registers lie more than 0.1 ns from their clock's
       mean once the other taps are in place
     - the mean of the rising-edge registers of the same clock
     - the tree builder balances a gated branch against the free ones
       only coarsely

The echo write clock pins do not go to the tree builder, which spread the
16 pins behind the mux over eight levels and balanced every tree to that
depth. The mux and the inverter move to the centre of the eight echo SRAMs,
one buffer beside them drives one buffer beside each SRAM's clock pins, and
the ``core_clk`` input hangs on its clock root. With the write pins out of
the trees, ``core_clk`` has 13 levels instead of 17. In self-test the write
pins run only about 0.1 ns ahead of the BIST registers at the fast corner,
because the wires from the clock pad to the die's centre and out to the
SRAMs take most of the time, so 314 of the 344 self-test write pins keep a
hold buffer or delay cell on their worst hold path (run R05), and 305 after
the hold recovery ECO (run R08).

A clock gate moves only after the SRAM taps, because a tap hung on a leaf
that is driven by a small buffer slows that leaf. In a trial layout of run
R05 an SRAM tap on a leaf of two ``sg13g2_buf_1`` made the gate behind it
0.2 ns late, and the registers of channel 0 ended 0.34 ns after the mean once
routed.

The falling-edge registers of ``core_clk`` (output formatter) and
``adc_clk`` (ADC capture) sit behind inverters from synthesis. At the slow
corner the clock pad and the port's driver pass a falling edge in 0.91 ns and a
rising one in 0.44 ns. Hung on a leaf of the tree, as the tree builder leaves
them, those registers arrived 0.50 ns after the rising-edge ones on
``core_clk`` and 0.16 ns after them on ``adc_clk`` (run R02). Tapping their
inverters from a tree level that much earlier removes the difference at both
corners, so the whole spread is under the tree's control and none of it needs
a separate allowance.

The clock check compares each register's late arrival with the late mean and
its early arrival with the early mean. The gap between the late and early
arrivals of one pin (0.26 ns on ``core_clk`` at the slow corner) is the 5%
timing derate, which the sign-off already charges to every path, so the check
reports it but does not count it as spread. The bound on the spread stays at
0.3 ns.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Logic, power virus at the typical corner
     - about 35 mW
   * - Echo SRAM (47.6 uW/MHz, 24 plus 57.5 MHz)
     - 3.9 mW each, 31.2 mW in all
   * - Table SRAM (58.5 MHz)
     - 2.8 mW each, 11.2 mW in all
   * - Static IR drop limit
     - 24 mV (2%) per rail at 1.25 times the virus power
   * - IR drop budget at the virus power
     - 2% / 1.25 = 1.6%, 19.2 mV per rail

The grid has a core ring and stripes on TopMetal1 (vertical) and TopMetal2
(horizontal), fed by the six core supply pairs, Metal1 rails along the rows,
and Metal5 stripes over each SRAM that cross its Metal4 supply pins. The VDD
and VSS rings are 10 um wide and 4.5 um outside the core. They stand 5 um
apart in release 1.6 and the 130 MHz grade, so that along the north and south
sides, where both are TopMetal2, they keep the kit's recommended rule TM2.bR
(5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
50 um; section 130 MHz grade, Floorplan). Releases 1.1 to 1.4 stand them 2 um
apart and break that rule. The east
side carries half of the core supply pads, facing the centre band where the
multipliers, the adder tree and the clock tree's trunk draw the most current.
Hot spots are cleared in the grid and the clock tree, never by moving pads,
slowing the clock or softening the load.

The self-test runs in two groups of six SRAMs, which draws 6 x 5.5 = 33 mW of
SRAM power, below the virus's 42.4 mW. All twelve at once would draw 66 mW.

Reset
-----

``rst_n`` clears every register at once and each domain leaves reset on its
own clock after two edges. The minimum low time is 80 ns, two periods of the
slowest clock. Because every register has an asynchronous reset, no clock has
to run during reset, and the length only has to cover the reset pad, the reset
tree and the registers' minimum reset pulse, which it does with wide margin.
In scan mode ``rst_n`` drives every register's reset directly. Release 1.6
leaves the table port's address and write data registers without reset
(section Release 1.6).

Test
----

Full scan uses muxed-scan flip-flops, swapped in after the floorplan and
stitched by placement after a first global placement. The chains never mix
clocks.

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

No chain ends on a synchronizer's first stage. Every clock gate is a kit
``sg13g2_slgcp_1`` whose test enable is ``test_scan_en``.

The memory self-test runs March C- with a solid and a checkerboard
background, ten operations per address, on two groups of six SRAMs spread over
the die: 2 x 2 x 10 x 512 = 20,480 core cycles.

Hold recovery ECO
-----------------

Release 1.2 is an ECO on the routed layout of release 1.1. The RTL,
constraints and flow of release 1.1 stay as they are, so make rebuilds its
routed database, and the ECO works on a copy of it in ``build/eco`` with the
scripts in ``eco/``. The hold repair after the clock tree timed the SRAM read
taps up to 0.73 ns later than routing placed them, so it built chains of up
to seven delay cells into SRAM read-port inputs that the routed layout does
not need (``u_echo_0`` ``B_MEN`` kept 1.86 ns of hold at the fast corner and
1.68 ns of setup at the slow one in run R05). The diodes that guard the SRAM
pins were placed before repair split the nets, and about half of them ended
on nets that no longer reach an SRAM.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``1_recover``
     - times release 1.1 in all three modes at the slow, typical and fast
       corners on the sign-off's extraction of it, then removes, downsizes
       and keeps each hold cell and diode by the rules below
   * - ``2_route``
     - routes the touched nets again, globally with the flow's layer
       adjustments and then in detail
   * - ``3_finish``
     - fills the freed sites with every other cell locked and writes the
       finished layout
   * - ``4_check``
     - extracts the finished layout as the sign-off does and stops on any
       hold below the bound

The flow's own report, GDS and picture steps then run on the ECO's folder,
and the ECO has its own sign-off configuration with a frozen start at the
rebuilt release 1.1 layout, the kit's extra DRC rules and its own goals.

A hold cell is any buffer that the hold repair inserted and any delay cell.
It is removed when the worst hold path through it, less the cell's own delay
on that path, keeps 0.18 ns of slack in every mode at every corner. That is
the specification's bound of 0.10 ns plus 0.08 ns for the wires that the ECO
changes. On unchanged wires the ECO's timing and the sign-off's agree within
0.03 ns, but the ECO can only estimate the wire of a net that takes over a
removed cell's loads, and in the first ECO sign-off (run R07) one such
endpoint read 0.07 ns less hold than the ECO had foretold. Removals go in
rounds. A round takes the cells in order of their margin but never two with
a hold endpoint in common, because each would count the other's delay as
slack, and the next round times the layout again. The driver that takes over
a removed cell's loads must stay within the fanout limit of eight, within
85% of its slew and capacitance limits (the margin of the routed repair), and
every path through it must keep the 0.361 ns of setup of release 1.1 with
the same 0.08 ns margin, or the cell is put back where it stood. A cell that
stays is tried with a smaller master of the same pins, shortest delay first
(``sg13g2_buf_1``, then the shorter delay cells), and keeps the first one
that leaves the same margins.

A diode stays on every net that still reaches an SRAM pin, because the
SRAMs' LEF has no antenna values. On every other net it is removed when the
router's antenna check passes without it, since the cells' LEF gives the
router all it needs there.

The check stage extracts with the kit's rules and the cut resistances of the
technology LEF and scales the capacitance by 1.12 and 0.88 for the slow and
fast corners, as the sign-off does. It stops when any endpoint falls below
0.10 ns, or when one that the ECO slowed keeps less than 0.12 ns.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1
     - Removed
     - Downsized
     - Release 1.2
   * - Hold buffers (``sg13g2_buf_*``)
     - 1,112
     - 95
     - 11
     - 1,043, with 26 delay cells that became ``sg13g2_buf_1``
   * - Delay cells (``sg13g2_dlygate4sd*``)
     - 783
     - 429
     - 69
     - 328
   * - Diodes on SRAM nets
     - 1,870
     - 0
     -
     - 1,870
   * - Diodes on other nets
     - 1,945
     - 1,926
     -
     - 19

Most of the hold cells that stay are on scan and self-test paths whose
registers sit close together. The self-test writes into the echo SRAMs keep
theirs, because in self-test the write clock reaches those SRAMs only about
0.1 ns ahead of the self-test registers at the fast corner, while the SRAM
asks for 0.37 ns of hold. The fix lies in the clock tree, which must bring
the write clock to these pins earlier or the self-test registers that drive
them later, and it stays open.

Output shift ECO
----------------

Release 1.3 adds the output shift ``k`` of the interface specification
(register ``OUTPUT_SHIFT``) as a functional ECO on the routed layout of
release 1.2. The RTL, testbench, model and cases of release 1.1 stay as they
are in the repository. The change is one patch,
``eco/shift/output_shift.patch``, which make applies to a copy of the sources
in ``build/eco2/src``. The patch
carries the RTL, the model, the new ``test=output_shift`` case and the slow
output formatter of the latency check, which gets the same new ports as the
real one (E4). The ECO works in ``build/eco2`` with the scripts in
``eco/shift/``.

Shift registers
~~~~~~~~~~~~~~~

The shift takes ten new flip-flops.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Loads
   * - ``output_shift``
     - command dispatch
     - 1:0
     - payload bits 1:0 of a register write to ``0x06``
   * - ``pending_shift``
     - line control
     - 1:0
     - ``output_shift``, when a line start is accepted
   * - ``running_shift``
     - line control
     - 1:0
     - ``pending_shift``, when the pending line begins
   * - ``shift_early``
     - output formatter
     - 1:0
     - ``running_shift``, in frame slot 0
   * - ``shift_late``
     - output formatter
     - 1:0
     - ``shift_early``, in frame slot 0

``pending_shift`` loads with the pending line length and channel mask. A line
that the window drops never reaches ``running_shift``. The output formatter
carries the running line's shift beside the frame kind, and ``shift_early``
and ``shift_late`` load exactly where ``kind_early`` and ``kind_late`` load.
The rounding stage (``wb_round``) takes ``shift_late``. The last samples of
one line and the first of the next are in the multipliers and the adder tree
at the same time, and each is rounded with its own line's shift.

The register sits at ``0x06`` and not at the first free address, ``0x02``.
The order case writes ``0x0003`` to every address one bit away from the two
registers and expects those writes to be ignored, so a register at ``0x02``
would shift the rest of that case by three bits (E1).

Rounding stage
~~~~~~~~~~~~~~

``wb_round`` forms ``y = floor((S + 2^(5-k)) / 2^(6-k))`` limited to
-524,288 to 524,287. It adds ``beam_sum`` and ``beam_carry`` to the 24-bit
sum ``S[25:2]``, widens it by its sign, adds ``8 >> k`` and selects the shift
of 4 - ``k`` bits. It saturates when bits 23:19 of the shifted word disagree.
The sum is widened only after the add, because either carry-save word alone
can overflow where their sum does not.

With ``k`` = 0 the result is release 1.2's for every sum that the adder tree
can make. ``|S|`` is at most 33,521,664, so the 24-bit sum stays within
-8,380,416 to 8,376,324. Only the eight 24-bit codes above 8,388,599 round
differently, and the tree cannot produce them. For ``k`` up to 3 the half
step is at least 4, so the result depends only on ``S[25:2]``, and the adder
tree stays as it was frozen (E5).

.. list-table::
   :header-rows: 1

   * - Frame slot
     - Event
   * - 0, falling edge
     - the formatter takes the low half from ``result_data``
   * - 2, falling edge
     - the formatter takes the high half from ``result_data``
   * - end of 2
     - ``beam_sum`` and ``beam_carry`` load
   * - end of 3
     - ``result_data`` loads the rounded sample

``result_data`` may change only at the end of slot 3, between the two halves
of one frame and the first half of the next. The rounding path from the beam
registers therefore has one core cycle (8.695 ns), and it now holds the half
step, the shift select and the saturation behind the 24-bit add. Release
1.2's path reads +2.57 ns at the slow corner on the ECO check's extraction. A
first routed trial of the patch without timing repair, in a scratch folder,
read -1.25 ns there, with 8.6 ns of logic from ``beam_carry[2]`` to
``result_data[2]``. The ECO therefore repairs setup on the new logic, with
every other cell held, and the build's routed path reads +0.57 ns on the same
extraction (E2). A 3-input add of the half step into the carry-save pair was
tried in synthesis and estimated 0.97 ns slower than the add followed by the
half step, so the RTL keeps the latter. Two other fixes were not needed: shifting the carry-save words ahead of the beam registers,
or a rounding stage of a whole frame, which would raise the read latency to
13 core cycles. The read latency stays at 9 core cycles, inside the limit
of 16.

Scan chains
~~~~~~~~~~~

The ten new flip-flops are scan flip-flops on the ``core_clk`` chains 0 to 5.
Each joins the shortest of them, at its end, which lies after the chain's
last falling-edge flip-flop. The place right behind the last falling-edge
flip-flop is avoided, because a ``core_clk`` flip-flop there would stand in
front of the formatter's ``out_phase`` flip-flops, which capture it with too
little hold in the functional modes. A new flip-flop that follows a
flip-flop of the same edge takes its scan input through a delay cell
(``sg13g2_dlygate4sd3_1``). The chains stay within one flip-flop of each
other in length.

The ECO writes its own chain file, ``build/eco2/scan_chains.tsv``. The scan
shift test reads the chain file of the layout that it checks, and takes the
names of the spare cells from the spare list, since a spare flip-flop is in
no chain (E3).

Spare cells
~~~~~~~~~~~

The ECO also places clusters of spare cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 1
   * - ``sg13g2_tielo``
     - 3
   * - Total
     - 11

Every input of a cluster is tied low, six pins to a tie cell, inside the
fanout limit of 8. The outputs are left open. Spare cells are dont_touch and
LOCKED. Cluster sites are taken greedily from a 50 um grid, the point that
reaches the most cells still unreached first, until every standard cell lies
within reach of a cluster. After legalization the stage measures the reach
again and stops if a cell lies more than 1.2 times the reach from its
nearest cluster.

.. list-table::
   :header-rows: 1

   * - Reach
     - Clusters
     - Spare cells
   * - 150 um
     - 76
     - 836
   * - 175 um
     - 60
     - 660
   * - 200 um
     - 50
     - 550

About 50 clusters and a reach of about 150 um, as first planned, cannot both
hold on this floorplan, because the logic lies in three bands and in the
channels between the SRAMs. The ECO uses a reach of 175 um, which takes 60
clusters and 660 cells (1.5% of the placed cells) on release 1.2's cells with
the patch. The table counts those cells. The spare list gives each
spare cell's instance, master, position and cluster, and goes with the
hand-off views.

Stages
~~~~~~

The patched copy is synthesized with the release's script, constraints and
multipliers. The ECO then compares that netlist with release 1.2's final
netlist and edits release 1.2's routed database in these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``cones``
     - compares the two netlists and lists the changed cones with their
       cells
   * - ``0_baseline``
     - times release 1.2's layout on the ECO's own extraction
   * - ``1_patch``
     - creates the new cones' cells, removes the old cones' cells that then
       drive nothing, places the new cells and hangs the new flip-flops on
       their trees and chains
   * - ``2_spares``
     - places the spare clusters and writes the spare list
   * - ``3_route``
     - routes the touched nets again and repairs the new logic
   * - ``4_finish``
     - fills the free sites with every other cell locked and writes the
       finished layout and its netlist
   * - ``5_check``
     - extracts the finished layout as ``0_baseline`` does and judges every
       endpoint and pin

The comparison pairs registers by name and stops if a register of the
released netlist is missing or renamed. It simulates both netlists with the
same random values at registers, macros and ports, with ``test_scan_en`` and
``test_mode`` held at 0. Every register, macro, pad input and output port
whose input function differs is changed, and the rest are proved equal by a
combinational equivalence check, which also finds differences that random
values seldom reach. A proof that ends without an answer stops the stage. The
changed cones are the 20 ``result_data`` inputs and the ten new flip-flops.
Random values alone missed bit 19, the sign, which the shift changes only for
sums from -8 to -1, where the half step carries it across zero.
``make eco2-cones-fails`` shows the comparison stop on a new netlist in which
one released register has another name.

The patch creates the new cones' cells (416 from synthesis) and removes the
old cones' cells that drive nothing once the endpoints have moved, with the
diodes on their nets (229 cells, the whole old rounding cone). Each new cell is placed at the
centre of what it connects and legalized with every other cell LOCKED. A new
flip-flop hangs on the nearest leaf of the ``core_clk`` tree with room within
the fanout limit of 8, on the nearest buffer of the core reset tree, and on
the nearest ``test_scan_en`` buffer with room. A leaf qualifies only if every
load on it is a listed register clock pin and the mean arrival of those
registers in the released layout lies within 0.10 ns of the mean of all
``core_clk`` registers (the baseline stage lists the arrivals). Distance is
taken to the nearest pin of the leaf, where the new wire joins it. Chosen by
distance alone, as in runs R10 and R11, ``running_shift[0]`` hung on a net
ahead of the slot clock gates that arrives 0.50 ns before the mean, and the
own clock check failed it.

A new flip-flop's reset is taken from a buffer that drives no reset pin whose
recovery check the released layout passes by less than 0.85 ns on the check's
extraction, and its scan input from the end of its chain. The splice passes
back only through buffers and delay cells that serve the scan path alone, so
that no functional load moves.

The route stage routes the touched nets and the spares' tie nets globally
with the flow's layer adjustments. It then repairs slew, load, setup (0.35 ns
margin, the level's goal) and hold (0.15 ns margin) on the new logic, with
every old cell and every untouched net held (dont_touch and LOCKED, since
setup repair moves a cell that is only dont_touch), repairs antennas with
every placed cell locked and routes in detail. The estimate on global routes
follows the extraction loosely on the rounding path: margins of 0.2, 0.35
and 0.45 ns left it at +0.10, +0.57 and +0.49 ns on the check's extraction,
with about 100 repair cells each. Setup repair swaps no pins and rebuilds no
logic cones (``-skip_pin_swap``): with the leaves chosen by arrival, the new
flip-flops launch about 0.45 ns later into the rounding logic, and a repair
free to rebuild cones chased the old reset endpoint
``half_data[0]/RESET_B``, which it may not change, with 69 rebuilt cones and
118 buffers (281 repair cells). Their wires coupled onto the ``core_clk``
trunk, and that endpoint lost 10.6 ps, over the check's tolerance of 10 ps.
Without pin swaps the repair adds 101 cells, the endpoint loses 9.9 ps and
the rounding path keeps +0.42 ns.

The check compares the finished layout with the released one, both timed on
the ECO's own extraction, because that extraction reads the released
layout's worst setup and hold up to 0.1 ns below the sign-off's. An endpoint
passes when it meets 0.35 ns of setup and 0.10 ns of hold, or when it loses
no more than 10 ps of its released slack, the margin by which release 1.2 met
those goals at sign-off (0.361 and 0.111 ns). New wires couple onto nets that
the ECO does not touch: in the first run the core_clk trunk above the reset
synchronizer gained 3 to 6 fF, and the recovery check of ``half_data[0]``
lost 9 ps. No pin may be over a slew, capacitance or fanout limit that the
released layout met. The finished netlist is then compared with the new
synthesis as the first stage compares the two releases. Every endpoint must
prove equal, and only the spare flip-flops may be registers that synthesis
lacks. This comparison named echo SRAM 0's read address bit 4 on a layout
whose scan splice had passed back through a functional buffer. The baseline and check stages
also report the worst rounding path into ``result_data`` at the slow corner.

Sign-off level and goals
~~~~~~~~~~~~~~~~~~~~~~~~

The level ``whitebeam-eco2`` signs off ``build/eco2`` with the design
description and synthesized netlist of the patched copy and the same locked
limits as release 1.2. Its frozen start is release 1.2's final DEF, and it
keeps the ports, pins, pin order, outline, clock tree and placement, except
for the removed cone cells, the new flip-flops and the spares. The kit's
extra DRC rules are on. The goals are set before the ECO runs in the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - Setup slack
     - at least +0.35 ns
   * - Hold slack
     - at least +0.10 ns
   * - Power of the virus window
     - at most 111.0 mW
   * - Placed cells
     - at most 42,790

Release 1.2 reads 110.23 mW in the virus window. The spares are tied and
quiet, and the new logic toggles once per frame, so 111.0 mW leaves room for
it.

.. list-table::
   :header-rows: 1

   * - Placed cells
     - Count
   * - Release 1.2
     - 41,496
   * - Cones from synthesis, 414 logic cells and 10 flip-flops
     - 424
   * - Spare cells, 61 clusters of 11, from the spare plan
     - 671
   * - Timing repair of the cones, 0.47 per synthesized cell
     - 199
   * - Goal
     - 42,790

The repair allowance takes the release flow's own ratio of 1.47 placed cells
per synthesized cell (29,965 synthesized instances and 43,946 placed cells in
release 1.1). The removed cells are not subtracted. The spare plan was drawn
on a scratch trial of the stages, whose cells gave 61 clusters. The build
gives 60 clusters of 660 cells, 416 cone cells, 10 scan delay cells and 101
repair cells, and removes 229 cells.

Empty marker ECO
----------------

Release 1.4 adds the ``EMPTY_MARKER`` bit of the interface specification
(sections Registers and Line order and the buffer window) as an ECO on the
routed layout of release 1.3 that changes metal alone. Every cell keeps its
master and its place, and the new logic is wired to spare cells that release
1.3 placed. The change is a second patch, ``eco/marker/empty_marker.patch``,
which make applies after ``eco/shift/output_shift.patch`` to a copy of the
sources in ``build/eco3/src``. It carries the RTL, the model, the case
generator, the ``output_shift`` case files and the model test
``tests/model/test_empty_marker.py``. The ECO works in ``build/eco3`` with the
scripts in ``eco/marker/``.

Marker registers
~~~~~~~~~~~~~~~~

The bit takes two new flip-flops.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Loads
   * - ``empty_marker``
     - command dispatch
     - payload bit 15 of a register write to ``0x00``, with ``line_length``
   * - ``pending_empty_marker``
     - line control
     - ``empty_marker``, with ``pending_length`` when a line start is
       accepted

The empty marked line is one more term of the registered window check:

.. code-block:: text

   window_drop <= ... || (pending_length == 13'd0 && pending_empty_marker)

The line-begin decision then drops the line as it drops any other, with a
marker frame, no running line and the owed markers next. Like the other window
terms, the new term is already exact in the cycle before the decision, because
the pending copy changes only when a line start is accepted. The D input of
``window_drop`` is the only changed endpoint. Written inside the decision, the
same rule would change the next state of 65 registers (``frame_marker``,
``frame_begin``, ``frame_sample``, ``line_active``, the running copies,
``depth_count`` and ``need_set``), which no set of spares can rebuild (M1). No
other unit changes, and the output formatter is untouched.

Spare mapping
~~~~~~~~~~~~~

The patch table ``eco/marker/patch.tsv`` lists every pin that the ECO moves,
with its instance, master, new net and, on the pins of a spare flip-flop, the
register that the flip-flop holds. The ECO uses eight spares in clusters 21,
22 and 23.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Function
     - Spare cell
     - Cluster
     - Pins
   * - ``EMPTY_MARKER`` register
     - ``spare_22_sdfrbpq_1``
     - 22
     - ``D=eco_marker_empty_marker_next``,
       ``CLK=clknet_leaf_101__00642_``, ``RESET_B=net5000``,
       ``SCE=net1018``, ``SCD`` from the Q of ``slot_entry[11]`` in
       ``gen_channel[13]`` ``gen_slot[4]``, ``Q=eco_marker_empty_marker``
   * - Its load mux
     - ``spare_21_mux2_1``
     - 21
     - ``A0=eco_marker_empty_marker``,
       ``A1=u_command_fifo.read_payload[15]``, ``S=net4319``,
       ``X=eco_marker_empty_marker_next``
   * - Pending copy register
     - ``spare_23_sdfrbpq_1``
     - 23
     - ``D=eco_marker_pending_empty_marker_next``,
       ``CLK=clknet_leaf_102__00642_``, ``RESET_B=net9442``,
       ``SCE=net923``, ``SCD`` from the Q of ``table_write`` in
       ``gen_quad[2]`` ``u_table_controller``,
       ``Q=eco_marker_pending_empty_marker``
   * - Its load mux
     - ``spare_23_mux2_1``
     - 23
     - ``A0=eco_marker_pending_empty_marker``,
       ``A1=eco_marker_empty_marker``, ``S=net4294``,
       ``X=eco_marker_pending_empty_marker_next``
   * - Zero test when marked
     - ``spare_22_xor2_1``
     - 22
     - ``A=_17816_``, ``B=eco_marker_pending_empty_marker``,
       ``X=eco_marker_zero_when_marked``
   * - Empty marked line
     - ``spare_22_and2_1``
     - 22
     - ``A=eco_marker_pending_empty_marker``,
       ``B=eco_marker_zero_when_marked``, ``X=eco_marker_empty_line``
   * - OR into the window check
     - ``spare_22_nor2_1``, ``spare_22_inv_1``
     - 22
     - NOR2 ``A=_23422_``, ``B=eco_marker_empty_line``,
       ``Y=eco_marker_window_drop_next_n``, INV
       ``Y=eco_marker_window_drop_next``

The D input of ``u_core.u_line_control.window_drop$_DFF_PN0_`` moves from
``_23422_`` to ``eco_marker_window_drop_next``. The scan inputs of
``slot_entry[0]`` in ``gen_channel[13]`` ``gen_slot[4]`` and of
``slot_entry[14]`` in ``gen_channel[12]`` ``gen_slot[4]`` take the outputs of
the two new flip-flops.

The table was drawn function by function from the resynthesized netlist's
cone of the two new registers and of the D input of ``window_drop``. Each
input is a net of release 1.3 that already has the function needed. The nets
were found by simulating release 1.3's netlist with biased inputs, and each
was then proved by the equivalence check. ``_17816_`` is the released nonzero
test of ``pending_length`` (a NAND4) and ``_23422_`` the released next state
of ``window_drop`` (an OR3). ``net4319`` is a buffered copy of the load enable
of ``LINE_LENGTH`` and ``net4294`` one of the load enable of
``pending_length``.

The spares hold no OR2, so the OR into the window check is a NOR2 and an INV.
The test for an empty marked line needs no inverter. The XOR2 of the nonzero
test with the pending copy equals "length is zero" whenever the copy is 1,
and the AND2 with the copy covers the case in which it is 0.

A tapped net must have fewer than 8 loads, because the new pin must stay
within Liberty's fanout limit of 8. The first table tapped ``_20763_`` and
``net4288``, which have 8 loads, and the ECO's check stopped on the fanout
limit at ``_44606_/Y`` and ``rebuffer4288/Y``. Their buffered copies
``net4319`` (7 loads) and ``net4294`` (5 loads) are tapped instead.

Every spare must lie within 210 um of every cell it drives, which is 1.2
times the cluster reach of 175 um. The farthest is 193 um, from the pending
copy in cluster 23 to the XOR2 and AND2 of cluster 22. A spare pin is of use
only if the router can reach it under the released wiring. A trial of the
router over clusters 21, 22, 23, 29, 30, 36 and 41, with every other net
fixed, found no access point on these pins:

* ``spare_21_sdfrbpq_1/Q`` and ``spare_21_inv_1/Y``
* ``spare_22_mux2_1/X``
* ``spare_29_mux2_1/X``
* ``spare_36_and2_1/X`` and ``spare_36_buf_1/X``
* ``spare_41_buf_1/X``, ``spare_41_inv_1/Y`` and ``spare_41_mux2_1/X``

Cluster 21's MUX2 therefore serves as the load mux of ``EMPTY_MARKER`` in
place of cluster 22's.

The ECO taps only nets without Metal5 or Via4 wiring, because a net that is
routed whole between Metal2 and Metal4 loses its upper wires and changes a
mask that the ECO reuses (M4). ``u_command_fifo.read_payload[15]`` departs
from this rule. It is the only net that carries bit 15 of the command, and
its released wiring has Metal5 and Via4. It keeps every released wire and
gains a branch in Metal1 to Metal4, so the reason for the rule does not
arise, and the frozen check judges the held layers. The table check accepts
the tap only because the net is named as a held tap (``--held-tap``). The
two clock leaves also carry Metal5, and they keep it because they gain a
branch alone.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

Each new flip-flop hangs on a ``core_clk`` leaf with no clock gate between it
and the ``core_clk`` pad, only buffers. The leaf must have room under the
fanout limit of 8, and its registers must arrive within 0.10 ns of the mean
of all ``core_clk`` registers (2.293 ns) in the slow-corner clock table of
release 1.3's flow. The nearest leaf with room can lie behind a clock gate,
such as the table write data gate beside the length register, and would then
clock the flip-flop only on table writes (M3). The leaves of ``line_length``
and ``pending_length`` would be the natural choice, but each already has 8
loads.

.. list-table::
   :header-rows: 1

   * - Register
     - Leaf
     - Loads before
     - Loads after
     - Registers against the mean
   * - ``empty_marker``
     - ``clknet_leaf_101__00642_``
     - 7
     - 8
     - +0.064 ns
   * - ``pending_empty_marker``
     - ``clknet_leaf_102__00642_``
     - 4
     - 5
     - +0.008 ns

The resets come from ``net5000`` and ``net9442``, leaves of the core reset
tree below ``u_core_reset_sync.u_bypass`` with 6 loads each, and the scan
enables from ``net1018`` and ``net923``, leaves of the ``test_scan_en`` tree.

``empty_marker`` joins chain 0 behind ``slot_entry[11]`` of
``gen_channel[13]`` ``gen_slot[4]``, 34 um away. ``pending_empty_marker``
joins chain 1 behind ``table_write`` of quad 2's table controller, 11 um
away. Both places lie after the chain's last falling-edge flip-flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Release 1.3
     - 846
     - 846
     - 847
     - 847
     - 847
     - 846
     - 277
     - 438
   * - Release 1.4
     - 847
     - 847
     - 847
     - 847
     - 847
     - 846
     - 277
     - 438

The ECO writes its own chain file, ``build/eco3/scan_chains.tsv``. Its spare
list, ``build/eco3/spares.tsv``, gains a ``use`` column that holds
``unused``, ``logic`` or the name of the register.

Stages
~~~~~~

The copy with both patches is synthesized with the release's script,
constraints and multipliers. Its netlist is the reference for the cone
comparison and the equivalence check. The ECO then edits release 1.3's routed
database in these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``table``
     - checks the patch table on release 1.3's DEF, netlist, spare list,
       chain file and clock table, prints each used spare with its cluster
       and distance, and stops on a spare beyond 210 um, on a tap on held
       wiring, on a gated, full, early or late clock leaf and on a wrong
       chain position
   * - ``0_baseline``
     - times release 1.3 on the check's own extraction (release 1.3's stage)
   * - ``1_apply``
     - moves each listed pin to its net, takes the spare inputs off their tie
       nets, checks that the cell count is unchanged and lists the changed
       nets in ``net_changes.tsv``
   * - ``2_branches``
     - in a scratch copy, joins each new pin of a kept net to the nearest pin
       of that net with a scratch net
   * - ``fixed_wiring``
     - marks the wiring of every other net FIXED in the scratch DEF
   * - ``3_route``
     - routes globally for the guides, then routes the changed nets alone in
       detail between Metal2 and Metal4, with Metal1 for pin access
   * - ``splice``
     - splices the router's wiring of the changed nets into the patched DEF
   * - ``4_finish``
     - reads the spliced DEF, checks antennas and the design rules around
       the changed nets and the kept nets that gained a branch, and writes ``final.def``, ``12_finish.odb`` and
       ``final.v``
   * - ``5_check``
     - extracts the finished layout as ``0_baseline`` does and judges every
       endpoint and the electrical limits

A net that is new or has lost a pin is routed whole. A net that has only
gained pins keeps its wiring and gets a branch. The router sees each branch as
a scratch net from the new pin to the nearest pin of the kept net, and sees
every other net as fixed wiring that it cannot touch. The kept net itself
stays routed but not fixed in the scratch copy, since its fixed wires would
shut the router out of the anchor pin. The splice replaces the wiring of each
net routed whole, appends each branch to its kept net as NEW segments and
leaves the text of every other net as release 1.3 wrote it. At the anchor
pin it leaves out a via that the kept wiring already has, and joins a branch
whose Via1 lands within 1 um of a kept Via1 through a Metal2 wire to that via,
because two cuts on one pin read as a cut short or leave a Metal2 gap below
the spacing rule (run R14). The
upper masks and every untouched wire therefore stay as released. A clock leaf
is never routed whole, because that would move the arrival of its other
registers while hold stands at +0.110 ns against the bound of 0.10 ns (M4).
Run the frozen check alone on each routed trial with ``make eco3-frozen``.

The check stage passes an endpoint that meets the level's goals or keeps its
released slack, both on the ECO's own extraction. No pin may be over a slew,
capacitance or fanout limit that the released layout met.

The cone comparison of release 1.3 takes the spare list and the patch table
for this ECO (M2). Its first run compares release 1.3's final netlist with
the resynthesized copy. It leaves every spare flip-flop out of the released
side, maps each new register of the synthesis to exactly one spare flip-flop
of the list, and stops unless it finds exactly two new registers and one
changed endpoint. The final check compares the finished netlist with the
resynthesized one. Each used spare then takes the name of its register, the
unused spare flip-flops are left out, and every endpoint must prove equal.
``make eco3-cones-fails`` shows the final check stop on a table that swaps
the spares of the two registers and on one that maps a register to a spare
NAND2.

The first routed trial in the working build gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed trial
   * - Nets routed
     - 28, of which 18 whole (8 new nets, 6 spare tie nets, ``_23422_`` and
       2 chain links) and 10 branches
   * - Router violations
     - 0
   * - Nets with antenna violations
     - 0
   * - Cells added, removed, resized or moved
     - 0
   * - Frozen check
     - 13 of 13 items pass
   * - Worst setup in ``func_slow``, own extraction
     - +0.283 ns, equal to release 1.3
   * - Worst hold in ``func_fast``, own extraction
     - +0.110 ns, equal to release 1.3

The frozen items found no change on Metal5, TopMetal1, TopMetal2, Via4,
TopVia1, TopVia2 or the base layers, nor in the clock tree apart from the two
new flip-flops. Every endpoint met the goals or kept its released slack.

Masks
~~~~~

The GDS stage draws metal fill again on a fixed grid, so the fill changes only
where wires have changed. The mask list compares the GDS of release 1.3 and
release 1.4 layer by layer and names every layer that differs. It must name
Metal1 to Metal4 and Via1 to Via3 and nothing else. Metal1 is among them
because the router uses it for pin access.

Sign-off level and goals
~~~~~~~~~~~~~~~~~~~~~~~~

The level ``whitebeam-eco3`` signs off ``build/eco3`` with the design
description and synthesized netlist of the copy with both patches and the
same locked limits as release 1.3. Its frozen start is release 1.3's final
DEF. It keeps the ports, pins, pin order, outline, base layers and clock tree
and the layers Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2. Only
the two spare flip-flops that gain a clock are excepted. The kit's extra DRC
rules are on. The goals were committed before the ECO ran in the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - Setup slack
     - at least +0.34 ns
     - release 1.3's +0.350 ns, less 10 ps for the coupling of the new wires
   * - Hold slack
     - at least +0.10 ns
     - the bound of the specification
   * - Power of the virus window
     - at most 111.0 mW
     - release 1.3's goal
   * - Placed cells
     - at most 42,462
     - release 1.3's count, since no cell is added

The new logic changes state only on a register write to ``0x00`` and on an
accepted line start, and the unused spares stay tied, so the power goal of
release 1.3 stays.

130 MHz grade
-------------

Release 1.5 is a second part from the same die and package, a faster grade
for a 27 MS/s ADC. It carries release 1.4's function, the output shift and
the empty-line marker, with release 1.6's fixes, and is laid out afresh from
RTL with every layer new.
Releases 1.1 to 1.4 stay as they are, and ``make`` still rebuilds each of
them byte for byte. The grade's sources are a copy in ``build/f130/src``, made by
``make f130-source`` from release 1.4's sources with the grade's own RTL change
applied after the two ECO patches and release 1.6's fixes. That change must leave the locked
testbench, the cases and the model alone, and ``make f130-patch-paths`` stops
on one that touches them. The grade's constraints are in ``constraints/f130``.

What changes at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

Only the clocks move. The pins, pin order and pin functions are release 1.1's,
so the grade drops into the same board. The register map, table format, line
rules and output format are release 1.4's. Port budgets, uncertainty, the
10 pF load, the IR limit and the utilization target are unchanged. Every
figure that moves is restated in the Whitebeam-RBF interface document,
section 130 MHz grade.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``core_clk``
     - 7.692 ns (130 MHz)
     - ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``adc_clk``
     - 18.518 ns (54 MHz, data on both edges, 27 MS/s)
     - ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``out_phase``
     - 15.384 ns (``core_clk`` / 2)
     - ``func`` and ``mbist``
   * - ``out_clk``
     - 30.768 ns (``core_clk`` / 4)
     - ``func`` and ``mbist``
   * - ``cmd_clk``
     - 40 ns (25 MHz), unchanged
     - every mode

Delays, the buffer and the window stay in sets, so the longest focusing delay
of 495 sets is 18.3 us at 27 MS/s instead of 20.6 us at 24 MS/s.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

The SRAMs set the grade's period. The echo read port, the table SRAMs and the
self-test comparators are all single-cycle, and each must fit its read into
one core cycle.

.. list-table::
   :header-rows: 1

   * - Part of the SRAM read path, slow corner
     - ns
   * - Access time
     - 6.6
   * - Access time with the 5% late derate
     - 6.93
   * - Setup of the capture flop (``sg13g2_sdfrbpq_1``)
     - about 0.3
   * - Setup uncertainty
     - 0.25
   * - Sum
     - 7.5
   * - Left of 7.692 ns for the ``DOUT`` wire, the derate gap between the two
       clock branches and skew
     - about 0.2

The capture flops stay at the ``DOUT`` pins, and each SRAM's clock pins are
tapped ahead of that SRAM's own read capture registers, the flip-flops that
its ``DOUT`` pins reach through buffers and inverters. The advance is 0.9 ns
at the slow corner (``f130/settings.tcl``). The SRAM input pins pay for it in
setup and gain it in hold. The SRAMs hold their inputs 0.40 ns at the fast
corner, and an advance of 0.5 ns at the slow corner left only 0.21 ns there,
so hold repair put delay cells on a third of the read inputs (run R19). The
inputs keep about 2 ns of setup in ``func`` and ``mbist`` with 0.9 ns.

Two changes of the flow make the advance hold. Hold into the SRAM input pins
is repaired only once the design is routed and extracted, since the tree's
estimated taps had left delay cell chains of up to six cells on the read and
self-test inputs (S2). Each SRAM tap is aimed at its capture registers after
the clock gates have moved, and corrected in up to four rounds, since one
round against the mean of all registers left taps up to 0.7 ns off and read
captures failed by 1.1 ns at global route.

Trial and what was done
~~~~~~~~~~~~~~~~~~~~~~~

The trial (run R18) synthesized release 1.4's function unchanged at the
grade's clocks and placed it on release 1.1's floorplan with release 1.1's
settings. Laid out afresh, the paths that this plan expected to fail by about
0.5 ns pass with margin, so the RTL changes planned for them were not made:
each would add flip-flops for no slack. What failed was the self-test
broadcast into the SRAMs, behind delay cells from hold repair on estimated
taps, and the slew of one SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Class
     - Expected at 7.692 ns
     - Trial, placed (R18)
     - Done
   * - SRAM read capture
     - about +0.2 ns before the advance
     - +0.195 ns, ideal clocks
     - advance of 0.9 ns from each SRAM's capture registers
   * - Rounding into ``result_data``
     - about -0.58 ns
     - +2.30 ns
     - nothing (S1)
   * - Register to register, no reset
     - about -0.5 ns
     - +1.20 ns
     - nothing
   * - Line control broadcasts
     - fail, and block the quad fences
     - +1.60 ns
     - nothing, no per-quad copies
   * - Reset recovery into ``half_data``
     - half a cycle, 3.85 ns
     - +0.33 ns (+0.35 ns routed, sign-off)
     - falling-edge third reset stage (S3)
   * - Self-test into the SRAMs
     - 2.22 ns at release 1.2
     - +3.15 ns; -0.22 ns routed, behind six delay cells
     - hold on SRAM pins repaired on routed taps
   * - Output ports
     - about +0.57 ns
     - +0.95 ns routed (flow's report)
     - nothing added (S4)
   * - ADC inputs
     - window of 5.76 ns
     - +0.64 ns
     - three delay cells per input kept

The trial's worst paths by class are in run R18's record. Run R19 records the
layouts that followed, and run R20 the grade's whole sign-off.

The rounding path stays in one cycle as the frame schedule fixes it, so
neither of release 1.3's two fixes is needed. The read path is release 1.4's,
with no stage added: the first half of a sample leaves 9 core cycles (69.2
ns) after its read address, within the 16 cycles (123.1 ns) allowed.

Self-test rows. Registering the self-test broadcast again in each macro row
was tried and dropped. Beside the SRAMs a rising-edge launch misses their
hold, which left 203 of the 344 echo self-test write pins behind delay cells,
and a falling-edge launch gives the broadcast half a cycle behind an inverted
clock branch 1.6 ns late, which missed setup by 0.32 ns. Without the rows the
grade's flow gives the self-test paths into the SRAMs about 2 ns of setup.

Reset. The falling-edge registers of the core (``half_data``, ``half_valid``,
``half_done`` and the ``out_clk`` divider) take their reset from a
falling-edge third stage behind the core synchronizer's second stage, which
``test_mode`` bypasses like the other stages. Their recovery check then
takes a whole cycle instead of half of one, and they leave reset one falling
edge later than before, which the reset checks of the locked testbench
accept. No register drops its reset. The plan's regional copies of the second
stage, fed from the common first stage, were not built: the trial's recovery
paths pass, and a falling copy fed from the first stage failed the sign-off's
rule that a synchronizer's first stage feeds one flip-flop alone (run R19).

Area
~~~~

The outline is fixed, so the grade's cells must fit the utilization target of
56% within one point. One point is 630 scan flip-flops, and one 22-bit stage
across 16 channels 352 flip-flops (0.56 points).

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Utilization
   * - Trial, release 1.4's function with release 1.1's flow (R18)
     - 29,937 synthesized, 46,096 placed
     - 54.0% placed, 56.57% routed
   * - Self-test row registers, tried and dropped
     - +64 flip-flops, +124 placed
     - -
   * - Falling-edge third reset stage
     - +1 flip-flop
     - -
   * - Spare cells, 59 to 64 clusters
     - +650 to +704
     - about +0.3 points
   * - Hold on SRAM pins repaired on routed taps
     - delay cells 1,907 to 437
     - part of the trial's 56.57% to 56.32%
   * - Grade, final layout (R20)
     - 29,854 synthesized, 45,263 placed (437 delay cells)
     - 56.32% routed
   * - Grade with release 1.6's fixes, the routed ECO stage timing with the
       test ports held (R24)
     - 27,846 synthesized, 42,532 placed
     - 55.47% routed

No function is cut and the outline stays (S2).

Floorplan
~~~~~~~~~

The macro rows, bands and channels are release 1.1's. Spare clusters are
placed after detailed placement (``flow/8_spares.tcl``) as in release 1.3:
clusters of release 1.3's eight spare cells and their tie cells, chosen on a
50 um grid until every standard cell lies within 175 um of one. The placer
stays unfenced: the broadcasts are not registered in each quad, and release
1.1's fenced runs missed by 3.4 ns on them (run P03).

The two core rings stand 5 um apart (``f130/settings.tcl``), where release
1.1's stand 2 um apart: along the north and south sides they are 10 um wide
TopMetal2 lines running side by side over 2,039 um, and the kit's rule
TM2.bR asks 5.0 um between them. The outer ring lies 3 um nearer the pads,
13.4 um inside the pad ring. The kit's DRC deck runs TM2.bR as a separation
between all of TopMetal2 and its wide part, which finds nothing where both
lines are wide, so ``make wide-space`` (``scripts/check_wide_space.py``)
measures the space between the TopMetal2 shapes themselves; on release 1.1's
ring it names the two markers (run R26).

Power and test
~~~~~~~~~~~~~~

Power at the virus load scales with the clocks. The grade's virus and
workload cases run at its clocks (``f130/cases``), and the sign-off's power
workload is the grade's workload case.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - Virus at the typical corner
     - 110.51 mW (run R17)
     - 125.0 mW estimated, 110.51 mW x 130 / 115; 124.38 mW in run R20
   * - Echo SRAM, 47.6 uW/MHz
     - (24 + 57.5) MHz, 3.9 mW
     - (27 + 65) MHz, 4.4 mW
   * - Table SRAM, 47.6 uW/MHz
     - 58.5 MHz, 2.8 mW
     - 66.1 MHz, 3.15 mW, locked as 3.2 mW
   * - Static IR drop at the virus power
     - 4.74 mV (run R17)
     - about 5.4 mV estimated; 5.42 mV in run R20

Each tap buffer that the flow hangs in front of a clock gate or inverter
drives that one cell. At 130 MHz the grade's 94 taps of ``sg13g2_buf_8``
drew 1.8 mW (release 1.1: 19 taps, 0.5 mW) and took the virus window to
125.7 mW, so the grade uses ``sg13g2_buf_4`` for them.

Full scan, clock gating and the memory self-test are as in release 1.1, and
the self-test runs at 130 MHz.

Sign-off level and goals
~~~~~~~~~~~~~~~~~~~~~~~~

The level ``whitebeam-f130`` signs off ``build/f130`` with the design
description and synthesized netlist of the grade's copy. Its locked limits
hold the grade's clocks with their modes, the unchanged port budgets, IR
limit, layers and density, the cells ceiling of 64,000, the throughput goal of
at most 4.0 core cycles per set, release 1.1's die area (7,469,289 um2) as a
goal and the SRAM power at the grade's access rates. Utilization is held at
56% within one point by the project's own check. The frozen start is release
1.4's final DEF, and it keeps the ports, pins, pin order and outline, so the
sign-off itself shows that the grade drops into the same board (S5). The
kit's extra DRC rules are on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - Setup slack
     - at least +0.05 ns
     - beyond the 250 ps setup uncertainty
   * - Hold slack
     - at least +0.05 ns
     - beyond the 50 ps hold uncertainty
   * - Power of the virus window
     - at most 125.0 mW
     - release 1.1's 110.51 mW scaled by 130 / 115
   * - Placed cells
     - at most 46,750
     - the trial's 46,096 placed cells with about 650 spare cells

Release 1.6
-----------

Release 1.6 is release 1.4's part with three RTL fixes, laid out afresh from
RTL on release 1.1's die, outline, pad ring, pin order and floorplan, so that
it drops into release 1.4's board. The fixes are two diffs, which make
applies after the two ECO patches to a copy of the sources in
``build/f115/src`` (``make f115-source``):
``fixes/base_ahead_table_reset.patch`` (a base far ahead, with the model and
the cases) and ``fixes/table_write_hold.patch`` (the table port's reset and
write order). The 130 MHz grade applies both before its own diff. Releases
1.1 to 1.4 keep the faults, and the README lists them.

Base far ahead
~~~~~~~~~~~~~~

The line control takes set B + d + D as written when its lag on the 16-bit
set count, W - 1 - (B + d + D), has bit 15 clear. Once 512 sets are written,
the window check lets a line with a base lag of 32,768 or more begin, because
its base lies 65,536 - lambda sets ahead. Its set B + D then lies 65,536 -
lambda + D sets ahead, which the lag reads as lambda - D sets behind whenever
lambda < 32,768 + D, and release 1.4 read such a line at once.

Two flip-flops keep the window check's decision until the set is written.
``pending_far`` is set while the pending line's base lag reads ahead and its
needed set's lag reads behind, and the pending line reads at its begin only
when both lags read behind. ``running_far`` takes ``pending_far`` at the begin
and holds the running line back until its lag reads ahead, which it does
within 495 sets because the needed set lies at most 32,768 + 495 sets ahead.
From then on the lag's bit 15 is exact. Both flags come from the same
registered sample of the set count as the other line checks, so a set
written between that sample and the begin cannot leave a flag set on a
written set.

Table port reset
~~~~~~~~~~~~~~~~

A reset must leave the delay tables as they were (interface specification,
Reset), and ``rst_n`` falls at any phase of ``core_clk``. In release 1.4 the
table port's address, enable and write registers and the write data register
all clear at once when ``rst_n`` falls. Inside a write's setup or hold window
the SRAM can then see the enables still high with the set bit or some word or
data bits already cleared, and write a partly cleared word into the set in
use. A reset synchronous to ``core_clk`` does not cure this. Its term comes
from ``core_rst_n``, which the reset synchronizer clears at once, so the
falling edge reaches the D inputs of the port flip-flops at any phase, and
flip-flops that sample one asynchronous edge can split. With the address
taking the reset and the enables not, the SRAM writes the word at address 0,
in the set in use.

In release 1.6 only the registers behind the enables take the reset, and they
take it asynchronously, as in release 1.4: ``table_enable`` and
``table_write`` of each table controller. The address register and the write
data register have no reset. A falling ``rst_n`` can then only lower a table
SRAM's enables. A write that is under way is done, not done, or, where the
enable falls inside the SRAM's setup or hold window, leaves its one word
corrupt. Every other word keeps its value, because the address and data that
the SRAM samples with its enable high never change between clock edges.
``make f115-sram-inputs`` traces every input of the four table SRAMs back to
its flip-flops in the synthesized and the final netlist. It fails where a
flip-flop behind an enable has no asynchronous clear, or where a flip-flop
behind any other input has an asynchronous reset or set or a net of the reset
tree in its data cone.

The other SRAM inputs keep their asynchronous resets.

.. list-table::
   :header-rows: 1

   * - SRAM inputs
     - Registers
     - Why a reset between clock edges is harmless
   * - Echo SRAM write port
     - ADC capture and echo writer, ``adc_clk``
     - The set count restarts at 0 and the window check passes only sets
       written after the reset, so every echo address is written again before
       a line can read it.
   * - Echo SRAM read port
     - Echo readers, ``core_clk``
     - A read does not change the contents.
   * - Self-test pins of all twelve SRAMs
     - Memory self-test
     - The SRAMs take them only while ``bist_mode`` is high, which a reset
       does not change, and the self-test writes over every word.

Layout
~~~~~~

The fixes add two flip-flops and their gates to the line control, a holding
register of ten flip-flops with its grant logic to each of the four table
controllers and a stall term to the command dispatch, and they take the reset
off the 36 address and 32 write data flip-flops. In metal alone this would
take more than release 1.3's 60 spare clusters, each with one flip-flop and
one AND gate, and a hand-mapped netlist. Release 1.6 is laid out afresh
instead, with the release's flow (``make f115-route``), so that its netlist is
the synthesis of the fixed RTL. The layout works in
``build/f115/layout``. Its settings, ``f115/settings.tcl``, add four items
to release 1.1's. Hold into the SRAM inputs is repaired on the routed taps, as
in the grade. The clock gates aim at the registers' mean arrival as it stands
once the SRAM taps are in place, because those taps load the upper tree and
delay every register by about 0.34 ns. Aimed at the mean from before them,
every gate read 0.44 ns late and took a tap from the few upper tree nets
about 1 mm away, whose wires cost 2.4 mW (run R25). Aimed at the present
mean, no gate moves, since the tree builder balanced the gated branches
within 0.1 ns. The final DEF lists each net's routed paths so that every path
starts on a point of an earlier one, because in the second layout the
sign-off's DEF reader cut the branch of one spare tie net to a buffer input
off, and in that order the net reads back whole (run R25). The two core rings
stand 5 um apart, as in the grade (section 130 MHz grade, Floorplan), and
``make wide-space`` finds no marker on the layout (run R27). Spare clusters
are placed after detailed placement, as in the grade.

Sign-off level and goals
~~~~~~~~~~~~~~~~~~~~~~~~

The level ``whitebeam-f115`` signs off ``build/f115`` with the locked limits,
modes and crossings of releases 1.1 to 1.4. The frozen start is release 1.4's
final DEF, and it keeps the ports, pins, pin order and outline. The kit's
extra DRC rules are on.

The goals come from the first timing and power run of the finished layout
(run R23: setup +0.662 ns, hold +0.048 ns, 112.81 mW, 43,587 placed cells),
which checked placement, extraction, slack and power alone. Its worst hold
endpoint is one scan input, from ``read_word[16]`` behind the capture clock
gate to ``table_address[7]`` of the fourth table controller, at the fast
corner. The routed ECO stage reads that path above its hold margin of
0.1 ns. A margin of 0.12 ns added 1,125 delay cells and left it at +0.048
ns, and 0.15 ns added 2,019, so the hold goal keeps the first run's figure
less 8 ps rather than the 0.05 ns of the 130 MHz grade. The present layout,
with the table port mend and the core rings 5 um apart, is held to the same
goals (run R27: setup +0.630 ns, hold +0.119 ns, 109.54 mW, 42,236 placed
cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - Setup slack
     - at least +0.05 ns
     - beyond the 250 ps setup uncertainty
   * - Hold slack
     - at least +0.04 ns
     - the first run's +0.048 ns less 8 ps
   * - Power of the virus window
     - at most 114.0 mW
     - the first run's 112.81 mW with 1% margin
   * - Placed cells
     - at most 44,100
     - the first run's 43,587 placed cells with 1% margin

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Planned cells
   * - Apodization multipliers (16)
     - 9,600
   * - Decompressors and delay FIFOs
     - 5,600
   * - Adder tree
     - 2,500
   * - Memory self-test
     - 1,200
   * - The rest
     - 13,000
   * - Total
     - about 32,000
