R16 empty marker ECO from a clean rebuild
=========================================

Run R16 built commit 2869a56 from a clean clone into an empty folder, with an
empty home folder, by ``make signoff SIGNOFF_FLAGS=--record THREADS=8``,
starting at 00:13 UTC. It rebuilt release 1.1, the hold recovery ECO, the
output shift ECO and the empty marker ECO, signed off release 1.1 and then
the three ECO levels side by side, three at a time. It took 135 minutes, and
make ended with status 2 because of the killed sign-off below.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Placed cells
   * - ``whitebeam``
     - SIGNOFF PASS, 29 passed
     - +0.361
     - +0.110
     - 110.51
     - 43,946
   * - ``whitebeam-eco``
     - SIGNOFF PASS, 30 passed
     - +0.361
     - +0.111
     - 110.23
     - 41,496
   * - ``whitebeam-eco2``
     - none: the process was killed for lack of memory
     - -
     - -
     - -
     - 42,462
   * - ``whitebeam-eco3``
     - SIGNOFF PASS, 30 passed, with ``--record``
     - +0.350 (goal +0.34)
     - +0.110 (goal +0.10)
     - 110.45 (goal 111.0)
     - 42,462 (goal 42,462)

The three sign-offs side by side held about 42 GB at their DRC step. The
kernel ended the output shift ECO's sign-off (``make[1]: *** [...]
eco2-signoff-run] Killed``) 25 minutes into that step. The OOM scores of the
two lower ECO levels' sign-offs had been raised by hand, so that the kernel
would end one of them before the empty marker ECO's; run R15 had signed that level off from a clean build of the same
files, and R16's release 1.3 layout equals R13's and R15's byte for byte
(``build/eco2/final.def`` sha256 4bfc1feb). Commit 39fa09e signs off two
levels at a time.

The empty marker ECO's stages in R16:

.. code-block:: text

   cones: 60 spare flip-flops left out of build/eco2/final.v
   cones: new register u_core.u_command_dispatch.empty_marker$_DFFE_PN0P_ on spare spare_22_sdfrbpq_1
   cones: new register u_core.u_line_control.pending_empty_marker$_DFFE_PN0P_ on spare spare_23_sdfrbpq_1
   cones: changed u_core.u_line_control.window_drop$_DFF_PN0_/D
   splice: 18 nets routed whole and 10 branches added to kept nets in build/eco3/4_splice.def,
     9 shapes that the kept wiring already had left out, 2 branches joined through a kept via
   eco finish: 0 design rule violations around the changed nets
   cones: every endpoint has the same function in both netlists, and no register is added

Its ``final.def`` equals the second trial of run R14 byte for byte (sha256
cfd0f157). The level's sign-off passed every check: routing 6 of 6, DRC with
the kit's extra rules 3 of 3, LVS 23 of 23, frozen 13 of 13 (0 cells added,
removed, resized or moved, 28 nets rerouted), ``equiv``, ``rtl``, ``gatesim``
24 of 24, mutants 26 of 30 and 18 of 20, static drop VDD 4.74 mV (0.40%) and
VSS 3.91 mV (0.33%), and the four goals. The drop maps are
``runs/r16_ir_vdd.png`` and ``runs/r16_ir_vss.png``, and
``runs/r16_marker.png`` marks the used spares (red) and the new wires
(yellow). The ``--record`` added the level's rows to ``runs/signoff.csv``.

Not run on this build: the release run of ``whitebeam-eco3`` and ``make
release-checks-eco3``. The release checks ran once in the working build on
the same layout (21 passed, 0 failed), with the drop maps of run R14's first
trial.

Commits aa2744a and 219bcf7 came after this run. They change only the finish
stage's own checks (``check_route`` counts the violations, and the design
rule box also covers the pins of the kept nets that gained a branch). ``make
eco3`` rerun on them in the working build gives the same ``final.def``
(sha256 cfd0f157); no sign-off was run on them.
