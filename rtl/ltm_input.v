// Stream input

module ltm_input (
    input         clk,
    input         rst_n,
    input         reset,
    input         advance,
    input         scan_en,
    input  [31:0] s_axis_tdata,
    input         s_axis_tvalid,
    output        s_axis_tready,
    input         s_axis_tlast,
    input  [1:0]  s_axis_tuser,
    output        packet_valid,
    output [31:0] packet_data,
    output        packet_last,
    output        frame_start,
    input  [9:0]  next_width,
    input  [14:0] next_height,
    input         frame_done,
    input         slot_pop,
    output [2:0]  entry_count,
    output [8:0]  entry_kinds,
    output [23:0] sample
);

    // Entry kinds of the line queue
    localparam [2:0] KIND_BEAT = 3'd0;
    localparam [2:0] KIND_END = 3'd1;
    localparam [2:0] KIND_FILL = 3'd2;
    localparam [2:0] KIND_CUT = 3'd3;
    localparam [2:0] KIND_FILL_CUT = 3'd4;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ACTIVE = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg        ready;
    reg        settled;
    reg  [1:0] state;
    reg  [8:0] beats;
    reg  [14:0] lines;
    reg  [7:0] beat;
    reg  [14:0] line;
    reg        discarding;
    reg        held_valid;
    reg  [31:0] held_data;
    reg        held_last;

    wire accept = s_axis_tvalid & ready;
    wire is_packet = s_axis_tuser[1];
    wire is_start = s_axis_tuser[0] & ~s_axis_tuser[1];

    // A held frame start begins the next frame once the drain is over
    wire release_held = (state == DONE) & frame_done & held_valid;
    wire [31:0] beat_data = release_held ? held_data : s_axis_tdata;
    wire        beat_last = release_held ? held_last : s_axis_tlast;
    wire begin_frame = release_held | (accept & (state == IDLE) & is_start);

    wire [8:0] frame_beats = begin_frame ? next_width[9:1] : beats;
    wire [14:0] frame_lines = begin_frame ? next_height : lines;
    wire [7:0] line_beat = begin_frame ? 8'd0 : beat;
    wire [14:0] frame_line = begin_frame ? 15'd0 : line;

    wire take_beat = begin_frame | (accept & (state == ACTIVE) & ~is_packet & ~is_start & ~discarding);
    wire end_by_count = {1'b0, line_beat} == frame_beats - 9'd1;
    wire line_over = take_beat & (beat_last | end_by_count);
    wire frame_over = line_over & (frame_line == frame_lines - 15'd1);

    // A frame start in mid-frame completes a partial line and cuts the frame
    wire cut_now = accept & (state == ACTIVE) & is_start;
    wire partial = (beat != 8'd0) & ~discarding;
    wire [14:0] lines_kept = partial ? line + 15'd1 : line;
    wire cut_short = lines_kept != lines;

    reg        push;
    reg  [2:0] push_kind;

    always @(*) begin
        push = 1'b0;
        push_kind = KIND_BEAT;
        if (take_beat) begin
            push = 1'b1;
            push_kind = (beat_last & ~end_by_count) ? KIND_END : KIND_BEAT;
        end else if (cut_now) begin
            push = partial | cut_short;
            push_kind = partial ? (cut_short ? KIND_FILL_CUT : KIND_FILL) : KIND_CUT;
        end
    end

    // Acceptance state
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            held_valid <= 1'b0;
            discarding <= 1'b0;
            beat <= 8'd0;
            line <= 15'd0;
        end else begin
            if (begin_frame) begin
                beats <= frame_beats;
                lines <= frame_lines;
            end
            if (take_beat) begin
                beat <= line_over ? 8'd0 : line_beat + 8'd1;
                line <= line_over ? frame_line + 15'd1 : frame_line;
                discarding <= end_by_count & ~beat_last;
            end else if (accept & (state == ACTIVE) & discarding & ~is_packet & ~is_start & s_axis_tlast) begin
                discarding <= 1'b0;
            end
            if (cut_now) begin
                held_valid <= 1'b1;
                held_data <= s_axis_tdata;
                held_last <= s_axis_tlast;
                discarding <= 1'b0;
            end else if (release_held) begin
                held_valid <= 1'b0;
            end
            if (frame_over | cut_now) begin
                state <= DONE;
            end else if (begin_frame) begin
                state <= ACTIVE;
            end else if ((state == DONE) & frame_done) begin
                state <= IDLE;
            end
        end
    end

    assign packet_valid = accept & is_packet;
    assign packet_data = s_axis_tdata;
    assign packet_last = s_axis_tlast;
    assign frame_start = begin_frame;

    // Line queue
    reg  [34:0] queue [0:3];
    reg  [1:0]  head;
    reg  [1:0]  tail;
    reg  [2:0]  count;
    wire        pop = slot_pop & advance;
    wire [2:0]  count_next = count + {2'b0, push} - {2'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                queue[tail] <= {push_kind, beat_data};
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count <= count_next;
        end
    end

    wire [34:0] head_entry = queue[head];
    wire [34:0] second_entry = queue[head + 2'd1];
    wire [34:0] third_entry = queue[head + 2'd2];

    assign entry_count = count;
    assign entry_kinds = {third_entry[34:32], second_entry[34:32], head_entry[34:32]};

    // Ready for the next cycle, after the settle time of the reset. The port
    // pin rst_n enters directly, so that tready falls one edge after it.
    wire next_done = (state == DONE) ? ~frame_done | held_valid : (frame_over | cut_now);

    always @(posedge clk) begin
        settled <= ~reset;
        ready <= rst_n & ~reset & settled & ~next_done & (count_next <= 3'd3);
    end

    assign s_axis_tready = ready;

    // Sample and log registers
    wire pipe_clock;

    ltm_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (pipe_clock)
    );

    wire head_has_data = (head_entry[34:32] == KIND_BEAT) | (head_entry[34:32] == KIND_END);
    reg  [31:0] sample_pair;
    reg  [23:0] log_pair;
    wire [11:0] log_even;
    wire [11:0] log_odd;

    always @(posedge pipe_clock) begin
        sample_pair <= (slot_pop & head_has_data) ? head_entry[31:0] : 32'd0;
    end

    ltm_log2 u_log_even (
        .sample    (sample_pair[15:0]),
        .log_value (log_even)
    );

    ltm_log2 u_log_odd (
        .sample    (sample_pair[31:16]),
        .log_value (log_odd)
    );

    always @(posedge pipe_clock) begin
        log_pair <= {log_odd, log_even};
    end

    assign sample = log_pair;

endmodule
