`timescale 1ns/1ps

module rra_tb_phy (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic rate_sel,
  output logic rate_ack
);
  import rra_bench_pkg::*;

  int delay_min = 4;
  int delay_max = 40;
  int changes = 0;
  bit watching = 1'b0;
  logic last_sel = 1'b0;

  initial begin
    rate_ack = 1'b0;
  end

  // rate_sel is judged only once the ring node has left its first reset
  initial forever begin
    int wait_cycles;
    @(posedge ring_clk);
    #0.4;
    if (!ring_rst_n) begin
      continue;
    end
    if (!watching) begin
      repeat (3) @(posedge ring_clk);
      #0.4;
      watching = 1'b1;
      last_sel = rate_sel;
    end
    if (rate_sel != last_sel) begin
      changes++;
      last_sel = rate_sel;
    end
    if (rate_sel != rate_ack) begin
      wait_cycles = between(delay_min, delay_max);
      repeat (wait_cycles) @(posedge ring_clk);

      // the answer is asynchronous to every clock
      #(real'(below(4000)) / 1000.0);
      rate_ack = rate_sel;
    end
  end

endmodule
