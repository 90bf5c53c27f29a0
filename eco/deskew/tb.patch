--- a/tb/rutile_mpa_tb.sv
+++ b/tb/rutile_mpa_tb.sv
@@ -3391,6 +3391,249 @@
     $display("note: %0d rotation step reads checked", step_reads_checked);
   endtask
 
+  // update latency after an alignment on held markers
+
+  localparam real LATENCY_LIMIT = 64.0;
+
+  // Core cycles from the launch of the last held marker to the CTRL write. A marker is at the head of its buffer
+  // about 11.5 cycles after its launch, and the write lands some 24 cycles later, when 7 or 8 words stand behind
+  // every held marker and the hold limit has not yet dropped them.
+  localparam int HELD_WRITE = 34;
+
+  // rx clocks moved by whole core cycles until every lane sends its markers within one core cycle of lane 0
+  task automatic gather_lanes();
+    for (int round = 0; round < 4; round++) begin
+      longint m = u_bank.launched[0] + 4;
+      bit moved = 1'b0;
+      for (int l = 1; l < 4; l++) begin
+        real offset = (predicted_launch(l, m) - predicted_launch(0, m)) / period;
+        if (offset >= 1.0) begin
+          u_bank.fast_words[l] = int'($floor(offset));
+          moved = 1'b1;
+        end else if (offset <= -1.0) begin
+          u_bank.slow_words[l] = int'($floor(-offset));
+          moved = 1'b1;
+        end
+      end
+      if (!moved)
+        return;
+      wait_cycles(8 * FRAME);
+    end
+    fatal("the lane clocks did not come within one core cycle of each other");
+  endtask
+
+  // cfg edge k is core edge 2k - 1, and core edge 1 comes half a period after the clocks start
+  function automatic realtime cfg_edge_time(longint k);
+    return (2 * k - 1.5) * period;
+  endfunction
+
+  task automatic test_held_markers();
+    longint marker;
+    realtime first_marker = 0;
+    realtime last_marker = 0;
+    int first_latency;
+    watchdog_cycles = 40000;
+    gather_lanes();
+    beam_mode = BEAM_TONE;
+    loop_settings();
+    write_register(ADDR_SETTLE, 0);
+    set_ctrl(1'b1, 4'hF);
+    release_lanes();
+    wait_loop_start(6000);
+    checked_update();
+
+    // lane 2 loses its clock in a plus dwell
+    wait_mid_dwell(1'b0);
+    u_bank.stopped[2] = 1'b1;
+    model_stop(1'b1);
+    wait_cycles(60);
+    check_errors((11'h1 << ERR_ALIGN) | 11'h4, 11'h404);
+    check_status(1'b0, 1'b0, 4'hF);
+    clear_errors();
+
+    // lanes 0, 1 and 3 hunt and then hold their next markers
+    marker = next_marker(0, 8);
+    for (int l = 0; l < 4; l++) begin
+      if (l == 2)
+        continue;
+      if (u_bank.launched[l] >= marker - 8)
+        fatal($sformatf("lane %0d is too close to marker %0d to hunt for it", l, marker));
+      if (first_marker == 0 || predicted_launch(l, marker) < first_marker)
+        first_marker = predicted_launch(l, marker);
+      if (predicted_launch(l, marker) > last_marker)
+        last_marker = predicted_launch(l, marker);
+    end
+    if (last_marker - first_marker >= period)
+      fatal($sformatf("lanes 0, 1 and 3 send marker %0d %0.2f core cycles apart", marker,
+                      (last_marker - first_marker) / period));
+    $display("note: lanes 0, 1 and 3 send marker %0d within %0.2f core cycles", marker,
+             (last_marker - first_marker) / period);
+
+    // lane 2 disabled while the others hold
+    wait_until(last_marker + HELD_WRITE * period);
+    first_latency = latency.size();
+    set_ctrl(1'b1, 4'hB);
+    $display("note: CTRL written at cfg edge %0.1f core cycles after the last launch of marker %0d",
+             (cfg_edge_time(u_axi.write_handshake) - last_marker) / period, marker);
+    wait_loop_start(3 * FRAME * WINDOW);
+    check_status(1'b1, 1'b1, 4'hB);
+    repeat (3)
+      checked_update();
+    check_status(1'b1, 1'b1, 4'hB);
+    check_errors(11'h000, 11'h4FF);
+
+    if (latency.size() < first_latency + 3)
+      error($sformatf("%0d update latencies measured after the CTRL write, 3 expected",
+                      latency.size() - first_latency));
+    foreach (latency[j]) begin
+      string when = (j < first_latency) ? "before lane 2 failed"
+                                        : "after lane 2 was disabled with lanes 0, 1 and 3 holding their markers";
+      $display("note: update %0d latency %0.2f core cycles, %s", j, latency[j], when);
+      if (latency[j] > LATENCY_LIMIT)
+        error($sformatf("update %0d took %0.2f core cycles from the lane pins to the weights %s, limit %0.0f", j,
+                        latency[j], when, LATENCY_LIMIT));
+    end
+  endtask
+
+  // a disabled lane whose clock stopped through a core reset
+
+  localparam int STOPPED_LANE_TRIALS = 128;
+
+  bit irq_quiet = 1'b0;
+  int trial_number = 0;
+
+  always @(negedge cfg_clk) begin
+    if (irq_quiet && irq !== 1'b0) begin
+      error($sformatf("irq %b in trial %0d after the core reset, with lane 0 disabled and no slip expected", irq,
+                      trial_number));
+      irq_quiet = 1'b0;
+    end
+  end
+
+  task automatic wait_lanes_aligned(int limit_cycles);
+    logic [31:0] value;
+    longint start = core_cycle;
+    forever begin
+      read_register(ADDR_STATUS, value);
+      if (value[0])
+        return;
+      if (core_cycle - start > limit_cycles)
+        fatal($sformatf("the lanes did not align within %0d cycles (STATUS 0x%08h)", limit_cycles, value));
+      wait_cycles(32);
+    end
+  endtask
+
+  // a stopped sender looks at its stop flag once a word, where its rising edges would have been
+  function automatic realtime lane_edge_after(int lane, realtime earliest);
+    realtime last = u_bank.launch_time[lane][u_bank.launched[lane] % u_bank.HISTORY];
+    realtime word = FRAME * period;
+    return last + $ceil((earliest - last) / word) * word;
+  endfunction
+
+  real earliest_return = 100.0;
+  real latest_return = 0.0;
+
+  // The clock stops at the next edge that is due, up to four core cycles after its flag is set, so a gap from the
+  // write to the flag ends at 296.
+  task automatic stopped_lane_trial(bit write_first, bit enable_again);
+    int write_gap = write_first ? random_range(100, 296) : random_range(20, 300);
+    int reset_gap = random_range(10, 200);
+    int lane_reset_gap = random_range(20, 60);
+    longint marker = next_marker(0, 0);
+    realtime stop_time;
+    realtime release_time;
+    realtime return_time;
+    real returned;
+    logic [31:0] errors;
+    trial_number++;
+
+    // lane 0 disabled and its clock stopped, in either order
+    if (write_first) begin
+      set_ctrl(1'b0, 4'hE);
+      wait_cycles(write_gap);
+      u_bank.stopped[0] = 1'b1;
+      stop_time = lane_edge_after(0, $realtime);
+    end else begin
+      u_bank.stopped[0] = 1'b1;
+      stop_time = lane_edge_after(0, $realtime);
+      wait_until(stop_time + write_gap * period);
+      set_ctrl(1'b0, 4'hE);
+    end
+
+    // lane 0 runs dry at its next slot
+    wait_until(stop_time + 12 * FRAME * period);
+    check_errors((11'h1 << ERR_ALIGN) | 11'h1);
+    if (irq !== 1'b1)
+      error("irq low with the slip of lane 0 enabled and set");
+    check_status(1'b0, 1'b0, 4'hE);
+    clear_errors();
+    wait_cycles(4);
+    irq_quiet = 1'b1;
+
+    // core reset with the clock of lane 0 still stopped
+    wait_cycles(reset_gap);
+    core_reset_pulse(RESET_LENGTH);
+    release_time = $realtime;
+
+    // clock back on one of its edges 3 to 19 core cycles after the release, then the lane's own reset
+    begin
+      realtime earliest = lane_edge_after(0, release_time + 3 * period);
+      int edges = int'($floor((release_time + 19 * period - earliest) / (FRAME * period)));
+      return_time = earliest + random_range(0, edges) * FRAME * period;
+    end
+    returned = (return_time - release_time) / period;
+    if (returned < earliest_return)
+      earliest_return = returned;
+    if (returned > latest_return)
+      latest_return = returned;
+    wait_until(return_time - 2ns);
+    u_bank.stopped[0] = 1'b0;
+    wait_until(return_time + lane_reset_gap * period + period / 4);
+    rx_reset_pulse(0, 20 * period);
+    wait_cycles(40);
+
+    read_register(ADDR_ERRORS, errors);
+    if (errors[10:0] != 0) begin
+      string timing = $sformatf("%s first, clock back %0.2f cycles after the release",
+                                write_first ? "CTRL write" : "clock stop", returned);
+      error($sformatf("ERRORS 0x%03h after a core reset through which disabled lane 0 stayed stopped (trial %0d, %s)",
+                      errors[10:0], trial_number, timing));
+      write_register(ADDR_ERRORS, 32'(errors[10:0]));
+    end
+    for (int l = 0; l < 4; l++)
+      if (u_bank.launched[l] >= marker - 16)
+        fatal($sformatf("trial %0d ran into marker %0d on lane %0d", trial_number, marker, l));
+    check_status(1'b0, 1'b0, 4'hE);
+
+    // the other lanes realign on their next markers, with lane 0 or without it
+    if (enable_again)
+      set_ctrl(1'b0, 4'hF);
+    for (int l = 0; l < 4; l++)
+      wait_launch(l, marker + 16);
+    check_status(1'b1, 1'b0, enable_again ? 4'hF : 4'hE);
+    check_errors(11'h000);
+    irq_quiet = 1'b0;
+  endtask
+
+  task automatic test_stopped_lane();
+    watchdog_cycles = 2 * FRAME * WINDOW * (STOPPED_LANE_TRIALS + 4);
+    random_skews();
+    write_register(ADDR_IRQ_ENABLE, 32'h00F);
+    set_ctrl(1'b0, 4'hF);
+    release_lanes();
+    wait_lanes_aligned(3 * FRAME * WINDOW);
+    check_status(1'b1, 1'b0, 4'hF);
+
+    // one trial per marker, started early enough in the block that it ends well ahead of the next marker
+    for (int trial = 0; trial < STOPPED_LANE_TRIALS; trial++) begin
+      while (u_bank.launched[0] % WINDOW < 160 || u_bank.launched[0] % WINDOW > 200)
+        wait_cycles(FRAME);
+      stopped_lane_trial(trial % 2 == 0, trial < STOPPED_LANE_TRIALS - 1);
+    end
+    $display("note: %0d trials, clock of lane 0 back %0.2f to %0.2f core cycles after the core reset", trial_number,
+             earliest_return, latest_return);
+  endtask
+
   // run
 
   longint watchdog_cycles = 80000;
@@ -3417,6 +3660,8 @@
       "rotation": test_rotation();
       "rotation_access": test_rotation_access();
       "rotation_acceptance": test_rotation_acceptance();
+      "held_markers": test_held_markers();
+      "stopped_lane": test_stopped_lane();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     beam_mode = BEAM_OFF;
