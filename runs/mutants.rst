Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs the level's bench against each. It
passes at 85% and 70% caught. This record gives the last run at each level and
every mutant that survived it, with the run that now catches it or the reason
that no port can show it. The design was not changed for any of them.

Runs
----

The last run at both levels is the sign-off run of commit e762257 in the
three builds (``runs/release_1.9.rst``, "Sign-off with the corrected
partition testbench"). Each build drew the same mutants with the same
outcome. The product's lines:

.. code-block:: text

   ete_part  PASS  mutants  2 of 2 items passed, 1500 s
     90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   ete_top   PASS  mutants  2 of 2 items passed, 1800 s
     86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw follows the RTL, so its numbers differ from those of the earlier
runs below. In the earlier run that this section gives next, both levels were
run with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3``. The partition ran on the RTL and
bench of commit 3d3a21b, which have not changed since. The top ran on commit
5820e6c (RTL and bench as in 3d3a21b) with the uncommitted case
``bank_turns`` added to the run ``table_load,bank_turns``.

.. code-block:: text

   ete_part  PASS  mutants  2 of 2 items passed, 247 s
     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   ete_top   PASS  mutants  2 of 2 items passed, 819 s
     90 % (at least 85), 27 of 30 caught
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before ``bank_turns``
     - last run
   * - partition
     - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - partition
     - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - top
     - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - top
     - control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The partition's ``p_bound`` run, from the earlier work on this record,
catches mutant 110 (``u_order.bound_sent`` never reset).

Bank turn case
--------------

Top mutant 1 inverts bit 1 of the next value of ``last_served[0]`` in
``ete_straw_table``, the turn state of straw table bank 0. After a grant to
either link the bank then serves link 0, then link 1, then the table write,
so a table write waits for as long as link 1 has a hit waiting. The correct
bank serves the write first after a grant to link 1 (Interface, Where
requests meet: the bank takes the two links and the write in turn).

``bank_turns`` sends four bursts of 15 cycles, 64 cycles apart. In each, link
0 sends a table packet to bank 0 (a header, then seven data words that write
back the values already loaded) mixed with four hits, and link 1 sends six
hits back to back. A burst brings 17 bank requests in 15 cycles. Taking
turns, the bank keeps both link FIFOs at two items or fewer, so no word is
lost. Each burst breaks the bank budget of the interface manual
(Configuration packets) by one word, with 12 counted words in 9 cycles
against 11, and ``make bank-model`` lists the case as breaking it on purpose.
A kill by overflow needs that: the exhaustive search of
``model/bank_budget_search.py``, run once on a copy with the mutant's turn
order (bit 1 inverted at every grant, and at every cycle), found no stream
within the budget that loses a word. That copy is not kept in the
repository. A burst of six data words instead of seven is still over the
budget (14 in 11 cycles against 13), and the hand-made mutant passes it. A status request follows the bursts, and the
bench expects top counter 2 at 0. Because the packets change no entry, the
records do not depend on when a write lands. Four isolated tracks before the
bursts and four after give the case its records.

The mutant serves link 1 ahead of the waiting writes, so link 0's FIFO fills
with data words and the last data word of each burst is lost. The rest of
that packet is then ignored until the next header.

The case passes on the RTL. It fails with the change made by hand in a copy
of ``rtl/ete_straw_table.sv`` (``last_served[0]`` takes its next value with
bit 1 inverted), and with the sign-off check's own build of mutant 1:

.. code-block:: text

   BENCH FAIL at 17198.2 ns: status source 4 counter 2 is 4, expected 0
   BENCH FAIL at 27238.2 ns: status source 4 counter 2 is 4, expected 0

The hand-changed copy passes ``normal`` and ``table_load``, which is why the
mutant survived before. The budget that the generator first applied (32
requests to a bank in any 32 cycles) does not keep a link FIFO from
overflowing in the correct design: a cycle model of the link FIFOs and the
bank turns lost four words of link 0 when 15 data words to bank 0 arrived
one a cycle while link 1 sent a hit every second cycle. The revised budget
passes the exhaustive search, and every case's link streams are checked
against it (``runs/bank_budget.rst``).

Waiting time word case
----------------------

A time word waits beside its link FIFO until every item ahead of it has left,
in a first slot, and a newer one waits in a second slot. Top mutant 100 opens
the first slot's clock gate of link 0 in every cycle, so a waiting word with
nothing in the second slot is lost. Top mutant 15 opens the second slot's
clock gate of link 3 in every cycle, so the slot takes the time of whatever
word is in the receiver's input register, and the first slot later releases
that value in place of the second time word. The existing cases never held an
item long enough for a word to wait, so both survived.

``time_slots`` (run ``silent_link,link_timeout,time_slots``) keeps one link
alone on the arrival mark for each part:

- Link 0 alone, ``AGE_LIMIT`` at 1500. It sends a seed, a time word, and 16
  cycles later a table write of bank 0 that writes back the loaded value,
  then a time word. Link 1 comes back with a hit in the cycle of the write,
  and the bank serves it first, so the time word waits a cycle. Both links
  then fall silent, and the mark holds at that time word less ``SKEW``. The
  seed's window closes at that mark and the seed is loaded at age 681. With
  the word lost, the mark holds 278 ticks lower, the window stays open until
  the links come back 300 cycles later, and the seed is dropped at the age
  limit.
- Link 3 alone, ``LINK_TIMEOUT`` at 16. Link 2 comes back with a hit beside a
  hit of link 3, and a ``SEED_LAYERS`` write of link 0 that changes nothing
  holds both for a cycle. The bank then serves link 2, so link 3's hit waits
  two cycles behind two time words and a hit head. The tail of that head
  comes 16 cycles later, and link 2 leaves the mark before it. The head's
  bits stand 25,576 ticks ahead of the second time word, so the mutant moves
  the mark that far, and every later hit restores to another time.

The bank turns and the hold by a partition word are those of the interface
manual (Where requests meet, and Configuration packets). The case passes on
the RTL, and the sign-off check catches both mutants with it. That run had
``time_slots`` as a thirteenth run of its own, which the design check refuses
(at most 12), and the case was then moved into the existing run. The bench
passes in that run, but the mutant check was not repeated on it.

.. code-block:: text

   15,all,caught,test=time_slots,rtl/ete_link_rx.sv:299: g_link[3].u_link_rx.u_second_gate.enable stuck at 1
   100,control,caught,test=time_slots,rtl/ete_link_rx.sv:266: g_link[0].u_link_rx.u_first_gate.enable stuck at 1
   107,control,equivalent,,...'new_bucket[2:0] == 3'(entry)' stuck at 0, in the logic of u_part0.u_sorter.table_write
   ete_top  PASS  mutants  2 of 2 items passed, 708 s
     90 % (at least 85), 27 of 30 caught
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - clock gates, before ``time_slots``
     - with ``time_slots``
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)

Mutant 107 stops the bucket table write of the first mark after a reset. The
partition discards every hit until its first mark word, so both write counts
are still 0 when that mark writes its entry, and the entry already holds 0
from the reset. The check proved it equivalent in this run.

Window loader cases
-------------------

Two one-line changes to ``rtl/ete_window_loader.sv`` passed every case of
the partition bench and of ``make bench-extra``:

- Line 134, ``overwritten = back_overrun && written0 >= 10'd496 || written1
  >= 10'd496`` in place of ``back_overrun || written0 >= 10'd496 || written1
  >= 10'd496``. A seed is then dropped by its overrun flag only when bank 0's
  count also shows 496 rows. The flag is needed because the 10-bit write
  counts wrap (specification, "Hit log"), and ``p_drops`` overwrites with 520
  rows, where the counts alone drop the seed.
- Line 112, ``state == IDLE ? back_stale_now`` in place of ``state != IDLE ?
  back_stale_now`` in ``oldest_stale``. While no window is searched, the
  order unit then takes the stale flag of the last seed taken from the queue
  for that of the queue head, and the reverse while a load runs. The flag
  stays set after a stale seed is dropped, so the bound stops following the
  next seed until that seed's load starts. No case dropped a stale seed
  with another seed behind it and then checked the bound.

Both are now cases of ``make bench-extra``, because the partition's twelve
sign-off runs are full. The sign-off mutant check runs only those twelve, so
it does not use them.

- ``p_row_wrap``: a seed waits while 1,100 rows are written into bank 0, and
  then a second seed while 1,100 rows go into bank 1. At the load starts the
  burst's bank has taken 1,101 and 1,100 rows since the seed's first row, 77
  and 76 past a whole turn of its count, and the other bank none and one (the
  seed's own row), so only the flag drops each seed (counter 2 at 2).
- ``p_stale_head``: a mark jump of 110,000 ticks leaves a queued seed stale,
  and it is dropped at its load start (counter 1). A second seed arrives 300
  ticks after the new mark, and the mark moves 100 ticks past it. After 100
  cycles the bench checks that the latest bound is that seed's time less 500
  and ``WIDEN``, 134,400.

Both cases pass on the RTL. Each change was made by hand in a copy of the RTL
and the two cases were run on it, with ``LANES`` at 7 and at 10, on the RTL of
commit 4a7f65c. The unchanged copies passed both cases at both values. Each
change failed its own case at both values and passed the other case. The
lines at ``LANES`` = 7:

.. code-block:: text

   line 134, p_row_wrap:
   BENCH FAIL at 23357.5 ns (cycle 2686): result 01823784 00000000 (time 145284, hits 32, caps 01, score 0, pairs 0), expected 00424bde 0003c017 (time 150494, hits 16, caps 00, score 23, pairs 15)
   BENCH FAIL at 41158.2 ns (cycle 4733): result 01823f54 00000000 (time 147284, hits 32, caps 01, score 0, pairs 0), expected 00424bde 0003c017 (time 150494, hits 16, caps 00, score 23, pairs 15)
   BENCH FAIL at 55515.3 ns (cycle 6384): status counter 2 is 0, expected 2
   BENCH FAIL at 55550.0 ns (cycle 6388): status counter 5 is 2, expected 0
   line 112, p_stale_head:
   BENCH FAIL at 11939.6 ns (cycle 1373): latest bound is 134100, expected 134400

The copies are not kept in the repository.

Survivors
---------

The survivors of the run of commit e762257. Where a reason was found for the
same change in an earlier draw, its number there is given.

.. list-table::
   :header-rows: 1

   * - number
     - level, draw
     - mutant
     - outcome
   * - 9
     - partition, all
     - ``rtl/ete_sram_2p512x32.sv:17``: ``u_sorter.b_row[4]`` inverted at
       pin ``A_DIN`` of ``u_log1.u_macro``
     - Not observable (9 in the earlier draw). Bits 7:0 of a log row hold the
       time over threshold. The loader reads only bits 30:8 of a row (layer,
       tube and time), and no result or status word carries the time over
       threshold. Synthesis removes the loader's row register bits 7:0 for
       want of a load, so no scan chain holds them either.
   * - 11
     - partition, all
     - ``rtl/ete_window_loader.sv:112``: ``state != IDLE`` inverted in
       ``u_loader.oldest_stale``
     - Caught by ``p_stale_head`` in ``make bench-extra`` (Window loader
       cases). The sign-off runs do not include that case.
   * - 22
     - partition, all
     - ``rtl/ete_result_order.sv:109``: ``u_order.bound[12]`` stuck at 0 in
       ``bound > snap_mark`` (``u_order.bound_wrapped``)
     - Not examined.
   * - 91
     - partition, control
     - ``rtl/ete_window_loader.sv:58``: ``distance < 10'd976`` stuck at 0 in
       ``u_loader.back_stale_now``
     - Not examined.
   * - 93
     - partition, control
     - ``rtl/ete_window_loader.sv:58``: ``distance < 10'd976`` inverted in
       ``u_loader.front_stale_now``
     - Not examined.
   * - 94
     - partition, control
     - ``rtl/ete_search_ctrl.sv:190``: bit 1 of ``issue_left - 6'(UNITS)``
       stuck at 1 in the update of ``u_search.issue_left``
     - Not observable (94 in the earlier draw). The change can only raise the
       count of hits left for the next radius batch, so every hit of the
       window still gets its radius, and a later batch may also mark file
       entries at or above the window's hit count valid. No pair reads those
       entries. The loader builds every pair from two stored hits, and pair
       slots at or above the pair count are masked by ``fetch_pair``, which
       forces their residual to 0. The issue timing is set by ``batch_last``
       and does not change.
   * - 100
     - partition, control
     - ``rtl/ete_search_ctrl.sv:356``: ``!rst_n`` stuck at 0 in the enable
       of ``u_search.u_fetch_gate``
     - Not observable (93 in the earlier draw). The term only clocks the
       fetch registers during reset. ``fetch_valid`` and ``fetch_last`` clear
       asynchronously without a clock. The others (``fetch_i``,
       ``fetch_j``, ``fetch_gap``, ``fetch_pair``, ``fetch_inside``) have no
       reset and keep stale values, but a take clears ``fetch_done`` while
       ``fetch_valid`` is 0, which opens the gate in the next cycle, so they
       are loaded from the new window before ``fetch_valid`` can rise and a
       group can issue. Until then the score sum ignores the lanes, because
       its group tags are reset.
   * - 110
     - partition, control
     - ``rtl/ete_hit_sorter.sv:316``: ``entry_distance[8:2] != 7'd0`` stuck
       at 0 in ``u_sorter.g_queue[15].entry_closed``
     - Not examined.
   * - 2
     - top, all
     - ``rtl/ete_result_order.sv:312``: ``held_rank[slot] > remove_rank``
       inverted in ``u_part2.u_order.held_rank``
     - Not examined.
   * - 4
     - top, all
     - ``rtl/ete_dealer.sv:253``: ``u_dealer.g_bus[1].turn`` is never reset
     - Seen only in an order that the interface leaves free (2 in the
       earlier draw). It changes only which of two hits that reach partition
       1's two bank queues in the same cycle goes first, an order between
       links, so a test that caught it would pin an order that the
       specification leaves open.
   * - 15
     - top, all
     - ``rtl/ete_link_rx.sv:327``: ``g_link[3].u_link_rx.u_second_gate.enable``
       stuck at 1
     - Not examined. ``time_slots`` caught the same change at line 299 of
       the RTL before release 1.6 (Waiting time word case). It no longer
       does.
   * - 29
     - top, all
     - ``rtl/ete_window_loader.sv:501``: ``u_part1.u_loader.g_pair[31].entry``
       is never reset
     - Not observable (28 in the earlier draw). The slot's clock gate is open
       throughout a reset, so the slot loads ``pair_data``, which is itself
       reset to 0, at every clock edge of the reset. The partition's
       internal reset always spans a clock edge, because the top's reset
       synchronizer, its partition reset register and the partition's own
       reset register each release on an edge. The slot therefore ends every
       reset at 0. Apart from that, the search reads slot 31 only in a window
       of more than 31 pairs, and the load of that window writes the slot
       before the window is copied to the search.
   * - 96
     - top, control
     - ``rtl/ete_link_rx.sv:279``: bit 0 of the constant inverted in
       ``head_item[39:38] == 2'b01`` (``g_link[0].u_link_rx.head_hit``)
     - Not examined.
   * - 100
     - top, control
     - ``rtl/ete_arrival_mark.sv:99``: ``u_arrival_mark.candidate_valid`` is
       never reset
     - Not observable (95 in the earlier draw). The flop loads
       ``oldest_valid``, which is reset, at every core edge, and the reset
       synchronizer holds the core domain in reset for at least one edge
       after ``core_rst_n`` rises, so the flop is 0 whenever a reset ends.
   * - 103
     - top, control
     - ``rtl/ete_result_order.sv:389``: ``discard_holdoff == 2'd0`` stuck at
       1 in ``u_order.discard``
     - Not examined.

Of the earlier draw's survivors, top 1 (``bank_turns``) is caught there, and
top 29 (``!head_due`` stuck at 0 in ``send_bound``) was seen only in timing
that the interface leaves free: partition 0 then offers its current bound in
every cycle in which its stream has nothing else to send, the merge rewrites
the same bound, and the partition bench catches the same change in every run.

In the earlier draw the check also proved these equivalent and drew others
in their place: partition 12 (``u_sorter.b_bank`` never reset), 15 and 104, and top 107 (the
sorter's bucket table write, which the first mark makes with write counts
that are still 0).

Reasons checked in simulation
-----------------------------

The reasons given for the earlier draw's 9, 93, 94, 28, 107 and 29 were
tried in simulation in an earlier pass, on the RTL of that draw. Each change
was made by hand in a copy of the RTL, for 28, 107 and 29 in every pair slot,
table entry or partition. The benches were rerun on copies that print every
port transfer, starting once with every register at zero and once at all
ones. The traces of 9, 93, 94, 28 and 107 matched the unchanged RTL cycle for
cycle in all partition runs of that pass, and those of 28 and 107 in all its
top runs. With 29 in all four partitions every top run gave the same event
records, and two runs differed only in timing (``old_result`` and
``table_load``). The trace copies are not kept, and a trace match covers only
those stimuli. The reasons for 2 and 95 were not tried in simulation.

Notes
-----

The time over threshold is written into every log row and never read, so
every mutant on row bits 7:0 of either bank will survive at both levels.
