module rpd_select
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   valid_e2,
  input  logic                   first_e2,
  input  logic                   last_e2,
  input  logic [4:1]             same_set_e2,
  input  logic [4:1]             same_key_e2,
  input  logic                   aging_same_set,

  input  logic                   write_valid_e5,
  input  logic [WAYS-1:0]        write_way_e5,
  input  logic                   write_alloc_e5,
  input  logic [WORKER_BITS-1:0] load_worker_e5,
  input  logic                   write_valid_e6,
  input  logic [WAYS-1:0]        write_way_e6,
  input  logic                   write_alloc_e6,
  input  logic [WORKER_BITS-1:0] worker_e6,

  input  logic [WAYS-1:0]        aging_go,
  input  logic [WAYS-1:0]        aging_push,
  input  logic [WAYS-1:0]        aging_pushed,

  input  logic [WAYS-1:0]        read_hit,
  input  logic [WAYS-1:0]        read_valid,
  input  logic [WORKER_BITS-1:0] read_worker [WAYS],

  output logic                   look_valid_e4,
  output logic [1:0]             look_status_e4,
  output logic [WORKER_BITS-1:0] look_worker_e4,
  output logic                   look_inflight_e4,
  output logic                   look_count_e4,
  output logic                   write_valid_e4,
  output logic [WAYS-1:0]        write_way_e4,
  output logic                   write_alloc_e4
);

  logic [WAYS-1:0]        second_way;
  logic [WAYS-1:0]        third_way;
  logic [WAYS-1:0]        fourth_way;
  logic [WAYS-1:0]        swept_now;
  logic [WAYS-1:0]        swept_before;
  logic [WAYS-1:0]        override_next;
  logic [WAYS-1:0]        override_valid_next;
  logic [WAYS-1:0]        override_hit_next;
  logic [WORKER_BITS-1:0] override_worker_next;

  logic                   valid_e3;
  logic                   first_e3;
  logic                   last_e3;
  logic                   near_set_e3;
  logic                   near_key_e3;
  logic                   aging_set_e3;
  logic [WAYS-1:0]        override_e3;
  logic [WAYS-1:0]        override_valid_e3;
  logic [WAYS-1:0]        override_hit_e3;
  logic [WAYS-1:0]        override_recent_e3;
  logic [WORKER_BITS-1:0] override_worker_e3;

  logic [WAYS-1:0]        near_way;
  logic [WAYS-1:0]        aged_way;
  logic [WAYS-1:0]        valid_way;
  logic [WAYS-1:0]        hit_way;
  logic [WORKER_BITS-1:0] worker_way [WAYS];
  logic [WAYS-1:0]        free_way;
  logic [WAYS-1:0]        ahead [WAYS];
  logic [WAYS-1:0]        allocation_way;
  logic [WAY_BITS-1:0]    pointer;
  logic [WORKER_BITS-1:0] hit_worker;
  logic                   hit;
  logic                   inflight;
  logic                   any_free;
  logic                   allocate;
  logic                   release_entry;
  logic [1:0]             status;

  // e3: writes of the headers two to four ahead and of the sweep, youngest first
  assign second_way = (write_valid_e4 && same_set_e2[2]) ? write_way_e4 : '0;
  assign third_way = (write_valid_e5 && same_set_e2[3]) ? write_way_e5 : '0;
  assign fourth_way = (write_valid_e6 && same_set_e2[4]) ? write_way_e6 : '0;
  assign swept_now = aging_same_set ? aging_push : '0;
  assign swept_before = aging_same_set ? aging_pushed : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      override_next[w] = second_way[w] || third_way[w] || swept_now[w] || fourth_way[w] || swept_before[w];
      if (second_way[w]) begin
        override_valid_next[w] = write_alloc_e4;
        override_hit_next[w] = write_alloc_e4 && same_key_e2[2];
      end else if (third_way[w]) begin
        override_valid_next[w] = write_alloc_e5;
        override_hit_next[w] = write_alloc_e5 && same_key_e2[3];
      end else if (fourth_way[w]) begin
        override_valid_next[w] = write_alloc_e6;
        override_hit_next[w] = write_alloc_e6 && same_key_e2[4];
      end else begin
        override_valid_next[w] = 1'b0;
        override_hit_next[w] = 1'b0;
      end
    end
  end

  // hit worker of the headers three and four ahead, since the one two ahead has its worker only at e5
  assign override_worker_next = (write_valid_e5 && write_alloc_e5 && same_key_e2[3]) ? load_worker_e5 : worker_e6;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk) begin
    first_e3 <= first_e2;
    last_e3 <= last_e2;
    near_set_e3 <= same_set_e2[1];
    near_key_e3 <= same_key_e2[1];
    aging_set_e3 <= aging_same_set;
    override_e3 <= override_next;
    override_valid_e3 <= override_valid_next;
    override_hit_e3 <= override_hit_next;
    override_recent_e3 <= second_way & {WAYS{write_alloc_e4 && same_key_e2[2]}};
    override_worker_e3 <= override_worker_next;
  end

  // e4: the decision of the header one ahead, then the sweep, then the e3 result
  assign near_way = (write_valid_e4 && near_set_e3) ? write_way_e4 : '0;
  assign aged_way = aging_set_e3 ? aging_go : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (near_way[w]) begin
        valid_way[w] = write_alloc_e4;
        hit_way[w] = write_alloc_e4 && near_key_e3;
      end else if (aged_way[w]) begin
        valid_way[w] = 1'b0;
        hit_way[w] = 1'b0;
      end else if (override_e3[w]) begin
        valid_way[w] = override_valid_e3[w];
        hit_way[w] = override_hit_e3[w];
      end else begin
        valid_way[w] = read_valid[w];
        hit_way[w] = read_hit[w];
      end
      if (!override_e3[w]) begin
        worker_way[w] = read_worker[w];
      end else if (override_recent_e3[w]) begin
        worker_way[w] = load_worker_e5;
      end else begin
        worker_way[w] = override_worker_e3;
      end
    end
  end

  always_comb begin
    hit_worker = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_worker = hit_worker | (hit_way[w] ? worker_way[w] : '0);
    end
  end

  assign hit = |hit_way;
  assign inflight = write_valid_e4 && write_alloc_e4 && near_key_e3;

  // first free way at or after the pointer, with the ways ahead of each taken from the pointer alone
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < WAYS; v++) begin
        ahead[w][v] = (v - int'(pointer) + WAYS) % WAYS < (w - int'(pointer) + WAYS) % WAYS;
      end
    end
  end

  assign free_way = ~valid_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      allocation_way[w] = free_way[w] && (free_way & ahead[w]) == '0;
    end
  end

  assign any_free = |free_way;

  // decision
  assign allocate = valid_e3 && !hit && first_e3 && !last_e3 && any_free;
  assign release_entry = valid_e3 && hit && last_e3;

  always_comb begin
    if (hit) begin
      status = STATUS_HIT;
    end else if (!first_e3) begin
      status = STATUS_ORPHAN;
    end else if (last_e3 || any_free) begin
      status = STATUS_NEW;
    end else begin
      status = STATUS_UNPINNED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid_e4 <= 1'b0;
      look_status_e4 <= STATUS_HIT;
      look_inflight_e4 <= 1'b0;
      look_count_e4 <= 1'b0;
      write_valid_e4 <= 1'b0;
      write_alloc_e4 <= 1'b0;
      write_way_e4 <= '0;
      pointer <= '0;
    end else begin
      look_valid_e4 <= valid_e3;
      look_status_e4 <= status;
      look_inflight_e4 <= valid_e3 && inflight;
      look_count_e4 <= valid_e3 && first_e3 && !hit;
      write_valid_e4 <= allocate || release_entry;
      write_alloc_e4 <= allocate;
      write_way_e4 <= hit_way | (hit ? '0 : allocation_way);
      if (allocate) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    look_worker_e4 <= hit_worker;
  end

endmodule
