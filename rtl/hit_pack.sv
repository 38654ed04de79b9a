module hit_pack #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       row_shift,
  input  logic [3:0]       column_shift,

  input  logic             test_valid,
  input  logic             test_end,
  input  logic [15:0]      test_index,
  input  logic [1:0]       test_mask [LANES],
  input  logic [2:0]       test_lcol [LANES],
  input  logic [4:0]       test_row [LANES],
  output logic             advance,
  output logic             end_marked,

  output logic [1:0]       hit_valid,
  output logic [33:0]      hit_entry [2],
  input  logic [1:0]       hit_pop,

  output logic             busy
);

  localparam int DEPTH = 8;
  localparam int COUNT_BITS = 4;

  // queue entry: {region word base, table address, view mask, index}
  logic [33:0] lane_entry [LANES];
  logic        lane_half [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [11:0] row_part;
      logic [10:0] column_part;
      logic [8:0]  base;
      row_part    = {8'b0, test_row[i][4:1]} << row_shift;
      column_part = {8'b0, test_lcol[i]} << column_shift;
      base        = row_part[8:0] | column_part[8:0];
      lane_entry[i] = {base, test_row[i], test_lcol[i][2:1], test_mask[i], test_index};
      lane_half[i]  = test_row[i][0] ^ test_lcol[i][0];
    end
  end

  logic [2:0]            write_pointer [2];
  logic [2:0]            read_pointer [2];
  logic [COUNT_BITS-1:0] count [2];
  logic [33:0]           storage [2][DEPTH];

  // compaction in lane order
  logic [COUNT_BITS-1:0] push_count [2];
  logic [2:0]            lane_slot [2][LANES];
  logic                  lane_push [2][LANES];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [COUNT_BITS-1:0] seen;
      seen = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_push[h][i] = test_valid && (test_mask[i] != 2'b00) && (lane_half[i] == h[0]);
        lane_slot[h][i] = write_pointer[h] + seen[2:0];
        seen = seen + {3'b0, lane_push[h][i]};
      end
      push_count[h] = seen;
    end
  end

  // the test stage moves on only when both queues can take its hits
  logic [COUNT_BITS-1:0] free [2];

  assign free[0] = COUNT_BITS'(DEPTH) - count[0];
  assign free[1] = COUNT_BITS'(DEPTH) - count[1];
  assign advance = (push_count[0] <= free[0]) && (push_count[1] <= free[1]);

  logic [1:0] push_any;

  assign push_any[0] = advance && (push_count[0] != '0);
  assign push_any[1] = advance && (push_count[1] != '0);

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < LANES; i++) begin
        if (advance && lane_push[h][i]) begin
          storage[h][lane_slot[h][i]] <= lane_entry[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int h = 0; h < 2; h++) begin
        write_pointer[h] <= '0;
        read_pointer[h]  <= '0;
        count[h]         <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (push_any[h]) begin
          write_pointer[h] <= write_pointer[h] + push_count[h][2:0];
        end
        if (hit_pop[h]) begin
          read_pointer[h] <= read_pointer[h] + 3'd1;
        end
        if (push_any[h] || hit_pop[h]) begin
          count[h] <= count[h] + (advance ? push_count[h] : '0) - {3'b0, hit_pop[h]};
        end
      end
    end
  end

  assign hit_valid[0] = (count[0] != '0);
  assign hit_valid[1] = (count[1] != '0);
  assign hit_entry[0] = storage[0][read_pointer[0]];
  assign hit_entry[1] = storage[1][read_pointer[1]];

  assign end_marked = advance && test_valid && test_end;
  assign busy       = test_valid || hit_valid[0] || hit_valid[1];

endmodule
