// Level filter stream select and blend

module ltm_lf_blend #(
    parameter REMAP_LEVELS = 6
) (
    input                        clk,
    input                        advance,
    input                        scan_en,
    input  [3:0]                 interval,
    input  [8:0]                 blend,
    input  [REMAP_LEVELS*14-1:0] slice_laplacian,
    output [13:0]                correction
);

    localparam K = REMAP_LEVELS;
    localparam GROUPS = (K + 3) / 4;

    wire pipe_clock;

    ltm_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    // Decode the lane selects
    reg [K-1:0] lane_low_8;
    reg [K-1:0] lane_high_8;
    reg [3:0]   interval_8;
    reg [8:0]   blend_8;
    integer lane;

    always @(posedge pipe_clock) begin
        for (lane = 0; lane < K; lane = lane + 1) begin
            lane_low_8[lane] <= interval == lane[3:0];
            lane_high_8[lane] <= interval + 4'd1 == lane[3:0];
        end
        interval_8 <= interval;
        blend_8 <= blend;
    end

    // Select within each group of four streams
    reg [GROUPS*14-1:0] group_low;
    reg [GROUPS*14-1:0] group_high;
    integer group;

    always @(*) begin
        group_low = {(GROUPS*14){1'b0}};
        group_high = {(GROUPS*14){1'b0}};
        for (lane = 0; lane < K; lane = lane + 1) begin
            group = lane / 4;
            group_low[group*14 +: 14] = group_low[group*14 +: 14] | ({14{lane_low_8[lane]}} & slice_laplacian[lane*14 +: 14]);
            group_high[group*14 +: 14] = group_high[group*14 +: 14] | ({14{lane_high_8[lane]}} & slice_laplacian[lane*14 +: 14]);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] interval_next = interval_8 + 4'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [GROUPS*14-1:0] group_low_9;
    reg [GROUPS*14-1:0] group_high_9;
    reg [GROUPS-1:0]    part_low_9;
    reg [GROUPS-1:0]    part_high_9;
    reg [8:0]           blend_9;

    always @(posedge pipe_clock) begin
        group_low_9 <= group_low;
        group_high_9 <= group_high;
        for (group = 0; group < GROUPS; group = group + 1) begin
            part_low_9[group] <= interval_8[3:2] == group[1:0];
            part_high_9[group] <= interval_next[3:2] == group[1:0];
        end
        blend_9 <= blend_8;
    end

    // Select across the groups
    reg [13:0] low;
    reg [13:0] high;

    always @(*) begin
        low = 14'd0;
        high = 14'd0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            low = low | ({14{part_low_9[group]}} & group_low_9[group*14 +: 14]);
            high = high | ({14{part_high_9[group]}} & group_high_9[group*14 +: 14]);
        end
    end

    reg [13:0] low_10;
    reg [14:0] step_10;
    reg [8:0]  blend_10;

    always @(posedge pipe_clock) begin
        low_10 <= low;
        step_10 <= {high[13], high} - {low[13], low};
        blend_10 <= blend_9;
    end

    // Multiply the step by the blend in two parts
    wire signed [18:0] product_low = $signed(step_10) * $signed({1'b0, blend_10[3:0]});
    wire signed [19:0] product_high = $signed(step_10) * $signed({1'b0, blend_10[8:4]});

    reg [18:0] product_low_11;
    reg [19:0] product_high_11;
    reg [13:0] low_11;

    always @(posedge pipe_clock) begin
        product_low_11 <= product_low;
        product_high_11 <= product_high;
        low_11 <= low_10;
    end

    // Add the lower stream at full weight and round once
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] total = {{5{product_low_11[18]}}, product_low_11}
                      + {product_high_11, 4'd0}
                      + {{2{low_11[13]}}, low_11, 8'd0}
                      + 24'd128;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [13:0] correction_12;

    always @(posedge pipe_clock) begin
        correction_12 <= total[21:8];
    end

    assign correction = correction_12;

endmodule
