module rpd_lookup
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   head_valid_e0,
  input  logic [KEY_BITS-1:0]    head_key_e0,
  input  logic                   head_first_e0,
  input  logic                   head_last_e0,
  input  logic                   init_active,
  input  logic [7:0]             init_address,
  output logic                   queue_high,

  input  logic [WORKER_BITS-1:0] load_worker_e5,

  input  logic [15:0]            age_tick,
  input  logic [TIME_BITS-1:0]   age_limit,
  output logic [TIME_BITS-1:0]   time_now,

  input  logic                   tread_request,
  input  logic [11:0]            tread_index,
  output logic                   tread_done,
  output logic [WORD_BITS-1:0]   tread_data,

  output logic                   look_valid_e4,
  output logic [1:0]             look_status_e4,
  output logic [WORKER_BITS-1:0] look_worker_e4,
  output logic                   look_inflight_e4,
  output logic                   look_count_e4,

  output logic                   event_allocation,
  output logic                   event_release,
  output logic                   event_aged
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // A header decided at e4 enters its queue at e6, and hdr_ready is registered from
  // queue_high. Once queue_high is seen low, seven more headers (accepted at the six edges
  // before the ready register loads and at the one after) can still push into one queue.
  // A queue is therefore high when its count after the coming edge could exceed 16 - 7 = 9.
  // The sweep adds an invalidation only while the count is at most 7, which still leaves
  // room for all seven.
  localparam int QUEUE_RESERVE = 7;
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - QUEUE_RESERVE;
  localparam int SWEEP_LIMIT = QUEUE_LIMIT - 2;

  // engine reads wait until every header accepted before the request has queued its write
  localparam int ENGINE_DELAY = 7;

  logic                   valid_e1;
  logic [SET_BITS-1:0]    set_e1;
  logic [WAYS-1:0]        way_valid_e1;
  logic [SET_BITS-1:0]    way_set_e1 [WAYS];
  logic [SET_BITS-1:0]    queue_set_e1 [WAYS];
  logic [BANKS-1:0]       way_bank_e1 [WAYS];
  logic [KEY_BITS-1:0]    key_e1;
  logic                   first_e1;
  logic                   last_e1;

  logic                   valid_e2;
  logic [SET_BITS-1:0]    set_e2;
  logic [KEY_BITS-1:0]    key_e2;
  logic                   first_e2;
  logic                   last_e2;
  logic [4:1]             same_set_e2;
  logic [4:1]             same_key_e2;

  logic [SET_BITS-1:0]    set_e3;
  logic [KEY_BITS-1:0]    key_e3;
  logic [SET_BITS-1:0]    set_e4;
  logic [KEY_BITS-1:0]    key_e4;
  logic                   write_valid_e4;
  logic [WAYS-1:0]        write_way_e4;
  logic                   write_alloc_e4;

  logic [SET_BITS-1:0]    set_e5;
  logic [KEY_BITS-1:0]    key_e5;
  logic                   write_valid_e5;
  logic [WAYS-1:0]        write_way_e5;
  logic                   write_alloc_e5;
  logic [WORD_BITS-1:0]   write_word;

  logic                   write_valid_e6;
  logic [WAYS-1:0]        write_way_e6;
  logic                   write_alloc_e6;
  logic [WORKER_BITS-1:0] worker_e6;

  logic [TIME_BITS-1:0]   age_limit_core;
  logic                   aging_on;
  logic                   sweep_ready;
  logic [SET_BITS-1:0]    aging_set;
  logic                   aging_step;
  logic [SET_BITS-1:0]    way_aging_set [WAYS];
  logic [SET_BITS-1:0]    way_set_e5 [WAYS];
  logic                   set_copies_agree;
  logic                   aging_same_set;
  logic [WAYS-1:0]        aging_go;
  logic [WAYS-1:0]        aging_push;
  logic [WAYS-1:0]        aging_pushed;
  logic [WAYS-1:0]        aging_match;
  logic [WAYS-1:0]        aging_old;

  logic [WAYS-1:0]        push_valid;
  logic [SET_BITS-1:0]    push_set [WAYS];
  logic [WORD_BITS-1:0]   push_word [WAYS];
  logic [WAYS-1:0]        push_next;
  logic [WAYS-1:0]        queue_empty;
  logic [COUNT_WIDTH-1:0] queue_count [WAYS];
  logic [WAYS-1:0]        queue_full;
  logic [WAYS-1:0]        queue_room;

  logic [WAYS-1:0]        read_hit;
  logic [WAYS-1:0]        read_valid;
  logic [WORKER_BITS-1:0] read_worker [WAYS];

  logic                   engine_start;
  logic                   engine_pending;
  logic                   engine_armed;
  logic [2:0]             engine_delay;
  logic                   engine_ready;
  logic [WAYS-1:0]        engine_target;
  logic [BANKS-1:0]       engine_bank;
  logic [SET_BITS-BANK_BITS-1:0] engine_address;
  logic                   engine_read;
  logic [WAYS-1:0]        engine_way_read;
  logic                   engine_read_e1;
  logic [WORD_BITS-1:0]   engine_word [WAYS];
  logic [WORD_BITS-1:0]   row_word [2];
  logic [WORD_BITS-1:0]   row_data [2];

  // e1: set index
  rpd_hash u_hash (
    .clk(clk),
    .reset(reset),
    .head_valid_e0(head_valid_e0),
    .head_key_e0(head_key_e0),
    .valid_e1(valid_e1),
    .set_e1(set_e1),
    .way_valid_e1(way_valid_e1),
    .way_set_e1(way_set_e1),
    .queue_set_e1(queue_set_e1),
    .way_bank_e1(way_bank_e1)
  );

  always_ff @(posedge clk) begin
    key_e1 <= head_key_e0;
    first_e1 <= head_first_e0;
    last_e1 <= head_last_e0;
  end

  // e2: relations to the four headers ahead, which the bypass sample does not hold
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
    end
  end

  always_ff @(posedge clk) begin
    set_e2 <= set_e1;
    key_e2 <= key_e1;
    first_e2 <= first_e1;
    last_e2 <= last_e1;
    same_set_e2[1] <= set_e1 == set_e2;
    same_set_e2[2] <= set_e1 == set_e3;
    same_set_e2[3] <= set_e1 == set_e4;
    same_set_e2[4] <= set_e1 == set_e5;
    same_key_e2[1] <= key_e1 == key_e2;
    same_key_e2[2] <= key_e1 == key_e3;
    same_key_e2[3] <= key_e1 == key_e4;
    same_key_e2[4] <= key_e1 == key_e5;
  end

  // e3 to e5: header fields beside the select
  always_ff @(posedge clk) begin
    set_e3 <= set_e2;
    key_e3 <= key_e2;
    set_e4 <= set_e3;
    key_e4 <= key_e3;
    set_e5 <= set_e4;
    key_e5 <= key_e4;
    write_way_e5 <= write_way_e4;
    write_alloc_e5 <= write_alloc_e4;
    write_way_e6 <= write_way_e5;
    write_alloc_e6 <= write_alloc_e5;
    worker_e6 <= load_worker_e5;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_e5 <= 1'b0;
      write_valid_e6 <= 1'b0;
    end else begin
      write_valid_e5 <= write_valid_e4;
      write_valid_e6 <= write_valid_e5;
    end
  end

  // e5: table write, pushed at e6
  // Releases and invalidations write an all-zero entry, as the initialization does.
  assign write_word = write_alloc_e5 ? {time_now, 1'b1, load_worker_e5, key_e5} : '0;

  // A way never takes a header write in the cycle after a sweep go, so the go register
  // selects the data and only the late cancel reaches the push enable.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      push_valid[w] = (write_valid_e5 && write_way_e5[w]) || aging_push[w];
      push_set[w] = aging_go[w] ? way_aging_set[w] : way_set_e5[w];
      push_word[w] = aging_go[w] ? '0 : write_word;
      push_next[w] = (write_valid_e5 && write_way_e5[w]) || aging_go[w];
      queue_full[w] = queue_count[w] + COUNT_WIDTH'(push_next[w]) > COUNT_WIDTH'(QUEUE_LIMIT);
      queue_room[w] = queue_count[w] <= COUNT_WIDTH'(SWEEP_LIMIT);
    end
  end

  assign queue_high = |queue_full;

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rpd_way u_way (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .init_active(init_active),
      .init_address(init_address),
      .lookup_valid_e1(way_valid_e1[w]),
      .lookup_set_e1(way_set_e1[w]),
      .queue_set_e1(queue_set_e1[w]),
      .lookup_bank_e1(way_bank_e1[w]),
      .key_e1(key_e1),
      .push_valid(push_valid[w]),
      .push_set(push_set[w]),
      .push_word(push_word[w]),
      .sweep_ready(sweep_ready),
      .aging_set(way_aging_set[w]),
      .aging_match(aging_match[w]),
      .time_now(time_now),
      .age_limit(age_limit_core),
      .aging_old(aging_old[w]),
      .engine_ready(engine_ready),
      .engine_target(engine_target[w]),
      .engine_bank(engine_bank),
      .engine_address(engine_address),
      .engine_read(engine_way_read[w]),
      .engine_word(engine_word[w]),
      .queue_empty(queue_empty[w]),
      .queue_count(queue_count[w]),
      .read_hit(read_hit[w]),
      .read_valid(read_valid[w]),
      .read_worker(read_worker[w])
    );
  end

  // Each way takes the swept set and the set of the write it pushes from copies of its own,
  // loaded like the originals, so its queue compares do not reach across the die.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_set_e5[w] <= set_e4;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (reset) begin
        way_aging_set[w] <= '0;
      end else if (aging_step) begin
        way_aging_set[w] <= way_aging_set[w] + 1'b1;
      end
    end
  end

  // the header sets are compared with ===, since they stay unknown until the first header is accepted
  always_comb begin
    set_copies_agree = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      set_copies_agree = set_copies_agree && way_aging_set[w] == aging_set && way_set_e5[w] === set_e5;
    end
  end

  set_copies_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0) set_copies_agree);

  // e3 and e4: corrections, free ways and the decision
  assign aging_same_set = set_e2 == aging_set;

  rpd_select u_select (
    .clk(clk),
    .reset(reset),
    .valid_e2(valid_e2),
    .first_e2(first_e2),
    .last_e2(last_e2),
    .same_set_e2(same_set_e2),
    .same_key_e2(same_key_e2),
    .aging_same_set(aging_same_set),
    .write_valid_e5(write_valid_e5),
    .write_way_e5(write_way_e5),
    .write_alloc_e5(write_alloc_e5),
    .load_worker_e5(load_worker_e5),
    .write_valid_e6(write_valid_e6),
    .write_way_e6(write_way_e6),
    .write_alloc_e6(write_alloc_e6),
    .worker_e6(worker_e6),
    .aging_go(aging_go),
    .aging_push(aging_push),
    .aging_pushed(aging_pushed),
    .read_hit(read_hit),
    .read_valid(read_valid),
    .read_worker(read_worker),
    .look_valid_e4(look_valid_e4),
    .look_status_e4(look_status_e4),
    .look_worker_e4(look_worker_e4),
    .look_inflight_e4(look_inflight_e4),
    .look_count_e4(look_count_e4),
    .write_valid_e4(write_valid_e4),
    .write_way_e4(write_way_e4),
    .write_alloc_e4(write_alloc_e4)
  );

  assign event_allocation = write_valid_e4 && write_alloc_e4;
  assign event_release = write_valid_e4 && !write_alloc_e4;

  // aging sweep and time; the cfg_clk tree ends about 90 ps after the core_clk tree, so the
  // sweep and the way compares read AGE_LIMIT through core_clk registers, one core cycle later
  always_ff @(posedge clk) begin
    age_limit_core <= age_limit;
    aging_on <= age_limit != '0;
  end

  rpd_aging u_aging (
    .clk(clk),
    .reset(reset),
    .init_active(init_active),
    .age_tick(age_tick),
    .aging_on(aging_on),
    .time_now(time_now),
    .lookup_valid_e1(valid_e1),
    .lookup_bank_e1(set_e1[BANK_BITS-1:0]),
    .engine_pending(engine_pending),
    .sweep_ready(sweep_ready),
    .aging_set(aging_set),
    .aging_step(aging_step),
    .entry_old(aging_old),
    .queue_match(aging_match),
    .queue_room(queue_room),
    .set_e3(set_e3),
    .write_valid_e4(write_valid_e4),
    .write_way_e4(write_way_e4),
    .set_e4(set_e4),
    .write_valid_e5(write_valid_e5),
    .write_way_e5(write_way_e5),
    .aging_go(aging_go),
    .aging_push(aging_push),
    .aging_pushed(aging_pushed),
    .event_aged(event_aged)
  );

  // Engine table read, once the way's queue is empty and the lookup leaves the bank free.
  // The way of the entry and the end of the wait are registers, and the way itself makes the
  // final check against its queue and its copy of the lookup set.
  assign engine_start = tread_request && engine_armed && !engine_pending;
  assign engine_read = |engine_way_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_pending <= 1'b0;
      engine_armed <= 1'b1;
      engine_delay <= '0;
      engine_ready <= 1'b0;
      engine_read_e1 <= 1'b0;
      tread_done <= 1'b0;
    end else begin
      // the wait never counts while the read can be made, so it does not depend on the read
      if (engine_start) begin
        engine_pending <= 1'b1;
        engine_armed <= 1'b0;
      end else if (engine_read) begin
        engine_pending <= 1'b0;
      end
      if (engine_start) begin
        engine_delay <= 3'(ENGINE_DELAY);
      end else if (engine_delay != '0) begin
        engine_delay <= engine_delay - 1'b1;
      end
      if (!tread_request && !engine_pending) begin
        engine_armed <= 1'b1;
      end
      engine_ready <= engine_pending && !engine_read && engine_delay <= 3'd1;
      engine_read_e1 <= engine_read;
      tread_done <= engine_read_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_address <= tread_index[SET_BITS-1:BANK_BITS];
      engine_bank <= BANKS'(1) << tread_index[BANK_BITS-1:0];
      for (int w = 0; w < WAYS; w++) begin
        engine_target[w] <= tread_index[SET_BITS +: WAY_BITS] == WAY_BITS'(w);
      end
    end
  end

  // The read word is held in one register for each row of ways, the first half of the ways
  // in the north row and the rest in the south, so it need not cross the die after the access.
  always_comb begin
    row_word = '{default: '0};
    for (int w = 0; w < WAYS; w++) begin
      row_word[w / (WAYS / 2)] = row_word[w / (WAYS / 2)] | engine_word[w];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read_e1) begin
      row_data <= row_word;
    end
  end

  assign tread_data = row_data[0] | row_data[1];

  engine_ready_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    engine_ready == (engine_pending && engine_delay == '0) && $onehot0(engine_way_read)
    && (engine_way_read & ~queue_empty) == '0);

endmodule
