// Collapse and stream output

module ltm_collapse (
    input         clk,
    input         rst_n,
    input         reset,
    input         advance,
    input         scan_en,
    input         collapse_valid,
    input  [14:0] collapse_line,
    input  [7:0]  collapse_column,
    input  [8:0]  line_beats,
    input  [8:0]  line_slots,
    input  [15:0] last_row,
    input  [43:0] sum_in,
    input  [13:0] coarse_upper,
    input  [13:0] coarse_lower,
    output [23:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    output        m_axis_tlast,
    output        m_axis_tuser,
    output        output_room
);

    // Pipeline clock
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Level-0 sum at the collapse tag, one slot older in the expand stage
    reg signed [21:0] sum_even;
    reg signed [21:0] sum_odd;
    reg signed [21:0] sum_even_1;
    reg signed [21:0] sum_odd_1;

    always @(posedge pipe_clock) begin
        sum_even <= sum_in[21:0];
        sum_odd <= sum_in[43:22];
        sum_even_1 <= sum_even;
        sum_odd_1 <= sum_odd;
    end

    // g^1 columns c-1 and c beside column c+1 on the ports
    reg signed [13:0] upper_middle;
    reg signed [13:0] upper_left;
    reg signed [13:0] lower_middle;
    reg signed [13:0] lower_left;

    always @(posedge pipe_clock) begin
        upper_middle <= coarse_upper;
        upper_left <= upper_middle;
        lower_middle <= coarse_lower;
        lower_left <= lower_middle;
    end

    // Tag of the beat in the expand stage
    wire        beat_valid;
    wire [14:0] beat_line;
    wire [7:0]  beat_column;

    ltm_tag_shift #(.OFFSET(9'd1)) u_beat_tag (
        .valid          (collapse_valid),
        .line           (collapse_line),
        .column         (collapse_column),
        .line_slots     (line_slots),
        .shifted_valid  (beat_valid),
        .shifted_line   (beat_line),
        .shifted_column (beat_column)
    );

    wire first = beat_column == 8'd0;
    wire last = {1'b0, beat_column} == line_beats - 9'd1;
    wire signed [13:0] upper_left_tap = first ? coarse_upper : upper_left;
    wire signed [13:0] upper_right_tap = last ? upper_middle : coarse_upper;
    wire signed [13:0] lower_left_tap = first ? coarse_lower : lower_left;
    wire signed [13:0] lower_right_tap = last ? lower_middle : coarse_lower;

    wire signed [16:0] upper_even;
    wire signed [16:0] upper_odd;
    wire signed [16:0] lower_even;
    wire signed [16:0] lower_odd;

    ltm_expand #(.WIDTH(14)) u_expand_upper (
        .left     (upper_left_tap),
        .middle   (upper_middle),
        .right    (upper_right_tap),
        .even_sum (upper_even),
        .odd_sum  (upper_odd)
    );

    ltm_expand #(.WIDTH(14)) u_expand_lower (
        .left     (lower_left_tap),
        .middle   (lower_middle),
        .right    (lower_right_tap),
        .even_sum (lower_even),
        .odd_sum  (lower_odd)
    );

    // Lagged row of g^1: zero above the top of the frame
    wire [15:0] output_row = {1'b0, beat_line} - 16'd3;
    wire [15:0] lagged_row = {1'b0, beat_line} - 16'd11;
    wire lagged_inside = ~lagged_row[15];
    wire lagged_odd = lagged_row[0];

    wire signed [17:0] upper_even_wide = {upper_even[16], upper_even};
    wire signed [17:0] upper_odd_wide = {upper_odd[16], upper_odd};
    wire signed [17:0] lower_even_wide = {lower_even[16], lower_even};
    wire signed [17:0] lower_odd_wide = {lower_odd[16], lower_odd};
    wire signed [17:0] coarse_even_total = (lagged_odd ? upper_even_wide + lower_even_wide : upper_even_wide <<< 1) + 18'sd8;
    wire signed [17:0] coarse_odd_total = (lagged_odd ? upper_odd_wide + lower_odd_wide : upper_odd_wide <<< 1) + 18'sd8;

    wire signed [21:0] fine_even_total = sum_even_1 + 22'sd128;
    wire signed [21:0] fine_odd_total = sum_odd_1 + 22'sd128;

    reg signed [13:0] coarse_even;
    reg signed [13:0] coarse_odd;
    reg signed [13:0] fine_even;
    reg signed [13:0] fine_odd;
    reg               beat_out;
    reg               beat_last;
    reg               beat_first;

    always @(posedge pipe_clock) begin
        coarse_even <= lagged_inside ? coarse_even_total[17:4] : 14'sd0;
        coarse_odd <= lagged_inside ? coarse_odd_total[17:4] : 14'sd0;
        fine_even <= fine_even_total[21:8];
        fine_odd <= fine_odd_total[21:8];
        if (reset) begin
            beat_out <= 1'b0;
        end else begin
            beat_out <= beat_valid & ~output_row[15] & ($signed(output_row) <= $signed(last_row)) & ({1'b0, beat_column} < line_beats);
        end
        beat_last <= last;
        beat_first <= (output_row == 16'd0) & first;
    end

    // Gain, saturated to 12 bits
    wire signed [14:0] gain_even_sum = {fine_even[13], fine_even} + {coarse_even[13], coarse_even};
    wire signed [14:0] gain_odd_sum = {fine_odd[13], fine_odd} + {coarse_odd[13], coarse_odd};
    wire [11:0] gain_even = (gain_even_sum > 15'sd2047) ? 12'h7ff : ((gain_even_sum < -15'sd2048) ? 12'h800 : gain_even_sum[11:0]);
    wire [11:0] gain_odd = (gain_odd_sum > 15'sd2047) ? 12'h7ff : ((gain_odd_sum < -15'sd2048) ? 12'h800 : gain_odd_sum[11:0]);
    wire        push = advance & beat_out;
    wire [25:0] push_entry = {beat_first, beat_last, gain_odd, gain_even};

    // Output buffer: eight beats behind the port registers
    reg  [25:0] buffer [0:7];
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  buffered;
    reg         out_valid;
    reg  [25:0] out_entry;
    reg         room;

    wire out_free = ~out_valid | m_axis_tready;
    wire from_buffer = out_free & (buffered != 4'd0);
    wire bypass = out_free & (buffered == 4'd0) & push;
    wire to_buffer = push & ~bypass;
    wire [3:0] buffered_next = buffered + {3'b0, to_buffer} - {3'b0, from_buffer};
    wire out_valid_next = out_free ? (from_buffer | bypass) : 1'b1;
    wire [4:0] total_next = {1'b0, buffered_next} + {4'b0, out_valid_next};

    always @(posedge clk) begin
        if (reset) begin
            head <= 3'd0;
            tail <= 3'd0;
            buffered <= 4'd0;
            out_valid <= 1'b0;
            room <= 1'b0;
        end else begin
            if (to_buffer) begin
                buffer[tail] <= push_entry;
                tail <= tail + 3'd1;
            end
            if (from_buffer) begin
                out_entry <= buffer[head];
                head <= head + 3'd1;
            end else if (bypass) begin
                out_entry <= push_entry;
            end
            buffered <= buffered_next;
            out_valid <= out_valid_next & rst_n;
            room <= total_next <= 5'd3;
        end
    end

    assign m_axis_tdata = out_entry[23:0];
    assign m_axis_tlast = out_entry[24];
    assign m_axis_tuser = out_entry[25];
    assign m_axis_tvalid = out_valid;
    assign output_room = room;

    // The buffer never overflows
    reg reset_seen;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !reset) begin
            assert (!(to_buffer && buffered == 4'd8));
        end
    end

endmodule
