// Sizes and register map of the ternary match stage.
package tcam_pkg;

  // SLICE COUNT
  localparam int SLICES = 16;

  // KEY AND RULES
  localparam int SLICE_BITS = 6;
  localparam int KEY_BITS = SLICE_BITS * SLICES;
  localparam int KEY_BYTES = KEY_BITS / 8;
  localparam int KEY_WORDS = (KEY_BITS + 31) / 32;
  localparam int XBAR_WORDS = (KEY_BYTES + 3) / 4;
  localparam int RULES = 256;
  localparam int INDEX_BITS = 8;
  localparam int WORDS = 64;  // SRAM depth

  // HEADER
  localparam int HEADER_BITS = 512;
  localparam int HEADER_BYTES = HEADER_BITS / 8;
  localparam int SELECT_BITS = 6;
  localparam int TENANT_BITS = 4;
  localparam int TENANTS = 16;
  localparam int STATIONS = 7;

  // GROUPING
  // Sixteen slices fit the outline only as three macro columns of six, five
  // and five SRAMs, so the column AND follows that split.
  localparam int COLUMNS = (SLICES == 16) ? 3 : 4;

  function automatic int column_slices(int column);
    if (SLICES == 16) begin
      return (column == 0) ? 6 : 5;
    end
    return SLICES / COLUMNS;
  endfunction

  function automatic int column_first(int column);
    int first;
    first = 0;
    for (int c = 0; c < column; c++) begin
      first += column_slices(c);
    end
    return first;
  endfunction

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = RULES / GROUPS;
  localparam int GROUP_INDEX_BITS = 4;
  localparam int GATE_BITS = 64;  // flops per clock gate on wide registers

  // REGISTER ADDRESSES
  localparam logic [11:0] STATUS_ADDRESS = 12'h000;
  localparam logic [11:0] RULE_COMMAND_ADDRESS = 12'h004;
  localparam logic [11:0] RULE_INDEX_ADDRESS = 12'h008;
  localparam logic [11:0] LOOKUP_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] HIT_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] RULE_VALUE_ADDRESS = 12'h020;
  localparam logic [11:0] RULE_CARE_ADDRESS = 12'h040;
  localparam logic [11:0] XBAR_ADDRESS = 12'h060;
  localparam logic [11:0] TENANT_ADDRESS = 12'h080;
  localparam logic [11:0] RULE_VALID_ADDRESS = 12'h0C0;

  // REGISTER COUNTS
  localparam int VALID_WORDS = RULES / 32;

  // REGISTER RESET VALUES
  localparam logic [7:0] TENANT_BASE_RESET = 8'd255;
  localparam logic [7:0] TENANT_LIMIT_RESET = 8'd0;

endpackage
