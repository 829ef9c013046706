// Level filter weight pair

module ltm_lf_weight #(
    parameter REMAP_LEVELS = 6
) (
    input                            clk,
    input                            advance,
    input                            scan_en,
    input  [REMAP_LEVELS*12-1:0]     level_values,
    input  [(REMAP_LEVELS-1)*16-1:0] level_reciprocals,
    input  [7:0]                     ghat,
    output [3:0]                     interval,
    output [8:0]                     blend
);

    localparam K = REMAP_LEVELS;

    wire pipe_clock;

    ltm_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Register the byte
    reg [7:0] ghat_1;

    always @(posedge pipe_clock) begin
        ghat_1 <= ghat;
    end

    // Compare with every level value
    reg [K-1:0] above_2;
    reg [7:0]   ghat_2;
    integer level;

    always @(posedge pipe_clock) begin
        for (level = 0; level < K; level = level + 1) begin
            above_2[level] <= {ghat_1, 4'd0} >= level_values[level*12 +: 12];
        end
        ghat_2 <= ghat_1;
    end

    // Pick the interval, its level value and reciprocal
    reg [K-2:0] pick;
    reg [3:0]   pick_index;
    reg [11:0]  pick_level;
    reg [15:0]  pick_reciprocal;
    integer lane;

    always @(*) begin
        pick = {(K-1){1'b0}};
        pick_index = 4'd0;
        pick_level = 12'd0;
        pick_reciprocal = 16'd0;
        for (lane = 0; lane < K - 1; lane = lane + 1) begin
            pick[lane] = above_2[lane] & ~above_2[lane+1];
            if (lane == 0) begin
                pick[lane] = pick[lane] | ~above_2[0];
            end
            if (lane == K - 2) begin
                pick[lane] = pick[lane] | above_2[K-1];
            end
        end
        for (lane = 0; lane < K - 1; lane = lane + 1) begin
            pick_index = pick_index | ({4{pick[lane]}} & lane[3:0]);
            pick_level = pick_level | ({12{pick[lane]}} & level_values[lane*12 +: 12]);
            pick_reciprocal = pick_reciprocal | ({16{pick[lane]}} & level_reciprocals[lane*16 +: 16]);
        end
    end

    reg [3:0]  interval_3;
    reg        below_3;
    reg        beyond_3;
    reg [11:0] level_3;
    reg [15:0] reciprocal_3;
    reg [7:0]  ghat_3;

    always @(posedge pipe_clock) begin
        interval_3 <= pick_index;
        below_3 <= ~above_2[0];
        beyond_3 <= above_2[K-1];
        level_3 <= pick_level;
        reciprocal_3 <= pick_reciprocal;
        ghat_3 <= ghat_2;
    end

    // Take the distance into the interval
    reg [3:0]  interval_4;
    reg        below_4;
    reg        beyond_4;
    reg [11:0] distance_4;
    reg [15:0] reciprocal_4;

    always @(posedge pipe_clock) begin
        interval_4 <= interval_3;
        below_4 <= below_3;
        beyond_4 <= beyond_3;
        distance_4 <= {ghat_3, 4'd0} - level_3;
        reciprocal_4 <= reciprocal_3;
    end

    // Multiply by both reciprocal bytes
    reg [3:0]  interval_5;
    reg        below_5;
    reg        beyond_5;
    reg [19:0] product_low_5;
    reg [19:0] product_high_5;

    always @(posedge pipe_clock) begin
        interval_5 <= interval_4;
        below_5 <= below_4;
        beyond_5 <= beyond_4;
        product_low_5 <= distance_4 * reciprocal_4[7:0];
        product_high_5 <= distance_4 * reciprocal_4[15:8];
    end

    // Add the halves and round
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] product = {product_high_5, 8'd0} + {8'd0, product_low_5} + 28'd128;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [3:0]  interval_6;
    reg        below_6;
    reg        beyond_6;
    reg [19:0] scaled_6;

    always @(posedge pipe_clock) begin
        interval_6 <= interval_5;
        below_6 <= below_5;
        beyond_6 <= beyond_5;
        scaled_6 <= product[27:8];
    end

    // Limit to one and force the outer intervals
    wire       over_one = scaled_6 > 20'd256;
    wire [8:0] limited = over_one ? 9'd256 : scaled_6[8:0];

    reg [3:0] interval_7;
    reg [8:0] blend_7;

    always @(posedge pipe_clock) begin
        interval_7 <= interval_6;
        if (below_6) begin
            blend_7 <= 9'd0;
        end else if (beyond_6) begin
            blend_7 <= 9'd256;
        end else begin
            blend_7 <= limited;
        end
    end

    assign interval = interval_7;
    assign blend = blend_7;

endmodule
