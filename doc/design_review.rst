Design review
=============

The architecture was reviewed before design work started, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets,
the clock and power plans, and the block's own hazards. Each row below is a
fault that a case showed, with the fix that the design carries and the test or
run that covers it. Rows 1 to 11 come from the first review of the plan, rows
12 to 14 from a second reading of the plan and the requirements, in which
nothing was run, rows 15 and 16 from the architecture that the
specification gives, which changed the plan, row 17 from a testbench run
with one-cycle resets, rows 22 and 23 from the review of the shared level-0
blend and rows 24 to 26 from the review of the level-0 weight. Each of these
two reviews was made apart from the change, from the requirements, the
specification and the change alone. Row 27 comes from a comparison of the
flow's hold figures with the sign-off's on the area-recovered layout. Rows 28
to 36 come from the review of the power recovery (the SRAM wrappers' macro
clock gate and still inputs, and the clock tree and ECO scripts that serve
them), made apart from the change in the same way. That review also worked
these cases through without a fault: the first cycle after reset, a stall
between the request slot and the ce_in cycle and right after it, a read word
captured after a cycle in which the macro's clock was stopped, a write
followed by a read of the same address, two reads followed by a stall, a
reset during an access, the gates' enable checks and glitches. Each is
covered by the testbench's runs (reset, stalls, random and workload), and was
also run once in a four-state bench of the wrapper beside its previous
version over 2.3 million cycles, which is not kept. The column "Status" says
what has been run on the current design, as recorded in runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Expanding the coarse levels from rows above shifted the residual up by
       about 18 rows. With f(d) = d/2 on a vertical ramp of 1/16 stop per
       row, the gain was -0.56 stop where the exact filter gives zero.
     - high
     - The collapse works on the pyramids of D_k = r_k - l, so the residual
       cancels. Every Laplacian is exact and centred at its own level; only
       the coarse corrections are added at the lags δ_1 and δ_2.
     - Model self-check and bench run ``ramps``: f(d) = d/2 on vertical and
       horizontal ramps gives zero gain away from the frame edges.
     - passes: bench run ramps, model self-check
   * - 2
     - At the top of a frame the lagged coarse rows did not exist yet and were
       read from the previous frame or from unwritten words; an identity
       frame after a curved frame gave a non-zero gain.
     - high
     - A lagged coarse row that the current frame has not produced is zero,
       in the RTL and in the model.
     - Bench runs ``frames`` (identity frames after a curved one) and
       ``reset``; an RTL assertion that no coarse row is read before the
       frame produced it; gate-level runs from random and all-ones memories.
     - passes: bench runs frames and reset, assertion in the RTL; every
       bench run on the synthesized and the final netlist from random and
       all-ones memories (full2-k6)
   * - 3
     - One shared read path carries one 128-bit word per cycle, but levels 1
       and 2 need about 1.7 words per cycle at K = 10, so the level filter
       fell behind every row.
     - high
     - The slices are split into groups, each with its own read mux and
       datapath, under one scheduler. The specification gives the word count
       and slot schedule of every macro at W = 512 and K = 10.
     - RTL assertion that no macro gets two requests in a cycle; the
       workload at K = 10 against the model (tb/k10.sh).
     - assertion in the RTL; the K = 10 workload passes (tb/k10.sh)
   * - 4
     - Three flush lines covered the look-ahead but not the pipeline latency,
       so the last gains of a frame waited for the next frame and the last
       frame of a stream never completed.
     - high
     - After the flush lines the block drains its pipeline with s_axis_tready
       low before it accepts the next frame.
     - Bench run ``frames``: the last frame completes with no further input.
     - passes: bench run frames
   * - 5
     - The configuration swapped at the next frame's first beat while the
       previous frame was still in the slices, so west and east slices used
       different level values and the weights of a pixel summed to 0.5.
     - medium
     - The swap happens only after the drain.
     - Bench run ``frames``: back-to-back frames with different level values
       and identity tables give zero gain on every line.
     - passes: bench run frames
   * - 6
     - Reset restored only the active set, which the next frame start
       overwrote from an uninitialised shadow set; a reset in mid-packet let
       the packet's tail load into the wrong fields.
     - medium
     - Reset returns both sets to identity with W = 512 and H = 16384; the
       first beat of a packet states its length, and only a shadow set
       completed on that length becomes active.
     - Bench run ``reset``: reset in mid-packet, then a frame with no packet
       runs as identity; a packet with a wrong length is not applied; a
       transfer in the first cycle after reset.
     - passes: bench run reset
   * - 7
     - One macro row of S0 to S3 plus the slices was 484.6 um long at K = 10
       against a 480.5 um core, and at K = 8 a 10 um channel would have held
       a whole slice.
     - high
     - Only the 2K slice macros stand in the north row; channels hold only
       the SRAM interface registers and their hold buffers; the 256x64 macros
       stand on the south edge by their users. The outline is derived for
       K = 6, 8 and 10.
     - Floorplan and placement at K = 8 and K = 10, held to the floorplan
       targets by flow/check_floorplan.py.
     - passes at K = 6 (placed and routed) and K = 10 (placed)
   * - 8
     - A 12-bit Laplacian saturated on a single bright pixel on black, and the
       identity table gave about -6.2 stops there.
     - medium
     - Laplacians are 14 bits signed; every width and saturation point is in
       the specification.
     - Bench run ``spot``: an isolated full-scale pixel on black with the
       identity table and with a strong curve.
     - passes: bench run spot
   * - 9
     - The late kit release withdraws cells that have no one-cell
       replacement, so each would cost two or more of the ECO's changes, and
       the stock adder map let several hundred per slice into the netlist.
     - medium
     - Synthesis, sizing, the clock tree and hold repair bar every withdrawn
       cell; CI fails on a non-zero count.
     - flow/check_floorplan.py counts withdrawn cells in the synthesized and
       placed netlists in CI; seen to fail on a netlist that has one.
     - passes in CI; zero withdrawn cells after routing at K = 6
   * - 10
     - The macros need 50 ps of hold on every input at every corner, and a
       scan flop beside the macro gives 49 to 54 ps at FF, so every SRAM input
       missed hold.
     - medium
     - SRAM clock pins arrive 15 to 25 ps ahead of their interface registers,
       inside the 80 ps skew target; the remaining hold buffers are counted in
       the cell estimate and the channel area.
     - Hold at FF in the routed sign-off run; the project's skew report with
       macro clock pins.
     - passes: hold at FF +2.4 ps, the worst path of the block, into the S3
       macro (full2-k6); macro leads 15.4 to 20.8 ps at FF and skew 69.0 ps
       at SS over all sinks (eco-k6)
   * - 11
     - A stage of 900 ps of logic missed by about 100 ps once the scan flop's
       clock-to-output and setup, the uncertainty and the 5% derate were
       counted.
     - medium
     - The RTL's stage budget is 800 ps; the multiplies and the table read are
       pipelined to it.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       within 5% of the period.
     - passes: WNS +32.9 ps placed at K = 6 (place-k6)
   * - 12
     - The one-site filler FILLERxp5 is withdrawn by the late kit release,
       and a one-site gap has no other filler, so the ECO would have to move
       thousands of cells to remove it.
     - high
     - The frozen flow bars FILLERxp5 too and pads cells so that every gap is
       an even number of sites; CI counts FILLERxp5 in the filled layout.
     - Filler count in the routed layout.
     - fixed: no one-site gap or FILLERxp5 after fill at K = 6 (route-k6); the check runs after routing, which CI does not reach
   * - 13
     - A frame shorter than H never finished, because only line H started
       the flush; after a reset H is 16384, so a camera frame without a
       packet hung in the block.
     - high
     - A frame start in mid-frame cuts the old frame after its complete
       lines, delivers output lines 0 to R-4, drains, and only then
       activates the shadow set and starts the new frame with the
       frame-start beat that it took and kept.
     - Bench runs ``irregular`` and ``reset`` against the model, which
       applies the same rule.
     - passes: bench runs irregular and reset
   * - 14
     - Two SRAM reads in consecutive cycles followed by a stall overwrote the
       first word in the capture register, because the macro does not hold
       its output.
     - medium
     - Each macro read path has a second holding register and a select, so a
       word not yet taken survives a stall.
     - Bench run ``stalls`` with heavy random bubbles and backpressure.
     - passes: bench runs stalls, with RTL assertions
   * - 15
     - With the plan's storage, a direct-form reduce of levels 1 and 2 in the
       shared level filter needs about six rows of G(D_k)^1 (192 words) and
       six of G(D_k)^2 (96 words) in each slice's macro B, 288 words against
       256, beside three r_k alignment lines in macro A. Counted from the word
       maps, nothing run.
     - high
     - Each slice reduces its own stream into levels 1 to 3 while the rows
       arrive, keeping one state word per output column, forms LD_k^1 and
       LD_k^2, and streams them to the level filter, which selects the two
       weighted streams, blends them and collapses levels 2 and 1 for all
       streams. The slice remaps the delayed l again instead of storing r_k.
       Note that the level 1 to 3 filters are then per slice, not shared as
       the statement of work lists them.
     - Word maps in the specification; the workload at K = 10 against the
       model; cell count per slice at synthesis.
     - the K = 10 workload passes; cell counts in the specification's size section
   * - 16
     - With δ_2 = 3, LD_k^2 row P would run in line 4P + 19, where the slices
       are busy with LD_k^1, and its first columns would still be missing at
       W = 64.
     - medium
     - δ_2 = 4, in the specification and the model.
     - Every bench run against the model.
     - passes: every bench run
   * - 17
     - A reset of one cycle reaches the units' own reset two edges after
       rst_n. In the edge between, s_axis_tready and m_axis_tvalid could rise,
       and an SRAM wrapper loaded a read enabled just before the reset into
       its cleared head register, so every later word of that macro came one
       read late.
     - high
     - The input and collapse units hold their ports low with a register of
       rst_n until their own reset arrives, and the wrappers clear
       read_served on reset (81acd11). The specification allows a reset of a
       single cycle.
     - Bench run ``reset``, whose resets take 1, 2 and 8 cycles and cut
       eleven frames at different lines and beats.
     - passes: bench run reset on 81acd11; it fails on the RTL before it and
       on the RTL with the wrappers' fix alone taken back (tb/README.rst)
   * - 18
     - The lagged collapse puts the coarse corrections 8 and 24 lines below a
       horizontal edge. On an 8-stop step at row 64 (K = 6, reset level
       values, f(d) = d/2, every column equal), row 70 gets +266, or 1.04
       stops, where a centred collapse gives -141, and row 84 gets +243 where
       it gives 0. A 2-stop step still differs by 0.40 stop. The
       specification said that the gain equals a centred filter's where there
       is no coarse detail, and a ramp cannot show the error.
     - high
     - The collapse stays as it is, because a centred one needs about 24
       lines of the level-0 sum and 8 level-1 lines, about 200 kbit beyond the
       2K + 4 macros. The specification states the error on both steps as a
       known property of the block, and the model has a centred collapse as a
       reference.
     - Bench run ``ramps``, which now holds both steps, against the model. The
       case generator prints the largest difference from a centred collapse.
     - settled in the specification: bench run ramps passes with both steps,
       and the largest difference is 407 (8 stops) and 102 (2 stops), at row
       70, on rows 49 to 103. The README and the integration notes state
       it as a known property of the block.
   * - 19
     - The specification said that every stream of a macro has its own
       classes, but in S3 the g^1 writes use classes 1, 5, 9 and 13 and the
       g^2 writes 5 and 13. With write allowances of 12 and 16 slots alone, at
       W = 512 the last g^2 word of row P and word 0 of g^1 row 2P + 6 could
       both be written in level slot (4P + 21, 13).
     - medium
     - The specification gives the write slot that the RTL uses for both, 14
       slots after the level tag of the word's last column, and no longer
       makes the claim for S3. The RTL is unchanged.
     - RTL assertion in the level filter that S3 gets at most one request in
       a slot, in bench runs ``narrow`` (W = 64) and ``workload`` (W = 512).
     - holds: both runs pass. On a copy of the RTL that writes every g^2 word
       16 slots late, the assertion stops both runs in level line 21.
   * - 20
     - The latency 3 W/2 + 24 + K holds only when W is a multiple of 32. A
       line has L' = 16 ceil(W/32) slots, so at W = 72 and K = 6 the first
       output beat leaves after 174 cycles, not 138.
     - medium
     - The specification gives the latency as 3 L' + 24 + K and defines L'
       with the throughput.
     - The bench times the first output beat of every frame in the runs
       without bubbles and backpressure and fails on any difference from
       3 L' + 24 + K. Bench run ``frames`` now ends with a frame at W = 72.
     - settled in the specification: 798 cycles at W = 512 (workload), 222 at
       W = 128 (identity, frames) and 174 at W = 72 (frames). The check fails
       on a copy of the case that states K = 7.
   * - 21
     - Smaller errors in the specification. Macro A is up to 87.5% busy in
       lines 4q + 6, not 75%, and macro B up to 65.6% in lines 8s + 14, not
       60%. The read and write classes of the reduce 2 to 3 are two slots
       apart, not four. Level 3 has an odd number of columns when W is 8 mod
       16. The level filter interface used an undefined L.
     - low
     - Corrected in the specification, which also states that level 3 has
       an odd number of rows when H is 8 mod 16.
     - Bench run ``frames`` with a 72 x 72 frame, whose level 3 has 9 rows and
       9 columns, against the model. The port use is counted from the class
       tables.
     - fixed in the specification: bench run frames passes
   * - 22
     - The floorplan sizes the outline from the synthesized area, so the
       smaller netlist of the level-0 blend (16,103 um2 of cells against
       16,873) gives a die of 456.57 x 153.63 um, 70,143 um2, and the
       level-0 weight 453.33 x 152.55 um, 69,155 um2, below the
       specification's outline of 70,900 to 72,400 um2. The sign-off's goals
       check fails on it, and the committed hand-off views no longer match.
     - medium
     - The outline stays derived at 52% starting utilization, since the area
       recovery asks for that outline. The die area goal of both
       configurations is listed as open in tb/pending with the new figure
       until the new outline joins the limits, and the hand-off views are
       regenerated from the new layout. Release 1.0.1 keeps its outline.
     - ``signoff run signoff/ltm.toml --only placement,goals`` on the placed
       design, and the whole sign-off run of both configurations.
     - fixed in the limits: the specification's die area goal is now
       68,450 to 69,850 um2, the 52% starting utilization of the
       area-recovered netlist; the two tb/pending rows are gone and
       ``signoff lock`` passes (69,155 um2 in recovery-2)
   * - 23
     - The specification did not follow the change. Its size section still
       gave four remap evaluators a slice, the floorplan did not place the
       new unit, the level-0 blend section named slot P as the one in which
       the pyramid registers the delayed pair (that is slot P - 1, which
       would put the sum one slot off), and it did not say when a is taken.
     - low
     - The size section gives both netlists by unit and the ranking of the
       area recovery, the floorplan places the unit, slot P is the one in
       which the delayed register holds the pair, and a row P + 7 gives the
       weights from the pyramid's level-0 weight of slot P + 6.
     - Reading of the specification against the RTL. The stages were counted
       in the RTL and with a simulation probe: at W = 72, beat 0
       of output line 0 (l = 1280 = γ_1) is in the delayed register in slot
       (3, 7), and the blend's sum 277,760 = 256 x 1085 reaches slice 0 in
       slot (3, 16).
     - fixed in the specification
   * - 24
     - On the netlist of the level-0 weight the clock tree stage stopped:
       the tie cell of bit 122 of slice 2's macro B write data, in the channel
       between the macros, came back to the same odd stretch of row after
       every row offset of the even-site legalization, and the stage gave up
       after ten rounds. The same netlist stopped at 2, 3 and 4 threads, and
       the netlist before the change placed only in round 9 of 10. The
       change's commit had recorded synthesis alone.
     - high
     - The legalization moves a cell without room by some sites as well as
       some rows and names it in the log (bc4a538).
     - The flow through routing and both GDS files on the netlist of the
       level-0 weight (place-weight), and the whole sign-off run.
     - fixed: the cell places in round 5; the flow's routed setup is
       +43.7 ps and hold +5.2 ps
   * - 25
     - The specification and the records did not follow the level-0 weight.
       The floorplan still gave the level-0 blend its place before the
       change and left out the new unit. The area recovery gave 10.3% to
       10.9% where the table adds up to 10,809 cells, 10.1%. It said that no
       stage merge fits the clock, while the new unit does 256 - a and a
       whole product in one stage (823 ps at SS without wires). It spoke of
       a half of the pair that no slice fills, which cannot happen since k*
       lies in 0 to K - 2, and gave every slice a stage of the level-0 sum,
       which the last slice does not have. The runs it cited were not in the
       run records, and the model's guide still spoke of the slices' hat
       weights.
     - low
     - Corrected in the specification, the model's guide and the run
       records. The comment in the model itself still says that each slice
       forms its own hat as the datapath did, because the model is not
       changed by the area recovery.
     - Reading of the specification against the RTL and the layout of
       place-weight.
     - fixed in the specification and the run records
   * - 26
     - At K = 10, a frame of W = 64 or 72 followed by one of W = 128 stops
       the simulation at slice 2's check that no G(D_k)^1 row is read before
       the frame produced it: a drain slot of the old frame, tag (68, 6), is
       still in slice 2 when line_slots has already changed to the new
       frame's 64, and the check takes it for a read of output row 65 while
       32 rows are stored. The same holds for the RTL of release 1.0.1. With
       the assertions off, the output of three such cases equals the model's.
     - medium
     - The check keeps the height and width of the frame whose slots the
       slice holds, taken at that frame's first slot, and judges row reads
       only in slots seen under that frame's height and width. A drain slot
       seen under the next frame's is left to the bench's comparison of
       every output beat. A debug run of the four cases (a print added to a
       copy of the RTL, not committed) listed those slots: the last k + 2
       drain slots in slice k, 2 to 11, each with its stage-6 tag at line
       H + 3 or later, past the line H + 2 that feeds the frame's last
       output row. The data path is not changed; the synthesized netlist is
       byte for byte the one before.
     - ``make k10-width`` (part of ``make ci``): switch64to128,
       switch72to128, and the reverse switch128to64 and switch128to72
       (W = 128, H = 80, then W = 64 or 72, H = 64), written by
       tests/cases/gen_width_change.py. The sign-off bench runs no K = 10
       case.
     - fixed: 4 passed, 0 failed, and the K = 10 workload passes
   * - 27
     - On the area-recovered layout the flow read the worst hold path at FF
       6.9 ps above the sign-off (+10.3 against +3.4 ps, slice 0's
       coarse_sample[9] into the level-0 blend), so both ECOs judged hold
       met where the sign-off left +3.4 ps, below the specification's 8 ps.
       The flow's extraction gave the deep clock branches of the level-0
       blend up to 10.9 ps less delay; the gap differs from path to path.
     - high
     - The frozen ECO, the late kit ECO, the skew report and the hand-off
       SPEF extract the routed layout as the sign-off does, with OpenRCX and
       the kit's cut resistances (flow/extract.tcl, flow/parasitics.tcl), and
       judge hold on that reading.
     - Run hold-gap: the five worst paths timed with both extractions in one
       session each; flow/extract.tcl writes the sign-off's SPEF byte for
       byte. The whole sign-off run closure-1.1.
     - fixed: hold at FF +9.4 ps (frozen) and +10.2 ps (ECO) at sign-off
       in closure-1.1, against +3.4 and +3.3 ps in recovery-3
   * - 28
     - Scan shift (test_mode and scan_en high): enable_held is a scan flop,
       so ce_in followed the shifted bits, and every macro was clocked and
       wrote random words during the shift. The specification says that the
       wrappers hold ce_in low in test mode and the integration guide that
       the memories keep their contents. Release 1.1 does the same.
     - high
     - ce_in and the macro gate's enable are enable_held AND NOT test_mode.
       The gate's SE pin stays on scan_en, as on every other gate.
     - The scan shift check counts the macro clock edges with ce_in high
       (tb/scan/macro_models.sv) and fails on any. On release 1.1's final
       netlist it fails with 30,642 such edges (run scan-macros).
     - fixed: no macro clock edge with ce_in high in the shift on the final netlist of closure-1.2, 30,642 on release 1.1's (scan-macros)
   * - 29
     - A timing ECO round that changes a macro lead moves chain buffers onto
       the old wires of their nets, and the extraction that follows stopped
       on the short. A catch let the round repair hold on placement
       estimates, and the ECO ended after six rounds at +1.0 ps hold at FF
       without failing.
     - high
     - The moved clock cells are legalized and the wires of their nets taken
       off before that extraction. A round ends only when hold reads 10 ps
       at FF in the router's timer and in the sign-off's (flow/hold_judge.tcl),
       and the ECO fails after its last round where setup, the leads or an
       8 ps hold floor are missed.
     - The frozen ECO of power-closure.
     - fixed: in closure-1.2 the frozen ECO ended after six rounds at +10.3 ps by the router's timer and +9.92 ps by the sign-off's, which the sign-off read exactly, 0.08 ps below the aim
   * - 30
     - A leaf buffer at the macro's clock gate hung straight on a tree net, so
       an unbuffered wire of up to 161 um ran from the tree to the macro, and
       the lead estimate erred by up to 7.3 ps at FF and 12.7 ps at SS.
     - medium
     - At least one chain buffer stands between the tree net and the leaf,
       with the gate counted apart, and the chain may start two levels above
       the registers' gate.
     - The ECO's lead readings against the estimates, and the skew report
       at SS and FF, in power-closure.
     - fixed: leads 16.0 to 24.8 ps at FF and 15.6 to 32.5 ps at SS in closure-1.2
   * - 31
     - The lead search asked for the parent of an empty net where the
       registers' gate hangs on the trunk, which stops the script.
     - low
     - The third start point is skipped where the second is empty.
     - None of its own. The case did not occur on this layout.
     - fixed, not exercised
   * - 32
     - The word gate's enable comes from the request, which in the input
       pyramid is a decode of 12 levels, not a register. Its check falls due
       100 to 130 ps before that of request_held. It had 16.0 ps of setup at
       SS on the tree's estimates.
     - low
     - None needed while the check is met.
     - Setup at SS in the sign-off (power-closure).
     - met: worst setup at SS +27.1 ps in closure-1.2, on an input port path
   * - 33
     - The macro lead is taken to the mean of all interface registers, the
       read side included. The register that drives ce_in then leads the
       macro by only 7.5 ps at FF in one case. This predates the change.
     - low
     - None in this change. Hold buffers meet the macros' input hold.
     - Hold at FF into the macros in the sign-off (power-closure).
     - met: hold at FF +9.9 ps in closure-1.2, worst into slice 0's macro B
   * - 34
     - The kit's macro model charges 1.345 pJ on each clock edge whatever
       ce_in is, so gating the macro's clock saves 2.69 mW a macro in the
       model in proportion to the idle cycles. A compiled SRAM gates
       internally on its enable, and the saving on silicon would be the
       clock pin's charge, about 12 fJ a cycle, less the new gate.
     - medium
     - Every figure that rests on the SRAM model is marked as an estimate,
       and the standard-cell share of each saving is given on its own.
     - power-ranking, the breakdowns power-1.1 and power-closure.
     - done: the figures are marked in power-ranking, runs/power-1.1.rst and runs/power-1.2.rst
   * - 35
     - The specification's sections "Clocks and modes" and "Pipeline advance
       and SRAM access", the integration guide's test mode and the review
       table did not describe the change.
     - low
     - The specification gives the macro gate, the still inputs, ce_in in
       test mode, the gate groups with their enables and open shares, and
       the power figures. The integration guide gives the new power figures.
     - Reading of the documents, not a run.
     - fixed
   * - 36
     - The scripts said the macro gates were kept out of repair, but did not
       mark them, and put the gate and its leaf at one place until
       legalization, where the placement check failed.
     - low
     - The gates are marked dont_touch after the tree, and the gate goes one
       row beside its leaf.
     - The flow's placement checks in power-closure.
     - fixed: the sign-off's placement check passed in closure-1.2
