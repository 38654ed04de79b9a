module bin_test #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       slice_id,
  input  logic [2:0]       bin_log2,

  input  logic             advance,
  input  logic             group_valid,
  input  logic             group_end,
  input  logic [15:0]      group_index,
  input  logic [15:0]      group_x0,
  input  logic [15:0]      group_x1,
  input  logic [15:0]      group_d0,
  input  logic [15:0]      group_d1,
  input  logic [LANES-1:0] lane_valid,
  input  logic [2:0]       lane_lcol [LANES],
  input  logic [4:0]       lane_row [LANES],

  output logic             test_valid,
  output logic             test_end,
  output logic [15:0]      test_index,
  output logic [1:0]       test_mask [LANES],
  output logic [2:0]       test_lcol [LANES],
  output logic [4:0]       test_row [LANES]
);

  // operands, sign extended to 18 bits
  logic signed [17:0] x0;
  logic signed [17:0] x1;
  logic signed [17:0] d0;
  logic signed [17:0] d1;

  assign x0 = 18'(signed'(group_x0));
  assign x1 = 18'(signed'(group_x1));
  assign d0 = 18'(signed'(group_d0));
  assign d1 = 18'(signed'(group_d1));

  // bin width in 1/16 pixel, less one
  logic [17:0] width_mask;

  always_comb begin
    case (bin_log2)
      3'd3:    width_mask = 18'h0007f;
      3'd4:    width_mask = 18'h000ff;
      3'd5:    width_mask = 18'h001ff;
      default: width_mask = 18'h003ff;
    endcase
  end

  // an eye whose box minimum exceeds its maximum hits nothing
  logic [17:0] left_width;
  logic [17:0] right_sum;
  logic [17:0] right_carry;
  logic [17:0] right_width;
  logic        left_box;
  logic        right_box;

  assign left_width  = x1 + ~x0 + 18'd1;
  assign right_sum   = x1 ^ ~d0 ^ d1;
  assign right_carry = {(x1[16:0] & ~d0[16:0]) | (x1[16:0] & d1[16:0]) | (~d0[16:0] & d1[16:0]), 1'b1};
  assign right_width = right_sum + right_carry + ~x0 + 18'd1;
  assign left_box    = !left_width[17];
  assign right_box   = !right_width[17];

  logic [1:0] next_mask [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [17:0] bin_min;
      logic [17:0] bin_max;
      logic [17:0] sum_a;
      logic [17:0] carry_a;
      logic [17:0] sum_b;
      logic [17:0] carry_b;
      logic [17:0] left_low;
      logic [17:0] left_high;
      logic [17:0] right_low;
      logic [17:0] right_high;

      // bin x range of global column lcol * 8 + slice_id
      case (bin_log2)
        3'd3:    bin_min = {5'b0, lane_lcol[i], slice_id, 7'b0};
        3'd4:    bin_min = {4'b0, lane_lcol[i], slice_id, 8'b0};
        3'd5:    bin_min = {3'b0, lane_lcol[i], slice_id, 9'b0};
        default: bin_min = {2'b0, lane_lcol[i], slice_id, 10'b0};
      endcase
      bin_max = bin_min | width_mask;

      // left eye: bin_max - x0 >= 0 and x1 - bin_min >= 0
      left_low  = bin_max + ~x0 + 18'd1;
      left_high = x1 + ~bin_min + 18'd1;

      // right eye: bin_max + d1 - x0 >= 0 and x1 - d0 - bin_min >= 0,
      // each a carry-save row followed by one carry-propagate sum
      sum_a   = bin_max ^ d1 ^ ~x0;
      carry_a = {(bin_max[16:0] & d1[16:0]) | (bin_max[16:0] & ~x0[16:0]) | (d1[16:0] & ~x0[16:0]), 1'b1};
      sum_b   = x1 ^ ~d0 ^ ~bin_min;
      carry_b = {(x1[16:0] & ~d0[16:0]) | (x1[16:0] & ~bin_min[16:0]) | (~d0[16:0] & ~bin_min[16:0]), 1'b1};
      right_low  = sum_a + carry_a;
      right_high = sum_b + carry_b + 18'd1;

      next_mask[i][0] = lane_valid[i] && left_box && !left_low[17] && !left_high[17];
      next_mask[i][1] = lane_valid[i] && right_box && !right_low[17] && !right_high[17];
    end
  end

  // test stage
  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
      test_end   <= 1'b0;
    end else if (advance) begin
      test_valid <= group_valid;
      test_end   <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      test_index <= group_index;
      test_mask  <= next_mask;
      test_lcol  <= lane_lcol;
      test_row   <= lane_row;
    end
  end

endmodule
