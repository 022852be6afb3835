// Top level of the ternary match stage.
module tcam_stage
  import tcam_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  // HEADER IN
  input  logic [HEADER_BITS-1:0] hdr_in_data,
  input  logic                   hdr_in_valid,
  input  logic [TENANT_BITS-1:0] hdr_in_tenant,

  // HEADER OUT
  output logic [HEADER_BITS-1:0] hdr_out_data,
  output logic                   hdr_out_valid,
  output logic [TENANT_BITS-1:0] hdr_out_tenant,

  // RESULT
  output logic                   res_hit,
  output logic [INDEX_BITS-1:0]  res_index,

  // HOST
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // SCAN
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  logic                                   core_reset_n;
  logic                                   host_reset_n;
  logic                                   core_in_reset;
  logic [STATIONS:0]                      station_valid;
  logic [STATIONS:0][TENANT_BITS-1:0]     station_tenant;
  logic [STATIONS:0][HEADER_BITS-1:0]     station_data;
  logic [KEY_BYTES*SELECT_BITS-1:0]       xbar_select;
  logic [TENANTS*INDEX_BITS-1:0]          tenant_base;
  logic [TENANTS*INDEX_BITS-1:0]          tenant_limit;
  logic [KEY_BITS-1:0]                    stage_value;
  logic [KEY_BITS-1:0]                    stage_care;
  logic [INDEX_BITS-1:0]                  stage_index;
  logic                                   stage_enable;
  logic                                   command_request;
  logic                                   command_acknowledge;
  logic                                   engine_busy;
  logic                                   sram_enable;
  logic                                   sram_write;
  logic [SLICE_BITS-1:0]                  sram_address;
  logic                                   sram_reading;
  logic                                   hold_capture;
  logic [KEY_BITS-1:0]                    rule_value;
  logic [KEY_BITS-1:0]                    rule_care;
  logic [INDEX_BITS-1:0]                  rule_index;
  logic [RULES-1:0]                       rule_valid;
  logic [KEY_BITS-1:0]                    key;
  logic [RULES-1:0]                       window_mask;
  logic [COLUMNS-1:0][RULES-1:0]          column_match;
  logic [RULES-1:0]                       candidates;
  logic                                   hit_next;
  logic                                   counter_write_lookup;
  logic                                   counter_write_hit;
  logic [3:0]                             counter_write_lanes;
  logic [31:0]                            counter_write_data;
  logic [31:0]                            lookup_count;
  logic [31:0]                            hit_count;

  // RESET SYNCHRONIZERS
  tcam_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(core_reset_n)
  );

  tcam_reset_sync u_host_reset (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_n_out(host_reset_n)
  );

  assign core_in_reset = !core_reset_n;

  // HOST REGISTERS
  tcam_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_reset_n        (host_reset_n),
    .axi_reset_pin_n    (axi_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .xbar_select        (xbar_select),
    .tenant_base        (tenant_base),
    .tenant_limit       (tenant_limit),
    .stage_value        (stage_value),
    .stage_care         (stage_care),
    .stage_index        (stage_index),
    .stage_enable       (stage_enable),
    .command_request    (command_request),
    .command_acknowledge(command_acknowledge),
    .engine_busy        (engine_busy),
    .core_in_reset      (core_in_reset),
    .rule_valid         (rule_valid),
    .counter_write_lookup(counter_write_lookup),
    .counter_write_hit  (counter_write_hit),
    .counter_write_lanes(counter_write_lanes),
    .counter_write_data (counter_write_data),
    .lookup_count       (lookup_count),
    .hit_count          (hit_count),
    .scan_enable        (scan_en)
  );

  // HEADER PIPELINE
  assign station_valid[0] = hdr_in_valid;
  assign station_tenant[0] = hdr_in_tenant;
  assign station_data[0] = hdr_in_data;

  for (genvar p = 1; p <= STATIONS; p++) begin : stations
    tcam_header_station u_station (
      .clk        (clk),
      .reset_n    (core_reset_n),
      .scan_enable(scan_en),
      .valid_in   (station_valid[p-1]),
      .tenant_in  (station_tenant[p-1]),
      .data_in    (station_data[p-1]),
      .valid_out  (station_valid[p]),
      .tenant_out (station_tenant[p]),
      .data_out   (station_data[p])
    );
  end

  assign hdr_out_valid = station_valid[STATIONS];
  assign hdr_out_tenant = station_tenant[STATIONS];
  assign hdr_out_data = station_data[STATIONS];

  // KEY
  tcam_crossbar u_crossbar (
    .clk        (clk),
    .scan_enable(scan_en),
    .valid_in   (station_valid[1]),
    .data_in    (station_data[1]),
    .select     (xbar_select),
    .key        (key)
  );

  // TENANT WINDOW
  tcam_tenant_window u_tenant_window (
    .clk         (clk),
    .scan_enable (scan_en),
    .p1_valid    (station_valid[1]),
    .p1_tenant   (station_tenant[1]),
    .p2_valid    (station_valid[2]),
    .p3_valid    (station_valid[3]),
    .tenant_base (tenant_base),
    .tenant_limit(tenant_limit),
    .mask        (window_mask)
  );

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : columns
    localparam int LOW = column_first(c) * SLICE_BITS;
    localparam int WIDTH = column_slices(c) * SLICE_BITS;

    tcam_column #(
      .COLUMN_SLICES(column_slices(c))
    ) u_column (
      .clk           (clk),
      .scan_enable   (scan_en),
      .lookup        (station_valid[2]),
      .capture       (station_valid[3]),
      .key           (key[LOW+:WIDTH]),
      .engine_enable (sram_enable),
      .engine_write  (sram_write),
      .engine_address(sram_address),
      .sram_reading  (sram_reading),
      .hold_capture  (hold_capture),
      .rule_index    (rule_index),
      .rule_value    (rule_value[LOW+:WIDTH]),
      .rule_care     (rule_care[LOW+:WIDTH]),
      .match         (column_match[c])
    );
  end

  // P5 CANDIDATES
  tcam_match_mask u_match_mask (
    .clk         (clk),
    .scan_enable (scan_en),
    .valid_in    (station_valid[4]),
    .column_match(column_match),
    .window_mask (window_mask),
    .rule_valid  (rule_valid),
    .match       (candidates)
  );

  // PRIORITY
  tcam_priority u_priority (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_enable(scan_en),
    .p5_valid   (station_valid[5]),
    .p6_valid   (station_valid[6]),
    .match      (candidates),
    .hit        (res_hit),
    .index      (res_index),
    .hit_next   (hit_next)
  );

  // RULE WRITES
  tcam_rule_engine u_rule_engine (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .lookup_next        (station_valid[1]),
    .command_request    (command_request),
    .stage_value        (stage_value),
    .stage_care         (stage_care),
    .stage_index        (stage_index),
    .stage_enable       (stage_enable),
    .command_acknowledge(command_acknowledge),
    .engine_busy        (engine_busy),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_reading       (sram_reading),
    .hold_capture       (hold_capture),
    .rule_value         (rule_value),
    .rule_care          (rule_care),
    .rule_index         (rule_index),
    .rule_valid         (rule_valid)
  );

  // STATISTICS COUNTERS
  tcam_counters u_counters (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .p6_valid    (station_valid[6]),
    .hit_next    (hit_next),
    .write_lookup(counter_write_lookup),
    .write_hit   (counter_write_hit),
    .write_lanes (counter_write_lanes),
    .write_data  (counter_write_data),
    .lookup_count(lookup_count),
    .hit_count   (hit_count)
  );

  // SCAN
  // The scan outputs stay low until the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
