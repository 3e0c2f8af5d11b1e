`include "link_options.svh"

module link_checker (
  input  logic        settled,
  input  logic        rst_lane_n,
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        core_reset,
  input  logic        lane_reset,
  input  logic        link_lane_reset,
  input  logic        link_req_valid,
  input  logic        link_req_ready,
  input  logic        link_req_write,
  input  logic [31:0] link_req_wdata,
  input  logic        link_rsp_valid,
  input  logic        link_rsp_error,
  input  logic [31:0] link_rsp_rdata,
  input  logic        access_valid,
  input  logic        access_done
);

  wire step = 1'b1;

  // power-up
  // Each domain counts from the first edge of its clock with its internal
  // reset high. Events before both domains have passed that edge are not
  // checked, because the flops start at any value.
  logic core_started = 1'b0;
  logic lane_started = 1'b0;
  logic tracking;

  always_ff @(posedge step) begin
    core_started <= core_started || (clk_core && core_reset);
    lane_started <= lane_started || (clk_lane && lane_reset);
  end

  assign tracking = core_started && lane_started;

  // events of this step
  logic accept;
  logic response;
  logic forget;
  logic access_start;
  logic access_end;
  logic lane_reset_edge;

  assign accept          = tracking && clk_core && link_req_valid && link_req_ready;
  assign response        = tracking && clk_core && link_rsp_valid;
  assign forget          = clk_core && (core_reset || link_lane_reset);
  assign access_start    = tracking && clk_lane && access_valid;
  assign access_end      = tracking && clk_lane && access_done && !lane_reset;
  assign lane_reset_edge = clk_lane && lane_reset;

  // latest accepted request
  // An access belongs to the request accepted last before its lane edge,
  // because the held request data that the lane reads changes only on an
  // accept.
  logic        request_seen = 1'b0;
  logic        request_answered;
  logic        request_dropped;
  logic        request_in_reset;
  logic        request_lane_reset;
  logic [1:0]  request_accesses;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [7:0]  request_age;
  logic        request_open;

  assign request_open = request_seen && !request_answered && !request_dropped;

  always_ff @(posedge step) begin
    if (accept) begin
      request_seen       <= 1'b1;
      request_answered   <= 1'b0;
      request_dropped    <= 1'b0;
      request_in_reset   <= lane_reset;
      request_lane_reset <= lane_reset_edge;
      request_accesses   <= 2'd0;
      request_write      <= link_req_write;
      request_wdata      <= link_req_wdata;
      request_age        <= 8'd0;
    end else begin
      if (response) begin
        request_answered <= 1'b1;
      end
      if (forget) begin
        request_dropped <= 1'b1;
      end
      if (lane_reset_edge) begin
        request_lane_reset <= 1'b1;
      end
      if (access_start && request_accesses != 2'd3) begin
        request_accesses <= request_accesses + 2'd1;
      end
      if (clk_core && request_age != 8'hff) begin
        request_age <= request_age + 8'd1;
      end
    end
  end

  // one access in the register file at a time
  logic access_busy = 1'b0;

  always_ff @(posedge step) begin
    if (lane_reset_edge || access_end) begin
      access_busy <= 1'b0;
    end else if (access_start) begin
      access_busy <= 1'b1;
    end
  end

  // responses
  always_comb begin
    if (response) begin
      response_requested: assert (request_seen && !request_dropped);
      response_single:    assert (!request_answered);
      response_data:      assert (link_rsp_rdata == request_wdata && link_rsp_error == request_write);
      response_not_reset: assert (!request_in_reset);
`ifndef LINK_DATA_ONLY
      response_lane_up:   assert (!link_lane_reset);
`endif
    end
  end

  // accesses
  always_comb begin
    if (access_start) begin
      access_requested:   assert (request_seen);
      access_single:      assert (request_accesses == 2'd0);
      access_not_reset:   assert (!request_in_reset);
      access_before_lane: assert (!request_lane_reset);
      access_alone:       assert (!access_busy);
    end
  end

  // ready
  always_comb begin
    ready_in_reset: assert (!(link_req_ready && (core_reset || link_lane_reset)));
  end

`ifdef LINK_COVER
  // reachability of whole handshakes under the same assumptions
  logic answered_before = 1'b0;

  always_ff @(posedge step) begin
    answered_before <= answered_before || response;
  end

  always_comb begin
    cover_access:          cover (access_start);
    cover_response:        cover (response);
    cover_second_response: cover (response && answered_before);
  end
`endif

`ifdef LINK_LIVE
  // after settling: requests accepted then are answered in time, and ready
  // is never low for LINK_GAP core edges in a row
  logic       request_settled;
  logic [7:0] ready_low = 8'd0;

  always_ff @(posedge step) begin
    if (accept) request_settled <= settled;
    if (clk_core) ready_low <= (link_req_ready || !settled) ? 8'd0 : (ready_low == 8'hff ? 8'hff : ready_low + 8'd1);
  end

  always_comb begin
    if (clk_core && request_open && !response && request_settled) begin
      live_response: assert (request_age < 8'(`LINK_CYCLES - 1));
    end
    if (clk_core && settled) begin
      live_ready: assert (ready_low < 8'(`LINK_GAP));
    end
  end
`endif

`ifdef LINK_PROBE
  // once the core has seen a raw lane reset (link_lane_reset high after the
  // raw reset fell), ready does not rise while the lane's own reset is high;
  // before that it can, since the core learns of a raw lane reset only two
  // core edges after it
  logic ready_before = 1'b1;
  logic raw_lane_before = 1'b0;
  logic lane_reset_told = 1'b0;

  always_ff @(posedge step) begin
    ready_before    <= link_req_ready;
    raw_lane_before <= rst_lane_n;
    lane_reset_told <= (raw_lane_before && !rst_lane_n) ? 1'b0 : (lane_reset_told || link_lane_reset);
  end

  always_comb begin
    probe_ready_lane_reset: assert (!(tracking && link_req_ready && !ready_before && lane_reset && lane_reset_told));
  end
`endif

`ifdef LINK_RESPONSE
  // bounded response: an accepted request is answered at one of the first
  // LINK_CYCLES core edges after its accept
  localparam int CYCLES = `LINK_CYCLES;

  always_comb begin
    if (clk_core && request_open && !response) begin
      response_in_time: assert (request_age < 8'(CYCLES - 1));
    end
  end
`endif

endmodule
