module rpd_clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic divided_clk,
  output logic cfg_phase,
  output logic cfg_reset_load,
  output logic cfg_sync_rst_n
);

  logic joint_rst_n;
  logic hold_first;
  logic hold_second;
  logic run;
  logic divider;
  logic divider_next;

  // held only while both resets are asserted
  assign joint_rst_n = core_rst_n | cfg_rst_n;

  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      hold_first <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      hold_first <= 1'b1;
      hold_second <= hold_first;
    end
  end

  // run lags the synchronizer by one edge, so cfg_phase rises one edge ahead of the first divider edge
  always_ff @(posedge clk or negedge hold_second) begin
    if (!hold_second) begin
      run <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      run <= 1'b1;
      cfg_phase <= divider | ~run;
    end
  end

  // The divider has no clear of its own: with run low it stays low, or falls at the next edge, so
  // every high phase of cfg_clk lasts a full core_clk cycle, and it stops low on a core_clk edge.
  // run is cleared from power-up, so the divider is known from the first edge.
  always_ff @(posedge clk) begin
    divider <= divider_next;
  end

  assign divider_next = run & ~divider;

  // The source of cfg_clk moves only at rising edges of core_clk: whenever it changes, clk is high
  // and was low at the start of that time step. A clear or a change between the edges trips it.
  always @(divider) begin
    source_moves_on_core_edge: assert ($time == 0 || clk === 1'b1 && $sampled(clk) === 1'b0);
  end

  // cfg_clk is defined on this buffer output
  BUFx2_ASAP7_75t_R u_source_buffer (
    .A(divider),
    .Y(divided_clk)
  );

  // the cfg reset register moves only where cfg_clk rises or while it is held, so its paths to the axi outputs take two core cycles
  assign cfg_reset_load = cfg_phase | ~run;

  // the cfg reset stays asserted until the divider runs, so it covers the first cfg_clk edges
  assign cfg_sync_rst_n = cfg_rst_n & run;

endmodule
