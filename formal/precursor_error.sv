// Error bits of release 1.2 against the LMS error of the specification
// (section Clock recovery on any data, and the equalizer chapter's LMS
// error of release 1.2):
//
//   e[n] = x[n] >= L d[n] + h1 (d[n-1] + d[n+1]) + h2 d[n-2]
//
// with d[n+1] of the last symbol of a word taken as -1, and the taps and
// level as they were two cycles earlier (the threshold registers and their
// copies beside the slicers). The reference below computes the sum itself,
// with no threshold table. The units' registers start in any state; an
// error bit depends only on the inputs of the three cycles before it, so
// the assertion is made from the fourth cycle on.
module precursor_error (
  input logic clk,
  input logic reset,
  input logic [11:0] taps,
  input logic [5:0] level,
  input logic [5:0] monitor_offset,
  input logic [143:0] sample_data,
  input logic [143:0] sample_monitor,
  input logic [23:0] decision,
  input logic [1:0] decision_previous,
  input logic decision_valid
);

  logic [71:0] error_threshold;
  logic [35:0] data_threshold;
  logic [35:0] phase_threshold;
  logic [35:0] monitor_threshold;
  logic [23:0] error;
  logic [23:0] phase_error;
  logic [23:0] monitor;
  logic [23:0] data;
  logic valid;

  lane_thresholds #(.TAPS(2)) u_thresholds (
    .clk(clk), .taps(taps), .level(level), .monitor_offset(monitor_offset),
    .data_threshold(data_threshold), .error_threshold(error_threshold),
    .phase_threshold(phase_threshold), .monitor_threshold(monitor_threshold)
  );

  error_slicer #(.TAPS(2)) u_error_slicer (
    .clk(clk), .reset(reset), .sample_data(sample_data), .sample_monitor(sample_monitor),
    .decision(decision), .decision_previous(decision_previous), .decision_valid(decision_valid),
    .error_threshold(error_threshold), .phase_threshold(phase_threshold),
    .monitor_threshold(monitor_threshold), .error(error), .phase_error(phase_error),
    .monitor(monitor), .data(data), .valid(valid)
  );

  // taps and level two cycles back
  logic [11:0] taps_1, taps_2;
  logic [5:0] level_1, level_2;
  always_ff @(posedge clk) begin
    taps_1 <= taps;
    taps_2 <= taps_1;
    level_1 <= level;
    level_2 <= level_1;
  end

  // a value times d[k], +1 for a one and -1 for a zero
  function automatic logic signed [11:0] times(input logic signed [11:0] value, input logic bit_value);
    return bit_value ? value : -value;
  endfunction

  logic [23:0] reference_next;
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic d0, d_before, d_after, d_two;
      logic signed [11:0] h1, h2, l, x, threshold;
      // d[-2] and d[-1] come from the word before, and d[24] is -1
      d0 = decision[i];
      d_before = i >= 1 ? decision[i-1] : decision_previous[0];
      d_two = i >= 2 ? decision[i-2] : decision_previous[1-i];
      d_after = i <= 22 ? decision[i+1] : 1'b0;
      h1 = 12'(signed'(taps_2[5:0]));
      h2 = 12'(signed'(taps_2[11:6]));
      l = 12'(signed'(level_2));
      x = 12'(signed'(sample_data[6*i+:6]));
      threshold = times(l, d0) + times(h1, d_before) + times(h1, d_after) + times(h2, d_two);
      reference_next[i] = x >= threshold;
    end
  end

  logic [23:0] reference;
  always_ff @(posedge clk) begin
    if (reset || !decision_valid) begin
      reference <= '0;
    end else begin
      reference <= reference_next;
    end
  end

  logic [2:0] cycles = '0;
  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  // one symbol a task, so that each proof holds one symbol's cone
`ifndef PRECURSOR_SYMBOL
  `define PRECURSOR_SYMBOL 0
`endif
  always_comb begin
    if (cycles >= 3'd3) begin
      assert (error[`PRECURSOR_SYMBOL] == reference[`PRECURSOR_SYMBOL]);
    end
  end

endmodule
