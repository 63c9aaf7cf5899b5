Raichur-ETE
===========

Raichur-ETE is the event-time estimator of one azimuthal sector of a
straw-tube tracker. It takes the hits of 1,024 straws from four 20-bit
front-end links, corrects each hit time by its straw's offset, deals the hits
to four copies of one partition (`ete_part`), scores 32 event-time candidates
against the drift window of every seed hit, and sends the results in
event-time order as records on a 32-bit valid/ready bus in the uplink clock
domain. It is built on IHP SG13G2 with the product's restricted cell list at
115 MHz, with 11 SRAMs, under a shared top (`ete_top`).

![Top-level layout, routed](doc/layout_ete_top.png)

The specification (`doc/specification.rst`), the interface manual
(`doc/interface.rst`) and the design review (`doc/design_review.rst`) are in
`doc/`. Run records are in `runs/`.

Targets and results
-------------------

Every figure below comes from run 5 of `runs/signoff_clean.rst`: one
`make signoff` on a clean clone of commit e309512, with version 1.6d of the
sign-off command and the kit's extra DRC rules, which gave SIGNOFF PASS at
both levels, passed the project's own checks on the same layouts, and
renewed `runs/signoff.csv`. Its layouts and figures equal those of runs 3
(commit 3d3a21b) and 4. Later commits change the testbenches' shared code
and documents only.

| target | limit | measured | source in run 5 |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 115 MHz (8.695 ns) | partition +1.237 ns, top +1.148 ns; flat +0.911 ns | sign-off; flat timing |
| hold at slow and fast | no negative slack | partition +0.056 ns, top +0.077 ns; flat +0.050 ns | sign-off; flat timing |
| throughput | at least 1.2 M windows/s (1,200 per ms) | 1,467 windows per ms at LANES = 7 | sign-off bench, workload run |
| core insertion delay | at most 6.0 ns from the pad | 3.495 ns (slow), flat | clock tree check |
| skew | within 0.7 ns per domain | core 0.394 ns, uplink 0.022 ns (slow), flat | clock tree check |
| plain channels | at most 40 um | 39.84 um vertical, 37.80 um horizontal | channels check |
| channel tracks | at most half, per direction | 0.45 (vertical channel, Metal4) | routed channel report |
| hold buffers | under 8% of cell area | 0.99% partition, 1.65% top | hold buffer check |
| static IR drop | 3% per rail, 1.0% partition and 2.0% top | partition 0.019%, top 0.204%, sum 0.222% | sign-off, fed at the strap ends and crossings (`runs/ir_feed_points.rst`) |
| DC electromigration | within the kit's limits | every segment and via within its limit | grid EM check |
| withdrawn cells | none in any final netlist or GDS | none in either level | withdrawn-cell check |
| scan | full scan, 18 chains | 18 chains shift at 25 MHz, 167 to 3,761 flops | scan shift check |
| SRAMs | 11 | 11 (2 in each partition, 3 in the top) | sign-off macros check |
| die outline | 3,438.24 x 2,865.24 um, fixed at RTL freeze | 9,851,383 um2; partition 2,044,796 um2 | sign-off goals |
| mutants | 85% of 30, 70% of 20 | partition 29 of 30, 18 of 20; top 27 of 30, 19 of 20 | `runs/mutants.rst` |
| DRC and LVS | no marker and no waiver | none at either level, main and extra rules; LVS clean | sign-off drc and lvs |
| hand-off timing | within 10 ps of sign-off | within 2.9 ps at both levels, modes and corners | `make handoff-timing` |

Cells, against the plan's estimate and the count derived from the RTL
(specification, "Cell count"):

| level | estimate | derived at LANES = 7 | synthesized (placed) |
|---|---|---|---|
| partition | 18,000 | 31,200 | 29,652 (41,260) |
| top | 11,000 | 12,800 | 11,851 (19,134) |
| all levels | 83,000 | 137,600 | 130,459 (184,174) |

The synthesized figures count cells without buffers and ties, as the
sign-off size check does. The estimate of 18,000 cells a partition did not
allow for the window buffers, the seed queue and the reads from them, so the
block is about 1.6 times the plan's size. Both levels pass the size check.

Release 1.0
-----------

Release 1.0 is commit 4b5e9b9. Its figures come from run 3
(commit 3d3a21b), whose layouts it shares, since later commits change tests
and documents only. The release run repeats `make signoff` on a clean clone of
that commit and then runs `make release`, the sign-off command with
`--release` at both levels; its record is `runs/release_1.0.rst`.

Closed in this release:

- SIGNOFF PASS at both levels from one `make signoff` on a clean clone, with
  the goals on die area and throughput, and the project's own checks passing
  on the same layouts.
- The uplink FIFO's clear handshake, rebuilt, with a random-timing model and
  an exhaustive search that pass on it and fail on the old one
  (`make fifo-model`), and a bench that stops and restarts both clocks.
- Partition words on link 0 that come too fast are dropped whole and counted,
  and hold back hits for one cycle. The top's status sequence is queued like
  a partition's, and a core reset ends a packet.
- IR drop at the real feed points, the hand-off views of both levels with
  SDCs that stand alone, and layout pictures by unit.

Since release 1.0
-----------------

These changes leave the layouts as they were. Run 5 of
`runs/signoff_clean.rst` repeats the sign-off on commit e309512, which holds
all but the last, with the figures of release 1.0. The last, the testbenches'
shared package, left every bench, coverage and mutant figure unchanged, and
its benches passed gate-level simulation on the netlists of run 4.

- Bench cases for close status requests (`status_pair`) and for a packet
  cut by a core reset (`packet_reset`), design review rows 28 and 29.
- An exhaustive search of the straw table bank budget with every word type
  at once, and a check of every case against the budget (`make bank-model`,
  in CI and in `make signoff`, `runs/bank_budget.rst`). The interface manual
  gains the rule for the table load after power-up and the rate that one
  partition can take (design review, row 30).
- Scan capture is timed flat at both corners.
- The kit's extra DRC rules run at both levels and pass.
- The two testbenches share one package for case files and result checks.

Open
----


- The block has about 184,000 placed cells against the plan's 83,000 (table
  above).
- `hit_ready`, `res_valid` and `res_ready` pass through gates in the top
  rather than starting and ending at registers. Their budgets and the flat
  slack that covers them are in `doc/integration.rst`.
- Hold slack after routing is small, +0.033 ns at the partition's fast corner
  once sign-off reads the kit's revision 0.1.4 (run record "Routed ECO
  stage"). The routed ECO stage repairs hold only under its margins of
  0.020 ns in the partition and 0.035 ns at the top (specification, "Routed
  ECO"), which neither level reaches.
- Neither level has metal fill, so both break the kit's density rules, which
  sign-off leaves out; the chip fills the outline (`runs/signoff_clean.rst`,
  `doc/integration.rst`).
- Capture (`scan_mode` 1, `scan_en` 0) is timed flat by `make checks` at
  both corners, not by the sign-off command, and has no hand-off SDC.
- Sign-off reads the flow platform's cell Liberty (revision 0.1.3), while the
  flow and the views use the kit's (0.1.4). On the views the kit's revision
  moves the worst slack by up to 83 ps (`runs/handoff_timing.rst`).
- The FIFO's two-sample filters and its recovery branches cannot be reached
  in a zero-delay simulation. Only the models in `model/` cover them.
- Case `status_pair` sends status requests in pairs, 2 to 8 cycles apart.
  Three requests that close together are not simulated, because the reference
  model cannot tell when the top's sequence ends, and no pair has an event
  record near it. Case `packet_reset` resets the core 40 cycles after the
  last word of a packet, so no configuration word is in flight at the reset.
- A partition word that waits for room in its partitions' queues holds link
  0's FIFO, so words sent back to back can then overflow it (top counter 2),
  as the interface manual states.
- The straw table bank budget passes an exhaustive search with every word
  type at once, but the search takes the partitions' queues to have room, so
  partition words that wait are outside it (`runs/bank_budget.rst`). Case
  `bank_turns` breaks the budget by one word a burst on purpose, since only
  such a burst kills top mutant 1.
- A partition takes below seven hits in eight cycles (interface manual, Link
  words; design review, row 30). The bench keeps each partition to 12 hits
  in 16 cycles and has no case beyond that rate.

RTL freeze
----------

The RTL was frozen at commit `6568fee` with the outline of 3,438.24 x
2,865.24 um. It changed after sign-off for rows 26 and 27 of the design
review and for the review of those changes (commits ca0d22f, f5b376b and
e719b0a). Each change was rebuilt from synthesis, with equivalence, crossings
and the layout run again, and the outline that the flow derives came out
unchanged.

Building and testing
--------------------

The test command is `make ci` (`.ci/run` calls it). It runs both testbenches
under the sign-off command (`signoff run ... --only
lock,design,bench,coverage,mutants`), the FIFO handshake models with the
small search, the exhaustive search of the straw table bank budget with the
check of every case against it (`make bank-model`), the partition flow
through detailed placement, the equivalence
proof of that netlist against the RTL, the early sign-off run at both levels,
the withdrawn-cell check with its self-test, and the floorplan and scan
check. The benches, the models and the layout part run side by side. On a
clean clone with an empty HOME it passed in 589 s on commit c49cd63, with a
sign-off run going on beside it, and in 539 s on commit de591ab.

`make signoff` rebuilds every level from a clean checkout to GDS, builds the
hand-off views (`make views`, in `build/LEVEL/views/`), and runs the sign-off
command at each level and the project's own checks: `make checks` (scan
shift, four-state simulation, flat timing, the paths across the partition
edges against the partition models, clock insertion and skew, channels, hold
buffers, utilization, grid electromigration and withdrawn cells), `make port-budgets` (the partition port budgets against the routed
top, with the flat slack through every partition port), `make
handoff-timing` (timing from the views alone against sign-off), `make
fifo-model` (the FIFO handshake models) and `make
bank-model`. `make
checks-selftest` shows each check failing on a bad input.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `make release` runs
the release bars of both levels on the build that `make signoff` left.
`make cases` regenerates the test cases in `tests/cases/` from the reference
model, and `make unit-cells` counts each synthesized netlist's cells by
block. `doc/integration.rst` is the reference for chip integration.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. It is never committed.

Tools
-----

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and
route, simulation and equivalence run through the make variables of
`tools/tools.mk`; `tools/README.rst` names the tools, their versions and the
step each one runs. OpenROAD extracts the hand-off parasitics and draws the
placement pictures, OpenSTA times the hand-off views, and KLayout reads the
GDS and draws the routed pictures.
