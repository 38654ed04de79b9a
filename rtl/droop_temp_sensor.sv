module droop_temp_sensor (
  input  logic       clk,
  input  logic [5:0] cfg,
  output logic [7:0] droop,
  output logic       alarm,
  output logic [9:0] temp,
  output logic       temp_valid
);

endmodule
