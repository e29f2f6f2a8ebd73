R15 first clean rebuild of four levels
======================================

Run R15 built commit 31d8526 from a clean clone into an empty folder, with an
empty home folder, by ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. It
tried the new ``make signoff``, which signs off release 1.1, builds the three
ECO layouts in turn and then signs them off side by side, three at a time,
each with a third of the cores (5 of 15).

It took 129 minutes, 9.1 GB for one process at most. Release 1.1's layout
and sign-off took 37 minutes, the three ECO layouts with their GDS 39 more,
and the three sign-offs side by side the last 53.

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
     - SIGNOFF PASS, 30 passed
     - +0.350
     - +0.110
     - 110.43
     - 42,462
   * - ``whitebeam-eco3``
     - none: the process was killed for lack of memory
     - -
     - -
     - -
     - -

The kernel ended the sign-off of ``whitebeam-eco3`` 40 minutes into the
side-by-side step (``Out of memory: Killed process 11657 (python3)``, 8.0 GB
resident). At that time the working build also ran a whole sign-off of the
same level and the GDS stages of its second trial (run R14). Run R16 ran out
of memory in the same step with nothing else running, so three sign-offs side
by side do not fit in 47 GB, and commit 39fa09e runs two at a time.

The level's layout at this commit also carries the anchor pin faults that run R14 found in its first trial, which commit 4264cc2
mends, so its sign-off would have failed routing and DRC in any case.

The release 1.3 layout (``build/eco2/final.def``) equals run R13's byte for
byte. Run R16 rebuilds from commit 2869a56.
