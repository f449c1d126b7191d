--- a/rtl/ctr_apb_regs.sv
+++ b/rtl/ctr_apb_regs.sv
@@ -185,14 +185,17 @@
 
   // CONTROL
   logic irq_enable;
+  logic overrun_irq_enable;
 
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       enable <= 1'b0;
       irq_enable <= 1'b0;
+      overrun_irq_enable <= 1'b0;
     end else if (write_access & is_control & held_strobe[0]) begin
       enable <= held_data[0];
       irq_enable <= held_data[1];
+      overrun_irq_enable <= held_data[2];
     end
   end
 
@@ -314,11 +317,13 @@
   end
 
   // READ DATA
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   logic [31:0] read_value;
 
   always_comb begin
     case (held_address)
-      10'd0: read_value = {30'd0, irq_enable, enable};
+      10'd0: read_value = {29'd0, overrun_irq_enable, irq_enable, enable};
       10'd1: read_value = {26'd0, parity, conflict, overrun, framing, misaligned, running};
       10'd2: read_value = {16'd0, overruns};
       10'd3: read_value = {16'd0, frames};
@@ -326,7 +331,7 @@
       10'd5: read_value = {drops[3], drops[2]};
       10'd6: read_value = {drops[5], drops[4]};
       10'd7: read_value = {drops[7], drops[6]};
-      10'd8: read_value = {28'd0, 4'(SPLIT_CAPABLE)};
+      10'd8: read_value = {24'd0, METAL_REVISION, 4'(SPLIT_CAPABLE)};
       default: read_value = is_map ? map_read_data : 32'd0;
     endcase
   end
@@ -344,7 +349,7 @@
     if (!core_reset_n) begin
       irq_core <= 1'b0;
     end else begin
-      irq_core <= conflict & irq_enable;
+      irq_core <= (conflict & irq_enable) | (overrun & overrun_irq_enable);
     end
   end
 
