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

  // tile resets
  logic lane_reset;
  logic core_reset;

  reset_sync u_lane_reset (
    .clk        (clk_lane),
    .reset_n_raw(rst_lane_n),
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

  // environment
  logic settled;
  wire step = 1'b1;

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
