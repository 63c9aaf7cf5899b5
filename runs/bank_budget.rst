Straw table bank budget
=======================

The interface manual (Configuration packets) gives the front end a budget
for each straw table bank: over any n consecutive cycles, the hit tails of
the bank's two links and the configuration words that count against it must
be at most n + 2. The budget was first derived by hand and checked by cycle
models with one word type at a time. This record checks it with every word
type at once, and checks the link streams of every bench case against it.
Figures come from ``make bank-model`` on the commit that adds this record.

Search
------

``model/bank_budget_search.py`` models the four link FIFOs (four items, a
word at the head two cycles after it arrives, a word that arrives at a full
FIFO lost even when the FIFO pops in that cycle), the two banks' turns
(link a, link b, write, starting from the write after reset), the three
cycles after a taken partition word, and the packet address, so that data
words follow real address runs. It explores every reachable state
breadth-first. Each bank's state holds the largest excess of words over
cycles of the windows that end in the current cycle, which covers windows
of every length, so the result holds for streams of any length. Partition
queues are taken to have room at all times, so no partition word waits.

The order of turns, the FIFO depth, the two-cycle latency and the loss at a
full FIFO were read from ``rtl/ete_straw_table.sv``, ``rtl/ete_link_rx.sv``
and ``rtl/ete_cfg_decode.sv``, and agree with the manual. A harness of those
units in the simulator, run once on 300 random streams within the budget
and not kept in the repository, matched the model's pops cycle by cycle and
lost no word.

.. code-block:: text

   budget: n + 2, data word to bank 1 counts 3 against bank 0, partition word 1
   states explored 390046, transitions 9016206, 19.9 s
   every reachable state explored, deepest at cycle 37
   PASS: no stream within the budget overflows a link fifo

At n + 3 the search fails, as ``make bank-model`` requires, with a stream of
seven cycles that loses a word of link 0. A data word to bank 1 counted twice
against bank 0 instead of three times fails with the same stream. Counting a
partition word three times against bank 0 passes, as does a search with data
words in any order.

The table load after power-up sends no hit, and the cases load the bank 1
half at about a word a cycle. The search therefore starts with a load phase
in which link 0 sends any words, uncounted, and counts from the first hit
tail on. It passed without a gap between the load and the first hit, since
link 0's FIFO then holds at most one word. The manual now states that rule.

Cases
-----

``model/bank_budget_cases.py`` reads ``tests/cases/*.link.hex`` and finds
each bank's worst window after the first hit. It passes only when the cases
that break the budget are exactly those listed in it, and
``tests/cases/bank_budget_bad.link.hex``, written by hand, must fail it.

.. list-table::
   :header-rows: 1

   * - case
     - windows over the budget, before
     - after
   * - ``table_load``
     - 17, loading at the older rule of 32 requests in 32 cycles
     - 0, reload paced at a data word every second cycle to bank 0 and every
       third to bank 1
   * - ``bank_turns``
     - 4, 12 words in 9 cycles against 11
     - 4, listed: only a burst over the budget kills top mutant 1
       (``runs/mutants.rst``)
   * - ``overflow``
     - 1, loses a word of link 0
     - 1, listed: the case fills link 0's FIFO on purpose
   * - the other 14 cases
     - 0
     - 0

Before the load rule, every case also broke the budget once during the
table load after power-up. Only ``table_load`` was generated again. Its
bench run passed, and the top's mutant score stayed at 27 of 30 and 19 of
20, with mutant 1 still killed by the run ``table_load,bank_turns``. The
other cases keep the older rule in the generator and are held to the new
budget by the check alone.

Partition rate
--------------

The budget does not cover the partitions' own rate. In a simulation of the
dealer and the arrival mark with every partition's ``bus_ready`` held at 1,
run once and not kept, links 0 and 1 each sent a hit every second cycle, all
on tube 20, which keeps bank 0 at exactly n in n cycles. Partition 1's bus
also carries the arrival marks, so its queue filled, and hits of links 0 and
1 were lost from cycle 35 on, every eight cycles. With the same load spread
over the partitions nothing was lost. The manual stated no rate for a
partition; it now does (Link words), and the design review lists the case
as row 30. The case generator has always kept each partition to 12 hits in
any 16 cycles.

Not checked
-----------

- Partition words that wait for room, and the hits that they hold back
  while waiting, are outside the search.
- The simulator harness and the partition rate simulation were run once and
  are not in the repository.
