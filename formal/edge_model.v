// a flip-flop takes its input at every step at which its clock is 1
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire edge_now = CLK == CLK_POLARITY;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(edge_now ? D : Q), .Q(Q));
endmodule

// an asynchronous reset or load acts at once and holds while it is asserted
module \$adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter [WIDTH-1:0] ARST_VALUE = 0;
  input CLK, ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire edge_now = CLK == CLK_POLARITY;
  wire clear = ARST == ARST_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(clear ? ARST_VALUE : edge_now ? D : held), .Q(held));
  assign Q = clear ? ARST_VALUE : held;
endmodule

module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK, ALOAD;
  input [WIDTH-1:0] AD, D;
  output [WIDTH-1:0] Q;

  wire edge_now = CLK == CLK_POLARITY;
  wire load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : edge_now ? D : held), .Q(held));
  assign Q = load ? AD : held;
endmodule
