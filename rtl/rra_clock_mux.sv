module rra_clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic select_async,
    output logic on_a,
    output logic on_b,
    output logic clk_out
);

    // each leg waits for the other to stop, and changes only while its own clock is low
    // the select must hold until the new leg reports on, because a quick return can open both legs
    logic start_a;
    logic start_b;
    logic want_a;
    logic want_b;
    logic on_a_q;
    logic on_b_q;

    assign start_a = !select_async && !on_b_q;
    assign start_b = select_async && !on_a_q;

    rra_sync u_sync_a (
        .clk      (clk_a),
        .async_in (start_a),
        .sync_out (want_a)
    );

    rra_sync u_sync_b (
        .clk      (clk_b),
        .async_in (start_b),
        .sync_out (want_b)
    );

    // no reset, since a defined select settles both legs within a few source cycles
    always_ff @(negedge clk_a) begin
        on_a_q <= want_a;
    end

    always_ff @(negedge clk_b) begin
        on_b_q <= want_b;
    end

    assign on_a = on_a_q;
    assign on_b = on_b_q;

    // merge and scan legs
    logic merged;

    rra_clock_mux_cell u_merge (
        .clk0    (clk_a),
        .enable0 (on_a_q),
        .clk1    (clk_b),
        .enable1 (on_b_q),
        .clk_out (merged)
    );

    rra_clock_mux_cell u_scan (
        .clk0    (merged),
        .enable0 (!scan_mode),
        .clk1    (scan_clk),
        .enable1 (scan_mode),
        .clk_out (clk_out)
    );

endmodule
