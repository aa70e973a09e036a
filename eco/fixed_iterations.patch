diff --git a/rtl/channel_memory.sv b/rtl/channel_memory.sv
index fa534c5..212c814 100644
--- a/rtl/channel_memory.sv
+++ b/rtl/channel_memory.sv
@@ -12,6 +12,7 @@ module channel_memory #(
   output logic                  full_valid,
   output logic [2:0]            full_spill,
   output logic [3:0]            full_limit,
+  output logic                  full_fixed,
   input  logic                  dec_start,
   input  logic                  dec_done,
   input  logic                  dec_crc_pass,
@@ -60,11 +61,13 @@ module channel_memory #(
   logic          drain_next;
   logic [2:0]    buffer_spill [2];
   logic [3:0]    buffer_limit [2];
+  logic          buffer_fixed [2];
   logic          buffer_crc [2];
 
   logic [10:0]   symbol_count;
   logic [2:0]    current_spill;
   logic [3:0]    current_limit;
+  logic          current_fixed;   // limit beat bit 3: no early stop
 
   logic beat_take;
   logic symbol_take;
@@ -78,6 +81,7 @@ module channel_memory #(
   assign full_valid     = buffer_state[decode_next] == FULL;
   assign full_spill     = buffer_spill[decode_next];
   assign full_limit     = buffer_limit[decode_next];
+  assign full_fixed     = buffer_fixed[decode_next];
   assign drain_valid    = buffer_state[drain_next] == DRAINING;
   assign drain_crc_pass = buffer_crc[drain_next];
 
@@ -91,6 +95,7 @@ module channel_memory #(
       symbol_count    <= '0;
       current_spill   <= 3'd0;
       current_limit   <= 4'd8;
+      current_fixed   <= 1'b0;
     end else begin
       // Fill in stream order
       if (beat_take && beat_tag == TAG_SPILL) begin
@@ -98,12 +103,14 @@ module channel_memory #(
       end
       if (beat_take && beat_tag == TAG_LIMIT) begin
         current_limit <= {1'b0, beat_data[2:0]} + 4'd1;
+        current_fixed <= beat_data[3];
       end
       if (symbol_take) begin
         if (last_symbol) begin
           buffer_state[fill_target] <= FULL;
           buffer_spill[fill_target] <= current_spill;
           buffer_limit[fill_target] <= current_limit;
+          buffer_fixed[fill_target] <= current_fixed;
           fill_target               <= ~fill_target;
           symbol_count              <= '0;
         end else begin
diff --git a/rtl/decode_control.sv b/rtl/decode_control.sv
index 25c88a9..ee9aefd 100644
--- a/rtl/decode_control.sv
+++ b/rtl/decode_control.sv
@@ -10,6 +10,7 @@ module decode_control #(
     input  logic                  full_valid,
     input  logic [2:0]            full_spill,
     input  logic [3:0]            full_limit,
+    input  logic                  full_fixed,
     output logic                  dec_start,
     output logic                  dec_done,
     output logic                  dec_crc_pass,
@@ -69,10 +70,11 @@ module decode_control #(
 
     state_t     state;
     logic [3:0] limit;
+    logic       fixed;           // decode exactly the limit, no early stop
     logic [3:0] iteration;
     logic       stop;            // CRC pass or iteration limit
 
-    assign stop = outer_syndrome_zero || (iteration == limit);
+    assign stop = (outer_syndrome_zero && !fixed) || (iteration == limit);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -85,6 +87,7 @@ module decode_control #(
             first <= 1'b1;
             spill <= 3'd0;
             limit <= 4'd8;
+            fixed <= 1'b0;
             iteration <= 4'd1;
         end else begin
             dec_start <= 1'b0;
@@ -97,6 +100,7 @@ module decode_control #(
                         dec_start <= 1'b1;
                         spill <= full_spill;
                         limit <= full_limit;
+                        fixed <= full_fixed;
                         state <= LAUNCH;
                     end
                 end
diff --git a/rtl/scppm_slice.sv b/rtl/scppm_slice.sv
index 356e5f7..caf7254 100644
--- a/rtl/scppm_slice.sv
+++ b/rtl/scppm_slice.sv
@@ -96,6 +96,7 @@ module scppm_slice #(
     logic                  full_valid;
     logic [2:0]            full_spill;
     logic [3:0]            full_limit;
+    logic                  full_fixed;
     logic                  dec_start;
     logic                  dec_done;
     logic                  dec_crc_pass;
@@ -124,6 +125,7 @@ module scppm_slice #(
         .full_valid     (full_valid),
         .full_spill     (full_spill),
         .full_limit     (full_limit),
+        .full_fixed     (full_fixed),
         .dec_start      (dec_start),
         .dec_done       (dec_done),
         .dec_crc_pass   (dec_crc_pass),
@@ -189,6 +191,7 @@ module scppm_slice #(
         .full_valid              (full_valid),
         .full_spill              (full_spill),
         .full_limit              (full_limit),
+        .full_fixed              (full_fixed),
         .dec_start               (dec_start),
         .dec_done                (dec_done),
         .dec_crc_pass            (dec_crc_pass),
