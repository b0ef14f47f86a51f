module rra_input_stages #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // one stage deeper than the reset synchroniser, so that a transfer in the
    // first cycle after a reset reaches logic that has already left it
    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;
    logic [WIDTH-1:0] third_q;

    always_ff @(posedge clk) begin
        first_q  <= data_in;
        second_q <= first_q;
        third_q  <= second_q;
    end

    assign data_out = third_q;

endmodule
