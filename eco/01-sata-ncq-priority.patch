--- a/rtl/rvst_frame_builder.sv
+++ b/rtl/rvst_frame_builder.sv
@@ -72,6 +72,7 @@
   logic         beat_push;
   logic         beat_last;
   logic [127:0] beat_data;
+  logic [1:0]   active_priority;
 
   // Last beat on its way to the pins
   logic         offer_pending;
@@ -164,6 +165,9 @@
     active_body <= pending_body;
   end
 
+  // NCQ priority, Count bits 15:14 of the FIS: high for HEAD OF QUEUE, normal otherwise
+  assign active_priority = (active_attribute[2:0] == 3'b001) ? 2'b10 : 2'b00;
+
   // Beats of the frame or FIS
   always_comb begin
     beat_data = 128'd0;
@@ -171,7 +175,7 @@
     if (active_sata) begin
       beat_last = active_beat == 3'd1;
       if (active_beat == 3'd0) begin
-        beat_data = {active_body[127:104], active_ncq_tag, active_body[98:0]};
+        beat_data = {active_body[127:112], active_priority, active_body[109:104], active_ncq_tag, active_body[98:0]};
       end
     end else begin
       beat_last = active_long ? (active_beat == 3'd4) : (active_beat == 3'd3);
