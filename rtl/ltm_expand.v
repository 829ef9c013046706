// Horizontal expand of one coarse position

module ltm_expand #(
    parameter WIDTH = 13
) (
    input  signed [WIDTH-1:0] left,
    input  signed [WIDTH-1:0] middle,
    input  signed [WIDTH-1:0] right,
    output signed [WIDTH+2:0] even_sum,
    output signed [WIDTH+2:0] odd_sum
);

    wire signed [WIDTH+2:0] left_wide = {{3{left[WIDTH-1]}}, left};
    wire signed [WIDTH+2:0] middle_wide = {{3{middle[WIDTH-1]}}, middle};
    wire signed [WIDTH+2:0] right_wide = {{3{right[WIDTH-1]}}, right};

    assign even_sum = left_wide + right_wide + (middle_wide <<< 2) + (middle_wide <<< 1);
    assign odd_sum = (middle_wide + right_wide) <<< 2;

endmodule
