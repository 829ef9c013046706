// Line sequencer

module ltm_sequencer #(
    parameter REMAP_LEVELS = 6,
    parameter UNITS = 13
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input  [9:0]       frame_width,
    input  [14:0]      frame_height,
    input  [2:0]       entry_count,
    input  [8:0]       entry_kinds,
    input              output_room,
    output [UNITS-1:0] reset_copies,
    output [UNITS-1:0] advance_next_copies,
    output [UNITS-1:0] advance_copies,
    output             slot_pop,
    output             frame_done,
    output [8:0]       line_beats,
    output [8:0]       line_slots,
    output             tag_valid,
    output [14:0]      tag_line,
    output [7:0]       tag_column,
    output             level_valid,
    output [14:0]      level_line,
    output [7:0]       level_column,
    output             feed_valid,
    output [14:0]      feed_line,
    output [7:0]       feed_column,
    output             collapse_valid,
    output [14:0]      collapse_line,
    output [7:0]       collapse_column,
    output [15:0]      last_row
);

    localparam K = REMAP_LEVELS;
    localparam LEVEL_DELAY = 5 + K;
    localparam FEED_DELAY = 9 + K;
    localparam COLLAPSE_DELAY = 17 + K;
    localparam integer DRAIN_COUNT = 32 + K;
    localparam [6:0] DRAIN_SLOTS = DRAIN_COUNT[6:0];

    localparam [2:0] KIND_END = 3'd1;
    localparam [2:0] KIND_FILL = 3'd2;
    localparam [2:0] KIND_CUT = 3'd3;
    localparam [2:0] KIND_FILL_CUT = 3'd4;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] FLUSH = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    // Reset at the west edge, then one register for each unit
    reg             reset_west;
    reg [UNITS-1:0] reset_fanout;

    always @(posedge clk) begin
        reset_west <= ~rst_n;
        reset_fanout <= {UNITS{reset_west}};
    end

    assign reset_copies = reset_fanout;

    wire reset = reset_fanout[0];

    // Line lengths: W/2 beats in 16-slot groups. W is a multiple of 8 and
    // changes only at a frame start, two cycles before the first decision
    // that uses it. The constant low bits are left out of the registers, so
    // that every user sees them.
    reg [6:0] beat_quads;
    reg [4:0] groups;

    always @(posedge clk) begin
        beat_quads <= frame_width[9:3];
        groups <= frame_width[9:5] + {4'd0, frame_width[4:3] != 2'd0};
    end

    wire [8:0] beats = {beat_quads, 2'b00};
    wire [8:0] slots = {groups, 4'd0};

    assign line_beats = beats;
    assign line_slots = slots;

    // Scheduler: decides each cycle whether the cycle after next is a slot
    reg  [1:0]  state;
    reg  [14:0] line;
    reg  [7:0]  column;
    reg         filling;
    reg         cutting;
    reg  [6:0]  drain_left;
    reg  [15:0] last_row_q;

    reg         stage_1_valid;
    reg         stage_1_pop;
    reg         stage_1_first;
    reg         stage_1_end;
    reg  [14:0] stage_1_line;
    reg  [7:0]  stage_1_column;
    reg         stage_2_valid;
    reg         stage_2_pop;
    reg         stage_2_first;
    reg         stage_2_end;
    reg  [14:0] stage_2_line;
    reg  [7:0]  stage_2_column;

    wire [1:0] in_flight = {1'b0, stage_1_valid & stage_1_pop} + {1'b0, stage_2_valid & stage_2_pop};
    wire       entry_ready = entry_count > {1'b0, in_flight};
    wire [2:0] entry_kind = entry_kinds[3*in_flight +: 3];

    wire in_line = {1'b0, column} < beats;
    wire needs_entry = (state == IDLE) | ((state == RUN) & ~filling & in_line);
    wire decide = ~reset & output_room & (state != IDLE | entry_ready) & (~needs_entry | entry_ready);
    wire line_end = {1'b0, column} == slots - 9'd1;
    wire frame_first = state == IDLE;
    wire cut_here = (state == RUN) & needs_entry & (entry_kind == KIND_CUT);
    wire drain_last = (state == DRAIN) & (drain_left == 7'd1);

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            filling <= 1'b0;
            cutting <= 1'b0;
        end else if (decide) begin
            case (state)
                IDLE: begin
                    state <= RUN;
                    line <= 15'd0;
                    column <= 8'd1;
                    filling <= entry_kind == KIND_END;
                    cutting <= 1'b0;
                    last_row_q <= {1'b0, frame_height} - 16'd1;
                end
                RUN: begin
                    if (cut_here) begin
                        state <= DRAIN;
                        drain_left <= DRAIN_SLOTS;
                        last_row_q <= {1'b0, line} - 16'd4;
                        column <= column + 8'd1;
                    end else begin
                        if (needs_entry & ((entry_kind == KIND_END) | (entry_kind == KIND_FILL) | (entry_kind == KIND_FILL_CUT))) begin
                            filling <= 1'b1;
                        end
                        if (needs_entry & (entry_kind == KIND_FILL_CUT)) begin
                            cutting <= 1'b1;
                        end
                        if (line_end) begin
                            column <= 8'd0;
                            line <= line + 15'd1;
                            filling <= 1'b0;
                            if (cutting | (needs_entry & (entry_kind == KIND_FILL_CUT))) begin
                                state <= DRAIN;
                                drain_left <= DRAIN_SLOTS;
                                last_row_q <= {1'b0, line} - 16'd3;
                            end else if (line == frame_height - 15'd1) begin
                                state <= FLUSH;
                            end
                        end else begin
                            column <= column + 8'd1;
                        end
                    end
                end
                FLUSH: begin
                    if (line_end) begin
                        column <= 8'd0;
                        line <= line + 15'd1;
                        if (line == frame_height + 15'd2) begin
                            state <= DRAIN;
                            drain_left <= DRAIN_SLOTS;
                        end
                    end else begin
                        column <= column + 8'd1;
                    end
                end
                default: begin
                    if (line_end) begin
                        column <= 8'd0;
                        line <= line + 15'd1;
                    end else begin
                        column <= column + 8'd1;
                    end
                    drain_left <= drain_left - 7'd1;
                    if (drain_last) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign last_row = last_row_q;

    // Slot descriptors, two cycles ahead of the slot
    always @(posedge clk) begin
        if (reset) begin
            stage_1_valid <= 1'b0;
            stage_2_valid <= 1'b0;
        end else begin
            stage_1_valid <= decide;
            stage_2_valid <= stage_1_valid;
        end
        stage_1_pop <= needs_entry;
        stage_1_first <= frame_first;
        stage_1_end <= drain_last;
        stage_1_line <= frame_first ? 15'd0 : line;
        stage_1_column <= frame_first ? 8'd0 : column;
        stage_2_pop <= stage_1_pop;
        stage_2_first <= stage_1_first;
        stage_2_end <= stage_1_end;
        stage_2_line <= stage_1_line;
        stage_2_column <= stage_1_column;
    end

    // Replicated advance registers, one pair for each unit
    reg [UNITS-1:0] advance_next_fanout;
    reg [UNITS-1:0] advance_fanout;

    always @(posedge clk) begin
        if (reset) begin
            advance_next_fanout <= {UNITS{1'b0}};
            advance_fanout <= {UNITS{1'b0}};
        end else begin
            advance_next_fanout <= {UNITS{decide}};
            advance_fanout <= advance_next_fanout;
        end
    end

    assign advance_next_copies = advance_next_fanout;
    assign advance_copies = advance_fanout;
    assign slot_pop = stage_2_valid & stage_2_pop;

    // Reference tag, held in the slot after the descriptor
    wire advance = stage_2_valid;
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    reg        tag_valid_q;
    reg        tag_first_q;
    reg [14:0] tag_line_q;
    reg [7:0]  tag_column_q;

    always @(posedge pipe_clock) begin
        if (reset) begin
            tag_valid_q <= 1'b0;
            tag_first_q <= 1'b0;
        end else begin
            tag_valid_q <= ~stage_2_end & (stage_2_first | tag_valid_q);
            tag_first_q <= stage_2_first;
        end
        tag_line_q <= stage_2_line;
        tag_column_q <= stage_2_column;
    end

    assign tag_valid = tag_valid_q;
    assign tag_line = tag_line_q;
    assign tag_column = tag_column_q;
    assign frame_done = advance & stage_2_end;

    // Delayed tags for the level filter and the collapse. They end with the
    // last drain slot, so that the stale slots left in the pipeline after the
    // drain are never taken for the next frame's beats.
    wire drain_end = stage_2_end;

    ltm_slot_counter #(.DELAY(LEVEL_DELAY)) u_level_tag (
        .pipe_clock  (pipe_clock),
        .reset       (reset),
        .frame_first (tag_first_q),
        .frame_end   (drain_end),
        .line_slots  (slots),
        .valid       (level_valid),
        .line        (level_line),
        .column      (level_column)
    );

    ltm_slot_counter #(.DELAY(FEED_DELAY)) u_feed_tag (
        .pipe_clock  (pipe_clock),
        .reset       (reset),
        .frame_first (tag_first_q),
        .frame_end   (drain_end),
        .line_slots  (slots),
        .valid       (feed_valid),
        .line        (feed_line),
        .column      (feed_column)
    );

    ltm_slot_counter #(.DELAY(COLLAPSE_DELAY)) u_collapse_tag (
        .pipe_clock  (pipe_clock),
        .reset       (reset),
        .frame_first (tag_first_q),
        .frame_end   (drain_end),
        .line_slots  (slots),
        .valid       (collapse_valid),
        .line        (collapse_line),
        .column      (collapse_column)
    );

endmodule
