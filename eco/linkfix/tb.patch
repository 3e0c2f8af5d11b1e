--- a/tb/rxeq_lane_tb.sv
+++ b/tb/rxeq_lane_tb.sv
@@ -148,14 +148,21 @@
     end
   end
 
-  // core clock runs 0.13% slow against twice the lane period, from another phase
+  // core clock runs 0.13% slow against twice the lane period, from another phase;
+  // a test may change it at time 0, before the first core edge
+  real core_high_ns = 0.932;
+  real core_low_ns = 0.9324;
+  real core_shift_ns = 0.0;
+
   initial begin
     #0.537;
+    if (core_shift_ns > 0.0)
+      #(core_shift_ns * 1ns);
     forever begin
       clk_core = 1'b1;
-      #0.932;
+      #(core_high_ns * 1ns);
       clk_core = 1'b0;
-      #0.9324;
+      #(core_low_ns * 1ns);
     end
   end
 
@@ -1940,6 +1947,126 @@
       fail($sformatf("%0d decision words differ from PRBS31 after lane cycle %0d", acquire_errors, ACQUIRE_SETTLE));
   endtask
 
+  // power-up with the core clock as fast as the lane clock, and three requests
+  // presented back to back as soon as the link takes them
+  bit fastcore_write [3] = '{1'b1, 1'b0, 1'b0};
+  logic [7:0] fastcore_address [3] = '{ADDR_LMS_STEP, ADDR_LMS_STEP, ADDR_CDR_GAIN};
+  logic [31:0] fastcore_wdata [3] = '{32'h0000_005a, 32'h0, 32'h0};
+  logic [31:0] fastcore_rdata [3] = '{32'h0, 32'h0000_005a, CDR_GAIN_RESET};
+  int fastcore_token [3] = '{-1, -1, -1};
+  int fastcore_answers [3] = '{0, 0, 0};
+
+  function automatic string fastcore_access(int k);
+    string kind;
+    kind = "read";
+    if (fastcore_write[k])
+      kind = "write";
+    return $sformatf("%s of %02h", kind, fastcore_address[k]);
+  endfunction
+
+  // The link takes no request while another is outstanding, so a response
+  // belongs to the request taken last.
+  function automatic void fastcore_response();
+    if (response_edge != core_edge)
+      return;
+    for (int k = 0; k < 3; k++)
+      if (fastcore_token[k] == response_token) begin
+        fastcore_answers[k]++;
+        $display("note: response at core edge %0d to request %0d, error %b, data %08h", core_edge, k,
+                 response_error, response_rdata);
+        if (response_error || response_rdata != fastcore_rdata[k])
+          fail($sformatf("%s answered with error %b and %08h, its own access gives 0 and %08h",
+                         fastcore_access(k), response_error, response_rdata, fastcore_rdata[k]));
+      end
+  endfunction
+
+  task automatic test_fastcore();
+    real period;
+    real core_period;
+    real lane_release_ns;
+    real core_release_ns;
+    longint presented;
+
+    // The core clock starts on the lane's fifth edge and rises with every lane
+    // edge after it, as both clocks do in most steps of the recorded trace. A
+    // synchronizer then takes the other side's value from before the edge.
+    if ($value$plusargs("period_ns=%f", period) == 0)
+      period = 0.931;
+    core_period = period;
+    core_shift_ns = 4.0 * period - 0.337;
+    lane_release_ns = 1.5;
+    core_release_ns = 3.0;
+    void'($value$plusargs("core_period_ns=%f", core_period));
+    void'($value$plusargs("core_shift_ns=%f", core_shift_ns));
+    void'($value$plusargs("lane_release_ns=%f", lane_release_ns));
+    void'($value$plusargs("core_release_ns=%f", core_release_ns));
+    core_high_ns = real'(int'(core_period * 500.0)) / 1000.0;
+    core_low_ns = core_period - core_high_ns;
+    $display("note: lane clock %0.3f ns from 0.200 ns, core clock %0.3f ns from %0.3f ns", period, core_period,
+             0.537 + core_shift_ns);
+    $display("note: raw resets low from 0.050 ns, lane reset released at %0.3f ns, core reset at %0.3f ns",
+             lane_release_ns, core_release_ns);
+    channel.select_pulse(channel.PULSE_IDEAL);
+
+    // The resets fall after time 0, so that the reset synchronizers clear
+    // before any clock edge reaches them.
+    rst_lane_n = 1'b1;
+    rst_core_n = 1'b1;
+    #0.05;
+    rst_lane_n = 1'b0;
+    rst_core_n = 1'b0;
+    fork
+      begin
+        #((lane_release_ns - 0.05) * 1ns);
+        rst_lane_n = 1'b1;
+      end
+      begin
+        #((core_release_ns - 0.05) * 1ns);
+        rst_core_n = 1'b1;
+      end
+    join_none
+
+    // the first request is presented once the core reset has acted
+    while (core_edges_since_fall < 3)
+      core_cycle();
+    for (int k = 0; k < 3; k++) begin
+      request_token++;
+      fastcore_token[k] = request_token;
+      link_req_valid = 1'b1;
+      link_req_write = fastcore_write[k];
+      link_req_addr = fastcore_address[k];
+      link_req_wdata = fastcore_wdata[k];
+      presented = core_edge;
+      forever begin
+        core_cycle();
+        fastcore_response();
+        if (accept_edge == core_edge && accepted_token == fastcore_token[k]) begin
+          $display("note: request %0d (%s) taken at core edge %0d", k, fastcore_access(k), core_edge);
+          break;
+        end
+        if (core_edge - presented > 200) begin
+          fail($sformatf("request %0d to %02h not taken", k, fastcore_address[k]));
+          break;
+        end
+      end
+      idle_request();
+    end
+
+    presented = core_edge;
+    while (core_edge - presented < 2 * RESPONSE_TIMEOUT) begin
+      core_cycle();
+      fastcore_response();
+    end
+    for (int k = 0; k < 3; k++)
+      if (fastcore_answers[k] != 1)
+        fail($sformatf("%s got %0d responses", fastcore_access(k), fastcore_answers[k]));
+
+    // the lane holds the write, and the link answers each request again
+    expect_register(ADDR_LMS_STEP, 32'h0000_005a);
+    expect_register(ADDR_CDR_GAIN, CDR_GAIN_RESET);
+    read_taps_count();
+  endtask
+
   initial begin
     if ($value$plusargs("test=%s", test_name) == 0)
       test_name = "workload";
@@ -1958,6 +2085,7 @@
       "registers": test_registers();
       "eye": test_eye();
       "acquire": test_acquire();
+      "fastcore": test_fastcore();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/rxeq_top_tb.sv
+++ b/tb/rxeq_top_tb.sv
@@ -2033,6 +2033,18 @@
   endtask
 
   // output stalls and histogram back-pressure
+  // The stall of +test=backpressure runs beside its reads from a block of its
+  // own rather than from a fork inside the task: the bench's simulator, once it
+  // splits the test's coroutine, loses the fork's join.
+  bit backpressure_stall_on = 1'b0;
+
+  initial begin : backpressure_stall
+    wait (backpressure_stall_on);
+    core_cycles(500);
+    output_mode = 1;
+    backpressure_stall_on = 1'b0;
+  end
+
   task automatic test_backpressure();
     logic [31:0] response [$];
     logic [31:0] point;
@@ -2062,18 +2074,13 @@
       read_packet(round % 8, ADDR_ID, 4, response);
     end
 
-    // a long stall stops the input
+    // a long stall stops the input; the block backpressure_stall ends it after
+    // 500 core cycles while the reads go in
     output_mode = 0;
-    fork
-      begin
-        for (int n = 0; n < LANES; n++)
-          read_packet(n, ADDR_CDR_GAIN, 3, response);
-      end
-      begin
-        core_cycles(500);
-        output_mode = 1;
-      end
-    join
+    backpressure_stall_on = 1'b1;
+    for (int n = 0; n < LANES; n++)
+      read_packet(n, ADDR_CDR_GAIN, 3, response);
+    wait (!backpressure_stall_on);
     output_mode = 1;
     write_one(TARGET_ALL, ADDR_CONTROL, 32'h0);
     lane_cycles(300);
@@ -2282,6 +2289,36 @@
         fail($sformatf("lane %0d: %0d decision words wrong", lane, wrong_words[lane]));
   endtask
 
+  // the acquisition figures of lane n, with TAP1 to FREQ
+  task automatic acquire_results(int n);
+    logic [31:0] response [$];
+    longint lock;
+    read_packet(n, ADDR_TAP1, 7, response);
+    lock = acquire_last_outside[n] + 1;
+    $display("note: lane %0d: %0.0f ppm, sampling phase %0.2f at cycle 0, lock at lane cycle %0d, worst phase error after cycle %0d %0.2f codes",
+             n, acquire_ppm[n], acquire_start[n], lock, ACQUIRE_SETTLE, acquire_worst_settled[n]);
+    $display("note: lane %0d: %0d decision words after cycle %0d, %0d wrong, last wrong word at cycle %0d",
+             n, acquire_words[n], ACQUIRE_SETTLE, acquire_errors[n], acquire_last_error[n]);
+    if (response.size() == 9)
+      $display("note: lane %0d: FREQ %0d (offset alone needs %0.0f), TAP1 %0d, TAP2 %0d, LEVEL %0d", n,
+               int'(response[7]), -acquire_ppm[n] * 1.0e-6 * 24.0 * 128.0 * 4096.0 * 256.0, int'(response[1]),
+               int'(response[2]), int'(response[4]));
+
+    if (acquire_phase_edges[n] != ACQUIRE_CYCLES)
+      fail($sformatf("lane %0d: phase error taken at %0d lane cycles of %0d", n, acquire_phase_edges[n],
+                     ACQUIRE_CYCLES));
+    if (lock > ACQUIRE_LOCK_LIMIT)
+      fail($sformatf("lane %0d: phase error beyond %0.0f codes until lane cycle %0d", n, ACQUIRE_LOCK_BOUND, lock));
+    if (acquire_worst_settled[n] > ACQUIRE_SETTLED_BOUND)
+      fail($sformatf("lane %0d: phase error %0.2f codes after lane cycle %0d", n, acquire_worst_settled[n],
+                     ACQUIRE_SETTLE));
+    if (acquire_words[n] != ACQUIRE_CYCLES - ACQUIRE_SETTLE)
+      fail($sformatf("lane %0d: %0d decision words after lane cycle %0d", n, acquire_words[n], ACQUIRE_SETTLE));
+    if (acquire_errors[n] != 0)
+      fail($sformatf("lane %0d: %0d decision words differ from PRBS31 after lane cycle %0d", n, acquire_errors[n],
+                     ACQUIRE_SETTLE));
+  endtask
+
   // clock recovery start-up on every lane, over the management stream
   // A write is presented once its lane cycle has passed on every lane, which
   // is the count of the slowest lane clock, and the write before it is answered.
@@ -2313,9 +2350,7 @@
     real start [LANES] = '{88.0, 80.0, 24.0, 104.0, 0.0, 56.0, 112.0, 120.0};
     real noise [LANES] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.5};
     bit reset_values;
-    logic [31:0] response [$];
     logic [31:0] value;
-    longint lock;
     int slowest;
     bit lanes_out;
 
@@ -2369,54 +2404,472 @@
     acquire_watch = 1'b0;
 
     // TAP1 to FREQ of each lane
+    for (int n = 0; n < LANES; n++)
+      acquire_results(n);
+  endtask
+
+  // power-up with every lane clock absent: all resets are released together,
+  // each lane clock starts later at its own time, and the controller writes
+  // the start-up sequence to each lane's own target by that lane's cycles
+  typedef struct {
+    int cycle;
+    logic [7:0] address;
+    logic [31:0] value;
+  } startup_write_t;
+
+  startup_write_t startup [7] = '{'{0, ADDR_CONTROL, 32'h1}, '{0, ADDR_LEVEL, 32'd12}, '{0, ADDR_CDR_GAIN, 32'h77},
+                                  '{1000, ADDR_LMS_STEP, 32'h88}, '{1000, ADDR_CONTROL, 32'h3},
+                                  '{1500, ADDR_CDR_GAIN, 32'h36}, '{2500, ADDR_LMS_STEP, 32'h66}};
+
+  // every write of a group read back, LEVEL exactly since LMS is frozen until cycle 1000
+  bit taps_known = 1'b0;
+
+  task automatic startup_readback(int n, int done);
+    logic [31:0] response [$];
+    logic [31:0] value;
+    case (done)
+      3: begin
+        if (!taps_known) begin
+          read_raw(n, ADDR_ID, value);
+          if (value[31:16] != 16'h4446 || value[15:4] != 0 || value[3:0] < 1 || value[3:0] > 3)
+            fail($sformatf("lane %0d ID reads %08h", n, value));
+          else
+            taps = int'(value[3:0]);
+          taps_known = 1'b1;
+          for (int lane = 0; lane < LANES; lane++)
+            lane_value[lane][0] = 32'h4446_0000 | 32'(taps);
+        end
+        read_packet(n, ADDR_CONTROL, 3, response);
+        read_raw(n, ADDR_LEVEL, value);
+        if (value != 32'd12)
+          fail($sformatf("lane %0d LEVEL reads %08h after the write of 12 with LMS frozen", n, value));
+      end
+      5: read_packet(n, ADDR_CONTROL, 3, response);
+      6: read_packet(n, ADDR_CDR_GAIN, 1, response);
+      default: read_packet(n, ADDR_LMS_STEP, 1, response);
+    endcase
+  endtask
+
+  function automatic longint lane_cycle(int n);
+    return lane_edge[n] - acquire_origin[n];
+  endfunction
+
+  localparam int STARTUP_LATE = 128;
+
+  task automatic test_powerup();
+    real ppm [LANES] = '{-50.0, 100.0, 50.0, -100.0, 100.0, -100.0, -50.0, 50.0};
+    real start [LANES] = '{120.0, 88.0, 56.0, 24.0, 80.0, 104.0, 112.0, 0.0};
+    real noise [LANES] = '{0.0, 0.0, 0.0, 0.5, 0.0, 0.0, 0.0, 0.0};
+    int order [LANES] = '{5, 2, 7, 0, 3, 6, 1, 4};
+    real clock_ns [LANES];
+    bit [LANES-1:0] started;
+    int done [LANES];
+    bit readback [LANES];
+    logic [31:0] response [$];
+    logic [31:0] value;
+    longint presented;
+    longint most;
+    longint due;
+    int pick;
+    bit lanes_out;
+    bit pending;
+
+    // the resets fall after time 0, so that the synchronizers of the lanes,
+    // which see no clock edge before their release, clear too
+    lane_clock_run = '0;
+    set_faults(1'b0);
+    rst_lane_n = '1;
+    rst_core_n = 1'b1;
+    #0.05;
+    rst_lane_n = '0;
+    rst_core_n = 1'b0;
+    for (int k = 0; k < LANES; k++)
+      clock_ns[order[k]] = 500.0 + 230.0 * k;
+    for (int n = 0; n < LANES; n++) begin
+      pulse_setting[n] = PULSE_STUDY;
+      origin_setting[n] = start[n];
+      noise_setting[n] = noise[n];
+      acquire_ppm[n] = ppm[n];
+      done[n] = 0;
+      readback[n] = 1'b0;
+      $display("note: lane %0d: clock from %0.0f ns, study pulse, %0.0f ppm, start phase %0.0f, noise %0.2f", n,
+               clock_ns[n], ppm[n], start[n], noise[n]);
+    end
+    #20;
+    rst_core_n = 1'b1;
+    rst_lane_n = '1;
+    for (int n = 0; n < LANES; n++)
+      lane_reset_model(n);
+    acquire_watch = 1'b1;
+
+    // bring-up, with a read of the last lane before its clock starts; the
+    // block powerup_clocks below starts the lane clocks meanwhile
+    powerup_clock_ns = clock_ns;
+    powerup_order = order;
+    powerup_ppm = ppm;
+    powerup_clocks_go = 1'b1;
+    core_cycles(12);
+    open_stream();
+    read_packet(TARGET_TOP, TOP_ID, 1, response);
+    lanes_out = 1'b0;
+    for (int poll = 0; poll < 20 && !lanes_out; poll++) begin
+      read_raw(TARGET_TOP, LANE_RESET, value);
+      lanes_out = value[7:0] == 8'h00;
+    end
+    if (!lanes_out)
+      fail($sformatf("LANE_RESET reads %08h", value));
+    $display("note: LANE_RESET reads 0 at %0.1f ns, before any lane clock has started", $realtime);
+    lane_up[order[LANES - 1]] = 1'b0;
+    lane_timing_out[order[LANES - 1]] = 1'b1;
+    presented = core_edge;
+    read_packet(order[LANES - 1], ADDR_ID, 1, response);
+    $display("note: read of lane %0d before its clock starts answered after %0d core cycles", order[LANES - 1],
+             core_edge - presented);
+    read_packet(TARGET_TOP, LANE_TIMEOUT, 1, response);
+    write_one(TARGET_TOP, LANE_TIMEOUT, 32'h0000_00ff);
+    lane_up[order[LANES - 1]] = 1'b1;
+    lane_timing_out[order[LANES - 1]] = 1'b0;
+    if ($realtime >= clock_ns[order[0]])
+      fail("bring-up ran into the first lane clock");
+
+    // each lane's writes by its own cycles, the most overdue first; a group's
+    // read-back goes while no write is due within the next 150 lane cycles, or
+    // before the next write to its lane at the latest
+    pending = 1'b1;
+    while (pending) begin
+      pending = 1'b0;
+      pick = -1;
+      most = -1;
+      for (int n = 0; n < LANES; n++) begin
+        started[n] = lane_clock_run[n] && lane_edge[n] >= acquire_origin[n];
+        if (started[n] && lane_cycle(n) >= 10)
+          phase_free_setting[n] = 1'b0;
+        if (done[n] < 7 || readback[n])
+          pending = 1'b1;
+        // a lane's pending read-back falls due 150 cycles before its next
+        // write, so that it never holds that write back, and the two writes
+        // that start LMS go before any other once due
+        if (started[n] && done[n] < 7) begin
+          due = lane_cycle(n) - (startup[done[n]].cycle - (readback[n] ? 150 : 0));
+          if ((done[n] == 3 || done[n] == 4) && !readback[n] && due >= 0)
+            due += 1_000_000;
+          if (due > most) begin
+            most = due;
+            pick = n;
+          end
+        end
+      end
+      if (pick >= 0 && readback[pick]) begin
+        startup_readback(pick, done[pick]);
+        readback[pick] = 1'b0;
+        continue;
+      end
+      if (pick >= 0) begin
+        presented = lane_cycle(pick);
+        write_one(pick, startup[done[pick]].address, startup[done[pick]].value);
+        $display("note: lane %0d: 0x%02h to %02h for lane cycle %0d, presented at %0d, answered at %0d", pick,
+                 startup[done[pick]].value, startup[done[pick]].address, startup[done[pick]].cycle, presented,
+                 lane_cycle(pick));
+        // LMS must start within 128 cycles of cycle 1000 (Integration notes,
+        // section Clock recovery start-up)
+        if (done[pick] == 4 && lane_cycle(pick) - startup[done[pick]].cycle > STARTUP_LATE)
+          fail($sformatf("lane %0d: LMS started at lane cycle %0d, over %0d cycles after cycle %0d", pick,
+                         lane_cycle(pick), STARTUP_LATE, startup[done[pick]].cycle));
+        done[pick]++;
+        readback[pick] = done[pick] == 3 || done[pick] >= 5;
+        continue;
+      end
+      for (int n = 0; n < LANES && pick < 0; n++)
+        if (readback[n])
+          pick = n;
+      for (int n = 0; n < LANES; n++)
+        if (started[n] && done[n] < 7 && startup[done[n]].cycle - lane_cycle(n) < 150 ||
+            !started[n] && clock_ns[n] - $realtime < 150.0)
+          pick = -1;
+      if (pick >= 0) begin
+        startup_readback(pick, done[pick]);
+        readback[pick] = 1'b0;
+      end else
+        core_cycle();
+    end
+    watch_drops = 1'b1;
+    while (lane_cycle(order[LANES - 1]) < ACQUIRE_CYCLES + latency_cycles() + 2)
+      core_cycle();
+    acquire_watch = 1'b0;
+
     for (int n = 0; n < LANES; n++) begin
-      read_packet(n, ADDR_TAP1, 7, response);
-      lock = acquire_last_outside[n] + 1;
-      $display("note: lane %0d: %0.0f ppm, sampling phase %0.2f at cycle 0, lock at lane cycle %0d, worst phase error after cycle %0d %0.2f codes",
-               n, acquire_ppm[n], acquire_start[n], lock, ACQUIRE_SETTLE, acquire_worst_settled[n]);
-      $display("note: lane %0d: %0d decision words after cycle %0d, %0d wrong, last wrong word at cycle %0d",
-               n, acquire_words[n], ACQUIRE_SETTLE, acquire_errors[n], acquire_last_error[n]);
-      if (response.size() == 9)
-        $display("note: lane %0d: FREQ %0d (offset alone needs %0.0f), TAP1 %0d, TAP2 %0d, LEVEL %0d", n,
-                 int'(response[7]), -acquire_ppm[n] * 1.0e-6 * 24.0 * 128.0 * 4096.0 * 256.0, int'(response[1]),
-                 int'(response[2]), int'(response[4]));
-
-      if (acquire_phase_edges[n] != ACQUIRE_CYCLES)
-        fail($sformatf("lane %0d: phase error taken at %0d lane cycles of %0d", n, acquire_phase_edges[n],
-                       ACQUIRE_CYCLES));
-      if (lock > ACQUIRE_LOCK_LIMIT)
-        fail($sformatf("lane %0d: phase error beyond %0.0f codes until lane cycle %0d", n, ACQUIRE_LOCK_BOUND, lock));
-      if (acquire_worst_settled[n] > ACQUIRE_SETTLED_BOUND)
-        fail($sformatf("lane %0d: phase error %0.2f codes after lane cycle %0d", n, acquire_worst_settled[n],
-                       ACQUIRE_SETTLE));
-      if (acquire_words[n] != ACQUIRE_CYCLES - ACQUIRE_SETTLE)
-        fail($sformatf("lane %0d: %0d decision words after lane cycle %0d", n, acquire_words[n], ACQUIRE_SETTLE));
-      if (acquire_errors[n] != 0)
-        fail($sformatf("lane %0d: %0d decision words differ from PRBS31 after lane cycle %0d", n, acquire_errors[n],
-                       ACQUIRE_SETTLE));
+      read_packet(n, ADDR_ID, 12, response);
+      acquire_results(n);
     end
   endtask
 
+  // a lane clock stopped under a request until the parser's timeout fires, then
+  // started again so that the late response comes while a later request waits
+  // for that lane, in the same packet or the next, or for another lane
+  task automatic test_lateresponse();
+    int lanes [3] = '{5, 2, 7};
+    real stops [12] = '{0.3, 1.2, 2.1, 3.0, 3.9, 4.8, 5.7, 6.6, 7.5, 9.0, 11.0, 14.0};
+    real restarts [10] = '{110.0, 118.0, 124.0, 128.0, 140.0, 170.0, 210.0, 240.0, 250.0, 300.0};
+    logic [31:0] first [$];
+    logic [31:0] other [$];
+    logic [31:0] again [$];
+    logic [31:0] response [$];
+    logic [31:0] expected [4];
+    logic [31:0] written [2];
+    logic [31:0] value;
+    bit write;
+    bit sent;
+    int target;
+    int neighbour;
+    int failed;
+    int timeouts;
+    int recovered;
+    bit late;
+    string kind;
+
+    for (int n = 0; n < LANES; n++) begin
+      pulse_setting[n] = PULSE_DIRECT;
+      idle_setting[n] = alternating(12);
+    end
+    start_all();
+    freeze_and_learn();
+    for (int n = 0; n < LANES; n++)
+      write_packet(n, ADDR_CDR_GAIN, '{32'(16 * n + 2), 32'(16 * n + 3), 32'(16 * n + 4), 32'(16 * n + 5)});
+    read_all_lanes();
+    timeouts = 0;
+    recovered = 0;
+
+    for (int trial = 0; trial < 24; trial++) begin
+      target = lanes[trial % 3];
+      neighbour = (target + 3) % LANES;
+      write = trial % 4 == 3;
+      for (int k = 0; k < 4; k++)
+        expected[k] = lane_value[target][2 + k];
+      written = '{expected[0] ^ 32'h40, expected[1] ^ 32'h80};
+      first.delete();
+      other.delete();
+      again.delete();
+
+      // the packets go in back to back; the clock stops and starts from the header's transfer
+      fork
+        begin
+          send_word(header(write ? OPCODE_WRITE : OPCODE_READ, target, write ? 2 : 3, ADDR_CDR_GAIN), !write, sent);
+          if (write) begin
+            send_word(written[0], 1'b0, sent);
+            send_word(written[1], 1'b1, sent);
+          end
+          send_word(header(OPCODE_READ, neighbour, 1, ADDR_LMS_STEP), 1'b1, sent);
+          send_word(header(OPCODE_READ, target, 1, ADDR_TAP2), 1'b1, sent);
+          receive_response(first, 1000);
+          receive_response(other, 400);
+          receive_response(again, 400);
+        end
+        begin
+          do
+            core_cycle();
+          while (input_taken_edge != core_edge);
+          #(stops[trial % 12] * 1ns);
+          lane_clock_run[target] = 1'b0;
+          #((restarts[trial % 10] - stops[trial % 12]) * 1ns);
+          lane_clock_run[target] = 1'b1;
+        end
+      join
+      core_cycles(30);
+
+      // the stopped lane's packet: every word its own data or failed with 0
+      failed = 0;
+      late = 1'b0;
+      if (!write && first.size() == 5) begin
+        for (int k = 0; k < 3; k++) begin
+          if (first[1 + k] == 0)
+            failed++;
+          else if (first[1 + k] != expected[k])
+            fail($sformatf("trial %0d: word %0d of the read of lane %0d is %08h, its register holds %08h", trial,
+                           k, target, first[1 + k], expected[k]));
+          else if (failed > 0)
+            late = 1'b1;
+        end
+        if (first[4] != {16'b0, 8'(failed), 7'b0, failed > 0})
+          fail($sformatf("trial %0d: status %08h with %0d words failed", trial, first[4], failed));
+      end else if (write && first.size() == 2) begin
+        failed = int'(first[1][15:8]);
+        if (failed > 2 || first[1] != {16'b0, 8'(failed), 7'b0, failed > 0})
+          fail($sformatf("trial %0d: write status %08h", trial, first[1]));
+      end else
+        fail($sformatf("trial %0d: %0d words in the response to the stopped lane", trial, first.size()));
+
+      // the next packets: the other lane exactly, the stopped lane its own data or failed
+      if (other.size() != 3 || other[1] != lane_value[neighbour][3] || other[2] != 0)
+        fail($sformatf("trial %0d: read of lane %0d LMS_STEP gave %0d words, data %08h, status %08h", trial,
+                       neighbour, other.size(), other.size() > 1 ? other[1] : 0, other.size() > 2 ? other[2] : 0));
+      if (again.size() != 3 || !(again[1] == expected[3] && again[2] == 0 || again[1] == 0 && again[2] == 32'h0000_0101))
+        fail($sformatf("trial %0d: read of lane %0d TAP2 gave %0d words, data %08h, status %08h", trial, target,
+                       again.size(), again.size() > 1 ? again[1] : 0, again.size() > 2 ? again[2] : 0));
+      else if (again[2] != 0)
+        failed++;
+      else if (failed > 0)
+        late = 1'b1;
+      timeouts += failed;
+      recovered += late;
+      kind = "read";
+      if (write)
+        kind = "write";
+      $display("note: trial %0d: lane %0d %s, clock stopped %0.1f ns after the header and started at %0.1f ns, %0d timeouts, later word answered %0d",
+               trial, target, kind, stops[trial % 12], restarts[trial % 10], failed, late);
+
+      // LANE_TIMEOUT holds the stopped lane alone, and every register reads back
+      read_words(TARGET_TOP, LANE_TIMEOUT, response);
+      if (response.size() == 3 && response[1] != (failed > 0 ? 32'(1) << target : 32'h0))
+        fail($sformatf("trial %0d: LANE_TIMEOUT reads %08h after %0d timeouts of lane %0d", trial, response[1], failed,
+                       target));
+      write_one(TARGET_TOP, LANE_TIMEOUT, 32'h0000_00ff);
+      if (write) begin
+        for (int k = 0; k < 2; k++) begin
+          read_raw(target, ADDR_CDR_GAIN + k, value);
+          if (value != written[k] && (value != expected[k] || failed == 0))
+            fail($sformatf("trial %0d: lane %0d register %02h reads %08h after the write of %08h (%0d failed)",
+                           trial, target, ADDR_CDR_GAIN + k, value, written[k], failed));
+          lane_value[target][2 + k] = value;
+        end
+      end
+      read_packet(target, ADDR_CDR_GAIN, 4, response);
+      read_packet(neighbour, ADDR_CDR_GAIN, 4, response);
+    end
+    $display("note: %0d accesses timed out, %0d trials answered a later word of the stopped lane", timeouts,
+             recovered);
+    if (timeouts < 16 || recovered < 12)
+      fail("too few late responses with a later request waiting");
+    read_all_lanes();
+  endtask
+
+  // Starts the lane clocks of +test=powerup in their order, beside the task;
+  // a lane's cycles count from its fourth edge, where its reset synchronizer
+  // releases. It is a block of its own rather than a fork that outlives the
+  // task, so that the bench's simulator needs no class to keep the task's
+  // variables.
+  real powerup_clock_ns [LANES];
+  int powerup_order [LANES];
+  real powerup_ppm [LANES];
+  bit powerup_clocks_go = 1'b0;
+
+  initial begin : powerup_clocks
+    wait (powerup_clocks_go);
+    for (int k = 0; k < LANES; k++) begin
+      while ($realtime < powerup_clock_ns[powerup_order[k]])
+        #1;
+      acquire_origin[powerup_order[k]] = lane_edge[powerup_order[k]] + 4;
+      ppm_setting[powerup_order[k]] = powerup_ppm[powerup_order[k]];
+      lane_clock_run[powerup_order[k]] = 1'b1;
+    end
+  end
+
+  // Each test runs from an initial block of its own, started by its bit. The
+  // bench's simulator builds each initial block, with the tasks that it calls,
+  // as one coroutine; with every test in one block, the C++ compile of that
+  // coroutine took from four minutes to over an hour.
+  bit run_workload = 1'b0;
+  bit run_packets = 1'b0;
+  bit run_lanedown = 1'b0;
+  bit run_hist = 1'b0;
+  bit run_backpressure = 1'b0;
+  bit run_resets = 1'b0;
+  bit run_registers = 1'b0;
+  bit run_datapath = 1'b0;
+  bit run_acquire = 1'b0;
+  bit run_powerup = 1'b0;
+  bit run_lateresponse = 1'b0;
+
   initial begin
     if ($value$plusargs("test=%s", test_name) == 0)
       test_name = "workload";
     case (test_name)
       "workload": watchdog_ns = 60000.0;
       "acquire": watchdog_ns = 20000.0;
+      "powerup": watchdog_ns = 20000.0;
       default: watchdog_ns = 150000.0;
     endcase
     case (test_name)
-      "workload": test_workload();
-      "packets": test_packets();
-      "lanedown": test_lanedown();
-      "hist": test_hist();
-      "backpressure": test_backpressure();
-      "resets": test_resets();
-      "registers": test_registers();
-      "datapath": test_datapath();
-      "acquire": test_acquire();
-      default: fail($sformatf("unknown test %s", test_name));
+      "workload": run_workload = 1'b1;
+      "packets": run_packets = 1'b1;
+      "lanedown": run_lanedown = 1'b1;
+      "hist": run_hist = 1'b1;
+      "backpressure": run_backpressure = 1'b1;
+      "resets": run_resets = 1'b1;
+      "registers": run_registers = 1'b1;
+      "datapath": run_datapath = 1'b1;
+      "acquire": run_acquire = 1'b1;
+      "powerup": run_powerup = 1'b1;
+      "lateresponse": run_lateresponse = 1'b1;
+      default: begin
+        fail($sformatf("unknown test %s", test_name));
+        finish_run();
+      end
     endcase
+  end
+
+  initial begin
+    wait (run_workload);
+    test_workload();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_packets);
+    test_packets();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_lanedown);
+    test_lanedown();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_hist);
+    test_hist();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_backpressure);
+    test_backpressure();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_resets);
+    test_resets();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_registers);
+    test_registers();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_datapath);
+    test_datapath();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_acquire);
+    test_acquire();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_powerup);
+    test_powerup();
+    finish_run();
+  end
+
+  initial begin
+    wait (run_lateresponse);
+    test_lateresponse();
     finish_run();
   end
 
