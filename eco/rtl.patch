--- a/rtl/dqe_cfg.sv
+++ b/rtl/dqe_cfg.sv
@@ -32,6 +32,7 @@
   input  logic [7:0]        cq_valid,
   input  logic [7:0][63:0]  cq_a,
   input  logic [7:0][63:0]  cq_b,
+  input  logic [7:0]        cq_set_busy,
 
   // Responses
   output logic              rsp_valid,
@@ -56,7 +57,8 @@
   localparam logic [1:0] EN_READ = 2'd2;
   localparam logic [1:0] EN_ANSWER = 2'd3;
 
-  // A queue read waits this long after a quantum write, so that it finds the write-back done.
+  // A queue read waits this long after a quantum write. The guard then stays at 1 while a SET_QUEUE
+  // write-back is outstanding at any port, because lane reads rank above that write-back.
   localparam logic [3:0] WRITE_SETTLE = 4'd15;
 
   // CREDITS
@@ -189,7 +191,7 @@
       word_index <= '0;
       guard <= '0;
     end else begin
-      if (guard != 4'd0) begin
+      if (guard != 4'd0 && !(guard == 4'd1 && cq_set_busy != 8'd0)) begin
         guard <= guard - 4'd1;
       end
       case (en_state)
@@ -343,5 +345,6 @@
   assert property (@(posedge clk) disable iff (rst) !out_valid |-> store_count == 3'd0);
   assert property (@(posedge clk) disable iff (rst) credits <= 4'd8);
   assert property (@(posedge clk) disable iff (rst) credits >= reserve);
+  assert property (@(posedge clk) disable iff (rst) cq_req != 8'd0 && !cq_write |-> cq_set_busy == 8'd0);
 
 endmodule
--- a/rtl/dqe_qstate.sv
+++ b/rtl/dqe_qstate.sv
@@ -46,7 +46,8 @@
   output logic         cq_grant,
   output logic         cq_valid,
   output logic [63:0]  cq_a,
-  output logic [63:0]  cq_b
+  output logic [63:0]  cq_b,
+  output logic         cq_set_busy
 );
 
   localparam logic [63:0] INIT_A = 64'h0080_0000_0000_0000;  // empty
@@ -179,6 +180,9 @@
   assign dp_grant = take_dp;
   assign cq_grant = take_cq;
 
+  // A SET_QUEUE's write-back is outstanding
+  assign cq_set_busy = op_busy & op_set_queue;
+
   // LOCKS AND ACTIVE QUEUES
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/melospiza_dqe.sv
+++ b/rtl/melospiza_dqe.sv
@@ -175,6 +175,7 @@
   logic [7:0]             cq_valid;
   logic [7:0][63:0]       cq_a;
   logic [7:0][63:0]       cq_b;
+  logic [7:0]             cq_set_busy;
 
   logic                   ingress_ready;
   logic                   cfg_rsp_valid;
@@ -309,6 +310,7 @@
     .cq_valid       (cq_valid),
     .cq_a           (cq_a),
     .cq_b           (cq_b),
+    .cq_set_busy    (cq_set_busy),
     .rsp_valid      (cfg_rsp_valid),
     .rsp_data       (rsp_data),
     .rsp_last       (rsp_last),
@@ -424,7 +426,8 @@
       .cq_grant   (cq_grant[p]),
       .cq_valid   (cq_valid[p]),
       .cq_a       (cq_a[p]),
-      .cq_b       (cq_b[p])
+      .cq_b       (cq_b[p]),
+      .cq_set_busy (cq_set_busy[p])
     );
   end
 
