module rpd_ingress
  import rpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_port,
  input  logic                  scan_en,

  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [127:0]          hdr_data,

  input  logic                  enable,
  input  logic                  cfg_reset,
  input  logic                  queue_high,
  input  logic                  cpl_high,
  input  logic                  map_request,
  output logic                  map_granted,

  output logic                  head_valid_e0,
  output logic [KEY_BITS-1:0]   head_key_e0,
  output logic                  head_first_e0,
  output logic                  head_last_e0,
  output logic [GROUP_BITS-1:0] head_group_e0,
  output logic [TAG_BITS-1:0]   head_tag_e0,
  output logic                  bubble_map_e0,

  output logic                  init_active,
  output logic [7:0]            init_address,
  output logic                  core_open,

  output logic                  event_header,
  output logic                  event_stall,
  output logic                  disabled_offer
);

  logic ready_next;
  logic ready;
  logic ready_port;
  logic ready_taking;
  logic accept;
  logic header_clock;
  logic offered;
  logic taking;
  logic refusing;
  logic init_last;
  logic open_next;
  logic map_armed;
  logic map_grant;
  logic bubble_next;

  // initialization sequence after reset
  assign init_last = init_active && init_address == 8'(INIT_CYCLES - 1);
  assign open_next = core_open || init_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
      init_address <= '0;
      core_open <= 1'b0;
    end else begin
      if (!init_active && !core_open) begin
        init_active <= 1'b1;
      end
      if (init_active) begin
        init_address <= init_address + 1'b1;
      end
      if (init_last) begin
        init_active <= 1'b0;
        core_open <= 1'b1;
      end
    end
  end

  // map bubble, one empty acceptance slot per indirect map access
  assign map_grant = map_request && map_armed && open_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_armed <= 1'b1;
      bubble_next <= 1'b0;
      bubble_map_e0 <= 1'b0;
    end else begin
      if (map_grant) begin
        map_armed <= 1'b0;
      end else if (!map_request) begin
        map_armed <= 1'b1;
      end
      bubble_next <= map_grant;
      bubble_map_e0 <= bubble_next;
    end
  end

  assign map_granted = bubble_map_e0;

  // Ready registers. The port copy drives hdr_ready and the header gate at the west edge, and an
  // equal copy drives the register that takes headers, so that its branch does not slow the port.
  // The stall copy is also high while the block is disabled, in reset too, so that the stall count
  // leaves out the headers refused then. The control domain's reset counts as disabled, because
  // in a joint reset enable keeps its old value until cfg_clk runs again.
  assign ready_next = open_next && enable && !queue_high && !cpl_high && !map_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_port <= 1'b0;
      ready_taking <= 1'b0;
    end else begin
      ready_port <= ready_next;
      ready_taking <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    ready <= (ready_next && !reset) || !enable || cfg_reset;
  end

  assign hdr_ready = ready_port && !reset_port;
  assign accept = hdr_valid && ready_port && !reset_port;

  // The header register loads on a gated clock, so hdr_valid, which arrives late, drives one gate
  // enable instead of the select of every header bit.
  rpd_clock_gate u_header_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    head_key_e0 <= hdr_data[KEY_BITS-1:0];
    head_first_e0 <= hdr_data[HDR_FIRST];
    head_last_e0 <= hdr_data[HDR_LAST];
    head_group_e0 <= hdr_data[HDR_GROUP_LSB +: GROUP_BITS];
    head_tag_e0 <= hdr_data[HDR_TAG_LSB +: TAG_BITS];
  end

  // hdr_valid is registered on its own beside the pins and combined after the register with the
  // registered ready state, which gives the same header valid and stall pulses one edge later
  always_ff @(posedge clk) begin
    offered <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taking <= 1'b0;
      refusing <= 1'b0;
    end else begin
      taking <= ready_taking && !reset_port;
      refusing <= !ready;
    end
  end

  assign head_valid_e0 = offered && taking;
  assign event_stall = offered && refusing;
  assign event_header = head_valid_e0;

  // A header refused while enable was 0 sets STATUS[2] until a core reset. Taking and refusing are
  // both low for it, as they are on the first edge after a core reset, when they still hold their
  // reset value; init_active and core_open are both low only there.
  always_ff @(posedge clk) begin
    if (reset) begin
      disabled_offer <= 1'b0;
    end else if (offered && !taking && !refusing && (init_active || core_open)) begin
      disabled_offer <= 1'b1;
    end
  end

  ready_copies_agree: assert property (@(posedge clk) disable iff (reset !== 1'b0) ready_taking == ready_port);
  ready_covers_port: assert property (@(posedge clk) disable iff (reset !== 1'b0) ready_port |-> ready);

endmodule
