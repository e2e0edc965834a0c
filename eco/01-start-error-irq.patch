--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -48,7 +48,7 @@
   input  logic [3:0]  status_flags
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h525A_0100 | 32'(8 * LANES);
+  localparam logic [31:0] ID_VALUE = 32'h525A_0200 | 32'(8 * LANES);
 
   localparam logic [9:0] INDEX_ID = 10'd0;
   localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -72,6 +72,7 @@
 
   logic        ctrl_continuous;
   logic        irq_enable;
+  logic        irq_error_enable;
   logic [6:0]  size_k;
   logic [6:0]  size_n;
   logic [31:0] alpha;
@@ -86,6 +87,7 @@
 
   logic        ctrl_continuous_next;
   logic        irq_enable_next;
+  logic        irq_error_enable_next;
   logic [6:0]  size_k_next;
   logic [6:0]  size_n_next;
   logic [31:0] alpha_next;
@@ -159,6 +161,7 @@
   // Next state of every register
   assign ctrl_continuous_next = write_ctrl ? hwdata[1] : ctrl_continuous;
   assign irq_enable_next = write_ctrl ? hwdata[2] : irq_enable;
+  assign irq_error_enable_next = write_ctrl ? hwdata[3] : irq_error_enable;
   assign size_k_next = write_size ? hwdata[6:0] : size_k;
   assign size_n_next = write_size ? hwdata[22:16] : size_n;
   assign alpha_next = write_alpha ? hwdata : alpha;
@@ -180,6 +183,7 @@
     if (!bus_rst_n) begin
       ctrl_continuous <= 1'b0;
       irq_enable <= 1'b0;
+      irq_error_enable <= 1'b0;
       size_k <= 7'd32;
       size_n <= 7'd64;
       alpha <= 32'd0;
@@ -194,6 +198,7 @@
     end else begin
       ctrl_continuous <= ctrl_continuous_next;
       irq_enable <= irq_enable_next;
+      irq_error_enable <= irq_error_enable_next;
       size_k <= size_k_next;
       size_n <= size_n_next;
       alpha <= alpha_next;
@@ -215,7 +220,7 @@
   always_comb begin
     case (index)
       INDEX_ID: read_value = ID_VALUE;
-      INDEX_CTRL: read_value = {29'd0, irq_enable_next, ctrl_continuous_next, 1'b0};
+      INDEX_CTRL: read_value = {28'd0, irq_error_enable_next, irq_enable_next, ctrl_continuous_next, 1'b0};
       INDEX_STATUS: read_value = status_next;
       INDEX_SIZE: read_value = {9'd0, size_n_next, 9'd0, size_k_next};
       INDEX_ALPHA: read_value = alpha_next;
@@ -248,7 +253,8 @@
     end else begin
       hreadyout <= 1'b1;
       hresp <= 1'b0;
-      irq <= done_next && irq_enable_next;
+      irq <= (done_next && irq_enable_next)
+             || ((start_ignored_next || config_refused_next) && irq_error_enable_next);
     end
   end
 
