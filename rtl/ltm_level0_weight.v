// Level-0 weight of the expand pair

module ltm_level0_weight (
    input         clk,
    input         reset,
    input         advance,
    input         scan_en,
    input  [51:0] pair,
    input  [17:0] blend,
    input  [43:0] sum_in,
    output [43:0] sum_out
);

    // Pipeline clock
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    genvar pixel;

    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : g_pixel
            wire signed [12:0] lower_expand = pair[26*pixel +: 13];
            wire signed [12:0] upper_expand = pair[26*pixel+13 +: 13];
            wire [8:0]         upper_weight = blend[9*pixel +: 9];
            wire [8:0]         lower_weight = 9'd256 - upper_weight;

            // Products with 256 - a and a. A stream whose weight is zero may
            // carry any expand, since its product is zero.
            wire signed [21:0] lower_wide = {{9{lower_expand[12]}}, lower_expand};
            wire signed [21:0] upper_wide = {{9{upper_expand[12]}}, upper_expand};

            reg signed [21:0] lower_product;
            reg signed [21:0] upper_product;

            always @(posedge pipe_clock) begin
                lower_product <= lower_wide * $signed({1'b0, lower_weight});
                upper_product <= upper_wide * $signed({1'b0, upper_weight});
            end

            // Weighted expand
            reg signed [21:0] weighted;

            always @(posedge pipe_clock) begin
                weighted <= lower_product + upper_product;
            end

            // Subtract it from the level-0 sum
            reg signed [21:0] result;

            always @(posedge pipe_clock) begin
                result <= $signed(sum_in[22*pixel +: 22]) - weighted;
            end

            assign sum_out[22*pixel +: 22] = result;
        end
    endgenerate

endmodule
