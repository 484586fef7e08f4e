module rpd_way
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   init_active,
  input  logic [7:0]             init_address,

  input  logic                   lookup_valid_e1,
  input  logic [SET_BITS-1:0]    lookup_set_e1,
  input  logic [KEY_BITS-1:0]    key_e2,

  input  logic                   push_valid,
  input  logic [SET_BITS-1:0]    push_set,
  input  logic [WORD_BITS-1:0]   push_word,

  input  logic                   aging_read,
  input  logic [SET_BITS-1:0]    aging_set,
  output logic                   aging_match,
  output logic                   aging_valid,
  input  logic [TIME_BITS-1:0]   time_now,
  output logic [TIME_BITS-1:0]   aging_age,

  input  logic                   engine_read,
  input  logic [SET_BITS-1:0]    engine_set,
  output logic [WORD_BITS-1:0]   engine_word,

  output logic                   queue_empty,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,

  output logic                   read_hit,
  output logic                   read_valid,
  output logic [WORKER_BITS-1:0] read_worker
);

  logic [BANKS-1:0]       lookup_bank;
  logic [BANKS-1:0]       aging_bank;
  logic [BANKS-1:0]       engine_bank;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       drain_bank;
  logic [7:0]             drain_address;
  logic [WORD_BITS-1:0]   drain_word;
  logic                   lookup_match;
  logic [ENTRY_VALID:0]   lookup_word;
  logic                   bypass_load;
  logic                   bypass_clock;
  logic                   bypass_hit_e2;
  logic [ENTRY_VALID:0]   bypass_word_e2;
  logic [BANKS-1:0]       lookup_read_e2;
  logic [BANKS-1:0]       aging_read_bank;
  logic [BANKS-1:0]       engine_read_bank;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [7:0]             bank_address [BANKS];
  logic [WORD_BITS-1:0]   bank_wdata;
  logic [WORD_BITS-1:0]   bank_rdata [BANKS];
  logic [BANKS-1:0]       slice_hit;
  logic [BANKS-1:0]       slice_valid;
  logic [WORKER_BITS-1:0] slice_worker [BANKS];
  logic [BANKS-1:0]       slice_aging_valid;
  logic [TIME_BITS-1:0]   slice_aging_age [BANKS];

  // bank use at the coming edge
  always_comb begin
    lookup_bank = '0;
    aging_bank = '0;
    engine_bank = '0;
    lookup_bank[lookup_set_e1[BANK_BITS-1:0]] = lookup_valid_e1;
    aging_bank[aging_set[BANK_BITS-1:0]] = aging_read;
    engine_bank[engine_set[BANK_BITS-1:0]] = engine_read;
  end

  assign bank_busy = lookup_bank | aging_bank | engine_bank | {BANKS{init_active}};

  rpd_write_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_set(push_set),
    .push_word(push_word),
    .bank_busy(bank_busy),
    .drain_bank(drain_bank),
    .drain_address(drain_address),
    .drain_word(drain_word),
    .lookup_set(lookup_set_e1),
    .lookup_match(lookup_match),
    .lookup_word(lookup_word),
    .aging_set(aging_set),
    .aging_match(aging_match),
    .empty(queue_empty),
    .count(queue_count)
  );

  // The gate opens for every lookup while the queue holds a write, not only on a match,
  // because the match settles too late for the enable of the clock gate.
  assign bypass_load = lookup_valid_e1 && !queue_empty;

  rpd_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(bypass_load),
    .scan_en(scan_en),
    .gated_clk(bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_word_e2 <= lookup_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_hit_e2 <= 1'b0;
      lookup_read_e2 <= '0;
      aging_read_bank <= '0;
      engine_read_bank <= '0;
    end else begin
      bypass_hit_e2 <= lookup_valid_e1 && lookup_match;
      lookup_read_e2 <= lookup_bank;
      aging_read_bank <= aging_bank;
      engine_read_bank <= engine_bank;
    end
  end

  // macro ports, the initialization sweep first
  assign bank_ce = bank_busy | drain_bank;
  assign bank_we = {BANKS{init_active}} | drain_bank;
  assign bank_wdata = init_active ? '0 : drain_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (init_active) begin
        bank_address[b] = init_address;
      end else if (lookup_bank[b]) begin
        bank_address[b] = lookup_set_e1[SET_BITS-1:BANK_BITS];
      end else if (engine_bank[b]) begin
        bank_address[b] = engine_set[SET_BITS-1:BANK_BITS];
      end else if (aging_bank[b]) begin
        bank_address[b] = aging_set[SET_BITS-1:BANK_BITS];
      end else begin
        bank_address[b] = drain_address;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rpd_table_ram u_ram (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_address[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );

    rpd_slice u_slice (
      .clk(clk),
      .reset(reset),
      .read_word(bank_rdata[b]),
      .lookup_read_e2(lookup_read_e2[b]),
      .bypass_hit_e2(bypass_hit_e2),
      .bypass_word_e2(bypass_word_e2),
      .key_e2(key_e2),
      .aging_read(aging_read_bank[b]),
      .time_now(time_now),
      .hit_e3(slice_hit[b]),
      .valid_e3(slice_valid[b]),
      .worker_e3(slice_worker[b]),
      .aging_valid(slice_aging_valid[b]),
      .aging_age(slice_aging_age[b])
    );
  end

  // at most one bank of a way is read for a lookup
  always_comb begin
    read_worker = '0;
    aging_age = '0;
    engine_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_worker = read_worker | (slice_hit[b] ? slice_worker[b] : '0);
      aging_age = aging_age | (slice_aging_valid[b] ? slice_aging_age[b] : '0);
      engine_word = engine_word | (engine_read_bank[b] ? bank_rdata[b] : '0);
    end
  end

  assign read_hit = |slice_hit;
  assign read_valid = |slice_valid;
  assign aging_valid = |slice_aging_valid;

  // the sweep and the engine take a bank only where the lookup leaves it
  no_collision: assert property (@(posedge clk) disable iff (reset || init_active)
    !(|(lookup_bank & (aging_bank | engine_bank))) && !(|(aging_bank & engine_bank)));

endmodule
