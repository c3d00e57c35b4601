diff -ruN a/rtl/korhogo_peak.sv b/rtl/korhogo_peak.sv
--- a/rtl/korhogo_peak.sv
+++ b/rtl/korhogo_peak.sv
@@ -70,6 +70,7 @@
   logic signed [25:0] above_low;
   logic signed [25:0] below_high;
   logic               in_window;
+  logic               near_dc;          // |ks| <= DC_WIDTH
   logic               dc_allowed;
   logic               stage2_last;
   logic               stage2_compared;
@@ -84,7 +85,12 @@
   assign above_low  = bin_offset - 26'(low_offset);
   assign below_high = 26'(high_offset) - bin_offset;
   assign in_window  = !above_low[25] && !below_high[25];
-  assign dc_allowed = !core_config.dc_exclude || (stage1_bin != 7'd0);
+
+  // A width of at most 3 reaches only bins 0 to 3 and 125 to 127. In the upper
+  // band 128 - k <= width is the same as ~k[1:0] < width, so no subtraction is needed.
+  assign near_dc    = ((stage1_bin[6:2] == 5'd0) && (stage1_bin[1:0] <= core_config.dc_width))
+                   || ((stage1_bin[6:2] == 5'h1F) && (~stage1_bin[1:0] < core_config.dc_width));
+  assign dc_allowed = !core_config.dc_exclude || !near_dc;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/korhogo_pkg.sv b/rtl/korhogo_pkg.sv
--- a/rtl/korhogo_pkg.sv
+++ b/rtl/korhogo_pkg.sv
@@ -2,7 +2,9 @@
 package korhogo_pkg;
 
   // SWEEP CONFIGURATION
+  // dc_width leads so that the packed index of every older field stays as it was.
   typedef struct packed {
+    logic [1:0]  dc_width;       // bins left out each side of DC
     logic [23:0] win_lo;
     logic [23:0] win_hi;
     logic [23:0] step;
diff -ruN a/rtl/korhogo_regs.sv b/rtl/korhogo_regs.sv
--- a/rtl/korhogo_regs.sv
+++ b/rtl/korhogo_regs.sv
@@ -41,7 +41,7 @@
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B41_0000 | 32'(NUM_LANES);
+  localparam logic [31:0] BLOCK_ID = 32'h4B41_0010 | 32'(NUM_LANES);  // revision 1 in bits 7:4
 
   // REGISTER INDEX (byte address bits 11:2)
   localparam logic [9:0] INDEX_ID          = 10'h000;
@@ -167,6 +167,7 @@
           INDEX_CTRL: begin
             axi_hold              <= s_axi_wdata[2];
             axi_config.dc_exclude <= s_axi_wdata[3];
+            axi_config.dc_width   <= s_axi_wdata[5:4];
           end
           INDEX_WIN_LO: axi_config.win_lo <= s_axi_wdata[23:0];
           INDEX_WIN_HI: axi_config.win_hi <= s_axi_wdata[23:0];
@@ -223,7 +224,7 @@
     read_word   = '0;
     case (read_index)
       INDEX_ID:          read_word = BLOCK_ID;
-      INDEX_CTRL:        read_word = {28'd0, axi_config.dc_exclude, axi_hold, 2'b00};
+      INDEX_CTRL:        read_word = {26'd0, axi_config.dc_width, axi_config.dc_exclude, axi_hold, 2'b00};
       INDEX_STATUS:      read_word = {24'd0, core_status.window_open, core_status.detected, core_status.locked,
                                       core_in_reset, core_status.state};
       INDEX_IRQ_STATUS:  read_word = 32'(irq_status);
