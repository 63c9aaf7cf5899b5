Release 1.5
===========

Release 1.5 is commit 0af4753. Its flow is that of commit 7e4b40e, with the
build comparison (``make compare-grades``) added. It adds the 125 MHz speed
grade (specification, "Speed grade of 125 MHz") on the product's outline,
beside the product of release 1.3 and the compact outline of release 1.4,
from one tree.

First sign-off of the grade
---------------------------

A clean clone of commit c17cb73 ran ``make signoff GRADE=125
SIGNOFF_FLAGS=--record``, ``make signoff`` and ``make final-top
OUTLINE=compact`` side by side, each at four layout threads. The grade's
layouts were built, and its partition's sign-off failed three checks::

    FAIL  power        2 of 3 items passed
            fail period/clk: the workload test=p_normal runs clk at 8.696 ns, and the mode func
            signs it off at 8 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed
    FAIL  goals        3 of 5 items passed
            error power_mw: this run measured no figure power_mw
            fail die_area_um2: 2.0448e+06 (at most 2.0448e+06)

Sign-off runs the power workload at the signed-off period, and the bench runs
its clock at 8.695 ns unless its ``period_ns`` plusarg names another. The
drop analysis takes the power, so it could not run. The area goal had been
written as release 1.3's area rounded down (2,044,796 um2), and the same
outline measures 2,044,796.14 um2. Commit 7e4b40e gives both grade
configurations ``workload = "... +period_ns=8.000"`` and rounds the area goal
up to 2,044,797 um2. The same checkout, moved to that commit, signed off both
levels of the grade with every own check passing; no layout stage was redone,
since only the sign-off configurations had changed. The product and the
compact outline of the first clone had built final DEFs and netlists equal to
release 1.4's.

Release run
-----------

On one clean clone of commit 7e4b40e, with empty build folders and the locked
limits in place, two sign-off runs went side by side, each at four layout
threads:

- ``make signoff GRADE=125 PNR_THREADS=4 SIGNOFF_CORES=5
  SIGNOFF_FLAGS=--record``, from synthesis to the last own check in
  ``build/grade125/``, in 106 minutes, exit 0;
- ``make signoff PNR_THREADS=4 SIGNOFF_CORES=4``, the product, in
  ``build/``, in 113 minutes, with the CI run and the compact build beside both for part of the time, exit 0.

``make final-top OUTLINE=compact PNR_THREADS=4`` then built the compact
outline in the same checkout. The checkout was then moved to commit 0af4753,
which changes only the comparison script and its make target, and on the
grade's build ``make release GRADE=125 SIGNOFF_CORES=5`` ran the sign-off
command with ``--release`` at both levels, ``make antenna-strict GRADE=125``
ran beside it (34 and 35 minutes), and ``make checks-selftest GRADE=125``
ran after the release run (5 minutes). ``make power-breakdown`` and ``make power-breakdown GRADE=125`` wrote
each build's power by group and cells by class, ``make compare-grades`` then
printed the tables below, and ``make doc-pictures GRADE=125`` drew the
grade's pictures in ``doc/``. None of these rebuilt a layout stage.
``runs/signoff.csv`` is the file that the recording run wrote; it adds the
rows ``ete_part_125`` and ``ete_top_125`` and leaves the other rows as they
were. ``make ci`` passed on a clean clone of commit 0af4753 with an empty HOME
in 777 s, with the release runs going on beside it.

Sign-off
--------

.. code-block:: text

   make signoff GRADE=125 SIGNOFF_FLAGS=--record:
   SIGNOFF PASS ete_part_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: PASS, 10 checks
   port_budgets func slow_1p08V_125C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold
   port_budgets func fast_1p32V_m40C: PASS, 6 port groups of 4 partitions, margins 0.05 ns setup, 0.05 ns hold
   throughput: PASS, 1,595 windows per ms at 125 MHz (253 records over 19831 core cycles), against at least 1,200

   make signoff (product):
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults

   make release GRADE=125:
   SIGNOFF PASS ete_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top_125: 31 passed; not applicable: frozen, rebuilt, faults

   make antenna-strict GRADE=125:
   antenna_strict ete_top: PASS, 31 rules, no marker
   antenna_strict ete_part: PASS, 31 rules, no marker

   make checks-selftest GRADE=125:
   checks-selftest: every check failed on its bad input, as it must

Both levels of the grade are timed in the functional mode at 8.000 ns, and in
shift and capture at 40 ns, at the slow, typical and fast corners, and meet
the period goal, release 1.3's cell and area goals and the scaled power goals
(``signoff/ete_part_125.toml``, ``signoff/ete_top_125.toml``).
``signoff/pending`` is empty. Timing from the hand-off views is within
4.6 ps of sign-off in all 18 rows (both levels, three modes, three corners),
and the edge comparison within 18.7 ps of its 60 ps.

The product and the compact outline
-----------------------------------

The product's final DEFs and netlists of this run, and the compact outline's
built in the same checkout, are byte for byte those of the release 1.4 run,
so the constraints' new form changed neither layout. Two grade builds, in the
first clone and in this one, also came out byte for byte equal. The product's
and the compact outline's ``make release``, strict antenna deck and
self-tests were not run again in this release.

Closure
-------

The grade was judged at global route, as planned. The partition's global
route ended with 72 gcell edges over the adjusted capacity, all with free
tracks, and the flow's setup at +0.094 ns; the top's with 1,561 edges by
2,149 tracks, all with free tracks (release 1.3: 1,580 by 2,174), and setup
at +0.482 ns. Detailed routing left no violation at either level, so no
idea needed a second attempt. The routed ECO stage added one hold buffer in
the partition, which took its fast-corner hold from +0.003 to +0.030 ns by
the stage's own timing with the sign-off extraction (margin 0.020 ns), and
found nothing to repair at the top. The grade's least room is the partition's scan chain tail to
``scan_out[2]`` (+0.263 ns at sign-off), which the new 6.2 ns budget and the
repair at 8.000 ns took from -0.031 ns on release 1.3's layout, and the top's
straw table read (+0.623 ns).

The top's figure for ``hit_ready`` rose from 5.427 ns in release 1.3 to
6.180 ns, 0.42 ns inside its 6.6 ns budget, and the flat slack through the
group is +0.665 ns. The partition's last stage on that port is still a
drive-1 buffer that drives the band's wire (design review row 51); it was
left as the repair placed it.

The grade against release 1.3
-----------------------------

Written by ``make compare-grades`` from the two finished builds of this run
(``build/`` for the product at 115 MHz, ``build/grade125/`` for the grade),
each figure read from its sign-off report, the project's checks or the
flow's stage reports. Setup is at the slow corner, hold at the fast corner.
The global route row counts the entries of the router's congestion report and
the tracks by which they exceed the adjusted capacity. Cells by class come from
``make power-breakdown``: resized cells, repair buffers (fanout, slew and cap,
rebuffer and split) and hold buffers are the classes that the repairs add.
The energy per window is the top's power, which holds the four partitions,
over the sector's windows per second at the build's clock.

ete_part

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 125 MHz
   * - die
     - 1,659.36 x 1,232.28 um, 2,044,796 um2
     - 1,659.36 x 1,232.28 um, 2,044,796 um2
   * - core
     - 1,649.76 x 1,224.72 um
     - 1,649.76 x 1,224.72 um
   * - utilization
     - 54.5% of the core
     - 54.4% of the core
   * - global route
     - 2 entries of the congestion report, 2 tracks over the adjusted capacity in all
     - 66 entries of the congestion report, 72 tracks over the adjusted capacity in all
   * - wire length
     - 1,916.3 mm
     - 1,987.2 mm
   * - setup
     - +0.664 ns
     - +0.263 ns
   * - hold
     - +0.022 ns
     - +0.039 ns
   * - power
     - 16.92 mW
     - 18.54 mW
   * - IR drop
     - 0.0219%
     - 0.0243%
   * - placed cells
     - 36,537
     - 36,276
   * - setup, func, slow
     - +0.664 ns
     - +0.263 ns
   * - hold, func, fast
     - +0.022 ns
     - +0.039 ns
   * - setup, shift, slow
     - +31.271 ns
     - +31.249 ns
   * - hold, shift, fast
     - +0.022 ns
     - +0.039 ns
   * - setup, capture, slow
     - +31.929 ns
     - +32.223 ns
   * - hold, capture, fast
     - +0.022 ns
     - +0.039 ns
   * - worst setup path, func, slow
     - +0.664 ns, ``u_order.held_rank[2][2]$_DFFE_PP0P_/Q`` to ``scan_out[0]``
     - +0.263 ns, ``u_loader.win_pair[190]$_DFF_PP0_/Q`` to ``scan_out[2]``
   * - worst hold path, func, fast
     - +0.022 ns, ``hit_data[19]`` to ``in_data[19]$_DFF_PP0_/D``
     - +0.039 ns, ``hit_data[0]`` to ``in_data[0]$_DFF_PP0_/D``
   * - power: clock network
     - 5.271 mW
     - 5.829 mW
   * - power: registers
     - 10.187 mW
     - 11.065 mW
   * - power: combinational logic
     - 1.429 mW
     - 1.605 mW
   * - power: SRAMs and partitions
     - 0.034 mW
     - 0.037 mW
   * - power: leakage (inside the groups above)
     - 0.011 mW
     - 0.010 mW
   * - cells: synthesized logic
     - 18,561 (175,296 um2)
     - 18,757 (176,588 um2)
   * - cells: registers
     - 8,270 (525,202 um2)
     - 8,270 (525,203 um2)
   * - cells: fanout, slew and cap
     - 3,880 (28,805 um2)
     - 4,009 (29,598 um2)
   * - cells: rebuffer and split
     - 1,940 (11,095 um2)
     - 1,512 (8,985 um2)
   * - cells: clock leaf buffers
     - 1,344 (21,836 um2)
     - 1,287 (20,938 um2)
   * - cells: spares
     - 900 (12,737 um2)
     - 880 (12,454 um2)
   * - cells: clock tree, other
     - 335 (7,755 um2)
     - 336 (7,444 um2)
   * - cells: hold buffers
     - 274 (3,239 um2)
     - 323 (3,814 um2)
   * - cells: ties
     - 272 (1,974 um2)
     - 273 (1,981 um2)
   * - cells: resized
     - 228 (2,399 um2)
     - 203 (2,152 um2)
   * - cells: remapped gates
     - 228 (2,094 um2)
     - 121 (1,065 um2)
   * - cells: clock gates
     - 218 (6,724 um2)
     - 218 (6,724 um2)
   * - cells: port buffers
     - 83 (875 um2)
     - 83 (842 um2)
   * - cells: scan buffers
     - 4 (58 um2)
     - 4 (58 um2)
   * - cells: macros and partitions
     - 2 (0 um2)
     - 2 (0 um2)

ete_top

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 125 MHz
   * - die
     - 3,438.24 x 2,865.24 um, 9,851,383 um2
     - 3,438.24 x 2,865.24 um, 9,851,383 um2
   * - core
     - 3,428.64 x 2,857.68 um
     - 3,428.64 x 2,857.68 um
   * - utilization
     - 55.3% of the band
     - 55.6% of the band
   * - global route
     - 930 entries of the congestion report, 2174 tracks over the adjusted capacity in all
     - 867 entries of the congestion report, 2149 tracks over the adjusted capacity in all
   * - wire length
     - 1,686.2 mm
     - 1,665.2 mm
   * - setup
     - +1.297 ns
     - +0.623 ns
   * - hold
     - +0.055 ns
     - +0.043 ns
   * - power
     - 82.31 mW
     - 90.00 mW
   * - IR drop
     - 0.1798%
     - 0.1943%
   * - placed cells
     - 16,320
     - 16,669
   * - setup, func, slow
     - +1.297 ns
     - +0.623 ns
   * - hold, func, fast
     - +0.055 ns
     - +0.043 ns
   * - setup, shift, slow
     - +6.734 ns
     - +6.837 ns
   * - hold, shift, fast
     - +0.055 ns
     - +0.043 ns
   * - setup, capture, slow
     - +6.734 ns
     - +6.837 ns
   * - hold, capture, fast
     - +0.055 ns
     - +0.043 ns
   * - worst setup path, func, slow
     - +1.297 ns, ``u_straw_table.g_bank[0].u_sram.u_macro/A_DOUT[0]`` to ``u_straw_table.entry[0][0]$_DFF_P_/D``
     - +0.623 ns, ``u_straw_table.g_bank[0].u_sram.u_macro/A_DOUT[15]`` to ``u_straw_table.entry[0][15]$_DFF_P_/D``
   * - worst hold path, func, fast
     - +0.055 ns, ``u_merge.write_data[22]$_DFFE_PP0P_/Q`` to ``u_uplink_fifo.u_sram.u_macro/A_DIN[22]``
     - +0.043 ns, ``g_link[1].u_link_rx.g_entry[2].stored[2]$_DFF_P_/Q`` to ``g_link[1].u_link_rx.head_tot[0]$_DFF_PP0_/SCD``
   * - power: clock network
     - 4.533 mW
     - 4.950 mW
   * - power: registers
     - 8.305 mW
     - 8.957 mW
   * - power: combinational logic
     - 1.078 mW
     - 1.191 mW
   * - power: SRAMs and partitions
     - 68.390 mW
     - 74.906 mW
   * - power: leakage (inside the groups above)
     - 0.005 mW
     - 0.005 mW
   * - cells: synthesized logic
     - 7,060 (64,415 um2)
     - 7,098 (64,556 um2)
   * - cells: registers
     - 3,928 (249,739 um2)
     - 3,928 (249,716 um2)
   * - cells: fanout, slew and cap
     - 1,558 (12,220 um2)
     - 1,512 (11,786 um2)
   * - cells: rebuffer and split
     - 894 (6,196 um2)
     - 1,029 (7,392 um2)
   * - cells: clock leaf buffers
     - 630 (12,773 um2)
     - 672 (12,806 um2)
   * - cells: spares
     - 530 (7,501 um2)
     - 570 (8,067 um2)
   * - cells: diodes
     - 379 (2,063 um2)
     - 375 (2,041 um2)
   * - cells: ties
     - 373 (2,707 um2)
     - 371 (2,693 um2)
   * - cells: hold buffers
     - 313 (3,514 um2)
     - 301 (3,184 um2)
   * - cells: clock tree, other
     - 212 (4,561 um2)
     - 247 (5,215 um2)
   * - cells: resized
     - 185 (2,087 um2)
     - 252 (2,580 um2)
   * - cells: port buffers
     - 155 (1,286 um2)
     - 155 (1,308 um2)
   * - cells: clock gates
     - 84 (2,591 um2)
     - 84 (2,591 um2)
   * - cells: remapped gates
     - 17 (176 um2)
     - 73 (628 um2)
   * - cells: macros and partitions
     - 7 (0 um2)
     - 7 (0 um2)
   * - cells: scan buffers
     - 2 (29 um2)
     - 2 (29 um2)

whole block

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 125 MHz
   * - port group hit
     - top 3.435 of 4.900 ns, flat slack +3.336 ns
     - top 3.214 of 4.900 ns, flat slack +2.779 ns
   * - port group hit_ready
     - top 5.427 of 6.600 ns, flat slack +1.403 ns
     - top 6.180 of 6.600 ns, flat slack +0.665 ns
   * - port group result
     - top 4.131 of 4.400 ns, flat slack +2.762 ns
     - top 3.920 of 4.400 ns, flat slack +2.194 ns
   * - port group res_ready
     - top 2.677 of 3.900 ns, flat slack +3.120 ns
     - top 2.813 of 3.900 ns, flat slack +2.369 ns
   * - port group scan_in
     - top 5.214 of 6.500 ns, flat slack +1.432 ns
     - top 5.206 of 6.500 ns, flat slack +0.741 ns
   * - port group scan_out
     - top 5.336 of 6.300 ns, flat slack +1.495 ns
     - top 5.324 of 6.200 ns, flat slack +0.819 ns
   * - core clock at slow
     - insertion 3.369 ns, skew 0.402 ns
     - insertion 3.357 ns, skew 0.294 ns
   * - core clock at fast
     - insertion 1.384 ns, skew 0.182 ns
     - insertion 1.397 ns, skew 0.139 ns
   * - channels, routed
     - at most 0.47 (west margin, Metal4, 39 wires)
     - at most 0.47 (west margin, Metal4, 39 wires)
   * - core clock
     - 115 MHz
     - 125 MHz
   * - windows per ms
     - 1,467
     - 1,595
   * - energy per window
     - 56.1 nJ at 82.31 mW
     - 56.4 nJ at 90.00 mW

Not run or not checked
----------------------

- No metal fill, as in every release; the chip fills the outline.
- The product's and the compact outline's release bars, strict antenna deck
  and self-tests were not run again, because their layouts are release 1.3's
  and release 1.4's.
- The grade's power and energy per window rest on a zero-delay workload run
  and the SRAMs' own power model, as the product's do, so glitches are left
  out and the SRAM figure is an estimate (README, "Open").
- No idea needed a second attempt at global route, so the three-attempt rule
  was not reached, and no ECO beyond the flow's routed ECO stage was run.
