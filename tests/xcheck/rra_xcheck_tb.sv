`timescale 1ns/1ps

module rra_xcheck_tb;

    logic core_clk = 1'b0;
    logic mema_clk = 1'b0;
    logic memb_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mem_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #0.444444 core_clk = !core_clk;
    always #0.625 mema_clk = !mema_clk;
    always #0.833333 memb_clk = !memb_clk;
    always #2.0 ring_clk = !ring_clk;
    always #5.0 scan_clk = !scan_clk;

    // inputs idle and known, as the interface asks during reset
    logic         req_ready;
    logic         sched_valid;
    logic [1:0]   sched_sub;
    logic [4:0]   sched_slot;
    logic [45:0]  sched_addr;
    logic         sched_flush;
    logic         flit_valid;
    logic [543:0] flit_data;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic         rate_sel;
    logic [15:0]  scan_out;

    rra dut (
        .core_clk           (core_clk),
        .mema_clk           (mema_clk),
        .memb_clk           (memb_clk),
        .ring_clk           (ring_clk),
        .scan_clk           (scan_clk),
        .core_rst_n         (core_rst_n),
        .mem_rst_n          (mem_rst_n),
        .ring_rst_n         (ring_rst_n),
        .req_valid          (1'b0),
        .req_ready          (req_ready),
        .req_hdr            (96'd0),
        .sched_valid        (sched_valid),
        .sched_ready        (1'b0),
        .sched_sub          (sched_sub),
        .sched_slot         (sched_slot),
        .sched_addr         (sched_addr),
        .sched_flush        (sched_flush),
        .sched_flush_done   (1'b0),
        .flit_valid         (flit_valid),
        .flit_ready         (1'b1),
        .flit_data          (flit_data),
        .crd_rtn_valid      (1'b0),
        .crd_rtn_num        (3'd0),
        .dfi0_rddata        (320'd0),
        .dfi0_rddata_valid  (8'd0),
        .dfi0_rdtag_valid   (1'b0),
        .dfi0_rdtag_slot    (5'd0),
        .dfi1_rddata        (320'd0),
        .dfi1_rddata_valid  (8'd0),
        .dfi1_rdtag_valid   (1'b0),
        .dfi1_rdtag_slot    (5'd0),
        .dfi2_rddata        (320'd0),
        .dfi2_rddata_valid  (8'd0),
        .dfi2_rdtag_valid   (1'b0),
        .dfi2_rdtag_slot    (5'd0),
        .dfi3_rddata        (320'd0),
        .dfi3_rddata_valid  (8'd0),
        .dfi3_rdtag_valid   (1'b0),
        .dfi3_rdtag_slot    (5'd0),
        .ring_in_valid      (1'b0),
        .ring_in_data       (48'd0),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .rate_sel           (rate_sel),
        .rate_ack           (1'b0),
        .scan_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (16'd0),
        .scan_out           (scan_out)
    );

    // control outputs, each must be 0 or 1
    logic [5:0] control;

    assign control = {req_ready, sched_valid, sched_flush, flit_valid, ring_out_valid, rate_sel};

    integer unknown_count = 0;
    integer sample;

    initial begin
        #100;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #40;

        // sample over a ring period after every domain has left reset
        for (sample = 0; sample < 64; sample = sample + 1) begin
            @(posedge core_clk);
            if (^control === 1'bx) begin
                unknown_count = unknown_count + 1;
                $display("unknown control output at %0t: req_ready=%b sched_valid=%b sched_flush=%b flit_valid=%b ring_out_valid=%b rate_sel=%b",
                         $time, req_ready, sched_valid, sched_flush, flit_valid, ring_out_valid, rate_sel);
            end
        end

        if (unknown_count == 0) begin
            $display("XCHECK PASS: %0d samples of %0d control outputs, none unknown", sample, $bits(control));
        end
        else begin
            $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_count);
        end
        $finish;
    end

endmodule
