// Test clock select

module ltm_clock_mux (
    input  clk,
    input  scan_clk,
    input  test_mode,
    output clock_out
);

    // test_mode is static in every mode, so the AND-OR form cannot glitch
    wire functional_leg = clk & ~test_mode;
    wire test_leg = scan_clk & test_mode;

    assign clock_out = functional_leg | test_leg;

endmodule
