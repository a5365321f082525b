--- a/tb/rundu_vst_tb.sv
+++ b/tb/rundu_vst_tb.sv
@@ -417,6 +417,11 @@
     // Share of random requests made as READ(6) or WRITE(6)
     int six_byte_percent = 0;
 
+    // Every Nth random SATA request made HEAD, on top of the random attributes
+    int head_every = 0;
+    int sata_random_requests = 0;
+    int head_forced = 0;
+
     // Results
     function void fail(input string text);
       checks_failed++;
@@ -690,6 +695,11 @@
       request = make_request(target, kind, blocks, lba);
       if (model.applied_sata[target]) begin
         request.lun = 0;
+        if (head_every != 0 && sata_random_requests % head_every == 0) begin
+          request.task_attribute = 2;
+          head_forced++;
+        end
+        sata_random_requests++;
       end
 
       // FUA set at random in the longer commands of the mix
@@ -871,6 +881,7 @@
       u_port_layer.lookup_percent = 50;
       u_port_layer.sdb_batch_maximum = 4;
       six_byte_percent = 30;
+      head_every = 5;
       foreach (per_target[t]) per_target[t] = 0;
       for (int i = 0; i < total; i++) begin
         int target = i < model.num_targets ? i : random_enabled_target();
@@ -895,6 +906,14 @@
       for (int t = 0; t < model.num_targets; t++) begin
         if (per_target[t] == 0) fail($sformatf("target %0d had no traffic", t));
       end
+
+      // HEAD requests among the others on the SATA targets
+      $display("workload: %0d FISes with PRIO 10b among %0d SATA requests, %0d of them made HEAD", model.priority_frames,
+               sata_random_requests, head_forced);
+      if (head_forced < 100 || model.priority_frames < head_forced) begin
+        fail($sformatf("only %0d FISes with PRIO 10b, at least %0d HEAD requests were sent", model.priority_frames,
+                       head_forced < 100 ? 100 : head_forced));
+      end
       check_counters("workload");
       check_target_states(1'b1, "workload");
       completion_minimum = total;
@@ -956,6 +975,7 @@
       layout_mixed(16, 16);
       apply_layout("latency");
       six_byte_percent = 30;
+      head_every = 3;
       u_port_layer.auto_respond = 1'b0;
       u_port_layer.lookup_percent = 100;
       u_port_layer.lookup_latency_check = 1'b1;
@@ -1109,13 +1129,98 @@
         fail($sformatf("%s: CDB byte 1 %02h gave Device %02h, expected 40 (FUA 0, bit 6 set)", where, request.cdb[1],
                        fis[7]));
       end
+      if (fis[13] != (request.task_attribute == 2 ? 8'h80 : 8'h00)) begin
+        fail($sformatf("%s: task attribute %0d gave Count 15:8 %02h", where, request.task_attribute, fis[13]));
+      end
       for (int i = 8; i < 32; i++) begin
-        if (i != 11 && i != 12 && fis[i] != 8'h00) begin
+        if (i != 11 && i != 12 && i != 13 && fis[i] != 8'h00) begin
           fail($sformatf("%s: FIS byte %0d is %02h, expected 00", where, i, fis[i]));
         end
       end
     endfunction
 
+    // Count 15:8 of the FIS for each task attribute and several prio bytes: 80h for HEAD (2) and 00h for SIMPLE,
+    // ORDERED, ACA and values above 3. The same requests to SAS targets must keep byte 33 of the COMMAND frame.
+    task priority_field(input int first_sata, input int second_sata, input int first_sas, input int second_sas,
+                        input string where);
+      rvst_request batch[$];
+      rvst_request request;
+      byte_queue frame;
+      int attributes[8] = '{0, 1, 2, 3, 4, 6, 8'h82, 8'hFE};
+      byte unsigned priorities[6] = '{8'h00, 8'h01, 8'h0A, 8'h0F, 8'h80, 8'hF5};
+      int sata_kinds[8] = '{KIND_READ_10, KIND_WRITE_10, KIND_READ_12, KIND_WRITE_12, KIND_READ_16, KIND_WRITE_16,
+                            KIND_READ_6, KIND_WRITE_6};
+      int sas_kinds[8] = '{KIND_READ_10, KIND_WRITE_10, KIND_READ_16, KIND_WRITE_16, KIND_PASS_SHORT, KIND_PASS_LONG,
+                           KIND_READ_6, KIND_WRITE_6};
+
+      // TASK ATTRIBUTE of each virtio value, written out
+      byte unsigned sas_codes[8] = '{8'h00, 8'h02, 8'h01, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00};
+      byte unsigned expected;
+      byte unsigned prio;
+      int attribute;
+      int kind;
+      int sas;
+
+      // One batch for each prio byte, with the attributes in a rotated order, to SATA and then to SAS targets
+      for (int round = 0; round < 12; round++) begin
+        prio = priorities[round % 6];
+        sas = round >= 6;
+        for (int slot = 0; slot < 8; slot++) begin
+          attribute = (slot + round) % 8;
+          kind = sas ? sas_kinds[(attribute + round) % 8] : sata_kinds[(attribute + round) % 8];
+          if (sas) begin
+            request = make_request(slot % 2 == 0 ? first_sas : second_sas, kind, 8 + slot, 64'h1_2345 * (slot + 1));
+          end else begin
+            request = make_request(slot % 2 == 0 ? first_sata : second_sata, kind, 8 + slot, 64'h1_2345 * (slot + 1));
+            request.lun = 0;
+          end
+          request.task_attribute = attributes[attribute];
+          request.command_priority = prio;
+          batch.push_back(request);
+          queue_request(request);
+        end
+        foreach (batch[i]) wait_frame(batch[i], where);
+        foreach (batch[i]) begin
+          frame = batch[i].command.frame_received;
+          attribute = batch[i].task_attribute;
+          if (batch[i].command.immediate || !batch[i].command.frame_seen) begin
+            fail($sformatf("%s: CDB %02h with task attribute %0d got no frame", where, batch[i].cdb[0], attribute));
+            continue;
+          end
+          if (!sas) begin
+            expected = attribute == 2 ? 8'h80 : 8'h00;
+            if (frame.size() != 32 || frame[0] != 8'h27) begin
+              fail($sformatf("%s: CDB %02h to SATA target %0d did not leave as a FIS", where, batch[i].cdb[0],
+                             batch[i].target));
+            end else if (frame[13] != expected || frame[12][2:0] != 3'b000 || frame[14] != 8'h00) begin
+              fail($sformatf("%s: CDB %02h with task attribute %0d and prio %02h gave FIS bytes 12-14 %02h %02h %02h, \
+expected Count 15:8 %02h", where, batch[i].cdb[0], attribute, prio, frame[12], frame[13], frame[14], expected));
+            end
+          end else begin
+            expected = {1'b0, prio[3:0], 3'(attribute < 4 ? sas_codes[attribute] : 0)};
+            if (frame.size() < 64 || frame[0] != 8'h06) begin
+              fail($sformatf("%s: CDB %02h to SAS target %0d did not leave as an SSP COMMAND frame", where,
+                             batch[i].cdb[0], batch[i].target));
+              continue;
+            end
+            if (frame[33] != expected || frame[32] != 8'h00 || frame[34] != 8'h00) begin
+              fail($sformatf("%s: task attribute %0d and prio %02h gave SSP bytes 32-34 %02h %02h %02h, expected \
+00 %02h 00", where, attribute, prio, frame[32], frame[33], frame[34], expected));
+            end
+            for (int k = 8; k < 16; k++) begin
+              if (frame[k] != 8'h00) begin
+                fail($sformatf("%s: task attribute %0d gave SSP byte %0d %02h, expected 00", where, attribute, k,
+                               frame[k]));
+              end
+            end
+          end
+          answer_good(batch[i].command);
+        end
+        foreach (batch[i]) wait_completed(batch[i], where);
+        batch.delete();
+      end
+    endtask
+
     // READ(6) and WRITE(6): decoded for SATA targets, with the LBA in byte 1 bits 4:0 and bytes 2 and 3 and a length
     // byte of 0 for 256 blocks, and passed through unchanged to SAS targets
     task six_byte_commands(input int first_sata, input int second_sata, input int sas_target, input string where);
@@ -2321,6 +2426,9 @@
       // 6-byte commands to SATA and SAS targets
       six_byte_commands(1, 7, 0, "errors six-byte");
 
+      // NCQ priority from the task attribute
+      priority_field(1, 7, 0, 3, "errors priority");
+
       // Largest transfers and LBAs that still have an FPDMA form
       request = make_request(1, KIND_READ_12, 65536, 64'hFFFF_FFFF);
       request.lun = 0;
--- a/tb/rvst_model.sv
+++ b/tb/rvst_model.sv
@@ -299,6 +299,7 @@
     int immediates_seen;
     int drops_expected;
     int lookups_checked;
+    int priority_frames;
 
     function new();
       num_targets = 32;
@@ -316,6 +317,7 @@
       immediates_seen = 0;
       drops_expected = 0;
       lookups_checked = 0;
+      priority_frames = 0;
     endfunction
 
     function void clear_layout();
@@ -521,6 +523,11 @@
       return frame;
     endfunction
 
+    // Count 15:8, PRIO 10b for HEAD alone
+    function byte unsigned sata_priority(input int virtio_attribute);
+      return virtio_attribute[7:0] == 8'd2 ? 8'h80 : 8'h00;
+    endfunction
+
     function byte_queue sata_fis(rvst_command command);
       byte_queue fis;
       longint unsigned lba = command.lba;
@@ -543,6 +550,7 @@
       fis[9] = lba[39:32];
       fis[10] = lba[47:40];
       fis[11] = count[15:8];
+      fis[13] = sata_priority(command.request.task_attribute);
       return fis;
     endfunction
 
@@ -690,6 +698,7 @@
         end
         command.ncq_tag = ncq;
         expected_frame[12] = ncq << 3;
+        if (expected_frame[13] == 8'h80) priority_frames++;
         if (ncq < 32) ncq_owner[target][ncq] = command;
       end else begin
         put_be(expected_frame, 16, 2, tag);
