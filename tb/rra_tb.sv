`timescale 1ns/1ps

module rra_tb;
  import rra_bench_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RATE = 8'h01;
  localparam logic [7:0] REG_INTERLEAVE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_CORRECTED = 8'h04;
  localparam logic [7:0] REG_POISONED = 8'h05;
  localparam logic [7:0] REG_RESET_POISONED = 8'h06;
  localparam int MAX_REFERENCE = 64;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam real RING_PERIOD = 4.0;

  // clocks and resets
  logic core_clk;
  logic mema_clk;
  logic memb_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic mem_rst_n;
  logic ring_rst_n;

  // link
  logic req_valid;
  logic [95:0] req_hdr;
  logic req_ready;
  logic crd_rtn_valid;
  logic [2:0] crd_rtn_num;
  logic flit_valid;
  logic [543:0] flit_data;
  logic flit_ready;

  // scheduler
  logic sched_valid;
  logic [1:0] sched_sub;
  logic [4:0] sched_slot;
  logic [45:0] sched_addr;
  logic sched_flush;
  logic sched_ready;
  logic sched_flush_done;
  logic [319:0] dfi0_rddata;
  logic [7:0] dfi0_rddata_valid;
  logic dfi0_rdtag_valid;
  logic [4:0] dfi0_rdtag_slot;
  logic [319:0] dfi1_rddata;
  logic [7:0] dfi1_rddata_valid;
  logic dfi1_rdtag_valid;
  logic [4:0] dfi1_rdtag_slot;
  logic [319:0] dfi2_rddata;
  logic [7:0] dfi2_rddata_valid;
  logic dfi2_rdtag_valid;
  logic [4:0] dfi2_rdtag_slot;
  logic [319:0] dfi3_rddata;
  logic [7:0] dfi3_rddata_valid;
  logic dfi3_rdtag_valid;
  logic [4:0] dfi3_rdtag_slot;

  // ring, rate and scan
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic rate_sel;
  logic rate_ack;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rra_tb_clocks u_clocks (
    .core_clk (core_clk),
    .mema_clk (mema_clk),
    .memb_clk (memb_clk),
    .ring_clk (ring_clk),
    .scan_clk (scan_clk)
  );

  rra_tb_resets u_resets (
    .core_clk   (core_clk),
    .mema_clk   (mema_clk),
    .memb_clk   (memb_clk),
    .ring_clk   (ring_clk),
    .rate_ack   (rate_ack),
    .core_rst_n (core_rst_n),
    .mem_rst_n  (mem_rst_n),
    .ring_rst_n (ring_rst_n)
  );

  rra dut (
    .core_clk          (core_clk),
    .mema_clk          (mema_clk),
    .memb_clk          (memb_clk),
    .ring_clk          (ring_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .mem_rst_n         (mem_rst_n),
    .ring_rst_n        (ring_rst_n),
    .req_valid         (req_valid),
    .req_hdr           (req_hdr),
    .req_ready         (req_ready),
    .sched_valid       (sched_valid),
    .sched_sub         (sched_sub),
    .sched_slot        (sched_slot),
    .sched_addr        (sched_addr),
    .sched_flush       (sched_flush),
    .sched_ready       (sched_ready),
    .sched_flush_done  (sched_flush_done),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_ready        (flit_ready),
    .crd_rtn_valid     (crd_rtn_valid),
    .crd_rtn_num       (crd_rtn_num),
    .dfi0_rddata       (dfi0_rddata),
    .dfi0_rddata_valid (dfi0_rddata_valid),
    .dfi0_rdtag_valid  (dfi0_rdtag_valid),
    .dfi0_rdtag_slot   (dfi0_rdtag_slot),
    .dfi1_rddata       (dfi1_rddata),
    .dfi1_rddata_valid (dfi1_rddata_valid),
    .dfi1_rdtag_valid  (dfi1_rdtag_valid),
    .dfi1_rdtag_slot   (dfi1_rdtag_slot),
    .dfi2_rddata       (dfi2_rddata),
    .dfi2_rddata_valid (dfi2_rddata_valid),
    .dfi2_rdtag_valid  (dfi2_rdtag_valid),
    .dfi2_rdtag_slot   (dfi2_rdtag_slot),
    .dfi3_rddata       (dfi3_rddata),
    .dfi3_rddata_valid (dfi3_rddata_valid),
    .dfi3_rdtag_valid  (dfi3_rdtag_valid),
    .dfi3_rdtag_slot   (dfi3_rdtag_slot),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .rate_sel          (rate_sel),
    .rate_ack          (rate_ack),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  rra_tb_link u_link (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_hdr       (req_hdr),
    .req_ready     (req_ready),
    .sched_flush   (sched_flush),
    .crd_rtn_valid (crd_rtn_valid),
    .crd_rtn_num   (crd_rtn_num),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_ready    (flit_ready)
  );

  rra_tb_scheduler u_scheduler (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .mem_rst_n         (mem_rst_n),
    .mema_clk          (mema_clk),
    .memb_clk          (memb_clk),
    .rate_ack          (rate_ack),
    .sched_valid       (sched_valid),
    .sched_sub         (sched_sub),
    .sched_slot        (sched_slot),
    .sched_addr        (sched_addr),
    .sched_flush       (sched_flush),
    .sched_ready       (sched_ready),
    .sched_flush_done  (sched_flush_done),
    .dfi0_rddata       (dfi0_rddata),
    .dfi0_rddata_valid (dfi0_rddata_valid),
    .dfi0_rdtag_valid  (dfi0_rdtag_valid),
    .dfi0_rdtag_slot   (dfi0_rdtag_slot),
    .dfi1_rddata       (dfi1_rddata),
    .dfi1_rddata_valid (dfi1_rddata_valid),
    .dfi1_rdtag_valid  (dfi1_rdtag_valid),
    .dfi1_rdtag_slot   (dfi1_rdtag_slot),
    .dfi2_rddata       (dfi2_rddata),
    .dfi2_rddata_valid (dfi2_rddata_valid),
    .dfi2_rdtag_valid  (dfi2_rdtag_valid),
    .dfi2_rdtag_slot   (dfi2_rdtag_slot),
    .dfi3_rddata       (dfi3_rddata),
    .dfi3_rddata_valid (dfi3_rddata_valid),
    .dfi3_rdtag_valid  (dfi3_rdtag_valid),
    .dfi3_rdtag_slot   (dfi3_rdtag_slot)
  );

  rra_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  rra_tb_phy u_phy (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rate_sel   (rate_sel),
    .rate_ack   (rate_ack)
  );

  string test = "workload";
  real core_period = 0.888889;
  int seed = 1;
  logic [15:0] tag_count = 16'h0001;
  realtime watchdog_ns = 200000.0;
  realtime rate_sel_at = 0.0;
  int drain_windows = 0;
  realtime longest_window = 0.0;

  // requests, registers and waits

  // an odd multiplier spreads the count over all sixteen tag bits and repeats no tag
  function automatic logic [15:0] fresh_tag();
    tag_count++;
    return 16'(tag_count * 16'h9e37);
  endfunction

  function automatic request_t new_request(int sub, int plan);
    request_t request;
    request = make_request(address_for(sub, interleave_now), fresh_tag(), 4'(below(16)), plan);
    return request;
  endfunction

  task automatic send(input int count, input int sub, input int plan);
    for (int i = 0; i < count; i++) begin
      u_link.pending.push_back(new_request(sub, plan));
    end
  endtask

  task automatic send_planned(input int sub, input int plan, input int beat, input int position);
    request_t request;
    request = new_request(sub, plan);
    request.plan_beat = beat;
    request.plan_position = position;
    u_link.pending.push_back(request);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void report_open();
    for (int i = 0; i < outstanding.size() && i < 8; i++) begin
      request_t request;
      request = requests[outstanding[i]];
      note($sformatf("  open: request %0d tag %h sub %0d slot %0d state %0d address %h", outstanding[i], request.tag,
                     request.sub, request.slot, request.state, request.addr));
    end
    note($sformatf("  link pending %0d, credits open %0d, scheduler holds %0d/%0d/%0d/%0d, sched_flush %b",
                   u_link.pending.size(), u_link.credits_open(), u_scheduler.held(0), u_scheduler.held(1),
                   u_scheduler.held(2), u_scheduler.held(3), sched_flush));
  endfunction

  task automatic wait_quiet(input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(u_link.idle() && open_count() == 0)) begin
      core_cycles(8);
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d requests still open after %0.0f ns", what, open_count(), timeout_ns));
        report_open();
        return;
      end
    end
  endtask

  task automatic read_register(input logic [7:0] register, output logic [31:0] value);
    u_ring.read(register, value);
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    u_ring.read(register, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, register, value, expected, mask));
    end
  endtask

  function automatic logic [31:0] saturated(longint unsigned count);
    return (count > 64'hffffffff) ? 32'hffffffff : 32'(count);
  endfunction

  // counters are copied to the ring at most 64 ring cycles late
  task automatic check_counters(input string what);
    repeat (72) @(posedge ring_clk);
    expect_register(REG_CORRECTED, '1, saturated(corrected_total), {what, " CORRECTED"});
    expect_register(REG_POISONED, '1, saturated(poisoned_total), {what, " POISONED"});
    expect_register(REG_RESET_POISONED, '1, saturated(reset_poisoned_total), {what, " RESET_POISONED"});
    note($sformatf("%s: counters %0d corrected, %0d poisoned, %0d reset-poisoned", what, corrected_total,
                   poisoned_total, reset_poisoned_total));
  endtask

  // req_ready stays low from the move of rate_sel until rate_ack has followed it and STATUS shows both muxes on the
  // new rate, so a request is taken only once both sides run on the new clock
  task automatic check_drain_window(input realtime from, input bit rate, input string what);
    realtime window_end;
    window_end = from;
    if (u_phy.ack_changed_at > window_end) begin
      window_end = u_phy.ack_changed_at;
    end
    foreach (u_ring.watch_at[i]) begin
      if (u_ring.watch_at[i] > from && u_ring.watch_at[i] > window_end && u_ring.watch_values[i][2:1] != {rate, rate})
      begin
        window_end = u_ring.watch_at[i];
      end
    end
    foreach (u_link.ready_at[i]) begin
      if (u_link.ready_at[i] >= from && u_link.ready_at[i] < window_end) begin
        fail($sformatf("%s: req_ready high at %0.3f ns, after rate_sel moved at %0.3f ns and before %0.3f ns", what,
                       u_link.ready_at[i], from, window_end));
        break;
      end
    end
    foreach (u_link.taken_at[i]) begin
      if (u_link.taken_at[i] >= from && u_link.taken_at[i] < window_end) begin
        fail($sformatf("%s: header taken at %0.3f ns inside the drain window %0.3f to %0.3f ns", what,
                       u_link.taken_at[i], from, window_end));
        break;
      end
    end
    drain_windows++;
    if (window_end - from > longest_window) begin
      longest_window = window_end - from;
    end
  endtask

  function automatic void start_watch();
    u_ring.watch(int'(REG_STATUS));
    u_link.ready_at.delete();
    u_link.taken_at.delete();
    u_link.ready_logging = 1'b1;
  endfunction

  function automatic void stop_watch();
    u_ring.watch_register = -1;
    u_link.ready_logging = 1'b0;
  endfunction

  // end of a sequence as the watch sees it
  task automatic wait_watch_settled(output logic [31:0] status, input string what);
    int waited;
    int seen;
    waited = 0;
    seen = u_ring.watch_values.size();
    forever begin
      @(posedge ring_clk);
      if (u_ring.watch_values.size() != seen) begin
        seen = u_ring.watch_values.size();
        status = u_ring.watch_values[seen - 1];
        if (!status[3] && !status[5] && status[2:1] == {2{status[0]}} && rate_ack === rate_sel) begin
          return;
        end
      end
      waited++;
      if (waited > 6000) begin
        fail($sformatf("%s: the sequence has not ended, STATUS %h", what, status));
        report_open();
        return;
      end
    end
  endtask

  task automatic finish_switch(input bit rate, input realtime written_at, input string what);
    logic [31:0] status;
    wait_watch_settled(status, what);
    stop_watch();
    if (status[0] != rate) begin
      fail($sformatf("%s: STATUS %h, rate %0d is not in force", what, status, rate));
    end
    if (rate_sel != rate || rate_ack != rate) begin
      fail($sformatf("%s: rate_sel %b rate_ack %b after a switch to rate %0d", what, rate_sel, rate_ack, rate));
    end
    if (rate_sel_at > written_at) begin
      check_drain_window(rate_sel_at, rate, what);
    end
  endtask

  task automatic switch_rate(input bit rate);
    realtime written_at;
    written_at = $realtime;
    start_watch();
    u_ring.write(REG_RATE, 32'(rate));
    finish_switch(rate, written_at, $sformatf("switch to rate %0d", rate));
    note($sformatf("rate %0d in force", rate));
  endtask

  task automatic wait_sequence_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      repeat (12) @(posedge ring_clk);
      read_register(REG_STATUS, status);
      if (!status[3] && !status[5]) begin
        return;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("a switch or change is still running, STATUS %h", status));
        return;
      end
    end
  endtask

  function automatic bit interleave_matches(logic [31:0] value, logic [6:0] written);
    if (value[6:2] != written[6:2]) begin
      return 1'b0;
    end
    return value[1:0] == written[1:0] || (written[1:0] == 2'd3 && value[1:0] == 2'd2);
  endfunction

  // the write response carries the configuration still in force
  task automatic write_interleave(input logic [6:0] value);
    logic [31:0] response;
    interleave_coming.push_back(value);
    u_ring.access(2'd2, REG_INTERLEAVE, {25'b0, value}, response);
    if (!interleave_matches(response, interleave_now)) begin
      fail($sformatf("write response of INTERLEAVE %h with %h in force", response, interleave_now));
    end
  endtask

  task automatic change_interleave(input logic [6:0] value);
    write_interleave(value);
    wait_interleave(value, "change");
    interleave_now = value;
    interleave_coming.delete();
    note($sformatf("interleave %h in force", value));
  endtask

  // STATUS and INTERLEAVE are read in consecutive ring cycles until the change has ended, and every INTERLEAVE read
  // taken after a STATUS read that shows no sequence running or waiting must show the new value
  task automatic wait_interleave(input logic [6:0] value, input string what);
    int status_tickets[$];
    int value_tickets[$];
    logic [31:0] status;
    logic [31:0] readback;
    realtime status_at;
    realtime readback_at;
    bit ended;
    int rounds;
    ended = 1'b0;
    rounds = 0;
    while (!ended || status_tickets.size() != 0) begin
      if (!ended) begin
        status_tickets.push_back(u_ring.post(RING_READ, REG_STATUS, random32()));
        value_tickets.push_back(u_ring.post(RING_READ, REG_INTERLEAVE, random32()));
        repeat (2) @(posedge ring_clk);
      end
      while (status_tickets.size() != 0 && (ended || u_ring.results.exists(value_tickets[0]))) begin
        u_ring.collect(status_tickets.pop_front(), status, status_at);
        u_ring.collect(value_tickets.pop_front(), readback, readback_at);
        if (!status[3] && !status[5]) begin
          ended = 1'b1;
          if (!interleave_matches(readback, value)) begin
            fail($sformatf("%s: INTERLEAVE reads %h at %0.3f ns, after STATUS %h showed the change to %h ended",
                           what, readback, readback_at, status, value));
          end
        end
      end
      rounds++;
      if (!ended && rounds > 2000) begin
        fail($sformatf("%s: interleave %h not in force, INTERLEAVE %h STATUS %h", what, value, readback, status));
        report_open();
        ended = 1'b1;
      end
    end
  endtask

  // the core is drained from a change of rate_sel until rate_ack follows it
  always @(rate_sel or rate_ack) begin
    drain_window = u_phy.watching && rate_sel !== rate_ack;
  end

  // rate_sel may move only while the core is drained
  always @(rate_sel) begin
    rate_sel_at = $realtime;
    if (u_phy.watching) begin
      if (!u_scheduler.idle() || sched_valid) begin
        fail("rate_sel changed while the scheduler holds reads or a hand-off is offered");
      end
      for (int i = 0; i < outstanding.size(); i++) begin
        if (requests[outstanding[i]].state != STATE_ACCEPTED) begin
          fail($sformatf("rate_sel changed while request tag %h is in state %0d", requests[outstanding[i]].tag,
                         requests[outstanding[i]].state));
          break;
        end
      end
    end
  end

  // and the PHY changes its rate only with no read held or in flight
  always @(rate_ack) begin
    if (u_phy.watching && (!u_scheduler.idle() || sched_valid)) begin
      fail("rate_ack changed while the scheduler holds reads or a hand-off is offered");
    end
  end

  // agent settings common to most runs

  task automatic defaults();
    u_link.gap_percent = 10;
    u_link.ready_percent = 100;
    u_link.stall = 1'b0;
    u_link.long_stall_percent = 0;
    u_link.credit_mode = u_link.CREDIT_LEVEL;
    u_link.credit_target = 200;
    u_link.credit_percent = 100;
    u_link.credit_max = 7;
    u_scheduler.ready_percent = 90;
    u_scheduler.issue_percent = 90;
    u_scheduler.latency_min = 1;
    u_scheduler.latency_max = 8;
    u_scheduler.back_to_back_percent = 60;
    u_scheduler.gap_max = 12;
    u_scheduler.start_phase = -1;
    u_ring.noise_percent = 10;
  endtask

  task automatic power_up();
    u_resets.power_up(60.0);
    wait_flush(0, "power-up");
    expect_register(REG_ID, '1, 32'h52524101, "ID");
    expect_register(REG_INTERLEAVE, 32'h7f, 32'h02, "INTERLEAVE after power-up");
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS after power-up");
    if (rate_sel != 1'b0) begin
      fail("rate_sel is not DDR5-6400 after power-up");
    end
  endtask

  // flush end seen by the handshake monitor
  task automatic wait_flush_end(input int ends_before, input string what);
    int cycles;
    cycles = 0;
    while (u_scheduler.flush_ends == ends_before || u_scheduler.flush_state != u_scheduler.FLUSH_IDLE) begin
      core_cycles(1);
      cycles++;
      if (cycles > 8000) begin
        fail($sformatf("%s: no complete sched_flush handshake", what));
        report_open();
        return;
      end
    end
  endtask

  task automatic wait_flush(input int previous, input string what);
    int cycles;
    cycles = 0;
    while (u_scheduler.flush_count == previous || u_scheduler.flush_state != u_scheduler.FLUSH_IDLE) begin
      core_cycles(1);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("%s: no complete sched_flush handshake", what));
        return;
      end
    end
  endtask

  // the flush must have had queued reads to drop and issued reads to return
  function automatic void check_flush_load(string what);
    note($sformatf("%s: the flush dropped %0d queued reads and waited for %0d issued ones", what,
                   u_scheduler.flush_dropped, u_scheduler.flush_returned));
    if (u_scheduler.flush_dropped == 0 || u_scheduler.flush_returned == 0) begin
      fail($sformatf("%s came with too little traffic in the scheduler", what));
    end
  endfunction

  // runs

  task automatic run_workload();
    int total;
    real rate;
    defaults();
    u_link.gap_percent = 0;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    u_scheduler.back_to_back_percent = 80;
    u_scheduler.gap_max = 4;
    u_ring.noise_percent = 2;
    total = 1200;
    for (int i = 0; i < total; i++) begin
      send(1, -1, chance(10) ? PLAN_RANDOM : PLAN_NONE);
    end
    wait_quiet(20000.0, "workload");
    rate = lines_per_kcycle(total / 6, total - total / 6);
    $display("FIGURE return_lines_per_kcycle %0d", $rtoi(rate));
    check_counters("workload");
  endtask

  // lines per thousand core cycles between two header flits, so that only whole groups of flits count
  function automatic real lines_per_kcycle(int from_line, int to_line);
    int seen;
    int first;
    int last;
    int lines;
    seen = 0;
    first = -1;
    last = -1;
    for (int i = 0; i < u_link.header_cycle.size(); i++) begin
      if (first < 0 && seen >= from_line) begin
        first = i;
      end
      if (seen <= to_line) begin
        last = i;
      end
      seen += u_link.header_lines[i];
    end
    if (first < 0 || last <= first) begin
      fail("too few header flits to measure the return rate");
      return 0.0;
    end
    lines = 0;
    for (int i = first; i < last; i++) begin
      lines += u_link.header_lines[i];
    end
    note($sformatf("%0d lines in %0d core cycles", lines, u_link.header_cycle[last] - u_link.header_cycle[first]));
    return 1000.0 * real'(lines) / real'(u_link.header_cycle[last] - u_link.header_cycle[first]);
  endfunction

  task automatic run_latency();
    real group_latency;
    real worst_margin;
    real worst_latency[2];
    real bound;
    real margin;
    real tmem;
    int id;
    int probes;
    bit [7:0] phases_seen;
    bit [7:0] core_phases_seen;
    realtime core_edge;
    real offset;
    defaults();
    u_link.gap_percent = 0;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    u_ring.noise_percent = 0;
    worst_margin = 1.0e9;
    worst_latency = '{0.0, 0.0};
    probes = 48;
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1) begin
        switch_rate(1'b1);
      end
      tmem = (rate == 1) ? 1.666667 : 1.25;
      bound = 4.0 * tmem + 11.0 * core_period;
      phases_seen = '0;
      core_phases_seen = '0;
      for (int i = 0; i < probes; i++) begin
        u_scheduler.start_phase = i % 8;
        u_scheduler.latency_min = below(4);
        u_scheduler.latency_max = u_scheduler.latency_min;
        #(real'(below(20000)) / 1000.0);
        id = requests.size();
        send(1, -1, PLAN_NONE);
        wait_quiet(2000.0, "latency probe");
        if (id >= requests.size() || requests[id].state != STATE_ANSWERED) begin
          fail("latency probe not answered");
          continue;
        end
        margin = bound - requests[id].latency;
        phases_seen[i % 8] = 1'b1;
        core_edge = u_link.edge_time;
        offset = requests[id].first_capture_at - core_edge;
        offset = offset - core_period * $floor(offset / core_period);
        core_phases_seen[$rtoi(8.0 * offset / core_period) % 8] = 1'b1;
        if (margin < worst_margin) begin
          worst_margin = margin;
        end
        if (requests[id].latency > worst_latency[rate]) begin
          worst_latency[rate] = requests[id].latency;
        end
        if (margin < 0.0) begin
          fail($sformatf("latency %0.3f ns over the bound %0.3f ns at rate %0d, start phase %0d", requests[id].latency,
                         bound, rate, i % 8));
        end
      end
      note($sformatf("rate %0d: worst latency %0.3f ns against %0.3f ns, DFI start phases %b, core phase eighths %b",
                     rate, worst_latency[rate], bound, phases_seen, core_phases_seen));

      // four lines back to back on one subchannel
      if (rate == 0) begin
        group_latency = 0.0;
        for (int i = 0; i < 16; i++) begin
          latency_group(i % 4, (i + i / 4) % 8, bound, worst_margin, group_latency);
        end
        note($sformatf("rate %0d with four lines back to back: worst latency %0.3f ns", rate, group_latency));
      end
    end
    $display("FIGURE read_latency_margin_ps %0d", $rtoi($floor(worst_margin * 1000.0)));
  endtask

  task automatic latency_group(input int sub, input int phase, input real bound, inout real worst_margin,
                               inout real worst_latency);
    int first;
    int waited;
    real margin;
    u_scheduler.latency_min = 0;
    u_scheduler.latency_max = 0;
    u_scheduler.back_to_back_percent = 100;
    u_scheduler.start_phase = phase;
    u_scheduler.hold_data[sub] = 1'b1;
    first = requests.size();
    send(4, sub, PLAN_NONE);
    waited = 0;
    while (!(u_link.idle() && u_scheduler.waiting[sub].size() == 0 && u_scheduler.issued[sub].size() == 4
             && u_scheduler.due(sub)) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("four reads of sub %0d not issued", sub));
    end
    #(real'(below(2000)) / 1000.0);
    u_scheduler.hold_data[sub] = 1'b0;
    wait_quiet(3000.0, "four lines back to back");
    for (int id = first; id < first + 4 && id < requests.size(); id++) begin
      if (requests[id].state != STATE_ANSWERED) begin
        fail("line of a back-to-back group not answered");
        continue;
      end
      if (id > first && requests[id].first_capture_at - requests[id - 1].first_capture_at > 2.6) begin
        fail($sformatf("bursts of sub %0d not back to back: %0.3f ns apart", sub,
                       requests[id].first_capture_at - requests[id - 1].first_capture_at));
      end
      margin = bound - requests[id].latency;
      if (margin < worst_margin) begin
        worst_margin = margin;
      end
      if (requests[id].latency > worst_latency) begin
        worst_latency = requests[id].latency;
      end
      if (margin < 0.0) begin
        fail($sformatf("line %0d of four back to back on sub %0d: latency %0.3f ns over the bound %0.3f ns",
                       id - first, sub, requests[id].latency, bound));
      end
    end
  endtask

  task automatic run_errors();
    int plans[4];
    int first_answer;
    longint unsigned corrected_base;
    longint unsigned poisoned_base;
    defaults();
    u_link.gap_percent = 0;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;

    // one line at a time with the link idle
    for (int half = 0; half < 2; half++) begin
      for (int position = 0; position < 10; position++) begin
        send_planned(-1, PLAN_ONE, 8 * half + below(8), position);
        wait_quiet(2000.0, "single error at idle");
      end
      send_planned(-1, PLAN_TWO_EQUAL, 8 * half + below(8), -1);
      wait_quiet(2000.0, "two equal errors at idle");
      send_planned(-1, PLAN_TWO_DETECTED, 8 * half + below(8), -1);
      wait_quiet(2000.0, "two detected errors at idle");
      send_planned(-1, PLAN_TWO_MISCORRECTED, 8 * half + below(8), -1);
      wait_quiet(2000.0, "two miscorrected errors at idle");
    end
    check_counters("errors at idle");

    // full load with counter reads
    plans = '{PLAN_ONE, PLAN_TWO_DETECTED, PLAN_TWO_MISCORRECTED, PLAN_SPREAD};
    first_answer = answered_log.size();
    corrected_base = corrected_total;
    poisoned_base = poisoned_total;
    counter_reading = 1'b1;
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          if (chance(50)) begin
            send_planned(-1, plans[below(4)], below(16), -1);
          end else begin
            send(1, -1, chance(50) ? PLAN_RANDOM : PLAN_TWO_EQUAL);
          end
        end
        wait_quiet(20000.0, "errors at load");
        repeat (80) @(posedge ring_clk);
        counter_reading = 1'b0;
      end
      read_counters();
    join
    check_counters("errors at load");
    check_counter_reads(first_answer, corrected_base, poisoned_base);
  endtask

  // counter reads
  bit counter_reading = 1'b0;
  realtime counter_read_at[$];
  bit counter_read_poisoned[$];
  logic [31:0] counter_read_value[$];

  task automatic read_counters();
    int tickets[$];
    bit kinds[$];
    logic [31:0] value;
    realtime sampled_at;
    counter_read_at.delete();
    counter_read_poisoned.delete();
    counter_read_value.delete();
    while (counter_reading || tickets.size() != 0) begin
      if (counter_reading) begin
        tickets.push_back(u_ring.post(RING_READ, REG_CORRECTED, random32()));
        kinds.push_back(1'b0);
        tickets.push_back(u_ring.post(RING_READ, REG_POISONED, random32()));
        kinds.push_back(1'b1);
      end
      repeat (2) @(posedge ring_clk);
      while (tickets.size() != 0 && (u_ring.results.exists(tickets[0]) || !counter_reading)) begin
        u_ring.collect(tickets.pop_front(), value, sampled_at);
        counter_read_at.push_back(sampled_at);
        counter_read_poisoned.push_back(kinds.pop_front());
        counter_read_value.push_back(value);
      end
    end
  endtask

  // every value read is one that the counter had: a sum over the lines in the order they left, no older than 64 ring
  // cycles, and without lines whose data had not yet arrived
  function automatic void check_counter_reads(int first_answer, longint unsigned corrected_base,
                                              longint unsigned poisoned_base);
    longint unsigned corrected_sums[$];
    longint unsigned poisoned_sums[$];
    realtime left_at[$];
    longint unsigned previous[2];
    longint unsigned value;
    longint unsigned lowest;
    longint unsigned highest;
    bit found;
    int bad;
    corrected_sums.push_back(corrected_base);
    poisoned_sums.push_back(poisoned_base);
    left_at.push_back(0.0);
    for (int i = first_answer; i < answered_log.size(); i++) begin
      int id;
      id = answered_log[i];
      corrected_sums.push_back(corrected_sums[$] + (requests[id].answered_by_reset ? 0 :
                                                    longint'(requests[id].expected_corrected)));
      poisoned_sums.push_back(poisoned_sums[$] + ((!requests[id].answered_by_reset && requests[id].expected_poison)
                                                  ? 1 : 0));
      left_at.push_back(requests[id].answered_at);
    end
    previous = '{corrected_base, poisoned_base};
    bad = 0;
    foreach (counter_read_value[r]) begin
      bit kind;
      kind = counter_read_poisoned[r];
      value = longint'(counter_read_value[r]);
      found = 1'b0;
      lowest = kind ? poisoned_base : corrected_base;
      highest = kind ? poisoned_base : corrected_base;
      for (int k = 0; k < corrected_sums.size(); k++) begin
        if ((kind ? poisoned_sums[k] : corrected_sums[k]) == value) begin
          found = 1'b1;
        end
        if (left_at[k] <= counter_read_at[r] - 64.0 * RING_PERIOD) begin
          lowest = kind ? poisoned_sums[k] : corrected_sums[k];
        end
      end
      for (int i = first_answer; i < answered_log.size(); i++) begin
        int id;
        id = answered_log[i];
        if (!requests[id].answered_by_reset && requests[id].last_capture_at < counter_read_at[r]) begin
          highest += kind ? (requests[id].expected_poison ? 1 : 0) : longint'(requests[id].expected_corrected);
        end
      end
      if (!found || value < previous[kind] || value < lowest || value > highest) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("%s read %0d at %0.3f ns: %s (previous read %0d, at least %0d, at most %0d)",
                         kind ? "POISONED" : "CORRECTED", value, counter_read_at[r],
                         !found ? "never a value of the counter" : "out of order or out of date", previous[kind],
                         lowest, highest));
        end
      end
      previous[kind] = value;
    end
    note($sformatf("%0d counter reads during the load, %0d lines, %0d corrected beats", counter_read_value.size(),
                   answered_log.size() - first_answer, corrected_sums[$] - corrected_base));
    if (counter_read_value.size() < 40 || corrected_sums[$] - corrected_base < 40) begin
      fail("too few counter reads or corrections during the load");
    end
  endfunction

  task automatic run_reference();
    logic [15:0] count_words[0:0];
    logic [95:0] request_words[0:MAX_REFERENCE - 1];
    logic [39:0] beat_words[0:16 * MAX_REFERENCE - 1];
    logic [543:0] flit_words[0:MAX_REFERENCE - 1];
    logic [23:0] response_words[0:MAX_REFERENCE - 1];
    logic [31:0] counter_words[0:1];
    logic [95:0] reference_requests[$];
    logic [31:0] reference_counters[0:1];
    int count;
    bit complete;
    logic [31:0] value;

    // each file is read twice over different fills, so that an entry missing from it shows as a mismatch
    count_words[0] = '0;
    $readmemh("tests/cases/ref_count.hex", count_words);
    count = int'(count_words[0]);
    if (count == 0 || count > MAX_REFERENCE) begin
      fail($sformatf("reference vectors missing or too long (%0d requests)", count));
      return;
    end
    complete = 1'b1;
    for (int fill = 0; fill < 2; fill++) begin
      request_words = '{default: {96{fill[0]}}};
      beat_words = '{default: {40{fill[0]}}};
      flit_words = '{default: {544{fill[0]}}};
      response_words = '{default: {24{fill[0]}}};
      counter_words = '{default: {32{fill[0]}}};
      $readmemh("tests/cases/ref_requests.hex", request_words);
      $readmemh("tests/cases/ref_beats.hex", beat_words);
      $readmemh("tests/cases/ref_flits.hex", flit_words);
      $readmemh("tests/cases/ref_responses.hex", response_words);
      $readmemh("tests/cases/ref_counters.hex", counter_words);
      for (int i = 0; i < count; i++) begin
        if (fill == 0) begin
          reference_requests.push_back(request_words[i]);
          reference_flits.push_back(flit_words[i]);
          reference_responses.push_back(response_words[i]);
          for (int b = 0; b < 16; b++) begin
            reference_beats.push_back(beat_words[16 * i + b]);
          end
        end else begin
          complete = complete && reference_requests[i] == request_words[i] && reference_flits[i] == flit_words[i]
                     && reference_responses[i] == response_words[i];
          for (int b = 0; b < 16; b++) begin
            complete = complete && reference_beats[16 * i + b] == beat_words[16 * i + b];
          end
        end
      end
      if (fill == 0) begin
        reference_counters = counter_words;
      end else begin
        complete = complete && reference_counters == counter_words;
      end
    end
    if (!complete) begin
      fail("reference vectors incomplete");
      return;
    end
    note($sformatf("replaying %0d reference requests", count));

    defaults();
    u_link.gap_percent = 30;
    u_link.ready_percent = 80;
    for (int i = 0; i < count; i++) begin
      request_t request;
      request = blank_request();
      request.header = reference_requests[i];
      request.ref_index = i;
      u_link.pending.push_back(request);
    end
    wait_quiet(20000.0, "reference");

    repeat (72) @(posedge ring_clk);
    read_register(REG_CORRECTED, value);
    if (value != reference_counters[0]) begin
      fail($sformatf("CORRECTED %0d, the reference expects %0d", value, reference_counters[0]));
    end
    read_register(REG_POISONED, value);
    if (value != reference_counters[1]) begin
      fail($sformatf("POISONED %0d, the reference expects %0d", value, reference_counters[1]));
    end
    if (corrected_total != longint'(reference_counters[0]) || poisoned_total != longint'(reference_counters[1])) begin
      fail($sformatf("bench decoder counts %0d corrected and %0d poisoned, the reference %0d and %0d",
                     corrected_total, poisoned_total, reference_counters[0], reference_counters[1]));
    end
  endtask

  task automatic run_stalls();
    int flits_before;
    int complete_lines;
    int behind;
    int steady;
    defaults();

    // random and long stalls
    u_link.ready_percent = 60;
    u_link.long_stall_percent = 1;
    send(400, -1, PLAN_RANDOM);
    wait_quiet(40000.0, "random stalls");

    // credit starvation, then one line for each credit
    u_link.long_stall_percent = 0;
    u_link.ready_percent = 90;
    use_up_credits();
    flits_before = u_link.data_flits;
    send(40, -1, PLAN_NONE);
    core_cycles(600);
    if (u_link.data_flits != flits_before) begin
      fail($sformatf("%0d lines left with no credit", u_link.data_flits - flits_before));
    end
    for (int i = 0; i < 12; i++) begin
      u_link.give_credits(1);
      core_cycles(60);
      if (u_link.data_flits - flits_before != i + 1) begin
        fail($sformatf("%0d lines left on %0d credits", u_link.data_flits - flits_before, i + 1));
      end
    end
    u_link.credit_mode = u_link.CREDIT_LEVEL;
    wait_quiet(10000.0, "credit starvation");

    // all 32 slots of subchannel 0 complete behind a stalled link
    u_link.stall = 1'b1;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    send(56, 0, PLAN_NONE);
    steady = 0;
    for (int i = 0; i < 400 && steady < 300; i += 1) begin
      core_cycles(4);
      complete_lines = 0;
      for (int j = 0; j < outstanding.size(); j++) begin
        if (requests[outstanding[j]].state == STATE_RETURNED && requests[outstanding[j]].sub == 0) begin
          complete_lines++;
        end
      end
      behind = waiting_handoff.size() + u_link.pending.size();
      steady = (complete_lines >= 32 && behind != 0 && u_scheduler.idle() && !sched_valid) ? steady + 4 : 0;
    end
    if (steady < 300) begin
      fail($sformatf("subchannel 0 did not fill behind the stalled link (%0d lines complete)", complete_lines));
    end else begin
      note($sformatf("%0d lines of subchannel 0 complete behind the stalled link", complete_lines));
    end
    u_link.stall = 1'b0;
    wait_quiet(10000.0, "thirty-two complete slots");
  endtask

  // spend the credits that the block holds, so that starvation starts from none
  task automatic use_up_credits();
    int spare;
    u_link.credit_mode = u_link.CREDIT_NONE;
    wait_quiet(10000.0, "before starvation");
    spare = u_link.credits_open();
    while (spare > 0) begin
      send((spare > 16) ? 16 : spare, -1, PLAN_NONE);
      wait_quiet(10000.0, "spending credits");
      spare = u_link.credits_open();
    end
  endtask

  task automatic run_collide();
    int subs[$];
    int first;
    int count;
    int waited;
    bit ready_all;
    request_t request;
    defaults();
    u_link.gap_percent = 0;
    u_link.credit_mode = u_link.CREDIT_PAIRS;
    u_link.credit_max = 2;
    u_link.credit_interval = 24;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    for (int round = 0; round < 60; round++) begin
      subs.delete();
      first = below(4);
      count = 2 + (round % 2);
      for (int i = 0; i < count; i++) begin
        subs.push_back((first + i + ((i > 0 && chance(50)) ? 1 : 0)) % 4);
      end
      if (subs[count - 1] == subs[0]) begin
        subs[count - 1] = (subs[0] + 3) % 4;
      end
      for (int s = 0; s < 4; s++) begin
        u_scheduler.hold_data[s] = 1'b1;
      end
      foreach (subs[i]) begin
        request = new_request(subs[i], PLAN_NONE);
        u_link.pending.push_back(request);
        if (round % 5 == 1) begin
          // a second request for the same address
          request = make_request(request.addr, fresh_tag(), 4'(below(16)), PLAN_NONE);
          u_link.pending.push_back(request);
        end else if (round % 5 == 3) begin
          // a second request with the same tag
          request = make_request(address_for(subs[i], interleave_now), request.tag, 4'(below(16)), PLAN_NONE);
          u_link.pending.push_back(request);
        end
      end
      waited = 0;
      ready_all = 1'b0;
      while (!ready_all && waited < 400) begin
        core_cycles(4);
        waited++;
        ready_all = u_link.idle();
        foreach (subs[i]) begin
          ready_all = ready_all && u_scheduler.waiting[subs[i]].size() == 0 && u_scheduler.due(subs[i]);
        end
      end
      if (!ready_all) begin
        fail("collide round: reads not issued");
      end
      u_scheduler.start_phase = below(8);
      u_scheduler.release_at = $realtime;
      for (int s = 0; s < 4; s++) begin
        u_scheduler.hold_data[s] = 1'b0;
      end
      wait_quiet(4000.0, "collide round");
    end
  endtask

  task automatic run_core_reset();
    int flushes;
    int answered;
    defaults();
    u_scheduler.issue_percent = 40;
    u_scheduler.latency_min = 10;
    u_scheduler.latency_max = 40;
    change_interleave(7'h49);
    answered = answered_total;
    send(400, -1, PLAN_RANDOM);
    while (answered_total - answered < 150) begin
      core_cycles(4);
    end
    if (open_count() < 8) begin
      fail("core reset: too little traffic in flight");
    end

    // reset in mid-traffic, then seven credits and a header in the first cycle
    u_link.credit_mode = u_link.CREDIT_NONE;
    u_link.first_cycle_credits = 7;
    u_link.first_cycle_header = 1'b1;
    flushes = u_scheduler.flush_count;
    fork
      u_resets.core_pulse(40.0);
      begin
        #5.0;
        u_scheduler.hold_issue = 1'b1;
        u_link.pending.delete();
        send(7, -1, PLAN_NONE);
      end
    join
    wait_flush(flushes, "core reset");
    check_flush_load("core reset");
    u_scheduler.hold_issue = 1'b0;
    answered = answered_total;
    wait_quiet(6000.0, "seven lines on the first-cycle credits");
    if (answered_total - answered != 7) begin
      fail($sformatf("%0d lines answered after the core reset, expected 7", answered_total - answered));
    end
    if (u_link.first_cycle_credit_grants == 0) begin
      fail("no credits were returned in the first cycle after the core reset");
    end
    u_link.first_cycle_credits = 0;
    u_link.first_cycle_header = 1'b0;
    expect_register(REG_INTERLEAVE, 32'h7f, 32'h02, "INTERLEAVE after a core reset");

    // every credit used, then normal traffic
    core_cycles(100);
    if (u_link.credits_open() != 0) begin
      fail($sformatf("%0d credits unused after seven lines", u_link.credits_open()));
    end
    u_link.credit_mode = u_link.CREDIT_LEVEL;
    send(200, -1, PLAN_RANDOM);
    wait_quiet(20000.0, "after the core reset");
    check_counters("after the core reset");

    core_reset_release_sweep();
    core_reset_handshake();
    core_reset_mid_burst();
    core_reset_mid_grants();
    core_reset_with_switch();
    core_reset_in_sequences();
    core_reset_snapshot();
    send(200, -1, PLAN_RANDOM);
    wait_quiet(20000.0, "after the core reset cases");
    check_counters("after the core reset cases");
  endtask

  // credits at swept release phases
  task automatic core_reset_release_sweep();
    int ends;
    int credits;
    int answered;
    real phase;
    defaults();
    for (int step = 0; step < 9; step++) begin
      phase = (step < 8) ? core_period * real'(step) / 8.0 + 0.002 : core_period - 0.002;
      credits = between(1, 7);
      wait_quiet(10000.0, "before a release");
      u_link.credit_mode = u_link.CREDIT_NONE;
      u_link.release_credits = credits;
      ends = u_scheduler.flush_ends;
      u_resets.core_pulse_at(36.0 + real'(below(8000)) / 1000.0, phase);
      wait_flush_end(ends, "core reset released at a swept phase");
      answered = answered_total;
      send(credits, -1, PLAN_NONE);
      wait_quiet(6000.0, "one line for each credit of the release");
      core_cycles(60);
      if (answered_total - answered != credits || u_link.credits_open() != 0) begin
        fail($sformatf("release %0.3f ns after an edge: %0d lines on %0d credits, %0d credits unused", phase,
                       answered_total - answered, credits, u_link.credits_open()));
      end
    end
    if (u_link.release_credit_grants < 9) begin
      fail("credits were not given at every release");
    end
    u_link.credit_mode = u_link.CREDIT_LEVEL;
  endtask

  // second core reset around the flush handshake
  task automatic core_reset_handshake();
    int offsets[$];
    int ends;
    int offset;
    int waited;
    int stale;
    defaults();

    // core cycles from the rise of sched_flush_done, which is held high for 30 cycles after sched_flush falls
    offsets = '{-9, -6, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 16, 20, 24, 28, 32, 36, 40};
    u_scheduler.issue_percent = 100;
    u_scheduler.latency_min = 8;
    u_scheduler.latency_max = 30;
    u_scheduler.done_delay_fixed = 12;
    u_scheduler.done_hold_cycles = 30;
    stale = u_scheduler.stale_lowerings;
    foreach (offsets[k]) begin
      offset = offsets[k];
      send(120, -1, PLAN_NONE);
      core_cycles(120 + below(60));
      u_resets.core_pulse(36.0);
      waited = 0;
      if (offset < 0) begin
        while (!(u_scheduler.flush_state == u_scheduler.FLUSH_DRAINING && !u_scheduler.reads_open()
                 && u_scheduler.done_wait <= -offset) && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
      end else begin
        while (!sched_flush_done && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(offset);
      end
      if (waited >= 4000) begin
        fail("no sched_flush_done after the first core reset");
      end
      ends = u_scheduler.flush_ends;
      u_resets.core_pulse(36.0);
      wait_flush_end(ends, "core reset during the flush handshake");
      wait_quiet(20000.0, "after a core reset during the flush handshake");
    end
    note($sformatf("%0d times sched_flush fell on an answer held across a core reset, and the flush went on",
                   u_scheduler.stale_lowerings - stale));
    if (u_scheduler.stale_lowerings == stale) begin
      fail("no core reset came while sched_flush_done was held high");
    end
    u_scheduler.done_delay_fixed = -1;
    u_scheduler.done_hold_cycles = 0;
  endtask

  // core reset in a burst
  task automatic core_reset_mid_burst();
    int ends;
    int waited;
    int sub;
    defaults();
    u_scheduler.issue_percent = 100;
    u_scheduler.latency_min = 6;
    u_scheduler.latency_max = 24;
    u_scheduler.back_to_back_percent = 100;
    for (int i = 0; i < 8; i++) begin
      send(100, -1, PLAN_NONE);
      waited = 0;
      sub = -1;
      while (sub < 0 && waited < 4000) begin
        core_cycles(1);
        waited++;
        for (int s = 0; s < 4; s++) begin
          if (u_scheduler.active[s] && u_scheduler.beat_index[s] >= 4 && u_scheduler.beat_index[s] <= 12
              && u_scheduler.issued[s].size() >= 2 && waited > 40) begin
            sub = s;
          end
        end
      end
      if (sub < 0) begin
        fail("no burst with tags queued behind it");
      end
      ends = u_scheduler.flush_ends;
      u_resets.core_pulse(36.0 + real'(below(8000)) / 1000.0);
      wait_flush_end(ends, "core reset in a burst");
      wait_quiet(20000.0, "after a core reset in a burst");
    end
  endtask

  // core reset while granting
  task automatic core_reset_mid_grants();
    int ends;
    int flits;
    defaults();
    u_link.gap_percent = 0;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    u_scheduler.back_to_back_percent = 90;
    u_scheduler.gap_max = 2;
    for (int i = 0; i < 6; i++) begin
      send(400, -1, PLAN_RANDOM);
      core_cycles(120 + below(80));
      flits = u_link.data_flits;
      core_cycles(20);
      if (u_link.data_flits - flits < 10) begin
        fail("the link is not busy before the core reset");
      end
      ends = u_scheduler.flush_ends;
      u_resets.core_pulse(36.0 + real'(below(8000)) / 1000.0);
      wait_flush_end(ends, "core reset while lines are granted");
      wait_quiet(20000.0, "after a core reset while lines are granted");
    end
  endtask

  // core reset after a rate write
  task automatic core_reset_with_switch();
    bit rate;
    realtime written_at;
    defaults();
    u_scheduler.issue_percent = 60;
    u_scheduler.latency_min = 10;
    u_scheduler.latency_max = 40;
    for (int i = 0; i < 6; i++) begin
      rate = !rate_sel;
      send(150, -1, PLAN_RANDOM);
      core_cycles(150 + below(150));
      written_at = $realtime;
      start_watch();
      fork
        u_ring.write(REG_RATE, 32'(rate));
        begin
          repeat (below(24)) @(posedge ring_clk);
          u_resets.core_pulse(36.0);
        end
      join
      finish_switch(rate, written_at, "switch with a core reset");
      wait_quiet(20000.0, "after a switch with a core reset");
    end
  endtask

  // core reset in a switch or a change
  task automatic core_reset_in_sequences();
    bit rate;
    logic [6:0] value;
    logic [31:0] readback;
    realtime written_at;
    int waited;
    defaults();
    u_phy.long_percent = 100;
    u_phy.long_min = 40;
    u_phy.long_max = 80;
    for (int i = 0; i < 6; i++) begin
      rate = !rate_sel;
      u_link.stall = (i % 2 == 0);
      send(80, -1, PLAN_NONE);
      core_cycles(200);
      written_at = $realtime;
      start_watch();
      u_ring.write(REG_RATE, 32'(rate));
      if (i % 2 == 0) begin
        repeat (4 + below(12)) @(posedge ring_clk);
      end else begin
        waited = 0;
        while (rate_sel != rate && waited < 2000) begin
          @(posedge ring_clk);
          waited++;
        end
        repeat (below(24)) @(posedge ring_clk);
      end
      send(60, -1, PLAN_NONE);
      u_resets.core_pulse(36.0 + real'(below(8000)) / 1000.0);
      u_link.stall = 1'b0;
      finish_switch(rate, written_at, "switch with a core reset in it");
      wait_quiet(20000.0, "after a core reset in a switch");
    end
    u_phy.long_percent = 0;

    for (int i = 0; i < 4; i++) begin
      value = (i % 2 == 0) ? 7'h49 : 7'h2d;
      u_link.stall = 1'b1;
      send(60, -1, PLAN_NONE);
      core_cycles(200);
      write_interleave(value);
      repeat (2 + below(16)) @(posedge ring_clk);
      if (i >= 2) begin
        u_link.stall = 1'b0;
        #(real'(below(40000)) / 1000.0);
      end
      send(60, -1, PLAN_NONE);
      u_resets.core_pulse(36.0 + real'(below(8000)) / 1000.0);

      // the change may still come into force after the reset
      interleave_coming.push_back(value);
      u_link.stall = 1'b0;
      wait_sequence_end();
      repeat (72) @(posedge ring_clk);
      read_register(REG_INTERLEAVE, readback);
      if (!interleave_matches(readback, value) && !interleave_matches(readback, DEFAULT_INTERLEAVE)) begin
        fail($sformatf("INTERLEAVE %h after a core reset in a change to %h", readback, value));
      end
      interleave_now = interleave_matches(readback, value) ? value : DEFAULT_INTERLEAVE;
      interleave_coming.delete();
      note($sformatf("core reset in a change to %h: %h in force", value, interleave_now));
      send(120, -1, PLAN_NONE);
      wait_quiet(20000.0, "after a core reset in a change");
    end
  endtask

  // core reset at swept snapshot phases
  task automatic core_reset_snapshot();
    logic [7:0] registers[3];
    logic [31:0] expected[3];
    logic [31:0] readback[3];
    realtime sampled_at[3];
    int tickets[3];
    logic [6:0] value;
    realtime released_at;
    realtime anchor;
    real phase;
    int ends;
    string what;
    defaults();
    registers = '{REG_CORRECTED, REG_POISONED, REG_INTERLEAVE};

    // each pass counts its phase from the last release in whole handshakes of six ring cycles, because the snapshot
    // handshake starts again three core cycles after a core reset ends
    ends = u_scheduler.flush_ends;
    u_resets.core_pulse(36.0);
    #(3.0 * core_period);
    @(posedge ring_clk);
    anchor = $realtime;
    wait_flush_end(ends, "core reset before the snapshot phases");

    for (int pass = 0; pass < 18; pass++) begin
      phase = 6.0 * RING_PERIOD * real'(pass) / 18.0;
      what = $sformatf("core reset at snapshot phase %0.3f ns", phase);
      value = (pass % 2 == 0) ? 7'h49 : 7'h2d;
      change_interleave(value);
      send(between(1, 4), -1, PLAN_ONE);
      send(between(1, 2), -1, PLAN_TWO_DETECTED);
      wait_quiet(6000.0, what);
      repeat (72) @(posedge ring_clk);
      expected[0] = saturated(corrected_total);
      expected[1] = saturated(poisoned_total);
      expected[2] = 32'(value);
      while ($rtoi(($realtime - anchor) / RING_PERIOD + 0.5) % 6 != 0) begin
        @(posedge ring_clk);
      end
      #(phase);

      // reads during the reset
      ends = u_scheduler.flush_ends;
      fork
        begin
          u_resets.core_pulse(48.0);
          released_at = $realtime;
          #(3.0 * core_period);
          @(posedge ring_clk);
          anchor = $realtime;
        end
        begin
          wait (!core_rst_n);
          repeat (4) @(posedge ring_clk);
          foreach (registers[i]) begin
            tickets[i] = u_ring.post(RING_READ, registers[i], random32());
          end
          foreach (registers[i]) begin
            u_ring.collect(tickets[i], readback[i], sampled_at[i]);
          end
        end
      join
      if (sampled_at[2] >= released_at) begin
        fail({what, ": the reads came after the release"});
      end else if (readback != expected) begin
        fail($sformatf("%s: CORRECTED, POISONED and INTERLEAVE read %h %h %h, before the reset %h %h %h", what,
                       readback[0], readback[1], readback[2], expected[0], expected[1], expected[2]));
      end

      // cleared after the release
      wait_flush_end(ends, what);
      repeat (72) @(posedge ring_clk);
      expect_register(REG_CORRECTED, '1, saturated(corrected_total), {what, ": CORRECTED after the release"});
      expect_register(REG_POISONED, '1, saturated(poisoned_total), {what, ": POISONED after the release"});
      expect_register(REG_INTERLEAVE, 32'h7f, 32'(DEFAULT_INTERLEAVE), {what, ": INTERLEAVE after the release"});
    end
  endtask

  task automatic run_mem_reset();
    int flushes;
    int waited;
    int offered;
    int by_reset;
    int issues_before;
    int beats_before;
    defaults();
    u_scheduler.issue_percent = 25;
    u_scheduler.latency_min = 10;
    u_scheduler.latency_max = 40;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        switch_rate(1'b1);
      end
      send(600, -1, PLAN_RANDOM);

      // queued and issued reads, and an offered hand-off
      waited = 0;
      while (waited < 4000) begin
        core_cycles(1);
        waited++;
        if (waited > 200 && u_scheduler.waiting_count() >= 8 && u_scheduler.issued_count() >= 4) begin
          break;
        end
      end
      u_scheduler.hold_ready = 1'b1;
      waited = 0;
      while (!(sched_valid && u_scheduler.offer_open) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (!sched_valid || u_scheduler.waiting_count() == 0 || u_scheduler.issued_count() == 0) begin
        fail($sformatf("memory reset: the scheduler holds %0d queued and %0d issued reads, offer %b",
                       u_scheduler.waiting_count(), u_scheduler.issued_count(), sched_valid));
      end
      flushes = u_scheduler.flush_count;
      issues_before = u_scheduler.first_cycle_issues;
      beats_before = u_scheduler.first_cycle_beats;

      // offer pending at the reset
      offered = -1;
      foreach (waiting_handoff[i]) begin
        if (requests[waiting_handoff[i]].addr == sched_addr) begin
          offered = waiting_handoff[i];
        end
      end
      u_scheduler.watched_offer = offered;
      u_scheduler.watched_offer_taken_at = 0.0;
      u_scheduler.flush_accept_max = (pass == 0) ? 0 : 24;

      // the first pass holds the reset until the flush could end inside it, the second ends it with bursts still due
      u_resets.mem_pulse(pass == 0 ? 400.0 : 36.0);
      u_scheduler.hold_ready = 1'b0;
      wait_flush(flushes, "memory reset");
      check_flush_load("memory reset");
      note($sformatf("memory reset %0d: %0d tags and %0d bursts in its first cycle, sched_flush fell %0.1f ns after it",
                     pass, u_scheduler.first_cycle_issues - issues_before, u_scheduler.first_cycle_beats - beats_before,
                     u_scheduler.flush_fell_at - u_resets.mem_rose_at));

      // later reads reuse the freed slots
      send(200, -1, PLAN_RANDOM);
      wait_quiet(30000.0, "after the memory reset");
      u_scheduler.flush_accept_max = 0;
      if (offered < 0) begin
        fail("memory reset: the offered hand-off matches no request");
      end else begin
        if (u_scheduler.watched_offer_taken_at < u_resets.mem_fell_at) begin
          fail($sformatf("the hand-off of tag %h offered at the memory reset was not taken during the flush",
                         requests[offered].tag));
        end
        if (requests[offered].state != STATE_ANSWERED || !requests[offered].answered_by_reset) begin
          fail($sformatf("the hand-off of tag %h offered at the memory reset was not answered as poisoned (state %0d)",
                         requests[offered].tag, requests[offered].state));
        end
        note($sformatf("offer of tag %h at the memory reset: taken %0.1f ns after it, answered poisoned",
                       requests[offered].tag, u_scheduler.watched_offer_taken_at - u_resets.mem_fell_at));
      end
      u_scheduler.watched_offer = -1;
    end

    // completions queued behind a stalled link
    mem_reset_stalled();

    // MemRd at the first allowed allocation
    mem_reset_first_allocation();

    // two memory resets
    mem_reset_twice();

    expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS after a memory reset alone at DDR5-4800");
    if (rate_sel != 1'b1) begin
      fail("rate_sel moved in a memory reset alone");
    end
    // a second memory reset while the first flush waits for its poisoned lines, which have no credit
    use_up_credits();
    send(60, -1, PLAN_NONE);
    core_cycles(800);
    flushes = u_scheduler.flush_count;
    u_resets.mem_pulse(40.0);
    waited = 0;
    while (!(u_scheduler.flush_state == u_scheduler.FLUSH_DONE && sched_flush) && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(40);
    if (!(u_scheduler.flush_state == u_scheduler.FLUSH_DONE && sched_flush)) begin
      fail("sched_flush did not wait for the poisoned lines");
    end
    u_resets.mem_pulse(40.0);
    u_link.credit_mode = u_link.CREDIT_LEVEL;
    wait_flush(flushes, "memory reset during a flush");
    wait_quiet(30000.0, "after the memory reset during a flush");

    // a memory reset just after sched_flush fell, while sched_flush_done is still high, needs a second handshake
    u_scheduler.done_hold_cycles = 60;
    send(200, -1, PLAN_NONE);
    core_cycles(300);
    flushes = u_scheduler.flush_count;
    u_resets.mem_pulse(40.0);
    waited = 0;
    while (!u_scheduler.flush_fell && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    u_resets.mem_pulse(40.0);
    wait_flush(flushes + 1, "memory reset after a flush");
    u_scheduler.done_hold_cycles = 0;
    note($sformatf("%0d flushes began while sched_flush_done was high", u_scheduler.early_flushes));
    if (u_scheduler.reflush_owed) begin
      fail("a flush that began while sched_flush_done was high ended without a new handshake");
    end
    wait_quiet(30000.0, "after the memory reset after a flush");

    by_reset = 0;
    foreach (requests[i]) begin
      if (requests[i].answered_by_reset) begin
        by_reset++;
      end
    end
    if (by_reset == 0) begin
      fail("no request was completed by the memory resets");
    end
    note($sformatf("%0d requests completed as poisoned by the memory resets", by_reset));
    check_counters("after the memory resets");
  endtask

  task automatic mem_reset_stalled();
    int flushes;
    int returned;
    int answered;
    int by_reset;
    int waited;
    int first;
    u_link.stall = 1'b1;
    u_scheduler.issue_percent = 100;
    u_scheduler.latency_min = 1;
    u_scheduler.latency_max = 8;
    first = requests.size();
    send(100, -1, PLAN_NONE);
    waited = 0;
    returned = 0;
    while (waited < 3000 && returned < 48) begin
      core_cycles(4);
      waited += 4;
      returned = 0;
      for (int i = first; i < requests.size(); i++) begin
        returned += (requests[i].state == STATE_RETURNED) ? 1 : 0;
      end
    end
    if (returned < 48) begin
      fail($sformatf("only %0d lines complete behind the stalled link", returned));
    end
    flushes = u_scheduler.flush_count;
    answered = answered_total;
    u_resets.mem_pulse(40.0);
    core_cycles(400 + below(400));
    if (answered_total != answered) begin
      fail("lines left while the link was stalled");
    end
    u_link.stall = 1'b0;
    wait_flush(flushes, "memory reset behind a stalled link");
    wait_quiet(30000.0, "after the memory reset behind a stalled link");
    by_reset = 0;
    for (int i = first; i < requests.size(); i++) begin
      by_reset += requests[i].answered_by_reset ? 1 : 0;
    end
    note($sformatf("memory reset with %0d lines complete behind the stalled link: %0d answered poisoned", returned,
                   by_reset));
    if (by_reset == 0) begin
      fail("no completed line was answered poisoned after the memory reset behind the stalled link");
    end
  endtask

  task automatic mem_reset_first_allocation();
    int flushes;
    int offers;
    int reached;
    u_link.gap_percent = 0;
    u_scheduler.ready_percent = 100;
    u_scheduler.issue_percent = 100;
    u_scheduler.latency_min = 0;
    u_scheduler.latency_max = 0;
    u_scheduler.back_to_back_percent = 100;
    u_scheduler.start_phase = 0;
    reached = 0;
    for (int i = 0; i < 8; i++) begin
      send(160, -1, PLAN_NONE);
      core_cycles(40 + below(80));
      flushes = u_scheduler.flush_count;
      offers = u_scheduler.first_allowed_offers;
      u_scheduler.done_delay_max = below(12);
      u_resets.mem_pulse(34.0 + real'(below(8000)) / 1000.0);
      wait_flush(flushes, "memory reset before the first allocation");
      core_cycles(12);
      reached += (u_scheduler.first_allowed_offers != offers) ? 1 : 0;
      wait_quiet(30000.0, "after the first allocation");
    end
    u_scheduler.done_delay_max = 8;
    note($sformatf("%0d of 8 memory resets had a hand-off in the first cycle that allows one", reached));
    if (reached < 4) begin
      fail("too few hand-offs in the first cycle after the flush");
    end
    defaults();
    u_scheduler.issue_percent = 25;
    u_scheduler.latency_min = 10;
    u_scheduler.latency_max = 40;
  endtask

  task automatic mem_reset_twice();
    int flushes;
    int ends;
    int during;
    int waited;
    int offset;
    u_scheduler.issue_percent = 90;
    u_scheduler.latency_min = 2;
    u_scheduler.latency_max = 20;
    u_scheduler.done_delay_fixed = 300;
    during = 0;
    for (int k = 0; k < 12; k++) begin
      offset = k - 6;
      send(150, -1, PLAN_NONE);
      core_cycles(100 + below(100));
      flushes = u_scheduler.flush_count;
      u_resets.mem_pulse(36.0);

      // offsets count from the rise of sched_flush_done, which sched_flush follows within two cycles
      waited = 0;
      if (offset < 0) begin
        while (!(u_scheduler.flush_state == u_scheduler.FLUSH_DRAINING && !u_scheduler.reads_open()
                 && u_scheduler.done_wait <= -offset) && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
      end else begin
        while (!sched_flush_done && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(offset);
      end
      if (waited >= 4000) begin
        fail("no sched_flush_done after the first memory reset");
      end
      ends = u_scheduler.flush_ends;
      during += sched_flush ? 1 : 0;
      u_resets.mem_pulse(36.0);
      wait_flush_end(ends, "second memory reset");
      wait_quiet(30000.0, "after two memory resets");
    end
    u_scheduler.done_delay_fixed = -1;
    note($sformatf("%0d of 12 second memory resets came while sched_flush was still high", during));
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic rate_before;
    defaults();
    switch_rate(1'b1);
    change_interleave(7'h2d);

    // ring reset under traffic, with a read waiting for the first cycle after it
    send(300, -1, PLAN_NONE);
    core_cycles(1200);
    rate_before = rate_sel;
    u_ring.noise_percent = 30;
    fork
      u_resets.ring_pulse(40.0);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.read(REG_INTERLEAVE, value);
      end
    join
    if (u_ring.first_cycle_packets == 0) begin
      fail("no ring packet in the first cycle after the ring reset");
    end
    if (!interleave_matches(value, 7'h2d)) begin
      fail($sformatf("INTERLEAVE %h after a ring reset", value));
    end
    if (rate_sel != rate_before) begin
      fail("rate_sel moved in a ring reset");
    end
    expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS after a ring reset");
    expect_register(REG_RATE, 32'h1, 32'h1, "RATE after a ring reset");
    wait_quiet(30000.0, "after the ring reset");

    // a ring reset stops a running change, which then never applies
    u_link.stall = 1'b1;
    send(40, -1, PLAN_NONE);
    core_cycles(400);
    write_interleave(7'h02);
    repeat (20) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'h8, 32'h8, "STATUS while the stalled link holds a change");
    u_resets.ring_pulse(40.0);
    interleave_coming.delete();
    repeat (8) @(posedge ring_clk);
    expect_register(REG_INTERLEAVE, 32'h7f, 32'h2d, "INTERLEAVE after a ring reset stopped a change");
    u_link.stall = 1'b0;
    wait_quiet(30000.0, "after the stopped change");
    expect_register(REG_STATUS, 32'h2f, 32'h07, "STATUS after the stopped change");

    // a ring reset stops a rate switch held by the stalled link, and RATE returns to the rate in force
    u_link.stall = 1'b1;
    send(40, -1, PLAN_NONE);
    core_cycles(400);
    u_ring.write(REG_RATE, 32'h0);
    repeat (20) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'h9, 32'h9, "STATUS while the stalled link holds a switch");
    u_resets.ring_pulse(40.0);
    repeat (8) @(posedge ring_clk);
    expect_register(REG_RATE, 32'h1, 32'h1, "RATE after a ring reset stopped a switch");
    if (rate_sel != 1'b1) begin
      fail("rate_sel is not the rate in force after a ring reset stopped a switch");
    end
    u_link.stall = 1'b0;
    wait_quiet(30000.0, "after the stopped switch");
    expect_register(REG_STATUS, 32'h2f, 32'h07, "STATUS after the stopped switch");
    send(100, -1, PLAN_NONE);
    wait_quiet(20000.0, "traffic after the stopped switch");

    // the ring keeps its copies of the counters
    check_counters("before the last ring reset");
    u_resets.ring_pulse(40.0);
    expect_register(REG_CORRECTED, '1, saturated(corrected_total), "CORRECTED right after a ring reset");
    expect_register(REG_POISONED, '1, saturated(poisoned_total), "POISONED right after a ring reset");

    ring_reset_release_sweep();
    ring_reset_in_switch();
    ring_reset_in_drain();
  endtask

  // packets at swept release phases
  task automatic ring_reset_release_sweep();
    int ticket;
    logic [31:0] value;
    logic [7:0] register;
    realtime sampled_at;
    real phase;
    bit rate;
    defaults();
    rate = rate_sel;
    send(300, -1, PLAN_NONE);
    for (int step = 0; step < 9; step++) begin
      phase = (step < 8) ? RING_PERIOD * real'(step) / 8.0 + 0.002 : RING_PERIOD - 0.002;
      case (step % 3)
        0: register = REG_INTERLEAVE;
        1: register = REG_RATE;
        default: register = REG_STATUS;
      endcase
      ticket = u_ring.post_at_release(RING_READ, register, random32());
      u_resets.ring_pulse_at(36.0 + real'(below(8000)) / 1000.0, phase);
      u_ring.collect(ticket, value, sampled_at);
      if ((register == REG_INTERLEAVE && !interleave_matches(value, interleave_now))
          || (register == REG_RATE && value[0] != rate) || (register == REG_STATUS && value[2:0] != {3{rate}})) begin
        fail($sformatf("register %h reads %h in the first cycle after a ring reset released %0.3f ns after an edge",
                       register, value, phase));
      end
      repeat (4 + below(8)) @(posedge ring_clk);
    end
    if (u_ring.release_packets < 9) begin
      fail("packets were not driven at every release");
    end
    wait_sequence_end();
    wait_quiet(20000.0, "after the swept ring resets");
  endtask

  // ring reset at each step of a switch
  task automatic ring_reset_in_switch();
    bit rate;
    bit old_rate;
    bit settled;
    int step;
    int waited;
    realtime written_at;
    realtime moved_at;
    logic [31:0] status;
    string what;
    int returned;
    int round_trips;
    int acks;
    defaults();
    u_phy.long_percent = 100;
    u_phy.long_min = 80;
    u_phy.long_max = 160;
    returned = 0;
    round_trips = 0;
    for (int i = 0; i < 12; i++) begin
      step = i % 4;
      old_rate = rate_sel;
      rate = !old_rate;
      what = $sformatf("ring reset at step %0d of a switch to rate %0d", step, rate);
      send(200, -1, PLAN_NONE);
      core_cycles(150 + below(100));
      u_link.stall = (step == 0);
      written_at = $realtime;
      moved_at = -1.0;
      start_watch();
      u_ring.write(REG_RATE, 32'(rate));
      waited = 0;
      if (step == 0) begin
        repeat (6 + below(20)) @(posedge ring_clk);
      end else begin
        while (rate_sel != rate && waited < 4000) begin
          @(posedge ring_clk);
          waited++;
        end
        moved_at = rate_sel_at;
      end
      if (step == 1) begin
        repeat (below(40)) @(posedge ring_clk);
      end else if (step == 2 && i % 8 == 2) begin
        // the reset takes two ring edges to act, so one asserted just before rate_ack moves may meet it
        repeat (2) @(posedge ring_clk);
        #(u_phy.ack_due_at - real'(below(12000)) / 1000.0 - $realtime);
      end else if (step == 2) begin
        while (rate_ack != rate && waited < 4000) begin
          @(posedge ring_clk);
          waited++;
        end
        #(real'(below(24000)) / 1000.0);
      end else if (step == 3) begin
        settled = 1'b0;
        while (!settled && waited < 4000) begin
          @(posedge ring_clk);
          waited++;
          settled = u_ring.watch_values.size() != 0 && u_ring.watch_values[$][2:1] == {rate, rate};
        end
        repeat (below(4)) @(posedge ring_clk);
      end
      if (waited >= 4000) begin
        fail($sformatf("%s: the step was not reached", what));
      end
      acks = u_phy.ack_changes;
      u_resets.ring_pulse(36.0 + real'(below(8000)) / 1000.0);
      u_link.stall = 1'b0;
      wait_watch_settled(status, what);
      round_trips += (u_phy.ack_changes - acks >= 2) ? 1 : 0;
      stop_watch();

      // a ring node in reset cannot see the muxes report, so a drain that stood at the reset stands through it
      if (step <= 1) begin
        foreach (u_link.ready_at[r]) begin
          if (u_link.ready_at[r] >= u_resets.ring_fell_at && u_link.ready_at[r] < u_resets.ring_rose_at) begin
            fail($sformatf("%s: req_ready high at %0.3f ns, while the ring was in reset from %0.3f ns to %0.3f ns",
                           what, u_link.ready_at[r], u_resets.ring_fell_at, u_resets.ring_rose_at));
            break;
          end
        end
      end
      if (step <= 1 && status[0] != old_rate) begin
        fail($sformatf("%s: STATUS %h, the rate changed although rate_ack had not followed rate_sel", what, status));
      end
      if (step == 3 && status[0] != rate) begin
        fail($sformatf("%s: STATUS %h, the rate in force was lost", what, status));
      end
      returned += (step == 2 && status[0] == old_rate) ? 1 : 0;
      if (rate_sel != status[0]) begin
        fail($sformatf("%s: rate_sel %b with rate %0d in force", what, rate_sel, status[0]));
      end
      expect_register(REG_RATE, 32'h1, {31'b0, status[0]}, {what, ": RATE"});
      if (moved_at >= 0.0) begin
        check_drain_window(moved_at, status[0], what);
      end
      wait_quiet(30000.0, what);
    end
    u_phy.long_percent = 0;
    note($sformatf("%0d of 3 ring resets around the move of rate_ack kept the old rate, %0d with rate_ack sent back",
                   returned, round_trips));
  endtask

  // ring reset in a drain, then a new switch
  task automatic ring_reset_in_drain();
    bit rate;
    defaults();
    for (int i = 0; i < 8; i++) begin
      rate = !rate_sel;
      u_link.stall = 1'b1;
      send(60, -1, PLAN_NONE);
      core_cycles(300);
      u_ring.write(REG_RATE, 32'(rate));
      repeat (10) @(posedge ring_clk);
      send(150, -1, PLAN_NONE);
      u_link.stall = 1'b0;
      #(12.0 * real'(i) + real'(below(12000)) / 1000.0);
      u_resets.ring_pulse(36.0 + real'(below(8000)) / 1000.0);
      switch_rate(rate);
      wait_quiet(30000.0, "after a ring reset in a drain");
    end
  endtask

  function automatic int request_by_tag(logic [15:0] tag);
    for (int i = requests.size() - 1; i >= 0; i--) begin
      if (requests[i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  // a header taken before the change and still waiting for a slot is decoded under the new configuration
  task automatic change_with_header_waiting(input logic [6:0] value);
    request_t request;
    logic [15:0] tags[$];
    logic [45:0] addr;
    logic [31:0] status;
    logic [1:0] expected_sub;
    int sub;
    int id;
    int waiting;
    int answered;
    int lost;
    int cycles;
    string what;
    what = $sformatf("change to %h with a header waiting", value);
    wait_quiet(30000.0, what);
    answered = answered_total;
    lost = lost_total;

    // a line whose subchannel moves under the new value
    do begin
      addr = address_for(-1, interleave_now);
      sub = int'(interleave_sub(addr, interleave_now));
    end while (interleave_sub(addr, value) == 2'(sub));

    // every slot of the subchannel held by the scheduler
    u_scheduler.hold_issue = 1'b1;
    for (int i = 0; i < 32; i++) begin
      request = new_request(sub, PLAN_NONE);
      request.from_memory = 1'b1;
      tags.push_back(request.tag);
      u_link.pending.push_back(request);
    end
    cycles = 0;
    while (!(u_link.idle() && u_scheduler.held(sub) == 32) && cycles < 2000) begin
      core_cycles(4);
      cycles += 4;
    end
    if (u_scheduler.held(sub) != 32) begin
      fail($sformatf("%s: the scheduler holds %0d reads of sub %0d, not 32", what, u_scheduler.held(sub), sub));
    end

    // one more header, taken with the free list empty
    request = make_request(addr, fresh_tag(), 4'(below(16)), PLAN_NONE);
    request.from_memory = 1'b1;
    tags.push_back(request.tag);
    u_link.pending.push_back(request);
    cycles = 0;
    while (!u_link.idle() && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    core_cycles(16);
    waiting = request_by_tag(request.tag);
    if (waiting < 0 || requests[waiting].state != STATE_ACCEPTED) begin
      fail($sformatf("%s: the header for address %h was not taken or did not wait for a slot", what, addr));
    end

    write_interleave(value);
    read_register(REG_STATUS, status);
    if (!status[3] || status[4] || req_ready) begin
      fail($sformatf("%s: STATUS %h, req_ready %b while the scheduler holds every slot of sub %0d", what, status,
                     req_ready, sub));
    end
    if (waiting >= 0 && requests[waiting].state != STATE_ACCEPTED) begin
      fail($sformatf("%s: the waiting header was given a slot while the scheduler holds every slot", what));
    end
    u_scheduler.hold_issue = 1'b0;
    wait_interleave(value, what);
    interleave_now = value;
    interleave_coming.delete();
    wait_quiet(30000.0, what);

    // each line once, from its own subchannel
    foreach (tags[i]) begin
      id = request_by_tag(tags[i]);
      expected_sub = (id == waiting) ? interleave_sub(addr, value) : 2'(sub);
      if (id < 0 || requests[id].state != STATE_ANSWERED || requests[id].answered_by_reset) begin
        fail($sformatf("%s: tag %h not answered with its data", what, tags[i]));
      end else if (requests[id].sub != int'(expected_sub)) begin
        fail($sformatf("%s: tag %h address %h read from sub %0d, its line is in sub %0d", what, tags[i],
                       requests[id].addr, requests[id].sub, expected_sub));
      end else if (requests[id].expected_data != memory_line(int'(expected_sub), requests[id].addr)) begin
        fail($sformatf("%s: tag %h answered with data of another line", what, tags[i]));
      end
    end
    if (answered_total - answered != tags.size() || lost_total != lost) begin
      fail($sformatf("%s: %0d of %0d requests answered, %0d lost", what, answered_total - answered, tags.size(),
                     lost_total - lost));
    end
    if (waiting >= 0) begin
      note($sformatf("%s: sub %0d full, the waiting header for %h read from sub %0d", what, sub, addr,
                     requests[waiting].sub));
    end
  endtask

  task automatic run_config();
    logic [6:0] settings[7];
    logic [31:0] value;
    int changes;
    int polls;
    bit rate;
    realtime written_at;
    defaults();
    settings = '{7'h49, 7'h60, 7'h0e, 7'h25, 7'h1e, 7'h07, 7'h02};
    send(200, -1, PLAN_NONE);
    foreach (settings[i]) begin
      core_cycles(300 + below(300));
      change_interleave(settings[i]);
      send(140, -1, PLAN_NONE);
    end
    wait_quiet(30000.0, "config");

    // with a change running and a second one waiting, a waiting rate switch goes first
    u_link.stall = 1'b1;
    send(40, -1, PLAN_RANDOM);
    core_cycles(400);
    write_interleave(7'h49);
    write_interleave(7'h0e);
    u_ring.write(REG_RATE, 32'h1);
    changes = u_phy.changes;
    u_link.stall = 1'b0;
    polls = 0;
    forever begin
      repeat (4) @(posedge ring_clk);
      read_register(REG_INTERLEAVE, value);
      if (interleave_matches(value, 7'h0e)) begin
        break;
      end
      polls++;
      if (polls > 600) begin
        fail($sformatf("the waiting change never came into force, INTERLEAVE %h", value));
        break;
      end
    end
    if (u_phy.changes == changes) begin
      fail("the waiting change ran before the waiting rate switch");
    end
    wait_sequence_end();
    interleave_now = 7'h0e;
    interleave_coming.delete();
    expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS after the queued sequences");
    send(200, -1, PLAN_RANDOM);
    wait_quiet(30000.0, "after the queued sequences");

    // change written during a switch
    for (int i = 0; i < 2; i++) begin
      rate = !rate_sel;
      u_link.stall = 1'b1;
      send(40, -1, PLAN_RANDOM);
      core_cycles(300);
      written_at = $realtime;
      start_watch();
      u_ring.write(REG_RATE, 32'(rate));
      repeat (10) @(posedge ring_clk);
      read_register(REG_STATUS, value);
      if (!value[3] || value[0] == rate) begin
        fail($sformatf("STATUS %h while the stalled link holds a switch", value));
      end
      write_interleave(i == 0 ? 7'h25 : 7'h0e);
      send(60, -1, PLAN_NONE);
      core_cycles(below(200));
      u_link.stall = 1'b0;
      finish_switch(rate, written_at, "switch with a change written during it");
      wait_interleave(i == 0 ? 7'h25 : 7'h0e, "change written during a switch");
      interleave_now = (i == 0) ? 7'h25 : 7'h0e;
      interleave_coming.delete();
      send(200, -1, PLAN_NONE);
      wait_quiet(30000.0, "after the change written during a switch");
    end

    // a header waiting on an empty free list, moved in both directions
    change_with_header_waiting(7'h49);
    change_with_header_waiting(7'h0e);
  endtask

  task automatic run_rate();
    bit rate;
    int changes;
    int switches;
    bit redraw;
    logic [31:0] value;
    defaults();

    // late rate_ack
    u_phy.long_percent = 25;
    u_phy.long_min = 100;
    u_phy.long_max = 400;
    switches = 7;
    void'($value$plusargs("switches=%d", switches));
    redraw = $test$plusargs("redraw");
    rate = 1'b0;
    for (int i = 0; i < switches; i++) begin
      send(120, -1, PLAN_RANDOM);
      core_cycles(300 + below(600));
      rate = !rate;
      switch_rate(rate);

      // new phase for the idle source
      if (redraw) begin
        u_clocks.stretch(rate ? 1 : 2, real'(below(rate ? 1250 : 1667)) / 1000.0);
      end
    end
    note($sformatf("%0d drain windows checked, the longest %0.1f ns", drain_windows, longest_window));
    u_phy.long_percent = 0;

    // a second write during a switch is kept and acted on after it
    send(120, -1, PLAN_NONE);
    core_cycles(200);
    changes = u_phy.changes;
    u_ring.write(REG_RATE, 32'(!rate));
    u_ring.write(REG_RATE, 32'(rate));
    wait_sequence_end();
    read_register(REG_STATUS, value);
    if (value[0] != rate || u_phy.changes - changes != 2) begin
      fail($sformatf("STATUS %h after %0d rate_sel changes: the kept write was not acted on", value,
                     u_phy.changes - changes));
    end
    wait_quiet(30000.0, "rate switches");
    expect_register(REG_RATE, 32'h1, 32'(rate), "RATE after the last write");

    // the ring and the memory side in reset together return the rate to DDR5-6400
    u_resets.ring_and_mem_pulse(40.0);
    repeat (40) @(posedge ring_clk);
    wait_sequence_end();
    read_register(REG_STATUS, value);
    if (value[2:0] != 3'b000 || rate_sel != 1'b0) begin
      fail($sformatf("STATUS %h, rate_sel %b after the ring and memory side were reset together", value, rate_sel));
    end
    send(120, -1, PLAN_NONE);
    wait_quiet(20000.0, "after the rate returned");
  endtask

  task automatic run_mixed();
    int plans[3];
    defaults();
    switch_rate(1'b1);
    change_interleave(7'h0a);
    u_link.gap_percent = 30;
    u_link.ready_percent = 70;
    u_link.long_stall_percent = 1;
    u_link.long_stall_min = 20;
    u_link.long_stall_max = 120;
    u_link.credit_target = 24;
    u_link.credit_percent = 30;
    u_scheduler.ready_percent = 60;
    u_scheduler.issue_percent = 70;
    u_scheduler.latency_min = 0;
    u_scheduler.latency_max = 20;
    u_scheduler.back_to_back_percent = 40;
    u_scheduler.gap_max = 30;
    u_ring.noise_percent = 40;
    plans = '{PLAN_RANDOM, PLAN_SPREAD, PLAN_NONE};
    for (int i = 0; i < 900; i++) begin
      send(1, -1, plans[below(3)]);
    end
    wait_quiet(60000.0, "mixed");
    check_counters("mixed");
  endtask

  // main sequence

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = run_seed();
    void'($value$plusargs("period_ns=%f", core_period));
    seed_random(longint'(seed));
    board_clear_slots();
    note($sformatf("test %s, seed %0d, core period %0.6f ns", test, seed, core_period));

    power_up();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "reference": run_reference();
      "stalls": run_stalls();
      "collide": run_collide();
      "core_reset": run_core_reset();
      "mem_reset": run_mem_reset();
      "ring_reset": run_ring_reset();
      "config": run_config();
      "rate": run_rate();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet(20000.0, "end of run");
    core_cycles(50);
    if (flit_valid) begin
      fail("a flit is offered after every request was answered");
    end
    note($sformatf("%0d requests answered, %0d lost in core resets, %0d hand-offs (%0d discarded), %0d bursts",
                   answered_total, lost_total, handoffs_total, handoffs_discarded, u_scheduler.bursts_driven));
    note($sformatf("%0d header flits, %0d data flits, %0d ring packets", u_link.header_flits, u_link.data_flits,
                   u_ring.packets_seen));
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    int switches;
    if ($value$plusargs("switches=%d", switches)) begin
      watchdog_ns += real'(switches) * 8000.0;
    end
    #(watchdog_ns);
    report_open();
    $fatal(1, "BENCH FAIL watchdog at %0t", $realtime);
  end

endmodule
