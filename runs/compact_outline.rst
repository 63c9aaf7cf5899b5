Compact outline, trial runs
===========================

The compact outline (specification, "Compact outline") was first built in a
clean clone of commit 963a5a9 with the changes that later landed as commits
81ba831 and 71ce2cc, at four layout threads, with ``make final-top
OUTLINE=compact``. Its build folder was kept outside the checkout.

First global route of the top
-----------------------------

The partition placed, routed and closed on the first run: 69.5% of its core
filled after the tree and repair, global route with no edge short of free
tracks, no router violation, and setup +0.687 ns and hold +0.052 ns at the
flow's final timing. The top stopped in global route (GRT-0116). The router
found 3,119 gcell edges short of free tracks, up to 252% of the capacity near
(1,540.8, 835.2) um in the vertical channel, and 219 nets that had to cross
the south row of partitions over 146 tracks. Release 1.3's top had passed the
same step with 1,580 edges over the adjusted capacity and none short of free
tracks.

The demand was not the cause. A global route of the same placed top with
congestion allowed put 48 Metal2 and 45 Metal4 wires into the vertical
channel, fewer than release 1.3's 57 and 55. The capacity was. The core
grid's TopMetal1 straps stand 25.2 um apart across the whole top, counted
from the core's west edge, and one of them (1,529.4 um) fell into the
vertical channel's open part (1,522.2 to 1,539.7 um). Its vias reach down to
the Metal1 rail of every row that it crosses, so they closed Metal2 to Metal5
over 4 um of the 17.5 um that the channel leaves open. In release 1.3 the
channel stands 188 um further east, and its two straps (1,705.8 and
1,731.0 um) fall into its closed parts.

Fix: the compact top keeps the core grid's TopMetal1 straps out of the open
parts of the vertical channel and both side margins (``strap_free_openings``,
``channel_openings`` in ``flow/common.tcl``), so the grid's channel repair
places one strap of each net in each way's closed parts (8.3 and 17.4 um in
the west margin, 1,515.38 and 1,545.02 um in the channel, 3,052.10 and
3,056.66 um in the east margin). Release 1.3's grid keeps its straps, and its
top's final DEF is unchanged (below).

.. list-table::
   :header-rows: 1

   * - compact top
     - grid as release 1.3's
     - straps kept out of the open parts
   * - global route
     - stopped, 3,119 edges short of free tracks
     - done; 688 edges over the adjusted capacity, 3 short of free tracks
       near (1,526.4, 1,252.8) um
   * - detailed route
     - not reached
     - no violation
   * - vertical channel in the guides, Metal2 / Metal4
     - 48 / 45 wires, congestion allowed
     - 49 / 51 wires
   * - routed channel use, worst
     -
     - 0.45 (west margin, Metal4); vertical channel 0.42
   * - flow's final timing, setup / hold
     -
     - +1.271 / +0.048 ns
   * - placed cells
     -
     - 16,358

Release 1.3 from the same tree
------------------------------

The default outline was rebuilt at four layout threads in another clean
clone with every change up to commit 928a222, with ``make final-top``. The
final DEFs of the partition and the top came out byte for byte equal to
those of the release 1.3 run. A first try that kept the straps out of the
open parts in the product too moved the channel repair's strap out of the
east margin's open part and changed the top (setup at the flow's final timing
+1.136 ns against +1.310 ns, 16,516 cells against 16,320), which is why the
keep-out is a setting of the compact outline alone.

Sign-off of the trial
---------------------

The trial build was then signed off with ``make signoff OUTLINE=compact
PNR_THREADS=4 SIGNOFF_CORES=8``. The first sign-off of the partition failed
only its record check, because ``runs/signoff.csv`` had no row for the new
configuration; every other check passed. The layout was rebuilt from the
tree of commit 928a222 (its scripts, with the same results) and the whole
target was run again with ``SIGNOFF_FLAGS=--record``, in 64 minutes, with
exit 0:

.. code-block:: text

   SIGNOFF PASS ete_part_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: PASS, 10 checks
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.366 ns, skew 0.344 ns; ...
   utilization ete_part: PASS, 69.5% of the core, +4.5 points from the floorplan's 65%
   utilization ete_top: PASS, 67.7% of the band, +2.7 points from the floorplan's 65%

Port budgets, the scan-in proof, hand-off timing (within 3.5 ps of sign-off)
and the FIFO and bank models passed too. The release run
(``runs/release_1.4.rst``), on commit a4a0424, whose flow scripts are those
of 928a222, gave the same sign-off figures: slack, power, cells, wire length
and drop at both levels.
