// Clock gate

module ltm_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clock
);

    ICGx1_ASAP7_75t_R u_cell (
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (gated_clock)
    );

endmodule
