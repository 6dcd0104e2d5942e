--- a/tb/ntm_tb.sv
+++ b/tb/ntm_tb.sv
@@ -198,6 +198,8 @@
     logic [19:0] latency;
     logic        has_payload;
     logic [63:0] payload;
+    logic        has_crc;
+    logic [15:0] crc;
     logic [7:0]  sequence_number;
     logic [15:0] requests;
     logic [15:0] responses;
@@ -257,6 +259,7 @@
   logic [47:0] sb_start [PROBES][128];
   logic        sb_has_window [PROBES][128];
   logic [1:0]  sb_window [PROBES][128];
+  logic        sb_read [PROBES][128];
   logic [31:0] digest [PROBES];
   int unsigned digest_requests [PROBES];
   int unsigned digest_responses [PROBES];
@@ -331,6 +334,8 @@
   logic [47:0] room_first_ts [PROBES];      // the first data record written to the current buffer
   record_t     cnt_records [PROBES][$];
   int unsigned loss [PROBES];
+  int unsigned crc_written [PROBES];          // RSP records written with a CRC
+  int unsigned crc_left_out [PROBES];         // and without one, for a full REQ record of their cycle
   int unsigned interval_length [PROBES];
   int unsigned interval_write_start [PROBES];
   int unsigned interval_write_end [PROBES];
@@ -407,9 +412,9 @@
       KIND_REQ: return $sformatf("REQ%s ts=%0d w=%0d addr=%h tag=%0d src=%h op=%0d len=%0d qos=%0d user=%0d p=%0d:%h",
                                  form, r.ts, r.window, r.address, r.tag, r.src, r.op,
                                  r.length, r.qos, r.user, r.has_payload, r.payload);
-      KIND_RSP: return $sformatf("RSP%s ts=%0d w=%0d orphan=%0d tag=%0d src=%h status=%0d last=%0d user=%0d lat=%0d p=%0d:%h",
+      KIND_RSP: return $sformatf("RSP%s ts=%0d w=%0d orphan=%0d tag=%0d src=%h status=%0d last=%0d user=%0d lat=%0d p=%0d:%h crc=%0d:%h",
                                  form, r.ts, r.window, r.orphan, r.tag, r.src, r.status,
-                                 r.last, r.user, r.latency, r.has_payload, r.payload);
+                                 r.last, r.user, r.latency, r.has_payload, r.payload, r.has_crc, r.crc);
       KIND_CNT: return $sformatf("CNT seq=%0d req=%0d rsp=%0d", r.sequence_number, r.requests, r.responses);
       default: return $sformatf("MARK %0d", r.dropped);
     endcase
@@ -564,6 +569,19 @@
 
   // SCOREBOARD
 
+  // CRC-16, polynomial 0x1021, initial value 0xFFFF, over the data bytes in address order, each byte most
+  // significant bit first
+  function automatic logic [15:0] response_crc(input logic [255:0] data);
+    logic [15:0] crc;
+    crc = 16'hFFFF;
+    for (int byte_index = 0; byte_index < 32; byte_index++) begin
+      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
+        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[8 * byte_index + bit_index]) ? 16'h1021 : 16'h0000);
+      end
+    end
+    return crc;
+  endfunction
+
   function automatic void add_digest(input int p, input logic [31:0] word);
     digest[p] = (digest[p] ^ word) * 32'h01000193;
   endfunction
@@ -581,6 +599,7 @@
       add_digest(p, 32'(r.latency));
       add_digest(p, 32'(r.tag) | (32'(r.src) << 8) | (32'(r.status) << 16) | (32'(r.last) << 18)
                     | (32'(r.user) << 19));
+      if (r.has_crc) add_digest(p, 32'(r.crc) | 32'h10000);
       digest_responses[p]++;
     end
     add_digest(p, r.payload[31:0]);
@@ -639,6 +658,10 @@
             r.has_payload = 1'b1;
             r.payload = lane(p, r.window, response.data);
           end
+          if (sb_ctrl[p][4] && sb_read[p][response.tag]) begin
+            r.has_crc = 1'b1;
+            r.crc = response_crc(response.data);
+          end
           add_expected(p, r);
         end
       end else begin
@@ -676,6 +699,7 @@
         sb_start[p][request.tag] = ts;
         sb_has_window[p][request.tag] = has_first;
         sb_window[p][request.tag] = first;
+        sb_read[p][request.tag] = request.op == 4'd0;
       end else begin
         events_at[p][index][EV_POSTED] = 1'b1;
       end
@@ -714,6 +738,7 @@
       sb_start[p][tag] = '0;
       sb_has_window[p][tag] = 1'b0;
       sb_window[p][tag] = '0;
+      sb_read[p][tag] = 1'b0;
     end
     digest[p] = 32'h811C9DC5;
     digest_requests[p] = 0;
@@ -861,6 +886,8 @@
       4'd4: return payload ? 8 : 4;
       4'd5: return 3;
       4'd6: return 3;
+      4'd7: return payload ? 11 : 7;
+      4'd8: return payload ? 9 : 5;
       default: return 0;
     endcase
   endfunction
@@ -904,9 +931,10 @@
         decode_ts_valid[p] = 1'b1;
         decode_address_valid[p] = 1'b1;
       end
-      4'd3, 4'd4: begin
+      4'd3, 4'd4, 4'd7, 4'd8: begin
         r.kind = KIND_RSP;
-        r.full = bits[3:0] == 4'd3;
+        r.full = bits[3:0] == 4'd3 || bits[3:0] == 4'd7;
+        r.has_crc = bits[3:0] == 4'd7 || bits[3:0] == 4'd8;
         r.has_payload = bits[4];
         r.window = bits[6:5];
         r.orphan = bits[7];
@@ -914,7 +942,12 @@
           r.ts = bits[55:8];
           {r.latency, response_user, r.last, r.status, r.src, r.tag} = bits[95:56];
           r.user = 3'(response_user);
-          r.payload = r.has_payload ? bits[159:96] : 64'd0;
+          if (r.has_crc) begin
+            r.crc = bits[111:96];
+            r.payload = r.has_payload ? bits[175:112] : 64'd0;
+          end else begin
+            r.payload = r.has_payload ? bits[159:96] : 64'd0;
+          end
         end else begin
           if (!decode_ts_valid[p]) begin
             error($sformatf("probe %0d RSP_DELTA with no earlier record in the stream", p));
@@ -923,7 +956,12 @@
           {r.latency, response_user, r.last, r.status, r.src, r.tag} = bits[59:20];
           r.user = 3'(response_user);
           if (bits[63:60] != 0) error($sformatf("probe %0d RSP_DELTA zero bits set", p));
-          r.payload = r.has_payload ? bits[127:64] : 64'd0;
+          if (r.has_crc) begin
+            r.crc = bits[79:64];
+            r.payload = r.has_payload ? bits[143:80] : 64'd0;
+          end else begin
+            r.payload = r.has_payload ? bits[127:64] : 64'd0;
+          end
         end
         decode_ts[p] = r.ts;
         decode_ts_valid[p] = 1'b1;
@@ -1018,7 +1056,7 @@
       if (!tail_shape) begin
         base_word[p] = stream_words[p];
         buffer_serial[p] += 1;
-      end else if (flit[3:0] != 4'd2 && flit[3:0] != 4'd4) begin
+      end else if (flit[3:0] != 4'd2 && flit[3:0] != 4'd4 && flit[3:0] != 4'd8) begin
         boundary_known[p] = 1'b0;
       end
       if (verbose) begin
@@ -1424,7 +1462,7 @@
       return e.address == d.address && e.op == d.op && e.length == d.length && e.qos == d.qos && e.user == d.user;
     end
     return e.orphan == d.orphan && e.status == d.status && e.last == d.last && e.user == d.user
-           && e.latency == d.latency;
+           && e.latency == d.latency && (!d.has_crc || (e.has_crc && e.crc == d.crc));
   endfunction
 
   function automatic logic ts_agrees(input int p, input record_t e, input record_t d);
@@ -1443,6 +1481,45 @@
     return match_ts_valid[p] && ts_delta < 48'h1000;
   endfunction
 
+  function automatic logic address_fits(input int p, input record_t e);
+    logic [47:0] address_delta;
+    address_delta = e.address - match_address[p];
+    return match_address_valid[p] && (address_delta < 48'h80000 || address_delta >= 48'hFFFFFFF80000);
+  endfunction
+
+  // The RSP record of a read response leaves its CRC out when it is full with payload and the REQ record of
+  // its tap cycle, next in the expected list, has payload and no address reference to be delta coded by.
+  function automatic logic crc_gives_way(input int p, input record_t e, input logic full);
+    record_t next;
+    if (e.kind != KIND_RSP || !e.has_crc || !full || !e.has_payload || expected[p].size() == 0) return 1'b0;
+    next = expected[p][0];
+    return next.kind == KIND_REQ && next.ts == e.ts && next.has_payload && !address_fits(p, next);
+  endfunction
+
+  // Where the buffer starts are not known, the reference is not either, so a full pair with payload may
+  // have the CRC or not.
+  task automatic check_crc(input int p, input record_t e, input record_t d);
+    record_t next;
+    logic    paired;
+    if (e.kind != KIND_RSP) return;
+    paired = 1'b0;
+    if (expected[p].size() != 0) begin
+      next = expected[p][0];
+      paired = d.full && e.has_payload && next.kind == KIND_REQ && next.ts == e.ts && next.has_payload;
+    end
+    if (d.has_crc) begin
+      crc_written[p]++;
+      if (boundary_known[p] && crc_gives_way(p, e, d.full)) begin
+        error($sformatf("probe %0d CRC kept beside a full REQ record with payload: %s", p, show(d)));
+      end
+    end else if (e.has_crc) begin
+      crc_left_out[p]++;
+      if (!paired || (boundary_known[p] && !crc_gives_way(p, e, d.full))) begin
+        error($sformatf("probe %0d RSP record without the CRC %h of its read response: %s", p, e.crc, show(d)));
+      end
+    end
+  endtask
+
   // Deltas are taken only against the last record written, and both reference valid bits clear at a buffer
   // open and at every drop. Where the buffer starts are not known, only a delta without a reference is caught.
   task automatic check_form(input int p, input record_t e, input record_t d);
@@ -1492,6 +1569,7 @@
     form.full = !delta_fits(p, e);
     size = record_halfwords(e.kind == KIND_REQ ? (form.full ? 4'd1 : 4'd2) : (form.full ? 4'd3 : 4'd4),
                             e.has_payload);
+    if (e.has_crc && !crc_gives_way(p, e, form.full)) size++;
     limit = (e.ts <= room_first_ts[p] + 48'd1) ? 15 : 23;
     if (room_prev_ts[p] == e.ts) begin
       // the RSP record of the same tap cycle was written just before
@@ -1651,6 +1729,7 @@
                         show(e)));
       end
       check_form(p, e, d);
+      check_crc(p, e, d);
       if (found == 0) quiet_check(p, e, d);
       if (!room_prev_valid[p] || room_prev[p].position != d.position) room_first_ts[p] = e.ts;
       room_prev_valid[p] = 1'b1;
@@ -1704,8 +1783,8 @@
     if (final_check && mark_total[p] != rec_dropped) begin
       error($sformatf("probe %0d MARK records add up to %0d, REC_DROPPED %0d", p, mark_total[p], rec_dropped));
     end
-    $display("probe %0d: %0d records written, %0d dropped, MARK total %0d", p, rec_written, rec_dropped,
-             mark_total[p]);
+    $display("probe %0d: %0d records written, %0d dropped, MARK total %0d, CRC in %0d RSP records, left out of %0d",
+             p, rec_written, rec_dropped, mark_total[p], crc_written[p], crc_left_out[p]);
   endtask
 
   // After a freeze, records that reached the packer before trig_freeze are written or dropped, and those still
@@ -3380,6 +3459,8 @@
       last_odd_zero[p] = 1'b0;
       granted[p] = 0;
       loss[p] = 0;
+      crc_written[p] = 0;
+      crc_left_out[p] = 0;
       gen_count[p] = 0;
       for (int slot = 0; slot < 256; slot++) begin
         history_tag[p][slot] = '0;
