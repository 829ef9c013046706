// Level-0 blend of the output-time remap

module ltm_level0_blend #(
    parameter REMAP_LEVELS = 6
) (
    input                        clk,
    input                        reset,
    input                        advance,
    input                        scan_en,
    input  [REMAP_LEVELS*12-1:0] level_values,
    input  [191:0]               curve_base,
    input  [159:0]               curve_slope,
    input  [23:0]                delayed,
    input  [17:0]                blend,
    output [43:0]                sum
);

    localparam K = REMAP_LEVELS;
    localparam integer TOP_LEVEL = K - 2;
    localparam [3:0] TOP_INTERVAL = TOP_LEVEL[3:0];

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
            wire [11:0] log_value = delayed[12*pixel +: 12];
            wire [8:0]  blend_in = blend[9*pixel +: 9];

            // Stage 1: compare with the level values above the first, since l
            // below the second level takes the first two levels either way
            reg [K-1:1] above_1;
            reg [11:0]  log_1;
            integer level;

            always @(posedge pipe_clock) begin
                for (level = 1; level < K; level = level + 1) begin
                    above_1[level] <= log_value >= level_values[level*12 +: 12];
                end
                log_1 <= log_value;
            end

            // Stage 2: the two level values around l
            reg [3:0] lower;
            integer bit_index;

            always @(*) begin
                lower = 4'd0;
                for (bit_index = 1; bit_index < K; bit_index = bit_index + 1) begin
                    if (above_1[bit_index]) begin
                        lower = bit_index[3:0];
                    end
                end
            end

            wire [3:0] lower_index = lower > TOP_INTERVAL ? TOP_INTERVAL : lower;
            wire [3:0] upper_index = lower_index + 4'd1;

            reg [11:0] log_2;
            reg [11:0] lower_level_2;
            reg [11:0] upper_level_2;

            always @(posedge pipe_clock) begin
                log_2 <= log_1;
                lower_level_2 <= level_values[lower_index*12 +: 12];
                upper_level_2 <= level_values[upper_index*12 +: 12];
            end

            // Stages 3 to 7: D at both levels
            wire signed [12:0] lower_difference;
            wire signed [12:0] upper_difference;

            ltm_remap #(.LEVEL_PER_PIXEL(1)) u_remap_lower (
                .pipe_clock  (pipe_clock),
                .log_value   (log_2),
                .level_value (lower_level_2),
                .curve_base  (curve_base),
                .curve_slope (curve_slope),
                .difference  (lower_difference)
            );

            ltm_remap #(.LEVEL_PER_PIXEL(1)) u_remap_upper (
                .pipe_clock  (pipe_clock),
                .log_value   (log_2),
                .level_value (upper_level_2),
                .curve_base  (curve_base),
                .curve_slope (curve_slope),
                .difference  (upper_difference)
            );

            // Stage 7: weights of both levels, from the stage-6 blend
            reg [8:0] lower_weight;
            reg [8:0] upper_weight;

            always @(posedge pipe_clock) begin
                lower_weight <= 9'd256 - blend_in;
                upper_weight <= blend_in;
            end

            // Stage 8: weighted products
            wire signed [21:0] lower_wide = {{9{lower_difference[12]}}, lower_difference};
            wire signed [21:0] upper_wide = {{9{upper_difference[12]}}, upper_difference};

            reg signed [21:0] lower_product;
            reg signed [21:0] upper_product;

            always @(posedge pipe_clock) begin
                lower_product <= lower_wide * $signed({1'b0, lower_weight});
                upper_product <= upper_wide * $signed({1'b0, upper_weight});
            end

            // Stage 9: sum of both
            reg signed [21:0] sum_9;

            always @(posedge pipe_clock) begin
                sum_9 <= lower_product + upper_product;
            end

            assign sum[22*pixel +: 22] = sum_9;
        end
    endgenerate

endmodule
