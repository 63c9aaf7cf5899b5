Release 1.7
===========

Release 1.7 lays out the top of release 1.6 again in all three builds (the
product, the compact outline and the 125 MHz grade), with the same RTL
(commit 38c8303) and the partitions of release 1.6 byte for byte. Release 1.6
missed the top's placed-cell goal of 16,737 in every build (17,303, 16,879 and
16,906), and two of the project's own checks were open: the product's flat
hold at three link inputs and the compact outline's flat timing, which could
not run. Release 1.7 meets the goal with changes to the top's layout flow and
closes both checks with changes to the flat check. The figures below come
from the release run on clean clones of commit 5cfe6fe, each with the locked
limits beside it.

Placed cells
------------

The release 1.6 databases were read stage by stage (``scripts/cell_classes.py``
on each stage's DEF, and the repair tables in the stage logs). Three groups of
cells served no check:

- On global routes every path of the top met (+1.176 ns), yet the full setup
  repair inserted 225 buffers and resized 303 cells, for slack that no path
  needed. The top's repair there now changes only the cells of failing paths
  (``route_repair_failing_only`` in ``flow/ete_top.tcl``). The partition keeps
  the full repair of its signed-off layout.
- Every net across a partition edge had a diode beside the partition's input
  pin or beside each gate that a partition output drives (355 in the product
  top), placed before global routing because the abstract was once taken to
  have no antenna figures. The partition's LEF carries the gate area and
  cumulative ratios of every pin, so the router's antenna repair now places
  diodes only where those figures need them.
- At a clock cluster diameter of 250 um, 203 of the product top's 716 clock
  leaves drove four sinks or fewer, while every leaf kept its registers'
  slew under 76 ps. At 400 um the three tops take 608 to 622 leaves.

Without the blanket diodes, sign-off's antenna check (OpenROAD's
``check_antennas``) failed all three tops of commit 27bb426, where the
router's own check found nothing:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net25222 on Metal4 at u_part3/scan_in[1]
     (ratio 222.92, at most 200.00)
   fail nets: 1 nets break an antenna rule: net18979 on Metal4 at u_part0/scan_in[0]
     (ratio 318.70, at most 200.00)                                    (compact)
   fail nets: 2 nets break an antenna rule: net21837 on Metal4 at u_part0/scan_in[2]
     (ratio 458.37, ...), net22603 on Metal4 at u_part2/scan_in[2]      (125 MHz)

The detailed routing stage now checks the routed top as sign-off does, on its
DEF, and puts a diode beside each gate pin named, routing those nets again
(``flow/drt.tcl``, ``flow/antenna_check.tcl``). In the release run the
compact top needed one such diode (at ``u_part0/scan_in[0]``) and the other
two tops none.

.. list-table::
   :header-rows: 1

   * - top, placed cells
     - product
     - compact
     - 125 MHz
   * - release 1.6 (38c8303)
     - 17,303
     - 16,879
     - 16,906
   * - failing paths only on global routes (release 1.6 netlist, product)
     - 17,072
     -
     -
   * - the same, no blanket diodes
     - 16,731
     - 16,406
     - 16,576
   * - the same, leaves over 400 um (release 1.7)
     - 16,633
     - 16,463
     - 16,617

Two other tries were measured on the product and not taken. The failing-paths
repair also after the clock tree kept the placement's 2,657 fanout buffers
that the full repair there replaces, and gave 17,239. The router's setting
that spends slack beyond the target on area gave 17,200 and 17,202. A
register on each partition's ``hit_ready`` ahead of the dealer cut the
violating endpoints after the clock tree from 221 to 73, but synthesis drew
184 more cells and the top placed 17,189, so it was dropped with the RTL
unchanged.

Flat timing
-----------

The flat check read the top's own constraints, whose port budgets take their
reference from the register nearest the mean clock arrival. In the flat
design that mean includes the partitions' registers, 0.25 ns ahead of the
link registers at the fast corner, so the flat hold at three link inputs
missed by up to 11 ps where the top's sign-off passed by 48 ps. The check now
reads the hand-off SDC, whose budgets count from the top's own reference
register as the chip takes them. On the release 1.6 product its fast hold
became +0.039 ns.

The compact outline's flat check stopped on four tie nets without
parasitics in the sign-off extraction of the partition, all named
``scan_out[0]_tied_tied_tied_tied``. A tie net never switches and lies on no
timed path, so such nets are now counted and named in the log. A new
self-test drops the parasitics of one logic net, and it showed that a driver
whose only load is an output port was passed over (``rec_data[0]``); output
ports now count as loads, and the self-test stops the check with an error.

Release run
-----------

On three clean clones of commit 5cfe6fe, side by side at four layout threads:
``make signoff SIGNOFF_FLAGS=--record``, with ``OUTLINE=compact`` and with
``GRADE=125``, then ``make release``, ``antenna-strict``,
``checks-selftest``, ``power-breakdown``, ``cell-classes`` and
``doc-pictures`` in each. The partitions' final DEFs are byte for byte release
1.6's. The tops failed sign-off on one item only, the pending row of the
placed-cell goal, which the goal no longer needed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/placed_cells: nothing fails under the pending row
           ete_top*:goals:placed_cells: remove the row

``make signoff`` stops at that verdict, and ``make release`` failed the same
way at the top (30 items passed) while every partition passed it. With the
row removed (commit 4cc182a), ``make signoff`` ran again in the same clones.
No layout stage was redone, since no input of one had changed:

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ete_part_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ete_part_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing func fast_1p32V_m40C: PASS, setup 3.007 ns (total 0.000), hold 0.039 ns (product)
   flat_timing func fast_1p32V_m40C: PASS, setup 2.840 ns (total 0.000), hold 0.044 ns (compact)
   flat_timing func fast_1p32V_m40C: PASS, setup 2.226 ns (total 0.000), hold 0.041 ns (125 MHz)

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
     - 125 MHz
   * - setup, partition / top
     - +0.815 / +1.279 ns
     - +0.722 / +0.860 ns
     - +0.237 / +0.384 ns at 8.000 ns
   * - hold, partition / top
     - +0.033 / +0.060 ns
     - +0.050 / +0.043 ns
     - +0.041 / +0.041 ns
   * - power, partition / top
     - 16.53 / 80.98 mW
     - 16.96 / 82.31 mW
     - 18.25 / 89.29 mW
   * - placed cells, partition / top
     - 37,553 / 16,633
     - 37,483 / 16,463
     - 37,224 / 16,617
   * - top diodes: global route, detailed route, sign-off check
     - 19, 16, 0
     - 19, 18, 1
     - 22, 23, 0
   * - flat timing, worst setup (slow) / hold (fast)
     - +1.160 / +0.039 ns
     - +0.859 / +0.044 ns
     - +0.384 / +0.041 ns
   * - core insertion / skew, slow
     - 3.414 / 0.335 ns
     - 3.292 / 0.233 ns
     - 3.417 / 0.258 ns
   * - hold buffers, partition / top
     - 0.47% / 0.91%
     - 0.55% / 0.76%
     - 0.43% / 0.79%
   * - edge timing, within 60 ps
     - 12.1 ps
     - 15.7 ps
     - 17.8 ps
   * - hand-off timing, within 10 ps
     - 1.6 ps
     - 5.0 ps
     - 3.2 ps
   * - throughput, windows per ms
     - 1,467
     - 1,467
     - 1,594 at 125 MHz

Every other step of ``make signoff`` passed in all three builds: the ten own
checks (scan shift, four-state, flat timing, edge timing, clock tree,
channels, hold buffers, utilization, grid EM and withdrawn cells), the port
budgets in every mode and corner, the scan input proof and the FIFO and bank
models.

Mutants at sign-off are as in release 1.6 (partition 27 of 30 and 15 of 20,
top 26 of 30 and 17 of 20), since the RTL and benches did not change.
``make antenna-strict`` found no marker at either level of any build, and
``make checks-selftest`` saw every check fail on its bad input, the new
unannotated-net case included.

Unchecked and open
------------------

- ``make release`` was not run again after the pending row was removed; its
  only failure was that row.
- The compact top's global route still ends with 4 gcell edges short of free
  tracks near (1497.6, 820.8) um, as since release 1.4; detailed routing is
  clean.
- The setup slack of the compact and 125 MHz tops fell against release 1.6
  (+1.133 to +0.860 ns, +0.649 to +0.384 ns), since the repair on global
  routes no longer spends cells on slack that no path needs.
- In ``rtl/ete_link_rx.sv`` the registers ``has_time`` and ``on_mark`` are set
  and cleared by the same conditions. The RTL was left as laid out.
