// Remap evaluator

module ltm_remap #(
    parameter LEVEL_PER_PIXEL = 0
) (
    input                pipe_clock,
    input  [11:0]        log_value,
    input  [11:0]        level_value,
    input  [191:0]       curve_base,
    input  [159:0]       curve_slope,
    output signed [12:0] difference
);

    // Level value beside the stage 3 and 4 registers. A caller that changes
    // the level in every slot sets LEVEL_PER_PIXEL, so that it moves with l.
    wire [11:0] level_3;
    wire [11:0] level_4;

    generate
        if (LEVEL_PER_PIXEL != 0) begin : g_level_pipe
            reg [11:0] level_1_q;
            reg [11:0] level_2_q;
            reg [11:0] level_3_q;
            reg [11:0] level_4_q;

            always @(posedge pipe_clock) begin
                level_1_q <= level_value;
                level_2_q <= level_1_q;
                level_3_q <= level_2_q;
                level_4_q <= level_3_q;
            end

            assign level_3 = level_3_q;
            assign level_4 = level_4_q;
        end else begin : g_level_fixed
            assign level_3 = level_value;
            assign level_4 = level_value;
        end
    endgenerate

    // Stage 1: distance to the level
    wire signed [12:0] distance = $signed({1'b0, log_value}) - $signed({1'b0, level_value});
    wire [11:0] distance_back = level_value - log_value;
    wire [11:0] magnitude_in = distance[12] ? distance_back : distance[11:0];

    reg [3:0]  segment_1;
    reg [7:0]  offset_1;
    reg        negative_1;
    reg [11:0] log_1;

    always @(posedge pipe_clock) begin
        segment_1 <= magnitude_in[11:8];
        offset_1 <= magnitude_in[7:0];
        negative_1 <= distance[12];
        log_1 <= log_value;
    end

    // Stage 2: table read
    reg [11:0] base_2;
    reg [9:0]  slope_2;
    reg [7:0]  offset_2;
    reg        negative_2;
    reg [11:0] log_2;

    always @(posedge pipe_clock) begin
        base_2 <= curve_base[segment_1*12 +: 12];
        slope_2 <= curve_slope[segment_1*10 +: 10];
        offset_2 <= offset_1;
        negative_2 <= negative_1;
        log_2 <= log_1;
    end

    // Stage 3: slope times offset
    reg [17:0] product_3;
    reg [11:0] base_3;
    reg        negative_3;
    reg [11:0] log_3;

    always @(posedge pipe_clock) begin
        product_3 <= slope_2 * offset_2;
        base_3 <= base_2;
        negative_3 <= negative_2;
        log_3 <= log_2;
    end

    // Stage 4: curve magnitude, rounded by the carry of bit 7, and the
    // distance between the level and l
    wire [12:0] magnitude_sum = {1'b0, base_3} + {3'b0, product_3[17:8]} + {12'b0, product_3[7]};
    wire [11:0] magnitude = magnitude_sum > 13'd4095 ? 12'd4095 : magnitude_sum[11:0];

    // A lower remapped value is offset - magnitude = ~(magnitude + log -
    // level - 1), so stage 5 needs one plain adder and an inversion.
    reg [11:0]        magnitude_4;
    reg               negative_4;
    reg [11:0]        log_4;
    reg signed [13:0] offset_4;

    always @(posedge pipe_clock) begin
        magnitude_4 <= magnitude;
        negative_4 <= negative_3;
        log_4 <= log_3;
        if (negative_3) begin
            offset_4 <= $signed({2'b0, log_3}) - $signed({2'b0, level_3}) - 14'sd1;
        end else begin
            offset_4 <= $signed({2'b0, level_3}) - $signed({2'b0, log_3});
        end
    end

    // Stage 5: difference of the remapped value to l. The clamp of the
    // remapped value to 0 or 4095 is decided beside the sum.
    wire below_zero = negative_4 & (magnitude_4 > level_4);
    wire above_top = ~negative_4 & (magnitude_4 > ~level_4);
    wire signed [13:0] moved = offset_4 + $signed({2'b0, magnitude_4});
    wire signed [13:0] unclamped = negative_4 ? ~moved : moved;
    wire signed [12:0] from_zero = -$signed({1'b0, log_4});
    wire signed [12:0] from_top = $signed({1'b0, ~log_4});

    reg signed [12:0] difference_5;

    always @(posedge pipe_clock) begin
        difference_5 <= below_zero ? from_zero : (above_top ? from_top : unclamped[12:0]);
    end

    assign difference = difference_5;

endmodule
