module bin_walk #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       slice_id,

  input  logic             head_valid,
  input  logic [15:0]      head_index,
  input  logic [15:0]      head_x0,
  input  logic [15:0]      head_x1,
  input  logic [15:0]      head_d0,
  input  logic [15:0]      head_d1,
  input  logic [5:0]       head_col_first,
  input  logic [5:0]       head_col_last,
  input  logic [4:0]       head_row_first,
  input  logic [4:0]       head_row_last,
  input  logic             head_end,
  output logic             head_pop,

  input  logic             advance,
  output logic             group_valid,
  output logic             group_end,
  output logic [15:0]      group_index,
  output logic [15:0]      group_x0,
  output logic [15:0]      group_x1,
  output logic [15:0]      group_d0,
  output logic [15:0]      group_d1,
  output logic [LANES-1:0] lane_valid,
  output logic [2:0]       lane_lcol [LANES],
  output logic [4:0]       lane_row [LANES],

  output logic             busy
);

  // a cycle covers lane positions offset .. offset + LANES - 1 of the group
  // sequence and looks at the group of position offset + LANES to end the walk
  // a power of two, so that every group index names a computed group
  localparam int GROUP_BITS = $clog2((3 + LANES) / 4 + 1);
  localparam int GROUPS = 1 << GROUP_BITS;

  // local column range
  logic [6:0] first_sum;
  logic [3:0] lcol_first_next;
  logic [5:0] last_difference;
  logic [2:0] lcol_last_next;
  logic       range_empty_next;

  assign first_sum       = {1'b0, head_col_first} + 7'd7 - {4'b0, slice_id};
  assign lcol_first_next = first_sum[6:3];
  assign last_difference = head_col_last - {3'b0, slice_id};
  assign lcol_last_next  = last_difference[5:3];

  assign range_empty_next = (head_col_first > head_col_last)
                         || (head_row_first > head_row_last)
                         || (head_col_last < {3'b0, slice_id})
                         || (lcol_first_next > {1'b0, lcol_last_next});

  // walk register
  logic        active;
  logic        range_empty;
  logic [15:0] index;
  logic [15:0] x0;
  logic [15:0] x1;
  logic [15:0] d0;
  logic [15:0] d1;
  logic        end_flag;
  logic [2:0]  lcol_first;
  logic [2:0]  lcol_last;
  logic [4:0]  row_first;
  logic [4:0]  row_last;
  logic [1:0]  pair_col;
  logic [4:0]  pair_row;
  logic [1:0]  offset;

  // groups reachable this cycle
  logic [1:0] group_col [GROUPS];
  logic [4:0] group_row [GROUPS];
  logic       group_in  [GROUPS];

  always_comb begin
    group_col[0] = pair_col;
    group_row[0] = pair_row;
    for (int g = 1; g < GROUPS; g++) begin
      if (group_col[g-1] == lcol_last[2:1]) begin
        group_col[g] = lcol_first[2:1];
        group_row[g] = group_row[g-1] + 5'd1;
      end else begin
        group_col[g] = group_col[g-1] + 2'd1;
        group_row[g] = group_row[g-1];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_in[g] = !range_empty && (group_row[g] <= {1'b0, row_last[4:1]});
    end
  end

  // lanes
  logic             walk_done;
  logic [LANES-1:0] next_lane_valid;
  logic [2:0]       next_lane_lcol [LANES];
  logic [4:0]       next_lane_row [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] position;
      logic [GROUP_BITS-1:0] group;
      position = {2'b0, offset} + 4'(i);
      group    = position[GROUP_BITS+1:2];
      next_lane_lcol[i]  = {group_col[group], position[0]};
      next_lane_row[i]   = {group_row[group][3:0], position[1]};
      next_lane_valid[i] = group_in[group]
                        && (next_lane_lcol[i] >= lcol_first)
                        && (next_lane_lcol[i] <= lcol_last)
                        && (next_lane_row[i] >= row_first)
                        && (next_lane_row[i] <= row_last);
    end
  end

  logic [3:0] next_position;

  assign next_position = {2'b0, offset} + 4'(LANES);
  assign walk_done     = !group_in[next_position[GROUP_BITS+1:2]];

  assign head_pop = head_valid && (!active || (advance && walk_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (head_pop) begin
      active <= 1'b1;
    end else if (advance && walk_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      range_empty <= range_empty_next;
      index       <= head_index;
      x0          <= head_x0;
      x1          <= head_x1;
      d0          <= head_d0;
      d1          <= head_d1;
      end_flag    <= head_end;
      lcol_first  <= lcol_first_next[2:0];
      lcol_last   <= lcol_last_next;
      row_first   <= head_row_first;
      row_last    <= head_row_last;
      pair_col    <= lcol_first_next[2:1];
      pair_row    <= {1'b0, head_row_first[4:1]};
    end else if (active && advance) begin
      pair_col <= group_col[next_position[GROUP_BITS+1:2]];
      pair_row <= group_row[next_position[GROUP_BITS+1:2]];
    end
  end

  // lane offset in the group, always 0 when LANES is a multiple of 4
  generate
    if (LANES % 4 == 0) begin : g_aligned
      assign offset = 2'd0;
    end else begin : g_offset
      always_ff @(posedge clk) begin
        if (rst || head_pop) begin
          offset <= 2'd0;
        end else if (active && advance) begin
          offset <= next_position[1:0];
        end
      end
    end
  endgenerate

  // group stage
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_end   <= 1'b0;
    end else if (advance) begin
      group_valid <= active;
      group_end   <= active && end_flag && walk_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      group_index <= index;
      group_x0    <= x0;
      group_x1    <= x1;
      group_d0    <= d0;
      group_d1    <= d1;
      lane_valid  <= active ? next_lane_valid : '0;
      lane_lcol   <= next_lane_lcol;
      lane_row    <= next_lane_row;
    end
  end

  assign busy = active || group_valid;

endmodule
