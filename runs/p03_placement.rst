P03 placement timing met
========================

Three changes took placed ``core_clk`` setup from -1.68 ns (P02) to +0.76 ns.
``make layout THREADS=8`` at commit 2c7fb03 runs from the netlist to detailed
placement in 46 s. The picture is ``p03_placed.png``.

Causes and fixes:

* Global placement left 454 cells over the macro rows, and the scan stitch
  ran on those places. It sent 1.3 mm scan hops through the channel 1 gate
  register (0.279 pF on its output) and through the ``out_data[5]`` output
  register (0.277 pF). The cells are now legalized before stitching, and each
  stitching lane starts where the last one ended.
* No setup repair ran before the clock tree. ``repair_timing -setup`` now runs
  after detailed placement, followed by ``repair_design`` with a 20% margin on
  the slew and load limits, so that nets stay inside the limits once the
  wires are routed.
* Hold at the ADC capture flops (R10) needed delay on the data. Three
  ``sg13g2_dlygate4sd3_1`` in series now follow each of the 49 ADC input pads
  (147 cells). Two left -0.06 ns at the slow corner on a trial clock tree.

.. list-table::
   :header-rows: 1

   * - Group (``func``, slow corner, ideal clocks)
     - P02 setup (ns)
     - P03 setup (ns)
     - P03 setup on global routes (ns)
   * - ``core_clk``
     - -1.68
     - 0.76
     - 0.60
   * - ``out_clk``
     - -0.43
     - 0.30
     - 0.32
   * - ``out_phase``
     - 3.00
     - 3.26
     - 3.29
   * - ``adc_clk``
     - 3.49
     - 2.07
     - 2.10
   * - ``cmd_clk``
     - 19.57
     - 19.59
     - 19.51
   * - reset recovery
     - 0.93
     - 0.79
     - 0.95

``mbist`` gives the same figures. TNS is 0 in both modes. Before the clock
tree, hold fails only at SRAM input pins (145 endpoints at the slow corner,
worst -0.64 ns at echo ``A_DIN``), which the tree and hold repair address.
Standard cells: 35,933 cells, 639,304 um2, 54.0% utilization of cells and
macros over the core. Global routing has no overflow. The placement check
finds no slew, load or fanout fault but the 26 output pad pins that drive the
board (R11).

The scan stitch also chose its ports by distance, which put the ``adc_clk``
chain on port 4 and a ``core_clk`` chain on port 6, against the interface.
The scan shift test found it. Each clock's chains are now tied to their
ports, and all eight chains of the placed netlist shift correctly.

Not adopted: fences that hold each quad's logic in its band. Fenced runs
reached +0.10 ns at placement but -3.40 ns on global routes (TNS -125 ns),
with the wire length up from 2.06 to 2.92 m, because the line control's
single-cycle broadcasts (frame phase, line tag, depth) and the channel state
reduction cross the rows. Unfenced, the echo readers stand next to their SRAM
pins (73 of 74 in their band), and about 60% of each outer quad's logic sits
in the centre band. Registered copies of those broadcasts in each quad would
let the fences work and are left for a later RTL change.
