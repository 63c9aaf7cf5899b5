Raichur-ETE specification
=========================

Raichur-ETE assigns event times to straw-tube hits for one azimuthal sector of
a tracker. Four front-end links bring hits of 1,024 straws (16 layers of 64
tubes). The top corrects each hit time by its straw's offset and deals the
hits by tube range to four copies of one partition. Each partition takes every
hit on its seed layers and tubes as a seed, gathers the hits of the seed's
drift window, and scores 32 event-time candidates against them. The top merges
the four partitions' results in event-time order and sends them as records on
a 32-bit valid/ready bus in the uplink clock domain. The ports, registers and
word formats are given in the interface manual.

The block is built on IHP SG13G2 with the product's restricted cell list at
115 MHz. It follows the hit word of the PANDA straw tube tracker (FPGA Helix
Tracking Algorithm for PANDA, slide 4) and the practice of scoring every
hypothesis of a drift-time fit.

Time base
---------

A tick is 0.5 ns. Links carry 16-bit times, which wrap every 32.768 us. The
top extends every time to 18 bits by two epoch bits. Every comparison of two
times inside the block is wrap-safe over 18 bits (the interface manual gives
the rule), which orders two times less than ``2**17`` ticks apart. The
partitions and the merge drop every seed and result before the mark is that
far past it (Stale seeds and results), so no comparison sees two times
further apart, however long a result waits. The event time in a record is the
low 16 bits.

Each link keeps its latest time ``latest[k]`` (18 bits). Link times never
decrease, so a time word or hit tail ``T`` is extended forward from the
arrival mark ``M``: ``latest[k] = M + ((T - M[15:0]) mod 2**16)``. Both kinds
of word advance ``latest[k]``. Before the first mark after a reset a link
extends forward from its own latest time, and its first word from zero. The
mark lies behind every link's time (Arrival mark), so all links share one
epoch, a link that rejoins keeps it, and the mark moves by less than 65,536
ticks in one step. A time 65,536 ticks or more past the mark, which only a
silence or a clock stop that long can give, is seen as a nearer one, which
changes only the epoch bits and none of the record's time bits. Two links
whose first words after a reset straddle a 65,536-tick wrap can start in
different epochs, until their next words follow the first mark.

The corrected time of a hit is its extended time less its straw's offset,
modulo ``2**18``. A masked straw's hits are discarded.

Arrival mark
------------

A link is live from its first time word or hit tail after reset, or after a
timeout, until its ``valid`` has been low for ``LINK_TIMEOUT`` cycles in a
row. The
arrival mark is the oldest ``latest[k]`` of the live links less ``SKEW``. It
never moves back: a computed mark that is not later than the current one is
ignored. Before any link is live there is no mark, and nothing is loaded or
released.

A time word's time is taken into the mark once every item that came before
it on that link has left the link FIFO, and a hit's time as it enters the
empty FIFO and while it waits at the FIFO's head, so every hit that came
before it on that link has already left for the straw table. A link is on the
mark from the cycle in which its first time arrives. The mark reaches the partitions' queues at least two
cycles behind those hits. After every link was silent, the first link back is
the only live one, and its time goes to the mark two cycles ahead of the usual
path.

The dealer opens a mark slot every eight cycles while the mark moves. Each
partition then writes the mark of the cycle into both its queues in the first
cycle in which neither queue takes a hit, and a partition whose token waits
writes the newer mark. Within the documented rates a partition's queues have
such a cycle within 13 cycles, so the mark words follow the mark within 24
cycles (eight between slots, 13 of wait and three of pipeline). The dealt mark
``D`` is the block of a slot's mark once all four partitions have written a
token since that slot, so every partition holds a mark at or after ``D``.

A hit waits at the head of its link FIFO while the newest time of its link
lies four or more 2,048-tick blocks ahead of ``D``, that is while
``(newest[17:11] - D[17:11]) mod 128`` lies in ``[4, 63]``, and such a wait
opens a slot at once, whose tokens go into free queues in that cycle. Every
hit therefore reaches a partition less than 8,192 ticks past that
partition's last mark, so its time restores correctly, also after every link
was silent or ``core_clk`` stopped while the front end ran. A returning
link's first hit waits three cycles. In normal traffic no hit waits, since a
link's newest time is at most ``2 x SKEW + 700`` ticks past the mark, and a
link that leaves the mark only at its timeout (at most 255 cycles, 4,434
ticks) leaves the others under the 6,145 ticks at which a wait can start. Two
rules follow, and the partition relies on them:

- every hit dealt after a mark ``M`` has a corrected time of at least ``M``;
- every hit dealt while the mark is ``M`` has a corrected time of at most
  ``M + WIDEN``.

The first holds because each link's times never decrease and an offset is at
most ``SKEW`` less the link skew. The second holds because the links lie within
``SKEW`` of each other, every link brings a time at least every 16 cycles
(278 ticks) and the mark words follow the mark within 24 cycles (417 ticks),
so a hit is at most ``2 x SKEW + 700`` ticks ahead of the mark that a
partition holds. After a jump of the mark the second rule holds against the
new mark, which the waiting hits follow.

A silent link leaves the mark after ``LINK_TIMEOUT`` cycles (32 by default,
556 ticks), so the other three keep the mark moving, and it rejoins on its
next word. From release 1.2 a written value below 16 is stored as 16, one
more than the longest gap of a working link, so no working link leaves the
mark. Release 1.1 stores such a value as written. Windows whose seeds fall
within the timeout can miss hits of the other links, because the mark stood
still while they were logged. If every link is silent, the mark holds, and
held results wait until a link is live again. Hits that arrive before the
first mark after a reset are discarded without a count.

Dealing
-------

A corrected hit goes to every partition p with ``DEAL_LOW[p] <= tube <=
DEAL_HIGH[p]``. The default ranges give each partition its 16 tubes and one
tube on each side, so that every neighbouring pair of a partition's own seeds
is seen. Each partition has a queue of four words for each straw table bank.
Arrival marks and configuration words enter the queues in stream order with
the hits. A slot is taken when the straw table grants a hit and freed when the
word leaves, and a slot freed in a cycle can be granted again in that cycle,
so a queue passes a word every cycle. When a queue is full, hits for it wait
at the heads of their link FIFOs, and the FIFOs take up the difference.

The straw table is two single-port 512x16 SRAMs. Bank 0 holds layers 0 to 7
(links 0 and 1) and bank 1 layers 8 to 15 (links 2 and 3), so each bank looks
up at most one hit per cycle (a link brings at most one hit every two
cycles). A configuration write takes its bank for one cycle.

Hit log
-------

The sorter writes every hit word that it receives into its log: hits on even
layers into bank 0, odd layers into bank 1. Hit words that arrive before the
first mark after a reset are discarded, because their times cannot be
restored. Each bank is a two-port 512x32 SRAM used as a circular log in
arrival order. A row holds ``layer[3:1]``, ``tube``, ``time[13:0]`` and time
over threshold (31 bits, bit 31 zero). Each bank has a write count, whose
low 9 bits are the row address. The counts are 10 bits wide and wrap, so
every queued seed is checked against them at least every 16 cycles and keeps
a flag once 496 or more rows have been written in either bank since its first
row.

The sorter keeps a table of the write counts at the last eight 256-tick
buckets of the arrival mark. When a mark enters a new bucket, the current
write count of each bank is recorded for that bucket and for every bucket it
skipped.

A hit on a layer in ``SEED_LAYERS`` with a tube in ``[SEED_LOW, SEED_HIGH]``
is a seed. Its seed entry records its time ``t`` and, for each bank, the first
row ``start = table[b]`` for ``b = (t - 500 - WIDEN) >> 8``, held to the
eight buckets in the table. By the second rule above, no hit of the window is
in an earlier row. The seed's end rows are the write counts at the first mark
word that is later than ``t + 500``. By the first rule, every hit of the window
is then logged. The seed at the head of the queue takes that count exactly.
Every other seed records its end rows in the first cycle in which the mark is
three 256-tick buckets or more past the bucket of ``t``, and until then takes
the current counts if it reaches the head, so its range can hold rows logged
after that mark word. Those rows lie less than 8,960 ticks past ``t`` and never
restore into the window. A seed that arrives after the mark has passed
``t + 500`` records its end rows in the cycle after it enters the queue. The
seed queue holds 16 seeds; a seed that finds it full is dropped and counted.

The loader starts on the oldest seed once its end rows are recorded and the
other window buffer is free. At that moment the seed is dropped if its age
(mark less ``t``) is ``AGE_LIMIT`` or more (counter 1), or else if 496 or
more rows have been written in either bank since its first row (counter 2),
by the write counts at that moment or by its flag, which covers the counts
that wrap. A stale seed (below) is dropped as one of age.

Stale seeds and results
~~~~~~~~~~~~~~~~~~~~~~~

A seed, or a result by its event time, is stale once the mark's 256-tick
bucket is from 384 to 975 buckets past the bucket of its time, that is from
98,049 to 98,304 ticks on as the time lies in its bucket. The test reaches up
to 48 buckets short of a full turn, which is as far as a time can lie ahead of
the mark, so no step of the mark can pass over it, and the flag is kept, so a
later wrap of the distance cannot clear it. Every queued
seed, the seeds of both window buffers, the seed of the result that waits for
room and the eight held results carry the flag. A stale queued seed is
dropped at its load start (counter 1). A waiting result whose seed is stale is
discarded, and a stale held result is removed without being sent, one a
cycle (counter 4). The interface manual gives the cycle from which a mark
word takes part in these tests (Result stream words). In normal operation
nothing is stale, since ``AGE_LIMIT`` drops seeds far younger. Only a result
stream that is held until a result's event time is about 5,650 cycles behind
the mark at 115 MHz makes it stale.

Window
------

The drift window of a seed at ``t`` is ``[t - 500, t + 500]``. The loader
reads both banks' row ranges at once, restores each row's time from ``t``
(``T`` with ``T mod 2**14`` equal to the stored bits and ``T - t`` in
``[-8192, 8191]``) and keeps the hits inside the window. The window order is
all kept bank 0 hits in row order, then all kept bank 1 hits in row order. The
first 32 hits are kept and the rest are dropped, with the hit cap flag set.

The pair list holds every pair ``(i, j)`` of window hits with ``i < j`` in
window order whose layers differ by one and whose tubes are neighbours. With
the lower layer L and its tube ``a``, the tube ``b`` of the hit on layer L+1
is a neighbour when ``b`` is ``a - 1`` or ``a`` for even L, and ``a`` or
``a + 1`` for odd L (odd layers are shifted by half a tube). Pairs are listed
by ``j``, then by ``i``. The first 64 are kept, with the pair cap flag set if
any is dropped. The window is double-buffered, so the next window is loaded
while the current one is searched.

Scoring
-------

A candidate event time ``c`` gives each hit the drift time ``d = T - c``. A
drift time is valid when ``0 <= d <= 500``. A valid drift time gives the
radius

``r = min(255, base[k] + ((slope[k] * f) >> 5))``, with ``k = d >> 5`` and
``f = d mod 32``,

from the segment registers ``PWL[k]``. For a pair with both drift times valid,
the radii ``r_i`` and ``r_j`` and the separation ``g = GEOM[L]`` of its lower
layer give

``e = min(255, | r_i + r_j - g |, | | r_i - r_j | - g |)``,

the distance of the pair from the nearer of the common tangents through the
wires' projected positions. A pair with either drift time invalid scores the
saturated 255, so that an impossible hit counts against the candidate. The
candidate's score is the sum of ``e`` over the pair list (at most 16,320, 14
bits).

Search
------

The coarse candidates are ``t - 484 + 32k`` for k = 0 to 15. The coarse best
``b`` is the first candidate with the smallest score. The fine candidates are
``b - 16 + 2m`` for m = 0 to 15, each held to ``[t - 500, t]``. The event time
is the first fine candidate with the smallest score, and the result carries
that score, the window's hit count and pair count, and the two cap flags. A
window with no pair scores 0 everywhere and gives ``t - 500``.

The partition has L residual lanes and R = (L + 1) / 2 radius units. For a
window of H hits the radius units issue ``B = max(ceil(H / R), 1)`` batches
for each candidate, one a cycle, where batch b holds the radii of hits ``bR``
to ``bR + R - 1``. The lanes can read a batch four cycles after it issues. For
P pairs the lanes issue ``C = max(ceil(P / L), B)`` pair groups for each
candidate, one a cycle, and a group waits until every radius that it reads is
written. The radius units run up to one candidate ahead of the lanes, so only
the first candidate of each phase waits. Its wait ``W`` is the largest ``b -
k`` over its groups k (or 0), where b is the last batch that group k reads,
and the last group reads all batches. Every pair joins a bank 0 hit with a
later bank 1 hit, so ``W`` is about the number of bank 0 hits over R, and at
most ``B - 1``.

A score is complete ``4 + D`` cycles after its candidate's last group issues,
where ``D = ceil(log2 L)`` is the depth of the adder tree. The final add of
the candidate sum, the compare with the running best and the update of the
best are done in that last cycle. The fine phase issues its first batch in the
next cycle, when the coarse best is known. A phase therefore takes ``4 + W +
16C + 4 + D = 16C + W + D + 8`` cycles from its first batch to its final add.
With windows queued back to back, a window takes ``2 x (16C + W + D + 8) + 4``
cycles from one take to the next, the four being the take, the done flag, the
window release and a cycle in which the loader still shows the released
window. The most that a window takes is therefore ``2 x (16C + B + D + 7) +
4`` cycles. At 8 lanes a window of up to 32 hits and 64 pairs takes at most
``2 x (16 x 8 + 8 + 3 + 7) + 4 = 296`` cycles.

Result order and lower bound
----------------------------

A partition's lower bound is ``min(M, t0) - 500 - WIDEN``, where ``M`` is its
arrival mark and ``t0`` the time of its oldest unfinished seed (searched,
loaded or queued), or ``M - 500 - WIDEN`` when no seed is unfinished. While the
oldest unfinished seed is stale, ``M - 98,304`` takes the place of ``t0``,
because every seed that is not stale is later and every stale one is dropped.
Every result still to come is at or after the bound: a queued seed arrived
after the oldest one, so its time is at least the mark at that arrival, which
is at least ``t0 - WIDEN``, and a result lies at most 500 ticks before its
seed. The bound lies less than 100,900 ticks behind the mark, and the bound
register takes a new floor when its distance below the mark is smaller than
the register's, a compare that holds however far the mark moves in one step.

``ete_result_order`` holds up to eight finished results sorted by event time
(equal times in seed order) and releases the earliest while it is at or below
the lower bound. It sends a new lower bound when the bound has changed and no
held result is at or below it. A finished result that waits for room in the
buffer still counts as unfinished, so the bound never passes it. When the
buffer is full, a finished result is waiting and the earliest held result is
later than the bound, the oldest unfinished seed is dropped and counted. That
seed is the waiting result's own seed, because seeds finish in order, so the
waiting result is discarded. This frees the bound, so a cluster of
close seeds can never stall the sector.

The output register holds an offered word for as long as ``res_ready`` stays
low, so a word offered before a long stall can lie any distance behind the
words that follow it, and over 18 bits they can read as earlier than it. The
output stage keeps no time of the words that it has sent and compares none of
them. A word's time is read against the mark of the cycle in which it was
first offered, which lies less than ``2**17`` ticks ahead of it (100,900 for a
bound), and the merge
does so by ageing a word while it waits at its port. The skid entry takes a
word while the output register waits, and that word is offered only when it
moves on. A word that becomes stale in the skid entry is therefore dropped
there, a result with its second word (counter 4).

Merge
-----

The merge holds the head result and the latest lower bound of each
partition. It sends the head of partition p when, for every other partition
q, q's head (or, with no head, q's bound) is later than p's head, or equal to
it with q above p. It then writes the event record's two words to the uplink
FIFO. Status words are passed on as soon as they reach a partition's head and
the FIFO has room. No word is taken behind a waiting status word, so the
words behind it wait at the partition's output register.

A partition's key is its head result's time, or its bound when no result is
at its head. A key is old once the top's arrival mark's 4,096-tick block is 28
to 61 blocks past the key's block, that is from 110,593 to 114,688 ticks on.
An old head result is dropped without being sent and counted (top counter 0),
and an old key holds back every head until it is rebuilt from newer words. A
word that waits at a partition's port is aged by the same test on a
registered copy of its time, and it keeps the flag when it moves. A result
that arrives flagged is dropped as old, and a bound that arrives flagged, or
that once tested old while it was the key, stays old until the next bound or
result leaves the head. The flag is needed because the test repeats every 64
blocks, so a word that waited longer would read as fresh again.
The bound also takes the time of every result that leaves the head, since no
later word of the stream is earlier, so the key's age never jumps when the
head leaves. The test reaches from 28 blocks to where a time can lie ahead of
the mark, wider than any step of the mark, so no compare that decides a record
sees two times ``2**17`` ticks apart. A result that leaves a partition is not
stale there, so a stall of the record bus drops nothing in the merge until a
result's event time is about 6,360 cycles behind the mark at 115 MHz.

Clocks, resets and modes
------------------------

The core clock (115 MHz) runs the top and all four partitions. The uplink
clock (100 MHz) runs the FIFO's read side and the record bus. The two are
asynchronous. The only crossings are the FIFO's Gray-coded pointers, its reset
handshake and the reset synchronizers.

``core_rst_n`` and ``up_rst_n`` assert asynchronously and are released
through each domain's reset synchronizer. The partitions take ``rst_n`` from a
register of the top. In ``scan_mode`` every reset synchronizer output, and the
partition reset, is forced inactive.

A reset of the core domain alone clears every core register and the four
partitions and empties the FIFO. The straw table keeps its contents. The
uplink side sees the reset through its synchronizers, so it can still read
and offer whole records that are in the FIFO for up to four ``up_clk``
cycles after ``core_rst_n`` falls. It then completes the record that it is
offering and takes no new word until the FIFO has been cleared. The core
domain leaves reset at the second rising edge of ``core_clk`` after
``core_rst_n`` rises. Link words up to that edge are discarded, and a word in
the first cycle after it is taken.

A reset of the uplink domain alone clears ``rec_valid`` at once and empties
the FIFO. While the core side sees the uplink in reset, the merge drops and
counts event records (top counter 0) and drops status records, so the
partitions never stall on a reset receiver. A high ``rec_ready`` in the first
cycle after the release moves nothing until a record is offered.

The FIFO is cleared by a handshake, so that neither side follows the other
side's pointer while that pointer is cleared. Each side holds a three-bit
state, which crosses to the other side through synchronizers. A side acts on
the other side's state only when two successive samples of it agree, because
a reset can change more than one bit of a state at once.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - write side enters it
     - read side enters it
   * - run
     - 000
     - from restart, when the read side is seen in restart or run
     - from restart, when the write side is seen in run
   * - halt
     - 100
     - on a core reset, and from any state when the read side is seen in
       request
     - from any state when the write side is seen in halt
   * - stop
     - 110
     - from halt, when the read side is seen in halt
     - from halt, when the write side is seen in stop or clear
   * - clear
     - 111
     - from stop, when the read side is seen in stop
     - from stop, when the write side is seen in clear
   * - restart
     - 011
     - from clear, when the read side is seen in clear
     - from clear, when the write side is seen in restart
   * - request
     - 101
     - never
     - on an uplink reset, and when the write side is seen in a state that
       cannot follow the read side's own

The write side leads every round and the read side follows it one state
behind. A side writes (or reads) and follows the other side's pointer only in
run and restart. In the cycle in which a side enters clear it clears its own
pointer and its copy of the other side's pointer. The states that cannot
follow the read side's own are restart and run while it is in halt or stop,
stop and run while it is in clear, stop and clear while it is in restart, and
stop, clear and restart while it is in run. They are seen only after a
reset, when the read side's synchronizers can still hold states from before
it, and request then starts a new round.

Pointers have no reset and change only on their own clock, and the clear in
a round also gives them a known value after power-up. While a side's clock is
stopped its state and pointer hold, and the other side waits for it.

The uplink side offers the first word of an event record only when the second
word is already behind it in its output stage, so a reset of the core domain
alone never cuts an event record, and the words that it holds are completed
before it stops. An uplink reset clears ``rec_valid`` at once, so it can cut a
record between its two words. While the write side is in halt, stop or clear,
the merge drops and counts event records and drops status records. The merge
reads the write side's state one cycle before its word reaches the FIFO, so a
record chosen in the cycle in which the write side halts is lost without being
counted.

Two checks in ``model/`` cover the handshake. ``fifo_clear_search.py``
searches every reachable state of both sides with 3-bit pointers over a
4-word memory. Core and uplink clock edges come in any order, so either clock
can stop for any time, each reset can be asserted or released between any two
edges, and the first stage of a synchronizer can resolve either way any bit
that changed since its previous edge. The search fails if a word is read
twice, read before it is written or after the clear that discarded it, if an
unread word is overwritten, or if a word read before a stop is offered after
it. It also fails if, once both resets are released, both clocks can keep
running without both sides reaching run, or if a side leaves run without a
reset. Its writer offers a word in the cycle in which it sees space, so the
search keeps one word of margin where the FIFO keeps four (508 of 512) for the
merge's two-word records. ``python3 model/fifo_clear_search.py`` reaches
7,004,591 states and passes, in 213 s and 3.7 GB.

``fifo_clear_model.py`` simulates both sides with 10-bit pointers and the
merge's two-word writes, at random clock periods of 3 to 20 time units with
5% jitter, where a bit that changed within 0.4 units before an edge is
sampled either way. ``python3 model/fifo_clear_model.py`` runs 400 trials of
3 to 11 random reset pulses of either or both domains, half of them with the
other clock stopped, and 3,000 trials of a core reset, the uplink clock
stopping during the clear, a second core reset, and the uplink clock starting
again up to 120 units after that reset is released. All 3,400 trials pass.

With ``--handshake old`` both checks run the earlier four-state handshake and
fail. The search finds an uplink reset during the first clear after power-up
after which the read side restarts on the write side's earlier clear and
restart and reads a word that the write side has discarded (31 steps). The
model fails 1 of its 3,000 directed trials. Neither check contains the
record output stage or the SRAM, which the top testbench covers.

In ``shift`` the tester drives both clock ports at 25 MHz with ``scan_mode``
and ``scan_en`` at 1. Scan uses muxed-D flops (``sg13g2_sdfrbp``). A
partition has four chains. The top has its own core chain and uplink chain,
and no chain mixes the two clocks.

Clock gates
-----------

A register that holds its value in most cycles and loads under an enable
takes its clock from a clock gate (``ete_clock_gate``, the kit's
``sg13g2_slgcp_1``), one gate for each set of bits that load together. The
gate's enable is the set's load condition, ORed with the inverted reset where
the registers have an asynchronous reset, so that they see clock edges while
the reset is asserted. A register whose load condition is its gate's enable
has no enable of its own and so no hold multiplexer. Only the status counters,
which hold at 16'hFFFF, and the deal ranges, whose two registers of a
partition share one gate, keep an enable of their own inside the gate. The
test enable of every gate is ``scan_en``, so every gate is open in ``shift``
and the chains shift through the gated registers. In ``capture`` a gate opens
on its functional enable, and a register behind a closed gate keeps its
shifted value, as a hold multiplexer would.

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 7 31

   * - unit
     - registers
     - bits
     - gates
     - enable
   * - partition configuration
     - partition registers (``u_cfg``)
     - 430
     - 36
     - a write to the register
   * - window loader
     - hits of the window being loaded (``g_hit``)
     - 640
     - 32
     - a hit stored in the slot
   * - window loader
     - pairs of the window being loaded (``g_pair``)
     - 1,152
     - 64
     - a pair stored in the slot
   * - window loader
     - searched window (``win_*``, ``front_time``)
     - 1,505
     - 1
     - the loaded window copied
   * - window loader
     - hit FIFO entries (``fifo_entry``), 4 in bank 0 and 8 in bank 1
     - 240
     - 12
     - a push into the slot (``fifo_push``, ``fifo_write``)
   * - hit sorter
     - seed queue times and start rows
     - 608
     - 16
     - a seed pushed into the entry
   * - hit sorter
     - seed queue end rows
     - 320
     - 16
     - end rows recorded for the entry
   * - hit sorter
     - bucket tables (``table0`` and ``table1`` together)
     - 160
     - 8
     - the entry's bucket written (``table_write``)
   * - search control
     - radius pipeline and radius units
     - 228
     - 1
     - ``radius_enable``
   * - search control
     - radius file (``radius_file``), ``UNITS`` entries a gate
     - 576
     - 16
     - a radius batch written to the buffer and batch (``radius_write``,
       ``product_cand[0]``, ``product_batch``)
   * - search control
     - pair fetch
     - 142
     - 1
     - ``fetch_enable``
   * - result order
     - held results (``g_slot``)
     - 376
     - 8
     - a result inserted in the slot
   * - result order
     - status counters 0 to 6 (``value``)
     - 112
     - 7
     - the counter's event (``counter_event``)
   * - link receivers
     - FIFO entries (``stored``)
     - 640
     - 16
     - a push into the entry
   * - link receivers
     - pending head (``head_layer``, ``head_tube``, ``head_tot``)
     - 64
     - 4
     - a hit head
   * - link receivers
     - link time (``latest``)
     - 72
     - 4
     - a time word, or a tail after its head (``advance``)
   * - link receivers
     - first waiting time word (``first_valid``, ``first_time``,
       ``first_position``)
     - 88
     - 4
     - the word leaves, or a time word takes the slot
   * - link receivers
     - second waiting time word (``second_time``, ``second_position``)
     - 84
     - 4
     - a time word takes the slot
   * - configuration decode
     - deal ranges (``deal_low``, ``deal_high``), one gate a partition
     - 48
     - 4
     - a write to either register of the partition
   * - arrival mark
     - each link's time (``latest``)
     - 72
     - 4
     - a time of the live link
   * - dealer
     - queue entries (``stored``)
     - 1,088
     - 32
     - a word written into the entry
   * - merge
     - input slots (``stored``) and bounds (``bound_time``)
     - 320
     - 12
     - a record into the slot, a bound at the head of the input

A partition holds 6,489 of its 8,270 registers behind 218 gates, and the top
2,476 of its 3,928 behind 84 gates. The radius file has two
gates for each batch of ``UNITS`` entries, ``2 x ceil(32 / UNITS)`` in all, and
the last batch is short where ``UNITS`` does not divide 32. ``make
unit-cells`` counts the registers on a gated clock by block.

The dealer's bus registers (``bus_data``, ``bus_kind``) stay on the core
clock. Their load enable contains the partition's ``hit_ready``, whose port
budget a gate's earlier clock would shorten, and they load in at least 43% of
the cycles of a busy sector. The running best of the score sum stays on the
core clock too, since its enable is the outcome of the one-cycle add and
compare. The plain registers loaded every cycle (mostly the residual lanes'
pipeline) would need a valid bit a stage to be gated.

The gates change no output in any cycle. ``make gating-proof`` proves the
RTL of each level equal, cycle by cycle, to the synthesized netlist of
release 1.1, with ``scan_en`` at 0 and each clock gate taken as its
registers' load enable. It takes a clock edge at which a reset ends as
leaving the registers cleared, because the reset term of a gate gives its
registers that edge, and the released reset is timed to end after it.

Sizes and budgets
-----------------

The figures below are derived from the first synthesis at ``LANES`` = 7
(``runs/first_synthesis.rst``) and the floorplan that the flow draws from
it. The solver that drew the outline sized both levels together, because the
die ratio ties the partitions' shape to the band's height. The outline was
frozen at RTL freeze, so the partition core and the band's core height now
stand in the flow settings (``core_size``, ``band_core_height``), and
``flow/outline.py`` builds both levels from them. It stops when a netlist no
longer fits its core at the starting utilization of 52%, when the SRAMs no
longer fit side by side, or when the die leaves the 1.2:1 ratio.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - partition cells
     - 31,366
     - synthesis; 8,269 flops, 623,517 um2 of cells, 120,026 um2 more once
       every flop is a scan flop
   * - partition SRAMs
     - 301,300 um2
     - two 512x32 two-port macros of 685.49 x 219.77 um
   * - partition core
     - 1,649.8 x 1,224.7 um
     - (743,543 + 301,300) um2 at 52%, width set by the two SRAMs side by
       side on the north edge, 51.7% drawn
   * - partition outline
     - 1,659.36 x 1,232.28 um
     - core plus the row and site margins
   * - top cells
     - 12,585
     - synthesis, partitions as black boxes
   * - band
     - 3,428.6 x 321.3 um of core
     - the top's cells and its three SRAMs (241,269 um2) at 52%, over the
       full die width
   * - channels and margins
     - 39.84 um vertical, 37.80 um horizontal
     - 40 um rounded down to the site (0.48 um) and row (3.78 um) grids
   * - die
     - 3,438.24 x 2,865.24 um (1.2000:1)
     - 3 x 39.84 + 2 x 1,659.36 wide; band, two partitions, channel and
       north margin tall
   * - full window
     - at most 328 cycles at 32 hits and 60 pairs
     - ``2 x (16 x 9 + 8 + 3 + 7) + 4`` (Search), with ``B = ceil(32 / 4)
       = 8``, ``C = max(ceil(60 / 7), 8) = 9`` and ``D = 3``
   * - throughput
     - at least 1.40 M windows/s for the sector
     - ``4 x 115 MHz / 328``, against the 1.2 M required (1.28 M at 64
       pairs, where a window takes at most 360 cycles)
   * - log span
     - 29 us nominal, 16 us at full windows
     - 512 rows a bank; a partition takes 18 of 64 tubes (35 M hits/s at
       125 M hits/s a sector), half of them a bank; full windows bring 32 hits
       in 500 ns
   * - age limit
     - 30,000 ticks (15 us)
     - inside the log span at full windows, and far inside the 18-bit
       wrap-safe range (65 us)
   * - static IR drop
     - 1.0% in a partition, 2.0% at the top
     - the 3% budget shared between the levels, since their drops add
   * - core clock insertion
     - estimate 1.5 ns to a partition pin and 1.5 ns inside it
     - against the 6.0 ns cap from the pad
   * - partition port budgets
     - 3.9 to 6.6 ns outside a port, by group
     - fixed, from the outside delay that a routed top took, plus margins
       (Port budgets, below)

Port budgets
~~~~~~~~~~~~

The partition is closed against a fixed outside delay at each group of its
ports, counted from the mean clock arrival at its own registers, as the
sign-off procedures count it (``at_mean_arrival``). The budgets are the
design's own figures and do not follow a rebuild of either level. The
partition's constraints of every mode and its sign-off configuration take
them from this table, and ``make port-budgets`` fails when one of them
differs.

=========  ===========================  ======  =====  ======
group      ports                        dir     -max   -min
=========  ===========================  ======  =====  ======
hit        ``rst_n``, ``hit_data``,     in      4.9    -0.30
           ``hit_kind``, ``hit_valid``
hit_ready  ``hit_ready``                out     6.6    -0.05
result     ``res_data``, ``res_kind``,  out     4.4    -0.25
           ``res_valid``
res_ready  ``res_ready``                in      3.9    -0.15
scan_in    ``scan_in``                  in      6.5    -0.25
scan_out   ``scan_out``                 out     6.3    -0.25
=========  ===========================  ======  =====  ======

Budgets are in ns. ``scan_en`` and ``scan_mode`` are held by case analysis
in every mode and take no budget. The same budgets hold in shift and capture.
They are delays of the top, which do not scale with the period, and the 40 ns
period gives the rest to the partition's own paths.

The starting budgets of 60% of the period outside an input and 50% outside an
output assumed a register at both ends of every wire. ``hit_ready``,
``res_valid`` and ``res_ready`` pass through gates in the top (integration
notes, Partition ports), and the scan ports run to the top's own pins, whose
budgets are 3.5 ns in and 4.5 ns out, so the budgets were set from routed tops
instead. Each -max budget is the worst setup figure of the top routed with the
channel relief of Wires to the north partitions (``runs/port_budgets.rst``,
fourth figures) plus 0.8 ns, rounded up to 0.1 ns, and each -min budget the
worst hold figure less 0.3 ns, rounded down to 0.05 ns. The 0.8 ns is twice
the core clock's skew at the slow corner (0.394 ns in release 1.0), and the
0.3 ns is the fast skew and the largest hold move seen, rounded up. Release
1.1's top meets every budget with the check's margin (table below), although
its hit bus figure lies 0.70 ns above the fourth figure.

The top is held to the budgets. ``make port-budgets`` times both levels flat,
with both netlists and the sign-off extraction, and takes for every pin of the
four partitions the delay that the top spends outside it. At an input this is
the latest arrival at the pin less the partition's mean clock arrival. At an
output it is the next clock edge, less the setup uncertainty, plus that mean,
less the latest time at which the top still accepts the data at the pin. The
hold figures are counted in the same way from the earliest arrival at an input
and from the hold requirement that the top sets at an output. The check fails
when a group's setup figure at the slow corner plus 0.05 ns exceeds its -max
budget, or its hold figure at either corner less 0.05 ns falls below its -min
budget. The 0.05 ns covers what the flat session with the sign-off extraction
does not share with sign-off itself, up to 6 ps in the hand-off and flat
comparisons, rounded up. A top that fails is mended in the top, and the
budgets stay as they are.

The figures of release 1.1 (``runs/release_1.1.rst``), worst of the four
partitions, setup at the slow corner and hold at the fast corner:

=========  ======  =====  =====  =====  ======  =====
group      setup   -max   left   hold   -min    left
=========  ======  =====  =====  =====  ======  =====
hit        4.741   4.9    0.159  0.033  -0.30   0.333
hit_ready  5.765   6.6    0.835  0.232  -0.05   0.282
result     3.486   4.4    0.914  0.103  -0.25   0.353
res_ready  2.718   3.9    1.182  0.208  -0.15   0.358
scan_in    5.500   6.5    1.000  0.043  -0.25   0.293
scan_out   5.535   6.3    0.765  0.089  -0.25   0.339
=========  ======  =====  =====  =====  ======  =====

Edge timing
~~~~~~~~~~~

The top is signed off with a Liberty model of the partition at each corner,
written by the router's timer from the partition's hand-off parasitics. The
model holds the partition's paths as tables: a delay from ``clk`` to each
output, by the clock's slew at the pin and the load, and a setup and a hold
time at each input, by the clock's slew and the data's slew. A path across a
partition edge is therefore timed twice, by sign-off with the models and by the
flat timing of both netlists. ``make check-edge-timing`` compares the two
in every mode at the slow and the fast corner, and every setup and hold slack
must agree within 60 ps.

The check times both views in OpenSTA, with the sign-off extraction of both
levels and the mode's constraints. It pairs each input pin of the four copies
with the worst path that reaches it, which ends at the model's setup or hold
time in one view and at a register behind the pin in the other. It pairs each
output pin with every endpoint in the top that the pin feeds. A path through a
partition would be a third group, but the models have no arc from an input to
an output, and every port is registered. A pair that only the flat timing
times fails. A pair that only the models time is counted, since it can only
make sign-off stricter. Sign-off's own table gives the worst path at each
endpoint only, so the models' side is timed again with sign-off's inputs, and
each endpoint of that table whose worst path crosses an edge must match within
5 ps.

Three differences between a model and flat timing cancel in this design:

- The 5% OCV derates. The model's delay arcs are written without derates, and
  the top's derates scale them as flat timing scales the same cells and wires
  (the arc from ``clk`` to ``scan_out[0]`` of ``u_part3`` is 2.962 ns in the
  slow table and 3.109 ns in the top's timing, 5.0% more). Its setup and hold
  tables are written with the partition's own derates, late on the data and
  early on the clock for setup and the reverse for hold, as flat timing
  derates them. Both levels must therefore keep the same derates, and the
  check fails on a top without its early derate.
- The clock latency inside the partition. The model gives one range of it at
  the clock pin, which serves latency and skew reports only. Each arc holds the
  latency of its own register as a function of the clock's slew.
- Common path pessimism. The launch and capture clocks of an edge path part in
  the top's tree, ahead of the partition's clock pin, in both views, so both
  give the same credit.

The figure is the sum of what remains, taken at the slow corner, where every
term is largest (run record "Edge timing of the partition models"):

.. list-table::
   :header-rows: 1

   * - term
     - output pin
     - input pin
     - derivation
   * - table interpolation
     - 28.0 ps
     - 11.1 ps
     - an eighth of the step squared times the tables' second difference, the
       largest over the slow model's tables in the range that the top uses:
       26.4 ps on the load axis (``res_data[8]``, 0.023 to 0.18 pF) and 1.6 ps on
       the clock slew axis of the delay arcs, 9.9 ps on the data slew axis up to
       1.26 ns and 1.2 ps on the clock slew axis of the check tables; the clock
       pins see at most 0.070 ns and the inputs at most 1.248 ns
   * - load of the stage across the edge
     - 23.8 ps
     - 28.1 ps
     - the model holds the partition's side of that stage into a lumped load,
       where flat timing drives both levels' wires as one network; allowed as
       2% of the slowest such stage, 1.19 ns at an output (a delay cell that
       drives ``res_data[6]``) and 1.40 ns at an input (an inverter that drives
       ``hit_data[23]`` of a north partition)
   * - parasitics
     - 1.0 ps
     - 1.0 ps
     - the models read the hand-off SPEF and flat timing the partition's
       sign-off extraction, with the same totals on every net; the partition
       timed from each agreed within 0.9 ps on an earlier build (run record
       "Hand-off views and their timing")
   * - timing of the models' side
     - 5.0 ps
     - 5.0 ps
     - held to sign-off's table by the check
   * - sum
     - 57.8 ps
     - 45.2 ps
     - 60 ps, the larger rounded up to 10 ps

The 2% of the load term is an allowance, not a bound. The interpolation term
takes the tables' second difference as the curvature inside each step, which
it need not be.

A port budget of the top counts from the clock arrival at the register nearest
the mean arrival. The models hide the partitions' registers, so sign-off takes
that register from the top alone and flat timing from all registers, and the
two arrivals differ (by 52 ps at the slow corner in the functional mode). The
check takes that arrival out of both slacks of a pair that starts or ends at a
top port, which are the scan chains' links, before it compares them.

Wires to the north partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between the band and a north partition crosses the south row of
partitions through the west margin, the vertical channel or the east margin.
Each way is 39.84 um wide with its outer 56% closed to its own layers, so it
offers about 36 open Metal2 and 36 open Metal4 tracks at the 0.48 um pitch,
and a few TopMetal1 tracks between the grid's straps. A partition's hit pins
lie in the west third of its south edge, and its result, reset and scan
pins in the east third. The shortest ways therefore give the west margin the
north-west hits (36 wires), the east margin the north-east results, reset
and scan wires (44), and the vertical channel the north-west results, reset
and scan wires and the north-east hits (80) beside the clock trunk. That is
more than the channel's 72 open Metal2 and Metal4 tracks, and the global
route of the top overflowed it (design review row 31).

The way that a bus takes is set by where its registers in the band stand
(``flow/floorplan_ete_top.tcl``). The result registers of the north-west
bits farthest from the channel, 60% of the 32 result pins that end at a
register (``channel_relief``, 19 pins), stand at the foot of the west margin
beside the north-west hits. The north-east hits stay in the channel even when
their registers stand at the east margin's foot, because the dealer's own
logic loads the same nets. The moved bits take about 2.4 mm more wire each,
between registers in the band and in the partition with a whole cycle. With
the relief the top's global route finishes within the free tracks in every
run, and the routed channel check passes (``final_channels.rpt``).

Cell count
~~~~~~~~~~

The plan estimated 18,000 cells a partition and 11,000 at the top at
``LANES`` = 8, 83,000 in all. The count is derived here again from the RTL at
``LANES`` = 7, block by block, and compared with the synthesis of the RTL
with the clock gates of "Clock gates" (``make unit-cells``).
Cells are counted as the sign-off size check counts them, without buffers and
ties. The derivation uses these rules:

- A flop is one cell, and every group of flops on a gated clock adds one clock
  gate.
- A flop that holds its value under an enable on the free-running clock adds
  two cells a bit (an a22oi and an inverter, or a nand2 and an o21ai, which
  synthesis prefers to the two-input mux).
- A read of N entries of w bits costs w x (N - 1) cells. Because the
  four-input mux is withdrawn, synthesis builds it as an and-or tree of a22oi
  cells joined by nand and nor gates, and the bits share the select decode.
- An adder or subtractor costs 4 cells a bit, since the list has no full
  adder. A magnitude compare costs 2 cells a bit, an equality compare 1.5, a
  counter 2 and a decoder 2 an output. An m x n multiplier costs m x n
  and-terms and n - 1 adders of m bits, and an absolute difference two
  subtractions and a select.

Logic is counted with the registers that it loads, so a read belongs to its
reader. The seed queue's head read is counted in the loader, the window's
offsets in the radius units and its pairs in the pair fetch. The synthesized
figures are taken from the flat netlist in the same way by
``scripts/unit_cells.py`` (``make unit-cells``). Registers and clock gates go
by name, and every other cell goes with the registers that it loads, split
evenly where it loads several blocks. Block figures are rounded to tens.

======================  =====  =======  ===========
partition block         flops  derived  synthesized
======================  =====  =======  ===========
window buffers          3,298    3,590        3,750
loader                    530    4,490        3,990
seed queue              1,036    2,080        2,240
hit sorter                355    1,310          820
radius units              204    2,460        2,290
radius file               595      920          880
radius reads              119    4,620        4,960
residual lanes            441    2,760        2,060
pair fetch                159    1,570        1,370
score sum                 140      610          630
search control            145      850          750
result order              779    3,450        3,230
configuration             431      540          550
hit input register         38       40           40
total                   8,270   29,270       27,549
======================  =====  =======  ===========

======================  =====  =======  ===========
top block               flops  derived  synthesized
======================  =====  =======  ===========
link FIFOs                640    1,700        1,200
link receivers            485      810        1,220
configuration decode       81      260          410
straw table               390    1,170          980
arrival mark              190    1,040        1,150
dealer queues           1,160    2,600        2,170
dealer                    207    1,500        1,350
merge                     553    2,280        2,140
uplink FIFO               153      380          510
record output stage        69      270          270
resets                      8       10           10
total                   3,936   12,020       11,398
======================  =====  =======  ===========

The level totals give the derived count rounded to hundreds.

=========  ========  =========  ===========
level      estimate  corrected  synthesized
=========  ========  =========  ===========
partition    18,000     29,300       27,549
top          11,000     12,000       11,398
all          83,000    129,200      121,594
=========  ========  =========  ===========

The storage held in flops and the reads from it set the partition's size. The
window buffers hold 3,298 flops (a loading window of 32 hits and 64 pairs, and
a searched copy of 32 offsets and 64 pairs), the seed queue 1,036, the result
order 779, the radius file 595 and the configuration 431. The reads from
register storage come to about 9,500 cells, of which the lanes' radius reads
(two 32-entry reads of 9 bits for each of the seven lanes, behind the select
of the radius file's buffer) take 4,500. With the hold logic of the flops
that load under an enable on the core clock (about 750 cells), storage and its
reads come to about 18,500 cells, more than the 18,000 planned for the whole
partition.
``LANES`` is not the cause, because the first synthesis found only about
1,000 cells more a partition at ``LANES`` = 8 than at 7, buffers and ties
aside (``runs/first_synthesis.rst``). The top comes within 4% of its estimate.

The derived count lies 6% above the synthesized one at each level. The rules
overestimate the hit sorter (by 60%), whose arithmetic
mostly takes constants, the residual lanes (34%), where synthesis shares the
subtractions of each absolute difference, and the link FIFOs (42%), whose
entry logic is shared with the link's own registers. They underestimate the
link receivers by a third and the uplink FIFO by a quarter. The layout adds
the clock tree and the repair and port buffers, so the first signed-off
layouts, without clock gates on these registers, held 41,260 placed cells a
partition and 18,494 at the top, 183,534 in all.

Routed ECO
~~~~~~~~~~

Each level passes through an ECO stage between detailed routing and fill
(``flow/eco.tcl``, ``make eco-part`` and ``make eco-top``, which the final
stages and ``make signoff`` pull in). It times the routed layout at the slow
and fast corners with sign-off's own extraction of it, written by the script
of the hand-off parasitics: OpenROAD's extractor with the kit's pattern rules,
every cut at the technology LEF's resistance, and the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast corner. The test controls are
free while it judges and repairs, as in the flow's other repairs, so the shift
paths are covered too.

The stage repairs only the kinds of miss that it finds: setup at the slow
corner under the setup margin, hold at either corner under the hold margin,
and any slew, capacitance or fanout limit. Hold buffers go only on the paths
of endpoints under the hold margin, and the tie cells of the SRAM pins are
held with the spares. It then legalizes the new and resized cells alone, takes the wires off every net whose pins changed or
whose cells moved, and routes those nets again in an incremental global
route and a detailed route. Cells whose names start with ``spare_`` are kept
as they are, and the stage stops if one of them changes. When nothing needs
repair and detailed routing left no marker, ``8_eco`` is a copy of ``8_drt``
and the log says ``eco: nothing to repair``.

The router's detailed route stops its own iterations once its count of
markers falls slowly, which can leave a marker at a tight spot. After its
detailed route the stage therefore routes the last markers again, for up to
three rounds (``flow/route_markers.tcl``): the nets named by each marker lose
their wires, each gate pin that the router's antenna check names gets a
diode, and those nets are routed again. The stage stops if any marker or
antenna violation is left, and ``route_diodes`` in ``8_eco.rpt`` counts the
diodes. The ``eco:`` lines of ``build/<level>/eco.log``
give the worst figures before and after the repair, and
``build/<level>/8_eco.rpt`` gives the margins, the cells added, removed and
resized, the nets routed again and the router's and antenna violations left.
``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` on the make command line raise
the margins for a test.

At the top the stage also holds the top's side of every partition output path
to its port budget (Port budgets), because the other repairs size by slack and
leave drive-1 cells on a path that a partition feeds early. For each output of
the ``hit_ready``, result and ``scan_out`` groups it takes the latest arrival
that the budget allows: the partition's mean register clock arrival plus the
period, less the setup uncertainty of 0.26 ns and the budget. The mean is the
clock pin's mean of early and late arrival plus the tree inside the partition
to its last sink by the view, at the mean of the two derates, which lies within
0.06 ns of the flat figure that ``make port-budgets`` takes and on its safe
side. Where an output at that arrival keeps less than the setup margin, the
output arcs are set to those arrivals and the setup repair resizes cells, with
no cell added, until the margin is kept (``flow/eco_budget.tcl``). The
``eco: budget`` lines of the log give the worst such slack before and after.

The ECO times the nets that it changes from their global routes, while
sign-off extracts them after detailed routing, which also moves some wires of
nets that the ECO left alone. Each margin is therefore the largest amount by
which the ECO's own slack exceeded sign-off's at any endpoint, for setup at
the slow corner and hold at the fast corner, plus 6 ps, rounded up to 5 ps.
The 6 ps is the hold slack that a partition loses when it is timed flat with
the top, 5 ps in run 1 and 6 ps in run 3 of the run record "Sign-off from a
clean checkout". No flat setup difference of a path inside one level has been
measured, so the same 6 ps is kept for setup. Two measurements were made,
both recorded in the run record "Routed ECO stage": the routed layouts of
commit d91604d as they stand, and the same layouts after a test ECO with the
hold margin raised to 0.08 ns.

.. list-table:: ECO slack above sign-off's, worst endpoint
   :header-rows: 1

   * - level
     - check
     - same layout
     - after the test ECO
     - margin
   * - partition
     - setup, slow
     - 5.8 ps
     - 47.6 ps
     - 0.055 ns
   * - partition
     - hold, fast
     - 1.1 ps
     - 10.9 ps
     - 0.020 ns
   * - top
     - setup, slow
     - 1.6 ps
     - 102.8 ps
     - 0.110 ns
   * - top
     - hold, fast
     - 1.6 ps
     - 25.9 ps
     - 0.035 ns

After the test the largest setup differences lie on paths with over 7 ns of
slack, into the SRAMs of both levels, and the largest hold difference at the
top on a link input register. Hold at the slow corner is left out of the margins, although the
ECO read up to 70 ps above sign-off there after the test, because no endpoint
of either level has under 0.21 ns of hold slack at that corner. The ECO reads
the output ports up to 256 ps below sign-off for setup, because the router's
timer counts an output budget from the early arrival at its reference
register (run record "Hand-off views and their timing"). That only makes a
setup repair start early.

Hold margins
~~~~~~~~~~~~

The repairs after the clock tree and at global route pad hold to a margin
above the locked uncertainty, because the estimated wires read hold higher
than sign-off's extraction of the routed layout. The margin is the largest
such difference at an endpoint within 0.15 ns of the margin, taken between the
global route of release 1.1 and its sign-off, at the fast corner and over the
three modes. The SRAM inputs keep the margin of 0.1 ns that they needed from
the start, as a larger hold uncertainty at the SRAMs' clock pins while the
repair runs, and only the registers and ports take the lower figure.

==========  ===================  ================  ======
level       endpoints            largest excess    margin
==========  ===================  ================  ======
partition   registers and ports  70.2 ps           0.075 ns
partition   SRAM inputs          73.1 ps           0.1 ns
top         registers and ports  50.6 ps           0.06 ns
top         SRAM inputs          94.5 ps           0.1 ns
==========  ===================  ================  ======

A few endpoints can still end under the routed ECO's margin, which then pads
them with sign-off's extraction.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a logic fix after tape-out
can be made in the metal layers alone. A group holds one each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_2``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and the scan flop ``sg13g2_sdfrbpq_1``,
all in the restricted list, with two ``sg13g2_tielo`` and one
``sg13g2_tiehi`` that tie their inputs. The NAND and AOI inputs are tied high
and every other input low, so the flop stays in reset with its clock low.
Each low tie drives six inputs and the high tie five, within the library's
fanout limit of 8. The outputs are left open. A group covers 141.52 um2, or
37.44 um of row.

A metal-only fix is expected to correct a control term, such as a missing
qualifier, a wrong decode or a flag that is needed a cycle later. That takes
two to four gates and at most one flop, so one group serves a fix. The buffer
has drive 2 so that it can also drive a wire that the fix lengthens.

The group must lie close to the logic that it joins. At the slow corner a
drive-1 gate of the list gains 4.3 ps per fF of load (``sg13g2_nand2_1``
between 23 and 39 fF), and the flow's estimate for a signal wire is
0.173 fF/um, so each micrometre of wire costs 0.75 ps. A fix runs one wire to
the spare and one back, together at most twice the distance between spare
and logic along the wires. To keep them under 0.2 ns, inside the 0.227 ns of
setup slack that the partition had before it carried spares (run record
"Partition port budgets from the routed top"), that distance must stay
under 133 um. The groups stand on a grid of squares with a group in
the middle of the logic of each square, so a logic cell lies within half the
sum of the square's sides of its group, which makes the pitch p = 133 um.

One group on each p x p of rows gives the share of cell area
s = A / (p\ :sup:`2` d), where A is the group's area and d the density of the
placed rows, their cell area over the row area open to cells. The figures are
those of the placement on which the spares were first designed in (run record
"Spare cells"), before any spare.

==========  ==========  ==============  =====  ======
level       cells, um2  open rows, um2  d      s
==========  ==========  ==============  =====  ======
partition      773,056       1,694,265  0.456  1.75%
top            351,017         826,177  0.425  1.88%
==========  ==========  ==============  =====  ======

These shares are the ``spare_share`` settings of the two levels. Detailed
placement (``flow/spares.tcl``) computes the pitch back from the share, the
level's cell area and its open rows. It fits whole rows of squares to the
height of the placed logic, none taller than the pitch, then as many columns
as keep each square at the area p\ :sup:`2`, and places a group in the middle
of the span of the logic in every square that holds any. At the top only the
band counts, because the channels and margins are closed to cells and hold
only the clock trunk and the repeaters. A square that holds no logic, such
as one over an SRAM and its halo, gets no group. The groups are then legalized, fixed and
held ``dont_touch`` with their tie nets, so that the clock tree, every repair
and the routed ECO leave them alone. They are placed after the scan chains
are stitched, so no spare flop is on a chain.

The spares are counted in every figure of cell count, cell area and
utilization, except the hold buffer share, which leaves them out of the cell
area because they would dilute it. ``build/<level>/5_dpl_spares.rpt`` lists
the groups and, for every unit, the distance from its farthest cell to a
group. The figures below are those of the run record "Spare cells".

=========  ======  =============  ======  =====  =========  ========  ========
level      grid    square, um     groups  cells  area, um2  of cells  farthest
=========  ======  =============  ======  =====  =========  ========  ========
partition  12 x 9  137.2 x 126.5      95    950     13,445     1.74%  131.2 um
top        21 x 3  163.2 x 107.0      59    590      8,350     2.39%  134.3 um
=========  ======  =============  ======  =====  =========  ========  ========

The shares are taken against the level's cell area before the spares at
detailed placement. The partition comes within 1% of its share. The top
places 59 groups where its share asks for 46, because its squares tile the
whole band (1,101,622 um2 against 826,177 um2 of open rows), and the squares
over the SRAMs at the band's ends still hold a few cells beside them, each
of which then gets a group. The spares cost the partition 0.67 points of
utilization (13,445 um2 of a 2,020,494 um2 core) and the top 0.76 points of
its band (8,350 of 1,101,622 um2). In the same run the sign-off setup slack
fell from +0.227 to +0.191 ns at the partition and from +0.966 to +0.737 ns
at the top, where the worst path moved into the merge. That cause was not
traced, so the loss is not known to come from the spares alone.

The spare flop is a scan flop. The sign-off equivalence check compares the
final netlist with the synthesized one register by register, and the check
against the RTL does the same with the RTL. Both prove the final netlists
equal with the 95 spare flops of the partition and the 59 of the top in them,
so the groups keep their flop. No sign-off setting is needed for the spares.

Compact outline
---------------

The compact outline is a derivative of the product for a chip with less
room. It keeps the RTL, the clocks, the modes, the edges and every limit, and
places both levels in a die of at most 80% of release 1.3's area: the top at
most 7,881,106 um2 (release 1.3: 9,851,383) and the partition at most
1,635,836 um2 (2,044,796). Both outlines build from one tree. ``make``
builds the product unless ``OUTLINE=compact`` is given, and the compact
outline builds in ``build/compact`` and is signed off by
``signoff/ete_part_compact.toml`` and ``signoff/ete_top_compact.toml``. The
settings that differ stand in ``flow/compact/``, which the flow reads after
the product's settings of the same level.

Outline
~~~~~~~

The outline is derived from the synthesized netlists as the product's was.
The product's starting utilization of 52% cannot be kept in this die, because
a partition's cells and SRAMs at 52% need 1,973,000 um2 of core, more than
the whole partition outline allowed (1,635,836 um2). The compact outline
therefore starts at 65%, and the floorplan check holds each outline to its
own figure.
``flow/outline.py`` searches the rows of the partition core and of the band,
takes for each the core width that gives the 1.2:1 die, and keeps the
smallest die in which both levels stay at or under the starting utilization
and the two SRAMs fit side by side. At 65% it gives the figures below, from
the netlists of release 1.3, which the settings freeze.

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - product
   * - partition core
     - 1,461.60 x 1,081.08 um, 64.9%
     - 1,649.76 x 1,224.72 um, 50.8%
   * - partition outline
     - 1,471.20 x 1,088.64 um, 1,601,607 um2 (78.3%)
     - 1,659.36 x 1,232.28 um, 2,044,796 um2
   * - band
     - 3,052.32 x 294.84 um of core, 62.7%
     - 3,428.64 x 321.30 um, 51.2%
   * - die
     - 3,061.92 x 2,551.50 um, 7,812,489 um2 (79.3%), 1.2000:1
     - 3,438.24 x 2,865.24 um, 9,851,383 um2, 1.2000:1
   * - channels and margins
     - 39.84 um vertical, 37.80 um horizontal
     - the same

The utilization counts the cells with every flop as a scan flop and the
SRAMs over the partition core or the band, as for the product (1,025,960 um2
in a partition, 564,167 um2 in the top). The band is the only part of the top
whose height the search is free to choose, so the top lands at 62.7%, under
the partition's 64.9%.

Partition
~~~~~~~~~

The two log banks stand side by side on the north edge of the core, R0, with
their pins facing south, as in the product. The core is 1,461.60 um wide and
the banks take 1,370.98 um, so 90.62 um lie between them, against the 20.16 um
of their two halos. Below them 850.0 um of rows remain for the logic (the
core height less the bank and its 11.34 um halo). The cells of the
synthesized netlist, with scan flops, fill 58% of those rows, and the final
cells of the trial run (796,939 um2, after repair, the tree and the spares)
64%, against 47% of the product's free rows. In the trial run the partition
placed at a density of 0.70 routed globally without overflow and in detail
without a violation (``runs/compact_outline.rst``). The pins stay on the
south edge: hits centred on the west quarter, the clock in the middle,
results centred on the east quarter, then reset and scan. At the 3.84 um
pitch the 36 hit pins and the 36 result pins (with the two bits of
``res_kind``) take 134.4 um each, so both groups stay within their quarters
of the 1,471.20 um edge. The grid is the
product's: Metal1 rails, TopMetal1 straps 4 um wide at a 50.4 um pitch, and
Metal5 straps across each bank's supply pins.

Band
~~~~

The band keeps the product's order from west to east: link pins and the straw
table SRAMs (236.80 x 191.34 um each, MX, pins north) at the west end, the
dealer west of the centre, the merge east of it, and the FIFO SRAM (685.49 x
219.77 um, MX) with the record bus at the east end. The band's core is
294.84 um tall. The clock trunk runs 20 um below its top, and the registers
of the north partitions' buses stand below the trunk on every other row from
26 um down. Over the FIFO SRAM only 63.73 um lie above the SRAM's halo, and
six rows of registers would reach 67.58 um down, so they take five rows there
(``bus_rows``), and their columns stay above the halo. The 85 west pins (the
four links and ``core_rst_n``) take 282.24 um at the 3.36 um pitch of the side
pins, centred on the band's 294.84 um, and the 36 east pins 117.60 um.

The link buses enter at the west edge, centred on the band, in link order.
The north-west partition's hits climb the west margin, which is 1,088.64 um
long in each row of partitions instead of 1,232.28 um. The way that each bus
takes is set, as in the product, by where its registers in the band stand
("Wires to the north partitions"), so the number of wires in each channel and
margin is the product's. Their widths are the product's too, so their open
tracks are the same. The die is 10.9% smaller in each direction, and the
partition 11.3% narrower and 11.7% lower, so the wires across the band and
up the ways are about 11% shorter.

Clock trunk
~~~~~~~~~~~

The core clock enters at the south-west corner and runs east along the band
to the foot of the vertical channel, now at 1,530.96 um instead of
1,719.12 um, then up to a node halfway up the south row of partitions and by
matched branches to the four clock pins. The trunk is 10.9% shorter along the
band and 10.4% shorter up to the node, so the product's insertion (3.369 ns at the slow corner) and the
taps' balance are expected to hold with fewer repeaters.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The top keeps the product's grid: Metal1 rails, TopMetal1 straps 4 um wide at
a 50.4 um pitch in the band and the channels, and TopMetal2 straps 10 um wide
at a 100.8 um pitch across the die, fed at their ends on the west and east
edges. The partitions' TopMetal1 supply pins are joined where the TopMetal2
straps cross them. The crossings depend on where the partitions stand, so
both levels' feed points are written again from the compact top
(``make feed-points OUTLINE=compact``) into the compact configurations.

A TopMetal1 strap in the open part of a vertical channel or margin closes the
tracks of every layer under it, because its vias reach down to the rails of
each row that it crosses. The side margins' closed parts lie at the die edge
and the vertical channel's at both partition edges. In the product the
regular straps of the ways fall into their closed parts (17.4, 1,705.8,
1,731.0 and 3,419.4 um), and only the strap that the grid's channel repair
adds to the east margin (3,407.78 um) stands in an open part. In the compact
outline a regular strap at 1,529.4 um falls into the open part of the vertical
channel (1,522.2 to 1,539.7 um), and the first global route of the top
overflowed there. The compact grid is therefore kept out of the open parts of
the vertical ways (``strap_free_openings``, ``channel_openings``), and the
channel repair then puts one strap of each net into the closed parts of each
way: 8.3 and 17.4 um in the west margin, 1,515.38 and 1,545.02 um in the
channel, 3,052.10 and 3,056.66 um in the east margin. The product's grid
stays as signed off.

The partition's cells sit in 78.2% of the product's core area and the band's
in 81.7% of its band, with the product's strap pitches, so the static drop
inside each level rises by about the inverse of those shares. Release 1.3
dropped 0.022% in the partition and 0.180% at the top, against shares of
1.0% and 2.0%, and the compact levels are judged by sign-off's drop analysis
and the grid's current check on their own feed points.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

The rule counts every track of a way in its own direction, 83 on each of
Metal2 and Metal4 across 39.84 um. Each way keeps 56% of its width closed to
its own layers, as in the product, so that the router can never use more
than half of them. The router packs wires at the layers' 0.42 um minimum
pitch, so the open 17.53 um holds about 41 wires a layer. The routed channel
check counts the wires in the final layout over all of a way's tracks. In the
trial run it found at most 45% (west margin, Metal4) and 42% in the vertical
channel.

Placement density
~~~~~~~~~~~~~~~~~

The partition keeps its placement density of 0.70, above the 58% that its
cells fill of the free rows, with 6 points left after repair where the
product had 23. The band's cells fill 51% of its free rows before repair and
about 60% after, so the band's placement density rises from 0.60 to 0.70.

The hold margins of "Hold margins" were measured on the product. The compact
levels take them unchanged, and their fast-corner hold is judged by sign-off.

Speed grade of 125 MHz
----------------------

The 125 MHz grade serves sectors whose front-end links run at 2.5 Gb/s. Their
20-bit word rate, and so the core clock, is 125 MHz (8.000 ns). The grade
keeps the RTL, the product's outline (die 3,438.24 x 2,865.24 um, partitions
1,659.36 x 1,232.28 um), the uplink clock at 100 MHz, scan shift and capture
at 40 ns, the modes, the edges and every limit. The limits give the core
clock's longest period (8.695 ns), so the grade's period stands as a goal of
its own sign-off configurations (``period_ns`` at most 8.0 in
``signoff/ete_part_125.toml`` and ``signoff/ete_top_125.toml``), beside the
goals of release 1.3: the die areas, the cell counts (37,970 and 16,737) and
release 1.3's power goals scaled by the clock (21.24 mW in a partition and
100.50 mW at the top).

``make GRADE=125`` builds the grade on the product's outline in
``build/grade125``. The default grade is 115, and ``GRADE=125`` with
``OUTLINE=compact`` stops with an error. ``constraints/grade.tcl`` holds the
core clock's period and the partition's port budgets of each grade. The
partition's constraints of every mode and the top's functional constraints
read it, with the grade that ``GRADE`` names (115 unless it is set), and
synthesis, the flow, the project's checks and sign-off all read those
constraints, so that no file exists twice. The grade's sign-off
configurations set ``GRADE`` in each mode.

Timing at 8.000 ns
~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts (rebuilt from commit a4a0424 in the release 1.4
run) were timed by sign-off's slack and clock checks with the core clock at
8.000 ns and every other constraint unchanged. The table gives the worst
setup slack of each class of path at the slow corner, with 5% OCV and
0.26 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - worst path at 8.000 ns
     - slack, ns
   * - scan chain tail
     - partition
     - ``u_order.held_rank[2][2]`` to ``scan_out[0]`` (6.3 ns outside)
     - -0.031
   * - port register to output
     - partition
     - ``hit_ready`` register to ``hit_ready`` (6.6 ns outside)
     - +0.435
   * - internal
     - partition
     - ``u_order.snap_mark[7]`` to ``u_order.floor_bound[17]``
     - +0.468
   * - SRAM read
     - partition
     - ``u_log0`` ``B_DOUT[30]`` to ``u_loader.row[0][30]``
     - +0.535
   * - input to port register
     - partition
     - ``hit_data[0]`` (1.099), ``res_ready`` (1.258), results out (1.876)
     - +1.099
   * - SRAM read
     - top
     - ``u_straw_table`` bank 0 ``A_DOUT[0]`` to ``entry[0][0]``
     - +0.602
   * - internal
     - top
     - ``u_merge`` read slot of input 2 to ``write_data[0]``
     - +0.615
   * - band crossing
     - top
     - ``u_part2/hit_ready`` to ``u_dealer.bus_data[94]``
     - +0.694
   * - scan input to partition
     - top
     - ``scan_in[8]`` to ``u_part2/scan_in[0]``
     - +0.757
   * - link inputs
     - top
     - ``link0_data[12]`` to the link's word register (3.5 ns outside)
     - +2.406

One endpoint of the partition misses, by 31 ps. The top meets 8.000 ns with
0.602 ns to spare. Hold does not depend on the period and stays at release
1.3's figures, +0.022 ns in the partition and +0.055 ns at the top at the
fast corner. The clock tree met the clock checks at 8.000 ns: sign-off's
clock latency of the top (the mean arrival at its registers, with the
partitions as models) 3.047 ns at the slow corner, where the flat insertion
to the latest register is 3.369 ns, against the cap of 6.0 ns, skew
0.379 ns against 0.7 ns, and the port registers within 0.146 ns of their
mean arrival.

Port budgets at 125 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are delays of the top, which do not shrink with the period, so at
8.000 ns the partition's own paths lose all 0.695 ns. Only the group whose
partition side misses at 8.000 ns is split again, because the grade's top is
rebuilt and its figures move between builds (the hit figure was 4.741 ns in
release 1.1 and 3.435 ns in release 1.3). ``scan_out`` gives 0.1 ns of its
budget to the partition, which leaves the top's figure of release 1.3
(5.336 ns) 0.864 ns of room. The -min budgets stay, because hold does not
depend on the period. The partition's constraints of every mode take these
budgets when ``GRADE`` is 125, its grade configuration holds them as port
limits, and ``make port-budgets GRADE=125`` holds both files and the grade's
top to this table.

=========  ===========================  ======  =====  ======
group      ports                        dir     -max   -min
=========  ===========================  ======  =====  ======
hit        ``rst_n``, ``hit_data``,     in      4.9    -0.30
           ``hit_kind``, ``hit_valid``
hit_ready  ``hit_ready``                out     6.6    -0.05
result     ``res_data``, ``res_kind``,  out     4.4    -0.25
           ``res_valid``
res_ready  ``res_ready``                in      3.9    -0.15
scan_in    ``scan_in``                  in      6.5    -0.25
scan_out   ``scan_out``                 out     6.2    -0.25
=========  ===========================  ======  =====  ======

Each side then has the room below at 8.000 ns, from release 1.3's layouts:
the partition's slack at its ports with these budgets, the room left to the
top (the budget less the top's figure), and the flat slack of the worst path
through the group, which ``make port-budgets`` times with both netlists.

=========  =================  ==========  =========  ==========
group      top's figure (ns)  top's room  partition  flat slack
=========  =================  ==========  =========  ==========
hit        3.435              1.465       +1.099     +2.641
hit_ready  5.427              1.173       +0.435     +0.708
result     4.131              0.269       +1.876     +2.067
res_ready  2.677              1.223       +1.258     +2.425
scan_in    5.214              1.286       (note)     +0.737
scan_out   5.336              0.864       +0.069     +0.800
=========  =================  ==========  =========  ==========

The partition takes ``scan_in`` as a false path for setup in ``func``, since
no register samples it there, while its model keeps the setup check at the
pin for the top's shift mode, so the top times the chain heads in ``func``
too (+0.757 ns at 8.000 ns). That is the product's treatment, and the grade
keeps it.

The flat slack of ``hit_ready`` is 0.9 ns less than the sum of the two sides.
The partition is timed with 10 fF at each output, and the last stage of
``hit_ready`` in release 1.3 is a drive-1 buffer that the hold repair put at
the port (``hold50541`` in ``u_part2``). In the top it drives the wire into
the band's dealer and takes 0.900 ns, where the partition's own timing
counts it at its 10 fF. Neither budget sees that difference, so the flat
slack through every group is part of ``make port-budgets``, which fails on a
negative one, and sign-off's edge paths time the same wire with the
partition's model. At 8.000 ns the path keeps +0.708 ns flat.

Closure plan
~~~~~~~~~~~~

No path needs the RTL: the tightest internal path keeps +0.468 ns on a layout
that was repaired against 8.695 ns, and the SRAM reads +0.535 ns. Release
1.3's sign-off setup slacks at 8.695 ns were +0.664 ns in the partition and
+1.297 ns at the top (``runs/signoff.csv``), each 0.695 ns above its figure at
8.000 ns, as a path between registers must be. The lower slacks of "Spare
cells" belong to the run that added the spares, before release 1.3's
repairs. The grade
therefore keeps the product's floorplan, pins, register columns in the band,
clock structure and repair settings, and only the period and the budgets
change.

- Synthesis maps both levels against 8.000 ns. The outline stays the
  product's frozen core, and ``flow/outline.py`` stops if the grade's
  netlists no longer fit it at 52%.
- Every repair of the flow reads the grade's constraints, so placement,
  the tree, global route and the routed ECO all repair against 8.000 ns.
  The hold margins of "Hold margins" (0.075 ns at the partition's registers
  and ports, 0.06 ns at the top's, 0.1 ns at the SRAM inputs of both levels)
  and the ECO's margins stay as measured on the product, since hold does
  not depend on the period.
- The tree builder keeps its skew bound of 0.3 ns. The tree does not depend
  on the period, and release 1.3's figures leave 2.63 ns of insertion (the
  flat insertion to the latest register, 3.369 ns) and 0.32 ns of skew.
- The band keeps its register columns and the channel relief. Every band
  crossing keeps at least +0.69 ns at 8.000 ns, so no pin or register moves.
  Drive-1 cells on the long wires (the ``hit_ready`` buffer above) are left
  to the repair at 8.000 ns, which sizes what misses.
- Ideas are judged at placement and global route of the grade: no gcell edge
  short of tracks, and setup within 0.1 ns of 8.000 ns at the slow corner
  with OCV. A miss is mended at its cause (placement, sizing, the repair
  bounds, the tree or the budget split) before detailed routing.

Power and throughput
~~~~~~~~~~~~~~~~~~~~

Switching power grows with the clock, so the grade's power goals are release
1.3's scaled by 8.695 / 8.000: 21.24 mW in a partition and 100.50 mW at the
top. Sign-off times the power workload at the signed-off period, so the
grade's configurations run the benches' workload with their clock at
8.000 ns (``+period_ns=8.000``). Release 1.3's sign-off figures (16.92 mW and
82.31 mW at 115 MHz) scale
to at most 18.39 mW and 89.45 mW, and leakage does not scale. The energy per
window is the power of the four partitions and the top over the sector's
windows per second.

The workload bench counts core cycles between its steady-state records and
prints the throughput at 115 MHz. ``scripts/grade_throughput.py`` takes the
same run's record and cycle counts and gives the throughput at 125 MHz, which
must be at least 1,200 windows per ms. Release 1.3's run gives 253 records
over 19,831 cycles, 1,467 windows per ms at 115 MHz and 1,595 at 125 MHz.
