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
    reg        reset_pending;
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
    wire is_image = ~s_axis_tuser[1] & ~s_axis_tuser[0];

    // A held frame start begins the next frame once the drain is over
    wire release_held = (state == DONE) & frame_done & held_valid;
    wire [31:0] beat_data = release_held ? held_data : s_axis_tdata;
    wire        beat_last = release_held ? held_last : s_axis_tlast;

    // Decode the counters and the state apart from the port, so that the
    // handshake only qualifies the result. A new frame has at least 32 beats
    // and 64 lines, so its first beat ends neither by count.
    wire beat_at_end = {1'b0, beat} == beats - 9'd1;
    wire line_at_end = line == lines - 15'd1;
    wire [7:0] beat_plus = beat + 8'd1;
    wire [14:0] line_plus = line + 15'd1;
    wire open_idle = ready & (state == IDLE);
    wire open_line = ready & (state == ACTIVE) & ~discarding;
    wire open_discard = ready & (state == ACTIVE) & discarding;
    wire open_frame = ready & (state == ACTIVE);

    // Port events
    wire port_start = s_axis_tvalid & open_idle & is_start;
    wire port_beat = s_axis_tvalid & open_line & is_image;
    wire port_ends = s_axis_tlast | beat_at_end;
    wire discard_end = s_axis_tvalid & open_discard & is_image & s_axis_tlast;
    wire cut_now = s_axis_tvalid & open_frame & is_start;

    wire begin_frame = release_held | port_start;
    wire take_beat = begin_frame | port_beat;
    wire end_by_count = ~begin_frame & beat_at_end;
    wire frame_over = port_beat & port_ends & line_at_end;

    // A frame start in mid-frame completes a partial line and cuts the frame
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
        end else begin
            // Take the frame size in every idle cycle, so that the frame
            // start on the port does not reach these enables
            if ((state == IDLE) | release_held) begin
                beats <= next_width[9:1];
                lines <= next_height;
            end
            if (begin_frame | discard_end | cut_now) begin
                discarding <= 1'b0;
            end else if (port_beat) begin
                discarding <= beat_at_end & ~s_axis_tlast;
            end
            if (cut_now) begin
                held_valid <= 1'b1;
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

    // Beat and line counters. Their clock gates take the port events, so
    // that the handshake reaches one enable pin instead of every bit.
    wire       first_last = release_held ? held_last : s_axis_tlast;
    wire       beat_load = reset | begin_frame | port_beat;
    wire       line_load = reset | begin_frame | (port_beat & port_ends);
    wire [7:0] beat_value = begin_frame ? {7'd0, ~first_last} : (port_ends ? 8'd0 : beat_plus);
    wire [14:0] line_value = begin_frame ? {14'd0, first_last} : line_plus;
    wire       beat_clock;
    wire       line_clock;

    ltm_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .scan_en     (scan_en),
        .gated_clock (beat_clock)
    );

    ltm_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load),
        .scan_en     (scan_en),
        .gated_clock (line_clock)
    );

    always @(posedge beat_clock) begin
        beat <= reset ? 8'd0 : beat_value;
    end

    always @(posedge line_clock) begin
        line <= reset ? 15'd0 : line_value;
    end

    // Track the port beat until a frame start is held, so that the handshake
    // does not reach the enables of the held beat
    always @(posedge clk) begin
        if (~held_valid) begin
            held_data <= s_axis_tdata;
            held_last <= s_axis_tlast;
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

    // Write the free entry at the tail in every cycle, so that the port
    // handshake does not reach the entry enables. Only a push moves the tail.
    always @(posedge clk) begin
        if (count != 3'd4) begin
            queue[tail] <= {push_kind, beat_data};
        end
    end

    // Ready for the next cycle, after the settle time of the reset. The port
    // pin rst_n enters directly, so that tready falls one edge after it. A
    // one-cycle reset reaches the unit's own reset two edges later, so
    // reset_pending keeps tready low in between.
    wire room_after_push = count + 3'd1 - {2'b0, pop} <= 3'd3;
    wire room_without_push = count - {2'b0, pop} <= 3'd3;
    wire next_done = (state == DONE) ? ~frame_done | held_valid : (frame_over | cut_now);

    always @(posedge clk) begin
        reset_pending <= ~rst_n;
        settled <= ~reset;
        ready <= rst_n & ~reset_pending & ~reset & settled & ~next_done & (push ? room_after_push : room_without_push);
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
