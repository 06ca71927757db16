--- a/tb/paros_tb.sv
+++ b/tb/paros_tb.sv
@@ -871,7 +871,7 @@
   task automatic read_sizes();
     logic [31:0] id;
     read_reg(REG_ID, id);
-    if (id[31:8] != 24'h504101) fail($sformatf("ID reads 0x%08h, expected 0x504101xx", id));
+    if (id[31:8] != 24'h504102) fail($sformatf("ID reads 0x%08h, expected 0x504102xx", id));
     counters = int'(id[7:0]);
     if (counters < 12 || counters > 20) abort_run($sformatf("ID gives C = %0d, outside 12 to 20", counters));
     stride = (counters + 1) / 2;
@@ -1783,7 +1783,7 @@
       join
       release_time = prof_reset_time[prof_reset_time.size() - 1] + 40.0;
     end
-    first_access(REG_ID, 32'h5041_0100 | 32'(counters), release_time, "ID after prof_rst_n");
+    first_access(REG_ID, 32'h5041_0200 | 32'(counters), release_time, "ID after prof_rst_n");
     write_reg(REG_HIST_CTRL, 32'h201);
     close_disturb(window);
     expect_reg(REG_INTERVAL, '1, 32'h1000, "INTERVAL after prof_rst_n");
@@ -1808,7 +1808,7 @@
         repeat (8) @(negedge bus_clk);
         ahb_resetn = 1'b1;
         bus_read(REG_ID, first_data, first_error);
-        if (first_error || first_data != (32'h5041_0100 | 32'(counters))) begin
+        if (first_error || first_data != (32'h5041_0200 | 32'(counters))) begin
           fail($sformatf("read in the first address phase after ahb_resetn gave 0x%08h, error %0d", first_data, first_error));
         end
         bus_write(REG_DRAIN_TIMEOUT, value, first_error);
@@ -1880,7 +1880,7 @@
       end
     join
     release_time = $realtime;
-    first_access(REG_ID, 32'h5041_0100 | 32'(counters), release_time, $sformatf("ID after resets 0x%02h", mask));
+    first_access(REG_ID, 32'h5041_0200 | 32'(counters), release_time, $sformatf("ID after resets 0x%02h", mask));
     if (mask[4]) write_reg(REG_HIST_CTRL, 32'h201);
     for (int q = 0; q < 4; q++) begin
       if (mask[q]) begin
@@ -2090,7 +2090,7 @@
     bus_read(REG_ID, data, error);
     if (edge_number <= 2 && !error) fail($sformatf("read on hclk edge %0d after prof_rst_n rose ended OKAY", edge_number));
     if (edge_number >= 5 && error) fail($sformatf("read on hclk edge %0d after prof_rst_n rose ended in ERROR", edge_number));
-    if (!error && data != (32'h5041_0100 | 32'(counters))) fail($sformatf("read on hclk edge %0d after prof_rst_n rose gave 0x%08h", edge_number, data));
+    if (!error && data != (32'h5041_0200 | 32'(counters))) fail($sformatf("read on hclk edge %0d after prof_rst_n rose gave 0x%08h", edge_number, data));
     note($sformatf("ahbreset: read on hclk edge %0d after prof_rst_n rose: %0s", edge_number, error ? "error response" : "OKAY"));
   endtask
 
@@ -2130,7 +2130,7 @@
     prof_running = 1'b1;
     restart = $realtime;
     first_access(REG_INTERVAL, value, restart, "INTERVAL after prof_clk restarted");
-    expect_reg(REG_ID, '1, 32'h5041_0100 | 32'(counters), "ID after prof_clk restarted");
+    expect_reg(REG_ID, '1, 32'h5041_0200 | 32'(counters), "ID after prof_clk restarted");
   endtask
 
   // Run ids
@@ -2472,6 +2472,307 @@
     end
   endtask
 
+  // Snapshot completed bit
+
+  localparam logic [31:0] IRQ_SNAPSHOT = 32'h40;
+
+  // Take an odd interval. Successive completions then fall on both phases of hclk, so a
+  // clearing write can land on the completing edge itself.
+  localparam int SNAPSHOT_INTERVAL = 301;
+
+  // Number each irq change by the prof_clk edge that made it
+  longint irq_rise_edge [$];
+  longint irq_fall_edge [$];
+  bit irq_was_high = 1'b0;
+
+  always @(negedge link_clk) begin
+    if (irq === 1'b1 && !irq_was_high) irq_rise_edge.push_back(prof_cycle);
+    if (irq !== 1'b1 && irq_was_high) irq_fall_edge.push_back(prof_cycle);
+    irq_was_high = irq === 1'b1;
+  end
+
+  // While a slice is missing, every drain ends on DRAIN_TIMEOUT, so completion k falls on
+  // edge completion_first + k * completion_period and leaves SNAP_COUNT at completion_count + k
+  longint completion_first;
+  longint completion_period;
+  int completion_count;
+
+  function automatic longint next_completion(longint from_edge);
+    longint k = (from_edge - completion_first + completion_period) / completion_period;
+    return completion_first + k * completion_period;
+  endfunction
+
+  function automatic int count_at(longint completion);
+    return completion_count + int'((completion - completion_first) / completion_period);
+  endfunction
+
+  task automatic wait_rise(input int index, input string what, output longint edge_number);
+    int cycles = 0;
+    while (irq_rise_edge.size() <= index && cycles < 2 * SNAPSHOT_INTERVAL) begin
+      @(negedge link_clk);
+      cycles++;
+    end
+    edge_number = -1;
+    if (irq_rise_edge.size() > index) edge_number = irq_rise_edge[index];
+    else fail($sformatf("irq did not rise: %s", what));
+  endtask
+
+  // Clear bit 6 and return the prof_clk edge on which the write took effect, seen as the
+  // irq fall one edge later
+  task automatic clear_snapshot_bit(output longint call, output longint written);
+    int index = irq_fall_edge.size();
+    call = prof_cycle;
+    write_reg(REG_IRQ_STATUS, IRQ_SNAPSHOT);
+    wait_irq(1'b0, "after clearing IRQ_STATUS bit 6");
+    written = irq_fall_edge.size() > index ? irq_fall_edge[index] - 1 : -1;
+  endtask
+
+  // Poll until SNAP_COUNT passes count, with bit 6 clear before. A read of IRQ_STATUS and
+  // a read of SNAP_COUNT must never disagree about the completion.
+  task automatic poll_completion(input logic [31:0] count, input string what);
+    logic [31:0] earlier;
+    logic [31:0] status;
+    logic [31:0] later;
+    int polls = 0;
+    do begin
+      read_reg(REG_SNAP_COUNT, earlier);
+      read_reg(REG_IRQ_STATUS, status);
+      read_reg(REG_SNAP_COUNT, later);
+      if (earlier != count && !status[6]) fail($sformatf("%s: SNAP_COUNT read %0d, then IRQ_STATUS bit 6 read 0", what, earlier));
+      if (status[6] && later == count) fail($sformatf("%s: IRQ_STATUS bit 6 read 1, then SNAP_COUNT still read %0d", what, later));
+      polls++;
+    end while (later == count && polls < 100);
+    if (later != count + 1) fail($sformatf("%s: SNAP_COUNT %0d after polling from %0d", what, later, count));
+  endtask
+
+  task automatic expect_snapshot(int count, logic [3:0] missing, string what);
+    expect_reg(REG_SNAP_COUNT, '1, count, $sformatf("SNAP_COUNT %s", what));
+    expect_reg(REG_SNAP_STATUS + 16'(4 * ((count - 1) % slots)), STATUS_FIELDS, status_word(count, missing), $sformatf("SNAP_STATUS %s", what));
+  endtask
+
+  // Write the clearing 1 offset cycles from a completion. The write clears bit 6 on its
+  // own edge unless it is the completing edge, and irq shows both edges a cycle later.
+  task automatic snapshot_clear_trial(input int offset, inout int latency, inout int outcome [3]);
+    longint rise;
+    longint due;
+    longint call;
+    longint written;
+    int falls;
+    int rises;
+    bit expected;
+
+    // Start with bit 6 set
+    if (!irq_was_high) wait_rise(irq_rise_edge.size(), "completion before a clearing trial", rise);
+    due = next_completion(prof_cycle + latency + 40);
+    call = due + offset - latency;
+    while (prof_cycle < call) @(negedge link_clk);
+    falls = irq_fall_edge.size();
+    rises = irq_rise_edge.size();
+    write_reg(REG_IRQ_STATUS, IRQ_SNAPSHOT);
+    while (prof_cycle < due + 8) @(negedge link_clk);
+
+    // Sort by the write edge
+    if (irq_fall_edge.size() == falls) begin
+      outcome[1]++;
+      expected = 1'b1;
+      if (irq_rise_edge.size() != rises) fail("irq rose with bit 6 set and no clear");
+    end else begin
+      written = irq_fall_edge[falls] - 1;
+      latency = int'(written - call);
+      if (written == due) fail($sformatf("a clearing write on the completing edge %0d cleared bit 6", due));
+      expected = written < due;
+      if (written < due) begin
+        outcome[0]++;
+        if (irq_rise_edge.size() != rises + 1 || irq_rise_edge[rises] != due + 1) begin
+          fail($sformatf("irq did not rise on edge %0d after the completion on edge %0d, cleared %0d edges before",
+                         due + 1, due, due - written));
+        end
+      end else begin
+        outcome[2]++;
+        if (irq_rise_edge.size() != rises) fail($sformatf("irq rose after bit 6 was cleared %0d edges after the completion", written - due));
+      end
+    end
+    expect_reg(REG_IRQ_STATUS, 32'h7F, expected ? IRQ_SNAPSHOT : 32'h0, $sformatf("IRQ_STATUS after a clear at offset %0d", offset));
+    expect_reg(REG_SNAP_COUNT, '1, count_at(due), "SNAP_COUNT after a clearing trial");
+  endtask
+
+  // Hold bit 6 and IRQ_ENABLE bit 6 across each reset
+  task automatic snapshot_resets();
+    logic [31:0] data;
+    bit error;
+    int falls;
+    real release_time;
+
+    note("irq: bit 6 across ev_rst{q}_n, ahb_resetn and prof_rst_n");
+    falls = irq_fall_edge.size();
+    for (int q = 0; q < QUADRANTS; q++) begin
+      pulse_ev_reset(q, 20.0);
+      first_access(REG_IRQ_STATUS, IRQ_SNAPSHOT, $realtime, $sformatf("IRQ_STATUS after ev_rst%0d_n", q));
+    end
+    for (int k = 0; k < 2; k++) begin
+      pulse_ahb_reset();
+      bus_read(k == 0 ? REG_IRQ_STATUS : REG_IRQ_ENABLE, data, error);
+      if (error || data != IRQ_SNAPSHOT) begin
+        fail($sformatf("%0s in the first address phase after ahb_resetn read 0x%08h, error %0d", k == 0 ? "IRQ_STATUS" : "IRQ_ENABLE", data, error));
+      end
+    end
+    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after ev_rst{q}_n and ahb_resetn");
+    if (irq_fall_edge.size() != falls || irq !== 1'b1) fail("irq fell across ev_rst{q}_n or ahb_resetn with bit 6 set and enabled");
+
+    // Take one snapshot after each prof_rst_n and read the other register first the second time
+    for (int k = 0; k < 2; k++) begin
+      pulse_prof_reset(40.0);
+      release_time = $realtime;
+      if (irq !== 1'b0) fail("irq high after prof_rst_n");
+      first_access(k == 0 ? REG_IRQ_STATUS : REG_IRQ_ENABLE, 0, release_time, "IRQ_STATUS or IRQ_ENABLE after prof_rst_n");
+      expect_reg(k == 0 ? REG_IRQ_ENABLE : REG_IRQ_STATUS, '1, 0, "IRQ_ENABLE or IRQ_STATUS after prof_rst_n");
+      if (k == 1) break;
+      write_reg(REG_INTERVAL, SNAPSHOT_INTERVAL);
+      write_reg(REG_CTRL, CTRL_RUN);
+      poll_completion(0, "first snapshot after prof_rst_n");
+      write_reg(REG_CTRL, 0);
+      expect_snapshot(1, 4'b0000, "after prof_rst_n");
+      write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
+      wait_irq(1'b1, "bit 6 enabled after the first snapshot after prof_rst_n");
+      wait_drain_idle();
+    end
+  endtask
+
+  // Check completions against the edges that calibration predicts
+  task automatic snapshot_timed(input int latency);
+    longint call;
+    longint written;
+    longint due;
+    int rises;
+    int outcome [3] = '{0, 0, 0};
+
+    // Assert ev_rst1_n in a drain, and stop ev_clk2 over another
+    for (int k = 0; k < 2; k++) begin
+      clear_snapshot_bit(call, written);
+      rises = irq_rise_edge.size();
+      due = next_completion(prof_cycle + 180);
+      while (prof_cycle < due - (k == 0 ? 110 : 160)) @(negedge link_clk);
+      if (k == 0) pulse_ev_reset(1, 20.0);
+      else ev_running[2] = 1'b0;
+      while (prof_cycle < due + 4) @(negedge link_clk);
+      ev_running[2] = 1'b1;
+      if (irq_rise_edge.size() != rises + 1 || irq_rise_edge[rises] != due + 1) begin
+        fail($sformatf("irq did not rise on edge %0d after a drain with %0s", due + 1, k == 0 ? "ev_rst1_n" : "ev_clk2 stopped"));
+      end
+      expect_snapshot(count_at(due), k == 0 ? 4'b1010 : 4'b1100, k == 0 ? "with ev_rst1_n in the drain" : "with ev_clk2 stopped");
+      expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a drain with a slice marked missing");
+    end
+
+    // Sweep a clearing write across the completing edge
+    note("irq: clearing write against the completing edge, over a sweep of offsets");
+    for (int t = 0; t < 24; t++) snapshot_clear_trial(t % 3 - 1, latency, outcome);
+    note($sformatf("irq: clear before the completing edge %0d times, on it %0d, after it %0d", outcome[0], outcome[1], outcome[2]));
+    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0) fail("irq: the clearing sweep did not reach both sides of the completing edge and the edge itself");
+  endtask
+
+  task automatic snapshot_irq();
+    logic [31:0] count;
+    longint call;
+    longint written;
+    longint rise [3];
+    int rises;
+    int falls;
+    int latency;
+    logic [31:0] target;
+    int polls;
+
+    // Check the enable bit alone
+    note("irq: IRQ_STATUS bit 6 and IRQ_ENABLE bit 6");
+    write_reg(REG_IRQ_ENABLE, 32'h0);
+    expect_reg(REG_IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS before the first snapshot");
+    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
+    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after writing bit 6");
+    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    expect_reg(REG_IRQ_ENABLE, 32'h7F, 32'h3F, "IRQ_ENABLE after writing bits 5 to 0");
+    read_reg(REG_SNAP_COUNT, count);
+
+    // Complete a snapshot of all four slices with bit 6 masked
+    rises = irq_rise_edge.size();
+    write_reg(REG_INTERVAL, SNAPSHOT_INTERVAL);
+    write_reg(REG_CTRL, CTRL_RUN);
+    poll_completion(count, "snapshot with every slice");
+    write_reg(REG_CTRL, 0);
+    count++;
+    expect_snapshot(count, 4'b0000, "with every slice");
+    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a snapshot with every slice");
+    if (irq_rise_edge.size() != rises) fail("irq rose for bit 6 with IRQ_ENABLE bit 6 clear");
+
+    // Write 0, enable, and write 1
+    write_reg(REG_IRQ_STATUS, 32'h3F);
+    write_reg(REG_IRQ_STATUS, 32'h0);
+    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after writes with 0 in bit 6");
+    if (irq !== 1'b0) fail("irq high with bit 6 masked");
+    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
+    wait_irq(1'b1, "after IRQ_ENABLE bit 6 with bit 6 set");
+    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after writing IRQ_ENABLE");
+    write_reg(REG_IRQ_ENABLE, 32'h0);
+    wait_irq(1'b0, "after clearing IRQ_ENABLE bit 6");
+    write_reg(REG_IRQ_ENABLE, IRQ_SNAPSHOT);
+    wait_irq(1'b1, "after setting IRQ_ENABLE bit 6 again");
+    clear_snapshot_bit(call, written);
+    expect_reg(REG_IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS after writing 1 to bit 6");
+    expect_reg(REG_IRQ_ENABLE, 32'h7F, IRQ_SNAPSHOT, "IRQ_ENABLE after writing 1 to IRQ_STATUS bit 6");
+
+    // Complete two snapshots, the second with bit 6 still set
+    rises = irq_rise_edge.size();
+    write_reg(REG_CTRL, CTRL_RUN);
+    poll_completion(count, "snapshot with bit 6 enabled");
+    count++;
+    wait_rise(rises, "after a snapshot with bit 6 enabled", rise[0]);
+    falls = irq_fall_edge.size();
+    target = count + 1;
+    polls = 0;
+    do begin
+      read_reg(REG_SNAP_COUNT, count);
+      polls++;
+    end while (count < target && polls < 100);
+    write_reg(REG_CTRL, 0);
+    expect_reg(REG_IRQ_STATUS, 32'h7F, IRQ_SNAPSHOT, "IRQ_STATUS after a drain ended with bit 6 set");
+    if (irq_fall_edge.size() != falls || irq_rise_edge.size() != rises + 1) fail("irq changed as a drain ended with bit 6 set");
+    wait_drain_idle();
+    count = target;
+    expect_snapshot(int'(count), 4'b0000, "after a drain with bit 6 set");
+
+    // Hold slice 3 in reset so that every drain ends on DRAIN_TIMEOUT
+    note("irq: snapshots with slice 3 in reset, completion edges from irq");
+    ev_reset_time[3].push_back($realtime);
+    ev_rst_n[3] = 1'b0;
+    write_reg(REG_DRAIN_TIMEOUT, 32'd128);
+    clear_snapshot_bit(call, written);
+    rises = irq_rise_edge.size();
+    write_reg(REG_CTRL, CTRL_RUN);
+    poll_completion(count, "snapshot with slice 3 in reset");
+    count++;
+    expect_snapshot(int'(count), 4'b1000, "with slice 3 in reset");
+    wait_rise(rises, "after a snapshot with slice 3 in reset", rise[0]);
+    for (int k = 1; k < 3; k++) begin
+      clear_snapshot_bit(call, written);
+      if (k == 1) latency = int'(written - call);
+      wait_rise(rises + k, "after a timed-out drain", rise[k]);
+    end
+    completion_first = rise[0] - 1;
+    completion_period = rise[1] - rise[0];
+    completion_count = int'(count);
+    note($sformatf("irq: completions every %0d edges, a clearing write lands %0d edges after its call", completion_period, latency));
+    if (rise[2] - rise[1] != completion_period) fail($sformatf("completions %0d then %0d edges apart", completion_period, rise[2] - rise[1]));
+
+    if (rise[0] > 0 && rise[1] > rise[0] && rise[2] > rise[1]) snapshot_timed(latency);
+    else fail("irq: no completion edges seen on irq, so the timed checks were left out");
+
+    // Stop with bit 6 set
+    if (!irq_was_high) wait_rise(irq_rise_edge.size(), "before the resets", rise[0]);
+    write_reg(REG_CTRL, 0);
+    wait_drain_idle();
+    ev_rst_n[3] = 1'b1;
+    snapshot_resets();
+    write_reg(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
   task automatic test_irq();
     bit dropped [64];
     bit kept [64];
@@ -2536,6 +2837,7 @@
     if (both == 0) fail("no trial kept the flag with irq held, so a set in the clearing cycle was lost");
     clear_sweep();
     overflow_clear_all();
+    snapshot_irq();
   endtask
 
   // Write CTRL.clear to counter 2 while one event reaches it o cycles later. The counter
@@ -2750,7 +3052,7 @@
       ahb_transfer(1'b1, address[i], 32'hFFFF_FFFF, 3'd2, unused, error, aborted);
       if (!error) fail($sformatf("write to read-only 0x%04h ended OKAY", address[i]));
     end
-    expect_reg(REG_ID, '1, 32'h5041_0100 | 32'(counters), "ID after a write");
+    expect_reg(REG_ID, '1, 32'h5041_0200 | 32'(counters), "ID after a write");
     expect_reg(REG_EPOCH, '1, 0, "EPOCH after a write");
     expect_reg(REG_SKIPPED, '1, 0, "SKIPPED after a write");
     expect_reg(REG_TRACE_SKIPPED, '1, 0, "TRACE_SKIPPED after a write");
@@ -3280,7 +3582,7 @@
       end
     end
     pulse_prof_reset(40.0);
-    first_access(REG_ID, 32'h5041_0100 | 32'(counters), $realtime, "ID after prof_rst_n");
+    first_access(REG_ID, 32'h5041_0200 | 32'(counters), $realtime, "ID after prof_rst_n");
     #200;
     for (int q = 0; q < 4; q++) expect_reg(slice_reg(q, WORD_LAST_EPOCH), 32'h1FF, epoch_before, $sformatf("slice %0d LAST_EPOCH after prof_rst_n", q));
     expect_reg(REG_EPOCH, 32'h101FF, 0, "EPOCH after prof_rst_n");
@@ -3294,7 +3596,7 @@
     run_time = $realtime;
     #(real'(interval) * prof_period + 30.0 - ($realtime - run_time));
     pulse_prof_reset(40.0);
-    first_access(REG_ID, 32'h5041_0100 | 32'(counters), $realtime, "ID after prof_rst_n");
+    first_access(REG_ID, 32'h5041_0200 | 32'(counters), $realtime, "ID after prof_rst_n");
     #200;
     for (int q = 0; q < 4; q++) begin
       read_reg(slice_reg(q, WORD_LAST_EPOCH), data);
