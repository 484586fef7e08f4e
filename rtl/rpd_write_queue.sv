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

  input  logic [SET_BITS-1:0]     lookup_set,
  output logic                    lookup_match,
  output logic [ENTRY_VALID:0]    lookup_word,

  input  logic [SET_BITS-1:0]     aging_set,
  output logic                    aging_match,

  output logic                    empty,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_newest;
  // one driver per element, each on the gated clock of its entry
  // verilator lint_off MULTIDRIVEN
  logic [SET_BITS-1:0]    entry_set [QUEUE_DEPTH];
  logic [WORD_BITS-1:0]   entry_word [QUEUE_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clock;
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [SET_BITS-1:0]    head_set;
  logic [BANK_BITS-1:0]   head_bank;
  logic                   drain;
  logic [QUEUE_DEPTH-1:0] push_same_set;
  logic [QUEUE_DEPTH-1:0] lookup_hits;
  logic [QUEUE_DEPTH-1:0] aging_hits;

  // entry storage
  assign entry_load = push_valid ? tail : '0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    rpd_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_set[i] <= push_set;
      entry_word[i] <= push_word;
    end
  end

  // drain the head when its bank is free at the coming edge
  always_comb begin
    head_set = '0;
    drain_word = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_set = head_set | (head[i] ? entry_set[i] : '0);
      drain_word = drain_word | (head[i] ? entry_word[i] : '0);
    end
  end

  assign head_bank = head_set[BANK_BITS-1:0];
  assign drain = |(head & entry_valid) && !bank_busy[head_bank];
  assign drain_address = head_set[SET_BITS-1:BANK_BITS];

  always_comb begin
    drain_bank = '0;
    drain_bank[head_bank] = drain;
  end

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
    end else begin
      entry_valid <= (entry_valid & ~(drain ? head : '0)) | entry_load;
      if (push_valid) begin
        entry_newest <= (entry_newest & ~push_same_set) | tail;
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
      end
      if (drain) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(drain);
    end
  end

  assign empty = !(|entry_valid);

  // the newest entry of the lookup's set holds its youngest write
  always_comb begin
    lookup_word = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lookup_hits[i] = entry_valid[i] && entry_newest[i] && entry_set[i] == lookup_set;
      aging_hits[i] = entry_valid[i] && entry_set[i] == aging_set;
      lookup_word = lookup_word | (lookup_hits[i] ? entry_word[i][ENTRY_VALID:0] : '0);
    end
  end

  assign lookup_match = |lookup_hits;
  assign aging_match = |aging_hits;

  no_overflow: assert property (@(posedge clk) disable iff (reset) !(push_valid && |(tail & entry_valid)));

  newest_once: assert property (@(posedge clk) disable iff (reset) $onehot0(lookup_hits));

endmodule
