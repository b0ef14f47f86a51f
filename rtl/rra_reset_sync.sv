module rra_reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    output logic rst
);

    // assertion and release both take two edges, because no scan flop has an asynchronous reset
    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk) begin
        meta_q <= raw_rst_n;
        sync_q <= meta_q;
    end

    assign rst = !sync_q;

endmodule
