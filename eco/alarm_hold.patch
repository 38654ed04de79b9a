--- a/rtl/sensor_if.sv
+++ b/rtl/sensor_if.sv
@@ -29,6 +29,20 @@
     end
   end
 
+  // alarm hold, seven cycles after the last alarm sample
+  // The port register ORs it in, so that a receiver on a slower clock cannot miss a one-cycle alarm.
+  logic [2:0] alarm_hold;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      alarm_hold <= 3'd0;
+    end else if (alarm_near) begin
+      alarm_hold <= 3'd7;
+    end else if (alarm_hold != 3'd0) begin
+      alarm_hold <= alarm_hold - 3'd1;
+    end
+  end
+
   // register just outside the halo, then one at the south edge
   // The status snapshot takes the first, so that the port registers drive their ports alone.
   always_ff @(posedge clk) begin
@@ -47,7 +61,7 @@
       temp_near       <= sensor_temp;
       temp_valid_near <= sensor_temp_valid;
       sens_droop      <= droop_near;
-      sens_alarm      <= alarm_near;
+      sens_alarm      <= alarm_near | (alarm_hold != 3'd0);
       sens_temp       <= temp_near;
       sens_temp_valid <= temp_valid_near;
     end
--- a/model/binner_model.sv
+++ b/model/binner_model.sv
@@ -341,4 +341,21 @@
     endfunction
   endclass
 
+  // sens_alarm held, the OR of its unheld value over the last eight edges
+  // An edge in a clk reset's zero window empties the window, since no alarm from before the reset
+  // may outlast it.
+  class alarm_hold;
+    logic [7:0] window;
+
+    function new();
+      window = '0;
+    endfunction
+
+    function logic next(logic direct, bit in_reset);
+      if (in_reset) window = '0;
+      else window = {window[6:0], direct};
+      return |window;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -236,6 +236,10 @@
   realtime     alarm_cleared = 0;
   realtime     sensor_changed = 0;
   logic [19:0] sensor_previous = '0;
+  alarm_hold   alarm_held = new();
+  bit          alarm_script[$];
+  bit          alarm_logging = 1'b0;
+  int          alarm_log[$];
 
   // configuration that the clk side must have taken
 
@@ -425,17 +429,25 @@
     end
   endtask
 
-  // sens_* sampled at edge k show the sensor pins of the cycle after edge k - 3
+  // sens_* sampled at edge k show the sensor pins of the cycle after edge k - 3, and sens_alarm the OR
+  // of what that rule gives at edges k - 7 to k
 
   task automatic check_sensor();
     logic [19:0] seen;
     logic [19:0] expected;
+    logic        held;
     seen = {sens_temp_valid, sens_temp, sens_alarm, sens_droop};
-    if (!checks_on() || edge_index < first_reset_a + 8) return;
+    if (!checks_on()) return;
     if (clk_zero_window(edge_index, 1)) expected = '0;
     else expected = sensor_history[(edge_index - 3) % 8];
-    if (seen !== expected)
+    held = alarm_held.next(expected[8], clk_zero_window(edge_index, 1));
+    if (edge_index < first_reset_a + 8) return;
+    if ({seen[19:9], seen[7:0]} !== {expected[19:9], expected[7:0]})
       fail($sformatf("sens outputs %h, expected %h (pins of edge %0d)", seen, expected, edge_index - 3));
+    if (seen[8] !== held)
+      fail($sformatf("sens_alarm %b, expected %b (alarm pins of edges %0d to %0d: %b)",
+                     seen[8], held, edge_index - 10, edge_index - 3, alarm_held.window));
+    if (alarm_logging && sens_alarm === 1'b1) alarm_log.push_back(edge_index);
     if (alarm_pin_edge >= 0 && alarm_cycles < 0 && sens_alarm === 1'b1 && !clk_zero_window(edge_index, 1)) begin
       alarm_cycles = edge_index - alarm_pin_edge;
     end
@@ -696,6 +708,7 @@
       pins[18:9] = 10'(random32());
       pins[19] = chance(70);
     end else pins = sensor_fixed;
+    if (alarm_script.size() != 0) pins[8] = alarm_script.pop_front();
     if (alarm_pulse_request) begin
       pins[8] = 1'b1;
       alarm_pulse_request = 1'b0;
@@ -1971,6 +1984,127 @@
     check_quiet_registers(STATE_READY);
   endtask
 
+  // alarm hold
+
+  function automatic void add_edges(ref int edges[$], input int first, input int last);
+    for (int e = first; e <= last; e++) edges.push_back(e);
+  endfunction
+
+  task automatic alarm_log_start();
+    clk_cycles(16);
+    alarm_log.delete();
+    alarm_logging = 1'b1;
+  endtask
+
+  task automatic alarm_log_check(string what, int expected[$], int count);
+    clk_cycles(20);
+    alarm_logging = 1'b0;
+    if (expected.size() != count) fail($sformatf("bench: %s expects %0d high edges, %0d listed", what, count, expected.size()));
+    if (alarm_log.size() != count)
+      fail($sformatf("%s: sens_alarm high at %0d edges, expected %0d", what, alarm_log.size(), count));
+    if (alarm_log != expected)
+      fail($sformatf("%s: sens_alarm high at edges %s, expected %s", what, edge_list(alarm_log), edge_list(expected)));
+  endtask
+
+  // alarm pins from the next edge on, one character a cycle, each 1 held on sens_alarm from three edges
+  // after its pin to ten
+  task automatic alarm_round(string what, string pattern, int count);
+    int first;
+    bit high[int];
+    int expected[$];
+    alarm_log_start();
+    first = edge_index + 1;
+    for (int i = 0; i < pattern.len(); i++) begin
+      alarm_script.push_back(pattern[i] == "1");
+      if (pattern[i] == "1") for (int e = first + i + 3; e <= first + i + 10; e++) high[e] = 1'b1;
+    end
+    foreach (high[e]) expected.push_back(e);
+    clk_cycles(pattern.len());
+    alarm_log_check(what, expected, count);
+  endtask
+
+  task automatic test_alarm_hold(bit after_other = 1'b0);
+    string pattern;
+    int length;
+    int pin;
+    int expected[$];
+    if (!after_other) power_up();
+    sensor_random = 1'b1;
+    sensor_alarm_percent = 0;
+
+    note("one-cycle and back-to-back alarms");
+    alarm_round("one-cycle alarm", "1", 8);
+    alarm_round("alarms three cycles apart", "1001", 11);
+    alarm_round("alarms in consecutive cycles", "11", 9);
+    alarm_round("alarms every other cycle", "10101", 12);
+    alarm_round("second alarm in the last held cycle", "10000001", 15);
+    alarm_round("second alarm right after the hold", "100000001", 16);
+    alarm_round("second alarm a cycle after the hold", "1000000001", 16);
+
+    note("long alarms");
+    for (int round = 0; round < 4; round++) begin
+      length = round == 0 ? 3 : random_range(2, 24);
+      pattern = "";
+      repeat (length) pattern = {pattern, "1"};
+      alarm_round($sformatf("%0d-cycle alarm", length), pattern, length + 7);
+    end
+
+    // a reset sampled low at edge a shows the hold up to edge a + 3 and nothing of it after
+    note("rst_n at its minimum length at each edge of a hold");
+    for (int offset = 0; offset < 10; offset++) begin
+      alarm_log_start();
+      alarm_pulse_request = 1'b1;
+      clk_cycles(offset);
+      clk_reset(4);
+      pin = edge_index - offset - 4;
+      if (alarm_pin_edge != pin || reset_a != pin + offset) fail("bench: alarm pin or rst_n off its edge");
+      expected.delete();
+      add_edges(expected, pin + 3, offset < 7 ? pin + offset + 3 : pin + 10);
+      alarm_log_check($sformatf("rst_n %0d edges after the alarm pin", offset), expected, offset < 7 ? offset + 1 : 8);
+    end
+
+    // the pins of edge b + 1 are the last that the reset drops
+    note("an alarm around the end of rst_n");
+    for (int offset = -2; offset <= 3; offset++) begin
+      alarm_log_start();
+      fork
+        clk_reset(4);
+        begin
+          clk_cycles(offset + 4);
+          alarm_pulse_request = 1'b1;
+        end
+      join
+      clk_cycles(1);
+      if (alarm_pin_edge != reset_b + offset) fail("bench: alarm pin off its edge around the end of rst_n");
+      expected.delete();
+      if (offset >= 2) add_edges(expected, alarm_pin_edge + 3, alarm_pin_edge + 10);
+      alarm_log_check($sformatf("alarm pin at edge b %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
+                      expected, offset >= 2 ? 8 : 0);
+    end
+
+    // The pin is raised before edge b of the ring reset, so the bench expects nothing of STATUS[9].
+    note("ring_rst_n at its minimum length during a hold");
+    for (int round = 0; round < 8; round++) begin
+      alarm_log_start();
+      fork
+        ring_reset(4);
+        begin
+          ring_cycles(round % 4);
+          clk_cycles(random_below(4));
+          alarm_pulse_request = 1'b1;
+          clk_cycles(1);
+        end
+      join
+      expected.delete();
+      add_edges(expected, alarm_pin_edge + 3, alarm_pin_edge + 10);
+      alarm_log_check($sformatf("ring_rst_n, alarm pin %0d ring cycles in", round % 4), expected, 8);
+    end
+
+    sensor_random = 1'b0;
+    clk_cycles(170);
+    check_quiet_registers(STATE_READY);
+  endtask
+
   // resets
 
   task automatic check_after_reset(inout int index);
@@ -2559,7 +2693,11 @@
       "overflow": test_overflow();
       "strips": test_strips();
       "ring": test_ring();
-      "sensor": test_sensor();
+      "sensor": begin
+        test_sensor();
+        test_alarm_hold(1'b1);
+      end
+      "alarm_hold": test_alarm_hold();
       "reset_alone": test_reset_alone();
       "reset_cross": test_reset_cross();
       default: fail($sformatf("unknown test %s", test_name));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,12 +3,13 @@
 
 ``binner_tb`` drives the ports of ``binner`` (instance ``dut``) and checks
 every transfer against the reference model in ``model/binner_model.sv``. The
-model keeps each bin's list, its overflow flag, the pass state and the ring's
-registers, and gives the words that each request must return. The bench
-compares every list word, every packet that leaves the ring, the ``sens_*``
-outputs in every cycle, and the sensor's configuration pin. The sensor is the
-bench model in ``macros/droop_temp_sensor_model.sv``, which takes its pin
-values from the package ``tb/sensor_stim_pkg.sv``.
+model keeps each bin's list, its overflow flag, the pass state, the ring's
+registers and the hold of ``sens_alarm``, and gives the words that each
+request must return. The bench compares every list word, every packet that
+leaves the ring, the ``sens_*`` outputs in every cycle, and the sensor's
+configuration pin. The sensor is the bench model in
+``macros/droop_temp_sensor_model.sv``, which takes its pin values from the
+package ``tb/sensor_stim_pkg.sv``.
 
 The bench checks these rules in every cycle of every run:
 
@@ -25,7 +26,9 @@
   16 ring cycles that the pass state may lag, since descriptors wait for its
   list.
 - ``sens_*`` sampled at edge k show the sensor pins of the cycle after edge
-  k - 3.
+  k - 3, but for ``sens_alarm``, which is the OR of that alarm over edges
+  k - 7 to k. Edges in a ``clk`` reset's zero window count as 0 and empty the
+  hold, so no alarm from before the reset outlasts it.
 - Every packet sampled on the ring leaves three ring edges later, unchanged or
   with read data, and the ring outputs are 0 between packets.
 - No control output is unknown once the first reset has acted.
@@ -105,7 +108,20 @@
    * - ``sensor``
      - Random sensor pins through ``sens_*``, the alarm path and STATUS[9]
        with one-cycle pulses and its clearing, the SENSOR register, and the
-       sensor configuration. Prints ``alarm_cycles``.
+       sensor configuration. Prints ``alarm_cycles``. Then ``alarm_hold``
+       as its second part.
+   * - ``alarm_hold``
+     - The hold of ``sens_alarm``, each case with the edges at which it must
+       be high and their count: a one-cycle alarm (8), alarms three cycles
+       apart (11), in consecutive cycles (9) and in every other cycle (12), a
+       second alarm in the last cycle of the hold (15), in the cycle after it
+       and one cycle later (16 each, the latter with one low edge), and alarms
+       of 3 and of 2 to 24 cycles (the length and 7 more). ``rst_n`` at its
+       minimum length with edge a 0 to 9 edges after the alarm pin's, where
+       the hold shows up to edge a + 3 only, an alarm on the pins of each edge
+       from b - 2 to b + 3 of a minimum ``rst_n``, where only those from
+       b + 2 on are shown (8 cycles), and ``ring_rst_n`` at its minimum length
+       during holds, which keep their 8 cycles.
    * - ``reset_alone``
      - ``rst_n`` at its minimum length while binning, with a word held on the
        return, in CLEAR, DRAIN and INIT and from random traffic, each followed
@@ -140,7 +156,8 @@
 
 Sign-off takes at most twelve runs of a bench, so these two parts follow the
 first part of their runs without a reset, each opening with a binning pass
-of its own. ``make bench-fault`` takes the run's name.
+of its own, and ``sensor`` goes on into ``alarm_hold`` in the same way.
+``make bench-fault`` takes the run's name.
 
 The cycle model of ``test_return_skid`` takes the grant through the spine half's
 register and the slice's port register, as the lookup goes, so a list output
