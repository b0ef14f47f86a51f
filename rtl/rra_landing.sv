module rra_landing (
    input  logic         write_clk,
    input  logic         write_enable,
    input  logic [5:0]   write_address,
    input  logic [319:0] write_data,
    input  logic         read_clk,
    input  logic         read_enable,
    input  logic [5:0]   read_address,
    output logic [319:0] read_data
);

    for (genvar m = 0; m < 5; m++) begin : g_bank
        rra_ram_64x64 u_ram (
            .write_clk     (write_clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data[64*m +: 64]),
            .read_clk      (read_clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64*m +: 64])
        );
    end

endmodule
