// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MARGIN_CYCLES = 512;
  localparam int MIN_COMPARED = 256;
  localparam real SPREAD_LIMIT_PCT = 5.0;
  localparam real SCAN_HALF_PERIOD_NS = 5.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;
  wire [23:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ltm dut (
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

  always #(SCAN_HALF_PERIOD_NS) scan_clk = ~scan_clk;

  // run settings
  int seed = 1;
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  bit inverting [CHAINS];
  int shift_cycles = 0;
  int failures = 0;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];

  // xorshift, so that a seed gives the same stream in every simulator
  int unsigned random_state;
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit follows(int chain, int source, int delay, bit invert);
    for (int cycle = delay; cycle < shift_cycles; cycle++) begin
      if (response[cycle][chain] !== (stimulus[cycle - delay][source] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // name the scan input that a broken chain's output follows, if any
  task automatic report_crossing(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      if (source == chain) continue;
      for (int delay = 0; delay <= shift_cycles - MIN_COMPARED; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (follows(chain, source, delay, invert[0])) begin
            $display("  scan_out[%0d] follows scan_in[%0d] through %0d flops instead", chain, source, delay);
            return;
          end
        end
      end
    end
  endtask

  task automatic fail(string message);
    $display("%s", message);
    failures++;
  endtask

  initial begin
    int longest;
    int shortest;
    real spread_pct;
    string polarity;

    // read the chain lengths from the chain report
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])
          || expected_length[chain] <= 0) begin
        $display("missing or empty +length_%0d", chain);
        $display("SCAN FAIL");
        $fatal(1, "no chain length for chain %0d", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    shift_cycles = longest + MARGIN_CYCLES;
    if (shift_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d shift cycles exceed the record of %0d", shift_cycles, MAX_CYCLES);
    end

    // draw the stimulus
    random_state = 32'h9E37_79B9 ^ seed;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      stimulus[cycle] = next_random() >> 7;
    end
    $display("shifting %0d cycles through %0d chains, longest listed chain %0d flops, seed %0d",
             shift_cycles, CHAINS, longest, seed);

    // shift, sampling scan_out just before each new bit goes in
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge scan_clk);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      if (cycle % 1024 == 1023) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // find each chain's delay and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      for (int delay = 0; delay <= shift_cycles - MIN_COMPARED && measured_length[chain] < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (follows(chain, chain, delay, invert[0])) begin
            measured_length[chain] = delay;
            inverting[chain] = invert[0];
            break;
          end
        end
      end

      if (measured_length[chain] < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay up to %0d cycles, listed %0d flops",
                       chain, chain, chain, shift_cycles - MIN_COMPARED, expected_length[chain]));
        report_crossing(chain);
        continue;
      end
      polarity = inverting[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, listed %0d", chain, measured_length[chain], polarity,
               expected_length[chain]);
      $display("FIGURE scan_chain_%0d %0d", chain, measured_length[chain]);
      if (measured_length[chain] != expected_length[chain]) begin
        fail($sformatf("chain %0d: shifts through %0d flops, the chain report lists %0d",
                       chain, measured_length[chain], expected_length[chain]));
      end
    end

    // compare the lengths with each other
    if (failures == 0) begin
      longest = 0;
      shortest = MAX_CYCLES;
      for (int chain = 0; chain < CHAINS; chain++) begin
        longest = measured_length[chain] > longest ? measured_length[chain] : longest;
        shortest = measured_length[chain] < shortest ? measured_length[chain] : shortest;
      end
      spread_pct = 100.0 * (longest - shortest) / shortest;
      $display("FIGURE scan_spread_pct %0.2f", spread_pct);
      if (spread_pct > SPREAD_LIMIT_PCT) begin
        fail($sformatf("chains of %0d to %0d flops differ by %0.2f%%, more than %0.1f%%",
                       shortest, longest, spread_pct, SPREAD_LIMIT_PCT));
      end
    end

    // the memories must see no enabled clock edge during the shift
    $display("macros: %0d clock edges with ce_in high during the shift", scan_macro_watch::enabled_edges);
    if (scan_macro_watch::enabled_edges != 0) begin
      fail($sformatf("the macros were enabled at %0d clock edges during the shift", scan_macro_watch::enabled_edges));
    end

    if (failures != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d scan check(s) failed", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
