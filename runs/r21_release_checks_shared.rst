R21 releases 1.2 to 1.4 after the grade's changes
=================================================

Run R21 checked, in the working build at commit 5daa765, that the grade's
changes to the shared flow, sign-off settings and release checks leave
releases 1.2 to 1.4 as they were:

* ``make eco eco2 eco3 THREADS=8``: every ECO stage ran again, since the
  flow's settings that they read changed. The final DEFs equal the released
  ones byte for byte: release 1.2 sha256 46966643, release 1.3 4bfc1feb,
  release 1.4 cfd0f157, as in runs R13 and R17. Release 1.1's ``final.def``
  (b3faa0a6) and GDS had been rebuilt equal in the working build before the
  grade's flow commits (3ed6005 and ee8bb94).
* ``make release-checks-eco2 THREADS=4`` and ``make release-checks-eco3
  THREADS=4`` side by side, through the releases' shared definition.

.. list-table::
   :header-rows: 1

   * - Release checks
     - R21
     - Before the shared definition
   * - ``release-checks-eco2`` (release 1.3)
     - 17 passed, 1 failed
     - 18 passed (R13)
   * - ``release-checks-eco3`` (release 1.4)
     - 20 passed, 1 failed
     - 21 passed (R17)

The one failure in each list is the first check, the scan equivalence, and
it did not run: the two lists, started together, both brought release 1.3's
copy of the sources up to date and raced on its sum file.

.. code-block:: text

   rm: cannot remove 'build/eco2/source.sum.new': No such file or directory
   make[3]: *** [eco/shift/source.mk:20: build/eco2/source.sum] Error 1
   check: eco3-equivalence-scan FAILED in 0 s

Run alone afterwards, ``make eco2-equivalence-scan`` and ``make
eco3-equivalence-scan`` both end EQUIVALENT (exit 0), and release 1.3's
resynthesized netlist equals the one laid out. Every other check gives its
release's result as before: the scan shift of all eight chains with the
spares named and its failure test, xcheck, the clock and utilization checks,
the stuck-cell self-test, latency 9 core cycles and its failure test, the
virus activity and its items, the strict antenna deck (0 markers), the
hand-off and its checks, the spare lists and their failure tests, and
release 1.4's mask list and its failure test. The two lists are not to be
started together again; ``make release-checks`` of one release at a time is
the supported use.
