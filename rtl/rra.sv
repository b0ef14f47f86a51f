module rra #(
    parameter int DECODE_LANES = 2
) (
    input  logic           core_clk,
    input  logic           mema_clk,
    input  logic           memb_clk,
    input  logic           ring_clk,
    input  logic           scan_clk,
    input  logic           core_rst_n,
    input  logic           mem_rst_n,
    input  logic           ring_rst_n,

    input  logic           req_valid,
    input  logic [95:0]    req_hdr,
    output logic           req_ready,

    output logic           sched_valid,
    output logic [1:0]     sched_sub,
    output logic [4:0]     sched_slot,
    output logic [45:0]    sched_addr,
    output logic           sched_flush,
    input  logic           sched_ready,
    input  logic           sched_flush_done,

    output logic           flit_valid,
    output logic [543:0]   flit_data,
    input  logic           flit_ready,

    input  logic           crd_rtn_valid,
    input  logic [2:0]     crd_rtn_num,

    input  logic [319:0]   dfi0_rddata,
    input  logic [7:0]     dfi0_rddata_valid,
    input  logic           dfi0_rdtag_valid,
    input  logic [4:0]     dfi0_rdtag_slot,
    input  logic [319:0]   dfi1_rddata,
    input  logic [7:0]     dfi1_rddata_valid,
    input  logic           dfi1_rdtag_valid,
    input  logic [4:0]     dfi1_rdtag_slot,
    input  logic [319:0]   dfi2_rddata,
    input  logic [7:0]     dfi2_rddata_valid,
    input  logic           dfi2_rdtag_valid,
    input  logic [4:0]     dfi2_rdtag_slot,
    input  logic [319:0]   dfi3_rddata,
    input  logic [7:0]     dfi3_rddata_valid,
    input  logic           dfi3_rdtag_valid,
    input  logic [4:0]     dfi3_rdtag_slot,

    input  logic           ring_in_valid,
    input  logic [47:0]    ring_in_data,
    output logic           ring_out_valid,
    output logic [47:0]    ring_out_data,

    output logic           rate_sel,
    input  logic           rate_ack,

    input  logic           scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // scan_en and scan_in are connected when the chains are stitched
    input  logic           scan_en,
    input  logic [15:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]    scan_out
);

    // clock roots

    logic core_clock;
    logic ring_clock;

    rra_clock_mux_cell u_core_clock_root (
        .clk0    (core_clk),
        .enable0 (!scan_mode),
        .clk1    (scan_clk),
        .enable1 (scan_mode),
        .clk_out (core_clock)
    );

    rra_clock_mux_cell u_ring_clock_root (
        .clk0    (ring_clk),
        .enable0 (!scan_mode),
        .clk1    (scan_clk),
        .enable1 (scan_mode),
        .clk_out (ring_clock)
    );

    // channel clock muxes

    logic       mux_select;
    logic [1:0] mux_on_a;
    logic [1:0] mux_on_b;
    logic [1:0] channel_clock;

    rra_clock_mux u_clock_mux0 (
        .clk_a        (mema_clk),
        .clk_b        (memb_clk),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .select_async (mux_select),
        .on_a         (mux_on_a[0]),
        .on_b         (mux_on_b[0]),
        .clk_out      (channel_clock[0])
    );

    rra_clock_mux u_clock_mux1 (
        .clk_a        (mema_clk),
        .clk_b        (memb_clk),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .select_async (mux_select),
        .on_a         (mux_on_a[1]),
        .on_b         (mux_on_b[1]),
        .clk_out      (channel_clock[1])
    );

    // core and ring resets

    logic core_reset;
    logic memory_reset_core;
    logic ring_reset;
    logic memory_reset_ring;

    rra_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .raw_rst_n (core_rst_n),
        .rst       (core_reset)
    );

    rra_reset_sync u_memory_reset_core_sync (
        .clk       (core_clock),
        .raw_rst_n (mem_rst_n),
        .rst       (memory_reset_core)
    );

    rra_reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .raw_rst_n (ring_rst_n),
        .rst       (ring_reset)
    );

    rra_reset_sync u_memory_reset_ring_sync (
        .clk       (ring_clock),
        .raw_rst_n (mem_rst_n),
        .rst       (memory_reset_ring)
    );

    // response credits

    logic       credit_valid;
    logic [2:0] credit_num;

    rra_input_stages #(
        .WIDTH (4)
    ) u_credit_stages (
        .clk      (core_clock),
        .data_in  ({crd_rtn_valid, crd_rtn_num}),
        .data_out ({credit_valid, credit_num})
    );

    // receive ports, landing buffers and completion queues

    logic [3:0][319:0] dfi_rddata;
    logic [3:0][7:0]   dfi_rddata_valid;
    logic [3:0]        dfi_rdtag_valid;
    logic [3:0][4:0]   dfi_rdtag_slot;

    assign dfi_rddata[0]       = dfi0_rddata;
    assign dfi_rddata[1]       = dfi1_rddata;
    assign dfi_rddata[2]       = dfi2_rddata;
    assign dfi_rddata[3]       = dfi3_rddata;
    assign dfi_rddata_valid[0] = dfi0_rddata_valid;
    assign dfi_rddata_valid[1] = dfi1_rddata_valid;
    assign dfi_rddata_valid[2] = dfi2_rddata_valid;
    assign dfi_rddata_valid[3] = dfi3_rddata_valid;
    assign dfi_rdtag_valid[0]  = dfi0_rdtag_valid;
    assign dfi_rdtag_valid[1]  = dfi1_rdtag_valid;
    assign dfi_rdtag_valid[2]  = dfi2_rdtag_valid;
    assign dfi_rdtag_valid[3]  = dfi3_rdtag_valid;
    assign dfi_rdtag_slot[0]   = dfi0_rdtag_slot;
    assign dfi_rdtag_slot[1]   = dfi1_rdtag_slot;
    assign dfi_rdtag_slot[2]   = dfi2_rdtag_slot;
    assign dfi_rdtag_slot[3]   = dfi3_rdtag_slot;

    logic              flush_active;
    logic [3:0]        head_valid;
    logic [3:0][4:0]   head_slot;
    logic [3:0]        cq_pop;
    logic [3:0]        land_read_enable;
    logic [3:0][5:0]   land_read_address;
    logic [3:0][319:0] land_read_data;

    for (genvar n = 0; n < 4; n++) begin : g_sub
        logic         port_reset;
        logic         queue_reset;
        logic         land_write_enable;
        logic [5:0]   land_write_address;
        logic [319:0] land_write_data;
        logic         cq_push;
        logic [4:0]   cq_push_slot;

        // a memory reset or a core reset holds the port, only a core reset the write pointer
        rra_reset_sync u_port_reset_sync (
            .clk       (channel_clock[n/2]),
            .raw_rst_n (mem_rst_n & core_rst_n),
            .rst       (port_reset)
        );

        rra_reset_sync u_queue_reset_sync (
            .clk       (channel_clock[n/2]),
            .raw_rst_n (core_rst_n),
            .rst       (queue_reset)
        );

        rra_rx u_rx (
            .clk                (channel_clock[n/2]),
            .rst                (port_reset),
            .drop_async         (flush_active),
            .dfi_rddata         (dfi_rddata[n]),
            .dfi_rddata_valid   (dfi_rddata_valid[n]),
            .dfi_rdtag_valid    (dfi_rdtag_valid[n]),
            .dfi_rdtag_slot     (dfi_rdtag_slot[n]),
            .land_write_enable  (land_write_enable),
            .land_write_address (land_write_address),
            .land_write_data    (land_write_data),
            .cq_push            (cq_push),
            .cq_push_slot       (cq_push_slot)
        );

        rra_landing u_landing (
            .write_clk     (channel_clock[n/2]),
            .write_enable  (land_write_enable),
            .write_address (land_write_address),
            .write_data    (land_write_data),
            .read_clk      (core_clock),
            .read_enable   (land_read_enable[n]),
            .read_address  (land_read_address[n]),
            .read_data     (land_read_data[n])
        );

        rra_cq u_cq (
            .write_clk  (channel_clock[n/2]),
            .write_rst  (queue_reset),
            .push       (cq_push),
            .push_slot  (cq_push_slot),
            .read_clk   (core_clock),
            .read_rst   (core_reset),
            .discard    (flush_active),
            .head_valid (head_valid[n]),
            .head_slot  (head_slot[n]),
            .pop        (cq_pop[n])
        );
    end

    // ring requests into the core

    logic       drain_request_ring;
    logic       drain_request;
    logic       config_request_ring;
    logic       config_request;
    logic [6:0] config_value;
    logic       config_ack;
    logic       snapshot_request_ring;
    logic       snapshot_request;
    logic       snapshot_ack;

    rra_sync u_drain_sync (
        .clk      (core_clock),
        .async_in (drain_request_ring),
        .sync_out (drain_request)
    );

    rra_sync u_config_sync (
        .clk      (core_clock),
        .async_in (config_request_ring),
        .sync_out (config_request)
    );

    rra_sync u_snapshot_sync (
        .clk      (core_clock),
        .async_in (snapshot_request_ring),
        .sync_out (snapshot_request)
    );

    // request unit and tag table

    logic        tag_write_enable;
    logic [6:0]  tag_write_slot;
    logic [19:0] tag_write_data;
    logic        tag_read_enable;
    logic [6:0]  tag_read_slot;
    logic [19:0] tag_read_data;
    logic        free_valid;
    logic [6:0]  free_slot;
    logic        poison_valid;
    logic [6:0]  poison_slot;
    logic        poison_ready;
    logic        core_idle;
    logic        packer_empty;
    logic        grant_busy;
    logic [31:0] count_corrected;
    logic [31:0] count_poisoned;
    logic [31:0] count_reset_poisoned;
    logic [31:0] snapshot_corrected;
    logic [31:0] snapshot_poisoned;
    logic [31:0] snapshot_reset_poisoned;
    logic [6:0]  snapshot_interleave;

    rra_req u_req (
        .clk                     (core_clock),
        .rst                     (core_reset),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_hdr                 (req_hdr),
        .sched_valid             (sched_valid),
        .sched_ready             (sched_ready),
        .sched_sub               (sched_sub),
        .sched_slot              (sched_slot),
        .sched_addr              (sched_addr),
        .sched_flush             (sched_flush),
        .sched_flush_done        (sched_flush_done),
        .mem_reset_detected      (memory_reset_core),
        .tag_write_enable        (tag_write_enable),
        .tag_write_slot          (tag_write_slot),
        .tag_write_data          (tag_write_data),
        .tag_read_enable         (tag_read_enable),
        .tag_read_slot           (tag_read_slot),
        .free_valid              (free_valid),
        .free_slot               (free_slot),
        .poison_valid            (poison_valid),
        .poison_slot             (poison_slot),
        .poison_ready            (poison_ready),
        .flush_active            (flush_active),
        .drain_request           (drain_request),
        .core_idle               (core_idle),
        .packer_empty            (packer_empty),
        .grant_busy              (grant_busy),
        .config_request          (config_request),
        .config_value            (config_value),
        .config_ack              (config_ack),
        .snapshot_request        (snapshot_request),
        .snapshot_ack            (snapshot_ack),
        .count_corrected         (count_corrected),
        .count_poisoned          (count_poisoned),
        .count_reset_poisoned    (count_reset_poisoned),
        .snapshot_corrected      (snapshot_corrected),
        .snapshot_poisoned       (snapshot_poisoned),
        .snapshot_reset_poisoned (snapshot_reset_poisoned),
        .snapshot_interleave     (snapshot_interleave)
    );

    rra_tag_table u_tag_table (
        .clk          (core_clock),
        .write_enable (tag_write_enable),
        .write_slot   (tag_write_slot),
        .write_data   (tag_write_data),
        .read_enable  (tag_read_enable),
        .read_slot    (tag_read_slot),
        .read_data    (tag_read_data)
    );

    // return path

    logic                                buffer_reserve;
    logic                                buffer_available;
    logic [DECODE_LANES-1:0]             lane_start;
    logic [DECODE_LANES-1:0][1:0]        lane_subchannel;
    logic [DECODE_LANES-1:0]             lane_poison;
    logic [DECODE_LANES-1:0]             line_valid;
    logic [DECODE_LANES-1:0][511:0]      line_data;
    logic [DECODE_LANES-1:0]             line_poison;
    logic [DECODE_LANES-1:0]             line_reset_poisoned;
    logic [DECODE_LANES-1:0][4:0]        line_corrected;

    rra_arb #(
        .DECODE_LANES (DECODE_LANES)
    ) u_arb (
        .clk               (core_clock),
        .rst               (core_reset),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .cq_pop            (cq_pop),
        .land_read_enable  (land_read_enable),
        .land_read_address (land_read_address),
        .credit_valid      (credit_valid),
        .credit_num        (credit_num),
        .poison_valid      (poison_valid),
        .poison_slot       (poison_slot),
        .poison_ready      (poison_ready),
        .buffer_reserve    (buffer_reserve),
        .buffer_available  (buffer_available),
        .lane_start        (lane_start),
        .lane_subchannel   (lane_subchannel),
        .lane_poison       (lane_poison),
        .tag_read_enable   (tag_read_enable),
        .tag_read_slot     (tag_read_slot),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .grant_busy        (grant_busy)
    );

    for (genvar l = 0; l < DECODE_LANES; l++) begin : g_lane
        rra_lane u_lane (
            .clk                 (core_clock),
            .lane_start          (lane_start[l]),
            .lane_subchannel     (lane_subchannel[l]),
            .lane_poison         (lane_poison[l]),
            .land_read_data      (land_read_data),
            .line_valid          (line_valid[l]),
            .line_data           (line_data[l]),
            .line_poison         (line_poison[l]),
            .line_reset_poisoned (line_reset_poisoned[l]),
            .line_corrected      (line_corrected[l])
        );
    end

    rra_packer #(
        .DECODE_LANES (DECODE_LANES)
    ) u_packer (
        .clk                  (core_clock),
        .rst                  (core_reset),
        .line_valid           (line_valid),
        .line_data            (line_data),
        .line_poison          (line_poison),
        .line_reset_poisoned  (line_reset_poisoned),
        .line_corrected       (line_corrected),
        .tag_read_data        (tag_read_data),
        .flit_valid           (flit_valid),
        .flit_data            (flit_data),
        .flit_ready           (flit_ready),
        .packer_empty         (packer_empty),
        .buffer_reserve       (buffer_reserve),
        .buffer_available     (buffer_available),
        .count_corrected      (count_corrected),
        .count_poisoned       (count_poisoned),
        .count_reset_poisoned (count_reset_poisoned)
    );

    // register ring

    rra_ring_node u_ring_node (
        .clk                     (ring_clock),
        .rst                     (ring_reset),
        .memory_reset            (memory_reset_ring),
        .ring_in_valid           (ring_in_valid),
        .ring_in_data            (ring_in_data),
        .ring_out_valid          (ring_out_valid),
        .ring_out_data           (ring_out_data),
        .rate_sel                (rate_sel),
        .rate_ack_async          (rate_ack),
        .mux_select              (mux_select),
        .mux_on_a_async          (mux_on_a),
        .mux_on_b_async          (mux_on_b),
        .drain_request           (drain_request_ring),
        .core_idle_async         (core_idle),
        .config_request          (config_request_ring),
        .config_value            (config_value),
        .config_ack_async        (config_ack),
        .snapshot_request        (snapshot_request_ring),
        .snapshot_ack_async      (snapshot_ack),
        .snapshot_corrected      (snapshot_corrected),
        .snapshot_poisoned       (snapshot_poisoned),
        .snapshot_reset_poisoned (snapshot_reset_poisoned),
        .snapshot_interleave     (snapshot_interleave)
    );

    // scan

    assign scan_out = '0;

endmodule
