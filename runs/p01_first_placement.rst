P01 first placement
===================

The first run of the layout flow on the full netlist (RTL at 05acc8d) stopped
at the end of global placement. The mode check found 36 faults in ``shift``:
25 unconstrained endpoints and 11 registers that no clock reached. All came
from the 11 output registers of the output formatter, which run on
``out_phase``. That divided clock exists only in ``func`` and ``mbist``, and
the RTL had no scan-mode clock for them, so they could not shift either.

The same run, pushed past the check by hand for figures, gave at detailed
placement with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - ``core_clk`` worst (ns)
   * - ``func``
     - -7.38
     - -8.23
     - 1.11
   * - ``mbist``
     - -8.57
     - -16.81
     - 1.11

The -7.38 ns path ran from ``adc_data[7]`` through its scan tap into the
``cmd_clk`` chain's head, a path between two asynchronous clocks that only
scan mode uses. The -8.57 ns path was ``test_bist_done``, launched on
``core_clk`` and captured by ``out_clk`` half a core cycle later against a
7.5 ns output delay.

Fixes in the RTL (commit 90370cd):

* A clock mux selects ``core_clk`` for the output registers in ``test_mode``.
* ``test_bist_done`` leaves an ``out_phase`` register beside the bus.
* The scan taps gate the ADC pads with ``test_mode``, so no functional path
  reaches the chain heads.

Global routing showed no overflow (5.6 to 7.9% use on Metal2 to Metal5). The
macro rows set the core at 2,001 x 2,003 um, and the die is 2,733 um square.
