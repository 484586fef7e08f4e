module rpd_statistics
  import rpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        event_header,
  input  logic                        event_hit,
  input  logic                        event_allocation,
  input  logic                        event_release,
  input  logic                        event_unpinned,
  input  logic                        event_orphan,
  input  logic                        event_aged,
  input  logic                        event_completion,
  input  logic                        event_discarded,
  input  logic                        event_saturation,
  input  logic                        event_stall,

  output logic [STAT_COUNT-1:0][31:0] statistics
);

  logic [STAT_COUNT-1:0] events;

  assign events[STAT_HEADERS] = event_header;
  assign events[STAT_HITS] = event_hit;
  assign events[STAT_ALLOCATIONS] = event_allocation;
  assign events[STAT_RELEASES] = event_release;
  assign events[STAT_UNPINNED] = event_unpinned;
  assign events[STAT_ORPHANS] = event_orphan;
  assign events[STAT_AGED] = event_aged;
  assign events[STAT_COMPLETIONS] = event_completion;
  assign events[STAT_DISCARDED] = event_discarded;
  assign events[STAT_SATURATIONS] = event_saturation;
  assign events[STAT_STALLS] = event_stall;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAT_COUNT; i++) begin
      if (reset) begin
        statistics[i] <= '0;
      end else if (events[i]) begin
        statistics[i] <= count_increment(statistics[i]);
      end
    end
  end

endmodule
