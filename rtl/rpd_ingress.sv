module rpd_ingress
  import rpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [127:0]          hdr_data,

  input  logic                  enable,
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
  output logic                  event_stall
);

  logic ready;
  logic accept;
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

  // ready register
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= open_next && enable && !queue_high && !cpl_high && !map_grant;
    end
  end

  assign hdr_ready = ready && !reset;
  assign accept = hdr_valid && hdr_ready;

  // header register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_e0 <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      head_valid_e0 <= accept;
      event_stall <= hdr_valid && !ready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_key_e0 <= hdr_data[KEY_BITS-1:0];
      head_first_e0 <= hdr_data[HDR_FIRST];
      head_last_e0 <= hdr_data[HDR_LAST];
      head_group_e0 <= hdr_data[HDR_GROUP_LSB +: GROUP_BITS];
      head_tag_e0 <= hdr_data[HDR_TAG_LSB +: TAG_BITS];
    end
  end

  assign event_header = head_valid_e0;

endmodule
