--- a/rtl/top/apb_interface.sv
+++ b/rtl/top/apb_interface.sv
@@ -21,7 +21,7 @@
   input  logic        core_down
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B54_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B54_0002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -63,7 +63,7 @@
   // Decode the address
   assign word        = apb_paddr[11:2];
   assign is_id       = word == 10'd0;
-  assign is_register = word[9:4] == 6'd0 && word[3:0] <= 4'd13;
+  assign is_register = word[9:4] == 6'd0;
   assign is_table    = word[9:8] == 2'd1 || word[9:8] == 2'd2;
 
   // Answer ID, unmapped addresses and a core in reset here
--- a/rtl/top/core_registers.sv
+++ b/rtl/top/core_registers.sv
@@ -21,6 +21,7 @@
   output logic [31:0] cfg_lock_threshold,
   output logic [4:0]  cfg_power_shift,
   output logic [31:0] cfg_thickness_scale,
+  output logic [15:0] thin_limit,
   output logic        frame_pending,
   input  logic        frame_applied,
   output logic        bist_start,
@@ -29,6 +30,7 @@
   input  logic [10:0] bist_fail,
   input  logic        gate_done,
   input  logic        gate_malformed,
+  input  logic        thin_counted,
   input  logic        window_idle,
   input  logic        dealer_idle,
   input  logic        fifo_empty,
@@ -59,6 +61,8 @@
   localparam logic [3:0] THICKNESS_SCALE = 4'd11;
   localparam logic [3:0] GATE_ERRORS     = 4'd12;
   localparam logic [3:0] BIST_FAIL       = 4'd13;
+  localparam logic [3:0] THIN_LIMIT      = 4'd14;
+  localparam logic [3:0] THIN_COUNT      = 4'd15;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -75,6 +79,7 @@
   logic [9:0]  access_address;
   logic [31:0] access_wdata;
   logic [15:0] gate_errors;
+  logic [15:0] thin_count;
   logic        table_is_cosine;
 
   logic        is_table;
@@ -84,6 +89,7 @@
   logic        command_frame;
   logic        command_bist;
   logic        command_clear;
+  logic        thin_clear;
   logic        table_grant;
   logic        bist_passed;
   logic [31:0] status_word;
@@ -128,6 +134,7 @@
   assign command_frame  = register_write && register_index == COMMAND && access_wdata[0];
   assign command_bist   = register_write && register_index == COMMAND && access_wdata[1];
   assign command_clear  = register_write && register_index == COMMAND && access_wdata[2];
+  assign thin_clear     = register_write && register_index == COMMAND && access_wdata[3];
   assign table_grant    = table_is_cosine ? cosine_grant : window_grant;
 
   // Step the access
@@ -269,6 +276,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      thin_limit <= 16'd0;
+    end else if (register_write && register_index == THIN_LIMIT) begin
+      thin_limit <= access_wdata[15:0];
+    end
+  end
+
   // Hold a frame start until the input reaches a gate boundary
   // A new command wins over the clear, so a frame start written while the
   // previous one is applied is not lost.
@@ -293,6 +308,21 @@
     end
   end
 
+  // Count thin walls
+  // Each counted result adds one below 0xFFFF and nothing at it, so the
+  // clock gate's enable is only the counted result or the clear. With the
+  // saturation in the enable, synthesis took it from the incrementer's
+  // carry chain, and the gate's enable missed setup by 1.4 ns.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      thin_count <= 16'd0;
+    end else if (thin_clear) begin
+      thin_count <= 16'd0;
+    end else if (thin_counted) begin
+      thin_count <= thin_count + {15'd0, thin_count != 16'hFFFF};
+    end
+  end
+
   // Start the BIST only on an idle engine
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -329,6 +359,8 @@
       THICKNESS_SCALE: register_rdata = cfg_thickness_scale;
       GATE_ERRORS:     register_rdata = {16'd0, gate_errors};
       BIST_FAIL:       register_rdata = {21'd0, bist_fail};
+      THIN_LIMIT:      register_rdata = {16'd0, thin_limit};
+      THIN_COUNT:      register_rdata = {16'd0, thin_count};
       default:         register_rdata = 32'd0;
     endcase
   end
--- a/rtl/top/result_collector.sv
+++ b/rtl/top/result_collector.sv
@@ -12,6 +12,8 @@
   output logic         thk_valid,
   input  logic         thk_ready,
   output logic [63:0]  thk_data,
+  input  logic [15:0]  thin_limit,
+  output logic         thin_counted,
   output logic         idle,
   input  logic         bist_enable,
   input  logic         bist_read,
@@ -41,6 +43,7 @@
   logic        previous_match;
   logic [16:0] change_wide;
   logic [7:0]  clear_address;
+  logic        thin_flag;
 
   logic        head_mark;
   logic [1:0]  head_lane;
@@ -181,6 +184,19 @@
     end
   end
 
+  // Compare a locked result with the thin-wall limit
+  // The comparison is registered with thk_data to keep thk_ready one gate
+  // away from the count, within the output port budget.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      thin_flag <= 1'b0;
+    end else if (state == WRITE) begin
+      thin_flag <= result_flags[0] && result_thickness < thin_limit;
+    end
+  end
+
+  assign thin_counted = thk_valid && thk_ready && thin_flag;
+
   // Clear the previous line at a frame mark
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/top/karlo_tfm.sv
+++ b/rtl/top/karlo_tfm.sv
@@ -59,6 +59,8 @@
   logic        frame_pending;
   logic        frame_applied;
   logic        bist_start;
+  logic [15:0] thin_limit;
+  logic        thin_counted;
 
   // Table access
   logic        window_request;
@@ -196,6 +198,7 @@
     .cfg_lock_threshold  (cfg_lock_threshold),
     .cfg_power_shift     (cfg_power_shift),
     .cfg_thickness_scale (cfg_thickness_scale),
+    .thin_limit          (thin_limit),
     .frame_pending       (frame_pending),
     .frame_applied       (frame_applied),
     .bist_start          (bist_start),
@@ -204,6 +207,7 @@
     .bist_fail           (bist_fail),
     .gate_done           (gate_done),
     .gate_malformed      (gate_malformed),
+    .thin_counted        (thin_counted),
     .window_idle         (gate_idle),
     .dealer_idle         (dealer_idle),
     .fifo_empty          (fifo_empty),
@@ -312,6 +316,8 @@
     .thk_valid    (thk_valid),
     .thk_ready    (thk_ready),
     .thk_data     (thk_data),
+    .thin_limit   (thin_limit),
+    .thin_counted (thin_counted),
     .idle         (collector_idle),
     .bist_enable  (previous_bist_enable),
     .bist_read    (previous_bist_read),
