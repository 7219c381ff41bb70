diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index cdf719e..22575ca 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -34,6 +34,7 @@ module reg_block
   localparam logic [9:0]  ADDR_ID = 10'h000;
   localparam logic [9:0]  ADDR_ENABLE = 10'h001;
   localparam logic [9:0]  ADDR_LOCK = 10'h002;
+  localparam logic [9:0]  ADDR_CONTROL = 10'h003;
   localparam int          COUNTER_BASE = 'h010;
   localparam int          COUNTERS = 5;      // corrected codewords, corrected symbols, uncorrectable, drops, lock losses
   localparam logic [1:0]  KIND_UNCORRECTABLE = 2'b10;
@@ -222,11 +223,14 @@ module reg_block
 
   // REGISTERS
   logic [15:0]                         enable;
+  logic                                clear_on_read;     // CONTROL bit 0
   logic [31:0]                         counter [PHYS][COUNTERS];
   logic                                write_strobe;
+  logic                                clear_strobe;
   logic [31:0]                         read_value;
 
   assign write_strobe = command_valid && command_write;
+  assign clear_strobe = command_valid && (command_write || clear_on_read);
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -236,7 +240,16 @@ module reg_block
     end
   end
 
-  // A write of any value clears a counter; an event in the same cycle is kept.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      clear_on_read <= 1'b0;
+    end else if (write_strobe && command_addr == ADDR_CONTROL) begin
+      clear_on_read <= command_wdata[0];
+    end
+  end
+
+  // A write of any value clears a counter, and so does a read while CLEAR_ON_READ is set. The read
+  // still returns the value before the clear, and an event in the same cycle is kept.
   always_ff @(posedge core_clk) begin
     for (int p = 0; p < PHYS; p++) begin
       for (int k = 0; k < COUNTERS; k++) begin
@@ -244,7 +257,7 @@ module reg_block
         sum = {1'b0, counter[p][k]} + 33'(increment[p][k]);
         if (!core_rst_n) begin
           counter[p][k] <= '0;
-        end else if (write_strobe && command_addr == 10'(COUNTER_BASE + 8*p + k)) begin
+        end else if (clear_strobe && command_addr == 10'(COUNTER_BASE + 8*p + k)) begin
           counter[p][k] <= 32'(increment[p][k]);
         end else if (sum[32]) begin
           counter[p][k] <= '1;
@@ -268,6 +281,9 @@ module reg_block
     if (command_addr == ADDR_LOCK) begin
       read_value = {16'b0, codeword_lock, block_lock};
     end
+    if (command_addr == ADDR_CONTROL) begin
+      read_value = {31'b0, clear_on_read};
+    end
     for (int p = 0; p < PHYS; p++) begin
       for (int k = 0; k < COUNTERS; k++) begin
         if (command_addr == 10'(COUNTER_BASE + 8*p + k)) begin
