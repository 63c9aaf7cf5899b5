Static drop at the feed points
==============================

The chip's supply reaches the block only at the ends of the top's TopMetal2
straps on the west and east edges of the die, where the ring joins them, and
it reaches a partition only where those straps cross the partition's
TopMetal1 supply pins. The drop analysis of each level is now fed at exactly
these places, given as ``[power] sources`` in ``signoff/ete_top.toml`` and
``signoff/ete_part.toml``. Before, the partition was fed over the whole
length of each of its 32 VDD and 33 VSS pins, which leaves its TopMetal1
straps with no drop and no current.

The points are computed by ``flow/feed_points.py`` from the top's final DEF
and the partition's abstract (``make feed-points``). At the top they are both
ends of each of the 28 VDD and 29 VSS straps that reach the die edges, placed
half a strap width in from the edge. In the partition they are the centres of the strap and pin crossings
that carry a TopVia2 array in the top, in the partition's own coordinates.
The two rows of partitions stand 1,270.08 um apart, which is 12.6 strap
pitches, so the north row's crossings lie 40.32 um higher than the south
row's and no crossing is common to all four copies. Both sets were run:

.. list-table::
   :header-rows: 1

   * - copies
     - VDD crossings
     - VSS crossings
     - VDD drop
     - VSS drop
   * - ``u_part0``, ``u_part1`` (south row)
     - 384 (y = 56.7 + 100.8 k)
     - 429 (y = 7.2, then 107.1 + 100.8 k)
     - 0.0177% (0.212 mV)
     - 0.0187% (0.224 mV)
   * - ``u_part2``, ``u_part3`` (north row)
     - 384 (y = 97.02 + 100.8 k)
     - 396 (y = 46.62 + 100.8 k)
     - 0.0178% (0.214 mV)
     - 0.0181% (0.217 mV)

The configuration holds the south row's set, whose worse rail drops more.

Results
-------

Each level was run with ``signoff run signoff/ete_top.toml --only power,ir``
and ``signoff run signoff/ete_part.toml --only power,ir``, on the routed
build of both levels at commit 9bbb4bc, with the workload's power at the
typical corner (106.2 mW for the top, in which each partition counts with
the 22.46 mW of its own run, and 22.46 mW for the partition). The drop of
the two levels adds, so each rail's sum is judged against the 3% limit:

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - fed at the pins (last whole runs)
     - fed at the feed points
     - share
   * - partition
     - VDD
     - 0.0173% (0.208 mV)
     - 0.0177% (0.212 mV)
     - 1.0%
   * - partition
     - VSS
     - 0.0179% (0.215 mV)
     - 0.0187% (0.224 mV)
     - 1.0%
   * - top
     - VDD
     - 0.2049% (2.46 mV)
     - 0.2042% (2.45 mV)
     - 2.0%
   * - top
     - VSS
     - 0.2021% (2.43 mV)
     - 0.2013% (2.42 mV)
     - 2.0%
   * - sum
     - VDD
     - 0.222%
     - 0.222%
     - 3.0%
   * - sum
     - VSS
     - 0.220%
     - 0.220%
     - 3.0%

Both levels are well inside their shares, so the grids were left as they
are. The partition's drop lies almost all below TopMetal1, in the rails and
the via stacks down to them, which is why the feed points move it so little.
The top was already fed only at the strap ends, because its supply pins are
the 2 um (west) and 3.24 um (east) stubs there. Sign-off makes each source a
square as wide as the strap, 10 x 10 um, which is a little longer than the
stubs and accounts for the 0.0008% that the top gained. The top's worst cell
is in the band at (1481.07, 60.145), midway between the two edges:

.. code-block:: text

   drop/VDD  0.20417 % (at most 2), 2.45 mV at _13366_ (1481.07, 60.145)
   drop/VSS  0.20125 % (at most 2), 2.42 mV at clkbuf_leaf_188_clock_tap_west_out (1508.82, 56.394)

The sums add each level's worst drop, wherever it falls. At the partitions'
own nodes in the top the drop is at most 1.16 mV on VDD (``u_part1``) and
1.04 mV on VSS (``u_part3``), about half of the top's worst.

Electromigration
----------------

``scripts/check_grid_em.py`` was run on the currents of the same runs
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), against the technology
LEF's DCCURRENTDENSITY. Both levels pass, and both partition sets too. The
worst segments, as shares of their limits:

.. list-table::
   :header-rows: 1

   * - level
     - worst of all
     - TopMetal1
     - TopVia2
     - TopMetal2
   * - partition
     - 8.3%, Metal1 cell pin (VDD)
     - 0.1% (0.2% with the north row's set)
     -
     -
   * - top
     - 19.5%, Metal1 rail (VDD), 0.086 mA
     - 4.0%
     - 2.4%
     - 3.6%, 5.73 mA at the west end of a VSS strap

Fed at its pins, the partition's TopMetal1 had carried no current at all in
this check. It now carries up to 0.09 mA per strap segment next to a
crossing (0.11 mA with the north row's set).

Not run
-------

No grid was changed, so the flow was not run again, and the drc, routing and
grid checks were not repeated. Only the power and ir groups ran, so the lock
check and the whole sign-off of either level were not run with the new
configuration. The top takes each partition's power from the partition's
last whole run, whose bench run (``test=p_normal``) is not the top's
saturating workload, so the partitions' current under that load was not
measured. The die's ring is taken as ideal at each strap end, and the partition's
sources are 4 x 4 um squares at the crossings' centres, smaller than the
4 x 10 um via arrays that join them.
