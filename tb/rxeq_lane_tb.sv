`timescale 1ns/1ps

module rxeq_lane_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CDR_GAIN = 8'h02;
  localparam logic [7:0] ADDR_LMS_STEP = 8'h03;
  localparam logic [7:0] ADDR_TAP1 = 8'h04;
  localparam logic [7:0] ADDR_TAP2 = 8'h05;
  localparam logic [7:0] ADDR_TAP3 = 8'h06;
  localparam logic [7:0] ADDR_LEVEL = 8'h07;
  localparam logic [7:0] ADDR_EYE_CONFIG = 8'h08;
  localparam logic [7:0] ADDR_PHASE = 8'h09;
  localparam logic [7:0] ADDR_FREQ = 8'h0A;
  localparam logic [7:0] ADDR_EYE_POINT = 8'h0B;

  localparam int STATUS_OK = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_DROPPED = 2;
  localparam int STATUS_TIMEOUT = 3;

  localparam int RECORDS = 8192;
  localparam int RESPONSE_TIMEOUT = 64;
  localparam logic [31:0] CDR_GAIN_RESET = 32'h36;

  // read from ID; the merge takes one stage more with three taps
  int taps = 3;

  function automatic int decision_stage();
    return taps == 3 ? 6 : 5;
  endfunction

  function automatic int latency_cycles();
    return decision_stage() + 4;
  endfunction

  // clocks and resets
  real lane_period_ns = 0.931;
  real core_period_ns = 1.8644;
  string test_name = "workload";

  logic clk_lane = 1'b0;
  bit lane_clock_run = 1'b1;
  logic clk_core = 1'b0;
  logic rst_lane_n = 1'b0;
  logic rst_core_n = 1'b0;

  // dut ports
  logic [143:0] phy_data;
  logic [143:0] phy_mon;
  logic [6:0] phy_phase;
  logic [6:0] phy_mon_phase;
  logic [23:0] dec_data;
  logic dec_valid;
  logic link_req_valid = 1'b0;
  logic link_req_ready;
  logic link_req_write = 1'b1;
  logic [7:0] link_req_addr = 8'h08;
  logic [31:0] link_req_wdata = 32'h0000_3b11;
  logic link_rsp_valid;
  logic link_rsp_error;
  logic [31:0] link_rsp_rdata;
  logic link_lane_reset;
  logic eye_valid;
  logic eye_ready = 1'b0;
  logic [5:0] eye_phase;
  logic [5:0] eye_offset;
  logic [31:0] eye_count;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  rxeq_lane dut (
    .clk_lane(clk_lane),
    .rst_lane_n(rst_lane_n),
    .phy_data(phy_data),
    .phy_mon(phy_mon),
    .phy_phase(phy_phase),
    .phy_mon_phase(phy_mon_phase),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .link_req_valid(link_req_valid),
    .link_req_ready(link_req_ready),
    .link_req_write(link_req_write),
    .link_req_addr(link_req_addr),
    .link_req_wdata(link_req_wdata),
    .link_rsp_valid(link_rsp_valid),
    .link_rsp_error(link_rsp_error),
    .link_rsp_rdata(link_rsp_rdata),
    .link_lane_reset(link_lane_reset),
    .eye_valid(eye_valid),
    .eye_ready(eye_ready),
    .eye_phase(eye_phase),
    .eye_offset(eye_offset),
    .eye_count(eye_count),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lane_channel channel (
    .clk(clk_lane),
    .phase(phy_phase),
    .mon_phase(phy_mon_phase),
    .data(phy_data),
    .mon(phy_mon)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
  endfunction

  task automatic finish_run();
    failures += channel.step_errors;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endtask

  // clock generators
  initial begin
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", lane_period_ns) == 0)
      lane_period_ns = 0.931;
    high_ps = int'(lane_period_ns * 500.0);
    low_ps = int'(lane_period_ns * 1000.0) - high_ps;
    #0.2;
    forever begin
      if (lane_clock_run) begin
        clk_lane = 1'b1;
        #(high_ps * 1ps);
        clk_lane = 1'b0;
        #(low_ps * 1ps);
      end else
        #(high_ps * 1ps);
    end
  end

  // core clock runs 0.13% slow against twice the lane period, from another phase
  initial begin
    #0.537;
    forever begin
      clk_core = 1'b1;
      #0.932;
      clk_core = 1'b0;
      #0.9324;
    end
  end

  // watchdog
  real watchdog_ns = 400000.0;
  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  // core side: link and eye stream monitor
  typedef struct {
    bit error;
    logic [31:0] rdata;
    bit write;
    logic [7:0] address;
  } link_expect_t;

  link_expect_t link_expected [$];
  bit link_pipelined = 1'b0;
  longint link_checked = 0;

  longint core_edge = 0;
  bit outstanding = 1'b0;
  bit outstanding_dead = 1'b0;
  bit outstanding_write = 1'b0;
  bit outstanding_core_reset = 1'b0;
  int core_resets = 0;
  int accept_resets = 0;
  int request_token = 0;
  int accepted_token = 0;
  longint accept_edge = -1;
  int response_token = 0;
  longint response_edge = -1;
  bit response_error = 1'b0;
  logic [31:0] response_rdata = '0;
  int dropped_token = 0;
  longint responses = 0;

  typedef struct {
    int phase;
    int offset;
    longint count;
    longint taken_edge;
  } eye_result_t;

  eye_result_t eye_results [$];
  bit eye_previous_valid = 1'b0;
  bit eye_previous_taken = 1'b0;
  logic [43:0] eye_previous_data = '0;
  int eye_last_point = -1;
  bit eye_restart = 1'b1;
  bit eye_loss_allowed = 1'b0;
  int eye_dwell_limit = 20;
  longint eye_taken = 0;
  int eye_ready_mode = 1;
  bit eye_ready_next = 1'b0;
  int unsigned eye_ready_random = 32'h2468_ace1;

  // reset windows
  // An edge is inside a domain's reset when it is the third or a later edge
  // after the raw reset fell, and not later than the third edge after it rose.
  // Both resets start low. Their synchronizers see that only at the first
  // edge, so the count starts there.
  int lane_edges_since_fall = -1;
  int lane_edges_since_rise = 1000;
  int core_edges_since_fall = -1;
  int core_edges_since_rise = 1000;
  int core_edges_since_lane_fall = 1000;
  bit lane_reset_reported = 1'b1;
  bit lane_judged = 1'b0;
  bit core_judged = 1'b0;

  always @(negedge rst_lane_n) begin
    lane_edges_since_fall = 0;
    core_edges_since_lane_fall = 0;
    lane_reset_reported = 1'b0;
  end

  always @(posedge rst_lane_n)
    lane_edges_since_rise = 0;

  always @(negedge rst_core_n) begin
    core_edges_since_fall = 0;
    core_resets++;
    eye_loss_allowed = 1'b1;
    if (outstanding)
      outstanding_core_reset = 1'b1;
  end

  always @(posedge rst_core_n)
    core_edges_since_rise = 0;

  function automatic bit in_window(int since_fall, int since_rise, logic raw_n);
    return since_fall >= 3 && (!raw_n || since_rise <= 3);
  endfunction

  // outputs change only in the time step of an edge of their own clock
  real lane_edge_time = -1.0;
  real core_edge_time = -1.0;
  bit outputs_settled = 1'b0;

  initial
    #0.1 outputs_settled = 1'b1;

  always @(posedge clk_lane)
    lane_edge_time = $realtime;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(dec_valid or dec_data or phy_phase or phy_mon_phase)
    if (outputs_settled && $realtime != lane_edge_time)
      fail("a lane-clock output changed between lane edges");

  always @(link_req_ready or link_rsp_valid or link_rsp_error or link_rsp_rdata or link_lane_reset)
    if (outputs_settled && $realtime != core_edge_time)
      fail("a link output changed between core edges");

  always @(eye_valid or eye_phase or eye_offset or eye_count)
    if (outputs_settled && $realtime != core_edge_time)
      fail("an eye output changed between core edges");

  // lane side
  longint lane_edge = 0;
  logic [23:0] seen_decisions [0:RECORDS-1];
  bit seen_valid [0:RECORDS-1];
  logic [6:0] seen_code = '0;
  logic [6:0] seen_mon_code = '0;
  longint code_change_edge = -1;

  longint first_valid_edge = -1;
  longint valid_edges = 0;
  bit watch_drops = 1'b0;
  int drops = 0;

  bit prbs_check = 1'b0;
  longint prbs_words = 0;
  longint prbs_errors = 0;

  bit recurrence_check = 1'b0;
  int known_h1 = 0;
  int known_h2 = 0;
  int known_h3 = 0;
  longint recurrence_words = 0;

  bit phase_watch = 1'b0;
  real phase_error_sum = 0.0;
  longint phase_error_count = 0;

  // start-up acquisition, by lane cycle from the release of the lane reset
  localparam int ACQUIRE_CYCLES = 4000;
  localparam int ACQUIRE_LOCK_LIMIT = 1000;
  localparam real ACQUIRE_LOCK_BOUND = 12.0;
  localparam int ACQUIRE_SETTLE = 3000;
  localparam real ACQUIRE_SETTLED_BOUND = 6.0;

  bit acquire_watch = 1'b0;
  longint acquire_origin = -1;
  longint acquire_last_outside = -1;
  real acquire_worst_settled = 0.0;
  real acquire_settled_sum = 0.0;
  longint acquire_phase_edges = 0;
  longint acquire_last_error = -1;
  longint acquire_words = 0;
  longint acquire_errors = 0;

  function automatic int sample_at(logic [143:0] word, int index);
    return int'($signed(word[6*index +: 6]));
  endfunction

  function automatic int level(bit decision);
    return decision ? 1 : -1;
  endfunction

  function automatic logic [23:0] serial_decisions(logic [143:0] word, logic [23:0] previous,
                                                   int h1, int h2, int h3);
    logic [26:0] history;
    logic [23:0] decisions;
    int threshold;
    history = {24'b0, previous[23:21]};
    for (int i = 0; i < 24; i++) begin
      threshold = h1 * level(history[i + 2]) + h2 * level(history[i + 1]) + h3 * level(history[i]);
      decisions[i] = sample_at(word, i) >= threshold;
      history[i + 3] = decisions[i];
    end
    return decisions;
  endfunction

  function automatic int mismatches(logic [143:0] mon_word, logic [23:0] decisions,
                                    logic [23:0] previous, int offset, int h1, int h2, int h3);
    logic [26:0] history;
    int threshold;
    int total;
    bit slice;
    history = {decisions, previous[23:21]};
    total = 0;
    for (int i = 0; i < 24; i++) begin
      threshold = offset + h1 * level(history[i + 2]) + h2 * level(history[i + 1]) + h3 * level(history[i]);
      slice = sample_at(mon_word, i) >= threshold;
      if (slice != history[i + 3])
        total++;
    end
    return total;
  endfunction

  function automatic logic [23:0] previous_decisions(longint capture);
    if (!seen_valid[int'((capture - 1) % RECORDS)])
      return '0;
    return seen_decisions[int'((capture - 1) % RECORDS)];
  endfunction

  function automatic real circular(real value);
    return value - 128.0 * $floor((value + 64.0) / 128.0);
  endfunction

  function automatic void acquire_phase(longint cycle, real error);
    real size;
    size = error < 0.0 ? -error : error;
    if (size > ACQUIRE_LOCK_BOUND)
      acquire_last_outside = cycle;
    if (cycle >= ACQUIRE_SETTLE) begin
      if (size > acquire_worst_settled)
        acquire_worst_settled = size;
      acquire_settled_sum += error;
    end
    acquire_phase_edges++;
  endfunction

  function automatic void acquire_decisions(longint cycle, bit right);
    if (!right)
      acquire_last_error = cycle;
    if (cycle >= ACQUIRE_SETTLE) begin
      acquire_words++;
      if (!right)
        acquire_errors++;
    end
  endfunction

  always @(posedge clk_lane) begin
    longint capture;
    int slot;
    logic [23:0] expected;

    lane_edge++;
    if (lane_edges_since_fall < 1000)
      lane_edges_since_fall++;
    if (rst_lane_n && lane_edges_since_rise < 1000)
      lane_edges_since_rise++;

    // outputs are judged once the reset has acted on them
    if (lane_edges_since_fall >= 3)
      lane_judged = 1'b1;
    if (lane_judged) begin
      // handshake inside the lane reset
      if (dec_valid && in_window(lane_edges_since_fall, lane_edges_since_rise, rst_lane_n))
        fail($sformatf("dec_valid high at lane edge %0d inside the lane reset", lane_edge));

      // decisions registered at the previous edge, S5 of their word
      capture = lane_edge - 1 - decision_stage();
      if (capture > 0) begin
        slot = int'(capture % RECORDS);
        seen_decisions[slot] = dec_data;
        seen_valid[slot] = dec_valid;
        if (dec_valid) begin
          if (first_valid_edge < 0)
            first_valid_edge = lane_edge;
          valid_edges++;
          if (prbs_check) begin
            prbs_words++;
            if (dec_data != channel.record_sent[slot]) begin
              prbs_errors++;
              if (prbs_errors <= 5)
                $display("note: decision word %06h, sent %06h, captured at lane edge %0d",
                         dec_data, channel.record_sent[slot], capture);
            end
          end
          if (acquire_watch && capture >= acquire_origin && capture < acquire_origin + ACQUIRE_CYCLES)
            acquire_decisions(capture - acquire_origin, dec_data == channel.record_sent[slot]);
          if (recurrence_check) begin
            expected = serial_decisions(channel.record_data[slot], previous_decisions(capture),
                                        known_h1, known_h2, known_h3);
            recurrence_words++;
            if (dec_data != expected)
              fail($sformatf("decisions %06h of the word captured at lane edge %0d, serial recurrence gives %06h",
                             dec_data, capture, expected));
          end
        end else if (watch_drops && first_valid_edge >= 0) begin
          drops++;
          if (drops <= 3)
            fail($sformatf("dec_valid dropped at lane edge %0d", lane_edge - 1));
        end
      end

      if (rst_lane_n && lane_edges_since_rise == 16 && !dec_valid)
        fail("dec_valid not back 16 lane edges after the lane reset");

      if (loop_check && lane_edge - 1 - latency_cycles() >= loop_start_edge)
        loop_model_edge(lane_edge - 1 - latency_cycles());

      // the LMS model's word, whose decisions were seen four edges ago
      capture = lane_edge - 1 - latency_cycles();
      if (lms_check && capture > 0) begin
        expected = lms_word(capture, channel.record_data[int'(capture % RECORDS)]);
        if (lms_first < 0)
          lms_first = capture + 4;
        if (capture >= lms_first) begin
          lms_words++;
          if (seen_decisions[int'(capture % RECORDS)] != expected) begin
            lms_wrong++;
            if (lms_wrong <= 3)
              fail($sformatf("decisions %06h of the word captured at lane edge %0d with LMS running, the model gives %06h",
                             seen_decisions[int'(capture % RECORDS)], capture, expected));
          end
        end
      end

      // codes registered at the previous edge
      if (phy_phase != seen_code)
        code_change_edge = lane_edge - 1;
      seen_code = phy_phase;
      seen_mon_code = phy_mon_phase;

      if (phase_watch) begin
        phase_error_sum += circular(channel.record_phase[int'(lane_edge % RECORDS)] - channel.lock_point);
        phase_error_count++;
      end

      if (acquire_watch && lane_edge >= acquire_origin && lane_edge < acquire_origin + ACQUIRE_CYCLES)
        acquire_phase(lane_edge - acquire_origin,
                      circular(channel.record_phase[int'(lane_edge % RECORDS)] - channel.study_lock_point));

      eye_watch_edge();
    end
  end

  // LMS model: the tap and level accumulators, with their integer values after
  // each word. A word's data slicers use the values after word c-2-S8 and its
  // error slicers those after word c-6 (Equalizer arithmetic, LMS adaptation
  // and Pipeline).
  bit lms_check = 1'b0;
  int lms_acc [3];
  int lms_past [16][3];
  int lms_tap_step = 0;
  int lms_level_step = 0;
  logic [1:0] lms_earlier = 2'b11;
  longint lms_first = -1;
  longint lms_words = 0;
  longint lms_wrong = 0;

  function automatic int saturate_acc(int value);
    if (value > 32 * 65536 - 1)
      return 32 * 65536 - 1;
    if (value < -32 * 65536)
      return -32 * 65536;
    return value;
  endfunction

  function automatic logic [23:0] lms_word(longint c, logic [143:0] word);
    logic [23:0] d;
    logic [25:0] history;
    int x;
    int e;
    int data_slot;
    int error_slot;
    int sums [3];
    data_slot = int'((c - decision_stage() - 5) % 16);
    error_slot = int'((c - 6) % 16);
    history = {24'b0, lms_earlier};
    sums = '{0, 0, 0};
    for (int i = 0; i < 24; i++) begin
      x = sample_at(word, i);
      d[i] = x >= lms_past[data_slot][0] * level(history[i + 1]) + lms_past[data_slot][1] * level(history[i]);
      e = x >= lms_past[error_slot][2] * level(d[i]) + lms_past[error_slot][0] * level(history[i + 1])
               + lms_past[error_slot][1] * level(history[i]) ? 1 : -1;
      sums[0] += e * level(history[i + 1]);
      sums[1] += e * level(history[i]);
      sums[2] += e * level(d[i]);
      history[i + 2] = d[i];
    end
    lms_earlier = d[23:22];
    lms_acc[0] = saturate_acc(lms_acc[0] + (sums[0] <<< lms_tap_step));
    lms_acc[1] = saturate_acc(lms_acc[1] + (sums[1] <<< lms_tap_step));
    lms_acc[2] = saturate_acc(lms_acc[2] + (sums[2] <<< lms_level_step));
    for (int k = 0; k < 3; k++)
      lms_past[int'(c % 16)][k] = lms_acc[k] >>> 16;
    return d;
  endfunction

  // loop filter model, for frozen zero taps and level 16
  bit loop_check = 1'b0;
  longint loop_start_edge = 0;
  int loop_kp = 0;
  int loop_ki = 0;
  int loop_freq = 0;
  int loop_residue = 0;
  int loop_code = 0;
  longint loop_words = 0;

  function automatic int word_phase_sum(longint capture);
    logic [143:0] word;
    logic [143:0] earlier;
    int sum;
    int previous_p;
    int previous_d;
    int p;
    int d;
    word = channel.record_data[int'(capture % RECORDS)];
    earlier = channel.record_data[int'((capture - 1) % RECORDS)];
    previous_d = sample_at(earlier, 23) >= 0 ? 1 : -1;
    previous_p = sample_at(earlier, 23) >= 16 * previous_d ? 1 : -1;
    sum = 0;
    for (int i = 0; i < 24; i++) begin
      d = sample_at(word, i) >= 0 ? 1 : -1;
      p = sample_at(word, i) >= 16 * d ? 1 : -1;
      sum += p * previous_d - previous_p * d;
      previous_d = d;
      previous_p = p;
    end
    return sum;
  endfunction

  function automatic void loop_model_edge(longint capture);
    int sum;
    int proportional;
    int total;
    sum = word_phase_sum(capture);
    loop_freq = loop_freq + (sum <<< loop_ki);
    if (loop_freq > 524287)
      loop_freq = 524287;
    if (loop_freq < -524288)
      loop_freq = -524288;
    proportional = sum <<< loop_kp;
    total = loop_residue + proportional + (loop_freq >>> 8);
    if (total >= 4096) begin
      loop_code = (loop_code + 1) % 128;
      total -= 4096;
    end else if (total < -4096) begin
      loop_code = (loop_code + 127) % 128;
      total += 4096;
    end
    if (total > 4095)
      total = 4095;
    if (total < -4096)
      total = -4096;
    loop_residue = total;
    loop_words++;
    if (int'(phy_phase) != loop_code)
      fail($sformatf("phy_phase %0d after the word captured at lane edge %0d, loop filter gives %0d (P %0d, freq %0d)",
                     phy_phase, capture, loop_code, sum, loop_freq));
  endfunction

  // eye sweep timing, from phy_mon_phase against phy_phase while the code is frozen.
  // phy_mon_phase moves one edge after the point registers load (Equalizer
  // arithmetic, section Eye monitor), so a move seen at an edge dates the point
  // two edges back.
  localparam int MONITOR_PHASE_DELAY = 1;
  bit eye_timing = 1'b0;
  int eye_seen_phase = -1;
  longint eye_start_edge = -1;
  longint eye_row_edges = -1;
  int eye_settle = 4;
  int eye_dwell = 1;

  function automatic void eye_watch_edge();
    int relative;
    int phase_index;
    longint point_edge;
    longint expected_edge;
    if (!eye_timing)
      return;
    relative = (int'(seen_mon_code) - int'(seen_code) + 128) % 128;
    if (relative % 2 != 0) begin
      fail($sformatf("monitor code %0d against data code %0d is odd", seen_mon_code, seen_code));
      return;
    end
    phase_index = ((relative + 64) % 128) / 2;
    if (eye_seen_phase < 0) begin
      if (relative != 0) begin
        if (phase_index != 0)
          fail($sformatf("sweep opened at phase %0d", phase_index));
        eye_seen_phase = phase_index;
        eye_start_edge = lane_edge - 1 - MONITOR_PHASE_DELAY;
      end
      return;
    end
    if (phase_index == eye_seen_phase)
      return;
    if (phase_index != (eye_seen_phase + 1) % 64) begin
      fail($sformatf("monitor phase went from %0d to %0d", eye_seen_phase, phase_index));
      eye_seen_phase = phase_index;
      return;
    end
    point_edge = lane_edge - 1 - MONITOR_PHASE_DELAY;
    if (eye_row_edges < 0) begin
      eye_row_edges = point_edge - eye_start_edge;
      if (eye_row_edges % 64 != 0)
        fail($sformatf("a row of 64 points took %0d lane cycles", eye_row_edges));
      $display("note: eye points take %0d lane cycles each", eye_row_edges / 64);
    end else begin
      expected_edge = eye_start_edge + longint'(phase_index) * eye_row_edges;
      if (phase_index != 0 && point_edge != expected_edge)
        fail($sformatf("phase %0d started at lane edge %0d, uniform sweep gives %0d",
                       phase_index, point_edge, expected_edge));
    end
    eye_seen_phase = phase_index;
  endfunction

  always @(posedge clk_core) begin
    bit forbidden;
    bit take;
    int point;

    core_edge++;
    if (core_edges_since_fall < 1000)
      core_edges_since_fall++;
    if (rst_core_n && core_edges_since_rise < 1000)
      core_edges_since_rise++;
    if (core_edges_since_lane_fall < 1000)
      core_edges_since_lane_fall++;
    forbidden = in_window(core_edges_since_fall, core_edges_since_rise, rst_core_n);

    if (core_edges_since_fall >= 3)
      core_judged = 1'b1;
    if (core_judged) begin
      // responses
      if (link_rsp_valid) begin
        if (forbidden)
          fail("link_rsp_valid inside the core reset");
        if (!outstanding)
          fail("response with no request outstanding");
        else if (outstanding_dead)
          fail("response to a request that a lane reset dropped");
        else if (!outstanding_core_reset) begin
          response_token = accepted_token;
          response_edge = core_edge;
          response_error = link_rsp_error;
          response_rdata = link_rsp_rdata;
          responses++;
          if ((outstanding_write || link_rsp_error) && link_rsp_rdata != 0)
            fail($sformatf("read data %08h with a write or an error", link_rsp_rdata));
        end
        outstanding = 1'b0;
        outstanding_dead = 1'b0;
        outstanding_core_reset = 1'b0;
      end

      if (link_rsp_valid && link_pipelined) begin
        link_expect_t expected;
        if (link_expected.size() == 0)
          fail("response with no access expecting it");
        else begin
          expected = link_expected.pop_front();
          link_checked++;
          if (link_rsp_error != expected.error || link_rsp_rdata != expected.rdata)
            fail($sformatf("%s of %02h answered with error %b and %08h, expected %b and %08h",
                           expected.write ? "write" : "read", expected.address, link_rsp_error, link_rsp_rdata,
                           expected.error, expected.rdata));
        end
      end

      // a core reset forgets the request, a lane reset drops it
      if (outstanding && outstanding_core_reset && core_edges_since_fall >= 3) begin
        outstanding = 1'b0;
        outstanding_core_reset = 1'b0;
      end
      if (link_lane_reset)
        lane_reset_reported = 1'b1;
      if (core_edges_since_lane_fall == 5 && !lane_reset_reported)
        fail("link_lane_reset not raised within four core edges of the lane reset");
      if (link_req_ready && link_lane_reset)
        fail("link_req_ready high with link_lane_reset");
      if (outstanding && link_lane_reset && !outstanding_dead) begin
        outstanding_dead = 1'b1;
        dropped_token = accepted_token;
      end
      if (outstanding && outstanding_dead && !link_lane_reset) begin
        outstanding = 1'b0;
        outstanding_dead = 1'b0;
      end

      // requests
      if (link_req_ready && forbidden)
        fail("link_req_ready high inside the core reset");
      if (link_req_ready && (outstanding || link_rsp_valid))
        fail("link_req_ready high while a request is outstanding or returning");
      if (link_req_valid && link_req_ready) begin
        if (forbidden)
          fail("request accepted inside the core reset");
        outstanding = 1'b1;
        outstanding_dead = 1'b0;
        outstanding_core_reset = core_edges_since_fall <= 2;
        outstanding_write = link_req_write;
        accepted_token = request_token;
        accept_edge = core_edge;
        accept_resets = core_resets;
      end

      // eye stream
      take = eye_valid && eye_ready;
      if (eye_valid && forbidden)
        fail("eye_valid inside the core reset");
      if (eye_previous_valid && !eye_previous_taken && rst_core_n && core_edges_since_fall > 4) begin
        if (!eye_valid)
          fail("eye result withdrawn before it was taken");
        else if ({eye_phase, eye_offset, eye_count} != eye_previous_data)
          fail("eye result changed before it was taken");
      end
      if (take) begin
        point = int'(eye_phase) * 64 + int'(eye_offset);
        eye_taken++;
        if (point == eye_last_point && !(eye_restart && point == 0))
          fail($sformatf("eye result (%0d, %0d) taken twice", eye_phase, eye_offset));
        else if (point != (eye_last_point + 1) % 4096 && !(eye_restart && point == 0) && !eye_loss_allowed)
          fail($sformatf("eye result (%0d, %0d) follows point %0d", eye_phase, eye_offset, eye_last_point));
        if (longint'(eye_count) > 24 * (longint'(1) << eye_dwell_limit))
          fail($sformatf("eye count %0d is more than the dwell holds", eye_count));
        eye_last_point = point;
        if (point == 0)
          eye_restart = 1'b0;
        if (rst_core_n && core_edges_since_fall > 4)
          eye_loss_allowed = 1'b0;
        eye_results.push_back('{int'(eye_phase), int'(eye_offset), longint'(eye_count), core_edge});
      end
      eye_previous_valid = eye_valid;
      eye_previous_taken = take;
      eye_previous_data = {eye_phase, eye_offset, eye_count};
    end

    // eye back-pressure
    eye_ready_random = eye_ready_random ^ (eye_ready_random << 13);
    eye_ready_random = eye_ready_random ^ (eye_ready_random >> 17);
    eye_ready_random = eye_ready_random ^ (eye_ready_random << 5);
    case (eye_ready_mode)
      0: eye_ready_next = 1'b0;
      1: eye_ready_next = 1'b1;
      default: eye_ready_next = eye_ready_random[7:0] < 8'd96;
    endcase
  end

  // inputs change one picosecond after the edge that samples them
  always @(posedge clk_core) begin
    #0.001;
    eye_ready = eye_ready_next;
  end

  // register link driver; works one picosecond after core edges
  task automatic core_cycle();
    @(posedge clk_core);
    #0.001;
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      core_cycle();
  endtask

  task automatic lane_cycles(int count);
    repeat (count)
      @(posedge clk_lane);
    #0.001;
  endtask

  // With valid low the request lines carry a write of EYE_CONFIG, so that a
  // held request register that loads out of turn makes a visible write.
  task automatic idle_request();
    link_req_valid = 1'b0;
    link_req_write = 1'b1;
    link_req_addr = ADDR_EYE_CONFIG;
    link_req_wdata = 32'h0000_3b11;
  endtask

  bit give_up_in_lane_reset = 1'b0;
  longint longest_access = 0;

  task automatic link_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    int token;
    longint presented;
    int presented_resets;
    status = STATUS_TIMEOUT;
    rdata = '0;
    request_token++;
    token = request_token;
    link_req_valid = 1'b1;
    link_req_write = write;
    link_req_addr = address;
    link_req_wdata = wdata;
    presented = core_edge;
    presented_resets = core_resets;

    // wait for the transfer
    forever begin
      core_cycle();
      if (accept_edge == core_edge && accepted_token == token) begin
        if (outstanding_core_reset) begin
          idle_request();
          status = STATUS_DROPPED;
          return;
        end
        break;
      end
      if (!rst_core_n || core_resets != presented_resets) begin
        idle_request();
        status = STATUS_DROPPED;
        return;
      end
      if (link_lane_reset && give_up_in_lane_reset) begin
        idle_request();
        status = STATUS_DROPPED;
        return;
      end
      if (core_edge - presented > 400) begin
        idle_request();
        fail($sformatf("request to %02h never taken", address));
        return;
      end
    end
    idle_request();

    // wait for the response
    forever begin
      if (response_edge == core_edge && response_token == token) begin
        if (core_edge - presented > longest_access)
          longest_access = core_edge - presented;
        status = response_error ? STATUS_ERROR : STATUS_OK;
        rdata = response_rdata;
        return;
      end
      if (dropped_token == token || core_resets != accept_resets) begin
        status = STATUS_DROPPED;
        return;
      end
      if (core_edge - accept_edge > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to the request to %02h within %0d core cycles", address, RESPONSE_TIMEOUT));
        status = STATUS_TIMEOUT;
        return;
      end
      core_cycle();
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    int status;
    logic [31:0] rdata;
    link_access(1'b1, address, value, status, rdata);
    if (status == STATUS_DROPPED)
      link_access(1'b1, address, value, status, rdata);
    if (status != STATUS_OK)
      fail($sformatf("write of %08h to %02h ended with status %0d", value, address, status));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int status;
    link_access(1'b0, address, 32'h0, status, value);
    if (status == STATUS_DROPPED)
      link_access(1'b0, address, 32'h0, status, value);
    if (status != STATUS_OK)
      fail($sformatf("read of %02h ended with status %0d", address, status));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_near(logic [7:0] address, int expected, int tolerance, int width);
    logic [31:0] value;
    int signed_value;
    read_register(address, value);
    signed_value = int'(value);
    if ((signed_value >>> (width - 1)) != 0 && (signed_value >>> (width - 1)) != -1)
      fail($sformatf("register %02h reads %08h, not sign-extended from bit %0d", address, value, width - 1));
    if (signed_value < expected - tolerance || signed_value > expected + tolerance)
      fail($sformatf("register %02h reads %0d, expected %0d within %0d", address, signed_value, expected, tolerance));
  endtask

  task automatic expect_failure(bit write, logic [7:0] address, logic [31:0] wdata);
    int status;
    logic [31:0] rdata;
    link_access(write, address, wdata, status, rdata);
    if (status != STATUS_ERROR)
      fail($sformatf("%s of %02h ended with status %0d, expected an error", write ? "write" : "read", address, status));
    if (rdata != 0)
      fail($sformatf("failed access to %02h returned %08h", address, rdata));
  endtask

  // resets

  task automatic reset_lane(real length_ns);
    channel.phase_free = 1'b1;
    rst_lane_n = 1'b0;
    #(length_ns * 1ns);
    rst_lane_n = 1'b1;
  endtask

  task automatic reset_core(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
  endtask

  // waits for link_lane_reset to fall, then lets the code settle before step checks resume
  task automatic wait_lane_ready();
    int waited;
    waited = 0;
    core_cycle();
    while (link_lane_reset || !rst_lane_n) begin
      core_cycle();
      waited++;
      if (waited > 100) begin
        fail("link_lane_reset stays high");
        return;
      end
    end
  endtask

  task automatic release_phase_check();
    lane_cycles(4);
    channel.phase_free = 1'b0;
  endtask

  task automatic start_both();
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    #3.3;
    rst_lane_n = 1'b1;
    wait_lane_ready();
    core_cycles(2);
  endtask

  task automatic read_taps_count();
    logic [31:0] value;
    read_register(ADDR_ID, value);
    if (value[31:16] != 16'h4446 || value[15:4] != 0 || value[3:0] < 1 || value[3:0] > 3)
      fail($sformatf("ID reads %08h", value));
    else
      taps = int'(value[3:0]);
  endtask

  task automatic freeze_taps(int h1, int h2, int h3, int level_value);
    write_register(ADDR_TAP1, 32'(h1));
    write_register(ADDR_TAP2, 32'(h2));
    if (taps == 3)
      write_register(ADDR_TAP3, 32'(h3));
    write_register(ADDR_LEVEL, 32'(level_value));
    known_h1 = h1;
    known_h2 = h2;
    known_h3 = taps == 3 ? h3 : 0;
  endtask

  // tests
  // sustained traffic: PRBS31, adaptation on, monitor sweeping
  task automatic test_workload();
    logic [31:0] value;
    int reads;
    longint end_edge;
    longint cycles;
    channel.select_pulse(channel.PULSE_SKEW);
    channel.ppm = 30.0;
    channel.noise_sigma = 0.4;
    channel.phase_origin = -24.0;
    start_both();
    watch_drops = 1'b1;
    release_phase_check();
    read_taps_count();
    write_register(ADDR_EYE_CONFIG, 32'h0000_1002);
    eye_dwell_limit = 2;
    eye_restart = 1'b1;
    eye_ready_mode = 2;
    write_register(ADDR_CONTROL, 32'h7);

    end_edge = 24000;
    reads = 0;
    while (lane_edge < end_edge) begin
      if (lane_edge > 8000 && !prbs_check)
        prbs_check = 1'b1;
      eye_ready_mode = (lane_edge / 3000) % 2 == 0 ? 1 : 2;
      case (reads % 4)
        0: read_register(ADDR_FREQ, value);
        1: read_register(ADDR_PHASE, value);
        2: read_register(ADDR_TAP1, value);
        default: read_register(ADDR_EYE_POINT, value);
      endcase
      reads++;
      core_cycles(40);
    end

    cycles = lane_edge - first_valid_edge + 1;
    if (first_valid_edge < 0)
      fail("dec_valid never rose");
    else
      $display("FIGURE symbols_per_cycle %0.3f", 24.0 * real'(valid_edges) / real'(cycles));
    $display("note: %0d decision words checked against PRBS31 after lock, %0d wrong, %0d eye results",
             prbs_words, prbs_errors, eye_taken);
    if (prbs_words < 10000)
      fail("too few decision words checked");
    if (prbs_errors != 0)
      fail($sformatf("%0d decision words differ from PRBS31 after lock", prbs_errors));
    if (eye_taken < 100)
      fail($sformatf("only %0d eye results", eye_taken));
  endtask

  // sample to phase code, with one word whose Mueller-Muller terms are all +2
  task automatic test_latency();
    logic [143:0] quiet;
    logic [143:0] pulse;
    logic [6:0] code_before;
    longint capture;
    int latency;
    int worst;
    int sets [0:5][0:2];
    int lms_sets [0:1][0:2];
    int values [0:3];

    values = '{8, 20, -8, -20};
    for (int i = 0; i < 24; i++) begin
      quiet[6*i +: 6] = 6'(20);
      pulse[6*i +: 6] = 6'(values[i % 4]);
    end
    channel.select_pulse(channel.PULSE_DIRECT);
    channel.direct_idle_data = quiet;
    channel.direct_idle_mon = quiet;
    start_both();
    release_phase_check();
    read_taps_count();
    write_register(ADDR_CONTROL, 32'h1);
    freeze_taps(0, 0, 0, 16);
    write_register(ADDR_CDR_GAIN, 32'h07);
    channel.phase_free = 1'b1;
    write_register(ADDR_PHASE, 32'h0);
    lane_cycles(30);
    channel.phase_free = 1'b0;
    recurrence_check = 1'b1;
    if (seen_code != 0)
      fail($sformatf("phy_phase is %0d after PHASE was written with 0", seen_code));

    worst = 0;
    for (int trial = 0; trial < 3; trial++) begin
      code_before = seen_code;
      capture = channel.marked_edge;
      channel.push_direct(pulse, quiet, 1'b1);
      while (channel.marked_edge == capture)
        lane_cycles(1);
      capture = channel.marked_edge;
      if (code_change_edge > capture - 40)
        fail("phy_phase moved without a stimulus");
      lane_cycles(24);
      if (code_change_edge <= capture) begin
        fail($sformatf("phy_phase did not move after the word captured at lane edge %0d", capture));
        continue;
      end
      latency = int'(code_change_edge - capture);
      if (seen_code != 7'(code_before + 1))
        fail($sformatf("phy_phase went from %0d to %0d, expected one step up", code_before, seen_code));
      $display("note: word captured at lane edge %0d first moves phy_phase at lane edge %0d",
               capture, code_change_edge);
      if (trial > 0 && latency != worst)
        fail($sformatf("latency %0d differs from the first measurement %0d", latency, worst));
      if (latency > worst)
        worst = latency;
      lane_cycles(30);
    end
    $display("FIGURE cdr_latency_cycles %0d", worst);

    // loop filter arithmetic on random words, then a run that saturates freq
    reset_lane(3.0);
    wait_lane_ready();
    release_phase_check();
    write_register(ADDR_CONTROL, 32'h1);
    freeze_taps(0, 0, 0, 16);
    write_register(ADDR_CDR_GAIN, 32'h73);
    lane_cycles(20);
    loop_kp = 3;
    loop_ki = 7;
    loop_freq = 0;
    loop_residue = 0;
    loop_code = 0;
    capture = channel.marked_edge;
    for (int word = 0; word < 900; word++) begin
      logic [143:0] random_word;
      for (int i = 0; i < 144; i += 16)
        random_word[i +: 16] = 16'(channel.next_random());
      channel.push_direct(word >= 300 && word < 500 ? pulse : random_word, quiet, word == 0);
    end
    while (channel.marked_edge == capture)
      lane_cycles(1);
    loop_start_edge = channel.marked_edge;
    loop_check = 1'b1;
    while (channel.direct_data_queue.size() > 0)
      lane_cycles(1);
    lane_cycles(12);
    loop_check = 1'b0;
    $display("note: phy_phase checked against the loop filter for %0d words", loop_words);
    if (loop_words < 890)
      fail("too few words checked against the loop filter");

    // serial recurrence on random samples with frozen taps
    recurrence_check = 1'b0;
    channel.direct_random = 1'b1;
    sets = '{'{10, 5, 0}, '{-7, 12, 3}, '{31, -32, -9}, '{-32, 31, 17}, '{0, 0, 0}, '{3, -1, 31}};
    for (int set = 0; set < 6; set++) begin
      recurrence_check = 1'b0;
      freeze_taps(sets[set][0], sets[set][1], sets[set][2], 16);
      lane_cycles(12);
      recurrence_check = 1'b1;
      lane_cycles(600);
    end
    recurrence_check = 1'b0;
    $display("note: %0d decision words checked against the serial recurrence", recurrence_words);
    if (recurrence_words < 3000)
      fail("too few words checked against the recurrence");

    // LMS on random samples, word by word. Each set starts on words of +20 and
    // then on words whose decisions stay +1 and whose error signs split evenly,
    // so that LMS holds whatever edge it starts at.
    lms_sets = '{'{-9, 4, 16}, '{13, -3, 11}};
    write_register(ADDR_LMS_STEP, 32'h00bb);
    lms_tap_step = 11;
    lms_level_step = 11;
    for (int set = 0; set < 2; set++) begin
      channel.direct_random = 1'b0;
      channel.direct_idle_data = quiet;
      write_register(ADDR_CONTROL, 32'h0);
      freeze_taps(lms_sets[set][0], lms_sets[set][1], 0, lms_sets[set][2]);
      lane_cycles(10);
      for (int i = 0; i < 24; i++)
        channel.direct_idle_data[6*i +: 6] = 6'(i % 2 == 0 ? lms_sets[set][0] + lms_sets[set][1] + 1 : 31);
      lane_cycles(20);
      lms_acc = '{lms_sets[set][0] * 65536, lms_sets[set][1] * 65536, lms_sets[set][2] * 65536};
      for (int k = 0; k < 16; k++)
        lms_past[k] = '{lms_sets[set][0], lms_sets[set][1], lms_sets[set][2]};
      lms_earlier = 2'b11;
      lms_first = -1;
      lms_check = 1'b1;
      write_register(ADDR_CONTROL, 32'h2);
      lane_cycles(20);
      channel.direct_random = 1'b1;
      lane_cycles(600);
      channel.direct_random = 1'b0;
      lane_cycles(20);
      lms_check = 1'b0;
    end
    write_register(ADDR_CONTROL, 32'h0);
    $display("note: %0d decision words checked with LMS running, %0d wrong", lms_words, lms_wrong);
    if (lms_words < 1200)
      fail("too few words checked with LMS running");
  endtask

  // finding 1: the lock point with adaptation on equals the one with LMS frozen
  task automatic measure_phase(int windows, int window_cycles, output real worst, output real mean);
    real total;
    real window_mean;
    worst = 0.0;
    total = 0.0;
    for (int window = 0; window < windows; window++) begin
      phase_error_sum = 0.0;
      phase_error_count = 0;
      phase_watch = 1'b1;
      lane_cycles(window_cycles);
      phase_watch = 1'b0;
      window_mean = phase_error_sum / real'(phase_error_count);
      total += window_mean;
      if (window_mean > worst || -window_mean > worst)
        worst = window_mean < 0.0 ? -window_mean : window_mean;
    end
    mean = total / real'(windows);
  endtask

  function automatic int cursor_at_lock(int cursor);
    int index;
    index = int'($floor(channel.lock_point + 0.5));
    return int'($floor(channel.skew_pulse[channel.table_index(cursor, index)] + 0.5));
  endfunction

  task automatic test_lock();
    real frozen_worst;
    real frozen_mean;
    real adapted_worst;
    real adapted_mean;
    logic [31:0] value;
    int cursor;
    int index;
    channel.select_pulse(channel.PULSE_SKEW);
    channel.ppm = 30.0;
    channel.noise_sigma = 1.0;
    channel.phase_origin = 70.0;
    $display("note: first pre-cursor equals first post-cursor at phase index %0.2f", channel.lock_point);

    // LMS frozen with the taps of the pulse
    start_both();
    release_phase_check();
    read_taps_count();
    write_register(ADDR_CONTROL, 32'h1);
    freeze_taps(cursor_at_lock(1), cursor_at_lock(2), cursor_at_lock(3), cursor_at_lock(0));
    lane_cycles(8000);
    measure_phase(4, 2500, frozen_worst, frozen_mean);
    $display("note: LMS frozen, lock %0.2f codes from that point, worst window %0.2f", frozen_mean, frozen_worst);
    if (frozen_worst > 3.0)
      fail($sformatf("with LMS frozen the lock point is %0.2f codes off", frozen_worst));

    // adaptation on from the reset defaults
    reset_lane(4.0);
    wait_lane_ready();
    release_phase_check();
    lane_cycles(10000);
    prbs_check = 1'b1;
    measure_phase(16, 2500, adapted_worst, adapted_mean);
    $display("note: adaptation on, lock %0.2f codes from that point, worst window %0.2f", adapted_mean, adapted_worst);
    if (adapted_worst > 3.0)
      fail($sformatf("with adaptation on the lock point is %0.2f codes off", adapted_worst));
    if (adapted_mean - frozen_mean > 3.0 || frozen_mean - adapted_mean > 3.0)
      fail($sformatf("lock with adaptation differs by %0.2f codes from lock with LMS frozen", adapted_mean - frozen_mean));
    if (prbs_errors != 0)
      fail($sformatf("%0d of %0d decision words wrong after lock", prbs_errors, prbs_words));

    // adapted taps against the pulse at the lock point
    for (int tap = 0; tap <= 2; tap++) begin
      read_register(tap == 0 ? ADDR_LEVEL : (tap == 1 ? ADDR_TAP1 : ADDR_TAP2), value);
      $display("note: %s adapted to %0d, pulse gives %0d", tap == 0 ? "L" : (tap == 1 ? "h1" : "h2"),
               int'(value), cursor_at_lock(tap));
      if (tap < 2 && (int'(value) < cursor_at_lock(tap) - 3 || int'(value) > cursor_at_lock(tap) + 3))
        fail($sformatf("tap %0d adapted to %0d against %0d", tap, int'(value), cursor_at_lock(tap)));
    end
  endtask

  // register map, reset values, errors and sign extension
  task automatic expect_reset_values();
    logic [31:0] value;
    expect_register(ADDR_CONTROL, 32'h3);
    expect_register(ADDR_CDR_GAIN, CDR_GAIN_RESET);
    expect_register(ADDR_LMS_STEP, 32'h66);
    expect_near(ADDR_TAP1, 0, 1, 6);
    expect_near(ADDR_TAP2, 0, 1, 6);
    if (taps == 3)
      expect_near(ADDR_TAP3, 0, 1, 6);
    expect_near(ADDR_LEVEL, 16, 1, 6);
    expect_register(ADDR_EYE_CONFIG, 32'h1006);
    read_register(ADDR_PHASE, value);
    if (value[31:7] != 0 || (value[6:0] > 2 && value[6:0] < 126))
      fail($sformatf("PHASE reads %08h after a reset", value));
    expect_near(ADDR_FREQ, 0, 4096, 20);
    expect_register(ADDR_EYE_POINT, 32'h0);
  endtask

  task automatic check_pattern(logic [7:0] address, logic [31:0] written, logic [31:0] expected);
    write_register(address, written);
    expect_register(address, expected);
  endtask

  logic [7:0] writable [0:8];
  logic [31:0] stored [0:8];

  task automatic fill_writable(int seed);
    int h3;
    writable = '{ADDR_CONTROL, ADDR_CDR_GAIN, ADDR_LMS_STEP, ADDR_TAP1, ADDR_TAP2, ADDR_TAP3,
                 ADDR_LEVEL, ADDR_EYE_CONFIG, ADDR_PHASE};
    h3 = taps == 3 ? -5 - seed % 3 : 0;
    stored = '{32'h4, 32'h12 + 32'(seed % 5), 32'h3a, 32'(-20 + seed % 4), 32'(17 - seed % 3), 32'(h3),
               32'(-9 - seed % 5), 32'h0905, 32'h4d + 32'(seed % 7)};
    for (int i = 0; i < 9; i++) begin
      if (writable[i] == ADDR_TAP3 && taps != 3)
        continue;
      channel.phase_free = 1'b1;
      write_register(writable[i], stored[i]);
    end
    for (int i = 0; i < 9; i++)
      if (writable[i] >= ADDR_TAP1 && writable[i] <= ADDR_LEVEL)
        stored[i] = {{26{stored[i][5]}}, stored[i][5:0]};
    lane_cycles(6);
    channel.phase_free = 1'b0;
  endtask

  task automatic expect_stored();
    for (int i = 0; i < 9; i++) begin
      if (writable[i] == ADDR_TAP3 && taps != 3)
        continue;
      expect_register(writable[i], stored[i]);
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] again;
    logic [7:0] coefficient;
    channel.select_pulse(channel.PULSE_IDEAL);
    start_both();
    release_phase_check();
    read_taps_count();
    expect_reset_values();
    write_register(ADDR_CONTROL, 32'h0);

    // read and write patterns
    check_pattern(ADDR_CONTROL, 32'hffff_ffff, 32'h7);
    check_pattern(ADDR_CONTROL, 32'hffff_fff8, 32'h0);
    check_pattern(ADDR_CONTROL, 32'h5, 32'h5);
    check_pattern(ADDR_CONTROL, 32'h0, 32'h0);
    check_pattern(ADDR_CDR_GAIN, 32'hffff_ffff, 32'h77);
    check_pattern(ADDR_CDR_GAIN, 32'h0000_0088, 32'h0);
    check_pattern(ADDR_CDR_GAIN, 32'h36, 32'h36);
    check_pattern(ADDR_LMS_STEP, 32'hffff_ffff, 32'hff);
    check_pattern(ADDR_LMS_STEP, 32'hffff_ff00, 32'h0);
    check_pattern(ADDR_LMS_STEP, 32'h5a, 32'h5a);
    for (int tap = 0; tap < 4; tap++) begin
      coefficient = tap == 3 ? ADDR_LEVEL : ADDR_TAP1 + 8'(tap);
      if (coefficient == ADDR_TAP3 && taps != 3)
        continue;
      check_pattern(coefficient, 32'h1f, 32'h1f);
      check_pattern(coefficient, 32'h20, 32'hffff_ffe0);
      check_pattern(coefficient, 32'hffff_ffc1, 32'h1);
      check_pattern(coefficient, 32'h3f, 32'hffff_ffff);
      check_pattern(coefficient, 32'haaaa_aaaa, 32'hffff_ffea);
      check_pattern(coefficient, 32'h5555_5555, 32'h15);
    end
    check_pattern(ADDR_EYE_CONFIG, 32'hffff_ffff, 32'hff1f);
    check_pattern(ADDR_EYE_CONFIG, 32'h0000_0315, 32'h0315);
    check_pattern(ADDR_EYE_CONFIG, 32'h0000_1006, 32'h1006);
    channel.phase_free = 1'b1;
    check_pattern(ADDR_PHASE, 32'hffff_ffff, 32'h7f);
    lane_cycles(6);
    if (seen_code != 7'h7f || seen_mon_code != 7'h7f)
      fail($sformatf("phy_phase %0d and phy_mon_phase %0d after PHASE was written with 127", seen_code, seen_mon_code));
    check_pattern(ADDR_PHASE, 32'h35, 32'h35);
    lane_cycles(6);
    if (seen_code != 7'h35 || seen_mon_code != 7'h35)
      fail($sformatf("phy_phase %0d and phy_mon_phase %0d after PHASE was written with 53", seen_code, seen_mon_code));
    channel.phase_free = 1'b0;

    // read-only and unmapped addresses
    fill_writable(0);
    expect_failure(1'b1, ADDR_ID, 32'hffff_ffff);
    expect_failure(1'b1, ADDR_FREQ, 32'h0007_ffff);
    expect_failure(1'b1, ADDR_EYE_POINT, 32'h0001_3f3f);
    if (taps != 3) begin
      expect_failure(1'b0, ADDR_TAP3, 32'h0);
      expect_failure(1'b1, ADDR_TAP3, 32'h5);
    end
    for (int address = 8'h0c; address <= 8'hff; address++) begin
      expect_failure(1'b0, 8'(address), 32'h0);
      expect_failure(1'b1, 8'(address), 32'hffff_ffff);
    end
    expect_register(ADDR_ID, 32'h4446_0000 | 32'(taps));
    expect_stored();
    write_register(ADDR_CONTROL, 32'h0);

    // FREQ sign extension, both signs, from a drifting channel
    for (int sign = 0; sign < 2; sign++) begin
      channel.select_pulse(channel.PULSE_SKEW);
      channel.ppm = sign == 0 ? 30.0 : -30.0;
      freeze_taps(7, 4, 0, 18);
      write_register(ADDR_CDR_GAIN, 32'h45);
      write_register(ADDR_CONTROL, 32'h1);
      lane_cycles(4000);
      write_register(ADDR_CONTROL, 32'h0);
      read_register(ADDR_FREQ, value);
      lane_cycles(50);
      read_register(ADDR_FREQ, again);
      if (value != again)
        fail($sformatf("FREQ moved from %08h to %08h with cdr_run 0", value, again));
      if (value[31:19] != (sign == 0 ? 13'h1fff : 13'h0) || value[18:0] == 0)
        fail($sformatf("FREQ reads %08h where the code must fall %s", value, sign == 0 ? "steadily" : "never"));
    end
    channel.ppm = 0.0;
    channel.select_pulse(channel.PULSE_IDEAL);

    // EYE_POINT while sweeping and after
    write_register(ADDR_EYE_CONFIG, 32'h0000_0403);
    eye_restart = 1'b1;
    eye_dwell_limit = 3;
    write_register(ADDR_CONTROL, 32'h4);
    lane_cycles(300);
    read_register(ADDR_EYE_POINT, value);
    lane_cycles(300);
    read_register(ADDR_EYE_POINT, again);
    if (value[16] != 1'b1 || again[16] != 1'b1 || (value & 32'hfffe_c0c0) != 0 || (again & 32'hfffe_c0c0) != 0)
      fail($sformatf("EYE_POINT reads %08h and %08h while sweeping", value, again));
    else if ({again[13:8], again[5:0]} <= {value[13:8], value[5:0]})
      fail($sformatf("EYE_POINT went from %08h to %08h", value, again));
    write_register(ADDR_CONTROL, 32'h0);
    lane_cycles(20);
    read_register(ADDR_EYE_POINT, value);
    if (value[16] != 1'b0 || (value & 32'hfffe_c0c0) != 0)
      fail($sformatf("EYE_POINT reads %08h after the sweep stopped", value));
    lane_cycles(400);
    if (eye_taken < 10)
      fail($sformatf("only %0d eye results while sweeping", eye_taken));
  endtask

  // finding 8: every dwell count against the bench's own count
  int eye_checked = 0;

  task automatic check_eye_result(eye_result_t result);
    longint point_edge;
    longint first;
    longint last;
    int count;
    int offset;
    offset = result.offset - 32;
    point_edge = eye_start_edge + longint'(result.phase * 64 + result.offset) * (eye_row_edges / 64);
    first = point_edge + eye_settle + 1;
    last = point_edge + eye_settle + (longint'(1) << eye_dwell);
    while (lane_edge <= last + 8)
      lane_cycles(1);
    count = 0;
    for (longint capture = first; capture <= last; capture++)
      count += mismatches(channel.record_mon[int'(capture % RECORDS)],
                          seen_decisions[int'(capture % RECORDS)], previous_decisions(capture),
                          offset, known_h1, known_h2, known_h3);
    if (longint'(count) != result.count)
      fail($sformatf("eye count %0d at phase %0d offset %0d, words captured at lane edges %0d to %0d give %0d",
                     result.count, result.phase, offset, first, last, count));
    if (result.phase == 32 && offset >= -15 && offset <= 16 && result.count != 0)
      fail($sformatf("eye count %0d at phase 32 offset %0d inside the open eye", result.count, offset));
    eye_checked++;
  endtask

  task automatic test_eye();
    eye_result_t result;
    int last_phase;
    channel.select_pulse(channel.PULSE_EYE);
    start_both();
    release_phase_check();
    read_taps_count();

    // LMS alone converges to the cursors
    channel.noise_sigma = 1.0;
    write_register(ADDR_CONTROL, 32'h2);
    channel.phase_free = 1'b1;
    write_register(ADDR_PHASE, 32'h0);
    lane_cycles(6);
    channel.phase_free = 1'b0;
    lane_cycles(4000);
    expect_near(ADDR_TAP1, 10, 1, 6);
    expect_near(ADDR_TAP2, 5, 1, 6);
    if (taps == 3)
      expect_near(ADDR_TAP3, 0, 1, 6);
    expect_near(ADDR_LEVEL, 16, 1, 6);
    write_register(ADDR_CONTROL, 32'h0);
    channel.noise_sigma = 0.0;

    // frozen taps and code, no noise
    freeze_taps(10, 5, 0, 16);
    channel.phase_free = 1'b1;
    write_register(ADDR_PHASE, 32'h0);
    eye_settle = 4;
    eye_dwell = 3;
    write_register(ADDR_EYE_CONFIG, 32'(eye_settle << 8 | eye_dwell));
    lane_cycles(12);
    channel.phase_free = 1'b0;
    recurrence_check = 1'b1;
    prbs_check = 1'b1;
    eye_dwell_limit = eye_dwell;
    eye_restart = 1'b1;
    eye_timing = 1'b1;
    eye_results.delete();
    write_register(ADDR_CONTROL, 32'h4);

    last_phase = 0;
    while (last_phase <= 33) begin
      if (eye_results.size() == 0 || eye_row_edges < 0) begin
        core_cycle();
        continue;
      end
      result = eye_results.pop_front();
      check_eye_result(result);
      last_phase = result.phase;
    end
    eye_timing = 1'b0;
    write_register(ADDR_CONTROL, 32'h0);
    if (eye_checked < 34 * 64)
      fail($sformatf("only %0d dwell counts checked", eye_checked));
    $display("note: %0d dwell counts checked, %0d words against PRBS31 with %0d wrong",
             eye_checked, prbs_words, prbs_errors);
    if (prbs_errors != 0)
      fail("decisions differ from PRBS31 with frozen matching taps");
  endtask

  // finding 4: back-to-back accesses, each next request waiting while one is outstanding
  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL: return data & 32'h7;
      ADDR_CDR_GAIN: return data & 32'h77;
      ADDR_LMS_STEP: return data & 32'hff;
      ADDR_TAP1, ADDR_TAP2, ADDR_TAP3, ADDR_LEVEL: return {{26{data[5]}}, data[5:0]};
      ADDR_EYE_CONFIG: return data & 32'hff1f;
      ADDR_PHASE: return data & 32'h7f;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit mapped(logic [7:0] address);
    return address <= ADDR_EYE_POINT && !(address == ADDR_TAP3 && taps != 3);
  endfunction

  function automatic bit read_only(logic [7:0] address);
    return address == ADDR_ID || address == ADDR_FREQ || address == ADDR_EYE_POINT;
  endfunction

  task automatic test_link();
    logic [31:0] shadow [0:15];
    link_expect_t expected;
    int unsigned random_state;
    int unsigned pick;
    logic [7:0] address;
    logic [7:0] previous_address;
    logic [31:0] data;
    bit write;
    int token;
    longint presented;
    int errors_expected;
    int status;

    channel.select_pulse(channel.PULSE_IDEAL);
    start_both();
    release_phase_check();
    read_taps_count();

    // loop and adaptation off, so that every register but EYE_POINT holds still
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_EYE_CONFIG, 32'h0000_0100);
    channel.phase_free = 1'b1;
    for (int a = 0; a <= ADDR_FREQ; a++)
      if (mapped(8'(a)))
        read_register(8'(a), shadow[a]);
    write_register(ADDR_CONTROL, 32'h4);
    shadow[ADDR_CONTROL] = 32'h4;
    eye_restart = 1'b1;
    eye_dwell_limit = 1;
    eye_ready_mode = 2;

    random_state = 32'h9e37_79b9;
    previous_address = ADDR_CDR_GAIN;
    errors_expected = 0;
    link_pipelined = 1'b1;
    for (int k = 0; k < 600; k++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      pick = random_state;
      data = {random_state[7:0], random_state[31:8]};
      address = 8'(1 + pick[11:8] % 9);
      if (pick[15:13] == 0)
        address = previous_address;
      case (pick[2:0])
        0, 1, 2: write = 1'b1;
        3: begin
          write = pick[16];
          address = pick[17] ? ADDR_ID + 8'(pick[18] ? ADDR_FREQ : ADDR_EYE_POINT) * 8'(pick[19])
                             : 8'h0c + 8'(pick[27:20] % 8'hf4);
        end
        default: write = 1'b0;
      endcase
      if (!write && address == ADDR_EYE_POINT)
        address = ADDR_FREQ;
      // the run bits stay low but for eye_run, and dwell and settle stay short
      if (write && address == ADDR_CONTROL) begin
        data = {data[31:3], pick[21] || pick[22], 2'b00};
        if (!data[2])
          eye_restart = 1'b1;
      end
      if (write && address == ADDR_EYE_CONFIG)
        data = data & ~32'h0000_f81e;
      previous_address = address;

      expected.write = write;
      expected.address = address;
      expected.error = !mapped(address) || (write && read_only(address));
      expected.rdata = '0;
      if (!expected.error && write)
        shadow[address] = stored_value(address, data);
      else if (!expected.error)
        expected.rdata = shadow[address];
      if (expected.error)
        errors_expected++;

      request_token++;
      token = request_token;
      link_req_valid = 1'b1;
      link_req_write = write;
      link_req_addr = address;
      link_req_wdata = data;
      presented = core_edge;
      forever begin
        core_cycle();
        if (accept_edge == core_edge && accepted_token == token)
          break;
        if (core_edge - presented > RESPONSE_TIMEOUT) begin
          fail($sformatf("request %0d to %02h not taken", k, address));
          break;
        end
      end
      link_expected.push_back(expected);
      idle_request();
      if (pick[31:30] == 0)
        core_cycles(1 + int'(pick[29:28]));
    end
    presented = core_edge;
    while (link_expected.size() > 0 && core_edge - presented < RESPONSE_TIMEOUT)
      core_cycle();
    link_pipelined = 1'b0;
    if (link_expected.size() != 0)
      fail($sformatf("%0d accesses never answered", link_expected.size()));
    link_expected.delete();
    write_register(ADDR_CONTROL, 32'h0);
    $display("note: %0d back-to-back accesses answered, %0d with an error, %0d eye results, longest %0d core cycles",
             link_checked, errors_expected, eye_taken, longest_access);
    if (link_checked != 600)
      fail("not every access was answered");
    if (eye_taken < 50)
      fail($sformatf("only %0d eye results beside the accesses", eye_taken));
    for (int a = 1; a <= ADDR_PHASE; a++)
      if (mapped(8'(a)))
        expect_register(8'(a), a == ADDR_CONTROL ? 32'h0 : shadow[a]);

    // a core reset while the lane clock stands in the middle of a read: the lane
    // may still finish that read, but the next request gets its own data
    for (int pause = 0; pause < 10; pause++) begin
      write_register(ADDR_LMS_STEP, 32'h5a);
      write_register(ADDR_CDR_GAIN, 32'h17 + 32'(pause));
      request_token++;
      token = request_token;
      link_req_valid = 1'b1;
      link_req_write = 1'b0;
      link_req_addr = ADDR_LMS_STEP;
      presented = core_edge;
      while (!(accept_edge == core_edge && accepted_token == token) && core_edge - presented < 100)
        core_cycle();
      idle_request();
      repeat (pause)
        @(posedge clk_lane);
      #0.2;
      lane_clock_run = 1'b0;
      reset_core(1.3);
      core_cycles(2);
      fork
        link_access(1'b0, ADDR_CDR_GAIN, 32'h0, status, data);
        begin
          core_cycles(12);
          lane_clock_run = 1'b1;
        end
      join
      if (status != STATUS_OK || data != stored_value(ADDR_CDR_GAIN, 32'h17 + 32'(pause)))
        fail($sformatf("read of CDR_GAIN after a core reset with the lane clock stopped %0d edges into a read: status %0d, data %08h",
                       pause, status, data));
    end
  endtask

  // each reset alone in mid-traffic, with the first access after it
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] gain_before;
    logic [31:0] step_value;
    logic [31:0] gain_value;
    logic [31:0] id_value;
    int status;
    int first_status;
    bit lane_side;
    bit write_kind;
    real offset_ns;
    real length_ns;

    channel.select_pulse(channel.PULSE_IDEAL);
    start_both();
    release_phase_check();
    read_taps_count();
    id_value = 32'h4446_0000 | 32'(taps);
    eye_ready_mode = 2;
    eye_dwell_limit = 6;

    // finding 5: gated registers return to reset values after a lane reset
    for (int round = 0; round < 2; round++) begin
      fill_writable(round);
      expect_stored();
      eye_restart = 1'b1;
      reset_lane(round == 0 ? 3.0 : 0.4);
      core_cycle();
      expect_register(ADDR_CONTROL, 32'h3);
      expect_register(ADDR_ID, id_value);
      expect_reset_values();
      release_phase_check();
    end

    // a core reset keeps every lane register
    for (int round = 0; round < 2; round++) begin
      fill_writable(round + 2);
      read_register(ADDR_FREQ, gain_before);
      reset_core(round == 0 ? 5.0 : 0.5);
      core_cycle();
      expect_register(ADDR_TAP1, stored[3]);
      expect_stored();
      expect_register(ADDR_FREQ, gain_before);
    end

    // sweep of reset offsets across reads, writes and eye results
    write_register(ADDR_CONTROL, 32'h4);
    freeze_taps(0, 0, 0, 16);
    lane_cycles(10);
    prbs_check = 1'b1;
    for (int iteration = 0; iteration < 208; iteration++) begin
      write_kind = iteration % 2;
      lane_side = (iteration / 2) % 2;
      offset_ns = -1.5 + 0.61 * real'(iteration / 4);
      case ((iteration / 4) % 3)
        0: length_ns = 0.4;
        1: length_ns = 2.5;
        default: length_ns = 9.0;
      endcase
      step_value = 32'h80 | 32'((iteration * 37) % 128);
      gain_value = 32'((iteration * 5) & 32'h77);
      gain_before = 32'((iteration * 3 + 1) & 32'h77);
      if (gain_value == gain_before)
        gain_value = gain_value ^ 32'h10;

      write_register(ADDR_CONTROL, 32'h4);
      eye_restart = 1'b1;
      write_register(ADDR_EYE_CONFIG, 32'h0000_0400);
      write_register(ADDR_TAP1, 32'(iteration % 15 - 7));
      write_register(ADDR_LMS_STEP, step_value);
      write_register(ADDR_CDR_GAIN, gain_before);

      // the access and the reset, started together
      fork
        begin
          give_up_in_lane_reset = 1'b1;
          if (write_kind)
            link_access(1'b1, ADDR_CDR_GAIN, gain_value, status, value);
          else
            link_access(1'b0, ADDR_LMS_STEP, 32'h0, status, value);
          give_up_in_lane_reset = 1'b0;
        end
        begin
          #(offset_ns > 0.0 ? offset_ns * 1ns : 0.001ns);
          if (lane_side)
            reset_lane(length_ns);
          else
            reset_core(length_ns);
        end
      join

      // first access after the reset
      if (status == STATUS_OK && !write_kind && value != step_value)
        fail($sformatf("interrupted read returned %08h, LMS_STEP holds %08h", value, step_value));
      if (status == STATUS_ERROR)
        fail("interrupted access answered with an error");
      core_cycle();
      if (lane_side) begin
        link_access(1'b0, ADDR_ID, 32'h0, first_status, first_value);
        if (first_status == STATUS_DROPPED)
          link_access(1'b0, ADDR_ID, 32'h0, first_status, first_value);
        if (first_status != STATUS_OK || first_value != id_value)
          fail($sformatf("first read after a lane reset: status %0d, data %08h", first_status, first_value));
        expect_register(ADDR_CDR_GAIN, CDR_GAIN_RESET);
        expect_register(ADDR_LMS_STEP, 32'h66);
        expect_register(ADDR_EYE_CONFIG, 32'h1006);
        release_phase_check();
      end else begin
        link_access(1'b0, ADDR_TAP1, 32'h0, first_status, first_value);
        if (first_status == STATUS_DROPPED)
          link_access(1'b0, ADDR_TAP1, 32'h0, first_status, first_value);
        if (first_status != STATUS_OK || first_value != 32'(iteration % 15 - 7))
          fail($sformatf("first read after a core reset: status %0d, data %08h", first_status, first_value));
        read_register(ADDR_CDR_GAIN, value);
        if (value != gain_before && !(write_kind && value == gain_value))
          fail($sformatf("CDR_GAIN reads %08h after a core reset, held %08h", value, gain_before));
        if (write_kind && status == STATUS_OK && value != gain_value)
          fail("a completed write was lost");
        expect_register(ADDR_LMS_STEP, step_value);
        expect_register(ADDR_EYE_CONFIG, 32'h0000_0400);
      end
    end
    write_register(ADDR_CONTROL, 32'h0);
    lane_cycles(100);
    $display("note: %0d responses, %0d eye results, %0d decision words checked, %0d wrong",
             responses, eye_taken, prbs_words, prbs_errors);
    $display("note: longest access %0d core cycles from presentation to response", longest_access);
    if (prbs_errors != 0)
      fail("decisions differ from the sent symbols");
  endtask

  // clock recovery start-up sequence, on the study pulse
  // A write is presented once its lane cycle has passed and the write before
  // it is answered, so it lands late, as a write over the management stream would.
  task automatic write_at(int cycle, string name, logic [7:0] address, logic [31:0] value);
    longint presented;
    while (lane_edge < acquire_origin + cycle)
      core_cycle();
    presented = lane_edge - acquire_origin;
    write_register(address, value);
    $display("note: %s 0x%02h for lane cycle %0d, presented at %0d, answered at %0d", name, value, cycle,
             presented, lane_edge - acquire_origin);
  endtask

  task automatic test_acquire();
    real ppm;
    real start;
    real noise;
    bit reset_values;
    logic [31:0] freq;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [31:0] level_value;
    longint lock;
    real first;

    // the latest lock of the model study, unless the plusargs name another case
    ppm = 100.0;
    start = 88.0;
    noise = 0.0;
    void'($value$plusargs("acquire_ppm=%f", ppm));
    void'($value$plusargs("acquire_start=%f", start));
    void'($value$plusargs("acquire_noise=%f", noise));
    reset_values = $test$plusargs("acquire_reset_values");
    channel.select_pulse(channel.PULSE_STUDY);
    channel.phase_origin = start;
    channel.noise_sigma = noise;
    $display("note: study pulse, lock point %0.2f codes, %0.0f ppm, start phase %0.0f, noise %0.2f",
             channel.study_lock_point, ppm, start, noise);
    if (reset_values)
      $display("note: no writes, the lane runs at its reset values");

    // the offset starts with the lane
    fork
      start_both();
      begin
        @(posedge rst_lane_n);
        channel.ppm = ppm;
        acquire_origin = lane_edge + 1;
        acquire_watch = 1'b1;
      end
    join
    release_phase_check();
    watch_drops = 1'b1;

    if (reset_values)
      read_taps_count();
    else begin
      write_at(0, "CONTROL", ADDR_CONTROL, 32'h1);
      write_at(0, "LEVEL", ADDR_LEVEL, 32'd12);
      write_at(0, "CDR_GAIN", ADDR_CDR_GAIN, 32'h77);
      read_taps_count();
      write_at(1000, "LMS_STEP", ADDR_LMS_STEP, 32'h88);
      write_at(1000, "CONTROL", ADDR_CONTROL, 32'h3);
      write_at(1500, "CDR_GAIN", ADDR_CDR_GAIN, 32'h36);
      write_at(2500, "LMS_STEP", ADDR_LMS_STEP, 32'h66);
    end
    while (lane_edge < acquire_origin + ACQUIRE_CYCLES + latency_cycles() + 2)
      core_cycle();
    acquire_watch = 1'b0;

    read_register(ADDR_FREQ, freq);
    read_register(ADDR_TAP1, h1);
    read_register(ADDR_TAP2, h2);
    read_register(ADDR_LEVEL, level_value);
    lock = acquire_last_outside + 1;
    first = channel.record_phase[int'(acquire_origin % RECORDS)];
    $display("note: sampling phase %0.2f codes at lane cycle 0", first - 128.0 * $floor(first / 128.0));
    $display("note: lock at lane cycle %0d, worst phase error after cycle %0d %0.2f codes, mean %0.2f",
             lock, ACQUIRE_SETTLE, acquire_worst_settled,
             acquire_settled_sum / real'(ACQUIRE_CYCLES - ACQUIRE_SETTLE));
    $display("note: %0d decision words after cycle %0d, %0d wrong, last wrong word at cycle %0d",
             acquire_words, ACQUIRE_SETTLE, acquire_errors, acquire_last_error);
    $display("note: freq %0d (offset alone needs %0.0f), h1 %0d, h2 %0d, L %0d at cycle %0d",
             int'(freq), -ppm * 1.0e-6 * 24.0 * 128.0 * 4096.0 * 256.0, int'(h1), int'(h2),
             int'(level_value), lane_edge - acquire_origin);

    if (acquire_phase_edges != ACQUIRE_CYCLES)
      fail($sformatf("phase error taken at %0d lane cycles of %0d", acquire_phase_edges, ACQUIRE_CYCLES));
    if (lock > ACQUIRE_LOCK_LIMIT)
      fail($sformatf("phase error beyond %0.0f codes until lane cycle %0d", ACQUIRE_LOCK_BOUND, lock));
    if (acquire_worst_settled > ACQUIRE_SETTLED_BOUND)
      fail($sformatf("phase error %0.2f codes after lane cycle %0d", acquire_worst_settled, ACQUIRE_SETTLE));
    if (acquire_words != ACQUIRE_CYCLES - ACQUIRE_SETTLE)
      fail($sformatf("%0d decision words after lane cycle %0d", acquire_words, ACQUIRE_SETTLE));
    if (acquire_errors != 0)
      fail($sformatf("%0d decision words differ from PRBS31 after lane cycle %0d", acquire_errors, ACQUIRE_SETTLE));
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "lock": watchdog_ns = 150000.0;
      "eye": watchdog_ns = 120000.0;
      default: watchdog_ns = 100000.0;
    endcase
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lock": test_lock();
      "resets": test_resets();
      "link": test_link();
      "registers": test_registers();
      "eye": test_eye();
      "acquire": test_acquire();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
