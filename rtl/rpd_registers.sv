module rpd_registers
  import rpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        write_request,
  input  logic [11:0]                 write_address,
  input  logic [31:0]                 write_data,
  input  logic [3:0]                  write_strobe,
  output logic                        write_ack,
  output logic                        write_error,
  input  logic [11:0]                 read_address,
  output logic [31:0]                 read_data,
  output logic                        read_error,

  input  logic                        core_reset,
  input  logic                        core_open,
  input  logic                        disabled_offer,
  input  logic [TIME_BITS-1:0]        time_now,
  input  logic [STAT_COUNT-1:0][31:0] statistics,

  output logic                        cmd_request,
  output logic [1:0]                  cmd_op,
  output logic [11:0]                 cmd_index,
  output logic [255:0]                stage,
  input  logic                        cmd_ack,
  input  logic                        cmd_error,
  input  logic                        cmd_void,
  input  logic [255:0]                result,

  output logic                        enable,
  output logic [15:0]                 age_tick,
  output logic [TIME_BITS-1:0]        age_limit
);

  localparam int STAGE_WORDS = 8;
  localparam logic [9:0] WORD_CONTROL = ADDR_CONTROL[11:2];
  localparam logic [9:0] WORD_STATUS = ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_AGE_TICK = ADDR_AGE_TICK[11:2];
  localparam logic [9:0] WORD_AGE_LIMIT = ADDR_AGE_LIMIT[11:2];
  localparam logic [9:0] WORD_TIME = ADDR_TIME[11:2];
  localparam logic [9:0] WORD_CMD = ADDR_CMD[11:2];
  localparam logic [9:0] WORD_CMD_STATUS = ADDR_CMD_STATUS[11:2];
  localparam logic [9:0] WORD_STATS = ADDR_STATS[11:2];
  localparam logic [9:0] WORD_STATS_LAST = WORD_STATS + 10'(STAT_COUNT - 1);
  localparam logic [6:0] BLOCK_STAGE = ADDR_STAGE[11:5];

  logic [31:0] write_mask;
  logic [9:0] write_word;
  logic write_aligned;
  logic write_control;
  logic write_age_tick;
  logic write_age_limit;
  logic write_cmd;
  logic write_stage;
  logic write_read_only;
  logic write_mapped;
  logic write_hold;
  logic write_accept;
  logic core_available;
  logic cmd_start;
  logic cmd_complete;
  logic cmd_orphan;
  logic cmd_done;
  logic cmd_failed;
  logic cold_clear;
  logic command_clear;
  logic result_copy;
  logic control_load;
  logic command_load;
  logic control_clk;
  logic command_clk;
  logic [31:0] cmd_word;
  logic [9:0] read_word;
  logic read_aligned;

  // sampled once a cfg_clk edge, so the clock gate enables see a settled copy; it needs no reset
  always_ff @(posedge clk) begin
    core_available <= core_open & ~core_reset;
  end

  // write decode, an address off a word boundary is unmapped
  assign write_word = write_address[11:2];
  assign write_aligned = (write_address[1:0] == 2'b00);
  assign write_control = write_aligned & (write_word == WORD_CONTROL);
  assign write_age_tick = write_aligned & (write_word == WORD_AGE_TICK);
  assign write_age_limit = write_aligned & (write_word == WORD_AGE_LIMIT);
  assign write_cmd = write_aligned & (write_word == WORD_CMD);
  assign write_stage = write_aligned & (write_word[9:3] == BLOCK_STAGE);
  assign write_read_only = write_aligned & ((write_word == WORD_STATUS) | (write_word == WORD_TIME) | (write_word == WORD_CMD_STATUS) | ((write_word >= WORD_STATS) & (write_word <= WORD_STATS_LAST)));
  assign write_mapped = write_control | write_age_tick | write_age_limit | write_cmd | write_stage | write_read_only;

  // CMD and STAGE writes wait while a command is pending
  assign write_hold = (write_cmd | write_stage) & cmd_request;
  assign write_ack = write_request & ~write_hold;
  assign write_error = ~write_mapped | write_read_only | (write_cmd & ~core_available);
  assign write_accept = write_ack & ~write_error & ~reset;

  // command handshake
  assign cmd_start = write_accept & write_cmd;
  assign cmd_complete = cmd_request & cmd_ack;

  // a pending command outlives a cfg reset alone and is discarded when the core answers; with the core also reset it ends at once
  assign cold_clear = reset & (~cmd_request | cmd_void);
  assign command_clear = cold_clear | (cmd_complete & (cmd_orphan | reset));
  assign result_copy = cmd_complete & ~cmd_orphan & ~reset & ~cmd_error & (cmd_op != OP_MAP_WRITE);

  always_ff @(posedge clk) begin
    if (cold_clear | cmd_complete) begin
      cmd_request <= 1'b0;
      cmd_orphan <= 1'b0;
    end else begin
      if (cmd_start) begin
        cmd_request <= 1'b1;
      end
      if (reset) begin
        cmd_orphan <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | cmd_start) begin
      cmd_done <= 1'b0;
      cmd_failed <= 1'b0;
    end else if (cmd_complete & ~cmd_orphan) begin
      cmd_done <= 1'b1;
      cmd_failed <= cmd_error;
    end
  end

  // byte lanes
  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i +: 8] = {8{write_strobe[i]}};
  end

  // CMD register
  assign cmd_word = {4'b0, cmd_index, 14'b0, cmd_op};
  assign command_load = command_clear | cmd_start;

  rpd_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (command_clear) begin
      cmd_op <= '0;
      cmd_index <= '0;
    end else begin
      cmd_op <= (cmd_op & ~write_mask[1:0]) | (write_data[1:0] & write_mask[1:0]);
      cmd_index <= (cmd_index & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
    end
  end

  // staging buffer, one clock gate a word
  for (genvar i = 0; i < STAGE_WORDS; i++) begin : g_stage
    logic word_load;
    logic word_clk;
    logic [31:0] word;

    assign word_load = command_clear | result_copy | (write_accept & write_stage & (write_word[2:0] == 3'(i)));

    rpd_clock_gate u_stage_gate (
      .clk(clk),
      .enable(word_load),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (command_clear) begin
        word <= '0;
      end else if (result_copy) begin
        word <= result[32*i +: 32];
      end else begin
        word <= (word & ~write_mask) | (write_data & write_mask);
      end
    end

    assign stage[32*i +: 32] = word;
  end

  // control registers
  assign control_load = reset | (write_accept & (write_control | write_age_tick | write_age_limit));

  rpd_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      enable <= 1'b0;
      age_tick <= '0;
      age_limit <= '0;
    end else if (write_control) begin
      enable <= (enable & ~write_mask[0]) | (write_data[0] & write_mask[0]);
    end else if (write_age_tick) begin
      age_tick <= (age_tick & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
    end else if (write_age_limit) begin
      age_limit <= (age_limit & ~write_mask[TIME_BITS-1:0]) | (write_data[TIME_BITS-1:0] & write_mask[TIME_BITS-1:0]);
    end
  end

  // read mux
  assign read_word = read_address[11:2];
  assign read_aligned = (read_address[1:0] == 2'b00);

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (!read_aligned) begin
      read_error = 1'b1;
    end else if (read_word == WORD_CONTROL) begin
      read_data[0] = enable;
    end else if (read_word == WORD_STATUS) begin
      read_data[0] = core_reset;
      read_data[1] = core_open;
      read_data[2] = disabled_offer;
      read_data[11:8] = 4'(WAYS);
    end else if (read_word == WORD_AGE_TICK) begin
      read_data[15:0] = age_tick;
    end else if (read_word == WORD_AGE_LIMIT) begin
      read_data[TIME_BITS-1:0] = age_limit;
    end else if (read_word == WORD_TIME) begin
      read_error = ~core_available;
      read_data[TIME_BITS-1:0] = core_available ? time_now : '0;
    end else if (read_word == WORD_CMD) begin
      read_error = ~core_available;
      read_data = core_available ? cmd_word : '0;
    end else if (read_word == WORD_CMD_STATUS) begin
      read_data[2:0] = {cmd_failed, cmd_done, cmd_request};
    end else if ((read_word >= WORD_STATS) && (read_word <= WORD_STATS_LAST)) begin
      read_error = ~core_available;
      for (int i = 0; i < STAT_COUNT; i++) begin
        if (core_available && (read_word == WORD_STATS + 10'(i))) begin
          read_data = statistics[i];
        end
      end
    end else if (read_word[9:3] == BLOCK_STAGE) begin
      read_data = stage[32*read_word[2:0] +: 32];
    end else begin
      read_error = 1'b1;
    end
  end

endmodule
