module rpd_aging
  import rpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  init_active,

  input  logic [15:0]           age_tick,
  input  logic                  aging_on,
  output logic [TIME_BITS-1:0]  time_now,

  input  logic                  lookup_valid_e1,
  input  logic [BANK_BITS-1:0]  lookup_bank_e1,
  input  logic                  engine_pending,
  output logic                  sweep_ready,
  output logic [SET_BITS-1:0]   aging_set,
  output logic                  aging_step,

  input  logic [WAYS-1:0]       entry_old,
  input  logic [WAYS-1:0]       queue_match,
  input  logic [WAYS-1:0]       queue_room,

  input  logic [SET_BITS-1:0]   set_e3,
  input  logic                  write_valid_e4,
  input  logic [WAYS-1:0]       write_way_e4,
  input  logic [SET_BITS-1:0]   set_e4,
  input  logic                  write_valid_e5,
  input  logic [WAYS-1:0]       write_way_e5,

  output logic [WAYS-1:0]       aging_go,
  output logic [WAYS-1:0]       aging_push,
  output logic [WAYS-1:0]       aging_pushed,
  output logic                  event_aged
);

  typedef enum logic [1:0] {
    SWEEP_READ,
    SWEEP_DATA,
    SWEEP_AGE,
    SWEEP_PICK
  } sweep_state_t;

  sweep_state_t         state;
  logic                 initialized;
  logic                 aging_read;
  logic [15:0]          tick_count;
  logic                 tick_last;
  logic                 decided_same;
  logic                 pushed_same;
  logic [WAYS-1:0]      header_write;
  logic [WAYS-1:0]      decided_write;
  logic [WAYS-1:0]      pushed_write;
  logic [WAYS-1:0]      conflict_now;
  logic [WAYS-1:0]      conflict;
  logic [WAYS-1:0]      conflict_total;
  logic                 fresh;
  logic [WAYS-1:0]      old_entries;
  logic [WAYS-1:0]      pending_kept;
  logic [WAYS-1:0]      pending;
  logic [WAYS-1:0]      eligible;
  logic [WAYS-1:0]      pick;
  logic [WAYS-1:0]      cancel;
  logic                 step_done;

  // Time, one step every age_tick cycles. tick_count holds the cycles counted so far plus one,
  // so the step needs no adder ahead of the compare.
  assign tick_last = !time_greater(time_t'(age_tick), time_t'(tick_count));

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 16'd1;
      time_now <= '0;
    end else if (age_tick != '0) begin
      if (tick_last) begin
        tick_count <= 16'd1;
        time_now <= time_increment(time_now);
      end else begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

  // the table holds old words until the initialization after reset has cleared it
  always_ff @(posedge clk) begin
    if (reset) begin
      initialized <= 1'b0;
    end else if (init_active) begin
      initialized <= 1'b1;
    end
  end

  // read a set when the lookup leaves its bank free and no engine read waits; every way
  // repeats the bank check with its own copy of the lookup set
  assign sweep_ready = state == SWEEP_READ && aging_on && initialized && !init_active && !engine_pending;
  assign aging_read = sweep_ready && !(lookup_valid_e1 && lookup_bank_e1 == aging_set[BANK_BITS-1:0]);

  // The set compares of the headers at e4 and e5 are made a stage early. They are stale only
  // in the cycle after the set advances, when the sweep waits to read and the conflicts
  // gathered before the read are cleared.
  always_ff @(posedge clk) begin
    decided_same <= set_e3 == aging_set;
    pushed_same <= set_e4 == aging_set;
  end

  // Any write to the set in the queue or in flight drops its invalidation. The queue match
  // is registered beside each way and so shows the queue one cycle late. A write that entered
  // the queue in that cycle was seen as pushed_write the cycle before, and the pick starts
  // two cycles after the read, so no write between the read and the invalidation is missed.
  assign header_write = write_valid_e4 ? write_way_e4 : '0;
  assign decided_write = decided_same ? header_write : '0;
  assign pushed_write = (write_valid_e5 && pushed_same) ? write_way_e5 : '0;
  assign conflict_now = queue_match | decided_write | pushed_write;
  assign conflict_total = conflict | conflict_now;

  // The old entries are registered on their own at the age edge and taken straight in the first
  // pick cycle, so the register that holds what is pending is fed only from the pick.
  assign pending = fresh ? old_entries : pending_kept;

  // one invalidation a cycle, never in the cycle when a header write enters that queue
  assign eligible = pending & ~conflict & ~queue_match & ~pushed_write & ~header_write & queue_room;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      pick[w] = eligible[w] && (eligible & ({WAYS{1'b1}} >> (WAYS - w))) == '0;
    end
  end

  // the header decided at the go edge did not see the invalidation, so its write wins
  assign cancel = decided_write;
  assign aging_push = aging_go & ~cancel;

  always_ff @(posedge clk) begin
    if (state == SWEEP_AGE) begin
      old_entries <= entry_old;
    end
  end

  // from registers alone, which at worst keeps the set one cycle longer
  assign step_done = (pending & ~conflict) == '0 && aging_go == '0 && aging_pushed == '0;

  // the set advances at the coming edge, for the copies of aging_set beside the ways
  assign aging_step = state == SWEEP_PICK && step_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP_READ;
      aging_set <= '0;
      conflict <= '0;
      fresh <= 1'b0;
      pending_kept <= '0;
      aging_go <= '0;
      aging_pushed <= '0;
      event_aged <= 1'b0;
    end else begin
      aging_go <= '0;
      aging_pushed <= aging_push;
      event_aged <= |aging_push;
      conflict <= aging_read ? '0 : conflict_total;
      fresh <= state == SWEEP_AGE;
      if (aging_step) begin
        aging_set <= aging_set + 1'b1;
      end
      case (state)
        SWEEP_READ: begin
          if (aging_read) begin
            state <= SWEEP_DATA;
          end
        end
        SWEEP_DATA: begin
          state <= SWEEP_AGE;
        end
        SWEEP_AGE: begin
          state <= SWEEP_PICK;
        end
        default: begin
          pending_kept <= pending & ~conflict_total & ~pick;
          aging_go <= pick;
          if (step_done) begin
            state <= SWEEP_READ;
          end
        end
      endcase
    end
  end

endmodule
