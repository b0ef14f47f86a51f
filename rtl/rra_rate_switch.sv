module rra_rate_switch (
    input  logic       clk,
    input  logic       rst,
    input  logic       memory_reset,

    input  logic       rate_write,
    input  logic       interleave_write,
    input  logic [6:0] write_value,
    input  logic       snapshot_done,

    output logic       rate_request,
    output logic       rate_in_force,
    output logic       running,
    output logic       waiting,
    output logic       core_drained,
    output logic [1:0] mux_on_memb,

    output logic       rate_sel,
    input  logic       rate_ack_async,
    input  logic [1:0] mux_on_a_async,
    input  logic [1:0] mux_on_b_async,

    output logic       drain_request,
    input  logic       core_idle_async,
    output logic       config_request,
    output logic [6:0] config_value,
    input  logic       config_ack_async
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        RATE,
        MUX,
        CONFIG,
        CONFIG_END,
        REFRESH,
        RELEASE
    } state_t;

    state_t state;
    logic   switching_rate;

    // synchronisers

    logic       rate_ack;
    logic       config_ack;
    logic [1:0] mux_on_mema;

    rra_sync u_rate_ack_sync (
        .clk      (clk),
        .async_in (rate_ack_async),
        .sync_out (rate_ack)
    );

    rra_sync u_idle_sync (
        .clk      (clk),
        .async_in (core_idle_async),
        .sync_out (core_drained)
    );

    rra_sync u_config_ack_sync (
        .clk      (clk),
        .async_in (config_ack_async),
        .sync_out (config_ack)
    );

    rra_sync #(
        .WIDTH (4)
    ) u_mux_state_sync (
        .clk      (clk),
        .async_in ({mux_on_b_async, mux_on_a_async}),
        .sync_out ({mux_on_memb, mux_on_mema})
    );

    // writes waiting for a sequence

    logic       rate_pending;
    logic       config_pending;
    logic [6:0] interleave_written;
    logic       start_rate;
    logic       start_config;

    assign start_rate   = state == IDLE && rate_pending && rate_request != rate_in_force;
    assign start_config = state == IDLE && config_pending && !start_rate;
    assign running      = state != IDLE;
    assign waiting      = rate_pending || config_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            rate_pending   <= 1'b0;
            config_pending <= 1'b0;
        end else begin
            if (rate_write) begin
                rate_pending <= 1'b1;
            end else if (state == IDLE) begin
                rate_pending <= 1'b0;
            end
            if (interleave_write) begin
                config_pending <= 1'b1;
            end else if (start_config) begin
                config_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (interleave_write) begin
            interleave_written <= write_value;
        end
        if (start_config) begin
            config_value <= interleave_written;
        end
    end

    // rate registers

    logic rate_ready;
    logic muxes_match;

    assign rate_ready  = rate_ack == rate_sel;
    assign muxes_match = mux_on_mema == {2{!rate_in_force}} && mux_on_memb == {2{rate_in_force}};

    // only a power-up, with the memory side in reset too, returns the rate to DDR5-6400
    always_ff @(posedge clk) begin
        if (rst && memory_reset) begin
            rate_in_force <= 1'b0;
        end else if (!rst && state == RATE && rate_ready) begin
            rate_in_force <= rate_sel;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rate_sel     <= !memory_reset && rate_in_force;
            rate_request <= !memory_reset && rate_in_force;
        end else begin
            if (state == DRAIN && core_drained && switching_rate) begin
                rate_sel <= rate_request;
            end
            if (rate_write) begin
                rate_request <= write_value[0];
            end
        end
    end

    // sequencer

    logic refresh_half;

    // a ring reset holds the drain until the muxes and the PHY are back at the rate in force
    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= MUX;
            drain_request  <= 1'b1;
            config_request <= 1'b0;
            switching_rate <= 1'b0;
            refresh_half   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_rate || start_config) begin
                        state          <= DRAIN;
                        drain_request  <= 1'b1;
                        switching_rate <= start_rate;
                    end
                end
                DRAIN: begin
                    if (core_drained && switching_rate) begin
                        state <= RATE;
                    end else if (core_drained) begin
                        state          <= CONFIG;
                        config_request <= 1'b1;
                    end
                end
                RATE: begin
                    if (rate_ready) begin
                        state <= MUX;
                    end
                end
                MUX: begin
                    if (muxes_match && rate_ready) begin
                        state         <= RELEASE;
                        drain_request <= 1'b0;
                    end
                end
                CONFIG: begin
                    if (config_ack) begin
                        state          <= CONFIG_END;
                        config_request <= 1'b0;
                    end
                end
                CONFIG_END: begin
                    if (!config_ack) begin
                        state        <= REFRESH;
                        refresh_half <= 1'b0;
                    end
                end
                // the second snapshot after the change was requested after the
                // core applied it, so INTERLEAVE reads the new value from here on
                REFRESH: begin
                    if (snapshot_done && refresh_half) begin
                        state         <= RELEASE;
                        drain_request <= 1'b0;
                    end else if (snapshot_done) begin
                        refresh_half <= 1'b1;
                    end
                end
                RELEASE: begin
                    if (!core_drained) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
