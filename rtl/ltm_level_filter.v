// Level filter

module ltm_level_filter #(
    parameter REMAP_LEVELS = 6
) (
    input                            clk,
    input                            reset,
    input                            advance,
    input                            advance_next,
    input                            test_mode,
    input                            scan_en,
    input  [9:0]                     frame_width,
    input  [REMAP_LEVELS*12-1:0]     level_values,
    input  [(REMAP_LEVELS-1)*16-1:0] level_reciprocals,
    input                            level_valid,
    input  [14:0]                    level_line,
    input  [7:0]                     level_column,
    input                            feed_valid,
    input  [14:0]                    feed_line,
    input  [7:0]                     feed_column,
    input  [7:0]                     pyramid_ghat,
    input  [REMAP_LEVELS*14-1:0]     slice_laplacian,
    output [13:0]                    coarse_upper,
    output [13:0]                    coarse_lower
);

    // Stages are numbered by slots after the level tag (or the feed tag)
    localparam LEVEL_STAGES = 13;
    localparam FEED_STAGES = 7;

    localparam FETCH_UPPER_FEED = 2'd0;
    localparam FETCH_LOWER_FEED = 2'd1;
    localparam FETCH_UPPER_COARSE = 2'd2;
    localparam FETCH_LOWER_COARSE = 2'd3;

    wire pipe_clock;
    wire control_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    ltm_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (control_clock)
    );

    // Register the last beat and the last slot of a line
    wire [4:0] line_groups = frame_width[9:5] + {4'd0, frame_width[4:0] != 5'd0};

    reg [7:0] last_column;
    reg [7:0] last_beat;

    always @(posedge pipe_clock) begin
        last_column <= {line_groups[3:0], 4'd0} - 8'd1;
        last_beat <= frame_width[8:1] - 8'd1;
    end

    // Classify the level line
    wire level_beat = level_column <= last_beat;
    wire level_one = level_valid & level_beat & level_line[0] & (level_line >= 15'd9);
    wire level_two = level_valid & level_beat & (level_line[1:0] == 2'd0) & (level_line >= 15'd20);
    wire level_coarse = level_one & (level_line >= 15'd25);

    // Carry the level tag down the datapath
    reg [LEVEL_STAGES*8-1:0] column_delay;
    reg [LEVEL_STAGES-1:0]   level_one_delay;
    reg [LEVEL_STAGES-1:0]   level_two_delay;
    reg [LEVEL_STAGES-1:0]   ring_one_delay;
    reg [LEVEL_STAGES-1:0]   ring_two_delay;
    reg [9:0]                coarse_delay;
    reg [9:0]                two_rows_delay;

    always @(posedge pipe_clock) begin
        column_delay <= {column_delay[(LEVEL_STAGES-1)*8-1:0], level_column};
        ring_one_delay <= {ring_one_delay[LEVEL_STAGES-2:0], level_line[1]};
        ring_two_delay <= {ring_two_delay[LEVEL_STAGES-2:0], ~level_line[2]};
        coarse_delay <= {coarse_delay[8:0], level_coarse};
        two_rows_delay <= {two_rows_delay[8:0], level_line[1]};
    end

    always @(posedge control_clock) begin
        if (reset) begin
            level_one_delay <= {LEVEL_STAGES{1'b0}};
            level_two_delay <= {LEVEL_STAGES{1'b0}};
        end else begin
            level_one_delay <= {level_one_delay[LEVEL_STAGES-2:0], level_one};
            level_two_delay <= {level_two_delay[LEVEL_STAGES-2:0], level_two};
        end
    end

    // Weight pair and blend of the two selected streams
    wire [3:0]  interval;
    wire [8:0]  blend;
    wire [13:0] correction;
    wire [13:0] expanded;

    ltm_lf_weight #(
        .REMAP_LEVELS (REMAP_LEVELS)
    ) u_weight (
        .clk               (clk),
        .advance           (advance),
        .scan_en           (scan_en),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals),
        .ghat              (pyramid_ghat),
        .interval          (interval),
        .blend             (blend)
    );

    ltm_lf_blend #(
        .REMAP_LEVELS (REMAP_LEVELS)
    ) u_blend (
        .clk             (clk),
        .advance         (advance),
        .scan_en         (scan_en),
        .interval        (interval),
        .blend           (blend),
        .slice_laplacian (slice_laplacian),
        .correction      (correction)
    );

    // Place the window column and the column three slots on, a slot early
    wire [7:0] window_column = column_delay[8*8 +: 8];
    wire [8:0] ahead_column = {1'b0, window_column} + 9'd3;
    wire       ahead_wraps = ahead_column > {1'b0, last_column};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] ahead_wrapped = ahead_column - {1'b0, last_column} - 9'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    reg       window_odd_10;
    reg [1:0] ahead_index_10;
    reg       window_left_10;
    reg       window_right_10;

    always @(posedge pipe_clock) begin
        window_odd_10 <= window_column[0];
        ahead_index_10 <= ahead_wraps ? ahead_wrapped[2:1] : ahead_column[2:1];
        window_left_10 <= window_column == 8'd0;
        window_right_10 <= {1'b0, window_column} + 9'd1 >= {1'b0, last_beat};
    end

    // Read data and the slot in which each word is due
    wire [63:0] read_data;
    reg  [2:0]  due_delay;
    reg  [5:0]  due_kind_delay;

    wire       word_due = due_delay[2];
    wire [1:0] word_kind = due_kind_delay[5:4];
    wire       take_upper_coarse = word_due & (word_kind == FETCH_UPPER_COARSE);
    wire       take_lower_coarse = word_due & (word_kind == FETCH_LOWER_COARSE);
    wire       take_upper_feed = word_due & (word_kind == FETCH_UPPER_FEED);
    wire       take_lower_feed = word_due & (word_kind == FETCH_LOWER_FEED);

    ltm_lf_expand u_expand (
        .clk        (clk),
        .advance    (advance),
        .scan_en    (scan_en),
        .read_word  (read_data[55:0]),
        .take_upper (take_upper_coarse),
        .take_lower (take_lower_coarse),
        .odd        (window_odd_10),
        .index      (ahead_index_10),
        .left       (window_left_10),
        .right      (window_right_10),
        .two_rows   (two_rows_delay[9]),
        .zero       (~coarse_delay[9]),
        .expanded   (expanded)
    );

    // Add the coarse term, saturate and collect four values a word
    wire [2:0]  result_column = column_delay[11*8 +: 3];
    wire [14:0] sum = {correction[13], correction} + {expanded[13], expanded};
    wire [13:0] result = (sum[14] == sum[13]) ? sum[13:0] : {sum[14], {13{~sum[14]}}};
    wire        collect_one = level_one_delay[11];
    wire        collect_two = level_two_delay[11] & result_column[0];
    wire [1:0]  collect_index = collect_one ? result_column[1:0] : result_column[2:1];

    reg [55:0] word_values;
    integer slot;

    always @(posedge pipe_clock) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if ((collect_one | collect_two) & (collect_index == slot[1:0])) begin
                word_values[slot*14 +: 14] <= result;
            end
        end
    end

    // Find the feed tag's place relative to the level tag. The spacing of
    // the two tags moves the slots of the feed reads, so the writes take
    // the phase that is left: one slot after the word is done when the
    // level tag leads by a multiple of four, three slots after it when the
    // feed tag leads by three.
    wire [1:0] tag_spacing_now = level_column[1:0] - feed_column[1:0];

    reg [1:0] tag_spacing;

    always @(posedge pipe_clock) begin
        if (level_valid & feed_valid) begin
            tag_spacing <= tag_spacing_now;
        end
    end

    wire late_write = tag_spacing == 2'd1;

    // Write a full word of g1 or g2
    wire [7:0] write_column = column_delay[12*8 +: 8];
    wire       word_end = write_column == last_beat;
    wire       word_one = level_one_delay[12] & (write_column[1:0] == 2'd3);
    wire       word_two = level_two_delay[12] & write_column[0] & ((write_column[2:1] == 2'd3) | word_end);
    wire [7:0] word_one_address = {1'b0, ring_one_delay[12], write_column[7:2]};
    wire [7:0] word_two_address = {2'b10, ring_two_delay[12], write_column[7:3]};
    wire [7:0] word_address = level_one_delay[12] ? word_one_address : word_two_address;

    reg [1:0]  late_one_delay;
    reg [1:0]  late_two_delay;
    reg [1:0]  late_end_delay;
    reg [15:0] late_address_delay;
    reg [55:0] write_word;

    always @(posedge control_clock) begin
        if (reset) begin
            late_one_delay <= 2'd0;
            late_two_delay <= 2'd0;
        end else begin
            late_one_delay <= {late_one_delay[0], word_one};
            late_two_delay <= {late_two_delay[0], word_two};
        end
    end

    always @(posedge pipe_clock) begin
        late_end_delay <= {late_end_delay[0], word_end};
        late_address_delay <= {late_address_delay[7:0], word_address};
        if (word_one | word_two) begin
            write_word <= word_values;
        end
    end

    wire       write_one = late_write ? late_one_delay[1] : word_one;
    wire       write_two = late_write ? late_two_delay[1] : word_two;
    wire       row_end = late_write ? late_end_delay[1] : word_end;
    wire [7:0] write_address = late_write ? late_address_delay[15:8] : word_address;

    // Fetch the level-2 words of the lagged rows. The upper word is asked
    // for two slots after its level tag, the lower word two slots before
    // its own, so the lower request looks four columns ahead. It is decoded
    // from the level tag and registered, a slot before the request.
    wire [8:0]  coarse_ahead_column = {1'b0, level_column} + 9'd4;
    wire        coarse_ahead_wraps = coarse_ahead_column > {1'b0, last_column};
    wire [7:0]  coarse_ahead_wrapped = coarse_ahead_column[7:0] - last_column - 8'd1;
    wire [7:0]  coarse_ahead_next = coarse_ahead_wraps ? coarse_ahead_wrapped : coarse_ahead_column[7:0];
    wire [14:0] coarse_ahead_line = coarse_ahead_wraps ? level_line + 15'd1 : level_line;
    wire        coarse_ahead_two_rows = coarse_ahead_line[0] & coarse_ahead_line[1] & (coarse_ahead_line >= 15'd25);
    wire        coarse_ahead_fetch = level_valid & coarse_ahead_two_rows & (coarse_ahead_next[2:0] == 3'd0) & (coarse_ahead_next <= last_beat);

    reg        fetch_lower_coarse;
    reg [7:0]  coarse_next_column;
    reg [14:0] coarse_next_line;

    always @(posedge control_clock) begin
        if (reset) begin
            fetch_lower_coarse <= 1'b0;
        end else begin
            fetch_lower_coarse <= coarse_ahead_fetch;
        end
    end

    always @(posedge pipe_clock) begin
        coarse_next_column <= coarse_ahead_next;
        coarse_next_line <= coarse_ahead_line;
    end

    wire [7:0]  lower_coarse_address = {2'b10, ~coarse_next_line[2], coarse_next_column[7:3]};
    wire        upper_coarse_now = level_coarse & (level_column[2:0] == 3'd0);
    wire [7:0]  upper_coarse_now_address = {2'b10, level_line[2], level_column[7:3]};

    reg       fetch_upper_coarse;
    reg [7:0] upper_coarse_address;

    always @(posedge control_clock) begin
        if (reset) begin
            fetch_upper_coarse <= 1'b0;
        end else begin
            fetch_upper_coarse <= upper_coarse_now;
        end
    end

    always @(posedge pipe_clock) begin
        upper_coarse_address <= upper_coarse_now_address;
    end

    // Fetch the g1 rows of the feed. The upper word is asked for three
    // slots after its feed tag, the lower word in the slot of its feed tag,
    // so the lower request looks two columns ahead of the registered tag.
    wire [14:0] feed_offset = feed_line - 15'd11;
    wire        feed_beat = feed_column <= last_beat;
    wire        feed_upper = feed_valid & feed_beat & (feed_line >= 15'd11);
    wire        feed_lower = feed_valid & feed_beat & (feed_line >= 15'd12) & ~feed_line[0];
    wire        feed_word_start = feed_column[1:0] == 2'd0;

    wire [8:0]  feed_ahead_column = {1'b0, feed_column} + 9'd2;
    wire        feed_wraps = feed_ahead_column > {1'b0, last_column};
    wire [7:0]  feed_ahead_wrapped = feed_ahead_column[7:0] - last_column - 8'd1;
    wire [7:0]  feed_ahead_next = feed_wraps ? feed_ahead_wrapped : feed_ahead_column[7:0];
    wire [14:0] feed_ahead_line = feed_wraps ? feed_line + 15'd1 : feed_line;
    wire        feed_ahead_fetch = feed_valid & (feed_ahead_line >= 15'd12) & ~feed_ahead_line[0] & (feed_ahead_next[1:0] == 2'd0) & (feed_ahead_next <= last_beat);

    reg        fetch_lower_feed;
    reg [7:0]  feed_next_column;
    reg [14:0] feed_next_line;

    always @(posedge control_clock) begin
        if (reset) begin
            fetch_lower_feed <= 1'b0;
        end else begin
            fetch_lower_feed <= feed_ahead_fetch;
        end
    end

    always @(posedge pipe_clock) begin
        feed_next_column <= feed_ahead_next;
        feed_next_line <= feed_ahead_line;
    end

    wire [14:0] feed_next_offset = feed_next_line - 15'd11;
    wire [7:0]  lower_feed_address = {1'b0, ~feed_next_offset[1], feed_next_column[7:2]};

    reg [1:0]  fetch_upper_feed_delay;
    reg [13:0] upper_feed_address_delay;

    always @(posedge control_clock) begin
        if (reset) begin
            fetch_upper_feed_delay <= 2'd0;
        end else begin
            fetch_upper_feed_delay <= {fetch_upper_feed_delay[0], feed_upper & feed_word_start};
        end
    end

    always @(posedge pipe_clock) begin
        upper_feed_address_delay <= {upper_feed_address_delay[6:0], feed_offset[1], feed_column[7:2]};
    end

    // Present one request a slot. Each source owns one phase, the level
    // column modulo 4 in the request slot: level-2 words 2, upper feed row
    // 3 plus the tag spacing, lower feed row the tag spacing, and writes the
    // phase that is left.
    wire       fetch_upper_feed = fetch_upper_feed_delay[1];
    wire       request_next = write_one | write_two | fetch_upper_feed | fetch_lower_feed | fetch_upper_coarse | fetch_lower_coarse;
    wire       write_next = write_one | write_two;
    wire [7:0] address_next = ({8{write_next}} & write_address)
                            | ({8{fetch_upper_feed}} & {1'b0, upper_feed_address_delay[13:7]})
                            | ({8{fetch_lower_feed}} & lower_feed_address)
                            | ({8{fetch_upper_coarse}} & upper_coarse_address)
                            | ({8{fetch_lower_coarse}} & lower_coarse_address);
    wire [1:0] kind_next = ({2{fetch_lower_feed}} & FETCH_LOWER_FEED)
                         | ({2{fetch_upper_coarse}} & FETCH_UPPER_COARSE)
                         | ({2{fetch_lower_coarse}} & FETCH_LOWER_COARSE);

    reg        request;
    reg        request_write;
    reg [1:0]  request_kind;
    reg [7:0]  request_address;

    always @(posedge control_clock) begin
        if (reset) begin
            request <= 1'b0;
            due_delay <= 3'd0;
        end else begin
            request <= request_next;
            due_delay <= {due_delay[1:0], request & ~request_write};
        end
    end

    always @(posedge pipe_clock) begin
        request_write <= write_next;
        request_kind <= kind_next;
        request_address <= address_next;
        due_kind_delay <= {due_kind_delay[3:0], request_kind};
    end

    ltm_sram_256x64 u_sram_s3 (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .advance_next (advance_next),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .request      (request),
        .write        (request_write),
        .address      (request_address),
        .write_data   ({8'd0, write_word}),
        .read_data    (read_data)
    );

    // Hold the feed words. The lower word arrives three slots early and
    // waits until the upper word comes.
    reg [FEED_STAGES*2-1:0] feed_index_delay;
    reg [FEED_STAGES-1:0]   feed_upper_delay;
    reg [FEED_STAGES-1:0]   feed_lower_delay;

    always @(posedge pipe_clock) begin
        feed_index_delay <= {feed_index_delay[(FEED_STAGES-1)*2-1:0], feed_column[1:0]};
    end

    always @(posedge control_clock) begin
        if (reset) begin
            feed_upper_delay <= {FEED_STAGES{1'b0}};
            feed_lower_delay <= {FEED_STAGES{1'b0}};
        end else begin
            feed_upper_delay <= {feed_upper_delay[FEED_STAGES-2:0], feed_upper};
            feed_lower_delay <= {feed_lower_delay[FEED_STAGES-2:0], feed_lower};
        end
    end

    wire [1:0] feed_index = feed_index_delay[(FEED_STAGES-1)*2 +: 2];
    wire [1:0] feed_index_6 = feed_index_delay[(FEED_STAGES-2)*2 +: 2];

    reg [55:0] upper_feed_word;
    reg [55:0] lower_feed_early;
    reg [55:0] lower_feed_word;

    always @(posedge pipe_clock) begin
        if (take_upper_feed) begin
            upper_feed_word <= read_data[55:0];
        end
        if (take_lower_feed) begin
            lower_feed_early <= read_data[55:0];
        end
        if (feed_index_6 == 2'd0) begin
            lower_feed_word <= lower_feed_early;
        end
    end

    // Drive the coarse ports eight slots after the feed tag
    wire [13:0] upper_value = upper_feed_word[feed_index*14 +: 14];
    wire [13:0] lower_value = lower_feed_word[feed_index*14 +: 14];

    reg [13:0] coarse_upper_8;
    reg [13:0] coarse_lower_8;

    always @(posedge pipe_clock) begin
        coarse_upper_8 <= feed_upper_delay[FEED_STAGES-1] ? upper_value : 14'd0;
        coarse_lower_8 <= feed_lower_delay[FEED_STAGES-1] ? lower_value : 14'd0;
    end

    assign coarse_upper = coarse_upper_8;
    assign coarse_lower = coarse_lower_8;

    // Count the words written in this frame, for the checks below
    wire frame_start = level_valid & (level_line == 15'd0) & (level_column == 8'd0);

    reg [12:0] rows_one;
    reg [5:0]  words_one;
    reg [11:0] rows_two;
    reg [4:0]  words_two;

    always @(posedge control_clock) begin
        if (reset | frame_start) begin
            rows_one <= 13'd0;
            words_one <= 6'd0;
            rows_two <= 12'd0;
            words_two <= 5'd0;
        end else begin
            if (write_one & row_end) begin
                rows_one <= rows_one + 13'd1;
                words_one <= 6'd0;
            end else if (write_one) begin
                words_one <= words_one + 6'd1;
            end
            if (write_two & row_end) begin
                rows_two <= rows_two + 12'd1;
                words_two <= 5'd0;
            end else if (write_two) begin
                words_two <= words_two + 5'd1;
            end
        end
    end

    // Check the schedule and that every row read was written in this frame
    wire [14:0] feed_row = feed_offset >> 1;
    wire [14:0] feed_lower_row = (feed_next_offset >> 1) + 15'd1;
    wire [14:0] coarse_row = (level_line - 15'd25) >> 2;
    wire [14:0] coarse_lower_row = ((coarse_next_line - 15'd25) >> 2) + 15'd1;

    function written;
        input [14:0] row;
        input [7:0]  word;
        input [12:0] rows;
        input [5:0]  words;
        begin
            written = (row < {2'd0, rows}) | ((row == {2'd0, rows}) & ({7'd0, word} < {9'd0, words}));
        end
    endfunction

    always @(posedge clk) begin
        if (advance & ~reset) begin
            assert ({2'd0, write_one} + write_two + fetch_upper_feed + fetch_lower_feed + fetch_upper_coarse + fetch_lower_coarse <= 3'd1)
                else $error("S3 requests collide in one slot");
            assert (~(level_valid & feed_valid) | ~tag_spacing_now[1])
                else $error("level and feed tags %0d slots apart, modulo 4", tag_spacing_now);
            assert (~(feed_upper & feed_word_start) | written(feed_row, {2'd0, feed_column[7:2]}, rows_one, words_one))
                else $error("g1 row %0d word %0d read before it was written", feed_row, feed_column[7:2]);
            assert (~fetch_lower_feed | written(feed_lower_row, {2'd0, feed_next_column[7:2]}, rows_one, words_one))
                else $error("g1 row %0d word %0d read before it was written", feed_lower_row, feed_next_column[7:2]);
            assert (~upper_coarse_now | written(coarse_row, {3'd0, level_column[7:3]}, {1'd0, rows_two}, {1'd0, words_two}))
                else $error("g2 row %0d word %0d read before it was written", coarse_row, level_column[7:3]);
            assert (~fetch_lower_coarse | written(coarse_lower_row, {3'd0, coarse_next_column[7:3]}, {1'd0, rows_two}, {1'd0, words_two}))
                else $error("g2 row %0d word %0d read before it was written", coarse_lower_row, coarse_next_column[7:3]);
        end
    end

    wire unused_bits = |{read_data[63:56], line_groups[4]};

endmodule
