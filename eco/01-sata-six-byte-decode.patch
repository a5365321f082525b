--- a/rtl/rvst_req_decoder.sv
+++ b/rtl/rvst_req_decoder.sv
@@ -105,12 +105,14 @@
 
   // CDB fields
   logic [7:0]   opcode;
+  logic         opcode_six;
   logic         opcode_ten;
   logic         opcode_twelve;
   logic         opcode_sixteen;
   logic [31:0]  transfer_length;
   logic [47:0]  lba;
   logic         lba_high;
+  logic         force_unit_access;
   logic         lun_nonzero;
   logic         enabled_select;
   logic         sata_select;
@@ -254,6 +256,7 @@
 
   // SATA CDB decode
   assign opcode = cdb[7:0];
+  assign opcode_six = opcode == 8'h08 || opcode == 8'h0A;
   assign opcode_ten = opcode == 8'h28 || opcode == 8'h2A;
   assign opcode_twelve = opcode == 8'hA8 || opcode == 8'hAA;
   assign opcode_sixteen = opcode == 8'h88 || opcode == 8'h8A;
@@ -268,6 +271,11 @@
       transfer_length = {cdb[55:48], cdb[63:56], cdb[71:64], cdb[79:72]};
       lba = {16'd0, cdb[23:16], cdb[31:24], cdb[39:32], cdb[47:40]};
       lba_high = 1'b0;
+    end else if (opcode_six) begin
+      // A 6-byte length of 0 asks for 256 blocks, so it never takes the zero-length answer
+      transfer_length = {23'd0, cdb[39:32] == 8'd0, cdb[39:32]};
+      lba = {27'd0, cdb[12:8], cdb[23:16], cdb[31:24]};
+      lba_high = 1'b0;
     end else begin
       transfer_length = {16'd0, cdb[63:56], cdb[71:64]};
       lba = {16'd0, cdb[23:16], cdb[31:24], cdb[39:32], cdb[47:40]};
@@ -288,7 +296,7 @@
     end else if (lun_nonzero) begin
       decide_check = 1'b1;
       decide_asc = ASC_LUN_NOT_SUPPORTED;
-    end else if (!(opcode_ten || opcode_twelve || opcode_sixteen)) begin
+    end else if (!(opcode_six || opcode_ten || opcode_twelve || opcode_sixteen)) begin
       decide_check = 1'b1;
       decide_asc = ASC_INVALID_OPCODE;
     end else if (transfer_length != 32'd0) begin
@@ -328,12 +336,15 @@
     end
   end
 
+  // Byte 1 bit 3 is FUA in the longer commands and an LBA bit in the 6-byte ones
+  assign force_unit_access = cdb[11] & ~opcode_six;
+
   // FIS bytes 0 to 15 as the SATA body, the builder adds the NCQ tag
   always_comb begin
     if (sata) begin
       command_body = {128'd0,
                       24'd0, 8'd0, transfer_length[15:8], lba[47:24],
-                      cdb[11], 1'b1, 6'd0, lba[23:0], transfer_length[7:0],
+                      force_unit_access, 1'b1, 6'd0, lba[23:0], transfer_length[7:0],
                       7'b0110000, opcode[1], 8'h80, 8'h27};
     end else begin
       command_body = cdb;
