module append_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        clearing,
  input  logic [8:0]  region_words,

  input  logic        hit_valid,
  input  logic [33:0] hit_entry,
  output logic        hit_pop,

  output logic        table_read,
  output logic [6:0]  table_read_address,
  input  logic [63:0] table_read_data,
  output logic        table_write,
  output logic [6:0]  table_write_address,
  output logic [63:0] table_write_data,

  input  logic        mask_queue_full,
  output logic        word_valid,
  output logic [8:0]  word_number,
  output logic [63:0] word_data,
  output logic [7:0]  word_mask,

  output logic        drop,
  output logic        busy
);

  // modify stage
  logic        modify_valid;
  logic [15:0] modify_index;
  logic [1:0]  modify_mask;
  logic [6:0]  modify_address;
  logic [8:0]  modify_base;

  // last-write bypass
  logic        bypass_valid;
  logic [6:0]  bypass_address;
  logic [63:0] bypass_data;

  logic [63:0] entry;

  assign entry = (bypass_valid && bypass_address == modify_address) ? bypass_data : table_read_data;

  logic [1:0] slot_mask [3];
  logic [8:0] full_words;
  logic       at_limit;
  logic       partial_full;
  logic       complete;
  logic       stall;
  logic       moves_on;

  assign slot_mask[0]  = entry[49:48];
  assign slot_mask[1]  = entry[51:50];
  assign slot_mask[2]  = entry[53:52];
  assign full_words    = entry[62:54];
  // the count never passes the region length, a power of two, so one bit tells
  assign at_limit      = ((full_words & region_words) != 9'd0);
  assign partial_full  = (slot_mask[2] != 2'b00);
  assign complete      = partial_full && !at_limit;

  // an append whose word completes waits while its mask queue is full
  assign stall    = modify_valid && complete && mask_queue_full;
  assign moves_on = !stall;

  // new entry
  logic [63:0] next_entry;

  always_comb begin
    next_entry = entry;
    if (slot_mask[0] == 2'b00) begin
      next_entry[15:0]  = modify_index;
      next_entry[49:48] = modify_mask;
    end else if (slot_mask[1] == 2'b00) begin
      next_entry[31:16] = modify_index;
      next_entry[51:50] = modify_mask;
    end else if (slot_mask[2] == 2'b00) begin
      next_entry[47:32] = modify_index;
      next_entry[53:52] = modify_mask;
    end else if (!at_limit) begin
      next_entry[53:0]  = '0;
      next_entry[62:54] = full_words + 9'd1;
    end else begin
      next_entry[63] = 1'b1;
    end
  end

  // the read stage presents the head's address until the head moves on. A
  // stalled append has its own entry read again, so the entry is on the read
  // port in the cycle it goes on.
  assign hit_pop            = hit_valid && moves_on;
  assign table_read         = hit_valid || modify_valid;
  assign table_read_address = stall ? modify_address : hit_entry[24:18];

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
    end else if (moves_on) begin
      modify_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (moves_on) begin
      modify_index   <= hit_entry[15:0];
      modify_mask    <= hit_entry[17:16];
      modify_address <= hit_entry[24:18];
      modify_base    <= hit_entry[33:25];
    end
  end

  // table write
  assign table_write         = modify_valid && moves_on;
  assign table_write_address = modify_address;
  assign table_write_data    = next_entry;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      bypass_valid <= 1'b0;
    end else if (table_write) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      bypass_address <= modify_address;
      bypass_data    <= next_entry;
    end
  end

  // completed word
  assign word_valid  = modify_valid && complete && !mask_queue_full;
  assign word_number = modify_base | full_words;
  assign word_data   = {modify_index, entry[47:0]};
  assign word_mask   = {modify_mask, slot_mask[2], slot_mask[1], slot_mask[0]};

  assign drop = modify_valid && partial_full && at_limit;
  assign busy = modify_valid;

endmodule
