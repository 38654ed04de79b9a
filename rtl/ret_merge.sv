module ret_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [7:0]  list_valid,
  input  logic [71:0] list_data     [8],
  input  logic [7:0]  list_last,
  input  logic [7:0]  list_overflow,
  output logic [7:0]  ret_grant,
  output logic [7:0]  ret_grant_tag,

  input  logic [2:0]  order_head,
  input  logic        order_head_valid_next,
  input  logic [2:0]  order_head_next,
  output logic        order_pop,
  output logic        last_taken,

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [71:0] ret_data,
  output logic        ret_last,
  output logic        ret_overflow
);

  // words in flight between the grant register and the return queue
  localparam int DEPTH       = 16;
  localparam int IN_FLIGHT   = 8;
  localparam int GRANT_LIMIT = DEPTH - IN_FLIGHT;

  // return register in each half of the spine
  logic        half_valid [2];
  logic [73:0] half_word  [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        any_valid;
    logic [73:0] merged;
    logic        half_clk;

    always_comb begin
      any_valid = 1'b0;
      merged    = 74'd0;
      for (int i = 0; i < 4; i++) begin
        if (list_valid[4 * h + i]) begin
          any_valid = 1'b1;
          merged    = merged | {list_overflow[4 * h + i], list_last[4 * h + i], list_data[4 * h + i]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        half_valid[h] <= 1'b0;
      end else begin
        half_valid[h] <= any_valid;
      end
    end

    clock_gate u_half_gate (
      .clk     (clk),
      .en      (any_valid || rst),
      .test_en (scan_en),
      .gclk    (half_clk)
    );

    logic [73:0] word;

    always_ff @(posedge half_clk) begin
      word <= merged;
    end

    assign half_word[h] = word;
  end

  // centre return register
  logic        centre_valid;
  logic [73:0] centre_word;
  logic        centre_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= half_valid[0] || half_valid[1];
    end
  end

  clock_gate u_centre_gate (
    .clk     (clk),
    .en      (half_valid[0] || half_valid[1] || rst),
    .test_en (scan_en),
    .gclk    (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_word <= (half_valid[0] ? half_word[0] : 74'd0) | (half_valid[1] ? half_word[1] : 74'd0);
  end

  assign order_pop = centre_valid && centre_word[72];

  // return queue with a bypass into the output stage when empty
  // The queue's side sees only the skid register's state, so ret_ready
  // reaches no more than the output stage below the ret_* pins.
  logic [73:0] queue       [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_bound;
  logic        queue_empty;
  logic        skid_valid;
  logic        forward;
  logic        queue_read;
  logic        queue_write;
  logic [73:0] forward_word;

  assign queue_empty       = (queue_count == 5'd0);
  assign forward           = !skid_valid && (!queue_empty || centre_valid);
  assign queue_read        = !skid_valid && !queue_empty;
  assign queue_write       = centre_valid && !(!skid_valid && queue_empty);
  assign queue_count_bound = queue_count + {4'd0, centre_valid} + {4'd0, skid_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queue_count   <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, queue_write};
      read_pointer  <= read_pointer + {3'd0, queue_read};
      queue_count   <= queue_count + {4'd0, queue_write} - {4'd0, queue_read};
    end
  end

  // a bypassed word is written too, into the free entry that the write pointer stays on
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [73:0] word;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((centre_valid && (write_pointer == 4'(e))) || rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= centre_word;
    end

    assign queue[e] = word;
  end

  assign forward_word = queue_empty ? centre_word : queue[read_pointer];

  // output stage: the ret_* register and a skid register behind it
  // A forwarded word that the output register cannot take waits in the skid
  // register, which stops the queue until the output register takes it. The
  // skid register loads only then, when ret_ready is low under a valid word.
  logic        taken;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;
  logic [73:0] skid_word;
  logic [73:0] output_word;

  assign taken       = ret_valid && ret_ready;
  assign output_load = (taken || !ret_valid) && (skid_valid || forward);
  assign skid_load   = forward && ret_valid && !ret_ready;
  assign output_word = skid_valid ? skid_word : forward_word;
  assign last_taken  = taken && ret_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (taken || !ret_valid) begin
        ret_valid <= skid_valid || forward;
      end
      if (skid_valid) begin
        skid_valid <= !taken;
      end else begin
        skid_valid <= forward && ret_valid && !taken;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load || rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= forward_word;
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load || rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      ret_overflow <= 1'b0;
      ret_last     <= 1'b0;
      ret_data     <= 72'd0;
    end else begin
      ret_overflow <= output_word[73];
      ret_last     <= output_word[72];
      ret_data     <= output_word[71:0];
    end
  end

  // tagged grants to the slice at the head of the order queue
  logic [7:0] grant;
  logic [7:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 8'd0;
      tag   <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        grant[s] <= order_head_valid_next && (order_head_next == 3'(s))
                    && (queue_count_bound <= 5'(GRANT_LIMIT));
        if (order_pop && (order_head == 3'(s))) begin
          tag[s] <= !tag[s];
        end
      end
    end
  end

  // grant register in each half of the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_grant     <= 8'd0;
      ret_grant_tag <= 8'd0;
    end else begin
      ret_grant     <= grant;
      ret_grant_tag <= tag;
    end
  end

endmodule
