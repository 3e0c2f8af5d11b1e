`include "clocks.svh"

module mutant_environment (
  input logic clk_core,
  input logic clk_lane,
  input logic scan_en
);

  // scan_en is 0 in function (Lane tile ports)
  always_comb assume (!scan_en);

`ifdef TWO_LANE_EDGES
  // clk_lane at 1.074 GHz and clk_core at 537 MHz, in any phase, put exactly
  // two lane edges into every core period (Lane tile ports). A lane edge at
  // the step of a core edge ends that period.
  logic       any_edge;
  logic [1:0] lane_edges;
  logic [1:0] lane_edges_now;

  assign any_edge = clk_core | clk_lane;
  assign lane_edges_now = lane_edges + 2'(clk_lane);

  always_ff @(posedge any_edge) begin
    lane_edges <= clk_core ? 2'd0 : lane_edges_now;
  end

  always_comb begin
    if (clk_core) begin
      assume (lane_edges_now == 2'd2);
    end else begin
      assume (lane_edges_now <= 2'd2);
    end
  end
`endif

endmodule

bind rxeq_lane mutant_environment u_environment (.*);
