diff --git a/rtl/pfm_counters.sv b/rtl/pfm_counters.sv
index a25484c..d67033a 100644
--- a/rtl/pfm_counters.sv
+++ b/rtl/pfm_counters.sv
@@ -18,6 +18,7 @@ module pfm_counters (
   output logic        flush_ready,
 
   input  logic        strobe,
+  output logic        swap_taken,
 
   input  logic        read_valid,
   input  logic [5:0]  read_channel,
@@ -208,6 +209,8 @@ module pfm_counters (
   // three cycles apart.
   assign swap = swap_request && !flush_read && !flush_hold;
 
+  assign swap_taken = swap;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       strobe_last   <= 1'b0;
diff --git a/rtl/pfm_regs.sv b/rtl/pfm_regs.sv
index 31fbd30..52ac8e0 100644
--- a/rtl/pfm_regs.sv
+++ b/rtl/pfm_regs.sv
@@ -21,6 +21,8 @@ module pfm_regs (
   input  logic        counter_read_done,
   input  logic [15:0] counter_read_data,
 
+  input  logic        swap_taken,
+
   input  logic        port_request,
   input  logic        port_write,
   input  logic [11:0] port_address,
@@ -40,13 +42,15 @@ module pfm_regs (
   localparam int          GROUPS       = (CHANNELS + 7) / 8;
   localparam logic [63:0] PRESENT      = {64{1'b1}} >> (64 - CHANNELS);
 
-  localparam logic [31:0] ID_VALUE     = 32'h5046_4D31;
+  localparam logic [31:0] ID_VALUE     = 32'h5046_4D32;
 
   localparam logic [7:0]  REG_ID         = 8'h00;
   localparam logic [7:0]  REG_IRQ_ENABLE = 8'h01;
-  localparam logic [7:0]  REG_CHANNELS   = 8'h02;
-  localparam logic [7:0]  REG_PENDING_LO = 8'h04;
-  localparam logic [7:0]  REG_PENDING_HI = 8'h05;
+  localparam logic [7:0]  REG_CHANNELS      = 8'h02;
+  localparam logic [7:0]  REG_GLOBAL_EVENT  = 8'h03;
+  localparam logic [7:0]  REG_PENDING_LO    = 8'h04;
+  localparam logic [7:0]  REG_PENDING_HI    = 8'h05;
+  localparam logic [7:0]  REG_GLOBAL_ENABLE = 8'h06;
 
   localparam logic [3:0]  PAGE_GLOBAL  = 4'h0;
   localparam logic [3:0]  PAGE_CONFIG  = 4'h1;
@@ -96,6 +100,8 @@ module pfm_regs (
   logic       config_write;
   logic       event_write;
   logic       irq_enable_write;
+  logic       global_event_write;
+  logic       global_enable_write;
   logic       counter_start;
 
   assign page         = access_address[11:8];
@@ -105,6 +111,8 @@ module pfm_regs (
   assign config_write     = decode_stage && access_write && page == PAGE_CONFIG && channel_page;
   assign event_write      = decode_stage && access_write && page == PAGE_EVENT && channel_page;
   assign irq_enable_write = decode_stage && access_write && page == PAGE_GLOBAL && offset == REG_IRQ_ENABLE;
+  assign global_event_write  = decode_stage && access_write && page == PAGE_GLOBAL && offset == REG_GLOBAL_EVENT;
+  assign global_enable_write = decode_stage && access_write && page == PAGE_GLOBAL && offset == REG_GLOBAL_ENABLE;
   assign counter_start    = !access_write && page == PAGE_COUNTER && PRESENT[offset[7:2]];
 
   // ----------------------------------------------------------------- configuration
@@ -191,6 +199,29 @@ module pfm_regs (
     end
   end
 
+  // ----------------------------------------------------------------- interval event
+  // A swap during initialization closes no second, so it sets nothing. A
+  // clear in the cycle of a swap leaves the event set.
+  logic interval_event;
+  logic interval_enable;
+  logic interval_set;
+  logic interval_clear;
+
+  assign interval_set   = swap_taken && !init_active;
+  assign interval_clear = global_event_write && access_wdata[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      interval_event  <= 1'b0;
+      interval_enable <= 1'b0;
+    end else begin
+      interval_event <= (interval_event && !interval_clear) || interval_set;
+      if (global_enable_write) begin
+        interval_enable <= access_wdata[0];
+      end
+    end
+  end
+
   // ----------------------------------------------------------------- global registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -201,7 +232,7 @@ module pfm_regs (
       if (irq_enable_write) begin
         irq_enable <= access_wdata;
       end
-      interrupt  <= |pending;
+      interrupt  <= |pending || (interval_event && interval_enable);
       core_ready <= !init_active;
     end
   end
@@ -214,12 +245,14 @@ module pfm_regs (
     case (page)
       PAGE_GLOBAL: begin
         case (offset)
-          REG_ID:         read_value = ID_VALUE;
-          REG_IRQ_ENABLE: read_value = {28'd0, irq_enable};
-          REG_CHANNELS:   read_value = CHANNELS;
-          REG_PENDING_LO: read_value = pending[31:0];
-          REG_PENDING_HI: read_value = pending[63:32];
-          default:        read_value = '0;
+          REG_ID:            read_value = ID_VALUE;
+          REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
+          REG_CHANNELS:      read_value = CHANNELS;
+          REG_GLOBAL_EVENT:  read_value = {31'd0, interval_event};
+          REG_PENDING_LO:    read_value = pending[31:0];
+          REG_PENDING_HI:    read_value = pending[63:32];
+          REG_GLOBAL_ENABLE: read_value = {31'd0, interval_enable};
+          default:           read_value = '0;
         endcase
       end
       PAGE_CONFIG: begin
diff --git a/rtl/pfm_top.sv b/rtl/pfm_top.sv
index d4011a7..619e180 100644
--- a/rtl/pfm_top.sv
+++ b/rtl/pfm_top.sv
@@ -321,6 +321,7 @@ module pfm_top
   logic [1:0]  counter_read_index;
   logic        counter_read_done;
   logic [15:0] counter_read_data;
+  logic        swap_taken;
 
   pfm_counters u_counters (
     .clk          (clk),
@@ -335,6 +336,7 @@ module pfm_top
     .flush_acc3   (flush_acc3),
     .flush_ready  (flush_ready),
     .strobe       (strobe),
+    .swap_taken   (swap_taken),
     .read_valid   (counter_read_valid),
     .read_channel (counter_read_channel),
     .read_index   (counter_read_index),
@@ -367,6 +369,7 @@ module pfm_top
     .counter_read_index  (counter_read_index),
     .counter_read_done   (counter_read_done),
     .counter_read_data   (counter_read_data),
+    .swap_taken          (swap_taken),
     .port_request        (port_request),
     .port_write          (port_write),
     .port_address        (port_address),
