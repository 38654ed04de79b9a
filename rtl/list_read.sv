module list_read (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  row_shift,
  input  logic [3:0]  column_shift,

  input  logic        lookup_valid,
  input  logic [4:0]  lookup_row,
  input  logic [2:0]  lookup_lcol,
  input  logic        lookup_outside,
  input  logic        ret_grant,
  input  logic        ret_grant_tag,

  output logic [1:0]  table_read,
  output logic [6:0]  table_read_address,
  input  logic [63:0] table_read_data [2],

  output logic [3:0]  bank_read,
  output logic [7:0]  bank_read_address,
  input  logic [63:0] bank_read_data [4],
  output logic        mask_read,
  output logic [6:0]  mask_read_address,
  input  logic [63:0] mask_read_data,

  output logic        list_valid,
  output logic [71:0] list_data,
  output logic        list_last,
  output logic        list_overflow,

  output logic        busy
);

  // port registers
  logic       port_valid;
  logic [8:0] port_lookup;
  logic       grant;
  logic       grant_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      grant      <= 1'b0;
      grant_tag  <= 1'b0;
    end else begin
      port_valid <= lookup_valid;
      grant      <= ret_grant;
      grant_tag  <= ret_grant_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      port_lookup <= {lookup_outside, lookup_row, lookup_lcol};
    end
  end

  // lookup queue, bypassed when empty
  logic       queue_empty;
  logic [8:0] queue_head;
  logic       take;
  logic       available;
  logic [8:0] candidate;

  assign available = port_valid || !queue_empty;
  assign candidate = queue_empty ? port_lookup : queue_head;

  fifo_reg #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_queue (
    .clk         (gated_clk),
    .storage_clk (gated_clk),
    .test_en     (1'b0),
    .rst         (rst),
    .push        (port_valid && !(queue_empty && take)),
    .push_data   (port_lookup),
    .pop         (!queue_empty && take),
    .head        (queue_head),
    .empty       (queue_empty),
    .full        (),
    .count       ()
  );

  logic       candidate_outside;
  logic [4:0] candidate_row;
  logic [2:0] candidate_lcol;
  logic       candidate_half;
  logic [8:0] candidate_base;

  assign {candidate_outside, candidate_row, candidate_lcol} = candidate;
  assign candidate_half = candidate_row[0] ^ candidate_lcol[0];

  always_comb begin
    logic [11:0] row_part;
    logic [10:0] column_part;
    row_part       = {8'b0, candidate_row[4:1]} << row_shift;
    column_part    = {8'b0, candidate_lcol} << column_shift;
    candidate_base = row_part[8:0] | column_part[8:0];
  end

  // the table is read for every waiting lookup; the data is used only in the
  // cycle after the lookup is taken
  assign table_read[0]      = available && !candidate_outside && !candidate_half;
  assign table_read[1]      = available && !candidate_outside &&  candidate_half;
  assign table_read_address = {candidate_row, candidate_lcol[2:1]};

  // reader
  logic        reading;
  logic        entry_pending;
  logic        current_half;
  logic        current_outside;
  logic [8:0]  current_base;
  logic [8:0]  next_word;
  logic [8:0]  entry_words;
  logic [47:0] entry_partial;
  logic [5:0]  entry_masks;
  logic        entry_overflow;

  logic [63:0] fresh_entry;
  logic [8:0]  words;
  logic        partial_empty;
  logic        overflow;

  assign fresh_entry   = current_outside ? 64'd0 : table_read_data[current_half];
  assign words         = entry_pending ? fresh_entry[62:54] : entry_words;
  assign partial_empty = entry_pending ? (fresh_entry[49:48] == 2'b00) : (entry_masks[1:0] == 2'b00);
  assign overflow      = entry_pending ? fresh_entry[63] : entry_overflow;

  // output buffer room, counting the word now arriving
  logic [2:0] buffer_count;
  logic       arrival_valid;
  logic       room;

  assign room = ({1'b0, buffer_count} + {3'b0, arrival_valid}) < 4'd4;

  logic       issue;
  logic       issue_full;
  logic       issue_last;
  logic [8:0] word_number;

  assign issue       = reading && room;
  assign issue_full  = next_word < words;
  assign issue_last  = issue_full ? ((next_word + 9'd1 == words) && partial_empty) : 1'b1;
  assign take        = available && (!reading || (issue && issue_last));
  assign word_number = current_base | next_word;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reading       <= 1'b0;
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= take;
      if (take) begin
        reading <= 1'b1;
      end else if (issue && issue_last) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      current_half    <= candidate_half;
      current_outside <= candidate_outside;
      current_base    <= candidate_base;
      next_word       <= '0;
    end else if (issue) begin
      next_word <= next_word + 9'd1;
    end
    if (entry_pending) begin
      entry_words    <= fresh_entry[62:54];
      entry_partial  <= fresh_entry[47:0];
      entry_masks    <= fresh_entry[53:48];
      entry_overflow <= fresh_entry[63];
    end
  end

  // bank and mask reads go out for every word, and a partial word ignores their data
  assign bank_read[0]      = issue && !current_half && !word_number[0];
  assign bank_read[1]      = issue && !current_half &&  word_number[0];
  assign bank_read[2]      = issue &&  current_half && !word_number[0];
  assign bank_read[3]      = issue &&  current_half &&  word_number[0];
  assign bank_read_address = word_number[8:1];
  assign mask_read         = issue;
  assign mask_read_address = word_number[8:2];

  // arriving word
  logic       arrival_full;
  logic       arrival_last;
  logic       arrival_overflow;
  logic       arrival_half;
  logic [1:0] arrival_position;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      arrival_full     <= issue_full;
      arrival_last     <= issue_last;
      arrival_overflow <= issue_last && overflow;
      arrival_half     <= current_half;
      arrival_position <= word_number[1:0];
    end
  end

  logic [71:0] arrival_word;
  logic [2:0]  arrival_lane;

  assign arrival_lane = {arrival_position, arrival_half};

  always_comb begin
    if (arrival_full) begin
      arrival_word = {mask_read_data[8 * arrival_lane +: 8],
                      bank_read_data[{arrival_half, arrival_position[0]}]};
    end else begin
      arrival_word = {2'b00, entry_masks, 16'h0000, entry_partial};
    end
  end

  // output buffer
  logic        buffer_empty;
  logic [73:0] buffer_head;
  logic        may_send;
  logic        send;
  logic [73:0] send_word;
  logic        tag;

  assign may_send  = grant && (grant_tag == tag);
  assign send      = may_send && (!buffer_empty || arrival_valid);
  assign send_word = buffer_empty ? {arrival_last, arrival_overflow, arrival_word} : buffer_head;

  fifo_reg #(
    .WIDTH       (74),
    .DEPTH       (4),
    .ENTRY_GATES (1)
  ) u_buffer (
    .clk         (gated_clk),
    .storage_clk (clk),
    .test_en     (scan_en),
    .rst         (rst),
    .push        (arrival_valid && !(send && buffer_empty)),
    .push_data   ({arrival_last, arrival_overflow, arrival_word}),
    .pop         (send && !buffer_empty),
    .head        (buffer_head),
    .empty       (buffer_empty),
    .full        (),
    .count       (buffer_count)
  );

  // list output register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      list_valid    <= 1'b0;
      list_last     <= 1'b0;
      list_overflow <= 1'b0;
      tag           <= 1'b0;
    end else begin
      list_valid    <= send;
      list_last     <= send && send_word[73];
      list_overflow <= send && send_word[72];
      if (send && send_word[73]) begin
        tag <= !tag;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      list_data <= send_word[71:0];
    end
  end

  // open only in cycles that change a gated register: a stalled read or a
  // buffer waiting for its grant holds its state behind a closed gate
  assign busy = available || entry_pending || issue || arrival_valid || send || list_valid;

endmodule
