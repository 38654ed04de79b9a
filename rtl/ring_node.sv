module ring_node #(
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic [2:0]  grid_cols_log2,
  output logic [2:0]  grid_rows_log2,
  output logic [2:0]  grid_bin_log2,
  output logic [5:0]  sensor_cfg,
  output logic        config_written,

  input  logic [2:0]  pass_state,
  input  logic [15:0] drop_count,
  input  logic [2:0]  active_cols_log2,
  input  logic [2:0]  active_rows_log2,
  input  logic [2:0]  active_bin_log2,
  input  logic [7:0]  droop,
  input  logic        alarm,
  input  logic [9:0]  temp,
  input  logic        temp_valid,
  input  logic        alarm_seen
);

  localparam logic [7:0] GRID        = 8'h00;
  localparam logic [7:0] SENSOR_CFG  = 8'h01;
  localparam logic [7:0] STATUS      = 8'h02;
  localparam logic [7:0] DROP_COUNT  = 8'h03;
  localparam logic [7:0] SENSOR      = 8'h04;
  localparam logic [7:0] ACTIVE_GRID = 8'h05;

  // input stage
  logic        in_valid;
  logic        in_write;
  logic [15:0] in_addr;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_write <= ring_in_write;
    in_addr  <= ring_in_addr;
    in_data  <= ring_in_data;
  end

  // register access
  logic       hit;
  logic       write_grid;
  logic       write_sensor_cfg;
  logic       write_status;
  logic [2:0] new_cols_log2;
  logic [2:0] new_rows_log2;
  logic [2:0] new_bin_log2;
  logic       grid_ok;
  logic       config_error;
  logic       alarm_sticky;

  assign hit              = in_valid && (in_addr[15:8] == RING_NODE);
  assign write_grid       = hit && in_write && (in_addr[7:0] == GRID);
  assign write_sensor_cfg = hit && in_write && (in_addr[7:0] == SENSOR_CFG);
  assign write_status     = hit && in_write && (in_addr[7:0] == STATUS);

  assign new_cols_log2 = in_data[2:0];
  assign new_rows_log2 = in_data[6:4];
  assign new_bin_log2  = in_data[10:8];
  assign grid_ok       = (new_cols_log2 >= 3'd3) && (new_cols_log2 <= 3'd6)
                      && (new_rows_log2 >= 3'd2) && (new_rows_log2 <= 3'd5)
                      && (new_bin_log2 >= 3'd3) && (new_bin_log2 <= 3'd6)
                      && ({1'b0, new_cols_log2} + {1'b0, new_bin_log2} <= 4'd11)
                      && ({1'b0, new_rows_log2} + {1'b0, new_bin_log2} <= 4'd11);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      grid_cols_log2 <= 3'd6;
      grid_rows_log2 <= 3'd5;
      grid_bin_log2  <= 3'd5;
      sensor_cfg     <= 6'd0;
      config_error   <= 1'b0;
      alarm_sticky   <= 1'b0;
      config_written <= 1'b0;
    end else begin
      if (write_grid && grid_ok) begin
        grid_cols_log2 <= new_cols_log2;
        grid_rows_log2 <= new_rows_log2;
        grid_bin_log2  <= new_bin_log2;
      end
      if (write_sensor_cfg) begin
        sensor_cfg <= in_data[5:0];
      end
      if (write_grid && !grid_ok) begin
        config_error <= 1'b1;
      end else if (write_status && in_data[8]) begin
        config_error <= 1'b0;
      end
      if (alarm_seen) begin
        alarm_sticky <= 1'b1;
      end else if (write_status && in_data[9]) begin
        alarm_sticky <= 1'b0;
      end
      config_written <= write_grid || write_sensor_cfg;
    end
  end

  logic [31:0] read_data;

  always_comb begin
    case (in_addr[7:0])
      GRID:        read_data = {21'd0, grid_bin_log2, 1'b0, grid_rows_log2, 1'b0, grid_cols_log2};
      SENSOR_CFG:  read_data = {26'd0, sensor_cfg};
      STATUS:      read_data = {22'd0, alarm_sticky, config_error, 5'd0, pass_state};
      DROP_COUNT:  read_data = {16'd0, drop_count};
      SENSOR:      read_data = {3'd0, temp_valid, 2'd0, temp, 7'd0, alarm, droop};
      ACTIVE_GRID: read_data = {21'd0, active_bin_log2, 1'b0, active_rows_log2, 1'b0, active_cols_log2};
      default:     read_data = 32'd0;
    endcase
  end

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= in_valid;
    end
    access_write <= in_write;
    access_addr  <= in_addr;
    access_data  <= (hit && !in_write) ? read_data : in_data;
  end

  // output stage, all fields 0 without a packet
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !access_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr  <= 16'd0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_write <= access_write;
      ring_out_addr  <= access_addr;
      ring_out_data  <= access_data;
    end
  end

endmodule
