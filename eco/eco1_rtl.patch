ECO 1 (release 1.1): FREE_LOW at 0x2C, IRQ_STATUS bit 5 free list low, ID 0x4B565102.
Applied by make to a copy of the frozen RTL; rtl/ stays release 1.0.

diff --git a/rtl/kvq_pkg.sv b/rtl/kvq_pkg.sv
index 06b9d44..27a89e3 100644
--- a/rtl/kvq_pkg.sv
+++ b/rtl/kvq_pkg.sv
@@ -32,8 +32,9 @@ package kvq_pkg;
   localparam logic [7:0] REG_PAGES = 8'h20;
   localparam logic [7:0] REG_ERRORS = 8'h24;
   localparam logic [7:0] REG_ID = 8'h28;
+  localparam logic [7:0] REG_FREE_LOW = 8'h2C;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B56_5101;
+  localparam logic [31:0] BLOCK_ID = 32'h4B56_5102;
 
   // BF16 input cleaning for statistics and codes
   // NaN, subnormals and both zeros read as +0; infinities saturate
diff --git a/rtl/kvq_regs.sv b/rtl/kvq_regs.sv
index 3f9d6c7..42cd994 100644
--- a/rtl/kvq_regs.sv
+++ b/rtl/kvq_regs.sv
@@ -134,7 +134,8 @@ module kvq_regs
   localparam int PAGES = 8;
   localparam int ERRORS = 9;
   localparam int ID = 10;
-  localparam int REGISTERS = 11;
+  localparam int FREE_LOW = 11;
+  localparam int REGISTERS = 12;
 
   logic [REGISTERS-1:0] decode;
 
@@ -149,6 +150,7 @@ module kvq_regs
   assign decode[PAGES] = request_address == REG_PAGES;
   assign decode[ERRORS] = request_address == REG_ERRORS;
   assign decode[ID] = request_address == REG_ID;
+  assign decode[FREE_LOW] = request_address == REG_FREE_LOW;
 
   // decode stage
   logic                 execute;
@@ -194,8 +196,8 @@ module kvq_regs
   logic       misaligned;
   logic       respond;
   logic       exec_error;
-  logic [4:0] irq_status;
-  logic [4:0] irq_enable;
+  logic [5:0] irq_status;
+  logic [5:0] irq_enable;
 
   assign write_strobe = execute && exec_write;
   assign unlisted = exec_select == '0;
@@ -214,7 +216,7 @@ module kvq_regs
         ctrl_enable <= request_data[0];
       end
       if (write_strobe && exec_select[IRQ_ENABLE]) begin
-        irq_enable <= request_data[4:0];
+        irq_enable <= request_data[5:0];
       end
     end
   end
@@ -236,6 +238,24 @@ module kvq_regs
     end
   end
 
+  logic       free_low_clk;
+  logic [5:0] free_low;
+
+  kvq_clock_gate u_free_low_gate (
+    .clk(clk),
+    .enable(!rst_n || (write_strobe && exec_select[FREE_LOW])),
+    .scan_en(scan_en),
+    .gated_clk(free_low_clk)
+  );
+
+  always_ff @(posedge free_low_clk) begin
+    if (!rst_n) begin
+      free_low <= '0;
+    end else begin
+      free_low <= request_data[5:0];
+    end
+  end
+
   // counters
   logic        refusal;
   logic [31:0] pages;
@@ -301,11 +321,13 @@ module kvq_regs
   end
 
   // interrupt; an event in the cycle of a clear keeps its bit set
-  logic [4:0] irq_set;
-  logic [4:0] irq_clear;
+  logic [5:0] irq_set;
+  logic [5:0] irq_clear;
+  logic       free_list_low;
 
-  assign irq_set = {ev_free_wait, refusal, ev_frame_err, ev_write_error, ev_page_done};
-  assign irq_clear = (write_strobe && exec_select[IRQ_STATUS]) ? request_data[4:0] : 5'd0;
+  assign free_list_low = free_count < free_low;
+  assign irq_set = {free_list_low, ev_free_wait, refusal, ev_frame_err, ev_write_error, ev_page_done};
+  assign irq_clear = (write_strobe && exec_select[IRQ_STATUS]) ? request_data[5:0] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -329,10 +351,10 @@ module kvq_regs
       read_value = read_value | {28'd0, status_ingest_stalled, status_cpl_full, free_count == 6'd0, status_flush_busy};
     end
     if (exec_select[IRQ_STATUS]) begin
-      read_value = read_value | {27'd0, irq_status};
+      read_value = read_value | {26'd0, irq_status};
     end
     if (exec_select[IRQ_ENABLE]) begin
-      read_value = read_value | {27'd0, irq_enable};
+      read_value = read_value | {26'd0, irq_enable};
     end
     if (exec_select[FREE_LO]) begin
       read_value = read_value | free_lo;
@@ -352,6 +374,9 @@ module kvq_regs
     if (exec_select[ID]) begin
       read_value = read_value | BLOCK_ID;
     end
+    if (exec_select[FREE_LOW]) begin
+      read_value = read_value | {26'd0, free_low};
+    end
   end
 
   logic read_clk;
