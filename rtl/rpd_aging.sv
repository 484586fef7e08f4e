module rpd_aging
  import rpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  init_active,

  input  logic [15:0]           age_tick,
  input  logic [TIME_BITS-1:0]  age_limit,
  output logic [TIME_BITS-1:0]  time_now,

  input  logic                  lookup_valid_e1,
  input  logic [BANK_BITS-1:0]  lookup_bank_e1,
  input  logic                  engine_pending,
  output logic                  aging_read,
  output logic [SET_BITS-1:0]   aging_set,

  input  logic [WAYS-1:0]       entry_valid,
  input  logic [TIME_BITS-1:0]  entry_age [WAYS],
  input  logic [WAYS-1:0]       queue_match,
  input  logic [WAYS-1:0]       queue_room,

  input  logic                  write_valid_e4,
  input  logic [WAYS-1:0]       write_way_e4,
  input  logic [SET_BITS-1:0]   set_e4,
  input  logic                  write_valid_e5,
  input  logic [WAYS-1:0]       write_way_e5,
  input  logic [SET_BITS-1:0]   set_e5,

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
  logic [15:0]          tick_count;
  logic                 slot_free;
  logic [WAYS-1:0]      decided_write;
  logic [WAYS-1:0]      pushed_write;
  logic [WAYS-1:0]      conflict_now;
  logic [WAYS-1:0]      conflict;
  logic [WAYS-1:0]      conflict_total;
  logic [WAYS-1:0]      old_entry;
  logic [WAYS-1:0]      pending;
  logic [WAYS-1:0]      eligible;
  logic [WAYS-1:0]      pick;
  logic [WAYS-1:0]      cancel;
  logic                 step_done;

  // time, one step every age_tick cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      time_now <= '0;
    end else if (age_tick != '0) begin
      if ({1'b0, tick_count} + 17'd1 >= {1'b0, age_tick}) begin
        tick_count <= '0;
        time_now <= time_now + 1'b1;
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

  // read a set when the lookup leaves its bank free and no engine read waits
  assign slot_free = !(lookup_valid_e1 && lookup_bank_e1 == aging_set[BANK_BITS-1:0]) && !engine_pending;
  assign aging_read = state == SWEEP_READ && age_limit != '0 && initialized && !init_active && slot_free;

  // any write to the set in the queue or in flight drops its invalidation
  assign decided_write = (write_valid_e4 && set_e4 == aging_set) ? write_way_e4 : '0;
  assign pushed_write = (write_valid_e5 && set_e5 == aging_set) ? write_way_e5 : '0;
  assign conflict_now = queue_match | decided_write | pushed_write;
  assign conflict_total = conflict | conflict_now;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      old_entry[w] = entry_valid[w] && entry_age[w] > age_limit;
    end
  end

  // one invalidation a cycle, never in the cycle when a header write enters that queue
  assign eligible = pending & ~conflict_total & queue_room & ~(write_valid_e4 ? write_way_e4 : '0);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      pick[w] = eligible[w] && (eligible & ({WAYS{1'b1}} >> (WAYS - w))) == '0;
    end
  end

  // the header decided at the go edge did not see the invalidation, so its write wins
  assign cancel = decided_write;
  assign aging_push = aging_go & ~cancel;

  // from registers alone, which at worst keeps the set one cycle longer
  assign step_done = (pending & ~conflict) == '0 && aging_go == '0 && aging_pushed == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP_READ;
      aging_set <= '0;
      conflict <= '0;
      pending <= '0;
      aging_go <= '0;
      aging_pushed <= '0;
      event_aged <= 1'b0;
    end else begin
      aging_go <= '0;
      aging_pushed <= aging_push;
      event_aged <= |aging_push;
      conflict <= aging_read ? '0 : conflict_total;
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
          pending <= old_entry;
          state <= SWEEP_PICK;
        end
        default: begin
          pending <= pending & ~conflict_total & ~pick;
          aging_go <= pick;
          if (step_done) begin
            aging_set <= aging_set + 1'b1;
            state <= SWEEP_READ;
          end
        end
      endcase
    end
  end

endmodule
