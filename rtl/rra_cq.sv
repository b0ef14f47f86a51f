module rra_cq (
    input  logic       write_clk,
    input  logic       write_rst,
    input  logic       push,
    input  logic [4:0] push_slot,
    input  logic       read_clk,
    input  logic       read_rst,
    input  logic       discard,
    output logic       head_valid,
    output logic [4:0] head_slot,
    input  logic       pop
);

    // write side
    logic [4:0] entries_q [32];
    logic [5:0] write_binary_q;
    logic [5:0] write_next;
    logic [5:0] write_gray_q;

    assign write_next = write_binary_q + 6'd1;

    always_ff @(posedge write_clk) begin
        if (push) begin
            entries_q[write_binary_q[4:0]] <= push_slot;
        end
    end

    // only the core reset clears the pointer, so that it never jumps while the core samples it
    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_binary_q <= 6'd0;
            write_gray_q   <= 6'd0;
        end else if (push) begin
            write_binary_q <= write_next;
            write_gray_q   <= write_next ^ (write_next >> 1);
        end
    end

    // pointer into the core
    logic [5:0] write_gray_sync;
    logic [5:0] write_binary_sync;

    rra_sync #(
        .WIDTH (6)
    ) u_pointer_sync (
        .clk      (read_clk),
        .async_in (write_gray_q),
        .sync_out (write_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            write_binary_sync[i] = ^(write_gray_sync >> i);
        end
    end

    // read side
    logic [5:0] read_binary_q;
    logic [5:0] read_next;
    logic [5:0] read_gray_q;

    assign read_next = read_binary_q + 6'd1;

    // while discarding, the read pointer follows the writer and the queue reads as empty
    always_ff @(posedge read_clk) begin
        if (read_rst || discard) begin
            read_binary_q <= write_binary_sync;
            read_gray_q   <= write_gray_sync;
        end else if (pop) begin
            read_binary_q <= read_next;
            read_gray_q   <= read_next ^ (read_next >> 1);
        end
    end

    assign head_valid = !read_rst && !discard && read_gray_q != write_gray_sync;
    assign head_slot  = entries_q[read_binary_q[4:0]];

    pop_only_head : assert property (@(posedge read_clk) disable iff (read_rst || discard) !pop || head_valid);

endmodule
