--- a/tb/akialoa_ctr_tb.sv
+++ b/tb/akialoa_ctr_tb.sv
@@ -183,6 +183,10 @@
   real core_release_time = -1000;
   real core_reset_time = -1000;
   real apb_reset_time = -1000;
+  real apb_release_time = -1000;
+  real pready_time = -1000;
+  bit read_deadline = 0;                 // reads must come from before the capture deadline
+  int handovers = 0;
   bit status_write_seen = 0;
   int write_latency_max = 0;
   int write_latency_count = 0;
@@ -215,6 +219,15 @@
   always @(negedge apb_rst_n)
     apb_reset_time = $realtime;
 
+  always @(posedge apb_rst_n)
+    apb_release_time = $realtime;
+
+  always @(posedge apb_pready)
+    pready_time = $realtime;
+
+  always @(status_frame)
+    handovers++;
+
   always @(posedge apb_pready)
     if (current_action >= 0 && actions[current_action].open && !actions[current_action].ready_known) begin
       actions[current_action].ready_time = $realtime;
@@ -258,8 +271,10 @@
         actions[a].started = 1;
         actions[a].first = tick;
         if (!actions[a].write)
-          foreach (hypotheses[h])
+          foreach (hypotheses[h]) begin
             hypotheses[h].read_values.delete();
+            hypotheses[h].read_times.delete();
+          end
       end
       last = actions[a].ready_known && driven > actions[a].ready_time;
       if (!actions[a].write)
@@ -302,8 +317,10 @@
         foreach (hypotheses[h].read_values[v])
           if (hypotheses[h].read_values[v] == value)
             known = 1;
-        if (!known)
+        if (!known) begin
           hypotheses[h].read_values.push_back(value);
+          hypotheses[h].read_times.push_back($realtime);
+        end
       end
       if (actions[a].ready_known && driven > actions[a].ready_time) begin
         actions[a].closed = 1;
@@ -473,7 +490,8 @@
           fail("irq_conflict not low in APB reset");
         if (apb_pready !== 1'b0)
           fail("apb_pready not low in APB reset");
-      end else if (!(irq_conflict === 1'b0 && now - apb_reset_time < 5 * apb_period)) begin
+      end else if (!(irq_conflict === 1'b0 && (now - apb_reset_time < 5 * apb_period ||
+                                                now - apb_release_time < 5 * apb_period))) begin
         automatic bit allowed = 0;
         automatic bit any = 0;
         for (int i = 0; i < HISTORY; i++)
@@ -483,7 +501,7 @@
               allowed = 1;
           end
         if (any && !allowed)
-          fail($sformatf("irq_conflict %b disagrees with the conflict flag and IRQ_ENABLE", irq_conflict));
+          fail($sformatf("irq_conflict %b disagrees with the flags and their enables", irq_conflict));
       end
     end
   end
@@ -601,16 +619,19 @@
       if (!write && !core_touched && !error && !actions[slot].cancelled) begin
         ctr_model kept[$];
         wait (actions[slot].closed);
+        // A value held at negedge t is captured at the next rising edge, t + core_period / 2.
         foreach (hypotheses[h])
           foreach (hypotheses[h].read_values[v])
-            if (hypotheses[h].read_values[v] == read_data) begin
+            if (hypotheses[h].read_values[v] == read_data &&
+                (!read_deadline ||
+                 hypotheses[h].read_times[v] + core_period / 2 <= actions[slot].ready_time - 2 * apb_period)) begin
               kept.push_back(hypotheses[h]);
               break;
             end
         if (kept.size() == 0) begin
           string seen = "";
           foreach (hypotheses[0].read_values[v])
-            seen = {seen, $sformatf(" %h", hypotheses[0].read_values[v])};
+            seen = {seen, $sformatf(" %h (%0.1f ns)", hypotheses[0].read_values[v], hypotheses[0].read_times[v])};
           fail($sformatf("read %h gives %h, expected one of%s", address, read_data, seen));
         end
         hypotheses = kept;
@@ -1032,7 +1053,7 @@
     bit [11:0] unmapped[] = '{12'h024, 12'h028, 12'h0FC, 12'h1C0, 12'h1C4, 12'h200, 12'h800, 12'hFFC};
 
     check_register(REG_PARAM);
-    if (hypotheses[0].read_register(REG_PARAM) != 4)
+    if (hypotheses[0].read_register(REG_PARAM) != 32'h14)
       fail("PARAM");
 
     // unmapped addresses, reads and writes, with and without a gap between them
@@ -1176,6 +1197,216 @@
     check_all_registers();
   endtask
 
+  // RELEASE 1.3 FUNCTION
+  // A write lands two apb_clk periods or more before apb_pready, and irq_conflict follows at
+  // the second or third apb_clk edge after, so the pin has settled one apb_clk and one
+  // core_clk period after apb_pready.
+  task automatic expect_irq(bit level, string when);
+    real settled = pready_time + apb_period + core_period + 1.0;
+    if ($realtime < settled)
+      #(settled - $realtime);
+    repeat (3) begin
+      if (irq_conflict !== level)
+        fail($sformatf("irq_conflict %b %s, expected %b", irq_conflict, when, level));
+      foreach (hypotheses[h])
+        if (hypotheses[h].irq_level() != level)
+          fail($sformatf("model interrupt %b %s, expected %b", hypotheses[h].irq_level(), when, level));
+      @(posedge apb_clk);
+      #1;
+    end
+  endtask
+
+  task automatic set_control(bit [2:0] control, bit overrun, bit conflict, string when);
+    write_register(REG_CTRL, {29'd0, control});
+    expect_irq((overrun && control[2]) || (conflict && control[1]),
+               $sformatf("with CTRL %b %s", control, when));
+  endtask
+
+  task automatic expect_flags(bit overrun, bit conflict);
+    bit [31:0] value;
+    read_register(REG_STATUS, value);
+    if (value[3] !== overrun || value[4] !== conflict)
+      fail($sformatf("STATUS %h, expected OVERRUN %b and CONFLICT %b", value, overrun, conflict));
+  endtask
+
+  function automatic void push_short_frame(energy_t kind);
+    // three idle cycles instead of nine: the hand-over comes 57 cycles after the last
+    for (int pair = 0; pair < 9; pair++)
+      push_pairs(1, kind, pair >= 6);
+  endfunction
+
+  // an accepted frame, then one 57 cycles later (dropped) or 63 cycles later
+  task automatic run_flags(string map, energy_t kind, bit overrun);
+    write_register(REG_CTRL, 32'h0);
+    load_map(map);
+    push_pairs(2, kind);
+    write_register(REG_CTRL, 32'h1);
+    push_pairs(9, kind);
+    if (overrun)
+      push_short_frame(kind);
+    else
+      push_pairs(9, kind);
+    wait_stimulus();
+    write_register(REG_CTRL, 32'h0);
+    wait_quiet();
+  endtask
+
+  task automatic run_metal();
+    bit [31:0] value;
+    bit [2:0] control = 0;
+    int first;
+    exact_phase = 1;
+    read_deadline = 1;
+
+    // reset values and PARAM
+    read_register(REG_CTRL, value);
+    if (value !== 0)
+      fail($sformatf("CTRL %h after reset", value));
+    read_register(REG_PARAM, value);
+    if (value !== {24'd0, 4'd1, 4'(SPLIT_CAPABLE)})
+      fail($sformatf("PARAM %h", value));
+
+    // CTRL[2] under each strobe pattern
+    // Every write tries to flip bit 2 and sets bit 2 of the other byte lanes.
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      bit [2:0] field = {~control[2], 1'(strobe >> 1), 1'b0};
+      write_register(REG_CTRL, {8'hFF, 8'hFF, 8'hFF, 5'h1F, field}, 4'(strobe));
+      if (strobe[0])
+        control = field;
+      read_register(REG_CTRL, value);
+      if (value !== {29'd0, control})
+        fail($sformatf("CTRL %h after a write with strobes %b, expected %h", value, 4'(strobe), control));
+    end
+
+    // OVERRUN alone
+    run_flags("tests/cases/map_workload.hex", ENERGY_SMALL, 1);
+    expect_flags(1, 0);
+    expect_irq(0, "with both enables off");
+    set_control(3'b100, 1, 0, "and OVERRUN alone");
+    set_control(3'b010, 1, 0, "and OVERRUN alone");
+    set_control(3'b110, 1, 0, "and OVERRUN alone");
+    set_control(3'b000, 1, 0, "and OVERRUN alone");
+    set_control(3'b101, 1, 0, "and OVERRUN alone");
+    write_register(REG_STATUS, 32'h10);
+    expect_irq(1, "after a clear of CONFLICT with OVERRUN alone");
+    write_register(REG_STATUS, 32'h8);
+    expect_irq(0, "after the clear of OVERRUN");
+    expect_flags(0, 0);
+
+    // CONFLICT alone
+    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 0);
+    expect_flags(0, 1);
+    expect_irq(0, "with both enables off");
+    set_control(3'b010, 0, 1, "and CONFLICT alone");
+    set_control(3'b100, 0, 1, "and CONFLICT alone");
+    set_control(3'b110, 0, 1, "and CONFLICT alone");
+    set_control(3'b000, 0, 1, "and CONFLICT alone");
+    set_control(3'b011, 0, 1, "and CONFLICT alone");
+    write_register(REG_STATUS, 32'h8);
+    expect_irq(1, "after a clear of OVERRUN with CONFLICT alone");
+    write_register(REG_STATUS, 32'h10);
+    expect_irq(0, "after the clear of CONFLICT");
+    expect_flags(0, 0);
+
+    // both flags
+    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
+    expect_flags(1, 1);
+    expect_irq(0, "with both enables off");
+    set_control(3'b010, 1, 1, "and both flags");
+    set_control(3'b100, 1, 1, "and both flags");
+    set_control(3'b000, 1, 1, "and both flags");
+    set_control(3'b110, 1, 1, "and both flags");
+    write_register(REG_STATUS, 32'h8);
+    expect_irq(1, "after the clear of OVERRUN with CONFLICT set");
+    set_control(3'b100, 0, 1, "after the clear of OVERRUN");
+    set_control(3'b110, 0, 1, "after the clear of OVERRUN");
+    write_register(REG_STATUS, 32'h10);
+    expect_irq(0, "after the clear of CONFLICT");
+    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
+    set_control(3'b110, 1, 1, "and both flags");
+    write_register(REG_STATUS, 32'h18);
+    expect_irq(0, "after the clear of both flags");
+
+    // each reset alone
+    // The APB reset leaves the core alone, so the pin returns once the synchroniser has
+    // refilled. The core reset clears the flags and CTRL.
+    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
+    set_control(3'b110, 1, 1, "before the APB reset");
+    pulse_reset(0, 1);
+    repeat (4) @(posedge apb_clk);
+    #1;
+    if (irq_conflict !== 1'b1)
+      fail("irq_conflict not back four apb_clk edges after the APB reset");
+    read_register(REG_CTRL, value);
+    if (value !== 32'h6)
+      fail($sformatf("CTRL %h after the APB reset, expected 6", value));
+    expect_flags(1, 1);
+    pulse_reset(1, 0);
+    if (irq_conflict !== 1'b0)
+      fail("irq_conflict not low at the end of the core reset");
+    repeat (8) @(posedge apb_clk);
+    read_register(REG_CTRL, value);
+    if (value !== 0)
+      fail($sformatf("CTRL %h after the core reset", value));
+    expect_flags(0, 0);
+    check_all_registers();
+
+    // requests that meet an overrun
+    // Frames of 63, 57 and 63 cycles drop every third hand-over. The W1C and the CTRL write that
+    // flips OVERRUN_IRQ_ENABLE start at a sweep of leads before a dropped hand-over, one order
+    // in even rounds and the other in odd ones, so that the overrun falls in the core cycle of
+    // each of them in turn.
+    load_map("tests/cases/map_workload.hex");
+    push_pairs(2, ENERGY_SMALL);
+    write_register(REG_CTRL, 32'h5);
+    control = 3'b101;
+    first = handovers;
+    push_pairs(9, ENERGY_SMALL);
+    for (int round = 0; round < 84; round++) begin
+      push_pairs(9, ENERGY_SMALL);
+      push_short_frame(ENERGY_SMALL);
+      push_pairs(9, ENERGY_SMALL);
+    end
+    for (int round = 0; round < 84; round++) begin
+      int lead = 2 + round / 2;
+      int accepted = first + 2 + 3 * round;
+      if (handovers >= accepted)
+        fail($sformatf("round %0d of the overrun sweep starts late", round));
+      wait (handovers == accepted);
+      wait_core(57 - lead);
+      control[2] = !control[2];
+      control[1] = round % 4 >= 2;
+      if (round % 2 == 0) begin
+        write_register(REG_STATUS, 32'h18, 4'hF, 1);
+        write_register(REG_CTRL, {29'd0, control});
+      end else begin
+        write_register(REG_CTRL, {29'd0, control}, 4'hF, 1);
+        write_register(REG_STATUS, 32'h18);
+      end
+      check_register(REG_STATUS);
+      check_register(REG_OVERRUNS);
+      expect_irq(hypotheses[0].irq_level(), $sformatf("in round %0d of the overrun sweep", round));
+    end
+    wait_stimulus();
+
+    // reads against a hand-over
+    // FRAMES steps at the hand-over, so a read shows which edge it was captured at.
+    first = handovers;
+    push_pairs(9 * 41, ENERGY_SMALL);
+    for (int lead = 4; lead < 24; lead++) begin
+      int next = first + 2 * lead - 7;
+      if (handovers >= next)
+        fail($sformatf("read %0d of the hand-over sweep starts late", lead));
+      wait (handovers == next);
+      wait_core(63 - lead);
+      check_register(REG_FRAMES);
+    end
+    wait_stimulus();
+    write_register(REG_CTRL, 32'h0);
+    wait_quiet();
+    check_all_registers();
+  endtask
+
   // MAIN
   initial begin
     foreach (actions[a]) begin
@@ -1223,6 +1454,7 @@
       "mapwin": run_mapwin();
       "apb": run_apb();
       "crossbar": run_crossbar();
+      "metal": run_metal();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
