module rpd_load
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   head_valid_e0,
  input  logic                   head_first_e0,
  input  logic [GROUP_BITS-1:0]  head_group_e0,
  input  logic                   look_count_e4,

  input  logic                   cpl_valid,
  input  logic [15:0]            cpl_data,

  input  logic                   core_open,
  input  logic                   init_active,
  input  logic [7:0]             init_address,

  input  logic                   cread_request,
  input  logic [GROUP_BITS-1:0]  cread_group,
  output logic                   cread_done,
  output logic [16*COUNT_BITS-1:0] cread_data,

  output logic [WORKER_BITS-1:0] load_worker_e5,
  output logic                   cpl_high,

  output logic                   event_completion,
  output logic                   event_discarded,
  output logic                   event_saturation
);

  localparam int ROW_BITS = 16 * COUNT_BITS;
  localparam int HALF_BITS = 8 * COUNT_BITS;
  localparam int NUMBER_BITS = 6;
  localparam int CPL_QUEUE_DEPTH = 16;
  localparam int CPL_HIGH_LEVEL = CPL_QUEUE_DEPTH - 2;

  typedef logic [ROW_BITS-1:0] row_t;

  // completion register beside the pins
  logic                   arrival_valid;
  logic [15:0]            arrival_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      event_discarded <= 1'b0;
    end else begin
      arrival_valid <= cpl_valid && core_open;
      event_discarded <= cpl_valid && !core_open;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      arrival_data <= cpl_data;
    end
  end

  assign event_completion = arrival_valid;

  // completion queue
  logic        queue_head_valid;
  logic [15:0] queue_head;
  logic [4:0]  queue_level;
  logic        slot_header;
  logic        slot_completion;
  logic        slot_indirect;

  rpd_completion_queue #(
    .DEPTH(CPL_QUEUE_DEPTH),
    .WIDTH(16)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push(arrival_valid),
    .push_data(arrival_data),
    .pop(slot_completion),
    .head_valid(queue_head_valid),
    .head_data(queue_head),
    .level(queue_level)
  );

  // with hdr_ready registered, two more slots can go to first packets after the level is seen
  assign cpl_high = queue_level >= 5'(CPL_HIGH_LEVEL);

  // slot choice
  logic cread_armed;

  assign slot_header = head_valid_e0 && head_first_e0;
  assign slot_completion = !slot_header && queue_head_valid;
  assign slot_indirect = !slot_header && !queue_head_valid && cread_request && cread_armed && core_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      cread_armed <= 1'b1;
    end else if (slot_indirect) begin
      cread_armed <= 1'b0;
    end else if (!cread_request) begin
      cread_armed <= 1'b1;
    end
  end

  // slot pipeline control
  logic                   valid_e1;
  logic                   valid_e2;
  logic                   valid_e3;
  logic                   valid_e4;
  logic                   valid_e5;
  logic                   valid_e6;
  logic                   valid_e7;
  logic                   header_e1;
  logic                   header_e2;
  logic                   header_e3;
  logic                   header_e4;
  logic                   completion_e1;
  logic                   completion_e2;
  logic                   completion_e3;
  logic                   completion_e4;
  logic                   indirect_e5;
  logic                   update_e5;
  logic                   increment_e5;
  logic                   write_low_e6;
  logic                   write_high_e6;
  logic [3:0]             update_index_e5;
  logic [15:0]            update_select_e5;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      header_e1 <= 1'b0;
      header_e2 <= 1'b0;
      header_e3 <= 1'b0;
      header_e4 <= 1'b0;
      completion_e1 <= 1'b0;
      completion_e2 <= 1'b0;
      completion_e3 <= 1'b0;
      completion_e4 <= 1'b0;
      indirect_e5 <= 1'b0;
      update_e5 <= 1'b0;
      increment_e5 <= 1'b0;
      write_low_e6 <= 1'b0;
      write_high_e6 <= 1'b0;
      cread_done <= 1'b0;
    end else begin
      valid_e1 <= slot_header || slot_completion || slot_indirect;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      header_e1 <= slot_header;
      header_e2 <= header_e1;
      header_e3 <= header_e2;
      header_e4 <= header_e3;
      completion_e1 <= slot_completion;
      completion_e2 <= completion_e1;
      completion_e3 <= completion_e2;
      completion_e4 <= completion_e3;
      indirect_e5 <= valid_e4 && !header_e4 && !completion_e4;
      update_e5 <= completion_e4 || (header_e4 && look_count_e4);
      increment_e5 <= header_e4;
      write_low_e6 <= update_e5 && !update_index_e5[3];
      write_high_e6 <= update_e5 && update_index_e5[3];
      cread_done <= indirect_e5;
    end
  end

  // slot pipeline data
  logic [GROUP_BITS-1:0]  group_e1;
  logic [GROUP_BITS-1:0]  group_e2;
  logic [GROUP_BITS-1:0]  group_e3;
  logic [GROUP_BITS-1:0]  group_e4;
  logic [GROUP_BITS-1:0]  group_e5;
  logic [GROUP_BITS-1:0]  group_e6;
  logic [GROUP_BITS-1:0]  group_e7;
  logic [3:0]             index_e1;
  logic [3:0]             index_e2;
  logic [3:0]             index_e3;
  logic [3:0]             index_e4;
  logic [NUMBER_BITS-1:0] number_e1;
  logic [NUMBER_BITS-1:0] number_e2;
  logic [NUMBER_BITS-1:0] number_e3;
  logic [NUMBER_BITS-1:0] number_e4;
  logic [NUMBER_BITS-1:0] number_e5;
  logic [3:0]             least_index;
  logic [15:0]            least_select;
  row_t                   row_e3;
  row_t                   row_e4;
  row_t                   row_e5;
  row_t                   row_e6;
  row_t                   row_e7;
  row_t                   row_e3_next;
  row_t                   row_e4_next;
  row_t                   row_e5_next;
  row_t                   row_e6_next;

  always_ff @(posedge clk) begin
    if (slot_header) begin
      group_e1 <= head_group_e0;
    end else if (slot_completion) begin
      group_e1 <= queue_head[WORKER_BITS-1:4];
    end else begin
      group_e1 <= cread_group;
    end
    index_e1 <= queue_head[3:0];
    number_e1 <= queue_head[WORKER_BITS +: NUMBER_BITS];
    group_e2 <= group_e1;
    group_e3 <= group_e2;
    group_e4 <= group_e3;
    group_e5 <= group_e4;
    group_e6 <= group_e5;
    group_e7 <= group_e6;
    index_e2 <= index_e1;
    index_e3 <= index_e2;
    index_e4 <= index_e3;
    number_e2 <= number_e1;
    number_e3 <= number_e2;
    number_e4 <= number_e3;
    number_e5 <= number_e4;
    update_index_e5 <= header_e4 ? least_index : index_e4;
    update_select_e5 <= header_e4 ? least_select : 16'(1) << index_e4;
    load_worker_e5 <= {group_e4, least_index};
    row_e3 <= row_e3_next;
    row_e4 <= row_e4_next;
    row_e5 <= row_e5_next;
    row_e6 <= row_e6_next;
    row_e7 <= row_e6;
  end

  // count macros, row = group
  logic                   init_write;
  logic                   write_low;
  logic                   write_high;
  logic [GROUP_BITS-1:0]  write_address;
  row_t                   write_row;
  row_t                   macro_row;

  assign init_write = init_active && init_address[7:GROUP_BITS] == '0;
  assign write_low = init_write || write_low_e6;
  assign write_high = init_write || write_high_e6;
  assign write_address = init_write ? init_address[GROUP_BITS-1:0] : group_e6;
  assign write_row = init_write ? '0 : row_e6;

  rpd_count_ram u_count_low (
    .clk(clk),
    .read(valid_e1),
    .read_addr(group_e1),
    .read_data(macro_row[HALF_BITS-1:0]),
    .write(write_low),
    .write_addr(write_address),
    .write_data(write_row[HALF_BITS-1:0])
  );

  rpd_count_ram u_count_high (
    .clk(clk),
    .read(valid_e1),
    .read_addr(group_e1),
    .read_data(macro_row[ROW_BITS-1:HALF_BITS]),
    .write(write_high),
    .write_addr(write_address),
    .write_data(write_row[ROW_BITS-1:HALF_BITS])
  );

  // saturating update of the slot at E5
  logic [COUNT_BITS-1:0]  old_count;
  logic [COUNT_BITS-1:0]  new_count;
  logic                   saturated;

  // the slot's worker is also kept one-hot, so the count it updates is picked without a decoder
  always_comb begin
    old_count = '0;
    for (int i = 0; i < 16; i++) begin
      old_count = old_count | (update_select_e5[i] ? row_e5[COUNT_BITS*i +: COUNT_BITS] : '0);
    end
  end

  always_comb begin
    if (increment_e5) begin
      saturated = old_count == '1;
      new_count = saturated ? old_count : old_count + 1'b1;
    end else begin
      saturated = old_count < COUNT_BITS'(number_e5);
      new_count = saturated ? '0 : old_count - COUNT_BITS'(number_e5);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_saturation <= 1'b0;
    end else begin
      event_saturation <= update_e5 && saturated;
    end
  end

  // rows of one group in flight all hold the same counts, so the youngest that matches is taken.
  // the E7 row is kept because a read does not see the write captured at its own edge.
  logic                   match_e3;
  logic                   match_e4;
  logic                   match_e5;
  logic                   match_e6;
  logic                   match_e7;
  logic                   update_e2;
  logic                   update_e3;
  logic                   update_e4;
  row_t                   forward_row;
  row_t                   base_row;

  assign match_e3 = valid_e3 && group_e3 == group_e2;
  assign match_e4 = valid_e4 && group_e4 == group_e2;
  assign match_e5 = valid_e5 && group_e5 == group_e2;
  assign match_e6 = valid_e6 && group_e6 == group_e2;
  assign match_e7 = valid_e7 && group_e7 == group_e2;

  always_comb begin
    if (match_e3) begin
      forward_row = row_e3;
    end else if (match_e4) begin
      forward_row = row_e4;
    end else if (match_e5) begin
      forward_row = row_e5;
    end else if (match_e6) begin
      forward_row = row_e6;
    end else begin
      forward_row = row_e7;
    end
  end

  assign base_row = (match_e3 || match_e4 || match_e5 || match_e6 || match_e7) ? forward_row : macro_row;

  // the update at E5 reaches every younger row of its group
  assign update_e2 = update_e5 && group_e5 == group_e2;
  assign update_e3 = update_e5 && group_e5 == group_e3;
  assign update_e4 = update_e5 && group_e5 == group_e4;

  always_comb begin
    row_e3_next = base_row;
    row_e4_next = row_e3;
    row_e5_next = row_e4;
    row_e6_next = row_e5;
    for (int i = 0; i < 16; i++) begin
      if (update_select_e5[i]) begin
        if (update_e2) begin
          row_e3_next[COUNT_BITS*i +: COUNT_BITS] = new_count;
        end
        if (update_e3) begin
          row_e4_next[COUNT_BITS*i +: COUNT_BITS] = new_count;
        end
        if (update_e4) begin
          row_e5_next[COUNT_BITS*i +: COUNT_BITS] = new_count;
        end
        if (update_e5) begin
          row_e6_next[COUNT_BITS*i +: COUNT_BITS] = new_count;
        end
      end
    end
  end

  // least-loaded choice
  rpd_least_loaded u_least (
    .counts(row_e4),
    .winner(least_select),
    .index(least_index)
  );

  assign cread_data = row_e6;

  // one count write a cycle, slots in step with lookup
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(init_write && (write_low_e6 || write_high_e6)));
      assert (!(write_low_e6 && write_high_e6));
      assert (!(look_count_e4 && !header_e4));
      assert (!(update_e5 && !valid_e5));
      assert (!update_e5 || update_select_e5 == 16'(1) << update_index_e5);
    end
  end

endmodule
