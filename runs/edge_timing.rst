Edge timing of the partition models
===================================

The partition's Liberty models are written from its hand-off parasitics, and
the top was rebuilt and timed by sign-off with them. This run compares that
sign-off timing with the flat timing of the same layouts on every path that
crosses a partition edge, against the tolerance of 60 ps that the
specification derives (Sizes and budgets, Edge timing).

What was run
------------

The layouts were built from commit 2ac59f9 in an empty build folder with
``make final-part``, ``make views-part`` and ``make final-top``, all with
``PNR_THREADS=4``. Sign-off 1.6d then ran the lock and timing groups of each
level (``signoff run signoff/ete_part.toml -j 4 --only lock,timing``, then the
same for ``ete_top``) into the default folders that the checks read. All nine
groups passed at both levels, with the figures below.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup
     - worst hold
     - timed endpoints
   * - partition
     - +0.227 ns
     - +0.032 ns
     - 57,238
   * - top
     - +0.966 ns
     - +0.054 ns
     - 26,037

``make check-edge-timing`` and ``make edge-timing-selftest`` then ran on
commit 8b172ea with ``CHECK_THREADS=4``. The check took 21 minutes for the
three modes at two corners, of which each flat session took about three.

Both views read the sign-off extraction of the top
(``build/signoff/ete_top/parasitics/CORNER.spef``), which is the file that
sign-off timed the top with. The models' side reads the partition's Liberty
models, which were written from the partition's hand-off SPEF
(``build/ete_part/views/ete_part_CORNER.spef``). The flat side reads the
partition's netlist with the partition's own sign-off extraction
(``build/signoff/ete_part/parasitics/CORNER.spef``), as ``make
check-flat-timing`` does. The hand-off SPEF and that extraction give every net
the same total capacitance and resistance.

Sign-off's endpoint table (``timing/MODE/CORNER/sta.tsv``) gives the worst path
at each endpoint, and most endpoints in the top that a partition output feeds
have a worse path from elsewhere. The models' side is therefore timed again in
OpenSTA with sign-off's inputs, and held to that table at every endpoint whose
worst path crosses an edge. All 5,611 such rows of the six tables matched
within 5 ps, the largest by 3.1 ps, at the scan inputs at the slow corner.

Results
-------

.. list-table:: Furthest difference (flat less models) in ps, by group and side
   :header-rows: 1

   * - mode
     - corner
     - pairs
     - input, setup
     - input, hold
     - output, setup
     - output, hold
   * - func
     - slow
     - 1,288
     - -4.2
     - +7.0
     - +8.7
     - -5.5
   * - func
     - fast
     - 1,288
     - -3.6
     - +4.3
     - +4.6
     - -2.9
   * - shift
     - slow
     - 1,280
     - -4.2
     - +7.0
     - +8.6
     - -5.5
   * - shift
     - fast
     - 1,280
     - -3.6
     - +4.3
     - +4.6
     - -2.9
   * - capture
     - slow
     - 1,280
     - -4.2
     - +7.0
     - +8.7
     - -5.5
   * - capture
     - fast
     - 1,280
     - -3.6
     - +4.3
     - +4.6
     - -2.9

Every pair is within 9 ps, against 60 ps, so the check passed in every mode
and corner. No path passes through a partition, and no pair is timed in one
view only. In shift and capture the partition's reset pin carries no path in
either view, because ``scan_mode`` holds it inactive, so those modes have 40
input pins a copy against 41.

.. code-block:: text

   edge_timing func slow_1p08V_125C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +8.7 ps (max u_part1/res_data[29] -> u_merge.g_input[1].g_slot[1].stored[29]$_DFF_P_/D) against 60 ps, 945 of 945 sign-off rows within 5 ps (largest 3.1), 0 paths timed by the models only
   edge_timing func fast_1p32V_m40C: PASS, 1288 pairs (328 in, 960 out, 0 through), furthest +4.6 ps (max u_part3/res_data[9] -> u_merge.g_input[3].g_slot[0].stored[9]$_DFF_P_/D) against 60 ps, 936 of 936 sign-off rows within 5 ps (largest 0.3), 0 paths timed by the models only
   edge_timing shift slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +8.6 ps (max u_part1/res_data[9] -> u_merge.g_input[1].g_slot[0].stored[9]$_DFF_P_/D) against 60 ps, 937 of 937 sign-off rows within 5 ps (largest 3.1), 0 paths timed by the models only
   edge_timing shift fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +4.6 ps (max u_part3/res_data[9] -> u_merge.g_input[3].g_slot[1].stored[9]$_DFF_P_/D) against 60 ps, 928 of 928 sign-off rows within 5 ps (largest 0.3), 0 paths timed by the models only
   edge_timing capture slow_1p08V_125C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +8.7 ps (max u_part1/res_data[29] -> u_merge.g_input[1].g_slot[1].stored[29]$_DFF_P_/D) against 60 ps, 937 of 937 sign-off rows within 5 ps (largest 3.1), 0 paths timed by the models only
   edge_timing capture fast_1p32V_m40C: PASS, 1280 pairs (320 in, 960 out, 0 through), furthest +4.6 ps (max u_part3/res_data[9] -> u_merge.g_input[3].g_slot[1].stored[9]$_DFF_P_/D) against 60 ps, 928 of 928 sign-off rows within 5 ps (largest 0.3), 0 paths timed by the models only

At the slow corner in the functional mode the functional pins fall in narrow
bands: inputs -2.9 to -1.1 ps for setup and +5.1 to +6.4 ps for hold, outputs
+3.9 to +8.7 ps for setup and -5.5 to +1.3 ps for hold. The signs fit a stage
across the edge that the models time slower than flat timing at an output and
faster at an input, a few ps in a stage of about 1 ns, which the
specification's load term covers. The cause was not traced further.

Port references
---------------

The first run compared the raw slacks. Every pair of the scan chains' links,
between a top scan port and a partition, then differed by 40 to 49 ps, while
every functional pair was within 9 ps:

.. list-table:: Furthest difference at the scan ports in ps, func, slow
   :header-rows: 1

   * - pair
     - raw
     - without the reference arrival
   * - input, setup (``scan_in``)
     - +49.0
     - -4.2
   * - input, hold
     - -40.1
     - +7.0
   * - output, setup (``scan_out``)
     - -47.5
     - +8.4
   * - output, hold
     - +46.0
     - -2.8

The top's port budgets count from the register nearest the mean clock
arrival. With the models that is a top register,
``g_link[1].u_link_rx.g_entry[0].stored[38]`` at 3.396 ns late and 3.021 ns
early. Flat timing counts the partitions' registers too and takes
``u_part2/u_loader.win_offset[305]``, at 3.344 ns and 2.975 ns. The 52 ps and
46 ps between them account for all but a few ps of the difference. The check now takes each view's
reference arrival out of the slacks of a pair that starts or ends at a top
port, and prints both references. Note that flat timing therefore gives the
top's scan ports about 50 ps less setup slack at the slow corner than sign-off
does.

Checks seen to fail
-------------------

``make edge-timing-selftest`` times both views of the functional mode at the
slow corner with ``tests/cases/owncheck_edge_timing_cut.sdc``, the functional
constraints without the early cell derate. The models keep the partition's
derates in their setup and hold tables, so the input pairs moved by 53 to
90 ps, and 324 of the 328 failed (the four ``res_ready`` hold pairs stayed
within 60 ps). The outputs, whose arcs take the top's derates in both views,
moved by under 12 ps. The models' side also left sign-off's table. A
table with a line cut short and a missing table stopped the check:

.. code-block:: text

   edge_timing func slow_1p08V_125C: FAIL, 1253 faults, 1288 pairs (328 in, 960 out, 0 through), furthest +89.7 ps (min u_part3/hit_data[11]) against 60 ps, 16 of 945 sign-off rows within 5 ps (largest 306.2), 0 paths timed by the models only
   edge_timing func slow_1p08V_125C: ERROR, unread line 1291 in build/checks/selftest/edge/short.models.tsv: input max u_part0/hit_data[0]
   edge_timing func slow_1p08V_125C: ERROR, [Errno 2] No such file or directory: 'build/checks/selftest/edge/missing.models.tsv'
   edge-timing-selftest: the cut derate failed, and the cut and missing tables stopped the check, as they must

Not covered
-----------

- The typical corner, which the check does not time.
- The clock crossings between ``core_clk`` and ``up_clk``, which never reach a
  partition, and the minimum pulse width and period checks of the models.
- The slack of paths inside a partition, which flat timing checks on its own.
- The top's own hand-off models and the partition's hand-off SPEF as the
  flat side's parasitics.
- ``make checks``, ``make checks-selftest`` and ``make signoff`` as a whole,
  and every sign-off group other than lock and timing. Only the new check and
  its own selftest were run.
- The load term of the tolerance is an allowance of 2% of a stage, and its
  interpolation term rests on the tables' second differences. Neither was
  checked against a circuit simulation.
