module slice_in (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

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

  output logic        head_valid,
  output logic [15:0] head_index,
  output logic [15:0] head_x0,
  output logic [15:0] head_x1,
  output logic [15:0] head_d0,
  output logic [15:0] head_d1,
  output logic [5:0]  head_col_first,
  output logic [5:0]  head_col_last,
  output logic [4:0]  head_row_first,
  output logic [4:0]  head_row_last,
  output logic        head_end,
  input  logic        head_pop,

  output logic        busy
);

  localparam int WIDTH = 103;

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic [WIDTH-1:0] head_data;
  logic             fifo_empty;
  logic             fifo_full;
  logic [3:0]       fifo_count;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      port_data <= {desc_end, desc_row_last, desc_row_first, desc_col_last, desc_col_first,
                    desc_d1, desc_d0, desc_x1, desc_x0, desc_index};
    end
  end

  // descriptor queue
  fifo_reg #(
    .WIDTH (WIDTH),
    .DEPTH (8)
  ) u_fifo (
    .clk         (gated_clk),
    .storage_clk (gated_clk),
    .test_en     (1'b0),
    .rst         (rst),
    .push        (port_valid),
    .push_data   (port_data),
    .pop         (head_pop),
    .head        (head_data),
    .empty       (fifo_empty),
    .full        (fifo_full),
    .count       (fifo_count)
  );

  assign head_valid = !fifo_empty;
  assign {head_end, head_row_last, head_row_first, head_col_last, head_col_first,
          head_d1, head_d0, head_x1, head_x0, head_index} = head_data;

  // credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_credit <= 1'b0;
    end else begin
      desc_credit <= head_pop;
    end
  end

  assign busy = port_valid || !fifo_empty;

endmodule
