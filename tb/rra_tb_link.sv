`timescale 1ns/1ps

module rra_tb_link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         req_valid,
  output logic [95:0]  req_hdr,
  input  logic         req_ready,
  input  logic         sched_flush,
  output logic         crd_rtn_valid,
  output logic [2:0]   crd_rtn_num,
  input  logic         flit_valid,
  input  logic [543:0] flit_data,
  output logic         flit_ready
);
  import rra_bench_pkg::*;

  localparam int CREDIT_LEVEL = 0;
  localparam int CREDIT_PAIRS = 1;
  localparam int CREDIT_NONE = 2;

  real core_period = 0.888889;
  real drive_delay = 0.0889;

  // request side
  int gap_percent = 0;
  request_t pending[$];
  request_t offer;
  bit offering = 1'b0;
  bit first_cycle_header = 1'b0;

  // flit sink
  int ready_percent = 100;
  bit stall = 1'b0;
  int long_stall_percent = 0;
  int long_stall_min = 50;
  int long_stall_max = 400;
  int stall_left = 0;

  // credits
  int credit_mode = CREDIT_LEVEL;
  int credit_target = 200;
  int credit_percent = 100;
  int credit_max = 7;
  int credit_interval = 20;
  int first_cycle_credits = 0;
  int release_credits = 0;
  int release_credit_grants = 0;
  realtime released_at = 0.0;
  int scripted_credits = 0;
  longint credits_returned = 0;
  longint lines_announced = 0;
  longint last_credit_cycle = 0;

  // flit checker
  logic [24:0] owed[$];
  realtime owed_header_at[$];
  bit previous_held = 1'b0;
  logic [543:0] previous_flit = '0;
  realtime shown_at = 0.0;
  realtime header_shown_at = 0.0;
  int header_flits = 0;
  int data_flits = 0;
  int first_cycle_credit_grants = 0;

  // throughput log, one entry per header flit
  longint header_cycle[$];
  int header_lines[$];

  // req_ready and header log
  bit ready_logging = 1'b0;
  realtime ready_at[$];
  realtime taken_at[$];

  longint cycle = 0;
  realtime edge_time = 0.0;
  bit in_reset = 1'b1;
  int reset_cycles = 0;

  initial begin
    req_valid = 1'b0;
    req_hdr = '0;
    crd_rtn_valid = 1'b0;
    crd_rtn_num = '0;
    flit_ready = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      drive_delay = core_period * 0.1;
    end
  end

  function automatic void give_credits(int count);
    scripted_credits += count;
  endfunction

  function automatic bit idle();
    return !offering && pending.size() == 0;
  endfunction

  function automatic int credits_open();
    return int'(credits_returned - lines_announced);
  endfunction

  function automatic void check_flit(logic [543:0] flit);
    logic [127:0] header;
    int count;
    if (flit[543:528] != flit_crc(flit[527:0])) begin
      fail($sformatf("flit crc %h, expected %h, flit %h", flit[543:528], flit_crc(flit[527:0]), flit));
    end
    if (flit[15:6] != '0) begin
      fail($sformatf("flit bits 15:6 are %h", flit[15:6]));
    end
    if (flit[3:0] == 4'd1) begin
      if (owed.size() != 0) begin
        fail($sformatf("header flit while %0d data flits are owed", owed.size()));
        owed.delete();
        owed_header_at.delete();
      end
      count = int'(flit[5:4]) + 1;
      header_flits++;
      header_cycle.push_back(cycle + 1);
      header_lines.push_back(count);
      lines_announced += longint'(count);
      if (lines_announced > credits_returned) begin
        fail($sformatf("%0d lines announced against %0d credits", lines_announced, credits_returned));
      end
      for (int i = 0; i < 4; i++) begin
        header = flit[16 + 128 * i +: 128];
        if (i < count) begin
          if (header[0] != 1'b1 || header[3:1] != 3'd0 || header[127:25] != '0) begin
            fail($sformatf("response header %0d of %0d malformed: %h", i, count, header));
          end
          owed.push_back(header[24:0]);
          owed_header_at.push_back(header_shown_at);
        end else if (header != '0) begin
          fail($sformatf("unused response header %0d not zero: %h", i, header));
        end
      end
    end else if (flit[3:0] == 4'd2) begin
      data_flits++;
      if (flit[5:4] != 2'd0) begin
        fail($sformatf("data flit bits 5:4 are %0d", flit[5:4]));
      end
      if (owed.size() == 0) begin
        fail("data flit with no header owing it");
      end else begin
        logic [24:0] response;
        realtime header_at;
        int id;
        response = owed.pop_front();
        header_at = owed_header_at.pop_front();
        id = board_response(response[24:9], response[8:5], response[4], flit[527:16], flit, header_at);
        if (id >= 0 && requests[id].ref_index >= 0) begin
          check_reference(id, response, flit);
        end
      end
    end else begin
      fail($sformatf("flit type %0d", flit[3:0]));
    end
  endfunction

  function automatic void check_reference(int id, logic [24:0] response, logic [543:0] flit);
    int index;
    logic [23:0] expected;
    index = requests[id].ref_index;
    expected = reference_responses[index];
    if (expected[23:20] != {3'b000, response[4]} || expected[19:16] != response[8:5]
        || expected[15:0] != response[24:9]) begin
      fail($sformatf("reference response %0d: expected %h, seen poison %b ld-id %h tag %h", index, expected,
                     response[4], response[8:5], response[24:9]));
    end
    if (flit != reference_flits[index]) begin
      fail($sformatf("reference data flit %0d: expected %h, seen %h", index, reference_flits[index], flit));
    end
  endfunction

  function automatic int credit_count(bit first);
    int room;
    int count;
    if (first && first_cycle_credits > 0) begin
      first_cycle_credit_grants++;
      return first_cycle_credits;
    end
    if (scripted_credits > 0) begin
      count = (scripted_credits > 7) ? 7 : scripted_credits;
      scripted_credits -= count;
      return count;
    end
    room = credit_target - credits_open();
    case (credit_mode)
      CREDIT_LEVEL: begin
        if (room <= 0 || !chance(credit_percent)) begin
          return 0;
        end
        count = between(1, credit_max);
        return (count > room) ? room : count;
      end
      CREDIT_PAIRS: begin
        if (credits_open() != 0 || cycle - last_credit_cycle < longint'(credit_interval)) begin
          return 0;
        end
        return credit_max;
      end
      default: return 0;
    endcase
  endfunction

  // credits at the reset release
  always @(posedge core_rst_n) begin
    if (release_credits > 0) begin
      crd_rtn_valid = 1'b1;
      crd_rtn_num = 3'(release_credits);
      credits_returned += longint'(release_credits);
      release_credit_grants++;
      released_at = $realtime;
      release_credits = 0;
    end
  end

  initial forever begin
    bit first;
    bit ready;
    int credits;

    @(posedge core_clk);
    edge_time = $realtime;
    cycle++;
    #(drive_delay);

    // link in reset with the core
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 4 && req_ready) begin
        fail("req_ready high while the core is in reset");
      end
      if (offering) begin
        pending.push_front(offer);
        offering = 1'b0;
      end
      req_valid = 1'b0;
      req_hdr = 96'(random32());
      crd_rtn_valid = 1'b0;
      crd_rtn_num = '0;
      flit_ready = 1'b0;
      owed.delete();
      owed_header_at.delete();
      previous_held = 1'b0;
      credits_returned = 0;
      lines_announced = 0;
      stall_left = 0;
      in_reset = 1'b1;
      continue;
    end
    first = in_reset;
    in_reset = 1'b0;
    reset_cycles = 0;

    // flit sink
    if (stall) begin
      ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (long_stall_percent > 0 && chance(long_stall_percent)) begin
      stall_left = between(long_stall_min, long_stall_max);
      ready = 1'b0;
    end else begin
      ready = chance(ready_percent);
    end
    flit_ready = ready;

    if (previous_held) begin
      if (!flit_valid) begin
        fail("flit_valid fell while the flit was not taken");
      end else if (flit_data != previous_flit) begin
        fail($sformatf("flit changed while not taken: %h then %h", previous_flit, flit_data));
      end
    end
    if (flit_valid && !previous_held) begin
      shown_at = edge_time;
    end
    if (flit_valid && flit_data[3:0] == 4'd1) begin
      header_shown_at = shown_at;
    end
    if (flit_valid && ready) begin
      check_flit(flit_data);
    end
    previous_held = flit_valid && !ready;
    previous_flit = flit_data;

    // requests
    if (!offering && pending.size() > 0 && (first && first_cycle_header || !chance(gap_percent))) begin
      offer = pending.pop_front();
      offering = 1'b1;
    end
    req_valid = offering;
    req_hdr = offering ? offer.header : {random32(), random32(), random32()};
    if (ready_logging && req_ready) begin
      ready_at.push_back(edge_time + core_period);
    end
    if (offering && req_ready) begin
      if (ready_logging) begin
        taken_at.push_back(edge_time + core_period);
      end
      if (sched_flush) begin
        fail($sformatf("header %h taken while sched_flush is high", offer.header));
      end
      void'(board_accept(offer));
      offering = 1'b0;
    end

    // credits driven at a release after this edge still wait for the next one
    if (released_at > edge_time) begin
      continue;
    end
    credits = credit_count(first);
    if (credits > 0) begin
      crd_rtn_valid = 1'b1;
      crd_rtn_num = 3'(credits);
      credits_returned += longint'(credits);
      last_credit_cycle = cycle;
    end else begin
      crd_rtn_valid = 1'b0;
      crd_rtn_num = 3'(random32());
    end
  end

endmodule
