--- a/rtl/suriname_tm.sv
+++ b/rtl/suriname_tm.sv
@@ -78,8 +78,13 @@
   logic [9:0]           enq_cell;
   logic [9:0]           enq_kept;
   logic [9:0]           enq_fresh;
+  logic                 enq_kept_parity;
+  logic                 enq_fresh_parity;
+  logic                 enq_parity_a;
+  logic                 enq_parity_b;
   logic [3:0][9:0]      fresh_cell;
   logic [3:0]           fresh_ok;
+  logic [3:0]           fresh_parity;
   logic                 alloc_en;
   logic [1:0]           alloc_bank;
   logic                 sel_wr_en;
@@ -117,6 +122,7 @@
 
   logic [3:0][575:0]    bank_word;
   logic [3:0][31:0]     bank_link;
+  logic [3:0]           link_parity_error;
 
   logic                 acc_start;
   logic                 acc_write;
@@ -271,9 +277,14 @@
     .enq_cell           (enq_cell),
     .enq_kept           (enq_kept),
     .enq_fresh          (enq_fresh),
+    .enq_kept_parity    (enq_kept_parity),
+    .enq_fresh_parity   (enq_fresh_parity),
+    .enq_parity_a       (enq_parity_a),
+    .enq_parity_b       (enq_parity_b),
     .read_hit           (read_hit),
     .fresh_cell         (fresh_cell),
     .fresh_ok           (fresh_ok),
+    .fresh_parity       (fresh_parity),
     .alloc_en           (alloc_en),
     .alloc_bank         (alloc_bank),
     .sel_wr_en          (sel_wr_en),
@@ -292,41 +303,46 @@
   tm_descriptors #(
     .NUM_CLIENTS (NUM_CLIENTS)
   ) u_descriptors (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .scan_en        (scan_en),
-    .deq_client     (deq_client),
-    .deq_request    (deq_request),
-    .deq_count      (deq_count),
-    .deq_head       (deq_head),
-    .claim_hits     (claim_hits),
-    .enq_client     (e2_client),
-    .enq_tail       (enq_tail),
-    .enq_a          (enq_a),
-    .enq_b          (enq_b),
-    .enq_en         (enq_en),
-    .enq_empty      (enq_empty),
-    .enq_cell       (enq_cell),
-    .enq_kept       (enq_kept),
-    .enq_fresh      (enq_fresh),
-    .wb_en          (wb_en),
-    .wb_client      (wb_client),
-    .wb_head        (wb_head),
-    .rd_client      (rd_client),
-    .count_rd_value (count_rd_value)
+    .clk              (clk),
+    .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
+    .deq_client       (deq_client),
+    .deq_request      (deq_request),
+    .deq_count        (deq_count),
+    .deq_head         (deq_head),
+    .claim_hits       (claim_hits),
+    .enq_client       (e2_client),
+    .enq_tail         (enq_tail),
+    .enq_a            (enq_a),
+    .enq_b            (enq_b),
+    .enq_en           (enq_en),
+    .enq_empty        (enq_empty),
+    .enq_cell         (enq_cell),
+    .enq_kept         (enq_kept),
+    .enq_fresh        (enq_fresh),
+    .enq_kept_parity  (enq_kept_parity),
+    .enq_fresh_parity (enq_fresh_parity),
+    .enq_parity_a     (enq_parity_a),
+    .enq_parity_b     (enq_parity_b),
+    .wb_en            (wb_en),
+    .wb_client        (wb_client),
+    .wb_head          (wb_head),
+    .rd_client        (rd_client),
+    .count_rd_value   (count_rd_value)
   );
 
   tm_free_map #(
     .NUM_CLIENTS (NUM_CLIENTS)
   ) u_free_map (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .alloc_en   (alloc_en),
-    .alloc_bank (alloc_bank),
-    .free_en    (free_en),
-    .free_cell  (free_cell),
-    .fresh_cell (fresh_cell),
-    .fresh_ok   (fresh_ok)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .alloc_en     (alloc_en),
+    .alloc_bank   (alloc_bank),
+    .free_en      (free_en),
+    .free_cell    (free_cell),
+    .fresh_cell   (fresh_cell),
+    .fresh_ok     (fresh_ok),
+    .fresh_parity (fresh_parity)
   );
 
   // east: slot requests in, cells out
@@ -387,63 +403,67 @@
 
   // cell storage
   tm_bank u_bank0 (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .scan_en  (scan_en),
-    .rd_hit   (read_hit[0]),
-    .rd_row   (read_row),
-    .wr_hit   (wr_hit[0]),
-    .wr_row   (wr_row[0]),
-    .wr_word  (wr_word),
-    .wr_link  (wr_link[0]),
-    .word_q   (bank_word[0]),
-    .link_q   (bank_link[0]),
-    .link_raw (link_raw[0])
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_hit     (read_hit[0]),
+    .rd_row     (read_row),
+    .wr_hit     (wr_hit[0]),
+    .wr_row     (wr_row[0]),
+    .wr_word    (wr_word),
+    .wr_link    (wr_link[0]),
+    .word_q     (bank_word[0]),
+    .link_q     (bank_link[0]),
+    .link_raw   (link_raw[0]),
+    .link_error (link_parity_error[0])
   );
 
   tm_bank u_bank1 (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .scan_en  (scan_en),
-    .rd_hit   (read_hit[1]),
-    .rd_row   (read_row),
-    .wr_hit   (wr_hit[1]),
-    .wr_row   (wr_row[1]),
-    .wr_word  (wr_word),
-    .wr_link  (wr_link[1]),
-    .word_q   (bank_word[1]),
-    .link_q   (bank_link[1]),
-    .link_raw (link_raw[1])
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_hit     (read_hit[1]),
+    .rd_row     (read_row),
+    .wr_hit     (wr_hit[1]),
+    .wr_row     (wr_row[1]),
+    .wr_word    (wr_word),
+    .wr_link    (wr_link[1]),
+    .word_q     (bank_word[1]),
+    .link_q     (bank_link[1]),
+    .link_raw   (link_raw[1]),
+    .link_error (link_parity_error[1])
   );
 
   tm_bank u_bank2 (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .scan_en  (scan_en),
-    .rd_hit   (read_hit[2]),
-    .rd_row   (read_row),
-    .wr_hit   (wr_hit[2]),
-    .wr_row   (wr_row[2]),
-    .wr_word  (wr_word),
-    .wr_link  (wr_link[2]),
-    .word_q   (bank_word[2]),
-    .link_q   (bank_link[2]),
-    .link_raw (link_raw[2])
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_hit     (read_hit[2]),
+    .rd_row     (read_row),
+    .wr_hit     (wr_hit[2]),
+    .wr_row     (wr_row[2]),
+    .wr_word    (wr_word),
+    .wr_link    (wr_link[2]),
+    .word_q     (bank_word[2]),
+    .link_q     (bank_link[2]),
+    .link_raw   (link_raw[2]),
+    .link_error (link_parity_error[2])
   );
 
   tm_bank u_bank3 (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .scan_en  (scan_en),
-    .rd_hit   (read_hit[3]),
-    .rd_row   (read_row),
-    .wr_hit   (wr_hit[3]),
-    .wr_row   (wr_row[3]),
-    .wr_word  (wr_word),
-    .wr_link  (wr_link[3]),
-    .word_q   (bank_word[3]),
-    .link_q   (bank_link[3]),
-    .link_raw (link_raw[3])
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_hit     (read_hit[3]),
+    .rd_row     (read_row),
+    .wr_hit     (wr_hit[3]),
+    .wr_row     (wr_row[3]),
+    .wr_word    (wr_word),
+    .wr_link    (wr_link[3]),
+    .word_q     (bank_word[3]),
+    .link_q     (bank_link[3]),
+    .link_raw   (link_raw[3]),
+    .link_error (link_parity_error[3])
   );
 
   tm_egress u_egress (
@@ -507,6 +527,7 @@
     .ev_bad_slot          (lk_bad_slot),
     .ev_ecc_corrected     (ecc_corrected),
     .ev_ecc_uncorrectable (ecc_uncorrectable),
+    .ev_link_parity       (link_parity_error),
     .inj_armed            (inj_armed),
     .inj_double           (inj_double),
     .inj_lane             (inj_lane),
--- a/rtl/tm_bank.sv
+++ b/rtl/tm_bank.sv
@@ -13,7 +13,8 @@
 
   output logic [575:0] word_q,
   output logic [31:0]  link_q,
-  output logic [31:0]  link_raw
+  output logic [31:0]  link_raw,
+  output logic         link_error
 );
 
   logic         macro_ce;
@@ -21,6 +22,7 @@
   logic [575:0] word_raw;
   logic         read_q;
   logic         capture_clk;
+  logic         check_q;
 
   // macro controls; a read and a write never meet in one bank
   assign macro_ce = rd_hit | wr_hit;
@@ -137,4 +139,15 @@
     link_q <= link_raw;
   end
 
+  // link parity, odd over the captured word
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      check_q <= 1'b0;
+      link_error <= 1'b0;
+    end else begin
+      check_q <= read_q;
+      link_error <= check_q && !(^link_q);
+    end
+  end
+
 endmodule
--- a/rtl/tm_descriptors.sv
+++ b/rtl/tm_descriptors.sv
@@ -20,6 +20,11 @@
   input  logic [9:0]  enq_cell,
   input  logic [9:0]  enq_kept,
   input  logic [9:0]  enq_fresh,
+  input  logic        enq_kept_parity,
+  input  logic        enq_fresh_parity,
+
+  output logic        enq_parity_a,
+  output logic        enq_parity_b,
 
   input  logic        wb_en,
   input  logic [6:0]  wb_client,
@@ -34,6 +39,8 @@
   logic [9:0]  tail  [NUM_CLIENTS];
   logic [9:0]  pair_a [NUM_CLIENTS];
   logic [9:0]  pair_b [NUM_CLIENTS];
+  logic        parity_a [NUM_CLIENTS];
+  logic        parity_b [NUM_CLIENTS];
 
   logic [NUM_CLIENTS-1:0] empty_after_claim;
   logic [10:0] enq_count;
@@ -51,6 +58,8 @@
     enq_b = '0;
     count_rd_value = '0;
     enq_empty = 1'b0;
+    enq_parity_a = 1'b0;
+    enq_parity_b = 1'b0;
     for (int c = 0; c < NUM_CLIENTS; c++) begin
       deq_count = deq_count | (count[c] & {11{deq_client == 7'(c)}});
       deq_head = deq_head | (head[c] & {10{deq_client == 7'(c)}});
@@ -60,6 +69,8 @@
       enq_b = enq_b | (pair_b[c] & {10{enq_client == 7'(c)}});
       count_rd_value = count_rd_value | (count[c] & {11{rd_client == 7'(c)}});
       enq_empty = enq_empty | (empty_after_claim[c] && enq_client == 7'(c));
+      enq_parity_a = enq_parity_a | (parity_a[c] && enq_client == 7'(c));
+      enq_parity_b = enq_parity_b | (parity_b[c] && enq_client == 7'(c));
     end
   end
 
@@ -82,6 +93,8 @@
     logic [9:0]  tail_q;
     logic [9:0]  pair_a_q;
     logic [9:0]  pair_b_q;
+    logic        parity_a_q;
+    logic        parity_b_q;
 
     // claims and the empty test from the client's own count, off the 80-way read
     assign count_zero = count_q == 11'd0;
@@ -137,10 +150,14 @@
       if (!rst_n) begin
         pair_a_q <= {2'(c % 4), 8'(c / 4)};
         pair_b_q <= {2'((c + 2) % 4), 8'(128 + c / 4)};
+        parity_a_q <= ^{2'(c % 4), 8'(c / 4)};
+        parity_b_q <= ^{2'((c + 2) % 4), 8'(128 + c / 4)};
       end else begin
         tail_q <= enq_cell;
         pair_a_q <= enq_kept;
         pair_b_q <= enq_fresh;
+        parity_a_q <= enq_kept_parity;
+        parity_b_q <= enq_fresh_parity;
       end
     end
 
@@ -149,6 +166,8 @@
     assign tail[c] = tail_q;
     assign pair_a[c] = pair_a_q;
     assign pair_b[c] = pair_b_q;
+    assign parity_a[c] = parity_a_q;
+    assign parity_b[c] = parity_b_q;
   end
 
 endmodule
--- a/rtl/tm_enqueue.sv
+++ b/rtl/tm_enqueue.sv
@@ -22,11 +22,17 @@
   output logic [9:0]      enq_cell,
   output logic [9:0]      enq_kept,
   output logic [9:0]      enq_fresh,
+  output logic            enq_kept_parity,
+  output logic            enq_fresh_parity,
+
+  input  logic            enq_parity_a,
+  input  logic            enq_parity_b,
 
   input  logic [3:0]      read_hit,
 
   input  logic [3:0][9:0] fresh_cell,
   input  logic [3:0]      fresh_ok,
+  input  logic [3:0]      fresh_parity,
   output logic            alloc_en,
   output logic [1:0]      alloc_bank,
 
@@ -56,6 +62,12 @@
   logic [9:0]  fresh_keep_a;
   logic [9:0]  fresh_keep_b;
   logic        fresh_everywhere;
+  logic        flag_parity;
+  // kept, so that synthesis forms the early terms ahead of the choice by bank, which then takes them
+  // like the fresh cell's bits, and the candidate's parity follows in one XOR
+  (* keep *) logic [3:0] fresh_term;
+  logic        parity_into_a;
+  logic        parity_into_b;
   logic [31:0] link_into_a;
   logic [31:0] link_into_b;
   logic        a_blocked;
@@ -97,9 +109,22 @@
   assign enq_en = e2_valid && fresh_everywhere;
   assign no_buffer = e2_valid && !fresh_everywhere;
 
+  // bit 31: for every bank the other candidate can be in, the packet fields' and that bank's fresh cell's
+  // terms, chosen like the fresh cell; the candidate's own parity comes with the pair from the 80-way read
+  assign flag_parity = ^{e2_empty, e2_eop, e2_sop};
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      fresh_term[k] = !(flag_parity ^ fresh_parity[k]);
+    end
+  end
+
+  assign parity_into_a = enq_parity_b ^ fresh_term[bank_b];
+  assign parity_into_b = enq_parity_a ^ fresh_term[bank_a];
+
   // written into A, the successor pair is (B, fresh outside B), and the other way round
-  assign link_into_a = {4'b0000, e2_empty, e2_eop, e2_sop, fresh_keep_b, enq_b};
-  assign link_into_b = {4'b0000, e2_empty, e2_eop, e2_sop, fresh_keep_a, enq_a};
+  assign link_into_a = {parity_into_a, 3'b000, e2_empty, e2_eop, e2_sop, fresh_keep_b, enq_b};
+  assign link_into_b = {parity_into_b, 3'b000, e2_empty, e2_eop, e2_sop, fresh_keep_a, enq_a};
 
   always_comb begin
     for (int b = 0; b < 4; b++) begin
@@ -125,6 +150,8 @@
   assign enq_cell = a_blocked ? enq_b : enq_a;
   assign enq_kept = a_blocked ? enq_a : enq_b;
   assign enq_fresh = a_blocked ? fresh_keep_a : fresh_keep_b;
+  assign enq_kept_parity = a_blocked ? enq_parity_a : enq_parity_b;
+  assign enq_fresh_parity = a_blocked ? fresh_parity[bank_a] : fresh_parity[bank_b];
   assign alloc_en = enq_en;
   assign alloc_bank = enq_fresh[9:8];
 
--- a/rtl/tm_free_map.sv
+++ b/rtl/tm_free_map.sv
@@ -11,7 +11,8 @@
   input  logic [9:0]      free_cell,
 
   output logic [3:0][9:0] fresh_cell,
-  output logic [3:0]      fresh_ok
+  output logic [3:0]      fresh_ok,
+  output logic [3:0]      fresh_parity
 );
 
   // rows 0 to 127 hold candidate A of the reset pairs, rows 128 and up candidate B
@@ -78,6 +79,7 @@
 
   logic [3:0][3:0]   beats;
   logic [3:0][1:0]   fresh_bank;
+  logic [3:0]        ready_parity;
 
   // lowest free row of each map, as a one-hot word and as a row number
   always_comb begin
@@ -139,6 +141,13 @@
     end
   end
 
+  // parity of each bank's ready cell, taken from the flops so that it settles with the fresh bank
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      ready_parity[b] = ^{2'(b), ready_row[b]};
+    end
+  end
+
   // fresh bank for each kept bank, ready before the late candidate choice
   always_comb begin
     for (int k = 0; k < 4; k++) begin
@@ -157,6 +166,7 @@
       end
       fresh_ok[k] = ready_valid[fresh_bank[k]];
       fresh_cell[k] = {fresh_bank[k], ready_row[fresh_bank[k]]};
+      fresh_parity[k] = ready_parity[fresh_bank[k]];
     end
   end
 
--- a/rtl/tm_regs.sv
+++ b/rtl/tm_regs.sv
@@ -34,6 +34,7 @@
   input  logic        ev_bad_slot,
   input  logic [3:0]  ev_ecc_corrected,
   input  logic [3:0]  ev_ecc_uncorrectable,
+  input  logic [3:0]  ev_link_parity,
   output logic        inj_armed,
   output logic        inj_double,
   output logic [2:0]  inj_lane,
@@ -50,7 +51,7 @@
   logic        access_write;
   logic [2:0]  access_group;
   logic [4:0]  access_index;
-  logic [6:0]  access_wdata;
+  logic [7:0]  access_wdata;
   logic        quota_wr_high;
   logic [9:0]  quota_sum;
   logic [10:0] sum_after;
@@ -61,7 +62,7 @@
   logic        inject_write;
   logic [COUNTERS-1:0] events;
   logic [15:0] counts [COUNTERS];
-  logic [3:0]  status;
+  logic [7:0]  status;
   logic [31:0] read_value;
 
   // cycle k: access from the bridge
@@ -77,7 +78,7 @@
       access_write <= reg_write;
       access_group <= group;
       access_index <= reg_addr[6:2];
-      access_wdata <= reg_wdata[6:0];
+      access_wdata <= reg_wdata[7:0];
     end
   end
 
@@ -125,7 +126,7 @@
           read_value[15:0] = counts[access_index[3:0]];
         end
         case (access_index)
-          5'd16: read_value[3:0] = status;
+          5'd16: read_value[7:0] = status;
           5'd17: read_value[6:0] = {inj_lane, 2'b00, inj_double, inj_armed};
           5'd18: begin
             read_value[7:0] = 8'(NUM_CLIENTS);
@@ -186,9 +187,9 @@
     if (!rst_n) begin
       status <= '0;
     end else if (status_write) begin
-      status <= (status & ~access_wdata[3:0]) | ev_ecc_uncorrectable;
+      status <= (status & ~access_wdata) | {ev_link_parity, ev_ecc_uncorrectable};
     end else begin
-      status <= status | ev_ecc_uncorrectable;
+      status <= status | {ev_link_parity, ev_ecc_uncorrectable};
     end
   end
 
