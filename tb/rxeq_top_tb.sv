`timescale 1ns/1ps

module rxeq_top_tb;

  localparam int LANES = 8;
  localparam int RECORDS = 8192;
  localparam logic [31:0] CDR_GAIN_RESET = 32'h36;

  // read from ID; the merge takes one stage more with three taps
  int taps = 3;

  function automatic int decision_stage();
    return taps == 3 ? 6 : 5;
  endfunction

  // lane registers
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

  // top registers
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] HIST_CONTROL = 16'h0001;
  localparam logic [15:0] HIST_COMMAND = 16'h0002;
  localparam logic [15:0] HIST_STATUS = 16'h0003;
  localparam logic [15:0] BIST_FAIL0 = 16'h0004;
  localparam logic [15:0] LANE_TIMEOUT = 16'h0008;
  localparam logic [15:0] LANE_RESET = 16'h0009;
  localparam logic [15:0] HIST_BASE = 16'h1000;

  localparam int OPCODE_NOOP = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_READ = 2;
  localparam int TARGET_ALL = 8;
  localparam int TARGET_TOP = 15;

  // channel kinds, as in lane_channel
  localparam int PULSE_SKEW = 0;
  localparam int PULSE_EYE = 1;
  localparam int PULSE_IDEAL = 2;
  localparam int PULSE_DIRECT = 3;
  localparam int PULSE_STUDY = 4;

  string test_name = "workload";
  real lane_period_ns = 0.931;
  real lane_scale [LANES] = '{1.0, 1.0023, 0.9981, 1.0041, 0.9962, 1.0012, 0.9990, 1.0057};
  real lane_start_ns [LANES] = '{0.21, 0.53, 0.11, 0.77, 0.38, 0.64, 0.29, 0.85};

  logic [LANES-1:0] clk_lane = '0;
  logic [LANES-1:0] rst_lane_n = '0;
  bit [LANES-1:0] lane_clock_run = '1;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  logic [LANES-1:0][143:0] phy_data;
  logic [LANES-1:0][143:0] phy_mon;
  logic [LANES-1:0][6:0] phy_phase;
  logic [LANES-1:0][6:0] phy_mon_phase;
  logic [LANES-1:0][23:0] dec_data;
  logic [LANES-1:0] dec_valid;
  logic mgmt_in_valid = 1'b0;
  logic mgmt_in_ready;
  logic [31:0] mgmt_in_data = '0;
  logic mgmt_in_last = 1'b0;
  logic mgmt_out_valid;
  logic mgmt_out_ready = 1'b0;
  logic [31:0] mgmt_out_data;
  logic mgmt_out_last;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  rxeq_top dut (
    .clk_lane0(clk_lane[0]),
    .rst_lane0_n(rst_lane_n[0]),
    .phy0_data(phy_data[0]),
    .phy0_mon(phy_mon[0]),
    .phy0_phase(phy_phase[0]),
    .phy0_mon_phase(phy_mon_phase[0]),
    .dec0_data(dec_data[0]),
    .dec0_valid(dec_valid[0]),
    .clk_lane1(clk_lane[1]),
    .rst_lane1_n(rst_lane_n[1]),
    .phy1_data(phy_data[1]),
    .phy1_mon(phy_mon[1]),
    .phy1_phase(phy_phase[1]),
    .phy1_mon_phase(phy_mon_phase[1]),
    .dec1_data(dec_data[1]),
    .dec1_valid(dec_valid[1]),
    .clk_lane2(clk_lane[2]),
    .rst_lane2_n(rst_lane_n[2]),
    .phy2_data(phy_data[2]),
    .phy2_mon(phy_mon[2]),
    .phy2_phase(phy_phase[2]),
    .phy2_mon_phase(phy_mon_phase[2]),
    .dec2_data(dec_data[2]),
    .dec2_valid(dec_valid[2]),
    .clk_lane3(clk_lane[3]),
    .rst_lane3_n(rst_lane_n[3]),
    .phy3_data(phy_data[3]),
    .phy3_mon(phy_mon[3]),
    .phy3_phase(phy_phase[3]),
    .phy3_mon_phase(phy_mon_phase[3]),
    .dec3_data(dec_data[3]),
    .dec3_valid(dec_valid[3]),
    .clk_lane4(clk_lane[4]),
    .rst_lane4_n(rst_lane_n[4]),
    .phy4_data(phy_data[4]),
    .phy4_mon(phy_mon[4]),
    .phy4_phase(phy_phase[4]),
    .phy4_mon_phase(phy_mon_phase[4]),
    .dec4_data(dec_data[4]),
    .dec4_valid(dec_valid[4]),
    .clk_lane5(clk_lane[5]),
    .rst_lane5_n(rst_lane_n[5]),
    .phy5_data(phy_data[5]),
    .phy5_mon(phy_mon[5]),
    .phy5_phase(phy_phase[5]),
    .phy5_mon_phase(phy_mon_phase[5]),
    .dec5_data(dec_data[5]),
    .dec5_valid(dec_valid[5]),
    .clk_lane6(clk_lane[6]),
    .rst_lane6_n(rst_lane_n[6]),
    .phy6_data(phy_data[6]),
    .phy6_mon(phy_mon[6]),
    .phy6_phase(phy_phase[6]),
    .phy6_mon_phase(phy_mon_phase[6]),
    .dec6_data(dec_data[6]),
    .dec6_valid(dec_valid[6]),
    .clk_lane7(clk_lane[7]),
    .rst_lane7_n(rst_lane_n[7]),
    .phy7_data(phy_data[7]),
    .phy7_mon(phy_mon[7]),
    .phy7_phase(phy_phase[7]),
    .phy7_mon_phase(phy_mon_phase[7]),
    .dec7_data(dec_data[7]),
    .dec7_valid(dec_valid[7]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .mgmt_in_valid(mgmt_in_valid),
    .mgmt_in_ready(mgmt_in_ready),
    .mgmt_in_data(mgmt_in_data),
    .mgmt_in_last(mgmt_in_last),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(mgmt_out_ready),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_last(mgmt_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;
  bit outputs_settled = 1'b0;
  bit core_judged = 1'b0;
  bit [LANES-1:0] lane_judged = '0;

  initial
    #0.1 outputs_settled = 1'b1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
  endfunction

  int step_errors [LANES];

  task automatic finish_run();
    for (int n = 0; n < LANES; n++)
      failures += step_errors[n];
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endtask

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

  real watchdog_ns = 200000.0;
  real trace_from_ns = 0.0;
  initial
    if ($value$plusargs("trace_ns=%f", trace_from_ns)) ;
  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  // lane channel settings, applied by each lane at its own clock
  int pulse_setting [LANES];
  real ppm_setting [LANES];
  real noise_setting [LANES];
  real origin_setting [LANES];
  logic [143:0] idle_setting [LANES];
  bit phase_free_setting [LANES];
  int check_setting [LANES];
  bit random_setting [LANES];

  // data path model of each lane: the tap and level accumulators, with their
  // integer values after each word, and the loop state
  int model_acc [LANES][3];
  int model_past [LANES][16][3];
  int model_tap_step [LANES];
  int model_level_step [LANES];
  bit model_loop_on [LANES];
  bit model_lms_on [LANES];
  int model_kp [LANES];
  int model_ki [LANES];
  int model_freq [LANES];
  int model_residue [LANES];
  int model_code [LANES];
  logic [1:0] model_earlier [LANES];
  bit model_last_p [LANES];
  longint model_words [LANES];
  logic [23:0] seen_words [LANES][16];
  longint model_first [LANES];
  int loop_misses [LANES];
  int monitor_relative [LANES];

  // phase against the channel's lock point, summed while phase_watch is set
  bit phase_watch = 1'b0;
  real phase_error_sum [LANES];
  longint phase_error_count [LANES];

  // start-up acquisition, by each lane's cycles from the release of its reset
  localparam int ACQUIRE_CYCLES = 4000;
  localparam int ACQUIRE_LOCK_LIMIT = 1000;
  localparam real ACQUIRE_LOCK_BOUND = 12.0;
  localparam int ACQUIRE_SETTLE = 3000;
  localparam real ACQUIRE_SETTLED_BOUND = 6.0;

  bit acquire_armed = 1'b0;
  bit acquire_watch = 1'b0;
  real acquire_ppm [LANES];
  longint acquire_origin [LANES];
  real acquire_start [LANES];
  longint acquire_last_outside [LANES];
  real acquire_worst_settled [LANES];
  longint acquire_phase_edges [LANES];
  longint acquire_last_error [LANES];
  longint acquire_words [LANES];
  longint acquire_errors [LANES];

  // lane monitors
  longint lane_edge [LANES];
  int lane_edges_since_fall [LANES];
  int lane_edges_since_rise [LANES];
  longint first_valid_edge [LANES];
  longint valid_edges [LANES];
  longint checked_words [LANES];
  longint wrong_words [LANES];
  int drops [LANES];
  bit watch_drops = 1'b0;

  // marked words for the latency measurement, each sent at its lane's clock
  logic [143:0] mark_word [LANES];
  bit mark_request [LANES];
  longint marked_edge [LANES];
  logic [6:0] seen_code [LANES];
  longint code_change_edge [LANES];

  function automatic bit in_window(int since_fall, int since_rise, logic raw_n);
    return since_fall >= 3 && (!raw_n || since_rise <= 3);
  endfunction

  function automatic logic [23:0] signs(logic [143:0] word);
    logic [23:0] result;
    for (int i = 0; i < 24; i++)
      result[i] = !word[6*i + 5];
    return result;
  endfunction

  function automatic int sign_level(bit decision);
    return decision ? 1 : -1;
  endfunction

  function automatic int latency_cycles();
    return decision_stage() + 4;
  endfunction

  function automatic real circular(real value);
    return value - 128.0 * $floor((value + 64.0) / 128.0);
  endfunction

  function automatic void acquire_phase(int n, longint cycle, real position, real lock_point);
    real error;
    real size;
    if (cycle == 0)
      acquire_start[n] = position - 128.0 * $floor(position / 128.0);
    error = circular(position - lock_point);
    size = error < 0.0 ? -error : error;
    if (size > ACQUIRE_LOCK_BOUND)
      acquire_last_outside[n] = cycle;
    if (cycle >= ACQUIRE_SETTLE && size > acquire_worst_settled[n])
      acquire_worst_settled[n] = size;
    acquire_phase_edges[n]++;
  endfunction

  function automatic void acquire_decisions(int n, longint cycle, bit right);
    if (!right)
      acquire_last_error[n] = cycle;
    if (cycle >= ACQUIRE_SETTLE) begin
      acquire_words[n]++;
      if (!right)
        acquire_errors[n]++;
    end
  endfunction

  function automatic int saturate_acc(int value);
    if (value > 32 * 65536 - 1)
      return 32 * 65536 - 1;
    if (value < -32 * 65536)
      return -32 * 65536;
    return value;
  endfunction

  // Word c of lane n through the serial recurrence and the error and phase
  // slicers, then LMS and the loop filter. Its data slicers use the taps after
  // word c-2-S8 and its error and phase slicers those after word c-6
  // (Equalizer arithmetic, LMS adaptation and Pipeline).
  function automatic logic [23:0] model_word(int n, longint c, logic [143:0] word);
    logic [23:0] d;
    logic [25:0] history;
    int x;
    int e;
    int p;
    int p_last;
    int data_slot;
    int error_slot;
    int sums [3];
    int phase_sum;
    int total;
    data_slot = int'((c - decision_stage() - 5) % 16);
    error_slot = int'((c - 6) % 16);
    history = {24'b0, model_earlier[n]};
    sums = '{0, 0, 0};
    phase_sum = 0;
    p_last = sign_level(model_last_p[n]);
    for (int i = 0; i < 24; i++) begin
      x = int'($signed(word[6*i +: 6]));
      d[i] = x >= model_past[n][data_slot][0] * sign_level(history[i + 1])
                + model_past[n][data_slot][1] * sign_level(history[i]);
      e = x >= model_past[n][error_slot][2] * sign_level(d[i])
             + model_past[n][error_slot][0] * sign_level(history[i + 1])
             + model_past[n][error_slot][1] * sign_level(history[i]) ? 1 : -1;
      p = x >= model_past[n][error_slot][2] * sign_level(d[i])
             + model_past[n][error_slot][1] * sign_level(history[i]) ? 1 : -1;
      sums[0] += e * sign_level(history[i + 1]);
      sums[1] += e * sign_level(history[i]);
      sums[2] += e * sign_level(d[i]);
      phase_sum += p * sign_level(history[i + 1]) - p_last * sign_level(d[i]);
      p_last = p;
      history[i + 2] = d[i];
    end
    model_earlier[n] = d[23:22];
    model_last_p[n] = p_last > 0;

    if (model_lms_on[n]) begin
      model_acc[n][0] = saturate_acc(model_acc[n][0] + (sums[0] <<< model_tap_step[n]));
      model_acc[n][1] = saturate_acc(model_acc[n][1] + (sums[1] <<< model_tap_step[n]));
      model_acc[n][2] = saturate_acc(model_acc[n][2] + (sums[2] <<< model_level_step[n]));
    end
    for (int k = 0; k < 3; k++)
      model_past[n][int'(c % 16)][k] = model_acc[n][k] >>> 16;

    if (model_loop_on[n]) begin
      model_freq[n] += phase_sum <<< model_ki[n];
      if (model_freq[n] > 524287)
        model_freq[n] = 524287;
      if (model_freq[n] < -524288)
        model_freq[n] = -524288;
      total = model_residue[n] + (phase_sum <<< model_kp[n]) + (model_freq[n] >>> 8);
      if (total >= 4096) begin
        model_code[n] = (model_code[n] + 1) % 128;
        total -= 4096;
      end else if (total < -4096) begin
        model_code[n] = (model_code[n] + 127) % 128;
        total += 4096;
      end
      if (total > 4095)
        total = 4095;
      if (total < -4096)
        total = -4096;
      model_residue[n] = total;
    end
    model_words[n]++;
    return d;
  endfunction

  // A word whose decisions stay +1 once they are, and whose error signs split
  // evenly, so that LMS and the loop hold on it whatever edge they start at.
  // Words of +20 come first, because with other earlier decisions its decisions
  // can alternate instead.
  function automatic logic [143:0] balanced(int h1, int h2);
    logic [143:0] word;
    for (int i = 0; i < 24; i++)
      word[6*i +: 6] = 6'(i % 2 == 0 ? h1 + h2 + 1 : 31);
    return word;
  endfunction

  // starts the model of lane n on balanced words, from written taps and level
  function automatic void model_start(int n, int h1, int h2, int level);
    model_acc[n] = '{h1 * 65536, h2 * 65536, level * 65536};
    for (int k = 0; k < 16; k++)
      model_past[n][k] = '{h1, h2, level};
    model_earlier[n] = 2'b11;
    model_last_p[n] = 1'b1;
    model_residue[n] = 0;
  endfunction

  function automatic logic [143:0] alternating(int amplitude);
    logic [143:0] word;
    for (int i = 0; i < 24; i++)
      word[6*i +: 6] = 6'(i % 2 == 0 ? amplitude : -amplitude);
    return word;
  endfunction

  initial
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_IDEAL;
      ppm_setting[n] = 0.0;
      noise_setting[n] = 0.0;
      origin_setting[n] = 0.0;
      idle_setting[n] = '0;
      phase_free_setting[n] = 1'b1;
      check_setting[n] = 0;
      random_setting[n] = 1'b0;
      phase_error_sum[n] = 0.0;
      phase_error_count[n] = 0;
      model_words[n] = 0;
      loop_misses[n] = 0;
      monitor_relative[n] = 0;
      step_errors[n] = 0;
      lane_edge[n] = 0;
      lane_edges_since_fall[n] = -1;
      lane_edges_since_rise[n] = 1000;
      first_valid_edge[n] = -1;
      valid_edges[n] = 0;
      checked_words[n] = 0;
      wrong_words[n] = 0;
      drops[n] = 0;
      mark_request[n] = 1'b0;
      marked_edge[n] = -1;
      seen_code[n] = '0;
      code_change_edge[n] = -1;
      acquire_ppm[n] = 0.0;
      acquire_origin[n] = -1;
      acquire_start[n] = 0.0;
      acquire_last_outside[n] = -1;
      acquire_worst_settled[n] = 0.0;
      acquire_phase_edges[n] = 0;
      acquire_last_error[n] = -1;
      acquire_words[n] = 0;
      acquire_errors[n] = 0;
    end

  for (genvar n = 0; n < LANES; n++) begin : lane
    lane_channel channel (
      .clk(clk_lane[n]),
      .phase(phy_phase[n]),
      .mon_phase(phy_mon_phase[n]),
      .data(phy_data[n]),
      .mon(phy_mon[n])
    );

    initial begin
      int high_ps;
      int low_ps;
      real period;
      if ($value$plusargs("period_ns=%f", lane_period_ns) == 0)
        lane_period_ns = 0.931;
      period = lane_period_ns * lane_scale[n];
      high_ps = int'(period * 500.0);
      low_ps = int'(period * 1000.0) - high_ps;
      #(lane_start_ns[n] * 1ns);
      forever begin
        if (lane_clock_run[n]) begin
          clk_lane[n] = 1'b1;
          #(high_ps * 1ps);
          clk_lane[n] = 1'b0;
          #(low_ps * 1ps);
        end else
          #(high_ps * 1ps);
      end
    end

    always @(negedge rst_lane_n[n])
      lane_edges_since_fall[n] = 0;

    real edge_time = -1.0;

    always @(posedge clk_lane[n])
      edge_time = $realtime;

    always @(dec_valid[n] or dec_data[n] or phy_phase[n] or phy_mon_phase[n])
      if (outputs_settled && $realtime != edge_time)
        fail($sformatf("an output of lane %0d changed between its clock edges", n));

    always @(posedge rst_lane_n[n])
      lane_edges_since_rise[n] = 0;

    // The offset starts with the lane. It is set in the channel here too,
    // because the copy at the lane edge can come after the channel's own step.
    always @(posedge rst_lane_n[n])
      if (acquire_armed) begin
        ppm_setting[n] = acquire_ppm[n];
        channel.ppm = acquire_ppm[n];
        acquire_origin[n] = lane_edge[n] + 1;
      end

    always @(posedge clk_lane[n]) begin
      longint capture;
      logic [23:0] expected;
      int relative;

      // settings
      if (channel.pulse_kind != pulse_setting[n])
        channel.select_pulse(pulse_setting[n]);
      channel.ppm = ppm_setting[n];
      channel.noise_sigma = noise_setting[n];
      channel.phase_origin = origin_setting[n];
      channel.direct_idle_data = idle_setting[n];
      channel.direct_idle_mon = idle_setting[n];
      channel.phase_free = phase_free_setting[n];
      channel.direct_random = random_setting[n];
      if (mark_request[n]) begin
        channel.push_direct(mark_word[n], idle_setting[n], 1'b1);
        mark_request[n] = 1'b0;
      end
      marked_edge[n] = channel.marked_edge;

      step_errors[n] = channel.step_errors;
      lane_edge[n]++;
      if (lane_edges_since_fall[n] < 1000)
        lane_edges_since_fall[n]++;
      if (rst_lane_n[n] && lane_edges_since_rise[n] < 1000)
        lane_edges_since_rise[n]++;

      // outputs are judged once the reset has acted on them
      if (lane_edges_since_fall[n] >= 3)
        lane_judged[n] = 1'b1;
      if (lane_judged[n]) begin
        if (dec_valid[n] && in_window(lane_edges_since_fall[n], lane_edges_since_rise[n], rst_lane_n[n]))
          fail($sformatf("dec%0d_valid high inside the lane reset", n));
        if (rst_lane_n[n] && lane_edges_since_rise[n] == 16 && !dec_valid[n])
          fail($sformatf("dec%0d_valid not back 16 lane edges after the lane reset", n));

        capture = lane_edge[n] - 1 - decision_stage();
        if (dec_valid[n] && capture > 0) begin
          if (first_valid_edge[n] < 0)
            first_valid_edge[n] = lane_edge[n];
          valid_edges[n]++;
          if (acquire_watch && capture >= acquire_origin[n] && capture < acquire_origin[n] + ACQUIRE_CYCLES)
            acquire_decisions(n, capture - acquire_origin[n],
                              dec_data[n] == channel.record_sent[int'(capture % RECORDS)]);
          if (check_setting[n] != 0) begin
            case (check_setting[n])
              1: expected = channel.record_sent[int'(capture % RECORDS)];
              2: expected = signs(channel.record_data[int'(capture % RECORDS)]);
              default: begin
                seen_words[n][int'(capture % 16)] = dec_data[n];
                expected = dec_data[n];
                if (model_first[n] < 0)
                  model_first[n] = capture;
              end
            endcase
            checked_words[n]++;
            if (dec_data[n] != expected) begin
              wrong_words[n]++;
              if (wrong_words[n] <= 3)
                $display("note: lane %0d decisions %06h, expected %06h", n, dec_data[n], expected);
            end
          end
        end else if (!dec_valid[n] && watch_drops && first_valid_edge[n] >= 0) begin
          drops[n]++;
          if (drops[n] <= 2)
            fail($sformatf("dec%0d_valid dropped", n));
        end

        // the model's word: its decisions, seen four edges ago, and phy_phase registered at the previous edge
        capture = lane_edge[n] - 1 - latency_cycles();
        if (check_setting[n] == 3 && capture > 0) begin
          expected = model_word(n, capture, channel.record_data[int'(capture % RECORDS)]);
          if (model_first[n] >= 0 && capture >= model_first[n] && seen_words[n][int'(capture % 16)] != expected) begin
            wrong_words[n]++;
            if (wrong_words[n] <= 2)
              fail($sformatf("lane %0d decisions %06h of the word captured at lane edge %0d, the model gives %06h",
                             n, seen_words[n][int'(capture % 16)], capture, expected));
          end
          if (model_loop_on[n] && int'(phy_phase[n]) != model_code[n]) begin
            loop_misses[n]++;
            if (loop_misses[n] <= 2)
              fail($sformatf("phy%0d_phase %0d after the word captured at lane edge %0d, the model gives %0d",
                             n, phy_phase[n], capture, model_code[n]));
          end
        end

        // codes registered at the previous edge
        if (phy_phase[n] != seen_code[n])
          code_change_edge[n] = lane_edge[n] - 1;
        seen_code[n] = phy_phase[n];

        if (phase_watch) begin
          phase_error_sum[n] += circular(channel.record_phase[int'(lane_edge[n] % RECORDS)] - channel.lock_point);
          phase_error_count[n]++;
        end

        if (acquire_watch && lane_edge[n] >= acquire_origin[n] && lane_edge[n] < acquire_origin[n] + ACQUIRE_CYCLES)
          acquire_phase(n, lane_edge[n] - acquire_origin[n], channel.record_phase[int'(lane_edge[n] % RECORDS)],
                        channel.study_lock_point);

        // the monitor code sits 2*(eye_phase - 32) from the data code, and moves on
        // by one phase at a time or back to the data code
        relative = (int'(phy_mon_phase[n]) - int'(phy_phase[n]) + 128) % 128;
        if (rst_lane_n[n] && lane_edges_since_rise[n] > 8 && relative != monitor_relative[n]) begin
          if (relative % 2 != 0 || relative != 0 && !(relative == 64 && monitor_relative[n] == 0) &&
              relative != (monitor_relative[n] + 2) % 128)
            fail($sformatf("phy%0d_mon_phase moved from %0d to %0d codes off phy%0d_phase", n,
                           monitor_relative[n], relative, n));
        end
        monitor_relative[n] = relative;
      end
    end
  end

  // core side
  longint core_edge = 0;
  // the power-up reset counts from the first edge, where its synchronizer sees it
  int core_edges_since_fall = -1;
  int core_edges_since_rise = 1000;
  int core_resets = 0;
  longint input_taken_edge = -1;

  typedef struct {
    logic [31:0] data;
    bit last;
    longint taken_edge;
  } output_word_t;

  output_word_t output_words [$];
  bit output_previous_valid = 1'b0;
  bit output_previous_taken = 1'b0;
  logic [32:0] output_previous = '0;
  int output_mode = 1;
  bit output_ready_next = 1'b0;
  int output_allowance = 0;
  int unsigned output_random = 32'h1357_9bdf;
  longint output_taken = 0;

  // after a core reset the parser drops input through the first word with last
  bit discard_pending = 1'b1;

  always @(negedge rst_core_n) begin
    core_edges_since_fall = 0;
    core_resets++;
    discard_pending = 1'b1;
  end

  // outputs change only in the time step of an edge of their own clock
  real core_edge_time = -1.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(mgmt_in_ready or mgmt_out_valid or mgmt_out_data or mgmt_out_last)
    if (outputs_settled && $realtime != core_edge_time)
      fail("a management output changed between core edges");

  always @(posedge rst_core_n)
    core_edges_since_rise = 0;

  always @(posedge clk_core) begin
    bit forbidden;
    bit take;
    core_edge++;
    if (core_edges_since_fall < 1000)
      core_edges_since_fall++;
    if (rst_core_n && core_edges_since_rise < 1000)
      core_edges_since_rise++;
    forbidden = in_window(core_edges_since_fall, core_edges_since_rise, rst_core_n);

    if (trace_from_ns > 0.0 && $realtime >= trace_from_ns && $realtime < trace_from_ns + 400.0)
      $display("trace %0.3f: rst %b in %b/%b %08h %b out %b/%b %08h %b",
               $realtime, rst_core_n, mgmt_in_valid, mgmt_in_ready, mgmt_in_data, mgmt_in_last,
               mgmt_out_valid, mgmt_out_ready, mgmt_out_data, mgmt_out_last);

    take = 1'b0;
    if (core_edges_since_fall >= 3)
      core_judged = 1'b1;
    if (core_judged) begin
      // input stream
      if (mgmt_in_ready && forbidden)
        fail("mgmt_in_ready high inside the core reset");
      if (mgmt_in_valid && mgmt_in_ready) begin
        if (forbidden)
          fail("mgmt input word taken inside the core reset");
        input_taken_edge = core_edge;
        if (mgmt_in_last && core_edges_since_fall >= 3)
          discard_pending = 1'b0;
      end
      if (mgmt_out_valid && !mgmt_out_ready && mgmt_in_ready)
        fail("mgmt_in_ready high while the output holds a word");

      // output stream
      take = mgmt_out_valid && mgmt_out_ready;
      if (mgmt_out_valid && forbidden)
        fail("mgmt_out_valid inside the core reset");
      if (output_previous_valid && !output_previous_taken && rst_core_n && core_edges_since_fall > 4) begin
        if (!mgmt_out_valid)
          fail("mgmt output word withdrawn before it was taken");
        else if ({mgmt_out_last, mgmt_out_data} != output_previous)
          fail("mgmt output word changed before it was taken");
      end
      if (take) begin
        output_words.push_back('{mgmt_out_data, mgmt_out_last, core_edge});
        output_taken++;
        if (output_allowance > 0)
          output_allowance--;
      end
      output_previous_valid = mgmt_out_valid;
      output_previous_taken = take;
      output_previous = {mgmt_out_last, mgmt_out_data};
    end

    output_random = output_random ^ (output_random << 13);
    output_random = output_random ^ (output_random >> 17);
    output_random = output_random ^ (output_random << 5);
    case (output_mode)
      0: output_ready_next = 1'b0;
      1: output_ready_next = 1'b1;
      2: output_ready_next = output_random[7:0] < 8'd100;
      default: output_ready_next = output_allowance > (take ? 1 : 0);
    endcase
  end

  // inputs change one picosecond after the edge that samples them
  always @(posedge clk_core) begin
    #0.001;
    mgmt_out_ready = output_ready_next;
  end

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
      @(posedge clk_lane[0]);
    #0.001;
  endtask

  // management input
  task automatic send_word(logic [31:0] data, bit last, output bit sent);
    int presented_resets;
    longint presented;
    sent = 1'b0;
    mgmt_in_valid = 1'b1;
    mgmt_in_data = data;
    mgmt_in_last = last;
    presented_resets = core_resets;
    presented = core_edge;
    forever begin
      core_cycle();
      if (input_taken_edge == core_edge) begin
        sent = 1'b1;
        break;
      end
      if (core_resets != presented_resets)
        break;
      if (core_edge - presented > 4000) begin
        fail($sformatf("input word %08h not taken", data));
        break;
      end
    end
    mgmt_in_valid = 1'b0;
    mgmt_in_last = 1'b0;
  endtask

  task automatic send_packet(logic [31:0] words [$], bit lasts [$]);
    bit sent;
    foreach (words[i]) begin
      send_word(words[i], lasts[i], sent);
      if (!sent)
        return;
    end
  endtask

  task automatic receive_response(output logic [31:0] words [$], input int limit);
    longint started;
    output_word_t word;
    words.delete();
    started = core_edge;
    forever begin
      while (output_words.size() > 0) begin
        word = output_words.pop_front();
        words.push_back(word.data);
        if (word.last)
          return;
      end
      if (core_edge - started > limit) begin
        fail($sformatf("response incomplete after %0d core cycles (%0d words)", limit, words.size()));
        return;
      end
      core_cycle();
    end
  endtask

  task automatic expect_silence(int cycles);
    core_cycles(cycles);
    if (output_words.size() != 0) begin
      fail($sformatf("%0d unexpected output words, first %08h", output_words.size(), output_words[0].data));
      output_words.delete();
    end
  endtask

  function automatic logic [31:0] header(int opcode, int target, int count, int address);
    return {4'(opcode), 4'(target), 8'(count), 16'(address)};
  endfunction

  // register model of the lanes and the top
  logic [31:0] lane_value [LANES][16];
  bit lane_known [LANES][16];
  bit [LANES-1:0] lane_up = '1;
  bit [LANES-1:0] lane_timing_out = '0;
  bit [LANES-1:0] lane_running = '1;
  logic [31:0] hist_control_value = '0;
  logic [7:0] lane_timeout_value = '0;
  logic [31:0] hist_status_value = '0;
  bit hist_status_known = 1'b1;
  logic [31:0] bist_fail_value [4] = '{0, 0, 0, 0};

  function automatic bit lane_register(logic [7:0] address);
    return address <= 8'h0b && !(address == 8'h06 && taps != 3);
  endfunction

  function automatic bit lane_writable(logic [7:0] address);
    return lane_register(address) && address != 8'h00 && address != 8'h0a && address != 8'h0b;
  endfunction

  function automatic logic [31:0] lane_stored(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h01: return data & 32'h7;
      8'h02: return data & 32'h77;
      8'h03: return data & 32'hff;
      8'h04, 8'h05, 8'h06, 8'h07: return {{26{data[5]}}, data[5:0]};
      8'h08: return data & 32'hff1f;
      8'h09: return data & 32'h7f;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit volatile(logic [7:0] address);
    return address >= ADDR_TAP1 && address <= ADDR_LEVEL || address == ADDR_PHASE || address == ADDR_FREQ;
  endfunction

  function automatic void lane_reset_model(int n);
    lane_running[n] = 1'b1;
    for (int a = 0; a < 16; a++) begin
      lane_known[n][a] = 1'b0;
      lane_value[n][a] = '0;
    end
    lane_value[n][0] = 32'h4446_0000 | 32'(taps);
    lane_value[n][1] = 32'h3;
    lane_value[n][2] = CDR_GAIN_RESET;
    lane_value[n][3] = 32'h66;
    lane_value[n][8] = 32'h1006;
    lane_value[n][11] = 32'h0;
    foreach (lane_known[n][a])
      lane_known[n][a] = a == 0 || a == 1 || a == 2 || a == 3 || a == 8 || a == 11;
  endfunction

  // pending lessons: read data that the model did not know
  int learn_lane [$];
  int learn_address [$];
  int learn_index [$];

  // one access of the model, returning whether it failed
  function automatic bit model_access(int target, bit write, logic [15:0] address, logic [31:0] data,
                                      output logic [31:0] rdata, output logic [31:0] rmask, input int index);
    logic [7:0] lane_address;
    rdata = '0;
    rmask = '1;
    if (target == TARGET_TOP) begin
      if (write) begin
        case (address)
          HIST_CONTROL: begin
            hist_control_value = data & 32'h17;
            return 1'b0;
          end
          HIST_COMMAND: return 1'b0;
          LANE_TIMEOUT: begin
            lane_timeout_value = lane_timeout_value & ~data[7:0];
            return 1'b0;
          end
          default: return 1'b1;
        endcase
      end
      if (address >= HIST_BASE && address < HIST_BASE + 16'h1000) begin
        rmask = '0;
        return 1'b0;
      end
      case (address)
        TOP_ID: rdata = 32'h4446_0008;
        HIST_CONTROL: rdata = hist_control_value;
        HIST_COMMAND: rdata = '0;
        HIST_STATUS: begin
          rdata = hist_status_value;
          if (!hist_status_known)
            rmask = '0;
        end
        16'h0004, 16'h0005, 16'h0006, 16'h0007: rdata = bist_fail_value[address - BIST_FAIL0];
        LANE_TIMEOUT: rdata = {24'b0, lane_timeout_value};
        LANE_RESET: rdata = {24'b0, ~rst_lane_n};
        default: return 1'b1;
      endcase
      return 1'b0;
    end

    lane_address = address[7:0];
    if (!lane_up[target]) begin
      if (lane_timing_out[target])
        lane_timeout_value[target] = 1'b1;
      return 1'b1;
    end
    if (write) begin
      if (!lane_writable(lane_address))
        return 1'b1;
      lane_value[target][lane_address] = lane_stored(lane_address, data);
      lane_known[target][lane_address] = 1'b1;
      // a sweep moves EYE_POINT, and the loop and adaptation move the taps, level, code and freq
      if (lane_address == ADDR_CONTROL && data[2])
        lane_known[target][ADDR_EYE_POINT] = 1'b0;
      if (lane_address == ADDR_CONTROL)
        lane_running[target] = data[0] || data[1];
      return 1'b0;
    end
    if (!lane_register(lane_address))
      return 1'b1;
    rdata = lane_value[target][lane_address];
    if (lane_running[target] && volatile(lane_address))
      lane_known[target][lane_address] = 1'b0;
    if (!lane_known[target][lane_address]) begin
      rmask = '0;
      if (lane_address == ADDR_EYE_POINT || lane_running[target] && volatile(lane_address))
        return 1'b0;
      learn_lane.push_back(target);
      learn_address.push_back(int'(lane_address));
      learn_index.push_back(index);
    end
    return 1'b0;
  endfunction

  // expected response of one packet, with the bits that are checked in each word
  function automatic void model_packet(logic [31:0] words [$], bit lasts [$],
                                       output logic [31:0] expected [$], output logic [31:0] mask [$]);
    int opcode;
    int target;
    int count;
    logic [15:0] address;
    int failed;
    bit format;
    logic [31:0] rdata;
    logic [31:0] rmask;
    bit failure;
    int data_words;
    expected.delete();
    mask.delete();
    learn_lane.delete();
    learn_address.delete();
    learn_index.delete();
    opcode = int'(words[0][31:28]);
    target = int'(words[0][27:24]);
    count = int'(words[0][23:16]);
    address = words[0][15:0];
    expected.push_back(words[0]);
    mask.push_back('1);
    failed = 0;
    format = 1'b0;
    data_words = words.size() - 1;

    if (opcode > OPCODE_READ || (target > TARGET_ALL && target != TARGET_TOP))
      format = 1'b1;
    else if (opcode != OPCODE_NOOP && count == 0)
      format = 1'b1;
    else if (opcode == OPCODE_READ && target == TARGET_ALL)
      format = 1'b1;
    else if (opcode != OPCODE_WRITE && !lasts[0])
      format = 1'b1;
    else if (opcode == OPCODE_READ) begin
      for (int i = 0; i < count; i++) begin
        failure = model_access(target, 1'b0, address + 16'(i), 32'h0, rdata, rmask, expected.size());
        if (failure) begin
          failed++;
          rdata = '0;
          rmask = '1;
        end
        expected.push_back(rdata);
        mask.push_back(rmask);
      end
    end else if (opcode == OPCODE_WRITE) begin
      for (int i = 0; i < count && i < data_words; i++) begin
        // a word that carries a misplaced last may or may not be carried out
        if ((lasts[i + 1] && i + 1 < count) || (!lasts[i + 1] && i + 1 == count)) begin
          format = 1'b1;
          if (target < TARGET_ALL && int'(address[7:0]) + i < 16)
            lane_known[target][int'(address[7:0]) + i] = 1'b0;
          break;
        end
        if (target == TARGET_ALL) begin
          for (int n = 0; n < LANES; n++)
            if (model_access(n, 1'b1, address + 16'(i), words[i + 1], rdata, rmask, 0))
              failed++;
        end else if (model_access(target, 1'b1, address + 16'(i), words[i + 1], rdata, rmask, 0))
          failed++;
      end
      if (lasts[0])
        format = 1'b1;
    end
    if (format) begin
      expected = '{words[0]};
      mask = '{32'hffff_ffff};
      learn_lane.delete();
      learn_address.delete();
      learn_index.delete();
    end
    expected.push_back({16'b0, 8'(failed > 255 ? 255 : failed), 6'b0, format, failed > 0});
    mask.push_back(format ? ~32'h0000_ff01 : '1);
  endfunction

  task automatic compare_response(logic [31:0] response [$], logic [31:0] expected [$], logic [31:0] mask [$],
                                  string what);
    if (response.size() != expected.size()) begin
      fail($sformatf("%s: %0d response words, expected %0d", what, response.size(), expected.size()));
      foreach (response[i])
        $display("note:   word %0d %08h", i, response[i]);
      return;
    end
    foreach (response[i])
      if ((response[i] & mask[i]) != (expected[i] & mask[i]))
        fail($sformatf("%s: response word %0d is %08h, expected %08h", what, i, response[i], expected[i]));
  endtask

  // sends a packet and checks its response against the model
  task automatic exchange(logic [31:0] words [$], bit lasts [$], output logic [31:0] response [$],
                          input string what = "packet");
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    model_packet(words, lasts, expected, mask);
    send_packet(words, lasts);
    receive_response(response, 3000);
    compare_response(response, expected, mask, $sformatf("%s %08h", what, words[0]));
    if (response.size() == expected.size())
      foreach (learn_lane[i]) begin
        lane_value[learn_lane[i]][learn_address[i]] = response[learn_index[i]];
        lane_known[learn_lane[i]][learn_address[i]] = 1'b1;
      end
  endtask

  task automatic write_packet(int target, int address, logic [31:0] values [$]);
    logic [31:0] words [$];
    bit lasts [$];
    logic [31:0] response [$];
    words = '{header(OPCODE_WRITE, target, values.size(), address)};
    lasts = '{1'b0};
    foreach (values[i]) begin
      words.push_back(values[i]);
      lasts.push_back(i == values.size() - 1);
    end
    exchange(words, lasts, response, "write");
  endtask

  task automatic read_packet(int target, int address, int count, output logic [31:0] response [$]);
    exchange('{header(OPCODE_READ, target, count, address)}, '{1'b1}, response, "read");
  endtask

  task automatic write_one(int target, int address, logic [31:0] value);
    write_packet(target, address, '{value});
  endtask

  task automatic read_one(int target, int address, output logic [31:0] value);
    logic [31:0] response [$];
    read_packet(target, address, 1, response);
    value = response.size() == 3 ? response[1] : 32'hdead_beef;
  endtask

  task automatic noop();
    logic [31:0] response [$];
    exchange('{header(OPCODE_NOOP, 0, 0, 0)}, '{1'b1}, response, "no-op");
  endtask

  task automatic wait_lane_reported(int n);
    logic [31:0] words [$];
    for (int poll = 0; poll < 20; poll++) begin
      send_packet('{header(OPCODE_READ, TARGET_TOP, 1, LANE_RESET)}, '{1'b1});
      receive_response(words, 400);
      if (words.size() == 3 && words[1][n] == 1'b0)
        return;
    end
    fail($sformatf("LANE_RESET bit %0d stays set", n));
  endtask

  // the opening no-op after a core reset is discarded and gets no response
  // A word with last that went in after the reset may already have ended the
  // discard, and the no-op is then an ordinary packet.
  task automatic open_stream();
    if (discard_pending) begin
      send_packet('{header(OPCODE_NOOP, 0, 0, 0)}, '{1'b1});
      expect_silence(40);
    end else
      noop();
  endtask

  task automatic start_all();
    rst_lane_n = '0;
    rst_core_n = 1'b0;
    set_faults(1'b0);
    #20;
    rst_core_n = 1'b1;
    #3.3;
    rst_lane_n = '1;
    for (int n = 0; n < LANES; n++)
      lane_reset_model(n);
    core_cycles(12);
    open_stream();
    read_taps_count();
    for (int n = 0; n < LANES; n++)
      lane_reset_model(n);
  endtask

  task automatic read_taps_count();
    logic [31:0] value;
    logic [31:0] words [$];
    send_packet('{header(OPCODE_READ, 0, 1, 0)}, '{1'b1});
    receive_response(words, 2000);
    if (words.size() != 3 || words[1][31:16] != 16'h4446 || words[1][3:0] < 1 || words[1][3:0] > 3)
      fail("lane 0 ID not read");
    else
      taps = int'(words[1][3:0]);
  endtask

  // learns every lane register once, with every lane frozen
  task automatic freeze_and_learn();
    logic [31:0] response [$];
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    lane_cycles(20);
    for (int n = 0; n < LANES; n++) begin
      for (int a = 0; a < 12; a++)
        lane_known[n][a] = lane_known[n][a] && a != 4 && a != 5 && a != 6 && a != 7 && a != 9 && a != 10;
      read_packet(n, 0, 12, response);
    end
  endtask

  // every lane frozen at zero taps and level 16
  task automatic zero_taps();
    if (taps == 3)
      write_packet(TARGET_ALL, ADDR_TAP1, '{32'h0, 32'h0, 32'h0, 32'h10});
    else begin
      write_packet(TARGET_ALL, ADDR_TAP1, '{32'h0, 32'h0});
      write_one(TARGET_ALL, ADDR_LEVEL, 32'h10);
    end
  endtask

  // histogram
  int unsigned hist_read [4096];

  task automatic read_histogram(int first, int count);
    logic [31:0] response [$];
    int done;
    int chunk;
    done = 0;
    while (done < count) begin
      chunk = count - done > 255 ? 255 : count - done;
      read_packet(TARGET_TOP, int'(HIST_BASE) + first + done, chunk, response);
      if (response.size() == chunk + 2)
        for (int i = 0; i < chunk; i++)
          hist_read[first + done + i] = response[1 + i];
      done += chunk;
    end
  endtask

  task automatic wait_hist_idle(int limit);
    logic [31:0] value;
    hist_status_known = 1'b0;
    for (int poll = 0; poll < limit; poll++) begin
      read_one(TARGET_TOP, HIST_STATUS, value);
      if (value[1:0] == 2'b00) begin
        hist_status_value = value;
        hist_status_known = 1'b1;
        return;
      end
      core_cycles(20);
    end
    fail("clear or BIST never ended");
  endtask

  // checks a histogram filled by one lane's alternating words: each point holds a
  // whole number of dwells, zero inside the open eye, and the sweep order leaves
  // every point visited once more than, or as often as, the points after it
  task automatic check_sweep(int amplitude, int dwell, int points, output int visited);
    int unit;
    int offset;
    int passes;
    int previous;
    bit open_eye;
    unit = 12 << dwell;
    previous = -1;
    visited = 0;
    for (int c = 0; c < points; c++) begin
      offset = c % 64 - 32;
      open_eye = offset > -amplitude && offset <= amplitude;
      if (open_eye) begin
        if (hist_read[c] != 0)
          fail($sformatf("histogram %0d reads %0d inside the open eye", c, hist_read[c]));
        continue;
      end
      if (hist_read[c] % unit != 0) begin
        fail($sformatf("histogram %0d reads %0d, not a multiple of %0d", c, hist_read[c], unit));
        continue;
      end
      passes = int'(hist_read[c] / unit);
      if (previous >= 0 && (passes > previous || passes < previous - 1))
        fail($sformatf("histogram %0d holds %0d dwells after a point with %0d", c, passes, previous));
      if (previous >= 0 && passes < previous && visited == 0)
        visited = c;
      previous = passes;
    end
  endtask


  // sustained traffic on all lanes, the histogram accumulating lane 0
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] response [$];
    logic [31:0] level_value;
    logic [31:0] tap_value;
    int expected_tap;
    int fraction;
    real mean;
    int round;
    real least;
    real figure;
    longint cycles;
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_SKEW;
      ppm_setting[n] = 8.0 + 4.0 * n * (n % 2 == 0 ? 1.0 : -1.0);
      noise_setting[n] = 1.0;
      origin_setting[n] = 16.0 * n - 40.0;
    end
    start_all();
    for (int n = 0; n < LANES; n++)
      phase_free_setting[n] = 1'b0;
    watch_drops = 1'b1;
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_1002);

    // the SRAMs power up with any content, so the histogram is cleared first
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    wait_hist_idle(50);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h10);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h7);
    round = 0;
    while (lane_edge[0] < 10500) begin
      if (lane_edge[0] > 6000)
        for (int n = 0; n < LANES; n++)
          check_setting[n] = 1;
      phase_watch = lane_edge[0] > 6500;
      output_mode = (round / 8) % 2 == 0 ? 1 : 2;
      send_packet('{header(OPCODE_READ, round % 8, 2, ADDR_PHASE)}, '{1'b1});
      receive_response(response, 2000);
      send_packet('{header(OPCODE_READ, TARGET_TOP, 16, int'(HIST_BASE) + 16 * (round % 64))}, '{1'b1});
      receive_response(response, 2000);
      round++;
      core_cycles(30);
    end
    output_mode = 1;
    least = 24.0;
    for (int n = 0; n < LANES; n++) begin
      cycles = lane_edge[n] - first_valid_edge[n] + 1;
      figure = first_valid_edge[n] < 0 ? 0.0 : 24.0 * real'(valid_edges[n]) / real'(cycles);
      if (figure < least)
        least = figure;
      $display("note: lane %0d: %0.3f symbols a cycle, %0d words checked after lock, %0d wrong",
               n, figure, checked_words[n], wrong_words[n]);
      if (checked_words[n] < 4000 || wrong_words[n] != 0)
        fail($sformatf("lane %0d: %0d of %0d decision words wrong after lock", n, wrong_words[n], checked_words[n]));
    end
    $display("FIGURE symbols_per_cycle %0.3f", least);

    // finding 1 on every lane: the lock point where h(1) = h(-1), and the adapted level and h1
    phase_watch = 1'b0;
    fraction = int'($floor(lane[0].channel.lock_point + 0.5));
    for (int n = 0; n < LANES; n++) begin
      mean = phase_error_sum[n] / real'(phase_error_count[n]);
      read_raw(n, ADDR_LEVEL, level_value);
      read_raw(n, ADDR_TAP1, tap_value);
      $display("note: lane %0d locks %0.2f codes from the point, level %0d, h1 %0d", n, mean,
               int'(level_value), int'(tap_value));
      if (mean > 3.0 || mean < -3.0)
        fail($sformatf("lane %0d locks %0.2f codes from the point where h(1) = h(-1)", n, mean));
      for (int cursor = 0; cursor < 2; cursor++) begin
        expected_tap = int'($floor(lane[0].channel.skew_pulse[(cursor + 2) * 128 + fraction] + 0.5));
        if (int'(cursor == 0 ? level_value : tap_value) - expected_tap > 3 ||
            expected_tap - int'(cursor == 0 ? level_value : tap_value) > 3)
          fail($sformatf("lane %0d adapted %s to %0d, the pulse gives %0d", n, cursor == 0 ? "L" : "h1",
                         int'(cursor == 0 ? level_value : tap_value), expected_tap));
      end
    end

    // histogram of lane 0 stays within what the dwells can hold
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h3);
    lane_cycles(200);
    read_histogram(0, 256);
    for (int c = 0; c < 256; c++)
      if (hist_read[c] > 24 * 4 * 4)
        fail($sformatf("histogram %0d reads %0d", c, hist_read[c]));
  endtask

  // every packet kind, format errors, and core resets inside packets
  task automatic test_packets();
    logic [31:0] response [$];
    logic [31:0] value;
    logic [31:0] old_values [4];
    logic [31:0] new_values [4];
    logic [31:0] words [$];
    bit lasts [$];
    bit sent;
    int waited;
    start_all();
    freeze_and_learn();

    // ordinary packets
    noop();
    read_packet(TARGET_TOP, 0, 10, response);
    write_one(TARGET_TOP, HIST_CONTROL, 32'hffff_ffff);
    read_packet(TARGET_TOP, HIST_CONTROL, 1, response);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h0);
    for (int n = 0; n < LANES; n++) begin
      write_packet(n, ADDR_CDR_GAIN, '{32'h10 + 32'(n), 32'h20 + 32'(n), 32'(n - 5), 32'(9 - n)});
      read_packet(n, ADDR_ID, 12, response);
    end
    write_packet(TARGET_ALL, ADDR_LEVEL, '{32'h13, 32'h0000_0302});
    for (int n = 0; n < LANES; n++)
      read_packet(n, ADDR_LEVEL, 2, response);
    read_packet(2, 16'h0104, 2, response);
    write_packet(3, 16'h7f09, '{32'h55});
    read_packet(3, ADDR_PHASE, 1, response);
    write_packet(1, ADDR_ID, '{32'h1});
    write_packet(1, 8'h0a, '{32'h1, 32'h2, 32'h3});
    read_packet(4, 8'h0c, 3, response);
    read_packet(4, 8'hfe, 4, response);
    write_packet(TARGET_ALL, 8'h0b, '{32'h1});
    write_packet(TARGET_TOP, TOP_ID, '{32'h1});
    write_packet(TARGET_TOP, HIST_STATUS, '{32'h1});
    write_packet(TARGET_TOP, LANE_RESET, '{32'h1});
    write_packet(TARGET_TOP, HIST_BASE + 16'h10, '{32'h1});
    read_packet(TARGET_TOP, 16'h000a, 2, response);
    read_packet(TARGET_TOP, 16'h0fff, 2, response);
    read_packet(TARGET_TOP, 16'h2000, 1, response);
    read_packet(6, 0, 255, response);

    // format errors, each followed by an ordinary packet
    exchange('{header(3, 0, 1, 0)}, '{1'b1}, response, "opcode 3");
    exchange('{header(15, 2, 1, 0), 32'h5}, '{1'b0, 1'b1}, response, "opcode 15");
    exchange('{header(OPCODE_READ, 9, 1, 0)}, '{1'b1}, response, "target 9");
    exchange('{header(OPCODE_WRITE, 14, 1, 0), 32'h5}, '{1'b0, 1'b1}, response, "target 14");
    exchange('{header(OPCODE_READ, 1, 0, 0)}, '{1'b1}, response, "read count 0");
    exchange('{header(OPCODE_WRITE, 1, 0, 2)}, '{1'b1}, response, "write count 0");
    exchange('{header(OPCODE_READ, TARGET_ALL, 1, 2)}, '{1'b1}, response, "broadcast read");
    exchange('{header(OPCODE_NOOP, 0, 0, 0), header(OPCODE_WRITE, 2, 1, 2), 32'h33}, '{1'b0, 1'b0, 1'b1},
             response, "no-op without last");
    exchange('{header(OPCODE_READ, 2, 1, 2), header(OPCODE_WRITE, 2, 1, 2), 32'h33}, '{1'b0, 1'b0, 1'b1},
             response, "read without last");
    exchange('{header(OPCODE_WRITE, 2, 3, 2), 32'h31, 32'h32}, '{1'b0, 1'b0, 1'b1}, response, "short write");
    exchange('{header(OPCODE_WRITE, 2, 2, 2), 32'h34, 32'h35, header(OPCODE_WRITE, 2, 1, 2), 32'h36},
             '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1}, response, "long write");
    exchange('{header(OPCODE_WRITE, 2, 1, 2)}, '{1'b1}, response, "write without data");
    read_packet(2, ADDR_CDR_GAIN, 4, response);
    for (int n = 0; n < LANES; n++)
      read_packet(n, ADDR_ID, 12, response);
    read_packet(TARGET_TOP, 0, 10, response);

    // core reset after each word of a four-word write; data words look like headers
    new_values = '{32'h1301_0004, 32'h1301_0005, 32'h1301_0007, 32'h1301_0008};
    old_values = '{32'h11, 32'h22, 32'h3d, 32'h3c};
    for (int position = 1; position <= 5; position++) begin
      write_packet(2, ADDR_CDR_GAIN, '{old_values[0], old_values[1], old_values[2], old_values[3]});
      words = '{header(OPCODE_WRITE, 2, 4, ADDR_CDR_GAIN), new_values[0], new_values[1], new_values[2], new_values[3]};
      lasts = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      for (int i = 0; i < position; i++)
        send_word(words[i], lasts[i], sent);
      waited = 0;
      core_cycles(2);
      while (!mgmt_in_ready && waited < 200) begin
        core_cycle();
        waited++;
      end
      if (position == 5)
        core_cycles(20);
      rst_core_n = 1'b0;
      #4.1;
      rst_core_n = 1'b1;
      core_cycles(3);
      output_words.delete();
      for (int i = position; i < 5; i++)
        send_word(words[i], lasts[i], sent);
      if (position < 5)
        noop();
      else
        open_stream();
      for (int i = 0; i < 4; i++)
        if (i < position - 1) begin
          lane_value[2][2 + i] = lane_stored(8'(2 + i), new_values[i]);
        end else
          lane_value[2][2 + i] = lane_stored(8'(2 + i), old_values[i]);
      read_packet(2, ADDR_CDR_GAIN, 4, response);
      read_packet(3, ADDR_ID, 12, response);
      read_packet(TARGET_TOP, HIST_CONTROL, 1, response);
    end

    // core reset after each word of a four-word read response
    for (int position = 0; position <= 5; position++) begin
      output_mode = 3;
      output_allowance = position;
      send_word(header(OPCODE_READ, 2, 4, ADDR_CDR_GAIN), 1'b1, sent);
      waited = 0;
      while (output_words.size() < position && waited < 400) begin
        core_cycle();
        waited++;
      end
      core_cycles(30);
      rst_core_n = 1'b0;
      #4.1;
      rst_core_n = 1'b1;
      output_mode = 1;
      core_cycles(3);
      output_words.delete();
      open_stream();
      read_packet(2, ADDR_CDR_GAIN, 4, response);
      read_packet(5, ADDR_ID, 12, response);
    end
  endtask

  // every lane's data path: LMS on a known pulse, then the serial recurrence
  // and the loop filter word by word on random samples, under three tap sets
  task automatic write_coefficients(int n, int h1, int h2, int level);
    if (taps == 3)
      write_packet(n, ADDR_TAP1, '{32'(h1), 32'(h2), 32'h0, 32'(level)});
    else begin
      write_packet(n, ADDR_TAP1, '{32'(h1), 32'(h2)});
      write_one(n, ADDR_LEVEL, 32'(level));
    end
  endtask

  // Sample word to phase code on every lane (Equalizer arithmetic, Pipeline).
  // After words of +20 with zero taps and level 16, the marked word gives
  // P = 44, so kp = 7 steps the code up once. The model follows the loop
  // throughout, and with ki = 0 freq ends at a value that it checks.
  task automatic measure_latency(logic [143:0] quiet);
    logic [143:0] pulse;
    logic [31:0] value;
    logic [6:0] code_before [LANES];
    longint capture [LANES];
    int values [4] = '{8, 20, -8, -20};
    int latency;
    int first;
    int worst;
    int waited;
    bit pending;
    for (int i = 0; i < 24; i++)
      pulse[6*i +: 6] = 6'(values[i % 4]);
    zero_taps();
    write_one(TARGET_ALL, ADDR_CDR_GAIN, 32'h07);
    write_one(TARGET_ALL, ADDR_PHASE, 32'h0);
    for (int n = 0; n < LANES; n++) begin
      idle_setting[n] = quiet;
      model_start(n, 0, 0, 16);
      model_kp[n] = 7;
      model_ki[n] = 0;
      model_freq[n] = 0;
      model_code[n] = 0;
      model_loop_on[n] = 1'b1;
      model_lms_on[n] = 1'b0;
      model_first[n] = -1;
      check_setting[n] = 3;
    end
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h1);
    lane_cycles(30);

    first = -1;
    worst = 0;
    for (int trial = 0; trial < 3; trial++) begin
      for (int n = 0; n < LANES; n++) begin
        code_before[n] = seen_code[n];
        capture[n] = marked_edge[n];
        mark_word[n] = pulse;
        mark_request[n] = 1'b1;
      end
      waited = 0;
      do begin
        lane_cycles(1);
        waited++;
        pending = 1'b0;
        for (int n = 0; n < LANES; n++)
          pending |= marked_edge[n] == capture[n];
      end while (pending && waited < 10);
      lane_cycles(3 * latency_cycles());

      for (int n = 0; n < LANES; n++) begin
        if (marked_edge[n] == capture[n]) begin
          fail($sformatf("lane %0d sent no marked word", n));
          continue;
        end
        capture[n] = marked_edge[n];
        if (code_change_edge[n] <= capture[n]) begin
          fail($sformatf("phy%0d_phase did not move after the word captured at lane edge %0d", n, capture[n]));
          continue;
        end
        if (seen_code[n] != 7'(code_before[n] + 1))
          fail($sformatf("phy%0d_phase went from %0d to %0d, expected one step up", n, code_before[n], seen_code[n]));
        latency = int'(code_change_edge[n] - capture[n]);
        if (latency != latency_cycles())
          fail($sformatf("lane %0d: the word captured at lane edge %0d first moves phy%0d_phase at lane edge %0d, %0d cycles, not %0d",
                         n, capture[n], n, code_change_edge[n], latency, latency_cycles()));
        if (first < 0)
          first = latency;
        else if (latency != first)
          fail($sformatf("lane %0d: latency %0d differs from the first measurement %0d", n, latency, first));
        if (latency > worst)
          worst = latency;
      end
      lane_cycles(20);
    end
    $display("FIGURE cdr_latency_cycles %0d", worst);

    for (int n = 0; n < LANES; n++)
      check_setting[n] = 0;
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    for (int n = 0; n < LANES; n++) begin
      read_raw(n, ADDR_FREQ, value);
      if (int'(value) != model_freq[n])
        fail($sformatf("lane %0d FREQ reads %0d after the marked words, the model gives %0d", n, int'(value),
                       model_freq[n]));
    end
  endtask

  task automatic test_datapath();
    logic [31:0] response [$];
    logic [31:0] value;
    logic [143:0] quiet;
    int h1 [3][LANES] = '{'{-9, 7, -5, 11, -13, 4, 9, -2}, '{6, -10, 13, -3, 5, -14, 2, 10},
                          '{-15, 3, 8, -6, 12, -1, -11, 14}};
    int h2 [3][LANES] = '{'{3, -4, 2, -1, 4, -3, 1, -2}, '{-2, 1, -4, 3, -1, 2, 4, -3},
                          '{4, -1, -3, 2, -4, 3, -2, 1}};
    int level [3] = '{16, 11, 14};
    int cursors [4] = '{10, 5, 0, 16};
    for (int i = 0; i < 24; i++)
      quiet[6*i +: 6] = 6'(20);

    // constant decisions keep the loop at freq 0 from the reset
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_DIRECT;
      idle_setting[n] = quiet;
    end
    start_all();
    freeze_and_learn();
    measure_latency(quiet);

    // freq keeps what the marked words left, and the model goes on from there
    for (int n = 0; n < LANES; n++) begin
      model_kp[n] = (n + 1) % 8;
      model_ki[n] = 3 + n % 5;
      model_tap_step[n] = 11 + n % 2;
      model_level_step[n] = 11;
      write_packet(n, ADDR_CDR_GAIN, '{32'(model_ki[n] << 4 | model_kp[n]),
                                       32'(model_level_step[n] << 4 | model_tap_step[n])});
      write_one(n, ADDR_PHASE, 32'(16 * n + 5));
      model_code[n] = 16 * n + 5;
    end

    // three tap sets on random words, the first with the loop and the others with LMS
    for (int set = 0; set < 3; set++) begin
      for (int n = 0; n < LANES; n++) begin
        idle_setting[n] = quiet;
        write_coefficients(n, h1[set][n], h2[set][n], level[set]);
      end
      lane_cycles(10);
      for (int n = 0; n < LANES; n++)
        idle_setting[n] = balanced(h1[set][n], h2[set][n]);
      lane_cycles(20);
      for (int n = 0; n < LANES; n++) begin
        model_start(n, h1[set][n], h2[set][n], level[set]);
        model_loop_on[n] = set == 0;
        model_lms_on[n] = set != 0;
        model_first[n] = -1;
        check_setting[n] = 3;
      end
      write_one(TARGET_ALL, ADDR_CONTROL, set == 0 ? 32'h1 : 32'h2);
      lane_cycles(20);
      for (int n = 0; n < LANES; n++)
        random_setting[n] = 1'b1;
      lane_cycles(set == 0 ? 800 : 400);
      for (int n = 0; n < LANES; n++)
        random_setting[n] = 1'b0;
      lane_cycles(20);
      for (int n = 0; n < LANES; n++)
        check_setting[n] = 0;
      write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);

      // balanced words hold freq, so it reads as the model has it
      if (set == 0)
        for (int n = 0; n < LANES; n++) begin
          read_raw(n, ADDR_FREQ, value);
          if (int'(value) != model_freq[n])
            fail($sformatf("lane %0d FREQ reads %0d, the model gives %0d", n, int'(value), model_freq[n]));
        end
    end
    for (int n = 0; n < LANES; n++) begin
      $display("note: lane %0d: %0d words against the model, %0d wrong, %0d phy_phase misses",
               n, model_words[n], wrong_words[n], loop_misses[n]);
      if (wrong_words[n] != 0 || loop_misses[n] != 0 || model_words[n] < 1300)
        fail($sformatf("lane %0d: %0d of %0d decision words wrong", n, wrong_words[n], model_words[n]));
    end

    // LMS alone from zero taps, on the pulse with cursors 16, 10 and 5 sampled on its corners
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_EYE;
      noise_setting[n] = 1.0;
    end
    zero_taps();
    write_one(TARGET_ALL, ADDR_LMS_STEP, 32'h66);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h2);
    write_one(TARGET_ALL, ADDR_PHASE, 32'h0);
    lane_cycles(4000);
    for (int n = 0; n < LANES; n++) begin
      read_packet(n, ADDR_TAP1, 4, response);
      for (int k = 0; k < 4 && response.size() == 6; k++)
        if ((k != 2 || taps == 3) && (int'(response[1 + k]) > cursors[k] + 1 || int'(response[1 + k]) < cursors[k] - 1))
          fail($sformatf("lane %0d adapted register %02h to %0d, the pulse gives %0d", n, ADDR_TAP1 + k,
                         int'(response[1 + k]), cursors[k]));
    end
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
  endtask

  // a read whose response is returned whole, status included
  task automatic read_words(int target, int address, output logic [31:0] words [$]);
    send_packet('{header(OPCODE_READ, target, 1, address)}, '{1'b1});
    receive_response(words, 2000);
    if (words.size() != 3 || words[0] != header(OPCODE_READ, target, 1, address))
      fail($sformatf("read of %0d:%04h gave %0d words", target, address, words.size()));
  endtask

  // a lane whose clock stops, then whose reset falls, then restarts
  task automatic test_lanedown();
    logic [31:0] response [$];
    logic [31:0] value;
    logic [31:0] expected;
    longint started;
    bit sent;
    int target;
    int timeouts;
    timeouts = 0;
    start_all();
    freeze_and_learn();
    write_one(5, ADDR_EYE_CONFIG, 32'h0000_0201);
    write_one(5, ADDR_CDR_GAIN, 32'h0000_0033);

    // clock stops with the reset high, in the middle of a read
    send_word(header(OPCODE_READ, 5, 3, ADDR_CDR_GAIN), 1'b1, sent);
    started = core_edge;
    core_cycles(1);
    lane_clock_run[5] = 1'b0;
    receive_response(response, 400);
    $display("note: read of a stopped lane answered after %0d core cycles", core_edge - started);
    if (response.size() != 5 || response[4][0] != 1'b1 || response[4][15:8] == 0)
      fail($sformatf("read of a stopped lane: %0d words, status %08h", response.size(),
                     response.size() > 0 ? response[response.size() - 1] : 0));
    else if (core_edge - started > 3 * 64 + 40)
      fail("read of a stopped lane took too long");
    lane_up[5] = 1'b0;
    lane_timing_out[5] = 1'b1;
    lane_timeout_value[5] = 1'b1;
    started = core_edge;
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0302);
    if (core_edge - started > 64 + 40)
      fail("broadcast write with a stopped lane took too long");
    read_one(2, ADDR_EYE_CONFIG, value);
    read_packet(TARGET_TOP, HIST_BASE, 8, response);
    read_one(TARGET_TOP, LANE_TIMEOUT, value);

    // the late acknowledge returns, and lane 5 answers again
    lane_up[5] = 1'b1;
    lane_timing_out[5] = 1'b0;
    lane_clock_run[5] = 1'b1;
    lane_cycles(20);
    write_one(5, ADDR_CDR_GAIN, 32'h0000_0033);
    write_one(5, ADDR_EYE_CONFIG, 32'h0000_0302);
    write_one(2, ADDR_EYE_CONFIG, 32'h0000_0105);
    write_one(TARGET_TOP, LANE_TIMEOUT, 32'h0000_00ff);

    // second review, case 1: read A of lane 5 times out with its clock paused, read B
    // fails while it stays paused, and read C, around the restart, gets its own data
    for (int trial = 0; trial < 6; trial++) begin
      send_word(header(OPCODE_READ, 5, 1, ADDR_CDR_GAIN), 1'b1, sent);
      core_cycles(trial % 3);
      lane_clock_run[5] = 1'b0;
      receive_response(response, 400);
      if (response.size() != 3)
        fail($sformatf("read A of trial %0d gave %0d words", trial, response.size()));
      else if (response[2] == 0 && response[1] != 32'h33)
        fail($sformatf("read A of lane 5 CDR_GAIN returned %08h", response[1]));
      else if (response[2] != 0 && (response[2] != 32'h0000_0101 || response[1] != 0))
        fail($sformatf("read A of a paused lane: data %08h, status %08h", response[1], response[2]));
      else
        timeouts += response[2] != 0;

      read_words(5, ADDR_LMS_STEP, response);
      if (response.size() == 3 && (response[2] != 32'h0000_0101 || response[1] != 0))
        fail($sformatf("read B of a paused lane: data %08h, status %08h", response[1], response[2]));

      target = trial < 3 ? 5 : 2;
      expected = trial < 3 ? 32'h0000_0302 : 32'h0000_0105;
      send_word(header(OPCODE_READ, target, 1, ADDR_EYE_CONFIG), 1'b1, sent);
      core_cycles(trial);
      lane_clock_run[5] = 1'b1;
      receive_response(response, 400);
      if (response.size() != 3 || response[1] != expected || response[2] != 0)
        fail($sformatf("read C of lane %0d after the restart: %0d words, data %08h, status %08h", target,
                       response.size(), response.size() > 1 ? response[1] : 0, response.size() > 2 ? response[2] : 0));
      lane_cycles(20);
      read_words(TARGET_TOP, LANE_TIMEOUT, response);
      if (response.size() == 3 && response[1] != 32'h0000_0020)
        fail($sformatf("LANE_TIMEOUT reads %08h after trial %0d", response[1], trial));
      write_one(TARGET_TOP, LANE_TIMEOUT, 32'h0000_0020);
    end
    $display("note: read A timed out in %0d of 6 trials", timeouts);
    if (timeouts < 4)
      fail("too few reads timed out with the lane clock paused");
    lane_timeout_value = '0;
    read_packet(5, ADDR_ID, 12, response);
    read_one(TARGET_TOP, LANE_TIMEOUT, value);

    // clock stopped and reset low: accesses fail at once
    lane_clock_run[5] = 1'b0;
    lane_cycles(2);
    rst_lane_n[5] = 1'b0;
    phase_free_setting[5] = 1'b1;
    core_cycles(8);
    lane_up[5] = 1'b0;
    read_one(TARGET_TOP, LANE_RESET, value);
    started = core_edge;
    read_packet(5, ADDR_ID, 4, response);
    if (core_edge - started > 40)
      fail($sformatf("read of a lane in reset took %0d core cycles", core_edge - started));
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0403);
    read_one(2, ADDR_EYE_CONFIG, value);
    read_packet(TARGET_TOP, HIST_BASE + 16'h40, 8, response);
    read_one(TARGET_TOP, LANE_TIMEOUT, value);

    // restart, release, and the first access after
    lane_clock_run[5] = 1'b1;
    lane_cycles(6);
    rst_lane_n[5] = 1'b1;
    lane_reset_model(5);
    lane_up[5] = 1'b1;
    wait_lane_reported(5);
    read_packet(5, ADDR_ID, 12, response);
    read_one(TARGET_TOP, LANE_RESET, value);
    phase_free_setting[5] = 1'b0;
    for (int n = 0; n < LANES; n++)
      read_packet(n, ADDR_ID, 4, response);
  endtask

  // histogram updates, reads, clear, BIST and collisions
  // a read whose data the model does not predict
  task automatic read_raw(int target, int address, output logic [31:0] value);
    logic [31:0] words [$];
    send_packet('{header(OPCODE_READ, target, 1, address)}, '{1'b1});
    receive_response(words, 2000);
    value = 32'hdead_beef;
    if (words.size() != 3 || words[0] != header(OPCODE_READ, target, 1, address) || words[2] != 0)
      fail($sformatf("read of %0d:%04h gave %0d words", target, address, words.size()));
    else
      value = words[1];
  endtask

  function automatic int point_index(logic [31:0] eye_point);
    return int'(eye_point[13:8]) * 64 + int'(eye_point[5:0]);
  endfunction

  // fault kinds: stuck at 1 in SRAM 0, stuck at 0 in SRAM 1, none in SRAM 2, stuck at 1 in SRAM 3
  logic [7:0] fault_words [4] = '{8'h5a, 8'h00, 8'h00, 8'hff};

  task automatic set_faults(bit enable);
    fakeram_fault_pkg::fault_word = fault_words;
    fakeram_fault_pkg::fault_bit = '{7'd17, 7'd127, 7'd0, 7'd64};
    fakeram_fault_pkg::fault_value = '{1'b1, 1'b0, 1'b0, 1'b1};
    fakeram_fault_pkg::fault_enable = '{enable, enable, 1'b0, enable};
  endtask

  // waits for the BIST, checks its results, and reads zeros around each SRAM's
  // first word, the fault words left out
  task automatic bist_results(logic [3:0] failing);
    logic [31:0] response [$];
    int first;
    wait_hist_idle(400);
    if (hist_status_value[2] != 1'b1 || hist_status_value[7:4] != failing)
      fail($sformatf("HIST_STATUS %08h after BIST, expected failures %b", hist_status_value, failing));
    for (int s = 0; s < 4; s++)
      bist_fail_value[s] = failing[s] ? {23'b0, 1'b1, fault_words[s]} : 32'h0;
    read_packet(TARGET_TOP, BIST_FAIL0, 4, response);
    lane_cycles(200);
    for (int s = 0; s < 4; s++) begin
      first = 1024 * s + 4 * (s == 0 ? 1 : 0);
      read_histogram(first, 40);
      for (int c = first; c < first + 40; c++)
        if (hist_read[c] != 0 && !(failing[s] && c / 4 % 256 == int'(fault_words[s]))) begin
          fail($sformatf("histogram %0d reads %0d after BIST", c, hist_read[c]));
          break;
        end
    end
  endtask

  // sweeps with the selected lane accumulating, then checks the counts up to the last point
  task automatic sweep_lane(int selected, int amplitude, int dwell, int cycles, int reads, output int points);
    logic [31:0] response [$];
    logic [31:0] point;
    int visited;
    write_one(TARGET_TOP, HIST_CONTROL, 32'h10 | 32'(selected));
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h4);
    for (int r = 0; r < reads; r++) begin
      read_packet(TARGET_TOP, HIST_BASE, 32, response);
      for (int i = 0; i < 32 && response.size() == 34; i++)
        if (response[1 + i] % (12 << dwell) != 0)
          fail($sformatf("histogram %0d read %0d while sweeping", i, response[1 + i]));
    end
    lane_cycles(cycles);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    lane_cycles(300);
    write_one(TARGET_TOP, HIST_CONTROL, 32'(selected));
    read_raw(selected, ADDR_EYE_POINT, point);
    points = point_index(point) + 8;
    if (points > 4096)
      points = 4096;
    read_histogram(0, points);
    check_sweep(amplitude, dwell, points, visited);
    $display("note: lane %0d swept %0d points, point 0 holds %0d", selected, points - 8, hist_read[0]);
    if (hist_read[0] == 0 || points < 40)
      fail($sformatf("lane %0d: %0d points swept, point 0 holds %0d", selected, points - 8, hist_read[0]));
    if (visited != 0 && visited < points - 8)
      fail($sformatf("lane %0d: point %0d has fewer dwells than the points before it", selected, visited));
  endtask

  task automatic test_hist();
    logic [31:0] response [$];
    logic [31:0] value;
    logic [31:0] point;
    logic [31:0] later;
    int unsigned kept [512];
    int points;
    int unit;
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_DIRECT;
      idle_setting[n] = alternating(8 + 2 * n);
      check_setting[n] = 2;
    end
    start_all();
    freeze_and_learn();
    zero_taps();
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0400);

    // clear, with a second command and a read while it runs
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    read_packet(TARGET_TOP, HIST_BASE + 16'h123, 4, response);
    for (int i = 0; i < 4 && response.size() == 6; i++)
      if (response[1 + i] != 0)
        fail("histogram read during a clear is not 0");
    wait_hist_idle(50);

    // lane 3 selected while every lane sweeps, with reads as it updates
    sweep_lane(3, 14, 0, 1200, 2, points);
    if (points > 512)
      points = 512;
    for (int c = 0; c < points; c++)
      kept[c] = hist_read[c];

    // a lane that is not selected keeps sweeping, and no result of it is kept
    write_one(TARGET_TOP, HIST_CONTROL, 32'h13);
    write_one(5, ADDR_CONTROL, 32'h4);
    lane_cycles(1000);
    read_raw(5, ADDR_EYE_POINT, point);
    if (point[16] != 1'b1 || point_index(point) < 10)
      fail($sformatf("lane 5 stalled while not selected, EYE_POINT %08h", point));
    write_one(5, ADDR_CONTROL, 32'h0);
    lane_cycles(300);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h15);
    lane_cycles(300);
    read_histogram(0, points);
    for (int c = 0; c < points; c++)
      if (hist_read[c] != kept[c]) begin
        fail($sformatf("histogram %0d went from %0d to %0d when lane 5 was selected", c, kept[c], hist_read[c]));
        break;
      end

    // BIST with three faulty SRAMs while the selected lane sweeps; its results are discarded
    set_faults(1'b1);
    write_one(5, ADDR_CONTROL, 32'h4);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h2);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h2);
    read_raw(5, ADDR_EYE_POINT, point);
    lane_cycles(800);
    read_raw(5, ADDR_EYE_POINT, later);
    if (point_index(later) - point_index(point) < 10)
      fail($sformatf("lane 5 stalled during BIST, EYE_POINT %08h then %08h", point, later));
    write_one(5, ADDR_CONTROL, 32'h0);
    read_raw(TARGET_TOP, HIST_STATUS, value);
    if (value[1] != 1'b1)
      fail($sformatf("HIST_STATUS %08h, BIST ended before the sweep was stopped", value));
    bist_results(4'b1011);

    // a clean BIST clears the failures
    set_faults(1'b0);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h2);
    bist_results(4'b0000);

    // every lane sweeps into its second phase while accumulate is 0, and nothing is kept
    write_one(TARGET_TOP, HIST_CONTROL, 32'h0000_0004);
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0000);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h4);
    lane_cycles(1100);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    lane_cycles(100);
    for (int n = 0; n < LANES; n++) begin
      read_raw(n, ADDR_EYE_POINT, point);
      if (point[16] != 1'b0 || point_index(point) < 66)
        fail($sformatf("lane %0d stopped its sweep at EYE_POINT %08h", n, point));
    end
    read_histogram(0, 40);
    for (int c = 0; c < 40; c++)
      kept[c] = hist_read[c];
    for (int c = 0; c < 40; c++)
      if (kept[c] != 0)
        fail($sformatf("histogram %0d reads %0d with accumulate 0", c, kept[c]));

    // each lane in turn adds its own counts, which show its amplitude
    for (int n = 0; n < LANES; n++) begin
      write_one(TARGET_TOP, HIST_CONTROL, 32'h10 | 32'(n));
      write_one(n, ADDR_CONTROL, 32'h4);
      lane_cycles(16 * (30 - 2 * n));
      write_one(n, ADDR_CONTROL, 32'h0);
      lane_cycles(100);
      read_raw(n, ADDR_EYE_POINT, point);
      points = 28 - 2 * n;
      read_histogram(0, points);
      if (point_index(point) < points)
        fail($sformatf("lane %0d swept only to EYE_POINT %08h", n, point));
      for (int c = 0; c < points; c++) begin
        unit = (c % 64 - 32 > -(8 + 2 * n) && c % 64 - 32 <= 8 + 2 * n) ? 0 : 12;
        if (hist_read[c] - kept[c] != unit && !(c == point_index(point) && hist_read[c] == kept[c]))
          fail($sformatf("lane %0d added %0d at point %0d, expected %0d", n, hist_read[c] - kept[c], c, unit));
        kept[c] = hist_read[c];
      end
    end

    // lane 0 sweeps alone into its 34th phase, so that updates reach the third SRAM
    write_one(TARGET_TOP, HIST_CONTROL, 32'h10);
    write_one(0, ADDR_CONTROL, 32'h4);
    lane_clock_run = 8'h01;
    for (int poll = 0; poll < 30; poll++) begin
      lane_cycles(3000);
      read_raw(0, ADDR_EYE_POINT, point);
      if (point_index(point) >= 33 * 64 + 16)
        break;
    end
    write_one(0, ADDR_CONTROL, 32'h0);
    lane_clock_run = '1;
    lane_cycles(100);
    $display("note: lane 0 swept alone to EYE_POINT %08h", point);
    for (int row = 16; row < 64 && row <= int'(point[13:8]); row += 16) begin
      read_histogram(64 * row, 16);
      for (int c = 64 * row; c < 64 * row + 16; c++)
        if (hist_read[c] != 12)
          fail($sformatf("histogram %0d reads %0d after one pass of lane 0", c, hist_read[c]));
    end

    // lane 6 with a longer dwell, then again with a clear in mid-sweep
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    wait_hist_idle(50);
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0401);
    sweep_lane(6, 20, 1, 1500, 0, points);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h16);
    write_one(6, ADDR_CONTROL, 32'h4);
    lane_cycles(700);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    lane_cycles(700);
    write_one(6, ADDR_CONTROL, 32'h0);
    lane_cycles(300);
    wait_hist_idle(50);
    read_histogram(0, points);
    for (int c = 0; c < points; c++)
      if (hist_read[c] % 24 != 0 || hist_read[c] > 24 || ((c % 64) - 32 > -20 && (c % 64) - 32 <= 20 && hist_read[c] != 0))
        fail($sformatf("histogram %0d reads %0d after a clear during the sweep", c, hist_read[c]));
    for (int n = 0; n < LANES; n++)
      if (wrong_words[n] != 0)
        fail($sformatf("lane %0d: %0d decision words wrong", n, wrong_words[n]));
  endtask

  // output stalls and histogram back-pressure
  task automatic test_backpressure();
    logic [31:0] response [$];
    logic [31:0] point;
    int points;
    logic [31:0] words [$];
    bit lasts [$];
    int visited;
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_DIRECT;
      idle_setting[n] = alternating(10 + n);
      check_setting[n] = 2;
    end
    start_all();
    freeze_and_learn();
    zero_taps();
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0400);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    wait_hist_idle(50);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h11);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h4);

    // random output stalls while the histogram is read and lanes are written
    output_mode = 2;
    for (int round = 0; round < 4; round++) begin
      read_packet(TARGET_TOP, HIST_BASE + 16'(200 * round), 200, response);
      write_packet(round % 8, ADDR_CDR_GAIN, '{32'(round), 32'(round + 1)});
      read_packet(round % 8, ADDR_ID, 4, response);
    end

    // a long stall stops the input
    output_mode = 0;
    fork
      begin
        for (int n = 0; n < LANES; n++)
          read_packet(n, ADDR_CDR_GAIN, 3, response);
      end
      begin
        core_cycles(500);
        output_mode = 1;
      end
    join
    output_mode = 1;
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    lane_cycles(300);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h1);
    read_raw(1, ADDR_EYE_POINT, point);
    points = point_index(point) + 8;
    if (points > 256)
      points = 256;
    read_histogram(0, points);
    check_sweep(11, 0, points, visited);
    $display("note: lane 1 swept to EYE_POINT %08h under back-pressure, point 0 holds %0d", point, hist_read[0]);
    if (hist_read[0] == 0 || points < 100)
      fail($sformatf("lane 1 swept to EYE_POINT %08h under back-pressure, point 0 holds %0d", point, hist_read[0]));
  endtask

  // finding 5 at the top: every register away from its reset value, each reset
  // alone, and all of them read in the first packets after it
  task automatic lane_values_apart(int n);
    write_packet(n, ADDR_CONTROL, '{32'h4, 32'h15 + 32'(n), 32'h9a - 32'(n), 32'(5 - n), 32'(-9 + n)});
    if (taps == 3)
      write_one(n, ADDR_TAP3, 32'(13 - 2 * n));
    write_packet(n, ADDR_LEVEL, '{32'(20 - n), 32'h0000_2014, 32'h40 + 32'(3 * n)});
  endtask

  task automatic read_all_lanes();
    logic [31:0] response [$];
    for (int n = 0; n < LANES; n++)
      read_packet(n, ADDR_ID, 12, response);
  endtask

  task automatic test_registers();
    logic [31:0] response [$];
    logic [31:0] value;
    bit sent;
    start_all();
    freeze_and_learn();

    // lane registers of every lane, the top's, and a timeout bit
    for (int n = 0; n < LANES; n++) begin
      phase_free_setting[n] = 1'b1;
      lane_values_apart(n);
    end
    write_one(TARGET_TOP, HIST_CONTROL, 32'hffff_fff7);
    lane_clock_run[7] = 1'b0;
    lane_up[7] = 1'b0;
    lane_timing_out[7] = 1'b1;
    read_packet(7, ADDR_CDR_GAIN, 1, response);
    lane_clock_run[7] = 1'b1;
    lane_up[7] = 1'b1;
    lane_timing_out[7] = 1'b0;
    lane_cycles(20);
    read_packet(TARGET_TOP, TOP_ID, 10, response);
    read_all_lanes();

    // core reset alone: the top's registers return to reset, the lanes keep theirs
    rst_core_n = 1'b0;
    #3.7;
    rst_core_n = 1'b1;
    core_cycles(3);
    open_stream();
    hist_control_value = '0;
    lane_timeout_value = '0;
    read_packet(TARGET_TOP, TOP_ID, 10, response);
    read_all_lanes();
    write_one(TARGET_TOP, HIST_CONTROL, 32'h0000_0015);

    // each lane reset alone, two lanes: their registers return to reset, no other changes
    for (int k = 0; k < 2; k++) begin
      rst_lane_n[3 + 3 * k] = 1'b0;
      #(k == 0 ? 0.6 : 7.3);
      rst_lane_n[3 + 3 * k] = 1'b1;
      lane_reset_model(3 + 3 * k);
      wait_lane_reported(3 + 3 * k);
      read_packet(3 + 3 * k, ADDR_ID, 12, response);
      read_all_lanes();
      read_packet(TARGET_TOP, HIST_CONTROL, 1, response);
    end
  endtask

  // each reset alone at the top, in mid-traffic
  task automatic test_resets();
    logic [31:0] response [$];
    logic [31:0] value;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    int unsigned kept [256];
    logic [31:0] write_response [$];
    int failed_words;
    bit sent;
    int n;
    int kind;
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_setting[lane] = PULSE_DIRECT;
      idle_setting[lane] = alternating(12);
      check_setting[lane] = 2;
    end
    start_all();
    freeze_and_learn();
    zero_taps();
    write_one(TARGET_ALL, ADDR_EYE_CONFIG, 32'h0000_0400);
    write_one(TARGET_TOP, HIST_COMMAND, 32'h1);
    wait_hist_idle(50);
    write_one(TARGET_TOP, HIST_CONTROL, 32'h12);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h4);
    lane_cycles(1500);
    write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
    lane_cycles(300);
    read_histogram(0, 256);
    for (int c = 0; c < 256; c++)
      kept[c] = hist_read[c];

    // core reset at every cycle of a lane write, and across reads and broadcast writes
    for (int iteration = 0; iteration < 44; iteration++) begin
      n = iteration % 8;
      kind = iteration < 32 ? 0 : 1 + iteration % 3;
      old_gain = lane_value[n][2];
      new_gain = old_gain ^ 32'h0000_0011;
      fork
        begin
          case (kind)
            0: send_packet('{header(OPCODE_WRITE, n, 1, ADDR_CDR_GAIN), new_gain}, '{1'b0, 1'b1});
            1: send_word(header(OPCODE_READ, n, 3, ADDR_CDR_GAIN), 1'b1, sent);
            2: send_packet('{header(OPCODE_WRITE, TARGET_ALL, 1, ADDR_LMS_STEP), 32'h0000_0021}, '{1'b0, 1'b1});
            default: send_word(header(OPCODE_READ, TARGET_TOP, 40, int'(HIST_BASE)), 1'b1, sent);
          endcase
        end
        begin
          #(kind == 0 ? 0.95 * iteration + 0.4 : 3.1 * (iteration - 32) + 0.7);
          rst_core_n = 1'b0;
          #(iteration % 2 == 0 ? 0.6 : 5.0);
          rst_core_n = 1'b1;
        end
      join
      core_cycles(3);
      output_words.delete();
      open_stream();
      hist_control_value = 32'h0;

      // a write is carried out whole or not at all, and nothing else changes
      if (kind == 0) begin
        read_raw(n, ADDR_CDR_GAIN, value);
        if (value != old_gain && value != new_gain)
          fail($sformatf("lane %0d CDR_GAIN reads %08h after a core reset, was %08h, written %08h",
                         n, value, old_gain, new_gain));
        lane_value[n][2] = value;
      end
      if (kind == 2)
        for (int lane = 0; lane < LANES; lane++)
          lane_known[lane][3] = 1'b0;
      read_packet(n, ADDR_ID, 8, response);
      read_packet((n + 5) % 8, ADDR_CDR_GAIN, 2, response);
      read_packet(TARGET_TOP, HIST_CONTROL, 1, response);
    end
    read_histogram(0, 256);
    for (int c = 0; c < 256; c++)
      if (hist_read[c] != kept[c]) begin
        fail($sformatf("histogram %0d changed from %0d to %0d over core resets", c, kept[c], hist_read[c]));
        break;
      end

    // each lane reset alone, three times in a two-word write to that lane, with reads of others
    for (int iteration = 0; iteration < 24; iteration++) begin
      n = iteration % 8;
      fork
        begin
          send_packet('{header(OPCODE_WRITE, n, 2, ADDR_CDR_GAIN), 32'h0000_0052, 32'h0000_00a9}, '{1'b0, 1'b0, 1'b1});
          receive_response(write_response, 1000);
          send_word(header(OPCODE_READ, (n + 1) % 8, 4, ADDR_ID), 1'b1, sent);
          receive_response(response, 1000);
        end
        begin
          #(6.5 + 4.5 * (iteration / 8) + 0.45 * n);
          rst_lane_n[n] = 1'b0;
          phase_free_setting[n] = 1'b1;
          #(iteration < 16 ? 0.5 : 12.0);
          rst_lane_n[n] = 1'b1;
        end
      join
      lane_reset_model(n);
      wait_lane_reported(n);
      read_raw(n, ADDR_CDR_GAIN, value);
      if (value != CDR_GAIN_RESET && value != 32'h52)
        fail($sformatf("lane %0d CDR_GAIN reads %08h after a lane reset", n, value));
      lane_value[n][2] = value;
      read_raw(n, ADDR_LMS_STEP, value);
      if (value != 32'h66 && value != 32'ha9 || lane_value[n][2] == 32'h52 && value != 32'ha9)
        fail($sformatf("lane %0d LMS_STEP reads %08h after a lane reset, CDR_GAIN %08h", n, value, lane_value[n][2]));
      lane_value[n][3] = value;

      // a failed word leaves its register at reset: the first word, once either failed
      failed_words = write_response.size() == 2 ? int'(write_response[1][15:8]) : -1;
      if (failed_words < 0 || failed_words > 2)
        fail($sformatf("write to lane %0d during its reset answered with %0d words", n, write_response.size()));
      else if (failed_words > 0 && lane_value[n][2] != CDR_GAIN_RESET ||
               failed_words == 2 && lane_value[n][3] != 32'h66)
        fail($sformatf("lane %0d holds CDR_GAIN %08h and LMS_STEP %08h after %0d of its writes failed",
                       n, lane_value[n][2], lane_value[n][3], failed_words));
      read_packet(n, ADDR_ID, 4, response);
      read_packet(n, ADDR_EYE_CONFIG, 1, response);
      read_packet((n + 3) % 8, ADDR_ID, 4, response);
      read_one(TARGET_TOP, LANE_RESET, value);
      phase_free_setting[n] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (wrong_words[lane] != 0)
        fail($sformatf("lane %0d: %0d decision words wrong", lane, wrong_words[lane]));
  endtask

  // clock recovery start-up on every lane, over the management stream
  // A write is presented once its lane cycle has passed on every lane, which
  // is the count of the slowest lane clock, and the write before it is answered.
  function automatic longint acquire_cycle(output int slowest);
    longint least;
    slowest = 0;
    least = lane_edge[0] - acquire_origin[0];
    for (int n = 1; n < LANES; n++)
      if (lane_edge[n] - acquire_origin[n] < least) begin
        least = lane_edge[n] - acquire_origin[n];
        slowest = n;
      end
    return least;
  endfunction

  task automatic write_at(int cycle, string name, logic [7:0] address, logic [31:0] value);
    longint presented;
    int slowest;
    while (acquire_cycle(slowest) < cycle)
      core_cycle();
    presented = acquire_cycle(slowest);
    write_one(TARGET_ALL, address, value);
    $display("note: %s 0x%02h to every lane for lane cycle %0d, presented at %0d, answered at %0d (lane %0d)",
             name, value, cycle, presented, acquire_cycle(slowest), slowest);
  endtask

  task automatic test_acquire();
    real ppm [LANES] = '{100.0, 100.0, -100.0, -100.0, 50.0, 50.0, -50.0, -50.0};
    real start [LANES] = '{88.0, 80.0, 24.0, 104.0, 0.0, 56.0, 112.0, 120.0};
    real noise [LANES] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.5};
    bit reset_values;
    logic [31:0] response [$];
    logic [31:0] value;
    longint lock;
    int slowest;
    bit lanes_out;

    reset_values = $test$plusargs("acquire_reset_values");
    start_all();

    // every lane held in reset while its channel turns to the study pulse
    rst_lane_n = '0;
    for (int n = 0; n < LANES; n++) begin
      pulse_setting[n] = PULSE_STUDY;
      origin_setting[n] = start[n];
      noise_setting[n] = noise[n];
      acquire_ppm[n] = ppm[n];
      $display("note: lane %0d: study pulse, %0.0f ppm, start phase %0.0f, noise %0.2f", n, ppm[n], start[n],
               noise[n]);
    end
    $display("note: study pulse lock point %0.2f codes", lane[0].channel.study_lock_point);
    lane_cycles(8);
    acquire_armed = 1'b1;
    rst_lane_n = '1;
    acquire_watch = 1'b1;
    for (int n = 0; n < LANES; n++)
      lane_reset_model(n);

    // bring-up: LANE_RESET read until every lane is out of reset
    lanes_out = 1'b0;
    for (int poll = 0; poll < 20 && !lanes_out; poll++) begin
      read_raw(TARGET_TOP, LANE_RESET, value);
      lanes_out = value[7:0] == 8'h00;
    end
    if (!lanes_out)
      fail($sformatf("LANE_RESET reads %08h", value));
    $display("note: LANE_RESET reads 0 at lane cycle %0d", acquire_cycle(slowest));
    for (int n = 0; n < LANES; n++)
      phase_free_setting[n] = 1'b0;

    if (reset_values)
      $display("note: no writes, every lane runs at its reset values");
    else begin
      write_at(0, "CONTROL", ADDR_CONTROL, 32'h1);
      write_at(0, "LEVEL", ADDR_LEVEL, 32'd12);
      write_at(0, "CDR_GAIN", ADDR_CDR_GAIN, 32'h77);
      write_at(1000, "LMS_STEP", ADDR_LMS_STEP, 32'h88);
      write_at(1000, "CONTROL", ADDR_CONTROL, 32'h3);
      write_at(1500, "CDR_GAIN", ADDR_CDR_GAIN, 32'h36);
      write_at(2500, "LMS_STEP", ADDR_LMS_STEP, 32'h66);
    end
    watch_drops = 1'b1;
    while (acquire_cycle(slowest) < ACQUIRE_CYCLES + latency_cycles() + 2)
      core_cycle();
    acquire_watch = 1'b0;

    // TAP1 to FREQ of each lane
    for (int n = 0; n < LANES; n++) begin
      read_packet(n, ADDR_TAP1, 7, response);
      lock = acquire_last_outside[n] + 1;
      $display("note: lane %0d: %0.0f ppm, sampling phase %0.2f at cycle 0, lock at lane cycle %0d, worst phase error after cycle %0d %0.2f codes",
               n, acquire_ppm[n], acquire_start[n], lock, ACQUIRE_SETTLE, acquire_worst_settled[n]);
      $display("note: lane %0d: %0d decision words after cycle %0d, %0d wrong, last wrong word at cycle %0d",
               n, acquire_words[n], ACQUIRE_SETTLE, acquire_errors[n], acquire_last_error[n]);
      if (response.size() == 9)
        $display("note: lane %0d: FREQ %0d (offset alone needs %0.0f), TAP1 %0d, TAP2 %0d, LEVEL %0d", n,
                 int'(response[7]), -acquire_ppm[n] * 1.0e-6 * 24.0 * 128.0 * 4096.0 * 256.0, int'(response[1]),
                 int'(response[2]), int'(response[4]));

      if (acquire_phase_edges[n] != ACQUIRE_CYCLES)
        fail($sformatf("lane %0d: phase error taken at %0d lane cycles of %0d", n, acquire_phase_edges[n],
                       ACQUIRE_CYCLES));
      if (lock > ACQUIRE_LOCK_LIMIT)
        fail($sformatf("lane %0d: phase error beyond %0.0f codes until lane cycle %0d", n, ACQUIRE_LOCK_BOUND, lock));
      if (acquire_worst_settled[n] > ACQUIRE_SETTLED_BOUND)
        fail($sformatf("lane %0d: phase error %0.2f codes after lane cycle %0d", n, acquire_worst_settled[n],
                       ACQUIRE_SETTLE));
      if (acquire_words[n] != ACQUIRE_CYCLES - ACQUIRE_SETTLE)
        fail($sformatf("lane %0d: %0d decision words after lane cycle %0d", n, acquire_words[n], ACQUIRE_SETTLE));
      if (acquire_errors[n] != 0)
        fail($sformatf("lane %0d: %0d decision words differ from PRBS31 after lane cycle %0d", n, acquire_errors[n],
                       ACQUIRE_SETTLE));
    end
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "acquire": watchdog_ns = 20000.0;
      default: watchdog_ns = 150000.0;
    endcase
    case (test_name)
      "workload": test_workload();
      "packets": test_packets();
      "lanedown": test_lanedown();
      "hist": test_hist();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "registers": test_registers();
      "datapath": test_datapath();
      "acquire": test_acquire();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
