module rra_arb #(
    parameter int DECODE_LANES = 2
) (
    input  logic                          clk,
    input  logic                          rst,

    input  logic [3:0]                    head_valid,
    input  logic [3:0][4:0]               head_slot,
    output logic [3:0]                    cq_pop,
    output logic [3:0]                    land_read_enable,
    output logic [3:0][5:0]               land_read_address,

    input  logic                          credit_valid,
    input  logic [2:0]                    credit_num,

    input  logic                          poison_valid,
    input  logic [6:0]                    poison_slot,
    output logic                          poison_ready,

    output logic                          buffer_reserve,
    input  logic                          buffer_available,

    output logic [DECODE_LANES-1:0]       lane_start,
    output logic [DECODE_LANES-1:0][1:0]  lane_subchannel,
    output logic [DECODE_LANES-1:0]       lane_poison,

    output logic                          tag_read_enable,
    output logic [6:0]                    tag_read_slot,
    output logic                          free_valid,
    output logic [6:0]                    free_slot,
    output logic                          grant_busy
);

    // head registers
    logic [3:0]      ready_q;
    logic [3:0]      second_half_q;
    logic [3:0][5:0] address_q;

    // age of each pair of heads, set when the younger one became ready
    function automatic int pair(input int low, input int high);
        return low * (7 - low) / 2 + high - low - 1;
    endfunction

    logic [5:0] lower_older_q;
    logic [3:0] arriving;

    assign arriving = head_valid & ~ready_q;

    for (genvar i = 0; i < 4; i++) begin : g_age_low
        for (genvar j = i + 1; j < 4; j++) begin : g_age_high
            always_ff @(posedge clk) begin
                if (arriving[j]) begin
                    lower_older_q[pair(i, j)] <= 1'b1;
                end else if (arriving[i]) begin
                    lower_older_q[pair(i, j)] <= 1'b0;
                end
            end
        end
    end

    // ahead[s][t] is set when head t is older than head s
    logic [3:0][3:0] ahead;

    for (genvar s = 0; s < 4; s++) begin : g_ahead
        for (genvar t = 0; t < 4; t++) begin : g_other
            if (t < s) begin : g_lower
                assign ahead[s][t] = lower_older_q[pair(t, s)];
            end else if (t > s) begin : g_higher
                assign ahead[s][t] = !lower_older_q[pair(s, t)];
            end else begin : g_self
                assign ahead[s][t] = 1'b0;
            end
        end
    end

    // pick
    logic                    credit_ok_q;
    logic                    turn_q;
    logic [DECODE_LANES-1:0] lane_start_q;
    logic [DECODE_LANES-1:0] turn;
    logic                    lane_free;
    logic                    grant_open;
    logic [3:0]              blocked;
    logic [3:0]              pick;
    logic                    poison_pick;
    logic                    grant;

    always_comb begin
        for (int l = 0; l < DECODE_LANES; l++) begin
            turn[l] = turn_q == 1'(l);
        end
    end

    // a lane reads its line over two cycles and cannot take the grant right after its own
    assign lane_free  = !(|(lane_start_q & turn));
    assign grant_open = credit_ok_q && buffer_available && lane_free;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            blocked[s] = |(ready_q & ahead[s]);
            pick[s]    = grant_open && ready_q[s] && !blocked[s];
        end
    end

    // poison grants go only while no head is held
    assign poison_ready = grant_open && !(|ready_q);
    assign poison_pick  = poison_ready && poison_valid;
    assign grant        = |pick || poison_pick;

    assign cq_pop           = pick;
    assign land_read_enable = pick | second_half_q;
    assign buffer_reserve   = grant;

    // heads follow the queues and a picked head reads half B next
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q       <= '0;
            second_half_q <= '0;
        end else begin
            ready_q       <= head_valid & ~pick;
            second_half_q <= pick;
        end
    end

    logic [3:0][6:0] global_slot;

    for (genvar s = 0; s < 4; s++) begin : g_address
        always_ff @(posedge clk) begin
            if (pick[s]) begin
                address_q[s] <= {address_q[s][5:1], 1'b1};
            end else begin
                address_q[s] <= {head_slot[s], 1'b0};
            end
        end

        assign global_slot[s] = {2'(s), address_q[s][5:1]};
    end

    assign land_read_address = address_q;

    // response credits
    logic [7:0] credit_q;
    logic [8:0] credit_sum;
    logic [8:0] credit_next;

    assign credit_sum  = {1'b0, credit_q} + 9'(credit_valid ? credit_num : 3'd0);
    assign credit_next = credit_sum - 9'(grant);

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_q    <= '0;
            credit_ok_q <= 1'b0;
        end else begin
            credit_q    <= credit_next[7:0] | {8{credit_next[8]}};
            credit_ok_q <= credit_sum != 9'd0 && !(credit_sum == 9'd1 && grant);
        end
    end

    // granted slot
    logic [6:0] grant_slot;
    logic [1:0] grant_subchannel;

    always_comb begin
        grant_slot = {7{poison_pick}} & poison_slot;
        for (int s = 0; s < 4; s++) begin
            grant_slot = grant_slot | ({7{pick[s]}} & global_slot[s]);
        end
    end

    assign grant_subchannel = {pick[3] || pick[2], pick[3] || pick[1]};

    // lanes take grants in turn
    logic [DECODE_LANES-1:0]      lane_poison_q;
    logic [DECODE_LANES-1:0][1:0] lane_subchannel_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            turn_q       <= 1'b0;
            lane_start_q <= '0;
        end else begin
            turn_q       <= DECODE_LANES > 1 && (turn_q ^ grant);
            lane_start_q <= {DECODE_LANES{grant}} & turn;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < DECODE_LANES; l++) begin
            if (grant && turn[l]) begin
                lane_subchannel_q[l] <= grant_subchannel;
                lane_poison_q[l]     <= poison_pick;
            end
        end
    end

    assign lane_start      = lane_start_q;
    assign lane_subchannel = lane_subchannel_q;
    assign lane_poison     = lane_poison_q;

    // tag table read, then the slot is freed once both halves and the tag have been read
    logic       grant_q;
    logic       reading_q;
    logic       free_q;
    logic [6:0] grant_slot_q;
    logic [6:0] reading_slot_q;
    logic [6:0] free_slot_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_q   <= 1'b0;
            reading_q <= 1'b0;
            free_q    <= 1'b0;
        end else begin
            grant_q   <= grant;
            reading_q <= grant_q;
            free_q    <= reading_q;
        end
    end

    always_ff @(posedge clk) begin
        grant_slot_q   <= grant_slot;
        reading_slot_q <= grant_slot_q;
        free_slot_q    <= reading_slot_q;
    end

    assign tag_read_enable = grant_q;
    assign tag_read_slot   = grant_slot_q;
    assign free_valid      = free_q;
    assign free_slot       = free_slot_q;
    assign grant_busy      = |ready_q || grant_q || reading_q || free_q;

    one_grant : assert property (@(posedge clk) disable iff (rst) (pick & (pick - 4'd1)) == 4'd0 && !(poison_pick && |pick));
    credit_for_grant : assert property (@(posedge clk) disable iff (rst) !grant || credit_q != 8'd0);

endmodule
