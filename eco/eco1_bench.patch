ECO 1 (release 1.1) testbench: run free_low, and the idle run's unlisted read moved from 0x2C to 0x30.
Applied to a copy of the frozen bench, after eco1_rtl.patch on a copy of the RTL; tb/ stays release 1.0.

diff --git a/tb/kvq_tb.sv b/tb/kvq_tb.sv
index 82027a2..46462e3 100644
--- a/tb/kvq_tb.sv
+++ b/tb/kvq_tb.sv
@@ -879,9 +879,9 @@ module kvq_tb;
     reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'h0, "GROUP_SEQ");
     reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'h0, "PAGES");
     reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS");
-    u_axil.read(8'h2C, value, response);
+    u_axil.read(8'h30, value, response);
     if (response != SLVERR || value !== 32'h0) begin
-      fail($sformatf("read of unlisted offset 2C answered %0d with %h", response, value));
+      fail($sformatf("read of unlisted offset 30 answered %0d with %h", response, value));
     end
     u_axil.read(8'h12, value, response);
     if (response != SLVERR || value !== 32'h0) begin
@@ -1843,6 +1843,162 @@ module kvq_tb;
     pop_post_sweep(group, write_latency);
   endtask
 
+  // FREE_LOW is written out here, not taken from the package, so that the
+  // run also builds on a release 1.0 RTL and fails there.
+  localparam logic [7:0] FREE_LOW_OFFSET = 8'h2C;
+
+  // a clear of IRQ_STATUS[5], with only bit 5 enabled; while the bit is held
+  // irq must not fall
+  task automatic clear_free_low(input logic held, input string name);
+    longint fall;
+    fall = irq_fall_cycle;
+    reg_write(REG_IRQ_STATUS, 32'h20, OKAY);
+    reg_expect(REG_IRQ_STATUS, 32'h20, held ? 32'h20 : 32'h0, name);
+    step(6);
+    if (irq !== held) begin
+      fail($sformatf("irq %b after the clear of IRQ_STATUS[5], %s", irq, name));
+    end
+    if (held && irq_fall_cycle != fall) begin
+      fail($sformatf("irq fell in cycle %0d at a clear that left IRQ_STATUS[5] set, %s", irq_fall_cycle, name));
+    end
+  endtask
+
+  task automatic check_irq(input logic expected, input string name);
+    step(6);
+    if (irq !== expected) begin
+      fail($sformatf("irq %b, expected %b, %s", irq, expected, name));
+    end
+  endtask
+
+  task automatic run_free_low();
+    logic [31:0] value;
+    int          waited;
+    longint      fall;
+    start_test("workload", 5, 40000);
+    reg_read(REG_ID, value);
+    if (value !== 32'h4B565102) begin
+      fail($sformatf("ID reads %h, expected 4B565102 from release 1.1", value));
+    end
+
+    // reset values, and bits 5:0 only
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after reset");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE written with all ones");
+    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE");
+    reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFE1, OKAY);
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h21, "FREE_LOW written with FFFFFFE1");
+    reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFFF, OKAY);
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h3F, "FREE_LOW written with all ones");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with an empty list and FREE_LOW 63");
+    check_irq(1'b1, "empty list and FREE_LOW 63");
+
+    // threshold 0 with an empty list
+    reg_write(FREE_LOW_OFFSET, 32'h0, OKAY);
+    clear_free_low(1'b0, "empty list and FREE_LOW 0");
+    step(50);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles on, empty list and FREE_LOW 0");
+
+    // drain to the threshold, then one below it
+    post_pages(4);
+    reg_write(FREE_LOW_OFFSET, 32'd3, OKAY);
+    clear_free_low(1'b0, "4 listed and FREE_LOW 3");
+    step(20);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with 4 listed and FREE_LOW 3");
+    stream_limit = GROUP_BEATS;
+    stream_offer = 1'b1;
+    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
+    wait_records(1, 4000);
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after one page");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS with 3 listed and FREE_LOW 3");
+    check_irq(1'b0, "3 listed and FREE_LOW 3");
+    stream_limit = 2 * GROUP_BEATS;
+    wait_beats(2 * GROUP_BEATS, 4 * GROUP_BEATS);
+    wait_records(2, 4000);
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd2, "FREE_COUNT after two pages");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS with 2 listed and FREE_LOW 3");
+    check_irq(1'b1, "2 listed and FREE_LOW 3");
+
+    // irq follows IRQ_ENABLE[5]
+    reg_write(REG_IRQ_ENABLE, 32'h1E, OKAY);
+    check_irq(1'b0, "IRQ_STATUS 21 and IRQ_ENABLE 1E");
+    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
+    check_irq(1'b1, "IRQ_STATUS 21 and IRQ_ENABLE 20");
+
+    // clears while the list is still low
+    reg_write(REG_IRQ_STATUS, 32'h1, OKAY);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after clearing bit 0");
+    clear_free_low(1'b1, "2 listed and FREE_LOW 3");
+    clear_free_low(1'b1, "2 listed and FREE_LOW 3, second clear");
+
+    // postings back to the threshold and above it
+    post_pages(1);
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after a posting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS back at 3 listed, before the clear");
+    clear_free_low(1'b0, "3 listed and FREE_LOW 3");
+    post_pages(1);
+    step(50);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles after the clear, 4 listed");
+    check_irq(1'b0, "4 listed and FREE_LOW 3");
+
+    // full list against thresholds of 32, 33 and 63
+    post_pages(FREE_DEPTH - 4);
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd32, "FREE_COUNT with a full list");
+    reg_write(FREE_LOW_OFFSET, 32'd32, OKAY);
+    step(20);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with a full list and FREE_LOW 32");
+    reg_write(FREE_LOW_OFFSET, 32'd33, OKAY);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with a full list and FREE_LOW 33");
+    check_irq(1'b1, "full list and FREE_LOW 33");
+    clear_free_low(1'b1, "full list and FREE_LOW 33");
+
+    // cfg_rst_n alone keeps FREE_LOW, IRQ_ENABLE, the bit and irq
+    fall = irq_fall_cycle;
+    cfg_rst_n = 1'b0;
+    step(8);
+    align_to_cfg();
+    cfg_rst_n = 1'b1;
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'd33, "FREE_LOW after cfg_rst_n");
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE after cfg_rst_n");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after cfg_rst_n");
+    if (irq !== 1'b1 || irq_fall_cycle != fall) begin
+      fail($sformatf("irq %b after cfg_rst_n, last fall in cycle %0d", irq, irq_fall_cycle));
+    end
+    clear_free_low(1'b1, "full list and FREE_LOW 33 after cfg_rst_n");
+    reg_write(FREE_LOW_OFFSET, 32'd63, OKAY);
+    clear_free_low(1'b1, "full list and FREE_LOW 63");
+
+    // rst_n resets FREE_LOW and empties the list
+    stream_limit = GROUP_BEATS;
+    pulse_core_reset(4);
+    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after rst_n");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after rst_n");
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after rst_n");
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after rst_n");
+
+    // threshold 0 while the writer waits on the empty list, and after a page
+    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
+    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
+    waited = 0;
+    value = 0;
+    while (value[4] !== 1'b1) begin
+      step(40);
+      reg_read(REG_IRQ_STATUS, value);
+      waited += 50;
+      if (waited > 4000 * 8 / LANES) begin
+        fail("writer never waited on the empty free list");
+        break;
+      end
+    end
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS with the writer waiting and FREE_LOW 0");
+    check_irq(1'b0, "writer waiting and FREE_LOW 0");
+    post_pages(1);
+    wait_records(3, 4000);
+    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after the page");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h11, "IRQ_STATUS after the page, FREE_LOW 0");
+    check_irq(1'b0, "empty list after the page, FREE_LOW 0");
+  endtask
+
   initial begin
     string test;
     watchdog_cycles = 200000;
@@ -1863,6 +2019,7 @@ module kvq_tb;
       "framing": run_framing();
       "special": run_special();
       "attn_every": run_attn_every();
+      "free_low": run_free_low();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     finish_bench();
diff --git a/tb/run.sh b/tb/run.sh
index 95de6b8..d919ec8 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,7 +7,7 @@ cd "$(dirname "$0")/.." || exit 1
 lanes=${1:-}
 out=build/bench/verilator
 files=tb/files.f
-tests="workload attn_only idle rst_core rst_cfg freelist noc framing special attn_every"
+tests="workload attn_only idle rst_core rst_cfg freelist noc framing special attn_every free_low"
 
 if [ -n "$lanes" ]; then
   out=build/bench/lanes$lanes
