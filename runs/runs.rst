Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the locked uncertainty, in the ``func`` mode.
Before the clock tree, clocks are ideal. Area is standard-cell area without
the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES 7, 8 and 10
     - partition, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 622,416 (L = 7)
     - ``first_synthesis.rst``
   * - first placement
     - partition
     - detailed placement
     - +0.752
     - 0
     - -0.475
     - 
     - 
     - 779,481
     - ``first_placement.rst``
   * - first placement
     - top
     - detailed placement
     - +1.156
     - 0
     - -0.571
     -
     -
     - 345,505
     - ``first_placement.rst``
   * - tree without a skew bound
     - partition
     - routed
     - +0.759
     - 0
     - +0.022
     - 0
     - 0
     - 823,542
     - ``first_route.rst``
   * - first routed build
     - partition
     - routed, GDS
     - +1.244
     - 0
     - +0.054
     - 0
     - 0
     - 825,323
     - ``first_route.rst``
   * - half of each channel closed
     - top
     - global route, failed
     -
     -
     -
     - 299 nets over 180 tracks
     -
     -
     - ``first_route.rst``
   * - first routed build
     - top
     - routed, GDS
     - +1.575
     - 0
     - +0.070
     - 0
     - 0
     - 396,626
     - ``first_route.rst``
   * - clean ``make signoff``, run 1 (9bbb4bc)
     - both
     - sign-off, PASS
     - +1.237 / +1.414
     - 0
     - +0.056 / +0.060
     - 0
     - 0
     - 825,323 / 396,626
     - ``signoff_clean.rst``
   * - clean ``make signoff``, run 2 (6d65126)
     - both
     - sign-off, top FAIL (bench cases, channel at 0.51)
     - +1.237 / +1.565 (flow)
     - 0
     - +0.056 / +0.086 (flow)
     - 0
     - 0
     - 825,323 / 395,713
     - ``signoff_clean.rst``
   * - 56% of each channel closed
     - top
     - routed, GDS
     - +1.071 (flow)
     - 0
     - +0.080 (flow)
     - 0
     -
     - 402,877
     - ``signoff_clean.rst``
   * - 58% of each channel closed
     - top
     - global route, failed
     -
     -
     -
     - 127 nets over 114 tracks
     -
     -
     - ``signoff_clean.rst``
   * - clean ``make signoff``, run 3 (3d3a21b)
     - both
     - sign-off, PASS
     - +1.237 / +1.148
     - 0
     - +0.056 / +0.077
     - 0
     - 0
     - 825,323 / 402,877
     - ``signoff_clean.rst``
   * - clean ``make signoff``, run 4 (aac52a9), sign-off command 1.6d
     - both
     - sign-off, PASS; release bars PASS
     - +1.237 / +1.148
     - 0
     - +0.056 / +0.077
     - 0
     - 0
     - 825,323 / 402,877
     - ``signoff_clean.rst``
   * - clean ``make signoff``, run 5 (e309512), extra DRC rules, of record
     - both
     - sign-off, PASS
     - +1.237 / +1.148
     - 0
     - +0.056 / +0.077
     - 0
     - 0
     - 825,323 / 402,877
     - ``signoff_clean.rst``
   * - partition on the port budgets from the routed top, first
     - partition
     - sign-off timing, PASS; port budget check FAIL
     - +0.342
     - 0
     - +0.059
     - 0
     -
     - 821,673
     - ``port_budgets.rst``
   * - partition on the port budgets from the routed top, second
     - partition
     - sign-off timing, PASS; port budget check PASS
     - +0.011
     - 0
     - +0.057
     - 0
     -
     - 822,747
     - ``port_budgets.rst``
   * - top on the partition of the port budgets
     - top
     - global route, failed
     -
     -
     -
     - 163 nets over 160 tracks
     -
     -
     - ``port_budgets.rst``
   * - partition on the fourth port budgets, and the top with the north-west results shared with the west margin
     - both
     - sign-off timing, PASS; port budget check PASS at 0.05 ns
     - +0.227 / +0.966
     - 0
     - +0.032 / +0.054
     - 0
     -
     -
     - ``port_budgets.rst``
   * - routed ECO at the specification's margins (d91604d, revision 0.1.4 at sign-off)
     - both
     - ECO, nothing to repair; timing only at sign-off
     - +1.218 / +1.150
     - 0
     - +0.033 / +0.044
     - 0
     - 0
     - 825,323 / 402,877
     - ``eco_stage.rst``
   * - routed ECO, hold margin raised to 0.08 ns (test)
     - partition
     - ECO, routed, GDS; sign-off timing, layout and logic groups PASS
     - +1.219
     - 0
     - +0.096
     - 0
     - 0
     - 832,655
     - ``eco_stage.rst``
   * - top on the repaired partition
     - top
     - global route, failed
     -
     -
     -
     - 131 nets over 120 tracks
     -
     -
     - ``eco_stage.rst``
   * - routed ECO, hold margin raised to 0.08 ns (test), on the unrepaired partition
     - top
     - ECO, routed, GDS; sign-off timing, layout and logic groups PASS
     - +1.150
     - 0
     - +0.112
     - 2 gcell edges 2 tracks over the adjusted capacity
     - 0
     - 411,816
     - ``eco_stage.rst``
   * - partition models from the hand-off parasitics, edge timing against flat
     - both
     - sign-off timing, PASS; edge timing PASS, every pair within 9 ps of flat
     - +0.227 / +0.966
     - 0
     - +0.032 / +0.054
     -
     -
     -
     - ``edge_timing.rst``
   * - spare cells, 95 groups a partition
     - partition
     - sign-off, every check PASS but record
     - +0.191
     - 0
     - +0.033
     - first global route 11 gcell edges over capacity (21 before), routed clean
     - 0
     - 838,741
     - ``spare_cells.rst``
   * - spare cells, 59 groups in the band
     - top
     - sign-off, every check PASS but record and levels
     - +0.737
     - 0
     - +0.037
     - first global route 749 gcell edges over capacity (738 before), routed clean
     - 0
     - 396,778
     - ``spare_cells.rst``
   * - release 1.1, ``make signoff`` and ``make release`` on a clean clone of e714d9b
     - both
     - GDS, SIGNOFF PASS at both levels in three modes, own checks PASS
     - +0.191 / +0.737
     - 0
     - +0.033 / +0.037
     - 0
     - 0
     - 838,741 / 396,778
     - ``release_1.1.rst``
   * - release 1.2, the ``LINK_TIMEOUT`` floor as a metal-only ECO of the
       top, ``make signoff`` and ``make release`` on a clean clone of 81e701a
     - top (ECO)
     - GDS, SIGNOFF PASS for ``ete_part``, ``ete_top`` and ``ete_top_eco1``
       in three modes, own checks PASS on both tops
     - +0.736
     - 0
     - +0.037
     - 0
     - 0
     - 396,778
     - ``release_1.2.rst``
   * - cell recovery: placement without its own repair, clock leaves over
       250 um, hold margins by endpoint, repairs only where needed, shared
       SRAM ties, partition density 0.70; 38,587 and 16,624 placed cells
     - both
     - GDS; sign-off slack and electrical PASS in three modes, ECO nothing
       to repair
     - +0.291 / +1.065
     - 0
     - +0.034 / +0.047
     - 4 / 1,320 gcell edges over the adjusted capacity at global route, all
       with free tracks
     - 0
     - 813,308 / 372,705
     - ``cell_recovery.rst``
   * - routed ECO, hold margin raised to 0.08 ns (test), release 1.1's
       partition, with the stage padding only the endpoints that miss: 321
       buffers for 406 endpoints, where it added 1,316
     - partition
     - ECO, routed, GDS; sign-off slack PASS in three modes
     - +0.061
     - 0
     - +0.080
     - 
     - 0
     - 841,074
     - ``cell_recovery.rst``
   * - clock gates on enable-loaded registers, RTL, benches and
       ``make gating-proof``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 604,406 / 265,801
     - ``clock_gates.rst``
   * - partition setup check off ``scan_in`` in the functional and capture
       modes, on release 1.1's layouts
     - partition
     - sign-off timing, PASS
     - +0.488
     - 0
     - +0.033
     - 
     - 
     - 838,741
     - ``timing_quality.rst``
   * - every repair of the top held to a 1.0 ns edge, both levels rebuilt at
       46f0750
     - both
     - GDS, sign-off timing PASS at both levels, port budget check PASS, edge
       timing FAIL (partition views without the scan inputs' setup)
     - +0.489 / +1.019
     - 0
     - +0.037 / +0.039
     - first global route 12 / 819 gcell edges over capacity, routed clean
     - 0
     - 839,272 / 410,896
     - ``timing_quality.rst``
   * - top at 6f9cfb1, without the limit, around the rebuilt partition
     - top
     - global route; detailed routing refused it
     - -3.132
     - -8.043
     - +0.100
     - 
     - 
     - 412,355
     - ``timing_quality.rst``
   * - partition views written without the false paths, top rebuilt at
       d5a2b22
     - both
     - GDS, sign-off timing PASS at both levels, port budget and flat timing
       PASS, edge timing FAIL (32 rows of sign-off's table reproduced 6.8 ps
       off)
     - +0.489 / +1.153
     - 0
     - +0.037 / +0.056
     - first global route 12 / 794 gcell edges over capacity, routed clean
     - 0
     - 839,272 / 402,766
     - ``timing_quality.rst``
   * - release 1.3 candidate, clean clone of 01a7a55, ``make signoff``
     - both
     - GDS; SIGNOFF PASS at both levels, own checks PASS, port budgets FAIL
       (results 5.110 ns at ``u_part2/res_valid`` against 4.40)
     - +0.664 / +0.935
     - 0
     - +0.022 / +0.039
     - 
     - 0
     - 800,089 / 369,963
     - ``release_1.3.rst``
   * - top rebuilt with the top's repairs bounded at a 1.25 and a 1.5 ns edge
     - top
     - GDS; sign-off slack and electrical PASS, port budgets PASS (results
       4.067 and 4.082 ns)
     - +1.297 (1.5 ns)
     - 0
     - +0.055 (1.5 ns)
     - 
     - 0
     - 16,637 and 16,320 placed cells
     - ``release_1.3.rst``
   * - release 1.3, clean clone of de6c1cd, ``make signoff`` and ``make
       release``
     - both
     - GDS; SIGNOFF PASS at both levels and in the release runs, own checks,
       port budgets and hand-off timing PASS
     - +0.664 / +1.297
     - 0
     - +0.022 / +0.055
     - 
     - 0
     - 800,089 / 371,859
     - ``release_1.3.rst``
   * - compact outline trial, first global route of the top
     - top
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 3,119 gcell edges short of free tracks, vertical channel
     - 
     - 
     - ``compact_outline.rst``
   * - compact outline trial, straps kept out of the ways' open parts,
       ``make signoff OUTLINE=compact``
     - both
     - GDS; SIGNOFF PASS at both levels, own checks, port budgets and
       hand-off timing PASS
     - +0.748 / +1.262
     - 0
     - +0.036 / +0.036
     - none short of free tracks in the partition; 3 edges in the top
     - 0
     - 796,939 / 371,870
     - ``compact_outline.rst``
   * - release 1.4, clean clone of a4a0424, ``make signoff OUTLINE=compact``
       and ``make signoff`` beside it, then ``make release OUTLINE=compact``
     - both, both outlines
     - GDS; SIGNOFF PASS at both levels of both outlines, own checks, port
       budgets and hand-off timing PASS; product DEFs equal to release 1.3's
     - +0.748 / +1.262
     - 0
     - +0.036 / +0.036
     - none short of free tracks in the partition; 4 edges in the top
     - 0
     - 796,939 / 371,870
     - ``release_1.4.rst``
   * - release 1.3's routed layouts timed at 8.000 ns, sign-off's slack and
       clock checks only
     - both
     - timing of release 1.4's product build; the partition misses one
       endpoint (``scan_out[0]``)
     - -0.031 / +0.602
     - -0.031 / 0
     - +0.022 / +0.055
     - 
     - 
     - 800,089 / 371,859
     - ``grade_timing.rst``
   * - 125 MHz grade, first sign-off, clean clone of c17cb73, ``make signoff
       GRADE=125`` beside ``make signoff`` and ``make final-top
       OUTLINE=compact``
     - both
     - GDS; partition SIGNOFF FAIL (power: workload at 8.696 ns; area goal
       0.14 um2 short; IR not run)
     - +0.263 / not run
     - 0
     - +0.039 / not run
     - none short of free tracks at either level
     - 0
     - 797,848 / 374,592
     - ``release_1.5.rst``
   * - release 1.5, clean clone of 7e4b40e, ``make signoff GRADE=125`` and
       ``make signoff`` beside it, then ``make release GRADE=125``
     - both, grade and product
     - GDS; SIGNOFF PASS at both levels of both at 8.000 and 8.695 ns, own
       checks, port budgets, hand-off timing and throughput PASS; product
       and compact DEFs equal to release 1.4's
     - +0.263 / +0.623
     - 0
     - +0.039 / +0.043
     - none short of free tracks (partition 72 edges, top 1,561 over the
       adjusted capacity)
     - 0
     - 797,848 / 374,592
     - ``release_1.5.rst``
   * - release 1.6 first mends (634139f), three builds
     - both, three builds
     - partitions SIGNOFF PASS; tops 16,888 / 16,752 / 16,824 cells
       against 16,737; stopped at the tops' sign-off
     - +0.702 (partition)
     - 0
     - +0.029 (partition)
     - 
     - 0
     - 808,670 (partition)
     - ``release_1.6.rst``
   * - release 1.6 (38c8303), product / compact / 125 MHz
     - both, three builds
     - GDS; partitions SIGNOFF PASS; tops fail the placed-cell goal
       (17,303 / 16,879 / 16,906); product flat hold -0.011 ns; compact
       flat timing cannot run
     - +0.815 / +1.118 (product)
     - 0
     - +0.033 / +0.048 (product)
     - 
     - 0
     - 806,651 / 381,120 (product)
     - ``release_1.6.rst``
   * - top cell count on the release 1.6 databases: failing paths only on
       global routes, no blanket diodes, leaves over 400 um (one at a time)
     - top, three builds
     - GDS; product 17,072, 16,731, 16,633 cells; sign-off antenna check
       failed on one or two ``scan_in`` nets in each build without the
       blanket diodes
     - +1.244 / +1.266 / +0.679 (flow, product / compact / 125 MHz)
     - 0
     - +0.063 / +0.069 / +0.051 (flow)
     -
     - 0
     -
     - ``release_1.7.rst``
   * - release 1.7 (5cfe6fe), product / compact / 125 MHz
     - both, three builds
     - GDS; SIGNOFF PASS at both levels of all three builds (second pass,
       after the stale pending row was removed); flat timing PASS
     - +0.815 / +1.279 (product)
     - 0
     - +0.033 / +0.060 (product)
     - compact top 4 gcell edges short of free tracks, as since release 1.4
     - 0
     - 806,651 / 377,121 (product)
     - ``release_1.7.rst``
   * - release 1.8 first pass (2fa3f3c), three builds, partition
       synthesized at medium effort
     - both, three builds
     - GDS; placed cells 37,753 / 38,240 / 38,229 (partitions) and 16,847 /
       16,659 / 16,923 (tops) against 37,970 and 16,737; stopped at the
       compact and 125 MHz partitions' goals
     - +0.599 (partition, flow)
     - 0
     - +0.022 (partition, flow)
     - 
     - 0
     - 
     - ``release_1.8.rst``
   * - release 1.8 first release run (366bbac), product / compact / 125 MHz
     - both, three builds
     - GDS; the sign-off verdicts of the release; port budget of the result
       group missed in the product (-0.577 ns) and the compact outline
       (-0.137 ns)
     - +0.731 / +1.017 (product)
     - 0
     - +0.034 / +0.037 (product)
     - compact top 7 gcell edges short of free tracks near (1526.4, 820.8) um
     - 0
     - 813,125 / 383,713 (product)
     - ``release_1.8.rst``
   * - release 1.8 (23acb06), product / compact / 125 MHz
     - both, three builds
     - GDS; SIGNOFF PASS at both compact levels and the product's partition;
       SIGNOFF OPEN at the product's top (17,000 cells), the 125 MHz
       partition (38,229) and top (16,923); every own check and port budget
       PASS
     - +0.731 / +1.017 (product)
     - 0
     - +0.034 / +0.034 (product)
     - compact top 7 gcell edges short of free tracks near (1526.4, 820.8) um
     - 0
     - 813,125 / 383,720 (product)
     - ``release_1.8.rst``
   * - release 1.9 trial (f3d6d40), product / compact / 125 MHz
     - both, three builds
     - GDS but the compact top, stopped by hand in detailed routing with 3
       to 5 markers at the crossing of the channels; placed cells 37,423 /
       37,312 / 37,559 (partitions) and 16,923 / 17,023 (product and
       125 MHz tops)
     - 
     - 
     - 
     - compact top 7 gcell edges short of free tracks near (1497.6, 1353.6) um
     - 
     - 
     - ``release_1.9.rst``
   * - release 1.9 top attempt, post-tree setup repair cut to the cells of
       failing paths, product / 125 MHz
     - top
     - GDS (product, 17,258 cells); the 125 MHz top stopped before detailed
       routing; not taken
     - -1.106 after the tree; -0.481 at global route (125 MHz)
     - -55.8 after the tree (product)
     - 
     - 
     - 
     - 
     - ``release_1.9.rst``
   * - release 1.9 first release run (41def75), product / compact / 125 MHz
     - both, three builds
     - compact top stopped at the routed ECO with 1 short and 2 nets over the
       router's antenna limit; partitions of the product and the 125 MHz
       grade SIGNOFF OPEN on the listed items; stopped by hand for 65d0b9c
     - 
     - 
     - 
     - compact top 7 gcell edges short of free tracks near (1497.6, 1353.6) um
     - 1 (compact top)
     - 
     - ``release_1.9.rst``
   * - release 1.9 (65d0b9c), product / compact / 125 MHz
     - both, three builds
     - GDS; SIGNOFF OPEN at every level (partitions on ``p_held_bound`` and
       the checks that need it, tops on placed cells and levels); own checks,
       port budgets and throughput PASS; hand-off timing of the product's and
       125 MHz tops over 10 ps
     - +0.853 / +1.125 (product)
     - 0
     - +0.063 / +0.052 (product)
     - compact top 7 gcell edges short of free tracks near (1497.6, 1353.6) um
     - 0
     - 806,885 / 383,147 (product)
     - ``release_1.9.rst``
   * - sign-off with the corrected partition testbench (e762257), product /
       compact / 125 MHz
     - both, three builds
     - GDS, layouts rebuilt with the release 1.9 figures; partitions SIGNOFF
       PASS, tops SIGNOFF OPEN on placed cells alone; own checks, port
       budgets and throughput PASS; hand-off timing of the product's and
       125 MHz tops over 10 ps
     - +0.853 / +1.125 (product)
     - 0
     - +0.063 / +0.052 (product)
     - compact top 7 gcell edges short of free tracks near (1497.6, 1353.6) um
     - 0
     - 806,885 / 383,147 (product)
     - ``release_1.9.rst``
