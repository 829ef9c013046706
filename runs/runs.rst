Runs
====

Each row is a run that decided something, with the commit of the RTL and
scripts it ran on. Timing is at SS (0.63 V, 100 C) with the SDC's 5% derates
and 30 ps setup uncertainty, before the clock tree (ideal clocks), so hold is
given at SS only. Cells are all placed or synthesized cells, buffers included.
Area is the standard-cell area. Overflow and DRC counts come from global and
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - K
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `synth-k8-first`_
     - 60143f6, level filter in progress
     - 8
     - synthesis, area only
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 128,953
     - 18,670
   * - `synth-k8-timing`_
     - 60143f6
     - 8
     - synthesis, timing-driven
     - -1040
     - not recorded
     - not timed
     - n/a
     - n/a
     - not recorded
     - not recorded
   * - `place-k8-first`_
     - 25877e1
     - 8
     - detailed placement
     - -221.4
     - -98,060.8
     - -7.9
     - n/a
     - n/a
     - 170,460
     - not recorded
   * - `place-k10-first`_
     - 25877e1
     - 10
     - detailed placement
     - -245.0
     - -138,158.4
     - -3.0
     - n/a
     - n/a
     - 206,981
     - not recorded
   * - `synth-restaged`_
     - b5ec325
     - 6, 8, 10
     - synthesis, timing-driven
     - -20, 0, -29
     - -62, 0, -148
     - not timed
     - n/a
     - n/a
     - 113,748, 144,746, 177,835
     - not recorded
   * - `place-k6`_
     - b5ec325
     - 6
     - detailed placement
     - +32.9
     - 0
     - +0.3
     - n/a
     - n/a
     - 114,389
     - 19,443
   * - `place-k10`_
     - b5ec325
     - 10
     - detailed placement
     - +41.5
     - 0
     - -1.3
     - n/a
     - n/a
     - 181,057
     - not recorded
   * - `route-k6`_
     - cf846e9
     - 6
     - detailed route, fill, GDS
     - -0.9 (global route)
     - -0.9
     - -8.6 (SS, global route)
     - 896 tracks at global route
     - 0
     - 138,255
     - not recorded
   * - `route-k6-leads`_
     - 4772a88
     - 6
     - detailed route
     - +2.1 (SS, routed)
     - 0
     - -13.1 (FF, routed)
     - 777 tracks at global route
     - 0
     - not recorded
     - not recorded
   * - `full-k6`_
     - d386134 RTL, cf846e9 scripts
     - 6
     - whole sign-off run
     - setup met at SS, TT, FF
     - 0
     - -21.6 (SS), -8.9 (FF)
     - n/a
     - 20,361 (grid vias)
     - 138,255
     - not recorded
   * - `fix-k6`_
     - ddb71c4
     - 6
     - detailed route, sign-off slack, electrical, parasitics
     - +27.3 (SS)
     - 0
     - -2.2 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - `nest-k6`_
     - d386134 RTL, dafd255 scripts
     - 6
     - routed ECO, skew
     - +11.0 (SS, flow extraction)
     - 0
     - +5.0 (FF, flow extraction)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - `eco-k6`_
     - 81acd11 RTL, dafd255 scripts
     - 6
     - routed ECO, GDS, layout checks
     - +32.8 (SS, flow extraction)
     - 0
     - +5.2 (FF, flow extraction)
     - 267 tracks at global route
     - 0
     - 136,988
     - not recorded
   * - `full2-k6`_
     - 643267e
     - 6
     - whole sign-off run
     - +52.3 (SS)
     - 0
     - +2.4 (FF)
     - n/a
     - 0 judged
     - 107,522 (synthesis)
     - 22,080
   * - `full3-k6`_
     - 1f27c36
     - 6
     - whole sign-off run, SIGNOFF PASS
     - +52.3 (SS)
     - 0
     - +2.4 (FF)
     - n/a
     - 0 judged
     - 107,522 (synthesis)
     - 22,080
   * - `closure-k6`_
     - 071c946
     - 6
     - make signoff from a clean clone, SIGNOFF PASS
     - +52.3 (SS)
     - 0
     - +2.4 (FF)
     - n/a
     - 0 judged
     - 107,522 (synthesis)
     - 22,080
   * - `eco-late-before`_
     - cfddade
     - 6
     - frozen layout at the late corners, slack and electrical only
     - +47.3 (SS)
     - 0
     - +3.2 (FF)
     - n/a
     - n/a
     - 136,988 (placed)
     - 22,080
   * - `eco-late`_
     - e08a134
     - 6
     - late kit ECO, sign-off checks of the layout, timing and figures
     - +48.0 (SS)
     - 0
     - +6.7 (FF)
     - n/a
     - 0
     - 137,218 (placed)
     - 22,100
   * - `release-1.0`_
     - 0024c93
     - 6
     - make signoff-eco under the release bars from a clean clone, SIGNOFF PASS
     - +48.0 (SS)
     - 0
     - +6.7 (FF)
     - n/a
     - 0 judged
     - 137,218 (placed)
     - 22,100
   * - `bench-record`_
     - 5b76862
     - 6
     - bench and record checks of the frozen configuration, rows renewed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.0.1`_
     - 2097d03
     - 6
     - make signoff under the release bars from a clean clone, SIGNOFF PASS on both configurations
     - +52.3 frozen, +48.0 ECO (SS)
     - 0
     - +2.4 frozen, +6.7 ECO (FF)
     - n/a
     - 0 judged
     - 136,988 frozen, 137,218 ECO (placed)
     - 22,080 frozen, 22,100 ECO
   * - `drc-draws`_
     - 2097d03 layouts, d46d81b target
     - 6
     - eight further draws of the sign-off DRC on each database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged, 463 of 752 windows
     - n/a
     - n/a

synth-k8-first
--------------

The first synthesis of the full RTL, at K = 8, with no constraints and every
register kept, gave 128,953 cells, 34,429 of them registers, and 43,440 um2
including the 24,768 um2 of macros. The plan had estimated about 50,000
cells. The count is structural: each slice came to about 13,000 cells, of
which about 1,600 are SRAM interface, capture and holding registers and about
3,100 are the four remap evaluators. The specification's size section was
corrected from this run and from `synth-restaged`_.

synth-k8-timing
---------------

A timing-driven synthesis of the same RTL, with the level filter replaced by a
stub, missed the 1.0 ns clock by 1040 ps. The worst path ran from the active
stripe width in the configuration registers through the edge compare of the
level-0 expand, both horizontal sums and the vertical combine into one
register (1979 ps of arrival). Second was the reduce stage that selected the
SRAM wrapper's read word and added three terms (-988 ps). The RTL had to be
restaged.

place-k8-first
--------------

The flow through detailed placement on the RTL before restaging, at K = 8::

    make flow REMAP_LEVELS=8 THREADS=8

::

   worst slack max -221.4
   tns max -98060.8
   1303 failing ends
   -221.4  u_config.active_height[4] -> g_slice[7].u_slice.unit_expanded[12]
   -194.1  u_config.active_width -> g_slice.u_slice.level1_sample
   -147.8  g_slice.u_slice.u_sram_a.capture_word -> g_slice.u_slice.fine_sample

Synthesis and repair had recovered most of the synthesis estimate, but the
paths from the active configuration registers through the edge decisions
still failed in every slice. They set the first targets of the restaging.

place-k10-first
---------------

The same RTL at K = 10 (finding 7 of the design review) placed with the same
floorplan script, 206,981 cells, WNS -245.0 ps and TNS -138,158 ps, with the
same failing path groups.

synth-restaged
--------------

The RTL was restaged for the 800 ps stage budget (every SRAM request decoded
one slot ahead, edge flags and field selects registered one slot ahead, the
level-0 expand and the Laplacian unit as single sums, the active set's values
no longer carried along pipelines, read data from a head register). Synthesis
at SS with the withdrawn cells barred:

.. list-table::
   :header-rows: 1

   * - K
     - WNS before (ps)
     - WNS after (ps)
     - Cells before
     - Cells after
   * - 6
     - -424
     - -20
     - 122,520
     - 113,748
   * - 8
     - -582
     - 0
     - 155,057
     - 144,746
   * - 10
     - -506
     - -29
     - 189,447
     - 177,835

K = 6 is the accepted value nearest 50,000 cells, so REMAP_LEVELS became 6.

place-k6
--------

The flow through detailed placement at the chosen K::

    make flow REMAP_LEVELS=6 THREADS=4     (2 min 3 s)

::

   Floorplan: 6 slices, 16852 um2 of cells, 19663 um2 of macros
   Floorplan: core 459.270 x 153.090 um
   Floorplan: utilization 51.9%
   chain 0..7: 3496 or 3497 flops
   cells: 114389
   slvt share: 3.1%
   worst slack max 32.9
   tns max 0.0
   worst slack min 0.3
   g_slice[0].u_slice.u_remap_even.product_3[16]  927.8  895.0  32.9 (MET)

Placed timing at SS, with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, meets the clock with 32.9 ps to spare, against the bound of
about -50 ps. The worst path is the slope-times-offset multiply of a remap
evaluator. Shift mode has 7.45 ns of slack. Hold is not judged before the
clock tree. The picture place_k6.png shows the macro rows of this run.

place-k10
---------

The restaged RTL at K = 10 placed on the same floorplan script::

    make flow REMAP_LEVELS=10 THREADS=4    (2 min 43 s)

::

   Floorplan: 10 slices, 26498 um2 of cells, 30899 um2 of macros
   Floorplan: core 575.100 x 191.700 um
   Floorplan: utilization 52.1%
   cells: 181057
   worst slack max 41.5
   tns max 0.0

The slice row of 20 macros fits the 575 um core, and timing is met, so the
floorplan holds at the top of the accepted range (finding 7).

route-k6
--------

The K = 6 layout of `place-k6`_ through the clock tree, global and detailed
routing, fill and the GDS merge::

    make grt REMAP_LEVELS=6 THREADS=4      (16 min 56 s, through detailed route)
    make gds check-final REMAP_LEVELS=6

::

   Macro lead: g_slice[4].u_slice.u_sram_a.u_macro leads 258 registers by 18.4 ps, 3 levels up
   [INFO GRT-9038] Overflow: 896 tracks on 872 gcell edges, 0 edges short of tracks.
   worst slack max -0.9   tns max -0.9   worst slack min -8.6   tns min -123.4
   [INFO DRT-0199]   Number of violations = 0.
   PASS one-site gaps: 0 one-site gaps, 0 FILLERxp5, 0 open sites in all
   PASS slvt share: 6.0% of 138255 cells, limit 28%
   PASS clock gating: 27300 of 27969 flops behind 605 clock gates (97.6%)
   skew slow: macro clocks lead their registers by 20.0 to 156.8 ps
   PASS skew slow: 784 port registers in mode func within 47.3 ps of the mean

The skew figures above were timed without the routed wires, because the skew
script's extraction did not reach the timer; `route-k6-leads`_ gives the same
layout's figures with wires.

The clock tree, repair and routing ran without a detailed-route violation,
and the fill left no one-site gap, so no withdrawn cell is in the layout. Three
misses remain. Global route left 896 tracks of overflow, which detailed
routing absorbed here but which leaves no margin. Setup is 0.9 ps short and
hold 8.6 ps short at the slow corner after global route, and the fast
corner's hold was not read from this run. The macro clock leads were set to
15 to 25 ps at FF on estimated wires, but after routing the east slices'
macros lead their registers by up to 157 ps at SS, so the skew over all sinks
misses 80 ps (flow/skew.tcl). The leads must be set on the routed clock nets,
or the macro leaf buffers placed so that the lead does not grow with wire
length.

ci-k6
-----

``bash .ci/run`` on a clean clone of f161c9c with an empty build folder and
8 threads, beside other runs: 752 s in all (sign-off lock, design, bench and
mutants 346 s, flow through placement 66 s, equivalence, early check,
floorplan check 16 s), ``5 passed, 0 failed``. The same on 0a6ea5c took
784 s and on ddb71c4, with the port buffers and the new hold repair, 807 s
(sign-off checks 376 s, flow 75 s, equivalence 54 s, early check 285 s,
floorplan check 17 s), each ``5 passed, 0 failed``. On 6a43d5e, with the coverage
check added to the sign-off step and the longer reset run, it took 930 s
beside a whole sign-off run (sign-off checks 390 s, with coverage done 57 s
into them; flow 114 s, equivalence 60 s, early check 343 s, floorplan
check 23 s), ``5 passed, 0 failed``. On fb11ee0, with the pending list
gone, it took 923 s beside a whole sign-off run, ``5 passed, 0 failed``.
With the late kit derivation added as a sixth step, it took 977 s on cfddade,
892 s on 631da9a and 880 s on 702ba21, each beside sign-off runs, ``6
passed, 0 failed``.

route-k6-leads
--------------

The skew script now reads the extracted wires back through a SPEF file. With
wires, the layout of `route-k6`_ measured:

.. list-table::
   :header-rows: 1

   * - route-k6, routed
     - FF (ps)
     - SS (ps)
   * - register latency
     - 295.1 to 384.6
     - 489.8 to 636.7
   * - macro latency
     - 270.0 to 319.4
     - 456.2 to 535.5
   * - macro leads
     - 13.9 to 66.0
     - 21.7 to 120.4
   * - spread over all sinks
     - 114.6
     - 180.6

The macro leaf buffers sat beside the macro clock pins, but the lead tuning
had hooked their inputs two to six levels up the tree, onto nets driven from
the block centre, with up to 237 um of wire to the macro row. The interface
registers are clocked through their clock gate and two to four gated buffer
levels. Each lead was therefore made of skipped cells less a long wire, and a
lead set to 20 ps at FF on estimated wires grew to 120 ps at SS, worst in the
east slices. Each macro's leaf now hangs on the net that feeds its interface
registers' clock gate, through a chain of two to six buffers laid towards the
macro, so both sides of the lead are mostly cell delay.

The same placement, run through the clock tree and routing again with the new
lead step (4 threads, scripts of commit 4772a88):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-k6
     - route-k6-leads
   * - macro leads at FF (ps)
     - 13.9 to 66.0
     - 11.6 to 26.2
   * - macro leads at SS (ps)
     - 21.7 to 120.4
     - 20.8 to 48.3
   * - spread over all sinks, FF / SS (ps)
     - 114.6 / 180.6
     - 88.3 / 147.3
   * - port registers from the mean, SS / FF (ps)
     - 46.4 / 18.3
     - 26.7 / 14.8
   * - global route overflow (tracks)
     - 896
     - 777
   * - routed setup at SS, WNS (ps)
     - +3.4
     - +2.1
   * - routed hold at SS, WNS / TNS (ps)
     - -7.2 / -92.6
     - -5.4 / -22.9
   * - routed hold at FF, WNS / TNS (ps)
     - -30.6 / -4067.3
     - -13.1 / -261.9
   * - detailed-route violations
     - 0
     - 0

The spread still misses 80 ps. The register tree itself is bimodal: about
9,900 registers behind clock gates with 11 buffer levels arrive 50 to 60 ps
(FF) before those with 13 to 16 levels, because the tree builder balances
gated branches only coarsely. Delay chains ahead of the early gates made it
worse (129 ps at FF), because one gate feeds shallow and deep registers. Four
macro leads at FF lie up to 3.4 ps outside 15 to 25 ps. The worst FF hold
paths end on the scan inputs of interface registers. Per-corner timing was
read in one-corner sessions on the extracted wires.

full-k6
-------

The whole sign-off run on the layout of `route-k6`_, the first on a routed
layout::

    signoff run signoff/ltm.toml -D flow=build/flow-k6 -j 3 --out build/signoff/full-k6

::

   PASS  lock, size, design, placement, grid, lvs, bench, coverage, macros,
         corners, routing, exceptions, constrained, clocks, sdc
   ERROR rtl, structure, crossings, equiv, power, ir
         Cannot add cell `\clock_trunk_1' because a signal with the same name was already created
   FAIL  electrical  slew/func/SS: 68 pins over; worst u_sequencer.advance_next_fanout[11]/SE 0.3965 ns (at most 0.32)
                     port_buffers: 8 ports meet logic with no buffer or pad between: clk, m_axis_tready, ...
   FAIL  parasitics  4 of 146656 loaded nets have no or partial parasitics: clock_trunk_1 .. clock_trunk_4
   FAIL  slack       hold/func/SS: -0.021615 ns, s_axis_tdata[18] to u_config.g_level[2].g_reciprocal.reciprocal[2]/D
                     hold/func/FF: -0.008917 ns, g_slice[3].u_slice.sum_odd[14]/QN to u_level_filter.u_sram_s3.hold_word[47]/SI
   FAIL  gatesim     synth/test=identity: fails from seed2, seed3, ones: m_axis_tvalid fell while m_axis_tready was low

::

   FAIL  drc   rule/M6.W.2: 349 of 'Max. vertical width of M6 : 640nm' at (208.35, 9.28) ...
               rule/V6.S.1-2-3: 20012 of 'Min. spacing between V6 : 45nm' at (208.35, 9.71) ...
   PASS  mutants, goals
   SIGNOFF FAIL ltm (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
         crossings, power, ir, drc, parasitics, slack, electrical, record

Setup passed in both modes at every corner. The run took 110 minutes at 3
jobs. Five causes explain the failures:

- The clock trunk's buffers and nets had the same names, so the final netlist
  could not be read, which stopped six checks and left the trunk nets without
  parasitics. The flow names the buffers clock_trunk_buffer_N since 4772a88.
- The testbench's output-stability rule fired in the first cycles of the
  initial reset from a random start. It now holds only while rst_n is high,
  and the gate-level runs of identity, reset and frames then pass on the
  synthesized netlist from random starts (0a6ea5c).
- Hold repair did not cover the input ports and the scan inputs at every
  corner, and the scan_en tree was not repaired for slew, because scan_en is
  under case analysis. Eight inputs, clk among them, have no port buffer.
  These remain open in signoff/pending.
- The DRC markers lie in the power grid's via stacks from the M5 straps to
  M8, whose V6 arrays are spaced 34 nm apart against the deck's 45 nm and
  whose M6 landing pads are wider than 640 nm. The stack needs its own cut
  pitch and narrower pads; this is open.
- The skew over all sinks is recorded in `route-k6-leads`_.

fix-k6
------

The misses of `full-k6`_ that the flow causes, fixed and checked on a new
routed layout of the same RTL (``make layout``, 7.7 minutes from placement at
4 threads), with::

    signoff run signoff/ltm.toml --only slack,electrical,parasitics -j 3 --out build/signoff/fix

::

   PASS  electrical   13 of 13 items passed, 989 s
   PASS  parasitics   3 of 3 items passed, 1002 s
   FAIL  slack        34 of 36 items passed, 1005 s
     fail hold/func/FF: -0.002163 ns, g_slice[1].u_slice.u_sram_a.head_word[19]/QN to
          g_slice[1].u_slice.u_level2_pair_word.g_field[0].content[19]/D; 3 of 58358 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.027264 hold_slack_ns=-0.002163

.. list-table::
   :header-rows: 1

   * - Check
     - Before (same scripts as 4772a88)
     - After (ddb71c4)
   * - port buffers
     - 5 ports without one
     - pass
   * - slew at SS, TT, FF
     - 70, 11, 7 pins over
     - 0
   * - parasitics
     - 31 macro lead nets partial
     - pass
   * - hold at SS, TT, FF (ps)
     - -8.2, -6.4, -13.2
     - +1.5, +3.5, -2.2
   * - setup at SS (ps)
     - +11.0
     - +27.3

No step buffered the ports, and buffer_ports skips clocks and ports under
case analysis, so placement now buffers every port and the tree step buffers
clk. Case analysis also hid the scan_en and test_mode trees from slew repair,
which now lifts the case for its run. Hold repair had timed routes from before
setup repair moved cells, and the input budgets' reference register had been
chosen on zero-wire latencies, about 15 ps behind the mean arrival, so every
input hold path looked 15 ps better in the flow than at sign-off. The macro
lead chains had given a buffer and its net one name, as the trunk had before.
A hold margin of 15 ps added 8,765 buffers and cost 38 ps of setup at global
route, so the margin is 10 ps and three paths at FF remain.

nest-k6
-------

The layout of d386134's RTL with three changes to the flow (0484573 and
dafd255), each read first on the database it changes.

The grid's via stacks from the M5 straps to M8 were the DRC markers of
`full-k6`_. A short odb script over the grid database of the new floorplan
(not part of the flow) gave, before and after ``-cut_pitch {0.078 0.078}
-max_rows 7`` on that connection:

.. list-table::
   :header-rows: 1

   * - Grid figure
     - Before
     - After
   * - tallest M6 landing (deck: 640 nm at most)
     - 1,572 nm
     - 522 nm
   * - closest V6 cuts (deck: 45 nm at least)
     - 34 nm
     - 46 nm
   * - V6 cuts
     - 65,280
     - 9,520

The skew of `route-k6-leads`_ came from gates behind gates. Every slice's
pipeline gate drives about 1,700 registers directly and about 80 gates of
word fields, and these inner gates were built in the same call as the outer
ones. On the tree's estimates at SS the pipeline gates' own registers then
arrived at 565 to 585 ps, other gated registers at about 610 to 640 ps, and
registers behind two gates at 660 to 701 ps. Building the 498 inner branches
first and the 107 outer ones after them put every register within 640 to
676 ps on the same estimates. The macro lead search now also holds the SS
lead to 36 ps, because the macro whose FF lead was 24.7 ps led by 47.1 ps at
SS and was the earliest sink.

The routed layout then goes through the new ECO stage (``make route``,
stage 8_eco, 2.5 minutes at 8 threads): on extracted wires hold at FF was
-12.6 ps before it and +5.0 ps after three rounds, setup at SS +11.0 ps.
``make skew`` on the result::

    PASS skew slow: latency 556.9 to 619.2 ps, mean 595.2 ps at the registers, spread 62.2 ps over all sinks, limit 80 ps
    PASS skew fast: latency 330.4 to 374.8 ps, mean 360.8 ps at the registers, spread 44.4 ps over all sinks, limit 80 ps
    PASS skew fast: macro clocks lead their registers by 15.6 to 23.0 ps, target 15 to 25 ps

eco-k6
------

The layout of the frozen RTL (81acd11) with the scripts of dafd255,
``make gds`` from synthesis in 9.5 minutes at 8 threads. Synthesis gave
107,538 cells with 27,971 registers. Global route left 267 tracks of
overflow, which detailed routing absorbed with 0 violations, and setup was
+5.7 ps and hold +3.9 ps after it on global-route estimates. The ECO stage
read:

.. list-table::
   :header-rows: 1

   * - Extracted, flow's rules
     - Before the ECO
     - After round 4
   * - setup at SS (ps)
     - +32.5
     - +32.8
   * - hold at FF (ps)
     - -0.6
     - +5.2
   * - macro leads at FF (ps)
     - 17.0 to 25.1 (41.3 at SS)
     - 15.4 to 20.8

Round 3 set the leads again and broke hold by 1.8 ps, which round 4
repaired. ``make skew`` and ``make check-final``::

    PASS skew slow: latency 589.6 to 658.7 ps, mean 633.0 ps at the registers, spread 69.0 ps over all sinks, limit 80 ps
    PASS skew fast: latency 351.7 to 396.0 ps, mean 385.1 ps at the registers, spread 44.3 ps over all sinks, limit 80 ps
    PASS skew fast: macro clocks lead their registers by 15.4 to 20.8 ps, target 15 to 25 ps
    PASS skew fast: 786 port registers in mode func within 18.9 ps of the mean (u_config.range_good$_DFFE_PP_), limit 50.0 ps
    PASS slvt share: 12.0% of 136988 cells, limit 28%
    PASS one-site gaps: 0 one-site gaps, 0 FILLERxp5, 0 open sites in all
    PASS clock gating: 27300 of 27971 flops behind 605 clock gates (97.6%), floor 40%

The flow's extraction is not sign-off's, so these slacks are the flow's own
view; the sign-off figures of this layout are in `full2-k6`_.

full2-k6
--------

The whole sign-off run on the layout of `eco-k6`_, from a clean clone of
643267e with the build folder linked in::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It took 147 minutes at three jobs, beside CI and the scan shift simulation.
No check failed on the design. Every FAIL was the pending list's own item,
``nothing fails under the pending row``, so the verdict was SIGNOFF FAIL
until the rows were removed (1f27c36)::

    PASS  size, design, placement, lvs, grid, electrical, parasitics, corners,
          macros, bench, coverage, routing, exceptions, constrained, clocks,
          sdc, mutants, goals
    FAIL  structure, crossings, equiv, slack, power, ir, rtl, gatesim, drc, record
            fail pending/*: nothing fails under the pending row ltm:NAME: remove the row
    N/A   lock (the clone had no lock folder beside it), rebuilt, frozen, antenna, levels, faults
    figures: bench_line_cycles=256 synth_cells=1.0752e+05 die_area_um2=71637 core_area_um2=70310
             cell_area_um2=22080 power_mw=172.17 setup_slack_ns=0.052327 hold_slack_ns=0.002376

The items behind those lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +52.3 ps at SS (s_axis_tdata[0] to u_config.shadow_complete),
       hold +2.4 ps at FF (u_sram_s3.data_held[9] to the S3 macro's
       wd_in[9]), +6.1 ps at SS and +6.6 ps at TT; shift mode the same hold
       and +7.45 ns setup
   * - ir
     - VDD 1.90%, VSS 2.09% (limit 3%), static, fed from the 23 M9 pins
   * - drc
     - 258 rules on 151 of 752 windows, 0 judged markers, 70,552 in the 12
       rules that stock blocks break too
   * - rtl, equiv
     - 28 of 28 outputs and 1,968 of 1,968 macro inputs proved; the final
       netlist against the synthesized one in full, against the RTL with 1,309
       of 85,909 compare points resting on 64 random runs of 20,000 cycles
   * - gatesim
     - all 12 runs pass on the synthesized and the final netlist from seeds
       1 to 3 and from all-ones memories
   * - power
     - 172.2 mW on test=workload at TT, 104.1 mW of it the macros
   * - coverage, mutants
     - lines 100%, branches 98.9%; 27 of 30 and 19 of 20 mutants caught

The project's own checks then ran from the same make call: ``make
check-final`` and ``make skew`` as in `eco-k6`_, the four-state reset
simulation (XPROP PASS on the RTL and the synthesized netlist) and the scan
shift simulation on the final netlist (SCAN PASS, all eight chains of 3,496 to
3,497 flops, 305 s of simulation after a 12-minute build). The make call
ended with::

    sign-off: SIGNOFF FAIL, 0 of the project's own checks failed

The bench of this run is that of 643267e. The reset run of 6a43d5e, with
one-cycle resets and eleven cut frames, joined after it.

full3-k6
--------

The whole sign-off run on the same layout after the pending rows were
removed and runs/signoff.csv was recorded, from a clean clone of 1f27c36 with
the build folder linked in and the lock folder beside it::

    signoff run signoff/ltm.toml -j 3 --out build/signoff/ltm2

It took 136 minutes at three jobs, 59 of them beside a CI run. Every figure
equals that of `full2-k6`_, and the record check found all 13 within their
bounds::

    PASS  lock, size, design, structure, placement, grid, crossings, equiv, lvs,
          rtl, macros, power, electrical, parasitics, slack, corners, coverage,
          bench, ir, routing, exceptions, constrained, clocks, sdc, gatesim,
          mutants, drc, goals, record
    N/A   frozen, antenna, rebuilt, levels, faults
    figures: bench_line_cycles=256 synth_cells=1.0752e+05 die_area_um2=71637 core_area_um2=70310
             cell_area_um2=22080 power_mw=172.17 setup_slack_ns=0.052327 hold_slack_ns=0.002376
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This run used the bench of 1f27c36, with the reset run of 6a43d5e. The
project's own checks were not repeated, because the layout is the one they
passed on in `full2-k6`_. The DRC ran on 151 of the die's 752 windows, as the
command draws them; the other windows were not checked.

closure-k6
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 071c946 (the outline
goal copied into the limits), with an empty build folder linked in and the lock
folder beside it, ``SIGNOFF_JOBS=3`` and ``THREADS=8``. Every stage was built
again from the RTL: synthesis, the flow to the routed timing ECO, whose log
repeats that of eco-k6 line for line (four rounds, hold -0.6 to +5.2 ps on the
flow's extraction), and the GDS. The whole sign-off run then took 146 minutes
at three jobs beside the ECO runs below::

    PASS  lock, size, placement, structure, design, grid, crossings, equiv, lvs,
          macros, electrical, parasitics, slack, corners, power, rtl, bench, ir,
          coverage, routing, exceptions, constrained, clocks, sdc, gatesim,
          mutants, drc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    figures: bench_line_cycles=256 synth_cells=1.0752e+05 die_area_um2=71637
             core_area_um2=70310 cell_area_um2=22080 wire_length_um=1.1562e+06
             power_mw=172.17 setup_slack_ns=0.052327 hold_slack_ns=0.002376
    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check now holds the outline (die_area_um2 = 71,637 against 70,900 to
72,400). Every figure equals full3-k6, so runs/signoff.csv did not change. The
record check reads N/A in a run that writes the record. The project's own
checks that followed in the same make call all passed: check-final (SLVT
12.0%, 0 one-site gaps, 0 withdrawn cells), skew (69.0 ps at SS, 44.3 ps at
FF, macro leads 15.4 to 20.8 ps at FF), the four-state reset simulation on
the RTL and the synthesized netlist, and the scan shift simulation through all
eight chains of the final netlist (SCAN PASS). The make call ended with
``sign-off: SIGNOFF PASS, 0 of the project's own checks failed`` after 166
minutes.

This run used the testbench of 071c946, before the step-edge frames and the
latency check, and its configuration had no rebuilt views yet. The DRC ran on
151 of the die's 752 windows, as the command draws them.

eco-late-before
---------------

The frozen layout timed at the late release's corners, with the committed ECO
configuration pointed at a copy of the frozen DEF and GDS::

    signoff run signoff/ltm_eco.toml -D eco=build/eco-before --only slack,electrical

This is the "before" column of `eco-late`_. Setup lost 5 ps at SS to the
raised wire capacitance, and hold at FF came out 0.8 ps higher than on the
kit.

eco-late
--------

``make eco`` on the frozen layout of closure-k6 (flow/eco_late.tcl, settings
of e08a134). The late kit views come from flow/late_kit.py: 243 withdrawn
cells, 81 in each threshold flavour, the same list that the frozen flow bars,
and ``make check-late-kit`` measured::

    late kit: net _065813_, 44.89 um on M2 (97.7% of its wire): wire capacitance 8.4318 fF with the kit's rules, 9.4436 fF late, ratio 1.1200
    late kit: net net2924, 121.87 um on M6 (97.4% of its wire): wire capacitance 20.4582 fF with the kit's rules, 21.6881 fF late, ratio 1.0601

The frozen netlist held no withdrawn cell, and at the late corners it had no
slew or capacitance violation and met setup and hold. A first version of the
stage therefore changed nothing, and the sign-off command's frozen check
refused the result ("frozen.start is the final layout itself"). The frozen
layout's hold at FF, +2.4 ps on the kit and +3.2 ps at the late corners, is
too thin to hand over, since flat timing at a chip's top reads a block's hold
4 to 6 ps lower. The stage now aims hold 10 ps past the edge on the flow's
extraction and must reach 8 ps. One round did it::

    ECO late: 0 withdrawn cells replaced
    ECO late: setup 28.0 ps, hold 5.6 ps, 0 slew and capacitance violations
    [INFO RSZ-0046] Found 208 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 230 hold buffers.
    Even gaps: 2359 cells moved, 202 resized for an even stretch, 0 without room in their stretch
    ECO late: setup 27.4 ps, hold 8.3 ps, 0 slew and capacitance violations
    ECO late: 6510 of 295117 frozen instances changed (2.21%), 2559 without fill, decap and tap cells

Most of the moved cells are neighbours that the legalizer shifts by a site so
that no gap is odd, because the one-site filler is withdrawn. Detailed routing
of the 6,253 unwired nets ended with 0 violations.

The sign-off command's checks of the layout, the timing and the recorded
figures ran on the result in two partial runs (``--only
slack,electrical,parasitics,corners,frozen,goals,placement,lock``, then
``--only bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record``,
which wrote the ltm_eco rows of runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, kit (closure-k6)
     - Frozen, late corners (eco-late-before)
     - ECO, late corners (eco-late)
   * - Setup at SS
     - +52.3 ps
     - +47.3 ps
     - +48.0 ps
   * - Hold at FF
     - +2.4 ps
     - +3.2 ps
     - +6.7 ps
   * - Hold at SS
     - +6.1 ps
     - +7.3 ps
     - +13.8 ps
   * - Worst slew at SS (limit 320 ps)
     - 283.8 ps
     - 300.1 ps
     - 299.6 ps
   * - Worst load at FF (limit 23.04 fF)
     - 11.35 fF
     - 11.71 fF
     - 11.75 fF
   * - Cells changed (frozen check)
     - n/a
     - 0
     - 230 added, 145 resized, 2,184 moved: 2,559 of 137,218 (1.86%)
   * - Instances changed with fill (flow/check_eco.py)
     - n/a
     - 0
     - 6,510 of 295,117 (2.21%)
   * - Withdrawn cells (DEF, netlist, GDS)
     - 0
     - 0
     - 0
   * - Skew over all sinks, SS / FF (make skew, skew-eco)
     - 69.0 / 44.3 ps
     - not run
     - 70.7 / 45.1 ps
   * - Macro leads at FF
     - 15.4 to 20.8 ps
     - not run
     - 15.7 to 21.2 ps

Worst paths. Setup at SS is the same input path before and after, from
s_axis_tdata[0] to u_config.shadow_complete, whose 400 ps input budget leaves
47 to 48 ps. Hold at FF was into the S3 macro before the ECO
(u_level_filter.u_sram_s3.data_held[9] to u_macro/wd_in[9], +3.2 ps) and is
into a slice macro after it (g_slice[1].u_slice.u_sram_a.data_held[110] to
u_macro/wd_in[110], +6.7 ps). Hold at SS is on a path into a register's scan input
both times, into slice 0's SRAM wrapper before (+7.3 ps) and into the
configuration registers after (+13.8 ps).

The frozen check passed on logic, pins, pin order, outline and the layers V7,
M8, V8 and M9 (0 changes each). ``make check-eco`` found outline, pins, the 16
macros and all 156,818 lines of the power grid's special nets equal, after
``tests/cases/eco_bad.py`` saw it fail on a copy of the frozen DEF with one
macro moved by a site, one M8 strap moved by 2 nm and a netlist with a
NAND2xp5. ``make check-final-eco``: SLVT 12.0%, 0 one-site gaps, 0 withdrawn
cells in 295,332 instances, clock gating 97.6%. ``make scan-shift-eco``
shifted through all eight chains of the ECO netlist and printed ``SCAN PASS``.

release-1.0
-----------

``make signoff-eco SIGNOFF_ARGS=--release SIGNOFF_JOBS=4 THREADS=8`` on a
clean clone of 0024c93 with an empty build folder linked in and the lock
folder beside it. Every stage was built again: synthesis, the frozen flow to
GDS (its DEF is byte for byte that of closure-k6), the late kit views, the
ECO (its log repeats `eco-late`_ line for line), the ECO's GDS and netlist,
and the hand-off views of the ECO database. The whole sign-off run of
signoff/ltm_eco.toml under the release bars took 102 minutes at four jobs::

    PASS  lock, rebuilt, size, bench, design, structure, placement, grid,
          crossings, coverage, equiv, frozen, lvs, electrical, parasitics,
          slack, corners, macros, power, exceptions, constrained, clocks, sdc,
          ir, rtl, routing, gatesim, mutants, drc, goals, record
    N/A   antenna, levels, faults
    figures: bench_line_cycles=256 bench_latency_cycles_w512=798 synth_cells=1.0752e+05
             die_area_um2=71637 cell_area_um2=22100 wire_length_um=1.1567e+06
             power_mw=172.95 setup_slack_ns=0.04796 hold_slack_ns=0.006697
             eco_changed_pct=1.8649
    SIGNOFF PASS ltm_eco: 31 passed; not applicable: antenna, levels, faults

Setup is +48.0 ps at SS, +178.4 ps at TT and +248.6 ps at FF, hold +6.7 ps at
FF, +11.3 ps at TT and +13.8 ps at SS. The static drop is 1.93% on VDD and
2.13% on VSS. LVS found 0 opens in 145,803 nets and 0 shorts, and the DRC
deck ran 258 rules on 151 of the die's 752 windows with no judged marker
(70,522 markers in 12 rules that stock blocks break too). The rebuilt check
found the five committed views equal to the rebuilt ones, and the record
check found all 19 figures within their bounds. The mutant check caught 27 of
30 and 19 of 20, with 2, 14, 18 and 100 surviving as before.

The ECO database's own checks in the same make call all passed: the late kit
capacitance check (ratios 1.1200 on M2 and 1.0601 on M6), the ECO check against
the frozen layout after it was seen to fail on the bad ECO (2,559 logic cells
and 6,510 instances with fill changed, no withdrawn cell in the DEF, netlist or
GDS, outline, pins, macros and grid equal), the layout check (SLVT 12.0%, 0
one-site gaps), skew (70.7 ps at SS, 45.1 ps at FF, macro leads 15.7 to 21.2
ps) and the scan shift through all eight chains (SCAN PASS). The make call
ended with ``sign-off ltm_eco: SIGNOFF PASS, 0 of the project's own checks
failed`` after 137 minutes in all.

The frozen configuration was not run under the release bars on this commit.
Its whole run is `closure-k6`_ on 071c946, with the same frozen DEF.

bench-record
------------

The record check of the frozen configuration, beside the bench, on 5b76862::

    signoff run signoff/ltm.toml -j 8 --only bench,record --out ...

::

    PASS  bench        16 of 16 items passed, 25 s
    FAIL  record       1 of 2 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
            bench_latency_cycles_w128, bench_latency_cycles_w512, bench_latency_cycles_w72
    figures: bench_latency_cycles_w512=798 bench_line_cycles=256 bench_latency_cycles_w128=222
             bench_latency_cycles_w72=174

The bench's latency figures were added after `closure-k6`_ recorded the rows
of the frozen configuration, so a whole run under the release bars fails
there. The same bench run with ``--only bench --record`` wrote the four bench
figures of the frozen configuration into runs/signoff.csv (the three latency
rows are new, bench_line_cycles is unchanged at 256). The latency figures
equal those of the ECO configuration (174, 222 and 798 cycles), since both
run the same RTL and bench. ``make ci`` now runs the record check with its
other sign-off checks.

release-1.0.1
-------------

One make call on a clean clone of 2097d03 with an empty build folder linked
in and the lock folder beside it::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6 THREADS=8

It rebuilt everything from the committed files (synthesis, the frozen flow to
GDS, the late kit views, the ECO and its GDS and netlist, the hand-off views
of both databases), ran the whole sign-off command under the release bars on
each configuration, and the project's own checks after each. It took 135
minutes and ended with::

    sign-off ltm: SIGNOFF PASS, 0 of the project's own checks failed
    sign-off ltm_eco: SIGNOFF PASS, 0 of the project's own checks failed
    make exit 0

Frozen configuration, signoff/ltm.toml, 48 minutes of sign-off at six jobs::

    PASS  lock, rebuilt, size, placement, structure, design, grid, crossings,
          coverage, equiv, lvs, electrical, parasitics, slack, corners, bench,
          macros, rtl, power, exceptions, constrained, sdc, clocks, ir,
          gatesim, routing, drc, mutants, goals, record
    N/A   frozen (the configuration freezes nothing), antenna, levels, faults
    figures: synth_cells=1.0752e+05 die_area_um2=71637 core_area_um2=70310
             cell_area_um2=22080 wire_length_um=1.1562e+06 power_mw=172.17
             setup_slack_ns=0.052327 hold_slack_ns=0.002376
             timed_endpoints=1.1678e+05 exceptions=4 excepted_endpoints=0
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

ECO configuration, signoff/ltm_eco.toml, 46 minutes of sign-off at six jobs::

    PASS  lock, rebuilt, size, design, bench, structure, placement, grid,
          coverage, crossings, equiv, frozen, macros, electrical, parasitics,
          slack, corners, lvs, exceptions, constrained, sdc, clocks, power,
          ir, routing, gatesim, rtl, mutants, drc, goals, record
    N/A   antenna, levels, faults
    figures: synth_cells=1.0752e+05 die_area_um2=71637 cell_area_um2=22100
             wire_length_um=1.1567e+06 power_mw=172.95 setup_slack_ns=0.04796
             hold_slack_ns=0.006697 eco_changed_pct=1.8649
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm_eco: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup at SS, TT, FF (ps)
     - +52.3, +182.0, +250.6
     - +48.0, +178.4, +248.6
   * - Hold at FF, TT, SS (ps)
     - +2.4, +6.6, +6.1
     - +6.7, +11.3, +13.8
   * - Static drop VDD, VSS
     - 1.90%, 2.09%
     - 1.93%, 2.13%
   * - Power at TT (mW, estimate)
     - 172.17
     - 172.95
   * - LVS
     - 0 opens in 145,573 nets, 0 shorts
     - 0 opens in 145,803 nets, 0 shorts
   * - DRC
     - 258 rules on 151 of 752 windows, 0 judged, 70,552 markers in 12
       stock rules
     - 258 rules on 151 of 752 windows, 0 judged, 70,522 markers in 12
       stock rules
   * - RTL comparison
     - 1,309 of 85,909 compare points on 20,000 random cycles, the rest
       proved
     - the same
   * - Mutants caught
     - 27 of 30, control 19 of 20 (2, 14, 18, 100 survive)
     - the same

Every figure equals that of `closure-k6`_ (frozen) and `release-1.0`_ (ECO),
and the frozen DEF is again byte for byte the one of closure-k6, since
neither the RTL nor the flow changed. The rebuilt check found the five
committed views of each database equal to the rebuilt ones. The record check
of the frozen configuration, which failed on 5b76862 (`bench-record`_), now
finds all 18 figures.

The own checks of the frozen database: the layout check after it was seen to
fail on the bad floorplan (SLVT 12.0% of 136,988 cells, 0 one-site gaps, 0
withdrawn cells in 295,117 instances, chains of 3,496 to 3,497, clock gating
97.6%), skew (69.0 ps at SS, 44.3 ps at FF, macro leads 15.4 to 20.8 ps at
FF), the four-state reset simulation on the RTL and the synthesized netlist
(XPROP PASS) and the scan shift through all eight chains of the final netlist
(SCAN PASS). Those of the ECO database: the late kit capacitance check (ratios
1.1200 on M2 and 1.0601 on M6), the ECO check after it was seen to fail on the
bad ECO (2,559 of 137,218 logic cells and 6,510 of 295,117 instances changed,
no withdrawn cell in the DEF, netlist or GDS, outline, pins, macros and grid
as frozen), the layout check (SLVT 12.0% of 137,218 cells, 0 one-site gaps),
skew (70.7 ps at SS, 45.1 ps at FF, macro leads 15.7 to 21.2 ps at FF) and the
scan shift (SCAN PASS).

The pin and macro tables (doc/pins.rst, doc/macros.rst, doc/pins_eco.rst,
doc/macros_eco.rst) were generated from this run's build folder by ``make
tables tables-eco TABLE_RUN=release-1.0.1``; their figures are unchanged.

ci-1.0.1
--------

``HOME=$(mktemp -d) CI=true bash .ci/run`` on a clean clone of 2097d03 with
the lock folder beside it, while a sign-off DRC run used six cores: 744 s,
ci-signoff (with the record check) 399 s, ci-flow 52 s, equiv 41 s, early
233 s, check-floorplan 10 s, late-kit 9 s; 6 passed, 0 failed.

drc-draws
---------

Eight further draws of the sign-off DRC on each database of `release-1.0.1`_,
in its build folder. Seeds 1 and 2 were run as::

    signoff run signoff/ltm.toml -j 6 --only drc --seed N --out ...
    signoff run signoff/ltm_eco.toml -j 6 --only drc --seed N --out ...

and seeds 3 to 8, at the same time for both databases, by the target that
runs the same command and counts the windows::

    make drc-draws-ltm DRC_SEEDS="3 4" DRC_JOBS=7
    make drc-draws-ltm DRC_SEEDS="5 6 7 8" DRC_JOBS=7
    (the same for drc-draws-ltm_eco)

Every draw passed: ``PASS  drc  3 of 3 items passed`` with no judged marker,
the GDS equal to the database, and 67,546 to 72,534 markers in 12 to 14 rules
that stock blocks break too and that the command does not judge. Each draw
took 16 to 23 minutes at six or seven jobs. flow/drc_windows.py, after it was
seen to fail on the bad window sets of tests/cases/drc_windows_bad.py, placed
each window GDS on the die's 47 x 16 grid and counted (the same for both
databases, since a seed draws the same windows on both)::

    build/signoff/ltm/drc: 151 files, 151 distinct windows, 151 not in the folders before
    drc-1: 100 new    drc-2: 62 new    drc-3: 51 new    drc-4: 38 new
    drc-5: 18 new     drc-6: 18 new    drc-7: 14 new    drc-8: 11 new
    drc windows: 463 of 752 windows (47 x 16 of 10 um) checked in 9 runs

A spot check of seven windows found every marker of a window within 0.6 um of
the window that the script gave it. The new windows per draw fell from 100 to
11, so further draws add little: 289 windows of each database were not
checked. Why the draws favour some windows was not found out.

The same on a clean clone of 44dd245, with the machine otherwise idle: 693 s,
6 passed, 0 failed.
