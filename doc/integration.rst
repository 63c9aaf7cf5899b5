Raichur-ETE integration notes
=============================

Raichur-ETE is delivered to the chip as one hard macro, ``ete_top``, which
holds four copies of the partition ``ete_part``, three SRAMs and the top
logic. It takes four 20-bit front-end links on its west edge and sends
records on a 32-bit valid/ready bus on its east edge. Its ports, words and
registers are given in the interface manual, its function in the
specification.

The layout handed off is that of release 1.9, commit 65d0b9c. Release 1.9
changes only the partition's output stage (``rtl/ete_part.sv``), which keeps
no time of the words that it has sent (interface manual, "Result stream
words"), so every level of the three builds was laid out again from
synthesis. Both levels are synthesized at high effort with four tries. The
top's routed ECO sizes the top's side of each partition output path to its
port budget (specification, "Routed ECO"), and it now also routes the last
markers of detailed routing again, with a diode at each gate pin over the
router's antenna limit (``flow/route_markers.tcl``, see Antennas). Unless a
figure names another source, it comes from the release 1.9 run
(``runs/release_1.9.rst``): ``make signoff SIGNOFF_FLAGS=--record`` on three
clean clones of commit 65d0b9c, for the product, with ``OUTLINE=compact`` and
with ``GRADE=125``, then the project's own checks in each. The layout stages
up to detailed routing were built in the same clones at commit 41def75, whose
flow differs only in the routed ECO, and the compact top's routed ECO was
built there with the flow of 65d0b9c ahead of the release run, which kept
these stages as up to date. The figures are read from the sign-off reports,
the layout stages' reports and logs, the DEFs and the views of the build that
the section describes.

The verdicts come from ``make signoff`` run again on three clean clones of
commit e762257, with the partition testbench that reads each result and
bound against the mark at which it was first offered. That run rebuilt every
layout from the committed files with the same recorded figures
(``runs/release_1.9.rst``, "Sign-off with the corrected partition
testbench"). The three partitions gave SIGNOFF PASS. The three tops gave
SIGNOFF OPEN on their placed-cell goal of 16,737 cells alone (16,923 at the
product's top, 16,846 at the compact top and 17,023 at the 125 MHz top), so
no top is signed off. These misses stand in ``signoff/pending``. The ten checks of
``make checks``, the port budgets, the throughput and the scan input proof
passed in all three builds. The hand-off timing passed in the compact outline
and failed at the product's top and at the 125 MHz top (Views), so ``make
signoff`` stopped there in those two builds. The FIFO and bank models, which
it runs last, were run on their own in those two clones afterwards and
passed in all three builds.

Figures that only older checks or one-off studies give keep the run that
measured them, named in place, and were not measured again. These runs are
release 1.8 (``runs/release_1.8.rst``, commit 23acb06), release 1.7
(``runs/release_1.7.rst``, commit 5cfe6fe), release 1.6
(``runs/release_1.6.rst``, commit 38c8303), release 1.5
(``runs/release_1.5.rst``), release 1.4 (``runs/release_1.4.rst``), release
1.3 (``runs/release_1.3.rst``, commit de6c1cd), release 1.1
(``runs/release_1.1.rst``, commit e714d9b), run 3, which is release 1.0's
run of ``runs/signoff_clean.rst`` (commit 3d3a21b), and two runs on layouts
before release 1.0. "Slow" is the slow_1p08V_125C corner, "fast" the
fast_1p32V_m40C corner and "typical" typ_1p20V_25C. The figures of "Release
1.2 ECO" come from the release 1.2 run (``runs/release_1.2.rst``), which
rebuilt release 1.1 and built the ECO on it.

Views
-----

``make views``, which ``make signoff`` runs, gathers the views of each level
in ``build/<level>/views/`` from its final database, with a ``MANIFEST.txt``
that describes each file and gives its sha256. The top's set:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ete_top.gds``, with the partitions', the SRAMs' and the kit's cells,
       filler cells included, merged in, and no metal fill
   * - abstract
     - ``ete_top.lef``
   * - timing models
     - ``ete_top_<corner>.lib`` for the slow, typical and fast corners, each
       written in a session of its own from the functional constraints
       without drivers and case analysis
   * - netlist
     - ``ete_top.v`` with the physical-only cells (fill, decap, well taps, end
       caps and antenna diodes, by LEF class) and ``ete_top_logic.v``
       without them
   * - parasitics
     - ``ete_top_<corner>.spef``, the corners as sign-off extracts them: one
       extraction at nominal, with the capacitance 12% higher at slow and 12%
       lower at fast
   * - constraints
     - ``ete_top_func.sdc``, ``ete_top_shift.sdc`` and
       ``ete_top_capture.sdc``, written from the final database with every
       port budget a number, against a reference register's clock pin, and
       no file sourced
   * - partition
     - the same set for ``ete_part`` in ``build/ete_part/views/``

Release 1.2's top is release 1.1's routed top with a change made in the
metal layers (Release 1.2 ECO, below). Its views are built from commit
81e701a, whose ``make views`` gathers them the same way in
``build/ete_top_eco1/views/`` from the ECO's layout. Its partition views are
release 1.1's. Later commits hold the change in the RTL, and ``make views``
gathers only the views of the two levels that they build.

The database and DEF stay in ``build/ete_top/final.odb`` and ``final.def``.
``make handoff-timing`` times the views alone and sets every endpoint against
the sign-off run of the same layout (``runs/handoff_timing.rst``), and fails
on any endpoint more than 10 ps apart. In the release 1.9 run the partitions
agreed with sign-off in every mode and corner within 1.7 ps (product), 3.2 ps
(compact outline) and 2.6 ps (125 MHz grade), and the compact top within
3.7 ps. The check failed at two tops. At the product's top 237 endpoints of
the slow corner differ by up to 23.7 ps in the functional mode, and 236 in
shift and capture. The worst setup, at the scan ports, is 1.103 ns from the
views against 1.125 ns in sign-off, and the furthest endpoint is a link input
register. At the 125 MHz top as many endpoints differ at the fast corner, by
up to 16.6 ps (worst setup 2.384 ns against 2.401 ns, at the scan outputs),
the furthest again at a link input register. The hand-off constraints count
the port budgets of each clock from one reference pin for all three corners
(``u_straw_table.s1_fields[0][23]`` in the product, the clock pin of a straw
table SRAM in the 125 MHz grade), while sign-off takes a reference for each
corner on its own (a ``g_link[0]`` register at the product's slow corner, a
merge register at the 125 MHz grade's fast corner). Every ``core_clk`` port
path is therefore timed apart by the difference between the two references'
clock arrival. The chip times the views, so it sees the hand-off figure.

Cell library
~~~~~~~~~~~~

Every step reads one revision of the standard cells, the kit's 0.1.4
(``libs.ref/sg13g2_stdcell/lib``), through the restricted copy that
``make lib`` writes with the withdrawn cells removed
(``scripts/restricted_lib.py``). Synthesis, placement, the clock tree,
routing, every repair, the partition models, the hand-off views and their
timing use it, and both sign-off configurations name it at each corner
(``[[corner]]`` in ``signoff/ete_part.toml`` and ``signoff/ete_top.toml``).
Revision 0.1.4 was kept because it is the kit's own and the one that the
block was built and repaired with. Sign-off's default for this kit is the
flow platform's copy of revision 0.1.3, which timed a layout before release
1.0 up to 83 ps differently (``runs/handoff_timing.rst``, not measured
again), so a block signed off on it would not be signed off on the
library that its views carry. The chip must time the views with revision
0.1.4. The SRAM views are the kit's own at every step.

Outline
-------

The outline is a rectangle of 3,438.24 x 2,865.24 um (1.2:1), fixed at RTL
freeze. Origin is the south-west corner, and the block is placed R0 in the
chip so that the link pins face west.

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
   * - band (top logic, straw table SRAMs at its west end, FIFO SRAM at its
       east end)
     - full width, 0 to 325.08 up
   * - ``u_part0`` (south-west), ``u_part1`` (south-east)
     - 1,659.36 x 1,232.28 each, at (39.84, 325.08) and (1,739.04, 325.08)
   * - ``u_part2`` (north-west), ``u_part3`` (north-east)
     - at (39.84, 1,595.16) and (1,739.04, 1,595.16)
   * - channels and margins
     - 39.84 wide between the columns and at the west and east edges, 37.80
       between the rows and at the north edge

The block's cells, wires and supply straps fill the whole outline, and every
routing layer up to TopMetal2 is used inside it. The outline is therefore a
keep-out for the chip's cells and wires on every layer, and the top's LEF
abstract obstructs the whole outline on Metal1 to TopMetal2. The
standard-cell rows start 4.80 um inside the west and east edges and 3.78 um
inside the south and north edges. Nothing of the block lies outside the
outline, and the chip's supply ring must run along the west and east edges
(see Supply).

Pins
----

Signal pins sit on the outline, each edge in the order given (south to north
on the side edges, west to east on the south edge). The LEF abstract gives
every pin's shape and coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - pitch (um)
   * - west
     - ``link0_data[0]`` to ``link0_data[19]``, ``link0_valid``, then links
       1, 2 and 3 likewise, then ``core_rst_n``
     - Metal5
     - 3.36
   * - east
     - ``rec_valid``, ``rec_ready``, ``rec_data[0]`` to ``rec_data[31]``,
       ``up_clk``, ``up_rst_n``
     - Metal5
     - 3.36
   * - south, at the west corner
     - ``core_clk``
     - Metal4
     -
   * - south, middle
     - ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]``
       in turn for chains 0 to 3, 8 to 11 and 16
     - Metal4
     - 3.84
   * - south, west of the FIFO SRAM
     - ``scan_in[k]`` and ``scan_out[k]`` in turn for chains 4 to 7, 12 to
       15 and 17
     - Metal4
     - 3.84
   * - west and east
     - ``VDD`` (28 straps) and ``VSS`` (29 straps), at both ends of every
       strap
     - TopMetal2
     - 100.8 per net

The link pins span 23.10 to 305.34 um up the west edge and the record bus
105.42 to 223.02 um up the east edge, both inside the band. Each signal input
is timed with an ``sg13g2_buf_4`` as its driver and each output with a 10 fF
load (see Port budgets).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.20 V nominal. Both
are TopMetal2 straps 10.0 um wide at a pitch of 100.8 um per net, running
west to east across the die, with ``VDD`` and ``VSS`` alternating every
50.4 um. Their pins are the strap ends, 2.0 x 10.0 um, at the west and east
edges. The chip must feed every strap at both ends from the die's ring along
those two edges. Below the straps, the partitions' TopMetal1 supply pins and
the band's own TopMetal1 straps (4.0 um at 50.4 um pitch) carry the supply
down to Metal1 rails.

.. list-table::
   :header-rows: 1

   * - level
     - power, workload run
     - current per rail at 1.20 V
     - source
   * - whole block
     - 82.64 mW
     - 68.9 mA
     - sign-off run of ``ete_top``, typical corner
   * - one partition
     - 16.89 mW
     - 14.1 mA
     - sign-off run of ``ete_part``, typical corner

The figures are averages, not peaks. The top's is taken over the bench's
sustained workload, with each partition counted at the figure of its own
run, whose bench (``p_normal``) is not the top's saturating workload. The
partitions' power under the top's workload was not measured.

The static drop allowed on each rail is 3% of the supply, shared as 2.0% at
the top and 1.0% inside a partition, since the two add. Each level is
analyzed from its real feed points, which ``make feed-points`` computes from
the top's final DEF and the partition's abstract. The top is fed at both ends
of every TopMetal2 strap at the west and east edges (28 ``VDD`` and 29
``VSS`` straps), and the die's ring is taken as ideal there. A partition is
fed where the top's TopMetal2 straps cross its TopMetal1 supply pins, at 384
``VDD`` and 429 ``VSS`` crossings in the south row, whose worse rail drops
slightly more than the north row's (``runs/ir_feed_points.rst``).

.. list-table::
   :header-rows: 1

   * - rail
     - partition (share 1.0%)
     - top (share 2.0%)
     - sum (limit 3%)
   * - ``VDD``
     - 0.0197% (0.236 mV)
     - 0.1744% (2.09 mV)
     - 0.194%
   * - ``VSS``
     - 0.0195% (0.234 mV)
     - 0.1758% (2.11 mV)
     - 0.195%

The sums add each level's worst drop, wherever it falls. In the top's static
analysis no segment of either grid carries more than 4.35 mA, the current
into a ``VSS`` strap at its west end. The grid check (``make
check-grid-em``) finds every segment and via of both grids within the DC
electromigration limits of the technology LEF. In run 3 its worst share was
19.5%, in a Metal1 rail at the top, and it was not measured again.

Clocks
------

``core_clk`` comes from the die's clock pad at the south-west corner and
drives the top and all four partitions. Inside the block it runs east along
the band to the foot of the vertical channel and up to a node, from which
four matched branches of ``sg13g2_buf_8`` on Metal5 and TopMetal1 reach the
partitions' clock pins. The band's registers hang off taps balanced to the
partitions' insertion. ``up_clk`` enters on the east edge and clocks only the
FIFO's read side and the record bus. The two clocks are asynchronous and may
have any ratio. Link words offered while ``core_clk`` is stopped are lost, so
windows that reach into the stop can miss hits, as windows within a link
timeout can.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional / shift
     - insertion to the last flop, slow / fast
     - skew, slow / fast
     - mean arrival at the registers, slow / typical / fast
   * - ``core_clk``
     - 8.695 ns / 40 ns
     - 3.538 / 1.487 ns
     - 0.449 / 0.198 ns
     - 3.188 / 2.005 / 1.331 ns
   * - ``up_clk``
     - 10.0 ns / 40 ns
     - 0.626 / 0.255 ns
     - 0.022 / 0.011 ns
     - 0.581 / 0.359 / 0.235 ns

Insertion and skew are from the pin to every flop of the domain, partitions
included, as the clock tree check (``make check-clock-tree``) measured them
with the sign-off extraction.
The limits are 6.0 ns of core insertion from the pad and 0.7 ns of skew per
domain. The mean arrivals are from the sign-off run of ``ete_top`` and are
the reference of the port budgets.

The constraints drive every input, both clock pins included, from an
``sg13g2_buf_4``, and the trees were built and timed for that edge. At the
slow corner it is 0.097 to 0.101 ns at ``core_clk`` and 0.078 to 0.080 ns at
``up_clk``, and at the fast corner 0.036 to 0.038 ns and 0.030 to 0.031 ns
(sign-off timing reports of ``ete_top``, which give two figures for each pin).
The chip's clock drivers must give an edge at the pin no slower than these,
or the insertion grows.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - release
     - clears
   * - ``core_rst_n``
     - west edge, north of the links
     - two ``core_clk`` edges after deassertion, the partitions' reset pins
       one edge later
     - every core register and the four partitions, and the uplink FIFO;
       the straw table keeps its contents
   * - ``up_rst_n``
     - east edge
     - two ``up_clk`` edges after deassertion
     - ``rec_valid`` at once, and the uplink FIFO

Both resets are active low, assert asynchronously and are released through
each domain's own synchronizer, so either can come straight from the chip's
reset logic. Each must reach every synchronizer within 8.0 ns of the pin, and
their release has no hold relation to either clock. They may be asserted
and released in any order, and either may be pulsed alone during traffic
(the specification, "Clocks, resets and modes", gives the outcome).

At power-up both resets are held low while both clocks run (the testbench
holds them for 20 core cycles), then released. The straw table SRAMs are
undefined after power-up and must be loaded over link 0 before hits are
sent. A core reset also ends any configuration packet, and data words after
it are ignored until the next header (the interface manual, "Configuration
packets").

The FIFO is cleared by a handshake between the two clocks. Either clock may
stop at any time, also during a reset or in the middle of the clear, and
either reset may be pulsed alone at any time. A side whose clock is stopped
holds its state and the other side waits for it, and the clear completes
once both clocks run with both resets released. ``make fifo-model`` runs a
model of the handshake at random clock timing and an exhaustive search of
its states, and both pass (the specification, "Clocks, resets and modes").

Test
----

The block is full scan with muxed-D flops (``sg13g2_sdfrbp*``) and 18
chains, each from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes the two
clocks. The lengths are those that the global placement stage stitched
(``build/<level>/gpl.log``). The scan shift check (``make check-scan-shift``)
shifts every chain at 25 MHz on the final netlists, and passed on those of
release 1.9 in all three builds.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - where
   * - 0 to 3
     - ``core_clk``
     - 2,066 in chain 0, 2,067 in chains 1 to 3
     - ``u_part0``
   * - 4 to 7, 8 to 11, 12 to 15
     - ``core_clk``
     - as chains 0 to 3
     - ``u_part1``, ``u_part2``, ``u_part3``
   * - 16
     - ``core_clk``
     - 3,821
     - top, core side
   * - 17
     - ``up_clk``
     - 167
     - top, uplink side

All 37,056 flops are on a chain. The 453 spare flops (Spare cells) are on
none, because they are placed after the chains are stitched. At 25 MHz the
longest chain takes 152.8 us to load.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 115 MHz, ``up_clk`` 100 MHz
   * - scan shift
     - 1
     - 1
     - both pins at 25 MHz from the tester
   * - capture
     - 1
     - 0
     - both pins pulsed at 25 MHz from the tester

Both controls are static in a mode and are timed by case analysis, so the
chip must hold them constant and never switch them while a clock runs.
``scan_mode`` forces every reset synchronizer output and the partition resets
inactive. ``scan_en`` selects every flop's scan input and opens every clock
gate. Capture is constrained at each level by ``constraints/<level>_capture.sdc``,
signed off as a third mode at both levels, given its own hand-off SDC, and
also timed flat across the partitions at the slow and fast corners by
``make checks``. The cells' Liberty checks both the functional and the scan
input of a scan flop whatever ``scan_en`` holds. The partition's functional
and capture constraints therefore take the setup check off the paths from
``scan_in``, which reach only scan inputs while ``scan_en`` is low, and keep
their hold check. ``make scan-in-proof`` proves with the equivalence checker
that no register reads ``scan_in`` in those modes.

Port budgets
------------

Every budget is counted from the mean clock arrival at the port registers of
its clock (table in Clocks), with an ``sg13g2_buf_4`` driving every input and
10 fF on every output. An input delay of 3.5 ns thus lets the chip's data
reach the pin up to 3.5 ns after the clock edge reaches the block's
registers, which at the slow corner is 3.188 ns after the edge at the
``core_clk`` pin. The chip's own timing of the links and the record bus must
allow for these insertion delays. Setup is checked at the slow corner with 5% OCV and
0.26 ns (``core_clk``) or 0.30 ns (``up_clk``) of uncertainty, 0.30 ns for
both in shift. Hold is checked at the slow and fast corners with 0.05 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max / min
   * - ``link*_data``, ``link*_valid``
     - ``core_clk``
     - input 3.5 / 0 ns
   * - ``rec_data``, ``rec_valid``
     - ``up_clk``
     - output 4.5 / 0 ns
   * - ``rec_ready``
     - ``up_clk``
     - input 4.5 / 0 ns
   * - ``scan_in[0]`` to ``scan_in[16]``
     - ``core_clk``
     - input 3.5 / 0 ns
   * - ``scan_out[0]`` to ``scan_out[16]``
     - ``core_clk``
     - output 4.5 / 0 ns
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``up_clk``
     - input 3.5 / 0 ns, output 4.5 / 0 ns
   * - ``core_rst_n``, ``up_rst_n``
     - none
     - 8.0 ns to every synchronizer, clock latency ignored; no hold check
   * - ``scan_en``, ``scan_mode``
     - none
     - static

The budgets are the same in every mode, only the periods change.

Partition ports
~~~~~~~~~~~~~~~

Each partition is closed against a fixed outside delay at each group of its
ports, counted from the mean clock arrival at the partition's own registers.
The budgets are the specification's (Port budgets), 3.9 to 6.6 ns for -max by
group, and the same in every mode. Every build of the top must keep within
them. In the release 1.9 run the product's and the compact outline's tops
kept the result group's budget only after the routed ECO had resized cells
on its paths (below).

The top registers the hit bus and the reset before they leave it and the
result words where they arrive. The scan ports run straight to the top's own
scan pins. Three wires pass through gates in the top, so the top's side of
their budget depends on its placement:

- ``hit_ready`` (partition output) enters the dealer's bus output stage.
  With ``bus_valid`` it decides whether the stage takes a new word, which
  steers the queue pops, the bank turn flag and the load of ``bus_valid``,
  ``bus_kind`` and ``bus_data``. On a layout before release 1.0 its worst
  path at the slow corner ran through 17 gates and buffers in the top to
  ``u_dealer.bus_data``. That path was not traced again.
- ``res_valid`` (partition output) enters the merge's input buffer, where it
  is ANDed with ``res_ready`` into the buffer count, the write slot, the next
  ``res_ready`` and the enables of the slots' clock gates.
- ``res_ready`` (partition input) leaves the register ``u_merge.res_ready[p]``,
  but the same net feeds the merge's own gate above. In the product's layout
  the repair put one buffer on the way to ``u_part0``, two inverters on the
  way to ``u_part2`` and a buffer and two inverters on the way to
  ``u_part3``.
  Inside the partition it steers the result output register and its skid
  entry through gates.

Bits 26, 27 and 31 of ``res_data`` have no load in the top. ``rst_n`` is held
by case analysis in shift and capture, and ``scan_en`` and ``scan_mode`` in
every mode.

``make port-budgets`` first reads the budget table of the specification and
fails when the partition's constraints of any mode or its sign-off
configuration give another figure. It then times both levels flat with both
netlists and the sign-off extraction, in every mode at the slow and fast
corners. For each group it takes the worst figure of the four partitions,
counted as the budgets are, and sets it against the specification's budget.
It fails when a setup figure at the slow corner plus 0.05 ns, or a hold figure
at either corner less 0.05 ns, no longer fits the budget, and on any negative
slack through a group's pins. It writes the worst paths of each group to
``build/checks/port_budgets/<mode>.<corner>.rpt``, and to
``build/checks/port_budgets/table.rst`` the table below and one of each
group's worst figures, budgets and what is left of them.
``make port-budgets-selftest`` shows it failing on a partition constraint
file with ``hit_ready`` at 6.7 ns (``tests/cases/owncheck_port_budget_moved.sdc``),
on a budget table with ``hit_ready`` cut to 1.0 ns and the hit bus's -min
raised to 0.5 ns (``tests/cases/owncheck_port_budget_spec.rst``), on partition
constraints that give those two figures against the specification's table
(``tests/cases/owncheck_port_budget_cut.sdc``), and on the top's constraints
with ``hit_ready``, ``res_valid`` and ``res_ready`` held to 2.0 ns
(``tests/cases/owncheck_port_wire_cut.sdc``).

The top's side of each budget in the release 1.9 run is given below in ns,
as the worst figure of the four partitions at the slow corner, with what is
left of the -max budget. The 125 MHz grade's ``scan_out`` budget is 6.2 ns
(125 MHz grade).

.. list-table::
   :header-rows: 1

   * - group
     - budget -max
     - product
     - compact outline
     - 125 MHz grade
   * - hit
     - 4.90
     - 3.255 (1.645 left)
     - 2.994 (1.906 left)
     - 3.395 (1.505 left)
   * - hit_ready
     - 6.60
     - 5.442 (1.158 left)
     - 6.232 (0.368 left)
     - 5.703 (0.897 left)
   * - result
     - 4.40
     - 4.117 (0.283 left)
     - 4.173 (0.227 left)
     - 3.997 (0.403 left)
   * - res_ready
     - 3.90
     - 3.400 (0.500 left)
     - 2.722 (1.178 left)
     - 2.977 (0.923 left)
   * - scan_in
     - 6.50
     - 5.313 (1.187 left)
     - 5.354 (1.146 left)
     - 4.938 (1.562 left)
   * - scan_out
     - 6.30
     - 5.559 (0.741 left)
     - 5.631 (0.669 left)
     - 5.424 (0.776 left)

Every group keeps its budget in every mode and corner of all three builds,
and every hold figure keeps at least 0.249 ns of its -min budget. The result
group has the least room. Its worst path runs from a result output register
of ``u_part3`` (``res_kind`` in the product and the 125 MHz grade,
``res_valid`` in the compact outline) across the band to the merge's ready
register of that partition, whose drive-1 cells the top's repairs leave while
the flat slack is large. By the routed ECO's own count the worst partition
output missed its budget by 0.354 ns in the product and 0.384 ns in the
compact outline before the ECO, which resized four and six cells to leave
+0.211 and +0.170 ns. In the 125 MHz grade it counted +0.323 ns and resized
none (``build/<level>/eco.log`` of each build).

The table below gives the product's worst flat slack through each group's
pins over the four partitions, from ``make port-budgets`` in the release 1.9
run. The compact and 125 MHz builds write theirs to
``build/compact/checks/port_budgets/table.rst`` and
``build/grade125/checks/port_budgets/table.rst``.

=========  =======  =======================  ==========  ==========  =========  =========
group      mode     budget -max / -min (ns)  setup slow  setup fast  hold slow  hold fast
=========  =======  =======================  ==========  ==========  =========  =========
hit        func     4.90 / -0.30             +3.357      +6.531      +1.449     +0.549
hit        shift    4.90 / -0.30             +34.622     +37.796     +1.451     +0.549
hit        capture  4.90 / -0.30             +34.622     +37.796     +1.452     +0.549
hit_ready  func     6.60 / -0.05             +1.952      +5.915      +1.086     +0.361
hit_ready  shift    6.60 / -0.05             +33.217     +37.180     +1.085     +0.361
hit_ready  capture  6.60 / -0.05             +33.217     +37.180     +1.086     +0.361
result     func     4.40 / -0.25             +2.522      +6.241      +1.337     +0.458
result     shift    4.40 / -0.25             +33.787     +37.506     +1.337     +0.458
result     capture  4.40 / -0.25             +33.787     +37.506     +1.337     +0.458
res_ready  func     3.90 / -0.15             +2.262      +6.143      +1.275     +0.465
res_ready  shift    3.90 / -0.15             +33.527     +37.408     +1.275     +0.465
res_ready  capture  3.90 / -0.15             +33.527     +37.408     +1.275     +0.465
scan_in    func     6.50 / -0.25             +1.191      +3.536      +1.190     +0.422
scan_in    shift    6.50 / -0.25             +32.456     +34.801     +1.190     +0.422
scan_in    capture  6.50 / -0.25             +32.456     +34.801     +1.190     +0.422
scan_out   func     6.30 / -0.25             +1.500      +2.964      +1.269     +0.403
scan_out   shift    6.30 / -0.25             +32.765     +34.229     +1.269     +0.403
scan_out   capture  6.30 / -0.25             +32.765     +34.229     +1.269     +0.403
=========  =======  =======================  ==========  ==========  =========  =========

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock trunk
     - supply
   * - partition
     - Metal2 to Metal5
     - Metal4 and Metal5
     - Metal1 rails, TopMetal1 straps (its supply pins), Metal5 straps over
       the SRAMs
   * - top
     - Metal2 to TopMetal1
     - Metal5 and TopMetal1, double width and spacing
     - Metal1 rails, TopMetal1 straps in the band, TopMetal2 straps across
       the die, Metal5 straps over the SRAMs

No chip wire may pass over the block on any layer.

Antennas
--------

The top's wires across a partition's edge are judged by the antenna figures
that the partition's LEF abstract gives on each pin. The top is repaired in
four steps with ``sg13g2_antennanp`` diodes and layer jumpers:

- After global routing the router places diodes on the nets over the limit,
  with a ratio margin of 10%.
- Detailed routing repairs the remaining nets with jumpers and diodes.
- The routed DEF is then checked by OpenROAD's ``check_antennas``, the check
  that sign-off runs. Each gate pin that it names gets a diode beside it, and
  its net is routed again, for up to three rounds (``flow/drt.tcl`` and
  ``flow/antenna_check.tcl``). This step was added because the router's own
  check had passed a Metal4 wire at ``u_part3/scan_in[1]`` with a ratio of
  222.92, which sign-off's check failed against its limit of 200.
- The routed ECO routes the last markers of detailed routing again
  (``flow/route_markers.tcl``). The nets of each marker lose their wires,
  each gate pin that the router's antenna check names gets a diode, and those
  nets are routed again, for up to three rounds. This step was added in
  release 1.9, when detailed routing of the compact top left one short at the
  crossing of the channels and two nets over the router's antenna limit.

Up to release 1.6 the top also placed a diode beside every partition input
pin and every gate that a partition output drives, before global routing
(349 to 355 diodes in the three builds of release 1.6). Releases 1.7 to 1.9
place none of these.

.. list-table::
   :header-rows: 1

   * - build
     - after global routing
     - detailed routing
     - sign-off check after routing
     - routed ECO
     - diodes in the layout
   * - product
     - 21 diodes
     - 13 diodes, 186 jumpers
     - two rounds, one diode at ``u_part0/scan_in[0]`` in the first
     - no marker
     - 35
   * - compact outline
     - 15 diodes
     - no repair pass, one short left
     - four rounds, 88, 2 and 1 diodes in the first three
     - one round on the short and 2 gate pins, 10 diodes, 81 jumpers
     - 116
   * - 125 MHz grade
     - 18 diodes
     - 13 diodes, 185 jumpers
     - one round, no pin named
     - no marker
     - 31

The diodes are counted in the DEFs after global routing, after detailed
routing and after the routed ECO (``7_grt.def``, ``8_drt.def``,
``8_eco.def``). The jumpers are those that the router's logs (``drt.log``,
``eco.log``) report over its repair passes. In the compact top the router
left one short after detailed routing and ran no repair pass there. The
routed ECO's round then placed 2 diodes at the named gate pins, and the
router's repair passes after it placed 8 more. Of the product's 35 diodes, 23
sit on the top's own input pins (``core_clk`` and 22 link pins), one on a
link input net behind its input buffer, and 11 on nets at partition pins (7
``res_data``, 2 ``scan_in``, one ``scan_out`` and one ``hit_data``). The
compact top has 43 diodes on its input pins (``core_clk`` and 42 link pins),
24 on nets at partition pins and 49 on other nets inside the top. The 125 MHz
top has 20 on its input pins (``core_clk`` and 19 link pins), 9 on nets at
partition pins and 2 on a bus net of the dealer. After detailed routing the
router found no antenna violation in the product and the 125 MHz grade
(``8_drt.rpt``) and two nets over its limit in the compact top, which the
routed ECO cleared (``8_eco.rpt``). The sign-off antenna check found none at
either level of the three builds. The kit's strict antenna deck (``make
antenna-strict``) found no marker in the GDS of either level of the three
builds of release 1.9.

The top's other pins get no diode. Its LEF abstract (``ete_top.lef``) gives
antenna figures for every signal pin: the partial metal, side and cut areas
inside the block on Metal4, Metal5 and TopMetal1, and for each of the 109
inputs its gate area and the largest cumulative ratios on its path inside the
block. The 51 outputs and the 23 inputs with a repair diode also carry a
diffusion area. The largest cumulative area ratio is 2,032 on TopMetal1
(``link0_data[16]``). The compact and 125 MHz abstracts give their own
figures, with 43 and 20 inputs that carry a diffusion area and largest ratios
of 2,331 (``link0_data[14]``) and 1,636 (``link0_data[2]``). The chip's
router must check its wires to the block's pins against these figures, or
place a diode at each input pin.

Spare cells
-----------

Each level carries fixed groups of spare cells for metal-only fixes, 99 in
each partition and 57 in the top's band, 453 groups in all. A group holds
these cells, named ``spare_<group>_<cell>`` with a three-digit group number:

.. list-table::
   :header-rows: 1

   * - cell
     - instance
     - inputs
   * - ``sg13g2_nand2_1``
     - ``spare_017_nand2_1``
     - ``A`` and ``B`` high
   * - ``sg13g2_nor2_1``
     - ``spare_017_nor2_1``
     - ``A`` and ``B`` low
   * - ``sg13g2_inv_1``
     - ``spare_017_inv_1``
     - ``A`` low
   * - ``sg13g2_buf_2``
     - ``spare_017_buf_2``
     - ``A`` low
   * - ``sg13g2_mux2_1``
     - ``spare_017_mux2_1``
     - ``A0``, ``A1`` and ``S`` low
   * - ``sg13g2_a21oi_1``
     - ``spare_017_a21oi_1``
     - ``A1``, ``A2`` and ``B1`` high
   * - ``sg13g2_sdfrbpq_1``
     - ``spare_017_sdfrbpq_1``
     - ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` low
   * - ``sg13g2_tielo``
     - ``spare_017_tielo_0``, ``spare_017_tielo_1``
     - drive the nets ``spare_017_low_0`` and ``spare_017_low_1``, six inputs each
   * - ``sg13g2_tiehi``
     - ``spare_017_tiehi_0``
     - drives the net ``spare_017_high_0``, five inputs

The outputs are open, and the spare flop stays in reset with its clock low,
so its output is 0 from power-up. In the top's flat views the partitions'
spares are ``u_part0/spare_001_nand2_1`` and so on.

The groups stand on a grid derived in the specification ("Spare cells"), one
in the middle of the placed logic of each square that holds any, numbered
row by row from the south-west. The partition's squares are 136.1 x 120.6 um
in 12 columns and 9 rows, and the top's 163.1 x 106.3 um in 21 columns and
3 rows over the band. Every logic cell of the partition lies within 130.1 um
of a group along the wires, and every cell of the band within 164.3 um.
``build/<level>/5_dpl_spares.rpt``, written by the detailed placement stage,
gives the middle of every group in micrometres and the distance from each
unit's farthest cell to a group, and the stage's log (``dpl.log``) gives the
grid and the distances above.

Every spare is ``FIXED`` in the DEF and ``dont_touch`` in the database, its
tie nets too, and the routed ECO stage stops if one changes. An ECO script
finds them by name. In OpenROAD or OpenSTA, ``get_cells spare_*`` gives every
spare, ``get_cells spare_*_mux2_1`` every spare mux and ``get_cells
spare_017_*`` one group. In the database, ``[$block findInst
spare_017_mux2_1]`` gives one cell, and a loop over ``[$block getInsts]``
that keeps the names matching ``spare_*`` and compares ``[$inst getLocation]``
finds the group nearest a point. To use a spare, the script clears its
``dont_touch`` (``unset_dont_touch``), disconnects the inputs that it needs
from the tie net (``[$iterm disconnect]``), connects them and the output to
the fix's nets and routes those nets again. The tie cells of the group stay
in place and can give the fix a constant.

Release 1.2 ECO
---------------

Release 1.2 changes one function of the top after release 1.1 was routed: a
``LINK_TIMEOUT`` below 16 is stored as 16 (interface manual, "Top
registers"). It is made as a change in the metal layers of release 1.1's
routed top, with its spare cells, as it would be after tape-out. In commit
81e701a the RTL, model, bench, case and documents of the change are patches
in ``eco/link_timeout_floor/``, which ``make`` applies to a copy in
``build/ete_top_eco1/src/``, so that ``make`` still rebuilds release 1.1
exactly. ``eco/link_timeout_floor/plan.rst`` gives the change, where it is
made and the steps of ``make eco``. The ECO's layout is
``build/ete_top_eco1/final.def``, ``final.gds`` and ``final.odb``, its
netlist ``final.v``, and ``signoff/ete_top_eco1.toml`` signs it off against
the top's limits with release 1.1's routed DEF as its ``[frozen]`` start.

The metal-only ECO stage last ran on release 1.2 (commit 81e701a, from
release 1.1's top). Later commits hold the change in the RTL, model, case and
documents, and the bench reads the case from ``tests/cases/`` as it reads
every other. The patches no longer apply to these sources, so ``make
signoff``, ``make release``, ``make views`` and ``make ci`` leave the stage
out. Its scripts and make targets stay for a later ECO.

A metal-only change here is made in four steps. The patched RTL is
synthesized, the netlist is compared register by register with the routed
one, the plan builds the new logic of each changed register from spare cell
types and moves the pins that must take it, and the spares nearest to the
pins they join take the plan's gates. The nets whose pins changed are then
routed on Metal2 and Metal3 with every other wire held, and the ECO's netlist
is compared with the patched RTL's again. No cell is added, moved or resized.

The floor changes bits 0 to 4 of the register ``u_cfg_decode.link_timeout``.
The plan takes 11 spare cells in five groups and moves one input pin ahead of
each of the five register bits:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - at (um)
     - farthest pin it joins (um)
   * - ``spare_027_nand2_1``
     - NAND2 as an inverter
     - 1372.80, 164.43
     - 61.6
   * - ``spare_027_inv_1``
     - inverter
     - 1379.76, 168.21
     - 79.7
   * - ``spare_009_nand2_1``
     - NAND2
     - 1373.28, 62.37
     - 112.3
   * - ``spare_027_nor2_1``
     - NOR2 as an inverter
     - 1377.12, 164.43
     - 77.5
   * - ``spare_009_a21oi_1``
     - AOI21 as a NOR2
     - 1387.44, 66.15
     - 156.1
   * - ``spare_009_mux2_1``
     - mux
     - 1383.84, 66.15
     - 182.5
   * - ``spare_007_a21oi_1``
     - AOI21 as a NOR2
     - 1061.52, 62.37
     - 143.5
   * - ``spare_007_nor2_1``
     - NOR2
     - 1048.80, 62.37
     - 122.2
   * - ``spare_025_nor2_1``
     - NOR2
     - 1047.36, 168.21
     - 223.7
   * - ``spare_025_a21oi_1``
     - AOI21 as a NOR2
     - 1061.04, 164.43
     - 242.2
   * - ``spare_026_nor2_1``
     - NOR2
     - 1212.96, 164.43
     - 347.3

The distances are along the wires from the spare to the farthest driver or
load of the nets it joins. They exceed the 133 um that the spare grid was
sized for, because the written value comes from link 0's FIFO near x =
1,300 um while the register stands near x = 940 um, and each gate joins
both. ``spare_027_mux2_1`` was passed over because the release's wires
shut in its output pin. ``build/ete_top_eco1/plan.rpt`` gives the plan and
``spares.txt`` the spares. 54 of the top's 59 groups are untouched, and 401
spare cells are free.

The ECO routed 38 nets again: 11 new nets, 14 tie nets of the five groups,
8 nets that gained a spare input and 5 that lost a pin, which keep their
wires less the cut branch to that pin. Three of the nets that gained an
input had wires on Metal4 and Metal5, which the router could not keep
(eco/link_timeout_floor/plan.rst), so Via3 to Metal5 lost shapes; no layer
above Metal3 gained any, and TopVia1 and above are unchanged.

The changed paths, extracted as sign-off extracts them (``make eco-timing``,
``build/ete_top_eco1/timing.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - layout
     - setup, slow
     - hold, slow
     - hold, fast
   * - through the nets routed again
     - release 1.1
     - 5.759
     - 0.592
     - 0.214
   * - through the nets routed again
     - release 1.2
     - 4.998
     - 0.621
     - 0.225
   * - through the moved pins
     - release 1.1
     - 5.954
     - 0.606
     - 0.221
   * - through the moved pins
     - release 1.2
     - 4.998
     - 0.715
     - 0.263

Both stay above the specification's routed ECO margins (0.110 ns of setup
and 0.035 ns of hold at the top).

Restricted cells
----------------

The product's cell list withdraws these groups of the kit's standard cells:
the four-input NAND, NOR, AND and OR, the four-input mux, the 2-2-1 AOI,
tri-state buffers and inverters, plain latches, the longest delay cell
(``sg13g2_dlygate4sd3_1``) and the 16x buffer and inverter. The integrated
clock gates stay.

``scripts/restricted_lib.py`` (``make lib``) finds each group in the
installed kit's Liberty files by name pattern and writes copies with those
cells removed, for the slow, typical and fast corners, to ``build/lib/``, with
the removed names in ``build/lib/dont_use.txt`` (23 cells). It changes
nothing else in the copies, and it stops when a pattern finds no cell, when a
latch is left that no pattern names, when a clock gate is missing or when the
corners withdraw different cells, so a kit update cannot bring a withdrawn
cell back unnoticed. Synthesis, the flow and the project's own checks read
only these copies.

``scripts/check_withdrawn.py`` reads Verilog netlists, DEFs and GDS files
(the GDS through the KLayout Python module) and fails on any withdrawn cell,
naming it. It exits 0 when every file is clean, 1 on a withdrawn cell and 2 on
a file that cannot be read or holds no cell. ``make check-withdrawn`` runs it
on the synthesized netlist, the final DEF and the final GDS of both levels,
and ``make check-final-withdrawn`` also on both final netlists. In the release
1.1 run the latter (in ``make checks``) found no withdrawn cell in any of
them, and in release 1.9 neither, in any of the three builds.
``make check-withdrawn-selftest`` shows it failing on a netlist, a DEF and a
GDS that hold ``sg13g2_nand4_1``. The chip can run the same script on its
merged GDS.

Compact outline
---------------

The compact outline is a derivative of release 1.3 for a chip with less
room (specification, "Compact outline"). Its logic, ports, clocks, modes,
constraints and port budgets are the product's, and everything above holds
for it except the figures of this section. It is built with ``make signoff
OUTLINE=compact`` into ``build/compact/`` and hands over the same set of
views under ``build/compact/<level>/views/``. The outline and positions below
were first built in release 1.4 (``runs/release_1.4.rst``) and are those of
the release 1.9 build. The other figures come from the release 1.9 run's
compact build unless a row names another source. Both levels of the compact
outline gave SIGNOFF OPEN in that run, for the reasons given at the start of
these notes, and are not signed off.

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
   * - die
     - 3,061.92 x 2,551.50 (1.2:1), 7,812,489 um2, 79.3% of the product's
   * - band (top logic, straw table SRAMs at its west end, FIFO SRAM at its
       east end)
     - full width, 0 to 298.62 up
   * - ``u_part0`` (south-west), ``u_part1`` (south-east)
     - 1,471.20 x 1,088.64 each, at (39.84, 298.62) and (1,550.88, 298.62)
   * - ``u_part2`` (north-west), ``u_part3`` (north-east)
     - at (39.84, 1,425.06) and (1,550.88, 1,425.06)
   * - channels and margins
     - 39.84 wide between the columns and at the west and east edges, 37.80
       between the rows and at the north edge

The SRAMs stand where the product's do relative to the outline: the straw
table SRAMs at (4.80, 3.78) and (261.76, 3.78) and the FIFO SRAM at
(2,371.63, 3.78), all MX with their pins facing north, and in each partition
the two log banks at (4.80, 865.09) and (780.91, 865.09), R0. The partition
pins keep their order and pitch on the south edge: hits from 300.48 to
434.88 um, ``clk`` at 735.84 um, results from 1,036.32 to 1,170.72 um, then
``rst_n`` and the scan pins to 1,236.00 um.

The top's pins keep their edges, order, layers and pitches. The link pins
span 10.08 to 292.32 um up the west edge and the record bus 92.40 to
210.00 um up the east edge, ``core_clk`` stands at 14.88 um on the south
edge, and the scan pins run from 1,494.72 to 2,341.44 um along it. The
TopMetal2 supply straps keep their width and pitch, so the die has 25
``VDD`` and 25 ``VSS`` straps, each with a pin at both ends on the west and
east edges.

.. list-table::
   :header-rows: 1

   * - figure
     - compact
     - product
   * - power, workload run, typical: top / partition
     - 82.58 / 16.95 mW
     - 82.64 / 16.89 mW
   * - static drop: top / partition, worst rail
     - 0.429% / 0.024%
     - 0.176% / 0.020%
   * - partition feed points, south row, ``VDD`` / ``VSS``
     - 290 / 319
     - 384 / 429
   * - core clock insertion and skew, slow (clock tree check)
     - 3.341 ns, 0.339 ns
     - 3.538 ns, 0.449 ns
   * - setup / hold slack, top
     - +0.577 / +0.040 ns
     - +1.125 / +0.052 ns
   * - setup / hold slack, partition
     - +0.819 / +0.040 ns
     - +0.853 / +0.063 ns

The top's worst static drop lies in the vertical channel, whose rows take
their supply from the straps that the grid's channel repair placed in the
channel's closed parts (a 1.64 um and a 4.0 um strap) rather than from the
band's regular straps. It stays within the top's share of 2.0%, and the sum
with the partition's drop is under 0.5% against 3%.

What differs from the product: the outline and every position above, the
partition's and the top's feed points, the grid's TopMetal1 straps in the
vertical channel and the side margins (kept out of the ways' open parts), the
top's placement density (0.70), and five rows instead of six for the bus
registers over the FIFO SRAM. The spare cell grid follows the placed logic,
so the compact build has 105 groups in each partition (13 x 9 squares) and 60
in the top (23 x 3). The views' timing is the compact layout's own, so a chip
that takes the compact outline must use its Liberty views and parasitics, not
the product's.

125 MHz grade
-------------

The 125 MHz grade serves sectors whose front-end links run at 2.5 Gb/s, with
a 20-bit word rate of 125 MHz (specification, "Speed grade of 125 MHz"). It
keeps the product's RTL, outline, pins, supply, modes and port budgets at the
block's edge, and everything above holds for it except the figures of this
section. It is built with ``make signoff GRADE=125`` into
``build/grade125/`` and hands over the same set of views under
``build/grade125/<level>/views/``. Both levels were synthesized and laid out
against 8.000 ns, so its netlists, layouts and timing views are its own and
must not be mixed with the product's. The figures below come from the
release 1.9 run's 125 MHz build unless they name another source. Both levels
of the grade gave SIGNOFF OPEN in that run, for the reasons given at the
start of these notes, and are not signed off.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional / shift
     - insertion to the last flop, slow / fast
     - skew, slow / fast
     - mean arrival at the registers, slow / typical / fast
   * - ``core_clk``
     - 8.000 ns / 40 ns
     - 3.615 / 1.513 ns
     - 0.483 / 0.209 ns
     - 3.233 / 2.027 / 1.345 ns
   * - ``up_clk``
     - 10.0 ns / 40 ns
     - 0.615 / 0.249 ns
     - 0.029 / 0.014 ns
     - 0.564 / 0.348 / 0.227 ns

Insertion and skew are those of the clock tree check in the release 1.9 run.
The mean arrivals are from the grade's sign-off run of ``ete_top``.

The chip must drive ``core_clk`` at 125 MHz in the functional mode and still
at 25 MHz for scan shift and capture. ``up_clk`` stays at 100 MHz and
asynchronous. The port budgets at the block's edge are the product's (Port
budgets): the links may arrive up to 3.5 ns after the clock reaches the
block's registers, which at the slow corner is 3.233 ns after the edge at the
``core_clk`` pin, and the record bus leaves 4.5 ns for the chip's side on
``up_clk``. At 8.000 ns a link input thus keeps 4.24 ns inside the block,
against 4.94 ns in the product, and the block's own link paths kept
+2.3 ns or more in the release 1.5 run, which was not measured again. The
chip's link deserializers must therefore give the same output delay at
125 MHz as the product asks at 115 MHz.

Inside the block only the partition's ``scan_out`` budget differs: 6.2 ns
against the product's 6.3 ns, which gives the scan chains' last flops 0.1 ns
more inside the partition. ``make port-budgets GRADE=125`` holds the grade's
top to the grade's table, and in the release 1.9 run it passed every group in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 125 MHz grade
     - product
   * - setup / hold slack, top
     - +0.438 / +0.048 ns at 8.000 ns
     - +1.125 / +0.052 ns at 8.695 ns
   * - setup / hold slack, partition
     - +0.079 / +0.035 ns at 8.000 ns
     - +0.853 / +0.063 ns at 8.695 ns
   * - power, workload run, typical: top / partition
     - 91.47 / 18.71 mW at 125 MHz
     - 82.64 / 16.89 mW at 115 MHz
   * - static drop: top / partition, worst rail
     - 0.196% / 0.024%
     - 0.176% / 0.020%
   * - placed cells: top / partition
     - 17,023 / 37,559
     - 16,923 / 37,423

What differs from the product: the core clock's period, the ``scan_out``
budget inside the block, the synthesized and routed netlists of both levels,
their layouts (the same floorplan, grid and pins), the spare cell groups (96
in each partition on 12 x 9 squares and 54 in the top on 21 x 3), and the
timing views and power. The partition's feed points and the top's are the
product's, because the outline and the grid are the same.

Known limits and open items
---------------------------

- No top of the three builds is signed off. Every top gave SIGNOFF OPEN on
  its placed-cell goal, and every partition SIGNOFF PASS (see the start of
  these notes). The misses and their causes stand in ``signoff/pending``
  (``runs/release_1.9.rst``).
- The hand-off timing check failed at the product's and the 125 MHz tops in
  the release 1.9 run, by up to 23.7 ps and 16.6 ps at scan ports and link
  input registers against a limit of 10 ps (Views). ``make signoff`` stopped
  at that check in both builds, and the miss stands in ``signoff/pending``.
- Neither level has metal fill, so both break the kit's density rules
  (Activ at 33.6% against 35% at the top, Metal1 to Metal5 at 9% to 27%
  against 35%, TopMetal1 and TopMetal2 under 25%; ``runs/signoff_clean.rst``).
  The outline keeps out the chip's cells and wires but not its fill, which
  must cover the outline on every layer from Metal1 to TopMetal2, and Activ
  in the channels, before the chip's density check. In release 1.9 the
  sign-off command ran the 862 rules of the main and extra decks at both
  levels of all three builds with no violation. It does not check density.
- The block has 166,615 placed cells in all levels (4 x 37,423 in the
  partitions and 16,923 at the top, spare cells included) against the
  planned 83,000. The specification ("Cell count") derives the cells from the
  RTL, before the layout adds the clock tree and the repair and port buffers.
- ``hit_ready``, ``res_valid`` and ``res_ready`` break the plan's rule that
  every top port toward a partition is registered in the top. Their budgets
  are fixed, so ``make port-budgets`` must pass on every new layout of either
  level, and a top that fails it is mended in the top. The top's routed ECO
  sizes the top's side of each partition output path to its budget, and in
  the release 1.9 run every group passed in all three builds, the result
  group with the least room (0.283, 0.227 and 0.403 ns).
- The flat timing check (``make check-flat-timing``) reads the hand-off
  constraints (``build/ete_top/views/ete_top_<mode>.sdc``), whose port
  budgets count from the top's own reference register, as the chip takes
  them. Up to release 1.6 it read ``constraints/ete_top_<mode>.sdc`` and so
  counted the budgets from the mean clock arrival of every register of the
  flat design, partitions included, and the product's flat hold then missed
  at three link inputs by up to 11 ps. It also passes over constant tie nets
  without parasitics and names them in its log. In release 1.9 the flat
  timing passes in every mode and corner of all three builds, with a worst
  hold of +0.052 ns (product), +0.040 ns (compact) and +0.036 ns (125 MHz)
  at the fast corner.
- Three status requests within a few cycles are not tested, and no tested
  pair of close requests has an event record near it.
