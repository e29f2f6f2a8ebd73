P02 placement with scan clocks fixed
====================================

``make layout THREADS=8`` at commit 90370cd ran from the netlist to detailed
placement in 21 s, with all mode checks and the floorplan check passing. The
picture is ``p02_placed.png``.

.. list-table::
   :header-rows: 1

   * - Clock group (``func``, slow corner, ideal clocks)
     - Worst slack (ns)
   * - ``core_clk``
     - -1.68
   * - ``out_clk``
     - -0.43
   * - ``out_phase``
     - 3.00
   * - ``adc_clk``
     - 3.49
   * - ``cmd_clk``
     - 19.57
   * - reset recovery
     - 0.93

TNS was -10.28 ns in ``func`` and -10.50 ns in ``mbist``. Global routing found
no overflow (Metal2 6.4%, Metal3 6.5%, Metal4 9.3%, Metal5 9.2%).
Utilization of cells and macros over the core was 54.1%.

The worst ``core_clk`` path runs from a channel's aperture gate register into a
partial product of its multiplier:

.. code-block:: text

   u_core.gen_channel[1].u_channel.gate$_DFFE_PN0P_/Q   0.871
   _33394_/Y (sg13g2_inv_1)    0.179 pF  slew 1.123   2.164
   _33750_/Y (sg13g2_nand2_1)  0.183 pF  slew 1.775   4.038
   _33755_/X (sg13g2_xor2_1)   0.168 pF  slew 2.170   6.246
   ...partial_odd[32]$_DFF_PN0_/D                      9.782
   slack (VIOLATED)                                   -1.684

Small gates drive nets of about 0.18 pF, roughly a millimetre of wire. The
picture shows the cause: quad 0's echo SRAM pins face the north band, but
the placer put most of the quad's logic in the centre band and left the north
and south bands nearly empty, so the read data crosses the rows in long
unbuffered nets. The next run places each quad's logic in its band and
repairs slew and setup after placement.

The ``out_clk`` figure comes from ideal clocks, which leave out the forwarded
clock's own pad delay, and is judged after the clock tree.
