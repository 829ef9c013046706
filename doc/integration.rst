Integrating the tone mapper
===========================

The tone mapper ``ltm`` is one flat ASAP7 block of 453.330 x 152.550 um. It
runs at 1.0 GHz with REMAP_LEVELS = 6 and holds 16 single-port SRAM macros.
Its input stream, clocks, reset and scan inputs are on the west edge, its
output stream and scan outputs on the east edge, and it takes its supply from
straps on M9.

This guide describes release 1.2, the power-recovered block, which you
integrate. Each SRAM wrapper now clocks its macro only in the cycles with
ce_in high, and loads the macro's write flag, address and write data only in
a slot with a request. The block draws 137.09 mW on the bench run
test=workload, against 166.34 mW for release 1.1 (both estimates, section
"Power and IR drop"). Function, ports, clocks, modes, outline, macros and
supply straps are those of release 1.1, but most pins have moved (section
"Moving from release 1.1"). Release 1.1 stays available in commit 3aa12a9
with its own guide.

What is handed over
-------------------

The block comes as two databases with the same outline, pins, macros and
power grid. Both were signed off on the layouts in the build folder of
release 1.2, the frozen one by ``make signoff-frozen`` and the ECO one by
``make signoff-eco``, each with ``SIGNOFF_JOBS=6 THREADS=8
SIGNOFF_ARGS=--record`` (run closure-1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen database, build/flow/
     - ECO database, build/eco/
   * - Kit
     - the installed ASAP7 kit
     - the late kit release
   * - Made by
     - the flow from the frozen RTL to a routed and filled GDS
     - an ECO on a copy of the frozen database, which changed no instance
   * - Verdict
     - SIGNOFF PASS, 29 checks passed (signoff/ltm.toml)
     - SIGNOFF OPEN, 28 checks passed, the frozen check and the goals open
       (signoff/ltm_eco.toml)
   * - Setup at SS, TT, FF
     - +27.1, +183.5, +261.9 ps
     - +23.2, +180.3, +259.0 ps
   * - Hold at FF, TT, SS
     - +9.9, +14.5, +17.3 ps
     - +10.4, +14.8, +17.5 ps
   * - Power at TT, bench run test=workload (estimate)
     - 137.09 mW
     - 137.69 mW
   * - Static drop on VDD and VSS (estimate)
     - 1.40%, 1.43%
     - 1.40%, 1.43%
   * - Cells placed, with fill and taps
     - 124,814, 277,112
     - 124,814, 277,112
   * - LVS
     - 0 opens in 132,199 nets, 0 shorts
     - 0 opens in 132,199 nets, 0 shorts
   * - DRC, 258 rules on 148 of 736 windows
     - no judged marker
     - no judged marker

A chip built on the late kit release uses the ECO database. It holds no cell
that the release withdraws and is timed with the release's raised wire
capacitance. The frozen database serves a chip on the installed kit only.
The project's own checks of each database passed in the make call that
signed it off.

The ECO configuration reads SIGNOFF OPEN, and only its frozen check and the
goal eco_changed_pct are open. Both are faults of the sign-off command, not of
the layout. The late kit ECO met timing at the late corners without a change,
so the ECO database holds the frozen layout. The sign-off command's frozen
check cannot judge an ECO that changes nothing and stops with "frozen.start
is the final layout itself", and the goal eco_changed_pct, which takes its
figure from that check, is left without one. The project's own ECO check
(flow/check_eco.py) stands in for both in the same make call. It compares the
ECO database with the frozen one and finds 0 instances changed, the outline,
pins, macros and power grid as frozen, and no withdrawn cell.

Every figure below names the run that made it, as the document "Runs"
records it. Figures without a database name are those of the frozen
database. The section "Late kit release" gives where the ECO database
differs.

The pins, with their layer and position, are listed in "Pins of the frozen
layout" and "Pins of the late-kit ECO layout", and the macros, with their
clock leads and power, in "SRAM macros of the frozen layout" and "SRAM macros
of the late-kit ECO layout". ``make tables tables-eco TABLE_RUN=NAME``
generates all four from the layouts in the build folder and from the power
reports that ``make signoff`` writes there, where NAME is the record of that
make call.

Moving from release 1.1
-----------------------

A chip that placed release 1.1 can keep the block where it is. The outline
(453.330 x 152.550 um), the 16 macros with their positions and
orientations, and the M9 supply straps are unchanged.

The pins have moved, however, because the flow places them from the cell
placement, which the changed SRAM wrappers moved. In the routed DEF of
closure-1.2 against that of release 1.1, 70 of the 88 pins have moved. Each
stays on M4 on its edge at the same x, and only its y position changed, by
-5.376 to +21.792 um. The eight scan inputs, the eight scan outputs, VDD and
VSS kept their places. For example, clk moved from y = 64.524 to 84.108 um,
m_axis_tdata[0] from y = 12.204 to 33.996 um and s_axis_tdata[20] from
y = 36.204 to 30.828 um. Read every pin again from "Pins of the frozen
layout" or "Pins of the late-kit ECO layout" of release 1.2, and route your
top level to the new positions.

The views of release 1.1 (GDS, LEF, Liberty, netlists, SPEF and SDC) do not
fit release 1.2, so replace every one of them.

The scan shift now writes nothing into the macros. In release 1.1 the
register that drives ce_in sat on a scan chain, so the shifted bits enabled
the macros and wrote random words into them (the document "Runs", record
scan-macros). Release 1.2 holds ce_in and each macro's clock gate low in test
mode. Even so, the macros' contents are not kept across a scan test (section
"Test mode").

A chip that still holds release 1.0.1 finds what changed up to release 1.1
in the document "Release history", section "Moving from release 1.0.1".

What the block needs
--------------------

Clocks
~~~~~~

``clk`` drives every register in functional mode, and every macro through
the macro's own clock gate. ``scan_clk`` reaches the same tree through the
clock mux u_clock_mux while test_mode is high. Both enter on the west edge
on M4. The trunk is buffered from the pin to the middle of the registers, so
the block's registers see the clock well after the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the 799 port registers (ps)
     - Furthest port register from the mean (ps)
   * - SS
     - 596.4
     - 19.9
   * - TT
     - 446.1
     - 20.5
   * - FF
     - 363.8
     - 21.5

These are the sign-off figures of closure-1.2 for clk. scan_clk arrives 1.2
to 1.9 ps earlier at every corner. The project's own skew check in
closure-1.2 gives a spread of 61.0 ps at SS and 46.7 ps at FF over all sinks,
and macro clock pins 16.0 to 24.8 ps ahead of their interface registers at
FF.

The port budgets count from the clock edge at the block's registers, not at
the clk pin. Balance your tree so that the registers that drive and take the
streams see clk at the block's mean arrival above.

Test mode
~~~~~~~~~

The block is timed in two modes only, with test_mode and scan_en held
constant in each:

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clock
     - Use
   * - func
     - 0
     - 0
     - clk, 1.0 GHz
     - normal operation
   * - shift
     - 1
     - 1
     - scan_clk, 100 MHz
     - scan shift

Change test_mode only while clk and scan_clk are both stopped low, because
the clock mux is a plain AND-OR of the two clocks and a change with a clock
high can clip a pulse. In test mode every SRAM wrapper holds ce_in and its
macro's clock gate low, also while the chains shift through the register
that drives ce_in, so the shift writes nothing into them. Assert rst_n after
you leave test mode, because the shift leaves every register with scan data.
In the first three clk edges after test mode, before the reset reaches the
wrappers, a macro can take writes of scan data, so the contents are not kept
across a scan test. No output changes, because the block never reads a word
that the current frame has not written.

Reset
~~~~~

rst_n is synchronous and active low, and one cycle of clk is enough. clk must
run while it is asserted. The block registers it at the west edge, so its
units see it two edges after the port, and s_axis_tready and m_axis_tvalid go
low from the first edge at which rst_n is low. Both stay low at the first
four rising edges of clk at which rst_n is high, so the first beat can be
taken at the fifth. rst_n has the same budget as the stream inputs. The SRAM
contents are not cleared, and the block never reads a word that the current
frame has not written. The interface description ("Tone mapper interface",
section Reset) gives the behaviour at the ports.

Supply
~~~~~~

VDD and VSS are area pins on M9, each made of 23 straps 1.600 um wide that
run north-south from y = 1.071 um to y = 151.479 um. The straps repeat every
20 um, VSS at x = 6.08 + 20 k um and VDD at x = 9.28 + 20 k um for k = 0 to
22, measured from the block's lower left corner. Inside the block they feed
an M8 mesh of the same width and pitch, thin M5 straps every 5.4 um and the
M1 and M2 rails. The macros' M4 supply pins connect to the M5 straps.

Connect your grid to every one of the 46 straps. You can continue your own
M9 straps over them at the same x, or cross the block with straps on the Pad
layer and drop V9 cuts onto each strap. The block draws nothing on the Pad
layer. The sign-off drop analysis held every strap at the ideal supply along
its whole length, so whatever your grid drops on the way to the straps adds
to the block's own figures.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Mode func
     - Mode shift
   * - clk
     - west
     - clock, 1000 ps
     - input, 0 to 2000 ps
   * - scan_clk
     - west
     - input, 0 to 400 ps
     - clock, 10,000 ps
   * - rst_n, s_axis_tdata[31:0], s_axis_tvalid, s_axis_tlast,
       s_axis_tuser[1:0], scan_in[7:0]
     - west
     - input, 0 to 400 ps
     - input, 0 to 2000 ps
   * - m_axis_tready
     - east
     - input, 0 to 400 ps
     - input, 0 to 2000 ps
   * - s_axis_tready
     - west
     - output, 0 to 450 ps
     - output, 0 to 2000 ps
   * - m_axis_tdata[23:0], m_axis_tvalid, m_axis_tlast, m_axis_tuser,
       scan_out[7:0]
     - east
     - output, 0 to 450 ps
     - output, 0 to 2000 ps
   * - test_mode, scan_en
     - west
     - held at 0, not timed
     - held at 1, not timed
   * - VDD, VSS
     - M9 area pins
     -
     -

An input budget is the external delay before the port, from the clock edge at
the block's registers, and an output budget is the external delay after the
port. A minimum of 0 means that the block meets hold with no external
delay. In either mode the clock port of the other mode is budgeted as an
input, because it only reaches the deselected side of the clock mux. The
budgets come from the specification's limits and are set in the block's
constraints with these conditions:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - clock uncertainty
     - 30 ps setup, 8 ps hold, both clocks
   * - on-chip variation
     - 5% on cells and nets, 10% on the SRAM macros
   * - input driver
     - BUFx2_ASAP7_75t_R
   * - output load
     - 10 fF
   * - output transition
     - at most 320 ps

In closure-1.2 no port meets logic without a buffer between. The sign-off
slack at the ports in that run:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Worst path
   * - input setup, func, SS
     - +27.1 ps
     - s_axis_tuser[1] to u_input.ready
   * - output setup, func, SS
     - +284.1 ps
     - to scan_out[0]
   * - output hold, func, FF
     - +51.1 ps
     - to m_axis_tdata[3]
   * - input setup, shift, SS
     - +7.43 ns
     - s_axis_tuser[1] to u_input.ready

The input budget is therefore the tightest of the port budgets, with 27 ps
to spare at SS. Its path from s_axis_tuser[1] to u_input.ready is also the
worst setup path of the block. The worst path inside the block has +34.7 ps
at SS, from g_slice[5].u_slice.blend[9] to
u_level0_weight.g_pixel[1].lower_product[19] in the level-0 weight.

Scan chains
-----------

The flow stitches eight chains after the first global placement
(flow/scan_stitch.tcl) and reports them in scan_chains.txt beside the layout.
Chain i takes the i-th band of scan flops counted from the south, and runs
west to east from scan_in[i] to scan_out[i], with a port buffer at each end.
Both of its pins sit at the height of its band. The scan flops (SDFHx1) have
only QN, so a chain with an odd number of flops inverts. The final netlist
gives the exact order through the SI pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Pin height (um)
     - Flops
     - Polarity
   * - 0
     - scan_in[0], scan_out[0]
     - 10.476
     - 3,316
     - not inverting
   * - 1
     - scan_in[1], scan_out[1]
     - 29.292
     - 3,317
     - inverting
   * - 2
     - scan_in[2], scan_out[2]
     - 48.060
     - 3,317
     - inverting
   * - 3
     - scan_in[3], scan_out[3]
     - 66.876
     - 3,317
     - inverting
   * - 4
     - scan_in[4], scan_out[4]
     - 85.692
     - 3,317
     - inverting
   * - 5
     - scan_in[5], scan_out[5]
     - 104.460
     - 3,317
     - inverting
   * - 6
     - scan_in[6], scan_out[6]
     - 123.276
     - 3,317
     - inverting
   * - 7
     - scan_in[7], scan_out[7]
     - 142.092
     - 3,317
     - inverting

The scan shift simulation on the final netlists of both databases, one of
the project's own checks in closure-1.2, measured every length and polarity
above from the ports, with test_mode, scan_en and rst_n high, clk held low
and scan_clk at 100 MHz, and ended with SCAN PASS on each. Its macro models
counted no clock edge with ce_in high during the shift.

Outline and neighbours
----------------------

The die is 453.330 x 152.550 um (69,155 um2), with the core 1.080 um inside
it on every side. The twelve slice macros (fakeram_256x128) stand in one row
along the north edge, from x = 96.336 to 356.976 um and from y = 67.440 to
151.440 um. The line stores S0 to S2 (fakeram_256x64) sit at the west end of
the south edge, from x = 1.080 to 61.240 um, and S3 at its centre, from
x = 218.322 to 235.042 um, all from y = 1.104 to 43.104 um. The macros block
M1 to M4. Signals are routed on M2 to M7, and the grid has shapes on every
layer from M1 to M9, so treat the whole outline as blocked from M1 to M9. No
pin is on the north or south edge.

A neighbour to the north or south must keep clear of the block's shapes near
the common edge. Measured in the routed DEF of closure-1.2, on the shapes'
edges unless noted:

.. list-table::
   :header-rows: 1

   * - Shapes
     - Nearest to the south edge (um)
     - Nearest to the north edge (um)
   * - signal wires, M2 to M7 (centre lines)
     - 0.144
     - 0.090
   * - M5 grid straps and their vias
     - 1.057
     - 1.057
   * - grid vias and fill on M3 and M4
     - 1.063
     - 1.063
   * - M9 supply straps
     - 1.071
     - 1.071
   * - rails on M1 and M2
     - 1.071
     - 1.071
   * - cell rows (row boundary)
     - 1.080
     - 1.080
   * - macros
     - 1.104
     - 1.110
   * - M8 grid straps
     - 5.280
     - 2.470
   * - M6 and M7 grid
     - 5.819
     - 3.009

The router used the margin outside the core, so signal wires run to within
0.090 um of the die edge. If you abut a neighbour, the spacing rules of M2 to
M7 apply across the common edge to these wires. Either keep the neighbour's
shapes on those layers back from the edge by the layer's minimum spacing, or
leave that gap between the outlines. The sign-off DRC ran on the block
alone, so an abutment has not been checked. The specification ("Local
Laplacian tone mapper", section Floorplan) gives the reasons for the macro
rows. The flow's GDS holds the SRAM macros as empty cells, because the kit
has no layout for them.

Power and IR drop
-----------------

The sign-off run closure-1.2 computed power at TT on the bench run
test=workload in mode func, with activity from a simulation without cell
delays, and the static drop at 0.7 V. ``make power-breakdown`` splits the
power of a sign-off run by kind and by unit from that run's own database,
parasitics and activity. The tables below give the split of closure-1.2
beside that of release 1.1 (the document "Runs", record power-1.1, whose
run gave every figure of closure-1.1 again). Every SRAM figure rests on the
kit's typical-only SRAM model and on the specification's full-load adder,
so it is an estimate, and so is every total that includes one. The rows are
rounded and may not add up exactly.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.1
     - Release 1.2
   * - Registers, clock pins
     - 16.71
     - 15.45
   * - Registers, data
     - 7.35
     - 6.96
   * - Clock buffers and inverters, clock mux and port buffers
     - 22.17
     - 19.34
   * - Clock gates
     - 0.45
     - 0.57
   * - Combinational cells
     - 15.36
     - 14.67
   * - Standard-cell leakage
     - 0.25
     - 0.22
   * - Standard cells, total
     - 62.28
     - 57.20
   * - SRAM macros, clock pins (estimate)
     - 43.04
     - 19.24
   * - SRAM macros, data pins (estimate)
     - 0.96
     - 0.59
   * - SRAM macros, leakage (estimate)
     - 2.06
     - 2.06
   * - SRAM macros, the specification's full-load adder (estimate)
     - 58.00
     - 58.00
   * - SRAM macros, total (estimate)
     - 104.06
     - 79.89
   * - Block, total (estimate)
     - 166.34
     - 137.09

The macros' clock pins draw 23.80 mW less than in release 1.1, but this
saving is an estimate. The kit's SRAM model charges 1.345 pJ on every edge
of the clock pin, whether ce_in is high or not, whereas a compiled SRAM
gates its clock internally on its enable and would save much less. The
5.08 mW that the standard cells save (62.28 to 57.20 mW) does not rest on
the SRAM model.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.1
     - Release 1.2
   * - Input, configuration and sequencer
     - 1.3
     - 1.3
   * - Input pyramid
     - 2.9
     - 2.9
   * - Level-0 blend and level-0 weight
     - 3.9
     - 3.7
   * - Remap slices, all six
     - 21.7
     - 21.3
   * - Level filter and collapse
     - 3.3
     - 3.2
   * - SRAM wrappers of the slices, standard cells
     - 5.3
     - 3.9
   * - SRAM wrappers of S0 to S3, standard cells
     - 1.2
     - 1.1
   * - Clock tree
     - 22.3
     - 19.5
   * - Logic between units
     - 0.3
     - 0.3
   * - Standard cells, total
     - 62.3
     - 57.2
   * - Slice macros, all 12 (estimate)
     - 82.5
     - 62.4
   * - Line store macros S0 to S3 (estimate)
     - 21.6
     - 17.5
   * - SRAM macros, total (estimate)
     - 104.1
     - 79.9

A unit holds the cells of its instance path and the unnamed cells that
synthesis and the layout added to its logic. The clock tree holds the
unnamed cells on clock nets, and each clock gate stays in its unit.

Total power and drop in closure-1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total power (estimate)
     - 137.09 mW, about 196 mA from VDD
   * - energy of the workload (estimate)
     - 7,355 nJ in 53.65 us
   * - static drop on VDD (estimate)
     - 9.78 mV, 1.40% (the specification's limit is 3%), at
       u_input_pyramid.u_sram_s1.u_macro (36.16, 22.272)
   * - static drop on VSS (estimate)
     - 9.98 mV, 1.43% (the specification's limit is 3%), at
       u_input_pyramid.u_sram_s1.u_macro (36.16, 21.888)

Both drops peak at the line store macro S1 on the south edge. Leakage is
2.28 mW of the total, 2.06 mW of it in the macros. The macro power that
sign-off counts is each macro's Liberty power plus the full-load power that
the specification's limits give for its type (4.0 mW for fakeram_256x128,
2.5 mW for fakeram_256x64). "SRAM macros of the frozen layout" gives each
macro's figure, and its script fails unless they add up to the run's macro
power.

What rests on the SRAM models
-----------------------------

The kit's SRAM macros have one typical Liberty view, which every corner uses.
The constraints widen the derate on the macros to 10% for that reason. These
figures are therefore estimates:

- Every path into or out of a macro at SS and FF. The worst hold path of
  the block is one of them, +9.9 ps at FF from
  g_slice[0].u_slice.u_sram_b.data_held[122] to that macro's wd_in[122]
  (closure-1.2).
- The macros' minimum period, which leaves 843 ps of slack at 1.0 GHz
  (closure-1.2).
- The macro clock leads, which were set for the 50 ps of hold that the macro
  views ask on every input.
- The macro power, the saving of the macro clock gates, the total power and
  both drop figures above.

Late kit release
----------------

The late kit release withdraws every cell below 1x drive and the AO, OA, AOI
and OAI cells with a three-input group, and raises the wire capacitance. Its
views are in build/late-kit/: Liberty files under the kit's names with the
withdrawn cells removed (lib/), layer RC with raised capacitance (setRC.tcl)
and extraction rules with raised capacitance (rcx_patterns.rules). The frozen
layout already holds no withdrawn cell and no one-site gap, so the raised
capacitance is what can move its figures.

The ECO database is build/eco/eco.odb, with eco.def, eco.gds and the netlist
eco.v beside it. ``make tables-eco`` writes its tables as "Pins of the
late-kit ECO layout" and "SRAM macros of the late-kit ECO layout", with the
power report build/signoff/ltm_eco/power/instances.tsv of the ECO
configuration's sign-off run.

The ECO timed the frozen layout at the late corners, on the sign-off's
extraction with the raised capacitance. It found no withdrawn cell, no slew
or capacitance violation and no path short of its aims. It therefore met
timing in 0 rounds and changed none of the 277,112 instances, so eco.def is
the frozen DEF byte for byte (closure-1.2). Outline, pins, macros and power
grid are the frozen ones, and the ECO tables give the same positions as the
frozen tables. Measured by the sign-off command at the late corners
(closure-1.2, ECO configuration):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen and ECO layout, late corners
   * - Setup at SS
     - +23.2 ps
   * - Hold at FF
     - +10.4 ps
   * - Hold at SS
     - +17.5 ps
   * - Worst slew at SS (limit 320 ps)
     - 267.4 ps
   * - Worst load at FF (limit 23.04 fF)
     - 14.11 fF

The project's own skew check of the ECO database in closure-1.2 gives a
spread of 63.2 ps at SS and 48.1 ps at FF over all sinks at the late
corners, and macro clock pins 16.2 to 24.7 ps ahead of their interface
registers at FF.

Use the ECO database if your chip is built on the late release. Hold at FF
is +10.4 ps on it at the late corners and +9.9 ps on the frozen database at
the installed kit, so both meet the specification's 8 ps at sign-off. Both
ECOs judge hold on the sign-off's extraction, because the flow's own
extraction read hold 6.9 ps above the sign-off on the area-recovered layout
(hold-gap). Flat timing at your top level can read a block's hold 4 to 6 ps
lower again (the specification's section "Late kit release").

Hand-off views
--------------

``make handoff`` builds the views of both databases: GDS, LEF, Liberty at SS
and FF, the netlist with and without power pins, and SPEF and SDC for each
mode. The views of the frozen layout go to build/handoff/frozen/ and those of
the ECO to build/handoff/eco/.

Collapse near horizontal edges
------------------------------

The block adds its level-1 and level-2 corrections 8 and 24 lines late,
which saves about 200 kbit of line memory against a centred collapse. Near a
strong horizontal edge the gain therefore differs from an exact local
Laplacian filter for about 40 lines below the edge. On an 8-stop step at row
64 (K = 6, reset level values, f(d) = d/2) the largest difference is 407, or
1.59 stops, at row 70, where the block gives +266 and a centred collapse -141.
The rows that differ run from 49 to 103. A 2-stop step still differs by up to
102 (0.40 stop) at the same row. The bench run ramps holds both steps, and the
case generator in model/ prints these figures. On a vertical edge the gain
also differs from a centred collapse, but only in the first 24 lines of a
frame, where the late rows are still zero (up to 335, about 1.3 stops).
Treat this as a property of the block when you tune the curves downstream.

What is open
------------

The sign-off command prints notes, here as closure-1.2 printed them for both
configurations, on what its checks leave out or estimate. Those that bear on
the figures above, in plain words:

- Extraction: one set of RC rules serves the slow and the fast corner. No
  separate worst-capacitance and best-capacitance extraction was made, so
  setup at SS and hold at FF rest on the same wire capacitance.
- LVS: the kit has no LVS deck. Sign-off traced the GDS metal and vias to the
  cells' pins and compared the connections with the netlist, extracted no
  devices, and took the SRAM macros as black boxes with their LEF pins.
- RTL comparison: of the 81,617 compare points between the RTL and the
  synthesized netlist, 1,057 rest on 20,000 random cycles of simulation
  rather than on a proof.
- Power: the activity comes from a simulation without cell delays, so the
  power leaves out glitches.
- Drop: static, with ideal supplies on the 23 M9 pin shapes of each rail.
- Netlist comparisons: both hold scan_en and test_mode at 0 and leave the
  eight scan outputs out. The scan shift simulation covers the chains.
- SRAM views: the macros have one typical Liberty view for every corner (the
  section "What rests on the SRAM models").
- DRC: the sign-off DRC covered 148 of the die's 736 windows on each layout,
  as the sign-off command draws them, and found no judged marker. On each
  layout it did not judge 69,167 markers in 12 rules that stock blocks break
  too. Eight further draws on the frozen layout, whose DEF the ECO layout
  shares, found no judged marker and brought the windows checked to 436 of
  736 (drc-draws-1.2). The other 300 were not checked: 162 lie over the
  macros, 72 east of x = 390 um and 41 in the north-west corner (x below
  110 um, y above 75 um), where the placement left few cells, and 25 are
  scattered over the cell rows. A rule broken there, or at an abutment, would
  not have been seen.
- Frozen check: in the ECO configuration the sign-off command's frozen
  check and the goal eco_changed_pct stay open, because the command stops on
  an ECO that changes nothing. flow/check_eco.py stands in for them (section
  "What is handed over").

The rest:

- The kit has no antenna rules, so no antenna check was run.
- The drop analysis is static with ideal supplies at the M9 straps. No
  dynamic drop and no electromigration limit was judged.
- The constraints have no capture mode, no fault coverage was computed, and
  the scan test does not cover the SRAM macros.
- Four mutants (2, 15, 19 and 100) survive the bench, and the sign-off's
  mutant check proved none of them equivalent (closure-1.2). It set mutant
  25 aside by its rule for changes to a RAM's idle pins, unused reads, order
  of words or scan mode, without a proof, and drew another in its place.
