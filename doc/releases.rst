Release history
===============

The tone mapper ``ltm`` is released as two databases. The frozen database is
the signed-off layout on the installed kit. The ECO database is the same
layout after the late kit release, made by an ECO on a copy of the frozen
database (the specification's section "Late kit release"). A chip on the late
kit release uses the ECO database, and a chip on the installed kit uses the
frozen one.

Release 1.1
-----------

Release 1.1 is commit 3aa12a9, the commit whose message begins "Release
1.1". It is the area-recovered block, with 98,993 cells at synthesis and a
die of 453.33 x 152.55 um (69,155 um2). Release 1.0.1 had 107,522 cells and
a die of 461.43 x 155.25 um. Both cell counts are the sign-off command's.

Runs and verdicts
~~~~~~~~~~~~~~~~~

The figures of release 1.1 come from the closure run closure-1.1, made on
e0767f8 with one make call::

    make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_ARGS=--record

The files of e0767f8 are those of the release commit apart from documents,
tables and records.

The release run release-1.1 was made on a clean clone of the release commit
(3aa12a9), with an empty build folder and the locked limits beside it, in
one make call::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6 THREADS=8

It rebuilt both databases from the RTL in 108 minutes, and every figure it
gave equals the one of closure-1.1. A first start of the release run was
cut off by a machine shutdown and is not counted (the document "Runs",
record release-1.1). The two runs printed these verdicts:

.. list-table::
   :header-rows: 1

   * - Database
     - closure-1.1 (e0767f8)
     - release-1.1 (3aa12a9, release bars)
   * - Frozen (signoff/ltm.toml)
     - SIGNOFF PASS, 29 checks passed, not applicable: frozen, antenna,
       levels, faults, record
     - SIGNOFF PASS, 30 checks passed (the record check with all 18
       figures), not applicable: frozen, antenna, levels, faults
   * - ECO (signoff/ltm_eco.toml)
     - SIGNOFF OPEN, 28 checks passed, open: frozen and goals
     - SIGNOFF FAIL, 29 checks passed, failed: frozen and goals
   * - Own checks, frozen (layout, skew, four-state reset, scan shift)
     - all passed
     - all passed
   * - Own checks, ECO (late kit capacitance, ECO against the frozen
       layout, layout, skew, scan shift)
     - all passed
     - all passed, flow/check_eco.py among them

Release 1.1 is signed off for the frozen database. The ECO database is open
only on a fault of the sign-off command, and its stand-in passed.

The open ECO database
~~~~~~~~~~~~~~~~~~~~~

The late kit ECO met timing, slew and capacitance at the late corners
without a change. The ECO database therefore holds the frozen layout, and
its DEF equals the frozen DEF byte for byte. The sign-off command's frozen
check cannot judge an ECO that changes nothing. It stops with "frozen.start
is the final layout itself", and the goal eco_changed_pct, which that check
measures, gets no figure. Both are listed in tb/pending as faults of the
command, in the two rows whose reasons begin with 'tool:'.

In closure-1.1 the two items read open. The release bars let nothing stand
open, so in release-1.1 the same two items failed, and under the release
bars the ECO configuration cannot read SIGNOFF PASS. The stand-in,
flow/check_eco.py, passed in both runs. It found 0 of 274,510 instances
changed, the outline, pins, macros and power grid as frozen, and no
withdrawn cell.

Moving from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~

A chip that took release 1.0.1 must place the block again, because the
outline, the east edge and the pin positions along both edges moved. The
integration guide of release 1.1 (commit 3aa12a9, section "Moving from
release 1.0.1") gives the old and the new outline and where the pin tables
changed.

Targets
~~~~~~~

Release 1.1's figures come from closure-1.1 (e0767f8) and equal those of its
release run release-1.1 (3aa12a9). Release 1.0.1's figures come from
release-1.0.1 (2097d03). A row that names another run takes its figure from
that record of the document "Runs". Both ECO databases are measured at the
late corners.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 1.0.1, frozen and ECO
     - Release 1.1, frozen
     - Release 1.1, ECO (late kit)
     - Status
   * - 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty
     - setup at SS, TT, FF: +52.3, +182.0, +250.6 ps; ECO +48.0, +178.4,
       +248.6 ps
     - +51.0, +194.0, +266.2 ps
     - +48.1, +192.3, +263.8 ps
     - met
   * - Hold at every corner, 8 ps uncertainty, at least 8 ps at FF (aim
       10 ps) for hand-over
     - hold at FF, TT, SS: +2.4, +6.6, +6.1 ps; ECO +6.7, +11.3, +13.8 ps
     - +9.4, +14.7, +20.2 ps
     - +10.2, +14.1, +19.5 ps
     - met; frozen FF 0.6 ps below the aim (section "Hold gap between the
       router's extraction and the sign-off's")
   * - Throughput: 256 cycles per 512-pixel line
     - line_cycles 256 (bench run test=workload)
     - line_cycles 256
     - the same RTL and bench
     - met
   * - About 50,000 cells (the specification's ceiling: 100,000)
     - 107,522 cells at synthesis; 136,988 placed (ECO 137,218)
     - 98,993 cells at synthesis (goal at most 102,600), 26,535 registers;
       125,431 placed
     - the frozen layout
     - missed against the plan; the specification's section "Size" splits
       the count by unit
   * - Outline at 52% starting utilization, 3:1
     - 461.43 x 155.25 um, 71,637 um2 (goal of that commit 70,900 to 72,400)
     - 453.33 x 152.55 um, 69,155 um2 (goal 68,450 to 69,850), 52.0% at the
       floorplan
     - the same outline
     - met
   * - Pins west and east only
     - flow/check_floorplan.py on the routed design
     - 86 signal pins, output stream and scan outputs east, the rest west
     - pins as frozen (flow/check_eco.py)
     - met
   * - 8 scan chains within 5%
     - 3,496 to 3,497 flops a chain
     - 3,316 to 3,317 flops a chain; the shift simulation passes on the
       final netlist
     - chains as frozen; the shift simulation passes on the ECO netlist
     - met
   * - SLVT at most 28% of cells
     - 12.0%
     - 8.1%
     - 8.1%
     - met
   * - Signals on M1 to M7, grid on M8 and M9
     - signals on M2 to M7
     - signals on M2 to M7; the routing check passes
     - the frozen layout
     - met
   * - Skew within 80 ps over the outline, macros 15 to 25 ps ahead at FF
     - 69.0 ps at SS, 44.3 ps at FF, leads 15.4 to 20.8 ps; ECO 70.7, 45.1,
       15.7 to 21.2 ps
     - 59.8 ps at SS, 45.3 ps at FF, leads 16.3 to 23.5 ps
     - 60.5 ps at SS, 46.7 ps at FF, leads 16.9 to 23.6 ps
     - met
   * - Static IR drop at most 3% per rail
     - VDD 1.90%, VSS 2.09%; ECO 1.93%, 2.13%
     - VDD 1.65%, VSS 1.62%
     - VDD 1.65%, VSS 1.62%
     - met
   * - Power (estimate, bench run test=workload at TT)
     - 172.17 mW; ECO 172.95 mW
     - 166.34 mW
     - 167.02 mW
     - no limit
   * - No withdrawn cell (late kit release)
     - none in the routed netlist; ECO none in DEF, netlist or GDS
     - none in the final netlist
     - none in the DEF, netlist or GDS (flow/check_eco.py)
     - met
   * - ECO changes at most 5% of instances, outline, pins, macros and grid
       kept
     - ECO 2,559 of 137,218 cells (1.86%)
     - not applicable
     - 0 of 274,510 instances (flow/check_eco.py); the sign-off's frozen
       check cannot run on an unchanged layout
     - met by the stand-in; open in the sign-off (tb/pending)
   * - DRC and LVS
     - LVS passes; no judged DRC marker on 151 of 752 windows, 463 of 752
       with eight further draws (drc-draws)
     - LVS passes (0 opens in 132,661 nets); no judged DRC marker on 148 of
       736 windows, 424 of 736 with six further draws (drc-draws-1.1)
     - LVS passes; the same DEF as frozen
     - met on the windows checked

Area recovery
~~~~~~~~~~~~~

Release 1.0.1 synthesizes to 107,538 cells as ``make unit-sizes`` counts
them, twice the plan. An analysis of its netlist below the units (run
area-analysis, the specification's section "Area recovery") ranked the changes that keep every port, clock, mode and macro. Two of them
were made. Each was reviewed, and each is bit- and cycle-exact under the
locked testbench:

- One level-0 blend forms the output-time remap of the two weighted streams
  for all slices (10237fa).
- One level-0 weight after the last slice weights their expands (550a3b2).

The analysis counts 10,809 cells (10.1%) recoverable in all, of which these
two changes give 8,529 as measured. The shared level 1 to 3 filter of the
statement of work would save about 1,350 cells at K = 6 and was not made.
The outline follows the smaller netlist at the same 52% starting
utilization, and the specification's die area goal is now 68,450 to 69,850
um2.

Hold gap between the router's extraction and the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the smaller layout the router's own extraction read the worst hold path
at FF 6.9 ps above the sign-off, +10.3 against +3.4 ps (runs recovery-3 and
hold-gap). It gave the deep clock branches of the level-0 blend up to
10.9 ps less delay. Both ECOs now extract the routed layout as the sign-off
does, with flow/extract.tcl, which writes the sign-off's SPEF byte for byte,
and judge hold on that reading. The frozen ECO then added hold buffers until
hold read +10.2 ps at FF. The sign-off reads +9.4 ps on the frozen database
and +10.2 ps on the ECO database (closure-1.1).

Release 1.0.1
-------------

Release 1.0.1 is commit 2097d03, and its figures come from the run
release-1.0.1. One make call on a clean clone of 2097d03, with an empty
build folder and the locked limits of that commit beside it, rebuilt both
databases from the RTL and signed off both configurations under the release
bars::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6 THREADS=8

.. list-table::
   :header-rows: 1

   * - Database
     - release-1.0.1 (2097d03, release bars)
   * - Frozen (signoff/ltm.toml)
     - SIGNOFF PASS, 30 checks passed
   * - ECO (signoff/ltm_eco.toml)
     - SIGNOFF PASS, 31 checks passed
   * - Own checks of both databases
     - all passed

Release 1.0.1 was signed off against the limits of its own commit, whose die
area goal (70,900 to 72,400 um2) held its larger outline. A clean clone of
2097d03 holds its RTL, views, tables and records, and the make call above
rebuilds the release from that commit. Its figures are those of the column
"Release 1.0.1" in the targets table of release 1.1.

A chip that took release 1.0 needs no change for release 1.0.1. Neither the
RTL, the flow nor the committed views changed between the two commits. The
frozen DEF is byte for byte that of closure-k6 in both releases, and every
figure of release-1.0.1 equals those of closure-k6 (frozen) and release-1.0
(ECO).

Release 1.0
-----------

Release 1.0 is commit 0024c93, the first release of the block. Its ECO
figures come from the run release-1.0 and its frozen figures from
closure-k6. It signed off the ECO database only.
``make signoff-eco SIGNOFF_ARGS=--release SIGNOFF_JOBS=4 THREADS=8`` on a
clean clone of 0024c93, with an empty build folder and the lock folder
beside it, gave SIGNOFF PASS with 31 checks passed, and every own check of
the ECO database passed.

The frozen configuration was not run under the release bars on 0024c93. Its
whole run is closure-k6 on 071c946, which built the same frozen DEF and read
SIGNOFF PASS with 28 checks passed without the release bars. On a later
commit, 5b76862, the frozen configuration's record check failed because
runs/signoff.csv had no rows of that configuration for the bench's three
latency figures (bench-record). A whole run under the release bars would
have failed on that check. ``make ci`` has run the record check beside the
bench since then.
