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
  input  logic [SET_BITS-1:0]    queue_set_e1,
  input  logic [BANKS-1:0]       lookup_bank_e1,
  input  logic [KEY_BITS-1:0]    key_e1,

  input  logic                   push_valid,
  input  logic [SET_BITS-1:0]    push_set,
  input  logic [WORD_BITS-1:0]   push_word,

  input  logic                   sweep_ready,
  input  logic [SET_BITS-1:0]    aging_set,
  output logic                   aging_match,
  input  logic [TIME_BITS-1:0]   time_now,
  input  logic [TIME_BITS-1:0]   age_limit,
  output logic                   aging_old,

  input  logic                   engine_ready,
  input  logic                   engine_target,
  input  logic [BANKS-1:0]       engine_bank,
  input  logic [7:0]             engine_address,
  output logic                   engine_read,
  output logic [WORD_BITS-1:0]   engine_word,

  output logic                   queue_empty,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,

  output logic                   read_hit,
  output logic                   read_valid,
  output logic [WORKER_BITS-1:0] read_worker
);

  logic [KEY_BITS-1:0]    key_e2;
  logic [BANKS-1:0]       aging_bank;
  logic [BANKS-1:0]       engine_take;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       drain_bank;
  logic [7:0]             drain_address;
  logic [WORD_BITS-1:0]   drain_word;
  logic                   bypass_hit_e2;
  logic [ENTRY_VALID:0]   bypass_word;
  logic [1:0]             bypass_equal;
  logic [BANKS-1:0]       lookup_read_e2;
  logic [BANKS-1:0]       aging_read_bank;
  logic [BANKS-1:0]       engine_read_bank;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [7:0]             bank_address [BANKS];
  logic [WORD_BITS-1:0]   bank_wdata;
  logic                   swept;
  logic                   clear_data;
  logic [WORD_BITS-1:0]   bank_rdata [BANKS];
  logic [BANKS-1:0]       slice_hit;
  logic [BANKS-1:0]       slice_valid;
  logic [WORKER_BITS-1:0] slice_worker [BANKS];
  logic [BANKS-1:0]       slice_aging_valid;
  logic [TIME_BITS-1:0]   slice_aging_time [BANKS];
  logic                   aging_valid;
  logic [TIME_BITS-1:0]   aging_time;
  logic [TIME_BITS-1:0]   time_read;


  // Sweep and engine reads are decided here from the way's own copy of the lookup set, so
  // that their requests cross the die as registers and not as decoded bank selects.
  assign engine_read = engine_ready && engine_target && queue_empty && !init_active
    && (lookup_bank_e1 & engine_bank) == '0;

  // bank use at the coming edge
  always_comb begin
    aging_bank = '0;
    aging_bank[aging_set[BANK_BITS-1:0]] = sweep_ready && !lookup_bank_e1[aging_set[BANK_BITS-1:0]];
  end

  assign engine_take = engine_read ? engine_bank : '0;
  assign bank_busy = lookup_bank_e1 | aging_bank | engine_take | {BANKS{init_active}};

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
    .lookup_valid(lookup_valid_e1),
    .lookup_set(queue_set_e1),
    .lookup_hit_e2(bypass_hit_e2),
    .lookup_word_e2(bypass_word),
    .aging_set(aging_set),
    .aging_match(aging_match),
    .empty(queue_empty),
    .count(queue_count)
  );

  // The way keeps its own copy of the key, so its three compares sit beside its banks.
  always_ff @(posedge clk) begin
    key_e2 <= key_e1;
  end

  // one key compare of the bypass word for both slices, in halves as the slices take it
  assign bypass_equal[0] = bypass_word[KEY_BITS/2-1:0] == key_e2[KEY_BITS/2-1:0];
  assign bypass_equal[1] = bypass_word[KEY_BITS-1:KEY_BITS/2] == key_e2[KEY_BITS-1:KEY_BITS/2];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_e2 <= '0;
      aging_read_bank <= '0;
      engine_read_bank <= '0;
    end else begin
      lookup_read_e2 <= lookup_bank_e1;
      aging_read_bank <= aging_bank;
      engine_read_bank <= engine_take;
    end
  end

  // The write data is zero from the reset until the edge after the initialization sweep, from a
  // register of the way's own, so init_active does not fan out to every data pin. No write can
  // reach the queue, let alone drain, that soon after the sweep.
  always_ff @(posedge clk) begin
    if (reset) begin
      swept <= 1'b0;
      clear_data <= 1'b1;
    end else begin
      if (init_active) begin
        swept <= 1'b1;
      end
      if (swept && !init_active) begin
        clear_data <= 1'b0;
      end
    end
  end

  // macro ports, the initialization sweep first
  assign bank_ce = bank_busy | drain_bank;
  assign bank_we = {BANKS{init_active}} | drain_bank;
  assign bank_wdata = clear_data ? '0 : drain_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (init_active) begin
        bank_address[b] = init_address;
      end else if (lookup_bank_e1[b]) begin
        bank_address[b] = lookup_set_e1[SET_BITS-1:BANK_BITS];
      end else if (engine_take[b]) begin
        bank_address[b] = engine_address;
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
      .bypass_valid(bypass_word[ENTRY_VALID]),
      .bypass_equal(bypass_equal),
      .bypass_worker(bypass_word[ENTRY_WORKER_LSB +: WORKER_BITS]),
      .key_e2(key_e2),
      .aging_read(aging_read_bank[b]),
      .hit_e3(slice_hit[b]),
      .valid_e3(slice_valid[b]),
      .worker_e3(slice_worker[b]),
      .aging_valid(slice_aging_valid[b]),
      .aging_time(slice_aging_time[b])
    );
  end

  // at most one bank of a way is read for a lookup
  always_comb begin
    read_worker = '0;
    aging_time = '0;
    engine_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_worker = read_worker | (slice_hit[b] ? slice_worker[b] : '0);
      aging_time = aging_time | (slice_aging_valid[b] ? slice_aging_time[b] : '0);
      engine_word = engine_word | (engine_read_bank[b] ? bank_rdata[b] : '0);
    end
  end

  assign read_hit = |slice_hit;
  assign read_valid = |slice_valid;
  assign aging_valid = |slice_aging_valid;

  // The age is taken against TIME as it was when the sweep read the bank, one edge ago, and
  // compared here, so only one bit a way goes to the sweep.
  always_ff @(posedge clk) begin
    time_read <= time_now;
  end

  // an AGE_LIMIT of 0 turns aging off, so it marks nothing old
  assign aging_old = aging_valid && age_limit != '0 && time_older(time_read, aging_time, age_limit);

  initialization_data: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(init_active && swept && !clear_data) && !(clear_data && drain_bank != '0));

  // the sweep and the engine take a bank only where the lookup leaves it
  no_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0 || init_active)
    !(|(lookup_bank_e1 & (aging_bank | engine_take))) && !(|(aging_bank & engine_take)));

  // the decoded bank and the queue's copy agree with the set copy, and the copies are compared
  // with === since they stay unknown until the first header is accepted
  bank_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lookup_bank_e1 == (lookup_valid_e1 ? BANKS'(1) << lookup_set_e1[BANK_BITS-1:0] : '0)
    && queue_set_e1 === lookup_set_e1);

endmodule
