`timescale 1ns/1ps

module rra_tb_resets (
  input  logic core_clk,
  input  logic mema_clk,
  input  logic memb_clk,
  input  logic ring_clk,
  input  logic rate_ack,
  output logic core_rst_n,
  output logic mem_rst_n,
  output logic ring_rst_n
);
  import rra_bench_pkg::*;

  real core_period = 0.888889;
  realtime mem_rose_at = 0.0;
  realtime mem_fell_at = 0.0;
  realtime ring_fell_at = 0.0;
  realtime ring_rose_at = 0.0;

  initial begin
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
  end

  function automatic real mem_period();
    return rate_ack ? 1.666667 : 1.25;
  endfunction

  // all three rise together, off any clock edge
  task automatic power_up(input real hold_ns);
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(hold_ns + real'(below(1000)) / 1000.0);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // a pulse ends half a drive delay after an edge of its domain, so that an agent can drive the first edge after it
  task automatic core_pulse(input real hold_ns);
    #(real'(below(1000)) / 1000.0);
    core_rst_n = 1'b0;
    board_core_reset();
    #(hold_ns);
    @(posedge core_clk);
    #(core_period * 0.05);
    core_rst_n = 1'b1;
  endtask

  // release at a given phase
  task automatic core_pulse_at(input real hold_ns, input real phase_ns);
    #(real'(below(1000)) / 1000.0);
    core_rst_n = 1'b0;
    board_core_reset();
    #(hold_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_pulse_at(input real hold_ns, input real phase_ns);
    #(real'(below(1000)) / 1000.0);
    ring_rst_n = 1'b0;
    #(hold_ns);
    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic mem_pulse(input real hold_ns);
    #(real'(below(1000)) / 1000.0);
    mem_rst_n = 1'b0;
    mem_fell_at = $realtime;
    board_mem_reset($realtime, 4.0 * mem_period());
    #(hold_ns);
    if (rate_ack) begin
      @(posedge memb_clk);
    end else begin
      @(posedge mema_clk);
    end
    #0.05;
    mem_rst_n = 1'b1;
    mem_rose_at = $realtime;
  endtask

  task automatic ring_pulse(input real hold_ns);
    #(real'(below(1000)) / 1000.0);
    ring_rst_n = 1'b0;
    ring_fell_at = $realtime;
    #(hold_ns);
    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;
    ring_rose_at = $realtime;
  endtask

  // the ring and the memory side together, as at power-up
  task automatic ring_and_mem_pulse(input real hold_ns);
    #(real'(below(1000)) / 1000.0);
    ring_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    board_mem_reset($realtime, 4.0 * mem_period());
    #(hold_ns);
    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;
    mem_rst_n = 1'b1;
  endtask

endmodule
