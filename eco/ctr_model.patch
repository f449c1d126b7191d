--- a/model/ctr_model.sv
+++ b/model/ctr_model.sv
@@ -1,6 +1,7 @@
 package ctr_model_pkg;
 
   localparam int SPLIT_CAPABLE = 4;
+  localparam int METAL_REVISION = 1;
   localparam int LANES = 8;
   localparam int CELLS = 48;
   localparam int TOWERS = 32;
@@ -95,6 +96,7 @@
     // CONTROL AND STATUS
     bit enable;
     bit irq_enable;
+    bit overrun_irq_enable;
     bit misaligned;
     bit framing;
     bit overrun;
@@ -133,6 +135,7 @@
     // BOOKKEEPING FOR THE TESTBENCH
     longint applied[ACTIONS];
     bit [31:0] read_values[$];
+    real read_times[$];                  // when each read value was first held
     longint last_data_edges[$];
     int drops_total;
 
@@ -153,6 +156,7 @@
       end
       enable = 0;
       irq_enable = 0;
+      overrun_irq_enable = 0;
       misaligned = 0;
       framing = 0;
       overrun = 0;
@@ -188,6 +192,7 @@
       foreach (applied[a])
         applied[a] = -1;
       read_values.delete();
+      read_times.delete();
       last_data_edges.delete();
     endfunction
 
@@ -199,7 +204,7 @@
         return {14'd0, split[index], 3'd0, second[index], 3'd0, primary[index]};
       end
       case (offset)
-        REG_CTRL: return {30'd0, irq_enable, enable};
+        REG_CTRL: return {29'd0, overrun_irq_enable, irq_enable, enable};
         REG_STATUS: return {26'd0, parity, conflict, overrun, framing, misaligned, enable && locked};
         REG_OVERRUNS: return {16'd0, overruns};
         REG_FRAMES: return {16'd0, frames};
@@ -207,7 +212,7 @@
         REG_DROP23: return {drops[3], drops[2]};
         REG_DROP45: return {drops[5], drops[4]};
         REG_DROP67: return {drops[7], drops[6]};
-        REG_PARAM: return 32'(SPLIT_CAPABLE);
+        REG_PARAM: return {24'd0, 4'(METAL_REVISION), 4'(SPLIT_CAPABLE)};
         default: return 0;
       endcase
     endfunction
@@ -234,6 +239,7 @@
             end
             enable = data[0];
             irq_enable = data[1];
+            overrun_irq_enable = data[2];
           end
         REG_STATUS:
           if (strobe[0]) begin
@@ -433,12 +439,13 @@
     endfunction
 
     function bit irq_level();
-      return conflict && irq_enable;
+      return (conflict && irq_enable) || (overrun && overrun_irq_enable);
     endfunction
 
     // STATE COMPARISON FOR MERGING HYPOTHESES
     function bit same(ctr_model other);
-      if (enable != other.enable || irq_enable != other.irq_enable || misaligned != other.misaligned ||
+      if (enable != other.enable || irq_enable != other.irq_enable ||
+          overrun_irq_enable != other.overrun_irq_enable || misaligned != other.misaligned ||
           framing != other.framing || overrun != other.overrun || conflict != other.conflict ||
           overruns != other.overruns || frames != other.frames || locked != other.locked ||
           seen_idle != other.seen_idle || position != other.position || crossing != other.crossing ||
