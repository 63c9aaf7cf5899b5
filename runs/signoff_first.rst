First whole sign-off runs
=========================

The partition was signed off by the sign-off command on its first routed
build (``signoff run signoff/ete_part.toml -j 8 --record``, 18 minutes).
An earlier whole run on the same layout, with the kit's extra DRC rules,
passed every check as well (DRC alone took 53 minutes) but ended FAIL
because the pending list still named checks that no longer failed, and
because the design file called the partition reset synchronous. The
partition resets asynchronously from a registered copy of its port, and the
file now says so.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        14 of 14 items passed, 27 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  placement    3 of 3 items passed, 53 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  crossings    3 of 3 items passed, 130 s
   PASS  macros       7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  corners      12 of 12 items passed, 179 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  constrained  19 of 19 items passed, 319 s
   PASS  clocks       10 of 10 items passed, 320 s
   PASS  sdc          20 of 20 items passed, 322 s
   PASS  gatesim      22 of 22 items passed, 407 s
   PASS  power        3 of 3 items passed, 437 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  rtl          6 of 6 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  lvs          10 of 10 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1088 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ete_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - value
   * - setup slack, slow corner
     - +1.237 ns
   * - hold slack, fast corner
     - +0.056 ns
   * - clock latency, skew
     - 1.674 ns, 0.152 ns
   * - power, workload run
     - 22.46 mW
   * - static IR drop
     - 0.018% (limit 1.0%)
   * - placed cells, utilization
     - 41,260, 55.8%
   * - DRC, router violations
     - 0, 0

Note that the IR drop is computed with the grid fed over every supply pin
of the partition, as the sign-off command does for a block without listed
sources; it is small because the partition's TopMetal1 straps are its
pins. The top's drop adds to it.

The top's first whole run passed every check that it reached except LVS,
which stayed open because the partition had not yet passed a whole run of
its own ("nothing shows that this macro is clean"). That run was stopped
during DRC and started again once the partition had passed.
