Local Laplacian tone mapper
===========================

The tone mapper ``ltm`` is one block of a camera ISP pipe. It takes the pipe's
linear luminance as a stream of vertical stripes up to 512 pixels wide, two
16-bit samples per cycle, and returns one 12-bit log2 gain for every pixel, two
per cycle, which the gain-apply stage downstream multiplies into the image. The
gain comes from a local Laplacian filter: the block remaps log luminance through
K tone curves, builds the Laplacian pyramids of the K remapped copies, and
collapses a per-pixel blend of them, chosen by the local Gaussian value of the
input, into a gain.

The block runs at 1.0 GHz in ASAP7, is laid out flat as one level, and has
K = ``REMAP_LEVELS`` remap levels (6 to 10, default 6) and 2K + 4 single-port
SRAM macros. This document is the block's specification: you can build the
reference model, the testbench and the RTL from it. What is seen at the ports,
including every case where requests meet, is in the interface description
(doc/interface.rst).

The reduce filters and the horizontal pass of the expand use the polyphase
form described in "Low Computational Complexity Hardware Implementation of
Laplacian Pyramid" (section Proposed Method). The vertical pass of the expand
is the two-tap interpolation given under Expand (section Pyramids).

Function
--------

All arithmetic is on integers. ``>>`` is an arithmetic shift right, so it
rounds toward minus infinity, and ``sat_n(x)`` clamps ``x`` to the n-bit
two's-complement range.

Log conversion
~~~~~~~~~~~~~~

Each 16-bit sample Y is converted to l, unsigned Q4.8 in 12 bits. For Y = 0
and Y = 1, l = 0. Otherwise, with e the index of the leading one (1 to 15), the
eight bits below the leading one form the fraction::

    l = 256 * e + (((Y << (15 - e)) >> 7) & 255)

The conversion is piecewise linear between powers of two. It is exact at every
power of two and its largest error is 0.09 stop.

Remap curves
~~~~~~~~~~~~

Each remap level k (0 to K-1) has a level value γ_k (12 bits). Level values rise
strictly with k. The K remapped copies share one curve f, which is odd and whose
magnitude is a 16-segment piecewise-linear function of ``m = |d|`` read from the
curve table (entry s has a 12-bit base b_s and a 10-bit slope c_s in Q2.8)::

    d     = l - γ_k                        (13 bits signed)
    m     = |d|,  s = m >> 8,  t = m & 255
    mag   = min(4095, b_s + ((c_s * t + 128) >> 8))
    f(d)  = mag if d >= 0 else -mag
    r_k   = min(4095, max(0, γ_k + f(d)))
    D_k   = r_k - l                        (13 bits signed)

The identity table (b_s = 256 s, c_s = 256) gives f(d) = d, r_k = l and
D_k = 0 for every pixel, and hence a gain of exactly zero.

Pyramids
~~~~~~~~

The block works on the pyramids of the difference streams D_k, not on those of
r_k and l. A level j image has W_j = W / 2^j columns and H_j = H / 2^j rows;
levels 0 to 3 exist. Pixel (y, x) is row y, column x.

Reduce.
   R(c) of an image c of N_r rows and N_c columns has N_r / 2 rows and
   N_c / 2 columns. It is a horizontal pass followed by a vertical pass, each
   with the weights w = (1, 4, 6, 4, 1) and each rounded to the input's
   width::

      z(y, x)    = (Σ_{j=-2..2} w_j c(y, m(2x+j)) + 8) >> 4
      R(c)(y, x) = (Σ_{i=-2..2} w_i z(m(2y+i), x) + 8) >> 4

   where the mirror extension is m(-1) = 1, m(-2) = 2 and m(N) = N - 2 for an
   index N one past the end (N + 1 is never needed). Because each pass is
   rounded, the horizontal pass must come first.

Expand.
   E(c) of an image c of N_r rows and N_c columns has 2 N_r rows and
   2 N_c columns. Horizontally it is the polyphase form of the same kernel,
   vertically a two-tap interpolation::

      h(p, 2q)     = c(p, q-1) + 6 c(p, q) + c(p, q+1)
      h(p, 2q + 1) = 4 c(p, q) + 4 c(p, q+1)
      E(c)(2p, x)     = (2 h(p, x) + 8) >> 4
      E(c)(2p + 1, x) = (h(p, x) + h(p+1, x) + 8) >> 4

   with the extension c(p, -1) = c(p, 1), c(p, N_c) = c(p, N_c - 1) and
   h(N_r, x) = h(N_r - 1, x).

Difference pyramids and Laplacians.
   GD_k^0 = D_k and GD_k^{j+1} = R(GD_k^j) for j = 0, 1, 2. The Laplacian of
   level j (0 to 2) is::

      LD_k^j = GD_k^j - E(GD_k^{j+1})        (14 bits signed, no saturation)

   Every GD value lies in [-4095, 4095], so every Laplacian lies in
   [-8190, 8190]. Because the Laplacian is linear, LD_k^j equals the Laplacian
   of r_k minus that of l, and the input's residual (level 3) cancels from the
   gain, so the block never stores it.

Input pyramid.
   G^0 = l, G^1 = R(l), G^2 = R(G^1). For the weights at levels 1 and 2 the
   block keeps G^j rounded to 8 bits, ĝ^j = 16 * min(255, (G^j + 8) >> 4).
   Level 0 uses l itself, ĝ^0 = l.

Weights
~~~~~~~

At each level j and position, the value g = ĝ^j(y, x) selects two adjacent
remap levels and a blend between them. The configuration gives a reciprocal
inv_k (16 bits, Q8.8) of each interval, normally
``min(65535, round(65536 / (γ_{k+1} - γ_k)))``. The weight of level k is
w_k (0 to 256, so 256 means one)::

    g <  γ_0:            w_0 = 256, all others 0
    g >= γ_{K-1}:        w_{K-1} = 256, all others 0
    γ_k <= g < γ_{k+1}:  a = min(256, ((g - γ_k) * inv_k + 128) >> 8)
                         w_k = 256 - a,  w_{k+1} = a,  all others 0

The weights of every pixel sum to exactly 256. At level 0 the input pyramid
gives the pair (k*, a) of each pixel, and at levels 1 and 2 the level filter
gives it, so the two weights of a pixel always come from the same γ_k and
inv_k.

Corrections and collapse
~~~~~~~~~~~~~~~~~~~~~~~~

The correction at level j (0 to 2) is the weighted sum of the difference
Laplacians, formed at full width and rounded once::

    ΔL^j(y, x) = (Σ_k w_k(y, x) * LD_k^j(y, x) + 128) >> 8     (14 bits signed)

The gain is collapsed from the coarse level down. The coarse corrections are
added at fixed lags: g^2 enters level 1 δ_2 level-2 rows late, and g^1 enters
level 0 δ_1 level-1 rows late. A lagged row that lies before the top of the
frame is zero::

    g^2(p, x) = ΔL^2(p, x)
    g^1(m, x) = sat_14(ΔL^1(m, x) + Z(g^2, m - 2 δ_2, x))
    gain(n, x) = sat_12(ΔL^0(n, x) + Z(g^1, n - 2 δ_1, x))

    Z(c, y, x) = E(c)(y, x) if y >= 0, else 0

with δ_1 = 4 and δ_2 = 4. The gain is signed Q3.8 in log2 units, the same
scale as l, so 256 is one stop of gain and the range is -8 to +7.996 stops.

Level 0 must keep pace with the input, so it is computed exactly and centred.
Levels 1 and 2 are computed exactly at their own level; only their collapse
into the finer level is late. Near a horizontal edge the coarse corrections
therefore land 2 δ_1 and 4 δ_2 + 2 δ_1 input lines low, below the level-0
correction that they should complete. The lags let the block keep about four
lines of each level. A centred collapse would need about 24 lines of the
level-0 sum and 8 level-1 lines, about 200 kbit beyond the 2K + 4 macros, so
the lags stay and the error below is a known property of the block.

The table shows the error on a horizontal step edge, for K = 6 with the reset
level values and f(d) = d/2 (b_s = 128 s, c_s = 128). Every column of the
frame is equal, with l = 1024 on rows 0 to 63 and l = 1024 + 256 S from row 64
for a step of S stops. The centred gain is the collapse without lags, g^1 =
sat_14(ΔL^1 + E(g^2)) and gain = sat_12(ΔL^0 + E(g^1)).

.. list-table::
   :header-rows: 1

   * - Row
     - Gain, 8 stops
     - Centred gain, 8 stops
     - Gain, 2 stops
     - Centred gain, 2 stops
   * - 62
     - 64
     - 429
     - 16
     - 107
   * - 63
     - 384
     - 492
     - 96
     - 123
   * - 70
     - 266
     - -141
     - 66
     - -36
   * - 84
     - 243
     - 0
     - 61
     - 0
   * - 92
     - -231
     - 0
     - -58
     - 0

On both steps the gain differs from the centred gain on rows 49 to 103, and
most at row 70, by 407 (1.59 stops) for 8 stops and by 102 (0.40 stop) for 2
stops. The centred gain is non-zero on rows 49 to 79, the block's gain on rows
61 to 103. Six rows below the step, in the flat part of the image, the block
raises the gain by 1.04 stops where a centred collapse lowers it by 0.55 stop,
and 20 rows below the step it gives 0.95 stop where a centred collapse gives
none. The figures come from the model, which prints them when
model/gen_cases.py writes the ramps case, and the testbench run
``+test=ramps +bubble_pct=5 +stall_pct=5 +seed=3`` checks that the RTL gives
the same gain on both frames. A ramp cannot show the error, because it has no
Laplacian at levels 1 and 2 away from the frame edges.

Size of a frame
~~~~~~~~~~~~~~~

W is a multiple of 8 from 64 to 512 and H a multiple of 8 from 64 to 16384.
Levels 0 to 2 therefore have an even number of rows and columns, and level 3,
with H/8 rows and W/8 columns, is at least 8 by 8. Level 3 has an odd number of
columns when W is 8 mod 16 (9 at W = 72) and an odd number of rows when H is 8
mod 16. Level 3 is only expanded, never reduced, so the formulas above hold for
either. Output line n (0 to H-1) carries gain(n, x) for x = 0 to W-1.

Configuration
-------------

Register sets
~~~~~~~~~~~~~

The block has two sets of the registers below: a shadow set, which
configuration packets load, and an active set, which the datapath uses. Every
field is written only by a packet.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Range
     - Reset value
   * - W, stripe width in pixels
     - 10
     - multiple of 8, 64 to 512
     - 512
   * - H, frame height in lines
     - 15
     - multiple of 8, 64 to 16384
     - 16384
   * - b_s, curve base of segment s (s = 0 to 15)
     - 12
     - 0 to 4095
     - 256 s
   * - c_s, curve slope of segment s, Q2.8
     - 10
     - 0 to 1023
     - 256
   * - γ_k, level value of level k (k = 0 to K-1)
     - 12
     - strictly rising in k
     - (4095 k) / (K - 1), rounded down
   * - inv_k, reciprocal of interval k (k = 0 to K-2), Q8.8
     - 16
     - 0 to 65535
     - min(65535, round(65536 / (γ_{k+1} - γ_k)))

The reset values are the identity table, so a frame that follows a reset
without a packet gives a gain of exactly zero.

Packet format
~~~~~~~~~~~~~

A configuration packet is a sequence of input beats with s_axis_tuser[1]
set, ending with s_axis_tlast. Image beats may come between the beats of a
packet. They are handled as usual and do not end it. Beat 0 states the
packet's length in beats. The packet length is 18 + K.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 31:16
     - Bits 15:0
   * - 0
     - zero
     - length, 18 + K
   * - 1
     - H in bits 30:16, bit 31 zero
     - W in bits 9:0, bits 15:10 zero
   * - 2 + s (s = 0 to 15)
     - c_s in bits 25:16
     - b_s in bits 11:0
   * - 18 + k (k = 0 to K-1)
     - inv_k (ignored for k = K-1)
     - γ_k in bits 11:0

Bits marked zero and other unused bits are ignored. Beat 0 clears the shadow
set's complete flag. Each later beat writes its fields into the shadow set as
it arrives. The shadow set is marked complete only when all of the following
hold:

- s_axis_tlast comes on beat 17 + K, the last beat that beat 0 announced, and
  beat 0 announced 18 + K;
- W and H are in range;
- γ_0 < γ_1 < ... < γ_{K-1}.

A packet that fails any of these leaves the shadow set incomplete, and its
remaining beats up to s_axis_tlast are accepted and ignored. A complete shadow
set is copied into the active set at the next frame start, and its complete
flag is then cleared, so a later frame without a packet keeps the active set.
Packet beats may arrive at any time, also between the beats of a line or
in the discard after a late s_axis_tlast (see Irregular input), and do not
disturb the line. The swap waits for a frame start, after the previous frame
has drained.

Stream operation
----------------

Frames and lines
~~~~~~~~~~~~~~~~

An input image beat (s_axis_tuser[1] clear) carries two samples, pixel 2i in
bits 15:0 and pixel 2i+1 in bits 31:16. A line is W/2 beats. s_axis_tuser[0]
marks the first beat of a frame, and s_axis_tlast the last beat of a line.

A frame starts with a beat that has s_axis_tuser[0] set while no frame is in
progress. At that point a complete shadow set becomes active, and W and H are
taken from the active set. The block then takes H lines. After the last line it
generates three flush lines, the mirrored input lines H-2, H-3 and H-4, and
drains its pipeline, with s_axis_tready low throughout. Only then is the frame
over, so the last gain and its m_axis_tlast leave without further input, and
the next frame start and the next packet are accepted only after the drain.

Image beats that arrive while no frame is in progress, and that have
s_axis_tuser[0] clear, are accepted and discarded.

Output lines follow the input by three lines: output line n is produced while
input line n + 3 arrives, and the last three while the flush lines run. Output
beat i of a line carries gain(n, 2i) in bits 11:0 and gain(n, 2i+1) in bits
23:12. m_axis_tlast marks the last beat of every line and m_axis_tuser the
first beat of a frame.

Irregular input
~~~~~~~~~~~~~~~

The line length comes from W, and s_axis_tlast is checked against it.

- Early s_axis_tlast (on a beat before beat W/2 - 1): the line ends there. The
  block fills the rest of the line with zero samples, with s_axis_tready low
  once four beats wait in the input buffer.
- Late s_axis_tlast (beat W/2 - 1 arrives without it): the line ends on that
  beat anyway. The image beats that follow are accepted and discarded up to
  and including the next image beat with s_axis_tlast or a frame start,
  whichever comes first, and packet beats among them go to the decoder. A
  frame start ends the discard and is handled as below.
- Frame start in mid-frame (s_axis_tuser[0] on a beat while a frame is in
  progress): the block takes that beat, keeps it, and holds s_axis_tready low
  until the drain is over, so the source waits with beat 1 of the new frame.
  If a line is partly received, it is completed with zero samples. If that
  completes the frame's last line, the frame ends normally. Otherwise the
  frame is cut after its R complete lines: output lines 0 to R-4 are
  delivered (none if R < 4), the rest of the frame is dropped, the pipeline
  drains, and the kept beat starts the new frame. A beat with both bits of
  s_axis_tuser set is a packet beat.

Reset
~~~~~

rst_n is synchronous and active low, and a reset of a single cycle is enough.
It is registered at the west edge and fanned out through replicated registers,
so the units see it two edges after the port. s_axis_tready and m_axis_tvalid
are low while it is asserted and at the first RESET_SETTLE (4) rising edges of
clk at which it is high, so the first beat can be taken at the fifth ("Tone
mapper interface", section Reset). A reset drops every frame and packet in
progress, and returns both register sets to their reset values with the
complete flag clear. The SRAM contents are not cleared: the block never reads
a word that the current frame has not written, and a lagged coarse row that
the frame has not produced is taken as zero.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Every line takes L' = 16 ceil(W/32) slots, and a slot takes one cycle in a
stream without stalls. When W is a multiple of 32, L' = W/2, so the block
accepts one image beat per cycle with no gap between lines, a 512-pixel line
takes 256 cycles and the line period in the sustained workload is 256 cycles.
For other widths a line takes L' cycles for its W/2 beats, and s_axis_tready is
low for the extra cycles of each line once the input buffer is full. Packet
beats and input bubbles stall the pipeline once the input buffer is empty,
and output backpressure once the output buffer is full.
Throughput does not depend on K. Output beat 0 of line 0 leaves 3 L' + 24 + K
cycles after input beat 0 of line 0 is accepted (see Latency).

Architecture
------------

The block is one pipeline that moves forward by one slot for every image beat
it takes in. Everything that depends on the stream, including every SRAM
access, is tied to slots rather than to clock cycles, so input bubbles, packet
beats and output backpressure only stretch time and never change a result.

Units and pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instance
     - Contents
   * - Clock mux
     - ltm_clock_mux, u_clock_mux
     - selects scan_clk while test_mode is set
   * - Input
     - ltm_input, u_input (two ltm_log2)
     - AXI4-Stream input and skid buffer, packet beats to the decoder, zero
       fill and discard of irregular lines, log conversion of both samples
   * - Configuration
     - ltm_config, u_config
     - shadow and active sets, packet length and range checks, swap at frame
       start
   * - Sequencer
     - ltm_sequencer, u_sequencer
     - reset fan-out, frame and line counters, flush lines and drain, the
       advance signal, slot tags
   * - Input pyramid
     - ltm_input_pyramid, u_input_pyramid (S0, S1, S2)
     - delayed l, reduce of l to G^1 and of G^1 to G^2, the rows of ĝ^1 and
       ĝ^2, weights at level 0
   * - Level-0 blend
     - ltm_level0_blend, u_level0_blend
     - the two streams that the level-0 weight of each delayed pixel selects,
       their output-time remap and weighted sum, which starts the level-0 sum
   * - Remap slice k
     - ltm_slice, g_slice[k].u_slice (A, B)
     - two remap evaluators, D_k, reduces 0 to 1, 1 to 2 and 2 to 3, level-0
       expand, one stage of the expand pair and, in every slice but the last,
       of the level-0 sum, the Laplacian streams of levels 1 and 2
   * - Level-0 weight
     - ltm_level0_weight, u_level0_weight
     - the weighted expands of the two streams of each pixel, subtracted from
       the level-0 sum after the last slice
   * - Level filter
     - ltm_level_filter, u_level_filter (S3)
     - weights at levels 1 and 2, interpolation over the K Laplacian streams,
       the g^2 and g^1 rows, the coarse feed to the collapse
   * - Collapse
     - ltm_collapse, u_collapse
     - rounding of the level-0 sum, expand of g^1, saturation, output buffer
       and AXI4-Stream output

At level 0 the input beat goes from u_input through the input pyramid into
slice 0 and then from slice to slice, one register stage per slice, together
with the level-0 weights of the output row, the level-0 sum and the expand
pair. Each slice remaps the incoming pair into D_k and reduces it into its own
G(D_k)^1 row. The level-0 sum is exact until the collapse rounds it, so its
two parts can be formed apart::

   Σ_k w_k LD_k^0 = Σ_k w_k D_k - Σ_k w_k E(GD_k^1)

Only the streams k* and k* + 1 have a non-zero weight at a pixel, so the first
part is (256 - a) D_k* + a D_k*+1 and the second (256 - a) E_k* + a E_k*+1.
The level-0 blend forms the first once for each delayed pixel, with four
remap evaluators (two pixels, two streams), and starts the level-0 sum with
it. The block keeps no r_k lines. Slice k* puts its expand of G(D_k)^1 into
the lower half of the expand pair and slice k* + 1 into the upper half, and
the level-0 weight after the last slice weights both and subtracts them from
the sum. The collapse rounds the sum, adds the expand of g^1 and saturates.

The active set changes only at a frame start, after the drain, when the
pipeline is empty. Every stage therefore reads γ_k, the curve table and the
line lengths directly, and no pipeline register carries them along, except in
the level-0 blend, whose evaluators take another γ_k in every slot. Each
slice keeps a local copy of its γ_k, and the sequencer registers W/2 and L'
once they are derived from W.

Every reduce runs while its input row arrives, in the slice that owns the
stream: the level-0 reduce produces a G(D_k)^1 row during each even line, the
slice reduces that row into G(D_k)^2 as it comes, and G(D_k)^2 into G(D_k)^3
in the same way. A shared reduce would have to hold five input rows of every
stream until it got round to them, which the slice macros cannot store next
to the rows that the Laplacians need. The slice also forms LD_k^1 and LD_k^2
from its stored rows and streams them to the level filter, one value per
slot. Only two of the K streams have a non-zero weight at any position, so
the level filter selects those two, blends them and collapses levels 2 and 1
for all streams at once.

The reduce keeps one state word per column of its output. For input rows
z(0), z(1), ... of one column it holds A, the partial sum of the next output
row, E, the last even input row, and O, the last odd input row:

.. list-table::
   :header-rows: 1

   * - Input row
     - Output
     - New state
   * - 0
     -
     - A = 6 z(0), E = z(0)
   * - odd
     -
     - O = z(y)
   * - 2
     - A + 8 O + 2 z(2)
     - A = E + 4 O + 6 z(2), E = z(2)
   * - even, 4 and up
     - A + 4 O + z(y)
     - A = E + 4 O + 6 z(y), E = z(y)
   * - N (no input)
     - A + 4 O + E
     -

Outputs are rounded as (x + 8) >> 4. The row N one past the end is taken
from E, so the flush lines carry no samples into any reduce: they only move
the pipeline, and the result is the one that the mirrored lines of the
function give. The input pyramid, whose last rows are never used, keeps the
equivalent pair A and B = z(2y) + 4 z(2y+1) in 31 bits instead.

Level-0 blend and weight
~~~~~~~~~~~~~~~~~~~~~~~~

The level-0 blend takes the delayed pair of pixel p from the input pyramid in
slot P, in which the pyramid's delayed register holds it, and gives the sum
of p to slice 0 in slot P + 9. The sum then passes one register a slice up
to slice K - 2, and the level-0 weight gives the collapse the finished sum of
p in slot P + 9 + K, the slot in which the last slice gave it before the
weighted product left the slices.

.. list-table::
   :header-rows: 1

   * - Slot
     - Stage
   * - P + 1
     - l compared with γ_1 to γ_K-1
   * - P + 2
     - k* (0 to K - 2) and the level values γ_k* and γ_k*+1
   * - P + 3 to P + 7
     - two remap evaluators for each pixel, giving D_k* and D_k*+1
   * - P + 7
     - the weights 256 - a and a, from the input pyramid's level-0 weight,
       which holds p in slot P + 6
   * - P + 8
     - products of D_k* and D_k*+1 with their weights
   * - P + 9
     - their sum, 22 bits signed, to slice 0
   * - P + 6 + k
     - the expand of slice k, E_k, beside the pair that slice k - 1 passes
       on and the pixel's interval k*
   * - P + 7 + k
     - slice k's pair: the lower half takes E_k where k = k*, the upper half
       where k = k* + 1, and both are passed on otherwise (13 bits each)
   * - P + 10 + k
     - slice k's level-0 sum, the sum of slice k - 1 passed on (slices 0 to
       K - 2; the last slice passes its input straight on)
   * - P + 7 + K
     - the level-0 weight's products (256 - a) E_k* and a E_k*+1, with a
       from the last slice's blend register
   * - P + 8 + K
     - their sum
   * - P + 9 + K
     - the level-0 sum less that sum, to the collapse

The interval k* is clamped exactly as in the weight of the input pyramid, so
both units select the same pair. The compare with γ_0 is left out, because it
never changes the pair. Below γ_0 the pair is (0, 0), at or above
γ_K-1 it is (K - 2, 256), and the evaluator whose weight is zero still runs.
The evaluators of the blend carry their level value along their pipeline,
because it changes from slot to slot. The products and sums are exact: each
D and each E lies in [-4095, 4095] and the weights sum to 256, so the blend's
sum and the weighted expands each lie within ±256 × 4095, and the finished
sum within ±256 × 8190, inside the 22 bits. The pair that enters slice 0 is
zero. Since k* lies in 0 to K - 2, some slice fills both halves of every
pair, and a weight of zero (a = 0 or a = 256) multiplies a filled half.

Pipeline advance and SRAM access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer decides in each cycle whether the pipeline advances two cycles
later. It registers the decision in one copy per unit (advance_next), and
that copy once more into the unit's advance, which enables every pipeline
clock gate of the unit. A slot is a cycle with advance set. The decision
needs a beat in the input buffer for every slot that takes one and room for
the beat in the output buffer, both counted with the slots already decided.

A unit presents an SRAM request during a slot. The wrapper registers it
beside the macro at the end of that slot, and raises ce_in only in the next
cycle that advances, so the macro is never enabled in a cycle that does not
advance and every request is made exactly once. The write flag, address and
write data are loaded only at the end of a slot with a request, so the
macro's inputs stay still while ce_in is low. The macro's clock passes a
clock gate that ce_in enables, so the macro is clocked only in the cycles
with ce_in high. A reset clears the held
request, so the first slot after a reset cannot enable the macro with a
request from before it. The read word is captured at the next clock edge,
whether the pipeline advances or not, and is due in the third slot after the
request slot, where the requester takes it from the wrapper's read_data.

.. list-table::
   :header-rows: 1

   * - Slot
     - Wrapper
   * - s
     - request, write and address presented
   * - s + 1
     - ce_in high, macro samples at the end of the slot
   * - s + 2 or a stalled cycle before it
     - word captured into the head or the hold register
   * - s + 3
     - word on read_data, taken at the end of the slot

Two reads in consecutive slots followed by a stall would bring the second
word in while the first is still waiting for its slot, so each wrapper has
two registers. The head register always holds the oldest waiting word and
drives read_data directly. A word that arrives while the head still waits
goes to the hold register, and it moves to the head when the head word is
taken. At most two words are ever waiting. A write lands in the macro at the
end of slot s + 1, so a word that is read in the same or a later slot sees
it. In test mode every wrapper holds ce_in low, also while the scan chains
shift through the register that drives it, so the shift writes nothing. In
the first three clk edges after test mode, before the reset reaches the
wrappers, a macro can take writes of scan data from the wrapper's write
flag, address and data registers, so the contents are not kept across a scan
test. No output depends on them (see Reset).

The reset is registered at the west edge and copied into one register for
each unit. The two handshake registers at the ports, s_axis_tready and
m_axis_tvalid, also take rst_n directly, so that they are low from the first
edge at which rst_n is low.

Slots and tags
~~~~~~~~~~~~~~

The reference slot of a beat is the slot in which u_input holds it in its
sample register. A frame runs through lines 0 to H-1, the flush lines H to
H+2, and a drain of 32 + K slots, after which up to three beats of the frame
can still wait for m_axis_tready. Every line has exactly L' = 16 ceil(W/32)
slots: the first W/2 take the beats of the line (the input fills and cuts
irregular lines), and the rest, present only when W is not a multiple of 32,
carry no data. The sequencer keeps the tag (m, c), frame line and column, of
the reference slot, and delayed copies of it:

.. list-table::
   :header-rows: 1

   * - Tag
     - Delay after the reference slot
     - Used by
   * - reference
     - 0
     - input pyramid
   * - slice k
     - 2 + k (carried by the level-0 broadcast)
     - slice k
   * - level
     - 5 + K
     - level filter
   * - feed
     - 9 + K
     - level filter (coarse feed)
   * - collapse
     - 17 + K
     - collapse

Every slice decodes its SRAM requests, and the edge and row controls of its
datapath, from the incoming tag of the level-0 broadcast one slot ahead, and
holds them in registers for their slot. This moves no access to another
slot, so the classes below hold for the registered requests. The level
filter decodes its look-ahead fetches from its tags in the same way.

Because L' is a multiple of 16, the class of a slot, its column modulo 16 in
the tag of the unit that owns a macro, is the same in every line. In the
slice macros and in S0 to S2 every stream uses its own classes, so no two
streams meet in one slot. In S3 the g^1 and g^2 writes share classes, and
their fixed write slot keeps them apart (see Memories). A stream whose words
hold 8 columns uses two classes, one that holds 16 or 32 columns uses one, and
one whose words hold 4 columns uses four. A word is due in the slot in which
its first column is used, or one slot earlier, so a consumer needs only one
register for it.

Levels 1 and 2
~~~~~~~~~~~~~~

Row r of G(D_k)^1 is produced during line 2r + 2, row q of G(D_k)^2 during
line 4q + 6 and row s of G(D_k)^3 during line 8s + 14, each at the pace of
its input row. In the frame of slice k, the Laplacians run in fixed lines:

.. list-table::
   :header-rows: 1

   * - Line m
     - Work
     - Rate
   * - odd, 9 <= m <= H+1
     - LD^1 row Q = (m - 9)/2, then g^1 row Q in the level filter
     - one level-1 column per slot
   * - m = 4P + 20 <= H - 4
     - LD^2 row P, then g^2 row P in the level filter
     - one level-2 column per two slots
   * - other lines
     - none
     -

Slice k forms column c of a Laplacian row in its slot c + 10 and delays the
result by K - 1 - k slots, so that every slice presents it 13 + K slots after
the reference slot of (m, c). The collapse uses g^1 row q while input lines
2q + 10 to 2q + 12 arrive, and row Q of g^1 uses g^2 rows that were finished
at least three lines earlier. The lags are therefore δ_1 = 4 and δ_2 = 4.
δ_2 cannot be 3: LD^2 row P would then have to run in line 4P + 19, where the
slices are busy with LD^1. The rows above H/2 - 4 at level 1 and H/4 - 6 at
level 2 feed no output and are not computed.

Memories
~~~~~~~~

All words below are for W = 512 and K = 10, and port use is in accesses per
slot in the busiest line type. Values are packed from bit 0 upwards in two's
complement, value e of a word at bits [n e +: n] for n-bit values, and a
reduce state of one column holds A in its low 17 bits and E above it.

Slice macro A (fakeram_256x128), classes in the slice's own tag:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Classes
     - Port use
   * - 0 to 63
     - level-0 reduce, A and E of columns 4w to 4w+3, 30 bits each
     - read 1, 5, 9, 13; write 3, 7, 11, 15
     - 0.50 in even lines
   * - 64 to 95
     - level-0 reduce, O of columns 8w to 8w+7, 13 bits each
     - read 4, 12 (even lines); write 6, 14 (odd lines)
     - 0.125
   * - 96 to 127
     - reduce 2 to 3, A and E of level-3 columns 2w and 2w+1 in bits 59:0, O in
       bits 85:60
     - read 0, 8; write 2, 10
     - 0.25 in lines 4q + 6
   * - 128 to 255
     - unused
     -
     -

Macro A holds 128 words (50%) and is at most 87.5% busy, in lines 4q + 6,
where the reduce 2 to 3 adds 0.25 to the 0.625 of the level-0 reduce. The
reduce 2 to 3 reads a word in class 0 or 8 and writes it ten slots later, in
class 10 or 2, which is two slots after the read of the next word. The
finished word therefore waits in a write-back register for its write slot.

Slice macro B (fakeram_256x128):

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Classes
     - Port use
   * - 0 to 127
     - G(D_k)^1 rows, 4-row ring, row r at 32 (r mod 4), 8 columns a word
     - write 0, 8; expand read 6, 14; LD^1 read 7, 15
     - 0.125 each
   * - 128 to 191
     - G(D_k)^2 rows, 4-row ring, row q at 128 + 16 (q mod 4)
     - write 13; LD^1 reads 3 (row a) and 5 (row b); LD^2 read 7
     - 0.0625 each
   * - 192 to 207
     - G(D_k)^3 rows, 2-row ring, row s at 192 + 8 (s mod 2)
     - write 1; LD^2 reads 3 (row a) and 15 (row b, 5 for word 0)
     - 0.03 each
   * - 208 to 223
     - reduce 1 to 2, O of level-2 columns 8w to 8w+7
     - read 9; write 11
     - 0.0625
   * - 224 to 255
     - reduce 1 to 2, A and E of level-2 columns 4w to 4w+3
     - read 2, 10; write 4, 12
     - 0.25 in lines 4q + 6

Macro B holds all 256 words and is at most 65.6% busy, in lines 8s + 14. In
these lines the G(D_k)^1 write and the expand read take 0.125 each, the
G(D_k)^2 and G(D_k)^3 writes 0.0625 and 0.03, and the reduce 1 to 2 0.25 for
A and E and 0.0625 for the O read. The level-0 expand reads G(D_k)^1 row p
during lines 2p + 3 and 2p + 4, and the ring keeps a row until line 2r + 10,
after LD^1 has read it. The G(D_k)^2 ring keeps row q until LD^2 row q in line
4q + 20, the G(D_k)^3 ring keeps row s until LD^2 row 2s + 1 in line 8s + 24.

Input macros S0, S1 and S2 (fakeram_256x64), classes in the reference tag:

.. list-table::
   :header-rows: 1

   * - Macro, words
     - Contents
     - Classes
     - Port use
   * - S0 to S2, 0 to 103
     - delayed l, a delay line of 3 L' + 6 slots, 8 beats (192 bits) a word
       spread over the three macros at one address
     - write 1, 9; read 3, 11
     - 0.25
   * - S0, 128 to 191
     - reduce of l, A (16 bits) and B (15 bits) of columns 4w and 4w+1
     - read 0, 4, 8, 12; write 2, 6, 10, 14
     - 0.50
   * - S1, 128 to 191
     - reduce of l, A and B of columns 4w+2 and 4w+3
     - read 2, 6, 10, 14; write 0, 4, 8, 12
     - 0.50
   * - S0, 192 to 255
     - ĝ^1 rows with r mod 4 = 0 and 1, 8 bytes a word
     - write 7, 15; feed read 5, 13
     - 0.125
   * - S1, 192 to 255
     - ĝ^1 rows with r mod 4 = 2 and 3
     - write 7, 15; feed read 5, 13
     - 0.125
   * - S2, 128 to 191
     - reduce of G^1, A and B of level-2 columns 2w and 2w+1
     - read 0, 4, 8, 12; write 2, 6, 10, 14
     - 0.50 in even lines
   * - S2, 192 to 255
     - ĝ^2 rows, 4-row ring, row q at 192 + 16 (q mod 4)
     - write 7; feed read 5
     - 0.0625

Each of S0 to S2 uses 232 words (91%) and is at most 88% busy. A ĝ byte is
min(255, (G + 8) >> 4), and ĝ is 16 times the byte. The input's reduces keep
the pair A and B = z(2y) + 4 z(2y+1) in 31 bits, because their last rows are
never used and need no mirror.

Level filter macro S3 (fakeram_256x64), classes in the level tag:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Classes
     - Port use
   * - 0 to 127
     - g^1 rows, 2-row ring, row q at 64 (q mod 2), 4 values of 14 bits a
       word
     - upper row read 3, 7, 11, 15; lower row read 0, 4, 8, 12; write 1, 5,
       9, 13
     - read 0.50, write 0.25
   * - 128 to 191
     - g^2 rows, 2-row ring, row p at 128 + 32 (p mod 2), 4 values a word
     - upper row read 2, 10; lower row read 6, 14; write 5, 13, and 1 or 9
       for the last word of a row when W is 8 mod 16
     - write 0.125, read 0.25
   * - 192 to 255
     - unused
     -
     -

S3 holds 192 words (75%) and is at most 75% busy (odd level lines). A g^1 row
q is written in level line 2q + 9 and read for the collapse in lines 2q + 10
to 2q + 12, and a g^2 row p is written in line 4p + 20 and read up to line
4p + 27, so two rows of each are enough.

The level filter requests the write of a g^1 or g^2 word in the slot whose
level tag lies 14 slots after the level tag (m, c) of the word's last column.
This is slot (m, c + 14), or (m + 1, c + 14 - L') when c + 14 >= L', and 6
slots after slice_laplacian holds column c. Each level tag belongs to one
slot, so two writes never meet, and the writes fall in classes 1, 5, 9 and 13,
which no read uses. At W = 512, for example, the last word of g^2 row P
(level-2 columns 124 to 127, last column 255 of line 4P + 20) is written in
slot (4P + 21, 13), and word 0 of g^1 row 2P + 6 (last column 3 of line
4P + 21) in slot (4P + 21, 17). A g^1 word is first read, as the lower row of
the feed, L' - 13 slots after its write (19 slots at W = 64).

Level filter interface
~~~~~~~~~~~~~~~~~~~~~~

Every port of ltm_level_filter is driven from a register at its source and
changes only at the end of a slot. Its parameter is REMAP_LEVELS (K).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock after the clock mux
   * - reset
     - in
     - 1
     - synchronous reset, active high, a registered copy
   * - advance, advance_next
     - in
     - 1 each
     - this cycle is a slot, the next cycle is a slot (registered copies)
   * - test_mode, scan_en
     - in
     - 1 each
     - to the S3 wrapper and to the SE pin of every clock gate
   * - frame_width
     - in
     - 10
     - active W, stable during a frame
   * - level_values
     - in
     - 12 K
     - active γ_k at [12 k +: 12]
   * - level_reciprocals
     - in
     - 16 (K - 1)
     - active inv_k at [16 k +: 16]
   * - level_valid, level_line, level_column
     - in
     - 1, 15, 8
     - level tag: in a frame, frame line m, column c
   * - feed_valid, feed_line, feed_column
     - in
     - 1, 15, 8
     - feed tag: in a frame, frame line m, column c
   * - pyramid_ghat
     - in
     - 8
     - ĝ byte for the level tag of the same slot
   * - slice_laplacian
     - in
     - 14 K
     - LD of slice k at [14 k +: 14], for the level tag of 8 slots earlier
   * - coarse_upper, coarse_lower
     - out
     - 14 each
     - g^1 for the feed tag of 8 slots earlier

Columns c from W/2 to L' - 1 are padding: the data ports are undefined there
and the collapse ignores the coarse ports. For a level tag (m, c) with
c < W/2, m odd and 9 <= m <= H + 1, Q = (m - 9)/2,
pyramid_ghat is the byte of ĝ^1(Q, c) and slice_laplacian, 8 slots later,
holds LD_k^1(Q, c). For m = 4P + 20 <= H - 4, pyramid_ghat is the byte of
ĝ^2(P, c >> 1) and slice_laplacian, 8 slots later, holds LD_k^2(P, c >> 1),
so each level-2 value is given in two slots. In other slots both are
undefined.

For a feed tag (m, c) with c < W/2 and m >= 11, let p = (m - 11) >> 1. Eight
slots later coarse_upper must hold g^1(p, c), and when m - 11 is odd
coarse_lower must hold g^1(p + 1, c). The collapse ignores both ports for
m < 11 and coarse_lower when m - 11 is even. Rows of g^2 above the top of the
frame are zero in the level filter. Every word of g^1 and g^2 is written to
S3 in the slot that Memories gives, 14 slots after the level tag of its last
column.

The level filter selects the two streams k* and k* + 1 that the weight of ĝ
picks, in ceil(K/4) groups of up to four streams, each group with its own
registered select stage and the final stage decoded a cycle ahead. A weight
is given as the pair (k*, a) with k* from 0 to K - 2: w_k* = 256 - a,
w_k*+1 = a. Below γ_0 the pair is (0, 0) and at or above γ_K-1 it is
(K - 2, 256). The level filter reads no words from the slice macros, and its
own macro serves at most three words in four slots.

Assertions
~~~~~~~~~~

The RTL checks with immediate assertions that no macro gets two requests in
one slot, that a read word never finds both the head and the hold
register still waiting, that the output buffer never overflows, and that no
slice reads a row of G(D_k)^1, G(D_k)^2 or G(D_k)^3 that the current frame has
not yet produced (each slice counts the rows it has stored since the frame
began). The level filter checks its own S3 requests and the g^1 and g^2 rows
it reads in the same way.

Latency
~~~~~~~

Output beat 0 of line 0 leaves the block 3 L' + 24 + K cycles after input
beat 0 of line 0 is accepted, when the stream has no bubbles and no
backpressure, with L' = 16 ceil(W/32) the slots of a line. When W is a
multiple of 32 this is 3 W/2 + 24 + K. For other widths it is longer, because
the three lines of look-ahead include their padding slots (at K = 6 and
W = 72, 174 cycles against 3 W/2 + 24 + K = 138). For a frame whose start
beat was kept through a cut, count from the cycle before s_axis_tready rises
again.

The input buffer holds four beats, and the output buffer eight beats behind
the port register. The input buffer can take beats ahead of their slots, for
example in the padding slots of a line or at the start of a zero fill, which
changes no output time. The drain takes 32 + K slots after the last flush
slot, after which up to three beats of the frame can still wait for
m_axis_tready.

The testbench times every frame of its runs without bubbles and backpressure
and fails on any difference from 3 L' + 24 + K. At K = 6 the runs
``+test=workload``, ``+test=identity`` and ``+test=frames`` measure 798 cycles
for W = 512, 222 for W = 128 and 174 for W = 72.

Clocks and modes
----------------

The block has one functional clock domain. In mode ``func`` (test_mode = 0,
scan_en = 0) ``clk`` at 1.0 GHz drives every register and macro. In mode
``shift`` (test_mode = 1, scan_en = 1) the clock mux u_clock_mux passes
``scan_clk`` at 100 MHz to the same tree, every clock gate is open through its
SE pin, and the SRAM wrappers hold ce_in low. The mux is an AND-OR of the two
clocks with test_mode, which is static in each mode, so no pulse can reach the
tree. There is no crossing between clocks inside the block.

Every pipeline register sits behind an ICG cell (ltm_clock_gate) enabled by
its unit's copy of the advance signal, so a stalled cycle clocks nothing but
the control registers and the read capture of the SRAM wrappers. Finer gates
in the configuration, the input, the slices' word registers and the SRAM
wrappers open only when their registers load. Each SRAM macro's clock pin
has a gate of its own, open only in the cycles with ce_in high. Every gate
is opened through its SE pin in scan shift.

The clock enters on the west edge, passes the mux, and runs on a buffered
trunk to the middle of the registers, where the tree starts. Each macro's
clock gate stands at the macro's clock pin and hangs on the register tree,
so that the macro's clock arrives 15 to 25 ps ahead of its interface
registers at FF, because the macros need 50 ps of hold on every input. The skew
target is 80 ps over the whole block, macro clock pins included.

The gates fall into these groups. The open share is the share of clock
edges that pass the gate on the bench run test=workload, from the activity
of the sign-off run closure-1.2, as its power breakdown gives it.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
     - Registers
     - Open share
   * - Pipeline gates (u_pipe_gate of each unit and slice, and the level
       filter's control, blend, expand and weight gates)
     - 17
     - the unit's advance, or advance | reset
     - 11,475
     - 96.1%
   * - Slice word registers (u_*_word.g_field[n].u_gate, u_level2_back_gate)
     - 83 a slice
     - the word's field load, decoded from the tag
     - 13 to 86 each
     - 0.4 to 22.9%
   * - Input beat and line registers
     - 2
     - beat_load, line_load
     - 23
     - 91.6%, 0.4%
   * - Configuration registers
     - 26
     - the packet beat that writes them, or the frame swap
     - 1,068
     - 0.02 to 0.15%
   * - SRAM request and due registers (u_request_gate, u_due_gate)
     - 32
     - advance | reset
     - 3 a wrapper
     - 96.1%
   * - SRAM write flag, address and write data (u_word_gate)
     - 16
     - advance & request
     - 137 (fakeram_256x128) or 73 (fakeram_256x64) a wrapper
     - 37.9 to 39.5% in the slices, 76.7%, 76.6%, 49.1% and 48.2% in S0 to S3
   * - SRAM read capture (u_head_gate, u_hold_gate)
     - 32
     - the arriving word
     - 120 or 64 each
     - 19.7 to 37.8% (head), 0 to 0.01% (hold)
   * - SRAM macro clock pin (u_macro_gate)
     - 16
     - enable_held & ~test_mode, which is ce_in
     - the macro
     - equal to the ce_in share, 37.9 to 76.7%

Power
-----

Power is estimated at TT on the bench run test=workload in mode func, from
the sign-off run's own activity and extracted wires. The SRAM figures rest
on the kit's typical-only macro model, which charges 1.345 pJ on each edge of
the clock pin whatever ce_in is, and on this specification's full-load power
of 4.0 mW for each fakeram_256x128 and 2.5 mW for each fakeram_256x64 (the
specification's limits). A compiled SRAM gates its clock internally on its
enable, so on silicon the macro clock gate saves far less than the model
shows, and the standard-cell figures are given on their own.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.1 (power-1.1)
     - Release 1.2 (closure-1.2)
   * - SRAM macros, clock pins (estimate)
     - 43.04
     - 19.24
   * - SRAM macros, data pins (estimate)
     - 0.96
     - 0.59
   * - SRAM macros, leakage (estimate)
     - 2.06
     - 2.06
   * - SRAM macros, full-load power
     - 58.00
     - 58.00
   * - Registers, clock pins
     - 16.71
     - 15.45
   * - Registers, data
     - 7.35
     - 6.96
   * - Clock buffers, mux and port buffers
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
   * - Standard cells
     - 62.28
     - 57.20
   * - SRAM macros (estimate)
     - 104.06
     - 79.89
   * - Total (estimate)
     - 166.34
     - 137.09

The macro clock gate removes 23.80 mW of clock-pin power in the model. The
still write flag, address and write data remove 0.37 mW at the macros' data
pins and, with the leaf buffers behind their gates, most of the 5.08 mW that
the standard cells save. The power goals are at most 149.7 mW for the frozen
database and 150.3 mW for the ECO database.

Floorplan
---------

The floorplan script derives the outline from the synthesized area and K. The
core area is the cell area plus the macro area over the starting utilization
of 52%, at an aspect of 3:1, long east-west. The 2K slice macros stand in one
row along the north edge, slice 0 at the west end. Each slice's A is mirrored
so that its pins face B's across a channel of 10 um, which holds the SRAM
interface registers and their hold buffers. Each slice's datapath is placed in
the band below its pair. S0 and S1 face each other at the west end of the
south edge, S2 beside them, and S3 at the centre of the south edge with the
level filter. The placer puts the registers of the level-0 blend east of S0
to S2, at x = 63 to 255 um, most of them in the southern half, and those of
the level-0 weight below slice 5, at x = 294 to 358 um, on the way from the
last slice to the collapse (place-weight). Input, clock, reset and scan inputs are on the west edge,
outputs and scan outputs on the east edge, and no pin is on the north or
south edge.

Macro pins are on M4 and the macros block M1 to M4, so the long buses run on
M5 to M7. Signals use M1 to M7. The power grid has M1 and M2 rails, thin M5
straps at a 5.4 um pitch that pick up every rail, also in the channels, and an
M8 and M9 mesh of 1.6 um straps at a 20 um pitch over the whole block, fed from
its M9 pins. The M5 straps cross the macros' M4 supply pins.

The late kit release withdraws every cell below 1x drive, FILLERxp5 among
them, and no other filler is one site wide. The frozen layout therefore uses
no withdrawn cell at all: synthesis, sizing, the clock tree and hold repair
bar them, and the rows are legalized so that every gap between cells is an
even number of sites, which two-site fillers close. Where a stretch of row
would hold an odd number of odd-width cells, one of them is swapped for a
same-function cell one site wider or narrower. The layout check fails on any
withdrawn cell and on any one-site gap.

Size
----

The size is counted on the synthesized netlist at the slow corner, with every
register of the RTL kept and the withdrawn cells barred. The count is of all
cells, registers included, buffers included. The first synthesis of the full
RTL at K = 8 gave 128,953 cells, of which 34,429 registers. After the RTL was
restaged for the clock, synthesis gives:

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Registers
   * - 6
     - 113,748
     - 27,967
   * - 8
     - 144,746
     - 35,717
   * - 10
     - 177,835
     - 43,549

These three counts come from the run synth-restaged. Each remap level adds
about 16,000 cells and two macros in that series. The RTL of release 1.0.1
synthesizes to 107,538 cells, 27,971 registers and 36,136 um2 (release-1.0.1),
of which 19,263 um2 are the 16 macros. With the shared level-0 blend it
synthesized to 102,378 cells, 27,056 registers and 35,366 um2 (area-blend),
and with the level-0 weight after the slices as well to 99,009 cells, 26,535
registers and 34,867 um2 (area-weight).

The table splits both netlists by unit, as ``make unit-sizes`` counts them.
Registers, clock gates and macros keep their unit's path in the instance name,
so their counts are exact. Every other cell is counted with the one unit whose
registers, clock gates or macros it feeds, or else with the one unit that
feeds it, and the cells that fit neither rule have a row of their own. The
split of logic between neighbouring units is therefore an estimate. The scan
column is the area that the layout's swap to scan flops adds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, 1.0.1
     - Cells now
     - Registers now
     - Area now (um2)
     - Scan (um2)
   * - Input
     - 1
     - 1,257
     - 1,254
     - 290
     - 180
     - 21
   * - Configuration
     - 1
     - 2,336
     - 2,307
     - 1,068
     - 409
     - 78
   * - Sequencer
     - 1
     - 1,590
     - 1,661
     - 276
     - 207
     - 20
   * - Input pyramid
     - 1
     - 5,958
     - 5,838
     - 1,403
     - 919
     - 102
   * - Level-0 blend
     - 1
     -
     - 5,319
     - 1,086
     - 816
     - 79
   * - Remap slices
     - 6
     - 73,925
     - 58,488
     - 15,138
     - 9,251
     - 1,104
   * - Level-0 weight
     - 1
     -
     - 1,547
     - 162
     - 212
     - 12
   * - Level filter
     - 1
     - 4,528
     - 4,519
     - 1,262
     - 733
     - 92
   * - Collapse
     - 1
     - 1,888
     - 1,923
     - 426
     - 280
     - 31
   * - SRAM wrappers, slices
     - 12
     - 12,757
     - 12,754
     - 4,608
     - 2,098
     - 336
   * - SRAM wrappers, S0 to S3
     - 4
     - 2,222
     - 2,233
     - 816
     - 364
     - 59
   * - SRAM macros
     - 16
     - 16
     - 16
     - 0
     - 19,263
     - 0
   * - Logic between units
     - 1
     - 1,061
     - 1,150
     - 0
     - 134
     - 0
   * - Total
     -
     - 107,538
     - 99,009
     - 26,535
     - 34,867
     - 1,934

One slice of release 1.0.1 splits as below (the mean of the six copies).

.. list-table::
   :header-rows: 1

   * - Part of a slice
     - Cells
     - Registers
     - Area (um2)
   * - Four remap evaluators, each
     - 830 to 837
     - 155
     - 126
   * - Reduce 0 to 1
     - 802
     - 135
     - 116
   * - Reduce 1 to 2
     - 720
     - 134
     - 107
   * - Reduce 2 to 3
     - 893
     - 217
     - 133
   * - Level-0 expand and Laplacian
     - 754
     - 117
     - 106
   * - Weighted product and sum
     - 989
     - 178
     - 147
   * - Laplacian unit (LD^1 and LD^2 share it)
     - 1,011
     - 131
     - 138
   * - 13 word registers
     - 1,921
     - 1,236
     - 435
   * - Tags, classes, request decode, deskew
     - 1,017
     - 98
     - 123
   * - Clock gates (84)
     - 147
     - 0
     - 28
   * - Broadcast registers
     - 276
     - 106
     - 44
   * - Logic shared by parts
     - 411
     - 0
     - 30
   * - Total
     - 12,321
     - 2,971
     - 1,926

Each slice SRAM wrapper holds 138 request registers (request, write,
address and write data), 120 capture and 120 holding registers, and 6 of
control, 384 in all. Their cells are the scan-free part of the block that no
change of the datapath touches.

Area recovery
~~~~~~~~~~~~~

The ranking below was made on the netlist of release 1.0.1 with the same port
behaviour and the same 16 macros (area-analysis). Savings are estimates from
the split above and the kit's cell areas, except where a synthesis measured
them. Standard cells take 16,872 um2 of the release netlist, so 10% of its
cells is about 10,750 cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Saving, cells
     - Saving, um2
     - Macro words and slots
     - Timing at 1.0 GHz
     - State
   * - Output-time remap of the two weighted streams in one shared unit
       (four evaluators) instead of two evaluators in every slice
     - 6,270 estimated, 5,160 measured
     - 925 estimated, 770 measured
     - none
     - the unit's paths lie within the existing stage budget; placed at
       +32.5 ps (area-blend)
     - made (area-blend)
   * - Selected Laplacians or expands passed down the chain, with the
       weighted product once at the end instead of in every slice
     - 3,500 to 4,170 estimated, 3,369 measured
     - 480 to 575 estimated, 499 measured
     - none
     - medium: the end stage must give its sum in the slot of today's last
       partial sum, and the cheaper form with one product needs one more slot
     - made (area-weight)
   * - Shared reduces 1 to 2 and 2 to 3 (see below)
     - about 1,350
     - about 210 at K = 6, 360 at K = 10
     - the same words and classes as now, each stream in its own slice
       macros
     - high: the state read to write loop of each stream leaves no slot for a
       central unit
     - not made
   * - Wrapper registers: the eight write-data bits that are always zero,
       and the request registers merged with the slice's own
     - about 430
     - about 72
     - none
     - medium for the merge (hold at the macro pins, channel placement)
     - not made
   * - The evaluators carry the segment and offset instead of l
     - about 500
     - about 56
     - none
     - low
     - not made

The two changes that were made recover 8,529 cells (7.9%), 1,436 registers
and 1,269 um2 as measured, and the three that were not made about 2,280 cells
by estimate, 10,809 cells in all, 10.1% of the release netlist and just above
the 10% that the area recovery set as the bar for going on. Merging any two stages of an evaluator gives a stage of 1,030 to 1,450 ps at
SS without wires, against stages of 420 to 810 ps today, so none fits the
clock. The level-0 weight does 256 - a and a whole 13 x 9 product in one
stage, which arrives at 823 ps without wires and 836 ps routed, so the two
product stages of the old slices were one more than the clock needed. With
the product gone from the slices, that merge saves nothing more. The head and holding registers of the
wrappers stay, because the macro's read data is unknown after a cycle without
an access and both slice macros have reads in consecutive slots.

A shared level 1 to 3 filter, as the statement of work lists it, must sustain
at W = 512 half a level-2 column and a quarter of a level-3 column per slot
for every stream, 4.5 columns per slot at K = 6 and 7.5 at K = 10, so it
needs five lanes at K = 6 and eight at K = 10 against 12 and 20 datapaths
today. Each stream keeps its state where the slices keep it: 48 words of
macro B (208 to 255) for the reduce 1 to 2 and 32 words of macro A (96 to
127) for the reduce 2 to 3. Macro B has no free word, and in lines 8s + 14 only
classes 3, 5, 7, 11 and 15 are free. Macro A has 128 free words but only
classes 6 and 14 free in lines 4q + 6. A stream's accesses must therefore keep
their classes in its own slice's tag, so a lane can serve only neighbouring
slices, two at level 2 and four at level 3. Only the vertical arithmetic of
the reduces can be shared (40 um2 a stream for 1 to 2, 34 um2 for 2 to 3). The
horizontal passes, word registers and write-back registers stay with each
stream. A central unit would need about 204 bus bits a stream, registered
both ways at 1.0 GHz, and two more slots in the read to write loop, which put
the reduce 1 to 2 write on class 6, the expand read of macro B. It would cost
about 150 um2 at K = 6 more than it saves.

A slice of the current RTL holds two remap evaluators, no delayed broadcast
and no weighted product, 9,748 cells and 2,523 registers, and a remap level is
one slice and its two SRAM wrappers, about 11,900 cells, plus two macros. That
is about 3.4 times the plan's 3,500 cells, which counted the level-0 work
alone.
REMAP_LEVELS stays 6, the accepted value nearest to the planned 50,000 cells.

RTL freeze
----------

The RTL is frozen at commit 81acd11, with REMAP_LEVELS = 6. The last change
before the freeze came from a failing test: a reset of one cycle let
s_axis_tready and m_axis_tvalid rise before the units' own reset arrived,
and let an SRAM wrapper keep a read that was enabled just before it. The
first whole sign-off run and the layout runs after it called for no change
to rtl/, and the mutants that survive the bench are answered with tests,
never with changes to the design. From the freeze on, a change to rtl/ needs
a reason from a sign-off or layout report, a review finding or a failing
test, and its commit message must name that reason. You can list every
change since the freeze with ``git log 81acd11.. -- rtl/``.

Release 1.0.1 (2097d03) carries the frozen RTL. After it, the area recovery
changed rtl/ twice, each time for a change that the analysis of the section
"Area recovery" ranks: the shared level-0 blend (10237fa) and the level-0
weight after the last slice (550a3b2). Both keep every port, clock, mode and
macro, and the locked testbench checks that each output beat and its cycle
are unchanged.

The RTL is frozen again at the area recovery for release 1.1. Since 550a3b2
the only change to rtl/ is 643fbaf, which fixes the slice's row checks
(design review row 26) and leaves the netlist unchanged. A later change
needs a reason as above and must keep the outline inside the
specification's die area goal of 68,450 to 69,850 um2.

Late kit release
----------------

After sign-off on the installed kit, a late release of the kit applies. The
frozen database is not rebuilt for it. An ECO on a copy of the routed frozen
layout takes the release in, and the frozen database stays as ``make``
builds it.

The release is derived from the installed kit at build time by
flow/late_kit.py, into build/late-kit. It changes two things:

- It withdraws every cell below 1x drive and every and-or or or-and cell
  with a group of three inputs. The drive is read from the cell name after
  the last ``x``: ``xp33`` is 0.33, ``x1p5`` is 1.5, and a trailing letter
  such as ``f`` or ``DC`` is ignored. A cell whose name has no drive (fill
  without a size, tap) keeps its place. An and-or cell is one of the
  families AO, OA, AOI and OAI, and its digits give the group sizes, so
  AO32, AOI331 and OA33 are withdrawn and AO22 is not. The rule withdraws 81
  cells in each of the three threshold flavours used, 243 in all, among them
  FILLERxp5. It is the same list that the frozen flow already bars, so the
  frozen netlist holds no withdrawn cell.
- It raises the wire capacitance per unit length by 12% on M1 to M3 and by
  6% on M4 to M7. The layer RC for estimates (set_layer_rc) and the coupling
  and fringe columns of the extraction rules are both raised. Resistance is
  unchanged.

The ECO times the layout at both corners with the late Liberty files and
the late extraction rules, replaces any withdrawn cell by the weakest member
of its family and threshold that stays, repairs slew and capacitance, hold
and then setup, moves no cell that it does not need to, and routes the
touched nets again. Hold is aimed 10 ps past the edge at the fast corner and
must end at least 8 ps past it, as the sign-off reads it: flat timing at the
chip's top reads a block's hold 4 to 6 ps lower again, so a thinner margin is
not handed over.

Both ECOs, the frozen one and this one, judge their rounds on the sign-off's
extraction: the routed layout is extracted by OpenROAD's OpenRCX with the
kit's cut resistances, as the sign-off does (flow/extract.tcl), and the SPEF
is read back. The place-and-route tool's own extraction read the worst hold
path of the area-recovered layout 6.9 ps above the sign-off (+10.3 against
+3.4 ps at FF), since it gives the deep clock branches of the level-0 blend
less delay; the gap differs from path to path (run hold-gap), so no fixed
offset could stand in for it.

The outline, pins, macro placement and power grid of the ECO layout must be
equal to the frozen layout's, and at most 5% of its instances may change.
An instance counts as changed when it is added, removed, resized (another
master under the same name) or moved (another place or orientation), and
fill, decap and tap cells count like every other cell. The count without
these physical cells is reported beside it. flow/check_eco.py makes both
counts and compares macros, power-grid shapes, pins and outline with the
frozen DEF. The sign-off command's frozen check compares logic, pins, pin
order, outline and the grid's layers V7 to M9, and its own count of changed
cells, which leaves fill out, is held to 5% as a goal.
