Worst paths of release 1.1 and fixed port budgets
=================================================

Release 1.1's worst setup paths at both levels had causes outside the logic
they timed. At the partition it was a scan input in the functional mode, and
at the top a drive-1 buffer on a wire across the band. This record gives both
causes and fixes, and the port budgets that no longer follow the top. The
layouts of release 1.1 (``runs/release_1.1.rst``) were timed with the new
constraints, and both levels were then rebuilt at commit 46f0750 with
``make final-top PNR_THREADS=4`` and timed by sign-off with ``signoff run
signoff/LEVEL.toml -j 4 --only timing``. The variants of the top's flow in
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

   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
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
timing-driven placer keeps its repair pass at an overflow of 0.18
(``Timing-driven iteration at 191, virtual: false``), where the two gates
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

On the rebuilt layouts the same stage has a drive-2 buffer on a shorter
wire:

.. code-block:: text

     1    0.026    0.375    0.416    8.330 ^ _10193_/Y (sg13g2_a22oi_1)
     1    0.119    0.384    0.503    8.833 ^ rebuffer3520/X (sg13g2_buf_2)
     1    0.004    0.107    0.222    9.055 v _10194_/Y (sg13g2_nand2_1)
                                     1.444   slack (MET)

The worst merge path is now +1.391 ns (``u_merge.write_data[26]``), and the
top's worst path a read of the straw table, +1.019 ns:

.. code-block:: text

   Startpoint: u_straw_table.g_bank[0].u_sram.u_macro
     1    8.1395    0.0722    6.6071    9.7568 ^ u_straw_table.g_bank[0].u_sram.u_macro/A_DOUT[2] (RM_IHPSG13_1P_512x16_c2_bm_bist)
                                        1.0192   slack (MET)

The top without the limit (commit 6f9cfb1), built around the same rebuilt
partition, stopped at detailed routing. Its incremental global route after
the repair had left an ``sg13g2_inv_1`` on ``u_part3/hit_data[27]`` driving
964 fF with a 5.29 ns edge, over both Liberty limits:

.. code-block:: text

   Error: drt.tcl, 9 setup slack at global route is -3.132 ns, under -0.1 ns: repair before routing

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
     - rebuilt, setup / hold
   * - hit
     - 4.9 / -0.30
     - 4.741 / 0.033
     - 3.325 / 0.035
   * - ``hit_ready``
     - 6.6 / -0.05
     - 5.765 / 0.232
     - 5.761 / 0.226
   * - result
     - 4.4 / -0.25
     - 3.486 / 0.103
     - 3.957 / 0.098
   * - ``res_ready``
     - 3.9 / -0.15
     - 2.718 / 0.208
     - 2.149 / 0.121
   * - ``scan_in``
     - 6.5 / -0.25
     - 5.500 / 0.043
     - 5.630 / -0.004
   * - ``scan_out``
     - 6.3 / -0.25
     - 5.535 / 0.089
     - 5.585 / 0.139

The hit bus moved by 1.42 ns between the two tops and the results by
0.47 ns, with every group inside its budget.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1 layouts, new constraints
     - rebuilt at 46f0750
   * - partition setup / hold, sign-off timing (ns)
     - +0.191 / +0.033
     - +0.488 / +0.033
     - +0.489 / +0.037
   * - top setup / hold, sign-off timing (ns)
     - +0.737 / +0.037
     - 
     - +1.019 / +0.039
   * - merge path to ``u_merge.write_data[25]`` (ns)
     - +0.737
     - 
     - +1.444
   * - top cells / cell area (um2)
     - 18,597 / 396,778
     - 
     - 19,736 / 410,896
   * - top hold buffers, share of cell area
     - 1.89%
     - 
     - 1.49%
   * - top utilization of the band
     - 
     - 
     - 58.7% (check PASS)

Own checks
----------

On the rebuilt layouts the early sign-off of the partition's placement
(``make early-part``), flat timing, the clock tree, scan shift, the
four-state simulation, utilization (58.7% of the band at the top), hold
buffers (1.49% of the top's cell area) and channels passed. Flat timing gave
+0.585 ns setup and +0.037 ns hold, where release 1.1 gave +0.737 and
+0.033 ns. Its worst functional path is the top's ``scan_in[12]`` to a chain
head of ``u_part3``, which the top's constraints still time:

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by core_clk)
   Endpoint: u_part3/u_cfg.g_pwl[0].segment[14]$_DFF_PP0_
               0.585   slack (MET)

The clock tree check gave a core insertion of 3.569 ns and a skew of
0.275 ns at the slow corner.

Not run
-------

Only the timing group of sign-off ran at each level. The whole sign-off, the
edge timing check and the hand-off views with their timing were not run on
the rebuilt layouts. The top's limit adds
1,139 cells and 3.6% of cell area, whose power was not measured. The new
worst functional path of the partition, a chain's tail to ``scan_out``, has
the same cause as the one removed, since no register of the chip reads a
partition's ``scan_out`` outside shift; it is left timed. So is the top's
own path from ``scan_in`` to a chain head, the worst of flat timing, since
the top has no equivalence proof yet. The flow's
incremental global route can still leave a net over Liberty's limits after
its repair, as the top without the limit showed; the routing gate stops such
a layout, but the stage does not mend it.
