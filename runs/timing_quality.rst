Worst paths of release 1.1 and fixed port budgets
=================================================

Release 1.1's worst setup paths at both levels had causes outside the logic
they timed. At the partition it was a scan input in the functional mode, and
at the top a drive-1 buffer on a wire across the band. This record gives both
causes and fixes, and the port budgets that no longer follow the top. The
layouts of release 1.1 (``runs/release_1.1.rst``) were timed with the new
constraints, and both levels were then rebuilt with ``make final-top
PNR_THREADS=4``, first at commit 46f0750 and, after the fault in the
partition's views below, at d5a2b22, and timed by sign-off with ``signoff
run signoff/LEVEL.toml -j 4 --only timing``. The variants of the top's flow in
the table below were built around release 1.1's partition and timed with
``--only slack``.

Scan inputs in the functional mode
----------------------------------

The partition's functional setup figure came from ``scan_in`` to the ``SCD``
pin of a chain head, through the hold cells that the shift mode's -min budget
asks for, against the 6.5 ns -max budget:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
                              6.5000    8.2614 v input external delay
                    0.0373    0.0004    9.4734 v u_loader.g_pair[42].entry[10]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_2)
                                        0.1910   slack (MET)

``scan_en`` is held low by case analysis in the functional and capture
modes, but the cell's Liberty checks its scan input whatever ``SCE`` holds,
so the path stayed timed. The partition's functional and capture constraints
now take the setup check off every path from ``scan_in``, each with its
reason beside it, and the shift constraints keep it. The hold check stays in
every mode, because sign-off wants a clocked port to keep its hold check and
because the flow's hold repair pads the chain heads for shift from the
functional constraints.

``make scan-in-proof`` proves that no register reads ``scan_in`` while
``scan_en`` is low. The reference netlist written from the RTL uses
``scan_in`` nowhere but in its declaration, and the equivalence checker finds
the routed netlist with ``scan_en`` held at 0 equal to the RTL. It passed on
release 1.1's partition and on the rebuilt one. ``make
scan-in-proof-selftest`` wires ``scan_in[0]`` to the functional input of
``hit_ready$_DFF_PP0_`` in a copy of the netlist, and the proof fails:

.. code-block:: text

   equivalence: build/ete_part/scan_in_proof/scan_in_functional.v against ete_part: exit 1 (not proved)
   scan-in-proof-selftest: the netlist with scan_in[0] in a register failed, as it must

Given ``scan_en`` in place of ``scan_in``, which the RTL does read, the
first step stops before the proof (``equivalence: the RTL reads scan_en in
'assign _57_ = scan_en'``).

Sign-off accepted the exception in both runs: ``exceptions`` passed with
0 of 8 exceptions without a reason or a path and no blanket, ``constrained``
reported no input without a delay and 0 unconstrained endpoints in every
mode, and 8 endpoints are now excepted, where release 1.1 had none. The new
worst functional path is a chain's tail to ``scan_out``, through the
partition's output buffer and hold cells, against the 6.3 ns budget:

.. code-block:: text

   Startpoint: u_loader.win_pair[591]$_DFF_PP0_
   Endpoint: scan_out[1] (output port clocked by core_clk)
                    0.0887    0.0007    3.5004 ^ scan_out[1] (out)
                             -6.3000    3.9894   output external delay
                                        0.4890   slack (MET)

The drive-1 buffer across the band
----------------------------------

The top's worst setup path ran from the merge's read slot to the uplink
FIFO's write data and crossed the band twice. The multiplexer of input 3's
two slots (``_10193_``) stands beside those slots at the east end, and its
output returns 870 um west to ``u_merge.write_data[25]``, through one
buffer:

.. code-block:: text

     1    2.8892    0.1074    0.1668    8.3877 ^ _10193_/Y (sg13g2_a22oi_1)
     1  177.3877    1.1195    0.8931    9.2807 ^ rebuffer3093/X (sg13g2_buf_1)
     1    3.9728    0.1866    0.3622    9.6429 v _10194_/Y (sg13g2_nand2_1)
                                        0.7370   slack (MET)

The buffer comes from global placement. ``rebuffer3093`` is marked ``SOURCE
TIMING`` in ``4_gpl.def`` and appears first in that stage's netlist. The
timing-driven placer keeps the repair pass that it makes at an overflow of
0.18 (its log marks that pass as not virtual), where the two gates
stood 609 um apart (a placement stopped at that point), and it spread them to
870 um afterwards. Under ideal clocks the path had 1.340 ns of slack at the
end of placement, and a repair prices area above delay far from the target,
so it took the smallest buffer.

Nothing sized it later. ``repair_design`` fixes only what breaks a limit,
and Liberty allows 300 fF and 2.51 ns at the buffer's output. The repairs
after the clock tree and on the global routes take only endpoints under
their margin, and the flow's estimate gave this path +1.195 ns after the
tree and +1.946 ns on the global routes, where the worst endpoints had
+0.912 and +0.805 ns. The routed ECO stage repairs under 0.110 ns. The tree
had taken 0.48 ns of the path's slack as skew (launch from the west tap,
capture from the east tap), and sign-off's maximum RC at the slow corner
slows the weak driver's long wire more than the flow's estimate does.

Four variants of the top's flow were built around release 1.1's partition:

.. list-table::
   :header-rows: 1

   * - top flow
     - setup (ns)
     - merge path (ns)
     - driver of the wire back across the band, worst merge path
   * - release 1.1
     - +0.737
     - +0.737
     - ``sg13g2_buf_1``, 177 fF, 1.12 ns
   * - no kept repair in global placement (``-keep_resize_below_overflow 0``)
     - +1.003
     - +1.367
     - ``sg13g2_buf_1``, 163 fF, 0.84 ns, from a later repair
   * - slew margin of 60% in placement's ``repair_design`` only
     - +1.120
     - +1.396
     - ``sg13g2_buf_2`` at placement, sized to ``sg13g2_buf_1`` by the
       repair after the tree (195 fF, 1.23 ns)
   * - every repair held to a 1.25 ns edge
     - +0.738
     - +1.100
     - ``sg13g2_buf_2``, 214 fF, 0.68 ns
   * - every repair held to a 1.0 ns edge
     - +1.056
     - +1.333
     - pairs of inverters of drive 1 and 2, every edge under 0.4 ns

Only a slew limit that binds every repair keeps weak drivers off long wires,
since the repairs after the tree size down whatever keeps slack. Every repair
of the top now holds its nets to 1.0 ns, under an eighth of the period
(``repair_slew`` in ``flow/ete_top.tcl``, set in ``load_stage``). The
partition keeps Liberty's limit. The limit is the flow's aim, not a
constraint, so the committed SDC and sign-off are unchanged. At 1.25 ns the
merge's buffer stayed at drive 2 and a path of the dealer set the same
worst slack as release 1.1.

On the layouts rebuilt at d5a2b22 the same wire has a pair of drive-2
inverters:

.. code-block:: text

     1    0.009    0.142    0.204    8.296 v _10192_/Y (sg13g2_a22oi_1)
     1    0.065    0.217    0.242    8.538 ^ rebuffer4765/Y (sg13g2_inv_2)
     1    0.079    0.232    0.309    8.848 v rebuffer4764/Y (sg13g2_inv_2)
     1    0.005    0.086    0.141    8.989 ^ _10194_/Y (sg13g2_nand2_1)
                                     1.900   slack (MET)

The worst merge path is now +1.790 ns (``u_merge.write_data[26]``), and the
top's worst path a read of the straw table, +1.153 ns:

.. code-block:: text

   Startpoint: u_straw_table.g_bank[0].u_sram.u_macro
   Endpoint: u_straw_table.entry[0][1]$_DFF_P_
                                        1.1533   slack (MET)

The first rebuild, at 46f0750, gave +1.019 ns at the top and +1.444 ns on
the same merge path, with a drive-2 buffer on the wire.

The top without the limit (commit 6f9cfb1), built around the partition of
the first rebuild, stopped at detailed routing, whose script refuses a
global route with setup slack under -0.1 ns. Its incremental global route
after the repair had left an ``sg13g2_inv_1`` on ``u_part3/hit_data[27]``
driving 964 fF with a 5.29 ns edge, over both Liberty limits, and the stage
reported -3.132 ns.

The partition's timing views
----------------------------

The first rebuild wrote the partition's timing views from constraints that
held the new exception. The views are written without the case analysis, so
that the scan paths keep their checks for the top's shift mode, but the
exception rests on that case analysis, and the views lost the setup check at
every ``scan_in`` pin in every mode of the top. ``make check-edge-timing``
found it:

.. code-block:: text

   max u_part0/scan_in[0] timed flat only (2.2108 ns)
   edge_timing func slow_1p08V_125C: FAIL, 48 faults, 1272 pairs (312 in, 960 out, 0 through), ...

The views are now written without the false paths of the constraints as
well (``flow/abstract.tcl``), and the top was built again around them. The
top's flow then saw the scan inputs' setup again, and the flat worst path
moved from the top's ``scan_in[12]`` into a chain head of ``u_part3``
(+0.585 ns) to the straw table's read (+1.151 ns).

Port budgets
------------

The partition's port budgets had been taken again from each routed top with
a margin. They are now fixed in the specification's table (Port budgets) at
release 1.1's values, which the release's top met with the check's margin,
the hit bus with 0.159 ns left. ``make port-budgets`` reads that table and
first fails when the constraints of any mode or the sign-off configuration
give another figure. It then holds the routed top to the table, failing
where a group's outside delay plus 0.05 ns exceeds its budget. It passed on
release 1.1's layouts and on the rebuilt ones. ``make
port-budgets-selftest`` shows it failing on a constraint file with
``hit_ready`` at 6.7 ns, on a table with ``hit_ready`` cut to 1.0 ns and the
hit bus's -min raised to 0.5 ns, and on constraints that differ from the
table:

.. code-block:: text

   port_budget_spec: FAIL, tests/cases/owncheck_port_budget_moved.sdc gives hit_ready -max 6.7, the specification 6.6 (hit_ready); ...
   port_budgets func slow_1p08V_125C: FAIL, the constraints give hit_valid -min -0.3000 ns, the specification 0.500 ns; the constraints give hit_ready -max 6.6000 ns, the specification 1.000 ns; hit hold budget 0.500 ns leaves -0.407 ns at u_part1/hit_data[2]; hit_ready setup budget 1.000 ns leaves -4.8...
   port_budgets func slow_1p08V_125C: FAIL, the constraints give hit_valid -min 0.5000 ns, the specification -0.300 ns; the constraints give hit_ready -max 1.0000 ns, the specification 6.600 ns

The worst figures at the slow corner (setup) and the fast corner (hold),
both in ns:

.. list-table::
   :header-rows: 1

   * - group
     - -max / -min
     - release 1.1, setup / hold
     - rebuilt at d5a2b22, setup / hold
   * - hit
     - 4.9 / -0.30
     - 4.741 / 0.033
     - 2.962 / 0.056
   * - ``hit_ready``
     - 6.6 / -0.05
     - 5.765 / 0.232
     - 5.815 / 0.232
   * - result
     - 4.4 / -0.25
     - 3.486 / 0.103
     - 3.383 / 0.111
   * - ``res_ready``
     - 3.9 / -0.15
     - 2.718 / 0.208
     - 1.696 / 0.163
   * - ``scan_in``
     - 6.5 / -0.25
     - 5.500 / 0.043
     - 5.167 / 0.004
   * - ``scan_out``
     - 6.3 / -0.25
     - 5.535 / 0.089
     - 5.491 / 0.129

The hit bus moved by 1.78 ns between the two tops and ``res_ready`` by
1.02 ns, with every group inside its budget. The check passed on the first
rebuild too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1 layouts, new constraints
     - rebuilt at d5a2b22
   * - partition setup / hold, sign-off timing (ns)
     - +0.191 / +0.033
     - +0.488 / +0.033
     - +0.489 / +0.037
   * - top setup / hold, sign-off timing (ns)
     - +0.737 / +0.037
     - 
     - +1.153 / +0.056
   * - merge path to ``u_merge.write_data[25]`` (ns)
     - +0.737
     - 
     - +1.900
   * - flat setup / hold (ns)
     - +0.737 / +0.033
     - 
     - +1.151 / +0.037
   * - top cells / cell area (um2)
     - 18,597 / 396,778
     - 
     - 19,337 / 402,766
   * - top hold buffers, share of cell area
     - 1.89%
     - 
     - 1.78%
   * - top utilization of the band
     - 
     - 
     - 58.0% (check PASS)

Own checks
----------

On the layouts rebuilt at d5a2b22 flat timing, the port budgets, the clock
tree (core insertion 3.561 ns, skew 0.277 ns at the slow corner),
utilization (58.0% of the band at the top), hold buffers (1.78% of the top's
cell area) and channels passed, and so did the early sign-off of the
partition's placement (``make early-part``), scan shift (18 chains at
25 MHz) and the four-state simulation. Flat timing gave +1.151 ns setup and
+0.037 ns hold, where release 1.1 gave +0.737 and +0.033 ns.

``make check-edge-timing`` passed at the fast corner and failed at the slow
corner in every mode with 32 faults, none of them a pair across an edge: every pair agrees within 22.5 ps
against 60 ps. The faults are rows of sign-off's own table at the scan ports
of the top that the check's timing of the models' side reproduces 6.8 ps
off, against 5 ps:

.. code-block:: text

   model timing: max u_part2/scan_in[0] 1.3359 ns against sign-off's 1.3292 (+6.8 ps)
   model timing: max u_part2/scan_out[1] -> scan_out[9] 1.3376 ns against sign-off's 1.3443 (-6.8 ps)
   edge_timing func slow_1p08V_125C: FAIL, 32 faults, 1288 pairs (328 in, 960 out, 0 through), furthest +22.5 ps ...

Every such row starts or ends at a top port, whose budget counts from the
register nearest the mean clock arrival. Sign-off's constraints took
``u_dealer.g_queue[3].g_entry[3].stored[23]$_DFF_P_`` for it, and the
check's session ``u_merge.g_input[0].read_slot$_DFFE_PP0P_``, so the two
count from arrivals 6.8 ps apart. Release 1.1's top passed the check, and the
cause of the different pick was not found.

Not run
-------

Only the timing group of sign-off ran at each level. The whole sign-off and
the hand-off views with their timing were not run. The top's limit adds 740
cells and 1.5% of cell area against release 1.1, whose power was not
measured. The new worst functional path of the partition, a chain's tail to
``scan_out``, has the same cause as the one removed, since no register of the
chip reads a partition's ``scan_out`` outside shift; it is left timed. The
flow's incremental global route can still leave a net over Liberty's limits
after its repair, as the top without the limit showed; the routing gate
stops such a layout, but the stage does not mend it.

Release 1.3
-----------

The 1.0 ns bound on the top's repairs was taken out again once placement no
longer kept its own repair, the step that had put in the drive-1 buffer: with
the cell recovery it added about 900 cells to the top (16,955 placed against
16,051), over the release's cell goal. The rebuilt top then missed the fixed
port budget of the results by 0.710 ns (``runs/release_1.3.rst``), on a wire
across the band that kept drive-1 and drive-2 cells, so the bound came back
at 1.5 ns. In the release 1.3 run the merge's path from
``u_merge.g_input[2].read_slot`` to ``u_merge.write_data[0]`` keeps +1.310 ns,
crossing the band in drive-2 and drive-4 inverters, and the top's worst path
is a read of the straw table (+1.297 ns).
