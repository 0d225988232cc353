module scan_part (clk,
    rst_n,
    scan_en,
    scan_mode,
    d,
    q,
    scan_in,
    scan_out,
    VPWR,
    VGND);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  inout VPWR;
  inout VGND;

  wire gclk;
  wire test_enable;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q4_n;
  wire \u_core/q[5] ;
  wire scan_mid;
  wire scan_mid_n;
  wire scan_mid_nn;

  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 (.VPWR(VPWR), .VGND(VGND));
  sky130_fd_sc_hd__fill_2 FILLER_0 (.VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_ef_sc_hd__decap_12 FILLER_1 (.VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__or2_1 test_or (.A(scan_en), .B(scan_mode), .X(test_enable), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__sdlclkp_2 root_gate (.CLK(clk), .GATE(d), .SCE(test_enable), .GCLK(gclk), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));

  sky130_fd_sc_hd__sdfxtp_1 flop0 (.CLK(gclk), .D(d), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__sdfrtp_1 flop1 (.CLK(clk), .D(q0), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__inv_1 scan_invert0 (.A(q1), .Y(scan_mid_n), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__clkinv_2 scan_invert1 (.A(scan_mid_n), .Y(scan_mid_nn), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__dlygate4sd3_1 hold0 (.A(scan_mid_nn), .X(scan_mid), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__sedfxtp_1 flop2 (.CLK(gclk), .D(q1), .DE(d), .SCD(scan_mid), .SCE(scan_en), .Q(q2), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__buf_2 output0 (.A(q2), .X(scan_out[0]), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));

  sky130_fd_sc_hd__sdfstp_1 flop3 (.CLK(clk), .D(q2), .SET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q3), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__sdfxbp_1 flop4 (.CLK(gclk), .D(q3), .SCD(q3), .SCE(scan_en), .Q(q4), .Q_N(q4_n), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  sky130_fd_sc_hd__sdfxtp_1 \u_core/flop5  (.CLK(gclk), .D(q4_n), .SCD(q4), .SCE(scan_en), .Q(\u_core/q[5] ), .VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));
  assign scan_out[1] = \u_core/q[5] ;
  assign q = \u_core/q[5] ;
endmodule

module scan_chain (clk,
    pclk,
    rst_n,
    presetn,
    scan_en,
    scan_mode,
    d,
    q,
    scan_in,
    scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input scan_mode;
  input [1:0] d;
  output [2:0] q;
  input [5:0] scan_in;
  output [5:0] scan_out;

  wire net1;
  wire net2;
  wire net3;
  wire top_q0;
  wire top_q1;
  wire apb_q0;
  wire apb_q1;
  wire apb_q0_n;
  wire [1:0] part1_out;

  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
  sky130_fd_sc_hd__decap_4 FILLER_2 ();
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0 (.A(clk), .X(net1));
  sky130_fd_sc_hd__clkbuf_4 clkbuf_1 (.A(net1), .X(net2));
  sky130_fd_sc_hd__buf_4 input0 (.A(scan_in[2]), .X(net3));

  scan_part u_part0 (.clk(net2), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .d(d[0]), .q(q[0]),
    .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
  scan_part u_part1 (.clk(net1), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .d(d[1]), .q(q[1]),
    .scan_in({scan_in[3], net3}), .scan_out(part1_out));
  sky130_fd_sc_hd__buf_2 output2 (.A(part1_out[0]), .X(scan_out[2]));
  sky130_fd_sc_hd__buf_2 output3 (.A(part1_out[1]), .X(scan_out[3]));

  sky130_fd_sc_hd__sdfrtp_1 top_flop0 (.CLK(net2), .D(d[0]), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(top_q0));
  sky130_fd_sc_hd__sdfxtp_1 top_flop1 (.CLK(net1), .D(top_q0), .SCD(top_q0), .SCE(scan_en), .Q(top_q1));
  sky130_fd_sc_hd__buf_2 output4 (.A(top_q1), .X(scan_out[4]));

  sky130_fd_sc_hd__sdfrtp_1 apb_flop0 (.CLK(pclk), .D(d[1]), .RESET_B(presetn), .SCD(scan_in[5]), .SCE(scan_en), .Q(apb_q0));
  sky130_fd_sc_hd__inv_1 apb_invert (.A(apb_q0), .Y(apb_q0_n));
  sky130_fd_sc_hd__sdfrtp_1 apb_flop1 (.CLK(pclk), .D(apb_q0), .RESET_B(presetn), .SCD(apb_q0_n), .SCE(scan_en), .Q(apb_q1));
  assign scan_out[5] = apb_q1;
  assign q[2] = apb_q1;
endmodule
