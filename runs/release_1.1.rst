Release 1.1
===========

Release 1.1 is commit e714d9b. On a clean clone of it, with an empty build
folder and the locked limits in place, ``make signoff PNR_THREADS=4
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran end to end in 64 minutes, and
``make release SIGNOFF_CORES=8`` then ran the sign-off command with
``--release`` at both levels on the build that it left in 16 minutes.
``runs/signoff.csv`` is the file that the recording run wrote. ``make ci``
passed on a clean clone of the same commit with an empty HOME in 578 s, with
the release run going on beside it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   make release:
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

The recording run leaves the record check out, since it writes the record.
The release runs compare against it and pass. ``signoff/pending`` is empty.
Both levels are timed in the functional, shift and capture modes at the slow,
typical and fast corners, with the restricted 0.1.4 cell Liberty at every
corner.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow, worst mode (ns)
     - +0.191 (``func``)
     - +0.737 (``func``)
   * - hold slack, worst corner and mode (ns)
     - +0.033 (fast)
     - +0.037 (fast)
   * - cells, synthesized without buffers and ties / placed
     - 29,519 / 42,189
     - 11,851 / 18,597; 187,353 placed in all levels
   * - cell area (um2)
     - 838,741
     - 396,778
   * - spare cells
     - 95 groups, 950 cells, 13,445 um2
     - 59 groups, 590 cells, 8,350 um2
   * - power on the workload, typical (mW)
     - 22.99
     - 108.78
   * - static IR drop, worst rail
     - 0.0183% (share 1.0%)
     - 0.2059% (share 2.0%)
   * - throughput (windows per ms)
     -
     - 1,467 (at least 1,200)
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Routed ECO
----------

The ECO stage found nothing to repair at either level and held every spare.

.. code-block:: text

   eco: setup margin 0.055 ns, hold margin 0.020 ns
   eco: 950 spare cells held
   eco: before  setup slow +0.1895 ns, hold slow +0.1847 ns, hold fast +0.0332 ns, 0 slew, 0 capacitance, 0 fanout
   eco: nothing to repair, 8_eco is a copy of 8_drt
   eco: setup margin 0.110 ns, hold margin 0.035 ns
   eco: 590 spare cells held
   eco: before  setup slow +0.7374 ns, hold slow +0.2019 ns, hold fast +0.0372 ns, 0 slew, 0 capacitance, 0 fanout
   eco: nothing to repair, 8_eco is a copy of 8_drt

Own checks
----------

.. code-block:: text

   scan_shift ete_part: PASS, 4 chains at 25 MHz (0: 2067, 1: 2068, 2: 2067, 3: 2068)
   scan_shift ete_top: PASS, 18 chains at 25 MHz (... 16: 3761, 17: 167)
   four_state ete_part: PASS, 138 signals known over the last 4 cycles in reset and 200 after the release
   four_state ete_top: PASS, 720 signals known over the last 4 cycles in reset and 200 after the release, 40 of them from 32 cycles after it
   flat_timing func slow_1p08V_125C: PASS, setup 0.737 ns (total 0.000), hold 0.185 ns, sign-off extraction parasitics
   flat_timing func fast_1p32V_m40C: PASS, setup 2.787 ns (total 0.000), hold 0.033 ns, sign-off extraction parasitics
   flat_timing shift slow_1p08V_125C: PASS, setup 6.920 ns (total 0.000), hold 0.185 ns, sign-off extraction parasitics
   flat_timing shift fast_1p32V_m40C: PASS, setup 7.567 ns (total 0.000), hold 0.033 ns, sign-off extraction parasitics
   flat_timing capture slow_1p08V_125C: PASS, setup 6.920 ns (total 0.000), hold 0.185 ns, sign-off extraction parasitics
   flat_timing capture fast_1p32V_m40C: PASS, setup 7.567 ns (total 0.000), hold 0.033 ns, sign-off extraction parasitics
   edge_timing func slow_1p08V_125C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +11.7 ps (max u_part1/res_data[24] -> u_merge.g_input[1].g_slot[1].sto
   edge_timing func fast_1p32V_m40C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +6.7 ps (max u_part0/res_data[28] -> u_merge.g_input[0].g_slot[1].stor
   edge_timing shift slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +11.8 ps (max u_part1/res_data[24] -> u_merge.g_input[1].g_slot[1].st
   edge_timing shift fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +6.8 ps (max u_part0/res_data[28] -> u_merge.g_input[0].g_slot[1].sto
   edge_timing capture slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +11.7 ps (max u_part1/res_data[24] -> u_merge.g_input[1].g_slot[1].
   edge_timing capture fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +6.7 ps (max u_part0/res_data[28] -> u_merge.g_input[0].g_slot[1].s
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.559 ns, skew 0.305 ns; up_clk insertion 0.656 ns, skew 0.017 ns; sign-off extraction parasitics
   clock_tree fast_1p32V_m40C: PASS, core_clk insertion 1.502 ns, skew 0.155 ns; up_clk insertion 0.265 ns, skew 0.007 ns; sign-off extraction parasitics
   channels: PASS, 39.84, 39.84, 37.80, 37.80 um against at most 40
   hold_buffers ete_part: PASS, 10912 of 825296 um2 of cell area, 1.32% against under 8%
   hold_buffers ete_top: PASS, 7339 of 388429 um2 of cell area, 1.89% against under 8%
   utilization ete_part: PASS, 56.4% of the core, +4.4 points from the floorplan's 52%
   utilization ete_top: PASS, 57.6% of the band, +5.6 points from the floorplan's 52%
   grid_em ete_part: PASS, every segment and via within the DC limits of the technology LEF
   grid_em ete_top: PASS, every segment and via within the DC limits of the technology LEF
   withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels
   checks: PASS, 10 checks
   port_budgets func slow_1p08V_125C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets func fast_1p32V_m40C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets shift slow_1p08V_125C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets shift fast_1p32V_m40C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets capture slow_1p08V_125C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets capture fast_1p32V_m40C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   fifo clear model new: PASS, random 400/400, directed 3000/3000, 903146 words read
   fifo clear search new: PASS, 7004591 states, no failure and no path that keeps both clocks running without reaching run, 98 s

The edge comparison found every pair within 11.8 ps of flat timing, against
the 60 ps of the specification ("Edge timing"). The channel report of the
routed top passed (worst share 0.48, the west margin on Metal4), and the
estimate from the global route guides printed its line as an estimate.

Hand-off views
--------------

``make views`` built both levels' views, with SDCs of the functional,
shift and capture modes, and ``make handoff-timing`` timed them alone
against the sign-off run. The furthest endpoint came within 4.1 ps of
sign-off's, against the 10 ps allowed.

.. code-block:: text

   handoff_timing ete_part func slow_1p08V_125C: PASS, setup 0.1898 ns against 0.1910 (-1.2 ps), hold 0.1843 ns against 0.1843 (
   handoff_timing ete_part func fast_1p32V_m40C: PASS, setup 1.2019 ns against 1.2023 (-0.4 ps), hold 0.0330 ns against 0.0330 (
   handoff_timing ete_part shift slow_1p08V_125C: PASS, setup 31.4548 ns against 31.4560 (-1.2 ps), hold 0.1843 ns against 0.184
   handoff_timing ete_part shift fast_1p32V_m40C: PASS, setup 32.4669 ns against 32.4673 (-0.4 ps), hold 0.0331 ns against 0.033
   handoff_timing ete_part capture slow_1p08V_125C: PASS, setup 31.4548 ns against 31.4560 (-1.2 ps), hold 0.1843 ns against 0.1
   handoff_timing ete_part capture fast_1p32V_m40C: PASS, setup 32.4669 ns against 32.4673 (-0.4 ps), hold 0.0330 ns against 0.0
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 0.7370 ns against 0.7370 (-0.0 ps), hold 0.2018 ns against 0.2018 (-
   handoff_timing ete_top func fast_1p32V_m40C: PASS, setup 2.8702 ns against 2.8687 (+1.5 ps), hold 0.0373 ns against 0.0373 (+
   handoff_timing ete_top shift slow_1p08V_125C: PASS, setup 6.9198 ns against 6.9198 (+0.0 ps), hold 0.2018 ns against 0.2018 (
   handoff_timing ete_top shift fast_1p32V_m40C: PASS, setup 7.5668 ns against 7.5668 (+0.0 ps), hold 0.0373 ns against 0.0373 (
   handoff_timing ete_top capture slow_1p08V_125C: PASS, setup 6.9197 ns against 6.9197 (+0.0 ps), hold 0.2018 ns against 0.2018
   handoff_timing ete_top capture fast_1p32V_m40C: PASS, setup 7.5669 ns against 7.5669 (-0.0 ps), hold 0.0373 ns against 0.0373

What was not run
----------------

``make checks-selftest`` was not run on this build. The strict antenna deck
of the kit's closing notes was not run. The typical corner is left out of
the flat, edge and port budget checks, which take the slow and fast corners.
