// Level filter expand of the lagged level-2 rows

module ltm_lf_expand (
    input         clk,
    input         advance,
    input         scan_en,
    input  [55:0] read_word,
    input         take_upper,
    input         take_lower,
    input         odd,
    input  [1:0]  index,
    input         left,
    input         right,
    input         two_rows,
    input         zero,
    output [13:0] expanded
);

    wire pipe_clock;

    ltm_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Words of both rows. The lower word arrives four slots before the
    // upper one, while its predecessor still has two values to give, so
    // those two are kept aside when the second value is shifted in.
    reg [55:0] upper_word;
    reg [55:0] lower_word;
    reg [27:0] lower_kept;

    always @(posedge pipe_clock) begin
        if (take_upper) begin
            upper_word <= read_word;
        end
        if (take_lower) begin
            lower_word <= read_word;
        end
        if (odd & (index == 2'd1)) begin
            lower_kept <= lower_word[55:28];
        end
    end

    // Shift a new column into each window after every odd column
    wire [13:0] upper_next = upper_word[index*14 +: 14];
    wire [13:0] lower_next = index[1] ? lower_kept[index[0]*14 +: 14] : lower_word[index[0]*14 +: 14];

    reg [13:0] upper_left;
    reg [13:0] upper_centre;
    reg [13:0] upper_right;
    reg [13:0] lower_left;
    reg [13:0] lower_centre;
    reg [13:0] lower_right;

    always @(posedge pipe_clock) begin
        if (odd) begin
            upper_left <= upper_centre;
            upper_centre <= upper_right;
            upper_right <= upper_next;
            lower_left <= lower_centre;
            lower_centre <= lower_right;
            lower_right <= lower_next;
        end
    end

    // Horizontal polyphase taps with edge extension
    function [17:0] taps;
        input [13:0] left_value;
        input [13:0] centre_value;
        input [13:0] right_value;
        input        odd_column;
        input        left_edge;
        input        right_edge;
        reg   [17:0] outer_left;
        reg   [17:0] centre;
        reg   [17:0] outer_right;
        begin
            outer_left = {{4{left_value[13]}}, left_value};
            centre = {{4{centre_value[13]}}, centre_value};
            outer_right = {{4{right_value[13]}}, right_value};
            if (right_edge) begin
                outer_right = centre;
            end
            if (left_edge) begin
                outer_left = outer_right;
            end
            if (odd_column) begin
                taps = {centre[15:0], 2'd0} + {outer_right[15:0], 2'd0};
            end else begin
                taps = outer_left + {centre[15:0], 2'd0} + {centre[16:0], 1'd0} + outer_right;
            end
        end
    endfunction

    reg [17:0] upper_taps_11;
    reg [17:0] lower_taps_11;
    reg        two_rows_11;
    reg        zero_11;

    always @(posedge pipe_clock) begin
        upper_taps_11 <= taps(upper_left, upper_centre, upper_right, odd, left, right);
        lower_taps_11 <= taps(lower_left, lower_centre, lower_right, odd, left, right);
        two_rows_11 <= two_rows;
        zero_11 <= zero;
    end

    // Vertical two-tap and rounding
    wire [18:0] second_taps = two_rows_11 ? {lower_taps_11[17], lower_taps_11} : {upper_taps_11[17], upper_taps_11};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] vertical = {upper_taps_11[17], upper_taps_11} + second_taps + 19'd8;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [13:0] expanded_12;

    always @(posedge pipe_clock) begin
        if (zero_11) begin
            expanded_12 <= 14'd0;
        end else begin
            expanded_12 <= vertical[17:4];
        end
    end

    assign expanded = expanded_12;

endmodule
