Sign-off from a clean checkout
==============================

Each run below is ``make signoff`` in one piece on a fresh clone with an empty
build folder, ``PNR_THREADS=4``, with the locked limits in place for the lock
check. It builds both levels from synthesis to GDS and the hand-off
views, runs the sign-off command at each level (the partition first, since
the top's levels check needs its passing run), the project's own checks
(``make checks``), the partition wire report and, from commit 6d65126 on, the
hand-off timing comparison and the FIFO handshake models.

Run 1, commit 9bbb4bc
---------------------

The first run in one piece, on the RTL as first signed off, took 49 minutes
(``SIGNOFF_CORES=6``). Every stage's content digest came out equal to that of
the stage-by-stage build of ``runs/signoff_first.rst``, so the flow repeats
exactly at four threads.

.. code-block:: text

   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: PASS, 9 checks

The channel report from the global route guides showed the vertical
channel's Metal2 at 0.99 of its tracks, as it had in the stage-by-stage
build. The guides are coarse, and the routed report passed (0.46 Metal2, 0.48
Metal4), so this is only an estimate at global route.

Run 2, commit 6d65126
---------------------

The first run after the two RTL changes (the FIFO's clear handshake and the
dropping of partition words on link 0). The partition passed. The top failed
its bench, because the cases still expected four top counters, and with it
gatesim, the workload for power and IR, the goals and the record, which all
run the bench. That was expected at this commit.

The routed channel report failed by one track:

.. code-block:: text

   region               layer   width_um tracks  used  share  worst cut
   vertical channel     Metal2     39.84     83    38   0.46  y = 1547 um
   vertical channel     Metal4     39.84     83    42   0.51  y = 1527 um
   FAIL: 1 layers of channels and margins over 50% of their tracks

The 42 wires lay at x = 1710.28 to 1728.12 um, 0.42 um apart, inside the
open part of the channel. The floorplan closes 52% of each channel to its own
layers, which left 19.1 um open, and the router packs wires there at the
layers' minimum pitch rather than on the 0.48 um tracks that the rule counts.
The open part must therefore be at most 41 x 0.42 um. The top was routed
again from the floorplan with 56% and 58% closed:

.. list-table::
   :header-rows: 1

   * - closed
     - vertical channel Metal2
     - vertical channel Metal4
     - setup WNS at the final stage (ns)
     - hold WNS (ns)
   * - 52% (run 2)
     - 0.46
     - 0.51
     - +1.565
     - +0.086
   * - 56%
     - 0.43
     - 0.45
     - +1.071
     - +0.080
   * - 58%
     -
     -
     - global route failed, 127 nets across 114 tracks beside ``u_part0`` and
       ``u_part1``
     -

``channel_strip`` is 0.56 from commit bb249f3 on. The setup figures are the
flow's own at the final stage, with its extraction.

Run 3, commit 3d3a21b
---------------------

The run of record, with ``SIGNOFF_CORES=8`` and ``SIGNOFF_FLAGS=--record``,
which renewed ``runs/signoff.csv``. Both levels and every own check passed,
in 44 minutes.

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: PASS, 9 checks
   port_wire_timing func slow_1p08V_125C: PASS, worst setup 1.655 ns, hold 1.149 ns
   port_wire_timing func fast_1p32V_m40C: PASS, worst setup 5.881 ns, hold 0.406 ns
   handoff_timing: PASS at both levels, both modes and three corners, within 2.9 ps
   fifo clear model new: PASS, random 400/400, directed 3000/3000, 903146 words read
   fifo clear search new: PASS, 7004591 states, no failure and no path that keeps both clocks running without reaching run, 161 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (9bbb4bc)
     - run 3 (3d3a21b)
   * - partition setup / hold (ns)
     - +1.237 / +0.056
     - +1.237 / +0.056
   * - top setup / hold (ns)
     - +1.414 / +0.060
     - +1.148 / +0.077
   * - flat setup / hold (ns)
     - +1.218 / +0.051
     - +0.911 / +0.050
   * - top cells, synthesized / placed
     - 12,283 / 18,494
     - 12,399 / 19,134
   * - core insertion / skew, slow (ns)
     - 3.431 / 0.397
     - 3.495 / 0.394
   * - IR drop, partition / top
     - 0.018% / 0.205% (fed over every pin)
     - 0.019% / 0.204% (fed at the strap ends and crossings)
   * - vertical channel, Metal2 / Metal4
     - 0.46 / 0.48
     - 0.43 / 0.45
   * - top mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 19 of 20

The partition's RTL did not change, and its layout is equal to run 1's. The
top lost 0.27 ns of setup, mostly to the wider closed strips of the channels,
which lengthen the detours of the buses to the north partitions. The top's
mutant figure is that of the bench at this commit. The case ``bank_turns``
(commit f45ff39) raised it to 27 of 30 (``runs/mutants.rst``).

Run 4, commit aac52a9
---------------------

The same run on a new machine with version 1.6d of the sign-off command,
``SIGNOFF_CORES=8``, without ``--record``. ``make signoff`` took 24 minutes,
and ``make release SIGNOFF_CORES=8`` on the build that it left passed the
release bars at both levels. Commit aac52a9 differs from run 3 in tests,
documents and the hand-off timing script (the unannotated-driver check moved
to ``scripts/annotation.tcl``, and the hand-off copy now also compares the
listed drivers with the report's count).

.. code-block:: text

   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: PASS, 9 checks
   port_wire_timing func slow_1p08V_125C: PASS, worst setup 1.655 ns, hold 1.149 ns
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.1448 ns against 1.1477 (-2.9 ps)

   make release:
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

All 27 figures of ``runs/signoff.csv`` came out equal to run 3's, as did the
mutant scores (partition 29 of 30 and 18 of 20, top 27 of 30 and 19 of 20),
the flat timing, clock tree and port wire lines, and the hand-off timing
comparison (within 2.9 ps). The global-route channel estimate of the top
printed ``FAIL: 3 layers of channels and margins over 50% of their tracks``
from the coarse guides (vertical channel 0.83 on Metal2 and 0.78 on Metal4),
an estimate of the kind that run 1 describes. The routed channel report gave
0.43 and 0.45 there, and the channels check passed.

Extra and density rules on run 4
--------------------------------

The drc check was run once more on the GDS of run 4 at each level, from a
copy of each configuration with ``extra_rules = true`` and ``density =
true`` (``signoff run ... --only drc``). Both levels passed every rule of
the main and extra decks, and broke only the density rules, since neither
level has metal fill:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 1111 s        (partition)
   FAIL  drc          3 of 16 items passed, 1749 s        (top)
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 56 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'

.. list-table:: Global density from the kit's density deck
   :header-rows: 1

   * - layer
     - minimum
     - partition
     - top, all levels
   * - Activ
     - 35%
     - 35.01%
     - 33.57%
   * - Metal1
     - 35%
     - 27.35%
     - 26.46%
   * - Metal2
     - 35%
     - 11.98%
     - 11.67%
   * - Metal3
     - 35%
     - 14.83%
     - 14.54%
   * - Metal4
     - 35%
     - 12.31%
     - 12.09%
   * - Metal5
     - 35%
     - 9.34%
     - 9.83%
   * - TopMetal1
     - 25%
     - 15.58%
     - 15.92%
   * - TopMetal2
     - 25%
     - 0.00%
     - 20.41%

The partition cannot meet the TopMetal2 rule alone, because that layer
belongs to the top's grid. The extra rules are on at both levels from commit
e309512; density stays off, and metal fill is left to chip integration
(``doc/integration.rst``).

Run 5, commit e309512
---------------------

The run of record from this commit on, with the kit's extra DRC rules on at
both levels, ``SIGNOFF_CORES=8`` and ``SIGNOFF_FLAGS=--record``. Since run 4
the bench has the cases ``status_pair`` and ``packet_reset``, ``table_load``
was generated again within the bank budget, ``make checks`` times the
capture mode, and ``make signoff`` runs ``make bank-model``. ``make signoff``
took 53 minutes, of which drc took 1,442 s in the partition and 1,079 s at
the top.

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: PASS, 9 checks
   flat_timing capture fast_1p32V_m40C: PASS, setup 7.565 ns (total 0.000), hold 0.050 ns
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.1448 ns against 1.1477 (-2.9 ps)
   PASS: no stream within the budget overflows a link fifo
   PASS: every case keeps the budget except those that break it on purpose

``make release SIGNOFF_CORES=8`` on the same build passed the release bars:

.. code-block:: text

   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

``--record`` wrote ``runs/signoff.csv`` again with the same content, so every
recorded figure equals that of runs 3 and 4. The mutant scores and
survivors are those of run 4, and the top's coverage rose from 1,504 to
1,506 of 1,523 lines with the new cases.
