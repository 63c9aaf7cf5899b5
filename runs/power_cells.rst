Power and cells of release 1.1
==============================

Release 1.3 recovers power and cells from release 1.1's layouts. The tables
below break down release 1.1's sign-off run (``runs/release_1.1.rst``, rebuilt
from a clean clone of commit 81e701a with identical figures) and were made by

.. code-block:: sh

   make power-breakdown BUILD=<release 1.1 build folder>

which runs ``scripts/power_breakdown.py`` on each level's sign-off folder. The
power of each instance is the sign-off command's own table
(``build/signoff/LEVEL/power/instances.tsv``): the workload run of the
sign-off bench at typical (1.20 V, 25 C) with the extracted parasitics. The
groups are the sign-off report's figures. Cells are classed by the name that
the flow gives an inserted cell (``rebuffer``, ``fanout``, ``hold``,
``clkbuf``, ``spare_`` and so on) and, for the cells that keep their synthesized
name, by whether their cell type changed since synthesis. A cell without a
unit in its name counts to the unit of most of its loads.

Power by group
--------------

========================  ===============  ===============
group                     partition, mW    top, mW
========================  ===============  ===============
clock network             7.00 (30.4%)     5.23
registers                 14.43 (62.8%)    9.72
combinational logic       1.53             1.18
SRAMs                     0.03 (estimate)  0.70 (estimate)
partitions                                 91.95
leakage (in the above)    0.011            0.006
total                     22.99            108.78
========================  ===============  ===============

Outside its SRAMs and partitions the top takes 16.12 mW, of which the clock
network is 32.4%. The partitions are 85% of the top's figure, so the top's
target is mostly met or missed inside the partition.

Registers behind a clock gate: 5,401 of 8,270 in the partition (65.3%) and
2,048 of 3,928 in the top (52.1%). The registers' power splits sharply by
that. In the partition the 5,032 registers whose clock is gated off most of
the time take 0.40 mW together, and the rest take 14.0 mW, about 4.3 uW each,
because a register's clock pin costs that much whether it loads or not:

=====================================================  ========  =========
partition registers                                    count     mW
=====================================================  ========  =========
on a gated clock, mostly off                           5,032     0.40
plain, loaded every cycle                              1,402     5.91
with a load enable, built as a hold multiplexer        1,836     8.12
=====================================================  ========  =========

The enable-loaded registers with the most power, by unit:

=============================================  =====  ======  =========================================
register                                       flops  mW      loaded when
=============================================  =====  ======  =========================================
``u_search.radius_file``                       576    2.53    one row of 4 entries per radius batch
``u_loader.g_bank[*].fifo_entry``              240    0.99    one slot per kept hit
``u_order.g_counter[*].value``                 112    0.55    a counted event
``u_sorter.table0``, ``table1``                160    0.66    a bucket boundary
other enable-loaded registers                  748    3.39
=============================================  =====  ======  =========================================

In the top the largest are the dealer's bus registers (``u_dealer.bus_data``,
128 flops, 0.61 mW), the link receivers' ``first_time``, ``second_time``,
``latest``, ``head_tot`` and ``head_tube`` (272 flops, 1.17 mW), the arrival
mark's ``latest`` (72 flops, 0.30 mW) and the configuration's ``deal_low``
and ``deal_high`` (48 flops, 0.24 mW).

The clock network's 7.00 mW in the partition is almost all buffers: 2,471
leaf buffers take 4.41 mW and the 617 buffers above them 2.28 mW. The leaves
drive 3.4 sinks each on average, against the eight that the library's fanout
limit allows.

The SRAMs' figure
-----------------

The partition's two SRAMs show 0.034 mW together, 17 uW each. The figure
rests on the macro's typical Liberty, whose clock-pin energies are given per
rising edge under conditions of the enables (42.3 pJ for a write with
``MEN`` and ``WEN`` high, 36.0 pJ for a read with ``MEN`` and ``REN``), and on
the workload's activity at the pins, where each enable is high in 2.2 to 2.3%
of the cycles. The timer weighs each condition by the product of the
enables' separate probabilities, as if they were independent, but the
wrapper drives ``MEN`` and ``WEN`` (or ``REN``) together. With the enables
taken as equal, the same tables and rates give about 0.11 mW for the writes
and 0.10 mW for the reads of each SRAM, about 0.4 mW for the two. Both
figures are estimates: the tables are scalars, independent of slew and load,
and no simulation of the macro's current stands behind them. The top's three
SRAMs (0.70 mW) rest on the same kind of model and activity.

Cells by class
--------------

====================  ===============  =========  =============  =========
class                 partition cells  area, um2  top cells      area, um2
====================  ===============  =========  =============  =========
synthesized logic     20,127 (47.7%)   189,235    7,517 (40.4%)  68,579
registers             8,270 (19.6%)    525,218    3,928 (21.1%)  249,538
rebuffer and split    6,100 (14.5%)    41,229     2,718 (14.6%)  18,941
fanout, slew and cap  1,151 (2.7%)     8,649      360 (1.9%)     3,273
clock leaf buffers    2,471 (5.9%)     23,671     1,113 (6.0%)   21,355
clock tree, other     617 (1.5%)       11,930     424 (2.3%)     9,043
hold buffers          1,310 (3.1%)     10,912     764 (4.1%)     7,339
spares                950 (2.3%)       13,445     590 (3.2%)     8,350
ties                  516 (1.2%)       3,745      384 (2.1%)     2,787
diodes                1                5          374 (2.0%)     2,036
resized               184              2,045      169            2,003
remapped gates        230              2,290      42             392
clock gates           175              5,398      60             1,851
port buffers          83               913        152            1,263
scan buffers          4                58         2              29
total                 42,189           838,741    18,597         396,778
====================  ===============  =========  =============  =========

Cells are classed as ``make cell-classes`` classes them, by the name that the
flow gives an inserted cell, and the synthesized cells are split into
registers, clock gates, cells whose type a repair changed and the rest.

The repair buffers are the largest class that no path asks for. In the
partition 6,314 of them (``rebuffer*``) already stand after global placement,
where the slack is +1.1 ns: the placer's timing mode keeps the buffering and
sizing of its own repair (``GPL-0107 ... repair_design delta area: 40395.803
um^2 (+5.56%)``), and 6,100 of them reach the final layout. The hold
buffers come from one hold margin of 0.1 ns at every endpoint, which only
the SRAMs' inputs were found to need. The tie cells are one for each tied
pin of the SRAMs (BIST and unused pins).

Power and cells by unit
-----------------------

Release 1.1's figures beside release 1.3's (below). The top's link receivers
are ``g_link[*]``, and cells that the flow inserted count to the unit of most
of their loads.

================  =========  =========  ======  ======
partition unit    cells 1.1  cells 1.3  mW 1.1  mW 1.3
================  =========  =========  ======  ======
``u_search``      17,015     15,128     11.79   8.76
``u_loader``      13,075     10,634     4.59    2.99
``u_sorter``      5,054      4,392      3.50    2.66
``u_order``       3,983      4,058      2.40    1.98
``u_cfg``         1,161      1,023      0.56    0.43
``u_log1``        267        41         0.09    0.04
``u_log0``        263        50         0.02    0.03
(ports and ties)  1,373      1,213      0.03    0.02
================  =========  =========  ======  ======

==================  =========  =========  ======  ======
top unit            cells 1.1  cells 1.3  mW 1.1  mW 1.3
==================  =========  =========  ======  ======
``u_dealer``        5,375      4,681      3.95    3.79
``u_straw_table``   1,669      1,473      3.20    3.30
``u_merge``         2,830      2,836      2.19    2.02
``u_arrival_mark``  1,176      1,103      1.29    1.01
``u_uplink_fifo``   902        655        0.97    0.97
``g_link[0]``       1,149      862        1.05    0.71
``g_link[3]``       1,115      855        1.05    0.69
``g_link[1]``       1,088      811        0.93    0.58
``g_link[2]``       1,047      846        0.98    0.56
``u_record_tx``     327        328        0.41    0.39
(ports and ties)    1,480      1,435      0.28    0.31
``u_cfg_decode``    421        425        0.51    0.25
``u_core_reset``    10         9          0.02    0.02
``u_up_reset``      15         8          0.01    0.01
==================  =========  =========  ======  ======

Changes chosen
--------------

From these tables, in order of their weight:

1. Clock gates on the enable-loaded registers above (architecture: the plan
   was reviewed before the RTL changed, design review rows from 39 on).
2. Placement without the placer's kept repair buffers, and the other repair
   and hold buffers only where a path or limit asks for them.
3. Clock tree leaves that drive what the fanout limit allows.

The plain registers loaded every cycle (1,402 in the partition, mostly the
residual lanes' pipeline) would need a valid bit per stage to be gated, which
changes what each stage holds while idle, so they are left as they are.

Release 1.3
-----------

The same breakdown of the release 1.3 run (``runs/release_1.3.rst``, a clean
clone of commit de6c1cd), made with ``make power-breakdown`` on its build,
against release 1.1:

=================================  =============  ==============  =======  ==============
group (mW)                         partition 1.1  partition 1.3   top 1.1  top 1.3
=================================  =============  ==============  =======  ==============
clock network                      7.00           5.27            5.23     4.53
registers                          14.43          10.19           9.72     8.30
combinational logic                1.53           1.43            1.18     1.08
SRAMs and partitions               0.03           0.03            92.65    68.39
leakage (inside the groups above)  0.01           0.01            0.01     0.01
total                              22.99          16.92 (-26.4%)  108.78   82.31 (-24.3%)
=================================  =============  ==============  =======  ==============

The partitions' share of the top is the four partitions' own figures and the
top's three SRAMs. Registers behind a clock gate rose from 5,401 to 6,489 of
8,270 in the partition (78.5%) and from 2,048 to 2,476 of 3,928 in the top
(63.0%). The clock network is 31.2% of the partition's power and 32.6% of the
top's 13.92 mW outside its SRAMs and partitions.

====================  =============  ===============  =======  ===============
class                 partition 1.1  partition 1.3    top 1.1  top 1.3
====================  =============  ===============  =======  ===============
synthesized logic     20,127         18,561           7,517    7,060
registers             8,270          8,270            3,928    3,928
rebuffer and split    6,100          1,940            2,718    894
fanout, slew and cap  1,151          3,880            360      1,558
clock leaf buffers    2,471          1,344            1,113    630
clock tree, other     617            335              424      212
hold buffers          1,310          274              764      313
spares                950            900              590      530
ties                  516            272              384      373
diodes                1              0                374      379
resized               184            228              169      185
remapped gates        230            228              42       17
clock gates           175            218              60       84
port buffers          83             83               152      155
scan buffers          4              4                2        2
placed cells          42,189         36,537 (-13.4%)  18,597   16,320 (-12.2%)
cell area (um2)       838,741        800,089          396,778  371,859
====================  =============  ===============  =======  ===============

The partition's registers fell from 14.43 to 10.19 mW, the radius file alone
from 2.53 mW, and its clock leaf buffers from 2,471 to 1,344. The repair
buffers fell from 7,251 to 5,820 in the partition; of those, the fanout,
slew and capacitance buffers rose from 1,151 to 3,880, because the fanout
limit of 8 now gets its buffers from the repair that enforces it rather than
from placement's own repair. The hold buffers fell from 1,310 to 274 and from
764 to 313. The SRAMs' figure stays an estimate of 0.03 mW (above).
