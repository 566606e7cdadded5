--- a/rtl/axe_exit.sv
+++ b/rtl/axe_exit.sv
@@ -47,6 +47,7 @@
   localparam int HEADER_GROUP = 3;
   localparam int SLOT_GROUP   = 2;
   localparam int PORT_GROUP   = 3;
+  localparam int EXPIRY_GROUP = 2;
 
   logic [7:4] leave;
 
@@ -200,6 +201,7 @@
 
   logic [511:0] header7;
   logic [511:0] rewritten6;
+  logic         expired6;
 
   always_comb begin
     logic [63:0][7:0] in;
@@ -237,6 +239,7 @@
     else
       ttl = in[~plan6.source];
     ttl_less = (ttl == 8'd0) ? 8'd0 : ttl - 8'd1;
+    expired6 = plan6.dec && (ttl_less == 8'd0);
 
     for (int i = 0; i < 64; i++)
       if (plan6.copy_out && outer_hot[i]) out[63-i] = ttl;
@@ -305,6 +308,7 @@
   // --------------------------------------------------------------------------
 
   logic [511:0] rewritten7;
+  logic         expired7;
   logic         drop7;
   logic         run7;
 
@@ -314,8 +318,13 @@
       rewritten7 = overlay_hot(rewritten7, slot7[s]);
   end
 
-  assign run7  = !illegal[7];
-  assign drop7 = illegal[7] || (!context7.port.valid && !context7.group.valid);
+  // An expired TTL drops the packet as an illegal goto does. The flag has no
+  // reset and no enable: the pipeline never stalls, and the port bank takes
+  // it only with leave[7].
+  always_ff @(posedge clk[EXPIRY_GROUP]) expired7 <= expired6;
+
+  assign run7  = !illegal[7] && !expired7;
+  assign drop7 = !run7 || (!context7.port.valid && !context7.group.valid);
 
   always_ff @(posedge clk[PORT_GROUP]) begin
     if (rst_port) dp_valid <= 1'b0;
