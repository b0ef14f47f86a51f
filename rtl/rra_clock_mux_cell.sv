module rra_clock_mux_cell (
    input  logic clk0,
    input  logic enable0,
    input  logic clk1,
    input  logic enable1,
    output logic clk_out
);

    AO22x2_ASAP7_75t_L u_cell (
        .A1 (clk0),
        .A2 (enable0),
        .B1 (clk1),
        .B2 (enable1),
        .Y  (clk_out)
    );

endmodule
