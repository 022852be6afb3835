// AXI4-Lite slave holding the configuration and rule staging registers.
module tcam_axi_regs
  import tcam_pkg::*;
(
  input  logic                             axi_clk,
  input  logic                             axi_reset_n,
  input  logic                             axi_reset_pin_n,   // before the synchronizer

  input  logic [11:0]                      s_axi_awaddr,
  input  logic                             s_axi_awvalid,
  output logic                             s_axi_awready,
  input  logic [31:0]                      s_axi_wdata,
  input  logic [3:0]                       s_axi_wstrb,
  input  logic                             s_axi_wvalid,
  output logic                             s_axi_wready,
  output logic [1:0]                       s_axi_bresp,
  output logic                             s_axi_bvalid,
  input  logic                             s_axi_bready,
  input  logic [11:0]                      s_axi_araddr,
  input  logic                             s_axi_arvalid,
  output logic                             s_axi_arready,
  output logic [31:0]                      s_axi_rdata,
  output logic [1:0]                       s_axi_rresp,
  output logic                             s_axi_rvalid,
  input  logic                             s_axi_rready,

  output logic [KEY_BYTES*SELECT_BITS-1:0] xbar_select,
  output logic [TENANTS*INDEX_BITS-1:0]    tenant_base,
  output logic [TENANTS*INDEX_BITS-1:0]    tenant_limit,
  output logic [KEY_BITS-1:0]              stage_value,
  output logic [KEY_BITS-1:0]              stage_care,
  output logic [INDEX_BITS-1:0]            stage_index,
  output logic                             stage_enable,
  output logic                             command_request,
  input  logic                             command_acknowledge,
  input  logic                             engine_busy,
  input  logic                             core_in_reset,
  input  logic [RULES-1:0]                 rule_valid,
  output logic                             counter_write_lookup,
  output logic                             counter_write_hit,
  output logic [3:0]                       counter_write_lanes,
  output logic [31:0]                      counter_write_data,
  input  logic [31:0]                      lookup_count,
  input  logic [31:0]                      hit_count,
  input  logic                             scan_enable
);

  // REGISTER MAP
  localparam int MAP_WORDS = 64;  // 0x000 to 0x0FC
  localparam int STATUS_WORD = int'(STATUS_ADDRESS[11:2]);
  localparam int COMMAND_WORD = int'(RULE_COMMAND_ADDRESS[11:2]);
  localparam int INDEX_WORD = int'(RULE_INDEX_ADDRESS[11:2]);
  localparam int LOOKUP_WORD = int'(LOOKUP_COUNT_ADDRESS[11:2]);
  localparam int HIT_WORD = int'(HIT_COUNT_ADDRESS[11:2]);
  localparam int VALUE_WORD = int'(RULE_VALUE_ADDRESS[11:2]);
  localparam int CARE_WORD = int'(RULE_CARE_ADDRESS[11:2]);
  localparam int XBAR_WORD = int'(XBAR_ADDRESS[11:2]);
  localparam int TENANT_WORD = int'(TENANT_ADDRESS[11:2]);
  localparam int VALID_WORD = int'(RULE_VALID_ADDRESS[11:2]);

  // WRITE HANDSHAKE
  logic                 write_ready;
  logic                 write_handshake;
  logic                 write_response_valid;
  logic                 write_response_error;
  logic [MAP_WORDS-1:0] write_select;          // word of the handshake, one-hot

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n)
      write_ready <= 1'b0;
    else
      write_ready <= !write_ready && !write_response_valid && s_axi_awvalid && s_axi_wvalid;
  end

  assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_comb begin
    write_select = '0;
    if (write_handshake && s_axi_awaddr[11:8] == 4'd0)
      write_select[s_axi_awaddr[7:2]] = 1'b1;
  end

  // RULE COMMAND
  logic busy;
  logic command_write;
  logic command_refused;
  logic command_accepted;

  assign busy = command_request || command_acknowledge || engine_busy;

  assign command_write = write_select[COMMAND_WORD] && s_axi_wstrb[0];

  assign command_refused = command_write && (busy || core_in_reset);

  assign command_accepted = command_write && !command_refused;

  // COUNTER WRITE REFUSAL
  logic counter_write;
  logic counter_refused;

  assign counter_write = (write_select[LOOKUP_WORD] || write_select[HIT_WORD]) && |s_axi_wstrb;

  assign counter_refused = counter_write && core_in_reset;

  // A core reset clears the request too, which drops a command not yet taken
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n)
      command_request <= 1'b0;
    else if (command_accepted)
      command_request <= 1'b1;
    else if (command_acknowledge || core_in_reset)
      command_request <= 1'b0;
  end

  // No reset, because the core reads it only after an accepted command loads it
  always_ff @(posedge axi_clk) begin
    if (command_accepted)
      stage_enable <= s_axi_wdata[0];
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_handshake) begin
      write_response_valid <= 1'b1;
      write_response_error <= command_refused || counter_refused;
    end else if (s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  // COUNTER WRITES
  // Registered here because the pins arrive too late for the clk edge in the
  // middle of the axi_clk cycle. A write during a core reset sets no strobe,
  // since the core would otherwise perform it once its reset ends.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      counter_write_lookup <= 1'b0;
      counter_write_hit <= 1'b0;
    end else begin
      counter_write_lookup <= write_select[LOOKUP_WORD] && |s_axi_wstrb && !core_in_reset;
      counter_write_hit <= write_select[HIT_WORD] && |s_axi_wstrb && !core_in_reset;
    end
  end

  // Lanes and data are read only while a strobe is 1
  always_ff @(posedge axi_clk) begin
    counter_write_lanes <= s_axi_wstrb;
    counter_write_data <= s_axi_wdata;
  end

  // Each byte register below sits behind its own clock gate. The gate also
  // opens during reset, because a closed gate would hold off the reset value.

  // RULE INDEX
  logic index_load;
  logic index_clk;

  assign index_load = !axi_reset_n || (write_select[INDEX_WORD] && s_axi_wstrb[0]);

  tcam_clock_gate u_index_gate (
    .clk         (axi_clk),
    .enable      (index_load),
    .test_enable (scan_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!axi_reset_n)
      stage_index <= '0;
    else
      stage_index <= s_axi_wdata[INDEX_BITS-1:0];
  end

  // RULE VALUE AND CARE
  for (genvar key_byte = 0; key_byte < KEY_BYTES; key_byte++) begin : staging
    localparam int WORD = key_byte / 4;
    localparam int LANE = key_byte % 4;

    logic       value_load;
    logic       value_clk;
    logic [7:0] value;
    logic       care_load;
    logic       care_clk;
    logic [7:0] care;

    assign value_load = !axi_reset_n || (write_select[VALUE_WORD + WORD] && s_axi_wstrb[LANE]);

    tcam_clock_gate u_value_gate (
      .clk         (axi_clk),
      .enable      (value_load),
      .test_enable (scan_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      if (!axi_reset_n)
        value <= '0;
      else
        value <= s_axi_wdata[8*LANE +: 8];
    end

    assign care_load = !axi_reset_n || (write_select[CARE_WORD + WORD] && s_axi_wstrb[LANE]);

    tcam_clock_gate u_care_gate (
      .clk         (axi_clk),
      .enable      (care_load),
      .test_enable (scan_enable),
      .gated_clk   (care_clk)
    );

    always_ff @(posedge care_clk) begin
      if (!axi_reset_n)
        care <= '0;
      else
        care <= s_axi_wdata[8*LANE +: 8];
    end

    assign stage_value[8*key_byte +: 8] = value;
    assign stage_care[8*key_byte +: 8] = care;
  end

  // CROSSBAR SELECTS
  for (genvar key_byte = 0; key_byte < KEY_BYTES; key_byte++) begin : crossbar
    localparam int WORD = key_byte / 4;
    localparam int LANE = key_byte % 4;

    logic                   select_load;
    logic                   select_clk;
    logic [SELECT_BITS-1:0] select;

    assign select_load = !axi_reset_n || (write_select[XBAR_WORD + WORD] && s_axi_wstrb[LANE]);

    tcam_clock_gate u_select_gate (
      .clk         (axi_clk),
      .enable      (select_load),
      .test_enable (scan_enable),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (!axi_reset_n)
        select <= '0;
      else
        select <= s_axi_wdata[8*LANE +: SELECT_BITS];
    end

    assign xbar_select[SELECT_BITS*key_byte +: SELECT_BITS] = select;
  end

  // TENANT CONTEXTS
  logic [TENANTS*32-1:0] tenant_words;

  for (genvar tenant = 0; tenant < TENANTS; tenant++) begin : tenant_context
    logic                  base_load;
    logic                  base_clk;
    logic [INDEX_BITS-1:0] base;
    logic                  limit_load;
    logic                  limit_clk;
    logic [INDEX_BITS-1:0] limit;

    assign base_load = !axi_reset_n || (write_select[TENANT_WORD + tenant] && s_axi_wstrb[0]);

    tcam_clock_gate u_base_gate (
      .clk         (axi_clk),
      .enable      (base_load),
      .test_enable (scan_enable),
      .gated_clk   (base_clk)
    );

    // Base above limit gives an empty window
    always_ff @(posedge base_clk) begin
      if (!axi_reset_n)
        base <= TENANT_BASE_RESET;
      else
        base <= s_axi_wdata[INDEX_BITS-1:0];
    end

    assign limit_load = !axi_reset_n || (write_select[TENANT_WORD + tenant] && s_axi_wstrb[1]);

    tcam_clock_gate u_limit_gate (
      .clk         (axi_clk),
      .enable      (limit_load),
      .test_enable (scan_enable),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!axi_reset_n)
        limit <= TENANT_LIMIT_RESET;
      else
        limit <= s_axi_wdata[8 +: INDEX_BITS];
    end

    assign tenant_base[INDEX_BITS*tenant +: INDEX_BITS] = base;
    assign tenant_limit[INDEX_BITS*tenant +: INDEX_BITS] = limit;
    assign tenant_words[32*tenant +: 32] = {16'd0, limit, base};
  end

  // READ BACK
  logic [KEY_WORDS*32-1:0]  value_words;
  logic [KEY_WORDS*32-1:0]  care_words;
  logic [XBAR_WORDS*32-1:0] xbar_words;
  logic [31:0]              register_map [MAP_WORDS];

  assign value_words = (KEY_WORDS*32)'(stage_value);

  assign care_words = (KEY_WORDS*32)'(stage_care);

  always_comb begin
    xbar_words = '0;
    for (int k = 0; k < KEY_BYTES; k++)
      xbar_words[8*k +: SELECT_BITS] = xbar_select[SELECT_BITS*k +: SELECT_BITS];
  end

  always_comb begin
    for (int i = 0; i < MAP_WORDS; i++)
      register_map[i] = '0;
    register_map[STATUS_WORD] = {30'd0, core_in_reset, busy};
    register_map[INDEX_WORD] = 32'(stage_index);
    register_map[LOOKUP_WORD] = lookup_count;
    register_map[HIT_WORD] = hit_count;
    for (int i = 0; i < KEY_WORDS; i++) begin
      register_map[VALUE_WORD + i] = value_words[32*i +: 32];
      register_map[CARE_WORD + i] = care_words[32*i +: 32];
    end
    for (int i = 0; i < XBAR_WORDS; i++)
      register_map[XBAR_WORD + i] = xbar_words[32*i +: 32];
    for (int t = 0; t < TENANTS; t++)
      register_map[TENANT_WORD + t] = tenant_words[32*t +: 32];
    for (int i = 0; i < VALID_WORDS; i++)
      register_map[VALID_WORD + i] = rule_valid[32*i +: 32];
  end

  // READ HANDSHAKE
  logic        read_ready;
  logic        read_handshake;
  logic        read_valid;
  logic        read_load;
  logic        read_clk;
  logic [31:0] read_word;
  logic [31:0] read_data;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n)
      read_ready <= 1'b0;
    else
      read_ready <= !read_ready && !read_valid && s_axi_arvalid;
  end

  assign read_handshake = read_ready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n)
      read_valid <= 1'b0;
    else if (read_handshake)
      read_valid <= 1'b1;
    else if (s_axi_rready)
      read_valid <= 1'b0;
  end

  // READ DATA
  assign read_word = (s_axi_araddr[11:8] == 4'd0) ? register_map[s_axi_araddr[7:2]] : '0;

  assign read_load = !axi_reset_n || read_handshake;

  tcam_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_load),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // Sampled at the handshake edge, before a write on that edge
  always_ff @(posedge read_clk) begin
    if (!axi_reset_n)
      read_data <= '0;
    else
      read_data <= read_word;
  end

  // AXI OUTPUTS
  // The pin clears both VALIDs at once, because the synchronized reset
  // reaches their flops only two edges later.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_response_valid && axi_reset_pin_n;
  assign s_axi_bresp = {write_response_error, 1'b0};
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_valid && axi_reset_pin_n;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = 2'b00;

endmodule
