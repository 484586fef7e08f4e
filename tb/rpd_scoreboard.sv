module rpd_scoreboard (
  input logic         sample_strobe,
  input logic         hdr_valid,
  input logic         hdr_ready,
  input logic [127:0] hdr_data,
  input logic         cpl_valid,
  input logic [15:0]  cpl_data,
  input logic         dec_valid,
  input logic [31:0]  dec_data,
  input logic         core_rst_n,
  input logic         cfg_phase,
  input logic         scan_mode,
  input logic         awvalid,
  input logic         awready,
  input logic [11:0]  awaddr,
  input logic         wvalid,
  input logic         wready,
  input logic [31:0]  wdata,
  input logic [3:0]   wstrb,
  input logic         bvalid,
  input logic [1:0]   bresp
);
  import rpd_tb_pkg::*;

  localparam int NEVER = 32'h3fffffff;

  // table shape, from STATUS
  int ways = 8;
  int sets = 512;

  // table model; a slot is set * ways + j, and j need not be the design's way
  logic [95:0] entry_key [4096];
  logic [9:0] entry_worker [4096];
  bit entry_valid [4096];
  int entry_edge [4096];

  logic [7:0] count [1024];

  // map rows, with a write that may or may not have taken effect yet
  logic [255:0] map_row [64];
  logic [255:0] map_next [64];
  bit map_known [64];
  bit map_pending [64];
  bit map_switched [64];

  // core domain
  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_OPEN} core_state_t;
  core_state_t core_state = CORE_UNKNOWN;
  int fall_edge = 0;
  int rise_edge = NEVER;
  int rise_before = NEVER;
  int reset_generation = 0;
  int seen_generation = 0;
  int generation = 0;
  bit open_late_reported = 0;
  bit enable = 0;
  int enable_edge = 0;
  bit enable_reported = 0;
  bit checking = 0;

  // aging, as programmed
  int age_tick = 0;
  int age_limit = 0;
  int aging_edge = 0;
  bit time_zero = 1;
  int aged_removed = 0;

  // count slots
  bit previous_first = 0;
  bit previous_counted = 0;
  logic [9:0] previous_worker = 0;

  typedef struct packed {
    logic [31:0] edge_number;
    logic [9:0] worker;
    logic [5:0] number;
  } completion_t;
  completion_t completions [$];

  typedef struct packed {
    logic [31:0] slot;
    logic [9:0] worker;
    logic [7:0] old_count;
  } update_t;
  update_t recent_updates [$];

  // expected decisions, in acceptance order
  typedef struct packed {
    logic [31:0] due;
    logic [31:0] generation;
    logic optional;
    logic two;
    logic [1:0] status_a;
    logic [1:0] status_b;
    logic [9:0] worker_a;
    logic [9:0] worker_b;
    logic [3:0] tag;
    logic last;
    logic [11:0] slot;
    logic [31:0] slot_edge;
    logic [67:0] destination_a;
    logic [67:0] destination_b;
  } expect_t;
  expect_t expected [$];

  // statistics model; discarded completions and stalls old_count the core opens are a range
  logic [31:0] statistic [STATISTIC_COUNT];
  int discarded_low = 0;
  int discarded_high = 0;
  int stalls_extra = 0;

  // CONTROL.enable, the control domain's reset and STATUS[2] after each edge, in rings indexed by
  // edge. The enable register changes at the edge before the write response shows on s_axi_bvalid,
  // and a refused offer at edge n is judged by the block being disabled after edge n - 2 (from
  // release 1.4), with enable at 0 or the control domain in reset.
  localparam int HISTORY = 4096;
  localparam logic [1:0] UNKNOWN = 2'd2;
  logic [1:0] enable_after [HISTORY];
  bit cfg_held_after [HISTORY];
  logic [1:0] offer_after [HISTORY];
  logic [1:0] offer_next = 0;
  int last_step = 0;

  // STALLS as modelled, its range and the refused offers counted so far, after each edge
  int stalls_after [HISTORY];
  int extra_after [HISTORY];
  int refused_after [HISTORY];

  // the write that the AXI slave holds, and the cfg reset as the core domain sees it
  bit write_address_taken = 0;
  bit write_data_taken = 0;
  logic [11:0] write_address = 0;
  logic [31:0] write_data = 0;
  logic [3:0] write_strobe = 0;
  int cfg_fall_edge = 0;
  int cfg_rise_edge = NEVER;
  bit cfg_alone = 0;
  int cfg_stop = NEVER;
  int enable_clear_edge = NEVER;
  bit ready_disabled_reported = 0;
  int enable_written_edge = NEVER;
  int refused_offers = 0;

  // figures for the bench
  int unsigned accepted_headers = 0;
  int unsigned decisions_seen = 0;
  int unsigned last_accept_edge = 0;
  int unsigned map_switch_seen = 0;
  int unsigned map_pending_seen = 0;
  typedef struct packed {
    logic [31:0] edge_number;
    logic [9:0] worker;
  } counted_t;
  counted_t counted_log [$];
  bit log_counted = 0;

  // count read window
  bit count_watch = 0;
  logic [5:0] count_watch_group = 0;
  logic [7:0] count_low [16];
  logic [7:0] count_high [16];

  // table read window: the pairs that were in the set at some time of it
  bit table_watch = 0;
  int table_watch_set = 0;
  logic [105:0] table_seen [$];
  typedef struct packed {
    logic [31:0] set;
    logic [95:0] key;
    logic [9:0] worker;
  } removal_t;
  removal_t recent_removals [$];

  initial begin
    for (int i = 0; i < 4096; i++) begin
      entry_key[i] = 0;
      entry_worker[i] = 0;
      entry_valid[i] = 0;
      entry_edge[i] = 0;
    end
    for (int i = 0; i < 1024; i++)
      count[i] = 0;
    for (int r = 0; r < 64; r++) begin
      map_row[r] = 0;
      map_next[r] = 0;
      map_known[r] = 0;
      map_pending[r] = 0;
      map_switched[r] = 0;
    end
    for (int s = 0; s < STATISTIC_COUNT; s++)
      statistic[s] = 0;
    for (int i = 0; i < 16; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      enable_after[i] = UNKNOWN;
      cfg_held_after[i] = 1;
      offer_after[i] = 0;
    end
  end

  // bench interface

  function automatic void set_ways(input int value);
    ways = value;
    sets = 4096 / value;
  endfunction

  function automatic int set_of(input logic [95:0] key);
    return int'(hash(key)) & (sets - 1);
  endfunction

  function automatic void core_reset_fall();
    fall_edge = edge_count;
    rise_before = rise_edge;
    rise_edge = NEVER;
    reset_generation++;
  endfunction

  function automatic void core_reset_rise();
    rise_edge = edge_count;
  endfunction

  function automatic void set_enable(input bit value);
    enable = value;
    enable_edge = edge_count;
    enable_reported = 0;
  endfunction

  // a cfg reset clears CONTROL.enable and turns aging off
  function automatic void cfg_reset_fall();
    set_enable(0);
    set_aging(0, 0);
    cfg_fall_edge = edge_count;
    cfg_rise_edge = NEVER;
    cfg_alone = core_rst_n && !scan_mode;
    cfg_stop = NEVER;
    enable_clear_edge = NEVER;
    if (!cfg_alone) begin
      write_address_taken = 0;
      write_data_taken = 0;
    end
  endfunction

  // With both resets, or in scan mode, the edge at which enable clears is not given, and it is
  // taken as unknown until 8 edges after the cfg pin rises.
  function automatic void cfg_reset_rise();
    cfg_rise_edge = edge_count;
    if (!cfg_alone)
      enable_clear_edge = cfg_rise_edge + 8;
  endfunction

  // With enable low after a core reset, hdr_ready cannot show when the core opened, so the bench
  // calls this once STATUS has read initialization done.
  function automatic void open_core();
    if (core_state == CORE_RESET)
      core_state = CORE_OPEN;
  endfunction

  function automatic void set_aging(input int tick, input int limit);
    age_tick = tick;
    age_limit = limit;
    aging_edge = edge_count;
    if (tick != 0)
      time_zero = 0;
  endfunction

  function automatic void map_set(input int row, input logic [255:0] data);
    map_row[row] = data;
    map_known[row] = 1;
    map_pending[row] = 0;
    map_switched[row] = 0;
  endfunction

  function automatic void map_write_begin(input int row, input logic [255:0] data);
    map_next[row] = data;
    map_pending[row] = 1;
    map_switched[row] = 0;
  endfunction

  function automatic void map_write_end(input int row);
    map_row[row] = map_next[row];
    map_known[row] = 1;
    map_pending[row] = 0;
    map_switched[row] = 0;
  endfunction

  function automatic bit map_busy();
    foreach (map_pending[r])
      if (map_pending[r])
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    return expected.size() == 0 && completions.size() == 0;
  endfunction

  function automatic int valid_in_set(input int set);
    int total;
    total = 0;
    for (int j = 0; j < ways; j++)
      total += entry_valid[set * ways + j];
    return total;
  endfunction

  function automatic int entries_valid();
    int total;
    total = 0;
    for (int i = 0; i < 4096; i++)
      total += entry_valid[i];
    return total;
  endfunction

  function automatic bit holds_key(input logic [95:0] key);
    int set;
    set = set_of(key);
    for (int j = 0; j < ways; j++)
      if (entry_valid[set * ways + j] && entry_key[set * ways + j] == key)
        return 1;
    return 0;
  endfunction

  function automatic logic [9:0] worker_of_key(input logic [95:0] key);
    int set;
    set = set_of(key);
    for (int j = 0; j < ways; j++)
      if (entry_valid[set * ways + j] && entry_key[set * ways + j] == key)
        return entry_worker[set * ways + j];
    return 0;
  endfunction

  // aging: an entry may be gone once its age can exceed the limit, and must be gone later
  function automatic bit may_be_aged(input int slot, input int now);
    if (age_limit == 0 || age_tick == 0)
      return 0;
    return (now - entry_edge[slot]) > (age_limit - 1) * age_tick - 64;
  endfunction

  function automatic bit must_be_aged(input int slot, input int now, input int bound);
    if (age_limit == 0 || age_tick == 0)
      return 0;
    return (now - entry_edge[slot]) > (age_limit + 2) * age_tick + 64 + bound &&
           (now - aging_edge) > bound;
  endfunction

  function automatic void retire_aged(input int now, input int bound);
    for (int i = 0; i < 4096; i++)
      if (entry_valid[i] && must_be_aged(i, now, bound)) begin
        entry_valid[i] = 0;
        aged_removed++;
      end
  endfunction

  function automatic logic [9:0] least_loaded(input logic [5:0] group);
    logic [9:0] best;
    best = {group, 4'd0};
    for (int i = 1; i < 16; i++)
      if (count[{group, 4'(i)}] < count[best])
        best = {group, 4'(i)};
    return best;
  endfunction

  function automatic void note_update(input int slot, input logic [9:0] worker, input logic [7:0] old_count);
    recent_updates.push_back({32'(slot), worker, old_count});
    while (recent_updates.size() > 12)
      void'(recent_updates.pop_front());
    if (count_watch && worker[9:4] == count_watch_group) begin
      if (count[worker] < count_low[worker[3:0]])
        count_low[worker[3:0]] = count[worker];
      if (count[worker] > count_high[worker[3:0]])
        count_high[worker[3:0]] = count[worker];
    end
  endfunction

  function automatic void increment(input int slot, input logic [9:0] worker);
    logic [7:0] old_count;
    old_count = count[worker];
    if (old_count == 8'hff)
      statistic[SATURATIONS]++;
    else
      count[worker] = old_count + 1;
    note_update(slot, worker, old_count);
  endfunction

  function automatic void decrement(input int slot, input logic [9:0] worker, input logic [5:0] number);
    logic [7:0] old_count;
    old_count = count[worker];
    if (8'(number) > old_count) begin
      statistic[SATURATIONS]++;
      count[worker] = 0;
    end else begin
      count[worker] = old_count - 8'(number);
    end
    note_update(slot, worker, old_count);
  endfunction

  function automatic void remove_entry(input int slot);
    entry_valid[slot] = 0;
    recent_removals.push_back({32'(slot / ways), entry_key[slot], entry_worker[slot]});
    while (recent_removals.size() > 32)
      void'(recent_removals.pop_front());
  endfunction

  function automatic void clear_core();
    for (int i = 0; i < 4096; i++)
      entry_valid[i] = 0;
    for (int i = 0; i < 1024; i++)
      count[i] = 0;
    completions.delete();
    recent_updates.delete();
    recent_removals.delete();
    previous_first = 0;
    previous_counted = 0;
    for (int s = 0; s < STATISTIC_COUNT; s++)
      statistic[s] = 0;
    discarded_low = 0;
    discarded_high = 0;
    stalls_extra = 0;
    aged_removed = 0;
    time_zero = (age_tick == 0);
  endfunction

  // core reset takes effect at the third edge after the pin falls
  function automatic void start_reset(input int now);
    expect_t kept [$];
    foreach (expected[i]) begin
      expect_t item;
      item = expected[i];
      if (item.due <= fall_edge + 2) begin
        kept.push_back(item);
      end else if (item.due == fall_edge + 3) begin
        item.optional = 1;
        kept.push_back(item);
      end
    end
    expected = kept;
    clear_core();
    generation++;
    core_state = CORE_RESET;
    open_late_reported = 0;
  endfunction

  // destination candidates of one outcome at acceptance: {check, two, row, old, new}
  function automatic logic [67:0] destination_of(input logic [9:0] worker);
    int row;
    logic [67:0] result;
    row = int'(worker[9:4]);
    result = 0;
    if (!map_known[row])
      return result;
    result[67] = 1;
    result[66] = map_pending[row];
    map_pending_seen += map_pending[row];
    result[37:32] = 6'(row);
    result[31:16] = map_row[row][16 * worker[3:0] +: 16];
    result[15:0] = map_pending[row] ? map_next[row][16 * worker[3:0] +: 16] : result[31:16];
    return result;
  endfunction

  function automatic bit destination_matches(input logic [67:0] candidate, input logic [15:0] destination,
                                             input bit record);
    int row;
    logic [15:0] old_value;
    logic [15:0] new_value;
    if (!candidate[67])
      return 1;
    row = int'(candidate[37:32]);
    old_value = candidate[31:16];
    new_value = candidate[15:0];
    if (!candidate[66])
      return destination == old_value;
    if (destination == new_value) begin
      if (record && new_value != old_value) begin
        map_switched[row] = 1;
        map_switch_seen++;
      end
      return 1;
    end
    return destination == old_value && !(map_switched[row] && new_value != old_value);
  endfunction

  function automatic void count_outcome(input expect_t item, input logic [1:0] status);
    if (item.generation != generation)
      return;
    case (status)
      STATUS_HIT: begin
        statistic[HITS]++;
        if (item.last)
          statistic[RELEASES]++;
      end
      STATUS_UNPINNED: statistic[UNPINNED]++;
      STATUS_ORPHAN: statistic[ORPHANS]++;
      default: ;
    endcase
  endfunction

  function automatic void check_decision(input int now);
    expect_t item;
    bit match_a;
    bit match_b;
    while (expected.size() > 0 && int'(expected[0].due) < now) begin
      fail("bench: a decision slot was passed over");
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && int'(expected[0].due) == now) begin
      item = expected.pop_front();
      if (!dec_valid) begin
        if (!item.optional)
          fail($sformatf("missing decision, expected %s worker %0d tag %0d", status_name(item.status_a),
                         item.worker_a, item.tag));
        return;
      end
      decisions_seen++;
      match_a = dec_data[31:30] == item.status_a && dec_data[9:0] == item.worker_a &&
                dec_data[29:26] == item.tag && destination_matches(item.destination_a, dec_data[25:10], 0);
      match_b = item.two && dec_data[31:30] == item.status_b && dec_data[9:0] == item.worker_b &&
                dec_data[29:26] == item.tag && destination_matches(item.destination_b, dec_data[25:10], 0);
      if (match_a) begin
        void'(destination_matches(item.destination_a, dec_data[25:10], 1));
        count_outcome(item, item.status_a);
      end else if (match_b) begin
        void'(destination_matches(item.destination_b, dec_data[25:10], 1));
        count_outcome(item, item.status_b);
        if (entry_valid[item.slot] && entry_edge[item.slot] == int'(item.slot_edge)) begin
          entry_valid[item.slot] = 0;
          aged_removed++;
        end
      end else begin
        fail($sformatf("decision %s worker %0d destination 0x%04h tag %0d, expected %s worker %0d tag %0d%s",
                       status_name(dec_data[31:30]), dec_data[9:0], dec_data[25:10], dec_data[29:26],
                       status_name(item.status_a), item.worker_a, item.tag,
                       item.two ? $sformatf(" or %s worker %0d", status_name(item.status_b), item.worker_b) : ""));
      end
    end else if (dec_valid && checking) begin
      fail($sformatf("dec_valid high with no header accepted 7 edges old_count (data 0x%08h)", dec_data));
    end
  endfunction

  function automatic void accept(input int now, input logic [9:0] choice);
    logic [95:0] key;
    bit first;
    bit last;
    logic [5:0] group;
    int set;
    int hit;
    int free;
    expect_t item;
    key = hdr_data[95:0];
    first = hdr_data[96];
    last = hdr_data[97];
    group = hdr_data[103:98];
    set = set_of(key);
    hit = -1;
    free = -1;
    for (int j = ways - 1; j >= 0; j--) begin
      int slot;
      slot = set * ways + j;
      if (entry_valid[slot] && entry_key[slot] == key)
        hit = slot;
      if (!entry_valid[slot])
        free = slot;
    end
    item = '0;
    item.due = now + 7;
    item.generation = generation;
    item.tag = hdr_data[107:104];
    item.last = last;
    previous_first = first;
    previous_counted = 0;
    previous_worker = choice;
    statistic[HEADERS]++;
    accepted_headers++;
    last_accept_edge = now;
    if (hit >= 0) begin
      item.status_a = STATUS_HIT;
      item.worker_a = entry_worker[hit];
      if (may_be_aged(hit, now)) begin
        if (first)
          fail("bench: a first packet met an entry that may have aged");
        item.two = 1;
        item.status_b = STATUS_ORPHAN;
        item.worker_b = {group, key[3:0]};
        item.slot = 12'(hit);
        item.slot_edge = entry_edge[hit];
      end
      if (last)
        remove_entry(hit);
    end else if (first) begin
      previous_counted = 1;
      item.worker_a = choice;
      item.status_a = STATUS_NEW;
      if (!last) begin
        if (free >= 0) begin
          entry_valid[free] = 1;
          entry_key[free] = key;
          entry_worker[free] = choice;
          entry_edge[free] = now;
          statistic[ALLOCATIONS]++;
          if (table_watch && set == table_watch_set)
            table_seen.push_back({choice, key});
        end else begin
          for (int j = 0; j < ways; j++)
            if (may_be_aged(set * ways + j, now))
              fail("bench: a full set held an entry that may have aged");
          item.status_a = STATUS_UNPINNED;
        end
      end
      if (log_counted)
        counted_log.push_back({32'(now), choice});
    end else begin
      item.status_a = STATUS_ORPHAN;
      item.worker_a = {group, key[3:0]};
    end
    item.destination_a = destination_of(item.worker_a);
    if (item.two)
      item.destination_b = destination_of(item.worker_b);
    expected.push_back(item);
  endfunction

  function automatic void step();
    int now;
    logic [9:0] choice;
    now = edge_count + 1;
    follow_enable(now);
    follow_offer(now);
    if (release_14 && hdr_ready && enable_decided(now) == 0 && !ready_disabled_reported) begin
      fail("hdr_ready high, though CONTROL.enable was 0 at the edge before");
      ready_disabled_reported = 1;
    end else if (enable_decided(now) != 0) begin
      ready_disabled_reported = 0;
    end

    if (reset_generation != seen_generation && now > fall_edge) begin
      seen_generation = reset_generation;
      start_reset(now);
    end
    if (!checking && core_state == CORE_RESET && now >= fall_edge + 4)
      checking = 1;

    check_decision(now);

    if (core_state == CORE_RESET) begin
      if (now >= fall_edge + 3 && now <= rise_edge + 3 && hdr_ready)
        fail("hdr_ready high while the core is in reset");
      if (now > rise_edge + 3 && hdr_ready) begin
        if (now <= rise_edge + 256)
          fail($sformatf("hdr_ready high %0d edges after core_rst_n rose, within the initialization",
                         now - rise_edge));
        core_state = CORE_OPEN;
      end else if (now > rise_edge + 320 && enable && now > enable_edge + 32 && !open_late_reported) begin
        fail("hdr_ready still low 320 edges after core_rst_n rose");
        open_late_reported = 1;
      end
    end

    // the statistics leave reset within six edges of the pin, and count stalls from then on
    if (core_state == CORE_RESET) begin
      if (now > rise_edge + 2 && cpl_valid)
        discarded_high++;
      if (now > rise_edge + 6 && cpl_valid)
        discarded_low++;
      if (now > rise_edge + 6 && hdr_valid)
        stall(now);
      else if (now > rise_edge + 2 && hdr_valid && !(release_14 && disabled_decided(now) == 1))
        stalls_extra++;
    end

    if (core_state == CORE_OPEN) begin
      if (!enable && now > enable_edge + 16 && hdr_ready && !enable_reported) begin
        fail("hdr_ready high while CONTROL.enable is 0");
        enable_reported = 1;
      end
      if (hdr_valid && !hdr_ready)
        stall(now);

      choice = least_loaded(hdr_data[103:98]);

      // slot of this edge
      if (previous_first) begin
        if (previous_counted)
          increment(now, previous_worker);
        previous_first = 0;
        previous_counted = 0;
      end else if (completions.size() > 0 && int'(completions[0].edge_number) <= now - 2) begin
        completion_t head;
        head = completions.pop_front();
        decrement(now, head.worker, head.number);
      end

      if (hdr_valid && hdr_ready)
        accept(now, choice);

      if (cpl_valid) begin
        completions.push_back({32'(now), cpl_data[9:0], cpl_data[15:10]});
        statistic[COMPLETIONS]++;
      end
    end

    stalls_after[now % HISTORY] = statistic[STALLS];
    extra_after[now % HISTORY] = stalls_extra;
    refused_after[now % HISTORY] = refused_offers;
  endfunction

  always @(posedge sample_strobe)
    step();

  // offers while disabled

  function automatic logic [1:0] enable_decided(input int now);
    return enable_after[(now - 2) % HISTORY];
  endfunction

  function automatic logic [1:0] disabled_decided(input int now);
    logic [1:0] value;
    value = enable_after[(now - 2) % HISTORY];
    if (cfg_held_after[(now - 2) % HISTORY] || value == 0)
      return 1;
    return value == 1 ? 2'd0 : UNKNOWN;
  endfunction

  // a refused offer out of reset, counted from release 1.4 only where the block was not disabled
  function automatic void stall(input int now);
    logic [1:0] disabled;
    disabled = disabled_decided(now);
    refused_offers++;
    if (!release_14 || disabled == 0)
      statistic[STALLS]++;
    else if (disabled == UNKNOWN)
      stalls_extra++;
  endfunction

  // CONTROL.enable after edge now - 1, from the write response that edge now shows, then after
  // edge now, from the resets
  function automatic void follow_enable(input int now);
    logic [1:0] value;
    bit slave_edge;
    value = enable_after[(now - 1) % HISTORY];
    if (bvalid && write_address_taken && write_data_taken) begin
      if (write_address == CONTROL && write_strobe[0] && bresp == 2'b00) begin
        value = {1'b0, write_data[0]};
        enable_after[(now - 1) % HISTORY] = value;
        enable_written_edge = now - 1;
      end
      write_address_taken = 0;
      write_data_taken = 0;
    end

    // A write held at edge r may still set enable at r, with its response masked, and enable
    // clears at edge r + 2.
    if (cfg_alone && cfg_stop == NEVER && now >= cfg_fall_edge + 2 && cfg_phase) begin
      cfg_stop = now;
      enable_clear_edge = now + 2;
      if (write_address_taken && write_data_taken && write_address == CONTROL && write_strobe[0] &&
          value != {1'b0, write_data[0]})
        value = UNKNOWN;
      write_address_taken = 0;
      write_data_taken = 0;
    end
    if (!cfg_alone && now > cfg_fall_edge + 1 && now < enable_clear_edge)
      value = UNKNOWN;
    if (now == enable_clear_edge)
      value = 0;
    enable_after[now % HISTORY] = value;

    // The control domain's reset asserts at edge r of a cfg reset alone, and within three edges of
    // the pin in a joint reset or in scan mode. Enable clears while it is still asserted, so its
    // release need not be exact and the block stays disabled throughout.
    if (cfg_alone)
      cfg_held_after[now % HISTORY] = cfg_stop != NEVER && now <= cfg_rise_edge + 3;
    else
      cfg_held_after[now % HISTORY] = now >= cfg_fall_edge + 3 && now < enable_clear_edge;

    // the slave takes addresses and data at its own edges only, and none while its domain is in reset
    slave_edge = cfg_phase || scan_mode;
    if (now > cfg_fall_edge && now <= cfg_rise_edge + 3 && (!cfg_alone || now >= cfg_stop))
      slave_edge = 0;
    if (slave_edge) begin
      if (awvalid && awready) begin
        write_address_taken = 1;
        write_address = awaddr;
      end
      if (wvalid && wready) begin
        write_data_taken = 1;
        write_data = wdata;
        write_strobe = wstrb;
      end
    end
  endfunction

  // STATUS[2] after edge now. A core reset clears it at the edges from the third after the pin
  // falls to the fourth after it rises. An offer refused at edge n with enable 0 when it was
  // decided sets it at edge n + 1, and the first edges out of reset may set it.
  function automatic void follow_offer(input int now);
    logic [1:0] value;
    int rise;
    value = offer_after[(now - 1) % HISTORY];
    if (now >= fall_edge + 3 && now <= rise_edge + 4)
      value = 0;
    else if (offer_next == 1)
      value = 1;
    else if (offer_next == UNKNOWN && value == 0)
      value = UNKNOWN;
    offer_after[now % HISTORY] = value;
    last_step = now;

    offer_next = 0;
    rise = now <= fall_edge + 1 ? rise_before : rise_edge;
    if (hdr_valid && !hdr_ready && rise != NEVER && now > rise + 2) begin
      if (now > rise + 6 && disabled_decided(now) == 1)
        offer_next = 1;
      else if (disabled_decided(now) != 0)
        offer_next = UNKNOWN;
    end
  endfunction

  // STATUS[2] as a read shows it that the slave loaded at edge sampled: 0, 1 or UNKNOWN. The control
  // registers load on the divided clock, which rises after the core registers have taken that edge,
  // so a read shows the core's values after the edge at which it is loaded.
  function automatic logic [1:0] status_offer(input int sampled);
    if (!release_14)
      return 0;
    if (sampled > last_step || sampled <= last_step - HISTORY + 8)
      return UNKNOWN;
    return offer_after[sampled % HISTORY];
  endfunction

  // STALLS as modelled after an edge, its range and the refused offers up to it
  function automatic int stalls_at(input int edge_number);
    return stalls_after[edge_number % HISTORY];
  endfunction

  function automatic int extra_at(input int edge_number);
    return extra_after[edge_number % HISTORY];
  endfunction

  function automatic int refused_at(input int edge_number);
    return refused_after[edge_number % HISTORY];
  endfunction

  // the first edge after which STATUS[2] is 1 without a break up to edge sampled, for messages
  function automatic int offer_first(input int sampled);
    int first;
    first = NEVER;
    for (int k = sampled; k > sampled - HISTORY + 8 && k > 0 && offer_after[k % HISTORY] == 1; k--)
      first = k;
    return first;
  endfunction

  // indirect read windows

  function automatic void count_watch_begin(input logic [5:0] group);
    count_watch = 1;
    count_watch_group = group;
    for (int i = 0; i < 16; i++) begin
      count_low[i] = count[{group, 4'(i)}];
      count_high[i] = count[{group, 4'(i)}];
    end
    foreach (recent_updates[u])
      if (recent_updates[u].worker[9:4] == group) begin
        if (recent_updates[u].old_count < count_low[recent_updates[u].worker[3:0]])
          count_low[recent_updates[u].worker[3:0]] = recent_updates[u].old_count;
        if (recent_updates[u].old_count > count_high[recent_updates[u].worker[3:0]])
          count_high[recent_updates[u].worker[3:0]] = recent_updates[u].old_count;
      end
  endfunction

  function automatic void count_watch_check(input logic [255:0] stage, input bit exact);
    count_watch = 0;
    if (stage[255:128] != 0)
      fail($sformatf("count read of group %0d: STAGE[255:128] not 0", count_watch_group));
    for (int i = 0; i < 16; i++) begin
      logic [7:0] value;
      value = stage[8 * i +: 8];
      if (exact && value != count[{count_watch_group, 4'(i)}])
        fail($sformatf("count of worker %0d read %0d, expected %0d", {count_watch_group, 4'(i)}, value,
                       count[{count_watch_group, 4'(i)}]));
      if (!exact && (value < count_low[i] || value > count_high[i]))
        fail($sformatf("count of worker %0d read %0d, outside %0d to %0d during the read",
                       {count_watch_group, 4'(i)}, value, count_low[i], count_high[i]));
    end
  endfunction

  function automatic void table_watch_begin(input int set);
    table_watch = 1;
    table_watch_set = set;
    table_seen.delete();
    for (int j = 0; j < ways; j++)
      if (entry_valid[set * ways + j])
        table_seen.push_back({entry_worker[set * ways + j], entry_key[set * ways + j]});
    foreach (recent_removals[r])
      if (recent_removals[r].set == set)
        table_seen.push_back({recent_removals[r].worker, recent_removals[r].key});
  endfunction

  function automatic void table_watch_check(input int index, input logic [127:0] entry);
    bit found;
    if (entry[106]) begin
      if (set_of(entry[95:0]) != index % sets)
        fail($sformatf("table entry %0d holds a key of set %0d", index, set_of(entry[95:0])));
      found = 0;
      foreach (table_seen[i])
        if (table_seen[i] == entry[105:0])
          found = 1;
      if (!found)
        fail($sformatf("table entry %0d holds key %h worker %0d, never in set %0d during the read", index,
                       entry[95:0], entry[105:96], index % sets));
    end
  endfunction

  function automatic void table_watch_end();
    table_watch = 0;
  endfunction

  // exact comparison of one set, read while no header is in flight
  function automatic void check_set(input int set, input logic [127:0] entry [8], input int time_now);
    bit used [8];
    for (int j = 0; j < 8; j++)
      used[j] = 0;
    for (int w = 0; w < ways; w++) begin
      if (entry[w][106]) begin
        bit found;
        found = 0;
        if (set_of(entry[w][95:0]) != set)
          fail($sformatf("table entry %0d holds a key of set %0d", w * sets + set, set_of(entry[w][95:0])));
        if (time_zero && entry[w][127:107] != 0)
          fail($sformatf("table entry %0d has allocation time %0d while TIME has stayed 0", w * sets + set,
                         entry[w][127:107]));
        if (!time_zero && int'(entry[w][127:107]) > time_now)
          fail($sformatf("table entry %0d has allocation time %0d, ahead of TIME %0d", w * sets + set,
                         entry[w][127:107], time_now));
        for (int j = 0; j < ways; j++)
          if (!found && !used[j] && entry_valid[set * ways + j] && entry_key[set * ways + j] == entry[w][95:0]) begin
            found = 1;
            used[j] = 1;
            if (entry_worker[set * ways + j] != entry[w][105:96])
              fail($sformatf("table entry %0d holds worker %0d, expected %0d", w * sets + set,
                             entry[w][105:96], entry_worker[set * ways + j]));
          end
        if (!found)
          fail($sformatf("table entry %0d holds key %h, which the set does not hold", w * sets + set,
                         entry[w][95:0]));
      end
    end
    for (int j = 0; j < ways; j++)
      if (entry_valid[set * ways + j] && !used[j]) begin
        if (may_be_aged(set * ways + j, edge_count)) begin
          entry_valid[set * ways + j] = 0;
          aged_removed++;
        end else begin
          fail($sformatf("set %0d lacks key %h", set, entry_key[set * ways + j]));
        end
      end
  endfunction

  // statistics comparison, read while idle
  function automatic void check_statistics(input logic [31:0] value [STATISTIC_COUNT], input bit aged_free,
                                           input int stalls_slack = 0);
    string names [STATISTIC_COUNT] = '{"HEADERS", "HITS", "ALLOCATIONS", "RELEASES", "UNPINNED", "ORPHANS",
                                       "AGED", "COMPLETIONS", "DISCARDED", "SATURATIONS", "STALLS"};
    for (int s = 0; s < STATISTIC_COUNT; s++) begin
      if (s == DISCARDED) begin
        if (int'(value[s]) < discarded_low || int'(value[s]) > discarded_high)
          fail($sformatf("DISCARDED is %0d, expected %0d to %0d", value[s], discarded_low, discarded_high));
      end else if (s == STALLS) begin
        if (value[s] < statistic[s] - stalls_slack || value[s] > statistic[s] + stalls_extra)
          fail($sformatf("STALLS is %0d, expected %0d to %0d", value[s], statistic[s] - stalls_slack,
                         statistic[s] + stalls_extra));
      end else if (s == AGED) begin
        if (!aged_free && value[s] != statistic[s])
          fail($sformatf("AGED is %0d, expected %0d", value[s], statistic[s]));
      end else if (value[s] != statistic[s]) begin
        fail($sformatf("%s is %0d, expected %0d", names[s], value[s], statistic[s]));
      end
    end
  endfunction

endmodule
