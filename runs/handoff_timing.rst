Hand-off views and their timing
===============================

``make views`` builds the hand-off views of both levels from the routed build
on which both levels passed sign-off (``signoff_first.rst``). Each level's
folder ``build/<level>/views/`` holds its GDS, LEF abstract, a Liberty model
for each corner, the netlist with and without the physical-only cells, a
SPEF for each corner, an SDC for each mode and a manifest. The partition's
LEF, GDS and Liberty are copies of the views that the top was built and
signed off with. The top's LEF and Liberty are new.

The views were built and timed on a copy of that build by ``make views``,
then ``make handoff-timing views-selftest``, with ``VIEW_THREADS=2`` and on
two cores. ``scripts/stage.py`` reused every layout stage, ran the 14 new
stages and wrote the partition's three Liberty models again, since
``flow/abstract_view.tcl`` changed. Those came out identical to the models
that sign-off judged, so no stage of the top ran again. The views took 1 min
46 s, the timing and the checks 5 min 6 s, and a second ``make views`` found
all 45 stages up to date.

Parasitics
----------

Sign-off extracts each level once, with OpenROAD's extractor, the kit's
pattern rules and every cut at the technology LEF's resistance (22 ohm a
contact, 20 ohm on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2). It
times each corner with that extraction scaled, as the ``C_UNIT`` lines of its
files show:

.. list-table::
   :header-rows: 1

   * - corner
     - RC corner
     - capacitance
     - resistance
   * - slow_1p08V_125C (setup, hold)
     - max
     - x1.12
     - x1.00
   * - typ_1p20V_25C
     - nominal
     - x1.00
     - x1.00
   * - fast_1p32V_m40C (hold)
     - min
     - x0.88
     - x1.00

``flow/views_spef.tcl`` writes the hand-off SPEF files in the same way, from
the final DEF, with the scaling in the values and a ``C_UNIT`` of 1 pF. The
typical files equal sign-off's line for line after the header, and the slow
and fast files give every net the same total capacitance and resistance as
sign-off's. The router's own extraction of the partition was not used,
because it gave the median net 8% more capacitance (313,083 against
297,854 fF in all). The flow's ``final.spef`` also has every via at a tenth
of the kit's resistance (``setRC.tcl``), which leaves the median net a sixth
of its resistance.

Constraints
-----------

``flow/views_sdc.tcl`` reads the final database with all three corners and
their hand-off SPEF, reads the mode's SDC with the tree marked built and
writes it back with ``write_sdc``. Each port budget then stands as a number
against the clock pin of one register, the one nearest the mean clock
arrival at all three corners (``u_loader.win_offset[67]`` in the partition,
``g_link[2].u_link_rx.g_entry[2].stored[26]`` for ``core_clk`` and
``u_uplink_fifo.word[13]`` for ``up_clk`` at the top). The writer's comment
lines, which name the router and the library files, are dropped, and so is
the ``-library`` of each ``set_driving_cell``, so that every corner takes
the buffer from its own library. ``scripts/check_standalone_sdc.tcl`` then
fails the stage on a written file that sources a file, names ``/opt/``, a
library or ``$::env``, or lacks a command that the mode's SDC sets (clocks,
uncertainties, derates, case analysis, port delays, drivers, loads and, at
the top, the maximum delays and false paths). The written files drop the
reasons of the exceptions, which stay in ``constraints/``.

Timing from the views
---------------------

``make handoff-timing`` times each level, mode and corner in a session of
its own from the views alone: the netlist with the physical-only cells
(the SPEF names the antenna diodes' pins), the corner's SPEF, the mode's SDC,
the cell and SRAM Liberty as sign-off reads them, and at the top the
partition's Liberty. The session first checks that the level's final DEF,
the mode's constraints and the partition's Liberty are the files that the
sign-off report lists. It then sets the worst setup and hold slack against
the report's figures, and the slack of every endpoint against the sign-off
run's endpoint table (``build/signoff/<level>/timing/<mode>/<corner>/sta.tsv``).
Any difference over 10 ps, and any endpoint timed by one side only, fails.

.. list-table:: Worst slack in ns, sign-off against the views, and the largest endpoint difference
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, sign-off
     - setup, views
     - hold, sign-off
     - hold, views
     - endpoints
     - largest (ps)
   * - partition
     - func
     - slow
     - 1.2367
     - 1.2367
     - 0.2389
     - 0.2389
     - 47,040
     - +0.2
   * - partition
     - func
     - typ
     - 2.2224
     - 2.2216
     - 0.1294
     - 0.1301
     - 47,040
     - +0.9
   * - partition
     - func
     - fast
     - 2.5679
     - 2.5676
     - 0.0563
     - 0.0565
     - 47,040
     - -0.2
   * - partition
     - shift
     - slow
     - 14.0973
     - 14.0975
     - 0.2389
     - 0.2389
     - 33,718
     - +0.2
   * - partition
     - shift
     - typ
     - 14.7044
     - 14.7036
     - 0.1294
     - 0.1301
     - 33,718
     - -0.9
   * - partition
     - shift
     - fast
     - 15.0499
     - 15.0496
     - 0.0563
     - 0.0565
     - 33,718
     - -0.3
   * - top
     - func
     - slow
     - 1.4145
     - 1.4155
     - 0.2288
     - 0.2288
     - 19,260
     - -1.0
   * - top
     - func
     - typ
     - 2.5701
     - 2.5701
     - 0.1352
     - 0.1352
     - 19,260
     - +0.2
   * - top
     - func
     - fast
     - 3.0590
     - 3.0594
     - 0.0604
     - 0.0604
     - 19,260
     - -0.7
   * - top
     - shift
     - slow
     - 6.2143
     - 6.2143
     - 0.2288
     - 0.2288
     - 16,394
     - +1.0
   * - top
     - shift
     - typ
     - 6.9365
     - 6.9365
     - 0.1352
     - 0.1352
     - 16,394
     - +0.2
   * - top
     - shift
     - fast
     - 7.3261
     - 7.3261
     - 0.0604
     - 0.0604
     - 16,394
     - -0.7

Every figure is within 1.0 ps. The remaining difference is on port paths:
sign-off reads the SDC in one session a corner and takes in each the
register nearest that corner's mean, a different register at each corner,
where the hand-off SDC names one register for all three. The largest
endpoint difference, 1.0 ps, is the gap between the two registers' arrivals.

.. code-block:: text

   handoff_timing ete_part func slow_1p08V_125C: PASS, setup 1.2367 ns against 1.2367 (+0.0 ps), hold 0.2389 ns against 0.2389 (+0.0 ps), 47040 endpoints, furthest +0.2 ps (max in_data[12]$_DFF_PP0_/D)
   handoff_timing ete_top func slow_1p08V_125C: PASS, setup 1.4155 ns against 1.4145 (+1.0 ps), hold 0.2288 ns against 0.2288 (-0.0 ps), 19260 endpoints, furthest -1.0 ps (max scan_out[11])

What moves the figures
----------------------

Three other runs on the same views show what a chip team must match to see
the sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup
     - worst hold
     - largest endpoint difference
   * - the router's timer (``make handoff-timing 'HANDOFF_TIMER=$(PNR) -exit'``)
     - -127.5 ps (top, func, typ)
     - +0.2 ps
     - -206.5 ps (top ``scan_out[8]``, setup, slow)
   * - the kit's own cell Liberty, revision 0.1.4
       (``HANDOFF_CELL_LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``)
     - -82.7 ps (partition, shift, slow)
     - -30.3 ps (partition, typ)
     - -322.3 ps (partition, a register's setup, slow)
   * - the partition's Liberty written, outside the flow, from the hand-off
       SPEF, the top in func
     - +24.3 ps (slow)
     - 0.0 ps
     - -120.2 ps (slow), +30.6 ps (fast)

The router's timer counts an output budget from the early, derated clock
arrival at its reference register, with the pessimism of the shared clock
path given back, where sign-off counts it from the late arrival. The outputs
of both levels then lose up to 207 ps of setup slack and up to 85 ps of hold
slack. In the functional mode at the slow corner the same timer also gave 22
hold endpoints of the partition and 48 of the top, nearly all register to
register with 0.57 ns of slack or more, 30 to 43 ps less than sign-off. That
cause was not traced. ``make handoff-timing`` therefore times with OpenSTA, as
sign-off does. A chip team whose timer reads ``-reference_pin`` the router's
way will see the lower output slacks.

Sign-off reads the cell Liberty of the flow platform (revision 0.1.3), while
the flow's own stages, and the Liberty models of both levels, use the kit's
revision 0.1.4 through ``build/lib``. With 0.1.4 every figure of the table
moves, the partition's fast hold to 0.0323 ns. The manifests say which
revision sign-off used.

The partition's Liberty models come from the layout's own extraction at
every corner, because the top was placed, routed and signed off with them.
Written from the hand-off SPEF of each corner instead, they move the slack
of the top's paths to and from the partitions by up to 120 ps at the slow
corner. The top's
own models are written from the hand-off SPEF (``VIEW_SPEF`` in
``flow/abstract_view.tcl``). The partition's should follow at the next build
of the top, since its models are an input of the top's floorplan.

Checks seen to fail
-------------------

``make views-selftest`` runs both checks on bad inputs. The constraint check
fails on ``tests/cases/standalone_bad.sdc``, a written partition SDC that
still sources the budget procedures, names the slow library and lost its loads and
derates. The timing comparison fails on the partition's hand-off SDC without
the reset's input budget, and stops with an error on a missing file:

.. code-block:: text

   standalone_sdc tests/cases/standalone_bad.sdc: FAIL, 5 faults
   standalone_sdc build/ete_part/views/ete_part_func.sdc: PASS
     max reset_q$_DFF_PP0_/RESET_B untimed
     min reset_q$_DFF_PP0_/RESET_B untimed
   handoff_timing ete_part func slow_1p08V_125C: FAIL, 2 differences, setup 1.2367 ns against 1.2367 (+0.0 ps), hold 0.2389 ns against 0.2389 (+0.0 ps), 47038 endpoints, furthest +0.2 ps (max in_data[12]$_DFF_PP0_/D)
   handoff_timing ete_part func slow_1p08V_125C: ERROR, no file build/handoff_timing/selftest/missing.sdc
   views-selftest: both hand-off checks failed on their bad inputs, as they must

The lost budget leaves both worst slacks as they were, because no port path
is the partition's worst. Only the endpoint comparison finds it.

Not checked
-----------

The views were built on a copy of the signed-off build, not from a clean
tree, and the release build has not been run. The top's Liberty models were
written but not timed against the flat hierarchy. The netlist without
physical-only cells was neither simulated nor proved equal to the RTL. The
top's models leave out the exceptions given with ``-to`` (the bounds of the
clock crossings and their false hold paths), and the router warns that the
models may then be too tight. The LEF, Liberty and netlist files
keep the router's one-line ``generated-by`` comment.
