Release 1.4
===========

Release 1.4 is commit a4a0424. Its flow is that of commit 928a222, with the
outline comparison (``make compare-outlines``) added. It adds the compact
outline (specification, "Compact outline") beside the product's outline of
release 1.3, from one tree.

On one clean clone of the commit, with empty build folders and the locked
limits in place, two sign-off runs went side by side, each at four layout
threads and seven sign-off cores:

- ``make signoff OUTLINE=compact PNR_THREADS=4 SIGNOFF_CORES=7
  SIGNOFF_FLAGS=--record``, from synthesis to the last own check in
  ``build/compact/``, in 67 minutes, exit 0;
- ``make signoff PNR_THREADS=4 SIGNOFF_CORES=7``, the product, in
  ``build/``, in 69 minutes, exit 0.

On the compact build that the first left, ``make release OUTLINE=compact
SIGNOFF_CORES=8`` ran the sign-off command with ``--release`` at both levels
in 16 minutes, ``make antenna-strict OUTLINE=compact`` ran beside it in
18 minutes, and ``make checks-selftest OUTLINE=compact`` ran after the
release run, beside the strict deck, in 4 minutes. ``make power-breakdown``
and ``make power-breakdown OUTLINE=compact`` wrote each build's power by
group and cells by class, ``make compare-outlines`` then printed the tables
below, and ``make doc-pictures OUTLINE=compact`` drew the compact pictures in
``doc/``. None of these rebuilt a layout stage: each reads the finished
build. ``runs/signoff.csv`` is
the file that the recording run wrote; it adds the rows
``ete_part_compact`` and ``ete_top_compact`` and leaves the product's rows as
release 1.3 recorded them. ``make ci`` passed on a clean clone of the same
commit with an empty HOME in 550 s, with the release runs going on beside it.

Sign-off
--------

.. code-block:: text

   make signoff OUTLINE=compact SIGNOFF_FLAGS=--record:
   SIGNOFF PASS ete_part_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

   make signoff (product):
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

   make release OUTLINE=compact:
   SIGNOFF PASS ete_part_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

The recording run leaves the record check out, since it writes the record;
the product's run passed it against release 1.3's figures at both levels.
``signoff/pending`` is empty. Both levels of both outlines are timed in the
functional, shift and capture modes at the slow, typical and fast corners,
and the compact levels meet release 1.3's power and cell goals and their own
die area goals (``signoff/ete_part_compact.toml``,
``signoff/ete_top_compact.toml``).

The product against release 1.3
-------------------------------

Commit de6c1cd (release 1.3) was built in another clean clone on the same
machine with ``make final-top PNR_THREADS=4``. Its final DEFs and netlists
at both levels are byte for byte those of this run's product build. Its GDS
files differ from this run's as files, and KLayout's layout comparison
(``klayout.db.LayoutDiff``) found them equal in content at both levels. So
the head's default rebuilds release 1.3's layouts, and the product's figures
in the README stand as release 1.3 recorded them. The product's ``make
release``, strict antenna deck and self-tests were not run again in this
release.

The compact outline against the product
---------------------------------------

Written by ``make compare-outlines`` from the two finished builds of this
run (``build/`` for the product, ``build/compact/`` for the compact outline),
each figure read from its sign-off report, the project's checks or the
flow's stage reports. Utilization is the project's own script's (``make
check-utilization``). The global route row counts the entries of the
router's congestion report at the end of the global route stage, after its
incremental route, and sums the tracks by which they exceed the adjusted
capacity. An entry can stand for more than one gcell edge: the router's log
counted 1,580 edges by the same 2,174 tracks in the product's top.

Partition (``ete_part``):

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
   * - die
     - 1,659.36 x 1,232.28 um, 2,044,796 um2
     - 1,471.20 x 1,088.64 um, 1,601,607 um2
   * - core
     - 1,649.76 x 1,224.72 um
     - 1,461.60 x 1,081.08 um
   * - utilization
     - 54.5% of the core
     - 69.5% of the core
   * - global route
     - 2 entries of the congestion report, 2 tracks over the adjusted capacity in all
     - 159 entries of the congestion report, 205 tracks over the adjusted capacity in all
   * - wire length
     - 1,916.3 mm
     - 1,958.8 mm
   * - setup
     - +0.664 ns
     - +0.748 ns
   * - hold
     - +0.022 ns
     - +0.036 ns
   * - power
     - 16.92 mW
     - 16.86 mW
   * - IR drop
     - 0.0219%
     - 0.0176%
   * - placed cells
     - 36,537
     - 36,447
   * - power: clock network
     - 5.271 mW
     - 5.161 mW
   * - power: registers
     - 10.187 mW
     - 10.196 mW
   * - power: combinational logic
     - 1.429 mW
     - 1.472 mW
   * - power: SRAMs and partitions
     - 0.034 mW
     - 0.034 mW
   * - power: leakage (inside the groups above)
     - 0.011 mW
     - 0.010 mW
   * - cells: synthesized logic
     - 18,561 (175,296 um2)
     - 18,602 (175,670 um2)
   * - cells: registers
     - 8,270 (525,202 um2)
     - 8,270 (525,198 um2)
   * - cells: fanout, slew and cap
     - 3,880 (28,805 um2)
     - 3,926 (29,063 um2)
   * - cells: rebuffer and split
     - 1,940 (11,095 um2)
     - 1,625 (9,190 um2)
   * - cells: clock leaf buffers
     - 1,344 (21,836 um2)
     - 1,350 (19,278 um2)
   * - cells: spares
     - 900 (12,737 um2)
     - 980 (13,869 um2)
   * - cells: clock tree, other
     - 335 (7,755 um2)
     - 336 (7,132 um2)
   * - cells: hold buffers
     - 274 (3,239 um2)
     - 439 (4,474 um2)
   * - cells: ties
     - 272 (1,974 um2)
     - 272 (1,974 um2)
   * - cells: resized
     - 228 (2,399 um2)
     - 207 (2,217 um2)
   * - cells: remapped gates
     - 228 (2,094 um2)
     - 134 (1,270 um2)
   * - cells: clock gates
     - 218 (6,724 um2)
     - 218 (6,724 um2)
   * - cells: port buffers
     - 83 (875 um2)
     - 83 (829 um2)
   * - cells: scan buffers
     - 4 (58 um2)
     - 4 (44 um2)
   * - cells: macros and partitions
     - 2 (0 um2)
     - 2 (0 um2)
   * - cells: diodes
     - none
     - 1 (5 um2)

Top (``ete_top``):

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
   * - die
     - 3,438.24 x 2,865.24 um, 9,851,383 um2
     - 3,061.92 x 2,551.50 um, 7,812,489 um2
   * - core
     - 3,428.64 x 2,857.68 um
     - 3,052.32 x 2,543.94 um
   * - utilization
     - 55.3% of the band
     - 67.7% of the band
   * - global route
     - 930 entries of the congestion report, 2174 tracks over the adjusted capacity in all
     - 521 entries of the congestion report, 889 tracks over the adjusted capacity in all
   * - wire length
     - 1,686.2 mm
     - 1,551.6 mm
   * - setup
     - +1.297 ns
     - +1.262 ns
   * - hold
     - +0.055 ns
     - +0.036 ns
   * - power
     - 82.31 mW
     - 82.17 mW
   * - IR drop
     - 0.1798%
     - 0.4393%
   * - placed cells
     - 16,320
     - 16,358
   * - power: clock network
     - 4.533 mW
     - 4.554 mW
   * - power: registers
     - 8.305 mW
     - 8.311 mW
   * - power: combinational logic
     - 1.078 mW
     - 1.141 mW
   * - power: SRAMs and partitions
     - 68.390 mW
     - 68.159 mW
   * - power: leakage (inside the groups above)
     - 0.005 mW
     - 0.005 mW
   * - cells: synthesized logic
     - 7,060 (64,415 um2)
     - 7,008 (63,834 um2)
   * - cells: registers
     - 3,928 (249,739 um2)
     - 3,928 (249,607 um2)
   * - cells: fanout, slew and cap
     - 1,558 (12,220 um2)
     - 1,595 (12,291 um2)
   * - cells: rebuffer and split
     - 894 (6,196 um2)
     - 913 (6,327 um2)
   * - cells: clock leaf buffers
     - 630 (12,773 um2)
     - 612 (12,619 um2)
   * - cells: spares
     - 530 (7,501 um2)
     - 560 (7,925 um2)
   * - cells: diodes
     - 379 (2,063 um2)
     - 377 (2,052 um2)
   * - cells: ties
     - 373 (2,707 um2)
     - 370 (2,685 um2)
   * - cells: hold buffers
     - 313 (3,514 um2)
     - 255 (2,694 um2)
   * - cells: clock tree, other
     - 212 (4,561 um2)
     - 229 (4,848 um2)
   * - cells: resized
     - 185 (2,087 um2)
     - 237 (2,687 um2)
   * - cells: port buffers
     - 155 (1,286 um2)
     - 156 (1,357 um2)
   * - cells: clock gates
     - 84 (2,591 um2)
     - 84 (2,591 um2)
   * - cells: remapped gates
     - 17 (176 um2)
     - 32 (323 um2)
   * - cells: macros and partitions
     - 7 (0 um2)
     - 7 (0 um2)
   * - cells: scan buffers
     - 2 (29 um2)
     - 2 (29 um2)

Whole block, flat timing and routed channels:

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
   * - core clock at slow
     - insertion 3.369 ns, skew 0.402 ns
     - insertion 3.366 ns, skew 0.344 ns
   * - core clock at fast
     - insertion 1.384 ns, skew 0.182 ns
     - insertion 1.405 ns, skew 0.186 ns
   * - channels, routed
     - at most 0.47 (west margin, Metal4, 39 wires)
     - at most 0.45 (west margin, Metal4, 37 wires)

The starting utilization that the outline script derived for the compact
outline (``build/compact/ete_part/outline.log``):

.. code-block:: text

   derived at 65% and 65%: core_size {1461.60 1081.08}, band_core_height 294.84, die 7812489 um2
   part: die 1471.20 x 1088.64 um, utilization 64.9%, 29027 cells (8270 flops), cells 604620 + scan 120041 + macros 301300 um2
   top: die 3061.92 x 2551.50 um, utilization 62.7%, 11804 cells (3928 flops), cells 265882 + scan 57016 + macros 241269 um2
   top: ratio 1.200, band 298.62 um

Global route of the compact top
-------------------------------

The compact partition's global route ended with every gcell edge over the
adjusted capacity still holding free tracks, as the product's did. The
compact top's did not quite: the router reported 688 gcell edges over the
adjusted capacity by 802 tracks, 3 of them with more wires than free tracks,
near (1,526.4, 1,252.8) um, and after the repair's incremental route 4 such
edges (GRT-9016, GRT-1288). The place lies in the vertical channel's open
part, about 170 um below the north row of partitions. Just above it the
repairs put a cluster of 20 repeater inverters (``rebuffer*``, drives 1 to
8) and three antenna cells into the channel's rows from 1,266.3 to
1,277.6 um up, on the wires between the band and the north partitions: the
dealer's hit bus to them and their results to the merge, as traced in the
top's netlist after global route. Detailed routing routed them with no violation, the routed
channel check found the vertical channel at 0.42 of its tracks, and
sign-off's DRC found no marker. The cluster was not mended in this release:
the release went on with the layout that detailed routing left clean, and
the point stays open (README, "Known limits").

Own checks
----------

Every own check passed on the compact layouts, with the port budgets of
every mode, the proof that no register reads ``scan_in`` while ``scan_en``
is low, and the FIFO and bank budget models:

.. code-block:: text

   scan_shift ete_part: PASS, 4 chains at 25 MHz (0: 2067, 1: 2068, 2: 2067, 3: 2068)
   four_state ete_part: PASS, 138 signals known over the last 4 cycles in reset and 200 after the release
   four_state ete_top: PASS, 720 signals known over the last 4 cycles in reset and 200 after the release, 40 of them from 32 cycles after it
   flat_timing func slow_1p08V_125C: PASS, setup 1.206 ns (total 0.000), hold 0.176 ns, sign-off extraction parasitics
   flat_timing func fast_1p32V_m40C: PASS, setup 2.957 ns (total 0.000), hold 0.021 ns, sign-off extraction parasitics
   flat_timing shift slow_1p08V_125C: PASS, setup 6.499 ns (total 0.000), hold 0.176 ns, sign-off extraction parasitics
   flat_timing shift fast_1p32V_m40C: PASS, setup 7.408 ns (total 0.000), hold 0.021 ns, sign-off extraction parasitics
   flat_timing capture slow_1p08V_125C: PASS, setup 6.499 ns (total 0.000), hold 0.176 ns, sign-off extraction parasitics
   flat_timing capture fast_1p32V_m40C: PASS, setup 7.408 ns (total 0.000), hold 0.021 ns, sign-off extraction parasitics
   edge_timing func slow_1p08V_125C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +8.2 ps (max u_part0/res_data[17] -> u_merge.g_input[0].g_slot[0].stored[17]$_DFF_P_/D) against 60 ps
   edge_timing func fast_1p32V_m40C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +5.5 ps (max u_part0/res_data[30] -> u_merge.g_input[0].g_slot[0].stored[30]$_DFF_P_/D) against 60 ps
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.366 ns, skew 0.344 ns; up_clk insertion 0.682 ns, skew 0.024 ns; sign-off extraction parasitics
   clock_tree fast_1p32V_m40C: PASS, core_clk insertion 1.405 ns, skew 0.186 ns; up_clk insertion 0.271 ns, skew 0.005 ns; sign-off extraction parasitics
   channels: PASS, 39.84, 39.84, 37.80, 37.80 um against at most 40
   hold_buffers ete_part: PASS, 4474 of 783070 um2 of cell area, 0.57% against under 8%
   hold_buffers ete_top: PASS, 2694 of 363945 um2 of cell area, 0.74% against under 8%
   utilization ete_part: PASS, 69.5% of the core, +4.5 points from the floorplan's 65%
   utilization ete_top: PASS, 67.7% of the band, +2.7 points from the floorplan's 65%
   grid_em ete_part: PASS, every segment and via within the DC limits of the technology LEF
   grid_em ete_top: PASS, every segment and via within the DC limits of the technology LEF
   withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels
   checks: PASS, 10 checks
   equivalence: build/compact/ete_part/final.v against ete_part: exit 0 (equivalent)
   fifo clear model new: PASS, random 400/400, directed 3000/3000, 903146 words read
   fifo clear search new: PASS, 7004591 states, no failure and no path that keeps both clocks running without reaching run, 94 s

The top's scan shift check passed with its 18 chains of 2,067 and 2,068
flops, the edge comparison found every pair of every mode within 8.2 ps of
flat timing, and the port budgets passed in every mode at slow and fast,
with these figures (``build/compact/checks/port_budgets/table.rst``):

.. code-block:: text

   group      direction  setup (ns)  -max   left   at                           hold (ns)  -min    left   at
   hit        input      3.221       4.900  1.679  u_part2/hit_data[18] (func)  0.081      -0.300  0.381  u_part1/hit_data[10] (func, fast)
   hit_ready  output     5.422       6.600  1.178  u_part2/hit_ready (func)     0.212      -0.050  0.262  u_part1/hit_ready (func, fast)
   result     output     3.985       4.400  0.415  u_part3/res_valid (func)     0.098      -0.250  0.348  u_part1/res_data[1] (func, fast)
   res_ready  input      2.746       3.900  1.154  u_part2/res_ready (func)     0.199      -0.150  0.349  u_part1/res_ready (func, fast)
   scan_in    input      5.172       6.500  1.328  u_part2/scan_in[1] (func)    0.045      -0.250  0.295  u_part0/scan_in[3] (func, fast)
   scan_out   output     5.379       6.300  0.921  u_part3/scan_out[2] (func)   0.076      -0.250  0.326  u_part0/scan_out[2] (func, fast)

The result group keeps 0.415 ns of its 4.40 ns budget, against 0.32 ns in
release 1.3: the wires from the partitions' result pins to the band are
shorter in the smaller die.

Mutants
-------

The RTL and the benches are release 1.3's, and the mutant runs of both
compact levels kept the same survivors as the product's runs beside them:
partition 9 (all), 92 and 98 (control); top 3, 28, 29 (all) and 95
(control). That is 29 of 30 and 18 of 20 in the partition and 27 of 30 and
19 of 20 in the top (``runs/mutants.rst`` discusses each).

Hand-off views
--------------

``make views OUTLINE=compact`` built both compact levels' views within the
sign-off run, and ``make handoff-timing`` timed them alone against the
sign-off run. All 18 rows (two levels, three modes, three corners) passed,
every figure within 3.3 ps of sign-off's against the 10 ps allowed:

.. code-block:: text

   handoff_timing ete_part func slow_1p08V_125C: PASS, setup 0.7446 ns against 0.7479 (-3.3 ps), hold 0.2369 ns against 0.2369 (+0.0 ps)
   handoff_timing ete_part func fast_1p32V_m40C: PASS, setup 1.6036 ns against 1.6028 (+0.8 ps), hold 0.0363 ns against 0.0363 (+0.0 ps)
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.2617 ns against 1.2617 (+0.0 ps), hold 0.1768 ns against 0.1768 (+0.0 ps)
   handoff_timing ete_top func fast_1p32V_m40C: PASS, setup 3.0895 ns against 3.0920 (-2.6 ps), hold 0.0358 ns against 0.0358 (-0.0 ps)

Self-tests and the strict antenna deck
--------------------------------------

.. code-block:: text

   port-budgets-selftest: the drifted files, the cut budgets and the cut wires failed, as they must
   edge-timing-selftest: the cut derate failed, and the cut and missing tables stopped the check, as they must
   views-selftest: both hand-off checks failed on their bad inputs, as they must
   scan-in-proof-selftest: the netlist with scan_in[0] in a register failed, as it must
   checks-selftest: every check failed on its bad input, as it must
   antenna_strict ete_top: PASS, 31 rules, no marker
   antenna_strict ete_part: PASS, 31 rules, no marker

The self-tests ran on the compact build itself and rebuilt no stage (the
only stage lines of their log are the library and the partition's synthesis,
both up to date). The strict antenna deck found no marker at either compact
level. Both were run on the compact build only.

Pictures
--------

``doc/floorplan_ete_part_compact.png``, ``doc/floorplan_ete_top_compact.png``,
``doc/layout_ete_part_compact.png`` and ``doc/layout_ete_top_compact.png``
were drawn from this run's compact build by ``make doc-pictures
OUTLINE=compact``, which ran the four picture stages in 10 s and rebuilt no
layout stage. The product's pictures in ``doc/`` are release 1.3's, whose
layouts this run's product build equals.

Not run or open
---------------

The metal-only ECO stage was not run on either outline. Neither level has
metal fill, so the kit's density rules are not met, as in release 1.3. The
compact top's global route left 4 gcell edges short of free tracks (above).
The other open items are listed in the README.
