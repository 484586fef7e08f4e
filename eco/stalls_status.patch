--- a/rtl/lemur_rpd.sv
+++ b/rtl/lemur_rpd.sv
@@ -60,6 +60,7 @@
   logic                   init_active;
   logic [7:0]             init_address;
   logic                   core_open;
+  logic                   disabled_offer;
   logic                   queue_high;
   logic                   cpl_high;
 
@@ -176,6 +177,7 @@
     .hdr_ready     (hdr_ready),
     .hdr_data      (hdr_data),
     .enable        (enable),
+    .cfg_reset     (cfg_reset),
     .queue_high    (queue_high),
     .cpl_high      (cpl_high),
     .map_request   (map_request),
@@ -191,7 +193,8 @@
     .init_address  (init_address),
     .core_open     (core_open),
     .event_header  (event_header),
-    .event_stall   (event_stall)
+    .event_stall   (event_stall),
+    .disabled_offer(disabled_offer)
   );
 
   rpd_lookup u_lookup (
@@ -369,6 +372,7 @@
     .read_error    (read_error),
     .core_reset    (core_reset),
     .core_open     (core_open),
+    .disabled_offer(disabled_offer),
     .time_now      (time_now),
     .statistics    (statistics),
     .cmd_request   (cmd_request),
--- a/rtl/rpd_ingress.sv
+++ b/rtl/rpd_ingress.sv
@@ -11,6 +11,7 @@
   input  logic [127:0]          hdr_data,
 
   input  logic                  enable,
+  input  logic                  cfg_reset,
   input  logic                  queue_high,
   input  logic                  cpl_high,
   input  logic                  map_request,
@@ -29,7 +30,8 @@
   output logic                  core_open,
 
   output logic                  event_header,
-  output logic                  event_stall
+  output logic                  event_stall,
+  output logic                  disabled_offer
 );
 
   logic ready_next;
@@ -90,20 +92,24 @@
 
   assign map_granted = bubble_map_e0;
 
-  // Ready register, with a copy of its own for the port and the header gate, which sit at the
-  // west edge while the stall inputs come from across the die.
+  // Ready registers. The port copy drives hdr_ready and the header gate at the west edge. From
+  // release 1.4 the internal copy is also high while the block is disabled, in reset too, so that
+  // the stall count leaves out the headers refused then. The control domain's reset counts as
+  // disabled, because in a joint reset enable keeps its old value until cfg_clk runs again.
   assign ready_next = open_next && enable && !queue_high && !cpl_high && !map_grant;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      ready <= 1'b0;
       ready_port <= 1'b0;
     end else begin
-      ready <= ready_next;
       ready_port <= ready_next;
     end
   end
 
+  always_ff @(posedge clk) begin
+    ready <= (ready_next && !reset) || !enable || cfg_reset;
+  end
+
   assign hdr_ready = ready_port && !reset_port;
   assign accept = hdr_valid && ready_port && !reset_port;
 
@@ -135,7 +141,7 @@
       taking <= 1'b0;
       refusing <= 1'b0;
     end else begin
-      taking <= ready && !reset_port;
+      taking <= ready_port && !reset_port;
       refusing <= !ready;
     end
   end
@@ -144,6 +150,17 @@
   assign event_stall = offered && refusing;
   assign event_header = head_valid_e0;
 
-  ready_copies_agree: assert property (@(posedge clk) disable iff (reset !== 1'b0) ready_port == ready);
+  // A header refused while enable was 0 sets STATUS[2] until a core reset. Taking and refusing are
+  // both low for it, as they are on the first edge after a core reset, when they still hold their
+  // reset value; init_active and core_open are both low only there.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      disabled_offer <= 1'b0;
+    end else if (offered && !taking && !refusing && (init_active || core_open)) begin
+      disabled_offer <= 1'b1;
+    end
+  end
+
+  ready_covers_port: assert property (@(posedge clk) disable iff (reset !== 1'b0) ready_port |-> ready);
 
 endmodule
--- a/rtl/rpd_registers.sv
+++ b/rtl/rpd_registers.sv
@@ -17,6 +17,7 @@
 
   input  logic                        core_reset,
   input  logic                        core_open,
+  input  logic                        disabled_offer,
   input  logic [TIME_BITS-1:0]        time_now,
   input  logic [STAT_COUNT-1:0][31:0] statistics,
 
@@ -222,6 +223,7 @@
     end else if (read_word == WORD_STATUS) begin
       read_data[0] = core_reset;
       read_data[1] = core_open;
+      read_data[2] = disabled_offer;
       read_data[11:8] = 4'(WAYS);
     end else if (read_word == WORD_AGE_TICK) begin
       read_data[15:0] = age_tick;
