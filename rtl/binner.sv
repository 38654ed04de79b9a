module binner #(
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [10:0]  req_bin,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [71:0]  ret_data,
  output logic         ret_last,
  output logic         ret_overflow,

  output logic [7:0]   sens_droop,
  output logic         sens_alarm,
  output logic [9:0]   sens_temp,
  output logic         sens_temp_valid,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // chains are stitched after placement

  // resets
  logic rst;
  logic ring_rst;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // slice ports, collected per slice
  logic [7:0]  desc_credit;
  logic [7:0]  end_retired;
  logic [15:0] drop;
  logic [7:0]  list_valid;
  logic [71:0] list_data [8];
  logic [7:0]  list_last;
  logic [7:0]  list_overflow;
  logic [7:0]  ret_grant;
  logic [7:0]  ret_grant_tag;
  logic [15:0] slice_scan_out;

  // slice chains straight to the ports
  assign scan_out = {2'b00, slice_scan_out};

  // active and pending grids
  logic [2:0] grid_cols_log2;
  logic [2:0] grid_rows_log2;
  logic [2:0] grid_bin_log2;
  logic [2:0] pending_cols_log2;
  logic [2:0] pending_rows_log2;
  logic [2:0] pending_bin_log2;

  // primitive link
  logic         prim_allow_next;
  logic         prim_empty_next;
  logic         pass_head;
  logic         inject_end;
  logic         flush_select;
  logic         head_valid;
  logic [113:0] head;

  prim_in u_prim_in (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data[113:0]),
    .allow_next (prim_allow_next),
    .pop        (pass_head),
    .head_valid (head_valid),
    .head       (head),
    .empty_next (prim_empty_next)
  );

  // pass control
  logic       advance;
  logic       requests_idle;
  logic       clear;
  logic [2:0] pass_state;
  logic       ready_next;

  pass_ctrl u_pass_ctrl (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_begin        (head[112]),
    .head_end          (head[113]),
    .advance           (advance),
    .requests_idle     (requests_idle),
    .end_retired       (end_retired),
    .pending_cols_log2 (pending_cols_log2),
    .pending_rows_log2 (pending_rows_log2),
    .pending_bin_log2  (pending_bin_log2),
    .pass_head         (pass_head),
    .inject_end        (inject_end),
    .flush_select      (flush_select),
    .clear             (clear),
    .state             (pass_state),
    .prim_allow_next   (prim_allow_next),
    .ready_next        (ready_next),
    .grid_cols_log2    (grid_cols_log2),
    .grid_rows_log2    (grid_rows_log2),
    .grid_bin_log2     (grid_bin_log2)
  );

  // candidate range
  logic        range_valid;
  logic        bcast_ready;
  logic [15:0] range_index;
  logic [15:0] range_x0;
  logic [15:0] range_x1;
  logic [15:0] range_d0;
  logic [15:0] range_d1;
  logic [5:0]  range_col_first;
  logic [5:0]  range_col_last;
  logic [4:0]  range_row_first;
  logic [4:0]  range_row_last;
  logic        range_end;

  range_calc u_range_calc (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .grid_cols_log2 (grid_cols_log2),
    .grid_rows_log2 (grid_rows_log2),
    .grid_bin_log2  (grid_bin_log2),
    .in_valid       (pass_head),
    .inject_end     (inject_end),
    .flush_select   (flush_select),
    .in_index       (head[15:0]),
    .in_x0          (head[31:16]),
    .in_y0          (head[47:32]),
    .in_x1          (head[63:48]),
    .in_y1          (head[79:64]),
    .in_d0          (head[95:80]),
    .in_d1          (head[111:96]),
    .in_end         (head[113]),
    .out_ready      (bcast_ready),
    .advance        (advance),
    .out_valid      (range_valid),
    .out_index      (range_index),
    .out_x0         (range_x0),
    .out_x1         (range_x1),
    .out_d0         (range_d0),
    .out_d1         (range_d1),
    .out_col_first  (range_col_first),
    .out_col_last   (range_col_last),
    .out_row_first  (range_row_first),
    .out_row_last   (range_row_last),
    .out_end        (range_end)
  );

  // broadcast along the spine
  logic [2:0]  half_cols_log2 [2];
  logic [2:0]  half_rows_log2 [2];
  logic [2:0]  half_bin_log2  [2];
  logic        half_clear     [2];
  logic        half_valid     [2];
  logic [15:0] half_index     [2];
  logic [15:0] half_x0        [2];
  logic [15:0] half_x1        [2];
  logic [15:0] half_d0        [2];
  logic [15:0] half_d1        [2];
  logic [5:0]  half_col_first [2];
  logic [5:0]  half_col_last  [2];
  logic [4:0]  half_row_first [2];
  logic [4:0]  half_row_last  [2];
  logic        half_end       [2];

  bcast_pipe u_bcast_pipe (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .grid_cols_log2 (grid_cols_log2),
    .grid_rows_log2 (grid_rows_log2),
    .grid_bin_log2  (grid_bin_log2),
    .clear          (clear),
    .in_valid       (range_valid),
    .in_ready       (bcast_ready),
    .in_index       (range_index),
    .in_x0          (range_x0),
    .in_x1          (range_x1),
    .in_d0          (range_d0),
    .in_d1          (range_d1),
    .in_col_first   (range_col_first),
    .in_col_last    (range_col_last),
    .in_row_first   (range_row_first),
    .in_row_last    (range_row_last),
    .in_end         (range_end),
    .desc_credit    (desc_credit),
    .half_cols_log2 (half_cols_log2),
    .half_rows_log2 (half_rows_log2),
    .half_bin_log2  (half_bin_log2),
    .half_clear     (half_clear),
    .half_valid     (half_valid),
    .half_index     (half_index),
    .half_x0        (half_x0),
    .half_x1        (half_x1),
    .half_d0        (half_d0),
    .half_d1        (half_d1),
    .half_col_first (half_col_first),
    .half_col_last  (half_col_last),
    .half_row_first (half_row_first),
    .half_row_last  (half_row_last),
    .half_end       (half_end)
  );

  // bin requests
  logic       last_taken;
  logic [3:0] lookup_valid   [2];
  logic [4:0] lookup_row     [2];
  logic [2:0] lookup_lcol    [2];
  logic       lookup_outside [2];
  logic       order_pop;
  logic [2:0] order_head;
  logic       order_head_valid_next;
  logic [2:0] order_head_next;

  req_in u_req_in (
    .clk                   (clk),
    .rst                   (rst),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_bin               (req_bin),
    .ready_next            (ready_next),
    .prim_empty_next       (prim_empty_next),
    .last_taken            (last_taken),
    .requests_idle         (requests_idle),
    .grid_cols_log2        (grid_cols_log2),
    .grid_rows_log2        (grid_rows_log2),
    .lookup_valid          (lookup_valid),
    .lookup_row            (lookup_row),
    .lookup_lcol           (lookup_lcol),
    .lookup_outside        (lookup_outside),
    .order_pop             (order_pop),
    .order_head            (order_head),
    .order_head_valid_next (order_head_valid_next),
    .order_head_next       (order_head_next)
  );

  // list return
  ret_merge u_ret_merge (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .list_valid            (list_valid),
    .list_data             (list_data),
    .list_last             (list_last),
    .list_overflow         (list_overflow),
    .ret_grant             (ret_grant),
    .ret_grant_tag         (ret_grant_tag),
    .order_head            (order_head),
    .order_head_valid_next (order_head_valid_next),
    .order_head_next       (order_head_next),
    .order_pop             (order_pop),
    .last_taken            (last_taken),
    .ret_valid             (ret_valid),
    .ret_ready             (ret_ready),
    .ret_data              (ret_data),
    .ret_last              (ret_last),
    .ret_overflow          (ret_overflow)
  );

  // dropped appends
  logic [15:0] drop_total;

  drop_count u_drop_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear),
    .drop  (drop),
    .count (drop_total)
  );

  // sensor
  logic [5:0] sensor_cfg_pending;
  logic [5:0] sensor_cfg;
  logic [7:0] sensor_droop;
  logic       sensor_alarm;
  logic [9:0] sensor_temp;
  logic       sensor_temp_valid;
  logic [7:0] droop_near;
  logic       alarm_near;
  logic [9:0] temp_near;
  logic       temp_valid_near;

  droop_temp_sensor u_sensor (
    .clk        (clk),
    .cfg        (sensor_cfg),
    .droop      (sensor_droop),
    .alarm      (sensor_alarm),
    .temp       (sensor_temp),
    .temp_valid (sensor_temp_valid)
  );

  sensor_if u_sensor_if (
    .clk               (clk),
    .rst               (rst),
    .config_in         (sensor_cfg_pending),
    .sensor_cfg        (sensor_cfg),
    .sensor_droop      (sensor_droop),
    .sensor_alarm      (sensor_alarm),
    .sensor_temp       (sensor_temp),
    .sensor_temp_valid (sensor_temp_valid),
    .droop_near        (droop_near),
    .alarm_near        (alarm_near),
    .temp_near         (temp_near),
    .temp_valid_near   (temp_valid_near),
    .sens_droop        (sens_droop),
    .sens_alarm        (sens_alarm),
    .sens_temp         (sens_temp),
    .sens_temp_valid   (sens_temp_valid)
  );

  // register ring
  logic [2:0]  ring_cols_log2;
  logic [2:0]  ring_rows_log2;
  logic [2:0]  ring_bin_log2;
  logic [5:0]  ring_sensor_cfg;
  logic        ring_written;
  logic [2:0]  ring_pass_state;
  logic [15:0] ring_drop_count;
  logic [2:0]  ring_active_cols_log2;
  logic [2:0]  ring_active_rows_log2;
  logic [2:0]  ring_active_bin_log2;
  logic [7:0]  ring_droop;
  logic        ring_alarm;
  logic [9:0]  ring_temp;
  logic        ring_temp_valid;
  logic        ring_alarm_seen;

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .grid_cols_log2   (ring_cols_log2),
    .grid_rows_log2   (ring_rows_log2),
    .grid_bin_log2    (ring_bin_log2),
    .sensor_cfg       (ring_sensor_cfg),
    .config_written   (ring_written),
    .pass_state       (ring_pass_state),
    .drop_count       (ring_drop_count),
    .active_cols_log2 (ring_active_cols_log2),
    .active_rows_log2 (ring_active_rows_log2),
    .active_bin_log2  (ring_active_bin_log2),
    .droop            (ring_droop),
    .alarm            (ring_alarm),
    .temp             (ring_temp),
    .temp_valid       (ring_temp_valid),
    .alarm_seen       (ring_alarm_seen)
  );

  cfg_cross u_cfg_cross (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_cols_log2    (ring_cols_log2),
    .ring_rows_log2    (ring_rows_log2),
    .ring_bin_log2     (ring_bin_log2),
    .ring_sensor_cfg   (ring_sensor_cfg),
    .ring_written      (ring_written),
    .clk               (clk),
    .rst               (rst),
    .pending_cols_log2 (pending_cols_log2),
    .pending_rows_log2 (pending_rows_log2),
    .pending_bin_log2  (pending_bin_log2),
    .sensor_cfg        (sensor_cfg_pending)
  );

  stat_cross u_stat_cross (
    .clk             (clk),
    .rst             (rst),
    .pass_state      (pass_state),
    .drop_count      (drop_total),
    .grid_cols_log2  (grid_cols_log2),
    .grid_rows_log2  (grid_rows_log2),
    .grid_bin_log2   (grid_bin_log2),
    .sens_droop      (droop_near),
    .sens_alarm      (alarm_near),
    .sens_temp       (temp_near),
    .sens_temp_valid (temp_valid_near),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_pass_state (ring_pass_state),
    .ring_drop_count (ring_drop_count),
    .ring_cols_log2  (ring_active_cols_log2),
    .ring_rows_log2  (ring_active_rows_log2),
    .ring_bin_log2   (ring_active_bin_log2),
    .ring_droop      (ring_droop),
    .ring_alarm      (ring_alarm),
    .ring_temp       (ring_temp),
    .ring_temp_valid (ring_temp_valid),
    .ring_alarm_seen (ring_alarm_seen)
  );

  // slices, 0 to 3 on the west half of the spine and 4 to 7 on the east half
  bin_slice u_slice_0 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd0),
    .grid_cols_log2 (half_cols_log2[0]),
    .grid_rows_log2 (half_rows_log2[0]),
    .grid_bin_log2  (half_bin_log2[0]),
    .clear          (half_clear[0]),
    .desc_valid     (half_valid[0]),
    .desc_index     (half_index[0]),
    .desc_x0        (half_x0[0]),
    .desc_x1        (half_x1[0]),
    .desc_d0        (half_d0[0]),
    .desc_d1        (half_d1[0]),
    .desc_col_first (half_col_first[0]),
    .desc_col_last  (half_col_last[0]),
    .desc_row_first (half_row_first[0]),
    .desc_row_last  (half_row_last[0]),
    .desc_end       (half_end[0]),
    .desc_credit    (desc_credit[0]),
    .end_retired    (end_retired[0]),
    .drop           (drop[1:0]),
    .lookup_valid   (lookup_valid[0][0]),
    .lookup_row     (lookup_row[0]),
    .lookup_lcol    (lookup_lcol[0]),
    .lookup_outside (lookup_outside[0]),
    .ret_grant      (ret_grant[0]),
    .ret_grant_tag  (ret_grant_tag[0]),
    .list_valid     (list_valid[0]),
    .list_data      (list_data[0]),
    .list_last      (list_last[0]),
    .list_overflow  (list_overflow[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (slice_scan_out[1:0])
  );

  bin_slice u_slice_1 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd1),
    .grid_cols_log2 (half_cols_log2[0]),
    .grid_rows_log2 (half_rows_log2[0]),
    .grid_bin_log2  (half_bin_log2[0]),
    .clear          (half_clear[0]),
    .desc_valid     (half_valid[0]),
    .desc_index     (half_index[0]),
    .desc_x0        (half_x0[0]),
    .desc_x1        (half_x1[0]),
    .desc_d0        (half_d0[0]),
    .desc_d1        (half_d1[0]),
    .desc_col_first (half_col_first[0]),
    .desc_col_last  (half_col_last[0]),
    .desc_row_first (half_row_first[0]),
    .desc_row_last  (half_row_last[0]),
    .desc_end       (half_end[0]),
    .desc_credit    (desc_credit[1]),
    .end_retired    (end_retired[1]),
    .drop           (drop[3:2]),
    .lookup_valid   (lookup_valid[0][1]),
    .lookup_row     (lookup_row[0]),
    .lookup_lcol    (lookup_lcol[0]),
    .lookup_outside (lookup_outside[0]),
    .ret_grant      (ret_grant[1]),
    .ret_grant_tag  (ret_grant_tag[1]),
    .list_valid     (list_valid[1]),
    .list_data      (list_data[1]),
    .list_last      (list_last[1]),
    .list_overflow  (list_overflow[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (slice_scan_out[3:2])
  );

  bin_slice u_slice_2 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd2),
    .grid_cols_log2 (half_cols_log2[0]),
    .grid_rows_log2 (half_rows_log2[0]),
    .grid_bin_log2  (half_bin_log2[0]),
    .clear          (half_clear[0]),
    .desc_valid     (half_valid[0]),
    .desc_index     (half_index[0]),
    .desc_x0        (half_x0[0]),
    .desc_x1        (half_x1[0]),
    .desc_d0        (half_d0[0]),
    .desc_d1        (half_d1[0]),
    .desc_col_first (half_col_first[0]),
    .desc_col_last  (half_col_last[0]),
    .desc_row_first (half_row_first[0]),
    .desc_row_last  (half_row_last[0]),
    .desc_end       (half_end[0]),
    .desc_credit    (desc_credit[2]),
    .end_retired    (end_retired[2]),
    .drop           (drop[5:4]),
    .lookup_valid   (lookup_valid[0][2]),
    .lookup_row     (lookup_row[0]),
    .lookup_lcol    (lookup_lcol[0]),
    .lookup_outside (lookup_outside[0]),
    .ret_grant      (ret_grant[2]),
    .ret_grant_tag  (ret_grant_tag[2]),
    .list_valid     (list_valid[2]),
    .list_data      (list_data[2]),
    .list_last      (list_last[2]),
    .list_overflow  (list_overflow[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (slice_scan_out[5:4])
  );

  bin_slice u_slice_3 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd3),
    .grid_cols_log2 (half_cols_log2[0]),
    .grid_rows_log2 (half_rows_log2[0]),
    .grid_bin_log2  (half_bin_log2[0]),
    .clear          (half_clear[0]),
    .desc_valid     (half_valid[0]),
    .desc_index     (half_index[0]),
    .desc_x0        (half_x0[0]),
    .desc_x1        (half_x1[0]),
    .desc_d0        (half_d0[0]),
    .desc_d1        (half_d1[0]),
    .desc_col_first (half_col_first[0]),
    .desc_col_last  (half_col_last[0]),
    .desc_row_first (half_row_first[0]),
    .desc_row_last  (half_row_last[0]),
    .desc_end       (half_end[0]),
    .desc_credit    (desc_credit[3]),
    .end_retired    (end_retired[3]),
    .drop           (drop[7:6]),
    .lookup_valid   (lookup_valid[0][3]),
    .lookup_row     (lookup_row[0]),
    .lookup_lcol    (lookup_lcol[0]),
    .lookup_outside (lookup_outside[0]),
    .ret_grant      (ret_grant[3]),
    .ret_grant_tag  (ret_grant_tag[3]),
    .list_valid     (list_valid[3]),
    .list_data      (list_data[3]),
    .list_last      (list_last[3]),
    .list_overflow  (list_overflow[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (slice_scan_out[7:6])
  );

  bin_slice u_slice_4 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd4),
    .grid_cols_log2 (half_cols_log2[1]),
    .grid_rows_log2 (half_rows_log2[1]),
    .grid_bin_log2  (half_bin_log2[1]),
    .clear          (half_clear[1]),
    .desc_valid     (half_valid[1]),
    .desc_index     (half_index[1]),
    .desc_x0        (half_x0[1]),
    .desc_x1        (half_x1[1]),
    .desc_d0        (half_d0[1]),
    .desc_d1        (half_d1[1]),
    .desc_col_first (half_col_first[1]),
    .desc_col_last  (half_col_last[1]),
    .desc_row_first (half_row_first[1]),
    .desc_row_last  (half_row_last[1]),
    .desc_end       (half_end[1]),
    .desc_credit    (desc_credit[4]),
    .end_retired    (end_retired[4]),
    .drop           (drop[9:8]),
    .lookup_valid   (lookup_valid[1][0]),
    .lookup_row     (lookup_row[1]),
    .lookup_lcol    (lookup_lcol[1]),
    .lookup_outside (lookup_outside[1]),
    .ret_grant      (ret_grant[4]),
    .ret_grant_tag  (ret_grant_tag[4]),
    .list_valid     (list_valid[4]),
    .list_data      (list_data[4]),
    .list_last      (list_last[4]),
    .list_overflow  (list_overflow[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (slice_scan_out[9:8])
  );

  bin_slice u_slice_5 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd5),
    .grid_cols_log2 (half_cols_log2[1]),
    .grid_rows_log2 (half_rows_log2[1]),
    .grid_bin_log2  (half_bin_log2[1]),
    .clear          (half_clear[1]),
    .desc_valid     (half_valid[1]),
    .desc_index     (half_index[1]),
    .desc_x0        (half_x0[1]),
    .desc_x1        (half_x1[1]),
    .desc_d0        (half_d0[1]),
    .desc_d1        (half_d1[1]),
    .desc_col_first (half_col_first[1]),
    .desc_col_last  (half_col_last[1]),
    .desc_row_first (half_row_first[1]),
    .desc_row_last  (half_row_last[1]),
    .desc_end       (half_end[1]),
    .desc_credit    (desc_credit[5]),
    .end_retired    (end_retired[5]),
    .drop           (drop[11:10]),
    .lookup_valid   (lookup_valid[1][1]),
    .lookup_row     (lookup_row[1]),
    .lookup_lcol    (lookup_lcol[1]),
    .lookup_outside (lookup_outside[1]),
    .ret_grant      (ret_grant[5]),
    .ret_grant_tag  (ret_grant_tag[5]),
    .list_valid     (list_valid[5]),
    .list_data      (list_data[5]),
    .list_last      (list_last[5]),
    .list_overflow  (list_overflow[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (slice_scan_out[11:10])
  );

  bin_slice u_slice_6 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd6),
    .grid_cols_log2 (half_cols_log2[1]),
    .grid_rows_log2 (half_rows_log2[1]),
    .grid_bin_log2  (half_bin_log2[1]),
    .clear          (half_clear[1]),
    .desc_valid     (half_valid[1]),
    .desc_index     (half_index[1]),
    .desc_x0        (half_x0[1]),
    .desc_x1        (half_x1[1]),
    .desc_d0        (half_d0[1]),
    .desc_d1        (half_d1[1]),
    .desc_col_first (half_col_first[1]),
    .desc_col_last  (half_col_last[1]),
    .desc_row_first (half_row_first[1]),
    .desc_row_last  (half_row_last[1]),
    .desc_end       (half_end[1]),
    .desc_credit    (desc_credit[6]),
    .end_retired    (end_retired[6]),
    .drop           (drop[13:12]),
    .lookup_valid   (lookup_valid[1][2]),
    .lookup_row     (lookup_row[1]),
    .lookup_lcol    (lookup_lcol[1]),
    .lookup_outside (lookup_outside[1]),
    .ret_grant      (ret_grant[6]),
    .ret_grant_tag  (ret_grant_tag[6]),
    .list_valid     (list_valid[6]),
    .list_data      (list_data[6]),
    .list_last      (list_last[6]),
    .list_overflow  (list_overflow[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (slice_scan_out[13:12])
  );

  bin_slice u_slice_7 (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'd7),
    .grid_cols_log2 (half_cols_log2[1]),
    .grid_rows_log2 (half_rows_log2[1]),
    .grid_bin_log2  (half_bin_log2[1]),
    .clear          (half_clear[1]),
    .desc_valid     (half_valid[1]),
    .desc_index     (half_index[1]),
    .desc_x0        (half_x0[1]),
    .desc_x1        (half_x1[1]),
    .desc_d0        (half_d0[1]),
    .desc_d1        (half_d1[1]),
    .desc_col_first (half_col_first[1]),
    .desc_col_last  (half_col_last[1]),
    .desc_row_first (half_row_first[1]),
    .desc_row_last  (half_row_last[1]),
    .desc_end       (half_end[1]),
    .desc_credit    (desc_credit[7]),
    .end_retired    (end_retired[7]),
    .drop           (drop[15:14]),
    .lookup_valid   (lookup_valid[1][3]),
    .lookup_row     (lookup_row[1]),
    .lookup_lcol    (lookup_lcol[1]),
    .lookup_outside (lookup_outside[1]),
    .ret_grant      (ret_grant[7]),
    .ret_grant_tag  (ret_grant_tag[7]),
    .list_valid     (list_valid[7]),
    .list_data      (list_data[7]),
    .list_last      (list_last[7]),
    .list_overflow  (list_overflow[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (slice_scan_out[15:14])
  );

endmodule
