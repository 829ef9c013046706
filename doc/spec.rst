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
K = ``REMAP_LEVELS`` remap levels (6 to 10, default 8) and 2K + 4 single-port
SRAM macros. This document is the block's specification: you can build the
reference model, the testbench and the RTL from it. What is seen at the ports,
including every case where requests meet, is in the interface description
(doc/interface.rst).

The reduce and expand filters use the polyphase form described in "Low
Computational Complexity Hardware Implementation of Laplacian Pyramid"
(section Proposed Method).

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

The weights of every pixel sum to exactly 256. Slice k evaluates only its own
hat weight, which is zero outside [γ_{k-1}, γ_{k+1}); neighbouring slices take
a from the same γ_k and inv_k, so they agree.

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

with δ_1 = 4 and δ_2 = 3. The gain is signed Q3.8 in log2 units, the same
scale as l, so 256 is one stop of gain and the range is -8 to +7.996 stops.

Level 0 must keep pace with the input, so it is computed exactly and centred.
Levels 1 and 2 are computed exactly at their own level; only their collapse
into the finer level is late. Near a horizontal edge the coarse corrections
therefore land 2 δ_1 and 4 δ_2 + 2 δ_1 input lines low, and in regions without
coarse detail the gain equals that of a centred filter. The lags let the block
keep about four lines of each level instead of the 24 level-0 lines that a
centred collapse would need.

Size of a frame
~~~~~~~~~~~~~~~

W is a multiple of 8 from 64 to 512 and H a multiple of 8 from 64 to 16384, so
every level has an even number of rows and columns and level 3 is at least 8 by
8. Output line n (0 to H-1) carries gain(n, x) for x = 0 to W-1.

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

A configuration packet is a run of input beats with s_axis_tuser[1] set,
ending with s_axis_tlast. Beat 0 states the packet's length in beats. The
packet length is 18 + K.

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
Packet beats may arrive at any time, also between the beats of a line, and do
not disturb the line; the swap waits for a frame start, after the previous
frame has drained.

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
  block fills the rest of the line with zero samples, with s_axis_tready low.
- Late s_axis_tlast (beat W/2 - 1 arrives without it): the line ends on that
  beat anyway, and the beats that follow are accepted and discarded up to and
  including the next beat with s_axis_tlast or a frame start, whichever comes
  first. A frame start ends the discard and is handled as below.
- Frame start in mid-frame (s_axis_tuser[0] on a beat while a frame is in
  progress): the block holds that beat with s_axis_tready low. If a line is
  partly received, it is completed with zero samples. If that completes the
  frame's last line, the frame ends normally. Otherwise the frame is cut
  after its R complete lines: output lines 0 to R-4 are delivered (none if
  R < 4), the rest of the frame is dropped, the pipeline drains, and the held
  beat starts the new frame. A beat with both bits of s_axis_tuser set is a
  packet beat.

Reset
~~~~~

rst_n is synchronous and active low. It is registered at the west edge and
fanned out through replicated registers. While it is asserted, and for
RESET_SETTLE cycles (4) after it is released, s_axis_tready and m_axis_tvalid
are low. A reset drops every frame and packet in progress, and returns both
register sets to their reset values with the complete flag clear. The SRAM
contents are not cleared: the block never reads a word that the current frame
has not written, and a lagged coarse row that the frame has not produced is
taken as zero.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Within a frame the block accepts one image beat per cycle and needs no gap
between lines, so a 512-pixel line takes 256 cycles and the line period in the
sustained workload is 256 cycles. Packet beats, input bubbles and output
backpressure stall the whole pipeline. Throughput does not depend on K.
