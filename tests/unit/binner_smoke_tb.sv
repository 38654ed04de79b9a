`timescale 1ps / 1ps

module binner_smoke_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [127:0] prim_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [10:0]  req_bin = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic [71:0]  ret_data;
  logic         ret_last;
  logic         ret_overflow;
  logic [7:0]   sens_droop;
  logic         sens_alarm;
  logic [9:0]   sens_temp;
  logic         sens_temp_valid;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [17:0]  scan_out;

  always #455 clk = !clk;
  always #2500 ring_clk = !ring_clk;

  binner dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_bin         (req_bin),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_last        (ret_last),
    .ret_overflow    (ret_overflow),
    .sens_droop      (sens_droop),
    .sens_alarm      (sens_alarm),
    .sens_temp       (sens_temp),
    .sens_temp_valid (sens_temp_valid),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (18'd0),
    .scan_out        (scan_out)
  );

  // the sensor is a black box: its pins are driven here
  logic       sensor_alarm = 1'b0;
  logic [7:0] sensor_droop = 8'h00;

  initial begin
    force dut.u_sensor.alarm = sensor_alarm;
    force dut.u_sensor.droop = sensor_droop;
    force dut.u_sensor.temp = 10'h155;
    force dut.u_sensor.temp_valid = 1'b1;
  end

  int errors = 0;
  int checks = 0;

  int ring_a = 1000000;
  int ring_b = 1000000;
  int ring_seen    [int];
  int ring_sampled [int];

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // edge counters and port monitors
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  int          take_cycle [$];
  int          latency    [$];
  logic [73:0] words      [$];
  bit          list_open = 0;
  int          accepted = 0;
  int          last_word_cycle = 0;
  int          longest_gap = 0;
  bit          measure_gaps = 0;
  int          first_accept = -1;
  int          last_accept = -1;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      take_cycle.push_back(cycle);
    end
    if (prim_valid && prim_ready) begin
      accepted++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
    end
    if (ret_valid && ret_ready) begin
      words.push_back({ret_overflow, ret_last, ret_data});
      if (!list_open) begin
        latency.push_back(cycle - take_cycle[0]);
        list_open = 1;
        if (measure_gaps && (take_cycle[0] < last_word_cycle) && (cycle - last_word_cycle - 1 > longest_gap)) begin
          longest_gap = cycle - last_word_cycle - 1;
        end
      end
      if (ret_last) begin
        last_word_cycle = cycle;
        void'(take_cycle.pop_front());
        list_open = 0;
      end
    end
  end

  // reference lists
  int unsigned expected [64][32][$];
  bit          expected_overflow [64][32];
  int          grid_c = 6;
  int          grid_r = 5;
  int          grid_b = 5;
  int          pending_c = 6;
  int          pending_r = 5;
  int          pending_b = 5;

  function automatic void reference_clear();
    for (int c = 0; c < 64; c++) begin
      for (int r = 0; r < 32; r++) begin
        expected[c][r].delete();
        expected_overflow[c][r] = 0;
      end
    end
  endfunction

  function automatic void reference_append(input logic [127:0] d);
    int x0 = $signed(d[31:16]);
    int y0 = $signed(d[47:32]);
    int x1 = $signed(d[63:48]);
    int y1 = $signed(d[79:64]);
    int d0 = $signed(d[95:80]);
    int d1 = $signed(d[111:96]);
    int size = 1 << (grid_b + 4);
    int capacity = 4 * (1 << (13 - grid_c - grid_r)) + 3;
    if (d[112]) begin
      grid_c = pending_c;
      grid_r = pending_r;
      grid_b = pending_b;
      size = 1 << (grid_b + 4);
      capacity = 4 * (1 << (13 - grid_c - grid_r)) + 3;
      reference_clear();
    end
    for (int c = 0; c < (1 << grid_c); c++) begin
      for (int r = 0; r < (1 << grid_r); r++) begin
        int bx0 = c * size;
        int bx1 = bx0 + size - 1;
        int by0 = r * size;
        int by1 = by0 + size - 1;
        bit y_hit = (y0 <= y1) && (y0 <= by1) && (y1 >= by0);
        bit left = y_hit && (x0 <= x1) && (x0 <= bx1) && (x1 >= bx0);
        bit right = y_hit && (x0 - d1 <= x1 - d0) && (x0 - d1 <= bx1) && (x1 - d0 >= bx0);
        if (left || right) begin
          if (expected[c][r].size() < capacity) begin
            expected[c][r].push_back({right, left, d[15:0]});
          end else begin
            expected_overflow[c][r] = 1;
          end
        end
      end
    end
  endfunction

  // drivers: valid is raised and ready read at a falling edge, since ready is a register
  task automatic send_descriptor(input logic [127:0] d);
    @(negedge clk);
    prim_valid = 1'b1;
    prim_data  = d;
    while (!prim_ready) @(negedge clk);
    @(posedge clk);
    #1;
    prim_valid = 1'b0;
    reference_append(d);
  endtask

  function automatic logic [127:0] descriptor(input int index, input int x0, input int y0, input int x1,
                                              input int y1, input int d0, input int d1, input bit first,
                                              input bit last);
    return {14'd0, last, first, 16'(d1), 16'(d0), 16'(y1), 16'(x1), 16'(y0), 16'(x0), 16'(index)};
  endfunction

  task automatic request(input int c, input int r);
    @(negedge clk);
    req_valid = 1'b1;
    req_bin   = {5'(r), 6'(c)};
    while (!req_ready) @(negedge clk);
    @(posedge clk);
    #1;
    req_valid = 1'b0;
  endtask

  task automatic wait_lists(input int count);
    int guard = 0;
    while ((take_cycle.size() != 0 || list_open) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 20000, "lists returned");
  endtask

  function automatic void compare_list(input int c, input int r, input bit outside);
    int n = outside ? 0 : expected[c][r].size();
    int word_count = (n == 0) ? 1 : (n + 3) / 4;
    for (int w = 0; w < word_count; w++) begin
      logic [73:0] want = '0;
      logic [73:0] got;
      for (int i = 0; i < 4; i++) begin
        if (w * 4 + i < n) begin
          int unsigned e = expected[c][r][w * 4 + i];
          want[16 * i +: 16] = e[15:0];
          want[64 + 2 * i +: 2] = e[17:16];
        end
      end
      want[72] = (w == word_count - 1);
      want[73] = want[72] && !outside && expected_overflow[c][r];
      if (words.size() == 0) begin
        check(0, $sformatf("word %0d of bin (%0d, %0d) missing", w, c, r));
        return;
      end
      got = words.pop_front();
      check(got == want, $sformatf("bin (%0d, %0d) word %0d: got %h want %h", c, r, w, got, want));
    end
  endfunction

  // ring access: a packet sampled at edge k is on the outputs between edges k + 2 and k + 3
  logic [31:0] ring_read_data;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    repeat (2) @(negedge ring_clk);
    check(ring_out_valid && (ring_out_addr == address) && (ring_out_write == write),
          $sformatf("ring packet %h on the outputs two edges after it was sampled", address));
    ring_read_data = ring_out_data;
  endtask

  task automatic ring_write_grid(input int c, input int r, input int b);
    ring_access(1'b1, 16'h1000, 32'(c | (r << 4) | (b << 8)));
  endtask

  // reset of the clk domain with the edges a and b recorded
  int reset_a;
  int reset_b;
  int ready_edge;

  task automatic clk_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_a = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_b = cycle;
    while (!(prim_ready && req_ready)) @(negedge clk);
    ready_edge = cycle - 1;
  endtask

  // output check during the clk reset
  always @(posedge clk) begin
    if (!rst_n && (cycle >= reset_a + 4)) begin
      check(!prim_ready && !req_ready && !ret_valid && !ret_last && !ret_overflow && (ret_data == 0)
            && !sens_alarm && (sens_droop == 0), $sformatf("outputs 0 in reset at edge %0d", cycle));
    end
  end

  int lone_latency;
  bit stop_stalls = 0;
  int start_cycle;

  initial begin
    reset_a = 1000000;

    // both resets from power-up
    ring_rst_n <= 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n <= 1'b1;
    clk_reset(6);
    $display("clk reset: a %0d, b %0d, ready after edge b + %0d", reset_a, reset_b, ready_edge - reset_b);
    check(ready_edge - reset_b <= 160, "ready by b + 160");

    // empty list, lone request latency
    request(3, 2);
    wait_lists(1);
    compare_list(3, 2, 0);
    lone_latency = latency[$];
    $display("lone request: first word taken %0d edges after the request", lone_latency);
    check(lone_latency == 9, "first word at edge 9");

    // binning pass on the reset grid
    send_descriptor(descriptor(1, 16'h0100, 16'h0100, 16'h0900, 16'h0300, 0, 0, 1, 0));
    for (int i = 2; i < 60; i++) begin
      automatic int x0 = $urandom_range(0, 32767);
      automatic int y0 = $urandom_range(0, 16383);
      automatic int w = $urandom_range(0, 4000);
      automatic int h = $urandom_range(0, 2000);
      automatic int d0 = $urandom_range(0, 2000) - 500;
      automatic int d1 = d0 + $urandom_range(0, 1000);
      send_descriptor(descriptor(i, x0, y0, x0 + w, y0 + h, d0, d1, 0, 0));
    end
    send_descriptor(descriptor(60, -100, -100, -50, -50, 0, 0, 0, 1));
    check(!req_ready, "requests wait while the pass drains");

    // read every bin, with a stalling rasterizer
    fork
      begin
        for (int c = 0; c < 64; c++) begin
          for (int r = 0; r < 32; r++) begin
            request(c, r);
          end
        end
      end
      begin
        while (!stop_stalls) begin
          @(posedge clk);
          #1;
          ret_ready = ($urandom_range(0, 3) != 0);
        end
        ret_ready = 1'b1;
      end
    join_any
    wait_lists(1);
    stop_stalls = 1;
    for (int c = 0; c < 64; c++) begin
      for (int r = 0; r < 32; r++) begin
        compare_list(c, r, 0);
      end
    end

    // back-to-back requests to one slice and to different slices
    @(posedge clk);
    #1;
    ret_ready = 1'b1;
    measure_gaps = 1;
    request(1, 1);
    request(9, 1);
    request(2, 1);
    request(1, 2);
    request(40, 7);
    request(4, 0);
    request(12, 0);
    wait_lists(1);
    measure_gaps = 0;
    $display("longest gap between lists: %0d idle cycles", longest_gap);
    check(longest_gap <= 8, "next list within 8 idle cycles");
    compare_list(1, 1, 0);
    compare_list(9, 1, 0);
    compare_list(2, 1, 0);
    compare_list(1, 2, 0);
    compare_list(40, 7, 0);
    compare_list(4, 0, 0);
    compare_list(12, 0, 0);

    // ring: refused and accepted grid writes
    ring_write_grid(7, 2, 3);
    ring_access(1'b0, 16'h1002, 32'd0);
    check(ring_read_data[8] == 1'b1, "refused grid write sets STATUS[8]");
    check(ring_read_data[2:0] == 3'd1, "STATUS shows READY");
    ring_access(1'b0, 16'h1000, 32'd0);
    check(ring_read_data == 32'h0000_0556, "GRID unchanged by a refused write");
    ring_access(1'b1, 16'h1002, 32'h100);
    ring_access(1'b0, 16'h1002, 32'd0);
    check(ring_read_data[8] == 1'b0, "STATUS[8] cleared by writing 1");
    ring_write_grid(5, 4, 6);
    pending_c = 5;
    pending_r = 4;
    pending_b = 6;
    ring_access(1'b0, 16'h1000, 32'd0);
    check(ring_read_data == 32'h0000_0645, "GRID takes an accepted write");
    ring_access(1'b0, 16'h2000, 32'h1234_5678);
    check(ring_read_data == 32'h1234_5678, "another node's packet passes unchanged");
    repeat (12) @(posedge ring_clk);

    // a begin with no end closes itself at the next begin
    send_descriptor(descriptor(100, 16'h0000, 16'h0000, 16'h7fff, 16'h7fff, 0, 0, 1, 0));
    send_descriptor(descriptor(101, 16'h0400, 16'h0400, 16'h0800, 16'h0800, 16'h0100, 16'h0200, 1, 0));
    for (int i = 0; i < 400; i++) begin
      if (i == 10) begin
        start_cycle = cycle;
      end
      send_descriptor(descriptor(200 + i, 16'h1000, 16'h0200, 16'h1100, 16'h0300, 16'h0000, 16'h0000, 0, 0));
    end
    $display("390 descriptors in %0d cycles", cycle - start_cycle);
    check(cycle - start_cycle <= 392, "one descriptor a cycle");
    send_descriptor(descriptor(700, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 0, 0, 0, 1));
    repeat (20) @(posedge ring_clk);
    ring_access(1'b0, 16'h1005, 32'd0);
    check(ring_read_data == 32'h0000_0645, "ACTIVE_GRID follows the begin");
    ring_access(1'b0, 16'h1003, 32'd0);
    $display("DROP_COUNT %0d", ring_read_data);
    for (int c = 0; c < 32; c++) begin
      for (int r = 0; r < 16; r++) begin
        request(c, r);
      end
    end
    request(40, 3);
    request(3, 20);
    wait_lists(1);
    for (int c = 0; c < 32; c++) begin
      for (int r = 0; r < 16; r++) begin
        compare_list(c, r, 0);
      end
    end
    compare_list(40, 3, 1);
    compare_list(3, 20, 1);

    // sensor alarm on the pin for one cycle, after edge n
    @(posedge clk);
    #100;
    sensor_alarm = 1'b1;
    @(posedge clk);
    #100;
    sensor_alarm = 1'b0;
    @(negedge clk);
    check(!sens_alarm, "alarm not at the port in cycle n + 1");
    @(negedge clk);
    check(sens_alarm, "alarm at the port in cycle n + 2");
    @(negedge clk);
    check(!sens_alarm, "alarm gone from the port in cycle n + 3");
    repeat (16) @(posedge ring_clk);
    ring_access(1'b0, 16'h1002, 32'd0);
    check(ring_read_data[9], "STATUS[9] set by a one-cycle alarm");
    ring_access(1'b0, 16'h1004, 32'd0);
    check(ring_read_data[25:16] == 10'h155, "SENSOR holds the temperature");

    // ring reset: the node drops traffic sampled from a + 1 to b + 2
    ring_seen.delete();
    ring_sampled.delete();
    fork
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_a = ring_cycle;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_b = ring_cycle;
      end
      begin
        for (int k = 0; k < 14; k++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_write = 1'b0;
          ring_in_addr  = 16'h3000 + 16'(k);
          ring_in_data  = 32'(k);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_addr  = '0;
        ring_in_data  = '0;
      end
    join
    repeat (6) @(posedge ring_clk);
    $display("ring reset: a %0d, b %0d", ring_a, ring_b);
    for (int k = 0; k < 14; k++) begin
      automatic bit served = (ring_sampled[k] <= ring_a) || (ring_sampled[k] >= ring_b + 3);
      check(ring_seen.exists(k) == served, $sformatf("ring packet sampled at %0d served %0d", ring_sampled[k], served));
      if (served && ring_seen.exists(k)) begin
        check(ring_seen[k] == ring_sampled[k] + 3, $sformatf("ring packet sampled at %0d taken east at %0d",
                                                             ring_sampled[k], ring_seen[k]));
      end
    end
    repeat (8) @(posedge ring_clk);
    ring_a = 1000000;
    ring_access(1'b0, 16'h1000, 32'd0);
    check(ring_read_data == 32'h0000_0556, "GRID back to its reset value");
    repeat (12) @(posedge ring_clk);

    // clk reset in mid-traffic with the return stalled
    ret_ready = 1'b0;
    request(0, 0);
    repeat (20) @(posedge clk);
    clk_reset(4);
    $display("clk reset at minimum length: ready after edge b + %0d", ready_edge - reset_b);
    check(ready_edge - reset_b <= 160, "ready by b + 160 after a short reset");
    ret_ready = 1'b1;
    words.delete();
    take_cycle.delete();
    list_open = 0;
    reference_clear();
    request(0, 0);
    wait_lists(1);
    compare_list(0, 0, 0);
    repeat (40) @(posedge ring_clk);
    ring_access(1'b0, 16'h1005, 32'd0);
    check(ring_read_data == 32'h0000_0556, "ACTIVE_GRID reset with the clk domain");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("binner smoke test failed");
    end
    $finish;
  end

  // ring output window around the ring reset, edges at which the east neighbour samples

  always @(posedge ring_clk) begin
    if (ring_out_valid && (ring_out_addr[15:8] == 8'h30)) begin
      ring_seen[int'(ring_out_data)] = ring_cycle;
    end
    if (ring_in_valid && (ring_in_addr[15:8] == 8'h30)) begin
      ring_sampled[int'(ring_in_data)] = ring_cycle;
    end
    if ((ring_cycle >= ring_a + 4) && (ring_cycle <= ring_b + 5)) begin
      check(!ring_out_valid && (ring_out_addr == 0) && (ring_out_data == 0),
            $sformatf("ring output 0 in the reset window at edge %0d", ring_cycle));
    end
  end

  initial begin
    #400ms;
    $error("time-out");
    $finish;
  end

endmodule
