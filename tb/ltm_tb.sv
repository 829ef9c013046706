// Tone mapper testbench
`timescale 1ns/1ps

module ltm_tb;

  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_LENGTHS [3] = '{1, 2, 8};
  localparam int RESET_SETTLE = 4;
  localparam int PAUSE_CYCLES = 300;
  localparam int QUIET_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam longint MAX_CYCLES = 64'd20_000_000;

  // rst_n is registered at the block's edge, so the first rising edge that
  // samples it low still shows the handshake that the block set up before it.
  // The first reset starts from an unknown state and is judged from its last
  // edge, or from the release when that edge is its only one.
  localparam int RESET_ENTRY_EDGES = 1;

  localparam logic [39:0] STIMULUS_EMPTY = 40'hE0_0000_0000;
  localparam logic [31:0] EXPECTED_EMPTY = 32'hE000_0000;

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
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  string case_path = "";
  string case_description = "";
  int seed = 1;
  int bubble_pct = 0;
  int stall_pct = 0;
  int progress_beats = 512;
  int reset_cycles = 0;
  bit reset_drawn = 1'b0;
  real period_ns = 1.0;
  longint widest_line = 0;
  int case_levels = 0;
  int case_resets = -1;
  int case_frames = -1;
  int case_frame_starts = -1;
  int frame_widths [$];
  bit started = 1'b0;

  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] expected [EXPECTED_DEPTH];
  int segment_end [$];

  // values for the next falling edge
  logic drive_rst_n = 1'b0;
  logic drive_valid = 1'b0;
  logic [31:0] drive_data = '0;
  logic drive_last = 1'b0;
  logic [1:0] drive_user = '0;
  logic drive_ready = 1'b0;

  typedef enum int {RESETTING, STREAMING, PAUSING, DRAINING, QUIET} phase_t;
  phase_t phase = RESETTING;

  longint cycle = 0;
  logic [31:0] random_state = 32'd1;
  int stimulus_index = 0;
  int expected_index = 0;
  int reset_countdown = RESET_CYCLES;
  int reset_length = RESET_CYCLES;
  int reset_order [3] = RESET_LENGTHS;
  int resets_drawn = 0;
  int resets_of_length [3] = '{0, 0, 0};
  int segment_switches = 0;
  int reset_edges = 0;
  int release_edges = RESET_SETTLE;
  bit checking = 1'b0;
  bit hold_pending = 1'b0;
  logic [25:0] held_beat = '0;
  int phase_cycles = 0;
  bit pause_for_segment = 1'b0;
  int stalled_cycles = 0;

  int beats_in = 0;
  int beats_checked = 0;
  int frames_in = 0;
  int frames_out = 0;
  int resets_done = 0;
  int pauses_done = 0;
  int segment = 0;
  int output_line = 0;
  int output_beat = 0;

  bit line_boundary = 1'b1;
  bit line_reference_valid = 1'b0;
  longint line_reference = 0;
  longint line_cycles = 0;
  int lines_measured = 0;

  bit latency_checked = 1'b0;
  longint frame_start_cycles [$];
  int latencies_measured = 0;
  int latency_widths [$];
  longint latency_cycles [$];

  // failure report
  task automatic fail(input string message);
    $display("[%0d] %s", cycle, message);
    $display("[%0d] case %s: stimulus word %0d, expected word %0d, %0d beats checked",
             cycle, test_name, stimulus_index, expected_index, beats_checked);
    $display("BENCH FAIL");
    $fatal(1, "stopped at the first failure");
  endtask

  // draw a percentage from a xorshift generator
  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 100);
  endfunction

  function automatic string cycles_text(input int count);
    if (count == 1)
      return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string gains(input logic [23:0] data);
    return $sformatf("%0d,%0d", $signed(data[11:0]), $signed(data[23:12]));
  endfunction

  // read case.txt
  task automatic read_case_file();
    int file;
    string line;
    string key;
    string value;
    int split;
    longint width;

    file = $fopen({case_path, "/case.txt"}, "r");
    if (file == 0)
      fail({"cannot open ", case_path, "/case.txt"});
    while ($fgets(line, file) > 0) begin
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      split = -1;
      for (int i = 0; i < line.len(); i++)
        if (split < 0 && line.getc(i) == "=")
          split = i;
      if (split <= 0)
        continue;
      key = line.substr(0, split - 1);
      value = line.substr(split + 1, line.len() - 1);
      if (key == "description")
        case_description = value;
      if (key == "K")
        case_levels = value.atoi();
      if (key == "resets")
        case_resets = value.atoi();
      if (key == "frames")
        case_frames = value.atoi();
      if (key == "frame_starts")
        case_frame_starts = value.atoi();

      // take the widest of a list such as W=512,512,512
      if (key == "W") begin
        width = 0;
        for (int i = 0; i <= value.len(); i++) begin
          if (i == value.len() || value.getc(i) == ",") begin
            if (width > widest_line)
              widest_line = width;
            frame_widths.push_back(int'(width));
            width = 0;
          end else begin
            width = width * 10 + int'(value.getc(i)) - int'("0");
          end
        end
      end
    end
    $fclose(file);
  endtask

  // load stimulus and expected data
  task automatic load_case();
    int file;

    foreach (stimulus[i])
      stimulus[i] = STIMULUS_EMPTY;
    foreach (expected[i])
      expected[i] = EXPECTED_EMPTY;

    file = $fopen({case_path, "/stimulus.hex"}, "r");
    if (file == 0)
      fail({"cannot open ", case_path, "/stimulus.hex"});
    $fclose(file);
    file = $fopen({case_path, "/expected.hex"}, "r");
    if (file == 0)
      fail({"cannot open ", case_path, "/expected.hex"});
    $fclose(file);

    $readmemh({case_path, "/stimulus.hex"}, stimulus);
    $readmemh({case_path, "/expected.hex"}, expected);

    // find where each segment ends
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if (expected[i] == 32'h1000_0000)
        segment_end.push_back(i);
      if (expected[i] == 32'hF000_0000) begin
        segment_end.push_back(i);
        break;
      end
      if (expected[i] == EXPECTED_EMPTY || $isunknown(expected[i]))
        fail($sformatf("expected word %0d is missing or unreadable, no END marker before it", i));
    end
  endtask

  // start up
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $fatal(1, "no test");
    end
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bubble_pct=%d", bubble_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("progress=%d", progress_beats));
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      if (reset_cycles < 1 || reset_cycles > 1000)
        fail($sformatf("reset_cycles %0d outside 1 to 1000", reset_cycles));
    end else begin
      reset_drawn = test_name == "reset";
    end
    if (bubble_pct < 0 || bubble_pct > 95 || stall_pct < 0 || stall_pct > 95)
      fail($sformatf("bubble_pct %0d or stall_pct %0d outside 0 to 95", bubble_pct, stall_pct));
    if (period_ns <= 0.0)
      fail("period_ns must be positive");
    if (progress_beats < 1)
      fail("progress must be at least 1");

    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;

    case_path = {case_root, "/", test_name};
    read_case_file();
    load_case();

    // Time each frame only where every input frame gives one output frame
    // and nothing stretches the stream.
    latency_checked = bubble_pct == 0 && stall_pct == 0 && case_resets == 0
                      && case_frames == case_frame_starts && case_frames == frame_widths.size();
    if (latency_checked && (case_levels < 1 || frame_widths.size() == 0))
      fail("case.txt gives no K or no W for the latency check");
    $display("[0] case %s: %s", test_name, case_description);
    $display("[0] seed %0d, bubble_pct %0d, stall_pct %0d, period %0.3f ns, %s",
             seed, bubble_pct, stall_pct, period_ns,
             reset_drawn ? "reset lengths 1, 2 and 8 in a drawn order"
                         : $sformatf("reset_cycles %0d", reset_cycles > 0 ? reset_cycles : RESET_CYCLES));

    // hold rst_n for the first reset
    reset_length = next_reset_length();
    reset_countdown = reset_length;
    $display("[0] first reset holds rst_n low for %s", cycles_text(reset_length));

    started = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // drive inputs half a cycle away from the sampling edge
  always @(negedge clk) begin
    rst_n <= drive_rst_n;
    s_axis_tvalid <= drive_valid;
    s_axis_tdata <= drive_data;
    s_axis_tlast <= drive_last;
    s_axis_tuser <= drive_user;
    m_axis_tready <= drive_ready;
  end

  // pick the length of the next reset
  function automatic int next_reset_length();
    int length;
    int pick;
    int swap;

    if (!reset_drawn)
      return reset_cycles > 0 ? reset_cycles : RESET_CYCLES;

    // Each group of three resets takes every length once, so that a seed
    // cannot leave out the one-cycle reset.
    if (resets_drawn % 3 == 0) begin
      reset_order = RESET_LENGTHS;
      for (int i = 2; i > 0; i--) begin
        pick = next_random() % (i + 1);
        swap = reset_order[i];
        reset_order[i] = reset_order[pick];
        reset_order[pick] = swap;
      end
    end
    length = reset_order[resets_drawn % 3];
    resets_drawn++;
    for (int i = 0; i < 3; i++)
      if (RESET_LENGTHS[i] == length)
        resets_of_length[i]++;
    return length;
  endfunction

  // present the next stimulus word
  task automatic fetch(input bit bubbles);
    logic [39:0] word;

    drive_valid = 1'b0;
    if (stimulus_index >= STIMULUS_DEPTH)
      fail("stimulus has more words than the bench holds");
    word = stimulus[stimulus_index];

    if ($isunknown(word) || word == STIMULUS_EMPTY) begin
      fail($sformatf("stimulus word %0d is missing or unreadable, no END marker before it", stimulus_index));
    end else if (word[39:36] == 4'hF) begin
      if (word[35:0] != 0)
        fail($sformatf("stimulus word %0d: bad END marker %h", stimulus_index, word));
      $display("[%0d] end of stimulus: %0d beats in, %0d frames started, waiting for the output",
               cycle, beats_in, frames_in);
      phase = DRAINING;
      phase_cycles = 0;
    end else if (word[39:37] != 0 || (word[35] && word[36])) begin
      fail($sformatf("stimulus word %0d cannot be parsed: %h", stimulus_index, word));
    end else if (word[35]) begin
      stimulus_index++;
      drive_rst_n = 1'b0;
      reset_length = next_reset_length();
      reset_countdown = reset_length;
      segment_switches++;
      line_reference_valid = 1'b0;
      line_boundary = 1'b1;
      phase = RESETTING;
      phase_cycles = 0;
    end else if (word[36]) begin
      stimulus_index++;
      pause_for_segment = stimulus[stimulus_index][35] || stimulus[stimulus_index][39:36] == 4'hF;
      line_reference_valid = 1'b0;
      pauses_done++;
      if (pause_for_segment)
        $display("[%0d] pause %0d: waiting for every beat of the segment", cycle, pauses_done);
      else
        $display("[%0d] pause %0d: waiting for the output to go quiet", cycle, pauses_done);
      phase = PAUSING;
      phase_cycles = 0;
    end else if (!bubbles || bubble_pct == 0 || next_random() >= bubble_pct) begin
      drive_valid = 1'b1;
      drive_data = word[31:0];
      drive_last = word[32];
      drive_user = word[34:33];
      stimulus_index++;
    end
  endtask

  // move to the segment after a reset
  task automatic switch_segment();
    int skipped;

    skipped = 0;
    while (expected[expected_index] != 32'h1000_0000) begin
      if (expected[expected_index] == 32'hF000_0000 || expected[expected_index] == EXPECTED_EMPTY)
        fail("the stimulus has more resets than the expected data has segments");
      expected_index++;
      skipped++;
    end
    expected_index++;
    segment++;
    resets_done++;
    output_line = 0;
    output_beat = 0;
    $display("[%0d] reset %0d of %s: %0d expected beats of segment %0d were not delivered before it",
             cycle, resets_done, cycles_text(reset_length), skipped, segment - 1);
  endtask

  // compare one output beat
  task automatic check_beat();
    logic [31:0] word;
    logic [25:0] actual;

    word = expected[expected_index];
    if (word == 32'hF000_0000 || word == 32'h1000_0000)
      fail($sformatf("output beat %0d arrived after the last expected beat of segment %0d: tdata %h (gains %s) tlast %b tuser %b",
                     beats_checked, segment, m_axis_tdata, gains(m_axis_tdata), m_axis_tlast, m_axis_tuser));
    if ($isunknown(word) || word == EXPECTED_EMPTY || word[31:26] != 0)
      fail($sformatf("expected word %0d is missing or cannot be parsed: %h", expected_index, word));

    if (word[25]) begin
      frames_out++;
      if (latency_checked)
        check_latency();
      output_line = 0;
      output_beat = 0;
      $display("[%0d] %s: output frame %0d starts, %0d frames done, %0d beats checked, %0d beats in",
               cycle, test_name, frames_out, frames_out - 1, beats_checked, beats_in);
    end

    actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (actual !== word[25:0]) begin
      $display("[%0d] mismatch at output beat %0d (expected word %0d), segment %0d, frame %0d, line %0d, beat %0d of the line",
               cycle, beats_checked, expected_index, segment, frames_out, output_line, output_beat);
      $display("[%0d]   expected tdata %h (gains %s) tlast %b tuser %b",
               cycle, word[23:0], gains(word[23:0]), word[24], word[25]);
      $display("[%0d]   actual   tdata %h (gains %s) tlast %b tuser %b",
               cycle, m_axis_tdata, gains(m_axis_tdata), m_axis_tlast, m_axis_tuser);
      fail("output beat differs from the expected data");
    end

    expected_index++;
    beats_checked++;
    if (word[24]) begin
      output_line++;
      output_beat = 0;
    end else begin
      output_beat++;
    end
  endtask

  // compare the first output beat of a frame with 3 L' + 24 + K
  task automatic check_latency();
    int width;
    int slots;
    longint latency;
    longint formula;

    if (frame_start_cycles.size() == 0 || frames_out > frame_widths.size())
      fail($sformatf("output frame %0d has no input frame start to time it from", frames_out));
    width = frame_widths[frames_out - 1];
    slots = 16 * ((width + 31) / 32);
    latency = cycle - frame_start_cycles.pop_front();
    formula = 3 * slots + 24 + case_levels;
    $display("[%0d] output frame %0d: first beat %0d cycles after the frame start, 3 L' + 24 + K = %0d for W = %0d, L' = %0d, K = %0d",
             cycle, frames_out, latency, formula, width, slots, case_levels);
    if (latency != formula)
      fail($sformatf("latency %0d cycles differs from 3 L' + 24 + K = %0d for W = %0d", latency, formula, width));
    latencies_measured++;
    foreach (latency_widths[i])
      if (latency_widths[i] == width)
        return;
    latency_widths.push_back(width);
    latency_cycles.push_back(latency);
  endtask

  // time the first beats of consecutive lines
  task automatic measure_line();
    if (s_axis_tuser[1])
      return;
    if (s_axis_tuser[0]) begin
      frames_in++;
      if (latency_checked)
        frame_start_cycles.push_back(cycle);
      line_reference = cycle;
      line_reference_valid = 1'b1;
    end else if (line_boundary && line_reference_valid) begin
      if (cycle - line_reference > line_cycles)
        line_cycles = cycle - line_reference;
      line_reference = cycle;
      lines_measured++;
    end
    line_boundary = s_axis_tlast;
  endtask

  // sample at the rising edge
  always @(posedge clk) begin
    bit input_taken;
    bit output_taken;
    bit low_required;
    string when_low;

    if (started) begin
      cycle++;
      input_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      output_taken = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

      // track the reset window
      low_required = 1'b0;
      if (rst_n === 1'b0) begin
        reset_edges++;
        release_edges = 0;
        if (reset_edges > RESET_ENTRY_EDGES && (checking || reset_edges >= reset_length)) begin
          low_required = 1'b1;
          checking = 1'b1;
        end
      end else begin
        reset_edges = 0;
        if (release_edges < RESET_SETTLE) begin
          low_required = 1'b1;
          checking = 1'b1;
          release_edges++;
        end
      end

      // check the handshake rules
      if (checking) begin
        assert (!$isunknown(s_axis_tready))
          else fail("s_axis_tready is unknown");
        assert (!$isunknown(m_axis_tvalid))
          else fail("m_axis_tvalid is unknown");
        assert (m_axis_tvalid !== 1'b1 || !$isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
          else fail($sformatf("output beat is unknown while m_axis_tvalid is high: tdata %h tlast %b tuser %b",
                              m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
      if (low_required) begin
        when_low = rst_n === 1'b0 ? "while rst_n is low" : "in the settle time after reset";
        assert (s_axis_tready === 1'b0)
          else fail({"s_axis_tready is high ", when_low});
        assert (m_axis_tvalid === 1'b0)
          else fail({"m_axis_tvalid is high ", when_low});
      end
      // A reset may drop a held beat, so the rule holds only while rst_n is high
      if (hold_pending && !low_required && rst_n === 1'b1) begin
        assert (m_axis_tvalid === 1'b1)
          else fail("m_axis_tvalid fell while m_axis_tready was low");
        assert ({m_axis_tuser, m_axis_tlast, m_axis_tdata} === held_beat)
          else fail($sformatf("output beat changed while m_axis_tready was low: held %h, now %h",
                              held_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
      hold_pending = checking && !low_required && rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // check the output beat
      if (output_taken && !low_required) begin
        check_beat();
        if (beats_checked % progress_beats == 0)
          $display("[%0d] %0d beats checked", cycle, beats_checked);
      end

      // count the input beat
      if (input_taken) begin
        beats_in++;
        measure_line();
      end

      // switch segments once the reset has reached the ports
      while (segment_switches > 0 && rst_n === 1'b0 && reset_edges >= RESET_ENTRY_EDGES) begin
        switch_segment();
        segment_switches--;
      end

      // watchdog
      if (input_taken || output_taken || phase == RESETTING || phase == QUIET)
        stalled_cycles = 0;
      else
        stalled_cycles++;
      if (stalled_cycles > WATCHDOG_CYCLES)
        fail($sformatf("no progress for %0d cycles in phase %s: s_axis_tvalid %b s_axis_tready %b m_axis_tvalid %b, %0d expected beats of the segment outstanding",
                       WATCHDOG_CYCLES, phase.name(), s_axis_tvalid, s_axis_tready, m_axis_tvalid,
                       outstanding()));
      if (cycle > MAX_CYCLES)
        fail($sformatf("run exceeded %0d cycles", MAX_CYCLES));

      // choose what to drive next
      drive_ready = stall_pct == 0 || next_random() >= stall_pct;
      phase_cycles++;
      case (phase)
        RESETTING: begin
          if (rst_n === 1'b0 && reset_countdown > 0)
            reset_countdown--;
          if (reset_countdown == 0) begin
            drive_rst_n = 1'b1;
            phase = STREAMING;
            fetch(1'b0);
          end
        end

        STREAMING: begin
          if (!drive_valid || input_taken)
            fetch(1'b1);
        end

        PAUSING: begin
          if (pause_for_segment) begin
            if (outstanding() > 0)
              phase_cycles = 0;
          end else if (m_axis_tvalid !== 1'b0) begin
            phase_cycles = 0;
          end
          if (phase_cycles >= PAUSE_CYCLES) begin
            phase = STREAMING;
            fetch(1'b1);
          end
        end

        DRAINING: begin
          if (expected[expected_index] == 32'h1000_0000)
            fail("the expected data has more segments than the stimulus has resets");
          if (expected[expected_index] == 32'hF000_0000) begin
            $display("[%0d] every expected beat received, checking that the output stays quiet", cycle);
            phase = QUIET;
            phase_cycles = 0;
          end
        end

        QUIET: begin
          drive_ready = 1'b1;
          if (m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid rose after the last expected beat");
          if (phase_cycles >= QUIET_CYCLES)
            finish_run();
        end
      endcase
    end
  end

  // count the beats left in the current segment
  function automatic int outstanding();
    if (segment >= segment_end.size())
      return 0;
    return segment_end[segment] - expected_index;
  endfunction

  // report and stop
  task automatic finish_run();
    $display("[%0d] case %s: %0d beats checked in %0d frames and %0d segments, %0d beats in, %0d resets, %0d pauses",
             cycle, test_name, beats_checked, frames_out, segment + 1, beats_in, resets_done, pauses_done);
    if (reset_drawn)
      $display("[%0d] resets of 1, 2 and 8 cycles, the first reset included: %0d, %0d and %0d",
               cycle, resets_of_length[0], resets_of_length[1], resets_of_length[2]);
    if (latency_checked) begin
      if (latencies_measured != frame_widths.size())
        fail($sformatf("%0d of %0d frames were timed", latencies_measured, frame_widths.size()));
      foreach (latency_widths[i])
        $display("FIGURE latency_cycles_w%0d %0d", latency_widths[i], latency_cycles[i]);
    end
    if (test_name == "workload") begin
      if (lines_measured == 0)
        fail("no pair of consecutive lines was timed");
      $display("FIGURE line_cycles %0d", line_cycles);
      if (bubble_pct == 0 && stall_pct == 0 && line_cycles > widest_line / 2)
        fail($sformatf("line period %0d cycles exceeds %0d for W = %0d", line_cycles, widest_line / 2, widest_line));
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
