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

![Top-level layout](doc/floorplan_ete_top.png)

The specification (`doc/specification.rst`), the interface manual
(`doc/interface.rst`) and the design review (`doc/design_review.rst`) are in
`doc/`. Run records are in `runs/`.

Targets and results
-------------------

| target | limit | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.752 ns setup slack after placement, ideal clocks | `runs/first_placement.rst` |
| throughput | at least 1.2 M windows/s (1,200 per ms) | 1,467 windows per ms at LANES = 7 | `make bench`, workload run |
| SRAMs | 11 | 11 (2 in each partition, 3 in the top) | synthesis |
| placed cells | about 83,000 | 137,561 at synthesis (4 x 31,244 + 12,585) | `runs/first_synthesis.rst` |
| plain channels | at most 40 um | 39.84 um vertical, 37.80 um horizontal | floorplan check |
| withdrawn cells | none in any final netlist or GDS | none in either synthesized netlist or the placed partition | `make ci` |
| setup and hold, slow and fast, 5% OCV | no negative slack | not measured on a routed layout yet | |
| insertion delay, skew | 6.0 ns, 0.7 ns a domain | not measured yet | |
| hold buffers | under 8% of cell area | not measured yet | |
| static IR drop | 1.0% partition, 2.0% top | not measured yet | |

RTL freeze
----------

The RTL is frozen at commit `6568fee` (the last change to `rtl/`). Later
changes to the RTL come as ECO patches in `eco/`. At the 52% starting
utilization the die outline is 3,438.24 x 2,865.24 um (1.2:1), with
partitions of 1,659.36 x 1,232.28 um, as `doc/specification.rst` derives.

The design is not signed off. Every check that does not pass yet stands in
`signoff/pending` with its reason.

Building and testing
--------------------

The test command is `make ci` (`.ci/run` calls it). It runs both testbenches
under the sign-off command (`signoff run ... --only lock,design,bench`), the
partition flow through detailed placement, the equivalence proof of that
netlist against the RTL, the early sign-off run at both levels, the
withdrawn-cell check with its self-test, and the floorplan and scan check.

`make signoff` rebuilds every level from a clean checkout to GDS and runs
the sign-off command and the project's own checks. `make cases` regenerates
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
