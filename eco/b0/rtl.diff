--- a/rtl/ntm_probe.sv
+++ b/rtl/ntm_probe.sv
@@ -135,6 +135,7 @@
   logic                     trace_enable;
   logic                     cnt_record;
   logic                     orphan_trace;
+  logic                     crc_enable;
   logic                     flush;
   logic                     hist_clear;
   logic                     clear_counters;
@@ -178,6 +179,7 @@
     .trace_enable      (trace_enable),
     .cnt_record        (cnt_record),
     .orphan_trace      (orphan_trace),
+    .crc_enable        (crc_enable),
     .flush             (flush),
     .hist_clear        (hist_clear),
     .clear_counters    (clear_counters),
@@ -363,6 +365,20 @@
     .lat_count      (lat_count)
   );
 
+  // RESPONSE CRC
+  logic        rec_rsp_crc_valid;
+  logic [15:0] rec_rsp_crc;
+
+  ntm_response_crc u_crc (
+    .clk            (noc_clk),
+    .rsp_data       (rsp_data),
+    .crc_enable     (crc_enable),
+    .result_tracked (result_tracked),
+    .result_write   (result_write),
+    .rec_crc_valid  (rec_rsp_crc_valid),
+    .rec_crc        (rec_rsp_crc)
+  );
+
   // FLIT COUNTER
   logic        rsp_written;
   logic        req_written;
@@ -413,7 +429,8 @@
 
   // TRACE ENCODER
   logic         rsp_record_valid;
-  logic [159:0] rsp_record;
+  logic [175:0] rsp_record;
+  logic         rsp_record_crc;
   logic         req_record_valid;
   logic [207:0] req_record;
   logic         cnt_record_valid;
@@ -443,12 +460,15 @@
     .rsp_latency            (rec_rsp_latency),
     .rsp_payload_valid      (rec_rsp_payload_valid),
     .rsp_payload            (rec_rsp_payload),
+    .rsp_crc_valid          (rec_rsp_crc_valid),
+    .rsp_crc                (rec_rsp_crc),
     .cnt_valid              (cnt_valid & ~freeze),
     .cnt_sequence           (cnt_sequence),
     .cnt_requests           (cnt_requests),
     .cnt_responses          (cnt_responses),
     .rsp_record_valid       (rsp_record_valid),
     .rsp_record             (rsp_record),
+    .rsp_record_crc         (rsp_record_crc),
     .req_record_valid       (req_record_valid),
     .req_record             (req_record),
     .cnt_record_valid       (cnt_record_valid),
@@ -475,6 +495,7 @@
     .rst_n                  (packer_reset_n),
     .rsp_record_valid       (rsp_record_valid),
     .rsp_record             (rsp_record),
+    .rsp_record_crc         (rsp_record_crc),
     .req_record_valid       (req_record_valid),
     .req_record             (req_record),
     .cnt_record_valid       (cnt_record_valid),
--- a/rtl/ntm_probe_regs.sv
+++ b/rtl/ntm_probe_regs.sv
@@ -19,6 +19,7 @@
   output logic                     trace_enable,
   output logic                     cnt_record,
   output logic                     orphan_trace,
+  output logic                     crc_enable,
   output logic                     flush,            // pulses, the cycle after the write
   output logic                     hist_clear,
   output logic                     clear_counters,   // pulses, in the cycle of the write
@@ -113,6 +114,7 @@
       trace_enable <= 1'b0;
       cnt_record   <= 1'b0;
       orphan_trace <= 1'b0;
+      crc_enable   <= 1'b0;
       flush        <= 1'b0;
       hist_clear   <= 1'b0;
       hist_index   <= 7'd0;
@@ -122,6 +124,7 @@
         trace_enable <= write_value[1];
         cnt_record   <= write_value[2];
         orphan_trace <= write_value[3];
+        crc_enable   <= write_value[4];
       end
       flush      <= ctrl_write & write_value[8];
       hist_clear <= ctrl_write & write_value[9] & ~count_enable;
@@ -213,7 +216,7 @@
 
     // ID, control, status, interval, totals
     read_source['h000] = ID_VALUE;
-    read_source['h001] = {28'd0, orphan_trace, cnt_record, trace_enable, count_enable};
+    read_source['h001] = {27'd0, crc_enable, orphan_trace, cnt_record, trace_enable, count_enable};
     read_source['h002] = {24'd0, drain_count, buffer_filling, hist_busy, frozen};
     read_source['h003] = interval_length;
     read_source['h004] = interval_sequence;
--- a/rtl/ntm_trace_encoder.sv
+++ b/rtl/ntm_trace_encoder.sv
@@ -20,6 +20,8 @@
   input  logic [23:0]  rsp_latency,
   input  logic         rsp_payload_valid,
   input  logic [63:0]  rsp_payload,
+  input  logic         rsp_crc_valid,
+  input  logic [15:0]  rsp_crc,
 
   // INTERVAL RECORD
   input  logic         cnt_valid,
@@ -29,7 +31,8 @@
 
   // TO THE PACKER
   output logic         rsp_record_valid,
-  output logic [159:0] rsp_record,             // RSP_FULL with its payload
+  output logic [175:0] rsp_record,             // RSP_FULL, then the CRC and the payload
+  output logic         rsp_record_crc,         // the record carries a CRC
   output logic         req_record_valid,
   output logic [207:0] req_record,             // REQ_FULL with its payload
   output logic         cnt_record_valid,
@@ -92,8 +95,10 @@
     end
   end
 
+  // The packer moves the payload down over the CRC field when the record takes no CRC.
   always_ff @(posedge clk) begin
     rsp_record <= {rsp_payload_valid ? rsp_payload : 64'd0,
+                   rsp_crc,
                    latency_field,
                    rsp_hdr,
                    timestamp,
@@ -101,6 +106,7 @@
                    rsp_window,
                    rsp_payload_valid,
                    TYPE_RSP_FULL};
+    rsp_record_crc <= rsp_crc_valid;
     req_record <= {req_payload_valid ? req_payload : 64'd0,
                    8'd0,
                    req_hdr,
--- a/rtl/ntm_trace_packer.sv
+++ b/rtl/ntm_trace_packer.sv
@@ -5,7 +5,8 @@
 
   // FROM THE ENCODER
   input  logic         rsp_record_valid,
-  input  logic [159:0] rsp_record,
+  input  logic [175:0] rsp_record,
+  input  logic         rsp_record_crc,
   input  logic         req_record_valid,
   input  logic [207:0] req_record,
   input  logic         cnt_record_valid,
@@ -44,6 +45,8 @@
   localparam logic [3:0] TYPE_REQ_DELTA = 4'd2;
   localparam logic [3:0] TYPE_RSP_DELTA = 4'd4;
   localparam logic [3:0] TYPE_MARK      = 4'd6;
+  localparam logic [3:0] TYPE_RSP_FULL_CRC  = 4'd7;
+  localparam logic [3:0] TYPE_RSP_DELTA_CRC = 4'd8;
   localparam logic [7:0] FULL_WORDS     = 8'd254;
 
   function automatic logic fits_room(input logic [5:0] record_end, input logic slot_free);
@@ -136,6 +139,7 @@
   logic       timestamp_ready;
   logic       address_ready;
   logic       rsp_delta;
+  logic       rsp_crc;
   logic [3:0] rsp_size;
   logic [5:0] rsp_end;
   logic       rsp_fits;
@@ -148,12 +152,22 @@
   assign address_ready = address_valid & ~opening;
 
   assign rsp_delta = timestamp_ready & timestamp_delta_fits12;
+
+  // A full RSP record with payload and CRC (176 bits) and a full REQ record with payload (208 bits) exceed
+  // the 383 bits of room in one cycle, so such an RSP record leaves its CRC out. The REQ record is full
+  // then when the address reference can not serve it, because the RSP record is its timestamp reference.
+  assign rsp_crc = rsp_record_crc & (rsp_delta | ~rsp_record[4] | ~req_record_valid | ~req_record[4]
+                                     | (address_ready & address_delta_fits));
   always_comb begin
-    case ({rsp_delta, rsp_record[4]})
-      2'b00:   rsp_size = 4'd6;
-      2'b01:   rsp_size = 4'd10;
-      2'b10:   rsp_size = 4'd4;
-      default: rsp_size = 4'd8;
+    case ({rsp_delta, rsp_record[4], rsp_crc})
+      3'b000:  rsp_size = 4'd6;
+      3'b001:  rsp_size = 4'd7;
+      3'b010:  rsp_size = 4'd10;
+      3'b011:  rsp_size = 4'd11;
+      3'b100:  rsp_size = 4'd4;
+      3'b101:  rsp_size = 4'd5;
+      3'b110:  rsp_size = 4'd8;
+      default: rsp_size = 4'd9;
     endcase
   end
   assign rsp_end = {2'd0, held_now} + {2'd0, rsp_size};
@@ -338,6 +352,7 @@
 
   logic         decided_rsp_write;
   logic         decided_rsp_delta;
+  logic         decided_rsp_crc;
   logic [3:0]   decided_rsp_offset;
   logic         decided_req_write;
   logic         decided_req_delta;
@@ -354,7 +369,7 @@
   logic         decided_close_buffer;
   logic [7:0]   decided_close_flits;
   logic         decided_close_zero_word;
-  logic [159:0] decided_rsp_record;
+  logic [175:0] decided_rsp_record;
   logic [207:0] decided_req_record;
   logic         decided_mark;
   logic [31:0]  decided_mark_base;
@@ -394,6 +409,7 @@
 
   always_ff @(posedge clk) begin
     decided_rsp_delta <= rsp_delta;
+    decided_rsp_crc <= rsp_crc;
     decided_rsp_offset <= held_now;
     decided_req_delta <= req_delta;
     decided_req_offset <= req_offset;
@@ -426,12 +442,25 @@
   // halfwords not yet written, low first, and zero above them. A close writes its low word at once and
   // keeps the rest in the tail for the next word slot, while the accumulator starts on the new buffer.
 
+  logic [175:0] rsp_full_crc_record;
+  logic [159:0] rsp_full_record;
+  logic [143:0] rsp_delta_crc_record;
   logic [127:0] rsp_delta_record;
   logic [143:0] req_delta_record;
-  logic [159:0] rsp_chosen;
+  logic [175:0] rsp_chosen;
   logic [207:0] req_chosen;
 
-  assign rsp_delta_record = {decided_rsp_record[159:96],
+  // RSP FORMS
+  // The CRC sits between the fixed part and the payload.
+  assign rsp_full_crc_record = {decided_rsp_record[175:4], TYPE_RSP_FULL_CRC};
+  assign rsp_full_record = {decided_rsp_record[175:112], decided_rsp_record[95:0]};
+  assign rsp_delta_crc_record = {decided_rsp_record[175:96],
+                                 4'd0,
+                                 decided_rsp_record[95:56],
+                                 decided_timestamp_delta[11:0],
+                                 decided_rsp_record[7:4],
+                                 TYPE_RSP_DELTA_CRC};
+  assign rsp_delta_record = {decided_rsp_record[175:112],
                              4'd0,
                              decided_rsp_record[95:56],
                              decided_timestamp_delta[11:0],
@@ -444,7 +473,14 @@
                              decided_rsp_write ? 16'd0 : decided_timestamp_delta,
                              decided_req_record[7:4],
                              TYPE_REQ_DELTA};
-  assign rsp_chosen = decided_rsp_delta ? {32'd0, rsp_delta_record} : decided_rsp_record;
+  always_comb begin
+    case ({decided_rsp_delta, decided_rsp_crc})
+      2'b00:   rsp_chosen = {16'd0, rsp_full_record};
+      2'b01:   rsp_chosen = rsp_full_crc_record;
+      2'b10:   rsp_chosen = {48'd0, rsp_delta_record};
+      default: rsp_chosen = {32'd0, rsp_delta_crc_record};
+    endcase
+  end
   assign req_chosen = decided_req_delta ? {64'd0, req_delta_record} : decided_req_record;
 
   // MARK COUNT
@@ -477,7 +513,7 @@
   logic [239:0] accumulator;
   logic [111:0] tail;
 
-  assign rsp_aligned = decided_rsp_write ? ({208'd0, rsp_chosen} << {decided_rsp_offset, 4'd0}) : 368'd0;
+  assign rsp_aligned = decided_rsp_write ? ({192'd0, rsp_chosen} << {decided_rsp_offset, 4'd0}) : 368'd0;
   assign req_aligned = decided_req_write ? ({160'd0, req_chosen} << {decided_req_offset, 4'd0}) : 368'd0;
   assign short_aligned = decided_short_write ? ({320'd0, short_chosen} << {decided_short_offset, 4'd0}) : 368'd0;
   assign merged = {128'd0, (decided_pad | decided_fresh) ? 240'd0 : accumulator} | rsp_aligned | req_aligned | short_aligned;
