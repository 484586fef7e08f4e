`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 200;
  localparam int ERROR_LIMIT = 20;
  localparam real PERIOD_NS = 5.0;

  logic core_clk = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // design, held in reset with every functional input low
  lemur_rpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .cfg_rst_n     (1'b0),
    .hdr_valid     (1'b0),
    .hdr_ready     (),
    .hdr_data      (128'b0),
    .dec_valid     (),
    .dec_data      (),
    .cpl_valid     (1'b0),
    .cpl_data      (16'b0),
    .cfg_phase     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 200 MHz shift clock
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int arrival [CHAINS];
  int checked [CHAINS];
  int errors = 0;
  int longest = 0;

  // one maximal-length sequence, started at a different place for each chain
  function automatic bit [PATTERN_BITS-1:0] sequence_bits(int chain);
    bit [15:0] state = 16'hace1 ^ (16'h1357 * (chain + 1));
    for (int i = 0; i < PATTERN_BITS; i++) begin
      sequence_bits[i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%s", message);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "no inversion for chain %0d", chain);
      invert[chain] = value[0];
      pattern[chain] = sequence_bits(chain);
      arrival[chain] = -1;
      checked[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // inputs change and outputs are read at the falling edge, away from the shifting edge
    @(negedge core_clk);

    // flush every chain with zeros, after which each scan_out rests at its inversion
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      scan_in = '0;
      @(negedge core_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== invert[chain])
        report_error($sformatf("chain %0d: scan_out is %b after the flush, expected %b",
                               chain, scan_out[chain], invert[chain]));
    end

    // a leading one and the pattern; the first change at scan_out gives the length
    for (int cycle = 0; cycle < longest + PATTERN_BITS + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int offset;
        if (cycle == 0)
          scan_in[chain] = 1'b1;
        else if (cycle <= PATTERN_BITS)
          scan_in[chain] = pattern[chain][cycle - 1];
        else
          scan_in[chain] = 1'b0;

        offset = cycle - length[chain];
        if (offset < 0)
          expected = invert[chain];
        else if (offset == 0)
          expected = ~invert[chain];
        else if (offset <= PATTERN_BITS)
          expected = pattern[chain][offset - 1] ^ invert[chain];
        else
          continue;

        if (arrival[chain] < 0 && scan_out[chain] === ~invert[chain])
          arrival[chain] = cycle;
        if (scan_out[chain] !== expected)
          report_error($sformatf("chain %0d, shift %0d: scan_out is %b, expected %b",
                                 chain, cycle, scan_out[chain], expected));
        else
          checked[chain]++;
      end
      @(negedge core_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, arrival after %0d shifts, %s, %0d of %0d bits as expected",
               chain, length[chain], arrival[chain], invert[chain] ? "inverting" : "not inverting",
               checked[chain], length[chain] + PATTERN_BITS + 1);
      if (arrival[chain] != length[chain])
        report_error($sformatf("chain %0d: the leading one arrived after %0d shifts, not %0d",
                               chain, arrival[chain], length[chain]));
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
