diff -ruN a/rtl/backstay_mmu.sv b/rtl/backstay_mmu.sv
--- a/rtl/backstay_mmu.sv
+++ b/rtl/backstay_mmu.sv
@@ -208,9 +208,7 @@
   logic [LANES-1:0][6:0]                   awaiting_b;
 
   // The replay occupancy is read only by the B0 bank arbiter.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [LANES-1:0][REPLAY_COUNT_BITS-1:0] replay_count;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // CONTROL SIGNALS
   logic                          lane_hold;
@@ -339,6 +337,7 @@
   logic [LANES-1:0][1:0]             bank_response_lane;
   logic [LANES-1:0]                  bank_response_hit;
   logic [LANES-1:0][PPN_BITS-1:0]    bank_response_ppn;
+  logic [LANES-1:0]                  lane_backlog;
 
   for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
     mmu_l2_bank #(
@@ -357,6 +356,9 @@
       .fill_key       (fill_key),
       .fill_ppn       (fill_ppn),
       .fill_ready     (fill_ready[bank]),
+      .slice_replay_count (replay_count[bank]),
+      .slice_backlog  (lane_backlog[bank]),
+      .lane_backlog   (lane_backlog),
       .sweep_start    (sweep_start),
       .sweep_busy     (bank_sweep_busy[bank])
     );
diff -ruN a/rtl/mmu_l2_bank.sv b/rtl/mmu_l2_bank.sv
--- a/rtl/mmu_l2_bank.sv
+++ b/rtl/mmu_l2_bank.sv
@@ -22,6 +22,10 @@
   input  logic [PPN_BITS-1:0]                fill_ppn,
   output logic                               fill_ready,
 
+  input  logic [REPLAY_COUNT_BITS-1:0]       slice_replay_count,   // lane BANK, whose FIFO shares the slice
+  output logic                               slice_backlog,
+  input  logic [LANES-1:0]                   lane_backlog,
+
   input  logic                               sweep_start,
   output logic                               sweep_busy
 );
@@ -30,6 +34,8 @@
   localparam int TAG_BITS = KEY_BITS - SET_BITS - 2;
   localparam int WAYS = 2;
   localparam int FILL_SPACING = 5;        // cycles between two fill writes
+  localparam int BACKLOG_ABOVE = 48;      // replays held before a lane's lookup wins over a fill
+  localparam int FILL_WAIT_LIMIT = 4;
   localparam int WORD_BITS = 64;
   localparam int ENTRY_BITS = 1 + TAG_BITS + PPN_BITS;
 
@@ -39,10 +45,15 @@
   logic [2:0]               fill_gap;
   logic                     fill_way;
   logic                     fill_write;
+  logic                     fill_due;
+  logic                     fill_deferred;
+  logic [2:0]               fill_wait;
 
   logic [SET_BITS-1:0]      sweep_set;
 
   logic [LANES-1:0]         eligible;
+  logic [LANES-1:0]         eligible_backlog;
+  logic [LANES-1:0]         contenders;
   logic [LANES-1:0]         winner;
   logic [1:0]               last_lane;
   logic [1:0]               winner_lane;
@@ -59,8 +70,11 @@
 
   // FILL REGISTER
   // The walker holds its fill until the SRAM write, so an entry turns done only once its
-  // translation is in the L2.
-  assign fill_write = fill_full & (fill_gap == 3'd0) & ~sweep_busy;
+  // translation is in the L2. A due fill gives way to lookups from lanes with a replay backlog
+  // for at most four cycles.
+  assign fill_due = fill_full & (fill_gap == 3'd0) & ~sweep_busy;
+  assign fill_deferred = fill_due & |eligible_backlog & (fill_wait != 3'(FILL_WAIT_LIMIT));
+  assign fill_write = fill_due & ~fill_deferred;
   assign fill_ready = fill_write;
 
   always_ff @(posedge clock) begin
@@ -99,6 +113,28 @@
     end
   end
 
+  // FILL WAIT
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      fill_wait <= 3'd0;
+    end else if (fill_write) begin
+      fill_wait <= 3'd0;
+    end else if (fill_deferred) begin
+      fill_wait <= fill_wait + 3'd1;
+    end
+  end
+
+  // BACKLOG FLAG
+  // Bank P registers the flag of lane P, whose replay FIFO sits in the same slice, and every bank
+  // reads all four flags. The flag is one cycle behind the FIFO's count.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      slice_backlog <= 1'b0;
+    end else begin
+      slice_backlog <= slice_replay_count > REPLAY_COUNT_BITS'(BACKLOG_ABOVE);
+    end
+  end
+
   // SWEEP
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -126,12 +162,14 @@
     assign eligible[lane] = lookup_request[lane] & (lookup_key[lane][1:0] == BANK) & ~lookup_grant[lane];
   end
 
+  assign eligible_backlog = eligible & lane_backlog;
+  assign contenders = fill_due ? eligible_backlog : eligible;
   assign lookup_allowed = ~fill_write & ~sweep_busy;
 
   always_comb begin
     winner = '0;
     for (int offset = LANES; offset >= 1; offset--) begin
-      if (eligible[2'(last_lane + 2'(offset))]) begin
+      if (contenders[2'(last_lane + 2'(offset))]) begin
         winner = '0;
         winner[2'(last_lane + 2'(offset))] = 1'b1;
       end
diff -ruN a/rtl/mmu_pkg.sv b/rtl/mmu_pkg.sv
--- a/rtl/mmu_pkg.sv
+++ b/rtl/mmu_pkg.sv
@@ -16,6 +16,6 @@
   localparam int REPLAY_COUNT_BITS = 7;
 
   // REVISION
-  localparam logic [7:0] REVISION = 8'hA0;
+  localparam logic [7:0] REVISION = 8'hB0;
 
 endpackage
