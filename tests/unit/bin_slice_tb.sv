module bin_slice_tb #(
  parameter int LANES = 4,
  parameter int SLICE = 5,
  parameter int SEED = 1
);

  logic        clk = 1'b0;
  logic        rst;
  logic [2:0]  grid_cols_log2;
  logic [2:0]  grid_rows_log2;
  logic [2:0]  grid_bin_log2;
  logic        clear;
  logic        desc_valid;
  logic [15:0] desc_index;
  logic [15:0] desc_x0;
  logic [15:0] desc_x1;
  logic [15:0] desc_d0;
  logic [15:0] desc_d1;
  logic [5:0]  desc_col_first;
  logic [5:0]  desc_col_last;
  logic [4:0]  desc_row_first;
  logic [4:0]  desc_row_last;
  logic        desc_end;
  logic        desc_credit;
  logic        end_retired;
  logic [1:0]  drop;
  logic        lookup_valid;
  logic [4:0]  lookup_row;
  logic [2:0]  lookup_lcol;
  logic        lookup_outside;
  logic        ret_grant;
  logic        ret_grant_tag;
  logic        list_valid;
  logic [71:0] list_data;
  logic        list_last;
  logic        list_overflow;
  logic [1:0]  scan_out;

  always #5 clk = !clk;

  bin_slice #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .slice_id       (3'(SLICE)),
    .grid_cols_log2 (grid_cols_log2),
    .grid_rows_log2 (grid_rows_log2),
    .grid_bin_log2  (grid_bin_log2),
    .clear          (clear),
    .desc_valid     (desc_valid),
    .desc_index     (desc_index),
    .desc_x0        (desc_x0),
    .desc_x1        (desc_x1),
    .desc_d0        (desc_d0),
    .desc_d1        (desc_d1),
    .desc_col_first (desc_col_first),
    .desc_col_last  (desc_col_last),
    .desc_row_first (desc_row_first),
    .desc_row_last  (desc_row_last),
    .desc_end       (desc_end),
    .desc_credit    (desc_credit),
    .end_retired    (end_retired),
    .drop           (drop),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_lcol    (lookup_lcol),
    .lookup_outside (lookup_outside),
    .ret_grant      (ret_grant),
    .ret_grant_tag  (ret_grant_tag),
    .list_valid     (list_valid),
    .list_data      (list_data),
    .list_last      (list_last),
    .list_overflow  (list_overflow),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // reference model of the slice's lists
  int columns_log2;
  int rows_log2;
  int bin_log2;
  int model_index [8][32][$];
  int model_mask [8][32][$];
  bit model_overflow [8][32];
  int model_drops;
  int seen_drops;
  int errors;
  int random_state;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic int capacity();
    return 4 * (1 << (13 - columns_log2 - rows_log2)) + 3;
  endfunction

  function automatic int floor_shift(int value, int amount);
    return value >>> amount;
  endfunction

  task automatic model_reset();
    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 32; r++) begin
        model_index[l][r].delete();
        model_mask[l][r].delete();
        model_overflow[l][r] = 1'b0;
      end
    end
    model_drops = 0;
    seen_drops  = 0;
  endtask

  task automatic model_append(int index, int x0, int x1, int d0, int d1, int y0, int y1);
    int shift;
    shift = bin_log2 + 4;
    for (int l = 0; l < (1 << (columns_log2 - 3)); l++) begin
      for (int r = 0; r < (1 << rows_log2); r++) begin
        int column;
        int x_min;
        int x_max;
        int y_min;
        int y_max;
        bit y_hit;
        bit left;
        bit right;
        column = l * 8 + SLICE;
        x_min  = column << shift;
        x_max  = ((column + 1) << shift) - 1;
        y_min  = r << shift;
        y_max  = ((r + 1) << shift) - 1;
        y_hit  = (y0 <= y1) && (y0 <= y_max) && (y1 >= y_min);
        left   = y_hit && (x0 <= x1) && (x0 <= x_max) && (x1 >= x_min);
        right  = y_hit && (x0 - d1 <= x1 - d0) && ((x0 - d1) <= x_max) && ((x1 - d0) >= x_min);
        if (left || right) begin
          if (model_index[l][r].size() < capacity()) begin
            model_index[l][r].push_back(index);
            model_mask[l][r].push_back({30'b0, right, left});
          end else begin
            model_overflow[l][r] = 1'b1;
            model_drops++;
          end
        end
      end
    end
  endtask

  // descriptor source with the top's range calculation and credits
  typedef struct {
    int index;
    int x0;
    int x1;
    int d0;
    int d1;
    int y0;
    int y1;
    bit end_flag;
  } descriptor_t;

  descriptor_t pending [$];
  int credits;
  int sent;

  task automatic submit(int index, int x0, int x1, int d0, int d1, int y0, int y1, bit end_flag);
    descriptor_t d;
    d.index    = index & 16'hffff;
    d.x0       = x0;
    d.x1       = x1;
    d.d0       = d0;
    d.d1       = d1;
    d.y0       = y0;
    d.y1       = y1;
    d.end_flag = end_flag;
    pending.push_back(d);
  endtask

  function automatic bit candidate_range(descriptor_t d, output int col_first, output int col_last,
                                         output int row_first, output int row_last);
    bit left_ok;
    bit right_ok;
    int low;
    int high;
    int shift;
    shift    = bin_log2 + 4;
    left_ok  = d.x0 <= d.x1;
    right_ok = (d.x0 - d.d1) <= (d.x1 - d.d0);
    if ((!left_ok && !right_ok) || d.y0 > d.y1) begin
      return 1'b0;
    end
    if (left_ok && right_ok) begin
      low  = (d.x0 < d.x0 - d.d1) ? d.x0 : d.x0 - d.d1;
      high = (d.x1 > d.x1 - d.d0) ? d.x1 : d.x1 - d.d0;
    end else if (left_ok) begin
      low  = d.x0;
      high = d.x1;
    end else begin
      low  = d.x0 - d.d1;
      high = d.x1 - d.d0;
    end
    col_first = floor_shift(low, shift);
    col_last  = floor_shift(high, shift);
    row_first = floor_shift(d.y0, shift);
    row_last  = floor_shift(d.y1, shift);
    if (col_first < 0) col_first = 0;
    if (row_first < 0) row_first = 0;
    if (col_last > (1 << columns_log2) - 1) col_last = (1 << columns_log2) - 1;
    if (row_last > (1 << rows_log2) - 1) row_last = (1 << rows_log2) - 1;
    return (col_first <= col_last) && (row_first <= row_last);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      credits    = 8;
    end else begin
      if (desc_credit) begin
        credits++;
      end
      desc_valid <= 1'b0;
      while (pending.size() > 0 && credits > 0) begin
        descriptor_t d;
        int col_first;
        int col_last;
        int row_first;
        int row_last;
        bit hits;
        d = pending.pop_front();
        hits = candidate_range(d, col_first, col_last, row_first, row_last);
        model_append(d.index, d.x0, d.x1, d.d0, d.d1, d.y0, d.y1);
        if (hits || d.end_flag) begin
          if (!hits) begin
            col_first = 1;
            col_last  = 0;
            row_first = 1;
            row_last  = 0;
          end
          desc_valid     <= 1'b1;
          desc_index     <= 16'(d.index);
          desc_x0        <= 16'(d.x0);
          desc_x1        <= 16'(d.x1);
          desc_d0        <= 16'(d.d0);
          desc_d1        <= 16'(d.d1);
          desc_col_first <= 6'(col_first);
          desc_col_last  <= 6'(col_last);
          desc_row_first <= 5'(row_first);
          desc_row_last  <= 5'(row_last);
          desc_end       <= d.end_flag;
          credits--;
          sent++;
          break;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      seen_drops += int'(drop[0]) + int'(drop[1]);
    end
  end

  // render side: lookups, tagged grant with a late tag switch, collection
  typedef struct {
    int lcol;
    int row;
    bit outside;
  } lookup_t;

  lookup_t lookups [$];
  lookup_t expected [$];
  int outstanding;
  bit tag;
  int tag_delay;
  bit grant_gaps;
  int word_count;
  int list_index [$];
  int list_mask [$];
  int lists_checked;

  always @(posedge clk) begin
    if (rst) begin
      lookup_valid  <= 1'b0;
      ret_grant     <= 1'b0;
      ret_grant_tag <= 1'b0;
      tag           = 1'b0;
      tag_delay     = 0;
      outstanding   = 0;
    end else begin
      lookup_valid <= 1'b0;
      if (lookups.size() > 0 && outstanding < 4) begin
        lookup_t q;
        q = lookups.pop_front();
        lookup_valid   <= 1'b1;
        lookup_row     <= 5'(q.row);
        lookup_lcol    <= 3'(q.lcol);
        lookup_outside <= q.outside;
        expected.push_back(q);
        outstanding++;
      end
      if (tag_delay > 0) begin
        tag_delay--;
        if (tag_delay == 0) begin
          tag = !tag;
        end
      end
      ret_grant     <= !(grant_gaps && next_random(5) == 0);
      ret_grant_tag <= tag;
      if (list_valid) begin
        if (expected.size() == 0) begin
          $error("list word with no lookup outstanding");
          errors++;
        end else begin
          check_word();
        end
        if (list_last) begin
          tag_delay = 3;
        end
      end
    end
  end

  task automatic check_word();
    lookup_t q;
    int expect_count;
    int first;
    q = expected[0];
    expect_count = q.outside ? 0 : model_index[q.lcol][q.row].size();
    first = word_count * 4;
    for (int s = 0; s < 4; s++) begin
      int want_index;
      int want_mask;
      if (first + s < expect_count) begin
        want_index = model_index[q.lcol][q.row][first + s];
        want_mask  = model_mask[q.lcol][q.row][first + s];
      end else begin
        want_index = 0;
        want_mask  = 0;
      end
      if (list_data[16 * s +: 16] !== 16'(want_index) || list_data[64 + 2 * s +: 2] !== 2'(want_mask)) begin
        $error("bin (%0d, %0d) word %0d slot %0d: got %h/%b, want %h/%b", q.lcol, q.row, word_count, s,
               list_data[16 * s +: 16], list_data[64 + 2 * s +: 2], 16'(want_index), 2'(want_mask));
        errors++;
      end
    end
    if (list_last !== ((first + 4 >= expect_count) ? 1'b1 : 1'b0)) begin
      $error("bin (%0d, %0d) word %0d: last %b with %0d entries", q.lcol, q.row, word_count, list_last,
             expect_count);
      errors++;
    end
    if (list_overflow !== (list_last && !q.outside && model_overflow[q.lcol][q.row])) begin
      $error("bin (%0d, %0d) word %0d: overflow %b", q.lcol, q.row, word_count, list_overflow);
      errors++;
    end
    word_count++;
    if (list_last) begin
      void'(expected.pop_front());
      outstanding--;
      word_count = 0;
      lists_checked++;
    end
  endtask

  // every word must have been sent under a grant carrying its list's tag; the
  // slice's grant register and list output register put that grant two edges back
  logic [1:0] grant_history;
  logic [1:0] tag_history;
  int         list_number;

  always @(posedge clk) begin
    if (rst) begin
      grant_history <= 2'b00;
      list_number   = 0;
    end else begin
      grant_history <= {grant_history[0], ret_grant};
      tag_history   <= {tag_history[0], ret_grant_tag};
      if (list_valid) begin
        if (!grant_history[1] || tag_history[1] != list_number[0]) begin
          $error("word of list %0d sent under grant %b tag %b", list_number, grant_history[1], tag_history[1]);
          errors++;
        end
        if (list_last) begin
          list_number++;
        end
      end
    end
  end

  // coverage of the append hazards
  int stall_cycles [2];
  int stall_on_bypass [2];
  int bypass_uses [2];
  int merged_writes;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_append_0.stall) stall_cycles[0]++;
      if (dut.u_append_1.stall) stall_cycles[1]++;
      if (dut.u_append_0.stall && dut.u_append_0.bypass_valid
          && dut.u_append_0.bypass_address == dut.u_append_0.modify_address) stall_on_bypass[0]++;
      if (dut.u_append_1.stall && dut.u_append_1.bypass_valid
          && dut.u_append_1.bypass_address == dut.u_append_1.modify_address) stall_on_bypass[1]++;
      if (dut.u_append_0.modify_valid && dut.u_append_0.bypass_valid
          && dut.u_append_0.bypass_address == dut.u_append_0.modify_address) bypass_uses[0]++;
      if (dut.u_append_1.modify_valid && dut.u_append_1.bypass_valid
          && dut.u_append_1.bypass_address == dut.u_append_1.modify_address) bypass_uses[1]++;
      if (dut.u_list_write.merge) merged_writes++;
    end
  end

  // sequences
  int index_counter;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_pass(int c, int r, int b);
    columns_log2 = c;
    rows_log2    = r;
    bin_log2     = b;
    @(posedge clk);
    grid_cols_log2 <= 3'(c);
    grid_rows_log2 <= 3'(r);
    grid_bin_log2  <= 3'(b);
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    wait_cycles(140);
    model_reset();
  endtask

  task automatic end_pass();
    int waited;
    submit(index_counter++, 1, 0, 0, 0, 1, 0, 1'b1);
    waited = 0;
    while (!end_retired) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        $error("no end_retired");
        errors++;
        break;
      end
    end
    if (pending.size() != 0) begin
      $error("end_retired with descriptors still to send");
      errors++;
    end
    @(posedge clk);
    if (end_retired) begin
      $error("end_retired longer than one cycle");
      errors++;
    end
    wait_cycles(4);
    $display("pass closed after %0d descriptors, %0d drops", sent, seen_drops);
    if (seen_drops != model_drops) begin
      $error("drops: %0d pulses, %0d expected", seen_drops, model_drops);
      errors++;
    end
  endtask

  // a box around bin (global column, row) in 1/16 pixel
  task automatic hit_bin(int column, int row, int d);
    int size;
    size = 1 << (bin_log2 + 4);
    submit(index_counter++, column * size + 3, column * size + 9, d, d, row * size + 2, row * size + 5, 1'b0);
  endtask

  // a box over local columns l and l + 1 of this slice in one row
  task automatic hit_pair(int lcol, int row);
    int size;
    size = 1 << (bin_log2 + 4);
    submit(index_counter++, (lcol * 8 + SLICE) * size + 3, ((lcol + 1) * 8 + SLICE) * size + 9, 0, 0,
           row * size + 2, row * size + 5, 1'b0);
  endtask

  task automatic read_all(bit with_outside);
    int lists_before;
    lists_before = lists_checked;
    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 32; r++) begin
        lookup_t q;
        q.lcol    = l;
        q.row     = r;
        q.outside = (l >= (1 << (columns_log2 - 3))) || (r >= (1 << rows_log2));
        if (!q.outside || with_outside) begin
          lookups.push_back(q);
        end
      end
    end
    while (lookups.size() > 0 || outstanding > 0) begin
      @(posedge clk);
    end
    $display("read %0d lists", lists_checked - lists_before);
  endtask

  task automatic random_descriptors(int count, int max_size);
    int width;
    int height;
    width  = (1 << (columns_log2 + bin_log2 + 4));
    height = (1 << (rows_log2 + bin_log2 + 4));
    for (int n = 0; n < count; n++) begin
      int x1;
      int x0;
      int y0;
      int d0;
      int d1;
      x0 = next_random(width + 400) - 200;
      y0 = next_random(height + 400) - 200;
      d0 = next_random(2 * max_size) - max_size;
      d1 = d0 + next_random(max_size);
      // now and then one eye's box is inverted and must hit nothing
      if (n % 8 == 3) begin
        d1 = d0 - next_random(max_size) - 1;
      end
      x1 = x0 + next_random(max_size);
      if (n % 11 == 5) begin
        x1 = x0 - next_random(max_size / 4) - 1;
      end
      submit(index_counter++, x0, x1, d0, d1, y0, y0 + next_random(max_size), 1'b0);
    end
  endtask

  // sweep of the specification's workload: 8 x 2 boxes with both eyes, and
  // pairs of 4 x 2 boxes 12 columns apart, all starting on even rows
  int first_send;
  int last_send;
  int sends_seen;
  int cycle;

  always @(posedge clk) begin
    cycle++;
    if (desc_valid) begin
      if (sends_seen == 0) first_send = cycle;
      last_send = cycle;
      sends_seen++;
    end
  end

  task automatic workload(int count);
    int size;
    size = 1 << (bin_log2 + 4);
    for (int n = 0; n < count; n++) begin
      int step;
      int row;
      step = n % 128;
      row  = 2 * (step / 8);
      if (n % 2 == 0) begin
        submit(index_counter++, 8 * (step % 8) * size, (8 * (step % 8) + 8) * size - 1, 0, 0,
               row * size, (row + 2) * size - 1, 1'b0);
      end else begin
        submit(index_counter++, 16 * (step % 4) * size, (16 * (step % 4) + 4) * size - 1,
               -12 * size, -12 * size, row * size, (row + 2) * size - 1, 1'b0);
      end
    end
  endtask

  int latency;

  initial begin
    random_state   = SEED;
    errors         = 0;
    index_counter  = 1;
    rst            = 1'b1;
    clear          = 1'b0;
    grant_gaps     = 1'b0;
    lookup_valid   = 1'b0;
    lookup_outside = 1'b0;
    grid_cols_log2 = 3'd6;
    grid_rows_log2 = 3'd5;
    grid_bin_log2  = 3'd3;
    columns_log2   = 6;
    rows_log2      = 5;
    bin_log2       = 3;
    model_reset();
    wait_cycles(6);
    if ($isunknown({desc_credit, end_retired, drop, list_valid, list_last, list_overflow, scan_out})) begin
      $error("a control output is unknown in reset");
      errors++;
    end
    rst <= 1'b0;
    wait_cycles(4);

    // pass 1: largest grid, 19 entries a bin
    start_pass(6, 5, 3);

    // consecutive appends to one bin of each half, then an overflowing bin
    for (int n = 0; n < 6; n++) hit_bin(8 + SLICE, 2, 0);
    for (int n = 0; n < 6; n++) hit_bin(8 + SLICE, 3, 0);
    for (int n = 0; n < 25; n++) hit_bin(16 + SLICE, 4, 0);

    // pairs of bins (l, r) and (l + 1, r) lie in opposite halves with
    // different mask rows, so with three entries each they complete words on
    // both halves at once and half 1's mask queue fills; the two appends to
    // bin (1, 10) placed among them make the second one stall right after the
    // first one's table write
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < 16; p++) hit_pair(2 * (p % 4), 2 * (p / 4));
    end
    for (int n = 0; n < 2; n++) hit_bin(8 + SLICE, 10, 0);
    for (int p = 0; p < 16; p++) begin
      hit_pair(2 * (p % 4), 2 * (p / 4));
      if (p == 7) begin
        hit_bin(8 + SLICE, 10, 0);
        hit_bin(8 + SLICE, 10, 0);
      end
    end
    random_descriptors(300, 600);
    end_pass();

    // a lone lookup's latency with the grant present
    begin
      lookup_t q;
      q.lcol    = 1;
      q.row     = 2;
      q.outside = 1'b0;
      lookups.push_back(q);
      latency = 0;
      while (!dut.u_list_read.port_valid) @(posedge clk);
      while (!list_valid) begin
        @(posedge clk);
        latency++;
      end
      if (latency != 3) begin
        $error("port lookup register to list output register: %0d edges, want 3", latency);
        errors++;
      end
      while (outstanding > 0) @(posedge clk);
    end

    read_all(1'b1);
    grant_gaps = 1'b1;
    read_all(1'b0);
    grant_gaps = 1'b0;

    // workload rate on 64 x 32 bins of 32 pixels
    start_pass(6, 5, 5);
    sends_seen = 0;
    workload(1000);
    end_pass();
    $display("workload: %0d descriptors in %0d cycles", sends_seen - 1, last_send - first_send + 1);
    if (LANES >= 4 && (last_send - first_send + 1) > sends_seen + 8) begin
      $error("the workload did not run at one descriptor a cycle");
      errors++;
    end
    read_all(1'b0);

    // pass 2: 16 x 8 bins, long lists, descriptors continuing the lists
    start_pass(4, 3, 5);
    random_descriptors(500, 1500);
    end_pass();
    read_all(1'b1);
    random_descriptors(200, 800);
    end_pass();
    read_all(1'b0);

    // pass 3: an end descriptor alone
    start_pass(6, 5, 4);
    end_pass();
    read_all(1'b0);

    $display("descriptors %0d, lists %0d, drops %0d", sent, lists_checked, seen_drops);
    $display("stall cycles %0d %0d, on a bypassed entry %0d %0d, bypass uses %0d %0d, merged mask writes %0d",
             stall_cycles[0], stall_cycles[1], stall_on_bypass[0], stall_on_bypass[1],
             bypass_uses[0], bypass_uses[1], merged_writes);
    // with three lanes the walk is too slow to fill a mask queue
    if (LANES >= 4 && stall_on_bypass[0] + stall_on_bypass[1] == 0) begin
      $error("no stall on a bypassed entry was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
