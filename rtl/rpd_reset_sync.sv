module rpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  output logic reset
);

  logic [1:0] sync_stage;
  logic settle;

  // asserted at once, released on an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // the assertion reaches this flop untimed, so it may go metastable; only the flop after it feeds the loads
  always_ff @(posedge clk) begin
    settle <= ~sync_stage[1];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      reset <= settle;
    end
  end

endmodule
