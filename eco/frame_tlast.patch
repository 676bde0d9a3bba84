--- a/rtl/dwc_top_parser.sv
+++ b/rtl/dwc_top_parser.sv
@@ -353,6 +353,10 @@
   // STATUS
   // A header enters the layer count a cycle after it moves, and the busy flag
   // adds it back in that cycle, so that BUSY still rises with the header.
+  // From release 1.2 act_tlast must match the last beat both ways, so a missing
+  // act_tlast on the last descriptor beat of an empty layer or on the last pixel
+  // beat sets FRAME_ERR too. Only the next state of frame_error changes, for a
+  // metal-only fix with spare cells.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frame_error <= 1'b0;
@@ -362,8 +366,8 @@
       open_layers <= '0;
     end else begin
       frame_error <= (check_header && (check_type != BEAT_HEADER || check_last)) ||
-                     (check_desc && (check_type != BEAT_DESCRIPTOR || (check_last && !check_last_allowed))) ||
-                     (check_pixel && (check_type != BEAT_PIXEL || (check_last && !check_last_allowed)));
+                     (check_desc && (check_type != BEAT_DESCRIPTOR || (check_last != check_last_allowed))) ||
+                     (check_pixel && (check_type != BEAT_PIXEL || (check_last != check_last_allowed)));
       order_error <= (check_desc || check_pixel) && check_ranks && (check_rank != check_expected);
       empty_layer_done <= desc_done && !any_live;
       layer_started <= layer_start;
--- a/tb/dwc_tb.sv
+++ b/tb/dwc_tb.sv
@@ -141,6 +141,10 @@
     return int'(layer_info[layer][159:128]);
   endfunction
 
+  function automatic int info_pixel_beats(int layer);
+    return int'(layer_info[layer][95:64]);
+  endfunction
+
   task automatic load_case(string name);
     int layer;
     $readmemh($sformatf("tests/cases/%s.act.hex", name), act_records);
@@ -227,7 +231,8 @@
         if (position == 0) role = BEAT_HEADER;
         else if (position <= ceil_div(info_channels(layer), 2)) role = BEAT_DESCRIPTOR;
         else role = BEAT_PIXEL;
-        beat.fault = (beat.user[1:0] != role) || (beat.last && i != layer_act_end[layer] - 1);
+        // From release 1.2 a missing act_tlast on the last beat is a fault too.
+        beat.fault = (beat.user[1:0] != role) || (beat.last != (i == layer_act_end[layer] - 1));
         position++;
         beat.instance_id = 16'(id);
         act_queue.push_back(beat);
@@ -1337,6 +1342,129 @@
     expect_read(REG_RESULT_BEATS, 32'(results_since_reset));
   endtask
 
+  // MISSING TLAST
+  // From release 1.2 a layer's last beat without act_tlast sets FRAME_ERR. The
+  // beat still ends its layer, and the next layer is taken whole.
+  task automatic expect_layer_flags(int layer);
+    expect_read(REG_STATUS, {28'h0, (info_flags(layer) & FLAG_FRAME_ERR) != 0, (info_flags(layer) & FLAG_ORDER_ERR) != 0, 1'b0}, 32'hf);
+    expect_write(REG_STATUS, 32'h6);
+    expect_read(REG_STATUS, 32'h0, 32'hf);
+  endtask
+
+  task automatic run_tlast();
+    int ended;
+    act_gap_percent = 10;
+    res_ready_percent = 90;
+    expect_read(REG_STATUS, 32'h8);
+    ended = 0;
+    for (int l = 0; l < layer_count; l++) begin
+      send_layers(l, 1);
+      wait_streams(5000, $sformatf("tlast, layer %0d", l));
+      ended++;
+      expect_read(REG_LAYERS, 32'(ended));
+      expect_layer_flags(l);
+    end
+    expect_read(REG_RESULT_BEATS, 32'(results_since_reset));
+  endtask
+
+  // Each layer without act_tlast, with the wide layer of the case right behind
+  // it, first with both streams always moving and then with gaps and
+  // backpressure.
+  task automatic run_tlast_next();
+    int id;
+    int ended;
+    int next;
+    next = layer_count - 2;
+    check(info_flags(next) == 0 && info_live(next) > 64, $sformatf("layer %0d of case %s is a whole layer of two groups", next, case_name));
+    ended = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      act_gap_percent = pass == 0 ? 0 : 20;
+      res_ready_percent = pass == 0 ? 100 : 60;
+      for (int l = 0; l < layer_count; l++) begin
+        if ((info_flags(l) & FLAG_FRAME_ERR) == 0) continue;
+        send_layer(l, id);
+        send_layer(next, id);
+        wait_streams(10000, $sformatf("tlast, layer %0d and then layer %0d", l, next));
+        check(instance_results[id] == info_results(next), $sformatf("layer %0d after layer %0d: %0d of %0d result beats", next, l,
+                                                                   instance_results[id], info_results(next)));
+        ended += 2;
+        expect_read(REG_LAYERS, 32'(ended));
+        expect_read(REG_STATUS, 32'h4, 32'hf);
+        expect_write(REG_STATUS, 32'h4);
+        expect_read(REG_STATUS, 32'h0, 32'hf);
+      end
+    end
+    send_layers(0, layer_count);
+    wait_streams(20000, "tlast, every layer back to back");
+    ended += layer_count;
+    expect_read(REG_LAYERS, 32'(ended));
+    expect_read(REG_RESULT_BEATS, 32'(results_since_reset));
+    expect_read(REG_STATUS, 32'h4, 32'hf);
+  endtask
+
+  // STATUS writes of 1 to FRAME_ERR that meet a missing act_tlast. The steps are
+  // shorter than a clk period, so that in some step the bit is set and cleared
+  // in the same cycle. That cycle cannot be seen at the ports. The patched
+  // bench's probe in the register bank checks it, and this task checks both
+  // ends of the sweep.
+  task automatic run_tlast_clear();
+    logic [31:0] value;
+    logic [7:0] status;
+    bit valid;
+    int id;
+    int layer;
+    int lead;
+    int cleared;
+    int kept;
+    real aim_ns;
+    real delay_ns;
+    real frame_time;
+    act_gap_percent = 0;
+    res_ready_percent = 100;
+    for (int pass = 0; pass < 2; pass++) begin
+      // The short pixel layer, then the empty layer with C odd
+      layer = pass == 0 ? layer_count - 1 : layer_count - 3;
+      check(info_flags(layer) == FLAG_FRAME_ERR, $sformatf("layer %0d of case %s lacks act_tlast", layer, case_name));
+      lead = 1 + ceil_div(info_channels(layer), 2) + (info_pixel_beats(layer) > 0 ? 1 + info_pixel_beats(layer) : 0);
+      cleared = 0;
+      kept = 0;
+      for (int step = 0; step < 52; step++) begin
+        // Beat moves aimed from 1 to 16 ring cycles into the frame, densely around the clear
+        if (step == 0) aim_ns = 1.0 * ring_period_ns;
+        else if (step == 51) aim_ns = 16.0 * ring_period_ns;
+        else aim_ns = 6.6 * ring_period_ns + 0.4 * (step - 26);
+        delay_ns = aim_ns - (lead + 1.5) * clk_period_ns;
+        if (delay_ns < 0.0) delay_ns = 0.0;
+        act_pause = 1'b1;
+        send_layer(layer, id);
+        fork
+          ring_access(OP_WRITE, REG_STATUS, 32'h4, status, value, valid);
+          begin
+            @(negedge ring_clk);
+            @(posedge ring_clk);
+            #(delay_ns);
+            @(negedge clk);
+            act_pause = 1'b0;
+          end
+        join
+        check(valid && status == STATUS_OK, $sformatf("STATUS write near a missing act_tlast: status %0d", status));
+        wait_streams(5000, "tlast, STATUS sweep");
+        frame_time = ring_phase_ns + (ring_tx_start - 1) * ring_period_ns;
+        ring_read(REG_STATUS, value, status);
+        if (fault_time < frame_time + 5.0 * ring_period_ns) check(value[2] == 1'b0, "FRAME_ERR set before the clear was sent is cleared");
+        if (fault_time > frame_time + 14.0 * ring_period_ns) check(value[2] == 1'b1, "FRAME_ERR set after the clear was answered stays set");
+        cleared += int'(value[2] == 1'b0);
+        kept += int'(value[2] == 1'b1);
+        $display("tlast STATUS sweep, layer %0d step %0d: last beat at %0.3f ns, %0.2f ring cycles into the frame, FRAME_ERR %b",
+                 layer, step, fault_time, (fault_time - frame_time) / ring_period_ns, value[2]);
+        expect_write(REG_STATUS, 32'h4);
+      end
+      check(cleared > 0 && kept > 0, $sformatf("layer %0d: the sweep reads FRAME_ERR cleared %0d times and set %0d times", layer,
+                                               cleared, kept));
+    end
+    expect_read(REG_LAYERS, 32'(2 * 52));
+  endtask
+
   // Short run for the four-state simulator: every control output known after reset.
   task automatic run_known_outputs();
     int id;
@@ -1395,6 +1523,7 @@
 
     case (test_name)
       "reset_sweep", "fabric": case_name = "resets";
+      "tlast_next", "tlast_clear": case_name = "tlast";
       "known_outputs": case_name = "ring";
       default: case_name = test_name;
     endcase
@@ -1416,6 +1545,9 @@
       "fabric": run_fabric();
       "ring": run_ring();
       "known_outputs": run_known_outputs();
+      "tlast": run_tlast();
+      "tlast_next": run_tlast_next();
+      "tlast_clear": run_tlast_clear();
       default: check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
