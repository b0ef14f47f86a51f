module rra_rs_decoder (
    input  logic        clk,
    input  logic [39:0] beat,
    output logic [31:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    // gf(16) over x^4 + x + 1
    function automatic logic [3:0] times_alpha(input logic [3:0] value);
        return {value[2:0], 1'b0} ^ {2'b00, value[3], value[3]};
    endfunction

    function automatic logic [3:0] times_alpha_power(input logic [3:0] value, input int power);
        logic [3:0] product;
        product = value;
        for (int i = 0; i < power; i++) begin
            product = times_alpha(product);
        end
        return product;
    endfunction

    // symbols by codeword position
    logic [9:0][3:0] symbol;

    always_comb begin
        symbol[0] = beat[35:32];
        symbol[1] = beat[39:36];
        for (int k = 0; k < 8; k++) begin
            symbol[k + 2] = beat[4 * k +: 4];
        end
    end

    // syndromes
    logic [3:0] syndrome0;
    logic [3:0] syndrome1;

    always_comb begin
        syndrome0 = '0;
        syndrome1 = '0;
        for (int j = 0; j < 10; j++) begin
            syndrome0 = syndrome0 ^ symbol[j];
            syndrome1 = syndrome1 ^ times_alpha_power(symbol[j], j);
        end
    end

    // error at position j when S1 = S0 * alpha^j and S0 is non-zero
    logic [9:0] hit;

    always_comb begin
        for (int j = 0; j < 10; j++) begin
            hit[j] = syndrome0 != 4'd0 && syndrome1 == times_alpha_power(syndrome0, j);
        end
    end

    // syndrome stage
    logic [31:0] data_q;
    logic [3:0]  error_q;
    logic [9:0]  hit_q;
    logic        fault_q;

    always_ff @(posedge clk) begin
        data_q  <= beat[31:0];
        error_q <= syndrome0;
        hit_q   <= hit;
        fault_q <= syndrome0 != 4'd0 || syndrome1 != 4'd0;
    end

    // correction
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            data[4 * k +: 4] = data_q[4 * k +: 4] ^ ({4{hit_q[k + 2]}} & error_q);
        end
    end

    assign corrected     = |hit_q;
    assign uncorrectable = fault_q && !corrected;

endmodule
