Cell recovery
=============

Release 1.1 placed 42,189 cells in the partition and 18,597 at the top,
counting every instance but the fillers, as sign-off does. The aim of this run
was at least 10% fewer at each level (at most 37,970 and 16,737), with every
timing figure still met, by changes to the flow scripts and settings alone.
The RTL, constraints, floorplan scripts, benches and sign-off configuration
are unchanged, and synthesis gives the same netlists as release 1.1.

Every layout ran with ``PNR_THREADS=4`` (the first partition build with 8,
whose ``final.def`` came out the same byte for byte), and each sign-off run
with ``-j 8`` and ``--only slack,electrical``. Release 1.1 rebuilt from this
branch at its first commit gave the same 7_grt reports and DEF as the release
build, so that build stands as the reference. Cells are counted by class with
``make cell-classes`` (``scripts/cell_classes.py``), which sorts the
instances of a DEF by the names that the repairs, the tree and the flow's own
scripts give them.

Frozen outline
--------------

The outline was drawn from the synthesized area at 52%, so a smaller netlist
would have drawn a smaller die, although the outline is fixed at RTL freeze.
The partition core (1,649.76 x 1,224.72 um) and the band's core height
(321.3 um) are now settings of the two levels, ``flow/outline.py`` builds
both outlines from them, and it stops when a netlist no longer fits its core
at 52%, when the SRAMs no longer fit side by side or when the die leaves
1.2:1. Rebuilt from release 1.1's netlists, ``outline.tcl`` and
``outline.json`` of both levels came out the same byte for byte. With a
partition core of 1,600.32 um and a band of 306.18 um it stopped, as it must:

.. code-block:: text

   outline: the netlists no longer fit the frozen outline: the partition needs 2008347 um2 at 52%,
   and its core holds 1959944 um2; the die is 1.1717:1, not 1.2:1; the top needs 1093596 um2 at 52%,
   and its band holds 1019506 um2

Causes and fixes
----------------

Placement. Timing-driven global placement ran its own repair and kept it
(``GPL-0107 Timing-driven: repair_design delta area: 40395 um^2 (+5.56%)``)
while the worst slack was +1.1 ns, leaving 6,314 ``rebuffer`` cells at
4_gpl. The synthesis buffers are now taken out before placement, and
placement leaves the netlist alone (``-keep_resize_below_overflow 0``).
Most of those cells were not spare, though: the netlist holds 329 nets over
the library's fanout limit of 8, which alone need at least 4,029 buffers, and
``repair_design`` then inserted 5,906. On its own the change gave 142 more
cells at global route, and it pays only together with the later steps.

Clock tree. At a cluster diameter of 60 um most leaf buffers drove two to
six sinks (``CTS-0016 ... 1:198, 2:694, 3:503, 4:272, 5:445, 6:294``). At
250 um the leaves mostly drive six to eight. At 400 um the leaf count stayed
the same, so the diameter no longer binds there. The partition's tree fell
from 3,088 buffers to 1,540. In the final layout its registers spread over
0.214 ns at the slow corner (0.227 ns before), with the last at 1.80 ns.

Hold margins. Every endpoint was padded to 0.1 ns. At release 1.1's global
route the hold slack of registers and ports within 0.15 ns of that margin
exceeded sign-off's by at most 70.2 ps in the partition and 50.6 ps at the
top, and that of SRAM inputs by 73.1 and 94.5 ps. The SRAM inputs keep
0.1 ns, as a larger hold uncertainty on the SRAMs' clock pins while the
repair runs, and the registers and ports take 0.075 ns in the partition and
0.06 ns at the top (specification, "Hold margins").

Repairs that no limit asks for. With no slew, capacitance or fanout limit
broken at global route, ``repair_design`` still inserted 609 buffers in 608
nets, and after the tree it inserted 318 for five broken limits. It now runs
only where a limit is broken, and after the tree's timing repair, which
clears some of them itself.

Ties. The repairs gave each tied SRAM pin a tie cell of its own, 514 in the
partition. The pins of each SRAM now share them, up to eight a tie, and the
ties are held so that later repairs and the routed ECO leave them shared.

Hold padding. The router's hold repair also padded endpoints that already met
the margin. It is now told to keep nothing in hand there (``tools/tools.mk``,
``PNR_HOLD_OPTIONS``), in the flow's repairs and in the routed ECO.

Density. At a placement density of 0.62 the partition's logic spread into
104 of the 108 spare squares, each of which then got a group, and the global
route had free tracks on every edge over capacity. At 0.70 the spares fell to
87 groups and the estimated wire at placement from 1.83 to 1.52 m, with 4 gcell edges
over capacity at global route where there were 15.

Steps at the partition's global route
-------------------------------------

Each step adds to the one above it. Setup is at the slow corner and hold the
worst of both corners, as 7_grt.rpt gives them.

==================================  ======  ======  ======
step                                cells   setup   hold
==================================  ======  ======  ======
release 1.1                         42,189  +0.219  +0.100
placement without its own repair    42,331  +0.123  +0.100
clock leaves over 250 um            40,117  +0.230  +0.100
hold margins by endpoint            39,843  +0.205  +0.084
repair_design where a limit breaks  39,306  +0.148  +0.081
shared SRAM ties                    38,940  +0.277  +0.080
hold padding of misses only         38,841  +0.251  +0.075
placement density 0.70              38,585  +0.282  +0.075
==================================  ======  ======  ======

Without the placement change, the other steps gave 39,510 cells at the
density of 0.62 (38,821 with it), because the placer's own buffering left
the tree's repair a broken limit, for which ``repair_design`` then inserted
843 buffers.

Cells by class
--------------

=====================  =========  =========  =========  =========
class                  partition  partition  top        top
                       1.1        now        1.1        now
=====================  =========  =========  =========  =========
synthesized               28,756     29,278     11,674     11,800
remapped gates               230        134         42         26
rebuffer and split         6,100      1,731      2,718        723
fanout, slew and cap       1,151      4,371        360      1,571
port buffers                  83         83        152        155
scan buffers                   4          4          2          2
hold buffers               1,310        304        764        305
clock leaf buffers         2,471      1,222      1,113        581
clock tree, other            617        318        424        184
spares                       950        870        590        530
ties                         516        270        384        372
diodes                         1          2        374        375
placed cells, final       42,189     38,587     18,597     16,624
change                               -8.5%              -10.6%
=====================  =========  =========  =========  =========

The top's ties drive the reset pins of flops without a reset, eight to a tie,
and its diodes guard the partition pins, so neither falls. The class counts
at every stage are printed by ``make cell-classes``.

Timing
------

The routed ECO found nothing to repair at either level (partition: setup
+0.293 ns, hold fast +0.031 ns against its margin of 0.020 ns; top: +1.054 and
+0.047 ns against 0.035 ns). Sign-off passed its slack and electrical groups
at both levels, in the three modes:

.. code-block:: text

   figures: period_ns=8.695 setup_slack_ns=0.29118 hold_slack_ns=0.034293
   figures: period_ns=8.695 setup_slack_ns=1.0651 hold_slack_ns=0.047268

=========================  ===============  ===============
figure (ns)                partition        top
                           1.1 / now        1.1 / now
=========================  ===============  ===============
setup, global route        +0.219 / +0.282  +0.805 / +1.109
hold, global route         +0.100 / +0.075  +0.101 / +0.068
setup, slow, sign-off      +0.191 / +0.291  +0.737 / +1.065
hold, slow, sign-off       +0.184 / +0.259  +0.202 / +0.210
hold, fast, sign-off       +0.033 / +0.034  +0.037 / +0.047
=========================  ===============  ===============

Hold at sign-off is the same in ``func``, ``shift`` and ``capture`` at both
corners. The top's core clock reaches its last partition register at 3.24 ns
at the slow corner, against 6.0 ns.

Routed ECO with the hold margin raised
--------------------------------------

The test of the run record "Routed ECO stage" was repeated on release 1.1's
routed partition (its own ``8_drt``) with ``ECO_HOLD_MARGIN=0.08``, once with
the stage as released and once with this branch's ``flow/eco.tcl``. The
second ran the script directly on the same database, since ``make`` would
have rebuilt the layout with the new flow. Both found 406 endpoints under the
margin:

================================  ==============  ==============
figure                            released stage  this branch
================================  ==============  ==============
hold buffers added                1,316           321
cells resized                     36              3
nets routed again                 1,264           319
hold fast after (ns)              +0.0966         +0.0804
hold slow after (ns)              +0.2587         +0.2399
setup slow after (ns)             +0.0636         +0.0636
router and antenna violations     0               0
sign-off setup, slow (ns)         +0.056          +0.061
sign-off hold, slow (ns)          +0.258          +0.240
sign-off hold, fast (ns)          +0.096          +0.080
================================  ==============  ==============

Both repaired layouts were filled and finished with their own scripts and
passed sign-off's slack group in the three modes (``--only slack``). In both,
the hold repair spent setup slack down to the setup margin of 0.055 ns, where
release 1.1 had +0.191 ns.

Not met and not run
-------------------

- The partition ends at 38,587 placed cells, 617 over the target of 37,970.
  The synthesized logic is 29,278 cells, the fanout limit alone needs about
  4,000 buffers, and the spares take 870. Placement's own repair removed some
  500 more inverters of the netlist than ``remove_buffers`` does, but it
  buffered more, so it is not used. A density of 0.76 gave 114 cells fewer
  than 0.70 and was not taken. Skipping the setup repair after the tree gave
  140 more.
- Only the slack and electrical groups of sign-off were run. DRC, LVS, the
  benches, equivalence, IR drop, the port budgets against the routed top, the
  edge and flat timing and the project's own checks were not run on these
  layouts, nor ``make signoff`` in one piece.
- The placement change was measured alone and in the full set, not against
  every combination of the other steps. The top was measured only with all
  steps together.
- The flow-against-sign-off comparison for the hold margins and the endpoint
  counts of the tree used scripts outside the project.
