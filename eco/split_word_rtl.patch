Release 1.1: port 1 holds back a store to port 0's 8-byte word; CTRL bit 5 SPLIT_WORD turns it off.

diff -ruN base/rtl/jibe_sq.v patched/rtl/jibe_sq.v
--- base/rtl/jibe_sq.v	2026-12-20 12:17:19.702068623 +0000
+++ patched/rtl/jibe_sq.v	2026-12-20 12:17:28.769047574 +0000
@@ -236,6 +236,7 @@
   // Registers and events
   wire [1:0] rel_en;
   wire       fence_strict;
+  wire       split_word;
   wire [1:0] ev_store_count;
   wire       ev_fence;
   wire       ev_stall_load;
@@ -375,6 +376,7 @@
     .flush_sq_pos_q   (flush_sq_pos_q),
     .rel_en           (rel_en),
     .fence_strict     (fence_strict),
+    .split_word       (split_word),
     .abank_re         (abank_re),
     .abank_raddr      (abank_raddr),
     .abank_rdata      (abank_rdata),
@@ -463,7 +465,8 @@
     .ev_stall_fence (ev_stall_fence),
     .ev_stall_l1    (ev_stall_l1),
     .rel_en         (rel_en),
-    .fence_strict   (fence_strict)
+    .fence_strict   (fence_strict),
+    .split_word     (split_word)
   );
 
   // Handshake outputs held low in reset
diff -ruN base/rtl/sq_outq.v patched/rtl/sq_outq.v
--- base/rtl/sq_outq.v	2026-12-20 12:17:19.702423044 +0000
+++ patched/rtl/sq_outq.v	2026-12-20 12:17:24.031613254 +0000
@@ -4,11 +4,14 @@
 // state for zero, one and two slots popped, and the late L1 ready inputs only
 // pick one of them. A store refused on port 1 while port 0 is taken must stay
 // on port 1, so slot 0 is then kept as a hole and port 0 is idle until the L1
-// takes port 1, when the hole and the store pop together.
+// takes port 1, when the hole and the store pop together. Port 1 holds back a
+// store to the same 8-byte word as port 0's, and a store that was held and
+// never offered moves to port 0 when port 0 is taken.
 module sq_outq (
   input  wire         clk,
   input  wire         rst_n,
   input  wire         scan_en,
+  input  wire         split_word,
 
   input  wire [1:0]   push_valid,
   input  wire [91:0]  push_addr,
@@ -40,6 +43,10 @@
   wire [DEPTH*WIDTH-1:0]   slot;
   reg                      hole;
   reg                      offer0;
+  reg                      offered1;
+  wire                     same_word;
+  wire                     hold1;
+  wire                     offer1;
 
   wire [WIDTH-1:0]         push0;
   wire [WIDTH-1:0]         push1;
@@ -98,14 +105,23 @@
     end
   endgenerate
 
+  // Port 1 offer
+  // A store to port 0's word waits on slot 1 until port 0 is taken. Once
+  // offered, a store stays offered until taken, also when SPLIT_WORD is set
+  // while it waits.
+  assign same_word = (slot[45:3] == slot[WIDTH + 3 +: 43]);
+  assign hold1 = split_word & offer0 & same_word & ~offered1;
+  assign offer1 = valid[1] & ~hold1;
+
   // Stores taken and slots popped
   // The L1 never takes port 1 while it refuses a store on port 0, so a port 1
-  // acceptance counts only beside a port 0 acceptance or behind a hole.
+  // acceptance counts only beside a port 0 acceptance or behind a hole. A
+  // store held on slot 1 moves to slot 0 when port 0 is taken.
   assign take0 = offer0 & l1s0_ready;
-  assign take1 = valid[1] & l1s1_ready & (hole | take0);
+  assign take1 = offer1 & l1s1_ready & (hole | take0);
   assign pop2 = take1;
-  assign pop1 = take0 & ~valid[1];
-  assign hole_next = hole ? ~take1 : (take0 & valid[1] & ~take1);
+  assign pop1 = take0 & ~offer1;
+  assign hole_next = hole ? ~take1 : (take0 & offer1 & ~take1);
   assign popped = {pop2, pop1};
   assign accepted = {take0 & take1, take0 ^ take1};
 
@@ -129,6 +145,14 @@
     end
   end
 
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      offered1 <= 1'b0;
+    end else begin
+      offered1 <= offer1 & ~take1;
+    end
+  end
+
   // Slots on gated clocks
   // A slot changes only when the queue pops, or when a push may land in it
   // while it is empty. An empty slot can keep a stale store, which no port
@@ -183,7 +207,7 @@
   assign l1s0_addr = slot[45:0];
   assign l1s0_data = slot[109:46];
   assign l1s0_mask = slot[117:110];
-  assign l1s1_valid = valid[1];
+  assign l1s1_valid = offer1;
   assign l1s1_addr = slot[WIDTH +: 46];
   assign l1s1_data = slot[WIDTH + 46 +: 64];
   assign l1s1_mask = slot[WIDTH + 110 +: 8];
diff -ruN base/rtl/sq_regs.v patched/rtl/sq_regs.v
--- base/rtl/sq_regs.v	2026-12-20 12:17:19.702460431 +0000
+++ patched/rtl/sq_regs.v	2026-12-20 12:17:27.565011490 +0000
@@ -27,7 +27,8 @@
   input  wire        ev_stall_l1,
 
   output wire [1:0]  rel_en,
-  output wire        fence_strict
+  output wire        fence_strict,
+  output wire        split_word
 );
 
   // cfg_clk side handshake
@@ -145,6 +146,7 @@
   // CTRL
   reg [1:0] rel_en_q;
   reg       fence_strict_q;
+  reg       split_word_q;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -156,8 +158,17 @@
     end
   end
 
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      split_word_q <= 1'b1;
+    end else if (ctrl_write) begin
+      split_word_q <= core_wdata_q[5];
+    end
+  end
+
   assign rel_en = rel_en_q;
   assign fence_strict = fence_strict_q;
+  assign split_word = split_word_q;
 
   // Event steps, every one a flop output in its own unit
   wire [6:0] event_pulse = {ev_stall_l1, ev_stall_fence, ev_stall_load, ev_flush, ev_snoop_hit, ev_viol, ev_fence};
@@ -210,7 +221,7 @@
   always @(*) begin
     read_value = 32'd0;
     if (ctrl_hit) begin
-      read_value = {27'd0, fence_strict_q, 2'b00, rel_en_q};
+      read_value = {26'd0, split_word_q, fence_strict_q, 2'b00, rel_en_q};
     end else if (event_hit) begin
       read_value = event_count[core_addr_q[2:0]*32 +: 32];
     end
diff -ruN base/rtl/sq_release.v patched/rtl/sq_release.v
--- base/rtl/sq_release.v	2026-12-20 12:17:19.702496922 +0000
+++ patched/rtl/sq_release.v	2026-12-20 12:17:27.562890570 +0000
@@ -23,6 +23,7 @@
 
   input  wire [1:0]     rel_en,
   input  wire           fence_strict,
+  input  wire           split_word,
 
   output wire [3:0]     abank_re,
   output wire [19:0]    abank_raddr,
@@ -402,6 +403,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
+    .split_word (split_word),
     .push_valid (r1_valid),
     .push_addr  ({r1_addr1, r1_addr0}),
     .push_data  ({r1_data1, r1_data0}),
