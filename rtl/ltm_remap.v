// Remap evaluator

module ltm_remap (
    input                pipe_clock,
    input  [11:0]        log_value,
    input  [11:0]        level_value,
    input  [191:0]       curve_base,
    input  [159:0]       curve_slope,
    output signed [12:0] difference
);

    // Stage 1: distance to the level
    wire signed [12:0] distance = $signed({1'b0, log_value}) - $signed({1'b0, level_value});
    wire [11:0] magnitude_in = distance[12] ? -distance[11:0] : distance[11:0];

    reg [3:0]  segment_1;
    reg [7:0]  offset_1;
    reg        negative_1;
    reg [11:0] log_1;
    reg [11:0] level_1;

    always @(posedge pipe_clock) begin
        segment_1 <= magnitude_in[11:8];
        offset_1 <= magnitude_in[7:0];
        negative_1 <= distance[12];
        log_1 <= log_value;
        level_1 <= level_value;
    end

    // Stage 2: table read
    reg [11:0] base_2;
    reg [9:0]  slope_2;
    reg [7:0]  offset_2;
    reg        negative_2;
    reg [11:0] log_2;
    reg [11:0] level_2;

    always @(posedge pipe_clock) begin
        base_2 <= curve_base[segment_1*12 +: 12];
        slope_2 <= curve_slope[segment_1*10 +: 10];
        offset_2 <= offset_1;
        negative_2 <= negative_1;
        log_2 <= log_1;
        level_2 <= level_1;
    end

    // Stage 3: slope times offset
    reg [17:0] product_3;
    reg [11:0] base_3;
    reg        negative_3;
    reg [11:0] log_3;
    reg [11:0] level_3;

    always @(posedge pipe_clock) begin
        product_3 <= slope_2 * offset_2;
        base_3 <= base_2;
        negative_3 <= negative_2;
        log_3 <= log_2;
        level_3 <= level_2;
    end

    // Stage 4: curve magnitude
    wire [17:0] rounded_product = product_3 + 18'd128;
    wire [12:0] magnitude_sum = {1'b0, base_3} + {3'b0, rounded_product[17:8]};
    wire [11:0] magnitude = magnitude_sum > 13'd4095 ? 12'd4095 : magnitude_sum[11:0];

    reg [11:0] magnitude_4;
    reg        negative_4;
    reg [11:0] log_4;
    reg [11:0] level_4;

    always @(posedge pipe_clock) begin
        magnitude_4 <= magnitude;
        negative_4 <= negative_3;
        log_4 <= log_3;
        level_4 <= level_3;
    end

    // Stage 5: remapped value and its difference to l
    wire signed [13:0] remapped_sum = negative_4 ? $signed({2'b0, level_4}) - $signed({2'b0, magnitude_4}) : $signed({2'b0, level_4}) + $signed({2'b0, magnitude_4});
    wire [11:0] remapped = remapped_sum < 0 ? 12'd0 : (remapped_sum > 14'sd4095 ? 12'd4095 : remapped_sum[11:0]);

    reg signed [12:0] difference_5;

    always @(posedge pipe_clock) begin
        difference_5 <= $signed({1'b0, remapped}) - $signed({1'b0, log_4});
    end

    assign difference = difference_5;

endmodule
