--- a/tb/rundu_vst_tb.sv
+++ b/tb/rundu_vst_tb.sv
@@ -404,6 +404,8 @@
   localparam int KIND_WRITE_16 = 5;
   localparam int KIND_PASS_SHORT = 6;
   localparam int KIND_PASS_LONG = 7;
+  localparam int KIND_READ_6 = 8;
+  localparam int KIND_WRITE_6 = 9;
 
   // Layouts
   int layout_depth[64];
@@ -412,6 +414,9 @@
   // Test sequences run from a class, so that the simulator compiles each step once
   class rvst_sequence;
 
+    // Share of random requests made as READ(6) or WRITE(6)
+    int six_byte_percent = 0;
+
     // Results
     function void fail(input string text);
       checks_failed++;
@@ -616,6 +621,13 @@
           request.cdb[0] = pass_codes[$urandom_range(5, 0)];
           for (int i = 1; i < 16; i++) request.cdb[i] = $urandom;
         end
+        KIND_READ_6, KIND_WRITE_6: begin
+          request.cdb[0] = kind == KIND_READ_6 ? 8'h08 : 8'h0A;
+          request.cdb[1] = {3'($urandom_range(7, 0)), lba[20:16]};
+          {request.cdb[2], request.cdb[3]} = lba[15:0];
+          request.cdb[4] = blocks[7:0];
+          for (int i = 5; i < 16; i++) request.cdb[i] = $urandom;
+        end
         default: begin
           request.cdb[0] = 8'h7F;
           request.cdb[7] = 8'h18;
@@ -662,14 +674,28 @@
       longint unsigned blocks;
       longint unsigned lba;
       kind = model.applied_sata[target] ? $urandom_range(5, 0) : $urandom_range(7, 0);
+      if (six_byte_percent != 0 && $urandom_range(99, 0) < six_byte_percent) begin
+        kind = $urandom_range(KIND_WRITE_6, KIND_READ_6);
+      end
       blocks = $urandom_range(256, 1);
       if ($urandom_range(15, 0) == 0) blocks = 65535;
       if (kind >= KIND_READ_12 && $urandom_range(31, 0) == 0) blocks = 65536;
       lba = {$urandom, $urandom} & (kind >= KIND_READ_16 ? 64'h0000_FFFF_FFFF_FFFF : 64'hFFFF_FFFF);
+
+      // Up to 256 blocks below 2^21, where a length byte of 0 is 256
+      if (kind >= KIND_READ_6) begin
+        blocks = $urandom_range(256, 1);
+        lba = lba & 64'h1F_FFFF;
+      end
       request = make_request(target, kind, blocks, lba);
       if (model.applied_sata[target]) begin
         request.lun = 0;
       end
+
+      // FUA set at random in the longer commands of the mix
+      if (six_byte_percent != 0 && kind <= KIND_WRITE_16) begin
+        request.cdb[1][3] = 1'($urandom_range(1, 0));
+      end
       return request;
     endfunction
 
@@ -844,6 +870,7 @@
       u_port_layer.delay_maximum = 48;
       u_port_layer.lookup_percent = 50;
       u_port_layer.sdb_batch_maximum = 4;
+      six_byte_percent = 30;
       foreach (per_target[t]) per_target[t] = 0;
       for (int i = 0; i < total; i++) begin
         int target = i < model.num_targets ? i : random_enabled_target();
@@ -928,6 +955,7 @@
 
       layout_mixed(16, 16);
       apply_layout("latency");
+      six_byte_percent = 30;
       u_port_layer.auto_respond = 1'b0;
       u_port_layer.lookup_percent = 100;
       u_port_layer.lookup_latency_check = 1'b1;
@@ -1056,6 +1084,160 @@
       foreach (batch[i]) wait_completed(batch[i], where);
     endtask
 
+    // The FIS of a 6-byte command against the bytes written out by hand: LBA bits 7:0, 15:8 and 23:16, and the
+    // sector count's two bytes
+    function void check_six_byte_fis(rvst_request request, input byte unsigned expected[5], input string where);
+      byte_queue fis = request.command.frame_received;
+      byte unsigned command_code = request.cdb[0] == 8'h0A ? 8'h61 : 8'h60;
+      byte unsigned seen[5];
+      if (fis.size() != 32) begin
+        fail($sformatf("%s: request id 0x%0h gave %0d FIS bytes, expected 32", where, request.request_id, fis.size()));
+        return;
+      end
+      seen = '{fis[4], fis[5], fis[6], fis[3], fis[11]};
+      if (fis[0] != 8'h27 || fis[1] != 8'h80 || fis[2] != command_code) begin
+        fail($sformatf("%s: CDB %02h gave FIS bytes 0-2 %02h %02h %02h, expected 27 80 %02h", where, request.cdb[0],
+                       fis[0], fis[1], fis[2], command_code));
+      end
+      if (seen != expected) begin
+        fail($sformatf("%s: CDB %02h %02h %02h %02h %02h gave LBA %02h %02h %02h and count %02h %02h, expected \
+%02h %02h %02h and %02h %02h", where, request.cdb[0], request.cdb[1], request.cdb[2], request.cdb[3],
+                       request.cdb[4], seen[0], seen[1], seen[2], seen[3], seen[4], expected[0], expected[1],
+                       expected[2], expected[3], expected[4]));
+      end
+      if (fis[7] != 8'h40) begin
+        fail($sformatf("%s: CDB byte 1 %02h gave Device %02h, expected 40 (FUA 0, bit 6 set)", where, request.cdb[1],
+                       fis[7]));
+      end
+      for (int i = 8; i < 32; i++) begin
+        if (i != 11 && i != 12 && fis[i] != 8'h00) begin
+          fail($sformatf("%s: FIS byte %0d is %02h, expected 00", where, i, fis[i]));
+        end
+      end
+    endfunction
+
+    // READ(6) and WRITE(6): decoded for SATA targets, with the LBA in byte 1 bits 4:0 and bytes 2 and 3 and a length
+    // byte of 0 for 256 blocks, and passed through unchanged to SAS targets
+    task six_byte_commands(input int first_sata, input int second_sata, input int sas_target, input string where);
+      rvst_request batch[$];
+      rvst_request request;
+      byte unsigned expected[$][5];
+      byte_queue frame;
+
+      // CDB bytes 1 to 4, then the FIS bytes that they must give
+      byte unsigned cdb_fields[9][4] = '{
+        '{8'h00, 8'h00, 8'h00, 8'h01},
+        '{8'h1F, 8'hFF, 8'hFF, 8'hFF},
+        '{8'h08, 8'h00, 8'h00, 8'h00},
+        '{8'hE0, 8'h00, 8'h00, 8'h01},
+        '{8'hFF, 8'hFF, 8'hFF, 8'h00},
+        '{8'hA9, 8'h5A, 8'hC3, 8'h80},
+        '{8'h48, 8'h01, 8'h02, 8'hFF},
+        '{8'h17, 8'hF7, 8'h00, 8'h00},
+        '{8'hE8, 8'h00, 8'h00, 8'h00}
+      };
+      byte unsigned fis_fields[9][5] = '{
+        '{8'h00, 8'h00, 8'h00, 8'h01, 8'h00},
+        '{8'hFF, 8'hFF, 8'h1F, 8'hFF, 8'h00},
+        '{8'h00, 8'h00, 8'h08, 8'h00, 8'h01},
+        '{8'h00, 8'h00, 8'h00, 8'h01, 8'h00},
+        '{8'hFF, 8'hFF, 8'h1F, 8'h00, 8'h01},
+        '{8'hC3, 8'h5A, 8'h09, 8'h80, 8'h00},
+        '{8'h02, 8'h01, 8'h08, 8'hFF, 8'h00},
+        '{8'h00, 8'hF7, 8'h17, 8'h00, 8'h01},
+        '{8'h00, 8'h00, 8'h08, 8'h00, 8'h01}
+      };
+
+      // Every case as READ(6) and as WRITE(6), on two SATA targets
+      for (int i = 0; i < 18; i++) begin
+        request = make_request(i % 2 == 0 ? first_sata : second_sata, i < 9 ? KIND_READ_6 : KIND_WRITE_6, 0, 0);
+        request.lun = 0;
+        for (int k = 0; k < 4; k++) request.cdb[1 + k] = cdb_fields[i % 9][k];
+        batch.push_back(request);
+        expected.push_back(fis_fields[i % 9]);
+      end
+      foreach (batch[i]) queue_request(batch[i]);
+      foreach (batch[i]) wait_frame(batch[i], where);
+      foreach (batch[i]) begin
+        if (batch[i].command.immediate || !batch[i].command.frame_seen) begin
+          fail($sformatf("%s: CDB %02h with length byte %02h was answered at once, expected a FIS", where,
+                         batch[i].cdb[0], batch[i].cdb[4]));
+        end else begin
+          check_six_byte_fis(batch[i], expected[i], where);
+          answer_good(batch[i].command);
+        end
+      end
+      foreach (batch[i]) wait_completed(batch[i], where);
+      batch.delete();
+
+      // A logical unit other than 0 is answered first, also for a length byte of 0
+      for (int i = 0; i < 4; i++) begin
+        request = make_request(second_sata, i % 2 == 0 ? KIND_READ_6 : KIND_WRITE_6, i < 2 ? 0 : 8, 16'h1234);
+        request.lun = i < 2 ? 1 : 16'h0200;
+        batch.push_back(request);
+        queue_request(request);
+      end
+      foreach (batch[i]) wait_completed(batch[i], where);
+      foreach (batch[i]) begin
+        if (!batch[i].command.immediate || batch[i].command.completion.size() < 45 ||
+            batch[i].command.completion[32 + 12] != 8'h25) begin
+          fail($sformatf("%s: CDB %02h to logical unit %0d not answered with 25h/00h", where, batch[i].cdb[0],
+                         batch[i].lun));
+        end
+      end
+      batch.delete();
+
+      // Byte 1 bit 3 stays FUA in the longer commands
+      for (int kind = KIND_READ_10; kind <= KIND_WRITE_16; kind++) begin
+        request = make_request(kind % 2 == 0 ? first_sata : second_sata, kind, 8, 64'h8_0000);
+        request.lun = 0;
+        request.cdb[1] = request.cdb[1] | 8'h08;
+        batch.push_back(request);
+        queue_request(request);
+      end
+      foreach (batch[i]) wait_frame(batch[i], where);
+      foreach (batch[i]) begin
+        frame = batch[i].command.frame_received;
+        if (!batch[i].command.frame_seen || frame.size() != 32) begin
+          fail($sformatf("%s: CDB %02h with FUA set did not leave as a FIS", where, batch[i].cdb[0]));
+          continue;
+        end
+        if (frame[7] != 8'hC0 || frame[6] != 8'h08) begin
+          fail($sformatf("%s: CDB %02h with FUA and LBA bit 19 set gave Device %02h and LBA 23:16 %02h, expected C0 \
+and 08", where, batch[i].cdb[0], frame[7], frame[6]));
+        end
+        answer_good(batch[i].command);
+      end
+      foreach (batch[i]) wait_completed(batch[i], where);
+      batch.delete();
+
+      // SAS targets take the 6-byte CDB as received, with the bytes behind it
+      for (int i = 0; i < 6; i++) begin
+        request = make_request(sas_target, i % 2 == 0 ? KIND_READ_6 : KIND_WRITE_6, i == 0 ? 0 : i * 51, i * 99999);
+        if (i >= 2) request.cdb[1] = cdb_fields[i][0];
+        if (i == 5) request.cdb[4] = 8'h00;
+        batch.push_back(request);
+        queue_request(request);
+      end
+      foreach (batch[i]) wait_frame(batch[i], where);
+      foreach (batch[i]) begin
+        frame = batch[i].command.frame_received;
+        if (batch[i].command.immediate || !batch[i].command.frame_seen || frame.size() != 64 || frame[0] != 8'h06) begin
+          fail($sformatf("%s: CDB %02h to SAS target %0d did not leave as an SSP COMMAND frame", where,
+                         batch[i].cdb[0], sas_target));
+          continue;
+        end
+        for (int k = 0; k < 16; k++) begin
+          if (frame[36 + k] != batch[i].cdb[k]) begin
+            fail($sformatf("%s: CDB byte %0d of a 6-byte command to SAS target %0d left as %02h, received as %02h",
+                           where, k, sas_target, frame[36 + k], batch[i].cdb[k]));
+          end
+        end
+        answer_good(batch[i].command);
+      end
+      foreach (batch[i]) wait_completed(batch[i], where);
+    endtask
+
     // Set Device Bits FISes naming many NCQ tags
     task test_sdb();
       rvst_request full[$];
@@ -1897,7 +2079,8 @@
       int drops_before;
       int tag;
       int offer_delay;
-      byte unsigned unsupported[10] = '{8'h00, 8'h12, 8'h08, 8'h0A, 8'h35, 8'h1A, 8'hA0, 8'h9E, 8'h7F, 8'h2F};
+      byte unsigned unsupported[16] = '{8'h00, 8'h12, 8'h09, 8'h0B, 8'h35, 8'h1A, 8'hA0, 8'h9E, 8'h7F, 8'h2F, 8'h02,
+                                        8'h0C, 8'h0E, 8'h18, 8'h48, 8'h4A};
 
       layout_clear();
       for (int t = 0; t < model.num_targets; t++) begin
@@ -2135,6 +2318,9 @@
       foreach (batch[i]) wait_completed(batch[i], "errors immediate");
       batch.delete();
 
+      // 6-byte commands to SATA and SAS targets
+      six_byte_commands(1, 7, 0, "errors six-byte");
+
       // Largest transfers and LBAs that still have an FPDMA form
       request = make_request(1, KIND_READ_12, 65536, 64'hFFFF_FFFF);
       request.lun = 0;
--- a/tb/rvst_model.sv
+++ b/tb/rvst_model.sv
@@ -221,6 +221,7 @@
     bit sata;
     bit immediate;
     byte_queue frame;
+    byte_queue frame_received;
     int global_tag;
     int ncq_tag;
     bit frame_seen;
@@ -480,9 +481,13 @@
                             command.request.cdb[13]};
           for (int i = 2; i < 10; i++) command.lba = (command.lba << 8) | command.request.cdb[i];
         end
+        8'h08, 8'h0A: begin
+          command.blocks = command.request.cdb[4] == 0 ? 256 : command.request.cdb[4];
+          command.lba = {command.request.cdb[1][4:0], command.request.cdb[2], command.request.cdb[3]};
+        end
         default: command.is_read_write = 1'b0;
       endcase
-      command.is_write = opcode == 8'h2A || opcode == 8'hAA || opcode == 8'h8A;
+      command.is_write = opcode == 8'h0A || opcode == 8'h2A || opcode == 8'hAA || opcode == 8'h8A;
     endfunction
 
     function int sas_task_attribute(input int virtio_attribute);
@@ -520,7 +525,10 @@
       byte_queue fis;
       longint unsigned lba = command.lba;
       int unsigned count = command.blocks == 65536 ? 0 : command.blocks;
-      bit fua = command.request.cdb[1][3];
+      bit six_byte = command.request.cdb[0] == 8'h08 || command.request.cdb[0] == 8'h0A;
+
+      // Byte 1 bit 3 of a 6-byte CDB is LBA bit 19, and those commands have no FUA
+      bit fua = six_byte ? 1'b0 : command.request.cdb[1][3];
 
       pad_to(fis, 32);
       fis[0] = 8'h27;
@@ -693,6 +701,7 @@
       end
 
       command.global_tag = tag;
+      command.frame_received = frame;
       command.frame_seen = 1'b1;
       command.frame_cycle = cycle;
       outstanding[tag] = command;
