Release 1.6
===========

Release 1.6 mends four data faults that were shown at the ports of release
1.5 with input that the documents allow, and lays the mended RTL out again in
all three builds: the product, the compact outline and the 125 MHz grade. The
layouts and sign-off figures below come from the release run on clean clones
of commit 38c8303, each with the locked limits beside it. Later commits add
the run's record, a corrected name in the four-state check's list (below),
the open items and documents.

Faults and cases
----------------

Each fault has a bench case that fails on the RTL of release 1.5 and passes
on the mended RTL. The top cases join existing runs, since sign-off takes
twelve runs a level; the partition's bench takes one case a run and its
twelve runs are full, so its two cases run in ``make bench-extra``, which CI
runs.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - release 1.5
   * - hits lost inside the rates
     - ``link_rate``
     - ``status source 4 counter 2 is 1744, expected 0``
   * - wrong times after every link was silent
     - ``silent_return``, ``return_burst``, ``p_end_row_jump``
     - records 16,384 ticks early; a seed's record with 7 hits and 6 pairs
       where 1 and 0 are due; a result with 2 hits where 1 is due
   * - records out of order after a stall
     - ``long_stall``, ``stall_status``, ``p_long_stall``
     - ``duplicate or late record of phase 0``; stale results sent after
       newer ones
   * - a rejoining link gains an epoch
     - ``rejoin_lag``
     - ``2 records missing``; ``status source 0 counter 1 is 3, expected 0``

The mends: the dealer's queue credit counts a slot that is popped in the same
cycle, and a mark token no longer blocks the straw table; a hit waits at its
link FIFO's head while its link is four or more 2,048-tick blocks past the
mark that all four partitions hold; every link time moves forward from the
mark; every seed takes its end rows at the mark word; seeds and results are
dropped and counted once stale (384 buckets in a partition, 28 blocks in the
merge), and the merge ages its keys (specification, "Time base" to "Merge").

First layout
------------

The first mends (commit 634139f) were laid out in all three builds. The
compact outline stopped at its outline stage, since the partition's netlist
filled 65.5% of the frozen core against the 65% start; the stage now takes
the floorplan check's two points of tolerance (commit 2b17845). All three
partitions then passed sign-off, and the tops placed 16,888, 16,752 and
16,824 cells against the goal of 16,737. A review of the mended plan (design
review rows 62 to 70) and a case written from the interface manual's rates
(``return_burst``, row 71, 11 hits lost while a returning link's first hit
waited eight cycles) changed the RTL again before the release run; that run
was stopped at the tops' sign-off.

Top cell count
--------------

The mends add some 300 synthesized cells to the top, and the layout adds
their repair buffers. Each row is a product top built from the product's
partition, read from ``final.rpt``.

.. list-table::
   :header-rows: 1

   * - build
     - placed cells
   * - release 1.3
     - 16,320
   * - first mends, merge without its bound test
     - 16,598
   * - after the plan review, medium effort
     - 17,267
   * - the same, returned link's select in a register
     - 16,913
   * - the same, slew bound 2.0 ns
     - 16,794
   * - merge ages its keys, gate in registers
     - 16,981
   * - placement density 0.60, 0.66, 0.70
     - 17,167, 17,051, 17,221
   * - synthesis at high effort
     - 16,903
   * - high effort and four tries
     - 16,848
   * - release run (38c8303), product / compact / 125 MHz
     - 17,303 / 16,879 / 16,906

The classes of the release run's product top (``scripts/cell_classes.py``):
11,598 synthesized, 1,050 rebuffer and split, 1,839 fanout, slew and cap
(574 of them on ``scan_en`` and 278 on the core reset), 716 clock leaf
buffers, 324 hold buffers, 540 spares, 372 ties and 378 diodes. The spread of
about 450 cells between builds of one netlist lies in the repair buffers and
the clock leaves. The goal stays unmet and is listed in ``signoff/pending``.

Release run
-----------

On three clean clones of commit 38c8303, side by side at four layout
threads: ``make signoff SIGNOFF_FLAGS=--record`` (75 minutes), ``make signoff
OUTLINE=compact SIGNOFF_FLAGS=--record`` (70 minutes) and ``make signoff
GRADE=125 SIGNOFF_FLAGS=--record`` (74 minutes). ``make signoff`` stops at the
top's sign-off verdict, so ``make checks port-budgets throughput`` ran after
it in each clone, and ``make check-four-state`` again after the check's list
was corrected.

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ete_top (not signed off): 29 passed; failed: goals
           fail placed_cells: 17303 (at most 16737)
   SIGNOFF PASS ete_part_compact: 29 passed
   SIGNOFF FAIL ete_top_compact (not signed off): 29 passed; failed: goals
           fail placed_cells: 16879 (at most 16737)
   SIGNOFF PASS ete_part_125: 29 passed
   SIGNOFF FAIL ete_top_125 (not signed off): 29 passed; failed: goals
           fail placed_cells: 16906 (at most 16737)
   throughput: PASS, 1,467 windows per ms at 115 MHz (253 records over 19838 core cycles)
   throughput: PASS, 1,594 windows per ms at 125 MHz
   flat_timing func fast_1p32V_m40C: FAIL, setup 2.925 ns, hold -0.011 ns (product)
   flat_timing func slow_1p08V_125C: ERROR, 4 loaded drivers have no parasitics (compact)
   four_state ete_top: ERROR, no register g_link.u_link_rx.live in ete_top (before the list's correction)

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
     - 125 MHz
   * - setup, partition / top
     - +0.815 / +1.118 ns
     - +0.722 / +1.133 ns
     - +0.237 / +0.649 ns at 8.000 ns
   * - hold, partition / top
     - +0.033 / +0.048 ns
     - +0.050 / +0.048 ns
     - +0.041 / +0.045 ns
   * - power, partition / top
     - 16.53 / 81.18 mW
     - 16.96 / 83.00 mW
     - 18.25 / 89.16 mW
   * - placed cells, partition / top
     - 37,553 / 17,303
     - 37,483 / 16,879
     - 37,224 / 16,906
   * - core insertion / skew, slow
     - 3.541 / 0.518 ns
     - 3.333 / 0.324 ns
     - 3.406 / 0.293 ns
   * - hold buffers, partition / top
     - 0.47% / 0.94%
     - 0.55% / 0.94%
     - 0.43% / 0.82%
   * - utilization, partition / top
     - 54.8% / 56.2%
     - 70.3% / 68.5%
     - 54.8% / 55.9%
   * - flat timing
     - hold -0.011 ns at three link inputs
     - cannot run
     - setup +0.525 ns, hold +0.045 ns
   * - port budgets
     - every group
     - cannot run
     - every group
   * - edge timing, within 60 ps
     - 12.2 ps
     - 15.8 ps
     - 17.9 ps

Every other own check passed in all three builds: scan shift through the 18
chains, four-state after the list's correction, clock tree, channels, grid
EM and withdrawn cells. Mutants at sign-off: the partition caught 27 of 30
and 15 of 20, the top 26 of 30 and 17 of 20. Partition survivors 11, 22, 91,
93 and 110 lie in the stale and end-row logic; each was applied by hand and
also survives ``p_long_stall`` and ``p_end_row_jump``, because another flag
or the queue head's exact test covers it, and none got a better test.

Open
----

- The top's placed cells, above the goal in all three builds (above).
- The product's flat hold at ``link0_data[9]``, ``link2_data[17]`` and
  ``link1_data[3]`` (-0.011, -0.004, -0.001 ns at the fast corner): the flat
  view takes the inputs' reference at the mean clock arrival of every
  register, partitions included (1.169 ns), 0.25 ns ahead of these link
  registers, where the top's own sign-off passes hold at +0.048 ns. No ECO
  was made.
- The compact outline's flat timing and port budget check cannot read the
  parasitics of four tie nets inside the partition, whose names hold
  ``scan_out[0]``; its levels' own sign-off timing and the edge check pass.
- ``make release``, the strict antenna deck and the self-tests were not run
  on these layouts.
