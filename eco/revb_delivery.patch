--- a/rtl/pdcp_delivery.sv
+++ b/rtl/pdcp_delivery.sv
@@ -125,6 +125,7 @@
   logic              config_valid;
   logic [127:0]      config_data;
   logic              config_take;
+  logic              beyond_clear;
 
   logic [3:0]        arm_valid;
   logic [3:0]        arm_ready;
@@ -290,7 +291,8 @@
     .response_data  (response_data),
     .out_valid      (config_valid),
     .out_data       (config_data),
-    .out_take       (config_take)
+    .out_take       (config_take),
+    .beyond_clear   (beyond_clear)
   );
 
   // queue slow-path traffic
@@ -303,6 +305,7 @@
     .config_valid (config_valid),
     .config_data  (config_data),
     .config_take  (config_take),
+    .beyond_clear (beyond_clear),
     .exc_valid    (exc_valid),
     .exc_ready    (exc_ready),
     .exc_data     (exc_data)
--- a/rtl/pdcp_delivery_config.sv
+++ b/rtl/pdcp_delivery_config.sv
@@ -18,11 +18,13 @@
 
   output logic         out_valid,
   output logic [127:0] out_data,
-  input  logic         out_take
+  input  logic         out_take,
+  output logic         beyond_clear
 );
 
   localparam int DEPTH = 3;
 
+  localparam logic [3:0]  TYPE_WRITE     = 4'd1;
   localparam logic [3:0]  TYPE_READ      = 4'd2;
   localparam logic [3:0]  TYPE_RESPONSE  = 4'd4;
   localparam logic [3:0]  TYPE_REJECTED  = 4'd6;
@@ -46,6 +48,7 @@
   logic [11:0]  head_register;
   logic         counter_read;
   logic         beyond_read;
+  logic         beyond_write;
   logic         other_read;
   logic         pass_through;
   logic [63:0]  beyond_window;
@@ -106,21 +109,24 @@
   assign counter_read  = (head_type == TYPE_READ) && (head_space == SPACE_COUNTERS) && (head_register == REG_COUNTERS);
   assign beyond_read   = (head_type == TYPE_READ) && (head_space == SPACE_RESERVED) && (head_register == REG_BEYOND);
   assign other_read    = (head_type == TYPE_READ) && !counter_read;
+  assign beyond_write  = (head_type == TYPE_WRITE) && (head_space == SPACE_RESERVED) && (head_register == REG_BEYOND) && head[8];
   assign pass_through  = (head_type == TYPE_RESPONSE) || (head_type == TYPE_REJECTED);
 
-  // BEYOND_WINDOW is reserved and reads zero in this revision
+  // leave BEYOND_WINDOW's fields to the exception merge, which fills them in
   assign beyond_window = 64'd0;
   assign read_result   = beyond_read ? beyond_window : 64'd0;
 
   assign out_free = !out_valid || out_take;
 
   // serve one word at a time, so that responses keep the order of the reads
+  // A write that clears the beyond-window flag waits for the output register
+  // as a read does, so that it can't overtake the response of an earlier read.
   always_comb begin
     pop = 1'b0;
     if (head_valid && !busy) begin
       if (counter_read) begin
         pop = 1'b1;
-      end else if (other_read || pass_through) begin
+      end else if (other_read || pass_through || beyond_write) begin
         pop = out_free;
       end else begin
         pop = 1'b1;
@@ -158,6 +164,9 @@
     end
   end
 
+  // clear the beyond-window flag as its write leaves the queue
+  assign beyond_clear = pop && beyond_write;
+
   assign read_lane  = read_bearer[1:0];
   assign read_index = read_bearer[10:2];
 
--- a/rtl/pdcp_delivery_exception.sv
+++ b/rtl/pdcp_delivery_exception.sv
@@ -10,6 +10,7 @@
   input  logic              config_valid,
   input  logic [127:0]      config_data,
   output logic              config_take,
+  input  logic              beyond_clear,
 
   output logic              exc_valid,
   input  logic              exc_ready,
@@ -45,6 +46,13 @@
   logic [127:0] new_data;
   logic         take;
 
+  logic         beyond_response;
+  logic         beyond_read;
+  logic         beyond_word;
+  logic [7:0]   beyond_count;
+  logic         beyond_seen;
+  logic [127:0] config_word;
+
   function automatic logic [4:0] round_robin(input logic [4:0] request_in, input logic [2:0] last_in);
     logic [4:0] result;
     result = 5'd0;
@@ -76,8 +84,12 @@
   assign lane_pop    = grant[3:0];
   assign config_take = grant[4];
 
+  // fill in BEYOND_WINDOW's count, flag and revision bit as its response is merged
+  assign beyond_response = (config_data[127:120] == 8'h43) && (config_data[107:96] == 12'd0);
+  assign config_word     = config_data | {118'd0, beyond_response, {9{beyond_response}} & {beyond_seen, beyond_count}};
+
   always_comb begin
-    push_data = config_data & {128{grant[4]}};
+    push_data = config_word & {128{grant[4]}};
     for (int lane = 0; lane < 4; lane++) begin
       push_data = push_data | (lane_data[lane] & {128{grant[lane]}});
     end
@@ -94,6 +106,28 @@
       end
     end
   end
+
+  // count beyond-window words as they are merged, and restart at each read
+  assign beyond_word = push && (push_data[127:120] == 8'h31);
+  assign beyond_read = config_take && beyond_response;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beyond_count <= 8'd0;
+      beyond_seen  <= 1'b0;
+    end else begin
+      if (beyond_read) begin
+        beyond_count <= 8'd0;
+      end else if (beyond_word && (beyond_count != 8'd255)) begin
+        beyond_count <= beyond_count + 8'd1;
+      end
+      if (beyond_word) begin
+        beyond_seen <= 1'b1;
+      end else if (beyond_clear) begin
+        beyond_seen <= 1'b0;
+      end
+    end
+  end
 
   // write the RAM while it holds entries or the flops are full
   assign write_now = push && !bypass;
