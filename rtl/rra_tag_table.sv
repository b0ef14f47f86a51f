module rra_tag_table (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_slot,
    input  logic [19:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_slot,
    output logic [19:0] read_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    // only the low 20 bits of a word hold the tag and LD-ID
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    rra_ram_128x64 u_ram (
        .write_clk     (clk),
        .write_enable  (write_enable),
        .write_address (write_slot),
        .write_data    ({44'd0, write_data}),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_slot),
        .read_data     (read_word)
    );

    assign read_data = read_word[19:0];

endmodule
