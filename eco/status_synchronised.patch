diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index abb989a..eb6cd35 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -21,7 +21,7 @@ module apb_registers
 
   output logic                     status_req,
   input  logic                     status_ack,
-  input  logic [128:0]             status_data
+  input  logic [129:0]             status_data
 );
 
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -51,7 +51,7 @@ module apb_registers
   logic [15:0] step [LANES];
   logic dirty;
   logic out_of_reset;
-  logic [128:0] snapshot;
+  logic [129:0] snapshot;
 
   logic [31:0] read_value;
   logic mapped;
@@ -141,7 +141,7 @@ module apb_registers
         read_value = {30'd0, !core_rst_n, dirty | cfg_req | cfg_ack_sync};
       end
       ADDR_STATUS: begin
-        read_value = {27'd0, snapshot[4:0]};
+        read_value = {26'd0, snapshot[129], snapshot[4:0]};
         core_backed = 1'b1;
       end
       ADDR_TAG_ERR01: begin
diff --git a/rtl/prach_top.sv b/rtl/prach_top.sv
index 343c417..7c6d9ce 100644
--- a/rtl/prach_top.sv
+++ b/rtl/prach_top.sv
@@ -98,7 +98,7 @@ module prach_top
   logic [CONFIG_BITS-1:0] cfg_data;
   logic                status_req;
   logic                status_ack;
-  logic [128:0]        status_data;
+  logic [129:0]        status_data;
   logic                cfg_load;
   logic                cfg_loaded;
   logic [3:0]          branch_cfg_loaded;
@@ -161,6 +161,7 @@ module prach_top
   logic [127:0]        word_data;
   logic                window_done;
   logic                profile_error;
+  logic                profile_synchronised;
 
   logic                power_valid;
   logic [1:0]          power_hyp;
@@ -329,6 +330,7 @@ module prach_top
     .tag_error      (tag_error),
     .records_lost   (records_lost),
     .profile_error  (profile_error),
+    .profile_sync   (profile_synchronised),
     .replay         (replay_number),
     .bist_busy      (bist_busy),
     .bist_done      (bist_done),
@@ -633,7 +635,8 @@ module prach_top
     .word_data     (word_data),
     .pin_valid     (profile_pending),
     .window_done   (window_done),
-    .profile_error (profile_error)
+    .profile_error (profile_error),
+    .synchronised  (profile_synchronised)
   );
 
   power_combiner u_power_combiner (
diff --git a/rtl/profile_input.sv b/rtl/profile_input.sv
index 96a39f8..a0eb72a 100644
--- a/rtl/profile_input.sv
+++ b/rtl/profile_input.sv
@@ -17,13 +17,13 @@ module profile_input
   output logic [127:0] word_data,
   output logic         pin_valid,
   output logic         window_done,
-  output logic         profile_error
+  output logic         profile_error,
+  output logic         synchronised
 );
 
   localparam logic [9:0] LAST_LAG = 10'(SUBCARRIERS - 1);
   localparam logic [1:0] LAST_HYP = 2'(LANES - 1);
 
-  logic       synchronised;
   logic [1:0] expected_hyp;
   logic [9:0] expected_lag;
   logic       window_first;
diff --git a/rtl/status_counters.sv b/rtl/status_counters.sv
index 66558f2..19c8a78 100644
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -4,13 +4,14 @@ module status_counters (
 
   input  logic         status_req,
   output logic         status_ack,
-  output logic [128:0] status_data,
+  output logic [129:0] status_data,
 
   input  logic         cfg_loaded,
   input  logic         datapath_idle,
   input  logic [3:0]   tag_error,
   input  logic [6:0]   records_lost,
   input  logic         profile_error,
+  input  logic         profile_sync,
   input  logic [7:0]   replay,
   input  logic         bist_busy,
   input  logic         bist_done,
@@ -84,6 +85,7 @@ module status_counters (
       status_data[92:85] <= replay;
       status_data[108:93] <= profile_errors;
       status_data[128:109] <= bist_bank_fail;
+      status_data[129] <= profile_sync;
     end
   end
 
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
index e3ae1d3..19f3a63 100644
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -1414,14 +1414,25 @@ module prach_tb;
     logic [31:0] data;
     repeat (40) @(posedge apb_pclk);
     apb_read(ADDR_STATUS, data);
-    if (data[0] !== 1'b1 || data[1] !== busy || data[2] !== 1'b0)
-      fail($sformatf("STATUS %h, expected cfg_loaded 1 busy %0d bist idle", data, busy));
+    if (data[0] !== 1'b1 || data[1] !== busy || data[2] !== 1'b0 || data[5] !== top_sync)
+      fail($sformatf("STATUS %h, expected cfg_loaded 1 busy %0d bist idle synchronised %0d", data, busy, top_sync));
     apb_expect(ADDR_TAG_ERR01, {16'(tag_errors[1]), 16'(tag_errors[0])}, 1'b0);
     apb_expect(ADDR_TAG_ERR23, {16'(tag_errors[3]), 16'(tag_errors[2])}, 1'b0);
     apb_expect(ADDR_DETECT, {8'd0, 8'(replay_number), 16'(records_dropped)}, 1'b0);
     apb_expect(ADDR_PROFILE_ERR, {16'd0, 16'(profile_errors)}, 1'b0);
   endtask
 
+  // the profile stream's state in STATUS, once the snapshot has caught up
+  task automatic check_synchronised(bit expected);
+    logic [31:0] data;
+    repeat (40) @(posedge apb_pclk);
+    apb_read(ADDR_STATUS, data);
+    if (top_sync != expected)
+      fail($sformatf("bench model synchronised %0d, expected %0d", top_sync, expected));
+    if (data[5] !== expected)
+      fail($sformatf("STATUS %h, expected synchronised %0d", data, expected));
+  endtask
+
   // resets
   task automatic core_reset(int cycles = 4);
     #($urandom_range(90, 10) * core_period / 100.0);
@@ -2431,8 +2442,10 @@ module prach_tb;
         fault_lag = 1;
       start_traffic(1);
       wait_drained();
+      check_synchronised(1'b0);
       start_traffic(1);
       wait_drained();
+      check_synchronised(1'b1);
     end
     check_status(1'b0);
     if (profile_errors != 4)
