--- a/rtl/vertexer.sv
+++ b/rtl/vertexer.sv
@@ -124,6 +124,8 @@
   logic        lane_enable_l1;
   logic        last_permit_l0;
   logic        last_permit_l1;
+  logic        assoc_ready_l0;
+  logic        assoc_ready_l1;
   logic        lead_permit_l0;
   logic        lead_permit_l1;
   logic        port_ready_l0;
@@ -161,6 +163,7 @@
   logic [31:0] cand_vtx_bins;
   logic        cand_hist_sat;
   logic        assoc_done;
+  logic        assoc_pace_aged;
   logic        jet_idle_l0;
   logic        jet_idle_l1;
   logic [1:0]  jet_sat_l0;
@@ -215,6 +218,7 @@
     .cfg_eta_edges     (cfg_eta_edges),
     .lane_enable       (lane_enable_l0),
     .last_permit       (last_permit_l0),
+    .assoc_ready       (assoc_ready_l0),
     .lead_permit       (lead_permit_l0),
     .port_ready        (port_ready_l0),
     .beat_taken        (beat_taken_l0),
@@ -247,6 +251,7 @@
     .cfg_eta_edges     (cfg_eta_edges),
     .lane_enable       (lane_enable_l1),
     .last_permit       (last_permit_l1),
+    .assoc_ready       (assoc_ready_l1),
     .lead_permit       (lead_permit_l1),
     .port_ready        (port_ready_l1),
     .beat_taken        (beat_taken_l1),
@@ -410,6 +415,7 @@
     .jf_eta_l1    (jf_eta_l1),
     .jf_weight_l1 (jf_weight_l1),
     .done         (assoc_done),
+    .pace_aged    (assoc_pace_aged),
     .vtx_slots    (vtx_slots),
     .sum_sat      (sum_sat)
   );
@@ -509,9 +515,11 @@
     .lane_enable_l0      (lane_enable_l0),
     .lane_enable_l1      (lane_enable_l1),
     .last_permit_l0      (last_permit_l0),
+    .assoc_ready_l0      (assoc_ready_l0),
     .lead_permit_l0      (lead_permit_l0),
     .port_ready_l0       (port_ready_l0),
     .last_permit_l1      (last_permit_l1),
+    .assoc_ready_l1      (assoc_ready_l1),
     .lead_permit_l1      (lead_permit_l1),
     .port_ready_l1       (port_ready_l1),
     .beat_taken_l0       (beat_taken_l0),
@@ -547,6 +555,7 @@
     .cand_vtx_bins       (cand_vtx_bins),
     .cand_hist_sat       (cand_hist_sat),
     .assoc_done          (assoc_done),
+    .assoc_pace_aged     (assoc_pace_aged),
     .jet_idle_l0         (jet_idle_l0),
     .jet_idle_l1         (jet_idle_l1),
     .jet_sat_l0          (jet_sat_l0),
--- a/rtl/vtx_assoc.sv
+++ b/rtl/vtx_assoc.sv
@@ -29,6 +29,7 @@
   output logic [8:0]   jf_weight_l1,
 
   output logic         done,
+  output logic         pace_aged,
   output logic [279:0] vtx_slots,
   output logic         sum_sat
 );
@@ -108,6 +109,14 @@
     end
   end
 
+  // Age for the admission
+  // The controller holds a last beat of the next event until the
+  // association has ended or paced AGE_PAIRS pairs, so this marks the cycle
+  // that paces pair AGE_PAIRS.
+  localparam int AGE_PAIRS = 168;
+
+  assign pace_aged = pacing & (read_addr == 8'(AGE_PAIRS - 1));
+
   // count the pipeline depth behind the last pair
   always_comb begin
     tail_next = '0;
--- a/rtl/vtx_event_ctrl.sv
+++ b/rtl/vtx_event_ctrl.sv
@@ -8,6 +8,8 @@
   output logic        lane_enable_l1,
   output logic        last_permit_l0,
   output logic        last_permit_l1,
+  output logic        assoc_ready_l0,
+  output logic        assoc_ready_l1,
   output logic        lead_permit_l0,
   output logic        lead_permit_l1,
   input  logic        port_ready_l0,
@@ -49,6 +51,7 @@
   output logic [31:0] cand_vtx_bins,
   output logic        cand_hist_sat,
   input  logic        assoc_done,
+  input  logic        assoc_pace_aged,
 
   input  logic        jet_idle_l0,
   input  logic        jet_idle_l1,
@@ -534,6 +537,31 @@
     end
   end
 
+  // Age of the latest association
+  // The association paces one pair a cycle, so its flag for pair 168 comes
+  // 168 cycles after the start decision. Reset leaves the age flag set.
+  logic assoc_aged;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      assoc_aged <= 1'b1;
+    end
+    else begin
+      assoc_aged <= ~assoc_go & (assoc_aged | assoc_pace_aged);
+    end
+  end
+
+  // Admission after the association of the event before
+  // A last beat also waits until the association of the event before has
+  // ended or has paced 168 pairs, so that the one of its own event starts in
+  // time. After a stall of the record port that association starts late,
+  // waiting for its record bank.
+  logic assoc_ahead_done;
+
+  assign assoc_ahead_done = (assoc_done_count == port_count) | ((assoc_count == port_count) & assoc_aged);
+  assign assoc_ready_l0 = assoc_ahead_done;
+  assign assoc_ready_l1 = assoc_ahead_done;
+
   vtx_clock_gate u_gate_candidate (
     .clk         (unit_clock),
     .enable      (assoc_go),
@@ -643,6 +671,7 @@
   logic        sent_enable;
   logic        busy_next;
   logic        busy_last;
+  (* keep *) logic busy_released;
   logic        status_enable;
 
   // A beat that a lane takes after its own last belongs to the next event.
@@ -685,8 +714,6 @@
   assign unit_enable = ready_enable | admission_enable | lead_enable | in_enable | peak_enable | peak_done
                      | assoc_enable | search_enable | form_enable | sent_enable | status_enable;
 
-  // The register file samples on every second edge, so busy falls only
-  // after two idle cycles and never shows a one-cycle gap.
   always_ff @(posedge ready_clock) begin
     if (rst) begin
       status_core_ready <= 1'b0;
@@ -698,7 +725,11 @@
 
   logic status_clock;
 
-  // clock the busy flags only when one of them changes
+  // The register file samples on every second edge, so busy falls only
+  // after two idle cycles. A beat taken in the second of them holds it,
+  // because busy_next sees that beat only two edges later. The released
+  // next state stays a net of its own, so that the hold comes after it.
+  assign busy_released = ~rst & (busy_next | busy_last);
   assign status_enable = rst | (busy_next ^ busy_last) | (busy_last ^ status_busy);
 
   vtx_clock_gate u_gate_status (
@@ -714,7 +745,7 @@
       busy_last <= 1'b0;
     end
     else begin
-      status_busy <= busy_next | busy_last;
+      status_busy <= busy_released | (status_busy & (beat_taken_l0 | beat_taken_l1));
       busy_last <= busy_next;
     end
   end
--- a/rtl/vtx_lane_in.sv
+++ b/rtl/vtx_lane_in.sv
@@ -20,6 +20,7 @@
 
   input  logic         lane_enable,
   input  logic         last_permit,
+  input  logic         assoc_ready,
   input  logic         lead_permit,
   output logic         port_ready,
   output logic         beat_taken,
@@ -216,6 +217,33 @@
 
   // Ready for the next cycle
   logic near_limit;
+  logic last_admitted;
+  logic last_refused;
+  logic ready_kept;
+  logic ready_held;
+
+  // The released next state, reset included, stays a net of its own, so
+  // that the repairs below come after it.
+  (* keep *) logic ready_released;
+
+  // The permission stays a net of its own as well, so that the repairs
+  // take it as released and do not build it again from its terms.
+  (* keep *) logic permit_released;
+
+  assign permit_released = last_permit;
+
+  // A last beat needs the association of the event before to be under way
+  // long enough, besides the admission.
+  assign last_admitted = permit_released & assoc_ready;
+  assign ready_held = near_limit & ~assoc_ready;
+  assign ready_released = ~rst & ready_next;
+
+  // The lead permission counts the beat now offered as taken. A last beat
+  // that the last-beat permission refuses is not taken, and a lane whose
+  // ready is 1 is at most 7 ahead, so ready stays up for that beat where
+  // the skid buffer and the beat count allow it.
+  assign last_refused = ready_q & lane_valid & lane_last & ~last_ok_q;
+  assign ready_kept = last_refused & lane_enable & (skid_count_next == 2'd0) & ~(near_limit & ~last_admitted);
 
   // Ready assumes that the beat now offered is taken, and the 256th beat
   // of a lane needs the same permission as a last beat.
@@ -242,8 +270,8 @@
       last_ok_d <= 1'b0;
     end
     else begin
-      ready_q <= ready_next;
-      last_ok_q <= last_permit;
+      ready_q <= (ready_released & ~ready_held) | ready_kept;
+      last_ok_q <= last_admitted;
       ready_d <= ready_q;
       last_ok_d <= last_ok_q;
     end
