module list_write (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  word_valid,
  input  logic [8:0]  word_number [2],
  input  logic [63:0] word_data [2],
  input  logic [7:0]  word_mask [2],
  output logic [1:0]  mask_queue_full,

  output logic [3:0]  bank_write,
  output logic [7:0]  bank_write_address [2],
  output logic [63:0] bank_write_data [2],

  output logic        mask_write,
  output logic [6:0]  mask_write_address,
  output logic [63:0] mask_write_data,
  output logic [63:0] mask_write_mask,

  output logic        busy
);

  // bank write registers, one per half
  logic [1:0] bank_valid;
  logic [1:0] bank_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 2'b00;
    end else begin
      bank_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (word_valid[h]) begin
        bank_odd[h]            <= word_number[h][0];
        bank_write_address[h]  <= word_number[h][8:1];
        bank_write_data[h]     <= word_data[h];
      end
    end
  end

  assign bank_write[0] = bank_valid[0] && !bank_odd[0];
  assign bank_write[1] = bank_valid[0] &&  bank_odd[0];
  assign bank_write[2] = bank_valid[1] && !bank_odd[1];
  assign bank_write[3] = bank_valid[1] &&  bank_odd[1];

  // mask write queues: {row, lane within the half, mask}
  logic [16:0] queue_head [2];
  logic [1:0]  queue_empty;
  logic [1:0]  queue_pop;
  logic [2:0]  queue_count [2];

  for (genvar h = 0; h < 2; h++) begin : g_queue
    fifo_reg #(
      .WIDTH (17),
      .DEPTH (4)
    ) u_queue (
      .clk         (clk),
      .storage_clk (clk),
      .test_en     (1'b0),
      .rst         (rst),
      .push        (word_valid[h]),
      .push_data   ({word_number[h], word_mask[h]}),
      .pop         (queue_pop[h]),
      .head        (queue_head[h]),
      .empty       (queue_empty[h]),
      .full        (mask_queue_full[h]),
      .count       (queue_count[h])
    );
  end

  // equal rows merge into one masked write, otherwise half 0 goes first
  logic [6:0] head_row [2];
  logic [2:0] head_lane [2];
  logic       merge;

  assign head_row[0]  = queue_head[0][16:10];
  assign head_row[1]  = queue_head[1][16:10];
  assign head_lane[0] = {queue_head[0][9:8], 1'b0};
  assign head_lane[1] = {queue_head[1][9:8], 1'b1};
  assign merge        = !queue_empty[0] && !queue_empty[1] && (head_row[0] == head_row[1]);

  assign queue_pop[0] = !queue_empty[0];
  assign queue_pop[1] = !queue_empty[1] && (queue_empty[0] || merge);

  always_comb begin
    mask_write_data = '0;
    mask_write_mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int h = 0; h < 2; h++) begin
        if (queue_pop[h] && (head_lane[h] == 3'(lane))) begin
          mask_write_data[8 * lane +: 8] = queue_head[h][7:0];
          mask_write_mask[8 * lane +: 8] = 8'hff;
        end
      end
    end
  end

  assign mask_write         = queue_pop[0] || queue_pop[1];
  assign mask_write_address = queue_empty[0] ? head_row[1] : head_row[0];

  assign busy = (bank_valid != 2'b00) || (queue_empty != 2'b11);

endmodule
