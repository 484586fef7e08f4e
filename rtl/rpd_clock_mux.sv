module rpd_clock_mux (
  input  logic scan_mode,
  input  logic functional_clk,
  input  logic test_clk,
  output logic clk
);

  logic functional_select;

  // fixed kit cells, so the clock definitions have a pin to name
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(functional_clk),
    .A2(functional_select),
    .B1(test_clk),
    .B2(scan_mode),
    .Y(clk)
  );

endmodule
