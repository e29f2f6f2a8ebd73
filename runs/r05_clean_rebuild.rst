R05 falling-edge echo writes, SRAM gaps opened to global routing
=================================================================

Run R05 rebuilt every result from a fresh clone of commit 4d1db1c into an
empty build folder with ``THREADS=8``: synthesis, layout, clock tree,
routing, fill, seal ring and GDS with ``make route``, then ``make signoff
SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``, and ``make
release-checks`` on the same build. The routed DEF is byte for byte the one
that the flow gave in the working build before the clone. Commit d733390
later tidied the clock tree script, and its tree stage gives a database
byte-identical to R05's. The whole sign-off
took 21 minutes, ``make route`` 14 minutes.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 120 s
   PASS  clocks       33 of 33 items passed, 194 s
   PASS  gatesim      22 of 22 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 264 s
   PASS  ir           2 of 2 items passed, 320 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  lvs          23 of 23 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1281 s
   SIGNOFF PASS whitebeam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three changes separate R05 from R03.

Echo write hold. In R03 the echo SRAMs' port A took the rising edge of
``adc_clk`` at the same time as the registers that write it, within 0.01 to
0.09 ns at the fast corner, while the SRAM asks for 0.37 ns of hold there.
Every write path therefore needed 0.28 ns or more of delay beyond the
register's clock-to-output, and 115 write pins sat behind a hold buffer
(worst ``u_echo_5`` ``A_DIN[1]``, +0.102 ns through an ``sg13g2_dlygate4sd3``).
The clock mux already took both inputs at the clock roots, so no tap could
bring the write clock earlier. The RTL now feeds ``adc_clk`` to the mux
through an inverter, so each write lands half a cycle after the rising edge
that launched it. The self-test leg on ``core_clk`` is unchanged.

Congestion. Global routing took 0.65 of the Metal2 tracks everywhere,
including the cell-free 21.6 um gaps between the SRAMs, through which every
vertical wire across a row pair must pass. Metal2 now takes 0.3, and every
area outside the SRAM rows' placement blockages takes a further 0.5, which
keeps 0.65 where cells need Metal2 for pin access. The blockages are widened
by 10 um, because the first trial cut the gcells at the gaps' mouths as cell
areas and left 13 tracks over the whole capacity there.

Clock gates. The first layouts with the inverter failed the own clock check:
the 32 registers behind channel 0's header gate arrived 0.34 ns after the
``core_clk`` mean at the slow corner. An SRAM read tap had been hung on the
leaf of two ``sg13g2_buf_1`` that feeds that gate. The clock tree script now
moves every clock gate whose registers lie more than 0.1 ns from their
clock's mean once the SRAM taps are in place (15 of 204 gates in R05), and
the SRAM read taps aim 1.0 ns ahead of the registers instead of 0.8 ns.

Trial layouts
-------------

Each trial ran the flow from the clock tree to the routed report in the
working build, then the own clock check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``core_clk`` spread, slow and fast (ns)
     - Least SRAM read advance, fast (ns)
     - Setup, slow (ns)
   * - 1
     - inverter, Metal2 region cut
     - 0.343 (fails), 0.116
     - 0.366
     - 0.605
   * - 2
     - gates moved beyond 0.15 ns, before the SRAM taps (none moved)
     - 0.343 (fails), 0.116
     - 0.366
     - 0.605
   * - 3
     - taps only on nets driven by a cell of size 4 or more, gates beyond 0.1 ns
     - 0.204, 0.072
     - 0.292 (fails)
     - 0.569
   * - 4
     - as 3, taps corrected in up to three rounds
     - 0.209, 0.079
     - 0.305
     - not read
   * - 5
     - SRAM tap buffers beside the SRAMs, fed by long wires from the tree
     - not routed: 89 gates moved, taps up to 0.48 ns late
     -
     -
   * - 6
     - as 1, gates moved after the SRAM taps, before their correction
     - 0.379 (fails), 0.130
     - 0.305
     - 0.407
   * - 7
     - as 6, gates moved after the correction, then corrected
     - 0.247, 0.202
     - 0.303
     - 0.235
   * - 8 (R05)
     - as 7, SRAM read taps aimed 1.0 ns ahead
     - 0.216, 0.103
     - 0.317
     - 0.473

The correction rounds of trial 4 did not settle, because a corrected tap
buffer moves to its new driver and takes a new wire with it. Trials 3 to 5
were set aside, and trial 8 became R05.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R05
   * - Setup WNS, worst mode, slow corner
     - +0.689 ns
     - +0.361 ns
   * - Hold WNS, worst mode, fast corner
     - +0.101 ns
     - +0.110 ns
   * - Echo functional write pins (280 timed) whose worst hold path has a hold
       buffer or delay cell, fast corner
     - 176
     - 0
   * - Worst hold on those pins, fast corner
     - +0.102 ns
     - +9.924 ns
   * - Echo self-test write pins (344) whose worst hold path has a hold buffer
       or delay cell, fast corner, ``mbist``
     - 330
     - 314
   * - Worst hold on those pins
     - +0.177 ns
     - +0.163 ns
   * - Hold buffers, all
     - 1,963
     - 1,743
   * - Clock tree cells (tree, tap and SRAM clock buffers)
     - 1,706
     - 1,615
   * - ``core_clk`` spread from the mean, slow and fast (own check)
     - 0.248 ns, 0.163 ns
     - 0.216 ns, 0.103 ns
   * - ``adc_clk`` spread from the mean, slow and fast
     - 0.275 ns, 0.106 ns
     - 0.170 ns, 0.061 ns
   * - Least SRAM read clock advance, fast
     - 0.356 ns
     - 0.317 ns
   * - Sign-off clock skew and port skew, slow
     - 0.454 ns, 0.291 ns
     - 0.398 ns, 0.226 ns
   * - Global route overflow over the adjusted capacity
     - 2,674 tracks on 1,101 edges
     - 23 tracks on 9 edges
   * - Power of the virus window, typical corner
     - 109.7 mW
     - 110.5 mW
   * - Placed cells, utilization
     - 44,099, 55.8%
     - 43,946, 55.9%

The hold paths were counted by a timing session on each build with the
sign-off's fast-corner extraction. The pins are the echo SRAMs' ``A_DIN``,
``A_ADDR``, ``A_WEN`` and ``A_MEN`` in ``func`` (the 64 data bits that are
tied low are not timed) and their ``A_BIST_*`` twins in ``mbist``.

Timing by mode and corner
-------------------------

Sign-off figures (ns); TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - 0.361
     - 1.705
     - 2.427
     - 0.399
     - 0.219
     - 0.110
   * - ``shift``
     - 2.374
     - 5.155
     - 6.567
     - 0.399
     - 0.219
     - 0.110
   * - ``mbist``
     - 0.361
     - 1.705
     - 2.427
     - 0.399
     - 0.219
     - 0.110

Worst slack by endpoint class from the flow's routed report (ns):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup SRAM pins
     - Setup registers
     - Setup output ports
     - Hold SRAM pins
     - Hold registers
     - Hold output ports
   * - ``func`` slow
     - 1.679 (``u_echo_0`` ``B_MEN``)
     - 0.473
     - 2.071
     - 0.454 (``u_echo_3`` ``B_ADDR[4]``)
     - 0.402
     - 4.167
   * - ``func`` fast
     - 5.763
     - 2.480
     - 3.699
     - 0.172 (``u_echo_3`` ``B_ADDR[4]``)
     - 0.114
     - 3.385
   * - ``mbist`` slow
     - 1.679
     - 0.473
     - 2.071
     - 0.454
     - 0.402
     - 4.167
   * - ``mbist`` fast
     - 5.642 (``u_table_0`` ``A_BIST_MEN``)
     - 2.480
     - 3.699
     - 0.172
     - 0.114
     - 3.385
   * - ``shift`` slow
     - 16.015
     - 4.512
     - 2.476
     - 0.454
     - 0.402
     - 6.101
   * - ``shift`` fast
     - 18.225
     - 7.625
     - 6.600
     - 0.172
     - 0.114
     - 2.364

The worst setup path is still the core reset's release into the
falling-edge register ``u_core.u_output_formatter.half_data[0]`` (recovery,
half a cycle), launched by ``u_core_reset_sync.stage_second`` at 2.41 ns and
dominated by the reset tree (arrival 5.61 ns). It lost 0.33 ns against R03
because the falling-edge registers now arrive 0.15 ns before the rising-edge
mean at the slow corner and the synchronizer 0.12 ns after it. The SRAM
read-port inputs keep 1.68 ns of setup, down from 3.19 ns, because the hold
repair after the tree gave them longer chains of delay cells: the path from
``u_core.gen_pair[0].u_echo_reader.read_enable`` to ``u_echo_0`` ``B_MEN``
passes seven ``sg13g2_dlygate4sd3_1`` (R03: four on the worst such path),
yet it has 1.86 ns of hold slack at the fast corner once routed. At the tree
stage the estimates placed the SRAM read taps up to 0.73 ns later than
routing did, so the repair saw hold misses on these pins that the routed
layout does not have.
The worst hold path at the fast corner ends at a scan input of a self-test
register (``u_bist.g_check[7].captured[31]``, SCD).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist to the RTL
     - equivalent, with ``test_scan_en`` and ``test_mode`` held low
   * - Scan shift through all eight chains
     - pass: 844, 845, 845, 845, 845, 845 (``core_clk``), 277 (``adc_clk``),
       438 (``cmd_clk``) flip-flops
   * - No control output unknown after reset
     - pass, RTL and both netlists
   * - Utilization
     - 55.9%
   * - Clock check
     - pass at both corners
   * - Self-test on all twelve SRAMs, final netlist
     - pass in the sign-off's gate-level run of ``test=mbist``; the
       stuck-cell runs flag the right SRAMs
   * - Read address to output pins
     - 9 core cycles, at most 16 allowed
   * - Virus items on the final netlist
     - 5 of 5 pass, 63.3% of the net bits toggle in the window
   * - Strict antenna deck
     - 0 markers (``r05_antenna_strict.txt``)
   * - Hand-off views read back
     - pass: models against flat timing within 0.015, 0.005 and 0.002 ns over
       473 arcs a corner (tolerance 0.02 ns), both netlists load, the pin
       list matches the interface, and each check fails on a bad input

IR drop
-------

The drop maps are ``r05_ir_vdd.png`` and ``r05_ir_vss.png``, computed by the
sign-off at the typical corner for 83.2 mW of core power with a 1.20 V
supply. VDD drops at most 4.74 mV (0.40%) at (1370, 1108) um and VSS 3.91 mV
(0.33%) at (1158, 1368) um, against 1.6%. The maps show the same broad band
across the centre as in R03, with no local hot spot, so no grid or tree fix
followed.

Congestion
----------

Global routing now exceeds the adjusted capacity by 23 tracks on 9 gcell
edges (``r05_congestion.png``, ``r05_congestion.txt``), all on Metal2, at
most 4 on an edge. All but one of those edges lie at the mouths of the gaps
on the south side of the upper row pair, where the gaps' wires fan out into
the centre band, whose Metal2 is cut to 0.65. No edge is over its whole
capacity, and detailed routing ends with 0 violations.

Not run or open
---------------

* The kit's extra DRC rules were not run, as at R03.
* Self-test writes still rest on hold buffers and delay cells (314 of the
  344 ``A_BIST_*`` pins). Their ``core_clk`` leg starts at the clock root and
  still runs only about 0.1 ns ahead of the self-test registers at the fast
  corner. The falling edge cannot serve them, because the broadcast from the
  one sequencer to twelve SRAMs keeps 3.1 ns of setup at the slow corner in
  ``mbist``, less than the half period of 4.35 ns that it would lose.
* The mutant check catches 26 of 30 drawn mutants, at its bar of 26, since
  one mutant moved onto the new inverter (see ``tb/README.rst``).
* The SRAM read taps still land up to 0.25 ns behind their aim once routed,
  and the correction of a tap moves its buffer and wire, so the correction
  runs once. Their estimates at the tree stage are later still, up to
  0.73 ns, and the hold repair that follows puts delay cells on SRAM
  read-port inputs that the routed timing shows are not needed (see the
  worst setup paths above). No ECO removes them yet.
