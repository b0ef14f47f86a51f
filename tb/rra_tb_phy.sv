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
  int long_percent = 0;
  int long_min = 100;
  int long_max = 500;
  int changes = 0;
  int ack_changes = 0;
  realtime ack_changed_at = 0.0;
  realtime ack_due_at = 0.0;
  bit watching = 1'b0;

  initial begin
    rate_ack = 1'b0;
  end

  always @(rate_sel) begin
    if (watching) begin
      changes++;
    end
  end

  // rate_sel is judged only once the ring node has left its first reset
  initial forever begin
    int wait_cycles;
    real extra;
    @(posedge ring_clk);
    #0.4;
    if (!ring_rst_n) begin
      continue;
    end
    if (!watching) begin
      repeat (3) @(posedge ring_clk);
      #0.4;
      watching = 1'b1;
    end
    if (rate_sel != rate_ack) begin
      if (chance(long_percent)) begin
        wait_cycles = between(long_min, long_max);
      end else begin
        wait_cycles = between(delay_min, delay_max);
      end
      extra = real'(below(4000)) / 1000.0;
      ack_due_at = $realtime - 0.4 + real'(wait_cycles) * 4.0 + extra;
      repeat (wait_cycles) @(posedge ring_clk);

      // the answer is asynchronous to every clock, and follows rate_sel as it is now
      #(extra);
      if (rate_ack != rate_sel) begin
        ack_changes++;
        ack_changed_at = $realtime;
      end
      rate_ack = rate_sel;
    end
  end

endmodule
