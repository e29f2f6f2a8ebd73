S01 first synthesis
===================

The first synthesis of the full RTL at 8.695 ns sized the apodization
multipliers. It ran ``make synth`` at commit 90370cd with both values of
``MULTIPLIERS``, at the slow corner, in 4 to 6 s at 4 threads. The log
excerpts are kept with the tool notes.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Cells
     - Without buffers and ties
     - Registers
     - Cell area (um2)
     - Worst slack (ns)
   * - 16
     - 29,822
     - 28,723
     - 5,784
     - 510,192
     - -0.13
   * - 8
     - 24,221
     - 23,157
     - 5,512
     - 447,626
     - -0.99

With 16 multipliers the count comes nearest the planned 32,000, so 16 stays
the default. The plan's size table is kept, because 29,822 cells is within 7%
of it. With 8 multipliers each multiplier serves two channels through an
operand select, which costs about 0.9 ns.

The worst path at 16 runs from the adder tree's carry word into the frame
result register (-0.13 ns, ideal clocks, wires estimated by fanout). The
synthesis estimate of the layout also flags the ``rst_n`` release into the
falling-edge ADC capture flops through the scan reset bypass (-0.24 ns), which
the functional constraints remove by case analysis on ``test_mode``.

The full RTL before the channel FIFO was deepened measured 4.005 core cycles
per set in the workload run. One idle frame followed every third line, where a
streamed table write fell on the next line's table reads. A fifth FIFO entry
lets the refill run a frame ahead and gives 3.999, for about 1,550 cells
(review row R19).
