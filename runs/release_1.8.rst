Release 1.8
===========

Release 1.8 mends two faults that were shown at the ports of release 1.7 with
input that the documents allow, both after a long stall of the result stream
or the record bus, and lays the mended RTL out again in all three builds: the
product, the compact outline and the 125 MHz grade. The layouts and sign-off
figures below come from the release run on clean clones of commit 23acb06,
each with the locked limits beside it.

Faults and cases
----------------

Both faults have one cause. A word that waits at a partition's result output
while ``res_ready`` is low was not aged: neither the output register nor its
skid entry, and the merge did not age the word offered at its input.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - release 1.7 RTL (38c8303)
   * - a bound held at the partition's output through a 20,000-cycle stall is
       sent after it, and a later result reads as earlier than it over 18 bits
     - ``p_held_bound`` (partition)
     - ``result time 114028 is earlier than the bound 120704 sent before it``
       (3 errors)
   * - status words dropped at the merge heads while ``rec_ready`` stays low
       through 18 status requests
     - ``status_backlog`` (top, with ``config``, ``pacing`` and
       ``status_pair``)
     - ``status word 8000002d: source 0 sent counter 0, expected counter 6``
       (54 errors, cut sequences)

Both cases pass on the mended RTL (dde3e60). The failures above come from the
present bench and cases run on the RTL files of 38c8303 with
``scripts/bench_cases.py``. ``p_held_bound`` takes ``p_cluster``'s place among
the partition's twelve sign-off runs, because it alone kills the mutants of
the output stage, and ``p_cluster`` runs in ``make bench-extra``.

The mends:

- The partition's output stage loads each word against the last bound and
  result time that it loaded. A result that reads as earlier than the last
  result is dropped and counted in counter 4, together with its second word.
  A bound or result that reads as earlier than the last bound is preceded by
  a bound 2**17 - 1 ticks below it, a bound equal to the last is dropped, and
  a bound or result word that aged in the skid entry is dropped. The last
  result time is forgotten once it ages while the stream flows, and kept if
  it ages while the word waits.
- The merge drops no status word. It takes no word behind a status word, so
  such words wait at the partition's port, where the merge ages the offered
  word on a registered copy of its time. A result that aged there is dropped
  as stale, and a bound that aged there makes the partition's key old until a
  newer word replaces it.

Two existing cases changed their expectation. ``stall_status`` now expects
every status word of its request, which release 1.7 dropped at an old bound.
In ``long_stall`` the results after the stall lie 2**17 to 2**18 ticks after
the last result that each partition sent before it, which went stale in the
output register, so the partitions drop them as earlier by the 18-bit rule
and the case no longer expects them. Every other case regenerates byte for
byte from ``model/gen_cases.py``.

Placed cells
------------

The mends add 517 synthesized cells to the partition (30,045 to 30,562 at
115 MHz) and 191 to the top (12,200 to 12,391). A first run on clean clones of
commit 2fa3f3c, with the partition synthesized at medium effort as before,
placed:

.. list-table::
   :header-rows: 1

   * - placed cells, partition / top
     - product
     - compact
     - 125 MHz
   * - goal
     - 37,970 / 16,737
     - 37,970 / 16,737
     - 37,970 / 16,737
   * - release 1.7
     - 37,553 / 16,633
     - 37,483 / 16,463
     - 37,224 / 16,617
   * - medium-effort partition (2fa3f3c)
     - 37,753 / 16,847
     - 38,240 / 16,659
     - 38,229 / 16,923
   * - high-effort partition, four tries (366bbac and 23acb06, release)
     - 37,964 / 17,000
     - 37,831 / 16,726
     - 38,229 / 16,923

The partition is now synthesized at high effort with four tries, as the top
has been since release 1.6. The 115 MHz netlist falls to 30,001 cells, which
brings the compact partition within the goal and leaves the product's within
it. The 125 MHz netlist has 30,605 cells at either effort, and its layout is
unchanged. The product's top rose by 153 cells beside
the new partition views, 120 of them buffers that the global-route repair put
on 120 nets for a single slew miss (the 125 MHz top: 133 for one). The
partition at 125 MHz and the product and 125 MHz tops stay above the goal and
are listed in ``signoff/pending``. Their cells by class, from
``make cell-classes``:

.. code-block:: text

   class                    product             compact             125 MHz
                          partition       top partition       top partition       top
   synthesized               28,305    11,799    28,413    11,814    28,974    11,806
   remapped gates               387        53       232        25       162        72
   rebuffer and split         1,675       985     1,903       939     1,980     1,102
   fanout, slew and cap       4,114     1,770     3,959     1,637     3,950     1,637
   port buffers                  83       156        83       158        83       158
   scan buffers                   4         2         4         2         4         2
   hold buffers                 375       389       399       271       326       287
   clock leaf buffers         1,407       627     1,269       636     1,246       626
   clock tree, other            392       246       338       227       352       247
   spares                       950       570       960       610       880       580
   ties                         272       374       271       375       272       376
   diodes                         0        29         0        32         0        30
   placed cells              37,964    17,000    37,831    16,726    38,229    16,923

Port budgets
------------

A first release run on clean clones of commit 366bbac ran ``make signoff
SIGNOFF_FLAGS=--record`` in all three builds, with every layout stage from
synthesis. Sign-off gave the verdicts of the release run below, and the ten
own checks passed, but ``make port-budgets`` failed the result group in the
product and the compact outline:

.. code-block:: text

   port_budgets func slow_1p08V_125C: FAIL, result setup budget 4.400 ns leaves -0.577 ns at u_part2/res_valid    (product)
   port_budgets func slow_1p08V_125C: FAIL, result setup budget 4.400 ns leaves -0.137 ns at u_part2/res_valid    (compact)
   port_budget func slow_1p08V_125C result: output, setup 4.036 ns against 4.400 (0.364 left, u_part3/res_valid)  (125 MHz)

In both failing builds the worst path runs from the partition's ``res_valid``
register across the band to the merge's ``res_ready`` register of that
partition. Its flat slack is +2.007 ns (product) and +2.112 ns (compact), but
the top's side takes 4.977 and 4.537 ns against the 4.400 ns that the
specification's table leaves it. In the product the path crosses the band in
a buffer and two inverters and then passes a ``sg13g2_nand2_1`` (0.664 ns), a
``sg13g2_inv_1`` that drives the accepted-word net to the input's registers
and clock gates (0.938 ns) and three more gates to the register. The merge's
new status test hangs on that net, and the top's repairs size by slack alone,
so the drive-1 cells stayed.

The top's routed ECO now holds the top's side of every partition output path
to its budget (commit 23acb06, specification, "Routed ECO"). It sets each
output's arc in the partition's view to the delay at which the output
arrives as late as its budget allows and resizes cells, adding none, until
the ECO's setup margin of 0.110 ns is kept. Its own count of the worst such
slack, against the port budget check's:

.. list-table::
   :header-rows: 1

   * - result group, worst output
     - product
     - compact
     - 125 MHz
   * - ECO's count before (366bbac layout)
     - -0.625 ns
     - -0.172 ns
     - +0.320 ns
   * - port budget check before (366bbac layout)
     - -0.577 ns
     - -0.137 ns
     - +0.364 ns
   * - ECO's count after sizing
     - +0.116 ns (2 cells resized)
     - +0.146 ns (2 cells resized)
     - no repair
   * - port budget check after (release run)
     - +0.209 ns (worst now ``u_part3/res_valid``)
     - +0.176 ns
     - +0.364 ns

Release run
-----------

On three clean clones of commit 23acb06, side by side at four layout threads:
``make signoff SIGNOFF_FLAGS=--record``, with ``OUTLINE=compact`` and with
``GRADE=125``. Every stage ran from synthesis. The partitions' final DEFs and
the 125 MHz top's are byte for byte those of the first run at 366bbac; the
product's and compact tops differ by the ECO's resized cells. The verdicts:

.. code-block:: text

   SIGNOFF PASS ete_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ete_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ete_part_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ete_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ete_part_125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ete_top_125 (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

Each OPEN verdict is the placed-cell goal of ``signoff/pending`` alone, and
the 125 MHz top's level check of its open partition. Every other step of
``make signoff`` passed in all three builds: the ten own checks, the port
budgets in every mode and corner, the throughput, the scan input proof, the
hand-off timing and the FIFO and bank models.

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - compact
     - 125 MHz
   * - setup, partition / top
     - +0.731 / +1.017 ns
     - +0.680 / +0.878 ns
     - +0.217 / +0.601 ns at 8.000 ns
   * - hold, partition / top
     - +0.034 / +0.034 ns
     - +0.033 / +0.062 ns
     - +0.031 / +0.039 ns
   * - power, partition / top
     - 17.27 / 84.24 mW
     - 17.01 / 82.97 mW
     - 18.77 / 91.42 mW
   * - placed cells, partition / top
     - 37,964 / 17,000
     - 37,831 / 16,726
     - 38,229 / 16,923
   * - flat timing, worst setup (slow) / hold
     - +1.017 / +0.035 ns
     - +0.868 / +0.034 ns
     - +0.583 / +0.031 ns
   * - core insertion / skew, slow
     - 3.491 / 0.309 ns
     - 3.305 / 0.219 ns
     - 3.471 / 0.260 ns
   * - hold buffers, partition / top
     - 0.50% / 1.18%
     - 0.54% / 0.86%
     - 0.46% / 0.84%
   * - result group, budget left
     - 0.209 ns
     - 0.176 ns
     - 0.364 ns
   * - edge timing, within 60 ps
     - 15.9 ps
     - 10.1 ps
     - 10.9 ps
   * - hand-off timing, within 10 ps
     - 1.5 ps
     - 3.3 ps
     - 2.9 ps
   * - throughput, windows per ms
     - 1,467
     - 1,467
     - 1,594 at 125 MHz

Mutants are as in release 1.7 (partition 27 of 30 and 15 of 20, top 26 of 30
and 17 of 20). The routed tops needed no diode from the sign-off antenna
check in any build. The compact top's global route ended with 7 gcell edges
short of free tracks near (1526.4, 820.8) um (4 in release 1.7); detailed
routing left no violation. CI (``.ci/run``) passed on a clean clone of
23acb06 with an empty home folder.

In each clone ``make antenna-strict`` then found no marker at either level,
``make checks-selftest`` saw every check fail on its bad input, and ``make
power-breakdown``, ``cell-classes`` and ``doc-pictures`` ran without
redoing a layout stage. ``make release OUTLINE=compact`` gave SIGNOFF PASS at
both compact levels (30 and 31 passed). The release bars were not run on the
product or the 125 MHz grade, because their open levels fail them by
definition.

Unchecked and open
------------------

- The placed-cell goals of the 125 MHz partition (38,229 against 37,970),
  the product's top (17,000 against 16,737) and the 125 MHz top (16,923) are
  missed, so those levels are SIGNOFF OPEN and not signed off. One attempt
  was made (synthesis of the partition at high effort with four tries), and
  release 1.6's attempts at the top (densities, a slew bound, area
  reductions) were not repeated. Not tried: repairing only the nets that
  break a limit when the global-route repair finds one slew miss, which
  buffered 120 and 133 nets in the two tops.
- ``make release`` ran only on the compact outline. The product's top and
  both 125 MHz levels have open items, which the release bars refuse.
- The ECO's count of the result group's budget slack lay 0.035 to 0.048 ns
  on the safe side of the port budget check's flat figure in these layouts
  (table above, before the repair); no bound on that difference is known.
- The compact top's global route ends with 7 gcell edges short of free
  tracks, as such edges have stood since release 1.4.
- The reference model's status-word flow is approximate (README, Open).
- The first release run's check figures come from clones whose ``make
  signoff`` stopped at the port budget check; the steps after it were run by
  hand there, and that run's top hand-off timing of the product did not
  finish.
