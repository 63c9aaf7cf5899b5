Routed ECO stage
================

The ECO stage (specification, "Routed ECO") was built and tried on the routed
layouts of commit d91604d, the first commit at which sign-off reads the
restricted cell Liberty of the kit's revision 0.1.4, with the stage's changes
uncommitted on top. Every layout stage ran with ``PNR_THREADS=4`` and every
sign-off run with ``-j 4``, each in its own ``--out`` folder under
``build/signoff/``. The layouts before the ECO are the run of record's: with
the stage added, the final DEFs of both levels came out equal to those that
the run of record had left in the same build folder.

At the specification's margins neither level needs a repair, and both stages
wrote copies of their input (``make final-part``, ``make abstract-part``,
``make final-top``):

.. code-block:: text

   eco: setup margin 0.055 ns, hold margin 0.020 ns
   eco: before  setup slow +1.2183 ns, hold slow +0.2161 ns, hold fast +0.0334 ns, 0 slew, 0 capacitance, 0 fanout
   eco: nothing to repair, 8_eco is a copy of 8_drt
   eco: setup margin 0.110 ns, hold margin 0.035 ns
   eco: before  setup slow +0.9004 ns, hold slow +0.2362 ns, hold fast +0.0441 ns, 0 slew, 0 capacitance, 0 fanout
   eco: nothing to repair, 8_eco is a copy of 8_drt

The partition's fast-corner hold under revision 0.1.4 is +0.0327 ns at
sign-off, above its hold margin of 0.020 ns, so the repair was shown with the
hold margin raised to 0.08 ns instead.

Timing against sign-off
-----------------------

``signoff run ... --only timing`` on both levels (``part_base``,
``top_base``) was set against the ECO session's own timing of the same
layouts, endpoint by endpoint, from the session's end reports and sign-off's
endpoint tables. At the worst hold endpoints, paths that start at a register
agreed within 0.2 ps. Port paths did not at first: the ECO read the
constraints before the sign-off extraction, so each port budget took its
reference register from the estimated clock wires, and the top's link inputs
came out up to 33 ps high for hold at the fast corner.
The stage now reads the constraints again once the extraction is in, and the
figures below are from that order.

.. list-table:: Worst slack in ns, same layouts
   :header-rows: 1

   * - level
     - figure
     - sign-off
     - ECO
     - worst endpoint, ECO over sign-off
   * - partition
     - setup, slow
     - 1.2182
     - 1.2183
     - 5.8 ps
   * - partition
     - hold, slow
     - 0.2113
     - 0.2161
     - 5.8 ps
   * - partition
     - hold, fast
     - 0.0327
     - 0.0334
     - 1.1 ps
   * - top
     - setup, slow
     - 1.1495
     - 0.9004
     - 1.6 ps
   * - top
     - hold, slow
     - 0.2359
     - 0.2362
     - 3.0 ps
   * - top
     - hold, fast
     - 0.0444
     - 0.0441
     - 1.6 ps

The ECO's worst setup at the top is a scan output, which it reads 256 ps
below sign-off because the router's timer counts an output budget from the
early arrival at the reference register.

Repair with the hold margin raised
----------------------------------

The partition was repaired with ``make final-part PNR_THREADS=4
ECO_HOLD_MARGIN=0.08``. The ECO found 95 endpoints under the margin and
inserted 1,006 hold buffers:

.. code-block:: text

   eco: setup margin 0.055 ns, hold margin 0.08 ns
   eco: 0 spare cells held
   eco: before  setup slow +1.2183 ns, hold slow +0.2161 ns, hold fast +0.0334 ns, 0 slew, 0 capacitance, 0 fanout
   eco: 1006 cells added, 0 removed, 8 resized, 1006 new nets, 1003 nets routed again
   eco: after   setup slow +1.2183 ns, hold slow +0.3029 ns, hold fast +0.0969 ns, 0 slew, 0 capacitance, 0 fanout

The top built on that partition did not reach its ECO. With the partition's
views written from the repaired layout, the top was built again from its
floorplan, and its global route ended with congestion (GRT-0116): 131 nets had to cross the
edge beside ``u_part0`` and ``u_part1`` where the router counted 120 tracks,
with the worst gcells near (1713.6, 1425.6) um, in the vertical channel
between the south partitions. The top's ECO was therefore tried on the
unrepaired partition, with ``make final-top PNR_THREADS=4
ECO_HOLD_MARGIN=0.08 -o eco-part``. It found 20 endpoints under the margin
and inserted 1,208 hold buffers. Its incremental global route first left 20
tracks of overflow on 53 nets, rerouted them, and ended with 2 gcell edges
2 tracks over their adjusted capacity, both with free tracks left:

.. code-block:: text

   eco: setup margin 0.110 ns, hold margin 0.08 ns
   eco: before  setup slow +0.9004 ns, hold slow +0.2362 ns, hold fast +0.0441 ns, 0 slew, 0 capacitance, 0 fanout
   eco: 1208 cells added, 0 removed, 36 resized, 1208 new nets, 977 nets routed again
   eco: after   setup slow +0.9004 ns, hold slow +0.3268 ns, hold fast +0.1117 ns, 0 slew, 0 capacitance, 0 fanout

Both detailed routes closed with no violation, and the antenna check found
none. The router added one diode in the partition and three at the top. The
routed channel report of the top stayed within half of the tracks (0.45 of
Metal4 in the vertical channel). Sign-off then passed its timing, routing,
antenna, placement and logic groups on both repaired levels. The figure lines
below are the timing runs of the partition and the top, and the check lines
the partition's layout and logic runs:

.. code-block:: text

   figures: period_ns=8.695 setup_slack_ns=1.2185 hold_slack_ns=0.095879 timed_endpoints=57238 exceptions=6 excepted_endpoints=0
   figures: period_ns=8.695 setup_slack_ns=1.1498 hold_slack_ns=0.11168 timed_endpoints=26037 exceptions=24 excepted_endpoints=172 max_delays_ns=8
   PASS  routing      6 of 6 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 24 s

.. list-table:: Slack in ns; the after columns are the repaired layouts
   :header-rows: 1

   * - level
     - figure
     - sign-off before
     - ECO before
     - ECO after
     - sign-off after
   * - partition
     - setup, slow
     - 1.2182
     - 1.2183
     - 1.2183
     - 1.2185
   * - partition
     - hold, slow
     - 0.2113
     - 0.2161
     - 0.3029
     - 0.3023
   * - partition
     - hold, fast
     - 0.0327
     - 0.0334
     - 0.0969
     - 0.0959
   * - top
     - setup, slow
     - 1.1495
     - 0.9004
     - 0.9004
     - 1.1498
   * - top
     - hold, slow
     - 0.2359
     - 0.2362
     - 0.3268
     - 0.3243
   * - top
     - hold, fast
     - 0.0444
     - 0.0441
     - 0.1117
     - 0.1117

.. list-table:: Cells
   :header-rows: 1

   * - level
     - placed cells, before / after
     - hold buffer area (um2), before / after
     - share of cell area after
   * - partition
     - 41,260 / 42,267
     - 8,158 / 15,477
     - 1.9%
   * - top
     - 19,134 / 20,345
     - 6,666 / 15,539
     - 3.8%

The ECO's after figures time the changed nets from their global routes.
Against sign-off on the repaired layouts they were up to 10.9 ps high for hold
at the fast corner in the partition and 25.9 ps at the top, and up to 47.6
and 102.8 ps high for setup, on paths with over 7 ns of slack. These
differences, with the 6 ps of flat timing, set the margins of the
specification.

The ECO session took 5.2 s on the partition and 4.2 s on the top, and the
sign-off extraction that it reads 18 s and 8 s. ``make final-part`` with the
raised margin took 12 s from a built tree, and ``make final-top`` 17 s. A
session with nothing to repair took under 2 s.

Spare cells
-----------

No layout has spare cells yet. Eight (``spare_0`` to ``spare_7``, buffers and
gates) were placed in a scratch copy of the partition's ``8_drt.odb`` beside
its worst hold endpoint, and the ECO was run on it with the hold margin at
0.08 ns. It held the eight, added the same 1,006 buffers and left every spare
at its place and size, with no pin connected. A copy of the script that moves
``spare_0`` after legalization stopped, as it must, with the error
``eco: spare cell spare_0 was changed``.

Not checked or not met
----------------------

- A top built on a repaired partition failed its global route (above), so
  any ECO that changes the partition can stop the top's build until the
  vertical channel has more room.
- The router's hold repair also pads endpoints that already meet the margin.
  At 0.08 ns it added 11 buffers for every endpoint under the margin in the
  partition and 60 at the top, and raised the slow-corner hold of both
  levels by about 0.09 ns.
- Setup repair was run once, on the partition with ``ECO_SETUP_MARGIN=1.30``
  against 31 endpoints, and gained nothing, since the worst setup paths start
  at the SRAM outputs. Slew, capacitance and fanout repair never ran, since no
  layout breaks a limit.
- DRC and LVS, the benches, gate-level simulation, IR drop, flat timing and
  the project's own checks were not run on the repaired layouts, and
  ``make signoff`` was not run in one piece with the stage.
- The endpoint comparisons were made with a script outside the project.
- Every layout was returned to the specification's margins after the tests,
  with ECO outputs equal to their inputs and the top's ``final.def`` equal to
  the run of record's.
