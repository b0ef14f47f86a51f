`timescale 1ns/1ps

module rra_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import rra_bench_pkg::*;

  localparam logic [5:0] NODE = 6'd5;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h52524101;
  localparam int WATCH_TICKET = -2;
  localparam real PERIOD = 4.0;

  typedef struct {
    logic valid;
    logic [47:0] packet;
    int ticket;
  } entry_t;

  real drive_delay = 0.4;
  int noise_percent = 10;
  int timeout_cycles = 400;

  entry_t sends[$];
  entry_t history[$];
  logic [31:0] results[int];
  realtime results_at[int];
  int next_ticket = 0;
  int packets_seen = 0;
  int first_cycle_packets = 0;
  bit in_reset = 1'b1;
  realtime edge_time = 0.0;

  // register watch, each value with the ring edge whose state it shows
  int watch_register = -1;
  realtime watch_at[$];
  logic [31:0] watch_values[$];

  // packets at the reset release
  entry_t release_sends[$];
  int release_packets = 0;
  realtime released_at = 0.0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic entry_t request_entry(logic [1:0] kind, logic [7:0] register, logic [31:0] data);
    entry_t entry;
    entry.valid = 1'b1;
    entry.packet = {kind, NODE, register, data};
    entry.ticket = next_ticket;
    next_ticket++;
    return entry;
  endfunction

  // request without waiting
  function automatic int post(logic [1:0] kind, logic [7:0] register, logic [31:0] data);
    entry_t entry;
    entry = request_entry(kind, register, data);
    sends.push_back(entry);
    return entry.ticket;
  endfunction

  // a request for the first cycle after the next ring reset
  function automatic int post_at_release(logic [1:0] kind, logic [7:0] register, logic [31:0] data);
    entry_t entry;
    entry = request_entry(kind, register, data);
    release_sends.push_back(entry);
    return entry.ticket;
  endfunction

  task automatic collect(input int ticket, output logic [31:0] value, output realtime sampled_at);
    int waited;
    waited = 0;
    while (!results.exists(ticket)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("ring request %0d got no response", ticket));
        value = 'x;
        sampled_at = $realtime;
        return;
      end
    end
    value = results[ticket];
    sampled_at = results_at[ticket];
    results.delete(ticket);
    results_at.delete(ticket);
  endtask

  function automatic void watch(int register);
    watch_register = register;
    watch_at.delete();
    watch_values.delete();
  endfunction

  task automatic access(input logic [1:0] kind, input logic [7:0] register, input logic [31:0] data,
                        output logic [31:0] value);
    int ticket;
    int waited;
    ticket = post(kind, register, data);
    waited = 0;
    while (!results.exists(ticket)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("ring access to register %h got no response", register));
        value = 'x;
        return;
      end
    end
    value = results[ticket];
    results.delete(ticket);
    results_at.delete(ticket);
  endtask

  task automatic read(input logic [7:0] register, output logic [31:0] value);
    access(KIND_READ, register, 32'(random32()), value);
  endtask

  task automatic write(input logic [7:0] register, input logic [31:0] data);
    logic [31:0] value;
    access(KIND_WRITE, register, data, value);
    if (register == 8'h01 && value[0] != data[0]) begin
      fail($sformatf("write response of RATE %h after writing %h", value, data));
    end
  endtask

  // a packet for another node, or one that this node passes or answers without side effects
  function automatic logic [47:0] noise_packet();
    logic [1:0] kind;
    logic [5:0] node;
    logic [7:0] register;
    kind = 2'(below(4));
    node = 6'(below(64));
    register = 8'(random32());
    if (node == NODE && kind == KIND_WRITE) begin
      register = chance(50) ? 8'h00 : 8'(between(7, 255));
    end
    return {kind, node, register, random32()};
  endfunction

  function automatic void check_output(entry_t expected);
    logic [47:0] packet;
    logic [7:0] register;
    packet = expected.packet;
    register = packet[39:32];
    if (!expected.valid) begin
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid with no packet three edges before: %h", ring_out_data));
      end
      return;
    end
    packets_seen++;
    if (!ring_out_valid) begin
      fail($sformatf("ring packet %h did not appear three edges after it was taken", packet));
      if (expected.ticket >= 0) begin
        results[expected.ticket] = 'x;
      end
      return;
    end
    if (packet[45:40] != NODE || (packet[47:46] != KIND_READ && packet[47:46] != KIND_WRITE)) begin
      if (ring_out_data != packet) begin
        fail($sformatf("ring packet %h passed as %h", packet, ring_out_data));
      end
      return;
    end
    if (ring_out_data[47:32] != {KIND_RESPONSE, NODE, register}) begin
      fail($sformatf("ring request %h answered as %h", packet, ring_out_data));
    end
    if (register == 8'h00 && ring_out_data[31:0] != ID_VALUE) begin
      fail($sformatf("ID reads %h", ring_out_data[31:0]));
    end
    if (register >= 8'h07 && ring_out_data[31:0] != 32'h0) begin
      fail($sformatf("unused register %h reads %h", register, ring_out_data[31:0]));
    end
    if (expected.ticket >= 0) begin
      results[expected.ticket] = ring_out_data[31:0];
      results_at[expected.ticket] = edge_time - PERIOD;
    end else if (expected.ticket == WATCH_TICKET) begin
      watch_at.push_back(edge_time - PERIOD);
      watch_values.push_back(ring_out_data[31:0]);
    end
  endfunction

  always @(posedge ring_rst_n) begin
    if (release_sends.size() != 0) begin
      entry_t sent;
      sent = release_sends.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = sent.packet;
      history.push_back(sent);
      release_packets++;
      released_at = $realtime;
    end
  end

  initial forever begin
    entry_t sent;
    entry_t expected;
    bit first;

    @(posedge ring_clk);
    edge_time = $realtime;
    #(drive_delay);

    if (!ring_rst_n) begin
      for (int i = 0; i < history.size(); i++) begin
        if (history[i].ticket >= 0) begin
          fail("ring access lost in a ring reset");
          results[history[i].ticket] = 'x;
        end
      end
      history.delete();
      ring_in_valid = 1'b0;
      ring_in_data = 48'(random32());
      in_reset = 1'b1;
      continue;
    end
    first = in_reset;
    in_reset = 1'b0;

    // a packet taken at edge k leaves from edge k + 3
    expected.valid = 1'b0;
    expected.packet = '0;
    expected.ticket = -1;
    if (history.size() == 4) begin
      expected = history.pop_front();
    end
    check_output(expected);

    // a packet driven at a release after this edge is still waiting for its edge
    if (released_at > edge_time) begin
      continue;
    end

    sent.valid = 1'b0;
    sent.packet = 48'({random32(), random32()});
    sent.ticket = -1;
    if (sends.size() != 0) begin
      sent = sends.pop_front();
    end else if (watch_register >= 0) begin
      sent.valid = 1'b1;
      sent.packet = {KIND_READ, NODE, 8'(watch_register), random32()};
      sent.ticket = WATCH_TICKET;
    end else if (chance(noise_percent)) begin
      sent.valid = 1'b1;
      sent.packet = noise_packet();
    end
    if (first && sent.valid) begin
      first_cycle_packets++;
    end
    ring_in_valid = sent.valid;
    ring_in_data = sent.packet;
    history.push_back(sent);
  end

endmodule
