Whitebeam-RBF interface
=======================

Whitebeam-RBF is a 16-channel receive beamformer. It stores the samples that
the ADC port delivers, reads each channel back at the line depth plus a
focusing delay, weights the samples and sums them into one 20-bit beam sample
per frame of four core cycles. You control it through packets on the command
port and receive the beam on the output bus. This document gives everything
that you can see at the pins, in enough detail to build a bit-exact model of
the chip.

Pins
----

Every signal passes a pad. Inputs have no pull resistors.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``adc_clk``
     - in
     - west
     - ADC forwarded clock, 48 MHz, data on both edges
   * - ``adc_frame``
     - in
     - west
     - high in the first ``adc_clk`` cycle of each sample set
   * - ``adc_data[17:0]``
     - in
     - west
     - ADC lanes, bits 17 to 0
   * - ``adc_data[37:18]``
     - in
     - south
     - ADC lanes, bits 37 to 18
   * - ``adc_data[47:38]``
     - in
     - north
     - ADC lanes, bits 47 to 38
   * - ``cmd_clk``
     - in
     - north
     - command clock, 25 MHz
   * - ``cmd_valid``
     - in
     - north
     - command byte qualifier
   * - ``cmd_data[7:0]``
     - in
     - north
     - command byte
   * - ``core_clk``
     - in
     - east
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - east
     - reset of the whole chip, active low
   * - ``test_mode``
     - in
     - east
     - scan test mode, 0 in normal operation
   * - ``test_scan_en``
     - in
     - east
     - scan shift enable, 0 in normal operation
   * - ``test_bist_en``
     - in
     - east
     - memory self-test mode, 0 in normal operation
   * - ``out_clk``
     - out
     - east
     - output forwarded clock, ``core_clk`` / 4
   * - ``out_valid``
     - out
     - east
     - output qualifier, on both ``out_clk`` edges
   * - ``out_data[9:0]``
     - out
     - east
     - beam sample, low half on the rising edge, high half on the falling edge
   * - ``test_bist_done``
     - out
     - east
     - memory self-test finished

The chip also has six core supply pairs (VDD and VSS, one pair each on the
west, south and north side and three on the east side) and three I/O supply
pairs (IOVDD and IOVSS, one each on the south, north and east side). The east
pair feeds the output drivers.

The three input clocks are asynchronous to each other. ``out_clk`` is derived
from ``core_clk``.

Operating modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_bist_en``
     - Use
   * - Normal operation
     - 0
     - 0
     - 0
     - beamforming
   * - Scan
     - 1
     - 0 or 1
     - 0
     - production test through eight scan chains
   * - Memory self-test
     - 0
     - 0
     - 1
     - March test of all twelve SRAMs

``test_mode`` and ``test_bist_en`` may change only while ``rst_n`` is low, and
must be stable for 40 ns before ``rst_n`` rises.

Reset
-----

``rst_n`` low clears every register of the chip at once, in all three clock
domains, except that in release 1.6 the table port's address and write data
registers have no reset.
When ``rst_n`` rises, each domain leaves reset on its own clock, after its
second rising clock edge. A domain whose clock does not run stays in reset.
Keep ``rst_n`` low for at least 80 ns, which is two periods of the slowest
clock. No state that the pins can show needs a clock to be cleared, so this
length leaves wide margin over the reset pad, the reset tree and the minimum
reset pulse of the registers, and lets a controller derive the reset from any
of the three clocks with two cycles. SRAM contents are not cleared. In
release 1.6 a falling ``rst_n`` can only lower the enables of a table SRAM, so
every table word keeps its value except the word of a table write that is
under way. That word may be written, left as it was or, where ``rst_n`` falls
inside the SRAM's setup or hold window, left corrupt. Releases 1.1 to 1.4
clear the address and write data as well, and can write a partly cleared word
into either table set when ``rst_n`` falls during a table access.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - State after reset
   * - ADC
     - ``adc_clk``
     - no set in assembly, set count 0, waiting for ``adc_frame``
   * - Command
     - ``cmd_clk``
     - no packet in progress, command FIFO empty, waiting for ``cmd_valid`` low
   * - Core
     - ``core_clk``
     - no running or pending line, registers at their reset values,
       ``out_valid`` low, ``out_data`` 0, ``out_clk`` low, self-test restarted

No port takes a transfer while the logic behind it is in reset:

* The ADC port writes no set until the ADC domain has left reset and has seen
  ``adc_frame`` high.
* The command port takes no packet until both the command domain and the core
  domain have left reset and ``cmd_valid`` has then been sampled low. A packet
  that was under way when the port opened is ignored as a whole.
* The output bus holds ``out_valid`` low while the core domain is in reset.

If ``core_clk`` starts late, the command port stays closed and ignores every
packet until the core domain has left reset. The port is open at the latest
at the fifth rising ``cmd_clk`` edge after ``rst_n`` rises, and takes a packet
whose first byte is sampled at that edge, provided that ``core_clk`` has made
three rising edges after ``rst_n`` rose by the second of those ``cmd_clk``
edges.

ADC port
--------

Each ``adc_clk`` edge carries four 12-bit two's complement samples on
``adc_data``. Lane ``n`` (0 to 3) is on bits ``12n+11`` to ``12n``. A sample
set of 16 channels takes two ``adc_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - rising edge of the first cycle
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - falling edge of the first cycle
     - channel 4
     - channel 5
     - channel 6
     - channel 7
   * - rising edge of the second cycle
     - channel 8
     - channel 9
     - channel 10
     - channel 11
   * - falling edge of the second cycle
     - channel 12
     - channel 13
     - channel 14
     - channel 15

``adc_frame`` is launched with the rising edge and is high in the first cycle
of each set. The cycle that follows a first cycle is always the second cycle
of that set, whatever ``adc_frame`` is then. A cycle that is not a second cycle
and in which ``adc_frame`` is low carries no set, so the stream may pause for
any number of cycles between sets. Inputs change 1.0 ns to 4.5 ns after each
``adc_clk`` edge.

The chip counts the sets it has written since reset with a 16-bit count that
wraps. The first set after reset is set 0. Set ``n`` is written to address
``n mod 512`` of all eight echo SRAMs, so the chip keeps the last 512 sets.
The core counts set ``n`` as written at most five core cycles after the third
rising ``adc_clk`` edge that follows the set's last lanes, so keep ``adc_clk``
running for those three edges after the last set that a line needs.

Keep ``adc_frame`` low while ``rst_n`` is low and for at least four
``adc_clk`` cycles after ``rst_n`` rises. Then every chip that shares
``rst_n`` and the ADC stream calls the same set 0, and line starts with the
same base read the same samples on every chip.

Command port
------------

The host sends bytes on ``cmd_data``, qualified by ``cmd_valid`` and sampled
on the rising edge of ``cmd_clk``. Inputs change 2 ns to 18 ns after that
edge. There is no back pressure and no read-back.

A packet starts with the first byte after ``cmd_valid`` rises and ends when
``cmd_valid`` falls, so ``cmd_valid`` must be low for at least one cycle
between packets. The first byte is the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - First byte
     - Bytes
     - Contents after the first byte
   * - Register write
     - ``0x01``
     - 4
     - register address, value bits 15:8, value bits 7:0
   * - Table write
     - ``0x02``
     - 7
     - table address bits 15:8, bits 7:0, then data bits 31:24, 23:16,
       15:8, 7:0
   * - Line start
     - ``0x03``
     - 5
     - flags, largest delay bits 7:0, base bits 15:8, base bits 7:0

In a line start, bit 7 of the flags byte is the table set and bit 0 is bit 8
of the largest delay. In a table write, address bit 10 is the table set, bits
9:6 the channel and bits 5:0 the word. Bits that the table gives no meaning
are ignored.

A packet takes effect in the core two rising ``cmd_clk`` edges and at most six
core cycles after its last byte is sampled, unless it waits in the FIFO as
described below, so keep ``cmd_clk`` running for those two edges. A packet
that ends before its last byte is dropped. Bytes after the last byte are
ignored until ``cmd_valid`` falls. A packet of any other type is ignored.

Accepted packets pass through an 8-entry FIFO into the core, which takes them
in order. The core never waits for a line to end before it takes the next
packet, and takes a packet within 12 core cycles. In release 1.6 a packet
behind a table write that waits for the table port (section Table writes and
line starts) can wait up to 48 core cycles more. Either way the FIFO cannot
fill at the fastest packet rate of the port (one packet per five ``cmd_clk``
cycles).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - ``0x00``
     - ``LINE_LENGTH``
     - 12:0
     - 0
     - number of depths in a line
   * - ``0x00``
     - ``EMPTY_MARKER``
     - 15
     - 0
     - a line of length 0 gives one marker frame (see Line order and the
       buffer window)
   * - ``0x01``
     - ``CHANNEL_MASK``
     - 15:0
     - ``0xFFFF``
     - bit ``c`` enables channel ``c``
   * - ``0x06``
     - ``OUTPUT_SHIFT``
     - 1:0
     - 0
     - shift ``k`` of the beam sample, in bits (see Line starts)

A write to ``0x00`` sets ``LINE_LENGTH`` and ``EMPTY_MARKER`` together. Writes
to other addresses are ignored, and so are the value bits that a register does
not hold, such as bits 14:13 of a write to ``0x00`` and bits 15:2 of a write to
``OUTPUT_SHIFT``. A line takes a copy of every register when its line start
reaches the core, and uses that copy until it ends. A register write therefore
affects only the line starts that follow it, and never a line that is already
running or pending.

``OUTPUT_SHIFT`` exists from release 1.3 on. Releases 1.1 and 1.2 ignore a
write to ``0x06`` as they ignore any other free address, and always round with
``k`` = 0. You can therefore send the same register writes to every release.

``EMPTY_MARKER`` exists from release 1.4 on. Releases 1.1 to 1.3 ignore bit 15
of a write to ``0x00``, and a line of length 0 gives no frame there unless the
window check drops it.

Delay tables
------------

Each channel has a header and a list of delay steps in a table SRAM. Table
SRAM ``t`` serves channels ``4t`` to ``4t+3`` and holds two table sets. Word
``w`` of channel ``c`` in set ``s`` is at SRAM address
``256 s + 64 (c mod 4) + w``. You write tables with table write packets.

Word 0 is the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - initial delay, in sets
   * - 22:10
     - aperture threshold depth
   * - 9:0
     - apodization weight, unsigned

Words 1 to 63 hold two boundary entries each, the first in bits 15:0 and the
second in bits 31:16. An entry holds a depth in bits 15:3 and a decrement flag
in bit 2. Bits 1:0 are reserved. The list is read in order, from the first
entry of word 1 onward. It ends at the first entry whose depth is 8191 or at
least the line length. A list can therefore hold up to 125 steps followed by
its end marker. The chip never reads past word 63, and a list whose 126 entries
hold no end marker uses all 126.

Give each list strictly rising depths, and keep every delay from 0 to the
line's largest delay. The chip handles other lists as the rules below say, but
their output is of no use.

Line starts
-----------

A line start names a table set ``s``, the line's largest delay ``D`` and the
base ``B``, an absolute set number on the 16-bit set count. The line reads
depths 0 to ``L - 1``, where ``L`` is the line length copied with the line
start.

For each channel ``c`` the chip keeps a delay ``delay(c)``, loaded from the
header's initial delay when the line begins. At each depth ``d`` it first
applies the next entry of the channel's list if that entry's depth is ``d`` or
less. A flag of 1 lowers the delay by one, a flag of 0 raises it by one, and
the delay wraps modulo 512. At most one entry is applied per depth. The
channel then reads sample ``x(c)`` of set ``B + d + delay(c)`` (modulo 65536),
so a step takes effect at the depth that carries it.

The beam sample of depth ``d`` is

.. code-block:: text

   p(c) = x(c) * weight(c)   if CHANNEL_MASK[c] = 1 and d >= threshold(c)
   p(c) = 0                  otherwise
   S    = p(0) + p(1) + ... + p(15)            (26-bit two's complement)
   r    = floor((S + 2^(5-k)) / 2^(6-k))
   y    = r limited to -524288 ... 524287      (20-bit two's complement)

Here ``k`` is the line's copy of ``OUTPUT_SHIFT``. Each step of ``k`` doubles
the beam sample, and a sample whose rounded value ``r`` lies beyond the 20-bit
range is saturated to -524,288 or 524,287.

With ``k`` = 0 the rule is ``y = floor((S + 32) / 64)``, exactly the beam
sample of releases 1.1 and 1.2, and the limit never acts. The product of a
12-bit signed sample and a 10-bit unsigned weight has 22 bits, and 16 of them
always fit in 26 bits, so ``y`` then always fits in 20 bits.

The last samples of one line and the first samples of the next can be inside
the chip at the same time. Each sample is rounded with the shift of its own
line. Marker, idle and self-test result frames do not depend on ``k``.

Line order and the buffer window
--------------------------------

The core holds one running line and at most one pending line.

* A line start that arrives while no line is pending becomes the pending
  line.
* A line start that arrives while a line is pending is dropped. It is reported
  by a marker frame after the pending line's output.
* The pending line begins in the frame after the running line's last depth and
  the marker frames owed after it, or at once when no line runs, as soon as the
  headers and first entries of all 16 channels have been read from its table
  set. Lines therefore run back to back without an idle frame when the pending
  line's start ends at least 160 core cycles before the running line's last
  sample leaves the chip, with or without table writes. Releases 1.1 to 1.4
  take a table write ahead of the pending line's table reads, so there a
  write taken in the running line's last six frames can cost one idle frame
  however early the start came.

When a pending line would begin, the core checks it against the buffer window.
Let ``W`` be the number of sets written, as the core sees it, so that the
newest written set is ``W - 1``, and let the lag be
``lambda = (W - 1 - B) mod 65536``. The line is dropped if any of these hold:

* ``D`` is above 495;
* ``lambda`` lies from 496 to 32767, so the base is more than 495 sets behind
  the newest set;
* fewer than 512 sets have been written since reset and ``lambda``, read as
  an unsigned number, is at least ``W``. This drops a base before set 0, and
  also a base ahead of the writer while the buffer is still filling.

Once 512 sets have been written, a ``lambda`` of 32768 or more means that the
base lies ahead of the writer. Such a line begins and waits for its sets.

A running line reads depth ``d`` only when set ``B + d + D`` has been written.
A frame in which the line waits carries no sample. The read engine takes one
set every frame of 4 core cycles (28.75 MS/s) and the ADC writes one every
41.7 ns (24 MS/s), so a running line never falls behind the window. Its base
lag can only shrink, and a line whose reads catch up with the writer runs at
the writer's rate.

These rules keep every read at least 16 sets away from the set being written.
The two ports of an echo SRAM therefore never meet on one address, and a
sample is read only after the set pointer shows it written.

A dropped line produces one marker frame in place of its samples. The output
bus thus shows, in the order in which the line starts arrived, either the
``L`` samples of each line or one marker frame. Idle frames may lie between
them. Up to 255 marker frames can be owed to the line starts that arrive
while one line is pending. Further ones are not reported.

A line of length 0 that the window check passes shows nothing on the bus unless
its copy of ``EMPTY_MARKER`` is set. Set ``EMPTY_MARKER`` if you count one
output item per line start and may send empty lines, such as a skipped scan
line. A line whose copied length is 0 and whose copied ``EMPTY_MARKER`` is 1 is
dropped at the point at which it would begin, as the window check drops a line.
It gives one marker frame, followed by the markers owed to the line starts
dropped while it was pending, and it never becomes the running line. A line
that the window check drops gives one marker whatever its ``EMPTY_MARKER``,
never two. With ``EMPTY_MARKER`` clear, a line of length 0 gives no frame
unless the window check drops it, and a line of nonzero length is the same
whatever the bit.

Table writes and line starts
----------------------------

A table write to the set of the running line or of the pending line is dropped.
A line counts as running until the frame after its last depth, so a write to
its set can be done while its last samples and owed markers still leave the
chip. Any other table write is done before the core takes the next packet, so a
line start that follows table writes uses their data. Table writes and the
reads that refill the delay lists share the table SRAM, and they never address
the same set. In release 1.6 a table write that the core takes while a line is
pending waits for a cycle in which the pending or running line has no table
read to make, and the core takes no packet until the write is done.

Output bus
----------

``out_clk`` runs at ``core_clk`` / 4 whenever the core domain is out of reset.
Each ``out_clk`` period carries one frame. The frame starts with the rising
edge of ``out_clk``.

.. list-table::
   :header-rows: 1

   * - Frame
     - Rising edge: ``out_valid``, ``out_data``
     - Falling edge: ``out_valid``, ``out_data``
   * - Sample
     - 1, ``y[9:0]``
     - 1, ``y[19:10]``
   * - Marker
     - 1, 0
     - 0, 0
   * - Idle
     - 0, 0
     - 0, 0

``out_data`` and ``out_valid`` change 1.5 core cycles (13.0 ns) before each
``out_clk`` edge and 0.5 core cycles (4.3 ns) after it. With the output delays
of 7.5 ns setup and -1.0 ns hold at the receiver, that leaves 5.5 ns of setup
margin and 3.3 ns of hold margin before pad and clock tree skew. The outputs
drive a 10 pF board load.

The first half of a depth's sample leaves the chip at most 16 core cycles
after the read address of that depth is launched to the echo SRAMs.

Memory self-test
----------------

With ``test_bist_en`` high, the self-test starts when the core domain leaves
reset. It runs March C- (ten operations per address) with a solid background
and then a checkerboard background on two groups of six SRAMs, one group after
the other, at one operation per core cycle. Echo SRAMs are written through
port A, which is then clocked by ``core_clk``, and read through port B.

.. list-table::
   :header-rows: 1

   * - Group
     - SRAMs
   * - 0
     - echo SRAMs 0, 2, 4 and 6, table SRAMs 0 and 2
   * - 1
     - echo SRAMs 1, 3, 5 and 7, table SRAMs 1 and 3

The test takes 2 x 2 x 10 x 512 = 20,480 core cycles and ends at the latest
20,600 core cycles after the core domain leaves reset. Then ``test_bist_done``
goes high and stays high until the next reset, and every frame on the output
bus is a sample frame that carries the result ``y``.

.. list-table::
   :header-rows: 1

   * - Bits of ``y``
     - Meaning
   * - 7:0
     - fail flag of echo SRAM 0 to 7
   * - 11:8
     - fail flag of table SRAM 0 to 3
   * - 12
     - 1, test done
   * - 19:13
     - 0

Until the test ends, ``test_bist_done`` is low and every frame is idle. In the
self-test mode the ADC port and the command port have no effect. In normal
operation ``test_bist_done`` is low.

Echo SRAM ``k`` holds channels ``2k`` and ``2k+1`` (bits 11:0 and 27:16 of
each word). Table SRAM ``t`` holds the tables of channels ``4t`` to ``4t+3``.

Scan test
---------

In scan mode the chip is eight scan chains of muxed-scan flip-flops. Chain
``k`` enters at ``adc_data[k]`` and leaves at ``out_data[k]`` (``k`` = 0 to 7).
Chains 0 to 5 are clocked by ``core_clk``, chain 6 by ``adc_clk`` (falling-edge
flip-flops first) and chain 7 by ``cmd_clk``. ``test_scan_en`` high shifts.
Shift at 25 MHz. ``rst_n`` drives the reset of every flip-flop directly, and
every clock gate is open while ``test_scan_en`` is high.

130 MHz grade
-------------

Release 1.5 is a second part from the same die and package, a faster grade
that takes a 27 MS/s ADC instead of a 24 MS/s one. It has the pins, pin order
and pin functions of releases 1.1 to 1.4 and drops into the same board. Its
register map, delay table format, line rules and output format are those of
release 1.4, with ``OUTPUT_SHIFT`` and ``EMPTY_MARKER``, so you can send it the
same packets as release 1.4. The input and output
delays at the ports, the clock uncertainty, the 10 pF board load and the IR
drop limit are unchanged. Everything else in this document holds for both
parts, except the figures below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - ``core_clk``, also in memory self-test
     - 8.695 ns (115 MHz)
     - 7.692 ns (130 MHz)
   * - ``adc_clk``, data on both edges
     - 20.833 ns (48 MHz), 24 MS/s
     - 18.518 ns (54 MHz), 27 MS/s
   * - ``out_clk`` (``core_clk`` / 4)
     - 34.78 ns
     - 30.768 ns
   * - ``cmd_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - Scan shift, every clock
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

Delays, the buffer and the window rules are counted in sets, so they hold
unchanged, and only their length in time moves. The read engine still takes
one set every frame of four core cycles and outruns the writer, so a running
line never falls behind the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - Read rate, one set per frame of 4 core cycles
     - 34.78 ns, 28.75 MS/s
     - 30.768 ns, 32.5 MS/s
   * - ADC write rate, one set per 2 ``adc_clk`` cycles
     - 41.67 ns, 24 MS/s
     - 37.04 ns, 27 MS/s
   * - Lead of the read engine over the writer
     - 0.165 sets per depth
     - 0.169 sets per depth
   * - Longest focusing delay, 495 sets
     - 20.6 us
     - 18.3 us
   * - Read address to the first half at the pins
     - at most 16 core cycles (139.1 ns)
     - at most 16 core cycles (123.1 ns)
   * - Memory self-test, at most 20,600 core cycles after reset
     - 179.1 us
     - 158.5 us

The grade reads with release 1.4's pipeline: the first half of a sample
leaves 9 core cycles (69.2 ns) after its read address (``make
f130-latency-check``).

The output bus keeps its 1.5-cycle relation, so its margins shrink with the
core period. The figures below apply at the slow corner, before pad delay and
the skew between the data and clock pads, with the receiver's 7.5 ns setup and
-1.0 ns hold.

.. list-table::
   :header-rows: 1

   * - Output bus
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - Data change before each ``out_clk`` edge (1.5 core cycles)
     - 13.04 ns
     - 11.54 ns
   * - Data change after each ``out_clk`` edge (0.5 core cycles)
     - 4.35 ns
     - 3.85 ns
   * - Setup margin
     - 13.04 - 7.5 = 5.54 ns
     - 11.54 - 7.5 = 4.04 ns
   * - Hold margin
     - 4.35 - 1.0 = 3.35 ns
     - 3.85 - 1.0 = 2.85 ns

ADC inputs still change 1.0 ns to 4.5 ns after each ``adc_clk`` edge and are
captured on the opposite edge. The valid window at the pins is half a period
plus 1.0 ns less 4.5 ns.

.. list-table::
   :header-rows: 1

   * - ADC port
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - Half period of ``adc_clk``
     - 10.42 ns
     - 9.26 ns
   * - Valid window at the pins
     - 10.42 + 1.0 - 4.5 = 6.92 ns
     - 9.26 + 1.0 - 4.5 = 5.76 ns

The reset rules of the Reset section stand as they are. Each domain leaves
reset on its own clock after its second rising clock edge, on the same edge as
in releases 1.1 to 1.4, and the command port opens at the latest at the fifth
rising ``cmd_clk`` edge after ``rst_n`` rises, provided that ``core_clk`` has
made three rising edges by the second of those ``cmd_clk`` edges. Only the
times that follow from the faster clocks move.

.. list-table::
   :header-rows: 1

   * - Reset
     - Releases 1.1 to 1.4
     - 130 MHz grade
   * - ``rst_n`` low, at least two ``cmd_clk`` periods
     - 80 ns
     - 80 ns
   * - ``test_mode`` and ``test_bist_en`` stable before ``rst_n`` rises
     - 40 ns
     - 40 ns
   * - ``adc_frame`` low after ``rst_n`` rises, four ``adc_clk`` cycles
     - 83.3 ns
     - 74.1 ns
   * - Three ``core_clk`` periods, the longest time for the three rising
       edges that the command port needs
     - 26.1 ns
     - 23.1 ns
