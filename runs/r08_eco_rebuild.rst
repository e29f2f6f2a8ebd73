R08 hold recovery ECO from a clean rebuild
==========================================

Run R08 cloned the repository into an empty folder, linked an empty build
folder, and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an
empty ``HOME``. The base stages and the whole sign-off of release 1.1 ran at
commit 0c4ee47. That make went on into the ECO of the same commit, which was
stopped once commit 3806a22 had raised the ECO's margin (see run R07), and
``make eco-signoff SIGNOFF_FLAGS=--record THREADS=8`` then ran the ECO and
its sign-off in the same build at 3806a22. The two commits differ only in
``eco/`` and in the ECO's goal, so the layout of release 1.1 is that of one
clean rebuild. Both levels give SIGNOFF PASS and both wrote their rows of
``runs/signoff.csv``.

An earlier attempt ran with ``HOME`` unset rather than empty, and Magic
crashed in the sign-off's LVS extraction of release 1.1 (exit -11) right
after reading its start-up files. With ``HOME`` set to an empty folder, as
CI has it, the extraction passes.

.. code-block:: text

   SIGNOFF PASS whitebeam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   (record: 17 figures were written to runs/signoff.csv, equal to those of R05)

   PASS  electrical   28 of 28 items passed, 89 s
   PASS  slack        63 of 63 items passed, 97 s
   PASS  frozen       8 of 8 items passed, 180 s
   PASS  lvs          23 of 23 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS whitebeam-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's DRC runs the kit's extra rules too (``decks.extra_rules = true``)
and finds no marker beyond the 1,071 that the sign-off does not count, where
a bond pad meets its pad cell. The frozen check reports 524 cells removed,
80 resized, none added or moved, and 1,227 nets routed again. The 1,926
removed diodes are not among the 524 removed cells that it counts.

ECO stages
----------

.. code-block:: text

   recover: 1895 hold cells
   recover: round 1 removed 196 hold cells, 593 wait
   ...
   recover: round 8 removed 0 hold cells, 0 wait
   recover: 524 hold cells removed
   recover: 80 hold cells resized
   recover: 1926 diodes removed, 1889 kept
   eco route: 0 violations in build/eco/reports/eco_drc.rpt, 0 antenna nets
   eco check: func_fast hold 0.110 ns, setup 2.405 ns

The stages took 204 s, 1 s, under 1 s and 9 s, and the fill of the GDS 527 s.
Five hold cells were put back because their removal broke the slew, load or
setup share of their driver.

.. list-table::
   :header-rows: 1

   * - Cells by kind and endpoint class of their worst hold path
     - Release 1.1
     - Release 1.2
     - Downsized
   * - Hold buffers, echo SRAM read pins
     - 55
     - 21
     - 2
   * - Hold buffers, echo SRAM self-test write pins
     - 10
     - 8
     - 0
   * - Hold buffers, table SRAM pins
     - 10
     - 6
     - 0
   * - Hold buffers, register pins
     - 1,037
     - 1,008
     - 9
   * - Delay cells, echo SRAM read pins
     - 293
     - 42
     - 25
   * - Delay cells, echo SRAM self-test write pins
     - 27
     - 8
     - 6
   * - Delay cells, table SRAM pins
     - 20
     - 1
     - 6
   * - Delay cells, register pins
     - 443
     - 277
     - 32
   * - Diodes on nets that reach an SRAM
     - 1,870
     - 1,870
     -
   * - Diodes on other nets
     - 1,945
     - 19
     -

The counts come from ``make eco-report`` (``eco/hold_cells.py``), which
classes each hold cell by the endpoint of its worst hold path before the
ECO. A delay cell that became ``sg13g2_buf_1`` counts as a hold buffer
afterwards (26 cells), so the release 1.2 column of the buffers holds them.
No hold path of any class ends at an output port.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (R08)
     - Release 1.2 (R08)
   * - Setup, worst mode and corner
     - +0.3614 ns
     - +0.3611 ns
   * - Hold, worst mode and corner
     - +0.1103 ns
     - +0.1108 ns
   * - Power of the virus window, typical corner
     - 110.51 mW
     - 110.23 mW
   * - Placed cells
     - 43,946
     - 41,496
   * - Cell area
     - 718,455 um2
     - 699,941 um2
   * - Utilization
     - 55.9%
     - 55.5%
   * - Wire length
     - 2,934,931 um
     - 2,915,853 um
   * - VDD drop, typical corner
     - 4.74 mV (0.40%)
     - 4.72 mV (0.39%)
   * - Sign-off clock skew, port skew
     - 0.398 ns, 0.226 ns
     - 0.394 ns, 0.226 ns

The power falls by 0.28 mW, most of it internal power of the removed delay
cells. The worst setup path is still the core reset's release into the
falling-edge register ``u_core.u_output_formatter.half_data[0]`` (recovery),
0.3 ps less than in release 1.1. The next path, from
``u_core.gen_pair[7].u_echo_reader.sample_odd[1]`` into its apodization
partial sum, lost 0.05 ns (0.446 to 0.395 ns) to a longer wire beside a
rerouted net on its two ``sg13g2_inv_1`` repeaters. The worst hold endpoint
is the self-test register scan input ``u_bist.g_check[7].captured[31]``
(SCD), which the ECO does not touch.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func`` and ``mbist``
     - 0.361
     - 1.705
     - 2.427
     - 0.199 (0.399)
     - 0.220 (0.219)
     - 0.111 (0.110)
   * - ``shift``
     - 2.374
     - 5.155
     - 6.567
     - 0.192 (0.399)
     - 0.220 (0.219)
     - 0.111 (0.110)

Sign-off figures of release 1.2 in ns, release 1.1 in brackets where they
differ. TNS is 0 in every mode and corner.

Endpoint classes
----------------

The flow's routed report, on its own nominal extraction, at the slow and
fast corners. The typical corner is timed by the sign-off only.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup SRAM read
     - Setup SRAM write
     - Setup registers
     - Hold SRAM read
     - Hold SRAM write
     - Hold registers
   * - ``func`` slow
     - 5.731 (1.679)
     - 5.274 (5.271)
     - 0.473
     - 0.454
     - 0.579
     - 0.291 (0.402)
   * - ``mbist`` slow
     - 4.058 (1.679)
     - 2.217 (2.190)
     - 0.473
     - 0.454
     - 0.575 (0.579)
     - 0.291 (0.402)
   * - ``func`` fast
     - 7.303 (5.763)
     - 7.093 (7.092)
     - 2.479 (2.480)
     - 0.172
     - 0.238
     - 0.115 (0.114)
   * - ``mbist`` fast
     - 6.603 (5.642)
     - 5.797 (5.786)
     - 2.479 (2.480)
     - 0.172
     - 0.186
     - 0.115 (0.114)

Release 1.1 in brackets where it differs. The SRAM read-port setup at the
slow corner is back above 3.0 ns in both modes, from 1.68 ns. The worst SRAM
write pin in ``mbist``, ``u_table_2`` ``A_BIST_DIN[30]`` at 2.22 ns, is the
self-test's data broadcast from ``u_bist.data_even`` to the twelve SRAMs
through 17 repeaters and one hold cell that its echo SRAM loads need, so the
ECO cannot win it back. The output ports keep 2.071 ns of setup and 3.385 ns
of hold as before.

The echo SRAM write pins whose worst hold path at the fast corner passes a
hold cell (``eco/report_write_pins.tcl``, each layout on its own sign-off's
extraction): none of the 280 timed functional write pins before and after,
and 314 of the 344 self-test write pins before and 305 after, with their
worst hold at 0.163 and 0.162 ns. Nine of them no longer pass a hold cell.

Correlation
-----------

``make eco-report`` compares the ECO's own hold timing with the sign-off's,
endpoint by endpoint, where the sign-off reads less than 1 ns:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Endpoints
     - Sign-off minus ECO
   * - Release 1.1, on the sign-off's extraction
     - 90,983
     - -0.022 to +0.061 ns, mean +0.001 ns
   * - Endpoints that the ECO changed, foretold before routing
     - 3,237
     - -0.137 to +0.131 ns, mean -0.004 ns
   * - The same, where the sign-off reads under 0.3 ns
     - 624
     - -0.049 to +0.050 ns, mean -0.005 ns
   * - Release 1.2, on the check stage's extraction
     - 92,424
     - -0.038 to +0.057 ns, mean -0.002 ns

The 0.08 ns margin of the removal rule covers the touched endpoints that end
near the bound (at most 0.049 ns foretold too high). The larger differences
lie at the slow corner on endpoints with about 1 ns of slack, where the
estimated wires of the merged nets count more, and none of them comes near
the bound. The sign-off does not time 1,380 endpoint and mode pairs that the
ECO times, all of them removal checks at self-test registers in ``shift``.

Not run
-------

Parasitics and timing at the maximum and minimum RC corners other than the
sign-off's capacitance factors, and any check of the ECO's timing at the
typical corner by endpoint class. The flow's routed report has no typical
corner.
