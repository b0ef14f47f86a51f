module rra_lane (
    input  logic                  clk,
    input  logic                  lane_start,
    input  logic [1:0]            lane_subchannel,
    input  logic                  lane_poison,
    input  logic [3:0][319:0]     land_read_data,
    output logic                  line_valid,
    output logic [511:0]          line_data,
    output logic                  line_poison,
    output logic                  line_reset_poisoned,
    output logic [4:0]            line_corrected
);

    // landing read select
    logic [3:0]   select;
    logic [319:0] half;

    always_comb begin
        half = '0;
        for (int s = 0; s < 4; s++) begin
            select[s] = !lane_poison && lane_subchannel == 2'(s);
            half      = half | ({320{select[s]}} & land_read_data[s]);
        end
    end

    // the arbiter holds the select until its next grant to this lane, so half B follows half A
    logic [319:0] half_q;

    always_ff @(posedge clk) begin
        half_q <= half;
    end

    // decoders
    logic [255:0] fixed;
    logic [7:0]   beat_corrected;
    logic [7:0]   beat_uncorrectable;

    for (genvar k = 0; k < 8; k++) begin : g_decoder
        rra_rs_decoder u_decoder (
            .clk           (clk),
            .beat          (half_q[40 * k +: 40]),
            .data          (fixed[32 * k +: 32]),
            .corrected     (beat_corrected[k]),
            .uncorrectable (beat_uncorrectable[k])
        );
    end

    logic [3:0] half_corrected;

    always_comb begin
        half_corrected = '0;
        for (int k = 0; k < 8; k++) begin
            half_corrected = half_corrected + 4'(beat_corrected[k]);
        end
    end

    // half A waits one cycle for half B
    logic [255:0] half_a_q;
    logic         half_a_poison_q;
    logic [3:0]   half_a_corrected_q;

    always_ff @(posedge clk) begin
        half_a_q           <= fixed;
        half_a_poison_q    <= |beat_uncorrectable;
        half_a_corrected_q <= half_corrected;
    end

    // line timing
    // no reset, because the arbiter's reset clears lane_start and the packer writes only lines that it reserved
    logic loaded_a_q;
    logic loaded_b_q;
    logic decoded_b_q;
    logic poison_a_q;
    logic poison_b_q;
    logic poison_line_q;

    always_ff @(posedge clk) begin
        loaded_a_q    <= lane_start;
        loaded_b_q    <= loaded_a_q;
        decoded_b_q   <= loaded_b_q;
        poison_a_q    <= lane_poison;
        poison_b_q    <= poison_a_q;
        poison_line_q <= poison_b_q;
    end

    // line out, half B straight from the decoders
    assign line_valid          = decoded_b_q;
    assign line_data           = {fixed, half_a_q};
    assign line_poison         = half_a_poison_q || |beat_uncorrectable || poison_line_q;
    assign line_reset_poisoned = poison_line_q;
    assign line_corrected      = 5'(half_a_corrected_q) + 5'(half_corrected);

endmodule
