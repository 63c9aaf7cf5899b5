Release 1.3
===========

Release 1.3 is commit de6c1cd. On a clean clone of it, with an empty build
folder and the locked limits in place, ``make signoff PNR_THREADS=4
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran end to end in 73
minutes, and ``make release SIGNOFF_CORES=8`` then ran the sign-off command
with ``--release`` at both levels on the build that it left, in 19 minutes. ``make
antenna-strict`` ran on the same build beside the release run, and ``make
checks-selftest`` on a copy of it (below). ``runs/signoff.csv`` is the file that the recording run
wrote. ``make ci`` passed on a clean clone of the same commit with an empty
HOME in 590 s.

The run before it, on commit 01a7a55, gave SIGNOFF PASS at both levels and
passed every own check but the port budgets: the result group's top side
took 5.110 ns at ``u_part2/res_valid`` against the specification's 4.40 ns.
The top's repairs had left ``sg13g2_buf_2`` and ``sg13g2_nand2_1`` cells on
that wire across the band (0.965 and 1.146 ns), because the path kept 1.76 ns
of flat slack and repairs size by slack alone. Commit de6c1cd bounds every
edge of the top's repairs at 1.5 ns. Rebuilt with bounds of 1.25 and 1.5 ns,
the top kept 0.333 and 0.318 ns of the result budget and placed 16,637 and
16,320 cells (16,955 at the 1.0 ns that an earlier build tried), so 1.5 ns
was taken.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   make release:
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

The recording run leaves the record check out, since it writes the record.
``signoff/pending`` is empty. Both levels are timed in the functional, shift
and capture modes at the slow, typical and fast corners. Both levels meet
their power and cell goals (``signoff/ete_part.toml``, ``signoff/ete_top.toml``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, partition / top
     - release 1.3, partition / top
   * - power on the workload, typical (mW)
     - 22.99 / 108.78
     - 16.92 / 82.31 (goals at most 19.54 / 92.46)
   * - placed cells
     - 42,189 / 18,597
     - 36,537 / 16,320 (goals at most 37,970 / 16,737)
   * - cells, synthesized without buffers and ties
     - 29,519 / 11,851
     - 27,549 / 11,321
   * - cell area (um2)
     - 838,741 / 396,778
     - 800,089 / 371,859
   * - setup slack, slow, worst mode (ns)
     - +0.191 / +0.737
     - +0.664 / +1.297
   * - hold slack, worst corner and mode (ns)
     - +0.033 / +0.037 (fast)
     - +0.022 / +0.055 (fast)
   * - static IR drop, worst rail
     - 0.0183% / 0.2059%
     - 0.0219% / 0.1798%
   * - hold buffers, share of cell area
     - 1.32% / 1.89%
     - 0.41% / 0.96%
   * - spare cells
     - 95 groups, 950 cells / 59 groups, 590 cells
     - 90 groups, 900 cells / 53 groups, 530 cells
   * - worst channel share of tracks
     - 0.48 (west margin, Metal4)
     - 0.47 (west margin, Metal4)
   * - throughput (windows per ms)
     - 1,467
     - 1,467 (at least 1,200)
   * - mutants, all / control
     - 29 of 30 / 18 of 20; 27 of 30 / 19 of 20
     - 29 of 30 / 18 of 20; 27 of 30 / 19 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Power by group and cells by class at both levels are in
``runs/power_cells.rst``. The partition's power fell by 26.4% and the top's by
24.3%, the placed cells by 13.4% and 12.2%.

Changes and what each gave
--------------------------

.. list-table::
   :header-rows: 1

   * - change
     - figures
     - record
   * - clock gates on the enable-loaded registers, hold multiplexers removed
     - partition registers 14.43 to 10.19 mW, registers behind a gate 65.3%
       to 78.5%; synthesis 1,970 fewer cells a partition and 453 at the top
     - ``clock_gates.rst``, ``power_cells.rst``
   * - placement without its own kept repair; repairs only where a limit
       breaks; clock leaves up to 250 um; shared SRAM ties; hold margins by
       endpoint class; partition density 0.70
     - partition 42,189 to 38,587 placed cells on release 1.1's RTL; clock
       leaf buffers 2,471 to 1,344; hold buffers 1,310 to 274; setup at
       sign-off +0.191 to +0.291 ns
     - ``cell_recovery.rst``
   * - scan inputs without a setup check in ``func`` and ``capture``, with
       ``make scan-in-proof``
     - partition functional setup +0.191 to +0.488 ns on release 1.1's
       layout; worst now a chain tail to ``scan_out`` (+0.664 ns)
     - ``timing_quality.rst``
   * - the merge's wire across the band
     - the path from ``u_merge.g_input[2].read_slot`` to
       ``u_merge.write_data[0]`` +0.737 to +1.310 ns, crossing the band in
       ``sg13g2_inv_2`` and ``inv_4`` stages; placement's kept repair, which
       had put in the drive-1 buffer, is gone
     - ``timing_quality.rst``
   * - top repairs bounded at a 1.5 ns edge
     - result group's top side 5.110 to 4.082 ns against 4.40; top 16,180 to
       16,320 placed cells
     - this record
   * - routed ECO stage pads only missing endpoints
     - on release 1.1's routed partition at a raised hold margin of 0.08 ns,
       321 buffers for 406 endpoints where it added 1,316; in this run it
       found nothing to repair
     - ``cell_recovery.rst``
   * - fixed port budgets
     - ``make port-budgets`` holds the top to the specification's table
     - ``timing_quality.rst``
   * - new case ``time_slots``
     - top mutants 26 to 27 of 30 and 17 to 19 of 20 on the gated RTL
     - ``mutants.rst``

Own checks
----------

Every own check passed on the release layouts, with the port budgets of
every mode (the slow-corner lines of ``func`` are shown), the proof that no
register reads ``scan_in`` while ``scan_en`` is low, and the FIFO and bank
budget models. The edge comparison found every pair within 15.2 ps of flat
timing and reproduced every row of sign-off's table exactly.

.. code-block:: text

   scan_shift ete_part: PASS, 4 chains at 25 MHz (0: 2067, 1: 2068, 2: 2067, 3: 2068)
   scan_shift ete_top: PASS, 18 chains at 25 MHz (0: 2067, 1: 2068, 2: 2067, 3: 2068, 4: 2067, 5: 2068, 6: 2067, 7: 2068, 8: 2067, 9: 2068, 10: 2067, 11:
   four_state ete_part: PASS, 138 signals known over the last 4 cycles in reset and 200 after the release
   four_state ete_top: PASS, 720 signals known over the last 4 cycles in reset and 200 after the release, 40 of them from 32 cycles after it
   flat_timing func slow_1p08V_125C: PASS, setup 1.162 ns (total 0.000), hold 0.221 ns, sign-off extraction parasitics
   flat_timing func fast_1p32V_m40C: PASS, setup 2.917 ns (total 0.000), hold 0.040 ns, sign-off extraction parasitics
   flat_timing shift slow_1p08V_125C: PASS, setup 6.734 ns (total 0.000), hold 0.221 ns, sign-off extraction parasitics
   flat_timing shift fast_1p32V_m40C: PASS, setup 7.535 ns (total 0.000), hold 0.040 ns, sign-off extraction parasitics
   flat_timing capture slow_1p08V_125C: PASS, setup 6.734 ns (total 0.000), hold 0.221 ns, sign-off extraction parasitics
   flat_timing capture fast_1p32V_m40C: PASS, setup 7.535 ns (total 0.000), hold 0.040 ns, sign-off extraction parasitics
   edge_timing func slow_1p08V_125C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +15.2 ps (max u_part2/res_data[10] -> u_merge.g_input[2].g_s
   edge_timing func fast_1p32V_m40C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +8.2 ps (max u_part0/res_data[25] -> u_merge.g_input[0].g_sl
   edge_timing shift slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +15.1 ps (max u_part2/res_data[10] -> u_merge.g_input[2].g_
   edge_timing shift fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +8.2 ps (max u_part0/res_data[25] -> u_merge.g_input[0].g_s
   edge_timing capture slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +15.2 ps (max u_part2/res_data[10] -> u_merge.g_input[2].
   edge_timing capture fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +8.2 ps (max u_part0/res_data[25] -> u_merge.g_input[0].g
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.369 ns, skew 0.402 ns; up_clk insertion 0.726 ns, skew 0.042 ns; sign-off extraction parasitics
   clock_tree fast_1p32V_m40C: PASS, core_clk insertion 1.384 ns, skew 0.182 ns; up_clk insertion 0.292 ns, skew 0.019 ns; sign-off extraction parasitics
   channels: PASS, 39.84, 39.84, 37.80, 37.80 um against at most 40
   hold_buffers ete_part: PASS, 3239 of 787352 um2 of cell area, 0.41% against under 8%
   hold_buffers ete_top: PASS, 3514 of 364359 um2 of cell area, 0.96% against under 8%
   utilization ete_part: PASS, 54.5% of the core, +2.5 points from the floorplan's 52%
   utilization ete_top: PASS, 55.3% of the band, +3.3 points from the floorplan's 52%
   grid_em ete_part: PASS, every segment and via within the DC limits of the technology LEF
   grid_em ete_top: PASS, every segment and via within the DC limits of the technology LEF
   withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels
   checks: PASS, 10 checks
   port_budgets func slow_1p08V_125C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   port_budgets func fast_1p32V_m40C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold, sign-off extraction parasitics
   equivalence: build/ete_part/final.v against ete_part: exit 0 (equivalent)
   fifo clear model new: PASS, random 400/400, directed 3000/3000, 903146 words read
   fifo clear search new: PASS, 7004591 states, no failure and no path that keeps both clocks running without reaching run, 119 s

Hand-off views
--------------

``make views`` built both levels' views, and ``make handoff-timing`` timed
them alone against the sign-off run. Every figure came within 5.4 ps of
sign-off's, against the 10 ps allowed.

.. code-block:: text

   handoff_timing ete_part func slow_1p08V_125C: PASS, setup 0.6589 ns against 0.6643 (-5.4 ps), hold 0.2212 ns against 0.2212 (+0.0
   handoff_timing ete_part func typ_1p20V_25C: PASS, setup 1.2586 ns against 1.2591 (-0.5 ps), hold 0.1113 ns against 0.1113 (-0.0 ps
   handoff_timing ete_part func fast_1p32V_m40C: PASS, setup 1.5676 ns against 1.5688 (-1.2 ps), hold 0.0211 ns against 0.0220 (-0.9
   handoff_timing ete_part shift slow_1p08V_125C: PASS, setup 31.2759 ns against 31.2705 (+5.4 ps), hold 0.2212 ns against 0.2212 (+0
   handoff_timing ete_part shift typ_1p20V_25C: PASS, setup 32.0965 ns against 32.0960 (+0.5 ps), hold 0.1113 ns against 0.1113 (+0.0
   handoff_timing ete_part shift fast_1p32V_m40C: PASS, setup 32.5459 ns against 32.5446 (+1.2 ps), hold 0.0211 ns against 0.0220 (-0
   handoff_timing ete_part capture slow_1p08V_125C: PASS, setup 31.9239 ns against 31.9293 (-5.4 ps), hold 0.2212 ns against 0.2212 (
   handoff_timing ete_part capture typ_1p20V_25C: PASS, setup 32.5236 ns against 32.5241 (-0.5 ps), hold 0.1113 ns against 0.1113 (-0
   handoff_timing ete_part capture fast_1p32V_m40C: PASS, setup 32.8326 ns against 32.8338 (-1.2 ps), hold 0.0211 ns against 0.0220 (
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.2975 ns against 1.2975 (+0.0 ps), hold 0.2550 ns against 0.2550 (-0.0 p
   handoff_timing ete_top func typ_1p20V_25C: PASS, setup 2.5237 ns against 2.5237 (+0.0 ps), hold 0.1334 ns against 0.1334 (+0.0 ps)
   handoff_timing ete_top func fast_1p32V_m40C: PASS, setup 3.0151 ns against 3.0126 (+2.5 ps), hold 0.0552 ns against 0.0552 (+0.0 p
   handoff_timing ete_top shift slow_1p08V_125C: PASS, setup 6.7337 ns against 6.7337 (-0.0 ps), hold 0.2550 ns against 0.2550 (-0.0
   handoff_timing ete_top shift typ_1p20V_25C: PASS, setup 7.2560 ns against 7.2560 (-0.0 ps), hold 0.1334 ns against 0.1334 (-0.0 ps
   handoff_timing ete_top shift fast_1p32V_m40C: PASS, setup 7.5356 ns against 7.5356 (-0.0 ps), hold 0.0552 ns against 0.0552 (+0.0
   handoff_timing ete_top capture slow_1p08V_125C: PASS, setup 6.7337 ns against 6.7337 (-0.0 ps), hold 0.2550 ns against 0.2550 (-0.
   handoff_timing ete_top capture typ_1p20V_25C: PASS, setup 7.2560 ns against 7.2560 (-0.0 ps), hold 0.1334 ns against 0.1334 (+0.0
   handoff_timing ete_top capture fast_1p32V_m40C: PASS, setup 7.5356 ns against 7.5356 (-0.0 ps), hold 0.0552 ns against 0.0552 (+0.

Self-tests and the strict antenna deck
--------------------------------------

.. code-block:: text

   checks-selftest: every check failed on its bad input, as it must
   antenna_strict ete_top: PASS, 31 rules, no marker
   antenna_strict ete_part: PASS, 31 rules, no marker

``make antenna-strict`` took 23 minutes for both GDS files. The self-tests
ran in a copy of the build (below) and took 6 minutes; the strict deck found
no marker at either level, as on release 1.1's layouts.

While the release run went on, a picture run started with another thread
count rebuilt the partition's stage files from the floorplan to global route
in this build, after the sign-off runs and the own checks had read the final
files. The final DEF, GDS, netlist, parasitics and views that the release
runs and the hand-off timing read were not touched (their dates and
contents are the recording run's). The layout pictures and the self-tests
were then made in a copy of the build, rebuilt at the run's thread count,
whose final partition DEF equals the release's byte for byte.

Not run or open
---------------

The metal-only ECO stage was not run; it last ran on release 1.2. The kit's
density rules are not met, since neither level has metal fill, as before.
The open items are listed in the README.
