`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 300;
  localparam int HEADERS = 8;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int ERROR_LIMIT = 20;
  localparam real PERIOD_NS = 0.625;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic hdr_valid = 0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic dec_valid;
  logic [31:0] dec_data;
  logic cfg_phase;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  lemur_rpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .cpl_valid     (1'b0),
    .cpl_data      (16'b0),
    .cfg_phase     (cfg_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // the divided clock, at the mux output that the rtl and the netlist share
`ifdef GATES
  wire cfg_clk = dut.\u_cfg_clock_mux.u_select .Y;
`else
  wire cfg_clk = dut.u_cfg_clock_mux.u_select.Y;
`endif

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{"hdr_ready", "dec_valid", "cfg_phase", "s_axi_awready",
      "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out"};

  bit ready_held = 1;
  bit enable_writing = 0;

  int errors = 0;
  int edges = 0;
  bit released = 0;
  int accepted = 0;
  int decisions = 0;
  bit ready_seen = 0;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  logic [7:0] first_value [CONTROLS];

  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%s", message);
  endfunction

  function automatic void check_known(int index, logic [7:0] value);
    if (!$isunknown(value))
      return;
    if (unknown_count[index] == 0) begin
      first_unknown[index] = edges;
      first_value[index] = value;
    end
    unknown_count[index]++;
  endfunction

  // outputs are read at the falling edge, half a cycle from the edges that move them
  always @(negedge core_clk) begin
    if ($isunknown(cfg_clk))
      report_error($sformatf("cfg_clk is unknown at %0t", $time));
    if (released) begin
      check_known(0, 8'(hdr_ready));
      check_known(1, 8'(dec_valid));
      check_known(2, 8'(cfg_phase));
      check_known(3, 8'(s_axi_awready));
      check_known(4, 8'(s_axi_wready));
      check_known(5, 8'(s_axi_bvalid));
      check_known(6, 8'(s_axi_arready));
      check_known(7, 8'(s_axi_rvalid));
      check_known(8, scan_out);
      if (hdr_ready === 1'b1)
        ready_seen = 1;
      if (dec_valid === 1'b1)
        decisions++;
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        report_error($sformatf("dec_data unknown at edge %0d: %h", edges, dec_data));
    end
  end

  // with enable at 0, hdr_ready is known and low until the edge of the response to the write that sets it
  always @(negedge core_clk) begin
    if (released && ready_held) begin
      if (enable_writing && cfg_phase === 1'b1 && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
        ready_held = 0;
      else if (hdr_ready !== 1'b0)
        report_error($sformatf("hdr_ready is %b at edge %0d, before the CONTROL write that sets enable", hdr_ready,
                               edges));
    end
  end

  // hdr_valid moves at the falling edge, and the edge reads the ready that it is about to replace
  always @(posedge core_clk) begin
    edges++;
    if (hdr_valid && hdr_ready === 1'b1)
      accepted++;
  end

  // a falling edge after which the rising edge is also one of cfg_clk
  task automatic to_cfg_edge();
    do
      @(negedge core_clk);
    while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_pending = 1;
    bit data_pending = 1;
    bit response_pending = 1;
    int waited = 0;
    while (response_pending && waited < HANDSHAKE_LIMIT) begin
      to_cfg_edge();
      s_axi_awvalid = address_pending;
      s_axi_awaddr = address;
      s_axi_wvalid = data_pending;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_bready = 1;
      if (address_pending && s_axi_awready === 1'b1)
        address_pending = 0;
      if (data_pending && s_axi_wready === 1'b1)
        data_pending = 0;
      if (s_axi_bvalid === 1'b1)
        response_pending = 0;
      waited++;
    end
    to_cfg_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (response_pending)
      report_error($sformatf("no write response for address %h", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_pending = 1;
    bit data_pending = 1;
    int waited = 0;
    data = 'x;
    while (data_pending && waited < HANDSHAKE_LIMIT) begin
      to_cfg_edge();
      s_axi_arvalid = address_pending;
      s_axi_araddr = address;
      s_axi_rready = 1;
      if (address_pending && s_axi_arready === 1'b1)
        address_pending = 0;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        data_pending = 0;
      end
      waited++;
    end
    to_cfg_edge();
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (data_pending)
      report_error($sformatf("no read data for address %h", address));
  endtask

  task automatic command(input logic [1:0] operation, input int row);
    logic [31:0] status;
    int polls = 0;
    axi_write(12'h020, {4'd0, 12'(row), 14'd0, operation});
    do begin
      axi_read(12'h024, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < HANDSHAKE_LIMIT);
    if (status[2:0] !== 3'b010)
      report_error($sformatf("CMD_STATUS %h after command %0d of row %0d", status, operation, row));
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] data;

    // both resets from power-up, for their minimum length, released together between edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    released = 1;

    // initialization, then a few headers and one access of each kind
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // the map starts unknown, and the rows that the headers use are written before enable is set
    axi_read(12'h000, data);
    if (data !== 32'h0)
      report_error($sformatf("CONTROL reads %h after the reset, expected 0", data));
    command(2'd2, 9);
    axi_read(12'h080, data);
    if (!$isunknown(data))
      report_error($sformatf("map row 9 reads %h before any write, expected unknown", data));
    for (int row = 0; row < HEADERS; row++) begin
      for (int i = 0; i < 8; i++)
        axi_write(12'h080 + 12'(4 * i), {16'(row * 16 + 2 * i + 1), 16'(row * 16 + 2 * i)});
      command(2'd3, row);
    end
    if (ready_seen)
      report_error("hdr_ready rose before enable was set");
    enable_writing = 1;

    axi_write(12'h000, 32'h1);
    if (ready_held)
      report_error("no response seen to the CONTROL write that sets enable");
    repeat (8) @(negedge core_clk);
    if (!ready_seen)
      report_error("hdr_ready did not rise after enable was set");
    axi_read(12'h004, status);
    if (status[1] !== 1'b1)
      report_error($sformatf("STATUS reads %h, without initialization done", status));

    for (int i = 0; i < HEADERS; i++) begin
      @(negedge core_clk);
      hdr_valid = 1;
      hdr_data = '0;
      hdr_data[95:0] = {32'h0bad_cafe, 32'(i * 7919), 32'(i + 1)};
      hdr_data[96] = 1'b1;
      hdr_data[97] = i[0];
      hdr_data[103:98] = 6'(i);
      hdr_data[107:104] = 4'(i);
    end
    @(negedge core_clk);
    hdr_valid = 0;
    repeat (20) @(negedge core_clk);

    if (accepted == 0 || decisions != accepted)
      report_error($sformatf("%0d headers accepted and %0d decisions", accepted, decisions));

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0)
        report_error($sformatf("%s is unknown at %0d falling edges after the release, first at edge %0d as %b",
                               CONTROL_NAMES[i], unknown_count[i], first_unknown[i], first_value[i]));
    end

    $display("edges %0d, headers accepted %0d, decisions %0d, STATUS %h", edges, accepted, decisions, status);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
