module rra_rx (
    input  logic         clk,
    input  logic         rst,
    input  logic         drop_async,
    input  logic [319:0] dfi_rddata,
    input  logic [7:0]   dfi_rddata_valid,
    input  logic         dfi_rdtag_valid,
    input  logic [4:0]   dfi_rdtag_slot,
    output logic         land_write_enable,
    output logic [5:0]   land_write_address,
    output logic [319:0] land_write_data,
    output logic         cq_push,
    output logic [4:0]   cq_push_slot
);

    // dfi capture
    logic [319:0] data_q;
    logic [7:0]   valid_q;
    logic         tag_valid_q;
    logic [4:0]   tag_slot_q;

    always_ff @(posedge clk) begin
        data_q      <= dfi_rddata;
        valid_q     <= dfi_rddata_valid;
        tag_valid_q <= dfi_rdtag_valid;
        tag_slot_q  <= dfi_rdtag_slot;
    end

    // flush from the core
    logic drop;
    logic clear;

    rra_sync u_drop_sync (
        .clk      (clk),
        .async_in (drop_async),
        .sync_out (drop)
    );

    assign clear = rst | drop;

    // burst tracking
    logic       busy_q;
    logic       half_b_q;
    logic [2:0] phase_q;
    logic [7:0] window_select_q;
    logic [7:0] take_current;
    logic [7:0] burst_beats;
    logic [7:0] start_candidates;
    logic       start;
    logic [2:0] start_phase;
    logic       busy_next;
    logic       half_b_next;
    logic [2:0] phase_next;
    logic       complete;
    logic       complete_a;

    // a half that starts at phase p ends below phase p in the next cycle, and at phase 0 it fills one cycle
    always_comb begin
        for (int q = 0; q < 8; q++) begin
            take_current[q] = phase_q == 3'd0 || 3'(q) < phase_q;
        end
    end

    assign burst_beats      = {8{busy_q}} & (take_current | {8{!half_b_q}});
    assign start_candidates = valid_q & ~burst_beats;
    assign start            = |start_candidates;

    always_comb begin
        start_phase = 3'd0;
        for (int q = 7; q >= 0; q--) begin
            if (start_candidates[q]) begin
                start_phase = 3'(q);
            end
        end
    end

    always_comb begin
        if (start) begin
            busy_next   = 1'b1;
            half_b_next = start_phase == 3'd0;
            phase_next  = start_phase;
        end else if (busy_q && !half_b_q) begin
            busy_next   = 1'b1;
            half_b_next = 1'b1;
            phase_next  = phase_q;
        end else begin
            busy_next   = 1'b0;
            half_b_next = 1'b0;
            phase_next  = 3'd0;
        end
    end

    // the window select is a one-hot copy of the phase, so that the half-cycle path to the write register is one AND-OR level
    always_ff @(posedge clk) begin
        if (clear) begin
            busy_q          <= 1'b0;
            half_b_q        <= 1'b0;
            phase_q         <= 3'd0;
            window_select_q <= 8'h80;
        end else begin
            busy_q          <= busy_next;
            half_b_q        <= half_b_next;
            phase_q         <= phase_next;
            window_select_q <= 8'd1 << (phase_next - 3'd1);
        end
    end

    assign complete   = busy_q | valid_q[0];
    assign complete_a = complete & !half_b_q;

    // a burst is sixteen beats in consecutive phases
    burst_continues : assert property (@(posedge clk) disable iff (clear) (valid_q & burst_beats) == burst_beats);

    // tag fifo
    logic [4:0] tag_entries_q [32];
    logic [4:0] tag_write_pointer_q;
    logic [4:0] tag_read_pointer_q;
    logic [4:0] tag_read_next;
    logic [4:0] tag_head_q;

    // One register per entry, written where the write pointer points. Written as one array with an
    // indexed write, synthesis took the fifo for a memory with a registered read port: it moved the head
    // register to the address side, where it merged with the read pointer, so that the head lost its name
    // in the netlist (40 registers unmatched in the RTL comparison of route-2) and the 32-to-1 read moved
    // onto the half-cycle path into the landing write address.
    for (genvar entry = 0; entry < 32; entry++) begin : g_tag_entry
        always_ff @(posedge clk) begin
            if (tag_valid_q && tag_write_pointer_q == 5'(entry)) begin
                tag_entries_q[entry] <= tag_slot_q;
            end
        end
    end

    always_comb begin
        if (clear) begin
            tag_read_next = 5'd0;
        end else begin
            tag_read_next = tag_read_pointer_q + 5'(complete_a);
        end
    end

    // no full or empty flag, because a port never holds more tags than its 32 slots
    always_ff @(posedge clk) begin
        tag_read_pointer_q <= tag_read_next;
        if (clear) begin
            tag_write_pointer_q <= 5'd0;
        end else if (tag_valid_q) begin
            tag_write_pointer_q <= tag_write_pointer_q + 5'd1;
        end
    end

    // the head is registered to keep the fifo read off the half-cycle path, with a bypass for a tag written at the same edge
    always_ff @(posedge clk) begin
        if (tag_valid_q && tag_write_pointer_q == tag_read_next) begin
            tag_head_q <= tag_slot_q;
        end else begin
            tag_head_q <= tag_entries_q[tag_read_next];
        end
    end

    // half line in beat order
    logic [319:40] previous_q;
    logic [599:0]  window;
    logic [319:0]  half_data;

    always_ff @(posedge clk) begin
        previous_q <= data_q[319:40];
    end

    // phases 1 to 7 of the last cycle, then phases 0 to 7 of this one
    assign window = {data_q, previous_q};

    always_comb begin
        half_data = '0;
        for (int offset = 0; offset < 8; offset++) begin
            half_data = half_data | ({320{window_select_q[offset]}} & window[40*offset +: 320]);
        end
    end

    // landing write on the falling edge
    logic         write_enable_q;
    logic [5:0]   write_address_q;
    logic [319:0] write_data_q;

    always_ff @(negedge clk) begin
        if (clear) begin
            write_enable_q <= 1'b0;
        end else begin
            write_enable_q <= complete;
        end
    end

    // half B goes to the slot that half A took one cycle before
    always_ff @(negedge clk) begin
        write_data_q <= half_data;
        if (half_b_q) begin
            write_address_q <= {write_address_q[5:1], 1'b1};
        end else begin
            write_address_q <= {tag_head_q, 1'b0};
        end
    end

    assign land_write_enable  = write_enable_q;
    assign land_write_address = write_address_q;
    assign land_write_data    = write_data_q;

    // Publish with the half B write, from the rising-edge state that feeds the write register. Taken from
    // the falling-edge register, the push left the queue half a cycle, 21 ps of slack at placement.
    logic [4:0] publish_slot_q;

    always_ff @(posedge clk) begin
        if (complete_a) begin
            publish_slot_q <= tag_head_q;
        end
    end

    assign cq_push      = complete & half_b_q & !clear;
    assign cq_push_slot = publish_slot_q;

endmodule
