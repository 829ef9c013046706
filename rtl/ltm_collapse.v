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

    // Edges and the lagged row of the beat, decoded a slot ahead from the collapse tag
    wire [15:0] ahead_lagged_row = {1'b0, collapse_line} - 16'd11;

    reg first;
    reg last;
    reg lagged_inside;
    reg lagged_odd;

    always @(posedge pipe_clock) begin
        first <= collapse_column == 8'd0;
        last <= {1'b0, collapse_column} == line_beats - 9'd1;
        lagged_inside <= ~ahead_lagged_row[15];
        lagged_odd <= ahead_lagged_row[0];
    end

    wire [15:0] output_row = {1'b0, beat_line} - 16'd3;

    // Expand of g^1: an odd lagged row adds the lower row, an even one the
    // upper row twice, so the row select acts on the taps
    wire signed [13:0] upper_left_tap = first ? coarse_upper : upper_left;
    wire signed [13:0] upper_right_tap = last ? upper_middle : coarse_upper;
    wire signed [13:0] lower_left_tap = first ? coarse_lower : lower_left;
    wire signed [13:0] lower_right_tap = last ? lower_middle : coarse_lower;
    wire signed [13:0] second_left_tap = lagged_odd ? lower_left_tap : upper_left_tap;
    wire signed [13:0] second_middle_tap = lagged_odd ? lower_middle : upper_middle;
    wire signed [13:0] second_right_tap = lagged_odd ? lower_right_tap : upper_right_tap;

    wire signed [16:0] upper_even;
    wire signed [16:0] upper_odd;
    wire signed [16:0] second_even;
    wire signed [16:0] second_odd;

    ltm_expand #(.WIDTH(14)) u_expand_upper (
        .left     (upper_left_tap),
        .middle   (upper_middle),
        .right    (upper_right_tap),
        .even_sum (upper_even),
        .odd_sum  (upper_odd)
    );

    ltm_expand #(.WIDTH(14)) u_expand_second (
        .left     (second_left_tap),
        .middle   (second_middle_tap),
        .right    (second_right_tap),
        .even_sum (second_even),
        .odd_sum  (second_odd)
    );

    wire signed [17:0] coarse_even_total = {upper_even[16], upper_even} + {second_even[16], second_even} + 18'sd8;
    wire signed [17:0] coarse_odd_total = {upper_odd[16], upper_odd} + {second_odd[16], second_odd} + 18'sd8;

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
    reg         reset_pending;
    reg  [25:0] out_entry;
    reg         room;

    // The next output beat comes from the buffer, or from the push when the
    // buffer is empty, so m_axis_tready only enables its load
    wire        refill_valid = (buffered != 4'd0) | push;
    wire [25:0] refill = (buffered != 4'd0) ? buffer[head] : push_entry;

    wire out_free = ~out_valid | m_axis_tready;
    wire from_buffer = out_free & (buffered != 4'd0);
    wire bypass = out_free & (buffered == 4'd0) & push;
    wire to_buffer = push & ~bypass;
    wire [3:0] buffered_next = buffered + {3'b0, to_buffer} - {3'b0, from_buffer};
    wire out_valid_next = out_free ? (from_buffer | bypass) : 1'b1;

    // Room for the next decision, worked out for both states of the port
    // handshake so that m_axis_tready only selects the result
    wire       free_from_buffer = buffered != 4'd0;
    wire       free_bypass = (buffered == 4'd0) & push;
    wire [3:0] free_buffered = buffered + {3'b0, push & ~free_bypass} - {3'b0, free_from_buffer};
    wire [4:0] free_total = {1'b0, free_buffered} + {4'b0, free_from_buffer | free_bypass};
    wire [4:0] busy_total = {1'b0, buffered} + {4'b0, push} + 5'd1;
    wire       room_next = out_free ? free_total <= 5'd3 : busy_total <= 5'd3;

    // Hold tvalid low from the edge that samples rst_n until the unit's own
    // reset, which a one-cycle reset reaches two edges later
    always @(posedge clk) begin
        reset_pending <= ~rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 3'd0;
            tail <= 3'd0;
            buffered <= 4'd0;
            out_valid <= 1'b0;
            room <= 1'b0;
            out_entry[25:24] <= 2'b00;
        end else begin
            if (to_buffer) begin
                tail <= tail + 3'd1;
            end
            if (from_buffer) begin
                head <= head + 3'd1;
            end
            if (out_free & refill_valid) begin
                out_entry <= refill;
            end
            buffered <= buffered_next;
            out_valid <= out_valid_next & rst_n & ~reset_pending;
            room <= room_next;
        end
    end

    // Write every pushed beat at the tail. A bypassed beat leaves the tail
    // where it is, so its copy is overwritten by the next push.
    always @(posedge clk) begin
        if (push) begin
            buffer[tail] <= push_entry;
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
