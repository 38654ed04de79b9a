module droop_temp_sensor (
  input  logic       clk,
  input  logic [5:0] cfg,
  output logic [7:0] droop,
  output logic       alarm,
  output logic [9:0] temp,
  output logic       temp_valid
);

  // outputs change right after the edge, so registers behind see them one cycle later
  always_ff @(posedge clk) begin
    droop <= sensor_stim_pkg::droop;
    alarm <= sensor_stim_pkg::alarm;
    temp <= sensor_stim_pkg::temp;
    temp_valid <= sensor_stim_pkg::temp_valid;
    sensor_stim_pkg::cfg_seen <= cfg;
  end

endmodule
