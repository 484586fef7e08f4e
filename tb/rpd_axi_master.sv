module rpd_axi_master (
  input  logic        core_clk,
  input  logic        sample_strobe,
  input  logic        cfg_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import rpd_tb_pkg::*;

  // set by the bench: one step per cfg_rst_n assertion, and whether a task keeps going through it
  int reset_generation = 0;
  bit hold_through_reset = 0;
  bit monitor_on = 0;
  bit trace = 0;
  int trace_from = 0;
  int ready_delay_percent = 0;
  int timeout_edges = 6000;

  // set by the bench while scan_mode clocks the slave from core_clk, so every edge is a slave edge
  bit every_edge = 0;

  // edges of the last cfg_rst_n pin change, so that the monitor rests while the reset acts
  int reset_fall = 0;
  int reset_rise = 32'h3fffffff;

  // edges of the last handshakes, for the bench
  int unsigned write_edge = 0;
  int unsigned read_edge = 0;

  // the last write whose response was taken, and the edge of that response
  int answered_id = 0;
  int unsigned answered_edge = 0;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  // every change of the master's outputs is made half a core cycle before a cfg_clk edge
  task automatic tick(input int generation, output bit aborted);
    int waited;
    waited = 0;
    aborted = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (!hold_through_reset && generation != reset_generation) begin
        aborted = 1;
        return;
      end
      if (waited > timeout_edges) begin
        fail("AXI: no cfg_clk edge seen for too long");
        aborted = 1;
        return;
      end
    end while (!cfg_phase && !every_edge);
  endtask

  task automatic drop_write();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic drop_read();
    arvalid = 0;
    rready = 0;
  endtask

  task automatic serve_write_issue(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int address_lag, input int data_lag, output bit ok);
    int generation;
    int step;
    bit address_done;
    bit data_done;
    bit aborted;
    generation = reset_generation;
    step = 0;
    address_done = 0;
    data_done = 0;
    ok = 0;
    while (!(address_done && data_done)) begin
      tick(generation, aborted);
      if (aborted) begin
        drop_write();
        return;
      end
      bready = 0;
      awvalid = !address_done && step >= address_lag;
      awaddr = awvalid ? address : 12'(random32());
      wvalid = !data_done && step >= data_lag;
      wdata = wvalid ? data : random32();
      wstrb = wvalid ? strobe : 4'(random32());
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      step++;
      if (step > timeout_edges) begin
        fail($sformatf("AXI: write to 0x%03h not accepted", address));
        drop_write();
        return;
      end
    end
    write_edge = edge_count + 1;
    ok = 1;
  endtask

  task automatic serve_write_response(output logic [1:0] response, output bit ok);
    int generation;
    int step;
    bit aborted;
    generation = reset_generation;
    step = 0;
    ok = 0;
    response = 2'b11;
    do begin
      tick(generation, aborted);
      awvalid = 0;
      wvalid = 0;
      awaddr = 12'(random32());
      wdata = random32();
      if (aborted) begin
        drop_write();
        return;
      end
      bready = !chance(ready_delay_percent);
      step++;
      if (step > timeout_edges) begin
        fail("AXI: no write response");
        drop_write();
        return;
      end
    end while (!(bvalid && bready));
    response = bresp;
    answered_edge = edge_count + 1;
    ok = 1;
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit ok);
    int generation;
    int step;
    bit aborted;
    bit address_done;
    generation = reset_generation;
    step = 0;
    address_done = 0;
    ok = 0;
    data = 0;
    response = 2'b11;
    while (!address_done) begin
      tick(generation, aborted);
      if (aborted) begin
        drop_read();
        return;
      end
      rready = 0;
      arvalid = 1;
      araddr = address;
      if (arready)
        address_done = 1;
      step++;
      if (step > timeout_edges) begin
        fail($sformatf("AXI: read of 0x%03h not accepted", address));
        drop_read();
        return;
      end
    end
    read_edge = edge_count + 1;
    do begin
      tick(generation, aborted);
      arvalid = 0;
      araddr = 12'(random32());
      if (aborted) begin
        drop_read();
        return;
      end
      rready = !chance(ready_delay_percent);
      step++;
      if (step > timeout_edges) begin
        fail($sformatf("AXI: no read data for 0x%03h", address));
        drop_read();
        return;
      end
    end while (!(rvalid && rready));
    data = rdata;
    response = rresp;
    ok = 1;
  endtask

  // one process per channel serves queued requests, so that the channel code exists once
  localparam logic [1:0] WRITE_WHOLE = 2'd0;
  localparam logic [1:0] WRITE_ISSUE = 2'd1;
  localparam logic [1:0] WRITE_RESPONSE = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] address_lag;
    logic [7:0] data_lag;
    logic [31:0] id;
  } request_t;
  request_t write_requests [$];
  request_t read_requests [$];
  logic [34:0] write_results [int];
  logic [34:0] read_results [int];
  int unsigned read_samples [int];
  int next_id = 1;

  initial begin
    request_t request;
    logic [1:0] response;
    bit ok;
    forever begin
      while (write_requests.size() == 0)
        @(negedge core_clk);
      request = write_requests[0];
      response = 2'b11;
      ok = 0;
      if (request.kind != WRITE_RESPONSE)
        serve_write_issue(request.address, request.data, request.strobe, int'(request.address_lag),
                          int'(request.data_lag), ok);
      if (request.kind != WRITE_ISSUE && (ok || request.kind == WRITE_RESPONSE)) begin
        serve_write_response(response, ok);
        if (ok)
          answered_id = int'(request.id);
      end
      write_results[int'(request.id)] = {ok, response, 32'd0};
      void'(write_requests.pop_front());
    end
  end

  initial begin
    request_t request;
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    forever begin
      while (read_requests.size() == 0)
        @(negedge core_clk);
      request = read_requests[0];
      serve_read(request.address, data, response, ok);
      read_samples[int'(request.id)] = every_edge ? read_edge + 1 : read_edge + 2;
      read_results[int'(request.id)] = {ok, response, data};
      void'(read_requests.pop_front());
    end
  end

  task automatic submit_write(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int address_lag, input int data_lag,
                              output logic [1:0] response, output bit ok);
    int id;
    id = next_id++;
    write_requests.push_back({kind, address, data, strobe, 8'(address_lag), 8'(data_lag), 32'(id)});
    while (!write_results.exists(id))
      @(negedge core_clk);
    {ok, response} = write_results[id][34:32];
    write_results.delete(id);
  endtask

  task automatic write_issue(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_lag, input int data_lag, output bit ok);
    logic [1:0] response;
    submit_write(WRITE_ISSUE, address, data, strobe, address_lag, data_lag, response, ok);
  endtask

  task automatic write_response(output logic [1:0] response, output bit ok);
    submit_write(WRITE_RESPONSE, 0, 0, 0, 0, 0, response, ok);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int address_lag, input int data_lag, output logic [1:0] response, output bit ok);
    submit_write(WRITE_WHOLE, address, data, strobe, address_lag, data_lag, response, ok);
  endtask

  // sampled is the slave edge that loaded the read data, from the register values after the edge before
  task automatic read_at(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output bit ok, output int sampled);
    int id;
    logic [34:0] result;
    id = next_id++;
    read_requests.push_back({WRITE_WHOLE, address, 32'd0, 4'd0, 8'd0, 8'd0, 32'(id)});
    while (!read_results.exists(id))
      @(negedge core_clk);
    result = read_results[id];
    sampled = int'(read_samples[id]);
    read_results.delete(id);
    read_samples.delete(id);
    {ok, response, data} = result;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok);
    int sampled;
    read_at(address, data, response, ok, sampled);
  endtask

  // protocol monitor at every cfg_clk edge
  int addresses = 0;
  int datas = 0;
  int responses = 0;
  int reads = 0;
  int read_responses = 0;
  bit response_held = 0;
  logic [1:0] held_bresp = 0;
  bit read_held = 0;
  logic [31:0] held_rdata = 0;
  logic [1:0] held_rresp = 0;

  always @(posedge sample_strobe) begin
    int now;
    now = edge_count + 1;
    if (now > reset_fall && now <= reset_rise + 3) begin
      addresses = 0;
      datas = 0;
      responses = 0;
      reads = 0;
      read_responses = 0;
      response_held = 0;
      read_held = 0;
    end else if (monitor_on && (cfg_phase || every_edge)) begin
      if (bvalid) begin
        if (((addresses < datas) ? addresses : datas) <= responses)
          fail("AXI: BVALID without an accepted write");
        if (response_held && bresp !== held_bresp)
          fail("AXI: BRESP changed while BVALID waited for BREADY");
        if (bready) begin
          responses++;
          response_held = 0;
        end else begin
          response_held = 1;
          held_bresp = bresp;
        end
      end else if (response_held) begin
        fail("AXI: BVALID fell before BREADY");
        response_held = 0;
      end
      if (rvalid) begin
        if (reads <= read_responses)
          fail("AXI: RVALID without an accepted read");
        if (read_held && (rdata !== held_rdata || rresp !== held_rresp))
          fail("AXI: RDATA or RRESP changed while RVALID waited for RREADY");
        if (rready) begin
          read_responses++;
          read_held = 0;
        end else begin
          read_held = 1;
          held_rdata = rdata;
          held_rresp = rresp;
        end
      end else if (read_held) begin
        fail("AXI: RVALID fell before RREADY");
        read_held = 0;
      end
      if (trace && now >= trace_from && (awvalid || wvalid || bvalid || arvalid || rvalid))
        $display("axi edge %0d: aw %b%b 0x%03h w %b%b 0x%08h b %b%b %0d ar %b%b 0x%03h r %b%b 0x%08h %0d", now,
                 awvalid, awready, awaddr, wvalid, wready, wdata, bvalid, bready, bresp, arvalid, arready, araddr,
                 rvalid, rready, rdata, rresp);
      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        datas++;
      if (arvalid && arready)
        reads++;
    end
  end

endmodule
