module rpd_write_queue
  import rpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    push_valid,
  input  logic [SET_BITS-1:0]     push_set,
  input  logic [WORD_BITS-1:0]    push_word,

  input  logic [BANKS-1:0]        bank_busy,
  output logic [BANKS-1:0]        drain_bank,
  output logic [7:0]              drain_address,
  output logic [WORD_BITS-1:0]    drain_word,

  input  logic                    lookup_valid,
  input  logic [SET_BITS-1:0]     lookup_set,
  output logic                    lookup_hit_e2,
  output logic [ENTRY_VALID:0]    lookup_word_e2,

  input  logic [SET_BITS-1:0]     aging_set,
  output logic                    aging_match,

  output logic                    empty,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // Each copy of the head pointer selects one share of the word after the head, so that no
  // pointer bit drives the whole width.
  localparam int COPIES = 4;
  localparam int DRAIN_SHARE = (WORD_BITS + COPIES - 1) / COPIES;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_newest;
  logic [QUEUE_DEPTH-1:0][SET_BITS-1:0]  entry_set;
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clock;
  logic [QUEUE_DEPTH-1:0] head;
  logic                   front_load;
  logic                   front_clock;
  logic                   front_from_push;
  logic [QUEUE_DEPTH-1:0] head_copy [COPIES];
  logic [QUEUE_DEPTH-1:0] tail;
  logic [SET_BITS-1:0]    head_set;
  logic [SET_BITS-1:0]    after_set;
  logic                   push_to_head;
  logic [BANK_BITS-1:0]   head_bank;
  logic                   drain;
  logic [QUEUE_DEPTH-1:0] push_same_set;
  logic [QUEUE_DEPTH-1:0] lookup_hits;
  logic                   lookup_load;
  logic                   lookup_clock;
  logic [WORD_BITS-1:0]   after_choice [COPIES];
  logic [WORD_BITS-1:0]   after_word;
  logic [WORD_BITS-1:0]   head_word;
  logic [ENTRY_VALID:0]   lookup_choice;
  logic [QUEUE_DEPTH-1:0] aging_hits;

  // entry storage
  assign entry_load = push_valid ? tail : '0;

  // each entry's registers are declared in its own block, on its own gated clock
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [SET_BITS-1:0]  stored_set;
    logic [WORD_BITS-1:0] stored_word;

    rpd_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_set <= push_set;
      stored_word <= push_word;
    end

    assign entry_set[i] = stored_set;
    assign entry_word[i] = stored_word;
  end

  // The head entry's set and word are kept in registers of their own, so the drain decision,
  // the bank address and the bank's write data need no mux over the entries.
  assign head_bank = head_set[BANK_BITS-1:0];
  assign drain = !empty && !bank_busy[head_bank];
  assign drain_address = head_set[SET_BITS-1:BANK_BITS];

  always_comb begin
    drain_bank = '0;
    drain_bank[head_bank] = drain;
  end

  always_comb begin
    after_set = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      after_set = after_set | (head[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH] ? entry_set[i] : '0);
    end
  end

  // A push becomes the head when the queue is empty after the coming edge's drain. The data
  // choice needs neither the push nor the drain: with one entry or none, the head register is
  // loaded only by a push, or is left stale by a drain that empties the queue.
  assign push_to_head = push_valid && (empty || (drain && count == COUNT_WIDTH'(1)));
  assign front_from_push = count <= COUNT_WIDTH'(1);

  // word of the entry after the head, each share through its own pointer copy
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      after_choice[c] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        after_choice[c] = after_choice[c] | (head_copy[c][(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH] ? entry_word[i] : '0);
      end
    end
    for (int c = 0; c < COPIES; c++) begin
      after_word[c*DRAIN_SHARE +: DRAIN_SHARE] = after_choice[c][c*DRAIN_SHARE +: DRAIN_SHARE];
    end
  end

  // The head entry's registers load on a gated clock, so the late drain decision reaches a
  // gate enable rather than every register's data mux.
  assign front_load = push_to_head || drain;

  rpd_clock_gate u_front_gate (
    .clk(clk),
    .enable(front_load),
    .scan_en(scan_en),
    .gated_clk(front_clock)
  );

  always_ff @(posedge front_clock) begin
    head_set <= front_from_push ? push_set : after_set;
    head_word <= front_from_push ? push_word : after_word;
  end

  assign drain_word = head_word;

  // a push takes the newest mark from the older entries of its set
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      push_same_set[i] = entry_valid[i] && entry_set[i] == push_set;
    end
  end

  // pointers are one-hot rings
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_newest <= '0;
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      count <= '0;
      for (int c = 0; c < COPIES; c++) begin
        head_copy[c] <= QUEUE_DEPTH'(1);
      end
    end else begin
      if (drain) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
        for (int c = 0; c < COPIES; c++) begin
          head_copy[c] <= {head_copy[c][QUEUE_DEPTH-2:0], head_copy[c][QUEUE_DEPTH-1]};
        end
      end
      entry_valid <= (entry_valid & ~(drain ? head : '0)) | entry_load;
      if (push_valid) begin
        entry_newest <= (entry_newest & ~push_same_set) | tail;
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(drain);
    end
  end

  assign empty = count == '0;

  // the newest entry of the lookup's set holds its youngest write
  always_comb begin
    lookup_choice = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lookup_hits[i] = entry_valid[i] && entry_newest[i] && entry_set[i] == lookup_set;
      aging_hits[i] = entry_valid[i] && entry_set[i] == aging_set;
      lookup_choice = lookup_choice | (lookup_hits[i] ? entry_word[i][ENTRY_VALID:0] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hit_e2 <= 1'b0;
      aging_match <= 1'b0;
    end else begin
      lookup_hit_e2 <= lookup_valid && |lookup_hits;
      aging_match <= |aging_hits;
    end
  end

  // The gate opens for every lookup while the queue holds a write, not only on a match,
  // because the match settles too late for the enable of the clock gate.
  assign lookup_load = lookup_valid && !empty;

  rpd_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_load),
    .scan_en(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_word_e2 <= lookup_choice;
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push_valid && |(tail & entry_valid)));

  newest_once: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(lookup_hits));

  // the kept head entry and the pointer copies follow the head
  logic [SET_BITS-1:0]  head_entry_set;
  logic [WORD_BITS-1:0] head_entry_word;

  always_comb begin
    head_entry_set = '0;
    head_entry_word = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_entry_set = head_entry_set | (head[i] ? entry_set[i] : '0);
      head_entry_word = head_entry_word | (head[i] ? entry_word[i] : '0);
    end
  end

  head_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (empty || (head_set == head_entry_set && head_word == head_entry_word)) && head_copy[COPIES-1] == head);

endmodule
