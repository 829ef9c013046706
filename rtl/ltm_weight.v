// Blend weight of a Gaussian value

module ltm_weight #(
    parameter REMAP_LEVELS = 6
) (
    input                            pipe_clock,
    input  [11:0]                    gaussian,
    input  [REMAP_LEVELS*12-1:0]     level_values,
    input  [(REMAP_LEVELS-1)*16-1:0] level_reciprocals,
    output [3:0]                     interval,
    output [8:0]                     blend
);

    localparam K = REMAP_LEVELS;
    localparam integer TOP_LEVEL = K - 2;
    localparam [3:0] TOP_INTERVAL = TOP_LEVEL[3:0];
    localparam integer LEVEL_TOTAL = K;
    localparam [3:0] LEVEL_COUNT = LEVEL_TOTAL[3:0];

    // Stage 1: compare with every level value
    reg [K-1:0] above_1;
    reg [11:0]  gaussian_1;
    integer level;

    always @(posedge pipe_clock) begin
        for (level = 0; level < K; level = level + 1) begin
            above_1[level] <= gaussian >= level_values[level*12 +: 12];
        end
        gaussian_1 <= gaussian;
    end

    // Stage 2: interval and distance into it
    reg [3:0] count;
    integer bit_index;

    always @(*) begin
        count = 4'd0;
        for (bit_index = 0; bit_index < K; bit_index = bit_index + 1) begin
            if (above_1[bit_index]) begin
                count = bit_index[3:0] + 4'd1;
            end
        end
    end

    wire [3:0] lower = count == 4'd0 ? 4'd0 : count - 4'd1;
    wire [3:0] clamped = lower > TOP_INTERVAL ? TOP_INTERVAL : lower;
    wire [11:0] distance = gaussian_1 - level_values[lower*12 +: 12];

    reg [3:0]  interval_2;
    reg [11:0] distance_2;
    reg [15:0] reciprocal_2;
    reg        below_2;
    reg        beyond_2;

    always @(posedge pipe_clock) begin
        interval_2 <= clamped;
        distance_2 <= distance;
        reciprocal_2 <= level_reciprocals[clamped*16 +: 16];
        below_2 <= count == 4'd0;
        beyond_2 <= count == LEVEL_COUNT;
    end

    // Stage 3: two half products
    reg [19:0] low_product_3;
    reg [19:0] high_product_3;
    reg [3:0]  interval_3;
    reg        below_3;
    reg        beyond_3;

    always @(posedge pipe_clock) begin
        low_product_3 <= distance_2 * reciprocal_2[7:0];
        high_product_3 <= distance_2 * reciprocal_2[15:8];
        interval_3 <= interval_2;
        below_3 <= below_2;
        beyond_3 <= beyond_2;
    end

    // Stage 4: full product
    reg [27:0] product_4;
    reg [3:0]  interval_4;
    reg        below_4;
    reg        beyond_4;

    always @(posedge pipe_clock) begin
        product_4 <= {high_product_3, 8'd0} + {8'd0, low_product_3};
        interval_4 <= interval_3;
        below_4 <= below_3;
        beyond_4 <= beyond_3;
    end

    // Stage 5: rounded and limited blend
    wire [27:0] rounded = product_4 + 28'd128;
    wire [8:0] limited = rounded[27:16] != 12'd0 ? 9'd256 : {1'b0, rounded[15:8]};

    reg [3:0] interval_5;
    reg [8:0] blend_5;

    always @(posedge pipe_clock) begin
        interval_5 <= interval_4;
        blend_5 <= below_4 ? 9'd0 : (beyond_4 ? 9'd256 : limited);
    end

    assign interval = interval_5;
    assign blend = blend_5;

endmodule
