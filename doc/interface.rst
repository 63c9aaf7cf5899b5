Raichur-ETE interface
=====================

This manual gives what is seen at the ports of the top (``ete_top``) and of
the partition (``ete_part``): the ports, the link words and configuration
packets, the registers, the partition bus words, the record format and the
outcome wherever two requests can meet. The function behind it is in the
specification.

All times are counted in ticks of 0.5 ns. Link times are 16 bits wide. Inside
the block every time is extended to 18 bits (two epoch bits above the link
time), and every time comparison is wrap-safe over 18 bits: ``a`` is later than
``b`` when ``(a - b) mod 2**18`` lies in ``[1, 2**17 - 1]``. A partition drops
and counts a seed or result once the arrival mark is 98,049 to 98,304 ticks
past its time (counters 1 and 4), and the merge a result at a partition's head
once the mark is 110,593 to 114,688 ticks past it (top counter 0), so no two
compared times are ever further apart. Records carry the low 16 bits.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns); 25 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``link0_data`` .. ``link3_data``
     - in
     - 20 each
     - ``core_clk``
     - front-end link words
   * - ``link0_valid`` .. ``link3_valid``
     - in
     - 1 each
     - ``core_clk``
     - a word is present on the link in this cycle
   * - ``up_clk``
     - in
     - 1
     -
     - uplink clock, 100 MHz (10.0 ns); 25 MHz in scan shift
   * - ``up_rst_n``
     - in
     - 1
     - async
     - uplink domain reset, active low
   * - ``rec_data``
     - out
     - 32
     - ``up_clk``
     - record word
   * - ``rec_valid``
     - out
     - 1
     - ``up_clk``
     - ``rec_data`` holds a word
   * - ``rec_ready``
     - in
     - 1
     - ``up_clk``
     - the receiver takes the word in this cycle
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - shift enable of every chain
   * - ``scan_mode``
     - in
     - 1
     - static in a mode
     - test mode: reset synchronizer outputs forced inactive
   * - ``scan_in``
     - in
     - 18
     - shift clock
     - chain inputs: bits 4p to 4p+3 for partition p, bit 16 the top's
       core chain, bit 17 the top's uplink chain
   * - ``scan_out``
     - out
     - 18
     - shift clock
     - chain outputs, numbered as ``scan_in``

The links have no ready signal. A word offered while the core domain is in
reset, or while a link's input FIFO is full, is discarded. The FIFO case is
counted (top counter 2).

The record bus follows the usual valid/ready rule. A word is transferred in
every ``up_clk`` cycle in which ``rec_valid`` and ``rec_ready`` are both 1.
Once ``rec_valid`` is 1, it and ``rec_data`` hold until the transfer. Only
``up_rst_n`` can withdraw an offered word, and it clears ``rec_valid``
asynchronously. A reset of the core domain alone never changes ``rec_valid``
or ``rec_data`` while a word is offered.

Link words
----------

Link ``k`` carries layers ``4k`` to ``4k+3``. Each link word has a type in
bits 19:18.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - bits
   * - ``00``
     - time word
     - 15:0 the link's current time; 17:16 zero
   * - ``01``
     - hit head
     - 17:16 layer within the link (layer = ``4k`` + value), 15:10 tube,
       9:2 time over threshold, 1:0 zero
   * - ``10``
     - hit tail
     - 15:0 leading-edge time of the hit; 17:16 zero
   * - ``11``
     - configuration word
     - 17:16 kind (``00`` header, ``01`` data, ``10`` and ``11`` ignored),
       15:0 address (header) or value (data)

A hit is a head followed by its tail as the next valid word of the same link.
A head followed by anything but a tail, and a tail with no head before it, are
discarded and counted as framing errors (top counter 1). A tail discarded as a
framing error takes no part in the link's time and does not bring the link
onto the arrival mark. Configuration words are accepted on link 0 only; on
links 1 to 3 they are discarded and counted as framing errors.

On each link the times of time words and hit tails never decrease. The
front end sends a time word or a hit tail at least every 16 cycles, also
inside a configuration packet, so ``valid`` is never low for more than 15
cycles on a working link. A link whose ``valid`` stays low for
``LINK_TIMEOUT`` cycles is taken as failed.

The straw of a hit is ``{layer[3:0], tube[5:0]}`` (0 to 1023).

Each partition's bus carries one word a cycle: the partition's hits of both
banks, its configuration words and its arrival marks, which the dealer sends
every eight cycles while the mark moves, and at once when a hit waits on the
mark after a jump. Hits and partition register words dealt to one partition,
where a hit on a tube that two partitions share counts in both and a status
request counts in all four, must therefore be at most 13 in any 16 cycles,
whatever the links' own rates. When a partition gets
more, its queues fill, hits for it wait at the heads of their link FIFOs, and
those FIFOs overflow (top counter 2).

Configuration packets
---------------------

A packet on link 0 is a header word that sets the address, followed by any
number of data words. Each data word writes its value to the current address
and then increments the address. The address wraps from ``0xFFFF`` to
``0x0000``. Time words and hits may be interleaved with the words of a packet.
A write to an unmapped address is ignored. A core reset ends any packet, and
data words after it are ignored until the next header.

A straw table bank serves the lookups of two links and the writes to its half
of the table in turn, one a cycle. Each link FIFO holds four items, a hit or a
configuration word each. Over any n consecutive cycles, the hit tails of the
bank's two links and the words that count against the bank must be at most
n + 2. Every configuration word of link 0 counts against bank 0, and a data
word written to bank 1 counts three times against bank 0, because link 0's
FIFO waits while bank 1 serves links 2 and 3. Data words written to bank 1, to
partition registers or to ``0x1002`` count against bank 1. During a full table
load, link 0 can send a data word every second cycle to bank 0, which leaves
link 1 at most 0.5 hits a cycle, and every third cycle to bank 1, which leaves
link 1 silent and links 2 and 3 at most two hits in three cycles together. If
link 0's FIFO overflows, data words are ignored until the next header, so a
lost word can never shift the rest of a packet.

The budget does not apply to the table load after power-up. Words that link 0
sends before the tail of the first hit after power-up do not count, and the
budget applies to every window that starts at or after that tail. No gap is
needed between the last word of the load and the first hit, because link 0's
FIFO holds at most one word at the end of a load without hits.

Data words to partition registers (``0x2000`` to ``0x23FF`` and ``0x2F00`` to
``0x2FFF``) and status requests (``0x1002``) are carried into the bus streams
of the partitions that they address, all four for a status request. Such a
word leaves link 0's FIFO when it is at the head and both bus queues of each
of these partitions have room, as a hit does. In that cycle no hit for these
partitions leaves any link FIFO, and three cycles later the word enters their
queues. It therefore follows every hit of link 0 that came before it and
precedes every later one. Its place among the hits of links 1 to 3 is free.

A word that leaves the FIFO within three cycles after the last word that was
taken is dropped whole, without waiting for room. No partition sees any part
of it, a dropped status request sends no status record, the address still
advances so that the rest of the packet lands where it should, and top
counter 4 counts the word. A word leaves the FIFO two cycles after it arrives,
later only while a hit or straw table write is waiting ahead of it or while
it waits for room. Without such waits, a packet of eight such words sent back
to back has its first and fifth words taken, at one in two or one in three
cycles its first, third, fifth and seventh words are taken, and at one in
four cycles or slower none is dropped. Words that come at most one in eight
cycles are never dropped as long as no word waits more than four cycles.

Each taken word holds back the hits for the partitions that it addresses for
the cycle in which it leaves the FIFO and for every cycle that it waits for
room. In the bank budget above it counts once against each bank.
While it waits, link 0's FIFO is held too, so words sent back to back can then
overflow it (top counter 2).

After a core reset the top writes ``SEED_LOW`` and ``SEED_HIGH`` in the first
two cycles, during which no link FIFO is read. A link word takes two cycles to
reach the head of its FIFO, so no word waits for these writes and none is
dropped because of them.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset value
   * - ``0x0000`` - ``0x03FF``
     - straw table entry for straw = address
     - 15 mask (1 discards the straw's hits), 14:8 spare (stored, unused),
       7:0 time offset in ticks
     - none: the SRAM keeps its contents over a reset and is undefined after
       power-up
   * - ``0x1000``
     - ``SKEW``, link skew allowance in ticks
     - 8:0
     - 128
   * - ``0x1001``
     - ``LINK_TIMEOUT``, cycles of ``valid`` low after which a link leaves
       the arrival mark, at least 16 (a value below 16 is stored as 16)
     - 7:0
     - 32
   * - ``0x1002``
     - ``STATUS_REQUEST``: any write sends every status record
     - value ignored
     -
   * - ``0x1010 + 2p``
     - ``DEAL_LOW[p]``, lowest tube dealt to partition p
     - 5:0
     - ``max(0, 16p - 1)``
   * - ``0x1011 + 2p``
     - ``DEAL_HIGH[p]``, highest tube dealt to partition p
     - 5:0
     - ``min(63, 16p + 16)``
   * - ``0x2000 + 0x100 p + a``
     - partition p register ``a`` (table below)
     - 15:0
     -
   * - ``0x2F00 + a``
     - partition register ``a`` in all four partitions
     - 15:0
     -

A link is on the arrival mark from its first time word or hit tail after a
core reset or after a timeout. It leaves the mark, and top counter 3 counts a
timeout, in the cycle after the one in which its count of cycles in a row with
``valid`` low reaches ``LINK_TIMEOUT``. A word that arrives in that cycle does
not keep the link on the mark. The timeout is counted, and a time word or hit
tail in that cycle is extended from the arrival mark. Any valid
word, a hit head or a configuration word too, sets the count back to 0, but
only a time word or a hit tail brings the link back onto the mark. The count
stops at 255, and a link that is off the mark counts no further timeout,
whatever value is written later. A core reset takes every link off the mark
and sets every count to 0.

Only bits 7:0 of a ``LINK_TIMEOUT`` data word are used. From release 1.2 a
value below 16 in those bits is stored as 16, since a working link's
``valid`` is never low for more than 15 cycles, and a shorter timeout would
take a live link off the arrival mark in an ordinary gap between its time
words. Values of 16 to 255 are stored as written and behave as in release
1.1, so 16 is the shortest timeout. Release 1.1 stores every value as
written, and a value of 0 there acts as 1. A value below 16 there makes a
live link time out in such a gap (top counter 3) and extends its next time
from the arrival mark plus ``SKEW``. The register cannot be read back, so a
host that must run on both releases writes 16 or more.

Every link compares its count against the new value from the cycle in which
the data word leaves link 0's FIFO, two cycles after it arrives there. A write
does not restart the count, so a link that has already been silent for the
new value or longer leaves the mark in the cycle after that first compare. A
link that is already off the mark stays off when a larger value is written.

Top registers return to their reset values on a core reset. The straw table
must be loaded once after power-up before hits are sent. A straw's time offset
may not exceed ``SKEW`` less the largest time difference between the links.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - ``a``
     - register
     - bits
     - reset value
   * - ``0x00`` - ``0x0F``
     - ``PWL[k]``, radius segment k
     - 15:8 slope, 7:0 base
     - base ``16k``, slope 16
   * - ``0x10`` - ``0x1E``
     - ``GEOM[L]``, projected wire separation of layers L and L+1
     - 7:0
     - 250
   * - ``0x20``
     - ``SEED_LOW``, lowest tube of the partition's own seeds
     - 5:0
     - 0, then ``16p`` from the top
   * - ``0x21``
     - ``SEED_HIGH``, highest tube of the partition's own seeds
     - 5:0
     - 63, then ``16p + 15`` from the top
   * - ``0x22``
     - ``SEED_LAYERS``, mask of the seed layers
     - 15:0
     - ``0x0001``
   * - ``0x23``
     - ``WIDEN``, widening of the log range in ticks
     - 9:0
     - 1000
   * - ``0x24``
     - ``AGE_LIMIT``, seed age in ticks at which a seed is dropped
     - 15:0
     - 30000
   * - ``0xFF``
     - ``STATUS_REQUEST``: any write sends the partition's counters
     - value ignored
     -

Partition registers return to their reset values on a reset of the
partition. After every core reset the top writes ``SEED_LOW = 16p`` and
``SEED_HIGH = 16p + 15`` to partition p before it deals any hit, so the block
works from reset with its straw table loaded. ``WIDEN`` must be at least
``2 x SKEW`` plus 700 ticks (the movement of the mark over 16 cycles of link
words and 24 cycles of mark words), which the reset values meet. ``SKEW`` can
therefore be at most 161.

Partition ports
---------------

Every partition port is on the partition's south edge and is registered inside
the partition. ``LANES`` (L) is the partition's only parameter.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, from a register of the top (timed as a
       synchronous input)
   * - ``hit_data``, ``hit_kind``
     - in
     - 32, 2
     - bus word and its kind (table below)
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1 each
     - handshake; a word moves when both are 1
   * - ``res_data``, ``res_kind``
     - out
     - 32, 2
     - result stream word and its kind (table below)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - handshake; a word moves when both are 1
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's chains

``hit_ready`` and ``res_valid`` are 0 while the partition is in reset.
``hit_ready`` rises at the second rising edge of ``clk`` after ``rst_n`` rises
and is then 1 in every cycle until the next reset, so back pressure on the
results never stops the hit bus. Once ``res_valid`` is 1, it, ``res_kind`` and
``res_data`` hold until the word moves or the partition is reset. Hit words
received before the first arrival mark after a reset are discarded.

Hit bus words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``hit_kind``
     - word
     - ``hit_data``
   * - ``00``
     - hit
     - 31:28 layer, 27:22 tube, 21:14 time over threshold, 13:0 corrected
       time bits 13:0
   * - ``01``
     - arrival mark
     - 17:0 the 18-bit arrival mark; 31:18 zero
   * - ``10``
     - configuration
     - 31:24 register ``a``, 23:16 zero, 15:0 value
   * - ``11``
     - reserved, ignored
     -

The partition restores the time of a hit from the last arrival mark M that it
received: the time is the one 18-bit value ``T`` with ``T mod 2**14`` equal to
bits 13:0 and ``T - M`` in ``[-4096, 12287]``.

Result stream words
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``res_kind``
     - word
     - ``res_data``
   * - ``00``
     - result, first word
     - 17:0 event time (18 bits), 23:18 hit count, 24 hit cap flag, 25 pair
       cap flag, 31:26 zero
   * - ``01``
     - result, second word
     - 13:0 score, 20:14 pair count, 31:21 zero
   * - ``10``
     - lower bound
     - 17:0 the partition's lower bound (18 bits); 31:18 zero
   * - ``11``
     - status
     - 31:28 counter index, 15:0 counter value, 27:16 zero

The two words of a result are always sent back to back. Results leave in
event-time order, and a result leaves only once its event time is at or below
the partition's lower bound. A lower bound word is sent only when no held
result is at or below it, so no later result is earlier than a bound already
sent.

A result or bound word lies behind the arrival mark of the cycle in which it
is first offered, a bound by less than 100,900 ticks and a result by less than
``2**17`` ticks, and its time is read against that mark. A word can wait
in the output register for as long as ``res_ready`` stays low, and the words
that follow it are later than it however far the mark has moved on. Once the
mark is ``2**17`` ticks or more past a waiting word, the 18-bit rule no longer
orders it against them, so a receiver ages a word while it waits, as the merge
does (Where requests meet): a result that the mark passes by the merge's stale
distance is dropped, and a bound that old orders nothing. A word that the
stale distance overtakes in the partition's skid entry is dropped there before
it is offered (counter 4 for a result). A mark word takes part in the stale
tests from the fifth cycle after it is taken, so a result first offered up to
six cycles after the mark word that makes it stale is still sent, and one
first offered later is dropped. The sixth cycle is reached by a result that
leaves the result buffer in the fourth cycle and waits one cycle in the skid
entry.

Record format
-------------

Every record word carries its type in bits 31:30. An event record is two
words, a status record one.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - word
     - other bits
   * - ``01``
     - event record, first word
     - 29:28 partition, 27 hit cap flag, 26 pair cap flag, 25:20 hit count,
       19:16 zero, 15:0 event time
   * - ``00``
     - event record, second word
     - 29:23 pair count, 22:14 zero, 13:0 score
   * - ``10``
     - status record
     - 29:27 source (0 to 3 partition, 4 top), 26:24 counter index, 23:16
       zero, 15:0 counter value
   * - ``11``
     - not used
     -

Event records leave in event-time order. Records with equal event times leave
in partition order, and those of one partition in seed order. Status records
are not ordered against event records. The first word of an event record is
offered only when its second word is ready behind it, and the second word is
offered in the cycle after the first is taken, so a reset of the core domain
alone never cuts a record.

Counters
--------

Every counter is 16 bits wide, saturates at ``0xFFFF``, clears on a reset of
its domain and is not cleared by a status request. A status word carries the
counter's value in the cycle in which the partition, or for a top counter the
merge, sends the word.

.. list-table::
   :header-rows: 1

   * - source
     - index
     - counts
   * - partition
     - 0
     - seeds accepted into the seed queue
   * - partition
     - 1
     - seeds dropped at the age limit, or as stale at their load start
   * - partition
     - 2
     - seeds dropped because their first log row was overwritten
   * - partition
     - 3
     - seeds dropped because the seed queue was full
   * - partition
     - 4
     - seeds dropped to free a full result buffer, and results dropped as
       stale in the buffer or in the output's skid entry
   * - partition
     - 5
     - windows that dropped hits at the 32-hit cap
   * - partition
     - 6
     - windows that dropped pairs at the 64-pair cap
   * - top
     - 0
     - event records dropped while the FIFO's write side is stopped by a
       reset of either domain (halt, stop or clear in the specification's
       FIFO handshake), and head results dropped as stale in the merge
   * - top
     - 1
     - link framing errors
   * - top
     - 2
     - link words lost to a full link FIFO
   * - top
     - 3
     - link timeouts (a live link left the arrival mark)
   * - top
     - 4
     - partition register writes and status requests dropped because they
       left link 0's FIFO within three cycles after a taken one

A status request makes every partition send its seven counters (indices 0 to
6, in order) and the top send its five (indices 0 to 4, in order), after the
request has passed the dealer. Status records can come before or after event
records that are in flight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - straw table write and a lookup of the same bank
     - the bank takes one request a cycle, in turn between the two links and
       the write; a waiting request stays in its link FIFO
   * - straw table write and a hit of the same straw
     - a hit whose tail arrives 32 or more cycles after the data word gets
       the new entry, one whose tail arrives 32 or more cycles before it gets
       the old one; in between the order is free
   * - configuration of a partition register during traffic
     - takes effect at the word's place in that partition's bus stream;
       which windows use the old value is free, and a window under search
       when a ``PWL`` or ``GEOM`` write lands can use both, so tables are
       changed while no seed is pending
   * - status request at a partition whose previous request has not yet
       started its sequence
     - the two requests give one sequence of the partition's counters; a
       request that arrives during a sequence queues one more whole sequence.
       The top's five counters follow the same rule. A top sequence that is
       not queued behind another starts in the cycle that its request reaches
       the merge, and its words go out in cycles that no event record or
       partition status word takes
   * - sorter write and loader read of one log row
     - both ports of the SRAM are free-running; a seed is dropped (counter 2)
       if, before its window load starts, 496 or more rows have been written
       in either bank since its first row, so the loader never reads a row
       that is being overwritten
   * - seed queue full
     - the new seed is dropped (counter 3); its hit is still logged
   * - result buffer full
     - the search waits; if the buffer is full, a finished result is waiting
       and the buffer's earliest result is later than the lower bound, the
       oldest unfinished seed is dropped (counter 4)
   * - partition register write or status request within three cycles
       after a taken one
     - the new word is dropped whole and the address advances (top counter
       4); the taken one is not affected
   * - link FIFO full
     - the word is discarded (top counter 2)
   * - uplink FIFO full
     - the merge waits and the partitions' result buffers fill; their
       searches then wait and new seeds are dropped at a full seed queue
       (counter 3), while hits and marks keep flowing. A seed or result that
       the mark passes by 98,049 to 98,304 ticks in a partition (counters 1
       and 4, a queued seed at its load start), and a head result that it
       passes by 110,593 to 114,688 ticks in the merge (top counter 0), is
       dropped. Words that wait at a partition's port are aged there by the
       merge, and no status word is dropped, so records stay in event-time
       order and status sequences stay whole however long ``rec_ready`` or
       ``res_ready`` stays low. A result that is not stale is never dropped
       for the time that a word before it waited
   * - uplink FIFO empty
     - ``rec_valid`` stays 0; a word written on ``core_clk`` is offered at
       the earliest four ``up_clk`` cycles later
   * - equal event times in the merge
     - the lower partition index leaves first
   * - a partition that has sent no lower bound since reset
     - the merge releases nothing until it has one from every partition
   * - status request during traffic
     - the status words are sent as soon as the result stream allows; their
       order against event records is free
