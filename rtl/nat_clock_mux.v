// Test clock multiplexer at a clock root.
module nat_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire func_select;

    // No glitch protection, because test_mode is static in every mode
    INVx1_ASAP7_75t_L u_select (
        .A (test_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (func_clk),
        .A2 (func_select),
        .B1 (test_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
