module prim_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [113:0] prim_data,

  input  logic         allow_next,
  input  logic         pop,
  output logic         head_valid,
  output logic [113:0] head,
  output logic         empty_next
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [113:0] spare;
  logic         take;
  logic         load_head;
  logic         load_spare;
  logic         head_clk;
  logic         spare_clk;

  assign take       = prim_valid && prim_ready;
  assign count_next = count + {1'b0, take} - {1'b0, pop};
  assign empty_next = (count_next == 2'd0);
  assign head_valid = (count != 2'd0);

  // occupancy and registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 2'd0;
      prim_ready <= 1'b0;
    end else begin
      count      <= count_next;
      prim_ready <= allow_next && (count_next <= 2'd1);
    end
  end

  // entries
  assign load_head  = (pop && ((count == 2'd2) || take)) || ((count == 2'd0) && take);
  assign load_spare = take && (count == 2'd1) && !pop;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (load_head || rst),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (load_spare || rst),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head <= spare;
    end else begin
      head <= prim_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= prim_data;
  end

endmodule
