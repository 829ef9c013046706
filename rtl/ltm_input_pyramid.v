// Input pyramid

module ltm_input_pyramid #(
    parameter REMAP_LEVELS = 6
) (
    input                            clk,
    input                            reset,
    input                            advance,
    input                            advance_next,
    input                            test_mode,
    input                            scan_en,
    input  [14:0]                    frame_height,
    input  [8:0]                     line_beats,
    input  [8:0]                     line_slots,
    input  [REMAP_LEVELS*12-1:0]     level_values,
    input  [(REMAP_LEVELS-1)*16-1:0] level_reciprocals,
    input                            tag_valid,
    input  [14:0]                    tag_line,
    input  [7:0]                     tag_column,
    input  [23:0]                    sample,
    output                           chain_valid,
    output [14:0]                    chain_line,
    output [7:0]                     chain_column,
    output [23:0]                    delayed,
    output [7:0]                     interval,
    output [17:0]                    blend,
    output [7:0]                     ghat
);

    localparam K = REMAP_LEVELS;

    // Delay of the ghat feed, so that its reads fall in classes 5 and 13
    localparam FEED_DELAY = (K + 4) % 8;
    localparam integer FEED_SLOT = 4 + K - FEED_DELAY;
    localparam [8:0] FEED_OFFSET = FEED_SLOT[8:0];
    localparam [8:0] FEED_REQUEST = FEED_OFFSET - 9'd3;

    // Pipeline clock
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Chain tag for slice 0
    reg        chain_valid_q;
    reg [14:0] chain_line_q;
    reg [7:0]  chain_column_q;

    always @(posedge pipe_clock) begin
        if (reset) begin
            chain_valid_q <= 1'b0;
        end else begin
            chain_valid_q <= tag_valid;
        end
        chain_line_q <= tag_line;
        chain_column_q <= tag_column;
    end

    assign chain_valid = chain_valid_q;
    assign chain_line = chain_line_q;
    assign chain_column = chain_column_q;

    // Row classes of the current and the previous line
    wire signed [16:0] rows_left = $signed({2'b0, frame_height}) - $signed({2'b0, tag_line});
    wire [6:0] class_now;
    reg  [6:0] class_before;

    assign class_now[0] = tag_line == 15'd0;
    assign class_now[1] = tag_line == 15'd2;
    assign class_now[2] = rows_left >= 17'sd1;
    assign class_now[3] = tag_line >= 15'd9;
    assign class_now[4] = rows_left >= -17'sd1;
    assign class_now[5] = (tag_line >= 15'd20) & (rows_left >= 17'sd4);
    assign class_now[6] = rows_left >= 17'sd0;

    wire line_end = {1'b0, tag_column} == line_slots - 9'd1;

    always @(posedge pipe_clock) begin
        if (line_end) begin
            class_before <= class_now;
        end
    end

    // Stage tags
    wire        stage1_valid;
    wire [14:0] stage1_line;
    wire [7:0]  stage1_column;

    ltm_tag_shift #(.OFFSET(1)) u_stage1_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage1_valid),
        .shifted_line   (stage1_line),
        .shifted_column (stage1_column)
    );

    wire        stage2_valid;
    wire [14:0] stage2_line;
    wire [7:0]  stage2_column;
    wire [6:0]  stage2_class = (tag_column < 8'd2) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(2)) u_stage2_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage2_valid),
        .shifted_line   (stage2_line),
        .shifted_column (stage2_column)
    );

    wire        stage4_valid;
    wire [14:0] stage4_line;
    wire [7:0]  stage4_column;
    wire [6:0]  stage4_class = (tag_column < 8'd4) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(4)) u_stage4_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage4_valid),
        .shifted_line   (stage4_line),
        .shifted_column (stage4_column)
    );

    wire        stage6_valid;
    wire [14:0] stage6_line;
    wire [7:0]  stage6_column;
    wire [6:0]  stage6_class = (tag_column < 8'd6) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(6)) u_stage6_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage6_valid),
        .shifted_line   (stage6_line),
        .shifted_column (stage6_column)
    );

    wire        stage8_valid;
    wire [14:0] stage8_line;
    wire [7:0]  stage8_column;
    wire [6:0]  stage8_class = (tag_column < 8'd8) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(8)) u_stage8_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage8_valid),
        .shifted_line   (stage8_line),
        .shifted_column (stage8_column)
    );

    wire        stage10_valid;
    wire [14:0] stage10_line;
    wire [7:0]  stage10_column;
    wire [6:0]  stage10_class = (tag_column < 8'd10) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(10)) u_stage10_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage10_valid),
        .shifted_line   (stage10_line),
        .shifted_column (stage10_column)
    );

    wire        stage23_valid;
    wire [14:0] stage23_line;
    wire [7:0]  stage23_column;
    wire [6:0]  stage23_class = (tag_column < 8'd23) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(23)) u_stage23_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage23_valid),
        .shifted_line   (stage23_line),
        .shifted_column (stage23_column)
    );

    wire        request_valid;
    wire [14:0] request_line;
    wire [7:0]  request_column;
    wire [6:0]  request_class = ({1'b0, tag_column} < FEED_REQUEST) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(FEED_REQUEST)) u_request_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (request_valid),
        .shifted_line   (request_line),
        .shifted_column (request_column)
    );

    wire        fetch_valid;
    wire [14:0] fetch_line;
    wire [7:0]  fetch_column;
    wire [6:0]  fetch_class = ({1'b0, tag_column} < FEED_OFFSET) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(FEED_OFFSET)) u_fetch_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (fetch_valid),
        .shifted_line   (fetch_line),
        .shifted_column (fetch_column)
    );

    wire [8:0] stage5_wrapped = {1'b0, tag_column} + line_slots - 9'd5;
    wire [7:0] stage5_column = (tag_column < 8'd5) ? stage5_wrapped[7:0] : tag_column - 8'd5;

    // Memory macros
    wire        memory_0_request;
    wire        memory_0_write;
    wire [7:0]  memory_0_address;
    wire [63:0] memory_0_data;
    wire [63:0] memory_0_word;
    wire        memory_1_request;
    wire        memory_1_write;
    wire [7:0]  memory_1_address;
    wire [63:0] memory_1_data;
    wire [63:0] memory_1_word;
    wire        memory_2_request;
    wire        memory_2_write;
    wire [7:0]  memory_2_address;
    wire [63:0] memory_2_data;
    wire [63:0] memory_2_word;

    ltm_sram_256x64 u_sram_s0 (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (memory_0_request),
        .write        (memory_0_write),
        .address      (memory_0_address),
        .write_data   (memory_0_data),
        .read_data    (memory_0_word)
    );

    ltm_sram_256x64 u_sram_s1 (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (memory_1_request),
        .write        (memory_1_write),
        .address      (memory_1_address),
        .write_data   (memory_1_data),
        .read_data    (memory_1_word)
    );

    ltm_sram_256x64 u_sram_s2 (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (memory_2_request),
        .write        (memory_2_write),
        .address      (memory_2_address),
        .write_data   (memory_2_data),
        .read_data    (memory_2_word)
    );

    // Delay line of l, three lines and six slots, 8 beats a word over S0 to S2
    reg  [191:0] delay_store;
    reg  [6:0]   delay_write_address;
    wire         delay_write = stage1_valid & (stage1_column[2:0] == 3'd0) & (stage1_line != 15'd0 | stage1_column != 8'd0);
    wire [7:0]   delay_span = {line_slots[8:3], 2'b00} - {2'b00, line_slots[8:3]};
    wire [7:0]   delay_back = {1'b0, delay_write_address} - delay_span;
    wire [6:0]   delay_read_address = delay_back[7] ? delay_back[6:0] + 7'd104 : delay_back[6:0];
    wire         delay_read = tag_valid & (tag_column[2:0] == 3'd3) & (tag_line >= 15'd3);

    always @(posedge pipe_clock) begin
        for (integer beat = 0; beat < 8; beat = beat + 1) begin
            if (stage1_column[2:0] == beat[2:0]) begin
                delay_store[24*beat +: 24] <= sample;
            end
        end
    end

    always @(posedge pipe_clock) begin
        if (reset | (tag_valid & (tag_line == 15'd0) & (tag_column == 8'd0))) begin
            delay_write_address <= 7'd0;
        end else if (delay_write) begin
            delay_write_address <= delay_write_address == 7'd103 ? 7'd0 : delay_write_address + 7'd1;
        end
    end

    reg  [191:0] delay_word;
    reg          delay_asked_1;
    reg          delay_asked_2;
    reg          delay_asked_3;
    wire [191:0] delay_current = delay_asked_3 ? {memory_2_word, memory_1_word, memory_0_word} : delay_word;

    always @(posedge pipe_clock) begin
        delay_asked_1 <= delay_read;
        delay_asked_2 <= delay_asked_1;
        delay_asked_3 <= delay_asked_2;
        delay_word <= delay_current;
    end

    // Delayed l, beat c at slot c + 7
    wire [2:0] delay_field = tag_column[2:0] - 3'd6;
    reg  [23:0] delayed_q;

    always @(posedge pipe_clock) begin
        delayed_q <= delay_current[24*delay_field +: 24];
    end

    assign delayed = delayed_q;

    // Level-0 weights of the delayed pair
    wire [3:0] interval_even;
    wire [3:0] interval_odd;
    wire [8:0] blend_even;
    wire [8:0] blend_odd;

    ltm_weight #(.REMAP_LEVELS(K)) u_weight_even (
        .pipe_clock        (pipe_clock),
        .gaussian          (delayed_q[11:0]),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals),
        .interval          (interval_even),
        .blend             (blend_even)
    );

    ltm_weight #(.REMAP_LEVELS(K)) u_weight_odd (
        .pipe_clock        (pipe_clock),
        .gaussian          (delayed_q[23:12]),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals),
        .interval          (interval_odd),
        .blend             (blend_odd)
    );

    reg [7:0]  interval_q;
    reg [17:0] blend_q;

    always @(posedge pipe_clock) begin
        interval_q <= {interval_odd, interval_even};
        blend_q <= {blend_odd, blend_even};
    end

    assign interval = interval_q;
    assign blend = blend_q;

    // Reduce of l: horizontal pass, z(c) at slot c + 3
    reg [23:0] sample_previous;
    reg [23:0] sample_earlier;

    always @(posedge pipe_clock) begin
        sample_previous <= sample;
        sample_earlier <= sample_previous;
    end

    reg row_first;
    reg row_last;

    always @(posedge pipe_clock) begin
        row_first <= stage1_column == 8'd0;
        row_last <= {1'b0, stage1_column} == line_beats - 9'd1;
    end

    wire [11:0] tap_far_left = row_first ? sample[11:0] : sample_earlier[11:0];
    wire [11:0] tap_left = row_first ? sample_previous[23:12] : sample_earlier[23:12];
    wire [11:0] tap_far_right = row_last ? sample_previous[11:0] : sample[11:0];
    wire signed [12:0] row_sample;

    ltm_binomial5 #(.WIDTH(13)) u_row_reduce (
        .tap0   ({1'b0, tap_far_left}),
        .tap1   ({1'b0, tap_left}),
        .tap2   ({1'b0, sample_previous[11:0]}),
        .tap3   ({1'b0, sample_previous[23:12]}),
        .tap4   ({1'b0, tap_far_right}),
        .result (row_sample)
    );

    reg [11:0] level0_sample;

    always @(posedge pipe_clock) begin
        level0_sample <= row_sample[11:0];
    end

    // Reduce of l: running sums A and B, columns 4j and 4j+1 on S0, 4j+2 and 4j+3 on S1
    // Row kinds, decoded a slot ahead. The field select has a second copy
    // for the write-back, to halve its load.
    reg level0_first;
    reg level0_second;
    reg level0_even;
    reg level0_line_one;
    reg level0_on_s1;
    reg level0_slot;
    reg state_field;
    reg state_write_field;

    always @(posedge pipe_clock) begin
        level0_slot <= stage2_valid & ({1'b0, stage2_column} < line_beats);
        level0_first <= stage2_class[0];
        level0_second <= stage2_class[1];
        level0_even <= ~stage2_line[0];
        level0_line_one <= stage2_line == 15'd1;
        level0_on_s1 <= stage2_column[1];
        state_field <= stage2_column[0];
        state_write_field <= stage2_column[0];
    end

    reg  [63:0] state_0_word;
    reg  [63:0] state_1_word;
    reg         state_0_asked_1;
    reg         state_0_asked_2;
    reg         state_0_asked_3;
    reg         state_1_asked_1;
    reg         state_1_asked_2;
    reg         state_1_asked_3;
    wire [63:0] state_0_current = state_0_asked_3 ? memory_0_word : state_0_word;
    wire [63:0] state_1_current = state_1_asked_3 ? memory_1_word : state_1_word;
    wire [63:0] state_current = level0_on_s1 ? state_1_current : state_0_current;
    wire [30:0] state_pair = state_field ? state_current[61:31] : state_current[30:0];
    wire [15:0] partial_a = state_pair[15:0];
    wire [14:0] partial_b = state_pair[30:16];

    wire [16:0] level0_wide = {5'd0, level0_sample};
    wire [16:0] level0_sum = {1'b0, partial_a} + (level0_second ? level0_wide <<< 1 : level0_wide) + 17'd8;
    wire [16:0] level0_six = (level0_wide <<< 2) + (level0_wide <<< 1);
    wire [16:0] level0_four = level0_wide <<< 2;
    wire [16:0] new_a = level0_first ? level0_six : (level0_even ? {2'b0, partial_b} + level0_six : (level0_line_one ? {1'b0, partial_a} + (level0_wide <<< 3) : {1'b0, partial_a} + level0_four));
    wire [16:0] new_b = level0_first ? level0_wide : (level0_even ? level0_wide : {2'b0, partial_b} + level0_four);

    reg [63:0] state_built;

    always @(*) begin
        state_built = state_current;
        if (state_write_field) begin
            state_built[61:31] = {new_b[14:0], new_a[15:0]};
        end else begin
            state_built[30:0] = {new_b[14:0], new_a[15:0]};
        end
    end

    always @(posedge pipe_clock) begin
        state_0_word <= (level0_slot & ~level0_on_s1) ? state_built : state_0_current;
        state_1_word <= (level0_slot & level0_on_s1) ? state_built : state_1_current;
    end

    wire state_0_read = tag_valid & ~class_now[0] & (tag_column[1:0] == 2'd0) & ({1'b0, tag_column} < line_beats);
    wire state_1_read = tag_valid & ~class_now[0] & (tag_column[1:0] == 2'd2) & ({1'b0, tag_column} < line_beats);
    wire state_0_store = stage6_valid & (stage6_column[1:0] == 2'd0) & ({1'b0, stage6_column} < line_beats);
    wire state_1_store = stage8_valid & (stage8_column[1:0] == 2'd0) & ({1'b0, stage8_column} < line_beats);

    always @(posedge pipe_clock) begin
        state_0_asked_1 <= state_0_read;
        state_0_asked_2 <= state_0_asked_1;
        state_0_asked_3 <= state_0_asked_2;
        state_1_asked_1 <= state_1_read;
        state_1_asked_2 <= state_1_asked_1;
        state_1_asked_3 <= state_1_asked_2;
    end

    // G^1 column at slot c + 4, emitted in even lines from line 2
    reg [11:0] middle_sample;

    always @(posedge pipe_clock) begin
        middle_sample <= level0_sum[15:4];
    end

    // Rounded G^1 bytes, delayed by four slots for their write class
    wire [12:0] middle_rounded = {1'b0, middle_sample} + 13'd8;
    wire [7:0]  middle_byte = middle_rounded[12] ? 8'd255 : middle_rounded[11:4];
    reg  [7:0]  middle_byte_1;
    reg  [7:0]  middle_byte_2;
    reg  [7:0]  middle_byte_3;
    reg  [7:0]  middle_byte_4;
    reg  [55:0] middle_store;

    always @(posedge pipe_clock) begin
        middle_byte_1 <= middle_byte;
        middle_byte_2 <= middle_byte_1;
        middle_byte_3 <= middle_byte_2;
        middle_byte_4 <= middle_byte_3;
        for (integer field = 0; field < 7; field = field + 1) begin
            if (stage8_column[2:0] == field[2:0]) begin
                middle_store[8*field +: 8] <= middle_byte_4;
            end
        end
    end

    wire [14:0] middle_row_line = stage8_line - 15'd2;
    wire        middle_store_now = stage8_valid & ~stage8_line[0] & ~stage8_class[0] & stage8_class[6] & (stage8_column[2:0] == 3'd7) & ({1'b0, stage8_column[7:3], 3'd0} < line_beats);
    wire        middle_to_s1 = middle_row_line[2];
    wire [7:0]  middle_address = {2'b11, middle_row_line[1], stage8_column[7:3]};
    wire [63:0] middle_data = {middle_byte_4, middle_store};

    // Reduce of G^1: horizontal pass on the level-1 stream, z1 at slot 2c2 + 7
    reg [11:0] middle_history_1;
    reg [11:0] middle_history_2;
    reg [11:0] middle_history_3;
    reg [11:0] middle_history_4;

    always @(posedge pipe_clock) begin
        middle_history_1 <= middle_sample;
        middle_history_2 <= middle_history_1;
        middle_history_3 <= middle_history_2;
        middle_history_4 <= middle_history_3;
    end

    wire [8:0]  half_beats = {1'b0, line_beats[8:1]};
    reg middle_first;
    reg middle_last;

    always @(posedge pipe_clock) begin
        middle_first <= stage5_column == 8'd0;
        middle_last <= {2'b0, stage5_column[7:1]} == half_beats - 9'd1;
    end

    wire [11:0] middle_tap0 = middle_first ? middle_sample : middle_history_4;
    wire [11:0] middle_tap1 = middle_first ? middle_history_1 : middle_history_3;
    wire [11:0] middle_tap4 = middle_last ? middle_history_2 : middle_sample;
    wire signed [12:0] middle_row_sample;

    ltm_binomial5 #(.WIDTH(13)) u_middle_reduce (
        .tap0   ({1'b0, middle_tap0}),
        .tap1   ({1'b0, middle_tap1}),
        .tap2   ({1'b0, middle_history_2}),
        .tap3   ({1'b0, middle_history_1}),
        .tap4   ({1'b0, middle_tap4}),
        .result (middle_row_sample)
    );

    reg [11:0] level1_sample;

    always @(posedge pipe_clock) begin
        level1_sample <= middle_row_sample[11:0];
    end

    // Reduce of G^1: running sums on S2, level-2 columns 2j and 2j+1 in word j
    // Row kinds, decoded a slot ahead, with a second copy of the field
    // select for the write-back
    wire [14:0] ahead_row_line = stage6_line - 15'd2;

    reg level1_line;
    reg level1_first;
    reg level1_second;
    reg level1_even;
    reg level1_line_four;
    reg level1_field;
    reg level1_write_field;

    always @(posedge pipe_clock) begin
        level1_line <= stage6_valid & ~stage6_line[0] & ~stage6_class[0] & ~stage6_column[0] & ({1'b0, stage6_column} < line_beats);
        level1_first <= stage6_class[1];
        level1_second <= stage6_line == 15'd6;
        level1_even <= ~ahead_row_line[1];
        level1_line_four <= stage6_line == 15'd4;
        level1_field <= stage6_column[1];
        level1_write_field <= stage6_column[1];
    end

    reg  [63:0] wide_word;
    reg         wide_asked_1;
    reg         wide_asked_2;
    reg         wide_asked_3;
    wire [63:0] wide_current = wide_asked_3 ? memory_2_word : wide_word;
    wire [30:0] wide_pair = level1_field ? wide_current[61:31] : wide_current[30:0];
    wire [15:0] wide_a = wide_pair[15:0];
    wire [14:0] wide_b = wide_pair[30:16];

    wire [16:0] level1_wide = {5'd0, level1_sample};
    wire [16:0] level1_sum = {1'b0, wide_a} + (level1_second ? level1_wide <<< 1 : level1_wide) + 17'd8;
    wire [16:0] level1_six = (level1_wide <<< 2) + (level1_wide <<< 1);
    wire [16:0] level1_four = level1_wide <<< 2;
    wire [16:0] wide_new_a = level1_first ? level1_six : (level1_even ? {2'b0, wide_b} + level1_six : (level1_line_four ? {1'b0, wide_a} + (level1_wide <<< 3) : {1'b0, wide_a} + level1_four));
    wire [16:0] wide_new_b = level1_first ? level1_wide : (level1_even ? level1_wide : {2'b0, wide_b} + level1_four);

    reg [63:0] wide_built;

    always @(*) begin
        wide_built = wide_current;
        if (level1_write_field) begin
            wide_built[61:31] = {wide_new_b[14:0], wide_new_a[15:0]};
        end else begin
            wide_built[30:0] = {wide_new_b[14:0], wide_new_a[15:0]};
        end
    end

    always @(posedge pipe_clock) begin
        wide_word <= level1_line ? wide_built : wide_current;
    end

    wire wide_read = stage4_valid & ~stage4_line[0] & ~stage4_class[0] & ~stage4_class[1] & (stage4_column[1:0] == 2'd0) & ({1'b0, stage4_column} < line_beats);
    wire wide_store = stage10_valid & ~stage10_line[0] & ~stage10_class[0] & (stage10_column[1:0] == 2'd0) & ({1'b0, stage10_column} < line_beats);

    always @(posedge pipe_clock) begin
        wide_asked_1 <= wide_read;
        wide_asked_2 <= wide_asked_1;
        wide_asked_3 <= wide_asked_2;
    end

    // G^2 column at slot 2c2 + 8, rounded to a byte and written in class 7
    reg [11:0] wide_sample;

    always @(posedge pipe_clock) begin
        wide_sample <= level1_sum[15:4];
    end

    wire [12:0] wide_rounded = {1'b0, wide_sample} + 13'd8;
    wire [7:0]  wide_byte = wide_rounded[12] ? 8'd255 : wide_rounded[11:4];
    reg  [55:0] wide_store_bytes;

    always @(posedge pipe_clock) begin
        if (~stage8_column[0]) begin
            for (integer field = 0; field < 7; field = field + 1) begin
                if (stage8_column[3:1] == field[2:0]) begin
                    wide_store_bytes[8*field +: 8] <= wide_byte;
                end
            end
        end
    end

    wire [14:0] wide_row_line = stage23_line - 15'd6;
    wire        wide_row_store = stage23_valid & stage23_line[1] & ~stage23_line[0] & (stage23_line >= 15'd6) & stage23_class[2] & (stage23_column[3:0] == 4'd0) & ({1'b0, stage23_column} < line_beats);
    wire [7:0]  wide_row_address = {2'b11, wide_row_line[3:2], stage23_column[7:4]};
    reg  [63:0] wide_row_data;

    always @(posedge pipe_clock) begin
        if (stage8_column[3:0] == 4'd14) begin
            wide_row_data <= {wide_byte, wide_store_bytes};
        end
    end

    // Feed of ghat to the level filter: G^1 row Q in odd lines, G^2 row P in lines 4P + 20
    wire [14:0] request_level1_line = request_line - 15'd9;
    wire [14:0] request_level2_line = request_line - 15'd20;
    wire request_level1 = request_valid & request_line[0] & request_class[3] & request_class[4];
    wire request_level2 = request_valid & ~request_line[0] & ~request_line[1] & request_class[5];
    wire feed_read_1 = request_level1 & (request_column[2:0] == 3'd0) & ({1'b0, request_column} < line_beats);
    wire feed_read_2 = request_level2 & (request_column[3:0] == 4'd0) & ({1'b0, request_column} < line_beats);
    wire feed_from_s1 = request_level1_line[2];
    wire [7:0] feed_address_1 = {2'b11, request_level1_line[1], request_column[7:3]};
    wire [7:0] feed_address_2 = {2'b11, request_level2_line[3:2], request_column[7:4]};

    reg  [63:0] feed_word;
    reg  [1:0]  feed_asked_1;
    reg  [1:0]  feed_asked_2;
    reg  [1:0]  feed_asked_3;
    reg         feed_s1_1;
    reg         feed_s1_2;
    reg         feed_s1_3;

    always @(posedge pipe_clock) begin
        feed_asked_1 <= {feed_read_2, feed_read_1};
        feed_asked_2 <= feed_asked_1;
        feed_asked_3 <= feed_asked_2;
        feed_s1_1 <= feed_from_s1;
        feed_s1_2 <= feed_s1_1;
        feed_s1_3 <= feed_s1_2;
    end

    wire [63:0] feed_memory = feed_asked_3[1] ? memory_2_word : (feed_s1_3 ? memory_1_word : memory_0_word);
    wire [63:0] feed_current = (|feed_asked_3) ? feed_memory : feed_word;
    wire fetch_level1 = fetch_line[0];
    wire [2:0] fetch_field = fetch_level1 ? fetch_column[2:0] : fetch_column[3:1];
    wire [7:0] fetch_byte = feed_current[8*fetch_field +: 8];
    wire fetch_active = fetch_valid & ((fetch_level1 & fetch_class[3] & fetch_class[4]) | (~fetch_line[0] & ~fetch_line[1] & fetch_class[5])) & ({1'b0, fetch_column} < line_beats);

    always @(posedge pipe_clock) begin
        feed_word <= feed_current;
    end

    reg [7:0] feed_pipe [0:FEED_DELAY];

    always @(posedge pipe_clock) begin
        feed_pipe[0] <= fetch_active ? fetch_byte : 8'd0;
        for (integer stage = 1; stage <= FEED_DELAY; stage = stage + 1) begin
            feed_pipe[stage] <= feed_pipe[stage-1];
        end
    end

    assign ghat = feed_pipe[FEED_DELAY];

    // Requests to S0 and S1
    wire middle_store_0 = middle_store_now & ~middle_to_s1;
    wire middle_store_1 = middle_store_now & middle_to_s1;
    wire feed_read_0 = feed_read_1 & ~feed_from_s1;
    wire feed_read_1b = feed_read_1 & feed_from_s1;
    wire [7:0] state_0_address = {2'b10, tag_column[7:2]};
    wire [7:0] state_0_store_address = {2'b10, stage6_column[7:2]};
    wire [7:0] state_1_address = {2'b10, tag_column[7:2]};
    wire [7:0] state_1_store_address = {2'b10, stage8_column[7:2]};
    wire [7:0] delay_address_write = {1'b0, delay_write_address};
    wire [7:0] delay_address_read = {1'b0, delay_read_address};
    wire [5:0] memory_0_requests = {feed_read_0, middle_store_0, delay_read, delay_write, state_0_store, state_0_read};
    wire [5:0] memory_1_requests = {feed_read_1b, middle_store_1, delay_read, delay_write, state_1_store, state_1_read};
    wire [5:0] memory_2_requests = {feed_read_2, wide_row_store, delay_read, delay_write, wide_store, wide_read};

    assign memory_0_request = |memory_0_requests;
    assign memory_0_write = state_0_store | delay_write | middle_store_0;
    assign memory_0_address = ({8{state_0_read}} & state_0_address) | ({8{state_0_store}} & state_0_store_address) | ({8{delay_write}} & delay_address_write) | ({8{delay_read}} & delay_address_read) | ({8{middle_store_0}} & middle_address) | ({8{feed_read_0}} & feed_address_1);
    assign memory_0_data = ({64{state_0_store}} & state_0_word) | ({64{delay_write}} & delay_store[63:0]) | ({64{middle_store_0}} & middle_data);

    assign memory_1_request = |memory_1_requests;
    assign memory_1_write = state_1_store | delay_write | middle_store_1;
    assign memory_1_address = ({8{state_1_read}} & state_1_address) | ({8{state_1_store}} & state_1_store_address) | ({8{delay_write}} & delay_address_write) | ({8{delay_read}} & delay_address_read) | ({8{middle_store_1}} & middle_address) | ({8{feed_read_1b}} & feed_address_1);
    assign memory_1_data = ({64{state_1_store}} & state_1_word) | ({64{delay_write}} & delay_store[127:64]) | ({64{middle_store_1}} & middle_data);

    assign memory_2_request = |memory_2_requests;
    assign memory_2_write = wide_store | delay_write | wide_row_store;
    assign memory_2_address = ({8{wide_read}} & {2'b10, stage4_column[7:2]}) | ({8{wide_store}} & {2'b10, stage10_column[7:2]}) | ({8{delay_write}} & delay_address_write) | ({8{delay_read}} & delay_address_read) | ({8{wide_row_store}} & wide_row_address) | ({8{feed_read_2}} & feed_address_2);
    assign memory_2_data = ({64{wide_store}} & wide_word) | ({64{delay_write}} & delay_store[191:128]) | ({64{wide_row_store}} & wide_row_data);

    // Each macro serves at most one stream in a slot
    reg reset_seen;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !reset && advance) begin
            assert ($onehot0(memory_0_requests));
            assert ($onehot0(memory_1_requests));
            assert ($onehot0(memory_2_requests));
        end
    end


endmodule
