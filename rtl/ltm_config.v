// Configuration registers

module ltm_config #(
    parameter REMAP_LEVELS = 6
) (
    input                            clk,
    input                            reset,
    input                            scan_en,
    input                            packet_valid,
    input  [31:0]                    packet_data,
    input                            packet_last,
    input                            frame_start,
    output [9:0]                     next_width,
    output [14:0]                    next_height,
    output [9:0]                     frame_width,
    output [14:0]                    frame_height,
    output [191:0]                   curve_base,
    output [159:0]                   curve_slope,
    output [REMAP_LEVELS*12-1:0]     level_values,
    output [(REMAP_LEVELS-1)*16-1:0] level_reciprocals
);

    localparam K = REMAP_LEVELS;
    localparam integer BEAT_TOTAL = 18 + K;
    localparam [5:0] BEATS = BEAT_TOTAL[5:0];
    localparam [15:0] LENGTH = BEAT_TOTAL[15:0];

    // Reset values: identity table and evenly spaced levels
    function [11:0] reset_level;
        input integer level;
        integer value;
        begin
            value = (4095 * level) / (K - 1);
            reset_level = value[11:0];
        end
    endfunction

    function [15:0] reset_reciprocal;
        input integer level;
        integer step;
        integer value;
        begin
            step = {20'd0, reset_level(level + 1)} - {20'd0, reset_level(level)};
            value = (131072 / step + 1) / 2;
            reset_reciprocal = value > 65535 ? 16'hffff : value[15:0];
        end
    endfunction

    // Packet beat counter
    wire       count_clock;
    reg  [5:0] beat_index;
    reg        length_good;
    reg        range_good;
    reg        rising_good;

    ltm_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (packet_valid | reset),
        .scan_en     (scan_en),
        .gated_clock (count_clock)
    );

    wire first_beat = beat_index == 6'd0;
    wire [5:0] next_index = beat_index == 6'd63 ? beat_index : beat_index + 6'd1;

    always @(posedge count_clock) begin
        if (reset | packet_last) begin
            beat_index <= 6'd0;
        end else begin
            beat_index <= next_index;
        end
    end

    // Shadow set
    reg  [9:0]       shadow_width;
    reg  [14:0]      shadow_height;
    wire [191:0]     shadow_base;
    wire [159:0]     shadow_slope;
    wire [K*12-1:0]  shadow_level;
    wire [(K-1)*16-1:0] shadow_reciprocal;
    reg              shadow_complete;

    wire [9:0]  incoming_width = packet_data[9:0];
    wire [14:0] incoming_height = packet_data[30:16];
    wire width_good = (incoming_width[2:0] == 3'd0) & (incoming_width >= 10'd64) & (incoming_width <= 10'd512);
    wire height_good = (incoming_height[2:0] == 3'd0) & (incoming_height >= 15'd64) & (incoming_height <= 15'd16384);

    wire [5:0] level_beat = beat_index - 6'd18;
    wire [5:0] previous_level = level_beat - 6'd1;
    wire [11:0] previous_value = shadow_level[previous_level*12 +: 12];
    wire level_beat_now = (beat_index >= 6'd18) & (beat_index < BEATS);
    wire rises = (level_beat == 6'd0) | (packet_data[11:0] > previous_value);

    wire shadow_clock;

    ltm_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (packet_valid | frame_start | reset),
        .scan_en     (scan_en),
        .gated_clock (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        if (reset) begin
            length_good <= 1'b0;
            range_good <= 1'b0;
            rising_good <= 1'b0;
            shadow_complete <= 1'b0;
        end else if (frame_start) begin
            shadow_complete <= 1'b0;
        end else if (first_beat) begin
            length_good <= packet_data[15:0] == LENGTH;
            range_good <= 1'b1;
            rising_good <= 1'b1;
            shadow_complete <= 1'b0;
        end else begin
            if (beat_index == 6'd1) begin
                range_good <= width_good & height_good;
            end
            if (level_beat_now) begin
                rising_good <= rising_good & rises;
            end
            if (packet_last) begin
                shadow_complete <= length_good & range_good & rising_good & (level_beat_now ? rises : 1'b1) & (beat_index == BEATS - 6'd1);
            end
        end
    end

    // One clock gate per field group, opened by its own beat
    genvar field;

    wire size_clock;

    ltm_clock_gate u_size_gate (
        .clk         (clk),
        .enable      ((packet_valid & (beat_index == 6'd1)) | reset),
        .scan_en     (scan_en),
        .gated_clock (size_clock)
    );

    always @(posedge size_clock) begin
        if (reset) begin
            shadow_width <= 10'd512;
            shadow_height <= 15'd16384;
        end else begin
            shadow_width <= incoming_width;
            shadow_height <= incoming_height;
        end
    end

    generate
        for (field = 0; field < 16; field = field + 1) begin : g_segment
            wire segment_clock;

            ltm_clock_gate u_gate (
                .clk         (clk),
                .enable      ((packet_valid & (beat_index == 2 + field)) | reset),
                .scan_en     (scan_en),
                .gated_clock (segment_clock)
            );

            reg [11:0] base;
            reg [9:0]  slope;

            always @(posedge segment_clock) begin
                if (reset) begin
                    base <= field * 256;
                    slope <= 10'd256;
                end else begin
                    base <= packet_data[11:0];
                    slope <= packet_data[25:16];
                end
            end

            assign shadow_base[field*12 +: 12] = base;
            assign shadow_slope[field*10 +: 10] = slope;
        end

        for (field = 0; field < K; field = field + 1) begin : g_level
            wire level_clock;

            ltm_clock_gate u_gate (
                .clk         (clk),
                .enable      ((packet_valid & (beat_index == 18 + field)) | reset),
                .scan_en     (scan_en),
                .gated_clock (level_clock)
            );

            reg [11:0] value;

            always @(posedge level_clock) begin
                if (reset) begin
                    value <= reset_level(field);
                end else begin
                    value <= packet_data[11:0];
                end
            end

            assign shadow_level[field*12 +: 12] = value;

            if (field < K - 1) begin : g_reciprocal
                reg [15:0] reciprocal;

                always @(posedge level_clock) begin
                    if (reset) begin
                        reciprocal <= reset_reciprocal(field);
                    end else begin
                        reciprocal <= packet_data[31:16];
                    end
                end

                assign shadow_reciprocal[field*16 +: 16] = reciprocal;
            end
        end
    endgenerate

    // Active set, copied at a frame start from a complete shadow set
    wire active_clock;
    wire swap = frame_start & shadow_complete;

    ltm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (swap | reset),
        .scan_en     (scan_en),
        .gated_clock (active_clock)
    );

    reg  [9:0]          active_width;
    reg  [14:0]         active_height;
    reg  [191:0]        active_base;
    reg  [159:0]        active_slope;
    reg  [K*12-1:0]     active_level;
    reg  [(K-1)*16-1:0] active_reciprocal;
    integer level;

    always @(posedge active_clock) begin
        if (reset) begin
            active_width <= 10'd512;
            active_height <= 15'd16384;
            for (level = 0; level < 16; level = level + 1) begin
                active_base[level*12 +: 12] <= level[3:0] * 12'd256;
                active_slope[level*10 +: 10] <= 10'd256;
            end
            for (level = 0; level < K; level = level + 1) begin
                active_level[level*12 +: 12] <= reset_level(level);
            end
            for (level = 0; level < K - 1; level = level + 1) begin
                active_reciprocal[level*16 +: 16] <= reset_reciprocal(level);
            end
        end else begin
            active_width <= shadow_width;
            active_height <= shadow_height;
            active_base <= shadow_base;
            active_slope <= shadow_slope;
            active_level <= shadow_level;
            active_reciprocal <= shadow_reciprocal;
        end
    end

    assign next_width = shadow_complete ? shadow_width : active_width;
    assign next_height = shadow_complete ? shadow_height : active_height;
    assign frame_width = active_width;
    assign frame_height = active_height;
    assign curve_base = active_base;
    assign curve_slope = active_slope;
    assign level_values = active_level;
    assign level_reciprocals = active_reciprocal;

endmodule
