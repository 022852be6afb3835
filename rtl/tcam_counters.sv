// Lookup and hit counters of the results that leave the east edge.
module tcam_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        p6_valid,
  input  logic        hit_next,
  input  logic        write_lookup,
  input  logic        write_hit,
  input  logic [3:0]  write_lanes,
  input  logic [31:0] write_data,
  output logic [31:0] lookup_count,
  output logic [31:0] hit_count
);

  logic        lookup_copy;
  logic        hit_copy;
  logic        strobe_seen;
  logic        lookup_load;
  logic        hit_load;
  logic        hit_enable;
  logic [31:0] lane_mask;
  logic [31:0] lookup_merged;
  logic [31:0] hit_merged;

  // COUNT ENABLES
  // Copies of the inputs of the P7 valid and hit flops, so that the east port
  // registers get no new load. The reset is an AND, not an if, because a copy
  // that shared the reset multiplexer of a P7 flop would change its netlist name.
  (* keep *)
  always_ff @(posedge clk) begin
    lookup_copy <= p6_valid & reset_n;
    hit_copy <= hit_next & reset_n;
  end

  assign hit_enable = lookup_copy & hit_copy;

  // WRITE PULSE
  // A write strobe lasts one axi_clk cycle, which is two clk cycles, so the
  // counter is written at the first of them only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= (write_lookup | write_hit) & !strobe_seen;
    end
  end

  assign lookup_load = write_lookup & !strobe_seen;
  assign hit_load = write_hit & !strobe_seen;

  // BYTE LANES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_mask[8*b+:8] = {8{write_lanes[b]}};
    end
  end

  assign lookup_merged = (write_data & lane_mask) | (lookup_count & ~lane_mask);
  assign hit_merged = (write_data & lane_mask) | (hit_count & ~lane_mask);

  // COUNTERS
  // A write takes the place of the count of its cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_count <= '0;
    end else if (lookup_load) begin
      lookup_count <= lookup_merged;
    end else begin
      lookup_count <= lookup_count + 32'(lookup_copy);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_count <= '0;
    end else if (hit_load) begin
      hit_count <= hit_merged;
    end else begin
      hit_count <= hit_count + 32'(hit_enable);
    end
  end

endmodule
