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

================  ======  ============  =====  ================  ======  ============  =====
partition unit    cells   area, um2     mW     top unit          cells   area, um2     mW
================  ======  ============  =====  ================  ======  ============  =====
``u_search``      17,015  250,518       11.79  ``u_dealer``      5,375   129,955       3.95
``u_loader``      13,075  331,627       4.59   ``u_straw_table`` 1,669   35,862        3.20
``u_sorter``      5,054   122,291       3.50   ``u_merge``       2,830   58,400        2.19
``u_order``       3,983   76,798        2.40   ``u_arrival_mark``1,176   20,922        1.29
``u_cfg``         1,161   36,027        0.56   link receivers    4,399   104,259       4.00
SRAMs, ties       530     3,888         0.12   ``u_uplink_fifo`` 902     16,527        0.97
ports, spares     1,373   17,592        0.03   other             2,253   30,853        1.22
================  ======  ============  =====  ================  ======  ============  =====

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
