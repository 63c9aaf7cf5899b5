Spare cells
===========

Spare cells (specification, "Spare cells") were designed in at both levels
on the layouts of commit 2ac59f9. Every layout stage ran with
``PNR_THREADS=4`` and every sign-off run with ``-j 4``. The run of record is
the build of commit 1429975: ``make final-part``, ``make abstract-part
views-part`` and ``make final-top``, then the whole sign-off of the partition
(``make signoff-part``) and of the top (``signoff run signoff/ete_top.toml``),
both into ``build/signoff/``, and the project's own checks and their
selftests on the same build.

First placement
---------------

The first pass put a group in each square of a grid fitted with whole
squares on both axes, at the centroid of the square's logic, with a share of
1.8% at both levels. The detailed placement log of the partition read:

.. code-block:: text

   spares: 773056 um2 of cells on 1694265 um2 of open rows, group of 141.5 um2, share 0.0180, pitch 131.3 um, grid 13 x 9 of 126.7 x 126.5 um
   spares: 104 groups, 1040 cells of 14718 um2, every logic cell within 132.4 um of a group

These are the cell areas and open rows from which the specification derives
the shares, 1.75% for the partition and 1.88% for the top (351,017 um2 of
cells on 826,177 um2 of open rows).

Three faults showed on the way to the run of record.

- Each tie cell and the net that it drove had the same name. The sign-off
  netlist reader stopped on the first one (``Cannot add cell
  `\spare_001_tiehigh_0' because a signal with the same name was already
  created``), so equivalence, structure and crossings could not run, and the
  timer left all 312 tie nets without parasitics. The nets are now
  ``spare_<group>_low_<n>`` and ``spare_<group>_high_0``.
- The top's band is 2.4 pitches tall. Whole squares on both axes gave 3 rows
  of 106.5 um and 66 groups where the share asks for 47. The rows are now
  fitted first and the columns then keep each square at the pitch's area
  (21 x 3 squares of 163.2 x 107.0 um, 59 groups).
- With the group at the centroid of its square's logic, edge squares left
  the partition's farthest cell 148.0 um from a group. The group now stands
  in the middle of the span of its square's logic (131.2 um). The distance
  was also first taken from the globally placed cells, which gave 230.1 um
  at the top, where the legalized DEF gives 121 um.

Run of record
-------------

.. code-block:: text

   spares: 773056 um2 of cells on 1694265 um2 of open rows, group of 141.5 um2, share 0.0175, pitch 133.1 um, grid 12 x 9 of 137.2 x 126.5 um
   spares: 95 groups, 950 cells of 13445 um2, every logic cell within 131.2 um of a group
   spares: 348650 um2 of cells on 826177 um2 of open rows, group of 141.5 um2, share 0.0188, pitch 133.6 um, grid 21 x 3 of 163.2 x 107.0 um
   spares: 59 groups, 590 cells of 8350 um2, every logic cell within 134.3 um of a group

The ECO stage held every spare and found nothing to repair at either level
(``eco: 950 spare cells held``, ``eco: 590 spare cells held``). The figures
before are those of the whole sign-off of both levels at commit 11d967b,
whose flow, constraints and RTL equal those of 2ac59f9, and utilization is
the flow's own figure from ``final.rpt``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, before
     - partition, after
     - top, before
     - top, after
   * - setup, slow
     - +0.227 ns
     - +0.191 ns
     - +0.966 ns
     - +0.737 ns
   * - hold
     - +0.032 ns
     - +0.033 ns
     - +0.054 ns
     - +0.037 ns
   * - placed cells
     - 41,188
     - 42,189, of which 950 spares
     - 18,642
     - 18,597, of which 590 spares
   * - cell area, um2
     - 824,111
     - 838,741, of which 13,445 spares
     - 397,771
     - 396,778, of which 8,350 spares
   * - utilization
     - 55.7% of the core
     - 56.4% of the core
     - 58.0% of the band
     - 57.9% of the band
   * - power, sign-off workload
     - 22.917 mW
     - 22.988 mW
     - 108.30 mW
     - 108.78 mW

The top's repair added 635 fewer cells than before, so its cell area fell
although it gained 8,350 um2 of spares. Its setup slack fell by 0.229 ns.
The worst path now runs inside the merge, from
``u_merge.g_input[2].read_slot`` to ``u_merge.write_data[25]``, through a
``sg13g2_buf_1`` that drives 177 fF, where the worst path before ran from the
straw table to a dealer queue. The cause was not traced further, so how much
of the loss the spares cause is not known.

Both sign-off runs passed every check but ``record``, and the top also
failed ``levels`` because the partition's run had failed. ``record`` compared
with ``runs/signoff.csv`` as this branch holds it, the figures of an earlier
run (partition setup 1.2367 ns, where commit 2ac59f9 signs off at
+0.227 ns):

.. code-block:: text

   ete_part  FAIL  record       10 of 14 items passed
           fail exceptions: 6, recorded as 4 (within 0.02)
           fail power_mw: 22.988, recorded as 22.464 (within 0.449)
           fail setup_slack_ns: 0.19103, recorded as 1.2367 (within 0.174)
           fail timed_endpoints: 57238, recorded as 40379 (within 808)
   ete_top   FAIL  record       12 of 17 items passed
           fail excepted_endpoints: 172, recorded as 116 (within 0.02)
           fail exceptions: 24, recorded as 16 (within 0.02)
           fail power_mw: 108.78, recorded as 106.44 (within 2.13)
           fail setup_slack_ns: 0.73705, recorded as 1.1477 (within 0.174)
           fail timed_endpoints: 26037, recorded as 17844 (within 357)

Against the figures of commit 11d967b every one of these lies within its
bound but the top's setup slack, 0.229 ns off against 0.174 ns allowed.
``runs/signoff.csv`` was not renewed here.

In the equivalence check (``equiv``) and the check against the RTL (``rtl``)
the spare flops, tied low and held in reset, left no point unproved at
either level, so the spare groups keep their scan flop. ``structure``,
``crossings``, ``constrained`` and ``clocks`` took the flops with their clock
tied low without a remark, and no ``[[allow]]`` or other sign-off setting was
needed.

``make checks`` on the same build, after both sign-off runs, passed all nine
of the project's own checks: scan shift (95 spare flops left out in the
partition, 439 at the top), four-state, flat timing (func setup +0.737 ns at
slow and hold +0.033 ns at fast, with the sign-off extraction), clock tree
(core insertion 3.559 ns and skew 0.305 ns at slow), channels, hold buffers
(1.32% of the partition's cell area and 1.89% of the top's, spares left out),
utilization, grid electromigration and withdrawn cells. The floorplan check
passed at both levels on the placed DEFs, with 8,270 and 3,928 scan flops on
the chains. ``make checks-selftest`` failed every check on its bad input,
among them the scan cases and the hold buffer case that now carry spare
cells.

``make port-budgets`` then held both layouts inside the partition's port
budgets with the 0.05 ns margins in every mode at both corners.

Not run: ``make signoff`` from a clean checkout and ``make handoff-timing``
on these layouts.
