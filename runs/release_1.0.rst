Release 1.0
===========

Release 1.0 is commit 4b5e9b9. On a clean clone of
it, with the locked limits in place, ``make signoff PNR_THREADS=4
SIGNOFF_CORES=8`` ran end to end, and ``make release SIGNOFF_CORES=8`` then
ran the sign-off command with ``--release`` at both levels on the build that
it left (``build/signoff/ete_part.release``, ``build/signoff/ete_top.release``).
``make ci`` passed on a clean clone of the same commit in 699 s.

The layouts are those of run 3 of ``signoff_clean.rst`` (commit 3d3a21b),
since the commits in between change tests and documents only. Every sign-off
figure that ``runs/signoff.csv`` records came out equal to run 3's, and so did
the summary of the project's own checks, line for line.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

   make release:
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` reports give verdict PASS with the release bars applied and
no check left out. ``signoff/pending`` is empty. The whole run, ``make
signoff`` and ``make release``, took about 90 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow, ``func`` (ns)
     - +1.237
     - +1.148
   * - hold slack, fast, ``func`` (ns)
     - +0.056
     - +0.077
   * - cells, synthesized without buffers and ties / placed
     - 29,652 / 41,260
     - 11,851 / 19,134; 130,459 in all levels
   * - die area (um2), against the goal
     - 2,044,796 (at most 2,044,797)
     - 9,851,383 (at most 9,851,383)
   * - power on the workload, typical (mW)
     - 22.46
     - 106.44
   * - static IR drop, worst rail
     - 0.0187% (share 1.0%)
     - 0.2036% (share 2.0%)
   * - throughput (windows per ms)
     -
     - 1,467 (at least 1,200)
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The kit's extra DRC rules and the density rules were not run at either level
(``[decks] extra_rules = false``).

Own checks
----------

.. code-block:: text

   scan_shift ete_part: PASS, 4 chains at 25 MHz (0: 2067, 1: 2068, 2: 2067, 3: 2068)
   scan_shift ete_top: PASS, 18 chains at 25 MHz (... 16: 3761, 17: 167)
   four_state ete_part: PASS, 138 signals known over the last 4 cycles in reset and 200 after the release
   four_state ete_top: PASS, 720 signals known over the last 4 cycles in reset and 200 after the release, 40 of them from 32 cycles after it
   flat_timing func slow_1p08V_125C: PASS, setup 0.911 ns (total 0.000), hold 0.225 ns, sign-off extraction parasitics
   flat_timing func fast_1p32V_m40C: PASS, setup 2.726 ns (total 0.000), hold 0.050 ns, sign-off extraction parasitics
   flat_timing shift slow_1p08V_125C: PASS, setup 6.914 ns (total 0.000), hold 0.225 ns, sign-off extraction parasitics
   flat_timing shift fast_1p32V_m40C: PASS, setup 7.565 ns (total 0.000), hold 0.050 ns, sign-off extraction parasitics
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.495 ns, skew 0.394 ns; up_clk insertion 0.662 ns, skew 0.022 ns
   clock_tree fast_1p32V_m40C: PASS, core_clk insertion 1.470 ns, skew 0.179 ns; up_clk insertion 0.268 ns, skew 0.011 ns
   channels: PASS, 39.84, 39.84, 37.80, 37.80 um against at most 40
   hold_buffers ete_part: PASS, 8158 of 825323 um2 of cell area, 0.99% against under 8%
   hold_buffers ete_top: PASS, 6666 of 402877 um2 of cell area, 1.65% against under 8%
   utilization ete_part: PASS, 55.8% of the core, +3.8 points from the floorplan's 52%
   utilization ete_top: PASS, 58.2% of the band, +6.2 points from the floorplan's 52%
   grid_em ete_part: PASS, every segment and via within the DC limits of the technology LEF
   grid_em ete_top: PASS, every segment and via within the DC limits of the technology LEF
   withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels
   checks: PASS, 9 checks
   port_wire_timing func slow_1p08V_125C: PASS, worst setup 1.655 ns, hold 1.149 ns
   port_wire_timing func fast_1p32V_m40C: PASS, worst setup 5.881 ns, hold 0.406 ns
   port_wire_timing shift slow_1p08V_125C: PASS, worst setup 32.920 ns, hold 1.149 ns
   port_wire_timing shift fast_1p32V_m40C: PASS, worst setup 37.146 ns, hold 0.406 ns
   fifo clear model new: PASS, random 400/400, directed 3000/3000, 903146 words read
   fifo clear search new: PASS, 7004591 states, no failure and no path that keeps both clocks running without reaching run, 187 s

Hand-off views
--------------

``make views`` built both levels' views in ``build/LEVEL/views/``, and
``make handoff-timing`` timed them alone against the sign-off run. Every
level, mode and corner passed, the furthest worst slack 2.9 ps from
sign-off's (the top's setup at slow, ``func``), against the 10 ps allowed.
The views are not committed.

.. code-block:: text

   handoff_timing ete_part func slow_1p08V_125C: PASS, setup 1.2367 ns against 1.2367 (+0.0 ps), hold 0.2389 ns against 0.2389 (+0.0 ps)
   handoff_timing ete_part func fast_1p32V_m40C: PASS, setup 2.5676 ns against 2.5679 (-0.2 ps), hold 0.0565 ns against 0.0563 (+0.2 ps)
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.1448 ns against 1.1477 (-2.9 ps), hold 0.2506 ns against 0.2506 (+0.0 ps)
   handoff_timing ete_top func fast_1p32V_m40C: PASS, setup 2.8099 ns against 2.8081 (+1.8 ps), hold 0.0767 ns against 0.0767 (+0.0 ps)
   handoff_timing ete_top shift slow_1p08V_125C: PASS, setup 6.9400 ns against 6.9400 (+0.0 ps), hold 0.2506 ns against 0.2506 (+0.0 ps)

What was not run or is open is listed in the README's section on release 1.0.
