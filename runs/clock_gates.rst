Clock gates on enable-loaded registers
======================================

Release 1.1's partition spends 8.1 mW of its 22.99 mW in 1,836 registers that
load under an enable and clock every cycle through a hold multiplexer
(``runs/power_cells.rst``). The radius file, the hit FIFO entries, the bucket
tables and the status counters of the partition, and the link receivers' time
and head registers, the arrival mark's link times and the deal ranges of the
top now take their clock from gates on their load enables, as the
specification's "Clock gates" gives them. The design review's rows 39 to 43
hold the review of the plan. This record covers the RTL, its synthesis, both
benches under the sign-off command and the proofs. No layout was built.

Results
-------

Cells are counted without buffers and ties by ``make unit-cells``, and the
area is the synthesized standard-cell area without the SRAMs. Release 1.1 is
its RTL (commit e714d9b) synthesized by the same script.

===============================  ======================  ======================
figure                           release 1.1             clock gates
===============================  ======================  ======================
cells, partition / top           29,519 / 11,851         27,549 / 11,398
all levels (4 partitions)        129,927                 121,594
registers behind a gate          5,401 / 2,048           6,489 / 2,476
clock gates                      175 / 60                218 / 84
area (um2)                       622,756 / 270,300       604,406 / 265,801
slack estimate of synthesis      +0.002 / +0.12 ns       +0.03 / +0.17 ns
bench items                      15 / 16 pass            15 / 16 pass
lines, partition / top           100% / 98.9%            100% / 98.9%
branches, partition / top        99.7% / 97.7%           99.4% / 97.6%
mutants, partition               29 of 30, 18 of 20      29 of 30, 18 of 20
mutants, top                     27 of 30, 19 of 20      26 of 30, 17 of 20
===============================  ======================  ======================

The radius file takes 1,210 fewer cells, the hit loader 550, the hit sorter
320 and the link receivers 510. Synthesis gives the same warnings as for
release 1.1 beyond the count of gates that the kit marks dont_use (218 and
84). The top's warning of unknowns from power-up now names the dealer and 91
registers behind it, where it named the link FIFO and 137.

``make gating-proof`` synthesizes release 1.1's RTL from its commit and
proves the present RTL equal to that netlist at each level, cycle by cycle at
every output, with ``scan_en`` held at 0 and each gate taken as its registers'
load enable:

.. code-block:: text

   equivalence: build/release_1.1/ete_part/synth.v against ete_part: exit 0 (equivalent)
   equivalence: build/release_1.1/ete_top/synth.v against ete_top: exit 0 (equivalent)

It runs in 33 s. With the gate of link receiver ``latest`` narrowed to time
words alone, the top fails as not equivalent (exit 1, a difference at
``u_part3.hit_data[15]`` in frame 23). With the last batch of the radius
file left out of its gates, the partition fails without an answer (exit 2).
``make equiv-part`` proves the new partition netlist
equal to its RTL in 7 s.

The partition was synthesized at ``LANES`` = 6 and 10 (``param=LANES=N``).
Each of the 64 radius file entries sits behind exactly one gate, the gate of
its buffer and of batch ``h / UNITS``: 22 gates at ``LANES`` = 6, of which
20 hold 3 entries and 2 hold entries 30 and 31, and 14 at ``LANES`` = 10, of
which 12 hold 5 entries and 2 hold entries 30 and 31.

Two problems were found and fixed on the way
---------------------------------------------

The first partition bench run caught 27 of 30 mutants and 17 of 20, because
the sign-off mutant prover could no longer model the design: ``radius_file``
was read as one memory whose rows each had a write clock of their own, which
the memory mapping refused (``write clock 4 is incompatible with other
clocks``). Two mutants that it had proved equivalent in release 1.1 then
counted as survivors. The file is now read as a whole into ``file_read``,
which keeps it as registers. The netlist and the register names did not
change, and the prover again replaced the two.

A first proof that paired every register with its namesake failed on the
status counters alone: during reset a counter's gate is open and its data
pin shows ``value + 1``, which the clear hides. The proof is therefore made
at the outputs with free registers. It also takes a clock edge at which a
clear ends as leaving the register cleared. A gate's reset term gives its
registers an edge in the cycle in which the reset ends, and the released
reset is timed to end after that edge.

Open
----

- Top mutants 15 and 100 survive: the gate enables of link receiver 3's
  second and link 0's first waiting time word stuck at 1. A stuck gate
  reloads a waiting time word from the second slot or from the current word,
  which only delays the mark or drops one of its steps. No case yet shows
  this at the ports, and none was added. Mutant 107 (the first mark after a
  reset writing no bucket entry) writes the count of 0 that the entry
  already holds, so it is taken as equivalent, though the prover did not
  decide it at the top. The top thus falls from 27 to 26 of 30 and from 19
  to 17 of 20, both still above the bars of 85% and 70%.
- The counters' saturation branch (``value != 16'hFFFF`` false) is not
  covered. Reaching it takes 65,535 events of one counter.
- At ``LANES`` = 6 the radius batch counters are 3 bits wide, so batches 8
  to 10 (entries 24 to 31) are never written, as in release 1.1. ``LANES``
  is held to 7 to 10 (design review, row 7).
- Not measured, since no layout was built: the setup of every gate enable
  against its gate's earlier clock at the slow corner, hold in ``shift`` at
  the fast corner, the port budgets and the workload's power. They are
  figures of the next release run.
