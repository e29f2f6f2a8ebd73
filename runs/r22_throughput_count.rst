R22 throughput with the testbench's corrected count
===================================================

The locked testbench now counts the frame of the last measured sample as
well. Before, it divided the core cycles between the frames of the first and
the last measured sample by the number of samples, so N back-to-back samples
over N - 1 intervals read 4 (N - 1) / N, and one set per frame of four core
cycles read 3.997. Run R22 copied the testbench at commit 9d49ce3 and ran
``signoff run signoff/<level>.toml --only lock,design,bench --record -j 4``
on each of the five levels, which renewed the bench figures in
``runs/signoff.csv`` (commit 318a169). Every lock check passed, and
``signoff lock`` gave LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - ``bench_cycles``
     - ``bench_cycles_per_set`` before
     - R22
   * - ``whitebeam``
     - 18,001
     - 3.997
     - 4.000
   * - ``whitebeam-eco``
     - 18,001
     - 3.997
     - 4.000
   * - ``whitebeam-eco2``
     - 18,001
     - 3.997
     - 4.000
   * - ``whitebeam-eco3``
     - 18,001
     - 3.997
     - 4.000
   * - ``whitebeam-f130``
     - 20,605
     - 3.997
     - 4.000

The workload prints ``1209 samples and 0 idle frames`` on every level. On the
130 MHz grade the locked workload run, which plays at release 1.4's ADC clock,
reads 4.496 with 150 idle frames (4.493 before).

The plan argued the fifth entry of each channel's delay FIFO with 4.005 and
3.999 cycles per set, measured under the old count on an earlier workload of
125-depth lines. That workload no longer builds, so the same workload run was
repeated in the simulator on a scratch copy of commit 9d49ce3's RTL with four
entries and a refill threshold of two: ``1209 samples and 2 idle frames``,
4.007 cycles per set, against 4.000 with five entries in the same setup. The
scratch copy is not part of the project. The review's estimate of 4.08 to
4.11 cycles per set for lines without header prefetch cannot be measured on
the current RTL, and the review row now argues without it.
