// One key slice around its SRAM, with the rule-write datapath.
module tcam_slice
  import tcam_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_enable,
  input  logic                  lookup,
  input  logic [SLICE_BITS-1:0] key_slice,
  input  logic                  engine_enable,
  input  logic                  engine_write,
  input  logic [SLICE_BITS-1:0] engine_address,
  input  logic                  sram_reading,
  input  logic                  hold_capture,
  input  logic [INDEX_BITS-1:0] rule_index,
  input  logic [SLICE_BITS-1:0] rule_value,
  input  logic [SLICE_BITS-1:0] rule_care,
  output logic [RULES-1:0]      read_data
);

  localparam int HOLD_GATES = RULES / GATE_BITS;

  logic                  match_bit;
  logic [INDEX_BITS-1:0] index_copy;
  logic                  write_bypass;
  logic [RULES-1:0]      inserted;
  logic [RULES-1:0]      hold;
  logic                  chip_enable;
  logic [SLICE_BITS-1:0] address;
  logic [RULES-1:0]      write_data;

  // MATCH BIT
  // Registered from the engine address, which is steady from the cycle before the read until the write.
  always_ff @(posedge clk) begin
    match_bit <= ((engine_address ^ rule_value) & rule_care) == '0;
  end

  // LOCAL ENGINE COPIES
  // The engine's index and write source would cross the die into every decoder and write-data mux,
  // so each slice registers its own, kept so that synthesis does not merge them. The index copy lags
  // the take by one edge and is first used two edges after it, at the first write or hold capture.
  (* keep *)
  always_ff @(posedge clk) begin
    index_copy <= rule_index;
    write_bypass <= sram_reading;
  end

  // BIT INSERT
  always_comb begin
    inserted = read_data;
    inserted[index_copy] = match_bit;
  end

  // HOLD REGISTER
  for (genvar g = 0; g < HOLD_GATES; g++) begin : hold_group
    logic                 gated_clk;
    logic [GATE_BITS-1:0] hold_part;

    tcam_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (hold_capture),
      .test_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hold_part <= inserted[g*GATE_BITS+:GATE_BITS];
    end

    assign hold[g*GATE_BITS+:GATE_BITS] = hold_part;
  end

  // WRITE DATA
  // A write right after its read takes the inserted word straight from the read data.
  assign write_data = write_bypass ? inserted : hold;

  // SRAM PORT
  assign chip_enable = lookup | engine_enable;
  assign address = lookup ? key_slice : engine_address;

  tcam_sram u_sram (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(engine_write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

endmodule
