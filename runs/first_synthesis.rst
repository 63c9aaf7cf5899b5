First synthesis and the choice of LANES
=======================================

The partition was synthesized at LANES = 7, 8 and 10 with the restricted slow
library, registers kept, and the top with the four partitions as black boxes.
The figures for LANES = 8 and 10 come from runs with the parameter set on the
synthesis command line, on the RTL as it stood before the top was complete.
The LANES = 7 figure was repeated on the committed RTL (``make synth-part``).

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - cells without buffers and ties
     - flops
     - cell area (um2)
   * - partition
     - 7
     - 31,244
     - 29,552
     - 8,269
     - 622,416
   * - partition
     - 8
     - 33,254
     - 30,565
     - 8,370
     - 647,385
   * - partition
     - 10
     - 35,698
     - 32,724
     - 8,673
     - 681,246
   * - top, partitions as black boxes
     -
     - 12,585
     - 11,987
     - 3,915
     - 271,457

The plan estimated 18,000 cells a partition and 11,000 at the top, 83,000 in
all. The measured partition is about 1.7 times the estimate at every LANES.
The difference is storage held in registers and the reads from it. The two
window buffers hold about 3,300 flops and the seed queue about 1,000, and the
lanes' radius read multiplexers (two reads of 32 entries a lane) are about
38% of the search datapath. LANES moves the total by only about 2,000 cells a
partition, so no setting comes near 83,000. LANES = 7 comes nearest (4 x 31,244 + 12,585 = 137,561 cells at
synthesis) and still gives the throughput: a full window of 32 hits and 60
pairs takes about 312 cycles at L = 7, which is about 1.47 M windows/s for
the sector against the 1.2 M required. The bench's workload run measured
1,467 windows per millisecond at LANES = 7 (``ete_top_tb +test=workload``
under the sign-off command, ``make bench``).

LANES is set to 7 in ``rtl/ete_part.sv``. The size check of the sign-off
command allows 1.5 times the locked ``cells`` figure (36,000 for the
partition, 22,000 for the top), buffers and ties aside, and both levels pass
it. The total still misses the planned 83,000 cells, because the estimate was
low. The specification derives the count again from the RTL at LANES = 7
(Sizes and budgets, Cell count) and finds about 31,200 cells a partition and
12,800 at the top, 137,600 in all. That is about 6% above the synthesis of
the frozen RTL in the first sign-off run (4 x 29,652 + 11,734 = 130,342 cells
without buffers and ties, ``runs/signoff_first.rst``).
