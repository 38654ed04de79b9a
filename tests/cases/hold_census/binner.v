module binner (clk, scan_in, scan_out, d, q);
  input clk;
  input scan_in;
  output scan_out;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(1'b0), .SI(scan_in), .QN(n1));
  HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(d), .SE(1'b0), .SI(n2), .QN(n3));
  HB1xp67_ASAP7_75t_R hold2 (.A(n3), .Y(n4));
  SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(n1), .SE(1'b0), .SI(n4), .QN(scan_out));
  BUFx2_ASAP7_75t_R output_buffer (.A(n3), .Y(q));
endmodule
