Whitebeam-RBF integration notes
===============================

Whitebeam-RBF is a 16-channel ultrasound receive beamformer chip in IHP
SG13G2. It takes 16 ADC channels on a double data rate bus, delays, weights
and sums them, and sends one 20-bit beam sample per frame of four core cycles
on a forwarded output bus. The chip is one flat layout, ``whitebeam``, with a
ring of 96 pads, twelve SRAMs and about 30,000 standard cells of logic, on a
die of 2,733 x 2,733 um inside its seal ring. A 64-element system uses four
chips.

These notes are for you if you place the chip in a package and on a board, or
time and simulate it inside a larger system. The behaviour at the pins is
specified in the Whitebeam-RBF interface document, and the floorplan, clocks
and budgets in the Whitebeam-RBF plan.

Views
-----

Run ``make handoff`` from the repository root. It runs the layout flow first
where the routed layout is missing or out of date, puts every view into
``build/handoff/``, rebuilds a view only when its inputs change, and prints
the size and run time of each view at the end.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``whitebeam.gds``
     - the routed layout with the kit's seal ring and metal fill, top cell
       ``whitebeam``
   * - Netlist
     - ``whitebeam.v``
     - the final flat gate-level netlist without power pins, with the pads
       and SRAMs as kit cells and without fill, pad filler, corner and bond
       pad cells
   * - Abstract
     - ``whitebeam.lef``
     - the outline and the pins of the whole chip, with every layer blocked
       over the die
   * - Timing models
     - ``lib/whitebeam_CORNER.lib``
     - one Liberty cell ``whitebeam`` for each corner
   * - Parasitics
     - ``spef/whitebeam_CORNER.spef``
     - the extracted wires of the final layout for each corner
   * - Constraints
     - ``sdc/whitebeam_MODE.sdc``
     - the constraints of the modes ``func``, ``shift`` and ``mbist``, as the
       chip is signed off with them
   * - Pin list
     - ``pins.csv``
     - every pad with its pin, direction, side, pad cell, place and function
   * - Power virus activity
     - ``activity/``
     - present only where the sign-off power run left a VCD or SAIF file

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. To build the views from a copy of a routed layout as it
is, without the layout flow, set ``HANDOFF_LAYOUT`` to the copy's folder,
which must hold ``12_finish.odb``, ``final.def`` and ``whitebeam.gds``.
``make handoff-clean`` removes ``build/handoff/``.

Pins and pads
-------------

Every signal passes a kit pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. Each pad cell is 80 um wide and 180 um deep, and its
70 x 70 um bond pad on TopMetal2 stands between the pad cell and the seal
ring. The pin list gives the centre of both for every pad, in um from the
lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - port name, or the supply net of a supply pad
   * - ``direction``
     - ``in``, ``out``, ``power`` or ``ground``
   * - ``side``
     - side of the die
   * - ``pad_cell``
     - kit pad cell
   * - ``pad_x_um``, ``pad_y_um``
     - centre of the pad cell
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the bond pad
   * - ``instance``
     - pad instance in the netlist
   * - ``function``
     - the function column of the interface document's pin table

In the abstract, each signal pin has two shapes on TopMetal2, the bond pad
and a narrow strip where the pad cell's own pin lies. The VDD and VSS pins also
carry the TopMetal1 and TopMetal2 stripes of the core's power grid. Bond only
to the bond pads.

The list is read from the final DEF by ``scripts/pin_list.py``. It fails when
a port has no pad, when a pad lies on no side of the ring, when a pad has no
bond pad, or when a pin differs from the interface document's pin table in
name, direction or side. ``make pin-list-fails`` shows it failing on a copy of
the DEF from which one input pad was removed.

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

``adc_clk`` and the west supply pair sit in the middle of the west side.
``core_clk``, the output bus and the east supply pads face the middle of the
east side.

Supplies
--------

Bond every supply pad. The core supply enters through six VDD and VSS pairs,
half of them on the east side, where the multipliers, the adder tree and the
trunk of the clock tree draw the most current. The pad supply enters through
three IOVDD and IOVSS pairs. The west side has none, and the east pair stands
among the output pads, because the ten 30 mA output drivers draw their current
from it.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Range over the corners
   * - VDD, VSS (core)
     - 6 pairs: west, south, north and three on the east
     - 1.2 V
     - 1.08 V to 1.32 V
   * - IOVDD, IOVSS (pads)
     - 3 pairs: south, north and east
     - 3.3 V
     - 3.0 V to 3.6 V

Board load and drive
--------------------

Every output is designed and timed for a board load of 10 pF. That is above
the 2.6 pF limit in the output pad's timing model at the slow corner, but
inside the range of its delay tables (30 pF), so the sign-off configuration
lists the pads' outside pins with that reason. Keep each output net at or
below 10 pF, including the package.

The constraints model every input as driven by a kit ``sg13g2_buf_4``. The
timing models leave that driver out, so your own tool applies the drive of
your board or of the chip in front.

Clocks
------

The three input clocks are asynchronous to each other, and ``out_clk`` is
derived from ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
   * - ``core_clk``
     - input, east
     - 115 MHz (8.695 ns)
     - board oscillator
   * - ``adc_clk``
     - input, west
     - 48 MHz (20.833 ns), data on both edges
     - forwarded by the ADC with its data
   * - ``cmd_clk``
     - input, north
     - 25 MHz (40 ns)
     - forwarded by the host with its commands
   * - ``out_clk``
     - output, east
     - ``core_clk`` / 4 (34.78 ns), data on both edges
     - forwarded by the chip with the output bus

The interface document's section Output bus gives when the output bus changes
against each ``out_clk`` edge and the margins that are left at a receiver.
Those margins do not include the skew between the data and clock pads, so
keep the skew across your package and board small against them.

Reset
-----

One reset pin, ``rst_n``, clears all three clock domains at once. Follow this
sequence at power-up and at every later reset:

#. Set ``test_mode``, ``test_scan_en`` and ``test_bist_en`` for the mode you
   want (all low in normal operation). ``test_mode`` and ``test_bist_en`` may
   change only while ``rst_n`` is low, and must be stable for 40 ns before it
   rises.
#. Hold ``rst_n`` low for at least 80 ns.
#. Keep ``adc_frame`` low while ``rst_n`` is low and for at least four
   ``adc_clk`` cycles after ``rst_n`` rises.
#. Release ``rst_n``. Each domain leaves reset after its second rising clock
   edge, and a domain whose clock does not run stays in reset.

Send no packet before the command port is open. The interface document's
section Reset gives the latest edge at which it opens. ``out_valid`` stays low
while the core domain is in reset, and the SRAM contents are not cleared.

Several chips
-------------

In a 64-element system, four chips share the ADC clock and frame timing,
``rst_n``, ``core_clk`` and the command stream. Each chip counts the sample
sets it has written since reset, and a line start names its base as an
absolute set number on that count. Four chips that leave reset together and
see the same first ``adc_frame`` call the same set 0, so a line start with
the same base reads the same samples on every chip, whenever the packet
crosses into each core. This holds only when you keep ``adc_frame`` low
during and after reset as the sequence above asks. Each chip sends the beam
sum of its own 16 channels, and you add the four beams outside the chips.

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
     - 0 or 1
     - 0
     - ``whitebeam_shift.sdc``
   * - Memory self-test
     - 0
     - 0
     - 1
     - ``whitebeam_mbist.sdc``

In scan mode the chip is eight chains of muxed-scan flip-flops. Chains never
mix clocks, and each shifts at 25 MHz on its own clock while ``test_scan_en``
is high. ``rst_n`` then drives the reset of every flip-flop directly, and
every clock gate is open.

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

With ``test_bist_en`` high, the memory self-test starts when the core domain
leaves reset. It runs March C- on two groups of six SRAMs, one group after the
other, within the time that the interface document's section Memory
self-test gives. ``test_bist_done`` then goes high and stays high until the
next reset, and every frame on the output bus carries the result. A fail flag
of 1 marks a failed SRAM.

.. list-table::
   :header-rows: 1

   * - Output bit
     - Rising edge of ``out_clk``
     - Falling edge of ``out_clk``
   * - ``out_data[7:0]``
     - fail flags of echo SRAMs 7 to 0
     - bits 7 to 3 low, bit 2 high (test done), bits 1 and 0 the fail flags
       of table SRAMs 3 and 2
   * - ``out_data[9:8]``
     - fail flags of table SRAMs 1 and 0
     - low

Timing models and parasitics
----------------------------

Each timing model was written in a session of its own, with only the
libraries of its corner loaded, on the parasitics of that corner, with
propagated clocks and the functional constraints less their driving cell. The
models therefore cover normal operation only. Time the scan and self-test
modes on the netlist, the parasitics and their constraints. The models leave
out the exceptions that the functional constraints set between clocks, so a
model can be tighter than the chip on a path that crosses clocks.

The parasitics are extracted with the layout flow's IHP SG13G2 rules, which
hold one nominal model. The three parasitics files are therefore the same,
and the slow and fast timing models carry nominal wires. Sign-off times the
slow corner with maximum and the fast corner with minimum RC, so the wire part
of the slow and fast models is an estimate. The fast models take the kit's
fast SRAM views, which are characterized at -55 C, not at -40 C.

Power and IR drop
-----------------

The specification allows a static IR drop of 2% per rail at 1.25 times the
power-virus power. This level takes all of it, 1.6% (19.2 mV at 1.2 V) per
rail at the virus power, counted from the supply pads. The drop in your
package and board comes on top of that figure.

The plan estimates the virus power at about 35 mW of logic and 42.4 mW of
SRAMs at the typical corner. Both figures are estimates, because the logic
figure rests on typical models before layout and the SRAM figure on the
macro's datasheet.

The power virus is the testbench run ``+test=workload``, between the figures
``virus_start_ns`` and ``virus_end_ns`` that it prints. The sign-off power
check runs it on the final netlist and counts the toggles itself, so it
leaves no VCD or SAIF file. ``make handoff`` copies such a file from
``build/signoff/whole/power/`` when there is one, or the file that you name
with ``HANDOFF_ACTIVITY``. ``make signoff`` runs the workload again on the
current layout and writes its power and IR drop into ``build/signoff/whole/``.
To get a VCD or SAIF file, run the workload on the hand-off netlist in a
gate-level simulation and record the window between the two figures. That has
not been done for this hand-off.

What is not signed off
----------------------

The chip is not signed off. The views come from the current routed layout,
which has not yet passed a whole sign-off run, and must be built again after
every change to the layout. The table of targets and results on the
repository's front page gives the latest figures. These items are open:

* setup and hold in every mode at both corners on the routed layout,
* the static IR drop at the virus power, and so the power figure itself,
* DRC and LVS of the sealed and filled layout,
* the memory self-test and the testbench in simulation of the final netlist,
* the wire part of the slow and fast timing models, which rests on nominal
  parasitics.
