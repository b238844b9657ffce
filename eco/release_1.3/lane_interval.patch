--- a/rtl/escape_beat_queue.sv
+++ b/rtl/escape_beat_queue.sv
@@ -11,18 +11,20 @@
   input  logic [1:0][59:0] push_beat,
   input  logic pop,
   output logic [59:0] head_beat,
-  output logic [6:0] used
+  output logic [$clog2(DEPTH + 1)-1:0] used
 );
 
   // Entries alternate between two banks, so the two beats of one push always
   // land in different banks. Each bank has its own pointers, and an entry
   // loads through its clock gate on a single decode of its bank's pointer.
   localparam int BANK_DEPTH = DEPTH / 2;
+  localparam int POINTER_WIDTH = $clog2(BANK_DEPTH);
+  localparam int USED_WIDTH = $clog2(DEPTH + 1);
 
   logic write_bank;
   logic read_bank;
-  logic [1:0][5:0] write_pointer;
-  logic [1:0][5:0] read_pointer;
+  logic [1:0][POINTER_WIDTH-1:0] write_pointer;
+  logic [1:0][POINTER_WIDTH-1:0] read_pointer;
   logic [1:0] bank_write;
   logic [1:0][59:0] bank_beat;
   logic [1:0][BANK_DEPTH-1:0][59:0] entry;
@@ -39,7 +41,7 @@
 
       clock_gate u_gate (
         .clk         (clk),
-        .enable      (bank_write[b] && write_pointer[b] == 6'(e)),
+        .enable      (bank_write[b] && write_pointer[b] == POINTER_WIDTH'(e)),
         .test_enable (scan_en),
         .gated_clk   (entry_clock)
       );
@@ -66,25 +68,25 @@
     end else begin
       for (int b = 0; b < 2; b++) begin
         if (bank_write[b]) begin
-          write_pointer[b] <= (write_pointer[b] == 6'(BANK_DEPTH - 1)) ? 6'd0 : write_pointer[b] + 6'd1;
+          write_pointer[b] <= (write_pointer[b] == POINTER_WIDTH'(BANK_DEPTH - 1)) ? '0 : write_pointer[b] + 1'b1;
         end
       end
       if (push_count == 2'd1) begin
         write_bank <= !write_bank;
       end
       if (pop) begin
-        read_pointer[read_bank] <= (read_pointer[read_bank] == 6'(BANK_DEPTH - 1)) ? 6'd0
-                                   : read_pointer[read_bank] + 6'd1;
+        read_pointer[read_bank] <= (read_pointer[read_bank] == POINTER_WIDTH'(BANK_DEPTH - 1)) ? '0
+                                   : read_pointer[read_bank] + 1'b1;
         read_bank <= !read_bank;
       end
-      used <= used + 7'(push_count) - 7'(pop);
+      used <= used + USED_WIDTH'(push_count) - USED_WIDTH'(pop);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (32'(used) + 32'(push_count) <= DEPTH + 32'(pop));
-      assert (!pop || used != 7'd0);
+      assert (!pop || used != '0);
     end
   end
 
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -1,6 +1,8 @@
 module output_packer
   import platypus_pal_pkg::*;
-(
+#(
+  parameter int LANES = 2
+) (
   input  logic clk,
   input  logic rst,
   input  logic scan_en,
@@ -31,6 +33,7 @@
   output logic recon_unit_written,
 
   output logic unit_free,
+  output logic unit_release,
 
   output logic index_valid,
   input  logic index_ready,
@@ -43,8 +46,16 @@
 );
 
   localparam int INDEX_BEATS = 103;
-  localparam int QUEUE_BEATS = 100;
-  localparam int INDEX_QUEUE_BEATS = 4;
+  // At four lanes the memories and the stream bound the unit interval, not the
+  // lanes: memories are released early, headers are paced and the queues are
+  // deeper, so that the refinement runs ahead of a unit whose escapes come late.
+  localparam bit EARLY_FREE = LANES == 4;
+  localparam int QUEUE_BEATS = EARLY_FREE ? 160 : 100;
+  localparam int USED_WIDTH = $clog2(QUEUE_BEATS + 1);
+  localparam int INDEX_QUEUE_BEATS = EARLY_FREE ? 48 : 4;
+  localparam int HEADER_SPACING = 272;
+  localparam int HEADER_DELAY = 96;
+  localparam int INDEX_POINTER_WIDTH = $clog2(INDEX_QUEUE_BEATS);
 
   typedef struct packed {
     logic [7:0] level_scale;
@@ -283,9 +294,9 @@
   end
 
   logic [INDEX_QUEUE_BEATS-1:0][59:0] index_queue;
-  logic [1:0] index_write;
-  logic [1:0] index_read;
-  logic [2:0] index_used;
+  logic [INDEX_POINTER_WIDTH-1:0] index_write;
+  logic [INDEX_POINTER_WIDTH-1:0] index_read;
+  logic [INDEX_POINTER_WIDTH:0] index_used;
   logic index_pop;
 
   always_ff @(posedge clk) begin
@@ -295,12 +306,12 @@
       index_used <= '0;
     end else begin
       if (index_push) begin
-        index_write <= index_write + 2'd1;
+        index_write <= (index_write == INDEX_POINTER_WIDTH'(INDEX_QUEUE_BEATS - 1)) ? '0 : index_write + 1'b1;
       end
       if (index_pop) begin
-        index_read <= index_read + 2'd1;
+        index_read <= (index_read == INDEX_POINTER_WIDTH'(INDEX_QUEUE_BEATS - 1)) ? '0 : index_read + 1'b1;
       end
-      index_used <= index_used + 3'(index_push) - 3'(index_pop);
+      index_used <= index_used + (INDEX_POINTER_WIDTH + 1)'(index_push) - (INDEX_POINTER_WIDTH + 1)'(index_pop);
     end
   end
 
@@ -322,7 +333,7 @@
   logic [1:0][59:0] escape_beat;
   logic escape_pop;
   logic [59:0] escape_head;
-  logic [6:0] escape_used;
+  logic [USED_WIDTH-1:0] escape_used;
 
   always_comb begin
     line = '0;
@@ -403,13 +414,14 @@
   logic index_more;
   logic escape_more;
   logic header_load;
+  logic header_spaced;
 
   assign port_load = !index_valid || index_ready;
   assign index_more = index_sent != 7'(INDEX_BEATS);
   assign escape_more = escape_sent != escape_total;
-  assign header_load = port_load && !stream_active && header_pending;
-  assign index_pop = port_load && stream_active && index_more && index_used != 3'd0;
-  assign escape_pop = port_load && stream_active && !index_pop && escape_more && escape_used != 7'd0;
+  assign header_load = port_load && !stream_active && header_pending && header_spaced;
+  assign index_pop = port_load && stream_active && index_more && index_used != '0;
+  assign escape_pop = port_load && stream_active && !index_pop && escape_more && escape_used != '0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -566,12 +578,102 @@
     end
   end
 
+  // A unit's index map and escape memory are released early once the queues
+  // hold every beat that its remaining words can push, since from then on its
+  // words are taken one a cycle whatever the outputs do. Its last read then
+  // comes at most 25 cycles after the release, and the next unit on its parity
+  // writes no earlier than 40 cycles after it, 38 cycles after its start.
+  localparam int TAIL_WORDS = 24;
+  localparam int TAIL_INDEX_BEATS = 12;
+
+  logic tail_commit;
+  logic tail_committed;
+
+  if (EARLY_FREE) begin : g_early_free
+    logic [8:0] words_taken;
+    logic [8:0] words_left;
+    logic [8:0] escape_beats_left;
+    logic [8:0] level_beats_left;
+
+    always_ff @(posedge clk) begin
+      if (rst || unit_start) begin
+        words_taken <= '0;
+      end else if (take) begin
+        words_taken <= words_taken + 9'd1;
+      end
+    end
+
+    // words not yet past the queue push, and at most two beats each plus the flush
+    assign words_left = 9'd259 - words_taken;
+    assign level_beats_left = ((9'(MAX_SENT_ESCAPES) + 9'd1 - escapes_taken) >> 1) + 9'd1;
+    assign escape_beats_left = (2 * words_left + 9'd1 < level_beats_left) ? 2 * words_left + 9'd1 : level_beats_left;
+
+    assign tail_commit = active && !tail_committed && words_taken >= 9'(256 - TAIL_WORDS)
+                         && index_used <= (INDEX_POINTER_WIDTH + 1)'(INDEX_QUEUE_BEATS - TAIL_INDEX_BEATS)
+                         && 9'(escape_used) + escape_beats_left <= 9'(QUEUE_BEATS);
+
+    always_ff @(posedge clk) begin
+      if (rst || unit_start) begin
+        tail_committed <= 1'b0;
+      end else if (tail_commit) begin
+        tail_committed <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        unit_release <= 1'b0;
+      end else begin
+        unit_release <= tail_commit || (word_valid && word_last && !tail_committed);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst) begin
+        assert (32'(index_used) + 32'(index_push) <= INDEX_QUEUE_BEATS + 32'(index_pop));
+      end
+    end
+
+    // header pacing
+    logic [8:0] since_header;
+    logic [6:0] since_start;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        since_start <= 7'(HEADER_DELAY);
+      end else if (unit_start) begin
+        since_start <= 7'd1;
+      end else if (since_start != 7'(HEADER_DELAY)) begin
+        since_start <= since_start + 7'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        since_header <= 9'(HEADER_SPACING);
+      end else if (header_load) begin
+        since_header <= 9'd1;
+      end else if (since_header != 9'(HEADER_SPACING)) begin
+        since_header <= since_header + 9'd1;
+      end
+    end
+
+    assign header_spaced = since_header == 9'(HEADER_SPACING) && since_start == 7'(HEADER_DELAY);
+  end else begin : g_late_free
+    assign tail_commit = 1'b0;
+    assign tail_committed = 1'b0;
+    assign unit_release = unit_free;
+    assign header_spaced = 1'b1;
+  end
+
   // accept a word only with room for all beats in flight
   always_ff @(posedge clk) begin
     if (rst) begin
       final_ready <= 1'b0;
     end else begin
-      final_ready <= escape_used <= 7'(QUEUE_BEATS - 10) && index_used <= 3'(INDEX_QUEUE_BEATS - 3)
+      final_ready <= (escape_used <= USED_WIDTH'(QUEUE_BEATS - 10)
+                      && index_used <= (INDEX_POINTER_WIDTH + 1)'(INDEX_QUEUE_BEATS - 3)
+                      || tail_commit || tail_committed)
                      && !summary_busy && !(take && final_last);
     end
   end
--- a/rtl/platypus_pal.sv
+++ b/rtl/platypus_pal.sv
@@ -124,6 +124,7 @@
   logic refined_parity;
   logic escape_parity;
   logic unit_free;
+  logic unit_release;
   logic refine_start_ready;
   logic refine_map_ce;
   logic [7:0] refine_map_addr;
@@ -281,6 +282,7 @@
     .refined_parity     (refined_parity),
     .escape_parity      (escape_parity),
     .unit_free          (unit_free),
+    .unit_release       (unit_release),
     .recon_unit_written (recon_unit_written),
     .write_set          (write_set),
     .hand_over          (hand_over),
@@ -417,7 +419,9 @@
     .rewrite_distortion (rewrite_distortion)
   );
 
-  output_packer u_packer (
+  output_packer #(
+    .LANES (LANES)
+  ) u_packer (
     .clk                (clk_fall),
     .rst                (rst),
     .scan_en            (scan_en),
@@ -443,6 +447,7 @@
     .recon_wdata        (packer_recon_wdata),
     .recon_unit_written (recon_unit_written),
     .unit_free          (unit_free),
+    .unit_release       (unit_release),
     .index_valid        (index_valid),
     .index_ready        (index_ready),
     .index_last         (index_last),
@@ -566,4 +571,23 @@
     assert (!(packer_recon_we && recon_read_ce && write_set == recon_read_set && packer_recon_bank == recon_read_bank));
   end
 
+  // no search write reaches the memories of a unit that is still read out
+  if (LANES == 4) begin : g_read_guard
+    logic [1:0] reading;
+
+    always_ff @(posedge clk_fall) begin
+      if (rst) begin
+        reading <= '0;
+      end else if (refine_go) begin
+        reading[escape_parity] <= 1'b1;
+      end else if (unit_free) begin
+        reading[escape_parity] <= 1'b0;
+      end
+    end
+
+    always_comb begin
+      assert (rst || !(map_we && reading[map_parity]));
+    end
+  end
+
 endmodule
--- a/rtl/tile_loader.sv
+++ b/rtl/tile_loader.sv
@@ -42,6 +42,7 @@
   output logic refined_parity,
   output logic escape_parity,
   input  logic unit_free,
+  input  logic unit_release,
 
   input  logic recon_unit_written,
   output logic write_set,
@@ -342,7 +343,7 @@
         map_busy[p] <= 1'b0;
       end else if (unit_start && unit_parity == 1'(p)) begin
         map_busy[p] <= 1'b1;
-      end else if (unit_free && escape_parity == 1'(p)) begin
+      end else if (unit_release && escape_parity == 1'(p)) begin
         map_busy[p] <= 1'b0;
       end
     end
