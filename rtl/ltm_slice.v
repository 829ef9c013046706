// Remap slice

module ltm_slice #(
    parameter REMAP_LEVELS = 8,
    parameter INDEX = 0
) (
    input                clk,
    input                reset,
    input                advance,
    input                advance_next,
    input                test_mode,
    input                scan_en,
    input  [14:0]        frame_height,
    input  [8:0]         line_beats,
    input  [8:0]         line_slots,
    input  [191:0]       curve_base,
    input  [159:0]       curve_slope,
    input  [11:0]        level_value,
    input                tag_valid_in,
    input  [14:0]        tag_line_in,
    input  [7:0]         tag_column_in,
    input  [23:0]        sample_in,
    input  [23:0]        delayed_in,
    input  [7:0]         interval_in,
    input  [17:0]        blend_in,
    input  [43:0]        sum_in,
    output               tag_valid_out,
    output [14:0]        tag_line_out,
    output [7:0]         tag_column_out,
    output [23:0]        sample_out,
    output [23:0]        delayed_out,
    output [7:0]         interval_out,
    output [17:0]        blend_out,
    output [43:0]        sum_out,
    output [13:0]        laplacian
);

    localparam DESKEW = REMAP_LEVELS - 1 - INDEX;

    // Pipeline clock
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Level-0 broadcast registers
    reg        tag_valid;
    reg [14:0] tag_line;
    reg [7:0]  tag_column;
    reg [23:0] sample;
    reg [23:0] delayed;
    reg [7:0]  interval;
    reg [17:0] blend;

    always @(posedge pipe_clock) begin
        if (reset) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= tag_valid_in;
        end
        tag_line <= tag_line_in;
        tag_column <= tag_column_in;
        sample <= sample_in;
        delayed <= delayed_in;
        interval <= interval_in;
        blend <= blend_in;
    end

    assign tag_valid_out = tag_valid;
    assign tag_line_out = tag_line;
    assign tag_column_out = tag_column;
    assign sample_out = sample;
    assign delayed_out = delayed;
    assign interval_out = interval;
    assign blend_out = blend;

    // Row classes of the current and the previous line
    wire line_end = {1'b0, tag_column} == line_slots - 9'd1;
    wire signed [16:0] rows_left = $signed({2'b0, frame_height}) - $signed({2'b0, tag_line});

    wire [13:0] class_now;
    reg  [13:0] class_before;

    assign class_now[0] = tag_line == 15'd0;
    assign class_now[1] = tag_line == 15'd2;
    assign class_now[2] = tag_line == 15'd6;
    assign class_now[3] = tag_line == 15'd14;
    assign class_now[4] = rows_left >= 17'sd2;
    assign class_now[5] = rows_left >= 17'sd1;
    assign class_now[6] = rows_left == 17'sd0;
    assign class_now[7] = rows_left >= 17'sd0;
    assign class_now[8] = rows_left >= -17'sd1;
    assign class_now[9] = rows_left >= -17'sd2;
    assign class_now[10] = rows_left >= 17'sd4;
    assign class_now[11] = tag_line >= 15'd9;
    assign class_now[12] = tag_line >= 15'd20;
    assign class_now[13] = tag_line >= 15'd3;

    always @(posedge pipe_clock) begin
        if (line_end) begin
            class_before <= class_now;
        end
    end

    // Memory macros
    wire         memory_a_request;
    wire         memory_a_write;
    wire [7:0]   memory_a_address;
    wire [127:0] memory_a_data;
    wire [127:0] memory_a_word;
    wire         memory_b_request;
    wire         memory_b_write;
    wire [7:0]   memory_b_address;
    wire [127:0] memory_b_data;
    wire [127:0] memory_b_word;

    ltm_sram_256x128 u_sram_a (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (memory_a_request),
        .write        (memory_a_write),
        .address      (memory_a_address),
        .write_data   (memory_a_data),
        .read_data    (memory_a_word)
    );

    ltm_sram_256x128 u_sram_b (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (memory_b_request),
        .write        (memory_b_write),
        .address      (memory_b_address),
        .write_data   (memory_b_data),
        .read_data    (memory_b_word)
    );

    // Stage tags
    wire        stage3_valid;
    wire [14:0] stage3_line;
    wire [7:0]  stage3_column;
    wire [13:0] stage3_class = (tag_column < 8'd3) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(3)) u_stage3_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage3_valid),
        .shifted_line   (stage3_line),
        .shifted_column (stage3_column)
    );

    wire        stage4_valid;
    wire [14:0] stage4_line;
    wire [7:0]  stage4_column;
    wire [13:0] stage4_class = (tag_column < 8'd4) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(4)) u_stage4_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage4_valid),
        .shifted_line   (stage4_line),
        .shifted_column (stage4_column)
    );

    wire        stage5_valid;
    wire [14:0] stage5_line;
    wire [7:0]  stage5_column;
    wire [13:0] stage5_class = (tag_column < 8'd5) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(5)) u_stage5_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage5_valid),
        .shifted_line   (stage5_line),
        .shifted_column (stage5_column)
    );

    wire        stage6_valid;
    wire [14:0] stage6_line;
    wire [7:0]  stage6_column;
    wire [13:0] stage6_class = (tag_column < 8'd6) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(6)) u_stage6_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage6_valid),
        .shifted_line   (stage6_line),
        .shifted_column (stage6_column)
    );

    wire        stage7_valid;
    wire [14:0] stage7_line;
    wire [7:0]  stage7_column;
    wire [13:0] stage7_class = (tag_column < 8'd7) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(7)) u_stage7_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage7_valid),
        .shifted_line   (stage7_line),
        .shifted_column (stage7_column)
    );

    wire        stage8_valid;
    wire [14:0] stage8_line;
    wire [7:0]  stage8_column;
    wire [13:0] stage8_class = (tag_column < 8'd8) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(8)) u_stage8_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage8_valid),
        .shifted_line   (stage8_line),
        .shifted_column (stage8_column)
    );

    wire        stage9_valid;
    wire [14:0] stage9_line;
    wire [7:0]  stage9_column;
    wire [13:0] stage9_class = (tag_column < 8'd9) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(9)) u_stage9_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage9_valid),
        .shifted_line   (stage9_line),
        .shifted_column (stage9_column)
    );

    wire        stage10_valid;
    wire [14:0] stage10_line;
    wire [7:0]  stage10_column;
    wire [13:0] stage10_class = (tag_column < 8'd10) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(10)) u_stage10_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage10_valid),
        .shifted_line   (stage10_line),
        .shifted_column (stage10_column)
    );

    wire [8:0]  stage11_wrapped = {1'b0, tag_column} + line_slots - 9'd11;
    wire [7:0]  stage11_column = (tag_column < 8'd11) ? stage11_wrapped[7:0] : tag_column - 8'd11;

    wire        stage12_valid;
    wire [14:0] stage12_line;
    wire [7:0]  stage12_column;
    wire [13:0] stage12_class = (tag_column < 8'd12) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(12)) u_stage12_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage12_valid),
        .shifted_line   (stage12_line),
        .shifted_column (stage12_column)
    );

    wire        stage13_valid;
    wire [14:0] stage13_line;
    wire [7:0]  stage13_column;
    wire [13:0] stage13_class = (tag_column < 8'd13) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(13)) u_stage13_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage13_valid),
        .shifted_line   (stage13_line),
        .shifted_column (stage13_column)
    );

    wire [8:0]  stage14_wrapped = {1'b0, tag_column} + line_slots - 9'd14;
    wire [7:0]  stage14_column = (tag_column < 8'd14) ? stage14_wrapped[7:0] : tag_column - 8'd14;

    wire        stage16_valid;
    wire [14:0] stage16_line;
    wire [7:0]  stage16_column;
    wire [13:0] stage16_class = (tag_column < 8'd16) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(16)) u_stage16_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage16_valid),
        .shifted_line   (stage16_line),
        .shifted_column (stage16_column)
    );

    wire [8:0]  stage18_wrapped = {1'b0, tag_column} + line_slots - 9'd18;
    wire [7:0]  stage18_column = (tag_column < 8'd18) ? stage18_wrapped[7:0] : tag_column - 8'd18;

    wire        stage19_valid;
    wire [14:0] stage19_line;
    wire [7:0]  stage19_column;
    wire [13:0] stage19_class = (tag_column < 8'd19) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(19)) u_stage19_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage19_valid),
        .shifted_line   (stage19_line),
        .shifted_column (stage19_column)
    );

    wire        stage20_valid;
    wire [14:0] stage20_line;
    wire [7:0]  stage20_column;
    wire [13:0] stage20_class = (tag_column < 8'd20) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(20)) u_stage20_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage20_valid),
        .shifted_line   (stage20_line),
        .shifted_column (stage20_column)
    );

    wire        stage21_valid;
    wire [14:0] stage21_line;
    wire [7:0]  stage21_column;

    ltm_tag_shift #(.OFFSET(21)) u_stage21_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage21_valid),
        .shifted_line   (stage21_line),
        .shifted_column (stage21_column)
    );

    wire        stage26_valid;
    wire [14:0] stage26_line;
    wire [7:0]  stage26_column;
    wire [13:0] stage26_class = (tag_column < 8'd26) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(26)) u_stage26_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage26_valid),
        .shifted_line   (stage26_line),
        .shifted_column (stage26_column)
    );

    wire        stage27_valid;
    wire [14:0] stage27_line;
    wire [7:0]  stage27_column;
    wire [13:0] stage27_class = (tag_column < 8'd27) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(27)) u_stage27_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage27_valid),
        .shifted_line   (stage27_line),
        .shifted_column (stage27_column)
    );

    wire        stage29_valid;
    wire [14:0] stage29_line;
    wire [7:0]  stage29_column;
    wire [13:0] stage29_class = (tag_column < 8'd29) ? class_before : class_now;

    ltm_tag_shift #(.OFFSET(29)) u_stage29_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage29_valid),
        .shifted_line   (stage29_line),
        .shifted_column (stage29_column)
    );

    wire        stage49_valid;
    wire [14:0] stage49_line;
    wire [7:0]  stage49_column;

    ltm_tag_shift #(.OFFSET(49)) u_stage49_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage49_valid),
        .shifted_line   (stage49_line),
        .shifted_column (stage49_column)
    );


    // Input-time remap
    wire signed [12:0] difference_even;
    wire signed [12:0] difference_odd;

    ltm_remap u_remap_even (
        .pipe_clock  (pipe_clock),
        .log_value   (sample[11:0]),
        .level_value (level_value),
        .curve_base  (curve_base),
        .curve_slope (curve_slope),
        .difference  (difference_even)
    );

    ltm_remap u_remap_odd (
        .pipe_clock  (pipe_clock),
        .log_value   (sample[23:12]),
        .level_value (level_value),
        .curve_base  (curve_base),
        .curve_slope (curve_slope),
        .difference  (difference_odd)
    );

    // Horizontal reduce of D
    reg signed [12:0] previous_even;
    reg signed [12:0] previous_odd;
    reg signed [12:0] earlier_even;
    reg signed [12:0] earlier_odd;

    always @(posedge pipe_clock) begin
        previous_even <= difference_even;
        previous_odd <= difference_odd;
        earlier_even <= previous_even;
        earlier_odd <= previous_odd;
    end

    wire reduce_first = stage6_column == 8'd0;
    wire reduce_last = {1'b0, stage6_column} == line_beats - 9'd1;
    wire signed [12:0] tap_far_left = reduce_first ? difference_even : earlier_even;
    wire signed [12:0] tap_left = reduce_first ? previous_odd : earlier_odd;
    wire signed [12:0] tap_far_right = reduce_last ? previous_even : difference_even;
    wire signed [12:0] row_sample;

    ltm_binomial5 #(.WIDTH(13)) u_row_reduce (
        .tap0   (tap_far_left),
        .tap1   (tap_left),
        .tap2   (previous_even),
        .tap3   (previous_odd),
        .tap4   (tap_far_right),
        .result (row_sample)
    );

    reg signed [12:0] level0_sample;

    always @(posedge pipe_clock) begin
        level0_sample <= row_sample;
    end

    // Vertical reduce of D: row kinds
    wire level0_odd_write = stage7_valid & stage7_line[0] & stage7_class[5];

    // Odd-row word of the level-0 reduce, read in even lines and built in odd lines
    wire [103:0] level0_odd_word;
    wire         level0_odd_due;
    reg          level0_odd_asked_1;
    reg          level0_odd_asked_2;
    reg          level0_odd_asked_3;
    wire [2:0]   level0_odd_field = stage7_column[2:0];
    wire signed [12:0] level0_odd_value = level0_odd_due ? memory_a_word[12:0] : level0_odd_word[13*level0_odd_field +: 13];

    wire level0_odd_read = stage4_valid & ~stage4_line[0] & ~stage4_class[0] & stage4_class[7] & (stage4_column[2:0] == 3'd0) & ({1'b0, stage4_column} < line_beats);
    assign level0_odd_due = level0_odd_asked_3;

    always @(posedge pipe_clock) begin
        level0_odd_asked_1 <= level0_odd_read;
        level0_odd_asked_2 <= level0_odd_asked_1;
        level0_odd_asked_3 <= level0_odd_asked_2;
    end

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_level0_odd_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level0_odd_due),
        .memory_word (memory_a_word[103:0]),
        .update      (level0_odd_write),
        .field       (level0_odd_field),
        .value       (level0_sample),
        .word        (level0_odd_word)
    );

    wire [103:0] level0_odd_built = {level0_sample, level0_odd_word[90:0]};

    wire level0_odd_store = level0_odd_write & (level0_odd_field == 3'd7) & ({1'b0, stage7_column[7:3], 3'd0} < line_beats);

    // Stage V1 of the level-0 reduce
    reg               level0_first_v2;
    reg               level0_virtual_v2;
    reg signed [16:0] level0_tail;
    reg signed [16:0] level0_next;
    reg signed [12:0] level0_sample_v2;

    wire signed [16:0] sample_wide = {{4{level0_sample[12]}}, level0_sample};
    wire signed [16:0] odd_wide = {{4{level0_odd_value[12]}}, level0_odd_value};
    wire signed [16:0] sample_six = (sample_wide <<< 2) + (sample_wide <<< 1);

    always @(posedge pipe_clock) begin
        level0_first_v2 <= stage7_class[0];
        level0_virtual_v2 <= stage7_class[6];
        level0_sample_v2 <= level0_sample;
        if (stage7_class[6]) begin
            level0_tail <= odd_wide <<< 2;
        end else if (stage7_class[1]) begin
            level0_tail <= (odd_wide <<< 3) + (sample_wide <<< 1);
        end else begin
            level0_tail <= (odd_wide <<< 2) + sample_wide;
        end
        level0_next <= stage7_class[0] ? sample_six : (odd_wide <<< 2) + sample_six;
    end

    // Stage V2 of the level-0 reduce: A and E words
    wire [119:0] level0_pair_word;
    wire         level0_pair_due;
    reg          level0_pair_asked_1;
    reg          level0_pair_asked_2;
    reg          level0_pair_asked_3;
    wire [1:0]   level0_pair_field = stage8_column[1:0];
    wire [29:0]  level0_pair_now = level0_pair_due ? memory_a_word[29:0] : level0_pair_word[30*level0_pair_field +: 30];
    wire signed [16:0] level0_partial = level0_pair_now[16:0];
    wire signed [12:0] level0_even = level0_pair_now[29:17];

    wire level0_pair_read = stage5_valid & ~stage5_line[0] & ~stage5_class[0] & stage5_class[7] & (stage5_column[1:0] == 2'd0) & ({1'b0, stage5_column} < line_beats);
    assign level0_pair_due = level0_pair_asked_3;

    always @(posedge pipe_clock) begin
        level0_pair_asked_1 <= level0_pair_read;
        level0_pair_asked_2 <= level0_pair_asked_1;
        level0_pair_asked_3 <= level0_pair_asked_2;
    end

    wire signed [16:0] even_wide = {{4{level0_even[12]}}, level0_even};
    wire signed [16:0] level0_sum = level0_partial + level0_tail + (level0_virtual_v2 ? even_wide : 17'sd0);
    wire signed [16:0] level0_new_partial = level0_first_v2 ? level0_next : level0_next + even_wide;
    wire signed [16:0] level0_rounded = level0_sum + 17'sd8;

    wire [29:0] level0_pair_value = {level0_sample_v2, level0_new_partial};
    wire level0_pair_update = stage8_valid & ~stage8_line[0] & stage8_class[4];

    ltm_word_register #(.FIELDS(4), .FIELD_BITS(30), .INDEX_BITS(2)) u_level0_pair_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level0_pair_due),
        .memory_word (memory_a_word[119:0]),
        .update      (level0_pair_update),
        .field       (level0_pair_field),
        .value       (level0_pair_value),
        .word        (level0_pair_word)
    );

    wire [119:0] level0_pair_built = {level0_pair_value, level0_pair_word[89:0]};

    wire level0_pair_store = level0_pair_update & (level0_pair_field == 2'd3) & ({1'b0, stage8_column[7:2], 2'd0} < line_beats);

    // G(D)^1 column
    reg signed [12:0] fine_sample;

    always @(posedge pipe_clock) begin
        fine_sample <= level0_rounded[16:4];
    end

    // G(D)^1 row store
    wire [14:0] fine_row_line = stage9_line - 15'd2;
    wire [1:0]  fine_row_slot = fine_row_line[2:1];
    wire [90:0] fine_row_word;

    ltm_word_register #(.FIELDS(7), .FIELD_BITS(13), .INDEX_BITS(3)) u_fine_row_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (1'b0),
        .memory_word ({7{fine_sample}}),
        .update      (1'b1),
        .field       (stage9_column[2:0]),
        .value       (fine_sample),
        .word        (fine_row_word)
    );

    wire fine_row_store = stage9_valid & ~stage9_line[0] & ~stage9_class[0] & stage9_class[7] & (stage9_column[2:0] == 3'd7) & ({1'b0, stage9_column[7:3], 3'd0} < line_beats);

    // Level-0 expand: stored row
    wire [14:0] output_row = stage6_line - 15'd3;
    wire        expand_read = stage6_valid & stage6_class[13] & stage6_class[9] & (stage6_column[2:0] == 3'd0) & ({1'b0, stage6_column} < line_beats);
    wire [103:0] expand_word;
    reg          expand_asked_1;
    reg          expand_asked_2;
    reg          expand_asked_3;

    always @(posedge pipe_clock) begin
        expand_asked_1 <= expand_read;
        expand_asked_2 <= expand_asked_1;
        expand_asked_3 <= expand_asked_2;
    end

    wire [7:0]   expand_next_column = stage10_column + 8'd1;
    wire signed [12:0] stored_next = expand_asked_3 ? memory_b_word[12:0] : expand_word[13*expand_next_column[2:0] +: 13];

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_expand_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (expand_asked_3),
        .memory_word (memory_b_word[103:0]),
        .update      (1'b0),
        .field       (3'd0),
        .value       (13'd0),
        .word        (expand_word)
    );

    reg signed [12:0] stored_middle;
    reg signed [12:0] stored_left;
    reg signed [12:0] fresh_middle;
    reg signed [12:0] fresh_left;

    always @(posedge pipe_clock) begin
        stored_middle <= stored_next;
        stored_left <= stored_middle;
        fresh_middle <= fine_sample;
        fresh_left <= fresh_middle;
    end

    // Expand at beat c uses level-1 columns c-1, c and c+1
    wire expand_first = stage10_column == 8'd0;
    wire expand_last = {1'b0, stage10_column} == line_beats - 9'd1;
    wire [14:0] expand_row = stage10_line - 15'd3;
    wire expand_bottom = stage10_class[9] & ~stage10_class[8];

    wire signed [12:0] stored_left_tap = expand_first ? stored_next : stored_left;
    wire signed [12:0] stored_right_tap = expand_last ? stored_middle : stored_next;
    wire signed [12:0] fresh_left_tap = expand_bottom ? stored_left_tap : (expand_first ? fine_sample : fresh_left);
    wire signed [12:0] fresh_middle_tap = expand_bottom ? stored_middle : fresh_middle;
    wire signed [12:0] fresh_right_tap = expand_bottom ? stored_right_tap : (expand_last ? fresh_middle : fine_sample);

    wire signed [15:0] stored_even_sum;
    wire signed [15:0] stored_odd_sum;
    wire signed [15:0] fresh_even_sum;
    wire signed [15:0] fresh_odd_sum;

    ltm_expand #(.WIDTH(13)) u_expand_stored (
        .left     (stored_left_tap),
        .middle   (stored_middle),
        .right    (stored_right_tap),
        .even_sum (stored_even_sum),
        .odd_sum  (stored_odd_sum)
    );

    ltm_expand #(.WIDTH(13)) u_expand_fresh (
        .left     (fresh_left_tap),
        .middle   (fresh_middle_tap),
        .right    (fresh_right_tap),
        .even_sum (fresh_even_sum),
        .odd_sum  (fresh_odd_sum)
    );

    wire signed [16:0] stored_even_wide = {stored_even_sum[15], stored_even_sum};
    wire signed [16:0] stored_odd_wide = {stored_odd_sum[15], stored_odd_sum};
    wire signed [16:0] fresh_even_wide = {fresh_even_sum[15], fresh_even_sum};
    wire signed [16:0] fresh_odd_wide = {fresh_odd_sum[15], fresh_odd_sum};
    wire signed [16:0] expand_even_total = (expand_row[0] ? stored_even_wide + fresh_even_wide : stored_even_wide <<< 1) + 17'sd8;
    wire signed [16:0] expand_odd_total = (expand_row[0] ? stored_odd_wide + fresh_odd_wide : stored_odd_wide <<< 1) + 17'sd8;

    reg signed [12:0] expanded_even;
    reg signed [12:0] expanded_odd;

    always @(posedge pipe_clock) begin
        expanded_even <= expand_even_total[16:4];
        expanded_odd <= expand_odd_total[16:4];
    end

    // Output-time remap of the delayed input
    wire signed [12:0] output_difference_even;
    wire signed [12:0] output_difference_odd;

    ltm_remap u_remap_delayed_even (
        .pipe_clock  (pipe_clock),
        .log_value   (delayed[11:0]),
        .level_value (level_value),
        .curve_base  (curve_base),
        .curve_slope (curve_slope),
        .difference  (output_difference_even)
    );

    ltm_remap u_remap_delayed_odd (
        .pipe_clock  (pipe_clock),
        .log_value   (delayed[23:12]),
        .level_value (level_value),
        .curve_base  (curve_base),
        .curve_slope (curve_slope),
        .difference  (output_difference_odd)
    );

    // Level-0 Laplacian
    reg signed [13:0] laplacian_even;
    reg signed [13:0] laplacian_odd;

    always @(posedge pipe_clock) begin
        laplacian_even <= {output_difference_even[12], output_difference_even} - {expanded_even[12], expanded_even};
        laplacian_odd <= {output_difference_odd[12], output_difference_odd} - {expanded_odd[12], expanded_odd};
    end

    // Hat weight of this slice
    wire [3:0] interval_even = interval[3:0];
    wire [3:0] interval_odd = interval[7:4];
    wire [8:0] blend_even = blend[8:0];
    wire [8:0] blend_odd = blend[17:9];
    wire [8:0] weight_even = (interval_even == INDEX) ? 9'd256 - blend_even : ((interval_even + 4'd1 == INDEX) ? blend_even : 9'd0);
    wire [8:0] weight_odd = (interval_odd == INDEX) ? 9'd256 - blend_odd : ((interval_odd + 4'd1 == INDEX) ? blend_odd : 9'd0);

    // Weighted product, two stages
    reg signed [18:0] low_product_even;
    reg signed [18:0] high_product_even;
    reg signed [21:0] full_product_even;
    reg signed [18:0] low_product_odd;
    reg signed [18:0] high_product_odd;
    reg signed [21:0] full_product_odd;

    wire signed [18:0] laplacian_even_wide = {{5{laplacian_even[13]}}, laplacian_even};
    wire signed [18:0] laplacian_odd_wide = {{5{laplacian_odd[13]}}, laplacian_odd};

    always @(posedge pipe_clock) begin
        low_product_even <= laplacian_even_wide * $signed({1'b0, weight_even[3:0]});
        high_product_even <= laplacian_even_wide * $signed({1'b0, weight_even[8:4]});
        low_product_odd <= laplacian_odd_wide * $signed({1'b0, weight_odd[3:0]});
        high_product_odd <= laplacian_odd_wide * $signed({1'b0, weight_odd[8:4]});
    end

    always @(posedge pipe_clock) begin
        full_product_even <= {{3{low_product_even[18]}}, low_product_even} + {high_product_even[17:0], 4'd0};
        full_product_odd <= {{3{low_product_odd[18]}}, low_product_odd} + {high_product_odd[17:0], 4'd0};
    end

    // Partial sum over the slices
    reg signed [21:0] sum_even;
    reg signed [21:0] sum_odd;

    always @(posedge pipe_clock) begin
        sum_even <= $signed(sum_in[21:0]) + full_product_even;
        sum_odd <= $signed(sum_in[43:22]) + full_product_odd;
    end

    assign sum_out = {sum_odd, sum_even};

    // Reduce 1 to 2: horizontal pass on the G(D)^1 stream
    reg signed [12:0] fine_history_1;
    reg signed [12:0] fine_history_2;
    reg signed [12:0] fine_history_3;
    reg signed [12:0] fine_history_4;

    always @(posedge pipe_clock) begin
        fine_history_1 <= fine_sample;
        fine_history_2 <= fine_history_1;
        fine_history_3 <= fine_history_2;
        fine_history_4 <= fine_history_3;
    end

    wire [8:0] half_beats = {1'b0, line_beats[8:1]};
    wire middle_first = stage11_column == 8'd0;
    wire middle_last = {2'b0, stage11_column[7:1]} == half_beats - 9'd1;
    wire signed [12:0] middle_tap0 = middle_first ? fine_sample : fine_history_4;
    wire signed [12:0] middle_tap1 = middle_first ? fine_history_1 : fine_history_3;
    wire signed [12:0] middle_tap4 = middle_last ? fine_history_2 : fine_sample;
    wire signed [12:0] middle_row_sample;

    ltm_binomial5 #(.WIDTH(13)) u_middle_reduce (
        .tap0   (middle_tap0),
        .tap1   (middle_tap1),
        .tap2   (fine_history_2),
        .tap3   (fine_history_1),
        .tap4   (middle_tap4),
        .result (middle_row_sample)
    );

    reg signed [12:0] level1_sample;

    always @(posedge pipe_clock) begin
        level1_sample <= middle_row_sample;
    end

    // Reduce 1 to 2: row kinds, G(D)^1 row r = (m - 2)/2
    wire level1_line_12 = stage12_valid & ~stage12_line[0] & ~stage12_class[0] & stage12_class[7];
    wire level1_line_13 = stage13_valid & ~stage13_line[0] & ~stage13_class[0] & stage13_class[7];
    wire level1_even_12 = stage12_line[1];
    wire level1_even_13 = stage13_line[1];

    // Reduce 1 to 2: odd-row words on macro B
    wire [103:0] level1_odd_word;
    reg          level1_odd_asked_1;
    reg          level1_odd_asked_2;
    reg          level1_odd_asked_3;
    wire [2:0]   level1_odd_field = stage12_column[3:1];
    wire signed [12:0] level1_odd_value = level1_odd_asked_3 ? memory_b_word[12:0] : level1_odd_word[13*level1_odd_field +: 13];

    wire level1_odd_read = stage9_valid & ~stage9_line[0] & stage9_line[1] & stage9_class[7] & ~stage9_class[1] & (stage9_column[3:0] == 4'd0) & ({1'b0, stage9_column} < line_beats);

    always @(posedge pipe_clock) begin
        level1_odd_asked_1 <= level1_odd_read;
        level1_odd_asked_2 <= level1_odd_asked_1;
        level1_odd_asked_3 <= level1_odd_asked_2;
    end

    wire level1_odd_write = level1_line_12 & ~level1_even_12 & ~stage12_column[0];

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_level1_odd_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level1_odd_asked_3),
        .memory_word (memory_b_word[103:0]),
        .update      (level1_odd_write),
        .field       (level1_odd_field),
        .value       (level1_sample),
        .word        (level1_odd_word)
    );

    wire level1_odd_store = stage27_valid & ~stage27_line[0] & ~stage27_line[1] & ~stage27_class[0] & stage27_class[7] & (stage27_column[3:0] == 4'd0) & ({1'b0, stage27_column} < line_beats);

    // Reduce 1 to 2: stage V1
    reg               level1_first_v2;
    reg signed [16:0] level1_tail;
    reg signed [16:0] level1_next;
    reg signed [12:0] level1_sample_v2;

    wire signed [16:0] level1_sample_wide = {{4{level1_sample[12]}}, level1_sample};
    wire signed [16:0] level1_odd_wide = {{4{level1_odd_value[12]}}, level1_odd_value};
    wire signed [16:0] level1_sample_six = (level1_sample_wide <<< 2) + (level1_sample_wide <<< 1);

    always @(posedge pipe_clock) begin
        level1_first_v2 <= stage12_class[1];
        level1_sample_v2 <= level1_sample;
        if (stage12_class[2]) begin
            level1_tail <= (level1_odd_wide <<< 3) + (level1_sample_wide <<< 1);
        end else begin
            level1_tail <= (level1_odd_wide <<< 2) + level1_sample_wide;
        end
        level1_next <= stage12_class[1] ? level1_sample_six : (level1_odd_wide <<< 2) + level1_sample_six;
    end

    // Reduce 1 to 2: stage V2 with the A and E words on macro B
    wire [119:0] level1_pair_word;
    reg          level1_pair_asked_1;
    reg          level1_pair_asked_2;
    reg          level1_pair_asked_3;
    wire [1:0]   level1_pair_field = stage13_column[2:1];
    wire [29:0]  level1_pair_now = level1_pair_asked_3 ? memory_b_word[29:0] : level1_pair_word[30*level1_pair_field +: 30];
    wire signed [16:0] level1_partial = level1_pair_now[16:0];
    wire signed [12:0] level1_even = level1_pair_now[29:17];

    wire level1_pair_read = stage10_valid & ~stage10_line[0] & stage10_line[1] & stage10_class[7] & ~stage10_class[1] & (stage10_column[2:0] == 3'd0) & ({1'b0, stage10_column} < line_beats);

    always @(posedge pipe_clock) begin
        level1_pair_asked_1 <= level1_pair_read;
        level1_pair_asked_2 <= level1_pair_asked_1;
        level1_pair_asked_3 <= level1_pair_asked_2;
    end

    wire signed [16:0] level1_even_wide = {{4{level1_even[12]}}, level1_even};
    wire signed [16:0] level1_sum = level1_partial + level1_tail + 17'sd8;
    wire signed [16:0] level1_new_partial = level1_first_v2 ? level1_next : level1_next + level1_even_wide;

    wire level1_pair_update = level1_line_13 & level1_even_13 & ~stage13_column[0];

    ltm_word_register #(.FIELDS(4), .FIELD_BITS(30), .INDEX_BITS(2)) u_level1_pair_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level1_pair_asked_3),
        .memory_word (memory_b_word[119:0]),
        .update      (level1_pair_update),
        .field       (level1_pair_field),
        .value       ({level1_sample_v2, level1_new_partial}),
        .word        (level1_pair_word)
    );

    wire level1_pair_store = stage20_valid & ~stage20_line[0] & stage20_line[1] & stage20_class[7] & (stage20_column[2:0] == 3'd0) & ({1'b0, stage20_column} < line_beats);

    // G(D)^2 column, from G(D)^1 rows r = 2q + 2 with q >= 0
    reg signed [12:0] middle_sample;

    always @(posedge pipe_clock) begin
        middle_sample <= level1_sum[16:4];
    end

    // G(D)^2 row store, row q = (m - 6)/4
    wire [14:0] middle_row_line = stage29_line - 15'd6;
    wire [1:0]  middle_row_slot = middle_row_line[3:2];
    wire [103:0] middle_row_word;

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_middle_row_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (1'b0),
        .memory_word ({8{middle_sample}}),
        .update      (~stage14_column[0]),
        .field       (stage14_column[3:1]),
        .value       (middle_sample),
        .word        (middle_row_word)
    );

    wire middle_row_store = stage29_valid & stage29_line[1] & ~stage29_line[0] & stage29_class[7] & ~stage29_class[1] & (stage29_column[3:0] == 4'd0) & ({1'b0, stage29_column} < line_beats);

    // Reduce 2 to 3: horizontal pass on the G(D)^2 stream
    reg signed [12:0] middle_history_1;
    reg signed [12:0] middle_history_2;
    reg signed [12:0] middle_history_3;
    reg signed [12:0] middle_history_4;

    always @(posedge pipe_clock) begin
        if (~stage14_column[0]) begin
            middle_history_1 <= middle_sample;
            middle_history_2 <= middle_history_1;
            middle_history_3 <= middle_history_2;
            middle_history_4 <= middle_history_3;
        end
    end

    wire [8:0] quarter_beats = {2'b0, line_beats[8:2]};
    wire coarse_first = stage18_column == 8'd0;
    wire coarse_last = {3'b0, stage18_column[7:2]} == quarter_beats - 9'd1;
    wire signed [12:0] coarse_tap0 = coarse_first ? middle_sample : middle_history_4;
    wire signed [12:0] coarse_tap1 = coarse_first ? middle_history_1 : middle_history_3;
    wire signed [12:0] coarse_tap4 = coarse_last ? middle_history_2 : middle_sample;
    wire signed [12:0] coarse_row_sample;

    ltm_binomial5 #(.WIDTH(13)) u_coarse_reduce (
        .tap0   (coarse_tap0),
        .tap1   (coarse_tap1),
        .tap2   (middle_history_2),
        .tap3   (middle_history_1),
        .tap4   (coarse_tap4),
        .result (coarse_row_sample)
    );

    reg signed [12:0] level2_sample;

    always @(posedge pipe_clock) begin
        level2_sample <= coarse_row_sample;
    end

    // Reduce 2 to 3: row kinds, G(D)^2 row q = (m - 6)/4
    wire level2_line_19 = stage19_valid & stage19_line[1] & ~stage19_line[0] & stage19_class[7] & ~stage19_class[1];
    wire level2_line_20 = stage20_valid & stage20_line[1] & ~stage20_line[0] & stage20_class[7] & ~stage20_class[1];
    wire level2_even_19 = stage19_line[2];
    wire level2_even_20 = stage20_line[2];

    // Reduce 2 to 3: state words on macro A, A and E of both columns in bits 59:0, O in 85:60
    wire [59:0] level2_pair_word;
    wire [25:0] level2_odd_word;
    reg         level2_asked_1;
    reg         level2_asked_2;
    reg         level2_asked_3;
    wire        level2_field_19 = stage19_column[2];
    wire        level2_field_20 = stage20_column[2];
    wire signed [12:0] level2_odd_value = level2_asked_3 ? memory_a_word[72:60] : level2_odd_word[13*level2_field_19 +: 13];

    wire level2_read = stage16_valid & stage16_line[1] & ~stage16_line[0] & stage16_class[7] & ~stage16_class[1] & ~stage16_class[2] & (stage16_column[2:0] == 3'd0) & ({1'b0, stage16_column} < line_beats);

    always @(posedge pipe_clock) begin
        level2_asked_1 <= level2_read;
        level2_asked_2 <= level2_asked_1;
        level2_asked_3 <= level2_asked_2;
    end

    // Stage V1
    reg               level2_first_v2;
    reg signed [16:0] level2_tail;
    reg signed [16:0] level2_next;
    reg signed [12:0] level2_sample_v2;

    wire signed [16:0] level2_sample_wide = {{4{level2_sample[12]}}, level2_sample};
    wire signed [16:0] level2_odd_wide = {{4{level2_odd_value[12]}}, level2_odd_value};
    wire signed [16:0] level2_sample_six = (level2_sample_wide <<< 2) + (level2_sample_wide <<< 1);

    always @(posedge pipe_clock) begin
        level2_first_v2 <= stage19_class[2];
        level2_sample_v2 <= level2_sample;
        if (stage19_class[3]) begin
            level2_tail <= (level2_odd_wide <<< 3) + (level2_sample_wide <<< 1);
        end else begin
            level2_tail <= (level2_odd_wide <<< 2) + level2_sample_wide;
        end
        level2_next <= stage19_class[2] ? level2_sample_six : (level2_odd_wide <<< 2) + level2_sample_six;
    end

    wire level2_v1 = stage19_column[1:0] == 2'd0;
    wire level2_odd_write = level2_line_19 & ~level2_even_19 & level2_v1;

    ltm_word_register #(.FIELDS(2), .FIELD_BITS(13), .INDEX_BITS(1)) u_level2_odd_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level2_asked_3),
        .memory_word (memory_a_word[85:60]),
        .update      (level2_odd_write),
        .field       (level2_field_19),
        .value       (level2_sample),
        .word        (level2_odd_word)
    );

    // Stage V2, one slot after V1, so the word is already in its register
    wire [29:0] level2_pair_now = level2_pair_word[30*level2_field_20 +: 30];
    wire signed [16:0] level2_partial = level2_pair_now[16:0];
    wire signed [12:0] level2_even = level2_pair_now[29:17];
    wire signed [16:0] level2_even_wide = {{4{level2_even[12]}}, level2_even};
    wire signed [16:0] level2_sum = level2_partial + level2_tail + 17'sd8;
    wire signed [16:0] level2_new_partial = level2_first_v2 ? level2_next : level2_next + level2_even_wide;
    wire level2_update = level2_line_20 & level2_even_20 & (stage20_column[1:0] == 2'd0);
    wire [29:0] level2_pair_value = {level2_sample_v2, level2_new_partial};

    ltm_word_register #(.FIELDS(2), .FIELD_BITS(30), .INDEX_BITS(1)) u_level2_pair_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (level2_asked_3),
        .memory_word (memory_a_word[59:0]),
        .update      (level2_update),
        .field       (level2_field_20),
        .value       (level2_pair_value),
        .word        (level2_pair_word)
    );

    // Write-back register: the word leaves in its own slot class
    wire level2_take_back = level2_line_20 & (stage20_column[2:0] == 3'd4);
    wire [85:0] level2_final = {level2_odd_word, (level2_update ? level2_pair_value : level2_pair_word[59:30]), level2_pair_word[29:0]};
    wire level2_back_clock;
    reg  [85:0] level2_back;

    ltm_clock_gate u_level2_back_gate (
        .clk         (pipe_clock),
        .enable      (level2_take_back),
        .scan_en     (scan_en),
        .gated_clock (level2_back_clock)
    );

    always @(posedge level2_back_clock) begin
        level2_back <= level2_final;
    end

    wire level2_store = stage26_valid & stage26_line[1] & ~stage26_line[0] & stage26_class[7] & ~stage26_class[1] & (stage26_column[2:0] == 3'd0) & ({1'b0, stage26_column} < line_beats);

    // G(D)^3 column and row store, row s = (q - 2)/2 for even q >= 2
    reg signed [12:0] coarse_sample;

    always @(posedge pipe_clock) begin
        coarse_sample <= level2_sum[16:4];
    end

    // A G(D)^3 row store is issued at its word's first column 49 slots later,
    // so that the last, partial word of a line is stored as well.
    wire [14:0] coarse_row_line = stage49_line - 15'd14;
    wire        coarse_row_slot = coarse_row_line[3];
    wire        coarse_row_active = stage21_valid & (stage21_line[2:0] == 3'b110);
    wire [90:0] coarse_row_word;

    ltm_word_register #(.FIELDS(7), .FIELD_BITS(13), .INDEX_BITS(3)) u_coarse_row_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (1'b0),
        .memory_word ({7{coarse_sample}}),
        .update      (coarse_row_active & (stage21_column[1:0] == 2'd0)),
        .field       (stage21_column[4:2]),
        .value       (coarse_sample),
        .word        (coarse_row_word)
    );

    wire coarse_row_store = stage49_valid & (stage49_line[2:0] == 3'b110) & (stage49_line >= 15'd14) & (stage49_line <= frame_height) & (stage49_column[4:0] == 5'd0) & ({1'b0, stage49_column} < line_beats);

    // Laplacians of levels 1 and 2: G(D)^1 row Q = (m - 9)/2, G(D)^2 row P = (m - 20)/4
    wire [14:0] fine_pick_line = stage7_line - 15'd9;
    wire [14:0] wide_pick_line = stage7_line - 15'd20;
    wire stage7_level1 = stage7_valid & stage7_line[0] & stage7_class[11] & stage7_class[8];
    wire stage7_level2 = stage7_valid & ~stage7_line[0] & ~stage7_line[1] & stage7_class[12] & stage7_class[10];
    wire [14:0] stage3_level1_line = stage3_line - 15'd9;
    wire [14:0] stage3_level2_line = stage3_line - 15'd20;
    wire stage3_level1 = stage3_valid & stage3_line[0] & stage3_class[11] & stage3_class[8];
    wire stage3_level2 = stage3_valid & ~stage3_line[0] & ~stage3_line[1] & stage3_class[12] & stage3_class[10];
    wire [14:0] stage5_level1_line = stage5_line - 15'd9;
    wire [14:0] stage5_level2_line = stage5_line - 15'd20;
    wire stage5_level1 = stage5_valid & stage5_line[0] & stage5_class[11] & stage5_class[8];
    wire stage5_level2 = stage5_valid & ~stage5_line[0] & ~stage5_line[1] & stage5_class[12] & stage5_class[10];
    wire [8:0]  next_column = {1'b0, tag_column} + 9'd1;
    wire [14:0] next_level2_line = tag_line - 15'd20;
    wire next_level2 = tag_valid & ~tag_line[0] & ~tag_line[1] & class_now[12] & class_now[10];

    // Fine rows
    wire fine_read_level1 = stage7_level1 & (stage7_column[2:0] == 3'd0) & ({1'b0, stage7_column} < line_beats);
    wire fine_read_level2 = stage7_level2 & (stage7_column[3:0] == 4'd0) & ({1'b0, stage7_column} < line_beats);
    wire [7:0] fine_read_address = stage7_level1 ? {1'b0, fine_pick_line[2:1], stage7_column[7:3]} : {2'b10, wide_pick_line[3:2], stage7_column[7:4]};

    // Coarse row a
    wire [12:0] coarse_a_level1_row = stage3_level1_line[14:2];
    wire [11:0] coarse_a_level2_row = stage3_level2_line[14:3];
    wire coarse_a_level1 = stage3_level1 & (stage3_column[3:0] == 4'd0) & ({1'b0, stage3_column} < line_beats);
    wire coarse_a_level2 = stage3_level2 & (stage3_column[4:0] == 5'd0) & ({1'b0, stage3_column} < line_beats);
    wire [7:0] coarse_a_address = stage3_level1 ? {2'b10, coarse_a_level1_row[1:0], stage3_column[7:4]} : {4'b1100, coarse_a_level2_row[0], stage3_column[7:5]};

    // Coarse row b, only for odd rows
    wire [12:0] coarse_b_level1_row = stage5_level1_line[14:2] + 13'd1;
    wire [11:0] coarse_b_first_row = stage5_level2_line[14:3] + 12'd1;
    wire [11:0] coarse_b_later_row = next_level2_line[14:3] + 12'd1;
    wire coarse_b_level1 = stage5_level1 & stage5_level1_line[1] & (stage5_column[3:0] == 4'd0) & ({1'b0, stage5_column} < line_beats);
    wire coarse_b_level2_first = stage5_level2 & stage5_level2_line[2] & (stage5_column == 8'd0);
    wire coarse_b_level2_later = next_level2 & next_level2_line[2] & (next_column[4:0] == 5'd0) & (next_column < line_beats) & (next_column < line_slots);
    wire [7:0] coarse_b_address = coarse_b_level1 ? {2'b10, coarse_b_level1_row[1:0], stage5_column[7:4]} : (coarse_b_level2_first ? {4'b1100, coarse_b_first_row[0], 3'd0} : {4'b1100, coarse_b_later_row[0], next_column[7:5]});
    wire coarse_b_read = coarse_b_level1 | coarse_b_level2_first | coarse_b_level2_later;

    wire [103:0] laplacian_fine_word;
    wire [103:0] laplacian_a_word;
    wire [103:0] laplacian_b_word;
    reg          fine_asked_1;
    reg          fine_asked_2;
    reg          fine_asked_3;
    reg          a_asked_1;
    reg          a_asked_2;
    reg          a_asked_3;
    reg          b_asked_1;
    reg          b_asked_2;
    reg          b_asked_3;

    always @(posedge pipe_clock) begin
        fine_asked_1 <= fine_read_level1 | fine_read_level2;
        fine_asked_2 <= fine_asked_1;
        fine_asked_3 <= fine_asked_2;
        a_asked_1 <= coarse_a_level1 | coarse_a_level2;
        a_asked_2 <= a_asked_1;
        a_asked_3 <= a_asked_2;
        b_asked_1 <= coarse_b_read;
        b_asked_2 <= b_asked_1;
        b_asked_3 <= b_asked_2;
    end

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_laplacian_fine_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (fine_asked_3),
        .memory_word (memory_b_word[103:0]),
        .update      (1'b0),
        .field       (3'd0),
        .value       (13'd0),
        .word        (laplacian_fine_word)
    );

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_laplacian_a_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (a_asked_3),
        .memory_word (memory_b_word[103:0]),
        .update      (1'b0),
        .field       (3'd0),
        .value       (13'd0),
        .word        (laplacian_a_word)
    );

    ltm_word_register #(.FIELDS(8), .FIELD_BITS(13), .INDEX_BITS(3)) u_laplacian_b_word (
        .pipe_clock  (pipe_clock),
        .scan_en     (scan_en),
        .load        (b_asked_3),
        .memory_word (memory_b_word[103:0]),
        .update      (1'b0),
        .field       (3'd0),
        .value       (13'd0),
        .word        (laplacian_b_word)
    );

    // Laplacian unit at stage 10: position x is the level-1 or level-2 column
    wire [14:0] unit_level1_line = stage10_line - 15'd9;
    wire [14:0] unit_level2_line = stage10_line - 15'd20;
    wire unit_level1 = stage10_valid & stage10_line[0] & stage10_class[11] & stage10_class[8];
    wire unit_level2 = stage10_valid & ~stage10_line[0] & ~stage10_line[1] & stage10_class[12] & stage10_class[10];
    wire [7:0] unit_position = unit_level1 ? stage10_column : {1'b0, stage10_column[7:1]};
    wire [8:0] unit_positions = unit_level1 ? line_beats : half_beats;
    wire [8:0] unit_coarse_count = {1'b0, unit_positions[8:1]};
    wire [7:0] unit_coarse = {1'b0, unit_position[7:1]};
    wire unit_shift = unit_level1 ? ~stage10_column[0] : (stage10_column[1:0] == 2'd0);
    wire unit_first = unit_position[7:1] == 7'd0;
    wire [2:0] unit_fine_field = unit_position[2:0];
    wire signed [12:0] unit_fine = fine_asked_3 ? memory_b_word[12:0] : laplacian_fine_word[13*unit_fine_field +: 13];
    wire [7:0] unit_coarse_next = unit_coarse + 8'd1;
    wire [2:0] unit_next_field = unit_coarse_next[2:0];
    wire unit_beyond = {1'b0, unit_coarse_next} >= unit_coarse_count;

    reg signed [12:0] window_a_left;
    reg signed [12:0] window_a_middle;
    reg signed [12:0] window_a_right;
    reg signed [12:0] window_b_left;
    reg signed [12:0] window_b_middle;
    reg signed [12:0] window_b_right;

    wire signed [12:0] a_field_0 = laplacian_a_word[12:0];
    wire signed [12:0] a_field_1 = laplacian_a_word[25:13];
    wire signed [12:0] b_field_0 = laplacian_b_word[12:0];
    wire signed [12:0] b_field_1 = laplacian_b_word[25:13];
    // A coarse word that is due early still serves the old word's last field in its due slot
    wire signed [12:0] a_fetched = (a_asked_3 & (unit_next_field == 3'd0)) ? memory_b_word[12:0] : laplacian_a_word[13*unit_next_field +: 13];
    wire signed [12:0] b_fetched = (b_asked_3 & (unit_next_field == 3'd0)) ? memory_b_word[12:0] : laplacian_b_word[13*unit_next_field +: 13];
    wire signed [12:0] a_next_value = unit_beyond ? window_a_right : a_fetched;
    wire signed [12:0] b_next_value = unit_beyond ? window_b_right : b_fetched;

    wire signed [12:0] a_left_now = unit_shift ? (unit_first ? a_field_1 : window_a_middle) : window_a_left;
    wire signed [12:0] a_middle_now = unit_shift ? (unit_first ? a_field_0 : window_a_right) : window_a_middle;
    wire signed [12:0] a_right_now = unit_shift ? (unit_first ? a_field_1 : a_next_value) : window_a_right;
    wire signed [12:0] b_left_now = unit_shift ? (unit_first ? b_field_1 : window_b_middle) : window_b_left;
    wire signed [12:0] b_middle_now = unit_shift ? (unit_first ? b_field_0 : window_b_right) : window_b_middle;
    wire signed [12:0] b_right_now = unit_shift ? (unit_first ? b_field_1 : b_next_value) : window_b_right;

    always @(posedge pipe_clock) begin
        window_a_left <= a_left_now;
        window_a_middle <= a_middle_now;
        window_a_right <= a_right_now;
        window_b_left <= b_left_now;
        window_b_middle <= b_middle_now;
        window_b_right <= b_right_now;
    end

    wire signed [15:0] unit_a_even;
    wire signed [15:0] unit_a_odd;
    wire signed [15:0] unit_b_even;
    wire signed [15:0] unit_b_odd;

    ltm_expand #(.WIDTH(13)) u_expand_a (
        .left     (a_left_now),
        .middle   (a_middle_now),
        .right    (a_right_now),
        .even_sum (unit_a_even),
        .odd_sum  (unit_a_odd)
    );

    ltm_expand #(.WIDTH(13)) u_expand_b (
        .left     (b_left_now),
        .middle   (b_middle_now),
        .right    (b_right_now),
        .even_sum (unit_b_even),
        .odd_sum  (unit_b_odd)
    );

    wire unit_odd_row = unit_level1 ? unit_level1_line[1] : unit_level2_line[2];
    wire signed [15:0] unit_a_sum = unit_position[0] ? unit_a_odd : unit_a_even;
    wire signed [15:0] unit_b_sum = unit_position[0] ? unit_b_odd : unit_b_even;
    wire signed [16:0] unit_a_wide = {unit_a_sum[15], unit_a_sum};
    wire signed [16:0] unit_b_wide = {unit_b_sum[15], unit_b_sum};
    wire signed [16:0] unit_total = (unit_odd_row ? unit_a_wide + unit_b_wide : unit_a_wide <<< 1) + 17'sd8;

    reg signed [12:0] unit_expanded;
    reg signed [12:0] unit_fine_v;
    reg               unit_active;

    always @(posedge pipe_clock) begin
        unit_expanded <= unit_total[16:4];
        unit_fine_v <= unit_fine;
        unit_active <= (unit_level1 | unit_level2) & ({1'b0, stage10_column} < line_beats);
    end

    reg signed [13:0] unit_laplacian;

    always @(posedge pipe_clock) begin
        unit_laplacian <= unit_active ? {unit_fine_v[12], unit_fine_v} - {unit_expanded[12], unit_expanded} : 14'sd0;
    end

    // Align every slice to the last one
    generate
        if (DESKEW == 0) begin : g_aligned
            assign laplacian = unit_laplacian;
        end else begin : g_deskew
            reg [13:0] deskew [0:DESKEW-1];
            integer position;

            always @(posedge pipe_clock) begin
                deskew[0] <= unit_laplacian;
                for (position = 1; position < DESKEW; position = position + 1) begin
                    deskew[position] <= deskew[position-1];
                end
            end

            assign laplacian = deskew[DESKEW-1];
        end
    endgenerate

    // Requests to macro A
    wire [7:0] level0_pair_address = {2'b00, stage5_column[7:2]};
    wire [7:0] level0_odd_read_address = {3'b010, stage4_column[7:3]};
    wire [7:0] level0_pair_store_address = {2'b00, stage8_column[7:2]};
    wire [7:0] level0_odd_store_address = {3'b010, stage7_column[7:3]};
    wire [7:0] level2_read_address = {3'b011, stage16_column[7:3]};
    wire [7:0] level2_store_address = {3'b011, stage26_column[7:3]};
    wire [5:0] memory_a_requests = {level2_store, level2_read, level0_odd_store, level0_odd_read, level0_pair_store, level0_pair_read};

    assign memory_a_request = |memory_a_requests;
    assign memory_a_write = level0_pair_store | level0_odd_store | level2_store;
    assign memory_a_address = ({8{level0_pair_read}} & level0_pair_address) | ({8{level0_odd_read}} & level0_odd_read_address) | ({8{level0_pair_store}} & level0_pair_store_address) | ({8{level0_odd_store}} & level0_odd_store_address) | ({8{level2_read}} & level2_read_address) | ({8{level2_store}} & level2_store_address);
    assign memory_a_data = ({128{level0_pair_store}} & {8'd0, level0_pair_built}) | ({128{level0_odd_store}} & {24'd0, level0_odd_built}) | ({128{level2_store}} & {42'd0, level2_back});

    // Requests to macro B
    wire [7:0] fine_row_address = {1'b0, fine_row_slot, stage9_column[7:3]};
    wire [103:0] fine_row_data = {fine_sample, fine_row_word};
    wire [7:0] expand_address = {1'b0, output_row[2:1], stage6_column[7:3]};
    wire [7:0] level1_pair_read_address = {3'b111, stage10_column[7:3]};
    wire [7:0] level1_pair_store_address = {3'b111, stage20_column[7:3]};
    wire [7:0] level1_odd_read_address = {4'b1101, stage9_column[7:4]};
    wire [7:0] level1_odd_store_address = {4'b1101, stage27_column[7:4]};
    wire [7:0] middle_row_address = {2'b10, middle_row_slot, stage29_column[7:4]};
    wire [7:0] coarse_row_address = {4'b1100, coarse_row_slot, stage49_column[7:5]};
    wire [103:0] coarse_row_data = {coarse_sample, coarse_row_word};
    wire fine_read = fine_read_level1 | fine_read_level2;
    wire coarse_a_read = coarse_a_level1 | coarse_a_level2;
    wire [10:0] memory_b_requests = {coarse_b_read, coarse_a_read, fine_read, coarse_row_store, middle_row_store, level1_odd_store, level1_odd_read, level1_pair_store, level1_pair_read, expand_read, fine_row_store};

    assign memory_b_request = |memory_b_requests;
    assign memory_b_write = fine_row_store | level1_pair_store | level1_odd_store | middle_row_store | coarse_row_store;
    assign memory_b_address = ({8{fine_row_store}} & fine_row_address) | ({8{expand_read}} & expand_address) | ({8{level1_pair_read}} & level1_pair_read_address) | ({8{level1_pair_store}} & level1_pair_store_address) | ({8{level1_odd_read}} & level1_odd_read_address) | ({8{level1_odd_store}} & level1_odd_store_address) | ({8{middle_row_store}} & middle_row_address) | ({8{coarse_row_store}} & coarse_row_address) | ({8{fine_read}} & fine_read_address) | ({8{coarse_a_read}} & coarse_a_address) | ({8{coarse_b_read}} & coarse_b_address);
    assign memory_b_data = ({128{fine_row_store}} & {24'd0, fine_row_data}) | ({128{level1_pair_store}} & {8'd0, level1_pair_word}) | ({128{level1_odd_store}} & {24'd0, level1_odd_word}) | ({128{middle_row_store}} & {24'd0, middle_row_word}) | ({128{coarse_row_store}} & {24'd0, coarse_row_data});

    // Rows of G(D)^1 to G(D)^3 produced in this frame, for the checks below
    reg        reset_seen;
    reg [14:0] fine_rows;
    reg [14:0] middle_rows;
    reg [14:0] coarse_rows;
    wire       frame_begins = tag_valid & (tag_line == 15'd0) & (tag_column == 8'd0);
    wire [14:0] fine_row_index = {1'b0, fine_row_line[14:1]};
    wire [14:0] middle_row_index = {2'b0, middle_row_line[14:2]};
    wire [14:0] coarse_row_index = {3'b0, coarse_row_line[14:3]};

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
        if (advance) begin
            if (frame_begins) begin
                fine_rows <= 15'd0;
                middle_rows <= 15'd0;
                coarse_rows <= 15'd0;
            end else begin
                if (fine_row_store) begin
                    fine_rows <= fine_row_index + 15'd1;
                end
                if (middle_row_store) begin
                    middle_rows <= middle_row_index + 15'd1;
                end
                if (coarse_row_store) begin
                    coarse_rows <= coarse_row_index + 15'd1;
                end
            end
        end
    end

    // Slots left over from the previous frame carry higher line numbers
    wire expand_current = stage6_line <= tag_line;
    wire fine_current = stage7_line <= tag_line;
    wire coarse_a_current = stage3_line <= tag_line;
    wire coarse_b_current = stage5_line <= tag_line;

    // Each macro serves at most one stream in a slot, and no row is read
    // before this frame has produced it
    always @(posedge clk) begin
        if (reset_seen && !reset && advance) begin
            assert ($onehot0(memory_a_requests));
            assert ($onehot0(memory_b_requests));
            assert (!(expand_read && expand_current) || ({1'b0, output_row[14:1]} < fine_rows));
            assert (!(fine_read_level1 && fine_current) || ({1'b0, fine_pick_line[14:1]} < fine_rows));
            assert (!(fine_read_level2 && fine_current) || ({2'b0, wide_pick_line[14:2]} < middle_rows));
            assert (!(coarse_a_level1 && coarse_a_current) || ({2'b0, coarse_a_level1_row} < middle_rows));
            assert (!(coarse_a_level2 && coarse_a_current) || ({3'b0, coarse_a_level2_row} < coarse_rows));
            assert (!(coarse_b_level1 && coarse_b_current) || ({2'b0, coarse_b_level1_row} < middle_rows));
        end
    end

endmodule
