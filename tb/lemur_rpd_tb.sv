`timescale 1ns / 1ps

module lemur_rpd_tb;
  import rpd_tb_pkg::*;

  localparam int NEVER = 32'h3fffffff;
  localparam int RESET_CYCLES = 8;
  localparam int COMMAND_BOUND = 6000;
  localparam int MAP_BOUND = 200;

  // clocks and sample point
  real period_ns = 0.689655;
  logic core_clk = 0;
  logic sample_strobe = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.689655;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    edge_count++;

  // outputs are sampled a quarter cycle before each edge, after every driver has settled
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    sample_strobe = 1;
    #(period_ns / 8.0);
    sample_strobe = 0;
  end

  // design
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic hdr_valid = 0;
  logic hdr_ready;
  logic [127:0] hdr_data = 0;
  logic dec_valid;
  logic [31:0] dec_data;
  logic cpl_valid = 0;
  logic [15:0] cpl_data = 0;
  logic cfg_phase;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_out;

  lemur_rpd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cfg_phase(cfg_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  rpd_axi_master axi (
    .core_clk(core_clk),
    .sample_strobe(sample_strobe),
    .cfg_phase(cfg_phase),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  rpd_scoreboard scoreboard (
    .sample_strobe(sample_strobe),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .core_rst_n(core_rst_n),
    .cfg_phase(cfg_phase),
    .scan_mode(scan_mode),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bresp(s_axi_bresp)
  );

  // resets, with the edge count at each pin change
  int core_fall = 0;
  int core_rise = NEVER;
  int cfg_fall = 0;
  int cfg_rise = NEVER;
  bit both_low = 1;
  int both_low_edge = 0;
  int divider_release = NEVER;
  int ways = 8;
  int sets = 512;

  bit power_up = 0;

  // With enable at 0, hdr_ready must stay low from barrier_from until the response of the CONTROL
  // write that sets enable again, which has the AXI request id barrier_id.
  bit ready_barrier = 0;
  bit barrier_reported = 0;
  int barrier_from = NEVER;
  int barrier_id = NEVER;

  // a cfg reset alone: edge r of the Resets section, and what hdr_ready did around it
  bit cfg_alone = 0;
  int cfg_stop = NEVER;
  int ready_last_high = -1;
  int ready_rise = -1;
  int accept_last = -1;
  int valid_low_last = -1;
  logic [7:0] ready_recent = 0;

  function automatic void hold_ready_low(input int from);
    if (!ready_barrier) begin
      ready_barrier = 1;
      barrier_reported = 0;
      barrier_from = from;
    end else if (from < barrier_from) begin
      barrier_from = from;
    end
    barrier_id = NEVER;
  endfunction

  function automatic void track_both();
    if (!core_rst_n && !cfg_rst_n && !both_low) begin
      both_low = 1;
      both_low_edge = edge_count;
    end else if ((core_rst_n || cfg_rst_n) && both_low) begin
      both_low = 0;
      divider_release = edge_count;
    end
  endfunction

  function automatic void set_core_reset(input bit level);
    core_rst_n = level;
    if (!level) begin
      core_fall = edge_count;
      core_rise = NEVER;
      scoreboard.core_reset_fall();
    end else begin
      core_rise = edge_count;
      scoreboard.core_reset_rise();
    end
    track_both();
  endfunction

  function automatic void set_cfg_reset(input bit level);
    cfg_rst_n = level;
    if (!level) begin
      cfg_fall = edge_count;
      cfg_rise = NEVER;
      axi.reset_fall = cfg_fall;
      axi.reset_rise = NEVER;
      axi.reset_generation++;
      scoreboard.cfg_reset_fall();
      cfg_alone = core_rst_n;
      cfg_stop = NEVER;
      hold_ready_low(core_rst_n ? NEVER : cfg_fall + 7);
    end else begin
      cfg_rise = edge_count;
      axi.reset_rise = cfg_rise;
      scoreboard.cfg_reset_rise();
    end
    track_both();
  endfunction

  // reset pulses: both pins low together, then released in the given order and spacing, at a
  // fraction of the cycle after an edge
  typedef struct packed {
    logic core;
    logic cfg;
    logic [15:0] length;
    logic [15:0] gap;
    logic core_first;
    logic [15:0] fraction;
  } pulse_t;
  pulse_t pulse_requests [$];
  int pulses_done = 0;

  initial begin
    pulse_t pulse;
    #(period_ns * 0.01);
    scoreboard.core_reset_fall();
    #(period_ns * RESET_CYCLES + period_ns * 0.3);
    set_cfg_reset(1);
    set_core_reset(1);
    pulses_done++;
    forever begin
      while (pulse_requests.size() == 0)
        @(negedge core_clk);
      pulse = pulse_requests[0];
      @(posedge core_clk);
      #(period_ns * real'(pulse.fraction) / 1000.0);
      if (pulse.core)
        set_core_reset(0);
      if (pulse.cfg)
        set_cfg_reset(0);
      #(period_ns * pulse.length);
      if (pulse.core && pulse.cfg) begin
        if (pulse.core_first)
          set_core_reset(1);
        else
          set_cfg_reset(1);
        #(period_ns * pulse.gap);
        if (pulse.core_first)
          set_cfg_reset(1);
        else
          set_core_reset(1);
      end else begin
        if (pulse.core)
          set_core_reset(1);
        if (pulse.cfg)
          set_cfg_reset(1);
      end
      void'(pulse_requests.pop_front());
      pulses_done++;
    end
  end

  // scan_mode changes while core_clk is low before a cfg_clk edge, so the control clock has no
  // short pulse, and the AXI master follows the clock that the slave then runs on
  int scan_request = -1;
  int scan_change_edge = -100;

  always @(negedge core_clk) begin
    if (scan_request >= 0 && cfg_phase) begin
      scan_mode = scan_request[0];
      axi.every_edge = scan_request[0];
      scan_change_edge = edge_count;
      scan_request = -1;
    end
  end

  // port checks that are not about headers and decisions
  bit port_checks = 0;
  int trace_edges = 0;
  int trace_from = 0;
  bit previous_phase = 0;
  logic [40:0] axi_previous = 0;
  bit slave_up = 0;
  bit write_answered = 0;
  bit read_answered = 0;

  always @(posedge sample_strobe) begin
    int now;
    logic [40:0] axi_now;
    now = edge_count + 1;
    axi_now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
               s_axi_rresp};
    if (!port_checks && now >= 4)
      port_checks = 1;
    if (trace_edges > now && now >= trace_from)
      $display("edge %0d: resets %b%b phase %b hdr %b%b dec %b cpl %b axi aw %b w %b b %b ar %b r %b", now, core_rst_n,
               cfg_rst_n, cfg_phase, hdr_valid, hdr_ready, dec_valid, cpl_valid, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    if (port_checks) begin
      if (now >= cfg_fall + 5 && now <= cfg_rise + 3 &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("an AXI ready or valid output is high while the cfg domain is in reset");
      if (cfg_phase && previous_phase)
        fail("cfg_phase high at two edges in a row, so cfg_clk had a period under two core_clk cycles");
      if (both_low && now >= both_low_edge + 4 && cfg_phase)
        fail("cfg_phase high while both resets are asserted");
      if (!both_low && now > divider_release + 8 && cfg_phase == previous_phase)
        fail("cfg_phase does not alternate while cfg_clk runs");
      if (axi_now !== axi_previous && !previous_phase && !(now > cfg_fall && now <= cfg_rise + 24) &&
          !scan_mode && now > scan_change_edge + 3)
        fail("an AXI output changed after an edge that is not a cfg_clk edge");

      // response outputs hold their reset values from the first ready after a cfg reset until the
      // first response of their channel
      if (now > cfg_fall && now <= cfg_rise) begin
        slave_up = 0;
        write_answered = 0;
        read_answered = 0;
      end else if (!slave_up && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        slave_up = 1;
      end
      if (slave_up) begin
        if (s_axi_bvalid)
          write_answered = 1;
        if (s_axi_rvalid)
          read_answered = 1;
        if (!write_answered && s_axi_bresp !== 2'b00)
          fail($sformatf("s_axi_bresp is %0d after a cfg reset, before any write response", s_axi_bresp));
        if (!read_answered && (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'd0))
          fail($sformatf("s_axi_rresp %0d s_axi_rdata 0x%08h after a cfg reset, before any read response",
                         s_axi_rresp, s_axi_rdata));
      end
    end
    previous_phase = cfg_phase;
    axi_previous = axi_now;
  end

  // hdr_ready against CONTROL.enable
  always @(posedge sample_strobe) begin
    int now;
    now = edge_count + 1;
    if (cfg_alone && cfg_stop == NEVER && now >= cfg_fall + 2 && cfg_phase) begin
      cfg_stop = now;
      if (cfg_stop + 4 < barrier_from)
        barrier_from = cfg_stop + 4;
    end
    if (ready_barrier && now >= barrier_from && hdr_ready && axi.answered_id < barrier_id &&
        !barrier_reported) begin
      string taken;
      string place;
      taken = hdr_valid ? " and a header accepted" : "";
      place = cfg_stop != NEVER ? $sformatf(" (edge r + %0d of a cfg reset alone)", now - cfg_stop) : "";
      fail($sformatf("hdr_ready high%s with CONTROL.enable at 0, before the write that sets it has completed%s",
                     taken, place));
      barrier_reported = 1;
    end
    if (hdr_ready && ready_recent[0] == 0)
      ready_rise = now;
    if (hdr_ready)
      ready_last_high = now;
    if (hdr_ready && hdr_valid)
      accept_last = now;
    if (!hdr_valid)
      valid_low_last = now;
    ready_recent = {ready_recent[6:0], hdr_ready};

    // Edge r + 3 still takes a header, so a ready that was steady high before r stays high up to
    // r + 3. A pending map command may take one of those slots, and the check then rests.
    if (cfg_alone && cfg_stop != NEVER && now == cfg_stop + 3 && ready_recent[6:4] == 3'b111 &&
        ready_recent[3:0] != 4'hf && !scoreboard.map_busy())
      fail($sformatf("hdr_ready fell before edge r + 3 = %0d of a cfg reset alone", now));
    if (cfg_alone && cfg_stop != NEVER && now == cfg_stop + 4) begin
      string last;
      last = accept_last > cfg_fall ? $sformatf("last header accepted at edge %0d (r + %0d)", accept_last,
                                                accept_last - cfg_stop) : "no header accepted since the pin fell";
      $display("cfg reset alone: cfg_rst_n fell after edge %0d, r = %0d, hdr_ready last high at %0d (r + %0d), %s",
               cfg_fall, cfg_stop, ready_last_high, ready_last_high - cfg_stop, last);
      cfg_alone = 0;
    end
  end

  // header source: an offered header is held until it is accepted
  typedef struct packed {
    logic idle;
    logic [127:0] data;
  } offer_t;
  offer_t header_queue [$];
  offer_t offer = 0;
  bit offer_active = 0;
  bit offer_accepted = 0;
  bit source_direct = 0;

  // with withdraw_refused, a refused header is taken back and the queued ones dropped, so that
  // exactly one offer is refused
  bit withdraw_refused = 0;
  int withdrawn_edge = 0;

  always @(negedge core_clk) begin
    if (!source_direct) begin
      if (withdraw_refused && offer_active && !offer.idle && !offer_accepted) begin
        header_queue.delete();
        withdrawn_edge = edge_count;
        offer_active = 0;
      end
      if (offer_active && (offer.idle || offer_accepted))
        offer_active = 0;
      if (!offer_active && header_queue.size() > 0) begin
        offer = header_queue.pop_front();
        offer_active = 1;
      end
      if (offer_active && !offer.idle) begin
        hdr_valid = 1;
        hdr_data = offer.data;
      end else begin
        hdr_valid = 0;
        hdr_data = {random32(), random32(), random32(), random32()};
      end
      offer_accepted = hdr_valid && hdr_ready;
    end
  end

  // completion source
  logic [15:0] completion_queue [$];
  bit completion_flood = 0;
  int completion_rate = 100;
  int completion_spacing = 0;
  int completion_idle = 0;
  logic [5:0] flood_groups [$];

  typedef struct packed {
    logic [31:0] due;
    logic [9:0] worker;
  } later_t;
  later_t completion_later [$];
  bit auto_completions = 0;
  int completion_delay = 60;

  always @(negedge core_clk) begin
    if (auto_completions) begin
      while (scoreboard.counted_log.size() > 0) begin
        completion_later.push_back({32'(scoreboard.counted_log[0].edge_number + completion_delay + below(120)),
                                    scoreboard.counted_log[0].worker});
        void'(scoreboard.counted_log.pop_front());
      end
      while (completion_later.size() > 0 && int'(completion_later[0].due) <= int'(edge_count)) begin
        completion_queue.push_back({6'd1, completion_later[0].worker});
        void'(completion_later.pop_front());
      end
    end
    if (!source_direct) begin
      if (completion_flood && chance(completion_rate)) begin
        logic [5:0] group;
        group = flood_groups.size() > 0 ? flood_groups[below(flood_groups.size())] : 6'(random32());
        cpl_valid = 1;
        cpl_data = {6'(below(4) == 0 ? random32() : below(4)), group, 4'(random32())};
      end else if (!completion_flood && completion_queue.size() > 0 && completion_idle >= completion_spacing) begin
        cpl_valid = 1;
        cpl_data = completion_queue.pop_front();
      end else begin
        cpl_valid = 0;
        cpl_data = 16'(random32());
      end
      completion_idle = cpl_valid ? 0 : completion_idle + 1;
    end
  end

  logic [95:0] basis [10];

  // request traffic: a pool of open requests, one packet an edge from a random one
  typedef struct packed {
    logic [95:0] key;
    logic [5:0] group;
    logic [7:0] remaining;
    logic started;
  } request_t;
  request_t requests [$];
  bit traffic_on = 0;
  int traffic_pool = 32;
  int traffic_valid_percent = 100;
  int traffic_mode = 0;
  int traffic_group_base = 0;
  int traffic_groups = 64;
  int traffic_sets [$];

  // lookups of bank 0 at every edge, which hold the aging sweep at a set of that bank
  bit pressure_on = 0;
  int pressure_group = 20;

  logic [11:0] read_only_addresses [$] = '{STATUS, TIME, CMD_STATUS, STATISTICS, STATISTICS + 12'h14,
                                           STATISTICS + 12'h28};
  logic [11:0] unmapped_addresses [$] = '{12'h014, 12'h018, 12'h01c, 12'h028, 12'h03c, 12'h06c, 12'h07c,
                                          12'h0a0, 12'h100, 12'h800, 12'hffc, 12'h001, 12'h00a, 12'h047, 12'h083};

  // vectors from the reference model
  localparam int VECTOR_LIMIT = 65536;
  logic [151:0] stimulus [VECTOR_LIMIT];
  logic [35:0] expected_words [VECTOR_LIMIT];
  logic [255:0] map_words [64];

  int vector_length = 0;
  int vector_index = -1;
  bit vector_run = 0;

  always @(negedge core_clk) begin
    if (vector_run) begin
      vector_index++;
      if (vector_index < vector_length) begin
        hdr_valid = stimulus[vector_index][148];
        hdr_data = stimulus[vector_index][147:20];
        cpl_valid = stimulus[vector_index][16];
        cpl_data = stimulus[vector_index][15:0];
      end else begin
        hdr_valid = 0;
        cpl_valid = 0;
        vector_run = 0;
        $display("vectors: %0d words compared", vector_length);
      end
    end
  end

  always @(posedge sample_strobe) begin
    if (vector_run && vector_index >= 0 && vector_index < vector_length) begin
      if (hdr_valid && !hdr_ready)
        fail($sformatf("vectors: header of word %0d offered while hdr_ready is low", vector_index));
      if (dec_valid !== expected_words[vector_index][32] ||
          (expected_words[vector_index][32] && dec_data !== expected_words[vector_index][31:0]))
        fail($sformatf("vectors: word %0d decision %0b 0x%08h, expected %0b 0x%08h", vector_index, dec_valid,
                       dec_data, expected_words[vector_index][32], expected_words[vector_index][31:0]));
    end
  end

  class rpd_bench;

    int longest_command = 0;

    // register access with the response checked
    task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hf);
      logic [1:0] response;
      bit ok;
      axi.write(address, data, strobe, 0, 0, response, ok);
      if (!ok)
        fail($sformatf("AXI: write of 0x%03h did not complete", address));
      else if (response !== expected)
        fail($sformatf("AXI: write of 0x%03h gave BRESP %0d, expected %0d", address, response, expected));
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                                 input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit ok;
      axi.read(address, data, response, ok);
      if (!ok)
        fail($sformatf("AXI: read of 0x%03h did not complete", address));
      else if (response !== expected)
        fail($sformatf("AXI: read of 0x%03h gave RRESP %0d, expected %0d", address, response, expected));
    endtask

    task automatic register_expect(input logic [11:0] address, input logic [31:0] value,
                                   input logic [31:0] mask = 32'hffffffff);
      logic [31:0] data;
      register_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("AXI: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", address, data,
                       value, mask));
    endtask

    // a STATUS read, with the slave edge that loaded its data
    task automatic status_read(output logic [31:0] data, output int sampled);
      logic [1:0] response;
      bit ok;
      axi.read_at(STATUS, data, response, ok, sampled);
      if (!ok)
        fail("AXI: read of 0x004 did not complete");
      else if (response !== OKAY)
        fail($sformatf("AXI: read of 0x004 gave RRESP %0d, expected 0", response));
    endtask

    // STATUS[2] against the scoreboard, wherever it knows the bit at the edge of the load
    function automatic void check_offer_bit(input logic [31:0] data, input int sampled, input string where);
      logic [1:0] offer;
      offer = scoreboard.status_offer(sampled);
      if (offer == 2'd2 || data[2] === offer[0])
        return;
      if (offer == 1)
        fail($sformatf("STATUS 0x%08h%s, loaded at edge %0d: STATUS[2] is 0, set at %0d by a refused offer",
                       data, where, sampled, scoreboard.offer_first(sampled)));
      else
        fail($sformatf("STATUS 0x%08h%s, loaded at edge %0d: STATUS[2] is set, with no header refused while disabled",
                       data, where, sampled));
    endfunction

    task automatic expect_status(input logic [1:0] state);
      logic [31:0] data;
      int sampled;
      logic [1:0] offer;
      status_read(data, sampled);
      offer = scoreboard.status_offer(sampled);
      if ((data & ~32'h4) !== {20'd0, 4'(ways), 6'd0, state})
        fail($sformatf("AXI: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", STATUS, data,
                       {20'd0, 4'(ways), 5'd0, offer == 1, state}, offer == 2'd2 ? 32'hfffffffb : 32'hffffffff));
      else
        check_offer_bit(data, sampled, "");
    endtask

    // A write made from a class method does not wake the design in Verilator, so the pins and
    // the vector stimulus are driven by module processes and the class only posts requests.
    task automatic pulse_resets(input bit core, input bit cfg, input int length, input int gap,
                                input bit core_first, input real fraction);
      int done;
      done = pulses_done + pulse_requests.size() + 1;
      pulse_requests.push_back({core, cfg, 16'(length), 16'(gap), core_first, 16'(int'(fraction * 1000.0))});
      while (pulses_done < done)
        @(negedge core_clk);
    endtask

    function automatic void send(input logic [95:0] key, input bit first, input bit last, input logic [5:0] group,
                                 input logic [3:0] tag = 0);
      header_queue.push_back({1'b0, header(key, first, last, group, tag, 20'(random32()))});
    endfunction

    function automatic void pause(input int cycles);
      for (int i = 0; i < cycles; i++)
        header_queue.push_back({1'b1, 128'd0});
    endfunction

    function automatic bit source_empty();
      return header_queue.size() == 0 && !(offer_active && !offer.idle && !offer_accepted);
    endfunction

    // an orphan packet of a fresh key in a set of bank 0, so that its lookup reads that bank
    function automatic void press(input logic [5:0] group);
      int step;
      step = 16 / ways;
      send(key_in_set(step * below(sets / step)), 0, 0, group, 4'(random32()));
    endfunction

    task automatic set_scan_mode(input bit value);
      scan_request = value;
      while (scan_request >= 0)
        @(negedge core_clk);
    endtask

    function automatic void complete(input logic [9:0] worker, input logic [5:0] number);
      completion_queue.push_back({number, worker});
    endfunction

    // keys of a chosen set, from one key per hash bit
    function automatic void find_basis();
      for (int j = 0; j < 10; j++) begin
        logic [95:0] key;
        int tries;
        tries = 0;
        do begin
          key = random_key();
          tries++;
        end while (hash(key) != 10'(1 << j) && tries < 100000);
        if (tries >= 100000)
          fail("bench: no key found for a hash bit");
        basis[j] = key;
      end
    endfunction

    function automatic logic [95:0] key_in_set(input int set);
      logic [95:0] key;
      logic [9:0] difference;
      key = random_key();
      difference = (hash(key) ^ 10'(set)) & 10'(sets - 1);
      for (int j = 0; j < 10; j++)
        if (difference[j])
          key ^= basis[j];
      return key;
    endfunction

    // waiting
    task automatic wait_edges(input int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_sent(input int limit = 200000);
      int waited;
      waited = 0;
      while (!source_empty()) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) begin
          fail("headers not accepted in time");
          return;
        end
      end
    endtask

    task automatic quiesce();
      int waited;
      wait_sent();
      waited = 0;
      while (!scoreboard.idle() || completion_queue.size() > 0 || completion_later.size() > 0 ||
             scoreboard.counted_log.size() > 0 || (auto_completions && completion_later.size() > 0)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail("design did not become idle");
          return;
        end
      end
      wait_edges(24);
    endtask

    task automatic wait_open(input int limit = 2000);
      int waited;
      waited = 0;
      while (scoreboard.core_state != scoreboard.CORE_OPEN) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) begin
          fail("core did not open after reset");
          return;
        end
      end
    endtask

    // indirect access
    function automatic logic [31:0] command_word(input logic [1:0] operation, input int index);
      return {4'd0, 12'(index), 14'd0, operation};
    endfunction

    task automatic wait_command(output logic [31:0] status, input int start_edge, input int bound);
      int polls;
      polls = 0;
      do begin
        register_read(CMD_STATUS, status);
        polls++;
        if (status[1:0] == 2'b00)
          fail($sformatf("CMD_STATUS 0x%0h after a command: neither busy nor done", status));
        if (status[31:3] != 0)
          fail($sformatf("CMD_STATUS reserved bits set: 0x%08h", status));
      end while (status[0] && polls < 2000);
      if (status[0])
        fail("indirect command still busy");
      if (int'(edge_count) - start_edge > longest_command && bound == MAP_BOUND)
        longest_command = int'(edge_count) - start_edge;
      if (int'(edge_count) - start_edge > bound)
        fail($sformatf("indirect command took %0d edges, more than the bound of %0d", int'(edge_count) - start_edge,
                       bound));
    endtask

    task automatic command(input logic [1:0] operation, input int index, input int bound = COMMAND_BOUND);
      logic [31:0] status;
      int start;
      register_write(CMD, command_word(operation, index));
      start = axi.write_edge;
      wait_command(status, start, bound);
      if (status[2])
        fail($sformatf("indirect command %0d index %0d ended with error", operation, index));
    endtask

    task automatic read_stage(output logic [255:0] stage, input int words);
      logic [31:0] word;
      stage = 0;
      for (int i = 0; i < words; i++) begin
        register_read(STAGE + 12'(4 * i), word);
        stage[32 * i +: 32] = word;
      end
    endtask

    task automatic write_stage(input logic [255:0] stage);
      for (int i = 0; i < 8; i++)
        register_write(STAGE + 12'(4 * i), stage[32 * i +: 32]);
    endtask

    task automatic table_read(input int index, output logic [127:0] entry, input bit whole = 0);
      logic [255:0] stage;
      command(TABLE_READ, index);
      read_stage(stage, whole ? 8 : 4);
      if (whole && stage[255:128] != 0)
        fail($sformatf("table read of entry %0d: STAGE[255:128] not 0", index));
      entry = stage[127:0];
    endtask

    task automatic count_read(input logic [5:0] group, input bit exact, input bit whole = 0);
      logic [255:0] stage;
      scoreboard.count_watch_begin(group);
      command(COUNT_READ, int'(group));
      read_stage(stage, whole ? 8 : 4);
      scoreboard.count_watch_check(stage, exact);
    endtask

    task automatic map_read(input int row, output logic [255:0] data, input int bound = MAP_BOUND);
      logic [31:0] status;
      register_write(CMD, command_word(MAP_READ, row));
      wait_command(status, axi.write_edge, bound);
      if (status[2])
        fail($sformatf("map read of row %0d ended with error", row));
      read_stage(data, 8);
    endtask

    task automatic map_write(input int row, input logic [255:0] data, input int bound = MAP_BOUND);
      logic [31:0] status;
      logic [1:0] response;
      bit ok;
      write_stage(data);
      axi.write_issue(CMD, command_word(MAP_WRITE, row), 4'hf, 0, 0, ok);
      scoreboard.map_write_begin(row, data);
      axi.write_response(response, ok);
      if (!ok || response != OKAY)
        fail($sformatf("map write of row %0d: CMD write gave %0d", row, response));
      wait_command(status, axi.write_edge, bound);
      if (status[2])
        fail($sformatf("map write of row %0d ended with error", row));
      scoreboard.map_write_end(row);
    endtask

    task automatic check_map_row(input int row);
      logic [255:0] data;
      map_read(row, data);
      if (scoreboard.map_known[row] && !scoreboard.map_pending[row] && data != scoreboard.map_row[row])
        fail($sformatf("map row %0d read back 0x%064h, expected 0x%064h", row, data, scoreboard.map_row[row]));
    endtask

    function automatic logic [255:0] map_pattern(input int row, input int version);
      logic [255:0] data;
      for (int i = 0; i < 16; i++)
        data[16 * i +: 16] = 16'(row * 16 + i) ^ 16'(version * 40503) ^ 16'h5a00;
      return data;
    endfunction

    task automatic setup_map(input int first_row, input int rows, input int version = 0);
      for (int r = first_row; r < first_row + rows; r++)
        map_write(r, map_pattern(r, version));
    endtask

    task automatic read_set(input int set, output logic [127:0] entry [8]);
      for (int w = 0; w < 8; w++)
        entry[w] = 0;
      for (int w = 0; w < ways; w++)
        table_read(w * sets + set, entry[w]);
    endtask

    task automatic check_table_set(input int set);
      logic [127:0] entry [8];
      logic [31:0] time_now;
      read_set(set, entry);
      register_read(TIME, time_now);
      scoreboard.check_set(set, entry, int'(time_now[20:0]));
    endtask

    task automatic read_statistics(output logic [31:0] value [STATISTIC_COUNT]);
      for (int s = 0; s < STATISTIC_COUNT; s++)
        register_read(STATISTICS + 12'(4 * s), value[s]);
    endtask

    task automatic check_statistics(input bit aged_free = 0);
      logic [31:0] value [STATISTIC_COUNT];
      read_statistics(value);
      scoreboard.check_statistics(value, aged_free);
    endtask

    // The model may allow hdr_ready early but never demand it low early. With enable at 0,
    // hdr_ready stays low up to the response of the write that sets it, and then rises.
    task automatic set_enable(input bit value);
      bit held;
      int waited;
      held = value && ready_barrier;
      if (value) begin
        scoreboard.set_enable(1);
        if (held)
          barrier_id = axi.next_id;
      end
      register_write(CONTROL, {31'd0, value});
      if (!value) begin
        scoreboard.set_enable(0);
        hold_ready_low(int'(axi.answered_edge) + 1);
      end else if (held) begin
        waited = 0;
        while (scoreboard.core_state == scoreboard.CORE_OPEN && ready_last_high < int'(axi.answered_edge) &&
               waited < 64) begin
          @(negedge core_clk);
          waited++;
        end
        if (scoreboard.core_state == scoreboard.CORE_OPEN) begin
          if (ready_last_high < int'(axi.answered_edge))
            fail("hdr_ready still low 64 edges after the CONTROL write that sets enable");
          else
            $display("enable: CONTROL write answered at edge %0d, hdr_ready high from edge %0d", axi.answered_edge,
                     ready_rise);
        end
        ready_barrier = 0;
      end
    endtask

    task automatic set_aging(input int tick, input int limit);
      register_write(AGE_TICK, tick);
      register_write(AGE_LIMIT, limit);
      scoreboard.set_aging(tick, limit);
    endtask

    // start of every run
    task automatic startup();
      logic [31:0] status;
      int polls;
      int sampled;
      while (pulses_done == 0)
        @(negedge core_clk);
      axi.monitor_on = 1;
      if (power_up)
        discard_at_power_up();

      // hdr_ready stays low after the initialization, so STATUS shows when the core opens
      polls = 0;
      do begin
        status_read(status, sampled);
        polls++;
        if (status[1:0] == 2'b11)
          fail($sformatf("STATUS 0x%08h: initialization done while the core is in reset", status));
      end while (!status[1] && polls < 200);
      if (!status[1])
        fail("STATUS does not show initialization done");
      else if (int'(edge_count) <= core_rise + 256)
        fail($sformatf("STATUS shows initialization done %0d edges after core_rst_n rose", edge_count - core_rise));
      scoreboard.open_core();
      register_expect(CONTROL, 0);
      $display("startup: initialization done by edge %0d", edge_count);
      ways = int'(status[11:8]);
      if (ways != 8 && ways != 4) begin
        fail($sformatf("STATUS gives WAYS %0d", ways));
        ways = 8;
      end
      sets = 4096 / ways;
      scoreboard.set_ways(ways);
      if (status[1:0] != 2'b10)
        fail($sformatf("STATUS 0x%08h after initialization, expected done and out of reset", status));
      if (release_14)
        check_offer_bit(status, sampled, " after initialization");
      $display("table: %0d ways of %0d sets", ways, sets);
    endtask

    // idle but for a header that a low hdr_ready holds
    task automatic settle();
      int waited;
      waited = 0;
      while (scoreboard.expected.size() > 0 || scoreboard.completions.size() > 0 || completion_queue.size() > 0 ||
             completion_later.size() > 0 || scoreboard.counted_log.size() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 4000) begin
          fail("design did not settle with headers held");
          return;
        end
      end
      wait_edges(24);
    endtask

    // statistics while hdr_valid waits on a low hdr_ready, so STALLS moves during the read
    task automatic check_statistics_held();
      logic [31:0] value [STATISTIC_COUNT];
      int low;
      for (int s = 0; s < STALLS; s++)
        register_read(STATISTICS + 12'(4 * s), value[s]);
      low = scoreboard.statistic[STALLS];
      register_read(STATISTICS + 12'(4 * STALLS), value[STALLS]);
      scoreboard.check_statistics(value, 0, int'(scoreboard.statistic[STALLS]) - low);
    endtask

    task automatic check_stalls_live();
      logic [31:0] value;
      int low;
      low = scoreboard.statistic[STALLS];
      register_read(STATISTICS + 12'(4 * STALLS), value);
      if (int'(value) < low || int'(value) > int'(scoreboard.statistic[STALLS]) + scoreboard.stalls_extra)
        fail($sformatf("STALLS is %0d, expected %0d to %0d", value, low,
                       int'(scoreboard.statistic[STALLS]) + scoreboard.stalls_extra));
      $display("stalls: STALLS %0d at edge %0d, %0d edges after core_rst_n rose", value, axi.read_edge,
               int'(axi.read_edge) - core_rise);
    endtask

    task automatic finish_checks();
      quiesce();
      check_statistics();
      if (scoreboard.time_zero)
        register_expect(TIME, 0);
    endtask

    function automatic logic [7:0] request_length();
      case (traffic_mode)
        1: return chance(50) ? 8'd1 : 8'd5;
        2: return 8'(3 + below(3));
        default: return 8'(1 + below(7));
      endcase
    endfunction

    function automatic void new_request(input int position);
      request_t request;
      if (traffic_sets.size() > 0)
        request.key = key_in_set(traffic_sets[below(traffic_sets.size())]);
      else
        request.key = random_key();
      request.group = 6'(traffic_group_base + below(traffic_groups));
      request.remaining = request_length();
      request.started = 0;
      if (position < 0)
        requests.push_back(request);
      else
        requests[position] = request;
    endfunction

    function automatic void next_packet();
      int pick;
      request_t request;
      while (requests.size() < traffic_pool)
        new_request(-1);
      pick = below(requests.size());
      request = requests[pick];
      send(request.key, !request.started, request.remaining == 1, request.group, 4'(random32()));
      request.started = 1;
      request.remaining--;
      requests[pick] = request;
      if (request.remaining == 0)
        new_request(pick);
    endfunction

    task automatic stop_traffic();
      traffic_on = 0;
      wait_sent();
    endtask

    // finish every open request, so that the table drains
    task automatic close_requests();
      foreach (requests[i])
        if (requests[i].started)
          send(requests[i].key, 0, 1, requests[i].group);
      requests.delete();
      wait_sent();
    endtask

    // sustained workload
    task automatic test_workload();
      int window_edges;
      int accepted_start;
      int stalls_start;
      real rate;
      setup_map(0, 64);
      set_enable(1);
      scoreboard.log_counted = 1;
      auto_completions = 1;
      completion_spacing = 1;
      traffic_mode = 0;
      traffic_pool = 48;
      traffic_on = 1;
      wait_edges(1500);
      window_edges = 10000;
      accepted_start = scoreboard.accepted_headers;
      stalls_start = scoreboard.statistic[STALLS];
      wait_edges(window_edges);
      rate = real'(scoreboard.accepted_headers - accepted_start) / real'(window_edges);
      $display("FIGURE header_rate %0.4f", rate);
      if (scoreboard.statistic[STALLS] != stalls_start)
        fail($sformatf("%0d stalls in the workload window, where hdr_ready must stay high",
                       scoreboard.statistic[STALLS] - stalls_start));
      stop_traffic();
      close_requests();
      quiesce();
      for (int g = 0; g < 64; g += 9)
        count_read(6'(g), 1);
      $display("FIGURE cycles %0d", edge_count);
    endtask

    // directed sequences of the review findings
    task automatic fill_set(input int set, input int entries, input logic [5:0] group,
                            output logic [95:0] keys [$]);
      keys.delete();
      for (int i = 0; i < entries; i++) begin
        logic [95:0] key;
        key = key_in_set(set);
        keys.push_back(key);
        send(key, 1, 0, group);
      end
    endtask

    task automatic release_keys(input logic [95:0] keys [$], input logic [5:0] group);
      foreach (keys[i])
        send(keys[i], 0, 1, group);
    endtask

    task automatic test_directed();
      logic [95:0] keys [$];
      logic [95:0] key;
      logic [95:0] other;
      int set;
      setup_map(0, 8);
      setup_map(60, 4);
      set_enable(1);

      // two packets of a new key, and a later packet of it (released entry)
      for (int gap = 0; gap <= 8; gap++) begin
        key = random_key();
        send(key, 1, 0, 1);
        pause(gap);
        send(key, 0, 1, 1);
        pause(3);
        send(key, 0, 0, 1);
      end
      // longer request back to back
      key = random_key();
      send(key, 1, 0, 2);
      send(key, 0, 0, 2);
      send(key, 0, 0, 7);
      send(key, 0, 0, 2);
      send(key, 0, 1, 2);
      send(key, 0, 0, 2);
      quiesce();

      // two first misses of different keys in a set with one free way
      for (int gap = 0; gap <= 8; gap++) begin
        set = 16 + gap;
        fill_set(set, ways - 1, 3, keys);
        pause(12);
        key = key_in_set(set);
        other = key_in_set(set);
        send(key, 1, 0, 3);
        pause(gap);
        send(other, 1, 0, 3);
        pause(2);
        send(key, 0, 0, 3);
        send(other, 0, 0, 3);
        pause(12);
        keys.push_back(key);
        release_keys(keys, 3);
        send(other, 0, 1, 3);
      end
      quiesce();

      // a last packet, then a first packet of the same key
      for (int gap = 0; gap <= 8; gap++) begin
        key = random_key();
        send(key, 1, 0, 4);
        pause(10);
        send(key, 0, 1, 4);
        pause(gap);
        send(key, 1, 0, 4);
        send(key, 0, 0, 4);
        pause(10);
        send(key, 0, 1, 4);
      end
      quiesce();

      // two first misses of one key
      for (int gap = 0; gap <= 8; gap++) begin
        key = random_key();
        send(key, 1, 0, 5);
        pause(gap);
        send(key, 1, 0, 5);
        send(key, 0, 1, 5);
        pause(2);
        send(key, 0, 0, 5);
      end
      quiesce();

      // first misses of one group at every spacing, and completions beside them
      for (int gap = 0; gap <= 4; gap++)
        for (int i = 0; i < 6; i++) begin
          send(random_key(), 1, 1, 6);
          pause(gap);
        end
      wait_sent();
      quiesce();
      for (int offset = 0; offset < 6; offset++) begin
        for (int i = 0; i < 16; i++)
          complete({6'd6, 4'(i)}, 6'(1 + below(2)));
        pause(offset);
        for (int i = 0; i < 5; i++)
          send(random_key(), 1, 1, 6);
        wait_sent();
      end
      quiesce();
      count_read(6, 1, 1);

      // a full set: unpinned first packet, orphans after it
      set = 40;
      fill_set(set, ways, 7, keys);
      key = key_in_set(set);
      pause(10);
      send(key, 1, 0, 7);
      send(key, 0, 0, 7);
      send(key, 0, 1, 7);
      quiesce();
      check_table_set(set);
      release_keys(keys, 7);
      quiesce();
      check_table_set(set);

      // a pinned key sent with another group field
      key = random_key();
      send(key, 1, 0, 2);
      pause(4);
      send(key, 0, 0, 61);
      send(key, 1, 0, 62);
      send(key, 0, 1, 63);
      send(key, 1, 1, 3);
      send(key, 1, 0, 60);
      send(key, 1, 1, 60);
      quiesce();

      // release bursts into one way: learn the keys of one way, then release them back to back
      begin
        logic [95:0] burst [$];
        logic [95:0] set_keys [$];
        int burst_sets;
        int way;
        burst_sets = 40;
        way = 3;
        for (int b = 0; b < burst_sets; b++) begin
          fill_set(100 + 4 * b, ways, 0, set_keys);
        end
        quiesce();
        for (int b = 0; b < burst_sets; b++) begin
          logic [127:0] word;
          table_read(way * sets + 100 + 4 * b, word);
          if (!word[106])
            fail("burst setup: entry not valid");
          burst.push_back(word[95:0]);
        end
        release_keys(burst, 0);
        foreach (burst[i])
          send(burst[i], 0, 0, 0);
        quiesce();
        for (int b = 0; b < 4; b++)
          check_table_set(100 + 4 * b);
        for (int b = 0; b < burst_sets; b++) begin
          int s;
          s = 100 + 4 * b;
          for (int j = 0; j < ways; j++)
            if (scoreboard.entry_valid[s * ways + j])
              send(scoreboard.entry_key[s * ways + j], 0, 1, 0);
        end
        quiesce();
      end

      queued_pairs();
      allocation_ways();

      // saturation at 255, then at 0
      key = random_key();
      for (int i = 0; i < 16 * 255 + 40; i++)
        send(key, 1, 1, 5);
      quiesce();
      count_read(5, 1);
      for (int round = 0; round < 5; round++)
        for (int i = 0; i < 16; i++)
          complete({6'd5, 4'(i)}, 6'd63);
      quiesce();
      count_read(5, 1);
      for (int g = 0; g < 8; g++)
        count_read(6'(g), 1);
      check_table_set(16);
      check_table_set(set_of_key(keys[0]));

      ahead_corrections();
      youngest_bypass();
      way_corrections();
      stall_reserve();
      shared_key();
      unpinned_completion();
    endtask

    // each case ends idle, so that every decision of it has been compared
    task automatic case_end(input string name, input int errors_before);
      quiesce();
      if (errors == errors_before)
        $display("case %s: pass", name);
      else
        $display("case %s: %0d errors", name, errors - errors_before);
    endtask

    function automatic int empty_set(input int from, input int step);
      for (int set = from; set < from + sets * step; set += step)
        if (scoreboard.valid_in_set(set % sets) == 0)
          return set % sets;
      fail("bench: no empty set left for a directed case");
      return from % sets;
    endfunction

    task automatic count_snapshot(input logic [5:0] group, output logic [255:0] stage);
      scoreboard.count_watch_begin(group);
      command(COUNT_READ, int'(group));
      read_stage(stage, 4);
      scoreboard.count_watch_check(stage, 1);
    endtask

    // The packets behind a new key's first packet at distances 1, 2 and 3 take its worker from
    // the corrections at select, since none of them can see its write in the queue.
    task automatic ahead_corrections();
      logic [95:0] key;
      int start_errors;
      start_errors = errors;
      for (int round = 0; round < 4; round++) begin
        key = random_key();
        send(key, 1, 0, 6'(1 + round));
        send(key, 0, 0, 6'(1 + round));
        send(key, 0, 1, 6'(1 + round));
        pause(3);
        send(key, 0, 0, 6'(1 + round));
        pause(8);
      end
      case_end("one ahead, first middle last", start_errors);

      for (int gap = 1; gap <= 2; gap++) begin
        start_errors = errors;
        for (int round = 0; round < 4; round++) begin
          key = random_key();
          send(key, 1, 0, 6'(1 + round));
          pause(gap);
          send(key, 0, 0, 6'(1 + round));
          pause(6);
          send(key, 0, 1, 6'(1 + round));
          pause(8);
        end
        case_end(gap == 1 ? "two ahead, middle at 2" : "three ahead, middle at 3", start_errors);
      end
    endtask

    // A release queued behind its allocation in one way, with lookups of that bank at every edge,
    // so that neither drains: each later packet must take the release, the youngest write.
    task automatic youngest_bypass();
      logic [95:0] key;
      int step;
      int start_errors;
      start_errors = errors;
      step = 16 / ways;
      for (int round = 0; round < 4; round++) begin
        key = key_in_set(empty_set(step * (200 + 7 * round), step));
        send(key, 1, 0, 3);
        send(key, 0, 1, 3);
        for (int i = 0; i < 8; i++)
          send(key, 0, 0, 3);
        pause(12);
      end
      case_end("youngest bypass word", start_errors);
    endtask

    // Corrections go by set and way. With two free ways, a key that releases and allocates again
    // behind another key's allocation must not take that way; with one free way, the second
    // first miss is unpinned.
    task automatic way_corrections();
      logic [95:0] keys [$];
      logic [95:0] taken;
      logic [95:0] other;
      int set;
      int start_errors;
      start_errors = errors;
      for (int trial = 0; trial < 4; trial++) begin
        set = empty_set(300 + 3 * trial, 1);
        fill_set(set, ways - 2, 4, keys);
        pause(12);
        taken = key_in_set(set);
        other = key_in_set(set);
        send(taken, 1, 0, 4);
        send(other, 1, 0, 4);
        send(other, 0, 1, 4);
        send(other, 1, 0, 4);
        pause(6);
        send(taken, 0, 0, 4);
        send(other, 0, 0, 4);
        quiesce();
        check_table_set(set);
        keys.push_back(taken);
        keys.push_back(other);
        release_keys(keys, 4);
        quiesce();
      end
      case_end("corrections by way, two free ways", start_errors);

      start_errors = errors;
      for (int trial = 0; trial < 4; trial++) begin
        set = empty_set(320 + 3 * trial, 1);
        fill_set(set, ways - 1, 4, keys);
        pause(12);
        taken = key_in_set(set);
        other = key_in_set(set);
        send(taken, 1, 0, 4);
        send(taken, 0, 0, 4);
        send(other, 1, 0, 4);
        pause(6);
        send(other, 0, 1, 4);
        keys.push_back(taken);
        release_keys(keys, 4);
        quiesce();
        check_table_set(set);
      end
      case_end("corrections by way, one free way", start_errors);
    endtask

    // Six writes in eight headers, all to two ways of one set, with a lookup of that bank at every
    // edge: the queues fill until hdr_ready falls, and no write is lost.
    task automatic stall_reserve();
      logic [95:0] keys [$];
      logic [95:0] near_key;
      logic [95:0] far_key;
      int set;
      int stalls;
      int start_errors;
      start_errors = errors;
      set = empty_set(340, 1);
      fill_set(set, ways - 2, 2, keys);
      pause(12);
      wait_sent();
      near_key = key_in_set(set);
      far_key = key_in_set(set);
      stalls = scoreboard.statistic[STALLS];
      for (int round = 0; round < 40; round++) begin
        send(near_key, 1, 0, 2);
        send(near_key, 0, 1, 2);
        send(near_key, 1, 0, 2);
        send(far_key, 1, 0, 2);
        send(far_key, 0, 1, 2);
        send(far_key, 1, 0, 2);
        send(near_key, 0, 0, 2);
        send(far_key, 0, 0, 2);
      end
      wait_sent();
      if (scoreboard.statistic[STALLS] == stalls)
        fail("stall case: hdr_ready never fell while the write queues filled");
      quiesce();
      check_table_set(set);
      keys.push_back(near_key);
      keys.push_back(far_key);
      release_keys(keys, 2);
      quiesce();
      check_table_set(set);
      case_end("queues full with headers in flight", start_errors);
    endtask

    // A single-packet request with the key of an open request hits its entry in flight and
    // releases it without a count, so the open request's last packet is an orphan.
    task automatic shared_key();
      logic [95:0] key;
      int start_errors;
      start_errors = errors;
      for (int round = 0; round < 4; round++) begin
        key = random_key();
        send(key, 1, 0, 6);
        send(key, 1, 1, 6);
        send(key, 0, 1, 6);
        pause(8);
      end
      quiesce();
      count_read(6, 1);
      case_end("key of two open requests", start_errors);
    endtask

    // The unpinned choice of a full set is counted, and a completion naming that worker brings
    // its count back. Every count of the group is raised first, so that a lost update shows.
    task automatic unpinned_completion();
      logic [95:0] keys [$];
      logic [95:0] key;
      logic [255:0] earlier;
      logic [255:0] later;
      logic [9:0] pinned;
      logic [9:0] chosen;
      int set;
      int start_errors;
      start_errors = errors;
      for (int i = 0; i < 32; i++) begin
        send(random_key(), 1, 1, 3);
        pause(1);
      end
      set = empty_set(360, 1);
      fill_set(set, ways, 3, keys);
      quiesce();
      pinned = scoreboard.worker_of_key(keys[0]);
      count_snapshot(3, earlier);
      chosen = scoreboard.least_loaded(3);
      if (chosen == pinned)
        fail("bench: the unpinned choice is the pinned worker");
      key = key_in_set(set);
      send(key, 1, 0, 3);
      send(key, 0, 1, 3);
      quiesce();
      complete(chosen, 1);
      quiesce();
      count_snapshot(3, later);
      if (later[8 * chosen[3:0] +: 8] != earlier[8 * chosen[3:0] +: 8])
        fail($sformatf("unpinned worker %0d has count %0d after its completion, %0d before its choice", chosen,
                       later[8 * chosen[3:0] +: 8], earlier[8 * chosen[3:0] +: 8]));
      if (later != earlier)
        fail("counts of the group changed over an unpinned choice and its completion");
      release_keys(keys, 3);
      case_end("completion of an unpinned worker", start_errors);
    endtask

    // Two and three writes to one set and way wait in the queue behind lookups of their bank: an
    // allocation and its release, then a new allocation into the way it frees. Every header reads
    // bank 0, so no queue of that bank drains until the pause, and each round moves every queue
    // by three places.
    task automatic queued_pairs();
      int step;
      logic [95:0] kept [$];
      step = 16 / ways;
      for (int round = 0; round < 16; round++) begin
        logic [95:0] first_keys [$];
        logic [95:0] second_keys [$];
        for (int i = 0; i < ways; i++) begin
          int set;
          set = step * (64 + round * ways + i);
          if (scoreboard.valid_in_set(set) != 0)
            fail($sformatf("bench: set %0d is not empty for the queued pairs", set));
          first_keys.push_back(key_in_set(set));
          second_keys.push_back(key_in_set(set));
        end
        foreach (first_keys[i])
          send(first_keys[i], 1, 0, 2, 4'(i));
        for (int i = 0; i < 4; i++)
          press(2);
        foreach (first_keys[i])
          send(first_keys[i], 0, 1, 2, 4'(i));
        for (int i = 0; i < 4; i++)
          press(2);
        foreach (first_keys[i])
          send(first_keys[i], 1, 1, 2, 4'(i));
        foreach (second_keys[i])
          send(second_keys[i], 1, 0, 2, 4'(i));
        for (int i = 0; i < 4; i++)
          press(2);
        foreach (second_keys[i])
          send(second_keys[i], 0, 0, 2, 4'(i));
        pause(24);
        foreach (second_keys[i])
          kept.push_back(second_keys[i]);
      end
      wait_sent();
      release_keys(kept, 2);
      quiesce();
    endtask

    // The way of each allocation is read back: the first free way at or after a pointer that
    // moves by one after every allocation. The pointer is found from the first allocation into
    // an empty set, and moved between trials by allocations in a second set.
    task automatic allocation_ways();
      logic [95:0] resident [8];
      bit occupied [8];
      logic [127:0] entry;
      logic [95:0] key;
      int set;
      int spare;
      int pointer;
      int free_ways;
      set = 8 * (16 / ways) + 1;
      spare = set + 2;
      if (scoreboard.valid_in_set(set) != 0 || scoreboard.valid_in_set(spare) != 0)
        fail("bench: sets for the allocation ways are not empty");
      for (int w = 0; w < 8; w++)
        occupied[w] = 0;

      key = key_in_set(set);
      send(key, 1, 0, 2);
      quiesce();
      pointer = -1;
      for (int w = 0; w < ways && pointer < 0; w++) begin
        table_read(w * sets + set, entry);
        if (entry[106]) begin
          if (entry[95:0] != key)
            fail($sformatf("allocation ways: entry %0d holds another key", w * sets + set));
          resident[w] = key;
          occupied[w] = 1;
          pointer = (w + 1) % ways;
        end
      end
      if (pointer < 0) begin
        fail($sformatf("allocation ways: the key allocated into set %0d is in no way", set));
        return;
      end

      for (int trial = 0; trial < 24; trial++) begin
        int wanted;
        int moves;
        int way;
        // free one to three ways, then fill again up to a few free ways
        wanted = 1 + below(3);
        free_ways = 0;
        for (int w = 0; w < ways; w++)
          free_ways += !occupied[w];
        while (free_ways > wanted) begin
          key = key_in_set(set);
          send(key, 1, 0, 2);
          for (int j = 0; j < ways; j++)
            if (!occupied[(pointer + j) % ways]) begin
              resident[(pointer + j) % ways] = key;
              occupied[(pointer + j) % ways] = 1;
              break;
            end
          pointer = (pointer + 1) % ways;
          free_ways--;
        end
        while (free_ways < wanted) begin
          way = below(ways);
          if (occupied[way]) begin
            send(resident[way], 0, 1, 2);
            occupied[way] = 0;
            free_ways++;
          end
        end
        moves = below(ways);
        for (int m = 0; m < moves; m++) begin
          key = key_in_set(spare);
          send(key, 1, 0, 2);
          send(key, 0, 1, 2);
          pointer = (pointer + 1) % ways;
        end

        key = key_in_set(set);
        send(key, 1, 0, 2);
        way = -1;
        for (int j = 0; j < ways && way < 0; j++)
          if (!occupied[(pointer + j) % ways])
            way = (pointer + j) % ways;
        quiesce();
        table_read(way * sets + set, entry);
        if (!entry[106] || entry[95:0] != key)
          fail($sformatf("allocation into set %0d with pointer %0d did not take way %0d, the first free one", set,
                         pointer, way));
        resident[way] = key;
        occupied[way] = 1;
        pointer = (pointer + 1) % ways;
      end

      // every way holds its predicted key
      for (int w = 0; w < ways; w++) begin
        table_read(w * sets + set, entry);
        if (entry[106] != occupied[w] || (occupied[w] && entry[95:0] != resident[w]))
          fail($sformatf("allocation ways: way %0d of set %0d is not as predicted", w, set));
      end
      for (int w = 0; w < ways; w++)
        if (occupied[w])
          send(resident[w], 0, 1, 2);
      quiesce();
    endtask

    function automatic int set_of_key(input logic [95:0] key);
      return scoreboard.set_of(key);
    endfunction

    // heavy collisions: few keys, few sets, few groups
    task automatic test_random(input int seed);
      logic [95:0] keys [$];
      int key_sets [$];
      int groups;
      int rounds;
      int set_count;
      int key_count;
      int first_percent;
      int last_percent;
      set_count = (seed % 2 == 1) ? 3 : 6;
      key_count = (seed % 2 == 1) ? 40 : 36;
      groups = (seed % 2 == 1) ? 2 : 4;
      first_percent = (seed % 2 == 1) ? 45 : 35;
      last_percent = (seed % 2 == 1) ? 35 : 45;
      rounds = 8;
      for (int s = 0; s < set_count; s++)
        key_sets.push_back(below(sets));
      for (int k = 0; k < key_count; k++)
        keys.push_back(key_in_set(key_sets[k % set_count]));
      setup_map(10, groups);
      set_enable(1);
      for (int round = 0; round < rounds; round++) begin
        int length;
        length = 1500;
        for (int i = 0; i < length; i++) begin
          if (chance(15)) begin
            pause(1 + below(3));
          end else begin
            logic [95:0] key;
            key = keys[below(keys.size())];
            send(key, chance(first_percent), chance(last_percent), 6'(10 + below(groups)), 4'(random32()));
          end
          if (chance(30))
            complete({6'(10 + below(groups)), 4'(random32())}, (chance(5)) ? 6'(random32()) : 6'(below(3)));
        end
        fork
          wait_sent();
          begin
            // indirect reads against live traffic
            for (int i = 0; i < 3; i++) begin
              logic [127:0] word;
              int set;
              int index;
              set = key_sets[below(set_count)];
              index = below(ways) * sets + set;
              scoreboard.table_watch_begin(set);
              table_read(index, word);
              scoreboard.table_watch_check(index, word);
              scoreboard.table_watch_end();
              count_read(6'(10 + below(groups)), 0);
            end
            if (round % 2 == 1) begin
              logic [255:0] data;
              int row;
              row = 10 + below(groups);
              map_write(row, map_pattern(row, round));
              map_read(row, data);
              if (data != map_pattern(row, round))
                fail($sformatf("map row %0d read back wrong during traffic", row));
            end
          end
        join
        quiesce();
        for (int s = 0; s < set_count; s++)
          check_table_set(key_sets[s]);
        for (int g = 0; g < groups; g++)
          count_read(6'(10 + g), 1);
        check_statistics();
      end
    endtask

    // power-up: headers offered from the reset on, before the map is written, while enable is 0
    function automatic void offer_from_reset();
      logic [95:0] key;
      key = random_key();
      send(key, 1, 0, 10, 1);
      send(key, 0, 0, 10, 2);
      send(key, 0, 1, 10, 3);
      send(random_key(), 1, 1, 10, 4);
      send(random_key(), 0, 0, 10, 5);
      send(key, 0, 0, 10, 6);
    endfunction

    // completions sampled during the initialization after power-up, all discarded
    task automatic discard_at_power_up();
      while (int'(edge_count) < core_rise + 16)
        @(negedge core_clk);
      completion_spacing = 3;
      for (int i = 0; i < 40; i++)
        complete({6'd10, 4'(i)}, 6'(1 + below(3)));
    endtask

    // From both resets with the macros' contents random and headers offered throughout, nothing is
    // taken or decided while enable is 0, and stalls and completions are counted. The map is then
    // written and enable set, and the random run's traffic follows.
    task automatic test_power_up(input int seed);
      logic [255:0] data;
      int zeros;
      check_stalls_live();

      // completions after the core has opened are taken with enable at 0, each saturating a count at 0
      completion_spacing = 0;
      zeros = 0;
      for (int i = 0; i < 48; i++) begin
        logic [5:0] number;
        number = 6'(below(4));
        zeros += number == 0;
        complete({6'(10 + i % 2), 4'(i)}, number);
      end
      settle();
      wait_edges(400);
      check_stalls_live();
      register_expect(CONTROL, 0);
      check_statistics_held();
      count_read(10, 1);
      count_read(11, 1);
      if (scoreboard.statistic[SATURATIONS] != 48 - zeros)
        fail($sformatf("bench: %0d saturations modelled for %0d completions of a zero count",
                       scoreboard.statistic[SATURATIONS], 48 - zeros));

      // a row that no run writes holds the macro's power-up contents
      map_read(63, data);
      if (data == 0)
        fail("power_up: map row 63 reads 0 after power-up, so the macros did not start random (+macro_random)");
      if (scoreboard.accepted_headers != 0 || scoreboard.decisions_seen != 0)
        fail($sformatf("power_up: %0d headers accepted and %0d decisions before enable was set",
                       scoreboard.accepted_headers, scoreboard.decisions_seen));
      if (!hdr_valid)
        fail("power_up: no header offered");
      $display("power-up: enable at 0 from the reset to edge %0d, %0d headers accepted, %0d stalls modelled",
               edge_count, scoreboard.accepted_headers, scoreboard.statistic[STALLS]);
      test_random(seed);
    endtask

    // mixed single and five packet requests, ending with an empty table
    task automatic test_mixed();
      logic [31:0] value [STATISTIC_COUNT];
      int valid_entries;
      setup_map(0, 64);
      set_enable(1);
      scoreboard.log_counted = 1;
      auto_completions = 1;
      traffic_mode = 1;
      traffic_pool = 40;
      traffic_valid_percent = 92;
      traffic_on = 1;
      wait_edges(30000);
      stop_traffic();
      close_requests();
      quiesce();
      if (scoreboard.entries_valid() != 0)
        fail("bench: the model table is not empty after every request ended");
      read_statistics(value);
      scoreboard.check_statistics(value, 0);
      if (value[ALLOCATIONS] != value[RELEASES])
        fail($sformatf("ALLOCATIONS %0d and RELEASES %0d differ after every request ended", value[ALLOCATIONS],
                       value[RELEASES]));
      $display("mixed: %0d headers, %0d allocations", value[HEADERS], value[ALLOCATIONS]);
      valid_entries = 0;
      for (int index = 0; index < 4096; index++) begin
        logic [31:0] word;
        command(TABLE_READ, index);
        register_read(STAGE + 12, word);
        if (word[10]) begin
          valid_entries++;
          if (valid_entries <= 4)
            fail($sformatf("table entry %0d still valid after every request ended", index));
        end
      end
      if (valid_entries != 0)
        fail($sformatf("%0d table entries still valid after every request ended", valid_entries));
    endtask

    // map access during sustained traffic, and back-to-back commands
    task automatic test_map();
      logic [255:0] data;
      logic [31:0] status;
      logic [1:0] response;
      bit ok;
      int start;
      setup_map(0, 8);
      set_enable(1);
      scoreboard.log_counted = 1;
      auto_completions = 1;
      traffic_mode = 2;
      traffic_groups = 8;
      traffic_pool = 32;
      traffic_on = 1;
      wait_edges(400);
      for (int i = 0; i < 24; i++) begin
        int row;
        row = below(8);
        if (i % 3 == 2) begin
          map_write(row, map_pattern(row, i + 1));
        end else begin
          map_read(row, data);
          if (data != scoreboard.map_row[row])
            fail($sformatf("map row %0d read 0x%064h during traffic, expected 0x%064h", row, data,
                           scoreboard.map_row[row]));
        end
      end
      $display("map: longest map command %0d edges from CMD to done seen, bound %0d", longest_command, MAP_BOUND);
      $display("map: %0d of %0d decisions accepted while their row's write was pending took the new row",
               scoreboard.map_switch_seen, scoreboard.map_pending_seen);

      // a command written while one is busy waits for it
      write_stage(map_pattern(1, 50));
      axi.write_issue(CMD, command_word(MAP_WRITE, 1), 4'hf, 0, 0, ok);
      scoreboard.map_write_begin(1, map_pattern(1, 50));
      start = axi.write_edge;
      axi.write_response(response, ok);
      axi.write_issue(CMD, command_word(MAP_WRITE, 2), 4'hf, 0, 0, ok);
      scoreboard.map_write_end(1);
      scoreboard.map_write_begin(2, map_pattern(1, 50));
      axi.write_response(response, ok);
      if (response != OKAY)
        fail("second back-to-back CMD write refused");
      wait_command(status, start, 2 * MAP_BOUND);
      scoreboard.map_write_end(2);
      map_read(1, data);
      if (data != map_pattern(1, 50))
        fail("map row 1 wrong after back-to-back writes");
      map_read(2, data);
      if (data != map_pattern(1, 50))
        fail("map row 2 wrong after back-to-back writes");

      // a STAGE write while busy waits, and the row keeps the staged data
      write_stage(map_pattern(3, 60));
      axi.write_issue(CMD, command_word(MAP_WRITE, 3), 4'hf, 0, 0, ok);
      scoreboard.map_write_begin(3, map_pattern(3, 60));
      axi.write_response(response, ok);
      register_write(STAGE, 32'h0badcafe);
      register_read(CMD_STATUS, status);
      if (status[2:0] != 3'b010)
        fail($sformatf("CMD_STATUS 0x%0h after a STAGE write held for a busy command", status));
      scoreboard.map_write_end(3);
      register_expect(STAGE, 32'h0badcafe);
      data = map_pattern(3, 60);
      data[31:0] = 32'h0badcafe;
      axi.write_issue(CMD, command_word(MAP_WRITE, 4), 4'hf, 0, 0, ok);
      scoreboard.map_write_begin(4, data);
      axi.write_response(response, ok);
      wait_command(status, axi.write_edge, MAP_BOUND);
      scoreboard.map_write_end(4);
      check_map_row(3);
      check_map_row(4);

      // two reads back to back leave the second row in STAGE
      register_write(CMD, command_word(MAP_READ, 5));
      register_write(CMD, command_word(MAP_READ, 6));
      wait_command(status, axi.write_edge, MAP_BOUND);
      read_stage(data, 8);
      if (data != scoreboard.map_row[6])
        fail("STAGE does not hold the second of two back-to-back map reads");
      stop_traffic();
      close_requests();
      quiesce();
      for (int r = 0; r < 8; r++)
        check_map_row(r);
    endtask

    // completions at every edge across a core reset
    task automatic test_completions();
      logic [31:0] value [STATISTIC_COUNT];
      logic [31:0] status;
      logic [255:0] stage;
      logic [1:0] response;
      bit ok;
      setup_map(0, 16);
      set_enable(1);
      for (int i = 0; i < 600; i++)
        send(random_key(), 1, chance(50), 6'(below(16)));
      quiesce();
      for (int g = 0; g < 16; g++)
        flood_groups.push_back(6'(g));

      // first packets against completions at most edges: hdr_ready must leave the slots they need
      completion_flood = 1;
      completion_rate = 70;
      for (int i = 0; i < 2000; i++)
        send(random_key(), 1, 1, 6'(below(16)));
      wait_sent();
      completion_rate = 100;
      for (int round = 0; round < 2; round++) begin
        wait_edges(60 + 37 * round);
        fork
          pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.4 + 0.5 * round);
          begin
            while (core_rst_n)
              @(negedge core_clk);
            while (!core_rst_n)
              @(negedge core_clk);
            // count reads are refused while the core initializes, and the first one taken reads zeros
            ok = 0;
            for (int tries = 0; tries < 600 && !ok; tries++) begin
              axi.write(CMD, command_word(COUNT_READ, 0), 4'hf, 0, 0, response, ok);
              if (!ok)
                fail("count read CMD write did not complete");
              else if (response == SLVERR)
                ok = 0;
              else if (scoreboard.core_state != scoreboard.CORE_OPEN && response == OKAY)
                fail("CMD write taken before the core opened");
            end
            wait_command(status, axi.write_edge, 2000);
            read_stage(stage, 8);
            if (stage != 0)
              fail($sformatf("first count read after a core reset gave 0x%064h", stage));
          end
          begin
            while (core_rst_n)
              @(negedge core_clk);
            while (!core_rst_n)
              @(negedge core_clk);
            wait_open();
            wait_edges(40);
            completion_flood = 0;
          end
        join
        quiesce();
        for (int g = 0; g < 64; g++)
          count_read(6'(g), 1);
        read_statistics(value);
        scoreboard.check_statistics(value, 0);
        $display("completions: DISCARDED %0d, modelled %0d to %0d", value[DISCARDED], scoreboard.discarded_low,
                 scoreboard.discarded_high);
        completion_flood = 1;
      end
      completion_rate = 40;
      for (int i = 0; i < 1500; i++)
        send(random_key(), 1, chance(50), 6'(below(16)));
      wait_sent();
      completion_flood = 0;
      quiesce();
      for (int g = 0; g < 16; g++)
        count_read(6'(g), 1);
    endtask

    // traffic in the background of the reset cases
    task automatic background_on();
      scoreboard.log_counted = 1;
      auto_completions = 1;
      traffic_mode = 0;
      traffic_groups = 8;
      traffic_pool = 24;
      traffic_valid_percent = 90;
      traffic_on = 1;
    endtask

    task automatic check_cfg_reset_values();
      register_expect(CONTROL, 0);
      register_expect(AGE_TICK, 0);
      register_expect(AGE_LIMIT, 0);
      for (int i = 0; i < 8; i++)
        register_expect(STAGE + 12'(4 * i), 0);
    endtask

    task automatic dirty_cfg_registers();
      register_write(AGE_TICK, 32'h0000_9e37);
      register_write(AGE_LIMIT, 32'h001f_fff0);
      scoreboard.set_aging(32'h9e37, 32'h1ffff0);
      for (int i = 0; i < 8; i++)
        register_write(STAGE + 12'(4 * i), random32());
    endtask

    // one reset case with traffic and an access held through it
    task automatic reset_case(input bit core, input bit cfg, input int gap, input bit core_first, input real fraction);
      logic [31:0] data;
      logic [1:0] response;
      bit ok;
      int sampled;
      if (cfg)
        dirty_cfg_registers();
      wait_edges(20 + below(40));
      fork
        pulse_resets(core, cfg, RESET_CYCLES, gap, core_first, fraction);
        begin
          if (cfg) begin
            // held from inside the reset, so the first cycle after it ends carries it
            while (cfg_rst_n)
              @(negedge core_clk);
            while (int'(edge_count) < cfg_fall + 5)
              @(negedge core_clk);
            axi.hold_through_reset = 1;
            axi.read_at(STATUS, data, response, ok, sampled);
            axi.hold_through_reset = 0;
            if (!ok || response != OKAY || data[11:8] != 4'(ways))
              fail($sformatf("STATUS read held through a reset gave 0x%08h response %0d", data, response));
            else if (release_14)
              check_offer_bit(data, sampled, " held through a reset");
          end else begin
            // the slave stays up: core resources answer SLVERR while the core initializes
            while (core_rst_n == 1 || int'(edge_count) < core_fall + 2)
              @(negedge core_clk);
            // a read that waited behind others may be taken after the reset has ended
            axi.read_at(STATUS, data, response, ok, sampled);
            if (ok && int'(axi.read_edge) <= core_rise && (response != OKAY || data[0] != 1))
              fail($sformatf("STATUS 0x%08h response %0d during core reset", data, response));
            if (ok && release_14)
              check_offer_bit(data, sampled, " during core reset");
            while (!core_rst_n)
              @(negedge core_clk);
            axi.read(STATISTICS + 12'(4 * HEADERS), data, response, ok);
            if (!ok || response != SLVERR)
              fail($sformatf("statistics read in the first cycle after core reset gave response %0d", response));
            axi.read_at(STATUS, data, response, ok, sampled);
            if (!ok || response != OKAY || data[1:0] != 2'b00)
              fail($sformatf("STATUS 0x%08h during initialization", data));
            else if (release_14)
              check_offer_bit(data, sampled, " during initialization");
          end
        end
      join
      if (cfg) begin
        check_cfg_reset_values();
        if (!core)
          check_kept();
        set_enable(1);
      end
      if (core)
        wait_open();
      expect_status(2'b10);
    endtask

    // After a cfg reset alone, with headers held by enable at 0, the decisions of the headers taken
    // before it have left, and the table, counts, map and statistics are as the traffic left them.
    task automatic check_kept();
      int set;
      settle();
      check_statistics_held();
      for (int g = 0; g < 8; g++)
        count_read(6'(g), 1);
      set = -1;
      for (int i = 0; i < sets && set < 0; i++)
        if (scoreboard.valid_in_set(i) > 0)
          set = i;
      if (set >= 0)
        check_table_set(set);
      check_map_row(below(8));
    endtask

    task automatic test_resets();
      logic [1:0] response;
      bit ok;
      logic [31:0] data;
      setup_map(0, 8);
      set_enable(1);
      background_on();
      wait_edges(300);

      // each reset alone in mid-traffic, at its minimum length, asserted early and late in the cycle
      reset_case(1, 0, 0, 1, 0.3);
      reset_case(0, 1, 0, 1, 0.3);
      reset_case(1, 0, 0, 1, 0.97);
      reset_case(0, 1, 0, 1, 0.97);

      // both, each release order and spacing
      for (int gap = 0; gap <= 6; gap++) begin
        reset_case(1, 1, gap, 1, 0.5);
        reset_case(1, 1, gap, 0, 0.5);
      end
      reset_case(1, 1, 9, 1, 0.2);
      reset_case(1, 1, 9, 0, 0.8);

      // a core reset just before an edge while the cfg side is busy
      fork
        reset_case(1, 0, 0, 1, 0.98);
        for (int i = 0; i < 20; i++)
          register_expect(AGE_TICK, 0);
      join

      // a pending write response when both resets fall
      axi.ready_delay_percent = 100;
      fork
        axi.write(STAGE, 32'h1234_5678, 4'hf, 0, 0, response, ok);
        begin
          wait_edges(16);
          pulse_resets(1, 1, RESET_CYCLES, 2, 1, 0.6);
        end
      join
      axi.ready_delay_percent = 0;
      if (ok)
        fail("write response taken while both resets were asserted");
      check_cfg_reset_values();
      set_enable(1);
      wait_open();
      wait_edges(200);
      stop_traffic();
      close_requests();
      quiesce();
      for (int g = 0; g < 8; g++)
        count_read(6'(g), 1);
      for (int r = 0; r < 8; r++)
        check_map_row(r);
    endtask

    // a reset in each cycle of an indirect command between the clocks
    task automatic test_transfer();
      logic [31:0] status;
      logic [31:0] after;
      logic [255:0] data;
      logic [1:0] response;
      bit ok;
      int issue;
      setup_map(0, 8);
      set_enable(1);
      for (int pass = 0; pass < 2; pass++) begin
        bit core;
        core = pass == 1;
        for (int offset = 0; offset < 24; offset++) begin
          int row;
          logic [255:0] old_data;
          logic [255:0] new_data;
          row = offset % 4;
          old_data = scoreboard.map_row[row];
          new_data = map_pattern(row, 100 + 24 * pass + offset);
          write_stage(new_data);
          if (offset % 3 == 0)
            background_on();
          axi.write_issue(CMD, command_word(MAP_WRITE, row), 4'hf, 0, 0, ok);
          issue = axi.write_edge;
          scoreboard.map_write_begin(row, new_data);
          fork
            axi.write_response(response, ok);
            begin
              while (int'(edge_count) < issue + offset)
                @(negedge core_clk);
              if (core)
                pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
              else
                pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.5);
            end
          join
          if (!core && offset % 2 == 0) begin
            // a new command at once: the old command's done must not complete it
            response = SLVERR;
            for (int tries = 0; tries < 50 && response == SLVERR; tries++)
              axi.write(CMD, command_word(MAP_READ, (row + 1) % 4), 4'hf, 0, 0, response, ok);
            wait_command(after, axi.write_edge, MAP_BOUND);
            read_stage(data, 8);
            if (data != scoreboard.map_row[(row + 1) % 4])
              fail($sformatf("map read issued after a cfg reset at offset %0d returned 0x%064h", offset, data));
          end
          if (!core) begin
            register_expect(CONTROL, 0);
            set_enable(1);
          end
          stop_traffic();
          close_requests();
          if (core) begin
            wait_open();
            wait_edges(8);
            register_read(CMD_STATUS, after);
            if (after[0])
              fail($sformatf("CMD_STATUS busy after a core reset (offset %0d)", offset));
          end else if (offset % 2 == 1) begin
            wait_edges(64);
            register_read(CMD_STATUS, after);
            if (after[0])
              fail($sformatf("CMD_STATUS still busy after a cfg reset (offset %0d)", offset));
            for (int i = 0; i < 8; i++)
              register_expect(STAGE + 12'(4 * i), 0);
          end
          // the row holds the old or the new data, nothing else
          quiesce();
          register_write(CMD, command_word(MAP_READ, (row + 1) % 4));
          wait_command(status, axi.write_edge, MAP_BOUND);
          read_stage(data, 8);
          if (data != scoreboard.map_row[(row + 1) % 4])
            fail($sformatf("map read after a reset at offset %0d returned another row", offset));
          map_read(row, data);
          if (data != old_data && data != new_data)
            fail($sformatf("map row %0d holds neither old nor new data after a reset at offset %0d", row, offset));
          if (core && after[2:0] == 3'b010 && data != new_data)
            fail($sformatf("map write done without error at offset %0d but the row was not written", offset));
          scoreboard.map_set(row, data);
        end
      end
      check_map_row(0);
    endtask

    // register behaviour
    task automatic test_registers();
      logic [31:0] staged;
      int functional_edges;
      int test_edges;
      int sampled;
      logic [31:0] data;
      logic [1:0] response;
      bit ok;
      logic [31:0] value [STATISTIC_COUNT];
      logic [31:0] time_first;
      logic [31:0] time_second;
      int start;

      // reset values
      register_expect(CONTROL, 0);
      expect_status(2'b10);
      register_expect(AGE_TICK, 0);
      register_expect(AGE_LIMIT, 0);
      register_expect(TIME, 0);
      register_expect(CMD, 0);
      register_expect(CMD_STATUS, 0);
      for (int s = 0; s < STATISTIC_COUNT; s++)
        register_expect(STATISTICS + 12'(4 * s), 0);
      for (int i = 0; i < 8; i++)
        register_expect(STAGE + 12'(4 * i), 0);

      // byte strobes
      for (int i = 0; i < 8; i++) begin
        logic [31:0] expected;
        expected = 32'hffff_ffff;
        register_write(STAGE + 12'(4 * i), expected);
        for (int strobe = 0; strobe < 16; strobe++) begin
          logic [31:0] written;
          written = random32();
          register_write(STAGE + 12'(4 * i), written, OKAY, 4'(strobe));
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              expected[8 * b +: 8] = written[8 * b +: 8];
          register_expect(STAGE + 12'(4 * i), expected);
        end
      end
      register_write(AGE_LIMIT, 32'h0012_3456, OKAY, 4'b0101);
      register_expect(AGE_LIMIT, 32'h0012_0056);
      register_write(AGE_LIMIT, 0);
      register_write(AGE_TICK, 32'hffff_abcd, OKAY, 4'b0010);
      register_expect(AGE_TICK, 32'h0000_ab00);
      register_write(AGE_TICK, 0);
      register_write(CONTROL, 32'd1, OKAY, 4'b1110);
      register_expect(CONTROL, 0);

      // write address and data in either order, with lags
      for (int lag = 0; lag < 4; lag++) begin
        data = random32();
        axi.write(STAGE + 12'(4 * lag), data, 4'hf, lag, 0, response, ok);
        if (!ok || response != OKAY)
          fail("write with late data refused");
        register_expect(STAGE + 12'(4 * lag), data);
        data = random32();
        axi.write(STAGE + 12'(4 * lag), data, 4'hf, 0, lag + 1, response, ok);
        if (!ok || response != OKAY)
          fail("write with late address refused");
        register_expect(STAGE + 12'(4 * lag), data);
      end
      axi.ready_delay_percent = 60;
      for (int i = 0; i < 8; i++) begin
        data = random32();
        register_write(STAGE + 12'(4 * i), data);
        register_expect(STAGE + 12'(4 * i), data);
      end
      axi.ready_delay_percent = 0;

      // refused writes and reads
      data = random32();
      register_write(STAGE, data);
      foreach (read_only_addresses[i]) begin
        register_write(read_only_addresses[i], random32(), SLVERR);
      end
      expect_status(2'b10);
      register_expect(TIME, 0);
      register_expect(CMD_STATUS, 0);
      register_expect(STAGE, data);
      staged = data;
      foreach (unmapped_addresses[i]) begin
        register_write(unmapped_addresses[i], random32(), SLVERR);
        register_read(unmapped_addresses[i], data, SLVERR);
        if (data != 0)
          fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped_addresses[i], data));
      end
      register_expect(STAGE, staged);
      register_expect(CONTROL, 0);
      register_expect(AGE_TICK, 0);
      register_expect(AGE_LIMIT, 0);
      read_statistics(value);
      scoreboard.check_statistics(value, 0);

      // CMD reads back, STAGE upper half cleared by table and count reads
      setup_map(0, 4);
      set_enable(1);
      write_stage({8{32'hdead_beef}});
      command(TABLE_READ, 'h9a5);
      register_expect(CMD, command_word(TABLE_READ, 'h9a5), 32'h0fff_0003);
      for (int i = 0; i < 8; i++)
        register_expect(STAGE + 12'(4 * i), 0, (i == 3) ? 32'hffff_fbff : 32'hffff_ffff);
      write_stage({8{32'hdead_beef}});
      count_read(3, 1, 1);
      register_expect(CMD, command_word(COUNT_READ, 3), 32'h0fff_0003);
      check_map_row(2);
      table_reads_back_to_back();

      // enable low holds hdr_ready low
      set_enable(0);
      for (int i = 0; i < 40; i++)
        send(random_key(), 1, 0, 1);
      wait_edges(200);
      set_enable(1);
      wait_sent();
      quiesce();
      check_statistics();

      // TIME advances every AGE_TICK cycles and stops at 0
      register_write(AGE_TICK, 5);
      scoreboard.set_aging(5, 0);
      register_read(TIME, time_first);
      start = axi.read_edge;
      wait_edges(1000);
      register_read(TIME, time_second);
      begin
        int expected;
        int measured;
        expected = (axi.read_edge - start) / 5;
        measured = int'(time_second) - int'(time_first);
        if (measured < expected - 1 || measured > expected + 1)
          fail($sformatf("TIME advanced %0d in %0d edges at AGE_TICK 5", measured, axi.read_edge - start));
      end
      register_write(AGE_TICK, 0);
      register_read(TIME, time_first);
      wait_edges(100);
      register_expect(TIME, time_first);

      // core resources during core reset and initialization
      fork
        pulse_resets(1, 0, 60, 0, 1, 0.5);
        begin
          while (core_rst_n)
            @(negedge core_clk);
          wait_edges(4);
          register_read(TIME, data, SLVERR);
          register_read(STATISTICS, data, SLVERR);
          register_write(CMD, command_word(TABLE_READ, 0), SLVERR);
          status_read(data, sampled);
          if (data[1:0] != 2'b01)
            fail($sformatf("STATUS 0x%08h while core_rst_n is low", data));
          else if (release_14)
            check_offer_bit(data, sampled, " while core_rst_n is low");
          register_expect(CMD_STATUS, 0, 32'h1);
          register_write(AGE_LIMIT, 32'h77);
          register_expect(AGE_LIMIT, 32'h77);
          register_write(AGE_LIMIT, 0);
          while (!core_rst_n)
            @(negedge core_clk);
          wait_edges(40);
          status_read(data, sampled);
          if (data[1:0] != 2'b00)
            fail($sformatf("STATUS 0x%08h during initialization", data));
          else if (release_14)
            check_offer_bit(data, sampled, " during initialization");
          register_read(TIME, data, SLVERR);
          register_read(CMD, data, SLVERR);
          register_write(CMD, command_word(COUNT_READ, 0), SLVERR);
          register_read(STATISTICS + 4, data, SLVERR);
        end
      join
      wait_open();
      register_expect(CMD_STATUS, 0, 32'h1);
      expect_status(2'b10);
      read_statistics(value);
      scoreboard.check_statistics(value, 0);

      // test mode without shift: the slave and the control registers run on core_clk, so the same
      // accesses take fewer edges than on cfg_clk
      control_accesses(functional_edges);
      set_scan_mode(1);
      axi.timeout_edges = 64;
      control_accesses(test_edges);
      begin
        logic [95:0] keys [$];
        map_write(3, map_pattern(3, 77));
        check_map_row(3);
        for (int i = 0; i < 24; i++) begin
          keys.push_back(random_key());
          send(keys[i], 1, i % 3 == 0, 1);
        end
        quiesce();
        check_table_set(set_of_key(keys[1]));
        count_read(1, 1);
        release_keys(keys, 1);
        quiesce();
        check_statistics();
      end
      $display("registers: the same accesses took %0d edges in test mode and %0d in functional mode", test_edges,
               functional_edges);
      if (4 * test_edges > 3 * functional_edges)
        fail($sformatf("register accesses in test mode took %0d edges, against %0d on cfg_clk", test_edges,
                       functional_edges));
      axi.timeout_edges = 6000;
      set_scan_mode(0);
      register_write(STAGE, 32'h600d_f00d);
      register_expect(STAGE, 32'h600d_f00d);
    endtask

    // A CMD written while a table read is busy is held, and starts its own read when that one is
    // done. The second CMD follows the first by 0 to 15 edges, and both sets are full, so the second
    // read must leave a valid entry of its own set in STAGE.
    task automatic table_reads_back_to_back();
      logic [95:0] first_keys [$];
      logic [95:0] second_keys [$];
      logic [255:0] data;
      logic [31:0] status;
      int first_set;
      int second_set;
      first_set = 77;
      second_set = 78;
      fill_set(first_set, ways, 2, first_keys);
      fill_set(second_set, ways, 2, second_keys);
      quiesce();
      for (int spacing = 0; spacing < 16; spacing++) begin
        int second_index;
        second_index = (spacing % ways) * sets + second_set;
        register_write(CMD, command_word(TABLE_READ, ((spacing + 3) % ways) * sets + first_set));
        wait_edges(spacing);
        register_write(CMD, command_word(TABLE_READ, second_index));
        wait_command(status, axi.write_edge, COMMAND_BOUND);
        read_stage(data, 4);
        if (!data[106])
          fail($sformatf("table read of entry %0d in a full set, issued %0d edges after another, gave a free entry",
                         second_index, spacing));
        scoreboard.table_watch_begin(second_set);
        scoreboard.table_watch_check(second_index, data[127:0]);
        scoreboard.table_watch_end();
      end
      release_keys(first_keys, 2);
      release_keys(second_keys, 2);
      quiesce();
    endtask

    task automatic control_accesses(output int edges);
      logic [31:0] data;
      int start;
      start = edge_count;
      for (int i = 0; i < 8; i++) begin
        data = random32();
        register_write(STAGE + 12'(4 * i), data);
        register_expect(STAGE + 12'(4 * i), data);
      end
      register_write(AGE_LIMIT, 32'h0001_2345);
      register_expect(AGE_LIMIT, 32'h0001_2345);
      register_write(AGE_LIMIT, 0);
      register_expect(AGE_LIMIT, 0);
      expect_status(2'b10);
      register_write(STATUS, 0, SLVERR);
      register_read(12'h014, data, SLVERR);
      edges = int'(edge_count) - start;
    endtask

    // aging: expired entries disappear within a bound, a new entry in a released way survives
    task automatic test_aging();
      int tick;
      int limit;
      int age;
      int bound;
      int trials;
      int old_start;
      int trial_sets [$];
      logic [95:0] old_keys [$];
      logic [95:0] fresh_keys [$];
      logic [95:0] keys [$];
      logic [31:0] value [STATISTIC_COUNT];
      tick = 16;
      limit = 200;
      age = tick * limit;
      bound = 8 * sets;
      trials = 96;
      setup_map(20, 4);
      set_enable(1);
      aging_off_keeps_young();
      sweep_race(bound);
      queued_release_sweep();
      set_aging(tick, limit);

      // old entries, one per trial set
      old_start = edge_count;
      for (int t = 0; t < trials; t++) begin
        int set;
        set = 8 + t * 5;
        trial_sets.push_back(set);
        old_keys.push_back(key_in_set(set));
        send(old_keys[t], 1, 0, 6'(20 + t % 4));
      end
      wait_sent();
      wait_edges(2600);
      // the other ways, filled later so that they outlive every trial
      for (int t = 0; t < trials; t++)
        fill_set(trial_sets[t], ways - 1, 6'(20 + t % 4), keys);
      wait_sent();

      // From the age limit on, each old entry is released and a new key allocated into the way it
      // frees. The trials take about one sweep pass, so the sweep meets several of them between
      // its read of a set and its invalidation.
      while (int'(edge_count) < old_start + age)
        @(negedge core_clk);
      for (int t = 0; t < trials; t++) begin
        logic [95:0] fresh;
        fresh = key_in_set(trial_sets[t]);
        fresh_keys.push_back(fresh);
        send(old_keys[t], 0, 1, 6'(20 + t % 4));
        pause(t % 7);
        send(fresh, 1, 0, 6'(20 + t % 4));
        pause(18);
      end
      wait_sent();

      // the new entries must keep hitting while the sweep passes over them
      for (int round = 0; round < 12; round++) begin
        wait_edges(age / 14);
        for (int t = 0; t < trials; t++)
          send(fresh_keys[t], 0, 0, 6'(20 + t % 4));
        wait_sent();
      end

      // after every entry has aged and the bound has passed, none is left
      quiesce();
      while (int'(edge_count) < scoreboard.last_accept_edge + (limit + 2) * tick + 64 + bound + 16)
        @(negedge core_clk);
      scoreboard.retire_aged(edge_count, bound);
      if (scoreboard.entries_valid() != 0)
        fail("bench: entries left in the model after aging");
      for (int t = 0; t < trials; t += 8)
        check_table_set(trial_sets[t]);
      for (int t = 0; t < trials; t++)
        send(fresh_keys[t], 0, 0, 6'(20 + t % 4));
      quiesce();
      read_statistics(value);
      scoreboard.check_statistics(value, 1);
      if (value[AGED] != value[ALLOCATIONS] - value[RELEASES])
        fail($sformatf("AGED %0d, but %0d entries were allocated and %0d released", value[AGED],
                       value[ALLOCATIONS], value[RELEASES]));
      $display("aging: %0d aged, %0d released", value[AGED], value[RELEASES]);
      scoreboard.statistic[AGED] = value[AGED];
      for (int g = 20; g < 24; g++)
        count_read(6'(g), 1);
      set_aging(0, 0);
    endtask

    // AGE_LIMIT 0 turns aging off: a young entry in every set, the sweep running under a limit that
    // none of them reaches, then the limit set to 0 by a write or by a cfg reset alone, at a spread
    // of edges against the sweep's read. Nothing may be invalidated, and every entry must still hit.
    task automatic aging_off_keeps_young();
      logic [95:0] keys [$];
      logic [31:0] aged_before;
      logic [31:0] aged_after;
      for (int s = 0; s < sets; s++) begin
        keys.push_back(key_in_set(s));
        send(keys[s], 1, 0, 6'(20 + s % 4));
      end
      quiesce();
      for (int round = 0; round < 16; round++) begin
        set_aging(1, 1000000);
        wait_edges(64 + round);
        register_read(STATISTICS + 12'(4 * AGED), aged_before);
        if (round % 2 == 0) begin
          register_write(AGE_LIMIT, 0);
          scoreboard.set_aging(1, 0);
        end else begin
          pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.3);
          set_enable(1);
        end
        wait_edges(32);
        register_read(STATISTICS + 12'(4 * AGED), aged_after);
        if (aged_after != aged_before)
          fail($sformatf("aging off: AGED went from %0d to %0d as AGE_LIMIT went from 1000000 to 0 by %s (round %0d)",
                         aged_before, aged_after, round % 2 == 0 ? "a write" : "a cfg reset", round));
      end
      set_aging(0, 0);
      foreach (keys[i])
        send(keys[i], 0, 1, 6'(20 + i % 4));
      quiesce();
      check_statistics();
    endtask

    // Writes to the set that the sweep is on. Lookups of bank 0 at every edge hold the sweep at the
    // next set of that bank, and each run of idle slots lets it take exactly that set, so its place
    // is known once it has removed a marker entry. Each target set is then full of old entries
    // while one of them is released and a new key allocated, at a spread of distances from the
    // sweep's read, so that the invalidations of the set meet both writes.
    task automatic sweep_race(input int bound);
      localparam int BLOCKS = 4;
      localparam int TARGETS = 12;
      localparam int TRACES = 6;
      int step;
      int limit;
      int found;
      int old_edge;
      int released;
      logic [31:0] aged;
      logic [31:0] aged_now;
      logic [95:0] markers [BLOCKS];
      int marker_sets [BLOCKS];
      logic [95:0] old_keys [BLOCKS][TARGETS];
      logic [95:0] lone_keys [BLOCKS][TRACES];
      logic [95:0] renewed_keys [$];
      logic [95:0] fresh_keys [$];
      logic [95:0] keys [$];
      logic [31:0] value [STATISTIC_COUNT];
      step = 16 / ways;
      limit = 1500;
      pressure_group = 20;
      set_aging(1, limit);

      // a marker, then the target sets after it, in each quarter of the table
      for (int b = 0; b < BLOCKS; b++) begin
        marker_sets[b] = b * (sets / BLOCKS) + 8 * step;
        markers[b] = key_in_set(marker_sets[b]);
        send(markers[b], 1, 0, 20);
        for (int k = 0; k < TARGETS; k++) begin
          fill_set(marker_sets[b] + step * (k + 1), ways, 21, keys);
          old_keys[b][k] = keys[0];
          pause(8);
        end
        for (int j = 0; j < TRACES; j++) begin
          lone_keys[b][j] = key_in_set(marker_sets[b] + step * (TARGETS + 1 + j));
          send(lone_keys[b][j], 1, 0, 22);
          pause(2);
        end
      end
      wait_sent();
      old_edge = edge_count;
      wait_edges(40);
      pressure_on = 1;
      while (int'(edge_count) < old_edge + limit + 40)
        @(negedge core_clk);

      // step the sweep one set of bank 0 at a time until it has removed a marker
      register_read(STATISTICS + 12'(4 * AGED), aged);
      found = -1;
      for (int n = 0; n < sets / step / BLOCKS + 16 && found < 0; n++) begin
        pause(6);
        wait_edges(30);
        register_read(STATISTICS + 12'(4 * AGED), aged_now);
        if (aged_now == aged + 1) begin
          for (int b = 0; b < BLOCKS; b++)
            if (scoreboard.holds_key(markers[b]))
              send(markers[b], 0, 0, 20);
          wait_edges(24);
          for (int b = 0; b < BLOCKS; b++)
            if (!scoreboard.holds_key(markers[b]) && marker_sets[b] >= 0) begin
              found = b;
              marker_sets[b] = -1 - marker_sets[b];
            end
        end
        aged = aged_now;
      end
      if (found < 0) begin
        fail("aging race: the sweep removed no marker entry");
        pressure_on = 0;
        return;
      end
      marker_sets[found] = -1 - marker_sets[found];
      released = scoreboard.statistic[RELEASES];

      // one target per step, the release and the allocation from three slots before the sweep's
      // read to eight after it; each new key is looked up again in the next step
      for (int k = 0; k < TARGETS; k++) begin
        int codes [$];
        int set;
        set = marker_sets[found] + step * (k + 1);
        fresh_keys.push_back(key_in_set(set));
        codes = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};
        codes.insert(k, 3);
        codes.insert(k, 2);
        if (k > 0)
          codes[0] = 4;
        foreach (codes[i])
          case (codes[i])
            0: press(20);
            1: pause(1);
            2: send(old_keys[found][k], 0, 1, 21);
            3: send(fresh_keys[k], 1, 0, 21);
            default: send(fresh_keys[k - 1], 0, 0, 21);
          endcase
        wait_edges(codes.size() + 16);
      end

      // A set with one old entry: its last packet at 0 to 5 edges after the sweep's read, then a
      // first and a later packet of the same key. The invalidation enters the queue after the
      // bypass sample of the packets at 1 to 3 and must be applied at their select. Either order
      // is allowed, but exactly one of the release and the invalidation may take effect.
      for (int j = 0; j < TRACES; j++) begin
        int codes [$];
        int releases;
        logic [31:0] aged_before;
        logic [31:0] aged_after;
        logic [95:0] lone;
        lone = lone_keys[found][j];
        renewed_keys.push_back(lone);
        register_read(STATISTICS + 12'(4 * AGED), aged_before);
        releases = scoreboard.statistic[RELEASES];
        codes = '{0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
        codes[3 + j] = 2;
        codes[4 + j] = 3;
        codes[5 + j] = 4;
        foreach (codes[i])
          case (codes[i])
            0: press(20);
            1: pause(1);
            2: send(lone, 0, 1, 22);
            3: send(lone, 1, 0, 22);
            default: send(lone, 0, 0, 22);
          endcase
        wait_edges(codes.size() + 16);
        register_read(STATISTICS + 12'(4 * AGED), aged_after);
        releases = scoreboard.statistic[RELEASES] - releases;
        if (releases + int'(aged_after - aged_before) != 1)
          fail($sformatf("aging race: last packet %0d edges after the read gave %0d releases and %0d invalidations",
                         j, releases, aged_after - aged_before));
        if (releases == 1)
          $display("aging race: last packet %0d edges after the read released the entry", j);
        else
          $display("aging race: last packet %0d edges after the read was an orphan", j);
      end

      press(20);
      send(fresh_keys[TARGETS - 1], 0, 0, 21);
      pressure_on = 0;
      quiesce();
      $display("aging race: %0d of %0d old entries released before their invalidation",
               scoreboard.statistic[RELEASES] - released, TARGETS);
      check_table_set(marker_sets[found] + step);
      check_table_set(marker_sets[found] + step * TARGETS);
      release_keys(fresh_keys, 21);
      release_keys(renewed_keys, 22);
      quiesce();

      // every other entry ages out, and each one is either released or aged, never both
      old_edge = edge_count;
      while (int'(edge_count) < old_edge + bound + 16)
        @(negedge core_clk);
      scoreboard.retire_aged(edge_count, bound);
      if (scoreboard.entries_valid() != 0)
        fail("bench: entries left in the model after the aging race");
      read_statistics(value);
      scoreboard.check_statistics(value, 1);
      if (value[AGED] != value[ALLOCATIONS] - value[RELEASES])
        fail($sformatf("aging race: AGED %0d, but %0d entries were allocated and %0d released", value[AGED],
                       value[ALLOCATIONS], value[RELEASES]));
      $display("aging race: sweep held behind the marker of block %0d, %0d aged, %0d released", found, value[AGED],
               value[RELEASES]);
      scoreboard.statistic[AGED] = value[AGED];
      set_aging(0, 0);
      wait_edges(64);
    endtask

    // A set whose entry has drained while its release still waits in the queue is read by the
    // sweep: the invalidation must be dropped. Lookups of bank 0 hold the sweep at a set of that
    // bank, and each round lets it read two such sets, the second while the release waits. The
    // rounds step the sweep over every set, at both phases, so one of them reads the target.
    task automatic queued_release_sweep();
      int step;
      int hold;
      int rounds;
      logic [95:0] key;
      logic [31:0] start [STATISTIC_COUNT];
      logic [31:0] value [STATISTIC_COUNT];
      step = 16 / ways;
      hold = 4 * step;
      rounds = sets / (2 * step);
      set_aging(1, 1);
      read_statistics(start);
      key = key_in_set(step * 40);
      for (int i = 0; i < 24; i++)
        press(20);
      for (int phase = 0; phase < 2; phase++) begin
        for (int round = 0; round < rounds; round++) begin
          send(key, 1, 0, 6'(20 + round % 4));
          send(key, 0, 1, 6'(20 + round % 4));
          send(key, 0, 0, 6'(20 + round % 4));
          send(key, 0, 0, 6'(20 + round % 4));
          // the sweep reads one set, then the allocation drains
          pause(2);
          for (int i = 0; i < hold; i++)
            press(20);
          // the sweep reads the next set of the bank while the release waits, which drains later
          pause(1);
          for (int i = 0; i < 3; i++)
            press(20);
          pause(1);
          for (int i = 0; i < hold - 5; i++)
            press(20);
        end
        pause(1);
        for (int i = 0; i < hold + 4; i++)
          press(20);
      end
      quiesce();
      read_statistics(value);
      if (value[AGED] != start[AGED])
        fail($sformatf("queued release: %0d invalidations of an entry whose release was queued",
                       value[AGED] - start[AGED]));
      if (value[RELEASES] - start[RELEASES] != 2 * rounds || value[ALLOCATIONS] - start[ALLOCATIONS] != 2 * rounds)
        fail($sformatf("queued release: %0d allocations and %0d releases, expected %0d each",
                       value[ALLOCATIONS] - start[ALLOCATIONS], value[RELEASES] - start[RELEASES], 2 * rounds));
      if (value[AGED] + value[RELEASES] != value[ALLOCATIONS])
        fail($sformatf("queued release: AGED %0d and RELEASES %0d, but %0d entries allocated", value[AGED],
                       value[RELEASES], value[ALLOCATIONS]));
      $display("queued release: %0d rounds, %0d invalidations", 2 * rounds, value[AGED] - start[AGED]);
      set_aging(0, 0);
      wait_edges(64);
    endtask

    task automatic test_vectors();
      int length;
      int expect_length;
      logic [31:0] status;
      for (int k = 0; k < VECTOR_LIMIT; k++) begin
        stimulus[k] = {152{1'b1}};
        expected_words[k] = {36{1'b1}};
      end
      for (int r = 0; r < 64; r++)
        map_words[r] = {256{1'b1}};
      $readmemh("tests/cases/vectors_stim.hex", stimulus);
      $readmemh("tests/cases/vectors_expect.hex", expected_words);
      $readmemh("tests/cases/vectors_map.hex", map_words);
      length = 0;
      while (length < VECTOR_LIMIT && stimulus[length][151:149] == 0)
        length++;
      expect_length = 0;
      while (expect_length < VECTOR_LIMIT && expected_words[expect_length][35:33] == 0)
        expect_length++;
      if (length == 0 || expect_length != length) begin
        fail($sformatf("vectors: %0d stimulus words and %0d expected words", length, expect_length));
        return;
      end
      for (int r = 0; r < 64; r++)
        if (map_words[r] == {256{1'b1}}) begin
          fail($sformatf("vectors: map row %0d missing", r));
          return;
        end
      for (int r = 0; r < 64; r++)
        map_write(r, map_words[r]);
      set_enable(1);
      register_read(CMD_STATUS, status);
      if (status[0])
        fail("vectors: engine busy before the run");
      while (!hdr_ready)
        @(negedge core_clk);
      quiesce();
      vector_length = length;
      vector_index = -1;
      source_direct = 1;
      vector_run = 1;
      while (vector_run)
        @(negedge core_clk);
      source_direct = 0;
    endtask

    // between the tests of one run: the traffic stopped and drained, the bench's settings as at the
    // start, then both resets
    task automatic restart();
      traffic_on = 0;
      pressure_on = 0;
      completion_flood = 0;
      wait_sent();
      close_requests();
      quiesce();
      auto_completions = 0;
      scoreboard.log_counted = 0;
      traffic_mode = 0;
      traffic_pool = 32;
      traffic_valid_percent = 100;
      traffic_group_base = 0;
      traffic_groups = 64;
      traffic_sets.delete();
      completion_rate = 100;
      completion_spacing = 0;
      flood_groups.delete();
      withdraw_refused = 0;
      power_up = 0;
      pulse_resets(1, 1, RESET_CYCLES, 0, 1, 0.5);
      startup();
    endtask

    // orphan packets of group 5, which write nothing and take no count slot, so that only enable,
    // the initialization and the map slot hold them back
    function automatic void orphans(input int count);
      for (int i = 0; i < count; i++)
        send(random_key(), 0, 0, 5, 4'(random32()));
    endfunction

    task automatic wait_core_rise();
      while (core_rst_n)
        @(negedge core_clk);
      while (!core_rst_n)
        @(negedge core_clk);
    endtask

    // STATUS polled until the core has opened, for a reset after which enable is 0
    task automatic wait_status_open(input bit check_offer = 1);
      logic [31:0] status;
      int sampled;
      int polls;
      polls = 0;
      do begin
        status_read(status, sampled);
        if (check_offer)
          check_offer_bit(status, sampled, " while the core initializes");
        polls++;
      end while (!status[1] && polls < 400);
      if (!status[1])
        fail("STATUS does not show initialization done after a core reset");
      scoreboard.open_core();
    endtask

    // STATUS with STATUS[2] as the case expects it, which the scoreboard must also know
    task automatic expect_offer(input logic [1:0] state, input bit offer, input string where);
      logic [31:0] data;
      int sampled;
      logic [1:0] model;
      status_read(data, sampled);
      model = scoreboard.status_offer(sampled);
      if (model != {1'b0, offer})
        fail($sformatf("bench: the scoreboard gives STATUS[2] %0s at edge %0d %s, the case %0d",
                       model == 2'd2 ? "unknown" : model == 1 ? "1" : "0", sampled, where, offer));
      if (data[1:0] !== state || data[11:8] !== 4'(ways))
        fail($sformatf("STATUS 0x%08h %s, expected bits [1:0] %0d", data, where, state));
      if (data[2] !== offer)
        fail($sformatf("STATUS 0x%08h %s: STATUS[2] is %0d, expected %0d", data, where, data[2], offer));
    endtask

    function automatic void case_result(input string name, input int errors_before, input string figure = "");
      if (errors == errors_before)
        $display("case %s: pass%s", name, figure);
      else
        $display("case %s: %0d errors", name, errors - errors_before);
    endfunction

    // STALLS over one case, against the rise that the case gives and the scoreboard's, whose range
    // must not widen. A read shows the count of the offers up to the edge before its load.
    int mark_value = 0;
    int mark_edge = 0;

    task automatic read_stalls(output int value, output int counted_to);
      logic [31:0] data;
      logic [1:0] response;
      bit ok;
      int sampled;
      axi.read_at(STATISTICS + 12'(4 * STALLS), data, response, ok, sampled);
      if (!ok || response !== OKAY)
        fail($sformatf("AXI: read of STALLS gave RRESP %0d", response));
      value = int'(data);
      counted_to = sampled - 1;
    endtask

    task automatic stalls_mark();
      read_stalls(mark_value, mark_edge);
    endtask

    // after a core reset, which clears STALLS, from its third edge on
    function automatic void stalls_mark_reset();
      mark_value = 0;
      mark_edge = core_fall + 3;
    endfunction

    task automatic stalls_since_mark(input string name, input int errors_before, input int expected);
      int value;
      int counted_to;
      int model;
      int extra;
      int refused;
      read_stalls(value, counted_to);
      model = scoreboard.stalls_at(counted_to) - scoreboard.stalls_at(mark_edge);
      extra = scoreboard.extra_at(counted_to) - scoreboard.extra_at(mark_edge);
      refused = scoreboard.refused_at(counted_to) - scoreboard.refused_at(mark_edge);
      if (extra != 0)
        fail($sformatf("bench: case %s has %0d refused offers at edges where enable is not known", name, extra));
      if (model != expected)
        fail($sformatf("bench: in case %s the scoreboard counts %0d stalls, the case %0d", name, model, expected));
      if (value - mark_value != expected)
        fail($sformatf("%s: STALLS rose by %0d over %0d refused offers, expected %0d", name, value - mark_value,
                       refused, expected));
      case_result(name, errors_before, $sformatf(", STALLS rose by %0d over %0d refused offers", value - mark_value,
                                                 refused));
    endtask

    // Offers while disabled: a refused offer is counted in STALLS only where CONTROL.enable was 1
    // at the edge before, whatever else held hdr_ready low.
    task automatic test_disabled_stalls();
      int start_errors;
      int refused;
      logic [255:0] row;
      setup_map(5, 1);

      // both resets, as at power-up: headers offered through the initialization with enable at 0
      start_errors = errors;
      fork
        pulse_resets(1, 1, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          while (int'(edge_count) < core_rise + 12)
            @(negedge core_clk);
          orphans(400);
        end
      join
      stalls_mark_reset();
      wait_status_open(0);
      stalls_since_mark("initialization after both resets with enable at 0", start_errors, 0);

      // the map slot with enable at 0, under a header at every edge
      start_errors = errors;
      stalls_mark();
      map_write(5, map_pattern(5, 1));
      map_read(5, row);
      stalls_since_mark("map write and read with enable at 0", start_errors, 0);

      // enable set by a CONTROL write under a header at every edge: the edges up to the second after
      // the register changes are not counted, and hdr_ready rises at that edge
      start_errors = errors;
      stalls_mark();
      set_enable(1);
      wait_edges(8);
      stalls_since_mark("enable set by a CONTROL write", start_errors, 0);
      wait_sent();

      // the map slot with enable at 1 is counted, one edge for each access
      start_errors = errors;
      orphans(1200);
      wait_edges(40);
      stalls_mark();
      map_read(5, row);
      map_write(5, map_pattern(5, 2));
      stalls_since_mark("map read and write with enable at 1", start_errors, 2);
      wait_sent();
      quiesce();

      // a core reset alone keeps enable at 1, so its initialization is counted
      start_errors = errors;
      fork
        pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          while (int'(edge_count) < core_rise + 12)
            @(negedge core_clk);
          orphans(400);
        end
      join
      stalls_mark_reset();
      wait_open();
      refused = scoreboard.refused_offers - scoreboard.refused_at(mark_edge);
      if (refused < 200)
        fail($sformatf("bench: only %0d headers refused in the initialization of a core reset", refused));
      stalls_since_mark("initialization after a core reset alone with enable at 1", start_errors, refused);
      wait_sent();
      quiesce();

      // enable cleared by a CONTROL write under a header at every edge
      start_errors = errors;
      orphans(600);
      wait_edges(40);
      stalls_mark();
      set_enable(0);
      wait_edges(60);
      stalls_since_mark("enable cleared by a CONTROL write", start_errors, 0);
      set_enable(1);
      wait_sent();
      quiesce();

      // enable cleared by a cfg reset alone, at edge r + 2, so that no edge from r + 4 on is counted
      start_errors = errors;
      orphans(600);
      wait_edges(40);
      stalls_mark();
      pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.5);
      wait_edges(60);
      stalls_since_mark("enable cleared by a cfg reset alone", start_errors, 0);
      if (ready_last_high != cfg_stop + 3)
        fail($sformatf("hdr_ready last high at edge r + %0d of a cfg reset alone, expected r + 3",
                       ready_last_high - cfg_stop));
      register_expect(CONTROL, 0);
      set_enable(1);
      wait_sent();
      quiesce();

      joint_reset_under_offers(0, "both resets from enable at 1, released together");
      joint_reset_under_offers(3, "both resets from enable at 1, core_rst_n released 3 edges first");
      cfg_reset_in_initialization();

      // the write queues at their high-water mark with enable at 1 are counted as before
      stall_reserve();
    endtask

    // Both resets at their minimum length under a header at every edge, from enable at 1. cfg_clk is
    // held, so enable keeps its old value until the control domain runs again, and the block is
    // disabled by that domain's reset in the edges between.
    task automatic joint_reset_under_offers(input int gap, input string name);
      int start_errors;
      int start_edge;
      int refused;
      start_errors = errors;
      orphans(3000);
      wait_edges(40);
      start_edge = edge_count;
      pulse_resets(1, 1, RESET_CYCLES, gap, 1, 0.5);
      stalls_mark_reset();
      wait_status_open();
      refused = scoreboard.refused_offers - scoreboard.refused_at(mark_edge);
      if (refused < 250)
        fail($sformatf("bench: only %0d headers refused after both resets in case %s", refused, name));
      if (valid_low_last > start_edge)
        fail($sformatf("bench: hdr_valid low at edge %0d in case %s", valid_low_last, name));
      register_expect(CONTROL, 0);
      expect_offer(2'b10, 1, $sformatf("after %s", name));
      stalls_since_mark(name, start_errors, 0);
      set_enable(1);
      wait_sent();
      quiesce();
    endtask

    // A cfg reset alone inside the initialization of a core reset with enable at 1, under a header
    // at every edge. The initialization refuses them all, and from edge r the block is disabled, so
    // the refusals are counted up to edge r + 1 and not at r + 2 or after.
    task automatic cfg_reset_in_initialization();
      int start_errors;
      int start_edge;
      int counted;
      string name;
      name = "cfg reset alone in the initialization of a core reset with enable at 1";
      start_errors = errors;
      fork
        pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          while (int'(edge_count) < core_rise + 12)
            @(negedge core_clk);
          orphans(3000);
          wait_edges(2);
          start_edge = edge_count;
          wait_edges(60);
          pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.5);
        end
      join
      stalls_mark_reset();
      wait_status_open();
      counted = scoreboard.refused_at(cfg_stop + 1) - scoreboard.refused_at(mark_edge);
      if (counted < 50)
        fail($sformatf("bench: only %0d headers refused up to edge r + 1 in case %s", counted, name));
      if (scoreboard.refused_at(cfg_stop + 3) - scoreboard.refused_at(cfg_stop + 1) != 2)
        fail($sformatf("bench: no header refused at edges r + 2 and r + 3 in case %s", name));
      if (valid_low_last > start_edge)
        fail($sformatf("bench: hdr_valid low at edge %0d in case %s", valid_low_last, name));
      register_expect(CONTROL, 0);
      expect_offer(2'b10, 1, $sformatf("after the %s", name));
      stalls_since_mark(name, start_errors, counted);
      set_enable(1);
      wait_sent();
      quiesce();
    endtask

    // one header offered and refused, then withdrawn
    task automatic refuse_one();
      withdraw_refused = 1;
      withdrawn_edge = NEVER;
      orphans(1);
      wait_sent();
      withdraw_refused = 0;
    endtask

    // STATUS[2] is set by a header refused while CONTROL.enable was 0, whatever else held hdr_ready
    // low, is kept through a cfg reset alone and is cleared by a core reset
    task automatic test_disabled_status();
      int start_errors;
      int sampled;
      int offset;
      bit seen [6];
      logic [31:0] data;
      logic [255:0] row;
      setup_map(5, 1);

      start_errors = errors;
      expect_offer(2'b10, 0, "after both resets");
      case_result("clear after both resets", start_errors);

      // both resets, as at power-up: headers offered in the initialization with enable at 0
      start_errors = errors;
      fork
        pulse_resets(1, 1, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          while (int'(edge_count) < core_rise + 12)
            @(negedge core_clk);
          orphans(40);
          wait_edges(60);
          expect_offer(2'b00, 1, "during the initialization after both resets");
        end
      join
      wait_status_open();
      expect_offer(2'b10, 1, "after the initialization");
      case_result("initialization after both resets with enable at 0", start_errors);

      // a core reset alone clears it, and with enable at 1 its initialization leaves it clear
      start_errors = errors;
      set_enable(1);
      fork
        pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          orphans(300);
          wait_edges(100);
          expect_offer(2'b00, 0, "during the initialization of a core reset with enable at 1");
        end
      join
      wait_open();
      wait_sent();
      quiesce();
      expect_offer(2'b10, 0, "after the initialization");
      case_result("initialization after a core reset alone with enable at 1", start_errors);

      // the map slot and the write queues with enable at 1
      start_errors = errors;
      orphans(400);
      wait_edges(20);
      map_read(5, row);
      wait_sent();
      quiesce();
      stall_reserve();
      expect_offer(2'b10, 0, "after the map slot and full write queues with enable at 1");
      case_result("map slot and write queues with enable at 1", start_errors);

      // enable cleared by a CONTROL write: one header refused, at the second edge after the register
      // changes
      start_errors = errors;
      withdraw_refused = 1;
      withdrawn_edge = NEVER;
      orphans(2000);
      wait_edges(40);
      set_enable(0);
      wait_sent();
      withdraw_refused = 0;
      if (withdrawn_edge != scoreboard.enable_written_edge + 2)
        fail($sformatf("the first header refused after a CONTROL write of 0 is at edge %0d, enable changed at %0d",
                       withdrawn_edge, scoreboard.enable_written_edge));
      expect_offer(2'b10, 1, "after one header refused after a CONTROL write of 0");
      case_result("one header refused after a CONTROL write of 0", start_errors);

      // kept through a cfg reset alone
      start_errors = errors;
      pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.5);
      expect_offer(2'b10, 1, "after a cfg reset alone");
      case_result("kept through a cfg reset alone", start_errors);

      // The core domain's reset asserts at the second edge after core_rst_n falls and clears
      // STATUS[2] at the third. A read loaded at the second shows STATUS[0] and STATUS[2], one loaded
      // at the third STATUS[0] alone.
      start_errors = errors;
      foreach (seen[i])
        seen[i] = 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        refuse_one();
        wait_edges(4);
        expect_offer(2'b10, 1, "before a core reset");
        fork
          begin
            wait_edges(attempt % 2);
            pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.3);
          end
          begin
            wait_edges(attempt / 2);
            status_read(data, sampled);
          end
        join
        offset = sampled - core_fall;
        if (offset >= 1 && offset <= 5) begin
          seen[offset] = 1;
          check_offer_bit(data, sampled, $sformatf(" loaded at core_rst_n falling + %0d", offset));
          if (data[0] !== (offset >= 2) || data[2] !== (offset <= 2))
            fail($sformatf("STATUS 0x%08h loaded at core_rst_n falling + %0d: STATUS[0] is %0d and STATUS[2] %0d",
                           data, offset, data[0], data[2]));
          if (offset == 2 || offset == 3)
            $display("disabled status: STATUS 0x%08h loaded at core_rst_n falling + %0d", data, offset);
        end
        wait_status_open();
      end
      if (!seen[2] || !seen[3])
        fail("bench: no STATUS read loaded at the second and at the third edge after core_rst_n fell");
      expect_offer(2'b10, 0, "after a core reset");
      case_result("cleared by a core reset", start_errors);

      // one header refused inside the initialization of a core reset with enable at 0
      start_errors = errors;
      fork
        pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
        begin
          wait_core_rise();
          wait_edges(100);
          refuse_one();
          wait_edges(4);
          expect_offer(2'b00, 1, "after one header refused in the initialization");
        end
      join
      wait_status_open();
      case_result("one header refused in the initialization with enable at 0", start_errors);

      // enable set by a CONTROL write, with headers offered from its handshake on
      start_errors = errors;
      pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
      wait_status_open();
      expect_offer(2'b10, 0, "after a core reset with enable at 0");
      enable_under_offers();
      expect_offer(2'b10, 1, "after headers refused up to enable set by a CONTROL write");
      case_result("headers refused up to enable set by a CONTROL write", start_errors);

      // enable cleared by a cfg reset alone: one header refused, at edge r + 4
      start_errors = errors;
      pulse_resets(1, 0, RESET_CYCLES, 0, 1, 0.5);
      wait_open();
      expect_offer(2'b10, 0, "after a core reset with enable at 1");
      withdraw_refused = 1;
      withdrawn_edge = NEVER;
      orphans(2000);
      wait_edges(40);
      pulse_resets(0, 1, RESET_CYCLES, 0, 1, 0.5);
      wait_sent();
      withdraw_refused = 0;
      if (withdrawn_edge != cfg_stop + 4)
        fail($sformatf("the first header refused after a cfg reset alone is at edge r + %0d, expected r + 4",
                       withdrawn_edge - cfg_stop));
      expect_offer(2'b10, 1, "after one header refused after a cfg reset alone");
      case_result("one header refused after a cfg reset alone", start_errors);
      set_enable(1);
    endtask

    // enable set by a CONTROL write with headers offered from the write's handshake
    task automatic enable_under_offers();
      int unsigned handshake;
      scoreboard.set_enable(1);
      barrier_id = axi.next_id;
      handshake = axi.write_edge;
      fork
        register_write(CONTROL, 32'd1);
        begin
          while (axi.write_edge == handshake)
            @(negedge core_clk);
          orphans(100);
        end
      join
      wait_sent();
      ready_barrier = 0;
      quiesce();
    endtask
  endclass

  rpd_bench bench = new();

  always @(negedge core_clk) begin
    if (traffic_on && !source_direct) begin
      while (header_queue.size() < 3) begin
        if (chance(traffic_valid_percent))
          bench.next_packet();
        else
          bench.pause(1);
      end
    end
    if (pressure_on && !source_direct)
      while (header_queue.size() < 3)
        bench.press(6'(pressure_group));
  end

  // watchdog
  int watchdog_edges = 400000;

  always @(posedge core_clk)
    if (int'(edge_count) > watchdog_edges) begin
      fail($sformatf("watchdog: run passed %0d edges", watchdog_edges));
      $display("BENCH FAIL");
      $finish;
    end

  string test = "";
  string tests [$];
  string release_name = "";
  int seed = 1;

  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // a test after the first of a run starts after both resets; only the change's own tests are
  // written for that
  task automatic run_test(input string name);
    case (name)
      "workload": bench.test_workload();
      "directed": bench.test_directed();
      "random": bench.test_random(seed);
      "power_up": bench.test_power_up(seed);
      "mixed": bench.test_mixed();
      "map": bench.test_map();
      "completions": bench.test_completions();
      "resets": bench.test_resets();
      "transfer": bench.test_transfer();
      "registers": bench.test_registers();
      "aging": bench.test_aging();
      "vectors": bench.test_vectors();
      "disabled_stalls": bench.test_disabled_stalls();
      "disabled_status": bench.test_disabled_status();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // held from the third edge, by which the power-up reset has reached the port
    hold_ready_low(3);
    if (!$value$plusargs("trace_edges=%d", trace_edges))
      trace_edges = 0;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 12;
    if ($value$plusargs("release=%s", release_name)) begin
      if (release_name == "1.4")
        release_14 = 1;
      else if (release_name != "1.3")
        fail($sformatf("unknown release %s", release_name));
    end
    seed_random(seed);
    for (int i = 0; i < 1000; i++)
      void'(random32());
    bench.find_basis();
    split_tests(test);
    case (tests[0])
      "workload": watchdog_edges = 60000;
      "mixed": watchdog_edges = 260000;
      "aging": watchdog_edges = 80000;
      "completions": watchdog_edges = 60000;
      default: watchdog_edges = 200000;
    endcase
    watchdog_edges += 60000 * (tests.size() - 1);
    $display("test %s seed %0d period %0.6f ns%s", test, seed, period_ns, release_14 ? ", release 1.4" : "");
    if (tests[0] == "power_up") begin
      power_up = 1;
      bench.offer_from_reset();
    end
    bench.startup();
    run_test(tests[0]);
    bench.finish_checks();
    for (int t = 1; t < tests.size(); t++) begin
      $display("next test %s after both resets at edge %0d", tests[t], edge_count);
      bench.restart();
      run_test(tests[t]);
      bench.finish_checks();
    end
    $display("%0d edges, %0d headers accepted, %0d decisions checked", edge_count, scoreboard.accepted_headers,
             scoreboard.decisions_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
