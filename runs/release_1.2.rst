Release 1.2
===========

Release 1.2 is commit 81e701a. It changes one function of the top after
release 1.1 was routed: a ``LINK_TIMEOUT`` below 16 is stored as 16. The
change is made in the metal layers of release 1.1's routed top with its spare
cells (``eco/link_timeout_floor/plan.rst``), and the partitions are release
1.1's. On a clean clone of the commit, with an empty build folder and the
locked limits in place, ``make signoff PNR_THREADS=4 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` rebuilt release 1.1 at both levels, built the ECO on
its routed top, and ran the sign-off command on ``ete_part``, ``ete_top`` and
``ete_top_eco1`` and the project's own checks on both top layouts, in
109 minutes. The three release runs of ``make release`` were then run
as its three commands, those of ``ete_part`` and ``ete_top`` (20 minutes)
beside the end of ``make signoff`` once both levels had signed off, and that
of ``ete_top_eco1`` (11 minutes) once its recording run had ended. ``runs/signoff.csv`` is the file
that the recording run wrote.

The case on release 1.1
-----------------------

Release 1.2's bench holds a new case, ``link_timeout``, in the run
``silent_link,link_timeout`` (``eco/link_timeout_floor/case.patch``). It was
written from the interface manual's new text by an engineer who did not write
the RTL change. It writes 0, 1, 8, 15, 16, 17, 255, 0x0105 and 0x0100 to
``LINK_TIMEOUT``, each followed by gaps on link 3 just under and just over the
value in effect, and also covers the design review's rows 32 to 38: writes
during a gap and after a timeout, a lone head after a timeout, a link silent
across a core reset, and a new value applied in the cycle in which its word
leaves link 0's FIFO. ``make eco-release-case`` runs release 1.2's bench on
release 1.1's RTL, synthesized netlist and routed netlist
(``signoff/ete_top_release_case.toml``). The case fails on all three and no
other run fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=silent_link,link_timeout,cases=: BENCH FAIL at 62808.2 ns: status source 4 counter 3 is 169, expected 1
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=silent_link,link_timeout,cases=: fails from seed1, seed2, seed3, ones: ... counter 3 is 169, expected 1
           fail final/test=silent_link,link_timeout,cases=: fails from seed1, seed2, seed3, ones: ... counter 3 is 169, expected 1
   eco_release_case: PASS, the LINK_TIMEOUT case fails on release 1.1's RTL, synthesized and routed netlists, and no other run does

The bench's own lines show both kinds of miss, the timeouts that are not real
and the records that lose the held link's hits:

.. code-block:: text

   BENCH FAIL at 66458.2 ns: status source 4 counter 3 is 406, expected 2
   BENCH FAIL at 69458.2 ns: record 60c09828 0580000e (partition 2, time 38952, hits 12, pairs 11, score 14),
     expected 41005f17 07800014 (partition 0, time 24343, hits 16, pairs 15, score 20)

On the patched RTL, the patched synthesis and the ECO's netlist every run
passes, this case too (sign-off bench and gatesim of ``ete_top_eco1``).

The plan
--------

``flow/eco_plan.py`` found the five register bits that change and needed
three rounds, each comparison's counterexamples added to the patterns, before
the routed netlist with the plan applied was equal to the patched netlist:

.. code-block:: text

   endpoints changed: 5
     u_cfg_decode.link_timeout[0..4]$_DFFE_PP0P_:data
   round 1: 0 spare gates, 5 pins moved, 1280 patterns from counterexamples; the patched netlist differs at 5 points
   round 2: 5 spare gates, 5 pins moved, 2560 patterns from counterexamples; the patched netlist differs at 5 points
   round 3: 11 spare gates, 5 pins moved, 3840 patterns from counterexamples; the patched netlist is equal to the new one

The eleven gates make ``z = (v[7:4] == 0)`` from four nets of the written
value (three inverters, a NAND2, a NOR2 and a mux) and then the five new data
terms, one NOR2 each, which replace the value bit at an input of the enable
logic ahead of each register bit (pins ``B1`` of four AOI22 cells and ``A2``
of an OAI21). Two of the value nets have wires above Metal3, so the plan takes
their complements through an inverter instead. The spares, their places and
their distances are in the integration notes, "Release 1.2 ECO". The spare
mux of group 027 was passed over because the release's wires shut in its
output, and the next nearest, in group 009, took the gate. ``make
eco-verify`` compared the ECO's netlist with the patched netlist: EQUIVALENT,
register by register.

Routing and layers
------------------

38 nets were routed again: 11 new nets, 14 tie nets of the five groups, 8
nets that gained a spare input and 5 that lost a pin. Every net but the last
five was routed whole on Metal2 and Metal3 with every other wire held. The
five that lost a pin kept their wires less the branch to that pin, cut at 17
shapes below Via3, with one patch on Metal3 where the cut left less than the
minimum area. The router's check of the spliced layout found no fault on
these nets and no antenna. ``make eco-layers``, release 1.1's final DEF
against the ECO's:

.. code-block:: text

   layer      shapes    before     after   added removed
   Metal1     wires       2117      2117       0       0
   Via1       vias       72951     72961      56      46
   Metal2     wires      94446     94628     311     129
   Via2       vias       71284     71409     227     102
   Metal3     wires      60881     61035     251      97
   Via3       vias       21735     21718       0      17
   Metal4     wires      16657     16642       0      15
   Via4       vias       22278     22267       0      11
   Metal5     wires      20884     20866       0      18
   TopVia1    vias        8592      8592       0       0
   TopMetal1  wires        537       537       0       0
   TopVia2    vias        4017      4017       0       0
   TopMetal2  wires         59        59       0       0
   nets with changed wiring (38)

No shape was added above Metal3. Via3 to Metal5 lost the wires of three nets
that gained a spare input (``_04289_``, ``_04293_`` and ``_04297_``, each the
complement of a bit of the written value), because the router routes the
whole of a net again once it has a wire above the top layer that it is given,
and adds wires on the upper layers when it is given them. Two ways to keep
those wires were tried and left out. A branch net from the new pin to the
nearest pin of the net found no access to that pin in most cases, beside the
net's own held wires, and where it did, its cut stood against the net's own
cut (Cut Short, 8 faults). Giving the router only the net's wires below
Metal4, with the rest held, made it connect the net again on Metal2 and
Metal3 with 14 faults. So ``[frozen] layers`` holds TopVia1, TopMetal1,
TopVia2 and TopMetal2, and the fix needs new masks for Via1 to Metal5, of
which Via3 to Metal5 only lose shapes. A plan that keeps every net with
wires above Metal3 off the spare inputs would hold those masks too, but for
these three bits no net of the same or the opposite function without such
wires exists.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ete_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        7 of 7 items passed

   make release:
   SIGNOFF PASS ete_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ete_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ete_top_eco1: 32 passed; not applicable: rebuilt, faults

``ete_top_eco1`` is judged on the same limits, modes, corners, macros and
crossings as the top, with ``files.synth`` the patched netlist and a
``[frozen]`` table whose start is release 1.1's routed DEF. Its goals hold the
frozen figures: 0 cells added, removed, moved and resized, and at most 38
nets routed again (38). The project's own checks passed on the ECO's layout
with the unchanged partitions (``make checks-eco``):

.. code-block:: text

   scan_shift ete_top: PASS, 18 chains at 25 MHz
   four_state ete_top: PASS, 720 signals known over the last 4 cycles in reset and 200 after the release
   flat_timing func slow_1p08V_125C: PASS, setup 0.737 ns (total 0.000), hold 0.185 ns
   flat_timing func fast_1p32V_m40C: PASS, setup 2.789 ns (total 0.000), hold 0.033 ns
   edge_timing func slow_1p08V_125C: PASS, 1288 pairs, furthest +11.7 ps against 60 ps
   clock_tree slow_1p08V_125C: PASS, core_clk insertion 3.559 ns, skew 0.305 ns
   channels: PASS, 39.84, 39.84, 37.80, 37.80 um against at most 40
   hold_buffers ete_top: PASS, 7339 of 388429 um2 of cell area, 1.89% against under 8%
   grid_em ete_top: PASS, every segment and via within the DC limits of the technology LEF
   withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels
   checks: PASS, 10 checks
   port_budgets (three modes, slow and fast): PASS, 6 port groups of 4 partitions

The release 1.1 levels of the same run gave the figures of release 1.1's run
(``runs/release_1.1.rst``) again, and their own checks, port budgets and
hand-off timing (18 sessions) passed. The ECO's layout came out byte for byte
the same as in the working build before it.

Before and after
----------------

Release 1.1 is the top of the same run, release 1.2 the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - release 1.2 top
   * - setup slack, slow, worst mode (ns)
     - +0.737
     - +0.736
   * - hold slack, worst corner and mode (ns)
     - +0.037
     - +0.037
   * - changed paths, setup slow / hold slow / hold fast (ns)
     - +5.759 / +0.592 / +0.214
     - +4.998 / +0.621 / +0.225
   * - power on the workload, typical (mW)
     - 108.78
     - 108.78
   * - static IR drop, worst rail
     - 0.2059%
     - 0.2061%
   * - placed cells, cell area (um2)
     - 18,597, 396,778
     - 18,597, 396,778
   * - wire length (um)
     - 1,734,113
     - 1,737,025
   * - spare logic cells free
     - 413 in 59 groups
     - 401 and one passed over, 54 groups untouched

The changed paths are those through the nets routed again, from ``make
eco-timing``, which extracts both layouts as sign-off does. They keep far more
than the routed ECO margins of the specification (0.110 ns setup, 0.035 ns
hold at the top). The power figure is the same workload's, in which the
register keeps its reset value 32, so the new gates do not switch.

Not run or left open
--------------------

- ``make handoff-timing`` times release 1.1's views only. Release 1.2's top
  views (``build/ete_top_eco1/views/``) were built but not timed against its
  sign-off run.
- Via3 to Metal5 changed for three nets, as above.
- The spares sit up to 347 um from the farthest pin they join, over the
  133 um that the spare grid was sized for, because the written value comes
  from link 0's FIFO, about 400 um east of the register.
- The plan's choice of nets rests on simulation; only the comparisons by the
  equivalence checker, each round's and ``make eco-verify``, decide that the
  result is right.
- The reference model counts a timeout in the cycle in which the count
  reaches the value, the manual in the next cycle; no expected output
  depends on it.
- ``make checks-selftest`` and the kit's strict antenna deck were not run on
  this build.
