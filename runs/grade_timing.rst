Release 1.3 timed at 8.000 ns
=============================

Before the 125 MHz grade was planned, release 1.3's routed layouts were timed
at its clock. The layouts were those of the release 1.4 run, rebuilt from
commit a4a0424 with final DEFs equal to release 1.3's (``runs/release_1.4.rst``).
A clean clone of commit 1d9a85e, with ``build`` pointing at that run's build
folder and the core clock's period set to 8.000 ns in both functional
constraints files, ran sign-off's slack and clock checks on both levels
(``signoff run signoff/ete_part.toml --only slack,clocks`` and the same for
the top, each with its own ``--out``). Nothing else changed: the budgets, the
uncertainty, the derates and the partition's views were release 1.3's.

Result
------

The top passed both checks. The partition passed its clock checks and missed
one endpoint in ``func`` at the slow corner::

    FAIL  slack        50 of 51 items passed, 149 s
            fail output_setup/func/slow_1p08V_125C: -0.030711 ns (at least 0),
            u_order.held_rank[2][2]$_DFFE_PP0P_/Q to scan_out[0]; 1 of 40 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure at 8.000 ns
     - partition
     - top
   * - worst setup, ``func``, slow
     - -0.031 ns (``scan_out[0]``)
     - +0.602 ns (straw table SRAM to ``entry[0][0]``)
   * - worst hold, fast
     - +0.022 ns
     - +0.055 ns
   * - clock latency, skew, port skew (top, slow)
     -
     - 3.047 ns, 0.379 ns, 0.146 ns

Each setup slack is release 1.3's sign-off figure at 8.695 ns less 0.695 ns
(+0.664 and +1.297 ns in ``runs/signoff.csv``), as for any path between
registers. The worst path of each class of the partition and the top is in
the specification ("Speed grade of 125 MHz", Timing at 8.000 ns). The
partition's port groups kept, with release 1.3's budgets: ``hit_ready``
+0.435 ns, hit inputs +1.099 ns, ``res_ready`` +1.258 ns, results +1.876 ns
and ``scan_out`` -0.031 ns.

Decision
--------

No path needs the RTL, and the grade keeps the product's floorplan, tree and
repair settings. Only ``scan_out``, whose partition side missed, takes a new
budget (6.2 ns for 6.3 ns), which leaves the top's release 1.3 figure
(5.336 ns) 0.864 ns of room. A first plan had split every budget again by the
product's rule on release 1.3's top. The plan's review found that this took
room from the top that the partition did not need (design review row 52),
and that the two sides of ``hit_ready`` did not add up to its flat path
(row 51): the partition's last stage on that port is a drive-1 hold buffer
that takes 0.900 ns into the band's wire, which the partition's 10 fF output
load does not show. The flat path keeps +0.708 ns at 8.000 ns.

Not run: the project's own checks, the hand-off comparison and power at
8.000 ns on these layouts. The grade's own build was timed instead
(``runs/release_1.5.rst``).
