// eight tiles, two SRAMs and 5 logic cells of its own, 1 of them SLVT
module rxeq_top (clk_lane,
    rst_n,
    lane_in,
    lane_out,
    mem_addr,
    mem_rdata);
 input clk_lane;
 input rst_n;
 input [31:0] lane_in;
 output [31:0] lane_out;
 input [7:0] mem_addr;
 output [255:0] mem_rdata;

 wire reset_buffered;
 wire reset_n;
 wire clk_buffered;
 wire one;
 wire [7:0] addr_buffered;

 BUFx12_ASAP7_75t_SL clkbuf_0_clk_lane (.A(clk_lane),
    .Y(clk_buffered));
 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(reset_n));
 BUFx4_ASAP7_75t_L reset_buffer (.A(reset_n),
    .Y(reset_buffered));
 BUFx2_ASAP7_75t_R input2 (.A(mem_addr[0]),
    .Y(addr_buffered[0]));
 BUFx2_ASAP7_75t_R input3 (.A(mem_addr[1]),
    .Y(addr_buffered[1]));
 TIEHIx1_ASAP7_75t_R tie_one (.H(one));
 rxeq_lane u_lane0 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[3],
    lane_in[2],
    lane_in[1],
    lane_in[0]}),
    .data_out(lane_out[3:0]));
 rxeq_lane u_lane1 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[7],
    lane_in[6],
    lane_in[5],
    lane_in[4]}),
    .data_out(lane_out[7:4]));
 rxeq_lane u_lane2 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[11],
    lane_in[10],
    lane_in[9],
    lane_in[8]}),
    .data_out(lane_out[11:8]));
 rxeq_lane u_lane3 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[15],
    lane_in[14],
    lane_in[13],
    lane_in[12]}),
    .data_out(lane_out[15:12]));
 rxeq_lane u_lane4 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[19],
    lane_in[18],
    lane_in[17],
    lane_in[16]}),
    .data_out(lane_out[19:16]));
 rxeq_lane u_lane5 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[23],
    lane_in[22],
    lane_in[21],
    lane_in[20]}),
    .data_out(lane_out[23:20]));
 rxeq_lane u_lane6 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[27],
    lane_in[26],
    lane_in[25],
    lane_in[24]}),
    .data_out(lane_out[27:24]));
 rxeq_lane u_lane7 (.clk_lane(clk_buffered),
    .rst_lane_n(reset_buffered),
    .data_in({lane_in[31],
    lane_in[30],
    lane_in[29],
    lane_in[28]}),
    .data_out(lane_out[31:28]));
 fakeram_256x128 \u_sram0/u_macro  (.clk(clk_buffered),
    .ce_in(one),
    .we_in(1'b0),
    .addr_in({addr_buffered[1:0],
    mem_addr[7:2]}),
    .rd_out(mem_rdata[127:0]));
 fakeram_256x128 \u_sram1/u_macro  (.clk(clk_buffered),
    .ce_in(one),
    .we_in(1'b0),
    .addr_in({addr_buffered[1:0],
    mem_addr[7:2]}),
    .rd_out(mem_rdata[255:128]));
endmodule
