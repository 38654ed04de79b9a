module req_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [10:0] req_bin,

  input  logic        ready_next,
  input  logic        prim_empty_next,
  input  logic        last_taken,
  output logic        requests_idle,

  input  logic [2:0]  grid_cols_log2,
  input  logic [2:0]  grid_rows_log2,

  output logic [3:0]  lookup_valid   [2],
  output logic [4:0]  lookup_row     [2],
  output logic [2:0]  lookup_lcol    [2],
  output logic        lookup_outside [2],

  input  logic        order_pop,
  output logic [2:0]  order_head,
  output logic        order_head_valid_next,
  output logic [2:0]  order_head_next
);

  logic       take;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign take             = req_valid && req_ready;
  assign outstanding_next = outstanding + {2'b0, take} - {2'b0, last_taken};
  assign requests_idle    = (outstanding == 3'd0);

  // outstanding requests and registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
      req_ready   <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      req_ready   <= ready_next && prim_empty_next && (outstanding_next != 3'd4);
    end
  end

  // request register; nothing behind it stalls, so it never needs a second entry
  logic       request_valid;
  logic [4:0] request_row;
  logic [5:0] request_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
    if (take) begin
      request_row <= req_bin[10:6];
      request_col <= req_bin[5:0];
    end
  end

  // grid check and lookup register in each half of the spine
  logic outside;

  assign outside = ((request_col >> grid_cols_log2) != 6'd0) || ((request_row >> grid_rows_log2) != 5'd0);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic selected;

    assign selected = request_valid && (request_col[2] == 1'(h));

    always_ff @(posedge clk) begin
      if (rst) begin
        lookup_valid[h] <= 4'd0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          lookup_valid[h][i] <= selected && (request_col[1:0] == 2'(i));
        end
      end
      if (selected) begin
        lookup_row[h]     <= request_row;
        lookup_lcol[h]    <= request_col[5:3];
        lookup_outside[h] <= outside;
      end
    end
  end

  // order queue of slice numbers, head in entry 0
  logic [2:0] order      [4];
  logic [2:0] order_count;
  logic [2:0] order_count_after_pop;

  assign order_count_after_pop = order_count - {2'b0, order_pop};
  assign order_head            = order[0];

  always_comb begin
    if (order_count_after_pop == 3'd0) begin
      order_head_valid_next = take;
      order_head_next       = req_bin[2:0];
    end else begin
      order_head_valid_next = 1'b1;
      order_head_next       = order_pop ? order[1] : order[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_count_after_pop + {2'b0, take};
    end
    for (int i = 0; i < 4; i++) begin
      if (take && (order_count_after_pop == 3'(i))) begin
        order[i] <= req_bin[2:0];
      end else if (order_pop && (i < 3)) begin
        order[i] <= order[(i + 1) % 4];
      end
    end
  end

endmodule
