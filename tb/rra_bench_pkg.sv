`timescale 1ns/1ps

package rra_bench_pkg;

  // error plans of one read
  localparam int PLAN_NONE = 0;
  localparam int PLAN_ONE = 1;
  localparam int PLAN_TWO_EQUAL = 2;
  localparam int PLAN_TWO_DETECTED = 3;
  localparam int PLAN_TWO_MISCORRECTED = 4;
  localparam int PLAN_RANDOM = 5;
  localparam int PLAN_SPREAD = 6;

  // request states
  localparam int STATE_ACCEPTED = 0;
  localparam int STATE_HANDED = 1;
  localparam int STATE_ISSUED = 2;
  localparam int STATE_RETURNED = 3;
  localparam int STATE_DROPPED = 4;
  localparam int STATE_ANSWERED = 5;
  localparam int STATE_LOST = 6;

  localparam logic [6:0] DEFAULT_INTERLEAVE = 7'h02;

  typedef struct {
    logic [95:0] header;
    logic [15:0] tag;
    logic [3:0] ldid;
    logic [45:0] addr;
    int ref_index;
    bit from_memory;
    int plan;
    int plan_beat;
    int plan_position;
    int state;
    int sub;
    int slot;
    realtime handed_at;
    realtime first_capture_at;
    realtime last_capture_at;
    realtime latency;
    int burst_order;
    bit beats_known;
    logic [639:0] beats;
    logic [511:0] expected_data;
    bit expected_poison;
    int expected_corrected;
    bit reset_poison_allowed;
    realtime reset_window_end;
    bit answered_by_reset;
    realtime answered_at;
  } request_t;

  typedef struct packed {
    logic [31:0] data;
    logic corrected;
    logic uncorrectable;
  } decoded_t;

  // failures

  int failures = 0;
  int failure_limit = 10;

  function automatic void fail(string message);
    failures++;
    $display("%0.3f ns BENCH FAIL %s", $realtime, message);
    if (failures >= failure_limit) begin
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // random numbers

  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  // +seed=N, or a number made from the test name
  function automatic int run_seed();
    string test;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      return seed;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 0;
    foreach (test[i]) begin
      seed = seed * 31 + int'(test[i]);
    end
    return seed;
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h9e3779b97f4a7c15;
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned hash;
    hash = value + 64'h9e3779b97f4a7c15;
    hash = (hash ^ (hash >> 30)) * 64'hbf58476d1ce4e5b9;
    hash = (hash ^ (hash >> 27)) * 64'h94d049bb133111eb;
    return hash ^ (hash >> 31);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state + 64'h9e3779b97f4a7c15;
    return 32'(mix64(random_state) >> 32);
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // gf(16), x^4 + x + 1

  function automatic logic [3:0] gf_mul(logic [3:0] a, logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'h0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[3] ? {shifted[2:0], 1'b0} ^ 4'h3 : {shifted[2:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [3:0] gf_alpha(int exponent);
    logic [3:0] value;
    value = 4'h1;
    for (int i = 0; i < ((exponent % 15) + 15) % 15; i++) begin
      value = gf_mul(value, 4'h2);
    end
    return value;
  endfunction

  function automatic int gf_log(logic [3:0] value);
    for (int i = 0; i < 15; i++) begin
      if (gf_alpha(i) == value) begin
        return i;
      end
    end
    return -1;
  endfunction

  // rs(10,8) symbol positions

  function automatic logic [3:0] beat_symbol(logic [39:0] beat, int position);
    if (position == 0) begin
      return beat[35:32];
    end
    if (position == 1) begin
      return beat[39:36];
    end
    return beat[4 * (position - 2) +: 4];
  endfunction

  function automatic logic [39:0] flip_symbol(logic [39:0] beat, int position, logic [3:0] error);
    logic [39:0] result;
    result = beat;
    if (position == 0) begin
      result[35:32] = beat[35:32] ^ error;
    end else if (position == 1) begin
      result[39:36] = beat[39:36] ^ error;
    end else begin
      result[4 * (position - 2) +: 4] = beat[4 * (position - 2) +: 4] ^ error;
    end
    return result;
  endfunction

  function automatic logic [39:0] rs_encode(logic [31:0] data);
    logic [3:0] sum0;
    logic [3:0] sum1;
    logic [3:0] check0;
    logic [3:0] check1;
    sum0 = 4'h0;
    sum1 = 4'h0;
    for (int k = 0; k < 8; k++) begin
      sum0 = sum0 ^ data[4 * k +: 4];
      sum1 = sum1 ^ gf_mul(data[4 * k +: 4], gf_alpha(k + 2));
    end

    // c1 (1 + alpha) = sum0 + sum1, and 1 + alpha is alpha^4
    check1 = gf_mul(sum0 ^ sum1, gf_alpha(11));
    check0 = sum0 ^ check1;
    return {check1, check0, data};
  endfunction

  function automatic void syndromes(logic [39:0] beat, output logic [3:0] s0, output logic [3:0] s1);
    s0 = 4'h0;
    s1 = 4'h0;
    for (int j = 0; j < 10; j++) begin
      s0 = s0 ^ beat_symbol(beat, j);
      s1 = s1 ^ gf_mul(beat_symbol(beat, j), gf_alpha(j));
    end
  endfunction

  function automatic decoded_t rs_decode(logic [39:0] beat);
    decoded_t result;
    logic [39:0] repaired;
    logic [3:0] s0;
    logic [3:0] s1;
    int position;
    syndromes(beat, s0, s1);
    result.data = beat[31:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (s0 != 4'h0 && s1 != 4'h0) begin
      position = (gf_log(s1) - gf_log(s0) + 15) % 15;
      if (position <= 9) begin
        repaired = flip_symbol(beat, position, s0);
        result.data = repaired[31:0];
        result.corrected = 1'b1;
      end else begin
        result.uncorrectable = 1'b1;
      end
    end else if (s0 != 4'h0 || s1 != 4'h0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int beat_class(logic [39:0] beat);
    decoded_t result;
    result = rs_decode(beat);
    return result.uncorrectable ? 2 : (result.corrected ? 1 : 0);
  endfunction

  // crc-16 0x1f053, bit 527 first

  function automatic logic [15:0] flit_crc(logic [527:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hffff;
    for (int i = 527; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'hf053;
      end
    end
    return crc;
  endfunction

  // interleave

  function automatic logic [1:0] interleave_sub(logic [45:0] line, logic [6:0] config_value);
    int granularity;
    granularity = int'(config_value[4:2]);
    case (config_value[1:0])
      2'd0: return config_value[6:5];
      2'd1: return {config_value[6], line[granularity]};
      default: return {line[granularity + 1], line[granularity]};
    endcase
  endfunction

  // a random line address that maps to sub, or to any reachable one when sub is negative
  function automatic logic [45:0] address_for(int sub, logic [6:0] config_value);
    logic [45:0] line;
    int granularity;
    logic [1:0] wanted;
    granularity = int'(config_value[4:2]);
    line = 46'({random32(), random32()});
    wanted = (sub < 0) ? 2'(below(4)) : 2'(sub);
    case (config_value[1:0])
      2'd0: ;
      2'd1: line[granularity] = wanted[0];
      default: begin
        line[granularity] = wanted[0];
        line[granularity + 1] = wanted[1];
      end
    endcase
    return line;
  endfunction

  // memory contents, one line for each line address in each subchannel

  function automatic logic [31:0] memory_word(int sub, logic [45:0] line, int beat);
    return 32'(mix64(64'({line, 2'(sub), 4'(beat)})) >> 32);
  endfunction

  function automatic logic [511:0] memory_line(int sub, logic [45:0] line);
    logic [511:0] data;
    for (int b = 0; b < 16; b++) begin
      data[32 * b +: 32] = memory_word(sub, line, b);
    end
    return data;
  endfunction

  // scoreboard

  request_t requests[$];
  int waiting_handoff[$];
  int outstanding[$];
  int slot_owner[4][32];
  bit slot_busy[4][32];

  bit mem_reset_pending = 1'b0;
  realtime mem_reset_window_end = 0.0;

  // the configuration in force, and every other one that may come into force before the next hand-off
  logic [6:0] interleave_now = DEFAULT_INTERLEAVE;
  logic [6:0] interleave_coming[$];

  longint unsigned corrected_total = 0;
  longint unsigned poisoned_total = 0;
  longint unsigned reset_poisoned_total = 0;
  int burst_count[4] = '{0, 0, 0, 0};
  int answered_order[4] = '{-1, -1, -1, -1};
  bit drain_window = 1'b0;
  int answered_total = 0;
  int answered_log[$];
  int lost_total = 0;
  int handoffs_total = 0;
  int handoffs_discarded = 0;

  logic [39:0] reference_beats[$];
  logic [543:0] reference_flits[$];
  logic [23:0] reference_responses[$];

  function automatic void board_clear_slots();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 32; i++) begin
        slot_owner[s][i] = -1;
        slot_busy[s][i] = 1'b0;
      end
    end
  endfunction

  function automatic request_t blank_request();
    request_t request;
    request.header = '0;
    request.tag = '0;
    request.ldid = '0;
    request.addr = '0;
    request.ref_index = -1;
    request.from_memory = 1'b0;
    request.plan = PLAN_NONE;
    request.plan_beat = -1;
    request.plan_position = -1;
    request.state = STATE_ACCEPTED;
    request.sub = -1;
    request.slot = -1;
    request.handed_at = 0.0;
    request.first_capture_at = 0.0;
    request.last_capture_at = 0.0;
    request.latency = 0.0;
    request.burst_order = -1;
    request.beats_known = 1'b0;
    request.beats = '0;
    request.expected_data = '0;
    request.expected_poison = 1'b0;
    request.expected_corrected = 0;
    request.reset_poison_allowed = 1'b0;
    request.reset_window_end = 0.0;
    request.answered_by_reset = 1'b0;
    request.answered_at = 0.0;
    return request;
  endfunction

  function automatic request_t make_request(logic [45:0] addr, logic [15:0] tag, logic [3:0] ldid, int plan);
    request_t request;
    request = blank_request();
    request.addr = addr;
    request.tag = tag;
    request.ldid = ldid;
    request.plan = plan;
    request.header = {30'(random32()), addr, ldid, tag};
    return request;
  endfunction

  // any request open before sched_flush rises may be completed by a memory reset
  function automatic void mark_reset_poison(int id);
    requests[id].reset_poison_allowed = 1'b1;
    requests[id].reset_window_end = mem_reset_window_end;
  endfunction

  function automatic bit interleave_allows(logic [45:0] addr, int sub);
    if (interleave_sub(addr, interleave_now) == 2'(sub)) begin
      return 1'b1;
    end
    foreach (interleave_coming[i]) begin
      if (interleave_sub(addr, interleave_coming[i]) == 2'(sub)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int board_accept(request_t descriptor);
    request_t request;
    int id;
    request = descriptor;
    request.tag = request.header[15:0];
    request.ldid = request.header[19:16];
    request.addr = request.header[65:20];
    request.state = STATE_ACCEPTED;
    if (drain_window) begin
      fail($sformatf("header %h taken while rate_sel and rate_ack differ", request.header));
    end
    id = requests.size();
    requests.push_back(request);
    waiting_handoff.push_back(id);
    outstanding.push_back(id);
    if (mem_reset_pending) begin
      mark_reset_poison(id);
    end
    return id;
  endfunction

  // the request id of an accepted hand-off, or -1
  function automatic int board_handoff(int sub, int slot, logic [45:0] addr, realtime at, bit discarded);
    int id;
    int position;
    id = -1;
    position = -1;
    for (int i = 0; i < waiting_handoff.size(); i++) begin
      if (requests[waiting_handoff[i]].addr == addr) begin
        position = i;
        id = waiting_handoff[i];
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("hand-off of sub %0d slot %0d address %h matches no accepted request", sub, slot, addr));
      return -1;
    end
    waiting_handoff.delete(position);
    handoffs_total++;
    if (drain_window) begin
      fail($sformatf("hand-off of sub %0d slot %0d while rate_sel and rate_ack differ", sub, slot));
    end
    if (!interleave_allows(addr, sub)) begin
      fail($sformatf("tag %h address %h handed to sub %0d under interleave %h", requests[id].tag, addr, sub,
                     interleave_now));
    end
    if (slot_busy[sub][slot]) begin
      fail($sformatf("sub %0d slot %0d offered while the read of tag %h is still pending", sub, slot,
                     requests[slot_owner[sub][slot]].tag));
    end
    requests[id].sub = sub;
    requests[id].slot = slot;
    requests[id].handed_at = at;
    slot_owner[sub][slot] = id;
    if (discarded) begin
      handoffs_discarded++;
      requests[id].state = STATE_DROPPED;
    end else begin
      requests[id].state = STATE_HANDED;
      slot_busy[sub][slot] = 1'b1;
    end
    return id;
  endfunction

  function automatic void board_drop(int id);
    if (requests[id].state == STATE_HANDED) begin
      requests[id].state = STATE_DROPPED;
    end
    if (slot_owner[requests[id].sub][requests[id].slot] == id) begin
      slot_busy[requests[id].sub][requests[id].slot] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] line_word();
    logic [31:0] word;
    word = random32();
    if (word == 32'h0) begin
      word = 32'h1;
    end
    return word;
  endfunction

  function automatic logic [39:0] random_error_pair(logic [39:0] beat, int wanted_class, bit equal_errors);
    logic [39:0] result;
    int first;
    int second;
    logic [3:0] error;
    logic [3:0] s0;
    logic [3:0] s1;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      first = below(10);
      second = (first + 1 + below(9)) % 10;
      error = 4'(between(1, 15));
      result = flip_symbol(beat, first, error);
      if (!equal_errors) begin
        error = 4'(between(1, 15));
      end
      result = flip_symbol(result, second, error);
      syndromes(result, s0, s1);
      if (beat_class(result) != wanted_class) begin
        continue;
      end
      if (wanted_class == 2 && !equal_errors && (s0 == 4'h0 || s1 == 4'h0)) begin
        continue;
      end
      return result;
    end
    fail("no error pair found");
    return beat;
  endfunction

  function automatic logic [39:0] one_error(logic [39:0] beat, int position);
    return flip_symbol(beat, position, 4'(between(1, 15)));
  endfunction

  function automatic void board_compute(int id);
    decoded_t decoded;
    requests[id].expected_poison = 1'b0;
    requests[id].expected_corrected = 0;
    for (int b = 0; b < 16; b++) begin
      decoded = rs_decode(requests[id].beats[40 * b +: 40]);
      requests[id].expected_data[32 * b +: 32] = decoded.data;
      if (decoded.corrected) begin
        requests[id].expected_corrected++;
      end
      if (decoded.uncorrectable) begin
        requests[id].expected_poison = 1'b1;
      end
    end
    requests[id].beats_known = 1'b1;
  endfunction

  // the burst of a read, made when its tag is issued
  function automatic logic [639:0] board_beats(int id);
    logic [639:0] beats;
    int beat;
    int position;
    int draw;
    if (requests[id].ref_index >= 0) begin
      for (int b = 0; b < 16; b++) begin
        beats[40 * b +: 40] = reference_beats[16 * requests[id].ref_index + b];
      end
    end else if (requests[id].from_memory) begin
      for (int b = 0; b < 16; b++) begin
        beats[40 * b +: 40] = rs_encode(memory_word(requests[id].sub, requests[id].addr, b));
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        beats[40 * b +: 40] = rs_encode(line_word());
      end
      beat = (requests[id].plan_beat >= 0) ? requests[id].plan_beat : below(16);
      position = (requests[id].plan_position >= 0) ? requests[id].plan_position : below(10);
      case (requests[id].plan)
        PLAN_ONE: beats[40 * beat +: 40] = one_error(beats[40 * beat +: 40], position);
        PLAN_TWO_EQUAL: beats[40 * beat +: 40] = random_error_pair(beats[40 * beat +: 40], 2, 1'b1);
        PLAN_TWO_DETECTED: beats[40 * beat +: 40] = random_error_pair(beats[40 * beat +: 40], 2, 1'b0);
        PLAN_TWO_MISCORRECTED: beats[40 * beat +: 40] = random_error_pair(beats[40 * beat +: 40], 1, 1'b0);
        PLAN_SPREAD: begin
          for (int b = 0; b < 16; b++) begin
            if (chance(40)) begin
              beats[40 * b +: 40] = one_error(beats[40 * b +: 40], below(10));
            end
          end
        end
        PLAN_RANDOM: begin
          for (int b = 0; b < 16; b++) begin
            draw = below(100);
            if (draw < 8) begin
              beats[40 * b +: 40] = one_error(beats[40 * b +: 40], below(10));
            end else if (draw < 9) begin
              beats[40 * b +: 40] = random_error_pair(beats[40 * b +: 40], 2, 1'b0);
            end else if (draw < 10) begin
              beats[40 * b +: 40] = random_error_pair(beats[40 * b +: 40], 1, 1'b0);
            end
          end
        end
        default: ;
      endcase
    end
    requests[id].beats = beats;
    if (requests[id].state == STATE_HANDED) begin
      requests[id].state = STATE_ISSUED;
    end
    board_compute(id);
    return beats;
  endfunction

  function automatic void board_burst_start(int id, int sub);
    requests[id].burst_order = burst_count[sub];
    burst_count[sub]++;
  endfunction

  function automatic void board_first_capture(int id, realtime at);
    requests[id].first_capture_at = at;
  endfunction

  function automatic void board_last_capture(int id, realtime at);
    requests[id].last_capture_at = at;
    if (requests[id].state == STATE_ISSUED) begin
      requests[id].state = STATE_RETURNED;
    end
    if (slot_owner[requests[id].sub][requests[id].slot] == id) begin
      slot_busy[requests[id].sub][requests[id].slot] = 1'b0;
    end
  endfunction

  function automatic void board_core_reset();
    for (int i = 0; i < outstanding.size(); i++) begin
      requests[outstanding[i]].state = STATE_LOST;
      lost_total++;
    end
    outstanding.delete();
    waiting_handoff.delete();
    interleave_now = DEFAULT_INTERLEAVE;
    interleave_coming.delete();
    mem_reset_pending = 1'b0;
    corrected_total = 0;
    poisoned_total = 0;
    reset_poisoned_total = 0;
  endfunction

  function automatic void board_mem_reset(realtime at, realtime window);
    mem_reset_pending = 1'b1;
    mem_reset_window_end = at + window;
    for (int i = 0; i < outstanding.size(); i++) begin
      mark_reset_poison(outstanding[i]);
    end
  endfunction

  function automatic void board_flush_seen();
    mem_reset_pending = 1'b0;
  endfunction

  // after a memory reset a normal answer needs the whole burst captured within the port's reset synchronizer
  function automatic bit normal_allowed(int id);
    if (!requests[id].beats_known) begin
      return 1'b0;
    end
    if (requests[id].state != STATE_RETURNED) begin
      return 1'b0;
    end
    if (requests[id].reset_poison_allowed && requests[id].handed_at < requests[id].reset_window_end
        && requests[id].last_capture_at > requests[id].reset_window_end) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int board_response(logic [15:0] tag, logic [3:0] ldid, logic poison, logic [511:0] data,
                                        logic [543:0] flit, realtime header_at);
    int candidates;
    int chosen;
    bit by_reset;
    int position;
    string seen;
    candidates = 0;
    chosen = -1;
    by_reset = 1'b0;
    position = -1;
    for (int i = 0; i < outstanding.size(); i++) begin
      int id;
      id = outstanding[i];
      if (requests[id].tag != tag || requests[id].ldid != ldid) begin
        continue;
      end
      candidates++;
      if (normal_allowed(id) && poison == requests[id].expected_poison && data == requests[id].expected_data) begin
        chosen = id;
        position = i;
        by_reset = 1'b0;
        break;
      end
      if (requests[id].reset_poison_allowed && poison && data == '0) begin
        chosen = id;
        position = i;
        by_reset = 1'b1;
        break;
      end
    end
    if (chosen < 0) begin
      seen = $sformatf("tag %h ld-id %h poison %b data %h", tag, ldid, poison, data);
      if (candidates == 0) begin
        fail($sformatf("response for no outstanding request: %s", seen));
      end else begin
        for (int i = 0; i < outstanding.size(); i++) begin
          int id;
          id = outstanding[i];
          if (requests[id].tag == tag && requests[id].ldid == ldid) begin
            fail($sformatf("response %s differs from request %0d (sub %0d slot %0d state %0d reset %b)", seen, id,
                           requests[id].sub, requests[id].slot, requests[id].state, requests[id].reset_poison_allowed));
            note($sformatf("  expected poison %b data %h", requests[id].expected_poison, requests[id].expected_data));
            break;
          end
        end
      end
      return -1;
    end
    outstanding.delete(position);
    requests[chosen].state = STATE_ANSWERED;
    requests[chosen].answered_by_reset = by_reset;
    requests[chosen].answered_at = $realtime;
    answered_total++;
    answered_log.push_back(chosen);
    if (by_reset) begin
      reset_poisoned_total++;
    end else begin
      if (requests[chosen].burst_order <= answered_order[requests[chosen].sub]) begin
        fail($sformatf("tag %h left ahead of an earlier line of sub %0d", tag, requests[chosen].sub));
      end
      answered_order[requests[chosen].sub] = requests[chosen].burst_order;
      corrected_total += longint'(requests[chosen].expected_corrected);
      if (requests[chosen].expected_poison) begin
        poisoned_total++;
      end
      requests[chosen].latency = header_at - requests[chosen].first_capture_at;
    end
    return chosen;
  endfunction

  function automatic int open_count();
    return outstanding.size();
  endfunction

endpackage
