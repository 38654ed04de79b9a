module cfg_cross (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [2:0] ring_cols_log2,
  input  logic [2:0] ring_rows_log2,
  input  logic [2:0] ring_bin_log2,
  input  logic [5:0] ring_sensor_cfg,
  input  logic       ring_written,

  input  logic       clk,
  input  logic       rst,
  output logic [2:0] pending_cols_log2,
  output logic [2:0] pending_rows_log2,
  output logic [2:0] pending_bin_log2,
  output logic [5:0] sensor_cfg
);

  logic        request;
  logic        acknowledge;
  logic        want;
  logic [14:0] hold;

  // ring side
  logic acknowledge_sync;
  logic want_sync;
  logic request_delay_1;
  logic request_delay_2;
  logic dirty;
  logic idle;
  logic quiet;
  logic send;

  sync_bit u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_bit u_want_sync (
    .clk (ring_clk),
    .d   (want),
    .q   (want_sync)
  );

  assign idle  = (request == acknowledge_sync);
  assign quiet = (request == request_delay_1) && (request_delay_1 == request_delay_2);
  assign send  = !ring_rst && idle && quiet && (dirty || ring_written || want_sync);

  // a reset that flips the request makes the clk side take the held value once
  // more, which is stable, since nothing is loaded until that capture is acknowledged
  always_ff @(posedge ring_clk) begin
    request_delay_1 <= request;
    request_delay_2 <= request_delay_1;
    if (ring_rst) begin
      request <= 1'b0;
      dirty   <= 1'b1;
    end else begin
      if (send) begin
        request <= !request;
      end
      dirty <= (dirty || ring_written) && !send;
    end
  end

  // loaded only with a toggle, so it is stable from two ring cycles before a toggle until the next
  always_ff @(posedge ring_clk) begin
    if (send) begin
      hold <= {ring_sensor_cfg, ring_bin_log2, ring_rows_log2, ring_cols_log2};
    end
  end

  // clk side
  logic request_sync;
  logic capture;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = !rst && (request_sync != acknowledge);

  // the acknowledge copies the request in reset too, so a reset of this side
  // alone closes an open transfer without taking it, and want asks for it again
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      want              <= 1'b1;
      pending_cols_log2 <= 3'd6;
      pending_rows_log2 <= 3'd5;
      pending_bin_log2  <= 3'd5;
      sensor_cfg        <= 6'd0;
    end else if (capture) begin
      want              <= 1'b0;
      pending_cols_log2 <= hold[2:0];
      pending_rows_log2 <= hold[5:3];
      pending_bin_log2  <= hold[8:6];
      sensor_cfg        <= hold[14:9];
    end
  end

endmodule
