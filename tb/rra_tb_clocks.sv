`timescale 1ns/1ps

module rra_tb_clocks (
  output logic core_clk,
  output logic mema_clk,
  output logic memb_clk,
  output logic ring_clk,
  output logic scan_clk
);

  real periods[5] = '{0.888889, 1.25, 1.666667, 4.0, 10.0};
  logic clocks[5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  real shifts[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  longint unsigned phase_seed = 1;
  bit configured = 1'b0;

  assign core_clk = clocks[0];
  assign mema_clk = clocks[1];
  assign memb_clk = clocks[2];
  assign ring_clk = clocks[3];
  assign scan_clk = clocks[4];

  initial begin
    real core_period;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.1) begin
        $fatal(1, "bad +period_ns");
      end
      periods[0] = core_period;
    end
    phase_seed = longint'(rra_bench_pkg::run_seed());
    configured = 1'b1;
  end

  // a later phase for one clock, which only lengthens the phase after the current one
  function automatic void stretch(int index, real extra_ns);
    shifts[index] += real'($rtoi(extra_ns * 1000.0)) / 1000.0;
  endfunction

  // edges sit at whole half periods from a seeded start, so that the 1 ps grid never shortens the period
  for (genvar i = 0; i < 5; i++) begin : g_clock
    initial begin
      real start;
      longint edges;
      longint unsigned hash;
      wait (configured);
      hash = rra_bench_pkg::mix64(phase_seed * 64'd7919 + 64'(i));
      #(periods[i] * real'(hash % 1000) / 1000.0 + 0.001);
      start = $realtime;
      edges = 0;
      forever begin
        edges++;
        #(start + shifts[i] + real'(edges) * periods[i] / 2.0 - $realtime);
        clocks[i] = ~clocks[i];
      end
    end
  end

endmodule
