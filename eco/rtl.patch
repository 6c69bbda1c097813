--- a/rtl/vertexer.sv
+++ b/rtl/vertexer.sv
@@ -78,6 +78,7 @@
   logic [127:0] cfg_window;
   logic [239:0] cfg_eta_edges;
   logic [767:0] cfg_cos;
+  logic [7:0]   cfg_seed_min;
   logic         status_core_ready;
   logic         status_busy;
   logic [15:0]  status_record_count;
@@ -112,6 +113,7 @@
     .cfg_window          (cfg_window),
     .cfg_eta_edges       (cfg_eta_edges),
     .cfg_cos             (cfg_cos),
+    .cfg_seed_min        (cfg_seed_min),
     .status_core_ready   (status_core_ready),
     .status_busy         (status_busy),
     .status_record_count (status_record_count)
@@ -582,6 +584,7 @@
     .seeds       (seeds),
     .seed_sat    (seed_sat),
     .jet_sat     (form_jet_sat),
+    .seed_min    (cfg_seed_min),
     .record_free (record_free),
     .record_sent (record_sent),
     .rec_valid   (rec_valid),
--- a/rtl/vtx_axi_regs.sv
+++ b/rtl/vtx_axi_regs.sv
@@ -31,6 +31,7 @@
   output logic [127:0] cfg_window,
   output logic [239:0] cfg_eta_edges,
   output logic [767:0] cfg_cos,
+  output logic [7:0]   cfg_seed_min,
 
   input  logic         status_core_ready,
   input  logic         status_busy,
@@ -60,6 +61,7 @@
   localparam logic [9:0] CUT_CHI2_WORD = 10'h004;
   localparam logic [9:0] CUT_STUBS_WORD = 10'h005;
   localparam logic [9:0] CUT_PT_WORD = 10'h006;
+  localparam logic [9:0] SEED_MIN_WORD = 10'h009;
   localparam logic [9:0] WINDOW_WORD = 10'h010;
   localparam logic [9:0] ETA_EDGE_WORD = 10'h020;
   localparam logic [9:0] COS_WORD = 10'h040;
@@ -161,6 +163,7 @@
   assign write_allowed = write_word == CUT_CHI2_WORD
                        || write_word == CUT_STUBS_WORD
                        || write_word == CUT_PT_WORD
+                       || write_word == SEED_MIN_WORD
                        || write_word[9:4] == WINDOW_WORD[9:4]
                        || (write_word[9:4] == ETA_EDGE_WORD[9:4] && write_word[3:0] != 4'hf)
                        || write_word[9:6] == COS_WORD[9:6];
@@ -236,6 +239,7 @@
   logic [15:0] cut_chi2;
   logic [2:0]  cut_stubs;
   logic [15:0] cut_pt;
+  logic [7:0]  seed_min;
   logic [7:0]  window [16];
   logic [15:0] eta_edge [16];
   logic [11:0] cosine [64];
@@ -290,6 +294,19 @@
     assign cut_pt[8 * b +: 8] = entry;
   end
 
+  logic seed_min_clock;
+
+  vtx_clock_gate u_gate_seed_min (
+    .clk         (table_clock),
+    .enable      (axi_rst | (write_now & write_word == SEED_MIN_WORD & write_strobe[0])),
+    .test_enable (scan_en),
+    .gated_clk   (seed_min_clock)
+  );
+
+  always_ff @(posedge seed_min_clock) begin
+    seed_min <= axi_rst ? 8'd0 : write_data[7:0];
+  end
+
   for (genvar k = 0; k < 16; k++) begin : g_window
     logic       entry_clock;
     logic [7:0] entry;
@@ -377,6 +394,7 @@
   assign cfg_chi2_rz_max = cut_chi2[15:8];
   assign cfg_stub_min = cut_stubs;
   assign cfg_pt_min = cut_pt;
+  assign cfg_seed_min = seed_min;
 
   for (genvar k = 0; k < 16; k++) begin : g_cfg_window
     assign cfg_window[8 * k +: 8] = window[k];
@@ -418,6 +436,9 @@
     else if (read_word == CUT_PT_WORD) begin
       read_value = {16'd0, cut_pt};
     end
+    else if (read_word == SEED_MIN_WORD) begin
+      read_value = {24'd0, seed_min};
+    end
     else if (read_word[9:4] == WINDOW_WORD[9:4]) begin
       read_value = {24'd0, window[read_word[3:0]]};
     end
--- a/rtl/vtx_record.sv
+++ b/rtl/vtx_record.sv
@@ -14,6 +14,7 @@
   input  logic [199:0] seeds,
   input  logic         seed_sat,
   input  logic         jet_sat,
+  input  logic [7:0]   seed_min,
   output logic         record_free,
   output logic         record_sent,
 
@@ -60,6 +61,20 @@
     assign bank[copy] = bank_word;
   end
 
+  // Seed threshold
+  // The kept list is sorted by pT, so clearing its slots below the threshold
+  // gives the same seeds as refusing the candidates below it.
+  logic [199:0] seeds_kept;
+
+  for (genvar slot = 0; slot < 8; slot++) begin : g_seed_min
+    logic [15:0] seed_pt;
+    logic        seed_pass;
+
+    assign seed_pt = seeds[25 * slot + 9 +: 16];
+    assign seed_pass = (|seed_pt[15:8]) | (seed_pt[7:0] >= seed_min);
+    assign seeds_kept[25 * slot +: 25] = seeds[25 * slot +: 25] & {25{seed_pass}};
+  end
+
   // Record register
   logic [511:0] record;
   logic [15:0]  event_number;
@@ -86,7 +101,7 @@
     record[21] <= jet_sat | seed_sat;
     record[31:22] <= '0;
     record[311:32] <= form_bank[279:0];
-    record[511:312] <= seeds;
+    record[511:312] <= seeds_kept;
   end
 
   vtx_clock_gate u_gate_number (
