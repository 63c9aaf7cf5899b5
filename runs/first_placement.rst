First placement of the partition
================================

The partition was placed on its derived floorplan (1,659.4 x 1,232.3 um, two
512x32 SRAMs on the north edge, all pins on the south edge) through detailed
placement with scan flops swapped in and four chains stitched by location
(``make dpl-part``).

The worst setup path was the reset: the port ``rst_n`` carried 60% of the
period as outside delay (5.217 ns) and then fanned out through eleven
buffers to about 8,000 flops, with the recovery check into the loader's pair
registers at the end. The reset port is now registered inside the partition
like every other port, so the tree starts at a flop.

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_loader.g_pair[29].entry[1]$_DFF_PP0_
             (recovery check against rising-edge clock core_clk)
                5.217    5.217 ^ input external delay
   ...
                0.002    7.427 ^ u_loader.g_pair[29].entry[1]$_DFF_PP0_/RESET_B

.. list-table::
   :header-rows: 1

   * - figure
     - placed
   * - setup WNS, ideal clocks
     - +0.752 ns
   * - setup TNS
     - 0
   * - worst hold, before hold repair
     - -0.475 ns (SRAM inputs)
   * - cells
     - 36,135
   * - cell area
     - 779,481 um2
   * - utilization
     - 53.5%

Hold was not repaired at this stage; the misses are on SRAM inputs and are
left to the repair after the clock tree.
