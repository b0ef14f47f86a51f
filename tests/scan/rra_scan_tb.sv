`timescale 1ns/1ps

module rra_scan_tb;

    localparam int CHAINS = 16;
    localparam int PREFIX = 8;

    logic        scan_clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    always #5.0 scan_clk = !scan_clk;

    // only the scan clock runs, as on the tester
    rra dut (
        .core_clk           (1'b0),
        .mema_clk           (1'b0),
        .memb_clk           (1'b0),
        .ring_clk           (1'b0),
        .scan_clk           (scan_clk),
        .core_rst_n         (1'b1),
        .mem_rst_n          (1'b1),
        .ring_rst_n         (1'b1),
        .req_valid          (1'b0),
        .req_ready          (),
        .req_hdr            (96'd0),
        .sched_valid        (),
        .sched_ready        (1'b0),
        .sched_sub          (),
        .sched_slot         (),
        .sched_addr         (),
        .sched_flush        (),
        .sched_flush_done   (1'b0),
        .flit_valid         (),
        .flit_ready         (1'b0),
        .flit_data          (),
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
        .ring_out_valid     (),
        .ring_out_data      (),
        .rate_sel           (),
        .rate_ack           (1'b0),
        .scan_mode          (1'b1),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // chain length and inversion, one line a chain, from the stitch report
    logic [31:0] chain_table [CHAINS];
    int          length [CHAINS];
    logic        inverts [CHAINS];
    int          longest;

    // eight zeros, then 0011 repeated
    function automatic logic pattern_bit(int cycle);
        if (cycle < PREFIX) begin
            return 1'b0;
        end
        return ((cycle - PREFIX) % 4) >= 2;
    endfunction

    int cycle;
    int errors;
    int compared [CHAINS];

    initial begin
        $readmemh("build/scan/chains.hex", chain_table);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = int'(chain_table[chain][30:0]);
            inverts[chain] = chain_table[chain][31];
            compared[chain] = 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        errors = 0;

        // scan_in changes and scan_out is strobed just after each falling edge, so a bit waits a full cycle in a falling-edge flop at the head and a falling-edge flop at the end would show one cycle early
        for (cycle = 0; cycle < longest + PREFIX + 16; cycle++) begin
            @(negedge scan_clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern_bit(cycle - length[chain]) ^ inverts[chain])) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     pattern_bit(cycle - length[chain]) ^ inverts[chain]);
                        end
                    end
                end
                scan_in[chain] = pattern_bit(cycle);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
        end
        if (errors == 0) begin
            $display("SCAN PASS: 16 chains, longest %0d flops", longest);
        end
        else begin
            $display("SCAN FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
