// Log conversion

module ltm_log2 (
    input  [15:0] sample,
    output [11:0] log_value
);

    // Find the leading one
    reg [3:0] lead;
    integer bit_index;

    always @(*) begin
        lead = 4'd0;
        for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
            if (sample[bit_index]) begin
                lead = bit_index[3:0];
            end
        end
    end

    // Take the eight bits below it
    wire [15:0] normal = sample << (4'd15 - lead);
    wire [7:0] fraction = normal[14:7];

    assign log_value = {lead, fraction};

endmodule
