Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the locked uncertainty, in the ``func`` mode.
Before the clock tree, clocks are ideal. Area is standard-cell area without
the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES 7, 8 and 10
     - partition, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 622,416 (L = 7)
     - ``first_synthesis.rst``
   * - first placement
     - partition
     - detailed placement
     - +0.752
     - 0
     - -0.475
     - 
     - 
     - 779,481
     - ``first_placement.rst``
