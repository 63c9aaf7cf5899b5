Raichur-ETE
===========

Raichur-ETE is the event-time estimator of one azimuthal sector of a
straw-tube tracker. It takes the hits of 1,024 straws from four 20-bit
front-end links, corrects each hit time by its straw's offset, deals the hits
to four copies of one partition (`ete_part`), scores 32 event-time candidates
against the drift window of every seed hit, and sends the results in
event-time order as records on a 32-bit valid/ready bus in the uplink clock
domain. It is built on IHP SG13G2 with the product's restricted cell list at
115 MHz, with 11 SRAMs, under a shared top (`ete_top`). The same tree builds
the product's outline of release 1.3, with `OUTLINE=compact` the compact
outline of release 1.4, a derivative in a die 20% smaller, and with
`GRADE=125` the 125 MHz speed grade of release 1.5 on the product's outline,
all three with the RTL and layout of release 1.9.

![Top-level layout, routed](doc/layout_ete_top.png)

The specification (`doc/specification.rst`), the interface manual
(`doc/interface.rst`) and the design review (`doc/design_review.rst`) are in
`doc/`. Run records are in `runs/`.

Targets and results
-------------------

Every figure comes from the release 1.9 run (`runs/release_1.9.rst`): on
three clean clones of commit 65d0b9c, `make signoff SIGNOFF_FLAGS=--record`
for the product, with `OUTLINE=compact` for the compact outline and with
`GRADE=125` for the 125 MHz grade, with version 1.6d of the sign-off command.
The verdicts, the coverage and the mutants come from `make signoff` run again
on three clean clones of commit e762257, whose partition testbench reads
each result and bound against the mark at which it was first offered
(`runs/release_1.9.rst`, "Sign-off with the corrected partition
testbench"). That run rebuilt every layout from the committed files, and
every level's recorded figures came out the same. All three partitions give
SIGNOFF PASS. No top is signed off: each gives SIGNOFF OPEN on its
placed-cell goal alone, which stands in `signoff/pending`. Every own check,
the port budgets, the throughput and the scan input proof passed in every
build, and
the FIFO and bank models passed; the hand-off timing of the product's and
the 125 MHz tops missed its bar (`signoff/pending`).

| target | limit | product (65d0b9c) | compact outline (65d0b9c) | 125 MHz grade (65d0b9c) | source |
|---|---|---|---|---|---|
| core clock, setup at slow with 5% OCV | 115 MHz (8.695 ns) | partition +0.853 ns, top +1.125 ns; flat +1.095 ns | partition +0.819 ns, top +0.577 ns; flat +0.577 ns | partition +0.079 ns, top +0.438 ns at 8.000 ns (goal 125 MHz); flat +0.078 ns | sign-off; flat timing |
| hold at slow and fast | no negative slack | partition +0.063 ns, top +0.052 ns; flat +0.052 ns | partition +0.040 ns, top +0.040 ns; flat +0.040 ns | partition +0.035 ns, top +0.048 ns; flat +0.036 ns | sign-off; flat timing |
| power on the workload, typical | release goal: 15% below release 1.1 | partition 16.90 mW (goal 19.54), top 82.64 mW (goal 92.46) | partition 16.95 mW, top 82.58 mW (same goals) | partition 18.71 mW (goal 21.24), top 91.47 mW (goal 100.50) at 125 MHz | sign-off power and goals |
| placed cells | release goal: 10% below release 1.1 | partition 37,423 (goal 37,970), top 16,923 (goal 16,737): missed | partition 37,312, top 16,846: missed | partition 37,559, top 17,023: missed | sign-off goals |
| throughput | at least 1.2 M windows/s (1,200 per ms) | 1,467 windows per ms at LANES = 7 | 1,467 windows per ms | 1,594 windows per ms at 125 MHz | `make throughput` on the workload run |
| core insertion delay | at most 6.0 ns from the pad | 3.538 ns (slow), flat | 3.341 ns (slow), flat | 3.615 ns (slow), flat | clock tree check |
| skew | within 0.7 ns per domain | core 0.449 ns, uplink 0.022 ns (slow) | core 0.339 ns, uplink 0.055 ns (slow) | core 0.483 ns, uplink 0.029 ns (slow) | clock tree check |
| plain channels | at most 40 um | 39.84 um vertical, 37.80 um horizontal | the same | the same | channels check |
| hold buffers | under 8% of cell area | 0.44% partition, 1.32% top | 0.45% partition, 0.98% top | 0.45% partition, 1.46% top | hold buffer check |
| static IR drop | 3% per rail, 1.0% partition and 2.0% top | partition 0.020%, top 0.176% | partition 0.024%, top 0.429% | partition 0.024%, top 0.196% | sign-off ir |
| DC electromigration | within the kit's limits | every segment and via within its limit | the same | the same | grid EM check |
| withdrawn cells | none in any final netlist or GDS | none in either level | none | none | withdrawn-cell check |
| scan | full scan, 18 chains | 18 chains shift at 25 MHz, 167 to 3,821 flops | the same | the same | scan shift check |
| SRAMs | 11 | 11 (2 in each partition, 3 in the top) | 11 | 11 | sign-off macros check |
| die outline | product: 3,438.24 x 2,865.24 um, fixed at RTL freeze; compact: at most 80% of it | 9,851,383 um2; partition 2,044,796 um2 | 7,812,489 um2; partition 1,601,607 um2 | the product's | sign-off goals |
| starting utilization | product 52%, compact about 65% | 51.1% partition, 52.0% top; 54.8% and 56.4% placed | 65.3% partition, 63.7% top; 70.1% and 68.8% placed | 51.3% partition, 52.0% top; 55.0% and 56.5% placed | outline stage and utilization check |
| mutants | 85% of 30, 70% of 20 | partition 27 of 30, 15 of 20; top 26 of 30, 17 of 20 | the same | the same | sign-off mutants |
| coverage | 90% of lines and branches | partition 99.7% of lines, 98.9% of branches; top 99.0% and 97.9% | the same | the same | sign-off coverage |
| DRC and LVS | no marker and no waiver | none at either level; LVS clean | the same | the same | sign-off drc and lvs |
| port budgets | the specification's fixed table | every group within its budget; result group 0.283 ns left | every group within its budget; result group 0.227 ns left | every group within the grade's table; result group 0.403 ns left | `make port-budgets` |
| hand-off timing | within 10 ps of sign-off | partition within 1.7 ps; top 23.7 ps at the slow corner: missed | within 3.7 ps in 18 rows | partition within 2.6 ps; top 16.6 ps at the fast corner: missed | `make handoff-timing` |
| partition edge | sign-off within 60 ps of flat timing | within 14.4 ps in every mode | within 7.2 ps | within 12.2 ps | `make check-edge-timing` |

Cells of the release 1.3 run, against the plan's estimate and the count
derived from the RTL (specification, "Cell count"); release 1.6 adds some 1,000
synthesized cells to the partition and 300 to the top:

| level | estimate | synthesized (placed) |
|---|---|---|
| partition | 18,000 | 27,549 (36,537) |
| top | 11,000 | 11,321 (16,320) |
| all levels | 83,000 | 121,517 (162,468) |

The synthesized figures count cells without buffers and ties, as the
sign-off size check does, and the placed figures include the spare cells.
The estimate of 18,000 cells a partition did not allow for the window
buffers, the seed queue and the reads from them, so the block is about 1.5
times the plan's size. Both levels pass the size check.

After release 1.9
-----------------

The partition testbench reads each result and bound word against the
arrival mark of the cycle in which it was first offered, as the interface
manual gives (Result stream words), so a word that waited through a long
stall is ordered by its true time. With it the sign-off run `p_held_bound`
passes, and `p_quiet_gap` and `p_stall_bound` run as ordinary cases of `make
bench-extra`. `make signoff` ran again on the three builds with the RTL and
layouts of release 1.9. All three partitions gave SIGNOFF PASS, with 27 of
30 and 15 of 20 mutants caught and 99.7% of lines and 98.9% of branches
covered, and each top is open on its placed-cell goal alone
(`runs/release_1.9.rst`). The interface manual now also gives the cycle from
which a mark word takes part in the partition's stale tests.

Release 1.9
-----------

Release 1.9 mends two faults that release 1.8's test at the partition's
output stage brought, both with input that the interface manual allows:
after a quiet time or a stall, the results of fresh seeds were dropped as
earlier than a last result that had aged while the stream waited, and a
bound word was sent 218,756 ticks behind the mark. Both came from comparing
times `2**17` ticks or more apart. The RTL, the reference model and the
documents changed (specification, "Result order and lower bound"; interface
manual, "Result stream words", "Counters" and "Where requests meet"; design
review rows 72, 74 and 75), and all three builds were laid out again from
synthesis in the release run (`runs/release_1.9.rst`).

Changed since release 1.8:

- The partition's output stage keeps no time of the words that it has sent
  and compares none of them. The word in the output register is read against
  the mark at which it was first offered, as the merge ages it, and a word
  that ages in the skid entry is still dropped.
- New cases: `quiet_stall` in the top's runs, and `p_quiet_gap` and
  `p_stall_bound` in `make bench-extra`. `long_stall` expects the records
  after its stall again.
- The routed ECO routes the last markers of detailed routing again, with a
  diode at each gate pin over the router's antenna limit, for up to three
  rounds (`flow/route_markers.tcl`, specification, "Routed ECO"). The compact
  top needed one round for a short at the crossing of the channels.

Open in this release: the placed-cell goal of 16,737 is missed by all three
tops (16,923, 16,846 and 17,023); the partitions now meet theirs. The hand-off timing of the
product's and the 125 MHz tops is 23.7 and 16.6 ps off sign-off against its
10 ps bar, because the hand-off constraints name one reference register for
all three corners. The compact top's last short at the crossing of the
channels is routed again by the routed ECO (`flow/route_markers.tcl`). In
each build the strict antenna deck found no marker and every own check
failed its bad input; `make release` was not run, since every top has an
open item.

Release 1.8
-----------

Release 1.8 mends two faults after a long stall of the result stream or the
record bus, both with input that the interface manual allows: a bound word
held at a partition's output through the stall was sent after it, so that a
later result read as earlier than that bound over 18 bits, and the merge
dropped status words while `rec_ready` stayed low. Both came from words that
waited at a partition's result output without being aged. The RTL, the
reference model and the documents changed (specification, "Stale seeds and
results", "Result order and lower bound" and "Merge"; interface manual,
"Result stream words", "Counters" and "Where requests meet"; design review
rows 72 and 73), and all three builds were laid out again from synthesis in
the release run (`runs/release_1.8.rst`).

Changed since release 1.7:

- The partition's output stage loads every word against the last bound and
  result time that it loaded. A result that would leave earlier than the last
  result is dropped and counted, a word earlier than the last bound is
  preceded by a bound 2**17 - 1 ticks below it, a repeated bound is dropped,
  and a word that aged in the skid entry is dropped.
- The merge drops no status word. It takes no word behind a status word, and
  it ages the word offered at each partition port while it waits.
- New cases: `p_held_bound` in the partition's twelve sign-off runs, in place
  of `p_cluster`, which moves to `make bench-extra`, and `status_backlog` in
  the top's runs. `stall_status` now expects every status word, and
  `long_stall` no longer expects the results that follow the stall, which the
  partitions drop as earlier than their last result.
- The partition is synthesized at high effort with four tries, as the top is.
- The top's routed ECO sizes the top's side of every partition output path to
  its port budget, with no cell added (specification, "Routed ECO"). Without
  it the result group's top side took 4.977 ns (product) and 4.537 ns
  (compact outline) against its 4.400 ns.

Open in this release: the placed-cell goal of 37,970 is missed by the 125 MHz
partition (38,229), and that of 16,737 by the product's top (17,000) and the
125 MHz top (16,923), so those three levels give SIGNOFF OPEN and are not
signed off. The rows stand in `signoff/pending` with their causes. In each
build the strict antenna deck found no marker and every own check failed its
bad input; `make release` passed both compact levels and was not run on the
open ones.

Release 1.7
-----------

Release 1.7 is commit 5cfe6fe: the RTL of release 1.6 with the partitions of
that release byte for byte and the top laid out again in all three builds
(`runs/release_1.7.rst`). The top's placed cells now meet the goal of 16,737
in every build, and the project's own flat timing check passes on the
product and runs on the compact outline.

Changed since release 1.6:

- On global routes the top's setup repair changes only the cells of failing
  paths, since every path met there and the full repair had added some 225
  buffers.
- The top no longer puts a diode beside every partition pin. The router's
  antenna repair judges a net across a partition edge by the antenna figures
  of the abstract's pin, and after detailed routing the routed top is checked
  as sign-off checks it (OpenROAD's `check_antennas`), with a diode at each
  gate pin that it names. The router's own check had passed a Metal4 wire at a
  partition's `scan_in` pin that sign-off failed.
- The top's clock leaves gather their registers over up to 400 um (250 um
  before).
- The flat timing check reads the hand-off constraints, whose port budgets
  count from the top's own reference register, and names tie nets without
  parasitics instead of stopping on them. A driver whose only load is an
  output port now counts as loaded; a new self-test drops one net's
  parasitics and must stop the check.

Release 1.6
-----------

Release 1.6 mends four data faults at the ports: link words lost inside the
documented rates, wrong times and windows after every link was silent,
records out of order after a long stall of the result stream or the record
bus, and a rejoining link that gained an epoch. The RTL, the reference model
and the documents changed (specification, "Time base" to "Merge"; design
review rows 58 to 71), and all three builds were laid out again from
synthesis in the release run (`runs/release_1.6.rst`).

Changed since release 1.5:

- The dealer reuses a queue slot in the cycle in which it empties and no
  longer blocks the straw table for a mark; each partition writes its own
  mark tokens.
- A hit waits at its link FIFO while its link is four or more 2,048-tick
  blocks past the mark that all partitions hold; every link time moves
  forward from the mark, and the first link back after every link was silent
  moves the mark at once.
- Every seed takes its end rows at the mark word; seeds and results are
  dropped and counted once stale, and the merge ages its keys.
- New cases: `link_rate`, `silent_return`, `return_burst`, `rejoin_lag`,
  `long_stall` and `stall_status` in the top's runs, and `p_end_row_jump` and
  `p_long_stall` in `make bench-extra`, since the partition's twelve runs are
  full. The top is synthesized at high effort with four tries.

Open in this release, and closed in release 1.7: the top's placed cells stand
above the goal of 16,737 in all three builds (17,303, 16,879 and 16,906); the
product's flat hold misses at three link inputs by up to 11 ps at the fast
corner, where the top's own sign-off passes; the compact outline's flat timing
and port budget check cannot read four tie nets' parasitics. `make release`,
the strict antenna deck, the self-tests and the hand-off timing were not run
on these layouts. The ECO and release scripts of earlier releases stay as they
were; the functional ECO of release 1.2 runs only on release 1.1's sources
(commit 81e701a), outside the build and CI.

Release 1.5
-----------

Release 1.5 is commit 0af4753, whose flow is that of commit 7e4b40e with the
build comparison (`make compare-grades`) added. It adds the 125 MHz speed
grade for sectors whose front-end links run at 2.5 Gb/s: the same RTL,
outline, uplink clock, scan clocks, modes, edges and limits as release 1.3,
with the core clock at 8.000 ns as a goal of the grade's own sign-off
configurations (specification, "Speed grade of 125 MHz"). Release 1.3 stays
the product and release 1.4's compact outline stays buildable, both from the
same head. In the release run (`runs/release_1.5.rst`) the grade and the
product came from one clean checkout; the product passed the record check
against release 1.3's figures, and its final DEFs and netlists, and those of
the compact outline built from the same head, are byte for byte those of
release 1.4's run.

![125 MHz top-level layout, routed](doc/layout_ete_top_grade125.png)

Changed since release 1.4:

- `GRADE=125` builds in `build/grade125/` and signs off with
  `signoff/ete_part_125.toml` and `signoff/ete_top_125.toml`, which add the
  period goal of 8.0 ns, release 1.3's area and cell goals, release 1.3's
  power goals scaled by the clock and the workload run at 8.000 ns.
  `GRADE=125` with `OUTLINE=compact` stops with an error.
- `constraints/grade.tcl` holds each grade's core period and partition port
  budgets. The partition's constraints of every mode and the top's
  functional constraints read it, so no constraints file exists twice, and
  the product's synthesized netlist did not change.
- The grade splits only the partition's `scan_out` budget again (6.2 ns for
  6.3 ns), because release 1.3's partition missed there by 31 ps at
  8.000 ns and every other class of path kept room (`runs/grade_timing.rst`,
  design review rows 51 to 57).
- `make port-budgets` holds the partition's constraints, as the timer writes
  them back, to the grade's table; `make throughput` gives the sector's
  windows per ms at the grade's clock; CI places the grade's partition beside
  the other two.

Closed in this release: the grade, signed off at both levels in every mode at
8.000 ns with every own check, the release bars, the strict antenna deck and
the self-tests, and its views handed off (integration notes, "125 MHz
grade"). No RTL change was needed. Open: the items under "Open" stand for the
grade too, where they concern the product's RTL and flow. The grade's least
room is the partition's scan chain tail (+0.263 ns) and the top side of the
`hit_ready` budget (0.42 ns), whose drive-1 hold buffer at the partition's
port drives the band's wire; it was left to the repair.

Release 1.4
-----------

Release 1.4 is commit a4a0424, whose flow is that of commit 928a222 with
the outline comparison added. It adds the compact outline, a derivative
for a chip with less room: the same RTL, clocks, modes, edges, constraints,
port budgets and limits, in a die of 79.3% of release 1.3's (7,812,489 um2)
with partitions of 78.3% (1,601,607 um2), derived at a starting utilization
of 65% (specification, "Compact outline"). Release 1.3 stays the product and
builds from the same head by default. Both came from one clean checkout in
the release run (`runs/release_1.4.rst`): the compact outline with `make
signoff OUTLINE=compact SIGNOFF_FLAGS=--record`, and the product beside it,
whose sign-off passed the record check against release 1.3's figures. The
product's final DEFs and netlists came out byte for byte equal, and its GDS
files equal in content, to those of commit de6c1cd (release 1.3) built at
the same thread count in another clean clone on the same machine.

![Compact top-level layout, routed](doc/layout_ete_top_compact.png)

The compact layouts are drawn in `doc/layout_ete_top_compact.png`,
`doc/layout_ete_part_compact.png` and the two placed pictures
`doc/floorplan_ete_*_compact.png`, from the release run's build.

Changed since release 1.3:

- `OUTLINE=compact` builds in `build/compact/` with the settings of
  `flow/compact/` over the product's, and signs off with
  `signoff/ete_part_compact.toml` and `signoff/ete_top_compact.toml`, which
  add die area goals at 80% of release 1.3's and the compact top's feed points.
- `flow/outline.py` prints the outline that it derives at the settings'
  utilization. The floorplan and utilization checks hold each outline to its
  own starting figure, and CI places the compact partition beside the
  product's and holds it to the compact settings.
- The compact top keeps its grid's TopMetal1 straps out of the open parts of
  the vertical channel and the side margins, because a strap there closed
  every layer under it and the first global route overflowed
  (`runs/compact_outline.rst`, design review row 44). The product's grid is
  unchanged.
- The floorplan and grid scripts take every size from the settings or the
  database, and pictures and the views' self-test read a finished build
  without rebuilding a stage.

Closed in this release: the compact outline, signed off at both levels in
every mode with every own check, the release bars, the strict antenna deck
and the self-tests, and its views handed off (integration notes, "Compact
outline"). Open: the items under "Open" stand for both outlines, and three
belong to the compact outline alone. Its top's global route ended with 4
gcell edges short of free tracks in the vertical channel, beside a cluster
of repeaters that the repairs put there; detailed routing left no violation
and the channel at 0.42 of its tracks, but the floorplan did not reach the
bar of no overflow at global route (`runs/release_1.4.rst`). Its top's static drop
(0.439%) is 2.4 times the product's, because the rows of the vertical channel
are fed by the channel repair's straps; it is within the top's share of
2.0%. Its starting utilization of 65% departs from the 52% of the product on
purpose, since 52% cannot fit the smaller die (design review, row 48).

Release 1.3
-----------

Release 1.3 is commit de6c1cd, a full rebuild of both levels that recovers
power and cells and holds release 1.2's `LINK_TIMEOUT` floor in its own
sources. Its figures come from the release run on a clean clone of that
commit (`runs/release_1.3.rst`); later commits change documents only. The
outline, the clocks, the modes and every locked limit are release 1.1's, and
the power and cell goals stand in both sign-off configurations.

Changed since release 1.1:

- Registers that load under an enable in few cycles take their clock from a
  clock gate, one for each set of bits that load together, and lose their
  hold multiplexers: the radius file, the hit FIFO entries, the bucket tables
  and the status counters of each partition, and the link receivers' time
  and head registers, the arrival mark's link times and the deal ranges of
  the top (specification, "Clock gates"). A fresh review of the plan found
  five faults before the RTL changed (design review, rows 39 to 43), and
  `make gating-proof` proves the new RTL equal at every output to release
  1.1's synthesized netlist. Case `time_slots` catches the two mutants of the
  new time-slot gates.
- The flow keeps no buffers of the placer's own repair, repairs slew,
  capacitance and fanout only where a limit is broken, builds clock leaves
  over up to 250 um, shares the SRAMs' tie cells, pads hold only at the
  endpoints that miss their margin (0.1 ns at SRAM inputs, 0.075 ns in the
  partition and 0.06 ns in the top elsewhere; specification, "Hold margins"),
  and places the partition at a density of 0.70 (`runs/cell_recovery.rst`).
  The routed ECO stage pads only the endpoints that miss its margin.
- The outline is held at its RTL freeze figures by the flow's settings rather
  than derived from the synthesized area (`flow/outline.py`).
- The partition port budgets are fixed in the specification's table ("Port
  budgets"), and `make port-budgets` holds every rebuild of the top to them.
  The top's repairs keep every edge within 1.5 ns, so that a wire across the
  band keeps no drive-1 cell that takes a partition's budget.
- The scan inputs of the partition have no setup check in the functional
  and capture modes, where `scan_en` is low; `make scan-in-proof` proves that
  no register then reads them.
- `LINK_TIMEOUT` below 16 is stored as 16 by the RTL, the model counts a
  link timeout in the cycle the interface manual gives, and the merge no
  longer reads past its five top counters.
- The partition's timing views are written without the constraints' false
  paths, and the edge check times the models in OpenROAD, as sign-off does.
- `make power-breakdown` gives each signed-off layout's power by group and
  unit and its cells by class and unit (`runs/power_cells.rst`), and `make
  antenna-strict` runs the kit's antenna deck in its strict form.

Figures before and after. Before is release 1.1 (the release 1.2 run of
commit 81e701a, whose partition and release 1.1 top equal release 1.1's),
after is the release 1.3 run. Setup is at the slow corner and hold the worst
of the slow and fast corners, in every mode.

| figure | release 1.1, partition / top | release 1.3, partition / top | goal |
|---|---|---|---|
| power, workload, typical (mW) | 22.99 / 108.78 | 16.92 / 82.31 | at most 19.54 / 92.46 |
| placed cells | release goal: 10% below release 1.1 | partition 37,964 (goal 37,970), top 17,000 (goal 16,737): missed | partition 37,831, top 16,726 | partition 38,229: missed, top 16,923: missed | sign-off goals |
| cell area (um2) | 838,741 / 396,778 | 800,089 / 371,859 | |
| registers behind a clock gate | 65.3% / 52.1% | 78.5% / 63.0% | |
| clock network power (mW) | 7.00 / 5.23 | 5.27 / 4.53 | |
| setup slack, sign-off (ns) | +0.191 / +0.737 | +0.664 / +1.297 | |
| hold slack, sign-off (ns) | +0.033 / +0.037 | +0.022 / +0.055 | |
| static IR drop, worst rail | 0.0183% / 0.2059% | 0.0219% / 0.1798% | |
| hold buffers, share of cell area | 1.32% / 1.89% | 0.41% / 0.96% | |

Closed in this release: the power and cell recovery, the `LINK_TIMEOUT`
floor in the sources, the scan inputs' functional setup figure, the merge's
wire across the band, the merge's counter read, the routed ECO stage's hold
padding and the fixed port budgets.

Release 1.2
-----------

Release 1.2 is commit 81e701a. Its top is release 1.1's routed top with one
change made in the metal layers with its spare cells: a `LINK_TIMEOUT` below
16 is stored as 16, so a live link no longer leaves the arrival mark in an
ordinary gap between its words. The partitions are release 1.1's. In commit
81e701a the RTL, model, bench, case and documents of the change are patches in
`eco/link_timeout_floor/`, which `make` applies to a copy under `build/`, so
that release 1.1 builds exactly from that commit. There `make eco` builds the
ECO from the rebuilt release 1.1 top, `signoff/ete_top_eco1.toml` signs it
off, and `make views` gives release 1.2's top views in
`build/ete_top_eco1/views/`. Its figures come from the release run on a clean
clone of the commit (`runs/release_1.2.rst`). Commits ebb1882 and 4640993
change documents and comments and take unused code out of the plan script;
rebuilt with them, the plan and the ECO's DEF came out the same, byte for
byte. Commit bfd104e shares the count of the router's faults between the ECO's
routing and its final check. The interface manual and specification of release
1.2 are the patched copies in `build/ete_top_eco1/src/doc/` of that build.

| figure | release 1.1 top | release 1.2 top |
|---|---|---|
| sign-off | SIGNOFF PASS, three modes | SIGNOFF PASS, three modes, with `[frozen]` start release 1.1 |
| setup / hold slack (ns) | +0.737 / +0.037 | +0.736 / +0.037 |
| changed paths, setup slow / hold fast (ns) | +5.759 / +0.214 | +4.998 / +0.225 |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| spare cells used | | 11 in 5 groups; 54 groups untouched |
| nets routed again | | 38 (goal at most 38) |
| layers changed | | Via1 to Metal3 added and removed; Via3 to Metal5 lost shapes of 3 nets; TopVia1 and above unchanged |
| power, workload, typical (mW) | 108.78 | 108.78 |
| static IR drop, worst rail | 0.2059% | 0.2061% |

The new bench case fails on release 1.1's RTL and routed netlist and passes on
release 1.2's (`make eco-release-case` in commit 81e701a). A fresh review of
the ECO plan and the manual's new text found six faults, all in the manual,
and writing the case found a seventh; they are rows 32 to 38 of the design
review.

Closed in this release: the `LINK_TIMEOUT` floor, as a metal-only ECO with
its own sign-off, views and checks. Open: the three nets whose wires on Via3
to Metal5 the router could not keep, the spares' distance from the logic,
and the ECO's views, which were not timed against sign-off (below).

Release 1.1
-----------

Release 1.1 is commit e714d9b. Its figures come from the release run on a
clean clone of that commit (`runs/release_1.1.rst`). Later commits change
documents only.

Changed since release 1.0:

- The locked limits put a third mode, `capture`, beside `shift`. Capture
  (`scan_mode` 1, `scan_en` 0, both clocks at 40 ns) is signed off at both
  levels with its own SDC, and the hand-off views carry a capture SDC.
- Synthesis, layout, every repair, the views and sign-off read one revision
  of the restricted cell library, the kit's 0.1.4, at every corner
  (integration notes, Cell library).
- The partition models with which the top is built and signed off are
  written from the partition's hand-off parasitics, and `make
  check-edge-timing` holds the top's sign-off timing of every path across a
  partition edge to the flat timing of the same layouts within 60 ps
  (specification, "Edge timing"; `runs/edge_timing.rst`).
- The partition port budgets are taken from the routed top with the
  specification's margins (specification, "Port budgets"), and `make
  port-budgets` checks every layout against them. Part of the north-west
  partition's result bus is registered at the west margin's foot, which
  relieves the vertical channel (`runs/port_budgets.rst`).
- A routed ECO stage on each level repairs setup, hold, slew, capacitance
  and fanout under the margins that the specification derives ("Routed
  ECO"). In this release it found nothing to repair at either level.
  `runs/eco_stage.rst` shows it repairing hold with raised margins.
- Spare cells for metal-only fixes stand on a grid at both levels
  (specification and integration notes, "Spare cells").
- The channel use of the global route guides is printed as an estimate, and
  the routed channel report stays the check.
- Bench cases for close status requests and a packet cut by a core reset,
  the exhaustive search of the straw table bank budget (`make bank-model`),
  flat timing of capture and the kit's extra DRC rules, which came after
  release 1.0, are part of this release.

Figures before and after. Before is release 1.0 (run 3 of
`runs/signoff_clean.rst`, equal to run 5), after is the release 1.1 run.
Setup is at the slow corner and hold the worst of the slow and fast corners,
in every mode that each release signs off.

| figure | release 1.0, partition / top | release 1.1, partition / top |
|---|---|---|
| setup slack, sign-off (ns) | +1.237 / +1.148 | +0.191 / +0.737 |
| hold slack, sign-off (ns) | +0.056 / +0.077 | +0.033 / +0.037 |
| setup / hold slack, flat (ns) | +0.911 / +0.050 | +0.737 / +0.033 |
| placed cells | release goal: 10% below release 1.1 | partition 37,964 (goal 37,970), top 17,000 (goal 16,737): missed | partition 37,831, top 16,726 | partition 38,229: missed, top 16,923: missed | sign-off goals |
| cell area (um2) | 825,323 / 402,877 | 838,741 / 396,778 |
| power, workload, typical (mW) | 22.46 / 106.44 | 22.99 / 108.78 |
| static IR drop, worst rail | 0.0187% / 0.2036% | 0.0183% / 0.2059% |
| hold buffers, share of cell area | 0.99% / 1.65% | 1.32% / 1.89% |
| spare cells | none | 95 groups, 950 cells / 59 groups, 590 cells |

The partition's setup slack fell by about 1 ns because its worst path now
starts at a scan input in the functional mode, whose budget from the routed
top leaves 6.5 ns outside the partition where the starting share left
5.2 ns. The top's fell with the new partition models, the spare cells and a
new worst path in the merge (`runs/spare_cells.rst`), whose cause was not
traced. Hold at the partition's fast corner moved with the library revision.

Closed in this release: capture in sign-off, one library revision, the
partition models from the hand-off parasitics with the edge comparison, port
budgets from the routed top, the routed ECO stage, spare cells and the
channel estimate.

Release 1.0
-----------

Release 1.0 is commit 4b5e9b9. Its figures come from run 3
(commit 3d3a21b), whose layouts it shares, since later commits change tests
and documents only. The release run repeats `make signoff` on a clean clone of
that commit and then runs `make release`, the sign-off command with
`--release` at both levels; its record is `runs/release_1.0.rst`. Release 1.0
stays buildable from its commit.

Open
----

- The partition's worst setup path in the functional mode is a scan chain's
  last flop to its `scan_out` port (+0.664 ns in the release 1.3 run;
  +0.263 ns in the 125 MHz grade at 8.000 ns in the release 1.5 run), followed by the other chains'
  tails (up to +0.778 ns) and `hit_ready` (+1.130 ns). The top reads `scan_out` only in `shift`, but no
  exception and proof cover that port, so it stays timed in every mode, as
  do the top's own scan ports.
- The top's west margin is routed at 0.47 of its Metal4 tracks and the
  vertical channel at 0.40, against the limit of half (compact outline: 0.45
  and 0.42).
- The compact top's global route leaves gcell edges short of free tracks in
  the vertical channel, 7 in release 1.8 near (1,526.4, 820.8) um, beside
  repeater inverters and antenna cells that the repairs put into the
  channel's rows; detailed routing clears them (`runs/release_1.4.rst`).
  Spreading those repeaters was not tried.
- The product's grid keeps the channel repair's strap at 3,407.78 um in the
  east margin's open part (design review, row 46); the compact grid keeps its
  straps out of every open part. The product was left as signed off.
- The top's repairs bound every edge at 1.5 ns, and drive-1 cells still stand
  on long wires that keep ample slack, such as the merge's write data to the
  uplink FIFO's SRAM (`sg13g2_buf_1` driving 180 fF, +6.9 ns).
- The partition is timed with 10 fF at its outputs, and `hit_ready`'s last
  stage is a drive-1 hold buffer that drives the band's wire (0.900 ns in
  release 1.3's top). Neither port budget sees that delay; the flat slack
  through the group does (+0.665 ns in the 125 MHz grade), and `make
  port-budgets` fails on a negative one. The grade's top figure for
  `hit_ready` rose to 6.180 ns against its 6.6 ns budget.
- `make gating-proof` proves the gated RTL equal to release 1.1's netlist at
  every output, not register by register, because a status counter's data
  pin shows its value plus one while the reset holds it (`runs/clock_gates.rst`).
  The counters' saturation branch is not covered by any bench case.
- The SRAMs' power (0.03 mW in a partition) is an estimate that takes their
  enables as independent. With the enables taken as equal, the same tables
  give about 0.4 mW a partition (`runs/power_cells.rst`).
- In the sign-off run of commit e762257, mutants 9, 11, 22, 91, 93, 94, 100
  and 110 of the partition and 2, 4, 15, 29, 96, 100 and 103 of the top
  survive (`runs/mutants.rst`). Partition mutant 11 is caught by
  `p_stale_head` in `make bench-extra`, which the sign-off runs do not
  include. `runs/mutants.rst` gives the reasons for partition 9, 94 and 100
  and top 4, 29 and 100. Partition 22, 91, 93 and 110 and top 2, 15, 96 and
  103 have not been examined and have no case that catches them. `time_slots`
  caught the change of top mutant 15 before release 1.6.
- The hold slack at the partition's fast corner is +0.022 ns. The routed ECO
  stage repairs hold only under its margins of 0.020 ns in the partition and
  0.035 ns at the top, and pads only the endpoints under them.
- The block has 166,615 placed cells in all levels of the product against
  the plan's 83,000 (four partitions of 37,423 and a top of 16,923 in the
  release 1.9 run).
- `hit_ready`, `res_valid` and `res_ready` pass through gates in the top
  rather than starting and ending at registers. Their budgets are fixed in
  the specification ("Port budgets"), and `make port-budgets` holds every
  routed top to them. Without a bound on the top's repair edges, the result
  group's top side took 5.11 ns against its budget of 4.40 ns. The top's
  routed ECO now sizes the top's side of every partition output path to its
  budget, because with the merge's input logic of release 1.8 that side had
  reached 4.977 ns in the product while its flat slack was over 2 ns.
- Release 1.2's ECO changed Via3 to Metal5 by taking off the wires of three
  nets that gained a spare input (`runs/release_1.2.rst`), its spares sit up
  to 347 um from the farthest pin they join, and its top views were not timed
  against its sign-off run. The metal-only ECO stage last ran on release 1.2.
- The 60 ps of the edge comparison rests partly on an allowance of 2% for
  the stage across the edge, not on a bound (specification, "Edge timing").
  The check adds about 21 minutes to `make checks`.
- Neither level has metal fill, so both break the kit's density rules, which
  sign-off leaves out; the chip fills the outline (`runs/signoff_clean.rst`,
  `doc/integration.rst`).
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
  such a burst kills a top mutant.
- The reference model's flow of status words to the uplink FIFO, which
  decides which status requests merge into one sequence, is approximate: it
  moves one status word every two cycles and keeps a margin of 16 cycles
  around each request (`StatusFlow` in `model/ete_model.py`). Few cases send
  status requests while `rec_ready` is low or stall the result stream while
  a result goes stale (`status_backlog`, `stall_status`, `long_stall`,
  `quiet_stall` and `p_held_bound`).
- The order unit does not send a bound equal, over 18 bits, to the last one
  that it sent. After a stall of a whole turn of `2**18` ticks the next bound
  can equal the last one, and it then waits for the next mark word, which
  holds the merge for up to that long.
- A bound that the order unit makes while its oldest seed is stale already
  lies at the stale distance behind the mark, so if it waits in the skid
  entry it is dropped there, and the next mark word gives another.
- The reference model releases a result every two cycles in both of its
  timings, while the RTL takes about nine cycles a result after a stall, and
  the model's partition offers new bounds while the merge takes none of its
  words. The stall cases allow for both by their margins and by results that
  may be dropped.
- A partition takes at most 13 hits and partition words in any 16 cycles
  (interface manual, Link words). No top case deals one partition more than
  12 such words in any 16 cycles, so no case reaches that rate.

RTL freeze
----------

The RTL was frozen at commit `6568fee` with the outline of 3,438.24 x
2,865.24 um. It changed after sign-off for rows 26 and 27 of the design
review and for the review of those changes (commits ca0d22f, f5b376b and
e719b0a). Each change was rebuilt from synthesis, with equivalence, crossings
and the layout run again, and the outline that the flow derives came out
unchanged. Release 1.3 changed the RTL again (clock gates, the
`LINK_TIMEOUT` floor and the merge's counter read, design review rows 32 to
43) and was rebuilt from synthesis, with the outline held at its freeze
figures by the flow's settings (`flow/ete_part.tcl`, `flow/ete_top.tcl`).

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
check. Beside them it places the compact outline's partition and the
125 MHz grade's through detailed placement and runs their early sign-off and
their floorplan and scan checks against their own settings and constraints. `make bench-extra` runs the
partition cases beyond sign-off's twelve runs.
The benches, the models and the layout
parts run side by side. On a
clean clone with an empty HOME it passed in 589 s on commit c49cd63, with a
sign-off run going on beside it, in 673 s on commit 81e701a, in 590 s on
commit de6c1cd, release 1.3, with a sign-off run beside it, and in 550 s on
commit a4a0424, release 1.4, with its release runs beside it, and in 777 s on
commit 0af4753, release 1.5, with its release runs beside it, and in 959 s on
commit 80c5b1f, release 1.9, with the release run's later steps beside it,
and in 870 s on commit b59cb02, with the partition mutants judged.

`make signoff` rebuilds every level from a clean checkout to GDS, builds the
hand-off views (`make views`, in `build/LEVEL/views/`), and runs the sign-off
command at each level and the project's own checks: `make checks` (scan
shift, four-state simulation, flat timing, the paths across the partition
edges against the partition models, clock insertion and skew, channels, hold
buffers, utilization, grid electromigration and withdrawn cells), `make port-budgets` (the specification's partition port budgets in the
constraints and against the routed top, with the flat slack through every
partition port), `make scan-in-proof` (the equivalence proof that no
register reads `scan_in` while `scan_en` is low, the reason for the
partition's setup exception on `scan_in` in the functional and capture
modes), `make
handoff-timing` (timing from the views alone against sign-off), `make
fifo-model` (the FIFO handshake models), `make
bank-model` and `make throughput` (the sector's windows per ms at the
grade's clock, from the workload run's cycle count). `make
checks-selftest` shows each check failing on a bad input.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `make release` runs
the release bars of both levels on the build that `make signoff` left.
`make cases` regenerates the test cases in `tests/cases/` from the reference
model, `make unit-cells` counts each synthesized netlist's cells by
block, and `make cell-classes` counts the placed cells of each layout stage by
the step that made them. `make power-breakdown` gives each signed-off
layout's power by group and unit and its cells by class and unit, `make
gating-proof` proves the RTL's clock gates equal at every output to release
1.1's synthesized netlist, and `make antenna-strict` runs the kit's antenna
deck in its strict form on both GDS files (about 23 minutes). `doc/integration.rst` is the reference for chip integration.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. It is never committed.

The make variable `OUTLINE` chooses the outline. Its default, `product`,
builds release 1.3's outline in `build/`, and `OUTLINE=compact` builds the
compact outline of release 1.4 in `build/compact/`, with the settings of
`flow/compact/` read after the product's and the sign-off configurations
`signoff/ete_part_compact.toml` and `signoff/ete_top_compact.toml`. Every
target above takes it, for example `make signoff OUTLINE=compact`, and the
two outlines can be built side by side from one checkout. `make
compare-outlines` prints the figures of both finished builds side by side.
The make variable `GRADE` chooses the speed grade: 115 (the default) or 125,
which builds the 125 MHz grade on the product's outline in `build/grade125/`
and signs it off with `signoff/ete_part_125.toml` and
`signoff/ete_top_125.toml`; `constraints/grade.tcl` gives each grade's period
and partition port budgets. `GRADE=125` takes every target above but
`OUTLINE=compact`, and `make compare-grades` prints the grade beside the
product.
Pictures (`make doc-pictures`) and the analyses read a finished build and
rebuild none of its stages, whose hashes hold the layout's thread count.

An earlier release is built from its own commit, in a clean checkout, with
that commit's `make signoff` and then `make release`. Commit e714d9b builds
release 1.1. Commit 81e701a builds release 1.2: its `make signoff` rebuilds
release 1.1 and then makes, signs off and checks the ECO on release 1.1's
routed top.

```
git clone <repository> ete-1.2
cd ete-1.2
git checkout 81e701a
ln -s /var/cache/ete-1.2-build build
make signoff
make release
```

Tools
-----

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and
route, simulation and equivalence run through the make variables of
`tools/tools.mk`; `tools/README.rst` names the tools, their versions and the
step each one runs. OpenROAD extracts the hand-off parasitics and draws the
placement pictures, OpenSTA times the hand-off views, and KLayout reads the
GDS and draws the routed pictures.
