module rpd_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_port,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_ready;
  logic aw_full;
  logic w_ready;
  logic w_full;
  logic b_valid;
  logic ar_ready;
  logic ar_full;
  logic r_valid;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_done;
  logic read_now;
  logic aw_full_next;
  logic w_full_next;
  logic b_valid_next;
  logic ar_full_next;
  logic r_valid_next;

  // ready and valid are masked while the cfg domain is in reset, even with cfg_clk stopped
  assign s_axi_awready = aw_ready & ~reset_port;
  assign s_axi_wready = w_ready & ~reset_port;
  assign s_axi_bvalid = b_valid & ~reset_port;
  assign s_axi_arready = ar_ready & ~reset_port;
  assign s_axi_rvalid = r_valid & ~reset_port;

  // the ready registers rise only in the first cycle out of reset, so a transfer is never taken in a cycle the port still masks

  // write channels, address and data in either order
  assign aw_take = s_axi_awvalid & aw_ready;
  assign w_take = s_axi_wvalid & w_ready;
  assign write_request = aw_full & w_full;
  assign write_done = write_request & write_ack;
  assign aw_full_next = aw_take | (aw_full & ~write_done);
  assign w_full_next = w_take | (w_full & ~write_done);
  assign b_valid_next = write_done | (b_valid & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_ready <= 1'b0;
      aw_full <= 1'b0;
      w_ready <= 1'b0;
      w_full <= 1'b0;
      b_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      aw_ready <= ~aw_full_next & ~b_valid_next;
      aw_full <= aw_full_next;
      w_ready <= ~w_full_next & ~b_valid_next;
      w_full <= w_full_next;
      b_valid <= b_valid_next;
      if (write_done) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (aw_take) begin
        write_address <= s_axi_awaddr;
      end
      if (w_take) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  // read channels, answered in the cycle after the address
  assign ar_take = s_axi_arvalid & ar_ready;
  assign read_now = ar_full;
  assign ar_full_next = ar_take | (ar_full & ~read_now);
  assign r_valid_next = read_now | (r_valid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_ready <= 1'b0;
      ar_full <= 1'b0;
      r_valid <= 1'b0;
      read_address <= '0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      ar_ready <= ~ar_full_next & ~r_valid_next;
      ar_full <= ar_full_next;
      r_valid <= r_valid_next;
      if (ar_take) begin
        read_address <= s_axi_araddr;
      end
      if (read_now) begin
        s_axi_rdata <= read_data;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

endmodule
