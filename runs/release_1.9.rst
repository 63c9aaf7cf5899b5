Release 1.9
===========

Release 1.9 mends two faults that were shown at the ports of release 1.8 with
input that the documents allow, both from the test that release 1.8 added to
the partition's output stage, and lays the mended RTL out again in all three
builds: the product, the compact outline and the 125 MHz grade. The layouts
and sign-off figures below come from the release run on clean clones of
commit 41def75, each with the locked limits beside it.

Faults and cases
----------------

Release 1.8's output stage kept the last bound and the last result time that
it had loaded. It dropped and counted a result that read as earlier than the
last result over 18 bits, kept the last result once it aged in a cycle with
``res_valid`` high and ``res_ready`` low, and sent a bound ``t - (2**17 - 1)``
in front of any word at ``t`` that read as earlier than the last bound. Both
tests compared times that can lie ``2**17`` ticks or more apart, across a
stall of the result stream or a quiet time without seeds.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - release 1.8 RTL (4696ef8)
     - release 1.9 RTL (f3d6d40)
   * - results of fresh seeds dropped once the last result had aged while the
       stream waited
     - ``quiet_stall`` (top, in the run
       ``old_result,long_stall,stall_status,quiet_stall``)
     - ``event time 8122 follows 10474``, 70 of 127 records missing,
       partition counter 4 at 17 to 19
     - PASS, 127 records
   * - the same, partition alone
     - ``p_quiet_gap`` (``make bench-extra``)
     - 26 results missing, ``status counter 4 is 26, expected 0``
     - listed miss: ``result time 261247 follows result time 127360``
   * - a bound word 218,756 ticks behind the mark
     - ``p_stall_bound`` (``make bench-extra``)
     - ``latest bound is 256724, expected 127242`` (the bridge bound)
     - listed miss: ``result time 120219 is earlier than the bound 127242 sent
       before it`` (3 errors)

The failures on release 1.8 come from the present bench and cases run on the
RTL files of 4696ef8 with ``scripts/bench_cases.py``.

The mend: the output stage keeps no time of the words that it has sent and
compares none of them. The word in the output register holds until it is
taken, and its time is read against the mark at which it was first offered,
as the merge ages it at its port. A word that ages in the skid entry is still
dropped, a result with its second word and counted, because it has not been
offered. The stage loses 39 flops and their compare and bridge logic.

The partition testbench orders every result against the last result and the
last bound received over 18 bits, and every bound against the last bound, and
ages none of them. A result that follows a gap of ``2**17`` ticks or more, or
a word that waited in the output register through a long stall, then reads
as out of order, although the interface manual reads the waiting word against
the mark at which it was first offered. The testbench is locked, so the
partition cases that meet this stay in as listed misses:

- ``p_held_bound``, one of the partition's twelve sign-off runs: a bound
  waits while the mark moves 344,000 ticks, and the results after the stall
  lie 255,600 ticks after it. It passed on release 1.8 because the bridge
  bound stood between them, and now fails with ``result time 114028 follows
  result time 117082`` and ``result time 114028 is earlier than the bound
  120564 sent before it`` (3 errors). Its files regenerate byte for byte. The
  run is listed in ``signoff/pending``, and with it the coverage and mutant
  checks, which need every run to pass, and the gate-level runs of that case.
  The partition's coverage and mutants therefore give no figure in this
  release.
- ``p_quiet_gap`` and ``p_stall_bound`` run in ``make bench-extra`` as listed
  misses, which must fail by the testbench's three order messages alone.

At the top the testbench orders records by their 16-bit event times, and
``quiet_stall`` places its first record after the stall 138,758 ticks after
the last one before it, which reads as a step forward over 16 bits.

``long_stall`` expects the records after its stall again, and its files are
byte for byte release 1.7's. Every other case regenerates byte for byte from
``model/gen_cases.py``.

Placed cells
------------

The mend takes 39 flops and their logic out of the partition. The release
run placed, by ``make cell-classes`` on the final DEFs:

.. list-table::
   :header-rows: 1

   * - placed cells, partition / top
     - product
     - compact
     - 125 MHz
   * - goal
     - 37,970 / 16,737
     - 37,970 / 16,737
     - 37,970 / 16,737
   * - release 1.8
     - 37,964 / 17,000
     - 37,831 / 16,726
     - 38,229 / 16,923
   * - release 1.9 (65d0b9c)
     - 37,423 / 16,923
     - 37,312 / 16,846
     - 37,559 / 17,023

All three partitions now meet the goal. The tops, whose RTL did not change,
stay above it by 186, 109 and 286 cells. The compact top's 116 diodes
include 91 from the sign-off antenna rounds after the detours of its route
(below); without them it would have placed about 16,755. A trial layout of f3d6d40
placed the same in every level but the compact top, whose detailed route it
did not finish. Their cells by class:

.. code-block:: text

   class                    product             compact             125 MHz
                          partition       top partition       top partition       top
   synthesized               28,184    11,818    28,050    11,762    28,206    11,824
   remapped gates               147        27       172        81       185        77
   rebuffer and split         1,832     1,056     1,751       981     1,458     1,113
   fanout, slew and cap       3,999     1,597     3,986     1,544     4,346     1,537
   port buffers                  83       155        83       156        83       158
   scan buffers                   4         2         4         2         4         2
   hold buffers                 308       411       312       342       309       485
   clock leaf buffers         1,278       627     1,289       644     1,336       651
   clock tree, other            325       250       343       243       399       232
   spares                       990       570     1,050       600       960       540
   ties                         272       375       272       375       272       373
   diodes                         1        35         0       116         1        31
   placed cells              37,423    16,923    37,312    16,846    37,559    17,023

In the product's top the setup repair after the clock tree found 127
endpoints at -1.106 ns. Sizing alone brought them to -0.431 ns with 9 left,
and the buffering step that followed took out 769 buffers of the placement's
slew and fanout repair and put in 1,084, for a net gain of about 250 cells:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol
             | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            | Endpts
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.106 |      -55.8 |    127
          1s |       0 |     876 |        0 |      0 |    17 |    +0.0% |   -0.431 |       -3.2 |      9
          2b |     769 |    1248 |     1084 |      0 |    18 |    +0.0% |    0.492 |        0.0 |      0
       final |     898 |    1846 |     1150 |      0 |    20 |    -0.0% |    0.931 |        0.0 |      0

One attempt was made on that cause: the post-tree repair cut to the cells of
failing paths (the option that the top's global-route repair has used since
release 1.7). It repaired nothing (-1.106 ns stayed after the tree), the slew
and capacitance repair then buffered 408 nets, the product's top placed
17,258, and the 125 MHz top reached global route at -0.481 ns, where the flow
stops before detailed routing. It was not taken. The earlier attempts at the
top's cells were the placement densities 0.60 to 0.70, a slew bound of 2.0 ns
and three area reductions (release 1.6) and synthesis at high effort with four
tries (release 1.8). The three goals stay listed in ``signoff/pending``. The
top's ties (375) drive the reset pins of flops without a reset, eight to a tie,
which is the library's fanout limit, and are not a place to gain.

The compact top's route
-----------------------

In the first release run, on clean clones of commit 41def75, the compact
top's global route ended with 7 gcell edges short of free tracks near
(1497.6, 1353.6) um, and detailed routing left one short at the crossing of
the channels:

.. code-block:: text

   [WARNING DRT-9910] 1 violations are left after 7 rounds; this call does not close the route.
   antenna: round 1, 88 gate pins over the limit in the sign-off check
   violation type: Short
           srcs: net:net27237 net:net27598
           bbox = (1538.3700, 1386.6950) - (1538.5700, 1388.6200) on Layer Metal4
   Error: eco.tcl, 223 eco: routing left 1 violations and 2 antenna violations

The marker sits where the north-west partition's results, repeated along the
horizontal channel, turn down the vertical channel, and the north-east
partition's hits turn into its south edge. The router's detours there gave 88
gate pins over the antenna limit, which the sign-off antenna rounds of the
detailed-routing stage covered with diodes (91 over three rounds), and the routed ECO stopped on the
last short and two nets over the router's own antenna limit. Release 1.8's
compact top had its short edges lower in the same channel, near (1526.4,
820.8) um, and routed clean.

The routed ECO now routes the last markers again (commit 65d0b9c,
``flow/route_markers.tcl``): the nets of each marker lose their wires, each
gate pin that the router's antenna check names gets a diode, and those nets
are routed again, for up to three rounds. On the failed database the first
round ended it:

.. code-block:: text

   route: round 1, 1 markers on 2 nets, 2 antenna nets with 2 gate pins
   route: 0 markers and 0 antenna nets left, 2 diodes added

The product's and the 125 MHz routes leave no marker, so their ECO stages
came out byte for byte as at 41def75, and the release run below is that of
65d0b9c in all three builds. Spreading the repeaters at the crossing, which
would take the cause away, was not tried.

Release run
-----------

On three clean clones of commit 65d0b9c, side by side at four layout threads:
``make signoff SIGNOFF_FLAGS=--record``, with ``OUTLINE=compact`` and with
``GRADE=125``. The clones of the first release run (41def75) were brought to
65d0b9c and run again, so every stage up to detailed routing came from that
run, and only the ECO stages ran again: those of the product and the 125 MHz
grade came out byte for byte, and the compact top's is the one that routed
its last marker. The verdicts:

.. code-block:: text

   SIGNOFF OPEN ete_part (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ete_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ete_part_compact (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ete_top_compact (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ete_part_125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ete_top_125 (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

No level is signed off. Every partition is open on the run ``p_held_bound``
and the checks that need it; every top is open on its placed-cell goal and on
its level check of the open partition. All open items stand in
``signoff/pending``. The top's bench, coverage, mutants and gate-level runs
passed in all three builds.

The ten own checks, the port budgets in every mode and corner, the
throughput and the scan input proof passed in all three builds. ``make
handoff-timing`` failed at the top in the product and the 125 MHz grade,
which stopped ``make signoff`` there, so ``make fifo-model`` and ``make
bank-model`` were run by hand in those two clones afterwards:

.. code-block:: text

   handoff_timing ete_top func slow_1p08V_125C: FAIL, 237 differences, setup 1.1031 ns against 1.1249 (-21.8 ps), hold 0.2453 ns against 0.2453 (+0.0 ps), 19664 endpoints, furthest +23.7 ps (min g_link[0].u_link_rx.word[16]$_DFF_PP0_/D)
   handoff_timing ete_top func fast_1p32V_m40C: FAIL, 237 differences, setup 2.3842 ns against 2.4008 (-16.6 ps), ...   (125 MHz)

The hand-off constraints name one reference register for the port budgets
of each clock, the register nearest the mean clock arrival at all three
corners (``u_straw_table.s1_fields[0][23]`` in the product, a straw table
SRAM's clock pin in the 125 MHz grade), because the views are written
from one session with the three corners' parasitics. Sign-off times each
corner on its own and takes the register nearest that corner's mean, which
at the slow corner of the product is a ``g_link[0]`` register. The link
input paths then differ by the two registers' arrival, 23.7 ps against the
10 ps bar. Release 1.8's layouts happened to pick the same register in every
corner. Constraints written for each corner would take the difference away;
that was not done, and the item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
     - 125 MHz
   * - setup, partition / top
     - +0.853 / +1.125 ns
     - +0.819 / +0.577 ns
     - +0.079 / +0.438 ns at 8.000 ns
   * - hold, partition / top
     - +0.063 / +0.052 ns
     - +0.040 / +0.040 ns
     - +0.035 / +0.048 ns
   * - power, partition / top
     - 16.90 / 82.64 mW
     - 16.95 / 82.58 mW
     - 18.71 / 91.47 mW
   * - placed cells, partition / top
     - 37,423 / 16,923
     - 37,312 / 16,846
     - 37,559 / 17,023
   * - flat timing, worst setup (slow) / hold
     - +1.095 / +0.052 ns
     - +0.577 / +0.040 ns
     - +0.078 / +0.036 ns
   * - core insertion / skew, slow
     - 3.538 / 0.449 ns
     - 3.341 / 0.339 ns
     - 3.615 / 0.483 ns
   * - hold buffers, partition / top
     - 0.44% / 1.32%
     - 0.45% / 0.98%
     - 0.45% / 1.46%
   * - static IR drop, partition / top
     - 0.020% / 0.176%
     - 0.024% / 0.429%
     - 0.024% / 0.196%
   * - result group, budget left
     - 0.283 ns
     - 0.227 ns
     - 0.403 ns
   * - edge timing, within 60 ps
     - 14.4 ps
     - 7.2 ps
     - 12.2 ps
   * - hand-off timing, within 10 ps
     - partition 1.7 ps, top 23.7 ps (fail)
     - 3.2 / 3.7 ps
     - partition 2.6 ps, top 16.6 ps (fail)
   * - throughput, windows per ms
     - 1,467
     - 1,467
     - 1,594 at 125 MHz

The 125 MHz partition keeps +0.079 ns of setup at 8.000 ns (+0.217 ns in
release 1.8), its least room of any release. Global route left the compact
top 7 gcell edges short of free tracks (above), and every other level none.
Detailed routing left one short in the compact top, which the routed ECO
routed again, and the routed ECO left no marker in any level.

In each clone ``make antenna-strict`` then found no marker at either level,
``make checks-selftest`` saw every check fail on its bad input, and ``make
power-breakdown``, ``cell-classes`` and ``doc-pictures`` ran without redoing
a layout stage. CI (``.ci/run``) passed on a clean clone of 80c5b1f with an
empty home folder in 959 s.

Unchecked and open
------------------

- No level is signed off: the partitions on the locked testbench's 18-bit
  reading of ``p_held_bound``, and the tops on their placed-cell goals and
  their partitions. The partition's coverage and mutants give no figure in
  this release.
- The hand-off timing of the product's and the 125 MHz tops is over its bar
  (above).
- The three tops miss their placed-cell goal after the attempts above.
- The compact top's route needs the ECO's marker routing at the crossing of
  the channels, and spreading the repeaters there was not tried.
- The order unit's test of a repeated bound compares over 18 bits with the
  last bound that it sent, so after a stall of a whole turn of ``2**18``
  ticks the next bound waits for the next mark word. A bound made while the
  oldest seed is stale lies at the stale distance already, and is dropped if
  it waits in the skid entry. Both delay a bound and lose no result; neither
  was changed, since the RTL of this release is f3d6d40.
- The reference model releases a result every two cycles in both of its
  timings, where the RTL takes about nine after a stall, and its partitions
  offer bounds while the merge takes none of their words.
- ``make release`` was not run, since every level has open items, which the
  release bars refuse.

Sign-off with the corrected partition testbench
-----------------------------------------------

The partition testbench of the lock was corrected after the release run. It
counts the arrival marks that it sends on without wrapping, notes the mark at
which each result or bound word is first offered, and reads the word's 18-bit
time as the one value at or behind that mark. Its order checks are unchanged
on those values. Commit 541b021 takes it; 9695368 runs ``p_quiet_gap`` and
``p_stall_bound`` as ordinary cases of ``make bench-extra``; e762257 takes the
four ``p_held_bound`` rows out of ``signoff/pending``. The RTL and the flow
are those of the release run.

On the RTL of e762257, ``signoff run signoff/ete_part.toml --only
bench,coverage,mutants -j 3`` passed all three checks, and ``make
bench-extra`` passed its seven cases, where ``p_held_bound`` had failed with
``result time 114028 follows result time 117082``:

.. code-block:: text

   bench ete_part test=p_end_row_jump: PASS
   bench ete_part test=p_long_stall: PASS
   bench ete_part test=p_cluster: PASS
   bench ete_part test=p_row_wrap: PASS
   bench ete_part test=p_stale_head: PASS
   bench ete_part test=p_quiet_gap: PASS
   bench ete_part test=p_stall_bound: PASS

The release run's build folders were not kept, so on three clean clones of
e762257, each with the locked limits beside it, ``make final-part`` and then
``make signoff`` ran side by side at four layout threads: plain, with
``OUTLINE=compact`` and with ``GRADE=125``. Every layout stage was built
again from the committed files. The record check passed at every level, and
every figure of ``runs/signoff.csv`` came out equal to the digits recorded
there, the placed cells of the tops included, so the layouts are those of the
release run. The verdicts:

.. code-block:: text

   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ete_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ete_part_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ete_top_compact (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ete_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ete_top_125 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The three partitions are signed off. The tops' level check now passes, and
each top is open on its placed-cell goal alone (16,923, 16,846 and 17,023
against 16,737), as ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - check
     - release run (65d0b9c)
     - this run (e762257), each build
   * - partition bench
     - failed on ``p_held_bound``
     - 15 of 15 items
   * - partition gate-level runs
     - open on ``p_held_bound``
     - 24 of 24 items
   * - partition coverage
     - no figure
     - lines 99.666% (894 of 897), branches 98.928% (369 of 373)
   * - partition mutants
     - not judged
     - 27 of 30 (90%), 15 of 20 (75%) in control logic
   * - top mutants
     - 26 of 30, 17 of 20
     - 26 of 30 (86.7%), 17 of 20 (85%)
   * - top coverage
     - passed
     - lines 99.046%, branches 97.86%

The partition's lines that no sign-off run reaches are the skid entry's drop
of the second word of a result that it dropped (``rtl/ete_part.sv`` lines 408
and 409) and the bound floor of a stale oldest seed
(``rtl/ete_result_order.sv`` line 89). The survivors of both
levels stand in ``runs/mutants.rst``. Partition 22, 91, 93 and 110 and top 2,
15, 96 and 103 were not examined.

The own checks, the port budgets in every mode and corner, the throughput
(1,467, 1,467 and 1,594 windows per ms) and the scan input proof passed in
every build. The figures compared with the release run's above (edge timing,
clock insertion and skew, throughput and hand-off timing) are the same. ``make handoff-timing`` failed
again at the product's top (23.7 ps at the slow corner) and at the 125 MHz top
(16.6 ps at the fast corner), which stopped ``make signoff`` there, so ``make
fifo-model FIFO_SEARCH_BITS=3`` and ``make bank-model`` were run by hand in
those two clones. ``make release``, ``antenna-strict``, ``checks-selftest`` and
the pictures were not run again, because no layout changed.
CI (``.ci/run``) passed on a clean clone of b59cb02 with an empty home
folder in 870 s, with the partition's bench, coverage and mutants passing.
