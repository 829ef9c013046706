// SRAM wrapper, 256 words of 128 bits

module ltm_sram_256x128 (
    input             clk,
    input             reset,
    input             advance,
    input             advance_next,
    input             test_mode,
    input             scan_en,
    input             request,
    input             write,
    input  [7:0]      address,
    input  [127:0]    write_data,
    output [127:0]    read_data
);

    wire request_clock;
    wire capture_clock;
    wire hold_clock;
    wire due_clock;

    reg              request_held;
    reg              write_held;
    reg  [7:0]       address_held;
    reg  [127:0]     data_held;
    reg              enable_held;
    reg              read_served;
    reg              due_first;
    reg              due_second;
    reg  [127:0]     capture_word;
    reg  [127:0]     hold_word;
    reg              capture_waiting;
    reg              hold_waiting;
    wire [127:0]     macro_word;

    // Request registers beside the macro
    ltm_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (advance),
        .scan_en     (scan_en),
        .gated_clock (request_clock)
    );

    always @(posedge request_clock) begin
        request_held <= request;
        write_held <= write;
        address_held <= address;
        data_held <= write_data;
    end

    // Enable only in a cycle that advances
    wire request_next = advance ? request : request_held;

    always @(posedge clk) begin
        enable_held <= request_next & advance_next & ~test_mode & ~reset;
        read_served <= enable_held & ~write_held;
    end

    fakeram_256x128 u_macro (
        .rd_out  (macro_word),
        .addr_in (address_held),
        .we_in   (write_held),
        .wd_in   (data_held),
        .clk     (clk),
        .ce_in   (enable_held)
    );

    // Track the slot in which each word is due
    ltm_clock_gate u_due_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (due_clock)
    );

    always @(posedge due_clock) begin
        if (reset) begin
            due_first <= 1'b0;
            due_second <= 1'b0;
        end else begin
            due_first <= enable_held & ~write_held;
            due_second <= due_first;
        end
    end

    // Capture every word in the cycle after the read. A second word that
    // arrives before the first was taken pushes the first into the hold
    // register, because a stall can separate a read from its due slot.
    wire taken = advance & due_second;
    wire capture_left = capture_waiting & ~(taken & ~hold_waiting);
    wire hold_left = hold_waiting & ~taken;

    ltm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_served),
        .scan_en     (scan_en),
        .gated_clock (capture_clock)
    );

    ltm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (read_served & capture_left),
        .scan_en     (scan_en),
        .gated_clock (hold_clock)
    );

    always @(posedge capture_clock) begin
        capture_word <= macro_word;
    end

    always @(posedge hold_clock) begin
        hold_word <= capture_word;
    end

    always @(posedge clk) begin
        if (reset) begin
            capture_waiting <= 1'b0;
            hold_waiting <= 1'b0;
        end else begin
            capture_waiting <= read_served | capture_left;
            hold_waiting <= (read_served & capture_left) | hold_left;
        end
    end

    assign read_data = hold_waiting ? hold_word : capture_word;

    // Two words at most wait for their slots
    reg reset_seen;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !reset) begin
            assert (!(read_served && capture_left && hold_left));
        end
    end

endmodule
