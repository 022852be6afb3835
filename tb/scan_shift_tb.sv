`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;  // 200 MHz shift
  localparam int RUN = 32;  // ones, then zeros, ahead of the random bits
  localparam int EXTRA_CYCLES = 256;

  // CLOCKS
  // Both clocks run in phase, as the shift constraints allow.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(PERIOD / 2) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tcam_stage dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_in_valid(1'b0),
    .hdr_in_data(512'b0),
    .hdr_in_tenant(4'b0),
    .hdr_out_valid(),
    .hdr_out_data(),
    .hdr_out_tenant(),
    .res_hit(),
    .res_index(),
    .s_axi_awaddr(12'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0)
  );

  // CHAIN LENGTHS AND POLARITIES
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string chains_file;
    int file;
    int index;
    int flops;
    int polarity;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("shift FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("shift FAIL: cannot open %s", chains_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      seen[i] = 0;
    while ($fscanf(file, "%d %d %d\n", index, flops, polarity) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $display("shift FAIL: chain %0d in %s", index, chains_file);
        $finish;
      end
      length[index] = flops;
      inverted[index] = polarity[0];
      seen[index] = 1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i]) begin
        $display("shift FAIL: chain %0d missing from %s", i, chains_file);
        $finish;
      end
    end
  end

  // SHIFT AND CHECK
  // Bit k of a chain's pattern is driven before rising edge k. After edge e the last
  // flop of a chain of n flops holds bit e - n + 1, which is sampled at the falling edge.
  int cycles;
  bit sent [];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  bit [31:0] random_state [CHAINS];

  initial begin
    int failed;
    int flops;
    bit expected;
    string verdict;

    #(PERIOD / 4);
    cycles = longest + EXTRA_CYCLES;
    sent = new[CHAINS * cycles];
    for (int i = 0; i < CHAINS; i++) begin
      random_state[i] = 32'h1bad_5eed ^ (i * 32'h9e37_79b9);
      checked[i] = 0;
      wrong[i] = 0;
      unknown[i] = 0;
      first_wrong[i] = -1;
    end

    for (int k = 0; k <= cycles; k++) begin
      @(negedge clk);

      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && k - length[i] >= 0) begin
          expected = sent[i * cycles + k - length[i]] ^ inverted[i];
          checked[i]++;
          if ($isunknown(scan_out[i]))
            unknown[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            if (first_wrong[i] < 0)
              first_wrong[i] = k - 1;
          end
        end
      end

      if (k < cycles) begin
        for (int i = 0; i < CHAINS; i++) begin
          random_state[i] ^= random_state[i] << 13;
          random_state[i] ^= random_state[i] >> 17;
          random_state[i] ^= random_state[i] << 5;
          if (k < RUN)
            sent[i * cycles + k] = 1'b1;
          else if (k < 2 * RUN)
            sent[i * cycles + k] = 1'b0;
          else
            sent[i * cycles + k] = random_state[i][0];
          scan_in[i] = sent[i * cycles + k];
        end
      end
    end

    // REPORT
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      flops += length[i];
      if (length[i] == 0)
        verdict = "FAIL (not traced)";
      else if (wrong[i] > 0)
        verdict = $sformatf("FAIL (%0d of %0d bits wrong, %0d unknown, first after edge %0d)",
                            wrong[i], checked[i], unknown[i], first_wrong[i]);
      else
        verdict = $sformatf("PASS (%0d bits)", checked[i]);
      if (length[i] == 0 || wrong[i] > 0)
        failed++;
      $display("chain %2d  %4d flops  %-13s  %s", i, length[i], inverted[i] ? "inverting" : "non-inverting", verdict);
    end

    if (failed > 0)
      $display("shift FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("shift PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    $finish;
  end

endmodule
