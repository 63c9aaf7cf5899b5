Raichur-ETE integration notes
=============================

The block is delivered as one hard macro, ``ete_top``, with its partition
``ete_part`` placed four times inside it. Chip integration receives the
views that ``make signoff`` builds under ``build/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/ete_top/final.gds``, with the partition's and the kit's cells
       merged in
   * - database and DEF
     - ``build/ete_top/final.odb``, ``build/ete_top/final.def``
   * - netlist
     - ``build/ete_top/final.v`` and ``build/ete_part/final.v``
   * - parasitics
     - ``build/ete_top/final.spef`` and ``build/ete_part/final.spef``
   * - constraints
     - ``constraints/ete_top_func.sdc`` and ``constraints/ete_top_shift.sdc``
   * - partition views
     - ``build/ete_part/ete_part.lef``, ``ete_part.gds``, ``ete_part.v`` and
       ``ete_part_<corner>.lib`` for the slow, typical and fast corners

Placement and power
-------------------

The outline is 3,438.24 x 2,865.24 um. The core clock pin is at the
south-west corner, the link pins on the west edge (link 0 southmost), the
record bus and the uplink clock on the east edge, and the test pins on the
south edge. Signals use Metal1 to TopMetal1. The supplies are TopMetal2
straps across the die, fed at the west and east edges, where the die's ring
is expected. The static drop budget is 2.0% at the top and 1.0% inside a
partition.

Clocks and resets
-----------------

``core_clk`` (115 MHz) comes from the die's clock pad at the south-west
corner, and its insertion inside the block is at most 3.32 ns, so the
chip's tree should allow for that much latency to the block's registers.
``up_clk`` (100 MHz) is asynchronous to it. Each reset asserts
asynchronously and is released through the block's own synchronizers, so
either can come straight from the chip's reset logic. The straw table SRAMs
keep their contents over a core reset and must be loaded once after
power-up.

Test
----

In ``shift`` the tester drives both clock ports at 25 MHz with ``scan_mode``
and ``scan_en`` high. There are 18 chains: four for each partition and the
top's core and uplink chains, each between ``scan_in[k]`` and
``scan_out[k]``. No chain mixes the two clocks.

Port timing
-----------

The link inputs are budgeted 3.5 ns of outside delay and the record bus
outputs 4.5 ns, both counted from the mean clock arrival at the port
registers, with an ``sg13g2_buf_4`` as driver and 10 fF of load.
