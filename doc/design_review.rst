Raichur-ETE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each row below is a fault that
was shown with a concrete failing case, the change made to the plan, and the
test or run that covers it. Rows 1 to 10 come from the review of the first
plan, rows 11 to 16 from a second review of the same plan, and rows 17 to 25
from a review of the plan as changed for rows 11 to 16. Rows 26 and 27 were
found after sign-off, by a model of the FIFO handshake and by a probe of the
configuration path, and rows 28 and 29 by a review of the changes for them,
which also corrected four statements of the documents. Row 30 was found
while the straw table bank budget was checked, and row 31 when the top was
rebuilt with the partition models from the hand-off parasitics. Rows 32 to 37
come from a review of release 1.2's ECO plan and its new interface text, and
row 38 was found while the bench case for it was written. Their tests are in
case ``link_timeout`` of the top bench, which the run
``silent_link,link_timeout,time_slots`` holds. Rows 39 to 43 come from a
review of release 1.3's plan of clock gates on the enable-loaded registers,
given only the specification and the plan. Row 44 was found at the first global route of
the compact outline's top, and rows 45 to 50 come from a review of the compact
outline's floorplan plan (specification, "Compact outline"), given only the
requirements and the specification. Rows 51 to 57 come from a review of the
125 MHz grade's timing plan (specification, "Speed grade of 125 MHz"), given
only the requirements and the specification. Rows 58 to 61 were shown at the
ports of release 1.5 with input that the documents allow, rows 62 to 70 come
from a review of the mended plan (specification, "Time base" to "Merge"),
given only the requirements and the two documents, and row 71 was found while
the bench case for row 59 was written. Rows 72 and 73 were shown at the ports
of release 1.7, and rows 74 and 75 at those of release 1.8, with input that
the documents allow. Bench runs are named by their plusargs,
``ete_top_tb`` for the top and ``ete_part_tb`` for the partition.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Results leave a partition in seed order while event times fall
       anywhere in ``[t - 500, t]``. Seed A at 10,000 with drift 20 gives
       9,980, seed B at 10,300 with drift 480 gives 9,820 and would leave
       after A.
     - high
     - ``ete_result_order`` holds eight results sorted and releases one only
       at or below the partition's lower bound.
     - ``ete_top_tb`` ``wrap`` (the two seeds above); every run checks that
       records leave in event-time order
   * - 2
     - A core reset alone cleared the FIFO write pointer asynchronously. The
       uplink side saw a torn Gray pointer (0x056 to 0x040) and sent about
       900 phantom records with ``up_clk`` stopped during the reset.
     - high
     - The FIFO is cleared by a handshake between its two sides. No pointer
       changes asynchronously, and a pointer holds while its clock is
       stopped. Row 26 rebuilt the handshake.
     - ``ete_top_tb`` ``core_reset``, ``up_reset`` and ``clock_stop``
       (``up_clk`` stopped and restarted in mid-traffic and in mid-clear);
       ``make fifo-model``; the check that no record is duplicated or
       invented runs in every run
   * - 3
     - A hit needs 34 bits (layer, tube, 16-bit time, time over threshold)
       on a 32-bit bus.
     - high
     - The bus carries ``time[13:0]``, and the partition restores the upper
       bits from its arrival mark. A log row stores 31 bits and the loader
       restores the time from the seed's time.
     - ``ete_top_tb`` ``wrap``; ``ete_part_tb`` ``p_wrap``
   * - 4
     - A ring of 64 buckets of 8 rows (8.19 us) dropped about 3.5% of seeds at
       full windows and 1.2 M seeds/s.
     - high
     - Each bank is a circular log in arrival order, 512 rows, with a table
       of bucket start rows. Seeds record their own start and end rows.
     - ``ete_top_tb`` ``nominal`` (no seed dropped) and ``workload`` (figure
       recorded in ``runs/``)
   * - 5
     - The last coarse candidate was ``t - 20`` and the fine steps reached
       ``t - 6``, so a seed with zero drift was 6 ticks early, and the fine
       steps went below ``t - 500``.
     - medium
     - Coarse candidates ``t - 484 + 32k``, fine candidates held to
       ``[t - 500, t]``.
     - ``ete_top_tb`` ``wrap`` (drift 0 and drift 500 seeds)
   * - 6
     - A nominal window (16 hits, 15 pairs) issues its pairs in 2 cycles at
       L = 8, but its radii take 4 cycles with 4 radius units, so the lanes
       read stale radii.
     - medium
     - A candidate takes ``max(ceil(P / L), ceil(H / R))`` cycles, and the
       lanes wait on a ready flag per radius.
     - ``ete_top_tb`` ``nominal``; ``ete_part_tb`` ``p_normal``
   * - 7
     - At L = 6 a full window takes at least 374 cycles, which gives the
       sector under 1.2 M windows/s.
     - medium
     - ``LANES`` is held to 7 to 10.
     - ``ete_top_tb`` ``workload`` prints ``windows_per_ms``
   * - 8
     - A straw table reload is over 2,048 words with no time word in it, so
       the arrival mark stops for 17.8 us.
     - medium
     - Link 0 sends a time word at least every 64 words, also inside a
       packet.
     - ``ete_top_tb`` ``table_load`` (no seed dropped)
   * - 9
     - The floorplan table did not add up (2,960 um wide, 2,500 um tall
       against 2,980 x 2,480).
     - medium
     - The outline is derived in the specification from the synthesized
       area and checked by script.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - 10
     - The channel rule counted Metal2 and Metal4 everywhere, but the
       horizontal channel's wires run on Metal3 and Metal5. The vertical
       channel reached 82 of 83 half-tracks with the north-east partition's
       reset and scan wires.
     - medium
     - The rule is per direction, and the north-east partition's reset and
       scan wires use the east margin.
     - global route congestion per channel of the placed top (``runs/``)
   * - 11
     - Nine close seeds of one interaction fill the result buffer. The next
       seed cannot be searched, so the lower bound cannot pass the held
       results and the merge stops for the whole sector.
     - high
     - When the buffer is full, a finished result is waiting and the
       earliest held result is later than the bound, the oldest unfinished
       seed is dropped and counted (partition counter 4).
     - ``ete_top_tb`` ``cluster``; ``ete_part_tb`` ``p_cluster`` (``make bench-extra``)
   * - 12
     - With 16-bit times a result about 40,000 ticks old compares as later
       than a 3,000-tick-old result of another partition, so the merge sends
       them in the wrong order.
     - high
     - Every time inside the block carries two epoch bits (18 bits), and the
       record keeps the low 16.
     - ``ete_top_tb`` ``old_result``; ``ete_part_tb`` ``p_wrap``
   * - 13
     - A reset of one domain alone changed ``rec_valid`` and the FIFO
       pointers asynchronously while the other domain ran, so a receiver saw
       an offered record withdrawn before ready.
     - high
     - Each side sees the other's reset only through a synchronizer, stops,
       lets an offered word finish and clears its own pointer on its own
       clock. Only ``up_rst_n`` clears ``rec_valid``.
     - ``ete_top_tb`` ``core_reset`` (``rec_ready`` held low across the
       reset) and ``up_reset``; the sign-off crossings check
   * - 14
     - Candidates make drift times outside 0 to 500 ticks in ordinary
       windows (a hit at 600 under candidate 996). Skipping such pairs lets a
       candidate that invalidates most pairs win with a sum near zero.
     - medium
     - A pair with either drift time outside 0 to 500 ticks adds the
       saturated residual 255.
     - ``ete_top_tb`` ``wrap``; ``ete_part_tb`` ``p_normal``
   * - 15
     - A link that loses its front end freezes the arrival mark, so no seed
       loads in any partition, and the restored upper time bits go wrong.
     - medium
     - A link leaves the mark after ``LINK_TIMEOUT`` cycles with ``valid``
       low and rejoins on its next time word (top counter 3).
     - ``ete_top_tb`` ``silent_link``
   * - 16
     - Drop counters had no path out of the block, so lost seeds could not be
       told from quiet straws, and synthesis could remove the counters.
     - medium
     - A status request returns every counter as a status record. The
       partition's ``res_kind`` is two bits, and every record word carries a
       type field.
     - every run ends with a status request; ``ete_top_tb`` ``overflow``,
       ``ete_part_tb`` ``p_drops``
   * - 17
     - The mark moved only on time words, which could be 64 words apart, so
       it lagged a link by about 1,100 ticks. A seed at 10,500 arriving after
       a mark jump from 9,172 to 10,268 took its first row from the jump, and
       the window's hits from 10,000 to 10,395 were never loaded.
     - high
     - Every link brings a time word or hit tail at least every 16 cycles,
       both advance the link's time, and ``WIDEN`` (1,000 ticks) covers twice
       the skew plus 560 ticks of mark movement.
     - ``ete_top_tb`` ``normal`` and ``nominal`` (times at the rule's limit);
       ``ete_part_tb`` ``p_normal``
   * - 18
     - A live link that stayed idle for 480 cycles held the mark back far
       enough that a seed 8,476 ticks ahead was restored 16,384 ticks early,
       and a sparse link's 33,000-tick step turned the 16-bit extension
       backwards.
     - high
     - Times are extended forward only, and ``LINK_TIMEOUT`` is 32 cycles by
       default (8 bits). The partition restores times in ``[M - 4096,
       M + 12287]``.
     - ``ete_top_tb`` ``silent_link`` and ``wrap``
   * - 19
     - After all links fell silent for 20 us, the first time word was
       extended backwards from the held mark, so hits were dealt 25,000 ticks
       behind it.
     - medium
     - The first word after a timeout is extended forward from the mark.
       With every link silent the mark holds, and held results wait.
     - ``ete_top_tb`` ``silent_link``
   * - 20
     - Straw table writes on link 0 interleaved with hits overloaded bank 0
       (7/6 requests a cycle), and one lost data word shifted every later
       entry of the packet.
     - medium
     - A bank takes one request a cycle in turn, the interface manual states
       the load limit, and after a link 0 FIFO overflow data words are
       ignored until the next header.
     - ``ete_top_tb`` ``table_load``
   * - 21
     - The 10-bit write count wrapped before the age limit, so a seed whose
       rows had been overwritten twice passed the overwrite check.
     - medium
     - Every queued seed is checked against the write counts at least every
       16 cycles and keeps an overwrite flag, so a wrapped count cannot hide
       it.
     - ``make bench-extra`` (``p_row_wrap``: 1,100 rows in one bank behind
       a seed); ``ete_part_tb`` ``p_drops`` overwrites without a wrap
   * - 22
     - A full uplink FIFO stopped the dealer through one partition's
       ``hit_ready``, so the other partitions' bounds stopped and the merge
       deadlocked.
     - medium
     - ``hit_ready`` never depends on the result stream. Searches wait and
       seeds drop at a full queue, while hits and marks keep flowing.
     - ``ete_part_tb`` ``p_backpressure``; ``ete_top_tb`` ``workload``
   * - 23
     - A hit dealt in the first cycle after a core reset, before any mark,
       was restored against zero and gave a record near 3,400 instead of
       19,800.
     - medium
     - A partition discards hit words until its first mark after a reset.
     - ``ete_top_tb`` ``core_reset``; ``ete_part_tb`` ``p_reset``
   * - 24
     - Status records reaching the merge during an uplink reset were neither
       written nor dropped, so they blocked every partition's stream.
     - low
     - Status records are dropped while the uplink is in reset.
     - ``ete_top_tb`` ``up_reset``
   * - 25
     - A core reset alone could deliver only the first word of an event
       record.
     - low
     - The uplink side offers a record's first word only with its second
       word behind it, so no record is cut.
     - ``ete_top_tb`` ``core_reset``
   * - 26
     - The first FIFO handshake was defeated in a random-timing model (2 of
       3,000 directed trials): a core reset, ``up_clk`` stopping in the
       clear, a second core reset and ``up_clk`` restarting near the write
       side's pointer clear let the read side follow a pointer that was being
       cleared. An exhaustive search found a shorter case, an uplink reset
       during the first clear after power-up.
     - high
     - Each side has its own request, halt, stop, clear and restart states,
       acts on the other side's state only when two successive synchronized
       samples agree, and asks for a new round on a state that cannot follow
       its own.
     - ``make fifo-model`` (random and directed trials, exhaustive search,
       each failing on the old handshake); ``ete_top_tb`` ``clock_stop``
   * - 27
     - Partition register writes on link 0 at one in two cycles overflowed
       link 0's FIFO, and each taken write held back its partitions' hits for
       about four cycles, so hits of every link could be lost.
     - medium
     - A partition word reserves queue room as a hit does and holds back
       hits for one cycle; one that comes within three cycles after a taken
       one is dropped whole and counted (top counter 4).
     - ``ete_top_tb`` ``pacing``
   * - 28
     - Two status requests taken four or five cycles apart gave every
       partition's counters twice and the top's once, because the end of the
       top's sequence cleared the second request.
     - medium
     - A request during the top's sequence queues one more whole sequence,
       as in a partition.
     - ``ete_top_tb`` ``status_pair`` (requests 2 to 8 cycles apart with and
       without hits, and a pair that partition 0 answers with one sequence
       while its result waits in the merge)
   * - 29
     - A core reset in the middle of a packet let the next data words write
       the straw table from address 0, which set the mask of straw 0.
     - medium
     - Data words after a core reset wait for the next header.
     - ``ete_top_tb`` ``packet_reset`` (data words after a core reset in
       mid-packet, hits on straws 0 to 3, then a new packet)
   * - 30
     - Links 0 and 1 each send a hit every second cycle, all on tube 20. Bank
       0 takes exactly one request a cycle, inside the bank budget, but
       partition 1's bus also carries the arrival marks, so its queue fills
       and hits of both links are lost from cycle 35 on.
     - low
     - The interface manual states the rate that one partition can take
       (Link words), and what happens beyond it.
     - none in the bench: the case generator keeps each partition to 12 hits
       in 16 cycles; ``runs/bank_budget.rst``
   * - 31
     - With the partition models written from the hand-off parasitics, the
       top's global route left 433 gcell edges short of free tracks in the
       vertical channel, also on the placement that had routed before. The
       channel carried the north-west results and the north-east hits, 80
       wires against 72 open Metal2 and Metal4 tracks.
     - high
     - The band registers of 60% of the north-west result pins stand at the
       foot of the west margin, so that those wires take the margin
       (specification, Wires to the north partitions).
     - the top's global route and the routed channel check
       (``final_channels.rpt``, ``make check-channels``) of every run
   * - 32
     - ``LINK_TIMEOUT`` is 16 and link 1 is silent from cycle 100, so it
       leaves the mark in cycle 116. A write of 200 reaches link 0 in cycle
       147. The manual did not say whether the link, whose count is now below
       200, comes back onto the mark with a stale time.
     - medium
     - The manual states that a link off the mark stays off until its next
       time word or hit tail, whatever value is written later.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: a timeout at
       16, then 160 written while the link stays silent; counter 3 rises by
       one and a window's record shows that the mark kept moving
   * - 33
     - After a timeout the link sends only a hit head and falls silent again.
       The head sets the count back to 0, so the manual could be read as a
       second timeout 32 cycles later.
     - low
     - The manual gives the on and off states for every value: any valid
       word sets the count to 0, only a time word or a hit tail brings the
       link back, and a link off the mark counts no further timeout.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: a configuration word and
       a lone head on the silent link, then a time word; counter 3 unchanged,
       counter 1 counts the two framing errors
   * - 34
     - A data word of 0x0105 or 0x0100: the manual's rule (below 16, 16 to
       255) said nothing of bits 15:8.
     - low
     - The manual states that only bits 7:0 are used and the floor applies
       to them.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: writes of 0x0105 and
       0x0100, then gaps of 15 and 16 cycles
   * - 35
     - In release 1.1 a value of 0 was described as a timeout "in such a
       gap", but the manual did not say that the count needs one cycle with
       ``valid`` low.
     - low
     - The manual states that a value of 0 acts as 1 in release 1.1.
     - none that checks release 1.1's count exactly; the release 1.2 run
       showed the case failing on release 1.1's RTL and netlists (run record
       "Release 1.2")
   * - 36
     - A host that wrote 8 to release 1.1 to catch a dead link sooner cannot
       tell from the ports which release it runs on, since the register is
       not read back.
     - low
     - The manual states that 16 to 255 behave the same in both releases,
       that 16 is the shortest timeout, and that a host for both writes 16 or
       more.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: writes of 16, 17 and
       255
   * - 37
     - A value below 16 is written and the core is reset while link 3 is
       silent. The manual gave neither the links' counts nor their place on
       the mark after the reset, so counter 3 could read 0 or 1.
     - medium
     - The manual states that a core reset takes every link off the mark and
       sets every count to 0.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: link 3 silent from 40
       cycles before a core reset to 75 after it; counter 3 reads 0
   * - 38
     - The new text said that a new value applies from the cycle after the
       data word leaves link 0's FIFO. With a gap of 16 whose 16th cycle
       falls two cycles after the word arrives, the top already compares the
       new value.
     - medium
     - The manual states that the new value applies from the cycle in which
       the word leaves the FIFO, two cycles after it arrives, and the model
       follows it.
     - ``ete_top_tb`` ``silent_link,link_timeout,time_slots``: the data word in the
       13th, 14th and 15th cycle of a gap of 16, from 32 to 16 and from 16 to 32

   * - 39
     - The plan kept each register's own enable behind a gate with the same
       enable. Such a register sees an edge with its enable low only in reset
       or in ``shift``, so the hold leg of its multiplexer can never be seen.
       A mutant that sets the radius file's row write to 1 cannot be caught,
       the false branch of the enable cannot be covered, and the multiplexers
       take about 1,950 cells a partition and 950 at the top.
     - medium
     - A register whose load condition is its gate's enable has no enable of
       its own, so its hold multiplexer goes. Only the status counters
       (saturation) and the deal ranges (row 42) keep one inside the gate.
     - ``make gating-proof`` (the RTL against release 1.1's netlist, cycle
       by cycle); sign-off coverage and mutants of both benches (partition 29
       of 30 and 18 of 20, top 27 of 30 and 19 of 20 with case ``time_slots``,
       ``runs/clock_gates.rst``, ``runs/mutants.rst``);
       ``make equiv-part``; ``make unit-cells``
   * - 40
     - The dealer's bus registers load in the cycle in which their word moves,
       so their enable contains the partition's ``hit_ready``. Behind a gate
       that path would end at the gate's enable pin, clocked 0.45 to 0.73 ns
       ahead of the registers, and the top's ``hit_ready`` figure of 5.796 ns
       would grow by up to 0.5 ns against its budget of 6.6 ns.
     - medium
     - ``bus_data`` and ``bus_kind`` stay on the core clock. They load in at
       least 43% of the cycles of a busy sector, so a gate would save little.
     - ``make port-budgets`` and the flat setup of every ``hit_ready`` path
       in the release run: PASS, +1.403 ns at the slow corner in the release
       1.3 run
   * - 41
     - The top's saving was given as about 2 mW, but ``head_tot``,
       ``head_tube`` and ``latest`` still load on at least 27% of the cycles
       of a sector at 125 M hits/s, which bounds the saving of the four top
       groups to about 1.8 mW before the cost of the gates. The plan also
       counted 128 bus flops where it gated 136, and about 25 top gates
       where its list gave 29 to 32.
     - low
     - The top's saving is stated from the workload's load rates, at most
       about 1.5 mW without the dealer's bus. The top has 24 new gates over
       428 registers (specification, "Clock gates").
     - the sign-off power figure of the workload at typical at both levels
       in the release run, against release 1.1's 22.99 and 108.78 mW:
       16.92 and 82.31 mW in the release 1.3 run
   * - 42
     - ``DEAL_LOW[p]`` and ``DEAL_HIGH[p]`` are written by different data
       words, so they share no load enable. A gate on one strobe alone loses
       the other register's write: after header 0x1011 and data 20, a hit on
       tube 18 of link 0 is not dealt to partition 0.
     - low
     - One gate a partition, whose enable is either strobe or the core reset.
       Each register keeps its own enable inside the gate.
     - ``make gating-proof``; ``ete_top_tb`` ``table_load`` (new ranges of
       partitions 1 and 2)
   * - 43
     - The radius file's 16 gates fit only ``UNITS`` = 4. At ``LANES`` = 6,
       9 or 10, ``UNITS`` is 3 or 5, which does not divide 32, so gates made
       as ``32 / UNITS`` a buffer leave entries 30 and 31 without a clock,
       and the lanes score stale radii for a window of 31 or 32 hits.
     - low
     - ``2 x ceil(32 / UNITS)`` gates, the last batch short.
     - synthesis of the partition at ``LANES`` = 6, 7 and 10, with every
       radius file entry behind exactly one gate (``runs/clock_gates.rst``)
   * - 44
     - The compact top's first global route overflowed along the whole
       vertical channel (3,119 gcell edges short, up to 252% near
       1,540.8, 835.2 um). A regular TopMetal1 strap of the core grid stands
       at 1,529.4 um in the channel's open part (1,522.2 to 1,539.7 um), and
       its vias down to each row's rails close Metal2 to Metal5 under its
       4 um.
     - high
     - The compact grid keeps its TopMetal1 straps out of the open parts of
       the vertical ways (``strap_free_openings``), and the grid's channel
       repair puts one strap of each net into each way's closed parts.
     - global route of the compact top, from 3,119 gcell edges short of
       free tracks to 3 (4 after the incremental route, beside a cluster of
       repeaters in the channel, still open), detailed route with no
       violation and the routed channel check (``runs/compact_outline.rst``,
       ``runs/release_1.4.rst``); sign-off's grid and drop analysis of the
       compact top
   * - 45
     - The plan said that the half-track rule holds by construction. The
       wires that the product sends through each way (55, 61 and 44) fill
       76%, 85% and 61% of the 36 open tracks a layer at the 0.48 um pitch,
       so the open part might not carry them at the higher density.
     - medium
     - The rule counts all 83 tracks of a way in its own direction, and the
       closed 56% keeps the router within half of them. The router packs
       wires at 0.42 um, so the open part holds about 41 a layer. The
       specification now gives the measured use instead of the claim.
     - routed channel check of the compact top (``make check-channels``),
       seen to fail on a moved channel (``make checks-selftest``)
   * - 46
     - A strap of one net falls at the same place in each way, since the
       ways stand 29.98 pitches apart. Straps at 17.4 and 3,041.4 um would
       lie in the side margins' open parts, and the other net could have no
       strap in any way, leaving the rows of the trunk repeaters unfed.
     - medium
     - The side margins' closed parts lie at the die edge, so 17.4 um
       (west) and 3,041.4 um (east) are closed. With the straps kept out of
       the open parts, the channel repair adds one strap of each net in
       every way (specification, "Grid and feed points"). The text on the
       product was corrected: its channel repair strap at 3,407.78 um
       stands in the east margin's open part, and the product keeps it.
     - the compact top's grid stage (every supply pin connected) and
       sign-off's grid check of the compact top
   * - 47
     - Static drop and electromigration were not derived again. The same
       current flows in 78.2% of the partition core and 81.7% of the band,
       with the product's strap pitches and 22% fewer feed points a
       partition.
     - medium
     - The feed points of both compact levels are written from the compact
       top (``make feed-points OUTLINE=compact``). The drop is judged by
       sign-off against each level's share and the grid's currents by the
       project's current check.
     - sign-off's drop analysis of both compact levels and
       ``make check-grid-em OUTLINE=compact`` in the release run
   * - 48
     - The requirements give a starting utilization of 52%, which the plan
       changes. At 52% a partition needs 1,973,000 um2 of core, more than
       the whole 1,635,836 um2 outline.
     - low
     - The compact outline exists to fit a die 20% smaller, which 52% cannot
       give. The specification states 65% as the compact outline's own
       starting figure, and the product keeps 52%.
     - the floorplan check in CI, which holds each outline to its own figure
       (``make check-plan-part OUTLINE=compact``)
   * - 49
     - The partition's density was argued from the fill before repair. After
       repair, release 1.3's cells fill 64% of the compact rows under a
       placement density of 0.70, 6 points of room where the product had 23.
     - low
     - The specification gives the fill after repair and the trial run's
       global and detailed route of the partition.
     - the compact partition's global route (no overflow) and detailed route
       (no violation) in the trial and release runs
   * - 50
     - The hold margins were measured on the product. The top's SRAM inputs
       kept 5.5 ps beyond the 0.1 ns margin there, and a denser layout can
       change the difference between global route and sign-off.
     - low
     - The margins are kept, and the compact levels' hold at the fast corner
       is judged by sign-off.
     - sign-off's hold at the fast corner of both compact levels in every
       mode
   * - 51
     - The plan's sides of the ``hit_ready`` budget do not add up to its
       path. The partition keeps +0.435 ns and the top 1.173 ns of room,
       so the path through the port should keep about +1.61 ns at
       8.000 ns, but the band crossing from ``u_part2/hit_ready`` keeps
       +0.694 ns.
     - high
     - The partition is timed with 10 fF at its outputs, and the last stage
       of ``hit_ready`` is a drive-1 hold buffer that takes 0.900 ns into
       the band's wire. The plan states the flat slack of every group
       beside the two sides (+0.708 ns for ``hit_ready`` at 8.000 ns) and
       leaves the buffer to the repair at 8.000 ns.
     - the flat slack of every group in ``make port-budgets GRADE=125``,
       which fails on a negative one, and sign-off's edge paths of the
       grade's top
   * - 52
     - Splitting every budget again by the product's rule took 0.4 to
       0.6 ns of room from the top's hit, ``res_ready`` and ``scan_in``
       groups that the partition did not need. A top with release 1.1's
       hit figure (4.741 ns) would fail a 4.3 ns budget by 0.491 ns.
     - medium
     - Only ``scan_out``, whose partition side misses at 8.000 ns, is split
       again (6.2 ns). The other budgets are the product's.
     - ``make port-budgets GRADE=125`` on the grade's routed top
   * - 53
     - The plan's slacks at 8.000 ns imply +0.664 ns and +1.297 ns at
       8.695 ns, while "Spare cells" gives +0.191 ns and +0.737 ns. With
       those, the partition would miss by 0.504 ns at 8.000 ns.
     - medium
     - The plan gives release 1.3's sign-off slacks at 8.695 ns
       (``runs/signoff.csv``) and says that the figures of "Spare cells"
       belong to the run that added the spares.
     - the grade's sign-off setup slack in ``func`` at both levels
   * - 54
     - The scan ports are timed differently on the two sides of the edge
       in ``func``: the partition takes ``scan_in`` as a false path for
       setup, while the top times the chain heads at 8.000 ns.
     - low
     - No change. The partition's model keeps the setup check at
       ``scan_in`` for the top's shift mode, as in the product, so the
       top's ``func`` timing is the stricter side (+0.757 ns at 8.000 ns).
       The plan says so.
     - sign-off of the grade's top in ``func`` and ``shift``
   * - 55
     - The plan gave the tree's insertion as 3.047 ns, where the compact
       outline's section gives the product's as 3.369 ns.
     - low
     - The plan names both figures: sign-off's clock latency of the top
       (mean arrival at its registers, 3.047 ns) and the flat insertion to
       the latest register (3.369 ns).
     - ``make check-clock-tree GRADE=125`` and sign-off's clock checks
   * - 56
     - The closure plan named the hold margins as 0.075 ns and 0.1 ns and
       left out the top's 0.06 ns at its registers and ports.
     - low
     - The plan lists the margins of both levels.
     - sign-off's hold at the fast corner of the grade's levels
   * - 57
     - Figures were rounded down: 253 records over 19,831 cycles give
       1,594.7 windows per ms at 125 MHz, and the top's 82.305 mW scales
       to 89.45 mW.
     - low
     - The plan gives 1,595 windows per ms and 89.45 mW.
     - ``make throughput GRADE=125``
   * - 58
     - Links 2 and 3 deal partition 1 twelve hits in 16 cycles on bank 1,
       within every rate: a queue of four with its slot held from grant to
       pop passes four words in five cycles, and a mark token that waited
       three cycles blocked the straw table, so the link FIFOs overflowed
       (1,744 words over 8,064 cycles).
     - high
     - A slot freed in a cycle can be granted again in that cycle, and a
       mark token waits for a free queue cycle without blocking any hit.
     - ``ete_top_tb +test=overflow,link_rate``
   * - 59
     - After every link was silent for 16,384 ticks, the returning links'
       hits reached the partitions ahead of the new mark, restored 16,384
       ticks early and were logged inside waiting seeds' row ranges; the
       end-row scan took rows logged up to 17 cycles after the mark word.
     - high
     - A hit waits while its link is four or more 2,048-tick blocks past
       the mark that all partitions hold, and every seed takes its end rows
       at the mark word.
     - ``ete_top_tb +test=silent_link,link_timeout,time_slots,silent_return,return_burst``,
       ``make bench-extra`` (``p_end_row_jump``)
   * - 60
     - With ``res_ready`` or ``rec_ready`` low for 20,000 cycles the mark
       passed the oldest seed by more than ``2**17`` ticks, the bound was
       taken from the mark and held results followed it out of order.
     - high
     - Seeds and results are dropped and counted once stale (384 buckets in
       a partition, 28 blocks in the merge), and the bound floor takes the
       mark less 98,304 while the oldest seed is stale.
     - ``ete_top_tb +test=old_result,long_stall``, ``make bench-extra``
       (``p_long_stall``, and ``p_stale_head``: the bound follows the next
       seed once a stale seed is dropped)
   * - 61
     - A link 125 ticks behind the others rejoined after a timeout and was
       extended from the mark plus ``SKEW``, an epoch ahead; when the others
       timed out the mark jumped 65,536 ticks and a waiting seed was
       dropped at the age limit.
     - high
     - Link times move forward from the mark.
     - ``ete_top_tb +test=cluster,rejoin_lag``
   * - 62
     - Links extended from their own latest times fall into different
       epochs when two return together or after a clock stop whose length
       is near a multiple of 65,536 ticks, and the mark gate then holds the
       later link's hits for good.
     - high
     - Every link time moves forward from the mark. Two links whose first
       words after a reset straddle a wrap still start apart until their
       next words; the plan says so.
     - ``ete_top_tb +test=silent_link,link_timeout,time_slots,silent_return,return_burst``
   * - 63
     - A status word at a merge head while the record bus stalls keeps the
       results behind it from the stale test, and the merge keys on an old
       bound meanwhile.
     - medium
     - The bound takes the time of every result that leaves the head, and
       an old key holds back every head until it is rebuilt. Words behind a
       status word wait at the partition's port, where the merge ages them
       (row 73).
     - ``ete_top_tb +test=old_result,long_stall,stall_status``
   * - 64
     - A shared mark slot that reopens only when all four partitions have
       written lets a busy partition hold an old mark for 29 to 32 cycles,
       so the WIDEN rule of ``2 x SKEW + 700`` was short.
     - medium
     - Each partition writes its own token when its queues are free, and
       the dealt mark tracks a slot that all four have written, so a
       partition trails the mark by at most 24 cycles.
     - ``ete_top_tb +test=overflow,link_rate``
   * - 65
     - Partition register words take bus cycles but were outside the 13 in
       16 hit rate, so a register broadcast with hits at that rate overfills
       the queues.
     - medium
     - The rate counts hits and partition register words.
     - interface manual, Link words
   * - 66
     - With ``LINK_TIMEOUT`` = 255 a failed link holds the mark for 4,434
       ticks, and a gate of two 4,096-tick blocks could then hold the
       working links' hits.
     - medium
     - The gate counts 2,048-tick blocks and starts at four, above 6,144
       ticks, which no timeout reaches.
     - the plan's derivation (Arrival mark)
   * - 67
     - No ``WIDEN`` meets the rule for ``SKEW`` above 161.
     - medium
     - The interface manual limits ``SKEW`` to 161.
     - interface manual, Partition registers
   * - 68
     - A partition's mark can step by more than 65,536 ticks between two
       tokens, which could pass a stale window of 256 buckets.
     - low
     - The stale tests reach from 384 buckets to 48 short of a full turn,
       and the merge's from 28 to 61 blocks.
     - ``make bench-extra`` (``p_long_stall``, and ``p_stale_head``: one
       step of 110,000 ticks)
   * - 69
     - Hits before the first mark after a reset are discarded, and a seed
       among them is not counted.
     - low
     - No change, because the first mark follows the first link word by a
       few cycles and the reset cases rely on the discard. The plan says
       so.
     - ``ete_top_tb +test=core_reset,clock_stop,packet_reset``
   * - 70
     - The interface manual gave the drop thresholds by different edges.
     - low
     - Both are given as ranges with the check that applies them.
     - interface manual, time rule and requests table
   * - 71
     - Returning links at the full rate of both links of a bank lost
       11 hits while the first hit waited eight cycles on the new mark.
     - high
     - A hit gives its time as it enters the empty link FIFO, a link is on
       the mark from its first time, the first link back goes straight to
       the candidate, and a slot's tokens go into free queues in the cycle
       in which it opens, so the first hit waits three cycles.
     - ``ete_top_tb +test=silent_link,link_timeout,time_slots,silent_return,return_burst``
   * - 72
     - A partition alone offered a bound, and ``res_ready`` then stayed low
       for 20,000 cycles while the mark moved about 348,000 ticks. The held
       bound and the bound in the skid entry left after the stall, followed
       by a result that the 18-bit rule makes 364 ticks earlier than the
       second bound.
     - high
     - A stale word in the skid entry is dropped, since it has not been
       offered. The word in the output register is read against the mark at
       which it was first offered, and the words after it are sent as they
       are (row 75).
     - ``ete_part_tb +test=p_held_bound``
   * - 73
     - Eighteen status requests 40 cycles apart while ``rec_ready`` was low
       for 8,000 cycles: 55 status words were dropped at the merge heads,
       uncounted, and a status sequence was cut.
     - high
     - No status word is dropped. The merge takes no word behind a status
       word, and it ages the word offered at each partition port, so the
       words that wait are aged where they wait.
     - ``ete_top_tb +test=config,pacing,status_pair,status_backlog``
   * - 74
     - A partition's last result aged while ``res_ready`` was low for 290
       cycles during a quiet time of ``2**17 + 3,000`` ticks. The results of
       the seeds after it read as earlier than it over 18 bits, and 23 of
       27 were dropped and counted. At the top, after a status backlog held
       ``rec_ready`` low for 7,600 cycles, 65 of 81 records were lost so.
     - high
     - The output stage keeps no time of the words that it has sent, so no
       result is compared with one ``2**17`` ticks or more away.
     - ``ete_top_tb +test=old_result,long_stall,stall_status,quiet_stall``;
       ``ete_part_tb +test=p_quiet_gap``
   * - 75
     - The output stage sent a bound ``t - (2**17 - 1)`` in front of a
       result at ``t`` that read as earlier than a bound held through a
       20,000-cycle stall, so that bound lay 218,756 ticks behind the mark.
     - medium
     - No bound is made at the output stage. Every bound word comes from
       the order unit and lies less than 100,900 ticks behind the mark.
     - ``ete_part_tb +test=p_stall_bound``, which fails on release 1.8 at
       the check of the latest bound

Rows 39 to 43 come from a review of the plan that puts the enable-loaded
registers with the most power behind clock gates, which release 1.1's power
breakdown by unit motivated. The review also asked for the timing of every new
gate enable against its gate's earlier clock, at the slow corner, and for hold
in ``shift`` at the fast corner to be signed off again, since the gates change
the tree under the chains. Both are figures of the release run's sign-off
(setup in every mode, hold in ``shift``); in the release 1.3 run setup held
at +0.664 ns in the partition and +1.297 ns in the top, and hold in ``shift``
at +0.022 ns and +0.055 ns at the fast corner. No enable of a gate on the one-cycle
add and compare was added.

A claim that link input hold needs about ten delay cells a bit was checked
and not taken, because port delays count from the mean clock arrival at the
port registers, so the clock insertion adds no hold requirement there.

The changes for rows 11 to 16 also changed the plan's word formats (two-word
event records, a two-bit ``res_kind``, 18-bit times on the partition bus
words) and added the link timeout and the FIFO handshake.

The review of the compact outline also corrected figures of the plan: the
wires are about 11% shorter, not 12%, the compact rows are filled to 58% and
64%, not 57% and 63%, and the west edge's 85 pins at the side pin pitch were
added to the band's figures. It recomputed the outline table, the SRAMs
against the partition width, the pin groups against the partition's
quarters, the spare cell pitch (114.5 um in the partition, 115.7 um at the
top) and the clock trunk's lengths, and found them to hold.

The review of the 125 MHz grade recomputed the time that each path class
takes of the 7.740 ns left after the uncertainty, the six budgets by the
product's rule, each budget's two sides against the period, the hold margins,
the clock tree against the 6.0 ns cap and the 0.7 ns skew limit, the power
scaling and the throughput, and found them to hold but for rows 51 to 57. It
also asked whether the link input delay of 3.5 ns and the sector's
1.2 M windows/s still apply at 2.5 Gb/s. The grade keeps every limit, so
both stand as they are.
