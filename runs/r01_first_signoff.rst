R01 first routed layout and whole sign-off
==========================================

The flow now runs from the placed layout to a routed, filled and sealed GDS
with ``make route THREADS=8``, and ``make signoff`` runs the whole sign-off
on it. The first whole run (commit 29c726f, in build/signoff/whole) failed
three checks. Two were mended in commit 9aecaa1, and ``--only
slack,electrical,routing`` (build/signoff/route3) then passed all three.

Stage run times at 8 threads, for about 44,500 placed cells:

=================  ======
Stage              Time
=================  ======
9_tree             10 s
9_cts              14 s
10_global_route    29 s
11_detail_route    17 s
11_repair          11 s
12_finish          1 s
GDS merge          4 s
seal ring          4 s
fill               479 s
=================  ======

Causes and fixes
----------------

The routing check could not run its rule check, because the router checker
stops on a port with two pins (``DRT-0302 Unsupported multiple pins on bterm
adc_clk``). The pad ring leaves each signal port one pin on the pad and one
on the bond pad, both on TopMetal2, so the same check also failed
``top_layer`` with 78 nets above Metal5. The finish stage now gives each
signal port one pin on Metal5 over its pad's pin.

The electrical check found seven SRAM BIST enable pins over their 1 ns slew
limit (worst ``u_echo_4.u_sram/A_BIST_EN`` 1.262 ns at the slow corner) and,
after the first fix, one BIST capture output over its load limit (307.2 fF
against 300). The estimates of global routing put these nets far inside the
limits. The enables are constant in every mode, so the timer gives them no
slew at all, while sign-off judges them without case analysis. A routed
repair stage now reads the extracted wires, mends hold, frees the test ports
of their case analysis and repairs slew and load with a 15% margin, and
routes the changed nets again. The same stage mended a hold miss into an echo
SRAM write input (-0.118 ns on ``u_echo_4.u_sram/A_DIN[4]``), which the
extracted wires showed after the repair on global routes.

The record check fails because runs/signoff.csv has no row for whitebeam.
It needs a run with ``--record``, which is left to the integrator.

Before and after
----------------

==============================  ======================  ======================
Figure                          First whole run         After the fixes
==============================  ======================  ======================
Verdict                         FAIL                    slack, electrical and
                                                        routing pass
Setup slack, slow corner        0.951 ns                0.783 ns
Hold slack, worst corner        0.014 ns (fast)         0.083 ns
Electrical items failing        3 of 28                 0 of 28
Routing items failing           2 of 6                  0 of 6
Router violations               0                       0
Antenna violations              0                       0
Utilization                     55.8%                   55.9% (own check)
Wire length                     2.99 m                  3.08 m
==============================  ======================  ======================

Lines from the first whole run::

    FAIL  routing      4 of 6 items passed, 535 s
            error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk
            fail top_layer: 78 nets above Metal5
    FAIL  electrical   25 of 28 items passed, 109 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_echo_4.u_sram/A_BIST_EN 1.262 ns (at most 1)
    PASS  drc          3 of 3 items passed, 3290 s
            note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          23 of 23 items passed, 1192 s
    PASS  ir           2 of 2 items passed, 584 s
    SIGNOFF FAIL whitebeam (not signed off): 27 passed; failed: routing, electrical, record

Other figures of the first whole run: power 110.4 mW, static drop 4.60 mV on
VDD (0.38%) and 3.79 mV on VSS, clock latency 3.80 ns, clock skew 0.59 ns,
port skew 0.49 ns, density clean after fill.

Open
----

* The whole sign-off on the layout after the fixes is run R02.
* The fast-corner hold margin into the echo SRAM write inputs is thin (0.014
  ns in the first run, 0.083 ns after the routed repair).
* Global routing exceeds the capacity that the layer adjustments leave on
  645 gcell edges, by 1,051 tracks, mostly on Metal2, though every edge still
  has free tracks and detailed routing ends with no violation.
* The own clock check fails: at the slow corner the core_clk registers
  spread 0.53 ns from their mean and the adc_clk registers 0.52 ns, against
  the 0.3 ns it allows, mostly the falling-edge registers. At the fast corner
  one SRAM clock pin runs only 0.29 ns ahead of the registers.
* The SRAM pins carry 3,779 diodes that sign-off does not judge, and the
  stricter antenna deck for SRAM pins has not been run.
