module rra_packer #(
    parameter int DECODE_LANES = 2
) (
    input  logic                           clk,
    input  logic                           rst,

    input  logic [DECODE_LANES-1:0]        line_valid,
    input  logic [DECODE_LANES-1:0][511:0] line_data,
    input  logic [DECODE_LANES-1:0]        line_poison,
    input  logic [DECODE_LANES-1:0]        line_reset_poisoned,
    input  logic [DECODE_LANES-1:0][4:0]   line_corrected,
    input  logic [19:0]                    tag_read_data,

    output logic                           flit_valid,
    output logic [543:0]                   flit_data,
    input  logic                           flit_ready,

    output logic                           packer_empty,
    input  logic                           buffer_reserve,
    output logic                           buffer_available,

    output logic [31:0]                    count_corrected,
    output logic [31:0]                    count_poisoned,
    output logic [31:0]                    count_reset_poisoned
);

    localparam int LINE_BUFFERS = 8;

    // the tag arrives two edges after the grant and the line four edges after it
    logic [4:1] reserved_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved_q <= '0;
        end else begin
            reserved_q <= {reserved_q[3:1], buffer_reserve};
        end
    end

    // line buffers, filled and emptied in grant order
    logic [LINE_BUFFERS-1:0][511:0] buffer_data_q;
    logic [LINE_BUFFERS-1:0]        buffer_poison_q;
    logic [LINE_BUFFERS-1:0][19:0]  buffer_tag_q;
    logic [LINE_BUFFERS-1:0]        waiting_q;
    logic [2:0]                     tag_pointer_q;
    logic [2:0]                     write_pointer_q;
    logic [2:0]                     announce_pointer_q;
    logic [2:0]                     data_pointer_q;

    always_ff @(posedge clk) begin
        if (reserved_q[2]) begin
            buffer_tag_q[tag_pointer_q] <= tag_read_data;
        end
    end

    // lane merge
    logic [511:0] line_in;
    logic         poison_in;
    logic         reset_poisoned_in;
    logic [4:0]   corrected_in;

    always_comb begin
        line_in           = '0;
        poison_in         = 1'b0;
        reset_poisoned_in = 1'b0;
        corrected_in      = '0;
        for (int l = 0; l < DECODE_LANES; l++) begin
            line_in           = line_in | ({512{line_valid[l]}} & line_data[l]);
            poison_in         = poison_in || (line_valid[l] && line_poison[l]);
            reset_poisoned_in = reset_poisoned_in || (line_valid[l] && line_reset_poisoned[l]);
            corrected_in      = corrected_in | ({5{line_valid[l]}} & line_corrected[l]);
        end
    end

    always_ff @(posedge clk) begin
        if (reserved_q[4]) begin
            buffer_data_q[write_pointer_q]   <= line_in;
            buffer_poison_q[write_pointer_q] <= poison_in;
        end
    end

    // flit choice
    logic         assembled_valid_q;
    logic         skid_valid_q;
    logic         assemble_open;
    logic         owed;
    logic         send_data;
    logic         send_header;
    logic [3:0]   announce;
    logic [2:0]   announce_count;
    logic [511:0] header_payload;

    assign assemble_open = !assembled_valid_q || !skid_valid_q;
    assign owed          = announce_pointer_q != data_pointer_q;
    assign send_data     = assemble_open && owed;
    assign send_header   = assemble_open && !owed && announce[0];

    // waiting lines form one run from the announce pointer, and the first four set the count
    for (genvar i = 0; i < 4; i++) begin : g_header
        logic [2:0]  entry;
        logic [19:0] entry_tag;

        assign entry       = announce_pointer_q + 3'(i);
        assign entry_tag   = buffer_tag_q[entry];
        assign announce[i] = waiting_q[entry];

        assign header_payload[128 * i +: 128] = {
            103'd0,
            {25{announce[i]}} & {entry_tag[15:0], entry_tag[19:16], buffer_poison_q[entry], 3'b000, 1'b1}
        };
    end

    assign announce_count = announce[3] ? 3'd4 : announce[2] ? 3'd3 : announce[1] ? 3'd2 : 3'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting_q          <= '0;
            tag_pointer_q      <= '0;
            write_pointer_q    <= '0;
            announce_pointer_q <= '0;
            data_pointer_q     <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (send_header && announce[i]) begin
                    waiting_q[announce_pointer_q + 3'(i)] <= 1'b0;
                end
            end
            if (reserved_q[4]) begin
                waiting_q[write_pointer_q] <= 1'b1;
                write_pointer_q            <= write_pointer_q + 3'd1;
            end
            if (reserved_q[2]) begin
                tag_pointer_q <= tag_pointer_q + 3'd1;
            end
            if (send_header) begin
                announce_pointer_q <= announce_pointer_q + announce_count;
            end
            if (send_data) begin
                data_pointer_q <= data_pointer_q + 3'd1;
            end
        end
    end

    // assembly stage
    logic [527:0] assembled_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            assembled_valid_q <= 1'b0;
        end else if (assemble_open) begin
            assembled_valid_q <= send_data || send_header;
        end
    end

    always_ff @(posedge clk) begin
        if (send_data) begin
            assembled_q <= {buffer_data_q[data_pointer_q], 12'h000, 4'd2};
        end else if (send_header) begin
            assembled_q <= {header_payload, 10'b0, 2'(announce_count - 3'd1), 4'd1};
        end
    end

    // crc-16 (0x1f053, bit 527 first) as one fixed xor of flit bits per output bit
    localparam logic [15:0] CRC_POLY = 16'hF053;

    function automatic logic [15:0] crc_shift(input logic [15:0] state);
        return {state[14:0], 1'b0} ^ (CRC_POLY & {16{state[15]}});
    endfunction

    function automatic logic [16 * 528 - 1:0] crc_rows();
        logic [15:0]            state;
        logic [16 * 528 - 1:0] rows;
        state = CRC_POLY;
        for (int j = 0; j < 528; j++) begin
            for (int i = 0; i < 16; i++) begin
                rows[528 * i + j] = state[i];
            end
            state = crc_shift(state);
        end
        return rows;
    endfunction

    function automatic logic [15:0] crc_start();
        logic [15:0] state;
        state = 16'hFFFF;
        for (int j = 0; j < 528; j++) begin
            state = crc_shift(state);
        end
        return state;
    endfunction

    localparam logic [16 * 528 - 1:0] CRC_ROWS  = crc_rows();
    localparam logic [15:0]           CRC_START = crc_start();

    logic [15:0]  crc;
    logic [543:0] sealed;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            crc[i] = CRC_START[i] ^ (^(assembled_q & CRC_ROWS[528 * i +: 528]));
        end
    end

    assign sealed = {crc, assembled_q};

    // output register and skid, to keep flit_ready away from the assembly logic
    logic         out_valid_q;
    logic         out_open;
    logic [543:0] out_q;
    logic [543:0] skid_q;

    assign out_open = flit_ready || !out_valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_open) begin
            out_valid_q  <= skid_valid_q || assembled_valid_q;
            skid_valid_q <= 1'b0;
        end else if (assembled_valid_q) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_open && skid_valid_q) begin
            out_q <= skid_q;
        end else if (out_open && assembled_valid_q) begin
            out_q <= sealed;
        end
    end

    always_ff @(posedge clk) begin
        if (!out_open && !skid_valid_q) begin
            skid_q <= sealed;
        end
    end

    assign flit_valid = out_valid_q;
    assign flit_data  = out_q;

    // a line buffer is taken at the grant and given back when its data flit is assembled
    logic [3:0] free_buffers_q;
    logic [3:0] free_sum;
    logic       available_q;

    assign free_sum = free_buffers_q + 4'(send_data);

    always_ff @(posedge clk) begin
        if (rst) begin
            free_buffers_q <= 4'(LINE_BUFFERS);
            available_q    <= 1'b1;
        end else begin
            free_buffers_q <= free_sum - 4'(buffer_reserve);
            available_q    <= free_sum != 4'd0 && !(free_sum == 4'd1 && buffer_reserve);
        end
    end

    assign buffer_available = available_q;
    assign packer_empty     = free_buffers_q == 4'(LINE_BUFFERS) && !assembled_valid_q && !out_valid_q && !skid_valid_q;

    // error counters, one edge after the line
    logic       counted_q;
    logic [4:0] corrected_q;
    logic       poisoned_q;
    logic       reset_poisoned_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            counted_q        <= 1'b0;
            corrected_q      <= '0;
            poisoned_q       <= 1'b0;
            reset_poisoned_q <= 1'b0;
        end else begin
            counted_q        <= reserved_q[4];
            corrected_q      <= {5{reserved_q[4]}} & corrected_in;
            poisoned_q       <= reserved_q[4] && poison_in && !reset_poisoned_in;
            reset_poisoned_q <= reserved_q[4] && reset_poisoned_in;
        end
    end

    logic [31:0] corrected_count_q;
    logic [31:0] poisoned_count_q;
    logic [31:0] reset_poisoned_count_q;
    logic [32:0] corrected_sum;
    logic [32:0] poisoned_sum;
    logic [32:0] reset_poisoned_sum;

    assign corrected_sum      = {1'b0, corrected_count_q} + 33'(corrected_q);
    assign poisoned_sum       = {1'b0, poisoned_count_q} + 33'(poisoned_q);
    assign reset_poisoned_sum = {1'b0, reset_poisoned_count_q} + 33'(reset_poisoned_q);

    // counters saturate at all ones
    always_ff @(posedge clk) begin
        if (rst) begin
            corrected_count_q      <= '0;
            poisoned_count_q       <= '0;
            reset_poisoned_count_q <= '0;
        end else if (counted_q) begin
            corrected_count_q      <= corrected_sum[31:0] | {32{corrected_sum[32]}};
            poisoned_count_q       <= poisoned_sum[31:0] | {32{poisoned_sum[32]}};
            reset_poisoned_count_q <= reset_poisoned_sum[31:0] | {32{reset_poisoned_sum[32]}};
        end
    end

    assign count_corrected      = corrected_count_q;
    assign count_poisoned       = poisoned_count_q;
    assign count_reset_poisoned = reset_poisoned_count_q;

    line_when_reserved : assert property (@(posedge clk) disable iff (rst) !reserved_q[4] || |line_valid);
    buffer_when_free : assert property (@(posedge clk) disable iff (rst) !buffer_reserve || free_buffers_q != 4'd0);

endmodule
