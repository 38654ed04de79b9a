package sensor_stim_pkg;

  // pin values applied at the next clk edge
  logic [7:0] droop = 8'd0;
  logic       alarm = 1'b0;
  logic [9:0] temp = 10'd0;
  logic       temp_valid = 1'b0;

  // configuration seen at the last clk edge
  logic [5:0] cfg_seen = 6'd0;

endpackage
