R14 empty marker ECO trials
===========================

Run R14 is the bring-up of the empty marker ECO (release 1.4) in the working
build folder, whose release 1.1, release 1.2 and release 1.3 layouts are
those of run R13 byte for byte. The stages ran at commits 93da03a (first
trial) and 4264cc2 (second trial) with ``THREADS=8``. The figures below come
from the ECO's own stages and from one whole sign-off of level
``whitebeam-eco3`` on the first trial, which failed and signs nothing off.

Spare choice
------------

The first table tapped ``_20763_`` (the load enable of ``LINE_LENGTH``) and
``net4288`` (the accept of a line start). Both already drive 8 loads, and the
check stage stopped on the fanout limit of 8:

.. code-block:: text

   eco check: _44606_/Y is over a slew, capacitance or fanout limit
   eco check: rebuffer4288/Y is over a slew, capacitance or fanout limit

Their buffered copies ``net4319`` (7 loads) and ``net4294`` (5 loads) carry
the same functions and are tapped instead. A trial of the router with every
other net fixed found no access point on the output of cluster 22's MUX2
under the released wiring, so cluster 21's MUX2 takes the load mux of
``EMPTY_MARKER``.

A first routing trial moved each new pin of a kept net onto a scratch net
with the kept net's nearest pin, and held the kept net's wiring fixed. The
router then found no access point on those anchor pins, whose released wires
are fixed metal of another net in the scratch copy. The kept nets now stay
routed but loose in the scratch copy, and the splice takes only the branch.

Routed trials
-------------

Each trial routed 28 nets with no router violation: 8 new nets, 6 spare tie
nets, ``_23422_`` and two chain links routed whole, and 10 branches on kept
nets. The new wiring is 2.87 mm, on Metal2 to Metal4. ``signoff run --only
frozen`` passed each trial, 13 of 13 items, with 0 cells added, removed,
resized or moved and 28 nets rerouted.

The first trial's whole sign-off (55 minutes, 9.4 GB at most) failed three
checks:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 602 s
           fail rules/Cut_Short/Via1: 8 in .../violations.txt: clknet_leaf_101__00642_ at 1967.040 1203.720 um, ...
           fail rules/Cut_Short/Via2: 1 in .../violations.txt: u_command_fifo.read_payload[15] at 1695.360 1346.940 um
           fail rules/Metal_Spacing/Metal2: 1 in .../violations.txt: net1018 at 1843.200 1144.290 um
   FAIL  drc          3 of 5 items passed, 3343 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1843.20, 1144.29) in whitebeam
           fail rule/V1.a: 1 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm' at (1817.75, 1351.14) in whitebeam
   ERROR record       0 of 1 items passed, 0 s

Every fault lies at an anchor pin. Eight branches ended in a via equal to
one that the kept wiring already had there, which the checker reads as a cut
short. The branch of ``net4294`` put a second Via1 15 nm beside the kept one,
and the branch of ``net1018`` a second Via1 0.42 um along the pin, leaving a
Metal2 gap below the spacing rule. The record check fails because the level
had no row in ``runs/signoff.csv`` yet. Every other check passed, among them
``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``frozen``, ``lvs``, ``slack`` and
``goals``.

The splice now leaves out a branch shape that the kept wiring already has,
and joins a branch whose Via1 lands within 1 um of a kept Via1 through a
Metal2 wire to that via. The finish stage checks the design rules around the
changed nets with the router's checker and stops on a violation. On the
second trial it reports none:

.. code-block:: text

   splice: 18 nets routed whole and 10 branches added to kept nets in build/eco3/4_splice.def,
     9 shapes that the kept wiring already had left out, 2 branches joined through a kept via
   eco finish: 0 antenna nets
   eco finish: 0 design rule violations around the changed nets

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R13)
     - First trial, sign-off
   * - Setup slack, worst of all scenes
     - +0.350 ns
     - +0.350 ns (goal +0.34)
   * - Hold slack
     - +0.110 ns
     - +0.110 ns (goal +0.10)
   * - Power of the virus window
     - 110.43 mW
     - 110.45 mW (goal 111.0)
   * - Placed cells
     - 42,462
     - 42,462 (goal 42,462)
   * - Static IR drop, VDD
     - 4.74 mV
     - 4.743 mV
   * - Cone comparison, first run
     - -
     - 2 new registers on spares, 1 changed endpoint
   * - Own check, func_slow setup and func_fast hold
     - +0.283 and +0.110 ns
     - +0.283 and +0.110 ns

The second trial's own check gives the same slacks, and ``signoff run --only
routing,lvs,frozen`` on it passes routing (6 of 6 items), LVS (23 of 23)
and frozen (13 of 13). Its layout was not signed off whole in the working build. The mask list
of release 1.3's GDS against the second trial's names Metal2, Metal3 and
Metal4 (drawing and filler) and Via1, Via2 and Via3, and no other layer (193
s on 4 threads).
