First routed build of both levels
=================================

Both levels were taken from detailed placement through the clock tree,
global and detailed routing, fill and GDS (``make final-top``, which builds
the partition and its views first). The figures below are the layout's own
extraction at the slow corner; the sign-off figures are in
``signoff_first.rst``.

Three runs decided the flow.

The first partition tree was built without a skew bound. The tree builder
spent skew on timing and clocked the SRAMs 0.6 to 1.5 ns ahead of the
registers. With ``-max_skew 0.3`` every partition sink lies within 0.31 ns,
and the SRAM hold paths no longer need long buffer chains.

At the top, the gated clock nets were first built in the same call as the
taps. The top's registers then spread over 0.87 ns. Building the gated nets
first brought the spread to 0.16 to 0.26 ns, and one delay buffer on each
tap lands the band's registers within 0.005 ns of the partitions' view
insertion.

A top run with half of each channel's width closed to the placer failed
global routing (GRT-0116, 299 nets over 180 tracks): every wire to the
north partitions ran up the vertical channel to repeaters there, and none
used the west margin. The north partitions' bus registers are now placed at
the foot of the channel or margin that their wires take, and a blockage
closes 52% of each channel's width; that run routed with no overflow.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - hold cells
     - utilization
   * - partition
     - final
     - +1.244
     - +0.054
     - 825,323
     - 1.0%
     - 55.8%
   * - top
     - final
     - +1.575
     - +0.070
     - 396,626
     - 1.7%
     - 57.9% of the band

Routed channel use at the top, each layer in its own direction:

.. list-table::
   :header-rows: 1

   * - region
     - layers
     - share of tracks
   * - vertical channel
     - Metal2, Metal4
     - 0.46, 0.48
   * - west margin
     - Metal2, Metal4
     - 0.16, 0.39
   * - east margin
     - Metal2, Metal4
     - 0.23, 0.31
   * - horizontal channel
     - Metal3, Metal5
     - 0.23, 0.33
   * - north margin
     - Metal3, Metal5
     - 0, 0

Core clock insertion is at most 3.32 ns from the pad (limit 6.0 ns), with
0.49 ns of skew over every sink at the slow corner and 0.22 ns at the fast
one; the uplink clock has 0.21 ns of skew. There is no hold repair after
routing, so hold at sign-off is thin (0.05 to 0.06 ns).

Not checked in these runs: the density rules and the top's DRC and LVS,
which the whole sign-off runs cover.
