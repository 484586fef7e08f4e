module rpd_decision
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   head_valid_e0,
  input  logic [GROUP_BITS-1:0]  head_group_e0,
  input  logic [TAG_BITS-1:0]    head_tag_e0,
  input  logic [3:0]             head_key_low_e0,
  input  logic                   bubble_map_e0,

  input  logic                   look_valid_e4,
  input  logic [1:0]             look_status_e4,
  input  logic [WORKER_BITS-1:0] look_worker_e4,
  input  logic                   look_inflight_e4,
  input  logic [WORKER_BITS-1:0] load_worker_e5,

  input  logic                   map_write,
  input  logic [GROUP_BITS-1:0]  map_row,
  input  logic [255:0]           map_wdata,
  output logic                   map_done,
  output logic [255:0]           map_rdata,

  output logic                   dec_valid,
  output logic [31:0]            dec_data,

  output logic                   event_hit,
  output logic                   event_unpinned,
  output logic                   event_orphan
);

  // header fields carried to E5
  logic                  valid_e1;
  logic                  valid_e2;
  logic                  valid_e3;
  logic                  valid_e4;
  logic                  bubble_e1;
  logic                  bubble_e2;
  logic                  bubble_e3;
  logic                  bubble_e4;
  logic                  bubble_e5;
  logic [GROUP_BITS-1:0] group_e1;
  logic [GROUP_BITS-1:0] group_e2;
  logic [GROUP_BITS-1:0] group_e3;
  logic [GROUP_BITS-1:0] group_e4;
  logic [GROUP_BITS-1:0] group_e5;
  logic [TAG_BITS-1:0]   tag_e1;
  logic [TAG_BITS-1:0]   tag_e2;
  logic [TAG_BITS-1:0]   tag_e3;
  logic [TAG_BITS-1:0]   tag_e4;
  logic [TAG_BITS-1:0]   tag_e5;
  logic [3:0]            key_low_e1;
  logic [3:0]            key_low_e2;
  logic [3:0]            key_low_e3;
  logic [3:0]            key_low_e4;
  logic [3:0]            key_low_e5;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      bubble_e1 <= 1'b0;
      bubble_e2 <= 1'b0;
      bubble_e3 <= 1'b0;
      bubble_e4 <= 1'b0;
      bubble_e5 <= 1'b0;
    end else begin
      valid_e1 <= head_valid_e0;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      bubble_e1 <= bubble_map_e0;
      bubble_e2 <= bubble_e1;
      bubble_e3 <= bubble_e2;
      bubble_e4 <= bubble_e3;
      bubble_e5 <= bubble_e4;
    end
  end

  always_ff @(posedge clk) begin
    group_e1 <= head_group_e0;
    group_e2 <= group_e1;
    group_e3 <= group_e2;
    group_e4 <= group_e3;
    group_e5 <= group_e4;
    tag_e1 <= head_tag_e0;
    tag_e2 <= tag_e1;
    tag_e3 <= tag_e2;
    tag_e4 <= tag_e3;
    tag_e5 <= tag_e4;
    key_low_e1 <= head_key_low_e0;
    key_low_e2 <= key_low_e1;
    key_low_e3 <= key_low_e2;
    key_low_e4 <= key_low_e3;
    key_low_e5 <= key_low_e4;
  end

  // lookup result at E5
  logic                   valid_e5;
  logic [1:0]             status_e5;
  logic [WORKER_BITS-1:0] pinned_e5;
  logic                   inflight_e5;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e5 <= 1'b0;
    end else begin
      valid_e5 <= look_valid_e4;
    end
  end

  always_ff @(posedge clk) begin
    status_e5 <= look_status_e4;
    pinned_e5 <= look_worker_e4;
    inflight_e5 <= look_inflight_e4;
  end

  // map access at E5, a header's row or the bubble's indirect access
  logic                  map_enable;
  logic                  map_write_enable;
  logic [GROUP_BITS-1:0] map_address;
  logic [255:0]          map_word;

  // a hit on the allocation one ahead pins to that header's choice, which lies in its own group
  always_comb begin
    if (bubble_e4) begin
      map_address = map_row;
    end else if (look_status_e4 != STATUS_HIT) begin
      map_address = group_e4;
    end else if (look_inflight_e4) begin
      map_address = group_e5;
    end else begin
      map_address = look_worker_e4[WORKER_BITS-1:4];
    end
  end

  assign map_enable = look_valid_e4 || bubble_e4;
  assign map_write_enable = bubble_e4 && map_write;

  rpd_map_ram u_map (
    .clk(clk),
    .ce(map_enable),
    .we(map_write_enable),
    .addr(map_address),
    .wdata(map_wdata),
    .rdata(map_word)
  );

  // the engine samples the word with the done pulse, before the next header reads the macro
  assign map_done = bubble_e5;
  assign map_rdata = map_word;

  // final worker and destination
  logic [WORKER_BITS-1:0] final_worker;
  logic [DEST_BITS-1:0]   destination;

  always_comb begin
    case (status_e5)
      STATUS_HIT: begin
        final_worker = inflight_e5 ? dec_data[WORKER_BITS-1:0] : pinned_e5;
      end
      STATUS_ORPHAN: begin
        final_worker = {group_e5, key_low_e5};
      end
      default: begin
        final_worker = load_worker_e5;
      end
    endcase
  end

  assign destination = map_word[DEST_BITS*final_worker[3:0] +: DEST_BITS];

  // decision register
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= valid_e5;
    end
  end

  always_ff @(posedge clk) begin
    dec_data <= {status_e5, tag_e5, destination, final_worker};
  end

  assign event_hit = dec_valid && dec_data[31:30] == STATUS_HIT;
  assign event_unpinned = dec_valid && dec_data[31:30] == STATUS_UNPINNED;
  assign event_orphan = dec_valid && dec_data[31:30] == STATUS_ORPHAN;

  // lookup runs in step with the carried header fields
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (look_valid_e4 == valid_e4);
      assert (!(look_valid_e4 && bubble_e4));
      assert (!(valid_e5 && status_e5 == STATUS_HIT && inflight_e5 && !dec_valid));
    end
  end

endmodule
