Release 1.3, ECO 2 bench: the free_low run checks STATUS bit 4 against FREE_COUNT < FREE_LOW, and every ID read expects 0x4B565103.

--- a/tb/kvq_tb.sv
+++ b/tb/kvq_tb.sv
@@ -692,8 +692,8 @@
     rst_n = 1'b1;
     cfg_rst_n = 1'b1;
     reg_read(REG_ID, value);
-    if (value !== BLOCK_ID) begin
-      fail($sformatf("ID reads %h", value));
+    if (value !== 32'h4B565103) begin
+      fail($sformatf("ID reads %h, expected 4B565103", value));
     end
   endtask
 
@@ -1089,7 +1089,7 @@
     align_to_cfg();
     rst_n = 1'b1;
     fork
-      read_after_rise(REG_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
+      read_after_rise(REG_ID, 32'hFFFF_FFFF, 32'h4B565103, "ID");
       begin
         @(posedge clk);
         if (!(kv_tvalid && kv_tready)) begin
@@ -1870,52 +1870,123 @@
     end
   endtask
 
+  // STATUS[4] with the list at rest. Only bit 4 is compared, since the other
+  // bits follow the flush, the queue and the window, which other runs check.
+  task automatic check_list_low(input int listed, input int threshold, input string name);
+    logic [31:0] value;
+    logic        expected;
+    expected = listed < threshold;
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'(listed), {"FREE_COUNT, ", name});
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'(threshold), {"FREE_LOW, ", name});
+    reg_read(REG_STATUS, value);
+    if (value[4] !== expected) begin
+      fail($sformatf("STATUS bit 4 reads %b, expected %b with FREE_COUNT %0d and FREE_LOW %0d, %s", value[4],
+                     expected, listed, threshold, name));
+    end
+  endtask
+
+  // Reads of FREE_COUNT and STATUS in turn while pages drain the list and
+  // nothing is posted, so the count only falls. After a count below the
+  // threshold, bit 4 must read 1, and after bit 4 reads 1, every count must be
+  // below the threshold. The first miss ends the watch to keep the log short.
+  task automatic watch_drain(input int count, input int threshold, input string name);
+    logic [31:0] value;
+    logic        below_read;
+    logic        low_read;
+    int          listed;
+    int          reads;
+    int          ones;
+    longint      start;
+    below_read = 1'b0;
+    low_read = 1'b0;
+    reads = 0;
+    ones = 0;
+    start = cycle;
+    while (records < count && cycle - start < (4 * GROUP_BEATS + 4000) * 8 / LANES) begin
+      reg_read(REG_FREE_COUNT, value);
+      listed = int'(value[5:0]);
+      if (low_read && listed >= threshold) begin
+        fail($sformatf("STATUS bit 4 read 1 before FREE_COUNT read %0d with FREE_LOW %0d, %s", listed, threshold,
+                       name));
+        return;
+      end
+      below_read |= listed < threshold;
+      reg_read(REG_STATUS, value);
+      if (below_read && value[4] !== 1'b1) begin
+        fail($sformatf("STATUS bit 4 reads %b, expected 1 after FREE_COUNT read %0d with FREE_LOW %0d, %s", value[4],
+                       listed, threshold, name));
+        return;
+      end
+      low_read |= value[4] === 1'b1;
+      reads++;
+      ones += int'(value[4] === 1'b1);
+    end
+    reg_read(REG_FREE_COUNT, value);
+    if (low_read && int'(value[5:0]) >= threshold) begin
+      fail($sformatf("STATUS bit 4 read 1 before FREE_COUNT read %0d with FREE_LOW %0d, %s", value[5:0], threshold,
+                     name));
+    end
+    $display("INFO %s: bit 4 read 1 in %0d of %0d STATUS reads", name, ones, reads);
+  endtask
+
   task automatic run_free_low();
     logic [31:0] value;
     int          waited;
     longint      fall;
     start_test("workload", 5, 40000);
     reg_read(REG_ID, value);
-    if (value !== 32'h4B565102) begin
-      fail($sformatf("ID reads %h, expected 4B565102 from release 1.1", value));
+    if (value !== 32'h4B565103) begin
+      fail($sformatf("ID reads %h, expected 4B565103 from release 1.3", value));
     end
 
     // reset values, and bits 5:0 only
     reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after reset");
+    check_list_low(0, 0, "after reset");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
     reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE written with all ones");
     reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
     reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE");
     reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFE1, OKAY);
     reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h21, "FREE_LOW written with FFFFFFE1");
+    check_list_low(0, 33, "empty list");
     reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFFF, OKAY);
     reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h3F, "FREE_LOW written with all ones");
+    check_list_low(0, 63, "empty list");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with an empty list and FREE_LOW 63");
     check_irq(1'b1, "empty list and FREE_LOW 63");
 
     // threshold 0 with an empty list
     reg_write(FREE_LOW_OFFSET, 32'h0, OKAY);
+    check_list_low(0, 0, "empty list");
     clear_free_low(1'b0, "empty list and FREE_LOW 0");
     step(50);
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles on, empty list and FREE_LOW 0");
 
     // drain to the threshold, then one below it
-    post_pages(4);
+    for (int listed = 1; listed <= 4; listed++) begin
+      post_pages(1);
+      check_list_low(listed, 0, "a posting");
+    end
     reg_write(FREE_LOW_OFFSET, 32'd3, OKAY);
+    check_list_low(4, 3, "FREE_LOW written");
     clear_free_low(1'b0, "4 listed and FREE_LOW 3");
     step(20);
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with 4 listed and FREE_LOW 3");
     stream_limit = GROUP_BEATS;
     stream_offer = 1'b1;
+    watch_drain(1, 3, "drain from 4 listed");
     wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
     wait_records(1, 4000);
     reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after one page");
+    check_list_low(3, 3, "one page drained");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS with 3 listed and FREE_LOW 3");
     check_irq(1'b0, "3 listed and FREE_LOW 3");
     stream_limit = 2 * GROUP_BEATS;
+    watch_drain(2, 3, "drain from 3 listed");
     wait_beats(2 * GROUP_BEATS, 4 * GROUP_BEATS);
     wait_records(2, 4000);
     reg_expect(REG_FREE_COUNT, 32'h3F, 32'd2, "FREE_COUNT after two pages");
+    check_list_low(2, 3, "two pages drained");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS with 2 listed and FREE_LOW 3");
     check_irq(1'b1, "2 listed and FREE_LOW 3");
 
@@ -1929,28 +2000,38 @@
     reg_write(REG_IRQ_STATUS, 32'h1, OKAY);
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after clearing bit 0");
     clear_free_low(1'b1, "2 listed and FREE_LOW 3");
+    check_list_low(2, 3, "after a clear of IRQ_STATUS[5]");
     clear_free_low(1'b1, "2 listed and FREE_LOW 3, second clear");
+    check_list_low(2, 3, "after a second clear of IRQ_STATUS[5]");
 
     // postings back to the threshold and above it
     post_pages(1);
     reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after a posting");
+    check_list_low(3, 3, "a posting, IRQ_STATUS[5] not yet cleared");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS back at 3 listed, before the clear");
     clear_free_low(1'b0, "3 listed and FREE_LOW 3");
     post_pages(1);
+    check_list_low(4, 3, "a posting");
     step(50);
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles after the clear, 4 listed");
     check_irq(1'b0, "4 listed and FREE_LOW 3");
 
     // full list against thresholds of 32, 33 and 63
-    post_pages(FREE_DEPTH - 4);
+    for (int listed = 5; listed <= FREE_DEPTH; listed++) begin
+      post_pages(1);
+      check_list_low(listed, 3, "a posting");
+    end
     reg_expect(REG_FREE_COUNT, 32'h3F, 32'd32, "FREE_COUNT with a full list");
     reg_write(FREE_LOW_OFFSET, 32'd32, OKAY);
+    check_list_low(32, 32, "FREE_LOW written");
     step(20);
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with a full list and FREE_LOW 32");
     reg_write(FREE_LOW_OFFSET, 32'd33, OKAY);
+    check_list_low(32, 33, "FREE_LOW written");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with a full list and FREE_LOW 33");
     check_irq(1'b1, "full list and FREE_LOW 33");
     clear_free_low(1'b1, "full list and FREE_LOW 33");
+    check_list_low(32, 33, "after a clear of IRQ_STATUS[5]");
 
     // cfg_rst_n alone keeps FREE_LOW, IRQ_ENABLE, the bit and irq
     fall = irq_fall_cycle;
@@ -1958,6 +2039,7 @@
     step(8);
     align_to_cfg();
     cfg_rst_n = 1'b1;
+    check_list_low(32, 33, "after cfg_rst_n");
     reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'd33, "FREE_LOW after cfg_rst_n");
     reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE after cfg_rst_n");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after cfg_rst_n");
@@ -1966,11 +2048,26 @@
     end
     clear_free_low(1'b1, "full list and FREE_LOW 33 after cfg_rst_n");
     reg_write(FREE_LOW_OFFSET, 32'd63, OKAY);
+    check_list_low(32, 63, "FREE_LOW written");
     clear_free_low(1'b1, "full list and FREE_LOW 63");
 
+    // a page drains the list across the threshold while cfg_rst_n alone is low
+    reg_write(FREE_LOW_OFFSET, 32'd32, OKAY);
+    clear_free_low(1'b0, "full list and FREE_LOW 32");
+    check_list_low(32, 32, "FREE_LOW written");
+    cfg_rst_n = 1'b0;
+    stream_limit = 3 * GROUP_BEATS;
+    wait_beats(3 * GROUP_BEATS, 4 * GROUP_BEATS);
+    wait_records(3, 4000);
+    align_to_cfg();
+    cfg_rst_n = 1'b1;
+    check_list_low(31, 32, "a page drained while cfg_rst_n was low");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS after a page drained while cfg_rst_n was low");
+
     // rst_n resets FREE_LOW and empties the list
     stream_limit = GROUP_BEATS;
     pulse_core_reset(4);
+    check_list_low(0, 0, "after rst_n");
     reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after rst_n");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after rst_n");
     reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after rst_n");
@@ -1993,10 +2090,23 @@
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS with the writer waiting and FREE_LOW 0");
     check_irq(1'b0, "writer waiting and FREE_LOW 0");
     post_pages(1);
-    wait_records(3, 4000);
+    wait_records(4, 4000);
     reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after the page");
+    check_list_low(0, 0, "after the page");
     reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h11, "IRQ_STATUS after the page, FREE_LOW 0");
     check_irq(1'b0, "empty list after the page, FREE_LOW 0");
+
+    // threshold 1, then postings past it while IRQ_STATUS[5] is still set
+    reg_write(FREE_LOW_OFFSET, 32'd1, OKAY);
+    check_list_low(0, 1, "FREE_LOW written");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h31, "IRQ_STATUS with an empty list and FREE_LOW 1");
+    post_pages(1);
+    check_list_low(1, 1, "a posting, IRQ_STATUS[5] not yet cleared");
+    post_pages(1);
+    check_list_low(2, 1, "a posting, IRQ_STATUS[5] not yet cleared");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h31, "IRQ_STATUS with 2 listed and FREE_LOW 1, before the clear");
+    clear_free_low(1'b0, "2 listed and FREE_LOW 1");
+    check_list_low(2, 1, "after a clear of IRQ_STATUS[5]");
   endtask
 
   initial begin
