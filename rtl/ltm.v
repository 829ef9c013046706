// Local Laplacian tone mapper

module ltm #(
    parameter REMAP_LEVELS = 6
) (
    input         clk,
    input         rst_n,
    input  [31:0] s_axis_tdata,
    input         s_axis_tvalid,
    output        s_axis_tready,
    input         s_axis_tlast,
    input  [1:0]  s_axis_tuser,
    output [23:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    output        m_axis_tlast,
    output        m_axis_tuser,
    input         scan_clk,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    localparam K = REMAP_LEVELS;
    localparam UNITS = K + 8;

    // Unit indices of the replicated reset and advance registers; 0 is the sequencer's own
    localparam INPUT = 1;
    localparam CONFIG = 2;
    localparam PYRAMID = 3;
    localparam FILTER = 4;
    localparam COLLAPSE = 5;
    localparam BLEND = 6;
    localparam WEIGHT = 7;
    localparam SLICES = 8;

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    wire core_clock;

    ltm_clock_mux u_clock_mux (
        .clk       (clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clock_out (core_clock)
    );

    wire [UNITS-1:0] reset_copies;
    wire [UNITS-1:0] advance_copies;
    wire [UNITS-1:0] advance_next_copies;

    // Configuration
    wire                  packet_valid;
    wire [31:0]           packet_data;
    wire                  packet_last;
    wire                  frame_start;
    wire [9:0]            next_width;
    wire [14:0]           next_height;
    wire [9:0]            frame_width;
    wire [14:0]           frame_height;
    wire [191:0]          curve_base;
    wire [159:0]          curve_slope;
    wire [K*12-1:0]       level_values;
    wire [(K-1)*16-1:0]   level_reciprocals;

    ltm_config #(.REMAP_LEVELS(K)) u_config (
        .clk               (core_clock),
        .reset             (reset_copies[CONFIG]),
        .scan_en           (scan_en),
        .packet_valid      (packet_valid),
        .packet_data       (packet_data),
        .packet_last       (packet_last),
        .frame_start       (frame_start),
        .next_width        (next_width),
        .next_height       (next_height),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .curve_base        (curve_base),
        .curve_slope       (curve_slope),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals)
    );

    // Input
    wire        frame_done;
    wire        slot_pop;
    wire [2:0]  entry_count;
    wire [8:0]  entry_kinds;
    wire [23:0] sample;

    ltm_input u_input (
        .clk           (core_clock),
        .rst_n         (rst_n),
        .reset         (reset_copies[INPUT]),
        .advance       (advance_copies[INPUT]),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .packet_valid  (packet_valid),
        .packet_data   (packet_data),
        .packet_last   (packet_last),
        .frame_start   (frame_start),
        .next_width    (next_width),
        .next_height   (next_height),
        .frame_done    (frame_done),
        .slot_pop      (slot_pop),
        .entry_count   (entry_count),
        .entry_kinds   (entry_kinds),
        .sample        (sample)
    );

    // Sequencer
    wire        output_room;
    wire [8:0]  line_beats;
    wire [8:0]  line_slots;
    wire        tag_valid;
    wire [14:0] tag_line;
    wire [7:0]  tag_column;
    wire        level_valid;
    wire [14:0] level_line;
    wire [7:0]  level_column;
    wire        feed_valid;
    wire [14:0] feed_line;
    wire [7:0]  feed_column;
    wire        collapse_valid;
    wire [14:0] collapse_line;
    wire [7:0]  collapse_column;
    wire [15:0] last_row;

    ltm_sequencer #(.REMAP_LEVELS(K), .UNITS(UNITS)) u_sequencer (
        .clk                 (core_clock),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .frame_width         (frame_width),
        .frame_height        (frame_height),
        .entry_count         (entry_count),
        .entry_kinds         (entry_kinds),
        .output_room         (output_room),
        .reset_copies        (reset_copies),
        .advance_next_copies (advance_next_copies),
        .advance_copies      (advance_copies),
        .slot_pop            (slot_pop),
        .frame_done          (frame_done),
        .line_beats          (line_beats),
        .line_slots          (line_slots),
        .tag_valid           (tag_valid),
        .tag_line            (tag_line),
        .tag_column          (tag_column),
        .level_valid         (level_valid),
        .level_line          (level_line),
        .level_column        (level_column),
        .feed_valid          (feed_valid),
        .feed_line           (feed_line),
        .feed_column         (feed_column),
        .collapse_valid      (collapse_valid),
        .collapse_line       (collapse_line),
        .collapse_column     (collapse_column),
        .last_row            (last_row)
    );

    // Input pyramid and the head of the level-0 broadcast
    wire        chain_valid [0:K];
    wire [14:0] chain_line [0:K];
    wire [7:0]  chain_column [0:K];
    wire [23:0] chain_sample [0:K];
    wire [7:0]  chain_interval [0:K];
    wire [17:0] chain_blend [0:K];
    wire [51:0] chain_pair [0:K];
    wire [43:0] chain_sum [0:K];
    wire [7:0]  ghat;
    wire [23:0] delayed;

    ltm_input_pyramid #(.REMAP_LEVELS(K)) u_input_pyramid (
        .clk               (core_clock),
        .reset             (reset_copies[PYRAMID]),
        .advance           (advance_copies[PYRAMID]),
        .advance_next      (advance_next_copies[PYRAMID]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .frame_height      (frame_height),
        .line_beats        (line_beats),
        .line_slots        (line_slots),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals),
        .tag_valid         (tag_valid),
        .tag_line          (tag_line),
        .tag_column        (tag_column),
        .sample            (sample),
        .chain_valid       (chain_valid[0]),
        .chain_line        (chain_line[0]),
        .chain_column      (chain_column[0]),
        .delayed           (delayed),
        .interval          (chain_interval[0]),
        .blend             (chain_blend[0]),
        .ghat              (ghat)
    );

    assign chain_sample[0] = sample;

    // Weighted D of the output row, the head of the level-0 sum
    ltm_level0_blend #(.REMAP_LEVELS(K)) u_level0_blend (
        .clk          (core_clock),
        .reset        (reset_copies[BLEND]),
        .advance      (advance_copies[BLEND]),
        .scan_en      (scan_en),
        .level_values (level_values),
        .curve_base   (curve_base),
        .curve_slope  (curve_slope),
        .delayed      (delayed),
        .blend        (chain_blend[0]),
        .sum          (chain_sum[0])
    );

    // Remap slices, west to east
    wire [K*14-1:0] slice_laplacian;

    assign chain_pair[0] = 52'd0;

    genvar k;

    generate
        for (k = 0; k < K; k = k + 1) begin : g_slice
            ltm_slice #(.REMAP_LEVELS(K), .INDEX(k)) u_slice (
                .clk            (core_clock),
                .reset          (reset_copies[SLICES+k]),
                .advance        (advance_copies[SLICES+k]),
                .advance_next   (advance_next_copies[SLICES+k]),
                .test_mode      (test_mode),
                .scan_en        (scan_en),
                .frame_height   (frame_height),
                .line_beats     (line_beats),
                .line_slots     (line_slots),
                .curve_base     (curve_base),
                .curve_slope    (curve_slope),
                .level_value    (level_values[k*12 +: 12]),
                .tag_valid_in   (chain_valid[k]),
                .tag_line_in    (chain_line[k]),
                .tag_column_in  (chain_column[k]),
                .sample_in      (chain_sample[k]),
                .interval_in    (chain_interval[k]),
                .blend_in       (chain_blend[k]),
                .pair_in        (chain_pair[k]),
                .sum_in         (chain_sum[k]),
                .tag_valid_out  (chain_valid[k+1]),
                .tag_line_out   (chain_line[k+1]),
                .tag_column_out (chain_column[k+1]),
                .sample_out     (chain_sample[k+1]),
                .interval_out   (chain_interval[k+1]),
                .blend_out      (chain_blend[k+1]),
                .pair_out       (chain_pair[k+1]),
                .sum_out        (chain_sum[k+1]),
                .laplacian      (slice_laplacian[k*14 +: 14])
            );
        end
    endgenerate

    // Weighted expand of the two streams, taken off the level-0 sum
    wire [43:0] level0_sum;

    ltm_level0_weight u_level0_weight (
        .clk     (core_clock),
        .reset   (reset_copies[WEIGHT]),
        .advance (advance_copies[WEIGHT]),
        .scan_en (scan_en),
        .pair    (chain_pair[K]),
        .blend   (chain_blend[K]),
        .sum_in  (chain_sum[K]),
        .sum_out (level0_sum)
    );

    // Level filter
    wire [13:0] coarse_upper;
    wire [13:0] coarse_lower;

    ltm_level_filter #(.REMAP_LEVELS(K)) u_level_filter (
        .clk               (core_clock),
        .reset             (reset_copies[FILTER]),
        .advance           (advance_copies[FILTER]),
        .advance_next      (advance_next_copies[FILTER]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .frame_width       (frame_width),
        .level_values      (level_values),
        .level_reciprocals (level_reciprocals),
        .level_valid       (level_valid),
        .level_line        (level_line),
        .level_column      (level_column),
        .feed_valid        (feed_valid),
        .feed_line         (feed_line),
        .feed_column       (feed_column),
        .pyramid_ghat      (ghat),
        .slice_laplacian   (slice_laplacian),
        .coarse_upper      (coarse_upper),
        .coarse_lower      (coarse_lower)
    );

    // Collapse and output
    ltm_collapse u_collapse (
        .clk             (core_clock),
        .rst_n           (rst_n),
        .reset           (reset_copies[COLLAPSE]),
        .advance         (advance_copies[COLLAPSE]),
        .scan_en         (scan_en),
        .collapse_valid  (collapse_valid),
        .collapse_line   (collapse_line),
        .collapse_column (collapse_column),
        .line_beats      (line_beats),
        .line_slots      (line_slots),
        .last_row        (last_row),
        .sum_in          (level0_sum),
        .coarse_upper    (coarse_upper),
        .coarse_lower    (coarse_lower),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .output_room     (output_room)
    );

endmodule
