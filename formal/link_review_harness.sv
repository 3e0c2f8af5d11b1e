`include "link_options.svh"

module link_harness (
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        rst_core_n,
  input  logic        rst_lane_n,
  input  logic        scan_en,
  input  logic        link_req_valid,
  input  logic        link_req_write,
  input  logic [7:0]  link_req_addr,
  input  logic [31:0] link_req_wdata,
  input  logic        eye_ready,
  input  logic        result_valid,
  input  logic [5:0]  result_phase,
  input  logic [5:0]  result_offset,
  input  logic [31:0] result_count,
  input  logic        access_wait,
  input  logic        idle_error,
  input  logic [31:0] idle_rdata
);

  wire step = 1'b1;
  logic settled;

  // tile resets
  logic lane_reset;
  logic core_reset;

  logic rst_lane_n_lane;

`ifdef REVIEW_LATE_LANE
  (* anyconst *) logic lane_raw_late;
  logic rst_lane_n_before = 1'b0;

  always_ff @(posedge step) rst_lane_n_before <= rst_lane_n;

  assign rst_lane_n_lane = lane_raw_late ? rst_lane_n_before : rst_lane_n;
`else
  assign rst_lane_n_lane = rst_lane_n;
`endif

  reset_sync u_lane_reset (
    .clk        (clk_lane),
    .reset_n_raw(rst_lane_n_lane),
    .reset      (lane_reset)
  );

  reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_n_raw(rst_core_n),
    .reset      (core_reset)
  );

  // link
  logic        link_req_ready;
  logic        link_rsp_valid;
  logic        link_rsp_error;
  logic [31:0] link_rsp_rdata;
  logic        link_lane_reset;
  logic        eye_valid;
  logic [5:0]  eye_phase;
  logic [5:0]  eye_offset;
  logic [31:0] eye_count;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        result_ready;

  lane_link u_link (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .clk_lane       (clk_lane),
    .lane_reset     (lane_reset),
    .rst_lane_n     (rst_lane_n),
    .scan_en        (scan_en),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_write (link_req_write),
    .link_req_addr  (link_req_addr),
    .link_req_wdata (link_req_wdata),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_error (link_rsp_error),
    .link_rsp_rdata (link_rsp_rdata),
    .link_lane_reset(link_lane_reset),
    .eye_valid      (eye_valid),
    .eye_ready      (eye_ready),
    .eye_phase      (eye_phase),
    .eye_offset     (eye_offset),
    .eye_count      (eye_count),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_phase   (result_phase),
    .result_offset  (result_offset),
    .result_count   (result_count)
  );

  // abstract register file
  // An access ends on the lane edge after it starts, as in lane_regs, or on
  // any later lane edge while access_wait is high. Read data and error are
  // the write data and write flag of the access, so a response names the
  // access it came from. Outside access_done both are free.
  logic        access_pending;
  logic        pending_write;
  logic [31:0] pending_wdata;
  logic        done_error;
  logic [31:0] done_rdata;
  logic        access_open;

  assign access_open = access_valid || access_pending;

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      access_pending <= 1'b0;
      access_done    <= 1'b0;
    end else begin
      access_pending <= access_open && access_wait;
      access_done    <= access_open && !access_wait;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (access_valid) begin
      pending_write <= access_write;
      pending_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (access_open && !access_wait) begin
      done_error <= access_valid ? access_write : pending_write;
      done_rdata <= access_valid ? access_wdata : pending_wdata;
    end
  end

  assign access_error = access_done ? done_error : idle_error;
  assign access_rdata = access_done ? done_rdata : idle_rdata;


  always_comb assume (!scan_en);

  // power-up: both raw resets low until each clock has had three edges, so
  // both domains have passed their internal reset before either leaves it
  logic [1:0] core_edges = 2'd0;
  logic [1:0] lane_edges = 2'd0;

  always_ff @(posedge step) begin
    if (clk_core && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
    if (clk_lane && lane_edges != 2'd3) begin
      lane_edges <= lane_edges + 2'd1;
    end
  end

  always_comb begin
    if (core_edges != 2'd3 || lane_edges != 2'd3) begin
      assume (!rst_core_n && !rst_lane_n);
    end
  end

`ifdef LINK_QUIET
  // no raw reset after power-up
  logic core_released = 1'b0;
  logic lane_released = 1'b0;

  always_ff @(posedge step) begin
    core_released <= core_released || rst_core_n;
    lane_released <= lane_released || rst_lane_n;
  end

  always_comb begin
    assume (!core_released || rst_core_n);
    assume (!lane_released || rst_lane_n);
  end
`endif

`ifdef LINK_RESPONSE
  // the register file answers on the next lane edge, as lane_regs does
  always_comb assume (!access_wait);
`endif

`ifdef LINK_TICK
  // each clock ticks within every LINK_TICK steps
  localparam int TICK = `LINK_TICK;

  logic [3:0] core_idle = 4'd0;
  logic [3:0] lane_idle = 4'd0;

  always_ff @(posedge step) begin
    core_idle <= clk_core ? 4'd0 : core_idle + 4'd1;
    lane_idle <= clk_lane ? 4'd0 : lane_idle + 4'd1;
  end

  always_comb begin
    assume (clk_core || core_idle < 4'(TICK - 1));
    assume (clk_lane || lane_idle < 4'(TICK - 1));
  end
`endif

`ifdef LINK_NOMINAL
  // clk_lane at 1.074 GHz and clk_core at 537 MHz, in any phase, put exactly
  // two lane edges into every core period. A lane edge at the step of a core
  // edge ends that period.
  logic       any_edge;
  logic [1:0] period_edges;
  logic [1:0] period_edges_now;

  assign any_edge = clk_core | clk_lane;
  assign period_edges_now = period_edges + 2'(clk_lane);

  always_ff @(posedge any_edge) begin
    period_edges <= clk_core ? 2'd0 : period_edges_now;
  end

  always_comb begin
    if (clk_core) begin
      assume (period_edges_now == 2'd2);
    end else begin
      assume (period_edges_now <= 2'd2);
    end
  end
`endif


`ifdef LINK_RATIO3
  // no empty steps; at most three edges of either clock per period of the other
  logic [2:0] core_since_lane = 3'd0;
  logic [2:0] lane_since_core = 3'd0;
  logic [2:0] core_now;
  logic [2:0] lane_now;

  assign core_now = core_since_lane + 3'(clk_core);
  assign lane_now = lane_since_core + 3'(clk_lane);

  always_ff @(posedge step) begin
    core_since_lane <= clk_lane ? 3'd0 : core_now;
    lane_since_core <= clk_core ? 3'd0 : lane_now;
  end

  always_comb begin
    assume (clk_core || clk_lane);
    assume (core_now <= 3'(`LINK_MAXCORE));
    assume (lane_now <= 3'(`LINK_MAXLANE));
  end
`endif

`ifdef LINK_LATE_QUIET
  // resets anywhere until quiet, none after; clocks fair after quiet
  (* anyseq *) logic go_quiet;
  logic quiet = 1'b0;
  logic [2:0] quiet_core = 3'd0;
  logic [2:0] quiet_lane = 3'd0;
  logic [3:0] core_gap = 4'd0;
  logic [3:0] lane_gap = 4'd0;

  always_ff @(posedge step) begin
    quiet <= quiet || go_quiet;
    if (quiet && clk_core && quiet_core != 3'd7) quiet_core <= quiet_core + 3'd1;
    if (quiet && clk_lane && quiet_lane != 3'd7) quiet_lane <= quiet_lane + 3'd1;
    core_gap <= clk_core ? 4'd0 : core_gap + 4'd1;
    lane_gap <= clk_lane ? 4'd0 : lane_gap + 4'd1;
  end

  assign settled = quiet && quiet_core >= 3'd5 && quiet_lane >= 3'd5;

  always_comb begin
    if (quiet || go_quiet) begin
      assume (rst_core_n && rst_lane_n);
      assume (!access_wait);
`ifndef LINK_RATIO3
      assume (clk_core || core_gap < 4'(`LINK_TICK - 1));
      assume (clk_lane || lane_gap < 4'(`LINK_TICK - 1));
`endif
    end
  end
`else
  assign settled = 1'b1;
`endif


`ifdef REVIEW_PROBES
  // lane noting a round: copy of episode_seen into echo
  logic lane_copy;

  assign lane_copy = clk_lane && u_link.refuse && !u_link.noted && u_link.lane_aged == 2'b11
                  && u_link.cancel_seen && !lane_reset;

  // R1: after a raw lane reset that the core has seen, ready stays low until
  // the lane's internal reset has ended and the lane has noted a round after it
  logic lane_pending = 1'b1;
  logic lane_began = 1'b0;
  logic lane_ended = 1'b0;
  logic lane_told = 1'b0;

  always_ff @(posedge step) begin
    if (!rst_lane_n) begin
      lane_pending <= 1'b1;
      lane_began   <= 1'b0;
      lane_ended   <= 1'b0;
      lane_told    <= lane_told || link_lane_reset;
    end else begin
      if (clk_lane && lane_reset) lane_began <= 1'b1;
      if (clk_lane && !lane_reset && lane_began) lane_ended <= 1'b1;
      if (lane_pending) lane_told <= lane_told || link_lane_reset;
      if (lane_copy && lane_ended) begin
        lane_pending <= 1'b0;
        lane_told    <= 1'b0;
      end
    end
  end

  // R2: after a core reset, ready stays low until the lane has noted a round
  // at a later lane edge
  logic core_pending = 1'b1;

  always_ff @(posedge step) begin
    if (clk_core && core_reset) begin
      core_pending <= 1'b1;
    end else if (lane_copy) begin
      core_pending <= 1'b0;
    end
  end

`ifdef REVIEW_SANITY
  logic second_lane = 1'b0;
  logic second_core = 1'b0;

  always_ff @(posedge step) begin
    if (u_checker.tracking && clk_lane && lane_reset) second_lane <= 1'b1;
    if (u_checker.tracking && clk_core && core_reset && second_lane) second_core <= 1'b1;
  end
`endif

  // R3: the core leaves its link reset only while the lane holds the noted
  // state of the core's episode, unless a lane reset is still pending
  logic core_leave;

  assign core_leave = clk_core && u_link.cancel && !u_link.core_enter && u_link.core_awake == 2'b11
                   && u_link.chosen && u_link.lane_noted && u_link.lane_noted_before;

  always_comb begin
    if (u_checker.tracking && clk_core && link_req_ready) begin
      review_ready_lane: assert (!(lane_pending && lane_told));
      review_ready_core: assert (!core_pending);
    end
`ifdef REVIEW_SANITY
    // reachability: ready after a second lane reset and a second core reset
    if (u_checker.tracking && clk_core && link_req_ready) begin
      review_sanity: assert (!(second_lane && second_core));
    end
`endif
`ifdef REVIEW_STALE
    if (u_checker.tracking && core_leave) begin
      review_leave_stale: assert (!(u_link.refuse && !u_link.noted && lane_reset));
    end
`endif
    if (u_checker.tracking && core_leave && !lane_pending && !core_pending) begin
      review_leave_noted: assert (u_link.refuse && u_link.noted && u_link.echo == u_link.episode);
    end
  end
`endif

`ifdef REVIEW_DATA
  // held data crossing: no load of the held registers since the reader's
  // previous edge, counting the step of the reader's edge
  logic response_loaded = 1'b0;
  logic result_loaded = 1'b0;
  logic request_loaded = 1'b0;

  always_ff @(posedge step) begin
    response_loaded <= clk_core ? 1'b0 : (response_loaded || (clk_lane && u_link.response_load));
    result_loaded   <= clk_core ? 1'b0 : (result_loaded || (clk_lane && u_link.result_load));
    request_loaded  <= clk_lane ? 1'b0 : (request_loaded || (clk_core && u_link.accept));
  end

  always_comb begin
    if (u_checker.tracking && clk_core && u_link.answer) begin
      review_response_stable: assert (!response_loaded && !(clk_lane && u_link.response_load));
    end
`ifndef REVIEW_DATA_LINK
    if (u_checker.tracking && clk_core && u_link.result_take) begin
      review_result_stable: assert (!result_loaded && !(clk_lane && u_link.result_load));
    end
`endif
    if (u_checker.tracking && clk_lane && (access_valid || access_pending)) begin
      review_request_stable: assert (!request_loaded && !(clk_core && u_link.accept));
    end
  end
`endif

`ifdef REVIEW_EYE
  // one watched result, marked by result_count[31]; no other load carries
  // the mark
  logic watched_loaded = 1'b0;
  logic watched_taken = 1'b0;
  logic watched_reset = 1'b0;
  logic watched_load;
  logic watched_take;
  logic any_reset;

`ifdef REVIEW_EYE_OPEN
  // only a result loaded while both sides are out of link reset is watched
  assign watched_load = u_checker.tracking && clk_lane && u_link.result_load && result_count[31]
                     && !u_link.cancel && !u_link.refuse && !core_reset && !lane_reset;
`else
  assign watched_load = u_checker.tracking && clk_lane && u_link.result_load && result_count[31];
`endif
  assign watched_take = watched_loaded && clk_core && u_link.result_take && u_link.result_hold_count[31];
  assign any_reset    = !rst_core_n || !rst_lane_n || core_reset || lane_reset;

  always_comb begin
    if (clk_lane && u_link.result_load && (watched_loaded || !u_checker.tracking)) begin
      assume (!result_count[31]);
    end
  end

  always_ff @(posedge step) begin
    if (watched_load) watched_loaded <= 1'b1;
    if (watched_take) watched_taken <= 1'b1;
    if (watched_loaded && any_reset) watched_reset <= 1'b1;
  end

  always_comb begin
`ifndef REVIEW_EYE_KEPT
    if (watched_take) begin
      review_eye_once: assert (!watched_taken);
    end
`endif
`ifndef REVIEW_EYE_ONCE
    if (watched_loaded && clk_lane && u_link.result_load && !watched_reset && !any_reset) begin
      review_eye_kept: assert (watched_taken);
    end
`endif
  end
`endif

  link_checker u_checker (
    .settled        (settled),
    .rst_lane_n     (rst_lane_n),
    .clk_core       (clk_core),
    .clk_lane       (clk_lane),
    .core_reset     (core_reset),
    .lane_reset     (lane_reset),
    .link_lane_reset(link_lane_reset),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_write (link_req_write),
    .link_req_wdata (link_req_wdata),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_error (link_rsp_error),
    .link_rsp_rdata (link_rsp_rdata),
    .access_valid   (access_valid),
    .access_done    (access_done)
  );

endmodule
