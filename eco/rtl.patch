--- a/rtl/vrf_axi_regs.sv
+++ b/rtl/vrf_axi_regs.sv
@@ -26,10 +26,12 @@
   input  logic [31:0] store_count,
   input  logic [31:0] error_count,
   input  logic [31:0] stall_count,
-  output logic        count_enable
+  input  logic        error_flag,
+  output logic        count_enable,
+  output logic        status_clear
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4456_0104;
+  localparam logic [31:0] IDENTITY = 32'h4456_0204;
   localparam logic [11:0] ID_ADDR = 12'h000;
   localparam logic [11:0] CTRL_ADDR = 12'h004;
   localparam logic [11:0] STATUS_ADDR = 12'h008;
@@ -45,11 +47,13 @@
   logic        write_take;
   logic [11:0] write_addr_q;
   logic        write_bit_q;
+  logic        write_clear_q;
   logic        read_take;
   logic        read_pending_q;
   logic [11:0] read_addr_q;
   logic        count_enable_seen_q;
   logic        busy_seen_q;
+  logic        error_seen_q;
   logic [31:0] tmma_count_seen_q;
   logic [31:0] load_count_seen_q;
   logic [31:0] store_count_seen_q;
@@ -85,6 +89,7 @@
     if (write_offer) begin
       write_addr_q <= s_axi_awaddr;
       write_bit_q <= s_axi_wdata[0];
+      write_clear_q <= s_axi_wdata[1];
     end
   end
 
@@ -97,6 +102,9 @@
     end
   end
 
+  // STATUS write, one to clear ERROR in the clk domain
+  assign status_clear = write_take && write_addr_q == STATUS_ADDR && write_clear_q;
+
   // read handshake
   assign read_take = s_axi_arvalid && s_axi_arready;
 
@@ -119,6 +127,7 @@
       read_addr_q <= s_axi_araddr;
       count_enable_seen_q <= count_enable;
       busy_seen_q <= busy;
+      error_seen_q <= error_flag;
       tmma_count_seen_q <= tmma_count;
       load_count_seen_q <= load_count;
       store_count_seen_q <= store_count;
@@ -131,7 +140,7 @@
     case (read_addr_q)
       ID_ADDR: read_word = IDENTITY;
       CTRL_ADDR: read_word = {31'd0, count_enable_seen_q};
-      STATUS_ADDR: read_word = {31'd0, busy_seen_q};
+      STATUS_ADDR: read_word = {30'd0, error_seen_q, busy_seen_q};
       TMMA_COUNT_ADDR: read_word = tmma_count_seen_q;
       LOAD_COUNT_ADDR: read_word = load_count_seen_q;
       STORE_COUNT_ADDR: read_word = store_count_seen_q;
--- a/rtl/vrf_counters.sv
+++ b/rtl/vrf_counters.sv
@@ -11,7 +11,9 @@
   output logic [31:0] store_count,
   output logic [31:0] error_count,
   output logic [31:0] stall_count,
-  output logic        busy
+  output logic        busy,
+  input  logic        error_clear,
+  output logic        error_flag
 );
 
   localparam logic [1:0] KIND_TMMA = 2'd0;
@@ -20,6 +22,8 @@
   localparam logic [1:0] KIND_REFUSED = 2'd3;
 
   logic counting;
+  logic error_set;
+  logic error_clear_seen;
 
   // COUNT_EN is read straight from CTRL in the axi_clk domain as a timed synchronous
   // crossing, so a write acts on events from the next clk edge on.
@@ -60,4 +64,28 @@
     end
   end
 
+  // STATUS.ERROR
+  // The clear request from the axi_clk domain is high for one axi_clk cycle, so it is seen at two clk
+  // edges. It acts only at the second, which is the edge that takes the write.
+  assign error_set = report && report_kind == KIND_REFUSED;
+
+  always_ff @(posedge clk) begin
+    error_clear_seen <= error_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_flag <= 1'b0;
+    end else if (error_set) begin
+      error_flag <= 1'b1;
+    end else if (error_clear && error_clear_seen) begin
+      error_flag <= 1'b0;
+    end
+  end
+
+  clear_request_length: assert property (
+    @(posedge clk) disable iff (reset)
+    error_clear && error_clear_seen |=> !error_clear
+  );
+
 endmodule
--- a/rtl/vrf_spine.sv
+++ b/rtl/vrf_spine.sv
@@ -165,6 +165,8 @@
 
   logic              count_enable;
   logic              busy;
+  logic              error_flag;
+  logic              status_clear;
   logic [31:0]       tmma_count;
   logic [31:0]       load_count;
   logic [31:0]       store_count;
@@ -472,7 +474,9 @@
     .store_count  (store_count),
     .error_count  (error_count),
     .stall_count  (stall_count),
-    .busy         (busy)
+    .busy         (busy),
+    .error_clear  (status_clear),
+    .error_flag   (error_flag)
   );
 
   // control registers
@@ -502,7 +506,9 @@
     .store_count   (store_count),
     .error_count   (error_count),
     .stall_count   (stall_count),
-    .count_enable  (count_enable)
+    .error_flag    (error_flag),
+    .count_enable  (count_enable),
+    .status_clear  (status_clear)
   );
 
   // A strip beat enters the spine output register five edges after its read command,
