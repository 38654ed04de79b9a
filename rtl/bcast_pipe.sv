module bcast_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  grid_cols_log2,
  input  logic [2:0]  grid_rows_log2,
  input  logic [2:0]  grid_bin_log2,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_index,
  input  logic [15:0] in_x0,
  input  logic [15:0] in_x1,
  input  logic [15:0] in_d0,
  input  logic [15:0] in_d1,
  input  logic [5:0]  in_col_first,
  input  logic [5:0]  in_col_last,
  input  logic [4:0]  in_row_first,
  input  logic [4:0]  in_row_last,
  input  logic        in_end,

  input  logic [7:0]  desc_credit,

  output logic [2:0]  half_cols_log2 [2],
  output logic [2:0]  half_rows_log2 [2],
  output logic [2:0]  half_bin_log2  [2],
  output logic        half_clear     [2],
  output logic        half_valid     [2],
  output logic [15:0] half_index     [2],
  output logic [15:0] half_x0        [2],
  output logic [15:0] half_x1        [2],
  output logic [15:0] half_d0        [2],
  output logic [15:0] half_d1        [2],
  output logic [5:0]  half_col_first [2],
  output logic [5:0]  half_col_last  [2],
  output logic [4:0]  half_row_first [2],
  output logic [4:0]  half_row_last  [2],
  output logic        half_end       [2]
);

  // per-slice credits
  logic [7:0] credit_return;
  logic [3:0] credits [8];
  logic [3:0] credits_next [8];
  logic [7:0] has_credit;
  logic       all_credit;
  logic       send;

  assign send     = in_valid && all_credit;
  assign in_ready = all_credit;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credits_next[s] = credits[s] + {3'b0, credit_return[s]} - {3'b0, send};
      has_credit[s]   = (credits_next[s] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 8'd0;
      all_credit    <= 1'b1;
      for (int s = 0; s < 8; s++) begin
        credits[s] <= 4'd8;
      end
    end else begin
      credit_return <= desc_credit;
      all_credit    <= &has_credit;
      for (int s = 0; s < 8; s++) begin
        credits[s] <= credits_next[s];
      end
    end
  end

  // centre register
  logic        centre_valid;
  logic        centre_clear;
  logic [2:0]  centre_cols_log2;
  logic [2:0]  centre_rows_log2;
  logic [2:0]  centre_bin_log2;
  logic        centre_clk;
  logic [15:0] centre_index;
  logic [15:0] centre_x0;
  logic [15:0] centre_x1;
  logic [15:0] centre_d0;
  logic [15:0] centre_d1;
  logic [5:0]  centre_col_first;
  logic [5:0]  centre_col_last;
  logic [4:0]  centre_row_first;
  logic [4:0]  centre_row_last;
  logic        centre_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_clear <= 1'b0;
    end else begin
      centre_valid <= send;
      centre_clear <= clear;
    end
    centre_cols_log2 <= grid_cols_log2;
    centre_rows_log2 <= grid_rows_log2;
    centre_bin_log2  <= grid_bin_log2;
  end

  clock_gate u_centre_gate (
    .clk     (clk),
    .en      (send || rst),
    .test_en (scan_en),
    .gclk    (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_index     <= in_index;
    centre_x0        <= in_x0;
    centre_x1        <= in_x1;
    centre_d0        <= in_d0;
    centre_d1        <= in_d1;
    centre_col_first <= in_col_first;
    centre_col_last  <= in_col_last;
    centre_row_first <= in_row_first;
    centre_row_last  <= in_row_last;
    centre_end       <= in_end;
  end

  // one register in each half of the spine
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_valid[h] <= 1'b0;
        half_clear[h] <= 1'b0;
      end else begin
        half_valid[h] <= centre_valid;
        half_clear[h] <= centre_clear;
      end
      half_cols_log2[h] <= centre_cols_log2;
      half_rows_log2[h] <= centre_rows_log2;
      half_bin_log2[h]  <= centre_bin_log2;
    end

    clock_gate u_half_gate (
      .clk     (clk),
      .en      (centre_valid || rst),
      .test_en (scan_en),
      .gclk    (half_clk)
    );

    logic [15:0] index;
    logic [15:0] x0;
    logic [15:0] x1;
    logic [15:0] d0;
    logic [15:0] d1;
    logic [5:0]  col_first;
    logic [5:0]  col_last;
    logic [4:0]  row_first;
    logic [4:0]  row_last;
    logic        last;

    always_ff @(posedge half_clk) begin
      index     <= centre_index;
      x0        <= centre_x0;
      x1        <= centre_x1;
      d0        <= centre_d0;
      d1        <= centre_d1;
      col_first <= centre_col_first;
      col_last  <= centre_col_last;
      row_first <= centre_row_first;
      row_last  <= centre_row_last;
      last      <= centre_end;
    end

    assign half_index[h]     = index;
    assign half_x0[h]        = x0;
    assign half_x1[h]        = x1;
    assign half_d0[h]        = d0;
    assign half_d1[h]        = d1;
    assign half_col_first[h] = col_first;
    assign half_col_last[h]  = col_last;
    assign half_row_first[h] = row_first;
    assign half_row_last[h]  = row_last;
    assign half_end[h]       = last;
  end

endmodule
