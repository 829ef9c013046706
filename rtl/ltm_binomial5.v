// Five-tap binomial sum

module ltm_binomial5 #(
    parameter WIDTH = 13
) (
    input  signed [WIDTH-1:0] tap0,
    input  signed [WIDTH-1:0] tap1,
    input  signed [WIDTH-1:0] tap2,
    input  signed [WIDTH-1:0] tap3,
    input  signed [WIDTH-1:0] tap4,
    output signed [WIDTH-1:0] result
);

    wire signed [WIDTH+4:0] far_left = {{5{tap0[WIDTH-1]}}, tap0};
    wire signed [WIDTH+4:0] near_left = {{5{tap1[WIDTH-1]}}, tap1};
    wire signed [WIDTH+4:0] centre = {{5{tap2[WIDTH-1]}}, tap2};
    wire signed [WIDTH+4:0] near_right = {{5{tap3[WIDTH-1]}}, tap3};
    wire signed [WIDTH+4:0] far_right = {{5{tap4[WIDTH-1]}}, tap4};
    wire signed [WIDTH+4:0] total = far_left + far_right + (near_left <<< 2) + (near_right <<< 2) + (centre <<< 2) + (centre <<< 1) + 8;

    assign result = total[WIDTH+3:4];

endmodule
