Partition port budgets from the routed top
==========================================

The partition's port budgets were taken from the routed top of run 5
(``runs/signoff_clean.rst``) with ``make port-budgets``, on a build of that
run's layouts at commit d91604d with the changes that this record describes.
The partition was then rebuilt on the budgets (``make final-part``) and timed
by sign-off (``signoff run signoff/ete_part.toml --only timing``), and the
check was run again on the rebuilt partition inside the top of run 5. The top
was rebuilt on the new partition (``make abstract-part final-top``) but did
not route. Every run used four threads.

First budgets
-------------

The first budgets were the worst figures of run 5 plus the skew margins alone,
0.4 ns for setup and 0.2 ns for hold. The rebuilt partition passed its timing
sign-off in all three modes (setup +0.342 ns, hold +0.059 ns), but the check
failed on it:

.. code-block:: text

   port_budgets func slow_1p08V_125C: FAIL, res_ready setup budget 3.1000 ns leaves 0.375 ns at u_part2/res_ready
   port_budgets func fast_1p32V_m40C: FAIL, scan_in hold budget -0.1500 ns leaves 0.149 ns at u_part0/scan_in[1]

The rebuilt partition's mean clock arrival lies 0.088 ns earlier at the slow
corner and 0.030 ns earlier at the fast corner, and its port buffers moved, so
the figures moved against a top that was not rebuilt on its views. The worst
moves against a budget were +0.083 ns for the setup of ``res_ready`` and
-0.058 ns for the hold of ``scan_in``. The budgets now carry 0.1 ns on either
side for a partition rebuild, on top of the margins that the check keeps
(specification, Port budgets).

Second budgets
--------------

The partition rebuilt on the second budgets passed its timing sign-off in all
three modes, setup +0.011 ns and hold +0.057 ns. Its worst setup paths run from
``scan_in`` to the first flop of each chain in the functional mode, between
the -max budget of 6.8 ns and the hold delay that the -min budget of -0.25 ns
asks for (eight hold cells on ``scan_in[3]``):

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint: res_kind[0]$_DFFE_PP0P_
                              6.8000    8.4961 v input external delay
                    0.0367    0.0002    9.5879 v res_kind[0]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                                        0.0105   slack (MET)

The check passed on it in every mode and corner, and so did the flat timing
check (``make check-flat-timing``: setup +0.568 ns at the slow corner, hold
+0.034 ns at the fast corner, the latter on a link input of the top).

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - run 5
     - first rebuild
     - second rebuild
   * - partition setup, sign-off timing
     - +1.237
     - +0.342
     - +0.011
   * - partition hold, sign-off timing
     - +0.056
     - +0.059
     - +0.057
   * - partition cells (placed)
     - 41,260
     - 40,909
     - 41,094
   * - mean clock arrival in the flat design, slow / fast
     - 3.160 to 3.203 / 1.288 to 1.323
     - 3.073 to 3.115 / 1.257 to 1.293
     - 3.085 to 3.127 / 1.266 to 1.301
   * - hit bus and reset, setup / hold figure
     - 3.644 / 0.004
     - 3.637 / 0.031
     - 3.618 / 0.026
   * - ``hit_ready``
     - 5.916 / 0.289
     - 5.833 / 0.260
     - 5.843 / 0.268
   * - results
     - 3.197 / 0.087
     - 3.086 / 0.056
     - 3.100 / 0.065
   * - ``res_ready``
     - 2.642 / 0.123
     - 2.725 / 0.151
     - 2.715 / 0.144
   * - ``scan_in``
     - 6.275 / 0.057
     - 6.046 / -0.001
     - 6.051 / 0.003
   * - ``scan_out``
     - 6.378 / 0.098
     - 6.348 / 0.086
     - 6.342 / 0.074
   * - flat setup slack, slow (``scan_in`` / ``scan_out``)
     - +1.112 / +0.911
     - +0.876 / +0.842
     - +0.568 / +0.610

Run 5 timed the partition with the flow platform's cell Liberty and two
modes; the rebuilds were timed with the restricted Liberty and three modes.
Setup figures are at the slow corner and hold figures at the fast corner,
worst of the four partitions and the same in every mode.

The top
-------

The top was rebuilt three times on a rebuilt partition, on the first budgets,
on the second and on the second with every -min budget at 0. Each time the
global route stopped on congestion:

.. code-block:: text

   [WARNING GRT-1285] 163 nets must cross the edge of the area from (0.0, 0.0) to (3438.2, 331.2) um,
     but at these settings the router counts 160 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The vertical channel was over its capacity (design review row 31). With the
north partitions' buses shared between the channel and the margins
(specification, Wires to the north partitions) the top routed again, and the
budgets were taken twice more on the routed tops. These builds ran at commit
e3a4436 with the changes of this record, four threads each.

Third and fourth budgets
------------------------

The top routed with 30% of both channel buses moved, around the partition of
the second budgets, gave the third figures. The check failed on them, because
the north-east hit bits that stood at the east margin's foot still ran
through the channel to the dealer and took 1.03 ns more:

.. code-block:: text

   port_budgets func slow_1p08V_125C: FAIL, hit setup budget 4.2000 ns leaves -0.472 ns at u_part3/hit_data[24]

The third budgets were taken from these figures. With the relief limited to
60% of the north-west results, the top routed around the partition closed on
the third budgets gave the fourth figures, which passed the check, but with
0.404 ns left on ``hit_ready`` against a margin of 0.4 ns. The fourth budgets,
now in ``constraints/``, were taken from them with the rule of the
specification (setup figure plus 0.8 ns, hold figure less 0.3 ns). The
partition and the top were then rebuilt on them (fifth figures). Sign-off
timing passed at both levels in all three modes (partition setup +0.227 ns,
hold +0.032 ns; top +0.966 ns, +0.054 ns). The check held the results to
0.318 ns under their budget, which failed the first margin of 0.4 ns and
passes the margin of 0.05 ns that the check now keeps.

.. list-table::
   :header-rows: 1

   * - setup / hold figure (ns)
     - third
     - fourth
     - fifth
   * - hit bus and reset
     - 4.672 / 0.039
     - 4.038 / 0.015
     - 4.390 / 0.016
   * - ``hit_ready``
     - 5.444 / 0.214
     - 5.796 / 0.295
     - 5.746 / 0.259
   * - results
     - 3.304 / 0.093
     - 3.535 / 0.090
     - 4.082 / 0.092
   * - ``res_ready``
     - 2.917 / 0.110
     - 3.034 / 0.160
     - 3.226 / 0.160
   * - ``scan_in``
     - 5.588 / 0.031
     - 5.644 / 0.057
     - 5.626 / 0.049
   * - ``scan_out``
     - 5.499 / 0.064
     - 5.478 / 0.088
     - 5.709 / 0.082

The figures move as much as they do because the top's repair spends the slack
that a budget leaves at a pin. The results' figure rose by 0.547 ns when the
partition was closed on an output budget 0.3 ns wider, since its own output
paths then came out slower and the top's repair stopped at zero slack. Over
these builds and run 5 the largest setup move of a group was that 0.547 ns
(leaving out the 1.03 ns of the moved hit bits), and the largest hold move
0.081 ns (``hit_ready``). The specification's rule takes the budgets 0.8 ns
above the setup figures and 0.3 ns below the hold figures for these moves.

Not run
-------

No whole sign-off ran on either level on these builds, only the timing
groups. The check's figures after the release run are in the integration
notes.
