diff -ruN a/rtl/tcam_axi_regs.sv b/rtl/tcam_axi_regs.sv
--- a/rtl/tcam_axi_regs.sv
+++ b/rtl/tcam_axi_regs.sv
@@ -35,6 +35,12 @@
   input  logic                             engine_busy,
   input  logic                             core_in_reset,
   input  logic [RULES-1:0]                 rule_valid,
+  output logic                             counter_write_lookup,
+  output logic                             counter_write_hit,
+  output logic [3:0]                       counter_write_lanes,
+  output logic [31:0]                      counter_write_data,
+  input  logic [31:0]                      lookup_count,
+  input  logic [31:0]                      hit_count,
   input  logic                             scan_enable
 );
 
@@ -43,6 +49,8 @@
   localparam int STATUS_WORD = int'(STATUS_ADDRESS[11:2]);
   localparam int COMMAND_WORD = int'(RULE_COMMAND_ADDRESS[11:2]);
   localparam int INDEX_WORD = int'(RULE_INDEX_ADDRESS[11:2]);
+  localparam int LOOKUP_WORD = int'(LOOKUP_COUNT_ADDRESS[11:2]);
+  localparam int HIT_WORD = int'(HIT_COUNT_ADDRESS[11:2]);
   localparam int VALUE_WORD = int'(RULE_VALUE_ADDRESS[11:2]);
   localparam int CARE_WORD = int'(RULE_CARE_ADDRESS[11:2]);
   localparam int XBAR_WORD = int'(XBAR_ADDRESS[11:2]);
@@ -114,6 +122,26 @@
     end
   end
 
+  // COUNTER WRITES
+  // Registered here because the pins arrive too late for the clk edge in the
+  // middle of the axi_clk cycle. A write during a core reset sets no strobe,
+  // since the core would otherwise perform it once its reset ends.
+  always_ff @(posedge axi_clk) begin
+    if (!axi_reset_n) begin
+      counter_write_lookup <= 1'b0;
+      counter_write_hit <= 1'b0;
+    end else begin
+      counter_write_lookup <= write_select[LOOKUP_WORD] && |s_axi_wstrb && !core_in_reset;
+      counter_write_hit <= write_select[HIT_WORD] && |s_axi_wstrb && !core_in_reset;
+    end
+  end
+
+  // Lanes and data are read only while a strobe is 1
+  always_ff @(posedge axi_clk) begin
+    counter_write_lanes <= s_axi_wstrb;
+    counter_write_data <= s_axi_wdata;
+  end
+
   // Each byte register below sits behind its own clock gate. The gate also
   // opens during reset, because a closed gate would hold off the reset value.
 
@@ -283,6 +311,8 @@
       register_map[i] = '0;
     register_map[STATUS_WORD] = {30'd0, core_in_reset, busy};
     register_map[INDEX_WORD] = 32'(stage_index);
+    register_map[LOOKUP_WORD] = lookup_count;
+    register_map[HIT_WORD] = hit_count;
     for (int i = 0; i < KEY_WORDS; i++) begin
       register_map[VALUE_WORD + i] = value_words[32*i +: 32];
       register_map[CARE_WORD + i] = care_words[32*i +: 32];
diff -ruN a/rtl/tcam_counters.sv b/rtl/tcam_counters.sv
--- /dev/null
+++ b/rtl/tcam_counters.sv
@@ -0,0 +1,83 @@
+// Lookup and hit counters of the results that leave the east edge.
+module tcam_counters (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        p6_valid,
+  input  logic        hit_next,
+  input  logic        write_lookup,
+  input  logic        write_hit,
+  input  logic [3:0]  write_lanes,
+  input  logic [31:0] write_data,
+  output logic [31:0] lookup_count,
+  output logic [31:0] hit_count
+);
+
+  logic        lookup_copy;
+  logic        hit_copy;
+  logic        strobe_seen;
+  logic        lookup_load;
+  logic        hit_load;
+  logic        hit_enable;
+  logic [31:0] lane_mask;
+  logic [31:0] lookup_merged;
+  logic [31:0] hit_merged;
+
+  // COUNT ENABLES
+  // Copies of the inputs of the P7 valid and hit flops, so that the east port
+  // registers get no new load. The reset is an AND, not an if, because a copy
+  // that shared the reset multiplexer of a P7 flop would change its netlist name.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    lookup_copy <= p6_valid & reset_n;
+    hit_copy <= hit_next & reset_n;
+  end
+
+  assign hit_enable = lookup_copy & hit_copy;
+
+  // WRITE PULSE
+  // A write strobe lasts one axi_clk cycle, which is two clk cycles, so the
+  // counter is written at the first of them only.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      strobe_seen <= 1'b0;
+    end else begin
+      strobe_seen <= (write_lookup | write_hit) & !strobe_seen;
+    end
+  end
+
+  assign lookup_load = write_lookup & !strobe_seen;
+  assign hit_load = write_hit & !strobe_seen;
+
+  // BYTE LANES
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      lane_mask[8*b+:8] = {8{write_lanes[b]}};
+    end
+  end
+
+  assign lookup_merged = (write_data & lane_mask) | (lookup_count & ~lane_mask);
+  assign hit_merged = (write_data & lane_mask) | (hit_count & ~lane_mask);
+
+  // COUNTERS
+  // A write takes the place of the count of its cycle.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      lookup_count <= '0;
+    end else if (lookup_load) begin
+      lookup_count <= lookup_merged;
+    end else begin
+      lookup_count <= lookup_count + 32'(lookup_copy);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      hit_count <= '0;
+    end else if (hit_load) begin
+      hit_count <= hit_merged;
+    end else begin
+      hit_count <= hit_count + 32'(hit_enable);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tcam_pkg.sv b/rtl/tcam_pkg.sv
--- a/rtl/tcam_pkg.sv
+++ b/rtl/tcam_pkg.sv
@@ -52,6 +52,8 @@
   localparam logic [11:0] STATUS_ADDRESS = 12'h000;
   localparam logic [11:0] RULE_COMMAND_ADDRESS = 12'h004;
   localparam logic [11:0] RULE_INDEX_ADDRESS = 12'h008;
+  localparam logic [11:0] LOOKUP_COUNT_ADDRESS = 12'h010;
+  localparam logic [11:0] HIT_COUNT_ADDRESS = 12'h014;
   localparam logic [11:0] RULE_VALUE_ADDRESS = 12'h020;
   localparam logic [11:0] RULE_CARE_ADDRESS = 12'h040;
   localparam logic [11:0] XBAR_ADDRESS = 12'h060;
diff -ruN a/rtl/tcam_priority.sv b/rtl/tcam_priority.sv
--- a/rtl/tcam_priority.sv
+++ b/rtl/tcam_priority.sv
@@ -9,7 +9,8 @@
   input  logic                  p6_valid,
   input  logic [RULES-1:0]      match,
   output logic                  hit,
-  output logic [INDEX_BITS-1:0] index
+  output logic [INDEX_BITS-1:0] index,
+  output logic                  hit_next
 );
 
   logic                                   p6_clk;
@@ -19,7 +20,6 @@
   logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0] group_index_next;
   logic [GROUPS-1:0]                      group_any;
   logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0] group_index;
-  logic                                   hit_next;
   logic [INDEX_BITS-1:0]                  index_next;
 
   // GROUP ENCODE
diff -ruN a/rtl/tcam_stage.sv b/rtl/tcam_stage.sv
--- a/rtl/tcam_stage.sv
+++ b/rtl/tcam_stage.sv
@@ -76,6 +76,13 @@
   logic [RULES-1:0]                       window_mask;
   logic [COLUMNS-1:0][RULES-1:0]          column_match;
   logic [RULES-1:0]                       candidates;
+  logic                                   hit_next;
+  logic                                   counter_write_lookup;
+  logic                                   counter_write_hit;
+  logic [3:0]                             counter_write_lanes;
+  logic [31:0]                            counter_write_data;
+  logic [31:0]                            lookup_count;
+  logic [31:0]                            hit_count;
 
   // RESET SYNCHRONIZERS
   tcam_reset_sync u_core_reset (
@@ -125,6 +132,12 @@
     .engine_busy        (engine_busy),
     .core_in_reset      (core_in_reset),
     .rule_valid         (rule_valid),
+    .counter_write_lookup(counter_write_lookup),
+    .counter_write_hit  (counter_write_hit),
+    .counter_write_lanes(counter_write_lanes),
+    .counter_write_data (counter_write_data),
+    .lookup_count       (lookup_count),
+    .hit_count          (hit_count),
     .scan_enable        (scan_en)
   );
 
@@ -219,7 +232,8 @@
     .p6_valid   (station_valid[6]),
     .match      (candidates),
     .hit        (res_hit),
-    .index      (res_index)
+    .index      (res_index),
+    .hit_next   (hit_next)
   );
 
   // RULE WRITES
@@ -246,6 +260,20 @@
     .rule_valid         (rule_valid)
   );
 
+  // STATISTICS COUNTERS
+  tcam_counters u_counters (
+    .clk         (clk),
+    .reset_n     (core_reset_n),
+    .p6_valid    (station_valid[6]),
+    .hit_next    (hit_next),
+    .write_lookup(counter_write_lookup),
+    .write_hit   (counter_write_hit),
+    .write_lanes (counter_write_lanes),
+    .write_data  (counter_write_data),
+    .lookup_count(lookup_count),
+    .hit_count   (hit_count)
+  );
+
   // SCAN
   // The scan outputs stay low until the chains are stitched in the layout.
   assign scan_out = '0;
