`timescale 1ns/1ps

module rra_tb_scheduler (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         mema_clk,
  input  logic         memb_clk,
  input  logic         rate_ack,
  input  logic         sched_valid,
  input  logic [1:0]   sched_sub,
  input  logic [4:0]   sched_slot,
  input  logic [45:0]  sched_addr,
  input  logic         sched_flush,
  output logic         sched_ready,
  output logic         sched_flush_done,
  output logic [319:0] dfi0_rddata,
  output logic [7:0]   dfi0_rddata_valid,
  output logic         dfi0_rdtag_valid,
  output logic [4:0]   dfi0_rdtag_slot,
  output logic [319:0] dfi1_rddata,
  output logic [7:0]   dfi1_rddata_valid,
  output logic         dfi1_rdtag_valid,
  output logic [4:0]   dfi1_rdtag_slot,
  output logic [319:0] dfi2_rddata,
  output logic [7:0]   dfi2_rddata_valid,
  output logic         dfi2_rdtag_valid,
  output logic [4:0]   dfi2_rdtag_slot,
  output logic [319:0] dfi3_rddata,
  output logic [7:0]   dfi3_rddata_valid,
  output logic         dfi3_rdtag_valid,
  output logic [4:0]   dfi3_rdtag_slot
);
  import rra_bench_pkg::*;

  typedef struct {
    int id;
    int slot;
    realtime available_at;
    longint due_cycle;
    logic [639:0] beats;
  } read_t;

  localparam int FLUSH_IDLE = 0;
  localparam int FLUSH_DRAINING = 1;
  localparam int FLUSH_DONE = 2;

  real core_period = 0.888889;
  real core_drive_delay = 0.0889;
  real mem_drive_delay = 0.1;

  // hand-off knobs
  int ready_percent = 100;
  bit hold_ready = 1'b0;
  int done_delay_max = 8;
  int done_delay_fixed = -1;

  // issue and data knobs
  int issue_percent = 100;
  bit hold_issue = 1'b0;
  int latency_min = 1;
  int latency_max = 6;
  int back_to_back_percent = 60;
  int gap_max = 12;
  int start_phase = -1;
  bit hold_data[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime release_at = 0.0;

  // state
  read_t waiting[4][$];
  read_t issued[4][$];
  bit active[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  read_t burst[4];
  int beat_index[4] = '{0, 0, 0, 0};
  int gap_left[4] = '{0, 0, 0, 0};
  longint mem_cycle[4] = '{0, 0, 0, 0};
  int first_capture_id[4] = '{-1, -1, -1, -1};
  int last_capture_id[4] = '{-1, -1, -1, -1};
  bit mem_was_reset[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int first_cycle_issues = 0;
  int first_cycle_beats = 0;
  realtime flush_fell_at = 0.0;
  int bursts_driven = 0;

  int flush_dropped = 0;
  int dropping = 0;
  int flush_returned = 0;
  int flush_state = FLUSH_IDLE;
  int flush_count = 0;
  int done_wait = 0;
  bit flushing = 1'b0;
  bit core_flush_owed = 1'b1;
  int done_hold_cycles = 0;
  int hold_left = 0;
  bit flush_fell = 1'b0;
  bit reflush_owed = 1'b0;
  int early_flushes = 0;
  bit stale_done = 1'b0;
  int flush_accept_max = 0;
  int accept_wait = 0;
  int watched_offer = -1;
  realtime watched_offer_taken_at = 0.0;
  int quiet_cycles = 0;
  bit offer_open = 1'b0;
  logic [52:0] offer_fields = '0;

  // handshake monitor
  bit handshake_owed = 1'b1;
  bit answer_armed = 1'b0;
  bit answer_seen = 1'b0;
  int settle_left = 0;
  bit settle_was_one = 1'b0;
  bit previous_flush = 1'b1;
  bit previous_valid = 1'b0;
  int memory_low_cycles = 0;
  int flush_ends = 0;
  realtime flush_end_at = 0.0;
  int stale_lowerings = 0;
  int first_allowed_offers = 0;

  logic [319:0] rddata[4];
  logic [7:0] rdvalid[4];
  logic tag_valid[4];
  logic [4:0] tag_slot[4];

  assign dfi0_rddata = rddata[0];
  assign dfi1_rddata = rddata[1];
  assign dfi2_rddata = rddata[2];
  assign dfi3_rddata = rddata[3];
  assign dfi0_rddata_valid = rdvalid[0];
  assign dfi1_rddata_valid = rdvalid[1];
  assign dfi2_rddata_valid = rdvalid[2];
  assign dfi3_rddata_valid = rdvalid[3];
  assign dfi0_rdtag_valid = tag_valid[0];
  assign dfi1_rdtag_valid = tag_valid[1];
  assign dfi2_rdtag_valid = tag_valid[2];
  assign dfi3_rdtag_valid = tag_valid[3];
  assign dfi0_rdtag_slot = tag_slot[0];
  assign dfi1_rdtag_slot = tag_slot[1];
  assign dfi2_rdtag_slot = tag_slot[2];
  assign dfi3_rdtag_slot = tag_slot[3];

  initial begin
    sched_ready = 1'b0;
    sched_flush_done = 1'b0;
    for (int s = 0; s < 4; s++) begin
      rddata[s] = '0;
      rdvalid[s] = '0;
      tag_valid[s] = 1'b0;
      tag_slot[s] = '0;
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_drive_delay = core_period * 0.1;
    end
  end

  function automatic bit reads_open();
    for (int s = 0; s < 4; s++) begin
      if (issued[s].size() != 0 || active[s]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit idle();
    for (int s = 0; s < 4; s++) begin
      if (waiting[s].size() != 0) begin
        return 1'b0;
      end
    end
    return !reads_open();
  endfunction

  function automatic int waiting_count();
    return waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size();
  endfunction

  function automatic int issued_count();
    return issued[0].size() + issued[1].size() + issued[2].size() + issued[3].size();
  endfunction

  function automatic int held(int sub);
    return waiting[sub].size() + issued[sub].size() + (active[sub] ? 1 : 0);
  endfunction

  function automatic bit due(int sub);
    return issued[sub].size() != 0 && issued[sub][0].due_cycle <= mem_cycle[sub] + 1;
  endfunction

  function automatic void stop_and_drop();
    if (!flushing) begin
      accept_wait = below(flush_accept_max + 1);
    end
    flushing = 1'b1;
    for (int s = 0; s < 4; s++) begin
      while (waiting[s].size() != 0) begin
        read_t dropped;
        dropped = waiting[s].pop_front();
        board_drop(dropped.id);
        dropping++;
      end
    end
  endfunction

  function automatic void end_flushing();
    flushing = 1'b0;
    flush_dropped = dropping;
    dropping = 0;
  endfunction

  // hand-off and flush, on core_clk
  initial forever begin
    bit ready;
    logic [52:0] fields;

    @(posedge core_clk);
    #(core_drive_delay);

    // an answer held across a core reset is stale for the flush that follows it
    if (!core_rst_n) begin
      sched_ready = 1'b0;
      offer_open = 1'b0;
      core_flush_owed = 1'b1;
      if (flush_state == FLUSH_DONE) begin
        stale_done = 1'b1;
      end
      if (sched_flush) begin
        stop_and_drop();
      end
      continue;
    end
    if (core_flush_owed && sched_valid) begin
      fail($sformatf("hand-off of sub %0d slot %0d offered before the flush that follows a core reset", sched_sub,
                     sched_slot));
    end
    if (sched_flush) begin
      stop_and_drop();
    end

    case (flush_state)
      FLUSH_IDLE: begin
        if (sched_flush) begin
          reflush_owed = 1'b0;
          stale_done = 1'b0;
          flush_state = FLUSH_DRAINING;
          flush_count++;
          done_wait = (done_delay_fixed >= 0) ? done_delay_fixed : below(done_delay_max + 1);
          board_flush_seen();
          flush_returned = issued_count();
          for (int s = 0; s < 4; s++) begin
            flush_returned += active[s] ? 1 : 0;
          end
        end
      end
      FLUSH_DRAINING: begin
        if (!sched_flush) begin
          fail("sched_flush fell before sched_flush_done");
          flush_state = FLUSH_IDLE;
          end_flushing();
        end else if (!reads_open() && !sched_valid) begin
          if (done_wait > 0) begin
            done_wait--;
          end else begin
            sched_flush_done = 1'b1;
            flush_state = FLUSH_DONE;
          end
        end
      end
      default: begin
        if (!sched_flush) begin
          if (!flush_fell) begin
            flush_fell = 1'b1;
            quiet_cycles = 8;
            flush_fell_at = $realtime;
            hold_left = done_hold_cycles;
            if (!reflush_owed && !stale_done) begin
              core_flush_owed = 1'b0;
              end_flushing();
            end
          end
          if (hold_left > 0) begin
            hold_left--;
          end else begin
            sched_flush_done = 1'b0;
            flush_fell = 1'b0;
            flush_state = FLUSH_IDLE;
          end
        end else if (flush_fell) begin
          // a flush that begins while sched_flush_done is still high must start with a new handshake
          flush_fell = 1'b0;
          reflush_owed = 1'b1;
          early_flushes++;
        end
      end
    endcase

    // no slot is allocated until eight cycles after sched_flush falls
    if (quiet_cycles > 0) begin
      quiet_cycles--;
      if (sched_valid) begin
        fail($sformatf("hand-off of sub %0d slot %0d offered %0d cycles after sched_flush fell", sched_sub, sched_slot,
                       7 - quiet_cycles));
      end
    end

    fields = {sched_sub, sched_slot, sched_addr};
    if (sched_valid && sched_flush && !(offer_open && fields == offer_fields)) begin
      fail($sformatf("hand-off of sub %0d slot %0d offered while sched_flush is high", sched_sub, sched_slot));
    end
    if (offer_open && !sched_valid) begin
      fail("sched_valid fell before the hand-off was taken");
    end else if (offer_open && fields != offer_fields) begin
      fail($sformatf("hand-off changed while waiting: %h then %h", offer_fields, fields));
    end

    // offers in a flush discarded after a random wait
    if (flushing) begin
      ready = accept_wait == 0;
      if (accept_wait > 0) begin
        accept_wait--;
      end
    end else begin
      ready = !hold_ready && chance(ready_percent);
    end
    sched_ready = ready;
    if (sched_valid && ready) begin
      int id;
      id = board_handoff(int'(sched_sub), int'(sched_slot), sched_addr, $realtime + core_period * 0.9, flushing);
      if (id >= 0 && !flushing) begin
        read_t entry;
        entry.id = id;
        entry.slot = int'(sched_slot);
        entry.available_at = $realtime + core_period * 0.9;
        entry.due_cycle = 0;
        entry.beats = '0;
        waiting[sched_sub].push_back(entry);
      end
      if (id >= 0 && id == watched_offer) begin
        watched_offer_taken_at = $realtime + core_period * 0.9;
      end
    end
    offer_open = sched_valid && !ready;
    offer_fields = fields;
  end

  // flush handshake as the block sees it, sampled before the responder drives: done as taken at this edge, the
  // block's outputs as launched at it
  initial forever begin
    bit fresh;
    bit first_allowed;
    @(posedge core_clk);
    #(core_drive_delay / 2.0);

    if (!core_rst_n) begin
      handshake_owed = 1'b1;
      answer_armed = 1'b0;
      answer_seen = 1'b0;
      settle_left = 0;
      previous_flush = sched_flush;
      previous_valid = 1'b0;
      continue;
    end
    memory_low_cycles = mem_rst_n ? 0 : memory_low_cycles + 1;

    if (previous_flush && !sched_flush_done) begin
      answer_armed = 1'b1;
    end
    if (previous_flush && sched_flush_done && answer_armed) begin
      answer_seen = 1'b1;
    end
    if (previous_flush && !sched_flush) begin
      if (!sched_flush_done) begin
        fail("sched_flush fell while sched_flush_done was low");
      end
      if (answer_seen) begin
        if (memory_low_cycles > 3) begin
          fail("a flush ended while mem_rst_n was low");
        end
        handshake_owed = 1'b0;
        settle_left = 8;
        flush_ends++;
        flush_end_at = $realtime;
      end else begin
        stale_lowerings++;
      end
      answer_armed = 1'b0;
      answer_seen = 1'b0;
    end
    if (!previous_flush && sched_flush) begin
      handshake_owed = 1'b1;
      answer_armed = 1'b0;
      answer_seen = 1'b0;
    end

    fresh = sched_valid && !(previous_valid && !sched_ready);
    first_allowed = settle_left == 0 && settle_was_one;
    if (fresh && handshake_owed) begin
      fail($sformatf("hand-off of sub %0d slot %0d offered before a flush was answered", sched_sub, sched_slot));
    end else if (fresh && settle_left > 0) begin
      fail($sformatf("hand-off of sub %0d slot %0d offered %0d cycles after the flush ended", sched_sub, sched_slot,
                     8 - settle_left));
    end else if (fresh && first_allowed) begin
      first_allowed_offers++;
    end
    settle_was_one = settle_left == 1;
    if (settle_left > 0) begin
      settle_left--;
    end
    previous_flush = sched_flush;
    previous_valid = sched_valid;
  end

  // DFI side of each subchannel, launched on the source clock that the PHY runs at
  for (genvar s = 0; s < 4; s++) begin : g_port
    always begin
      realtime edge_time;
      bit first;
      logic [319:0] data;
      logic [7:0] valid;

      if (rate_ack) begin
        @(posedge memb_clk);
      end else begin
        @(posedge mema_clk);
      end
      edge_time = $realtime;
      mem_cycle[s]++;

      // beats driven in the last cycle are captured at this edge
      if (first_capture_id[s] >= 0) begin
        board_first_capture(first_capture_id[s], edge_time);
      end
      if (last_capture_id[s] >= 0) begin
        board_last_capture(last_capture_id[s], edge_time);
      end
      first_capture_id[s] = -1;
      last_capture_id[s] = -1;

      #(mem_drive_delay);
      first = mem_was_reset[s] && mem_rst_n;
      mem_was_reset[s] = !mem_rst_n;

      // slot tag
      tag_valid[s] = 1'b0;
      tag_slot[s] = 5'(random32());
      if (!flushing && mem_rst_n && !hold_issue && waiting[s].size() != 0 && waiting[s][0].available_at <= edge_time
          && issued[s].size() < 32 && (first || chance(issue_percent))) begin
        read_t entry;
        entry = waiting[s].pop_front();
        entry.beats = board_beats(entry.id);
        entry.due_cycle = mem_cycle[s] + 1 + longint'(between(latency_min, latency_max));
        issued[s].push_back(entry);
        tag_valid[s] = 1'b1;
        tag_slot[s] = 5'(entry.slot);
        if (first) begin
          first_cycle_issues++;
        end
      end

      // beats, any start phase, bursts back to back or apart
      data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32(),
              random32(), random32()};
      valid = '0;
      for (int p = 0; p < 8; p++) begin
        if (!active[s] && gap_left[s] == 0 && issued[s].size() != 0 && issued[s][0].due_cycle <= mem_cycle[s]
            && !hold_data[s] && edge_time >= release_at && (start_phase < 0 || start_phase == p)) begin
          burst[s] = issued[s].pop_front();
          board_burst_start(burst[s].id, s);
          active[s] = 1'b1;
          beat_index[s] = 0;
          first_capture_id[s] = burst[s].id;
        end
        if (active[s]) begin
          data[40 * p +: 40] = burst[s].beats[40 * beat_index[s] +: 40];
          valid[p] = 1'b1;
          beat_index[s]++;
          if (beat_index[s] == 16) begin
            active[s] = 1'b0;
            last_capture_id[s] = burst[s].id;
            bursts_driven++;
            gap_left[s] = chance(back_to_back_percent) ? 0 : between(1, gap_max);
          end
        end else if (gap_left[s] > 0) begin
          gap_left[s]--;
        end
      end
      if (first && valid != '0) begin
        first_cycle_beats++;
      end
      rddata[s] = data;
      rdvalid[s] = valid;
    end
  end

endmodule
