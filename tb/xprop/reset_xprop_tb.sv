// Reset X check testbench
`timescale 1ns/1ps

module reset_xprop_tb #(
  // K that builds the RTL, or the number of remap slices in the netlist
  parameter int LEVELS = 0
);

  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 4;
  localparam int IDLE_CYCLES = 32;
  localparam int FRAME_WIDTH = 64;
  localparam int FRAME_HEIGHT = 64;
  localparam int BEATS_PER_LINE = FRAME_WIDTH / 2;
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 20000;
  localparam real CLOCK_HALF_PERIOD_NS = 0.5;
  localparam real SCAN_HALF_PERIOD_NS = 5.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;
  wire [23:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

`ifdef XPROP_GATES
  ltm dut (
`else
  ltm #(.REMAP_LEVELS(LEVELS)) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLOCK_HALF_PERIOD_NS) clk = ~clk;
  always #(SCAN_HALF_PERIOD_NS) scan_clk = ~scan_clk;

  // checked outputs, named bit by bit for the report
  wire [11:0] control = {scan_out, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  function automatic string control_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "m_axis_tuser";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  // clock count and the start of the check
  longint cycle = 0;
  int edges_after_release = 0;
  longint checked_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      edges_after_release <= edges_after_release + 1;
      if (edges_after_release + 1 == RESET_SETTLE) begin
        $display("cycle %0d: rising edge %0d after the release ends the settle time, control outputs checked from here",
                 cycle, RESET_SETTLE);
      end
    end
  end

  // look at every clock edge once the settle time is over
  task automatic check_control(string edge_name);
    for (int index = 0; index < $bits(control); index++) begin
      if ($isunknown(control[index])) begin
        $display("cycle %0d, %s edge of clk at %0t: %s is %b, %0d rising edges after the release",
                 cycle, edge_name, $realtime, control_name(index), control[index],
                 edges_after_release + (edge_name == "rising"));
        $display("XPROP FAIL");
        $fatal(1, "unknown control output %s", control_name(index));
      end
    end
    checked_edges++;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && edges_after_release + 1 >= RESET_SETTLE) begin
      check_control("rising");
    end
  end

  always @(negedge clk) begin
    if (edges_after_release >= RESET_SETTLE) begin
      check_control("falling");
    end
  end

  // output counts, with m_axis_tlast expected on the last beat of each line and m_axis_tuser on beat 0 alone
  longint output_beats = 0;
  longint output_lines = 0;
  longint output_frames = 0;
  longint misplaced_lasts = 0;
  longint misplaced_starts = 0;
  longint quiet_cycles = 0;

  longint hold_output_from = -1;

  always @(negedge clk) begin
    if (hold_output_from >= 0 && output_beats >= hold_output_from) begin
      m_axis_tready = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats <= output_beats + 1;
      output_lines <= output_lines + (m_axis_tlast === 1'b1);
      output_frames <= output_frames + (m_axis_tuser === 1'b1);
      if ((m_axis_tlast === 1'b1) != (output_beats % BEATS_PER_LINE == BEATS_PER_LINE - 1)) begin
        misplaced_lasts <= misplaced_lasts + 1;
      end
      if ((m_axis_tuser === 1'b1) != (output_beats == 0)) begin
        misplaced_starts <= misplaced_starts + 1;
      end
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  // offer one beat and hold it until it is taken
  task automatic send(logic [31:0] data, logic last, logic [1:0] user, string what);
    int waited;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
      waited++;
      if (waited >= STALL_LIMIT) begin
        $display("cycle %0d: %s not taken in %0d cycles", cycle, what, STALL_LIMIT);
        $display("XPROP FAIL");
        $fatal(1, "input stalled");
      end
    end
  endtask

  task automatic stop_sending();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
  endtask

  // identity curve at the frame size, as a configuration packet
  task automatic send_packet(int K);
    int gamma [];
    int inverse;
    gamma = new[K];
    send(32'(18 + K), 1'b0, 2'b10, "packet beat 0");
    send({1'b0, 15'(FRAME_HEIGHT), 6'd0, 10'(FRAME_WIDTH)}, 1'b0, 2'b10, "packet beat 1");
    for (int segment = 0; segment < 16; segment++) begin
      send({6'd0, 10'd256, 4'd0, 12'(256 * segment)}, 1'b0, 2'b10, $sformatf("packet beat %0d", 2 + segment));
    end
    for (int level = 0; level < K; level++) begin
      gamma[level] = (4095 * level) / (K - 1);
    end
    for (int level = 0; level < K; level++) begin
      inverse = level < K - 1 ? (65536 + (gamma[level + 1] - gamma[level]) / 2) / (gamma[level + 1] - gamma[level]) : 0;
      inverse = inverse > 65535 ? 65535 : inverse;
      send({16'(inverse), 4'd0, 12'(gamma[level])}, level == K - 1, 2'b10,
           $sformatf("packet beat %0d", 18 + level));
    end
  endtask

  // frame check
  task automatic fail(string message);
    $display("cycle %0d: %s", cycle, message);
    $display("XPROP FAIL");
    $fatal(1, "%s", message);
  endtask

  initial begin
    int frame_start_cycle;
    int levels;
    int packet_levels;
    int misses;

    // K of the design under test
    if (LEVELS <= 0) begin
      fail("LEVELS is not given");
    end
`ifdef XPROP_GATES
    levels = LEVELS;
    $display("K = %0d, the netlist's remap slices", levels);
`else
    levels = dut.REMAP_LEVELS;
    $display("K = %0d, the RTL parameter REMAP_LEVELS", levels);
`endif

    // a packet for another K, or m_axis_tready held low, which only bad-input runs ask for
    packet_levels = levels;
    if ($value$plusargs("packet_levels=%d", packet_levels)) begin
      $display("note: packet built for K = %0d", packet_levels);
    end
    if ($value$plusargs("hold_output_from=%d", hold_output_from)) begin
      $display("note: m_axis_tready held low from output beat %0d", hold_output_from);
    end

    // reset
    $display("rst_n low for %0d cycles, clk at %0.1f ns, scan_clk at %0.1f ns",
             RESET_CYCLES, 2 * CLOCK_HALF_PERIOD_NS, 2 * SCAN_HALF_PERIOD_NS);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released", cycle);

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("cycle %0d: %0d idle cycles done", cycle, IDLE_CYCLES);

    // one short frame
    send_packet(packet_levels);
    stop_sending();
    $display("cycle %0d: packet for a %0d x %0d identity frame taken", cycle, FRAME_WIDTH, FRAME_HEIGHT);
    frame_start_cycle = cycle;
    for (int line = 0; line < FRAME_HEIGHT; line++) begin
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        send({16'(1024 * line + 64 * beat + 32), 16'(1024 * line + 64 * beat)},
             beat == BEATS_PER_LINE - 1, {1'b0, line == 0 && beat == 0},
             $sformatf("line %0d beat %0d", line, beat));
      end
      if (line % 16 == 15) begin
        $display("cycle %0d: %0d lines in, %0d output beats", cycle, line + 1, output_beats);
      end
    end

    stop_sending();

    // let the frame drain
    while (quiet_cycles < QUIET_CYCLES && cycle - frame_start_cycle < DRAIN_LIMIT + 2 * FRAME_HEIGHT * BEATS_PER_LINE) begin
      @(posedge clk);
    end
    $display("cycle %0d: %0d output beats in %0d lines, %0d frame starts (the frame has %0d beats in %0d lines)",
             cycle, output_beats, output_lines, output_frames, FRAME_HEIGHT * BEATS_PER_LINE, FRAME_HEIGHT);
    $display("cycle %0d: s_axis_tready %b, m_axis_tvalid %b, %0d misplaced m_axis_tlast, %0d misplaced m_axis_tuser",
             cycle, s_axis_tready, m_axis_tvalid, misplaced_lasts, misplaced_starts);
    $display("%0d clock edges checked", checked_edges);

    // the whole frame out, then the block idle
    misses = 0;
    if (quiet_cycles < QUIET_CYCLES) begin
      $display("cycle %0d: the output was still active when the run ended", cycle);
      misses++;
    end
    if (output_beats != FRAME_HEIGHT * BEATS_PER_LINE || output_lines != FRAME_HEIGHT || output_frames != 1) begin
      $display("cycle %0d: the frame did not come out whole", cycle);
      misses++;
    end
    if (misplaced_lasts != 0 || misplaced_starts != 0) begin
      $display("cycle %0d: m_axis_tlast or m_axis_tuser on the wrong beat", cycle);
      misses++;
    end
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0) begin
      $display("cycle %0d: the block is not idle after the frame", cycle);
      misses++;
    end
    if (misses != 0) begin
      fail($sformatf("%0d frame checks failed", misses));
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
