Tone mapper interface
=====================

The block has one AXI4-Stream input, one AXI4-Stream output, a clock and
reset, and the scan ports. Inputs, clocks, reset and scan inputs are on the
west edge of the block, outputs and scan outputs on the east edge. Every
signal is synchronous to ``clk`` in functional mode. The function that turns
input lines into gains, the configuration packet and the register sets are
given in the specification (doc/spec.rst, sections Function and
Configuration); this document gives what you see at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - west
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - west
     - synchronous reset, active low
   * - s_axis_tdata
     - in
     - 32
     - west
     - two 16-bit samples, pixel 2i in bits 15:0, or a packet word
   * - s_axis_tvalid
     - in
     - 1
     - west
     - input beat valid
   * - s_axis_tready
     - out
     - 1
     - west
     - input beat accepted in a cycle where both are high
   * - s_axis_tlast
     - in
     - 1
     - west
     - last beat of a line or of a configuration packet
   * - s_axis_tuser
     - in
     - 2
     - west
     - bit 0 frame start, bit 1 configuration packet
   * - m_axis_tdata
     - out
     - 24
     - east
     - two 12-bit gains, pixel 2i in bits 11:0
   * - m_axis_tvalid
     - out
     - 1
     - east
     - output beat valid
   * - m_axis_tready
     - in
     - 1
     - east
     - output beat taken in a cycle where both are high
   * - m_axis_tlast
     - out
     - 1
     - east
     - last beat of a line
   * - m_axis_tuser
     - out
     - 1
     - east
     - first beat of a frame
   * - scan_clk
     - in
     - 1
     - west
     - test clock, 100 MHz
   * - test_mode
     - in
     - 1
     - west
     - selects scan_clk for the whole block
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable, opens every clock gate
   * - scan_in
     - in
     - 8
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - east
     - scan chain outputs

Handshakes
----------

Both streams follow AXI4-Stream. A beat moves in a cycle in which valid and
ready are both high at the rising edge of clk. The block never lowers
m_axis_tvalid, and never changes m_axis_tdata, m_axis_tlast or m_axis_tuser,
while m_axis_tvalid is high and m_axis_tready is low. The block may lower
s_axis_tready at any time. It does so during the flush and drain at the end of
a frame, during the settle time after reset, during the zero fill of a short
line once four beats wait in the input buffer, and when output backpressure
has filled the output buffer and then the input buffer.

Within a frame, with m_axis_tready held high and s_axis_tvalid held high, the
block accepts one beat every cycle, including across line boundaries, when W
is a multiple of 32. For other widths a line occupies 16 ceil(W/32) cycles,
and s_axis_tready is low for the extra cycles once the input buffer is full.
A gap in s_axis_tvalid stalls the pipeline once the input buffer is empty,
and a low m_axis_tready once the output buffer is full. Neither changes a
result. The specification ("Local Laplacian tone mapper", section Latency)
gives the depth of both buffers.

Where requests meet
-------------------

The table gives the outcome of every case in which two requests meet on the
input stream or the register sets. "Frame in progress" means from the beat
that starts a frame until the end of its drain.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Image beat, no frame in progress, s_axis_tuser[0] clear
     - accepted and discarded
   * - Image beat with s_axis_tuser[0], no frame in progress
     - a complete shadow set becomes active, then the beat starts line 0
   * - Packet beat in mid-line
     - taken by the decoder; the line continues with the next image beat
   * - Image beat between the beats of a packet
     - handled as usual; the packet does not end and continues with its next
       packet beat
   * - Packet during the flush or drain
     - waits, because s_axis_tready is low; applied at the next frame start
   * - Packet while a frame is in progress
     - loads the shadow set; the running frame keeps the active set
   * - Two complete packets before one frame start
     - the later one wins
   * - Packet with a wrong length beat, early or late s_axis_tlast, W or H
       out of range, or level values not rising
     - shadow set left incomplete, active set unchanged at the next frame
       start; its packet beats up to s_axis_tlast are discarded
   * - Frame start while a frame is in progress
     - the block takes that beat, keeps it, and holds s_axis_tready low until
       the drain is over; a partial line is completed with zero samples; the
       frame is cut after its R complete lines and delivers output lines 0 to
       R-4; after the drain the kept beat starts the new frame
   * - s_axis_tlast before the last beat of a line
     - the line is completed with zero samples, with s_axis_tready low once
       four beats wait in the input buffer
   * - No s_axis_tlast on the last beat of a line
     - the line ends by count; the image beats that follow are discarded up
       to and including the next image beat with s_axis_tlast or a frame
       start, and packet beats among them go to the decoder
   * - Last line of a frame accepted
     - three flush lines and the drain run with s_axis_tready low; every gain
       of the frame and its last m_axis_tlast leave without further input
   * - rst_n low in mid-frame or mid-packet
     - everything in progress is dropped; output beats not yet taken are lost;
       both register sets return to their reset values
   * - Beat offered in the first cycle after rst_n rises
     - held by the source while s_axis_tready is low, and taken at the fifth
       rising edge of clk at which rst_n is high (section Reset)

Reset
-----

s_axis_tready and m_axis_tvalid are low while rst_n is low, and low at the
first four rising edges of clk at which rst_n is high, so the first beat can
be taken at the fifth. The first frame after a reset without a packet runs
with the identity table, W = 512 and H = 16384, and gives zero gain.

Test mode
---------

With test_mode high the clock mux passes scan_clk to the whole clock tree. With
scan_en high as well, every clock gate is open and the scan chains shift from
scan_in[i] to scan_out[i]. The SRAM macros are disabled while test_mode is
high, so the shift writes nothing. In the first three clk edges after test
mode, before the reset reaches the SRAM wrappers, a macro can take writes of
scan data, so the contents are not kept across a scan test. Functional
operation needs test_mode and scan_en low.
