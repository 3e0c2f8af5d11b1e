// formal stand-in for rtl/sync_bit.sv, read in its place by the metastable
// tasks of link_proof.sby
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  // A first stage that samples a changing input can settle to the old
  // value, so it may keep it for one more edge when keep_old is high.
  (* anyseq *) logic keep_old;
  logic meta;
  logic late;
  logic hold;

  assign hold = data_in != meta && keep_old && !late;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta     <= RESET_VALUE;
      data_out <= RESET_VALUE;
      late     <= 1'b0;
    end else begin
      late     <= hold;
      meta     <= hold ? meta : data_in;
      data_out <= meta;
    end
  end

endmodule
