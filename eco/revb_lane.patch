--- a/rtl/pdcp_lane_pipe.sv
+++ b/rtl/pdcp_lane_pipe.sv
@@ -906,6 +906,11 @@ module pdcp_lane_pipe #(
               end else begin
                 do_park  = 1'b1;
                 upd_park = 1'b1;
+                // deliver the PDU of an ooo bearer now; its mark stays for the engine to clear
+                if (st[ST_OOO]) begin
+                  out_valid = 1'b1;
+                  out_event = make_event({1'b0, st[ST_EGRESS]}, 4'd1, 4'd0, bearer, 12'd0, count, 32'd0, s6.op[31:0]);
+                end
               end
             end
           end else begin
--- a/rtl/pdcp_lane_release.sv
+++ b/rtl/pdcp_lane_release.sv
@@ -153,10 +153,12 @@ module pdcp_lane_release #(
   logic [NUM_CONTEXTS-1:0] pick_sel;
   logic                    egress;
   logic [8:0]              owner;
+  logic                    ooo;
 
   always_comb begin
     parked   = '0;
     flushing = 1'b0;
+    ooo      = 1'b0;
     next     = '0;
     work     = 1'b0;
     egress   = 1'b0;
@@ -164,6 +166,7 @@ module pdcp_lane_release #(
     for (int i = 0; i < NUM_CONTEXTS; i++) begin
       parked   = parked   | ({8{walk_sel[i]}} & ctx_parked[i]);
       flushing = flushing | (walk_sel[i] & ctx_flush[i]);
+      ooo      = ooo      | (walk_sel[i] & ctx_ooo[i]);
       next     = next     | ({18{info_sel[i]}} & ctx_next[i]);
       work     = work     | (info_sel[i] & ctx_work[i]);
       egress   = egress   | (info_sel[i] & ctx_egress[i]);
@@ -329,10 +332,11 @@ module pdcp_lane_release #(
         end else if (flushing && (parked == 8'd0)) begin
           state_next = FLUSH_END;
         end else if (bit_set) begin
-          if (!hw_ok && !hd_ok) begin
+          // clear a mark of an ooo context without its handle, as its PDU has left
+          if (!ooo && !hw_ok && !hd_ok) begin
             hd_rd_req  = 1'b1;
             state_next = WAIT_HANDLE;
-          end else if (out_ok) begin
+          end else if (ooo || out_ok) begin
             release_now = 1'b1;
             eng_release = 1'b1;
             eng_rp_inc  = 1'b1;
@@ -455,17 +459,12 @@ module pdcp_lane_release #(
   assign hd_rd_addr = prefetch ? {ctx, rp_step[6:4]} : {ctx, rp[6:4]};
 
   // engine state
-  // The out-of-order delivery flag of the drained context is held next to
-  // the release select, where revision B needs it; revision A never reads it.
-  logic ooo;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state       <= IDLE;
       ctx         <= '0;
       walk_sel    <= '0;
       info_sel    <= '0;
-      ooo         <= 1'b0;
       visit_steps <= '0;
     end else begin
       state <= state_next;
@@ -473,7 +472,6 @@ module pdcp_lane_release #(
         ctx         <= pick;
         walk_sel    <= pick_sel;
         info_sel    <= pick_sel;
-        ooo         <= ctx_ooo[pick];
         visit_steps <= '0;
       end else if (eng_en && (eng_rp_jump || eng_rp_inc) && !visit_steps[10]) begin
         visit_steps <= visit_steps + 11'd1;
@@ -593,7 +591,7 @@ module pdcp_lane_release #(
       ev_valid <= 1'b0;
       ev_data  <= '0;
     end else begin
-      ev_valid <= release_now;
+      ev_valid <= release_now && !ooo;
       ev_data  <= {1'b0, egress, 4'd1, 4'd0, 1'b0, owner, 2'b00, 12'd0, rp_count, 32'd0,
                    park_same_slot ? park_handle : (hw_ok ? hw_data[rp[1:0]] : hd_rd_data[rp[1:0]])};
     end
