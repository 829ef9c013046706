// SRAM word held beside its user

module ltm_word_register #(
    parameter FIELDS = 8,
    parameter FIELD_BITS = 13,
    parameter INDEX_BITS = 3
) (
    input                            pipe_clock,
    input                            scan_en,
    input                            load,
    input  [FIELDS*FIELD_BITS-1:0]   memory_word,
    input                            update,
    input  [INDEX_BITS-1:0]          field,
    input  [FIELD_BITS-1:0]          value,
    output [FIELDS*FIELD_BITS-1:0]   word
);

    genvar index;

    // One clock gate for each field: a field loads from the macro, or takes a new value
    generate
        for (index = 0; index < FIELDS; index = index + 1) begin : g_field
            wire selected = update & (field == index);
            wire field_clock;
            reg  [FIELD_BITS-1:0] content;

            ltm_clock_gate u_gate (
                .clk         (pipe_clock),
                .enable      (load | selected),
                .scan_en     (scan_en),
                .gated_clock (field_clock)
            );

            always @(posedge field_clock) begin
                content <= selected ? value : memory_word[index*FIELD_BITS +: FIELD_BITS];
            end

            assign word[index*FIELD_BITS +: FIELD_BITS] = content;
        end
    endgenerate

endmodule
