module rra_req (
    input  logic        clk,
    input  logic        rst,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [95:0] req_hdr,

    output logic        sched_valid,
    input  logic        sched_ready,
    output logic [1:0]  sched_sub,
    output logic [4:0]  sched_slot,
    output logic [45:0] sched_addr,
    output logic        sched_flush,
    input  logic        sched_flush_done,

    input  logic        mem_reset_detected,

    output logic        tag_write_enable,
    output logic [6:0]  tag_write_slot,
    output logic [19:0] tag_write_data,
    input  logic        tag_read_enable,
    input  logic [6:0]  tag_read_slot,

    input  logic        free_valid,
    input  logic [6:0]  free_slot,
    output logic        poison_valid,
    output logic [6:0]  poison_slot,
    input  logic        poison_ready,

    output logic        flush_active,
    input  logic        drain_request,
    output logic        core_idle,
    input  logic        packer_empty,
    input  logic        grant_busy,

    input  logic        config_request,
    input  logic [6:0]  config_value,
    output logic        config_ack,

    input  logic        snapshot_request,
    output logic        snapshot_ack,
    input  logic [31:0] count_corrected,
    input  logic [31:0] count_poisoned,
    input  logic [31:0] count_reset_poisoned,
    output logic [31:0] snapshot_corrected,
    output logic [31:0] snapshot_poisoned,
    output logic [31:0] snapshot_reset_poisoned,
    output logic [6:0]  snapshot_interleave
);

    logic        allocate;
    logic [1:0]  subchannel;
    logic        settled;

    // header buffer

    /* verilator lint_off UNUSEDSIGNAL */
    // header bits 95 to 66 are reserved
    logic [95:0] header;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        transfer;
    logic        main_free;
    logic        main_valid;
    logic [15:0] main_tag;
    logic [3:0]  main_ld_id;
    logic [45:0] main_addr;
    logic        skid_valid;
    logic        skid_valid_next;
    logic [15:0] skid_tag;
    logic [3:0]  skid_ld_id;
    logic [45:0] skid_addr;

    assign header    = req_hdr;
    assign transfer  = req_valid && req_ready;
    assign main_free = !main_valid || allocate;

    always_comb begin
        skid_valid_next = skid_valid;
        if (main_free) begin
            skid_valid_next = 1'b0;
        end else if (transfer) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            req_ready  <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            req_ready  <= !skid_valid_next && !drain_request && !flush_active;
            skid_valid <= skid_valid_next;
            if (main_free) begin
                main_valid <= skid_valid || transfer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_tag   <= header[15:0];
            skid_ld_id <= header[19:16];
            skid_addr  <= header[65:20];
        end
        if (main_free) begin
            main_tag   <= skid_valid ? skid_tag : header[15:0];
            main_ld_id <= skid_valid ? skid_ld_id : header[19:16];
            main_addr  <= skid_valid ? skid_addr : header[65:20];
        end
    end

    // interleave decode

    logic [1:0] ways;
    logic [2:0] granularity;
    logic [1:0] base;
    logic [1:0] interleave_bits;

    assign interleave_bits = main_addr[{3'd0, granularity} +: 2];

    always_comb begin
        case (ways)
            2'd0:    subchannel = base;
            2'd1:    subchannel = {base[1], interleave_bits[0]};
            default: subchannel = interleave_bits;
        endcase
    end

    // free lists

    logic [3:0]      free_available;
    logic [3:0]      free_full;
    logic [3:0][4:0] free_head;

    for (genvar s = 0; s < 4; s++) begin : g_free
        logic [31:0][4:0] slots;
        logic [5:0] read_pointer;
        logic [5:0] write_pointer;
        logic       push;
        logic       pop;

        assign push              = free_valid && free_slot[6:5] == 2'(s);
        assign pop               = allocate && subchannel == 2'(s);
        assign free_available[s] = read_pointer != write_pointer;
        assign free_full[s]      = (read_pointer ^ write_pointer) == 6'b100000;
        assign free_head[s]      = slots[read_pointer[4:0]];

        always_ff @(posedge clk) begin
            if (rst) begin
                for (int i = 0; i < 32; i++) begin
                    slots[i] <= 5'(i);
                end
                read_pointer  <= '0;
                write_pointer <= 6'd32;
            end else begin
                if (push) begin
                    slots[write_pointer[4:0]] <= free_slot[4:0];
                    write_pointer             <= write_pointer + 6'd1;
                end
                if (pop) begin
                    read_pointer <= read_pointer + 6'd1;
                end
            end
        end
    end

    // allocation and scheduler hand-off

    logic        allocation_allowed;
    logic        allocated;
    logic [19:0] tag_word;

    assign allocation_allowed = !drain_request && !flush_active && !mem_reset_detected && settled;
    assign allocate           = main_valid && allocation_allowed && free_available[subchannel] && (!sched_valid || sched_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            sched_valid <= 1'b0;
            allocated   <= 1'b0;
        end else begin
            allocated <= allocate;
            if (allocate) begin
                sched_valid <= 1'b1;
            end else if (sched_ready) begin
                sched_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            sched_sub  <= subchannel;
            sched_slot <= free_head[subchannel];
            sched_addr <= main_addr;
            tag_word   <= {main_ld_id, main_tag};
        end
    end

    // tag table write, launched on the falling edge for the macro's hold
    always_ff @(negedge clk) begin
        tag_write_enable <= allocated;
        tag_write_slot   <= {sched_sub, sched_slot};
        tag_write_data   <= tag_word;
    end

    // allocated slots not yet granted

    logic [127:0] allocated_slots;
    logic [127:0] set_mask;
    logic [127:0] clear_mask;
    logic         none_allocated;

    // the bit is set one cycle after allocation, from the hand-off register
    assign set_mask       = {127'd0, allocated} << {sched_sub, sched_slot};
    assign clear_mask     = {127'd0, tag_read_enable} << tag_read_slot;
    assign none_allocated = allocated_slots == '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            allocated_slots <= '0;
        end else begin
            allocated_slots <= (allocated_slots | set_mask) & ~clear_mask;
        end
    end

    // flush after a reset

    logic       flush_start;
    logic       flush_end;
    logic       done_low_seen;
    logic [2:0] settle_count;

    assign flush_start = mem_reset_detected && !flush_active;
    assign flush_end   = sched_flush && sched_flush_done && done_low_seen && !mem_reset_detected && none_allocated;
    assign settled     = settle_count == 3'd7;

    // an answer that was already high when the flush began, as across a core
    // reset, is not taken: sched_flush drops until it falls, then rises again
    always_ff @(posedge clk) begin
        if (rst) begin
            done_low_seen <= 1'b0;
        end else if (flush_end) begin
            done_low_seen <= 1'b0;
        end else if (sched_flush && !sched_flush_done) begin
            done_low_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_active <= 1'b1;
            sched_flush  <= 1'b1;
        end else begin
            if (flush_start) begin
                flush_active <= 1'b1;
            end else if (flush_end) begin
                flush_active <= 1'b0;
            end
            if (flush_end || (sched_flush && sched_flush_done && !done_low_seen)) begin
                sched_flush <= 1'b0;
            end else if (flush_active && !sched_flush_done) begin
                sched_flush <= 1'b1;
            end
        end
    end

    // settle_count runs from every change of flush_active. The walk waits for it
    // so that no ordinary grant is still in the arbiter, and allocation waits for
    // it so that every receive port has stopped dropping tags.
    always_ff @(posedge clk) begin
        if (rst) begin
            settle_count <= '0;
        end else if (flush_start || flush_end) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    // poison walk

    logic [6:0] walk_index;
    logic       walking;

    assign walking = flush_active && settled;

    always_ff @(posedge clk) begin
        if (rst) begin
            poison_valid <= 1'b0;
            walk_index   <= '0;
        end else if (!poison_valid || poison_ready) begin
            poison_valid <= walking && allocated_slots[walk_index];
            walk_index   <= walk_index + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!poison_valid || poison_ready) begin
            poison_slot <= walk_index;
        end
    end

    // drain

    always_ff @(posedge clk) begin
        if (rst) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= drain_request && &free_full && !sched_valid && packer_empty && !grant_busy && !flush_active && !sched_flush_done;
        end
    end

    // configuration in force

    always_ff @(posedge clk) begin
        if (rst) begin
            config_ack  <= 1'b0;
            ways        <= 2'd2;
            granularity <= '0;
            base        <= '0;
        end else begin
            config_ack <= config_request;
            if (config_request && !config_ack) begin
                ways        <= config_value[1:0];
                granularity <= config_value[4:2];
                base        <= config_value[6:5];
            end
        end
    end

    // counter snapshot

    always_ff @(posedge clk) begin
        if (rst) begin
            snapshot_ack <= 1'b0;
        end else begin
            snapshot_ack <= snapshot_request;
        end
    end

    // the ring may still see the acknowledge through a reset, so the copy holds until it ends
    always_ff @(posedge clk) begin
        if (!rst && snapshot_request && !snapshot_ack) begin
            snapshot_corrected      <= count_corrected;
            snapshot_poisoned       <= count_poisoned;
            snapshot_reset_poisoned <= count_reset_poisoned;
            snapshot_interleave     <= {base, granularity, ways};
        end
    end

endmodule
