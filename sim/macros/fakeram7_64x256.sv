module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // +macro_random starts every word at random, a two-state stand-in for the unknown power-up contents
  initial begin
    if ($test$plusargs("macro_random"))
      for (int i = 0; i < 64; i++)
        for (int j = 0; j < 8; j++)
          memory[i][32*j +: 32] = $urandom;
  end

  // a write replaces the word, and the read of that cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
