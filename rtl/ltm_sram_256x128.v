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
    input  [127:0]   write_data,
    output [127:0]   read_data
);

    wire request_clock;
    wire word_clock;
    wire macro_clock;
    wire head_clock;
    wire hold_clock;
    wire due_clock;

    reg              request_held;
    reg              write_held;
    reg  [7:0]       address_held;
    reg  [127:0]    data_held;
    reg              enable_held;
    reg              read_served;
    reg              due_first;
    reg              due_second;
    reg  [127:0]    head_word;
    reg  [127:0]    hold_word;
    reg              head_waiting;
    reg              hold_waiting;
    wire [127:0]    macro_word;

    // Request registers beside the macro. A reset clears the held request,
    // so that the first slot after it cannot enable the macro with a stale one.
    ltm_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .scan_en     (scan_en),
        .gated_clock (request_clock)
    );

    always @(posedge request_clock) begin
        if (reset) begin
            request_held <= 1'b0;
        end else begin
            request_held <= request;
        end
    end

    // Write flag, address and write data load only in a slot with a request,
    // so the macro's inputs stay still while ce_in is low. The macro reads
    // them only in the cycle after such a slot, with ce_in high.
    ltm_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (advance & request),
        .scan_en     (scan_en),
        .gated_clock (word_clock)
    );

    always @(posedge word_clock) begin
        write_held <= write;
        address_held <= address;
        data_held <= write_data;
    end

    // Enable only in a cycle that advances
    wire request_next = advance ? request : request_held;

    always @(posedge clk) begin
        enable_held <= request_next & advance_next & ~test_mode & ~reset;
        read_served <= enable_held & ~write_held & ~reset;
    end

    // Hold ce_in low in test mode also while the scan chains load enable_held
    wire macro_enable = enable_held & ~test_mode;

    // The macro's clock runs only in the cycles with ce_in high
    ltm_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .scan_en     (scan_en),
        .gated_clock (macro_clock)
    );

    fakeram_256x128 u_macro (
        .rd_out  (macro_word),
        .addr_in (address_held),
        .we_in   (write_held),
        .wd_in   (data_held),
        .clk     (macro_clock),
        .ce_in   (macro_enable)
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

    // Keep the oldest waiting word in the head register, which drives
    // read_data directly. A word that arrives while the head still waits
    // goes to the hold register, because a stall can separate a read from
    // its due slot.
    wire taken = advance & due_second;
    wire head_keeps = head_waiting & ~taken;
    wire hold_moves = taken & hold_waiting;
    wire head_load = hold_moves | (read_served & ~head_keeps);
    wire hold_load = read_served & (head_keeps | hold_moves);

    ltm_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .scan_en     (scan_en),
        .gated_clock (head_clock)
    );

    ltm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .scan_en     (scan_en),
        .gated_clock (hold_clock)
    );

    always @(posedge head_clock) begin
        head_word <= hold_moves ? hold_word : macro_word;
    end

    always @(posedge hold_clock) begin
        hold_word <= macro_word;
    end

    always @(posedge clk) begin
        if (reset) begin
            head_waiting <= 1'b0;
            hold_waiting <= 1'b0;
        end else begin
            head_waiting <= head_keeps | hold_moves | read_served;
            hold_waiting <= (hold_waiting & ~taken) | hold_load;
        end
    end

    assign read_data = head_word;

    // Two words at most wait for their slots
    reg reset_seen;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !reset) begin
            assert (!(read_served && hold_waiting && !taken));
        end
    end

endmodule
