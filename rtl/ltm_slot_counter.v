// Delayed slot tag

module ltm_slot_counter #(
    parameter DELAY = 1
) (
    input             pipe_clock,
    input             reset,
    input             frame_first,
    input             frame_end,
    input      [8:0]  line_slots,
    output reg        valid,
    output reg [14:0] line,
    output reg [7:0]  column
);

    localparam integer START_VALUE = DELAY - 2;
    localparam [6:0] START = START_VALUE[6:0];

    reg [6:0] countdown;
    reg       counting;

    always @(posedge pipe_clock) begin
        if (reset | frame_end) begin
            valid <= 1'b0;
            counting <= 1'b0;
        end else if (frame_first) begin
            counting <= 1'b1;
            countdown <= START;
        end else if (counting) begin
            if (countdown == 7'd0) begin
                counting <= 1'b0;
                valid <= 1'b1;
                line <= 15'd0;
                column <= 8'd0;
            end else begin
                countdown <= countdown - 7'd1;
            end
        end else if (valid) begin
            if ({1'b0, column} == line_slots - 9'd1) begin
                column <= 8'd0;
                line <= line + 15'd1;
            end else begin
                column <= column + 8'd1;
            end
        end
    end

endmodule
