--- a/tb/evd_tb.sv
+++ b/tb/evd_tb.sv
@@ -1413,6 +1413,187 @@
       write_point[r] = WRITE_AFTER_FIRST;
   endtask
 
+  // A write that clears the enable bit at edge W, on or after the edge B that
+  // takes a report's last beat, and a beat without ce_first at edge W+1,
+  // which must be dropped without an error. W is seen at the port, since
+  // ce_ready falls at the second edge after it. The write lands a fixed number
+  // of cycles after its request for a given phase of the request against
+  // core_clk, so the trials learn that latency by phase and place the report
+  // and the beat by it. A trial whose write lands elsewhere than planned is
+  // not judged and is tried again.
+  longint ready_low_cycle;
+  bit     ready_watch = 1'b0;
+  realtime core_edge_time = 0.0;
+  realtime request_phase = 0.0;
+  int     latency_of [int];
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    if (ready_watch && ce_ready !== 1'b1 && ready_low_cycle < 0)
+      ready_low_cycle = cycle;
+  end
+
+  always @(posedge cfg_req)
+    request_phase = $realtime - core_edge_time;
+
+  task automatic disable_trial(input int after, output bit judged, output longint offset);
+    bit taken;
+    bit paused;
+    bit stray_taken;
+    int phase_bin;
+    longint latency;
+    longint raise_cycle;
+    longint planned_last;
+    longint stray_edge;
+    longint write_edge;
+    longint last_edge;
+    judged = 1'b0;
+    offset = 0;
+    if (case_since_reset) begin
+      pulse_core_reset(10);
+      wait_core_out_of_reset();
+    end
+    case_since_reset = 1'b1;
+    exp_report = 0;
+    exp_head = 0;
+    exp_end = 0;
+    write_settings(0);
+    core_wait(8);
+
+    // the write, and the report placed against its request
+    ready_low_cycle = -1;
+    ready_watch = 1'b1;
+    side_done = 1'b0;
+    fork
+      begin
+        cfg_write_reg(REG_CTRL, 32'h0);
+        side_done = 1'b1;
+      end
+    join_none
+    while (cfg_req !== 1'b1)
+      core_wait(1);
+    raise_cycle = cycle;
+    phase_bin = int'($floor(request_phase / core_period * 8.0));
+    latency = latency_of.exists(phase_bin) ? latency_of[phase_bin] : -1;
+    if (latency < 0) begin
+      int bin;
+      if (latency_of.first(bin))
+        latency = latency_of[bin];
+    end
+    paused = 1'b0;
+    stray_taken = 1'b0;
+    stray_edge = -1;
+    last_edge = -1;
+    write_edge = -1;
+    if (latency > 0) begin
+      exp_end = word_base[1];
+      planned_last = raise_cycle + latency - after;
+      if (cycle > planned_last - 3)
+        fail("the report cannot start early enough for the planned write");
+      while (cycle < planned_last - 3)
+        core_wait(1);
+      for (int b = 0; b < 4; b++) begin
+        ce_valid = 1'b1;
+        ce_data = case_beats[b];
+        ce_first = b == 0;
+        ce_last = b == 3;
+        @(posedge core_clk);
+        taken = ce_ready === 1'b1;
+        #0.1;
+        // the write came first: the report is paused until the enable is set again
+        if (!taken) begin
+          paused = 1'b1;
+          ce_valid = 1'b0;
+          while (!side_done)
+            core_wait(1);
+          cfg_write_reg(REG_CTRL, 32'h1);
+          send_beat(case_beats[b], b == 0, b == 3, taken);
+          if (!taken)
+            fail("a paused beat was not taken after the enable bit was set again");
+        end
+      end
+      last_edge = last_accept_cycle;
+      ce_valid = 1'b0;
+
+      // the beat at the planned edge W+1
+      if (!paused) begin
+        while (cycle < raise_cycle + latency + 1)
+          core_wait(1);
+        ce_valid = 1'b1;
+        ce_data = ~case_beats[0];
+        ce_first = 1'b0;
+        ce_last = 1'b0;
+        stray_edge = cycle;
+        @(posedge core_clk);
+        stray_taken = ce_ready === 1'b1;
+        #0.1;
+        ce_valid = 1'b0;
+      end
+    end
+    while (!side_done)
+      core_wait(1);
+    core_wait(4);
+    ready_watch = 1'b0;
+    if (ready_low_cycle < 0) begin
+      if (!paused)
+        fail("ce_ready did not fall after the write that cleared the enable bit");
+    end else begin
+      write_edge = ready_low_cycle - 2;
+      if (!paused)
+        latency_of[phase_bin] = int'(write_edge - raise_cycle);
+    end
+    if (latency <= 0)
+      return;
+    offset = write_edge - last_edge;
+    judged = !paused && stray_taken && stray_edge == write_edge + 1;
+    $display("enable cleared at edge W %0d, last beat at edge B %0d, W - B = %0d: %s", write_edge, last_edge,
+             offset, paused ? "report paused, not judged" : judged ? "beat at W+1 taken" :
+             stray_taken ? "beat taken before W+1, not judged" : "beat not taken, not judged");
+    if (stray_taken && !judged)
+      return;
+
+    // dropped without an error, and the stager waits for ce_first
+    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff,
+               $sformatf("ERRORS after a beat without ce_first at W+1, W = B + %0d", offset));
+    if (!paused)
+      expect_reg(REG_STATUS, 32'h4, 32'h4,
+                 $sformatf("STATUS waiting for ce_first after the enable was cleared at W = B + %0d", offset));
+
+    // the next report is framed from its own first beat
+    if (!paused)
+      cfg_write_reg(REG_CTRL, 32'h1);
+    exp_end = word_base[2];
+    for (int b = 0; b < 4; b++) begin
+      send_beat(case_beats[beat_base[1] + b], b == 0, b == 3, taken);
+      if (!taken)
+        fail("a beat of the next report was not taken");
+    end
+    wait_words(20000, $sformatf("reports after the enable was cleared at W = B + %0d", offset));
+    core_wait(40);
+    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, $sformatf("ERRORS after the next report (W = B + %0d)", offset));
+    expect_reg(REG_REPORTS, reports_since_reset, 32'hffffffff,
+               $sformatf("REPORTS after the next report (W = B + %0d)", offset));
+  endtask
+
+  // Each W - B from 0 to 2 judged once, in at most six trials each
+  task automatic disable_on_last_beat();
+    bit judged;
+    longint offset;
+    load_case("relay");
+    latency_of.delete();
+    disable_trial(0, judged, offset);
+    for (int after = 0; after <= 2; after++) begin
+      int tries;
+      tries = 0;
+      do begin
+        disable_trial(after, judged, offset);
+        tries++;
+      end while (!(judged && offset == after) && tries < 6);
+      if (!(judged && offset == after))
+        fail($sformatf("no trial cleared the enable bit %0d edges after the report's last beat", after));
+    end
+  endtask
+
   // ce_* protocol errors and the enable bit in mid-traffic. Framing follows
   // the beat count, so the reports still match the model.
   task automatic test_protocol();
@@ -1464,6 +1645,7 @@
     gap_report = -1;
     if (fault_checked != 4)
       fail("not every protocol error was checked");
+    disable_on_last_beat();
   endtask
 
   // Report chain: north traffic alone, back-pressure, the time-out, and insertion
