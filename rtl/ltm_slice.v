// Remap slice

module ltm_slice #(
    parameter REMAP_LEVELS = 6,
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
    input  [7:0]         interval_in,
    input  [17:0]        blend_in,
    input  [51:0]        pair_in,
    input  [43:0]        sum_in,
    output               tag_valid_out,
    output [14:0]        tag_line_out,
    output [7:0]         tag_column_out,
    output [23:0]        sample_out,
    output [7:0]         interval_out,
    output [17:0]        blend_out,
    output [51:0]        pair_out,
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
        interval <= interval_in;
        blend <= blend_in;
    end

    assign tag_valid_out = tag_valid;
    assign tag_line_out = tag_line;
    assign tag_column_out = tag_column;
    assign sample_out = sample;
    assign interval_out = interval;
    assign blend_out = blend;

    // Row classes of the current and the previous line, the current one
    // decoded from the incoming tag
    wire line_end = {1'b0, tag_column} == line_slots - 9'd1;
    wire signed [16:0] rows_left = $signed({2'b0, frame_height}) - $signed({2'b0, tag_line_in});

    wire [13:0] class_in;
    reg  [13:0] class_now;
    reg  [13:0] class_before;

    assign class_in[0] = tag_line_in == 15'd0;
    assign class_in[1] = tag_line_in == 15'd2;
    assign class_in[2] = tag_line_in == 15'd6;
    assign class_in[3] = tag_line_in == 15'd14;
    assign class_in[4] = rows_left >= 17'sd2;
    assign class_in[5] = rows_left >= 17'sd1;
    assign class_in[6] = rows_left == 17'sd0;
    assign class_in[7] = rows_left >= 17'sd0;
    assign class_in[8] = rows_left >= -17'sd1;
    assign class_in[9] = rows_left >= -17'sd2;
    assign class_in[10] = rows_left >= 17'sd4;
    assign class_in[11] = tag_line_in >= 15'd9;
    assign class_in[12] = tag_line_in >= 15'd20;
    assign class_in[13] = tag_line_in >= 15'd3;

    always @(posedge pipe_clock) begin
        class_now <= class_in;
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

    // Stage tags. Some outputs serve only the checks at the end.
    wire        stage3_valid;
    wire [14:0] stage3_line;
    wire [7:0]  stage3_column;

    ltm_tag_shift #(.OFFSET(3)) u_stage3_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage3_valid),
        .shifted_line   (stage3_line),
        .shifted_column (stage3_column)
    );

    wire        stage5_valid;
    wire [14:0] stage5_line;
    wire [7:0]  stage5_column;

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

    ltm_tag_shift #(.OFFSET(10)) u_stage10_tag (
        .valid          (tag_valid),
        .line           (tag_line),
        .column         (tag_column),
        .line_slots     (line_slots),
        .shifted_valid  (stage10_valid),
        .shifted_line   (stage10_line),
        .shifted_column (stage10_column)
    );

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

    wire [8:0]  stage17_wrapped = {1'b0, tag_column} + line_slots - 9'd17;
    wire [7:0]  stage17_column = (tag_column < 8'd17) ? stage17_wrapped[7:0] : tag_column - 8'd17;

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

    wire        stage29_valid;
    wire [14:0] stage29_line;
    wire [7:0]  stage29_column;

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

    // Local copy of the level value, which changes only while the pipeline is empty
    reg [11:0] level_local;

    always @(posedge pipe_clock) begin
        level_local <= level_value;
    end

    // Input-time remap
    wire signed [12:0] difference_even;
    wire signed [12:0] difference_odd;

    ltm_remap u_remap_even (
        .pipe_clock  (pipe_clock),
        .log_value   (sample[11:0]),
        .level_value (level_local),
        .curve_base  (curve_base),
        .curve_slope (curve_slope),
        .difference  (difference_even)
    );

    ltm_remap u_remap_odd (
        .pipe_clock  (pipe_clock),
        .log_value   (sample[23:12]),
        .level_value (level_local),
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

    // Row edges, decoded a slot ahead
    reg reduce_first;
    reg reduce_last;

    always @(posedge pipe_clock) begin
        reduce_first <= stage5_column == 8'd0;
        reduce_last <= {1'b0, stage5_column} == line_beats - 9'd1;
    end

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

    assign level0_odd_due = level0_odd_asked_3;

    // Request registers
    reg       level0_pair_read;
    reg       level0_odd_read;
    reg       level0_pair_store;
    reg       level0_odd_store;
    reg       level2_read;
    reg       level2_store;
    reg [7:0] memory_a_address_q;
    reg       fine_row_store;
    reg       expand_read;
    reg       level1_pair_read;
    reg       level1_pair_store;
    reg       level1_odd_read;
    reg       level1_odd_store;
    reg       middle_row_store;
    reg       coarse_row_store;
    reg       fine_read_level1;
    reg       fine_read_level2;
    reg       coarse_a_level1;
    reg       coarse_a_level2;
    reg       coarse_b_level1;
    reg       coarse_b_read;
    reg [7:0] memory_b_address_q;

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

    // G(D)^1 column
    reg signed [12:0] fine_sample;

    always @(posedge pipe_clock) begin
        fine_sample <= level0_rounded[16:4];
    end

    // G(D)^1 row store
    wire [14:0] fine_row_line = stage9_line - 15'd2;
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

    // Level-0 expand: stored row
    wire [14:0] output_row = stage6_line - 15'd3;
    wire [103:0] expand_word;
    reg          expand_asked_1;
    reg          expand_asked_2;
    reg          expand_asked_3;

    always @(posedge pipe_clock) begin
        expand_asked_1 <= expand_read;
        expand_asked_2 <= expand_asked_1;
        expand_asked_3 <= expand_asked_2;
    end

    // Expand controls, decoded a slot ahead from the stage-9 tag. The row
    // select has a copy for each tap, to spread its load.
    wire ahead_fresh = ~stage9_line[0] & ~(stage9_class[9] & ~stage9_class[8]);

    reg       expand_first;
    reg       expand_last;
    reg       fresh_left_select;
    reg       fresh_middle_select;
    reg       fresh_right_select;
    reg [2:0] expand_field;

    always @(posedge pipe_clock) begin
        expand_first <= stage9_column == 8'd0;
        expand_last <= {1'b0, stage9_column} == line_beats - 9'd1;
        fresh_left_select <= ahead_fresh;
        fresh_middle_select <= ahead_fresh;
        fresh_right_select <= ahead_fresh;
        expand_field <= stage9_column[2:0] + 3'd1;
    end

    wire signed [12:0] stored_next = expand_asked_3 ? memory_b_word[12:0] : expand_word[13*expand_field +: 13];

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

    // Expand at beat c uses level-1 columns c-1, c and c+1. An odd output
    // row adds the fresh row, an even row or the bottom row the stored row
    // twice, so the row select acts on the taps and both rows form one sum.
    wire signed [12:0] stored_left_tap = expand_first ? stored_next : stored_left;
    wire signed [12:0] stored_right_tap = expand_last ? stored_middle : stored_next;
    wire signed [12:0] second_left_tap = fresh_left_select ? (expand_first ? fine_sample : fresh_left) : stored_left_tap;
    wire signed [12:0] second_middle_tap = fresh_middle_select ? fresh_middle : stored_middle;
    wire signed [12:0] second_right_tap = fresh_right_select ? (expand_last ? fresh_middle : fine_sample) : stored_right_tap;

    wire signed [16:0] stored_left_wide = {{4{stored_left_tap[12]}}, stored_left_tap};
    wire signed [16:0] stored_middle_wide = {{4{stored_middle[12]}}, stored_middle};
    wire signed [16:0] stored_right_wide = {{4{stored_right_tap[12]}}, stored_right_tap};
    wire signed [16:0] second_left_wide = {{4{second_left_tap[12]}}, second_left_tap};
    wire signed [16:0] second_middle_wide = {{4{second_middle_tap[12]}}, second_middle_tap};
    wire signed [16:0] second_right_wide = {{4{second_right_tap[12]}}, second_right_tap};

    wire signed [16:0] expand_even_total = stored_left_wide + stored_right_wide + (stored_middle_wide <<< 2) + (stored_middle_wide <<< 1)
                                         + second_left_wide + second_right_wide + (second_middle_wide <<< 2) + (second_middle_wide <<< 1) + 17'sd8;
    wire signed [16:0] expand_odd_total = (stored_middle_wide <<< 2) + (stored_right_wide <<< 2) + (second_middle_wide <<< 2) + (second_right_wide <<< 2) + 17'sd8;

    reg signed [12:0] expanded_even;
    reg signed [12:0] expanded_odd;

    always @(posedge pipe_clock) begin
        expanded_even <= expand_even_total[16:4];
        expanded_odd <= expand_odd_total[16:4];
    end

    // Carry the expands of the weighted streams. Only k* and k* + 1 of each
    // pixel are kept, and the level-0 weight multiplies them after the last slice.
    wire [3:0] interval_even_in = interval_in[3:0];
    wire [3:0] interval_odd_in = interval_in[7:4];

    reg [12:0] pair_lower_even;
    reg [12:0] pair_upper_even;
    reg [12:0] pair_lower_odd;
    reg [12:0] pair_upper_odd;

    always @(posedge pipe_clock) begin
        pair_lower_even <= (interval_even_in == INDEX) ? expanded_even : pair_in[12:0];
        pair_upper_even <= (interval_even_in + 4'd1 == INDEX) ? expanded_even : pair_in[25:13];
        pair_lower_odd <= (interval_odd_in == INDEX) ? expanded_odd : pair_in[38:26];
        pair_upper_odd <= (interval_odd_in + 4'd1 == INDEX) ? expanded_odd : pair_in[51:39];
    end

    assign pair_out = {pair_upper_odd, pair_lower_odd, pair_upper_even, pair_lower_even};

    // Pass the level-0 sum on. The last slice has no register here, because
    // the result register of the level-0 weight takes its slot.
    generate
        if (INDEX < REMAP_LEVELS - 1) begin : g_sum
            reg [21:0] sum_even;
            reg [21:0] sum_odd;

            always @(posedge pipe_clock) begin
                sum_even <= sum_in[21:0];
                sum_odd <= sum_in[43:22];
            end

            assign sum_out = {sum_odd, sum_even};
        end else begin : g_sum_through
            assign sum_out = sum_in;
        end
    endgenerate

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
    reg middle_first;
    reg middle_last;

    always @(posedge pipe_clock) begin
        middle_first <= stage10_column == 8'd0;
        middle_last <= {2'b0, stage10_column[7:1]} == half_beats - 9'd1;
    end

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

    // G(D)^2 column, from G(D)^1 rows r = 2q + 2 with q >= 0
    reg signed [12:0] middle_sample;

    always @(posedge pipe_clock) begin
        middle_sample <= level1_sum[16:4];
    end

    // G(D)^2 row store, row q = (m - 6)/4
    wire [14:0] middle_row_line = stage29_line - 15'd6;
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
    reg coarse_first;
    reg coarse_last;

    always @(posedge pipe_clock) begin
        coarse_first <= stage17_column == 8'd0;
        coarse_last <= {3'b0, stage17_column[7:2]} == quarter_beats - 9'd1;
    end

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

    // G(D)^3 column and row store, row s = (q - 2)/2 for even q >= 2
    reg signed [12:0] coarse_sample;

    always @(posedge pipe_clock) begin
        coarse_sample <= level2_sum[16:4];
    end

    // A G(D)^3 row store is issued at its word's first column 49 slots later,
    // so that the last, partial word of a line is stored as well.
    wire [14:0] coarse_row_line = stage49_line - 15'd14;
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

    // Rows read for the Laplacians of levels 1 and 2, for the checks below:
    // G(D)^1 row Q = (m - 9)/2, G(D)^2 row P = (m - 20)/4
    wire [14:0] fine_pick_line = stage7_line - 15'd9;
    wire [14:0] wide_pick_line = stage7_line - 15'd20;
    wire [14:0] stage3_level1_line = stage3_line - 15'd9;
    wire [14:0] stage3_level2_line = stage3_line - 15'd20;
    wire [14:0] stage5_level1_line = stage5_line - 15'd9;
    wire [12:0] coarse_a_level1_row = stage3_level1_line[14:2];
    wire [11:0] coarse_a_level2_row = stage3_level2_line[14:3];
    wire [12:0] coarse_b_level1_row = stage5_level1_line[14:2] + 13'd1;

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

    // Laplacian unit at stage 10: position x is the level-1 or level-2 column.
    // Its controls are decoded a slot ahead from the stage-9 tag.
    wire ahead_level1 = stage9_valid & stage9_line[0] & stage9_class[11] & stage9_class[8];
    wire ahead_level2 = stage9_valid & ~stage9_line[0] & ~stage9_line[1] & stage9_class[12] & stage9_class[10];
    wire [14:0] ahead_level1_line = stage9_line - 15'd9;
    wire [14:0] ahead_level2_line = stage9_line - 15'd20;
    wire [7:0] ahead_position = ahead_level1 ? stage9_column : {1'b0, stage9_column[7:1]};
    wire [7:0] ahead_coarse_next = {1'b0, ahead_position[7:1]} + 8'd1;
    wire [7:0] ahead_one_next = {1'b0, stage9_column[7:1]} + 8'd1;
    wire [7:0] ahead_two_next = {2'b0, stage9_column[7:2]} + 8'd1;
    wire ahead_one_beyond = {1'b0, ahead_one_next} >= {1'b0, line_beats[8:1]};
    wire ahead_two_beyond = {1'b0, ahead_two_next} >= {1'b0, quarter_beats[7:0]};

    // Each row of the window has its own copy of the shift controls, to
    // halve their load
    wire ahead_shift = ahead_level1 ? ~stage9_column[0] : (stage9_column[1:0] == 2'd0);
    wire ahead_first = ahead_position[7:1] == 7'd0;

    reg       unit_shift_a;
    reg       unit_shift_b;
    reg       unit_first_a;
    reg       unit_first_b;
    reg       unit_beyond;
    reg       unit_odd_column;
    reg       unit_odd_row;
    reg       unit_active;
    reg [2:0] unit_fine_field;
    reg [2:0] unit_next_field;

    always @(posedge pipe_clock) begin
        unit_active <= (ahead_level1 | ahead_level2) & ({1'b0, stage9_column} < line_beats);
        unit_shift_a <= ahead_shift;
        unit_shift_b <= ahead_shift;
        unit_first_a <= ahead_first;
        unit_first_b <= ahead_first;
        unit_beyond <= ahead_level1 ? ahead_one_beyond : ahead_two_beyond;
        unit_odd_column <= ahead_position[0];
        unit_odd_row <= ahead_level1 ? ahead_level1_line[1] : ahead_level2_line[2];
        unit_fine_field <= ahead_position[2:0];
        unit_next_field <= ahead_coarse_next[2:0];
    end

    wire signed [12:0] unit_fine = fine_asked_3 ? memory_b_word[12:0] : laplacian_fine_word[13*unit_fine_field +: 13];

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

    wire signed [12:0] a_left_now = unit_shift_a ? (unit_first_a ? a_field_1 : window_a_middle) : window_a_left;
    wire signed [12:0] a_middle_now = unit_shift_a ? (unit_first_a ? a_field_0 : window_a_right) : window_a_middle;
    wire signed [12:0] a_right_now = unit_shift_a ? (unit_first_a ? a_field_1 : a_next_value) : window_a_right;
    wire signed [12:0] b_left_now = unit_shift_b ? (unit_first_b ? b_field_1 : window_b_middle) : window_b_left;
    wire signed [12:0] b_middle_now = unit_shift_b ? (unit_first_b ? b_field_0 : window_b_right) : window_b_middle;
    wire signed [12:0] b_right_now = unit_shift_b ? (unit_first_b ? b_field_1 : b_next_value) : window_b_right;

    always @(posedge pipe_clock) begin
        window_a_left <= a_left_now;
        window_a_middle <= a_middle_now;
        window_a_right <= a_right_now;
        window_b_left <= b_left_now;
        window_b_middle <= b_middle_now;
        window_b_right <= b_right_now;
    end

    reg       sum_odd_column;
    reg       sum_odd_row;
    reg signed [12:0] unit_fine_v;
    reg       unit_valid;

    always @(posedge pipe_clock) begin
        sum_odd_column <= unit_odd_column;
        sum_odd_row <= unit_odd_row;
        unit_fine_v <= unit_fine;
        unit_valid <= unit_active;
    end

    // The slot after the window update forms the expand and the Laplacian
    // as one sum of terms, an odd row with row b, an even row with row a
    // twice. fine - ((T + 8) >> 4) equals (16 fine - T + 7) >> 4, so the
    // rounding needs no carry of its own.
    wire signed [12:0] second_row_left = sum_odd_row ? window_b_left : window_a_left;
    wire signed [12:0] second_row_middle = sum_odd_row ? window_b_middle : window_a_middle;
    wire signed [12:0] second_row_right = sum_odd_row ? window_b_right : window_a_right;

    wire signed [18:0] a_left_term = sum_odd_column ? 19'sd0 : {{6{window_a_left[12]}}, window_a_left};
    wire signed [18:0] a_middle_wide = {{6{window_a_middle[12]}}, window_a_middle};
    wire signed [18:0] a_middle_twice = sum_odd_column ? 19'sd0 : a_middle_wide <<< 1;
    wire signed [18:0] a_right_wide = {{6{window_a_right[12]}}, window_a_right};
    wire signed [18:0] a_right_term = sum_odd_column ? a_right_wide <<< 2 : a_right_wide;
    wire signed [18:0] second_row_left_term = sum_odd_column ? 19'sd0 : {{6{second_row_left[12]}}, second_row_left};
    wire signed [18:0] second_row_middle_wide = {{6{second_row_middle[12]}}, second_row_middle};
    wire signed [18:0] second_row_middle_twice = sum_odd_column ? 19'sd0 : second_row_middle_wide <<< 1;
    wire signed [18:0] second_row_right_wide = {{6{second_row_right[12]}}, second_row_right};
    wire signed [18:0] second_row_right_term = sum_odd_column ? second_row_right_wide <<< 2 : second_row_right_wide;
    wire signed [18:0] fine_sixteen = {{2{unit_fine_v[12]}}, unit_fine_v, 4'd0};

    wire signed [18:0] unit_difference = fine_sixteen + 19'sd7
                                       - a_left_term - (a_middle_wide <<< 2) - a_middle_twice - a_right_term
                                       - second_row_left_term - (second_row_middle_wide <<< 2) - second_row_middle_twice - second_row_right_term;

    reg signed [13:0] unit_laplacian;

    always @(posedge pipe_clock) begin
        unit_laplacian <= unit_valid ? unit_difference[17:4] : 14'sd0;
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

    // Requests of both macros are decoded from the incoming tag, a slot
    // ahead, and held in registers for their slot. The shifted tags below
    // are those of the next slot.
    wire [13:0] class_before_next = line_end ? class_now : class_before;

    wire        ahead3_valid;
    wire [14:0] ahead3_line;
    wire [7:0]  ahead3_column;
    wire [13:0] ahead3_class = (tag_column_in < 8'd3) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(3)) u_ahead3_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead3_valid),
        .shifted_line   (ahead3_line),
        .shifted_column (ahead3_column)
    );

    wire        ahead4_valid;
    wire [14:0] ahead4_line;
    wire [7:0]  ahead4_column;
    wire [13:0] ahead4_class = (tag_column_in < 8'd4) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(4)) u_ahead4_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead4_valid),
        .shifted_line   (ahead4_line),
        .shifted_column (ahead4_column)
    );

    wire        ahead5_valid;
    wire [14:0] ahead5_line;
    wire [7:0]  ahead5_column;
    wire [13:0] ahead5_class = (tag_column_in < 8'd5) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(5)) u_ahead5_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead5_valid),
        .shifted_line   (ahead5_line),
        .shifted_column (ahead5_column)
    );

    wire        ahead6_valid;
    wire [14:0] ahead6_line;
    wire [7:0]  ahead6_column;
    wire [13:0] ahead6_class = (tag_column_in < 8'd6) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(6)) u_ahead6_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead6_valid),
        .shifted_line   (ahead6_line),
        .shifted_column (ahead6_column)
    );

    wire        ahead7_valid;
    wire [14:0] ahead7_line;
    wire [7:0]  ahead7_column;
    wire [13:0] ahead7_class = (tag_column_in < 8'd7) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(7)) u_ahead7_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead7_valid),
        .shifted_line   (ahead7_line),
        .shifted_column (ahead7_column)
    );

    wire        ahead8_valid;
    wire [14:0] ahead8_line;
    wire [7:0]  ahead8_column;
    wire [13:0] ahead8_class = (tag_column_in < 8'd8) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(8)) u_ahead8_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead8_valid),
        .shifted_line   (ahead8_line),
        .shifted_column (ahead8_column)
    );

    wire        ahead9_valid;
    wire [14:0] ahead9_line;
    wire [7:0]  ahead9_column;
    wire [13:0] ahead9_class = (tag_column_in < 8'd9) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(9)) u_ahead9_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead9_valid),
        .shifted_line   (ahead9_line),
        .shifted_column (ahead9_column)
    );

    wire        ahead10_valid;
    wire [14:0] ahead10_line;
    wire [7:0]  ahead10_column;
    wire [13:0] ahead10_class = (tag_column_in < 8'd10) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(10)) u_ahead10_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead10_valid),
        .shifted_line   (ahead10_line),
        .shifted_column (ahead10_column)
    );

    wire        ahead16_valid;
    wire [14:0] ahead16_line;
    wire [7:0]  ahead16_column;
    wire [13:0] ahead16_class = (tag_column_in < 8'd16) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(16)) u_ahead16_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead16_valid),
        .shifted_line   (ahead16_line),
        .shifted_column (ahead16_column)
    );

    wire        ahead20_valid;
    wire [14:0] ahead20_line;
    wire [7:0]  ahead20_column;
    wire [13:0] ahead20_class = (tag_column_in < 8'd20) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(20)) u_ahead20_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead20_valid),
        .shifted_line   (ahead20_line),
        .shifted_column (ahead20_column)
    );

    wire        ahead26_valid;
    wire [14:0] ahead26_line;
    wire [7:0]  ahead26_column;
    wire [13:0] ahead26_class = (tag_column_in < 8'd26) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(26)) u_ahead26_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead26_valid),
        .shifted_line   (ahead26_line),
        .shifted_column (ahead26_column)
    );

    wire        ahead27_valid;
    wire [14:0] ahead27_line;
    wire [7:0]  ahead27_column;
    wire [13:0] ahead27_class = (tag_column_in < 8'd27) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(27)) u_ahead27_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead27_valid),
        .shifted_line   (ahead27_line),
        .shifted_column (ahead27_column)
    );

    wire        ahead29_valid;
    wire [14:0] ahead29_line;
    wire [7:0]  ahead29_column;
    wire [13:0] ahead29_class = (tag_column_in < 8'd29) ? class_before_next : class_in;

    ltm_tag_shift #(.OFFSET(29)) u_ahead29_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead29_valid),
        .shifted_line   (ahead29_line),
        .shifted_column (ahead29_column)
    );

    wire        ahead49_valid;
    wire [14:0] ahead49_line;
    wire [7:0]  ahead49_column;

    ltm_tag_shift #(.OFFSET(49)) u_ahead49_tag (
        .valid          (tag_valid_in),
        .line           (tag_line_in),
        .column         (tag_column_in),
        .line_slots     (line_slots),
        .shifted_valid  (ahead49_valid),
        .shifted_line   (ahead49_line),
        .shifted_column (ahead49_column)
    );

    // Macro A: level-0 reduce and reduce 2 to 3
    wire ahead_level0_pair_read = ahead5_valid & ~ahead5_line[0] & ~ahead5_class[0] & ahead5_class[7] & (ahead5_column[1:0] == 2'd0) & ({1'b0, ahead5_column} < line_beats);
    wire ahead_level0_odd_read = ahead4_valid & ~ahead4_line[0] & ~ahead4_class[0] & ahead4_class[7] & (ahead4_column[2:0] == 3'd0) & ({1'b0, ahead4_column} < line_beats);
    wire ahead_level0_pair_store = ahead8_valid & ~ahead8_line[0] & ahead8_class[4] & (ahead8_column[1:0] == 2'd3) & ({1'b0, ahead8_column[7:2], 2'd0} < line_beats);
    wire ahead_level0_odd_store = ahead7_valid & ahead7_line[0] & ahead7_class[5] & (ahead7_column[2:0] == 3'd7) & ({1'b0, ahead7_column[7:3], 3'd0} < line_beats);
    wire ahead_level2_read = ahead16_valid & ahead16_line[1] & ~ahead16_line[0] & ahead16_class[7] & ~ahead16_class[1] & ~ahead16_class[2] & (ahead16_column[2:0] == 3'd0) & ({1'b0, ahead16_column} < line_beats);
    wire ahead_level2_store = ahead26_valid & ahead26_line[1] & ~ahead26_line[0] & ahead26_class[7] & ~ahead26_class[1] & (ahead26_column[2:0] == 3'd0) & ({1'b0, ahead26_column} < line_beats);

    wire [7:0] ahead_memory_a_address = ({8{ahead_level0_pair_read}} & {2'b00, ahead5_column[7:2]})
                                      | ({8{ahead_level0_odd_read}} & {3'b010, ahead4_column[7:3]})
                                      | ({8{ahead_level0_pair_store}} & {2'b00, ahead8_column[7:2]})
                                      | ({8{ahead_level0_odd_store}} & {3'b010, ahead7_column[7:3]})
                                      | ({8{ahead_level2_read}} & {3'b011, ahead16_column[7:3]})
                                      | ({8{ahead_level2_store}} & {3'b011, ahead26_column[7:3]});

    // Macro B: G(D)^1 to G(D)^3 rows and reduce 1 to 2
    wire [14:0] ahead_fine_row_line = ahead9_line - 15'd2;
    wire [14:0] ahead_output_row = ahead6_line - 15'd3;
    wire [14:0] ahead_middle_row_line = ahead29_line - 15'd6;
    wire [14:0] ahead_coarse_row_line = ahead49_line - 15'd14;
    wire ahead_fine_row_store = ahead9_valid & ~ahead9_line[0] & ~ahead9_class[0] & ahead9_class[7] & (ahead9_column[2:0] == 3'd7) & ({1'b0, ahead9_column[7:3], 3'd0} < line_beats);
    wire ahead_expand_read = ahead6_valid & ahead6_class[13] & ahead6_class[9] & (ahead6_column[2:0] == 3'd0) & ({1'b0, ahead6_column} < line_beats);
    wire ahead_level1_pair_read = ahead10_valid & ~ahead10_line[0] & ahead10_line[1] & ahead10_class[7] & ~ahead10_class[1] & (ahead10_column[2:0] == 3'd0) & ({1'b0, ahead10_column} < line_beats);
    wire ahead_level1_pair_store = ahead20_valid & ~ahead20_line[0] & ahead20_line[1] & ahead20_class[7] & (ahead20_column[2:0] == 3'd0) & ({1'b0, ahead20_column} < line_beats);
    wire ahead_level1_odd_read = ahead9_valid & ~ahead9_line[0] & ahead9_line[1] & ahead9_class[7] & ~ahead9_class[1] & (ahead9_column[3:0] == 4'd0) & ({1'b0, ahead9_column} < line_beats);
    wire ahead_level1_odd_store = ahead27_valid & ~ahead27_line[0] & ~ahead27_line[1] & ~ahead27_class[0] & ahead27_class[7] & (ahead27_column[3:0] == 4'd0) & ({1'b0, ahead27_column} < line_beats);
    wire ahead_middle_row_store = ahead29_valid & ahead29_line[1] & ~ahead29_line[0] & ahead29_class[7] & ~ahead29_class[1] & (ahead29_column[3:0] == 4'd0) & ({1'b0, ahead29_column} < line_beats);
    wire ahead_coarse_row_store = ahead49_valid & (ahead49_line[2:0] == 3'b110) & (ahead49_line >= 15'd14) & (ahead49_line <= frame_height) & (ahead49_column[4:0] == 5'd0) & ({1'b0, ahead49_column} < line_beats);

    // Laplacian reads: fine row, coarse row a and coarse row b
    wire [14:0] ahead_fine_pick_line = ahead7_line - 15'd9;
    wire [14:0] ahead_wide_pick_line = ahead7_line - 15'd20;
    wire ahead7_level1 = ahead7_valid & ahead7_line[0] & ahead7_class[11] & ahead7_class[8];
    wire ahead7_level2 = ahead7_valid & ~ahead7_line[0] & ~ahead7_line[1] & ahead7_class[12] & ahead7_class[10];
    wire ahead_fine_read_level1 = ahead7_level1 & (ahead7_column[2:0] == 3'd0) & ({1'b0, ahead7_column} < line_beats);
    wire ahead_fine_read_level2 = ahead7_level2 & (ahead7_column[3:0] == 4'd0) & ({1'b0, ahead7_column} < line_beats);
    wire [7:0] ahead_fine_read_address = ahead7_level1 ? {1'b0, ahead_fine_pick_line[2:1], ahead7_column[7:3]} : {2'b10, ahead_wide_pick_line[3:2], ahead7_column[7:4]};

    wire [14:0] ahead3_level1_line = ahead3_line - 15'd9;
    wire [14:0] ahead3_level2_line = ahead3_line - 15'd20;
    wire ahead3_level1 = ahead3_valid & ahead3_line[0] & ahead3_class[11] & ahead3_class[8];
    wire ahead3_level2 = ahead3_valid & ~ahead3_line[0] & ~ahead3_line[1] & ahead3_class[12] & ahead3_class[10];
    wire ahead_coarse_a_level1 = ahead3_level1 & (ahead3_column[3:0] == 4'd0) & ({1'b0, ahead3_column} < line_beats);
    wire ahead_coarse_a_level2 = ahead3_level2 & (ahead3_column[4:0] == 5'd0) & ({1'b0, ahead3_column} < line_beats);
    wire [7:0] ahead_coarse_a_address = ahead3_level1 ? {2'b10, ahead3_level1_line[3:2], ahead3_column[7:4]} : {4'b1100, ahead3_level2_line[3], ahead3_column[7:5]};

    wire [14:0] ahead5_level1_line = ahead5_line - 15'd9;
    wire [14:0] ahead5_level2_line = ahead5_line - 15'd20;
    wire ahead5_level1 = ahead5_valid & ahead5_line[0] & ahead5_class[11] & ahead5_class[8];
    wire ahead5_level2 = ahead5_valid & ~ahead5_line[0] & ~ahead5_line[1] & ahead5_class[12] & ahead5_class[10];
    wire [12:0] ahead_b_level1_row = ahead5_level1_line[14:2] + 13'd1;
    wire [11:0] ahead_b_first_row = ahead5_level2_line[14:3] + 12'd1;
    wire ahead_coarse_b_level1 = ahead5_level1 & ahead5_level1_line[1] & (ahead5_column[3:0] == 4'd0) & ({1'b0, ahead5_column} < line_beats);
    wire ahead_coarse_b_first = ahead5_level2 & ahead5_level2_line[2] & (ahead5_column == 8'd0);

    // The later words of coarse row b at level 2 are asked for one column ahead of the slice tag
    wire [8:0]  ahead_next_column = {1'b0, tag_column_in} + 9'd1;
    wire [14:0] ahead_next_line = tag_line_in - 15'd20;
    wire [11:0] ahead_b_later_row = ahead_next_line[14:3] + 12'd1;
    wire ahead_next_level2 = tag_valid_in & ~tag_line_in[0] & ~tag_line_in[1] & class_in[12] & class_in[10];
    wire ahead_coarse_b_later = ahead_next_level2 & ahead_next_line[2] & (ahead_next_column[4:0] == 5'd0) & (ahead_next_column < line_beats) & (ahead_next_column < line_slots);
    wire ahead_coarse_b_read = ahead_coarse_b_level1 | ahead_coarse_b_first | ahead_coarse_b_later;
    wire [7:0] ahead_coarse_b_address = ahead_coarse_b_level1 ? {2'b10, ahead_b_level1_row[1:0], ahead5_column[7:4]} : (ahead_coarse_b_first ? {4'b1100, ahead_b_first_row[0], 3'd0} : {4'b1100, ahead_b_later_row[0], ahead_next_column[7:5]});

    wire [7:0] ahead_memory_b_address = ({8{ahead_fine_row_store}} & {1'b0, ahead_fine_row_line[2:1], ahead9_column[7:3]})
                                      | ({8{ahead_expand_read}} & {1'b0, ahead_output_row[2:1], ahead6_column[7:3]})
                                      | ({8{ahead_level1_pair_read}} & {3'b111, ahead10_column[7:3]})
                                      | ({8{ahead_level1_pair_store}} & {3'b111, ahead20_column[7:3]})
                                      | ({8{ahead_level1_odd_read}} & {4'b1101, ahead9_column[7:4]})
                                      | ({8{ahead_level1_odd_store}} & {4'b1101, ahead27_column[7:4]})
                                      | ({8{ahead_middle_row_store}} & {2'b10, ahead_middle_row_line[3:2], ahead29_column[7:4]})
                                      | ({8{ahead_coarse_row_store}} & {4'b1100, ahead_coarse_row_line[3], ahead49_column[7:5]})
                                      | ({8{ahead_fine_read_level1 | ahead_fine_read_level2}} & ahead_fine_read_address)
                                      | ({8{ahead_coarse_a_level1 | ahead_coarse_a_level2}} & ahead_coarse_a_address)
                                      | ({8{ahead_coarse_b_read}} & ahead_coarse_b_address);

    always @(posedge pipe_clock) begin
        if (reset) begin
            level0_pair_read <= 1'b0;
            level0_odd_read <= 1'b0;
            level0_pair_store <= 1'b0;
            level0_odd_store <= 1'b0;
            level2_read <= 1'b0;
            level2_store <= 1'b0;
            fine_row_store <= 1'b0;
            expand_read <= 1'b0;
            level1_pair_read <= 1'b0;
            level1_pair_store <= 1'b0;
            level1_odd_read <= 1'b0;
            level1_odd_store <= 1'b0;
            middle_row_store <= 1'b0;
            coarse_row_store <= 1'b0;
            fine_read_level1 <= 1'b0;
            fine_read_level2 <= 1'b0;
            coarse_a_level1 <= 1'b0;
            coarse_a_level2 <= 1'b0;
            coarse_b_level1 <= 1'b0;
            coarse_b_read <= 1'b0;
        end else begin
            level0_pair_read <= ahead_level0_pair_read;
            level0_odd_read <= ahead_level0_odd_read;
            level0_pair_store <= ahead_level0_pair_store;
            level0_odd_store <= ahead_level0_odd_store;
            level2_read <= ahead_level2_read;
            level2_store <= ahead_level2_store;
            fine_row_store <= ahead_fine_row_store;
            expand_read <= ahead_expand_read;
            level1_pair_read <= ahead_level1_pair_read;
            level1_pair_store <= ahead_level1_pair_store;
            level1_odd_read <= ahead_level1_odd_read;
            level1_odd_store <= ahead_level1_odd_store;
            middle_row_store <= ahead_middle_row_store;
            coarse_row_store <= ahead_coarse_row_store;
            fine_read_level1 <= ahead_fine_read_level1;
            fine_read_level2 <= ahead_fine_read_level2;
            coarse_a_level1 <= ahead_coarse_a_level1;
            coarse_a_level2 <= ahead_coarse_a_level2;
            coarse_b_level1 <= ahead_coarse_b_level1;
            coarse_b_read <= ahead_coarse_b_read;
        end
        memory_a_address_q <= ahead_memory_a_address;
        memory_b_address_q <= ahead_memory_b_address;
    end

    // Requests to macro A
    wire [5:0] memory_a_requests = {level2_store, level2_read, level0_odd_store, level0_odd_read, level0_pair_store, level0_pair_read};

    assign memory_a_request = |memory_a_requests;
    assign memory_a_write = level0_pair_store | level0_odd_store | level2_store;
    assign memory_a_address = memory_a_address_q;
    assign memory_a_data = ({128{level0_pair_store}} & {8'd0, level0_pair_built}) | ({128{level0_odd_store}} & {24'd0, level0_odd_built}) | ({128{level2_store}} & {42'd0, level2_back});

    // Requests to macro B
    wire [103:0] fine_row_data = {fine_sample, fine_row_word};
    wire [103:0] coarse_row_data = {coarse_sample, coarse_row_word};
    wire fine_read = fine_read_level1 | fine_read_level2;
    wire coarse_a_read = coarse_a_level1 | coarse_a_level2;
    wire [10:0] memory_b_requests = {coarse_b_read, coarse_a_read, fine_read, coarse_row_store, middle_row_store, level1_odd_store, level1_odd_read, level1_pair_store, level1_pair_read, expand_read, fine_row_store};

    assign memory_b_request = |memory_b_requests;
    assign memory_b_write = fine_row_store | level1_pair_store | level1_odd_store | middle_row_store | coarse_row_store;
    assign memory_b_address = memory_b_address_q;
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

    wire unused_stage_bits = |{stage3_valid, stage3_column, stage5_valid, stage6_valid, stage6_column, stage10_valid, stage10_line, stage29_valid, stage29_column, stage49_valid, stage49_column};

    // Slots left over from the previous frame carry higher line numbers
    wire expand_current = stage6_line <= tag_line;
    wire fine_current = stage7_line <= tag_line;
    wire coarse_a_current = stage3_line <= tag_line;
    wire coarse_b_current = stage5_line <= tag_line;

    // Height and width of the frame whose slots this slice holds. The
    // configuration changes when the first slot of a new frame enters the
    // first slice, so a later slice still holds a few drain slots of the
    // previous frame under the new height and width.
    reg  [14:0] held_height;
    reg  [8:0]  held_slots;
    wire [14:0] slot_height = frame_begins ? frame_height : held_height;
    wire [8:0]  slot_slots = frame_begins ? line_slots : held_slots;
    wire        own_geometry = (slot_height == frame_height) & (slot_slots == line_slots);

    always @(posedge clk) begin
        if (reset || (advance && frame_begins)) begin
            held_height <= frame_height;
            held_slots <= line_slots;
        end
    end

    // Each macro serves at most one stream in a slot, and no row is read
    // before this frame has produced it. The row checks judge the slots seen
    // under their own frame's height and width; a drain slot seen under the
    // next frame's is left to the bench's comparison of every output beat.
    always @(posedge clk) begin
        if (reset_seen && !reset && advance) begin
            assert ($onehot0(memory_a_requests));
            assert ($onehot0(memory_b_requests));
            assert (!(expand_read && expand_current && own_geometry) || ({1'b0, output_row[14:1]} < fine_rows));
            assert (!(fine_read_level1 && fine_current && own_geometry) || ({1'b0, fine_pick_line[14:1]} < fine_rows));
            assert (!(fine_read_level2 && fine_current && own_geometry) || ({2'b0, wide_pick_line[14:2]} < middle_rows));
            assert (!(coarse_a_level1 && coarse_a_current && own_geometry) || ({2'b0, coarse_a_level1_row} < middle_rows));
            assert (!(coarse_a_level2 && coarse_a_current && own_geometry) || ({3'b0, coarse_a_level2_row} < coarse_rows));
            assert (!(coarse_b_level1 && coarse_b_current && own_geometry) || ({2'b0, coarse_b_level1_row} < middle_rows));
        end
    end

endmodule
