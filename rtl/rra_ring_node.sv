module rra_ring_node (
    input  logic        clk,
    input  logic        rst,
    input  logic        memory_reset,

    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_data,

    output logic        rate_sel,
    input  logic        rate_ack_async,
    output logic        mux_select,
    input  logic [1:0]  mux_on_a_async,
    input  logic [1:0]  mux_on_b_async,

    output logic        drain_request,
    input  logic        core_idle_async,
    output logic        config_request,
    output logic [6:0]  config_value,
    input  logic        config_ack_async,

    output logic        snapshot_request,
    input  logic        snapshot_ack_async,
    input  logic [31:0] snapshot_corrected,
    input  logic [31:0] snapshot_poisoned,
    input  logic [31:0] snapshot_reset_poisoned,
    input  logic [6:0]  snapshot_interleave
);

    localparam logic [5:0]  NODE_ADDRESS = 6'd5;
    localparam logic [31:0] ID_VALUE     = 32'h52524101;

    // input stages

    logic        packet_valid;
    logic [47:0] packet;

    rra_input_stages #(
        .WIDTH (49)
    ) u_input_stages (
        .clk      (clk),
        .data_in  ({ring_in_valid, ring_in_data}),
        .data_out ({packet_valid, packet})
    );

    // packet decode

    logic [1:0]  kind;
    logic [7:0]  address;
    logic        request;
    logic        write;
    logic        rate_write;
    logic        interleave_write;

    assign kind             = packet[47:46];
    assign address          = packet[39:32];
    assign request          = packet_valid && packet[45:40] == NODE_ADDRESS && (kind == 2'd1 || kind == 2'd2);
    assign write            = request && kind == 2'd2;
    assign rate_write       = write && address == 8'h01;
    assign interleave_write = write && address == 8'h02;

    // counter snapshot

    logic        snapshot_ack;
    logic        snapshot_done;
    logic [31:0] corrected;
    logic [31:0] poisoned;
    logic [31:0] reset_poisoned;
    logic [6:0]  interleave;

    rra_sync u_snapshot_ack_sync (
        .clk      (clk),
        .async_in (snapshot_ack_async),
        .sync_out (snapshot_ack)
    );

    assign snapshot_done = snapshot_request && snapshot_ack;

    always_ff @(posedge clk) begin
        if (rst) begin
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= !snapshot_ack;
        end
    end

    // a ring reset alone keeps the last copies, which are still the core's values
    always_ff @(posedge clk) begin
        if (rst && memory_reset) begin
            corrected      <= '0;
            poisoned       <= '0;
            reset_poisoned <= '0;
            interleave     <= 7'h02;
        end else if (snapshot_done) begin
            corrected      <= snapshot_corrected;
            poisoned       <= snapshot_poisoned;
            reset_poisoned <= snapshot_reset_poisoned;
            interleave     <= snapshot_interleave;
        end
    end

    // rate switch and configuration change

    logic       rate_request;
    logic       rate_in_force;
    logic       running;
    logic       waiting;
    logic       core_drained;
    logic [1:0] mux_on_memb;

    rra_rate_switch u_rate_switch (
        .clk              (clk),
        .rst              (rst),
        .memory_reset     (memory_reset),
        .rate_write       (rate_write),
        .interleave_write (interleave_write),
        .write_value      (packet[6:0]),
        .snapshot_done    (snapshot_done),
        .rate_request     (rate_request),
        .rate_in_force    (rate_in_force),
        .running          (running),
        .waiting          (waiting),
        .core_drained     (core_drained),
        .mux_on_memb      (mux_on_memb),
        .rate_sel         (rate_sel),
        .rate_ack_async   (rate_ack_async),
        .mux_on_a_async   (mux_on_a_async),
        .mux_on_b_async   (mux_on_b_async),
        .drain_request    (drain_request),
        .core_idle_async  (core_idle_async),
        .config_request   (config_request),
        .config_value     (config_value),
        .config_ack_async (config_ack_async)
    );

    assign mux_select = rate_in_force;

    // register read, after the write of the same packet

    logic [31:0] value;

    always_comb begin
        case (address)
            8'h00:   value = ID_VALUE;
            8'h01:   value = {31'd0, rate_write ? packet[0] : rate_request};
            8'h02:   value = {25'd0, interleave};
            8'h03:   value = {26'd0, waiting, core_drained, running, mux_on_memb, rate_in_force};
            8'h04:   value = corrected;
            8'h05:   value = poisoned;
            8'h06:   value = reset_poisoned;
            default: value = '0;
        endcase
    end

    // output register

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= packet_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            ring_out_data <= {2'd3, packet[45:32], value};
        end else begin
            ring_out_data <= packet;
        end
    end

endmodule
