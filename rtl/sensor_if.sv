module sensor_if (
  input  logic       clk,
  input  logic       rst,

  input  logic [5:0] config_in,
  output logic [5:0] sensor_cfg,
  input  logic [7:0] sensor_droop,
  input  logic       sensor_alarm,
  input  logic [9:0] sensor_temp,
  input  logic       sensor_temp_valid,

  output logic [7:0] droop_near,
  output logic       alarm_near,
  output logic [9:0] temp_near,
  output logic       temp_valid_near,

  output logic [7:0] sens_droop,
  output logic       sens_alarm,
  output logic [9:0] sens_temp,
  output logic       sens_temp_valid
);

  // configuration register next to the sensor
  always_ff @(posedge clk) begin
    if (rst) begin
      sensor_cfg <= 6'd0;
    end else begin
      sensor_cfg <= config_in;
    end
  end

  // register just outside the halo, then one at the south edge
  // The status snapshot takes the first, so that the port registers drive their ports alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      droop_near      <= 8'd0;
      alarm_near      <= 1'b0;
      temp_near       <= 10'd0;
      temp_valid_near <= 1'b0;
      sens_droop      <= 8'd0;
      sens_alarm      <= 1'b0;
      sens_temp       <= 10'd0;
      sens_temp_valid <= 1'b0;
    end else begin
      droop_near      <= sensor_droop;
      alarm_near      <= sensor_alarm;
      temp_near       <= sensor_temp;
      temp_valid_near <= sensor_temp_valid;
      sens_droop      <= droop_near;
      sens_alarm      <= alarm_near;
      sens_temp       <= temp_near;
      sens_temp_valid <= temp_valid_near;
    end
  end

endmodule
