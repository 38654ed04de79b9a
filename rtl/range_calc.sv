module range_calc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  grid_cols_log2,
  input  logic [2:0]  grid_rows_log2,
  input  logic [2:0]  grid_bin_log2,

  input  logic        in_valid,
  input  logic        inject_end,
  input  logic        flush_select,
  input  logic [15:0] in_index,
  input  logic [15:0] in_x0,
  input  logic [15:0] in_y0,
  input  logic [15:0] in_x1,
  input  logic [15:0] in_y1,
  input  logic [15:0] in_d0,
  input  logic [15:0] in_d1,
  input  logic        in_end,

  input  logic        out_ready,
  output logic        advance,
  output logic        out_valid,
  output logic [15:0] out_index,
  output logic [15:0] out_x0,
  output logic [15:0] out_x1,
  output logic [15:0] out_d0,
  output logic [15:0] out_d1,
  output logic [5:0]  out_col_first,
  output logic [5:0]  out_col_last,
  output logic [4:0]  out_row_first,
  output logic [4:0]  out_row_last,
  output logic        out_end
);

  // coordinates arrive already divided by 2^7, the smallest bin
  function automatic logic signed [10:0] bin_of(input logic [9:0] coarse,
                                                input logic [2:0] bin_log2);
    case (bin_log2)
      3'd3:    return {coarse[9], coarse};
      3'd4:    return {{2{coarse[9]}}, coarse[9:1]};
      3'd5:    return {{3{coarse[9]}}, coarse[9:2]};
      default: return {{4{coarse[9]}}, coarse[9:3]};
    endcase
  endfunction

  function automatic logic [5:0] clip(input logic signed [10:0] value,
                                      input logic [5:0]         limit);
    if (value[10]) begin
      return 6'd0;
    end else if (value > $signed({5'b0, limit})) begin
      return limit;
    end else begin
      return value[5:0];
    end
  endfunction

  logic [5:0] col_limit;
  logic [5:0] row_limit;

  assign col_limit = 6'((7'd1 << grid_cols_log2) - 7'd1);
  assign row_limit = 6'((7'd1 << grid_rows_log2) - 7'd1);

  // pipeline control
  logic valid_1;
  logic valid_2;
  logic needed_2;

  assign advance   = !(valid_2 && needed_2 && !out_ready);
  assign out_valid = valid_2 && needed_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_1 <= in_valid || inject_end;
      valid_2 <= valid_1;
    end
  end

  // input select: the flush descriptor has y0 > y1, so it hits nothing, and its other fields are free
  // The select leaves out the stall, which reaches the enables alone.
  logic [15:0] index_0;
  logic [15:0] x0_0;
  logic [15:0] y0_0;
  logic [15:0] x1_0;
  logic [15:0] y1_0;
  logic [15:0] d0_0;
  logic [15:0] d1_0;
  logic        end_0;

  assign index_0 = in_index;
  assign x0_0    = in_x0;
  assign x1_0    = in_x1;
  assign d0_0    = in_d0;
  assign d1_0    = in_d1;
  assign y0_0    = flush_select ? 16'd1 : in_y0;
  assign y1_0    = flush_select ? 16'd0 : in_y1;
  assign end_0   = flush_select || in_end;

  // stage 1: right-eye box, left columns, rows
  logic signed [10:0] left_low_0;
  logic signed [10:0] left_high_0;
  logic signed [10:0] row_low_0;
  logic signed [10:0] row_high_0;
  logic               left_ok_0;
  logic               row_ok_0;

  assign left_low_0  = bin_of({x0_0[15], x0_0[15:7]}, grid_bin_log2);
  assign left_high_0 = bin_of({x1_0[15], x1_0[15:7]}, grid_bin_log2);
  assign row_low_0   = bin_of({y0_0[15], y0_0[15:7]}, grid_bin_log2);
  assign row_high_0  = bin_of({y1_0[15], y1_0[15:7]}, grid_bin_log2);
  assign left_ok_0   = ($signed(x0_0) <= $signed(x1_0)) && !left_high_0[10] && (left_low_0 <= $signed({5'b0, col_limit}));
  assign row_ok_0    = ($signed(y0_0) <= $signed(y1_0)) && !row_high_0[10] && (row_low_0 <= $signed({5'b0, row_limit}));

  logic               stage_1_clk;
  logic [15:0]        index_1;
  logic [15:0]        x0_1;
  logic [15:0]        x1_1;
  logic [15:0]        d0_1;
  logic [15:0]        d1_1;
  logic               end_1;
  logic signed [16:0] right_x0_1;
  logic signed [16:0] right_x1_1;
  logic               left_ok_1;
  logic [5:0]         left_first_1;
  logic [5:0]         left_last_1;
  logic               row_ok_1;
  logic [4:0]         row_first_1;
  logic [4:0]         row_last_1;

  clock_gate u_stage_1_gate (
    .clk     (clk),
    .en      ((advance && (in_valid || inject_end)) || rst),
    .test_en (scan_en),
    .gclk    (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    index_1      <= index_0;
    x0_1         <= x0_0;
    x1_1         <= x1_0;
    d0_1         <= d0_0;
    d1_1         <= d1_0;
    end_1        <= end_0;
    right_x0_1   <= $signed({x0_0[15], x0_0}) - $signed({d1_0[15], d1_0});
    right_x1_1   <= $signed({x1_0[15], x1_0}) - $signed({d0_0[15], d0_0});
    left_ok_1    <= left_ok_0;
    left_first_1 <= clip(left_low_0, col_limit);
    left_last_1  <= clip(left_high_0, col_limit);
    row_ok_1     <= row_ok_0;
    row_first_1  <= 5'(clip(row_low_0, row_limit));
    row_last_1   <= 5'(clip(row_high_0, row_limit));
  end

  // stage 2: right columns, union of both eyes
  logic signed [10:0] right_low_1;
  logic signed [10:0] right_high_1;
  logic               right_ok_1;
  logic [5:0]         right_first_1;
  logic [5:0]         right_last_1;
  logic               candidate_1;
  logic [5:0]         col_first_1;
  logic [5:0]         col_last_1;

  assign right_low_1   = bin_of(right_x0_1[16:7], grid_bin_log2);
  assign right_high_1  = bin_of(right_x1_1[16:7], grid_bin_log2);
  assign right_ok_1    = (right_x0_1 <= right_x1_1) && !right_high_1[10] && (right_low_1 <= $signed({5'b0, col_limit}));
  assign right_first_1 = clip(right_low_1, col_limit);
  assign right_last_1  = clip(right_high_1, col_limit);
  assign candidate_1   = row_ok_1 && (left_ok_1 || right_ok_1);

  always_comb begin
    if (left_ok_1 && right_ok_1) begin
      col_first_1 = (left_first_1 < right_first_1) ? left_first_1 : right_first_1;
      col_last_1  = (left_last_1 > right_last_1) ? left_last_1 : right_last_1;
    end else if (left_ok_1) begin
      col_first_1 = left_first_1;
      col_last_1  = left_last_1;
    end else begin
      col_first_1 = right_first_1;
      col_last_1  = right_last_1;
    end
  end

  logic stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk     (clk),
    .en      ((advance && valid_1) || rst),
    .test_en (scan_en),
    .gclk    (stage_2_clk)
  );

  // an empty range is sent as first above last
  always_ff @(posedge stage_2_clk) begin
    out_index     <= index_1;
    out_x0        <= x0_1;
    out_x1        <= x1_1;
    out_d0        <= d0_1;
    out_d1        <= d1_1;
    out_end       <= end_1;
    needed_2      <= candidate_1 || end_1;
    out_col_first <= candidate_1 ? col_first_1 : 6'd63;
    out_col_last  <= candidate_1 ? col_last_1 : 6'd0;
    out_row_first <= candidate_1 ? row_first_1 : 5'd31;
    out_row_last  <= candidate_1 ? row_last_1 : 5'd0;
  end

endmodule
