module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // +macro_random starts every word at random, a two-state stand-in for the unknown power-up contents
  initial begin
    if ($test$plusargs("macro_random"))
      for (int i = 0; i < 64; i++)
        for (int j = 0; j < 2; j++)
          memory[i][32*j +: 32] = $urandom;
  end

  // a read of the address being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
