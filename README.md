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

Figures come from the whole sign-off runs of the routed build
(`runs/signoff_first.rst`, `runs/signoff.csv`), the project's own checks on
the same layouts (`make checks`, `build/checks/summary.txt`) and the bench
run under the sign-off command (`make bench`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 115 MHz (8.695 ns) | partition +1.237 ns, top +1.414 ns; flat +1.218 ns | sign-off; `make checks` (flat timing) |
| hold at slow and fast | no negative slack | partition +0.056 ns, top +0.060 ns; flat +0.051 ns | sign-off; flat timing |
| throughput | at least 1.2 M windows/s (1,200 per ms) | 1,467 windows per ms at LANES = 7 | bench, workload run |
| core insertion delay | at most 6.0 ns from the pad | 3.431 ns (slow), flat | `make checks` (clock tree) |
| skew | within 0.7 ns per domain | core 0.397 ns, uplink 0.023 ns (slow), flat | `make checks` (clock tree) |
| plain channels | at most 40 um | 39.84 um vertical, 37.80 um horizontal | `make checks` (channels) |
| channel tracks | at most half, per direction | at most 0.48 (vertical channel, Metal4) | `runs/first_route.rst` |
| hold buffers | under 8% of cell area | 0.99% partition, 1.72% top | `make checks` (hold buffers) |
| static IR drop | 1.0% partition, 2.0% top | 0.018% partition, 0.205% top (grid fed at its pins) | sign-off |
| DC electromigration | within the kit's limits | worst segment 19.5% of its limit (top, Metal1 rail), 8.3% in the partition | `make checks` (grid EM) |
| withdrawn cells | none in any final netlist or GDS | none in either level | `make checks` (withdrawn) |
| scan | full scan, 18 chains | every flop on a chain, all chains shift | `make checks` (scan shift) |
| SRAMs | 11 | 11 (2 in each partition, 3 in the top) | synthesis |
| placed cells | about 83,000 | 183,534 placed (4 x 41,260 + 18,494); 137,561 at synthesis | `runs/first_synthesis.rst` |

Both levels gave SIGNOFF PASS in whole runs of the sign-off command on the
routed build of the frozen RTL (28 checks at the partition, 30 at the top,
the top's levels check on the partition's passing run), and the project's
own checks all pass on the same layouts (`runs/signoff_first.rst`). The
build was made stage by stage and not by one `make signoff` from a clean
checkout, which remains to be run. The one open item in `signoff/pending`
is the planned cell count. The cell
count misses the planned 83,000 by a wide margin: the window buffers, the
seed queue and the lanes' radius multiplexers make each partition about 1.7
times its estimate, and no `LANES` setting comes near the plan.

RTL freeze
----------

The RTL is frozen at commit `6568fee` (the last change to `rtl/`). Later
changes to the RTL come as ECO patches in `eco/`. At the 52% starting
utilization the die outline is 3,438.24 x 2,865.24 um (1.2:1), with
partitions of 1,659.36 x 1,232.28 um, as `doc/specification.rst` derives.


Building and testing
--------------------

The test command is `make ci` (`.ci/run` calls it). It runs both testbenches
under the sign-off command (`signoff run ... --only lock,design,bench`), the
partition flow through detailed placement, the equivalence proof of that
netlist against the RTL, the early sign-off run at both levels, the
withdrawn-cell check with its self-test, and the floorplan and scan check.

`make signoff` rebuilds every level from a clean checkout to GDS and runs
the sign-off command and the project's own checks (`make checks`: scan
shift, four-state simulation, flat timing, clock insertion and skew,
channels, hold buffers, utilization, grid electromigration and withdrawn
cells; `make checks-selftest` shows each of them failing on a bad input). `make cases` regenerates
the test cases in `tests/cases/` from the reference model.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. It is never committed.

Tools
-----

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, place and
route, simulation and equivalence run through the make variables of
`tools/tools.mk`; `tools/README.rst` names the tools, their versions and the
step each one runs. OpenROAD draws the layout pictures, and KLayout reads the
GDS.
