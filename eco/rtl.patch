diff -ruN a/rtl/sic_bank.sv b/rtl/sic_bank.sv
--- a/rtl/sic_bank.sv
+++ b/rtl/sic_bank.sv
@@ -3,7 +3,8 @@
 // register (E4) and the sum register (E5), and is written on port B (E6). The
 // three older writes that the read cannot see sit in the sum register and two
 // history stages, whose row compares are registered a cycle early so that the
-// sum loop holds only a 4:1 select and the saturating add.
+// sum loop holds only a 4:1 select and the saturating add. An update whose I
+// or Q sum was clipped by that add raises clip for its one E5 cycle.
 module sic_bank
   import sic_pkg::*;
 #(
@@ -31,7 +32,8 @@
   output logic                         read_tag,
   output logic [31:0]                  read_data,
   output logic                         last_valid,
-  output logic [1:0]                   last_lane
+  output logic [1:0]                   last_lane,
+  output logic                         clip
 );
 
   typedef enum logic [1:0] {
@@ -101,6 +103,7 @@
   logic        sum_write;
   logic        sum_read;
   logic        sum_last;
+  logic        sum_clip;
   logic [8:0]  sum_row;
   logic [1:0]  sum_lane;
   logic        sum_tag;
@@ -113,6 +116,7 @@
 
   logic [31:0] forward;
   logic [31:0] next_sum;
+  logic        next_clip;
 
   // arbiter copy on the ungated clock
   sic_xbar_arbiter u_arbiter (
@@ -273,6 +277,10 @@
       OP_WRITE:  next_sum = s4_data;
       default:   next_sum = forward;
     endcase
+
+    // only an update adds, so only an update can clip
+    next_clip = s4_valid && (s4_op == OP_UPDATE)
+             && (add_clips(forward[31:16], s4_data[31:16]) || add_clips(forward[15:0], s4_data[15:0]));
   end
 
   // E5
@@ -281,12 +289,14 @@
       sum_write <= 1'b0;
       sum_read <= 1'b0;
       sum_last <= 1'b0;
+      sum_clip <= 1'b0;
       hist1_valid <= 1'b0;
       hist2_valid <= 1'b0;
     end else begin
       sum_write <= s4_valid && (s4_op != OP_READ);
       sum_read <= s4_valid && (s4_op == OP_READ);
       sum_last <= s4_valid && (s4_op == OP_UPDATE) && s4_last;
+      sum_clip <= next_clip;
       hist1_valid <= sum_write;
       hist2_valid <= hist1_valid;
     end
@@ -307,6 +317,7 @@
   assign read_data = sum;
   assign last_valid = sum_last;
   assign last_lane = sum_lane;
+  assign clip = sum_clip;
 
   function automatic logic [15:0] saturate_add(input logic [15:0] a, input logic [15:0] b);
     logic [16:0] total;
@@ -317,6 +328,13 @@
     return total[15:0];
   endfunction
 
+  // the sum of two 16-bit values leaves the 16-bit range
+  function automatic logic add_clips(input logic [15:0] a, input logic [15:0] b);
+    logic [16:0] total;
+    total = {a[15], a} + {b[15], b};
+    return total[16] != total[15];
+  endfunction
+
   // a forward never finds the sum register holding a read
   assert property (@(posedge bank_clk) disable iff (!rst_n)
     !(s4_valid && s4_select[FROM_SUM] && !sum_write));
diff -ruN a/rtl/sic_datapath.sv b/rtl/sic_datapath.sv
--- a/rtl/sic_datapath.sv
+++ b/rtl/sic_datapath.sv
@@ -37,7 +37,9 @@
   input  logic [10:0]             res_req_addr,
   output logic                    res_rsp_valid,
   input  logic                    res_rsp_ready,
-  output logic [63:0]             res_rsp_data
+  output logic [63:0]             res_rsp_data,
+
+  output logic                    clip
 );
 
   // lane heads, broadcast to every arbiter copy and bank
@@ -65,6 +67,7 @@
   logic [BANKS-1:0][31:0]  read_data;
   logic [BANKS-1:0]        bank_last_valid;
   logic [BANKS-1:0][1:0]   bank_last_lane;
+  logic [BANKS-1:0]        bank_clip;
   logic [LANES-1:0]        written_last;
 
   // stream engines
@@ -137,7 +140,8 @@
     .read_tag(read_tag[0]),
     .read_data(read_data[0]),
     .last_valid(bank_last_valid[0]),
-    .last_lane(bank_last_lane[0])
+    .last_lane(bank_last_lane[0]),
+    .clip(bank_clip[0])
   );
 
   sic_bank #(
@@ -162,7 +166,8 @@
     .read_tag(read_tag[1]),
     .read_data(read_data[1]),
     .last_valid(bank_last_valid[1]),
-    .last_lane(bank_last_lane[1])
+    .last_lane(bank_last_lane[1]),
+    .clip(bank_clip[1])
   );
 
   sic_bank #(
@@ -187,7 +192,8 @@
     .read_tag(read_tag[2]),
     .read_data(read_data[2]),
     .last_valid(bank_last_valid[2]),
-    .last_lane(bank_last_lane[2])
+    .last_lane(bank_last_lane[2]),
+    .clip(bank_clip[2])
   );
 
   sic_bank #(
@@ -212,7 +218,8 @@
     .read_tag(read_tag[3]),
     .read_data(read_data[3]),
     .last_valid(bank_last_valid[3]),
-    .last_lane(bank_last_lane[3])
+    .last_lane(bank_last_lane[3]),
+    .clip(bank_clip[3])
   );
 
   sic_bank #(
@@ -237,7 +244,8 @@
     .read_tag(read_tag[4]),
     .read_data(read_data[4]),
     .last_valid(bank_last_valid[4]),
-    .last_lane(bank_last_lane[4])
+    .last_lane(bank_last_lane[4]),
+    .clip(bank_clip[4])
   );
 
   sic_bank #(
@@ -262,7 +270,8 @@
     .read_tag(read_tag[5]),
     .read_data(read_data[5]),
     .last_valid(bank_last_valid[5]),
-    .last_lane(bank_last_lane[5])
+    .last_lane(bank_last_lane[5]),
+    .clip(bank_clip[5])
   );
 
   sic_bank #(
@@ -287,7 +296,8 @@
     .read_tag(read_tag[6]),
     .read_data(read_data[6]),
     .last_valid(bank_last_valid[6]),
-    .last_lane(bank_last_lane[6])
+    .last_lane(bank_last_lane[6]),
+    .clip(bank_clip[6])
   );
 
   sic_bank #(
@@ -312,9 +322,14 @@
     .read_tag(read_tag[7]),
     .read_data(read_data[7]),
     .last_valid(bank_last_valid[7]),
-    .last_lane(bank_last_lane[7])
+    .last_lane(bank_last_lane[7]),
+    .clip(bank_clip[7])
   );
 
+  // Clipped updates, one E5 flag from each bank, to the register block. The
+  // path runs from the bank rows to the register block in one cycle.
+  assign clip = |bank_clip;
+
   // job ends: a lane has at most one update at E6 in any cycle
   always_comb begin
     written_last = '0;
diff -ruN a/rtl/sic_regs.sv b/rtl/sic_regs.sv
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -44,6 +44,7 @@
   input  logic                               load_done,
   input  logic                               seg_error,
   input  logic                               desc_error,
+  input  logic                               clip,
 
   output logic [LANES-1:0]                   cfg_valid,
   output logic [2:0]                         cfg_addr,
@@ -51,7 +52,7 @@
   output logic [LANES-1:0]                   cfg_pending
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5349_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4302;
 
   typedef enum logic [1:0] {
     START,
@@ -90,6 +91,7 @@
   logic                               sticky_desc;
   logic                               sticky_seg;
   logic                               sticky_job;
+  logic                               sticky_clip;
   logic [LANES-1:0][DESC_ENTRIES-1:0] done;
   logic [LANES-1:0][DESC_ENTRIES-1:0] done_set;
   logic [31:0]                        read_value;
@@ -202,6 +204,7 @@
       read_value[0] = sticky_desc;
       read_value[1] = sticky_seg;
       read_value[2] = sticky_job;
+      read_value[3] = sticky_clip;
     end
     if (hit_done) begin
       read_value[DESC_ENTRIES-1:0] = done[reg_lane];
@@ -253,11 +256,13 @@
       sticky_desc <= 1'b0;
       sticky_seg <= 1'b0;
       sticky_job <= 1'b0;
+      sticky_clip <= 1'b0;
     end else begin
       if (writing && hit_sticky) begin
         sticky_desc <= sticky_desc && !access_wdata[0];
         sticky_seg <= sticky_seg && !access_wdata[1];
         sticky_job <= sticky_job && !access_wdata[2];
+        sticky_clip <= sticky_clip && !access_wdata[3];
       end
       if (desc_error) begin
         sticky_desc <= 1'b1;
@@ -268,6 +273,9 @@
       if (writing && hit_job && job_refused) begin
         sticky_job <= 1'b1;
       end
+      if (clip) begin
+        sticky_clip <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/sic_top.sv b/rtl/sic_top.sv
--- a/rtl/sic_top.sv
+++ b/rtl/sic_top.sv
@@ -86,6 +86,7 @@
   logic                               load_done;
   logic                               seg_error;
   logic                               desc_error;
+  logic                               clip;
 
   // Descriptor and LLR ports
   logic                               desc_waiting;
@@ -216,6 +217,7 @@
     .load_done(load_done),
     .seg_error(seg_error),
     .desc_error(desc_error),
+    .clip(clip),
     .cfg_valid(cfg_valid),
     .cfg_addr(cfg_addr),
     .cfg_data(cfg_data),
@@ -546,7 +548,8 @@
     .res_req_addr(res_req_addr),
     .res_rsp_valid(res_rsp_valid),
     .res_rsp_ready(res_rsp_ready),
-    .res_rsp_data(res_rsp_data)
+    .res_rsp_data(res_rsp_data),
+    .clip(clip)
   );
 
 endmodule
