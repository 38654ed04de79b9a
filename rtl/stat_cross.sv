module stat_cross (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  pass_state,
  input  logic [15:0] drop_count,
  input  logic [2:0]  grid_cols_log2,
  input  logic [2:0]  grid_rows_log2,
  input  logic [2:0]  grid_bin_log2,
  input  logic [7:0]  sens_droop,
  input  logic        sens_alarm,
  input  logic [9:0]  sens_temp,
  input  logic        sens_temp_valid,

  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic [2:0]  ring_pass_state,
  output logic [15:0] ring_drop_count,
  output logic [2:0]  ring_cols_log2,
  output logic [2:0]  ring_rows_log2,
  output logic [2:0]  ring_bin_log2,
  output logic [7:0]  ring_droop,
  output logic        ring_alarm,
  output logic [9:0]  ring_temp,
  output logic        ring_temp_valid,
  output logic        ring_alarm_seen
);

  // two ring cycles and the synchronizer's uncertainty, in clk cycles
  localparam logic [4:0] QUIET = 5'd31;

  logic        request;
  logic        acknowledge;
  logic [48:0] hold;

  // clk side
  logic       acknowledge_sync;
  logic       request_next;
  logic [4:0] quiet_count;
  logic       alarm_sticky;
  logic       load;

  sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign load = !rst && (request == acknowledge_sync) && (quiet_count == 5'd0);

  // a reset that flips the request makes the ring side take the held snapshot
  // once more, which is stable, since nothing is loaded until that is acknowledged
  always_comb begin
    if (rst) begin
      request_next = 1'b0;
    end else begin
      request_next = request ^ load;
    end
  end

  // the snapshot stays unchanged for QUIET cycles after every change of the request
  always_ff @(posedge clk) begin
    request <= request_next;
    if (rst || (request_next != request)) begin
      quiet_count <= QUIET;
    end else if (quiet_count != 5'd0) begin
      quiet_count <= quiet_count - 5'd1;
    end
    if (rst || load) begin
      alarm_sticky <= 1'b0;
    end else if (sens_alarm) begin
      alarm_sticky <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold <= {alarm_sticky || sens_alarm, sens_temp_valid, sens_temp, sens_alarm, sens_droop,
               grid_bin_log2, grid_rows_log2, grid_cols_log2, drop_count, pass_state};
    end
  end

  // ring side: cleared in its reset, then refreshed by the next snapshot
  logic request_sync;
  logic capture;

  sync_bit u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = (request_sync != acknowledge);

  always_ff @(posedge ring_clk) begin
    acknowledge     <= request_sync;
    ring_alarm_seen <= capture && hold[48] && !ring_rst;
    if (ring_rst) begin
      ring_pass_state <= 3'd0;
      ring_drop_count <= 16'd0;
      ring_cols_log2  <= 3'd0;
      ring_rows_log2  <= 3'd0;
      ring_bin_log2   <= 3'd0;
      ring_droop      <= 8'd0;
      ring_alarm      <= 1'b0;
      ring_temp       <= 10'd0;
      ring_temp_valid <= 1'b0;
    end else if (capture) begin
      ring_pass_state <= hold[2:0];
      ring_drop_count <= hold[18:3];
      ring_cols_log2  <= hold[21:19];
      ring_rows_log2  <= hold[24:22];
      ring_bin_log2   <= hold[27:25];
      ring_droop      <= hold[35:28];
      ring_alarm      <= hold[36];
      ring_temp       <= hold[46:37];
      ring_temp_valid <= hold[47];
    end
  end

endmodule
