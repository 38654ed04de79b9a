module bin_slice (clk, rst);
  input clk;
  input rst;
  wire reset_n;
  SDFHx1_ASAP7_75t_R \reset$_DFF_P_ (.CLK(clk), .D(rst), .SE(1'b0), .SI(1'b0), .QN(reset_n));
  INVx1_ASAP7_75t_R _100_ (.A(reset_n), .Y());
endmodule
