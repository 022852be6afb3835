// Rule-write engine that rewrites one rule column in the free SRAM cycles.
module tcam_rule_engine
  import tcam_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  lookup_next,
  input  logic                  command_request,
  input  logic [KEY_BITS-1:0]   stage_value,
  input  logic [KEY_BITS-1:0]   stage_care,
  input  logic [INDEX_BITS-1:0] stage_index,
  input  logic                  stage_enable,
  output logic                  command_acknowledge,
  output logic                  engine_busy,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [SLICE_BITS-1:0] sram_address,
  output logic                  sram_reading,
  output logic                  hold_capture,
  output logic [KEY_BITS-1:0]   rule_value,
  output logic [KEY_BITS-1:0]   rule_care,
  output logic [INDEX_BITS-1:0] rule_index,
  output logic [RULES-1:0]      rule_valid
);

  logic                  take;
  logic                  start;
  logic                  copy_clk;
  logic                  sequencing;
  logic                  write_phase;
  logic [SLICE_BITS-1:0] word_address;
  logic                  active;
  logic                  access;
  logic                  write_access;
  logic                  last_write;
  logic [2:0]            drain;
  logic                  finish;
  logic                  valid_enable;
  logic                  valid_clk;
  logic [INDEX_BITS-1:0] valid_target;

  // COMMAND HANDSHAKE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_acknowledge <= 1'b0;
    end else begin
      command_acknowledge <= command_request;
    end
  end

  assign take = command_request & !command_acknowledge;
  assign start = take & stage_enable;

  // RULE COPY
  tcam_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_enable),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    rule_value <= stage_value;
    rule_care <= stage_care;
    rule_index <= stage_index;
  end

  // FREE CYCLE DECISION
  // Each edge decides the SRAM access of the next edge, which is free when P1 holds no header now.
  assign active = sequencing | start;
  assign access = active & !lookup_next;
  assign write_access = access & write_phase;
  assign last_write = write_access & (word_address == SLICE_BITS'(WORDS - 1));
  assign sram_reading = sram_enable & !sram_write;

  // WORD SEQUENCE
  // The word address wraps to 0 after the last write and is then ready for the next command.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequencing <= 1'b0;
      write_phase <= 1'b0;
      word_address <= '0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      hold_capture <= 1'b0;
    end else begin
      sequencing <= active & !last_write;
      write_phase <= write_phase ^ access;
      if (write_access) begin
        word_address <= word_address + SLICE_BITS'(1);
      end
      sram_enable <= access;
      sram_write <= write_access;
      hold_capture <= sram_reading & lookup_next;
    end
  end

  // ADDRESS
  always_ff @(posedge clk) begin
    sram_address <= word_address;
  end

  // END OF REWRITE
  // The rule is enabled two edges after its last write, once every lookup that read the old column has passed P5.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= '0;
      engine_busy <= 1'b0;
    end else begin
      drain <= {drain[1:0], last_write};
      engine_busy <= (engine_busy | start) & !finish;
    end
  end

  assign finish = drain[2];

  // RULE VALID
  assign valid_enable = take | finish | !reset_n;
  assign valid_target = take ? stage_index : rule_index;

  tcam_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (valid_enable),
    .test_enable(scan_enable),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      rule_valid <= '0;
    end else begin
      rule_valid[valid_target] <= finish;
    end
  end

endmodule
