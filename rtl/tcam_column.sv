// One macro column of slices, ANDed into its P4 register.
module tcam_column
  import tcam_pkg::*;
#(
  parameter int COLUMN_SLICES = 5
)
(
  input  logic                                clk,
  input  logic                                scan_enable,
  input  logic                                lookup,
  input  logic                                capture,
  input  logic [COLUMN_SLICES*SLICE_BITS-1:0] key,
  input  logic                                engine_enable,
  input  logic                                engine_write,
  input  logic [SLICE_BITS-1:0]               engine_address,
  input  logic                                sram_reading,
  input  logic                                hold_capture,
  input  logic [INDEX_BITS-1:0]               rule_index,
  input  logic [COLUMN_SLICES*SLICE_BITS-1:0] rule_value,
  input  logic [COLUMN_SLICES*SLICE_BITS-1:0] rule_care,
  output logic [RULES-1:0]                    match
);

  localparam int MATCH_GATES = RULES / GATE_BITS;

  logic [COLUMN_SLICES-1:0][RULES-1:0] read_data;
  logic [RULES-1:0]                    match_next;

  // SLICES
  for (genvar s = 0; s < COLUMN_SLICES; s++) begin : slices
    tcam_slice u_slice (
      .clk           (clk),
      .scan_enable   (scan_enable),
      .lookup        (lookup),
      .key_slice     (key[SLICE_BITS*s+:SLICE_BITS]),
      .engine_enable (engine_enable),
      .engine_write  (engine_write),
      .engine_address(engine_address),
      .sram_reading  (sram_reading),
      .hold_capture  (hold_capture),
      .rule_index    (rule_index),
      .rule_value    (rule_value[SLICE_BITS*s+:SLICE_BITS]),
      .rule_care     (rule_care[SLICE_BITS*s+:SLICE_BITS]),
      .read_data     (read_data[s])
    );
  end

  // WORD AND
  always_comb begin
    match_next = '1;
    for (int s = 0; s < COLUMN_SLICES; s++) begin
      match_next = match_next & read_data[s];
    end
  end

  // P4 REGISTER
  for (genvar g = 0; g < MATCH_GATES; g++) begin : match_group
    logic                 gated_clk;
    logic [GATE_BITS-1:0] match_part;

    tcam_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      match_part <= match_next[g*GATE_BITS+:GATE_BITS];
    end

    assign match[g*GATE_BITS+:GATE_BITS] = match_part;
  end

endmodule
