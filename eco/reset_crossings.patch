diff -ruN base/rtl/binner.sv new/rtl/binner.sv
--- base/rtl/binner.sv	2026-12-25 17:59:06.702538769 +0000
+++ new/rtl/binner.sv	2026-12-25 17:59:12.950450198 +0000
@@ -408,7 +408,6 @@
 
   stat_cross u_stat_cross (
     .clk             (clk),
-    .rst             (rst),
     .pass_state      (pass_state),
     .drop_count      (drop_total),
     .grid_cols_log2  (grid_cols_log2),
diff -ruN base/rtl/cfg_cross.sv new/rtl/cfg_cross.sv
--- base/rtl/cfg_cross.sv	2026-12-25 17:59:06.702620677 +0000
+++ new/rtl/cfg_cross.sv	2026-12-25 17:59:12.950102726 +0000
@@ -71,6 +71,7 @@
 
   // clk side
   logic request_sync;
+  logic ring_reset_seen;
   logic capture;
 
   sync_bit u_request_sync (
@@ -79,7 +80,15 @@
     .q   (request_sync)
   );
 
-  assign capture = !rst && (request_sync != acknowledge);
+  sync_bit u_ring_reset_sync (
+    .clk (clk),
+    .d   (ring_rst),
+    .q   (ring_reset_seen)
+  );
+
+  // nothing is taken while the ring domain is seen in reset, so a transfer
+  // begun before that reset, or the reset's own flip of the request, is dropped
+  assign capture = !rst && !ring_reset_seen && (request_sync != acknowledge);
 
   // the acknowledge copies the request in reset too, so a reset of this side
   // alone closes an open transfer without taking it, and want asks for it again
@@ -89,13 +98,21 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      want              <= 1'b1;
+      want <= 1'b1;
+    end else if (capture) begin
+      want <= 1'b0;
+    end
+  end
+
+  // the ring registers hold their reset values while the ring domain is in
+  // reset, and the pending values follow them
+  always_ff @(posedge clk) begin
+    if (rst || ring_reset_seen) begin
       pending_cols_log2 <= 3'd6;
       pending_rows_log2 <= 3'd5;
       pending_bin_log2  <= 3'd5;
       sensor_cfg        <= 6'd0;
     end else if (capture) begin
-      want              <= 1'b0;
       pending_cols_log2 <= hold[2:0];
       pending_rows_log2 <= hold[5:3];
       pending_bin_log2  <= hold[8:6];
diff -ruN base/rtl/stat_cross.sv new/rtl/stat_cross.sv
--- base/rtl/stat_cross.sv	2026-12-25 17:59:06.703627920 +0000
+++ new/rtl/stat_cross.sv	2026-12-25 17:59:12.950283452 +0000
@@ -1,6 +1,5 @@
 module stat_cross (
   input  logic        clk,
-  input  logic        rst,
   input  logic [2:0]  pass_state,
   input  logic [15:0] drop_count,
   input  logic [2:0]  grid_cols_log2,
@@ -34,6 +33,7 @@
 
   // clk side
   logic       acknowledge_sync;
+  logic       ring_reset_seen;
   logic       request_next;
   logic [4:0] quiet_count;
   logic       alarm_sticky;
@@ -45,12 +45,19 @@
     .q   (acknowledge_sync)
   );
 
-  assign load = !rst && (request == acknowledge_sync) && (quiet_count == 5'd0);
+  sync_bit u_ring_reset_sync (
+    .clk (clk),
+    .d   (ring_rst),
+    .q   (ring_reset_seen)
+  );
+
+  // The clk side's handshake is reset by the ring domain's reset alone, so
+  // snapshots go on through a clk reset: the ring side sees the clk domain's
+  // reset values, and an alarm taken before that reset is still carried.
+  assign load = !ring_reset_seen && (request == acknowledge_sync) && (quiet_count == 5'd0);
 
-  // a reset that flips the request makes the ring side take the held snapshot
-  // once more, which is stable, since nothing is loaded until that is acknowledged
   always_comb begin
-    if (rst) begin
+    if (ring_reset_seen) begin
       request_next = 1'b0;
     end else begin
       request_next = request ^ load;
@@ -60,12 +67,12 @@
   // the snapshot stays unchanged for QUIET cycles after every change of the request
   always_ff @(posedge clk) begin
     request <= request_next;
-    if (rst || (request_next != request)) begin
+    if (ring_reset_seen || (request_next != request)) begin
       quiet_count <= QUIET;
     end else if (quiet_count != 5'd0) begin
       quiet_count <= quiet_count - 5'd1;
     end
-    if (rst || load) begin
+    if (ring_reset_seen || load) begin
       alarm_sticky <= 1'b0;
     end else if (sens_alarm) begin
       alarm_sticky <= 1'b1;
diff -ruN base/tb/README.rst new/tb/README.rst
--- base/tb/README.rst	2026-12-25 17:59:06.715961662 +0000
+++ new/tb/README.rst	2026-12-25 19:11:07.639963844 +0000
@@ -29,6 +29,13 @@
   k - 3, but for ``sens_alarm``, which is the OR of that alarm over edges
   k - 7 to k. Edges in a ``clk`` reset's zero window count as 0 and empty the
   hold, so no alarm from before the reset outlasts it.
+- The sensor's configuration pin shows SENSOR_CFG once settled, within 8 ring
+  cycles after edge b of ``rst_n``. While ``ring_rst_n`` is low it shows the
+  reset value 0 from the fifth ``clk`` edge after the ring reset's edge a + 2,
+  and a begin taken then bins on the reset grid.
+- STATUS[9] is set by every alarm on the pins, but for those in the cycles
+  after edges a + 2 to b + 1 of ``rst_n``, which the sensor's first register
+  drops, and those that a ring reset may lose.
 - Every packet sampled on the ring leaves three ring edges later, unchanged or
   with read data, and the ring outputs are 0 between packets.
 - No control output is unknown once the first reset has acted.
@@ -132,6 +139,36 @@
      - ``rst_n`` in each ``clk`` cycle of a configuration transfer, ``ring_rst_n``
        in each ring cycle of one, both resets together and overlapping in every
        order, and ``rst_n`` during status transfers after drops.
+   * - ``reset_ring_held``
+     - Both resets low from power-up, ``rst_n`` at its minimum length and
+       ``ring_rst_n`` held for 300 ring cycles or more. A pass with a box on
+       bin (40, 20) is begun as the links rise and its lists are checked on the
+       reset grid 0x556, the sensor's ``cfg`` pin must read 0 while
+       ``ring_rst_n`` is low, and GRID, SENSOR_CFG and ACTIVE_GRID must read
+       their reset values after it. The same follows a pass on grid 0x545 with
+       both resets falling together. Short enough for the four-state reset
+       check.
+   * - ``reset_overlap``
+     - ``reset_ring_held``, then 26 rounds of a pass on grid 0x545 followed by
+       a minimum ``rst_n`` inside a ``ring_rst_n`` held past INIT, which falls
+       with ``rst_n`` or 1 to 12 ``clk`` cycles before or after it. Each of
+       these 13 offsets is run once with an even and once with an odd number
+       of configuration writes after GRID, so that the configuration request
+       toggle holds either value before the resets. Each round is checked as
+       in ``reset_ring_held``.
+   * - ``status_in_reset``
+     - A pass on grid 0x545 with drops and fixed sensor pins, then ``rst_n``
+       held for 2,000 cycles. STATUS[2:0], DROP_COUNT, SENSOR and ACTIVE_GRID
+       are read back to back from 20 ring cycles after the reset acts until 60
+       ring cycles after it ends, and each value must have been held in the
+       ``clk`` domain within the 16 ring cycles before the ring edge that
+       inserted it.
+   * - ``alarm_before_reset``
+     - STATUS[9] cleared, then a one-cycle alarm in the cycle after each edge
+       from a - 40 to a + 1 of a ``rst_n`` of 4 to 9 cycles, which must set
+       STATUS[9] by 30 ring cycles after the reset. Alarms in the cycles after
+       edges a + 2 to b + 1 must leave it 0, and those after b + 2 and b + 3
+       must set it.
    * - ``return_stall``, second part (``test_return_skid``)
      - Lists of 13, 2 and 1 words from three slices requested in consecutive
        cycles, in 20 rounds with ``ret_ready`` low for two stretches while the
diff -ruN base/tb/binner_tb.sv new/tb/binner_tb.sv
--- base/tb/binner_tb.sv	2026-12-25 17:59:06.715484839 +0000
+++ new/tb/binner_tb.sv	2026-12-25 19:11:07.641304740 +0000
@@ -338,6 +338,18 @@
     return reset_open || edge_number <= reset_b + 3 + extra;
   endfunction
 
+  // A write sampled at edge a + 1 or a + 2 of ring_rst_n can still reach the clk side, so the
+  // configuration is open until the reset acts and holds the reset values from then on.
+  function automatic bit config_open();
+    return reset_open || (ring_reset_open && ring_edge_index <= ring_a + 2);
+  endfunction
+
+  // an alarm on the pins in the cycles after edges a + 2 to b + 1 of rst_n never reaches STATUS[9]
+  function automatic bit alarm_dropped(int edge_number);
+    if (reset_a < 0 || edge_number < reset_a + 2) return 0;
+    return reset_open || edge_number <= reset_b + 1;
+  endfunction
+
   function automatic bit checks_on();
     return first_reset_a >= 0 && edge_index >= first_reset_a + 4;
   endfunction
@@ -364,11 +376,11 @@
       reset_b_time = $realtime + clk_period / 2.0;
       prim_ready_seen = 1'b0;
       req_ready_seen = 1'b0;
-      extend(grid_settle, reset_b_time + 24.0 * ring_period + 6.0 * clk_period);
-      extend(cfg_settle, reset_b_time + 24.0 * ring_period + 6.0 * clk_period);
+      extend(grid_settle, reset_b_time + 8.0 * ring_period + 6.0 * clk_period);
+      extend(cfg_settle, reset_b_time + 8.0 * ring_period + 6.0 * clk_period);
     end
     rst_n_sampled = rst_n_request;
-    grid_open = reset_open || ring_reset_open;
+    grid_open = config_open();
     cfg_open = grid_open;
 
     // nothing taken before the reset survives it
@@ -715,7 +727,7 @@
       alarm_pin_edge = edge_index;
       alarm_cycles = -1;
     end
-    if (pins[8] && !clk_in_reset(edge_index)) alarm_latest = $realtime + clk_period / 2.0;
+    if (pins[8] && !alarm_dropped(edge_index)) alarm_latest = $realtime + clk_period / 2.0;
     if (pins != sensor_previous) sensor_changed = $realtime + clk_period / 2.0;
     sensor_previous = pins;
     sensor_history[edge_index % 8] = pins;
@@ -747,7 +759,7 @@
       extend(status_fresh_after, edge_time + 24.0 * ring_period);
     end
     ring_rst_sampled = ring_rst_request;
-    grid_open = reset_open || ring_reset_open;
+    grid_open = config_open();
     cfg_open = grid_open;
 
     // registers take their reset values once the reset acts
@@ -756,6 +768,13 @@
       extend(alarm_cleared, edge_time);
     end
 
+    // the clk side holds the reset values from the fourth clk edge after edge a + 2, the sensor pin
+    // one edge later
+    if (ring_a >= 0 && ring_edge_index == ring_a + 2) begin
+      extend(grid_settle, edge_time + 6.0 * clk_period);
+      extend(cfg_settle, edge_time + 6.0 * clk_period);
+    end
+
     check_ring_output();
     drive_ring(edge_time);
   endtask
@@ -2325,6 +2344,338 @@
     check_quiet_registers(STATE_READY);
   endtask
 
+  // both resets with ring_rst_n held past INIT
+
+  // a box on bin (40, 20) of the reset grid, begun as the links rise while ring_rst_n is still low
+  task automatic reset_grid_pass(inout int index, input bit one_descriptor);
+    int first;
+    first = prim_accepted;
+    if (one_descriptor) send_prim(box(index++, 40, 40, 20, 20, 0, 1, 1, 512));
+    else begin
+      send_prim(empty_descriptor(index++, 1, 0));
+      send_prim(box(index++, 40, 40, 20, 20, 0, 0, 0, 512));
+      send_prim(empty_descriptor(index++, 0, 1));
+    end
+    while (prim_accepted == first) @(posedge clk);
+    note($sformatf("begin taken at edge b + %0d of rst_n, ring_rst_n low since ring edge %0d", edge_index - reset_b, ring_a));
+    if (!ring_reset_open) fail("bench: ring_rst_n released before the begin was taken");
+    if (lists.grid !== grid_decode(GRID_RESET)) fail("bench: the pass did not begin on the reset grid");
+
+    // sensor configuration pin
+    repeat (100) begin
+      @(negedge clk);
+      if (ring_reset_open && sensor_stim_pkg::cfg_seen !== 6'd0)
+        fail($sformatf("sensor configuration %h while ring_rst_n is low, expected the reset value 00", sensor_stim_pkg::cfg_seen));
+    end
+
+    wait_prims();
+    read_all_bins();
+  endtask
+
+  task automatic check_reset_grid();
+    logic [31:0] value;
+    ring_cycles(24);
+    ring_read(REG_GRID, value);
+    if (value !== GRID_RESET) fail($sformatf("GRID %h after ring_rst_n, expected %h", value, GRID_RESET));
+    ring_read(REG_ACTIVE_GRID, value);
+    if (value !== GRID_RESET) fail($sformatf("ACTIVE_GRID %h after both resets, expected %h", value, GRID_RESET));
+    ring_read(REG_SENSOR_CFG, value);
+    if (value !== 32'd0) fail($sformatf("SENSOR_CFG %h after ring_rst_n, expected 0", value));
+    check_quiet_registers(STATE_READY);
+  endtask
+
+  // A pass on GRID 0x545, then rst_n at its minimum length and ring_rst_n held past INIT, falling
+  // lead clk cycles before rst_n (after it when negative). The sensor configuration writes change the
+  // state of the configuration request before the resets.
+  task automatic reset_overlap_round(inout int index, input int lead, input int writes, input bit one_descriptor);
+    int ring_low;
+    string order;
+    ring_write(REG_GRID, 32'h0000_0545);
+    ring_cycles(12);
+    for (int i = 0; i < writes; i++) begin
+      ring_write(REG_SENSOR_CFG, 32'(random_range(1, 63)));
+      ring_cycles(12);
+    end
+
+    send_prim(empty_descriptor(index++, 1, 0));
+    for (int i = 0; i < 40; i++) send_prim(random_descriptor(index++));
+    send_prim(box(index++, 8, 15, 4, 7, 0, 0, 1, 512));
+    wait_prims();
+    if (lists.grid !== grid_decode(32'h0000_0545)) fail("bench: the pass before the resets is not on 0x545");
+    read_all_bins();
+    check_quiet_registers(STATE_READY);
+
+    if (lead == 0) order = "with";
+    else if (lead > 0) order = $sformatf("%0d clk cycles before", lead);
+    else order = $sformatf("%0d clk cycles after", -lead);
+    note($sformatf("ring_rst_n %s rst_n, %0d configuration writes after GRID", order, writes));
+    ring_low = random_range(300, 360);
+    ring_cycles(1);
+    fork
+      begin
+        if (lead > 0) clk_cycles(lead);
+        clk_reset(4);
+        reset_grid_pass(index, one_descriptor);
+      end
+      begin
+        if (lead < 0) clk_cycles(-lead);
+        ring_reset(ring_low);
+      end
+    join
+    check_reset_grid();
+  endtask
+
+  task automatic test_reset_ring_held();
+    int index;
+    index = 0;
+
+    note("both resets low from power-up, rst_n at its minimum length and ring_rst_n held past INIT");
+    fork
+      begin
+        clk_cycles(4);
+        rst_n_request = 1'b1;
+        clk_cycles(1);
+        reset_grid_pass(index, 1'b1);
+      end
+      begin
+        ring_cycles(random_range(300, 340));
+        ring_rst_request = 1'b1;
+        ring_cycles(1);
+      end
+    join
+    check_reset_grid();
+
+    note("both resets at once after a pass on 0x545");
+    reset_overlap_round(index, 0, 1, 1'b0);
+    check_after_reset(index);
+    check_quiet_registers(STATE_READY);
+  endtask
+
+  // every lead with an even and an odd count of writes, which leave the configuration request in
+  // either state before the resets
+  task automatic test_reset_overlap();
+    int leads[13] = '{0, 1, 2, 3, 5, 8, 12, -1, -2, -3, -5, -8, -12};
+    int index;
+    test_reset_ring_held();
+    index = 1000;
+    for (int round = 0; round < 26; round++)
+      reset_overlap_round(index, leads[round / 2], 2 * random_below(2) + round % 2, round % 3 == 0);
+    check_after_reset(index);
+    check_quiet_registers(STATE_READY);
+  endtask
+
+  // status snapshots through a long rst_n
+
+  typedef struct {
+    realtime     from;
+    logic [31:0] state;
+    logic [31:0] drops;
+    logic [31:0] sensor;
+    logic [31:0] grid;
+  } status_segment_t;
+
+  status_segment_t status_history[$];
+  int          status_checked = 0;
+
+  function automatic void status_segment(realtime from, int state, int drops, logic [31:0] sensor, logic [31:0] grid);
+    status_segment_t segment;
+    segment.from = from;
+    segment.state = 32'(state);
+    segment.drops = 32'(drops);
+    segment.sensor = sensor;
+    segment.grid = grid;
+    status_history.push_back(segment);
+  endfunction
+
+  // what was read must have been held on the clk side within 16 ring cycles before the ring edge that
+  // inserted it, with a clk cycle or two for the edge of each change
+  function automatic void check_status_read(ring_read_t result);
+    realtime inserted;
+    realtime oldest;
+    realtime ends;
+    logic [31:0] seen;
+    logic [31:0] held;
+    string name;
+    string values;
+    bit found;
+    inserted = result.sampled + ring_period;
+    oldest = inserted - 16.0 * ring_period - 2.0 * clk_period;
+    found = 1'b0;
+    values = "";
+    case (result.address[7:0])
+      REG_STATUS: begin
+        name = "STATUS[2:0]";
+        seen = {29'd0, result.data[2:0]};
+      end
+      REG_DROP_COUNT: begin
+        name = "DROP_COUNT";
+        seen = result.data;
+      end
+      REG_SENSOR: begin
+        name = "SENSOR";
+        seen = result.data;
+      end
+      default: begin
+        name = "ACTIVE_GRID";
+        seen = result.data;
+      end
+    endcase
+    foreach (status_history[i]) begin
+      ends = i + 1 < status_history.size() ? status_history[i + 1].from : inserted + 1us;
+      if (ends <= oldest || status_history[i].from > inserted + 2.0 * clk_period) continue;
+      case (result.address[7:0])
+        REG_STATUS: held = status_history[i].state;
+        REG_DROP_COUNT: held = status_history[i].drops;
+        REG_SENSOR: held = status_history[i].sensor;
+        default: held = status_history[i].grid;
+      endcase
+      if (seen === held) found = 1'b1;
+      values = {values, $sformatf(" %h", held)};
+    end
+    status_checked++;
+    if (!found)
+      fail($sformatf("%s %h inserted at %0.3f ns, but the clk domain held only%s in the 16 ring cycles before",
+                     name, seen, inserted, values));
+  endfunction
+
+  task automatic status_reads(int count);
+    logic [7:0] order[4] = '{REG_STATUS, REG_DROP_COUNT, REG_SENSOR, REG_ACTIVE_GRID};
+    int first;
+    int last;
+    first = ring_tag;
+    for (int i = 0; i < count; i++) last = ring_send(1'b0, {RING_NODE, order[random_below(4)]}, random32(), random_below(3), 1);
+    wait_ring_idle();
+    for (int i = ring_reads.size() - 1; i >= 0; i--) begin
+      if (ring_reads[i].tag >= first && ring_reads[i].tag <= last) begin
+        check_status_read(ring_reads[i]);
+        ring_reads.delete(i);
+      end
+    end
+  endtask
+
+  task automatic test_status_in_reset();
+    logic [19:0] pins;
+    logic [31:0] sensor_word;
+    logic [31:0] value;
+    int index;
+    int earlier_a;
+    int during;
+    power_up();
+    index = 0;
+    pins = 20'(random32());
+    pins[8] = 1'b0;
+    pins[7] = 1'b1;
+    pins[19] = 1'b1;
+    sensor_fixed = pins;
+    sensor_word = {3'd0, pins[19], 2'd0, pins[18:9], 7'd0, pins[8], pins[7:0]};
+
+    note("a pass on 0x545 with drops");
+    ring_write(REG_GRID, 32'h0000_0545);
+    send_prim(empty_descriptor(index++, 1, 0));
+    for (int i = 0; i < 72; i++) send_prim(box(index++, 2, 3, 4, 5, 0, 0, 0, 512));
+    send_prim(empty_descriptor(index++, 0, 1));
+    wait_prims();
+    read_all_bins();
+    check_quiet_registers(STATE_READY);
+    if (lists.drops == 0) fail("bench: the pass made no drops");
+    ring_read(REG_SENSOR, value);
+    if (value !== sensor_word) fail($sformatf("SENSOR %h for pins %h", value, pins));
+
+    note("rst_n held for 2,000 cycles, status read throughout");
+    status_history.delete();
+    status_segment(0, STATE_READY, lists.drops, sensor_word, 32'h0000_0545);
+    earlier_a = reset_a;
+    during = 0;
+    fork
+      clk_reset(2000);
+      begin
+        // reset values from edge a + 3, the sensor sample again from edge b + 3, READY as the links rise
+        while (reset_a == earlier_a || edge_index < reset_a + 3) @(posedge clk);
+        status_segment($realtime, STATE_INIT, 0, 32'd0, GRID_RESET);
+        while (reset_b < reset_a || edge_index < reset_b + 3) @(posedge clk);
+        status_segment($realtime, STATE_INIT, 0, sensor_word, GRID_RESET);
+        do @(negedge clk); while (prim_ready !== 1'b1);
+        status_segment($realtime - clk_period / 2.0, STATE_READY, 0, sensor_word, GRID_RESET);
+      end
+      begin
+        while (reset_a == earlier_a || edge_index < reset_a + 3) @(posedge clk);
+        ring_cycles(20);
+        while (reset_b < reset_a) begin
+          status_reads(8);
+          during += 8;
+        end
+        while ($realtime < reset_b_time + 60.0 * ring_period) status_reads(8);
+      end
+    join
+    note($sformatf("%0d status reads checked, %0d of them during rst_n", status_checked, during));
+    if (during < 100) fail("bench: too few status reads during rst_n");
+
+    note("a pass on 0x545 after the reset");
+    send_prim(box(index++, 2, 3, 4, 5, 0, 1, 1, 512));
+    wait_prims();
+    if (lists.grid !== grid_decode(32'h0000_0545)) fail("bench: the pass after rst_n is not on 0x545");
+    read_all_bins();
+    check_quiet_registers(STATE_READY);
+  endtask
+
+  // STATUS[9] after a one-cycle alarm around rst_n
+
+  // the alarm on the pins in the cycle after edge a + offset of a rst_n low for length cycles
+  task automatic alarm_near_reset(int offset, int length);
+    logic [31:0] value;
+    bit counted;
+    ring_write(REG_STATUS, 32'h0000_0200);
+    ring_cycles(20);
+    ring_read(REG_STATUS, value);
+    if (value[9] !== 1'b0) fail("STATUS[9] set after clearing with no alarm");
+    clk_cycles(1 + random_below(8));
+
+    if (offset <= 0) begin
+      alarm_pulse_request = 1'b1;
+      clk_cycles(-offset);
+      clk_reset(length);
+    end else begin
+      fork
+        clk_reset(length);
+        begin
+          clk_cycles(offset);
+          alarm_pulse_request = 1'b1;
+        end
+      join
+    end
+    clk_cycles(2);
+    if (reset_b - reset_a != length || alarm_pin_edge - reset_a != offset) fail("bench: alarm pin or rst_n off its edge");
+
+    ring_cycles(30);
+    ring_read(REG_STATUS, value);
+    counted = offset <= 1 || offset >= length + 2;
+    if (value[9] !== counted)
+      fail($sformatf("STATUS[9] %b after an alarm in the cycle after edge a %s %0d of a %0d-cycle rst_n, expected %b",
+                     value[9], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, length, counted));
+
+    // a list, to show the block serves again
+    send_request(11'(random32()));
+    wait_lists();
+  endtask
+
+  task automatic test_alarm_before_reset();
+    int length;
+    power_up();
+    sensor_random = 1'b0;
+    sensor_fixed = '0;
+    clk_cycles(50);
+
+    note("an alarm 40 cycles before rst_n up to the cycle after its edge a + 1");
+    for (int k = 40; k >= -1; k--) alarm_near_reset(-k, random_range(4, 9));
+
+    note("an alarm from the cycle after edge a + 2 to that after edge b + 3");
+    for (int round = 0; round < 3; round++) begin
+      length = round == 0 ? 4 : random_range(5, 9);
+      for (int offset = 2; offset <= length + 3; offset++) alarm_near_reset(offset, length);
+    end
+    check_quiet_registers(STATE_READY);
+  endtask
+
   // return skid register
 
   // one length per row on a 16 x 16 grid of 32 pixel bins, whose regions hold 32 words
@@ -2700,6 +3051,10 @@
       "alarm_hold": test_alarm_hold();
       "reset_alone": test_reset_alone();
       "reset_cross": test_reset_cross();
+      "reset_ring_held": test_reset_ring_held();
+      "reset_overlap": test_reset_overlap();
+      "status_in_reset": test_status_in_reset();
+      "alarm_before_reset": test_alarm_before_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
