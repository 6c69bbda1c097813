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
@@ -215,6 +217,7 @@
     .cfg_eta_edges     (cfg_eta_edges),
     .lane_enable       (lane_enable_l0),
     .last_permit       (last_permit_l0),
+    .assoc_ready       (assoc_ready_l0),
     .lead_permit       (lead_permit_l0),
     .port_ready        (port_ready_l0),
     .beat_taken        (beat_taken_l0),
@@ -247,6 +250,7 @@
     .cfg_eta_edges     (cfg_eta_edges),
     .lane_enable       (lane_enable_l1),
     .last_permit       (last_permit_l1),
+    .assoc_ready       (assoc_ready_l1),
     .lead_permit       (lead_permit_l1),
     .port_ready        (port_ready_l1),
     .beat_taken        (beat_taken_l1),
@@ -509,9 +513,11 @@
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
@@ -534,6 +536,59 @@
     end
   end
 
+  // Age of the latest association
+  // It counts on every edge after a start up to ASSOC_AGE, so its gate sits
+  // on clk, as the gap's does. Reset leaves it full.
+  localparam int ASSOC_AGE = 168;
+
+  logic [7:0] assoc_age;
+  logic       assoc_age_full;
+  logic       assoc_age_clock;
+
+  assign assoc_age_full = assoc_age == 8'(ASSOC_AGE);
+
+  vtx_clock_gate u_gate_assoc_age (
+    .clk         (clk),
+    .enable      (rst | assoc_go | ~assoc_age_full),
+    .test_enable (scan_en),
+    .gated_clk   (assoc_age_clock)
+  );
+
+  always_ff @(posedge assoc_age_clock) begin
+    if (rst) begin
+      assoc_age <= 8'(ASSOC_AGE);
+    end
+    else if (assoc_go) begin
+      assoc_age <= '0;
+    end
+    else begin
+      assoc_age <= assoc_age + 8'd1;
+    end
+  end
+
+  // Admission after the association of the event before
+  // A last beat also waits until the association of the event before has
+  // ended or has run for ASSOC_AGE cycles, so that the one of its own event
+  // starts in time. After a stall of the record port that association
+  // starts late, waiting for its record bank. Each lane takes a copy of the
+  // flag with its permission. The flag is a cycle old, which only delays a
+  // permission, apart from the cycle after an event's end, where the gap
+  // refuses it anyway.
+  logic assoc_ahead_done;
+
+  assign assoc_ahead_done = (assoc_done_count == port_count) | ((assoc_count == port_count) & assoc_age_full);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      assoc_ready_l0 <= 1'b1;
+      assoc_ready_l1 <= 1'b1;
+    end
+    else begin
+      assoc_ready_l0 <= assoc_ahead_done;
+      assoc_ready_l1 <= assoc_ahead_done;
+    end
+  end
+
   vtx_clock_gate u_gate_candidate (
     .clk         (unit_clock),
     .enable      (assoc_go),
@@ -643,6 +698,7 @@
   logic        sent_enable;
   logic        busy_next;
   logic        busy_last;
+  (* keep *) logic busy_released;
   logic        status_enable;
 
   // A beat that a lane takes after its own last belongs to the next event.
@@ -685,8 +741,6 @@
   assign unit_enable = ready_enable | admission_enable | lead_enable | in_enable | peak_enable | peak_done
                      | assoc_enable | search_enable | form_enable | sent_enable | status_enable;
 
-  // The register file samples on every second edge, so busy falls only
-  // after two idle cycles and never shows a one-cycle gap.
   always_ff @(posedge ready_clock) begin
     if (rst) begin
       status_core_ready <= 1'b0;
@@ -698,7 +752,11 @@
 
   logic status_clock;
 
-  // clock the busy flags only when one of them changes
+  // The register file samples on every second edge, so busy falls only
+  // after two idle cycles. A beat taken in the second of them holds it,
+  // because busy_next sees that beat only two edges later. The released
+  // next state stays a net of its own, so that the hold comes after it.
+  assign busy_released = ~rst & (busy_next | busy_last);
   assign status_enable = rst | (busy_next ^ busy_last) | (busy_last ^ status_busy);
 
   vtx_clock_gate u_gate_status (
@@ -714,7 +772,7 @@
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
@@ -216,6 +217,27 @@
 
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
+  // A last beat needs the association of the event before to be under way
+  // long enough, besides the admission.
+  assign last_admitted = last_permit & assoc_ready;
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
@@ -242,8 +264,8 @@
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
