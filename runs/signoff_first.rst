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
during DRC and started again once the partition had passed
(``signoff run signoff/ete_top.toml -j 12 --record``, 20 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 855 s
   PASS  lvs          12 of 12 items passed, 893 s
   PASS  drc          3 of 3 items passed, 919 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (top)
     - value
   * - setup slack, slow corner
     - +1.414 ns
   * - hold slack, fast corner
     - +0.060 ns
   * - clock latency, register skew
     - 3.054 ns, 0.365 ns
   * - power, workload run
     - 106.2 mW
   * - static IR drop
     - 0.205% (limit 2.0%)
   * - placed cells of the top, all levels
     - 18,494, 130,342
   * - bench windows per ms (goal at least 1,200)
     - 1,467
   * - DRC (without the kit's extra rules, as at a release of this size)
     - 0

The project's own checks then passed on the same layouts (``make checks``):
scan shift through all 18 chains, the four-state check at both levels, flat
timing at slow and fast in both modes (setup +1.218 ns, hold +0.051 ns),
core insertion 3.431 ns and skew 0.397 ns, channels of 39.84 and 37.80 um,
hold buffers at 0.99% and 1.72% of cell area, and the grid's worst segment at
19.5% of its DC electromigration limit. The electromigration check first
stopped because 23,510 of the sign-off currents ran inside cell supply pins
and beside via pads, which the check did not know; it now places them on the
cells' and macros' pin shapes and on the nearest via, and fails on any
segment that it still cannot place.

Not run: ``make signoff`` in one piece from a clean checkout, and the kit's
extra DRC rules on the top.
