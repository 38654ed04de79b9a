module bin_slice #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slice_id,
  input  logic [2:0]  grid_cols_log2,
  input  logic [2:0]  grid_rows_log2,
  input  logic [2:0]  grid_bin_log2,
  input  logic        clear,

  input  logic        desc_valid,
  input  logic [15:0] desc_index,
  input  logic [15:0] desc_x0,
  input  logic [15:0] desc_x1,
  input  logic [15:0] desc_d0,
  input  logic [15:0] desc_d1,
  input  logic [5:0]  desc_col_first,
  input  logic [5:0]  desc_col_last,
  input  logic [4:0]  desc_row_first,
  input  logic [4:0]  desc_row_last,
  input  logic        desc_end,
  output logic        desc_credit,
  output logic        end_retired,
  output logic [1:0]  drop,

  input  logic        lookup_valid,
  input  logic [4:0]  lookup_row,
  input  logic [2:0]  lookup_lcol,
  input  logic        lookup_outside,
  input  logic        ret_grant,
  input  logic        ret_grant_tag,
  output logic        list_valid,
  output logic [71:0] list_data,
  output logic        list_last,
  output logic        list_overflow,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // port registers
  logic       reset;
  logic       clear_start;
  logic [2:0] cols_log2;
  logic [2:0] rows_log2;
  logic [2:0] bin_log2;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_start <= 1'b0;
    end else begin
      clear_start <= clear;
    end
  end

  always_ff @(posedge clk) begin
    cols_log2 <= grid_cols_log2;
    rows_log2 <= grid_rows_log2;
    bin_log2  <= grid_bin_log2;
  end

  // slice number, tied at the top
  logic [2:0] slice_number;

  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  // region word base {row[R-1:1], lcol[C-4:0]} * 2^(13-C-R)
  logic [3:0] row_shift;
  logic [3:0] column_shift;
  logic [8:0] region_words;

  always_ff @(posedge clk) begin
    row_shift    <= 4'd10 - {1'b0, rows_log2};
    column_shift <= 4'd13 - {1'b0, cols_log2} - {1'b0, rows_log2};
    region_words <= 9'd1 << (4'd13 - {1'b0, cols_log2} - {1'b0, rows_log2});
  end

  assign scan_out = 2'b00;

  // clock gates
  logic binning_busy;
  logic render_busy;
  logic binning_clk;
  logic render_clk;

  clock_gate u_binning_gate (
    .clk     (clk),
    .en      (reset || binning_busy),
    .test_en (scan_en),
    .gclk    (binning_clk)
  );

  clock_gate u_render_gate (
    .clk     (clk),
    .en      (reset || render_busy),
    .test_en (scan_en),
    .gclk    (render_clk)
  );

  // descriptor input
  logic        head_valid;
  logic [15:0] head_index;
  logic [15:0] head_x0;
  logic [15:0] head_x1;
  logic [15:0] head_d0;
  logic [15:0] head_d1;
  logic [5:0]  head_col_first;
  logic [5:0]  head_col_last;
  logic [4:0]  head_row_first;
  logic [4:0]  head_row_last;
  logic        head_end;
  logic        head_pop;
  logic        input_busy;

  slice_in u_slice_in (
    .clk            (clk),
    .gated_clk      (binning_clk),
    .rst            (reset),
    .desc_valid     (desc_valid),
    .desc_index     (desc_index),
    .desc_x0        (desc_x0),
    .desc_x1        (desc_x1),
    .desc_d0        (desc_d0),
    .desc_d1        (desc_d1),
    .desc_col_first (desc_col_first),
    .desc_col_last  (desc_col_last),
    .desc_row_first (desc_row_first),
    .desc_row_last  (desc_row_last),
    .desc_end       (desc_end),
    .desc_credit    (desc_credit),
    .head_valid     (head_valid),
    .head_index     (head_index),
    .head_x0        (head_x0),
    .head_x1        (head_x1),
    .head_d0        (head_d0),
    .head_d1        (head_d1),
    .head_col_first (head_col_first),
    .head_col_last  (head_col_last),
    .head_row_first (head_row_first),
    .head_row_last  (head_row_last),
    .head_end       (head_end),
    .head_pop       (head_pop),
    .busy           (input_busy)
  );

  // candidate walk
  logic             advance;
  logic             group_valid;
  logic             group_end;
  logic [15:0]      group_index;
  logic [15:0]      group_x0;
  logic [15:0]      group_x1;
  logic [15:0]      group_d0;
  logic [15:0]      group_d1;
  logic [LANES-1:0] lane_valid;
  logic [2:0]       lane_lcol [LANES];
  logic [4:0]       lane_row [LANES];
  logic             walk_busy;

  bin_walk #(
    .LANES (LANES)
  ) u_bin_walk (
    .clk            (binning_clk),
    .rst            (reset),
    .slice_id       (slice_number),
    .head_valid     (head_valid),
    .head_index     (head_index),
    .head_x0        (head_x0),
    .head_x1        (head_x1),
    .head_d0        (head_d0),
    .head_d1        (head_d1),
    .head_col_first (head_col_first),
    .head_col_last  (head_col_last),
    .head_row_first (head_row_first),
    .head_row_last  (head_row_last),
    .head_end       (head_end),
    .head_pop       (head_pop),
    .advance        (advance),
    .group_valid    (group_valid),
    .group_end      (group_end),
    .group_index    (group_index),
    .group_x0       (group_x0),
    .group_x1       (group_x1),
    .group_d0       (group_d0),
    .group_d1       (group_d1),
    .lane_valid     (lane_valid),
    .lane_lcol      (lane_lcol),
    .lane_row       (lane_row),
    .busy           (walk_busy)
  );

  // bin tests
  logic       test_valid;
  logic       test_end;
  logic [15:0] test_index;
  logic [1:0] test_mask [LANES];
  logic [2:0] test_lcol [LANES];
  logic [4:0] test_row [LANES];

  bin_test #(
    .LANES (LANES)
  ) u_bin_test (
    .clk         (binning_clk),
    .rst         (reset),
    .slice_id    (slice_number),
    .bin_log2    (bin_log2),
    .advance     (advance),
    .group_valid (group_valid),
    .group_end   (group_end),
    .group_index (group_index),
    .group_x0    (group_x0),
    .group_x1    (group_x1),
    .group_d0    (group_d0),
    .group_d1    (group_d1),
    .lane_valid  (lane_valid),
    .lane_lcol   (lane_lcol),
    .lane_row    (lane_row),
    .test_valid  (test_valid),
    .test_end    (test_end),
    .test_index  (test_index),
    .test_mask   (test_mask),
    .test_lcol   (test_lcol),
    .test_row    (test_row)
  );

  // hit queues
  logic        end_marked;
  logic [1:0]  hit_valid;
  logic [33:0] hit_entry [2];
  logic [1:0]  hit_pop;
  logic        pack_busy;

  hit_pack #(
    .LANES (LANES)
  ) u_hit_pack (
    .clk          (binning_clk),
    .rst          (reset),
    .row_shift    (row_shift),
    .column_shift (column_shift),
    .test_valid   (test_valid),
    .test_end     (test_end),
    .test_index   (test_index),
    .test_mask    (test_mask),
    .test_lcol    (test_lcol),
    .test_row     (test_row),
    .advance      (advance),
    .end_marked   (end_marked),
    .hit_valid    (hit_valid),
    .hit_entry    (hit_entry),
    .hit_pop      (hit_pop),
    .busy         (pack_busy)
  );

  // table clear
  logic       clearing;
  logic [6:0] clear_address;

  table_clear u_table_clear (
    .clk      (binning_clk),
    .rst      (reset),
    .clear    (clear_start),
    .clearing (clearing),
    .address  (clear_address)
  );

  // append pipelines, one per bin-table half
  logic [1:0]  append_read;
  logic [6:0]  append_read_address [2];
  logic [63:0] table_read_data [2];
  logic [1:0]  append_write;
  logic [6:0]  append_write_address [2];
  logic [63:0] append_write_data [2];
  logic [1:0]  mask_queue_full;
  logic [1:0]  word_valid;
  logic [8:0]  word_number [2];
  logic [63:0] word_data [2];
  logic [7:0]  word_mask [2];
  logic [1:0]  append_drop;
  logic [1:0]  append_busy;

  append_pipe u_append_0 (
    .clk                 (binning_clk),
    .rst                 (reset),
    .clearing            (clearing),
    .region_words        (region_words),
    .hit_valid           (hit_valid[0]),
    .hit_entry           (hit_entry[0]),
    .hit_pop             (hit_pop[0]),
    .table_read          (append_read[0]),
    .table_read_address  (append_read_address[0]),
    .table_read_data     (table_read_data[0]),
    .table_write         (append_write[0]),
    .table_write_address (append_write_address[0]),
    .table_write_data    (append_write_data[0]),
    .mask_queue_full     (mask_queue_full[0]),
    .word_valid          (word_valid[0]),
    .word_number         (word_number[0]),
    .word_data           (word_data[0]),
    .word_mask           (word_mask[0]),
    .drop                (append_drop[0]),
    .busy                (append_busy[0])
  );

  append_pipe u_append_1 (
    .clk                 (binning_clk),
    .rst                 (reset),
    .clearing            (clearing),
    .region_words        (region_words),
    .hit_valid           (hit_valid[1]),
    .hit_entry           (hit_entry[1]),
    .hit_pop             (hit_pop[1]),
    .table_read          (append_read[1]),
    .table_read_address  (append_read_address[1]),
    .table_read_data     (table_read_data[1]),
    .table_write         (append_write[1]),
    .table_write_address (append_write_address[1]),
    .table_write_data    (append_write_data[1]),
    .mask_queue_full     (mask_queue_full[1]),
    .word_valid          (word_valid[1]),
    .word_number         (word_number[1]),
    .word_data           (word_data[1]),
    .word_mask           (word_mask[1]),
    .drop                (append_drop[1]),
    .busy                (append_busy[1])
  );

  // list and mask writes
  logic [3:0]  bank_write;
  logic [7:0]  bank_write_address [2];
  logic [63:0] bank_write_data [2];
  logic        mask_write;
  logic [6:0]  mask_write_address;
  logic [63:0] mask_write_data;
  logic [63:0] mask_write_mask;
  logic        write_busy;

  list_write u_list_write (
    .clk                (binning_clk),
    .rst                (reset),
    .word_valid         (word_valid),
    .word_number        (word_number),
    .word_data          (word_data),
    .word_mask          (word_mask),
    .mask_queue_full    (mask_queue_full),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .mask_write         (mask_write),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_write_mask    (mask_write_mask),
    .busy               (write_busy)
  );

  // render reads
  logic [1:0]  lookup_table_read;
  logic [6:0]  lookup_table_address;
  logic [3:0]  bank_read;
  logic [7:0]  bank_read_address;
  logic [63:0] bank_read_data [4];
  logic        mask_read;
  logic [6:0]  mask_read_address;
  logic [63:0] mask_read_data;

  list_read u_list_read (
    .clk                (clk),
    .gated_clk          (render_clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .row_shift          (row_shift),
    .column_shift       (column_shift),
    .lookup_valid       (lookup_valid),
    .lookup_row         (lookup_row),
    .lookup_lcol        (lookup_lcol),
    .lookup_outside     (lookup_outside),
    .ret_grant          (ret_grant),
    .ret_grant_tag      (ret_grant_tag),
    .table_read         (lookup_table_read),
    .table_read_address (lookup_table_address),
    .table_read_data    (table_read_data),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .mask_read          (mask_read),
    .mask_read_address  (mask_read_address),
    .mask_read_data     (mask_read_data),
    .list_valid         (list_valid),
    .list_data          (list_data),
    .list_last          (list_last),
    .list_overflow      (list_overflow),
    .busy               (render_busy)
  );

  // bin-table halves, read by the appends or by the lookups, never both
  logic [1:0]  table_read_enable;
  logic [6:0]  table_read_address [2];
  logic [1:0]  table_write_enable;
  logic [6:0]  table_write_address [2];
  logic [63:0] table_write_data [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      table_read_enable[h]   = append_read[h] || lookup_table_read[h];
      table_read_address[h]  = append_read[h] ? append_read_address[h] : lookup_table_address;
      table_write_enable[h]  = append_write[h] || clearing;
      table_write_address[h] = clearing ? clear_address : append_write_address[h];
      table_write_data[h]    = clearing ? 64'd0 : append_write_data[h];
    end
  end

  sram_table u_table_0 (
    .clk           (clk),
    .read_enable   (table_read_enable[0]),
    .read_address  (table_read_address[0]),
    .read_data     (table_read_data[0]),
    .write_enable  (table_write_enable[0]),
    .write_address (table_write_address[0]),
    .write_data    (table_write_data[0])
  );

  sram_table u_table_1 (
    .clk           (clk),
    .read_enable   (table_read_enable[1]),
    .read_address  (table_read_address[1]),
    .read_data     (table_read_data[1]),
    .write_enable  (table_write_enable[1]),
    .write_address (table_write_address[1]),
    .write_data    (table_write_data[1])
  );

  // list banks, never written and read in one cycle
  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]  = bank_write[b] || bank_read[b];
      bank_address[b] = bank_write[b] ? bank_write_address[b / 2] : bank_read_address;
    end
  end

  sram_bank u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_bank u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[1])
  );

  sram_bank u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[2])
  );

  sram_bank u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[3])
  );

  sram_mask u_mask (
    .clk           (clk),
    .read_enable   (mask_read),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data),
    .write_enable  (mask_write),
    .write_address (mask_write_address),
    .write_data    (mask_write_data),
    .write_mask    (mask_write_mask)
  );

  // end retirement: the end descriptor has left the test stage and every
  // later stage, table write, bank write and mask queue has drained
  logic end_pending;
  logic drained;

  assign drained = !pack_busy && (append_busy == 2'b00) && !write_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
      end_retired <= 1'b0;
    end else begin
      end_retired <= end_pending && drained;
      if (end_marked) begin
        end_pending <= 1'b1;
      end else if (drained) begin
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 2'b00;
    end else begin
      drop <= append_drop;
    end
  end

  assign binning_busy = input_busy || walk_busy || pack_busy || (append_busy != 2'b00)
                     || write_busy || clear_start || clearing || end_pending;

endmodule
