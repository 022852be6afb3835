// Two-level priority encoder that finds the lowest candidate rule.
module tcam_priority
  import tcam_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  p5_valid,
  input  logic                  p6_valid,
  input  logic [RULES-1:0]      match,
  output logic                  hit,
  output logic [INDEX_BITS-1:0] index,
  output logic                  hit_next
);

  logic                                   p6_clk;
  logic                                   p7_clk;
  logic                                   p7_enable;
  logic [GROUPS-1:0]                      group_any_next;
  logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0] group_index_next;
  logic [GROUPS-1:0]                      group_any;
  logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0] group_index;
  logic [INDEX_BITS-1:0]                  index_next;

  // GROUP ENCODE
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_next[g] = |match[g*GROUP_BITS+:GROUP_BITS];
      group_index_next[g] = '0;
      for (int b = GROUP_BITS - 1; b >= 0; b--) begin
        if (match[g*GROUP_BITS+b]) begin
          group_index_next[g] = GROUP_INDEX_BITS'(b);
        end
      end
    end
  end

  // P6 REGISTER
  tcam_clock_gate u_p6_gate (
    .clk        (clk),
    .enable     (p5_valid),
    .test_enable(scan_enable),
    .gated_clk  (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    group_any <= group_any_next;
    group_index <= group_index_next;
  end

  // GROUP SELECT
  always_comb begin
    hit_next = |group_any;
    index_next = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        index_next = {GROUP_INDEX_BITS'(g), group_index[g]};
      end
    end
  end

  // RESULT FLOPS
  assign p7_enable = p6_valid | !reset_n;

  tcam_clock_gate u_p7_gate (
    .clk        (clk),
    .enable     (p7_enable),
    .test_enable(scan_enable),
    .gated_clk  (p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    if (!reset_n) begin
      hit <= 1'b0;
      index <= '0;
    end else begin
      hit <= hit_next;
      index <= index_next;
    end
  end

endmodule
