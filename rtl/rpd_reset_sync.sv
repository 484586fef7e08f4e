module rpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  output logic reset,
  output logic reset_port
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

  // The port gates take a copy of the last register of their own, so the few gates at the
  // ports are not at the end of the domain-wide reset tree.
  always_ff @(posedge clk) begin
    if (load) begin
      reset <= settle;
      reset_port <= settle;
    end
  end

endmodule
