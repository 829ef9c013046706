// Tag of an earlier pipeline stage

module ltm_tag_shift #(
    parameter [8:0] OFFSET = 9'd1
) (
    input        valid,
    input [14:0] line,
    input [7:0]  column,
    input [8:0]  line_slots,
    output       shifted_valid,
    output [14:0] shifted_line,
    output [7:0] shifted_column
);

    // A line has at least 32 slots, so an offset of up to 32 reaches back
    // one line at most
    wire [9:0] column_wide = {2'b0, column};
    wire [9:0] slots_wide = {1'b0, line_slots};
    wire same_line = column_wide >= {1'b0, OFFSET};
    wire [9:0] direct = column_wide - {1'b0, OFFSET};
    wire [9:0] wrapped = column_wide + slots_wide - {1'b0, OFFSET};

    generate
        if (OFFSET <= 9'd32) begin : g_near
            assign shifted_valid = valid & (same_line | (line != 15'd0));
            assign shifted_line = same_line ? line : line - 15'd1;
            assign shifted_column = same_line ? direct[7:0] : wrapped[7:0];
        end else begin : g_far
            wire one_back = ~same_line & (column_wide + slots_wide >= {1'b0, OFFSET});
            wire [9:0] wrapped_twice = wrapped + slots_wide;

            assign shifted_valid = valid & (same_line | (one_back & (line != 15'd0)) | (line > 15'd1));
            assign shifted_line = same_line ? line : (one_back ? line - 15'd1 : line - 15'd2);
            assign shifted_column = same_line ? direct[7:0] : (one_back ? wrapped[7:0] : wrapped_twice[7:0]);
        end
    endgenerate

endmodule
