Release 1.3, ECO 2: STATUS bit 4 reads the free-list comparison live, and ID reads 0x4B565103.

--- a/rtl/kvq_pkg.sv
+++ b/rtl/kvq_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] REG_ID = 8'h28;
   localparam logic [7:0] REG_FREE_LOW = 8'h2C;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B56_5102;
+  localparam logic [31:0] BLOCK_ID = 32'h4B56_5103;
 
   // BF16 input cleaning for statistics and codes
   // NaN, subnormals and both zeros read as +0; infinities saturate
--- a/rtl/kvq_regs.sv
+++ b/rtl/kvq_regs.sv
@@ -348,7 +348,7 @@
       read_value = read_value | {31'd0, ctrl_enable};
     end
     if (exec_select[STATUS]) begin
-      read_value = read_value | {28'd0, status_ingest_stalled, status_cpl_full, free_count == 6'd0, status_flush_busy};
+      read_value = read_value | {27'd0, free_list_low, status_ingest_stalled, status_cpl_full, free_count == 6'd0, status_flush_busy};
     end
     if (exec_select[IRQ_STATUS]) begin
       read_value = read_value | {26'd0, irq_status};
