R26 core ring space: the grade laid out again with its rings 5 um apart
==========================================================================

Run R26 rebuilt every layout in an empty working build (``make route``,
``make f115-route``, ``make f130-route``, then ``make eco``, ``make eco2``
and ``make eco3`` on the parasitics of a ``--only parasitics`` run of
``whitebeam``, all at ``THREADS=8``), measured the TopMetal2 space beside
wide lines on each level's GDS, laid the 130 MHz grade out again with its two
core rings 5 um apart (``make f130-route THREADS=8`` at commit f4f307f), and
signed the grade off with ``--record``.

The rule
--------

The kit's recommended rule TM2.bR asks 5.0 um between two TopMetal2 lines
where one is wider than 5.0 um and they run side by side over more than
50 um. The flow's core rings are 10 um wide and stand 2 um apart; along the
north and south sides they are TopMetal2. The kit's DRC deck, which the
sign-off runs, reported nothing: run by hand on the grade's layout with its
rings 2 um apart (table ``topmetal2``, flat mode, recommended rules on) it
gave 0 markers in 339 s, and on a sample of two 10 um lines 2 um apart over
200 um it gave 0 markers in flat, deep and tiled modes. The deck measures the
rule as a separation between all of TopMetal2 and its wide part, and KLayout
finds no separation between a layer and a part of itself: the same
separation written out on the sample gave 0 pairs, and a plain space check
gave 1.

``scripts/check_wide_space.py`` (``make wide-space``) measures the space
between the TopMetal2 shapes themselves, over runs of more than 50 um, and
keeps each pair of which one edge lies on a part wider than 5.0 um.
``make wide-space-fails`` sees it fail on the 2 um sample, on a GDS without
the top cell and on a missing GDS, and pass on the same lines 5 um apart. On
each level's GDS of this run:

.. code-block:: text

   release 1.1 (build/layout), 1.2 (build/eco), 1.3 (build/eco2),
   1.4 (build/eco3), 1.6 (build/f115/layout) and the grade before the mend:
     wide space: 275 TopMetal2 polygons, 215 parts wider than 5.0 um, 2 pairs under 5.0 um over more than 50.0 um
     wide space: FAIL rule/TM2.bR at (1363.44, 347.38), space 2.00 um over 2039.29 um
     wide space: FAIL rule/TM2.bR at (1363.44, 2381.78), space 2.00 um over 2039.29 um
   the grade with its rings 5 um apart (build/f130/layout):
     wide space: 275 TopMetal2 polygons, 215 parts wider than 5.0 um, 0 pairs under 5.0 um over more than 50.0 um
     wide space: PASS, no TopMetal2 space under 5.0 um beside a line wider than 5.0 um

The grade's new layout
----------------------

``f130/settings.tcl`` sets ``ring_space 5``. The inner ring stays 4.5 um
outside the core and the outer ring now lies 3 um nearer the pads, 13.4 um
inside the pad ring's inner edge (the rings' centre lines on the south side
at y = 338.38 and 353.38 um). Every stage ran again, since the settings file
is an input of each; the router reported 0 violations and 0 antenna nets
after detailed routing, repair and the routed ECO.

Sign-off
--------

``make f130-signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit f4f307f,
in about 50 minutes (DRC 2,861 s, LVS 1,303 s, side by side):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          23 of 23 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 2861 s
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitebeam-f130: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R25
     - Run R26
   * - Setup slack, worst of all modes and corners
     - +0.856 ns
     - +0.414 ns (recovery, ``u_core_reset_sync.stage_second`` to
       ``gen_pair[7].u_echo_reader`` ``read_address[3]``)
   * - Hold slack
     - +0.115 ns
     - +0.106 ns
   * - Power of the virus window
     - 124.48 mW
     - 124.51 mW (goal 125.0 mW)
   * - Static IR drop, VDD and VSS
     - 5.15 and 4.18 mV
     - 5.22 and 4.19 mV
   * - Placed cells
     - 42,696
     - 42,753
   * - Utilization
     - 55.70%
     - 55.68%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The frozen check (ports, pins, pin order, outline) passes against release
1.4's final DEF with the outer ring moved. The DRC check ran the kit's main
and extra rules and counted 0 markers, as in run R25.

Own checks
----------

``make release-checks-f130`` on this layout: 29 passed, 1 failed. The miss is
``f130-check-clocks``: ``core_clk`` registers spread 0.407 ns from their mean
at the slow corner, over the 0.30 ns bound (0.199 ns at the fast corner); the
pending row gives the new figure. ``wide-space`` and ``wide-space-fails``
pass, the strict antenna deck counts 0 markers, the pin list equals release
1.4's (96 of 96), and each SRAM's clock runs 0.94 to 1.31 ns ahead of its read
capture registers at the slow corner (0.38 to 0.56 ns fast). Spare clusters:
63, 693 cells with their tie cells, every standard cell within 176 um of one.

``flow/report_sram_pins.tcl`` on ``12_finish.odb``:

.. code-block:: text

   sram pins: echo  read               96 pins,    2 behind    2 delay cells, at most 1 in a chain
   sram pins: echo  write             344 pins,    0 behind    0 delay cells, at most 0 in a chain
   sram pins: echo  self-test read     88 pins,   29 behind   30 delay cells, at most 2 in a chain
   sram pins: echo  self-test write   344 pins,  207 behind  208 delay cells, at most 2 in a chain
   sram pins: table read and write    176 pins,   19 behind   19 delay cells, at most 1 in a chain
   sram pins: table self-test         176 pins,   70 behind   70 delay cells, at most 1 in a chain

On ``9_cts.odb`` and ``11_detail_route.odb`` the self-test write pins have
53 behind delay cells and the table self-test pins none; the hold repair on
the routed taps (``11_repair``) brings them to 197 and 70, and the routed ECO
to 207. Run R25's layout, rebuilt from commit 3245874 in a separate
folder (``final.def`` md5 ca7abf62, as recorded in run R25), counts 53 on
``9_cts.odb`` and 57 on ``12_finish.odb``:

.. code-block:: text

   sram pins: echo  read               96 pins,    7 behind    7 delay cells, at most 1 in a chain
   sram pins: echo  self-test read     88 pins,    9 behind   10 delay cells, at most 2 in a chain
   sram pins: echo  self-test write   344 pins,   57 behind   58 delay cells, at most 2 in a chain
   sram pins: table read and write    176 pins,   19 behind   19 delay cells, at most 1 in a chain

Before the routed repair the worst hold in ``mbist`` at the fast corner is
-0.010 ns, against +0.056 ns in run R25's layout, and the repair aims above
its margin; which pins fell under it, and why the new clock tree puts them
there, has not been looked into.

CI
--

``bash .ci/run`` on a fresh clone at commit f4f307f with an empty home:
27 passed, 0 failed, in about 8 minutes.

Pictures: ``r26_f130_routed.png`` and ``r26_f130_spares.png``.
