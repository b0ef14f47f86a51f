`timescale 1ns/1ps

// the signoff bench under a measuring top, which alone may look at the clock mux outputs inside the block
module rra_switch_tb;

  localparam real SHORTEST = 0.625;

  rra_tb u_bench ();

  logic mux_clock[2];
  realtime last_edge[2] = '{0.0, 0.0};
  real high_min[2] = '{1.0e9, 1.0e9};
  real low_min[2] = '{1.0e9, 1.0e9};
  int short_phases[2] = '{0, 0};
  longint edges[2] = '{0, 0};
  bit measuring = 1'b0;
  int switches = 0;

`ifdef RRA_NETLIST
  // the flat netlist keeps the name of each mux's last cell, whose output is the mux output
  assign mux_clock[0] = u_bench.dut.\u_clock_mux0.u_scan.u_cell .Y;
  assign mux_clock[1] = u_bench.dut.\u_clock_mux1.u_scan.u_cell .Y;
`else
  assign mux_clock[0] = u_bench.dut.u_clock_mux0.clk_out;
  assign mux_clock[1] = u_bench.dut.u_clock_mux1.clk_out;
`endif

  // the muxes start from an undefined leg state, so phases count from the end of power-up
  initial begin
    wait (u_bench.core_rst_n === 1'b1 && u_bench.ring_rst_n === 1'b1);
    #100.0;
    measuring = 1'b1;
  end

  function automatic void measure(int index, logic level);
    real length;
    if (level !== 1'b0 && level !== 1'b1) begin
      return;
    end
    if (measuring && last_edge[index] > 0.0) begin
      length = $realtime - last_edge[index];
      edges[index]++;
      if (level == 1'b0) begin
        high_min[index] = (length < high_min[index]) ? length : high_min[index];
      end else begin
        low_min[index] = (length < low_min[index]) ? length : low_min[index];
      end

      // half a picosecond covers the rounding of the clock generator to its grid
      if (length < SHORTEST - 0.0005) begin
        short_phases[index]++;
        if (level == 1'b0) begin
          $display("%0.3f ns SWITCH short high phase of %0.3f ns at mux %0d", $realtime, length, index);
        end else begin
          $display("%0.3f ns SWITCH short low phase of %0.3f ns at mux %0d", $realtime, length, index);
        end
      end
    end
    last_edge[index] = $realtime;
  endfunction

  always @(mux_clock[0]) begin
    measure(0, mux_clock[0]);
  end

  always @(mux_clock[1]) begin
    measure(1, mux_clock[1]);
  end

  always @(u_bench.rate_sel) begin
    if (measuring) begin
      switches++;
    end
  end

  final begin
    $display("SWITCH switches %0d", switches);
    $display("SWITCH lines %0d", rra_bench_pkg::answered_total);
    for (int i = 0; i < 2; i++) begin
      if (edges[i] < 2) begin
        $display("SWITCH mux %0d edges %0d", i, edges[i]);
      end else begin
        $display("SWITCH mux %0d edges %0d high_min_ps %0d low_min_ps %0d short %0d", i, edges[i],
                 $rtoi(high_min[i] * 1000.0 + 0.5), $rtoi(low_min[i] * 1000.0 + 0.5), short_phases[i]);
      end
    end
  end

endmodule
