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

  logic                   aging_read;
  logic [SET_BITS-1:0]    aging_set;
  logic                   aging_same_set;
  logic [WAYS-1:0]        aging_go;
  logic [WAYS-1:0]        aging_push;
  logic [WAYS-1:0]        aging_pushed;
  logic [WAYS-1:0]        aging_match;
  logic [WAYS-1:0]        aging_valid;
  logic [TIME_BITS-1:0]   aging_age [WAYS];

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

  logic                   engine_pending;
  logic                   engine_armed;
  logic [2:0]             engine_delay;
  logic [WAY_BITS-1:0]    engine_way;
  logic [SET_BITS-1:0]    engine_set;
  logic                   engine_read;
  logic [WAYS-1:0]        engine_way_read;
  logic                   engine_read_e1;
  logic [WORD_BITS-1:0]   engine_word [WAYS];
  logic [WORD_BITS-1:0]   engine_data;

  // e1: set index
  rpd_hash u_hash (
    .clk(clk),
    .reset(reset),
    .head_valid_e0(head_valid_e0),
    .head_key_e0(head_key_e0),
    .valid_e1(valid_e1),
    .set_e1(set_e1),
    .way_valid_e1(way_valid_e1),
    .way_set_e1(way_set_e1)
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
      push_set[w] = aging_go[w] ? aging_set : set_e5;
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
      .key_e2(key_e2),
      .push_valid(push_valid[w]),
      .push_set(push_set[w]),
      .push_word(push_word[w]),
      .aging_read(aging_read),
      .aging_set(aging_set),
      .aging_match(aging_match[w]),
      .aging_valid(aging_valid[w]),
      .time_now(time_now),
      .aging_age(aging_age[w]),
      .engine_read(engine_way_read[w]),
      .engine_set(engine_set),
      .engine_word(engine_word[w]),
      .queue_empty(queue_empty[w]),
      .queue_count(queue_count[w]),
      .read_hit(read_hit[w]),
      .read_valid(read_valid[w]),
      .read_worker(read_worker[w])
    );
  end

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

  // aging sweep and time
  rpd_aging u_aging (
    .clk(clk),
    .reset(reset),
    .init_active(init_active),
    .age_tick(age_tick),
    .age_limit(age_limit),
    .time_now(time_now),
    .lookup_valid_e1(valid_e1),
    .lookup_bank_e1(set_e1[BANK_BITS-1:0]),
    .engine_pending(engine_pending),
    .aging_read(aging_read),
    .aging_set(aging_set),
    .entry_valid(aging_valid),
    .entry_age(aging_age),
    .queue_match(aging_match),
    .queue_room(queue_room),
    .write_valid_e4(write_valid_e4),
    .write_way_e4(write_way_e4),
    .set_e4(set_e4),
    .write_valid_e5(write_valid_e5),
    .write_way_e5(write_way_e5),
    .set_e5(set_e5),
    .aging_go(aging_go),
    .aging_push(aging_push),
    .aging_pushed(aging_pushed),
    .event_aged(event_aged)
  );

  // engine table read, once the way's queue is empty and the lookup leaves the bank free
  assign engine_read = engine_pending && engine_delay == '0 && queue_empty[engine_way] && !init_active
    && !(valid_e1 && set_e1[BANK_BITS-1:0] == engine_set[BANK_BITS-1:0]);

  always_comb begin
    engine_way_read = '0;
    engine_way_read[engine_way] = engine_read;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_pending <= 1'b0;
      engine_armed <= 1'b1;
      engine_delay <= '0;
      engine_read_e1 <= 1'b0;
      tread_done <= 1'b0;
    end else begin
      if (tread_request && engine_armed && !engine_pending) begin
        engine_pending <= 1'b1;
        engine_armed <= 1'b0;
        engine_delay <= 3'(ENGINE_DELAY);
      end else if (engine_read) begin
        engine_pending <= 1'b0;
      end else if (engine_delay != '0) begin
        engine_delay <= engine_delay - 1'b1;
      end
      if (!tread_request && !engine_pending) begin
        engine_armed <= 1'b1;
      end
      engine_read_e1 <= engine_read;
      tread_done <= engine_read_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (tread_request && engine_armed && !engine_pending) begin
      engine_way <= tread_index[SET_BITS +: WAY_BITS];
      engine_set <= tread_index[SET_BITS-1:0];
    end
  end

  always_comb begin
    engine_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      engine_data = engine_data | engine_word[w];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read_e1) begin
      tread_data <= engine_data;
    end
  end

endmodule
