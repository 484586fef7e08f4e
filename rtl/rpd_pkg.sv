package rpd_pkg;

  // table shape
  parameter int WAYS = 8;
  parameter int ENTRIES = 4096;
  parameter int SETS = ENTRIES / WAYS;
  parameter int SET_BITS = $clog2(SETS);
  parameter int BANKS = 16 / WAYS;
  parameter int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;
  parameter int WAY_BITS = $clog2(WAYS);
  parameter int BANK_DEPTH = 256;
  parameter int QUEUE_DEPTH = 16;

  // field widths
  parameter int KEY_BITS = 96;
  parameter int WORKER_BITS = 10;
  parameter int GROUP_BITS = 6;
  parameter int TAG_BITS = 4;
  parameter int TIME_BITS = 21;
  parameter int COUNT_BITS = 8;
  parameter int DEST_BITS = 16;
  parameter int WORD_BITS = 128;

  // header fields
  parameter int HDR_FIRST = 96;
  parameter int HDR_LAST = 97;
  parameter int HDR_GROUP_LSB = 98;
  parameter int HDR_TAG_LSB = 104;

  // entry fields
  parameter int ENTRY_WORKER_LSB = 96;
  parameter int ENTRY_VALID = 106;
  parameter int ENTRY_TIME_LSB = 107;

  // decision status
  parameter logic [1:0] STATUS_HIT = 2'd0;
  parameter logic [1:0] STATUS_NEW = 2'd1;
  parameter logic [1:0] STATUS_UNPINNED = 2'd2;
  parameter logic [1:0] STATUS_ORPHAN = 2'd3;

  // indirect operations
  parameter logic [1:0] OP_TABLE_READ = 2'd0;
  parameter logic [1:0] OP_COUNT_READ = 2'd1;
  parameter logic [1:0] OP_MAP_READ = 2'd2;
  parameter logic [1:0] OP_MAP_WRITE = 2'd3;

  // register map
  parameter logic [11:0] ADDR_CONTROL = 12'h000;
  parameter logic [11:0] ADDR_STATUS = 12'h004;
  parameter logic [11:0] ADDR_AGE_TICK = 12'h008;
  parameter logic [11:0] ADDR_AGE_LIMIT = 12'h00C;
  parameter logic [11:0] ADDR_TIME = 12'h010;
  parameter logic [11:0] ADDR_CMD = 12'h020;
  parameter logic [11:0] ADDR_CMD_STATUS = 12'h024;
  parameter logic [11:0] ADDR_STATS = 12'h040;
  parameter logic [11:0] ADDR_STAGE = 12'h080;
  parameter int STAT_COUNT = 11;

  // statistics order
  parameter int STAT_HEADERS = 0;
  parameter int STAT_HITS = 1;
  parameter int STAT_ALLOCATIONS = 2;
  parameter int STAT_RELEASES = 3;
  parameter int STAT_UNPINNED = 4;
  parameter int STAT_ORPHANS = 5;
  parameter int STAT_AGED = 6;
  parameter int STAT_COMPLETIONS = 7;
  parameter int STAT_DISCARDED = 8;
  parameter int STAT_SATURATIONS = 9;
  parameter int STAT_STALLS = 10;

  // initialization sweep
  parameter int INIT_CYCLES = 256;

  // hash masks, bit j of the hash is the parity of key & hash_mask(j)
  function automatic logic [KEY_BITS-1:0] hash_mask(input int bit_index);
    case (bit_index)
      0: hash_mask = 96'h9585321a748d78f4722edf05;
      1: hash_mask = 96'h5e1b2949936be3fbf332aafc;
      2: hash_mask = 96'hbc07653b8473f0a9ab821d08;
      3: hash_mask = 96'h9e1a0e6bcb975b32e0b8f904;
      4: hash_mask = 96'ha2f1f00e6f8b49f63d72e2e5;
      5: hash_mask = 96'h4f839995eb2c1e603489de5c;
      6: hash_mask = 96'h7a01e2d22c9cdae082055b55;
      7: hash_mask = 96'h567699f9427b24a37ef69a2a;
      8: hash_mask = 96'he889eeef4bd4bd9e9115b365;
      9: hash_mask = 96'h39ce3f8cebb1e14346b4b241;
      default: hash_mask = '0;
    endcase
  endfunction

  // Time arithmetic in log depth. Left to itself, synthesis builds these as ripple chains,
  // which miss the clock once the layout spreads them out.
  typedef logic [TIME_BITS-1:0] time_t;

  // carries of a + b + carry_in, from generate and propagate prefixes
  function automatic time_t prefix_carries(input time_t generate_bits, input time_t propagate_bits, input logic carry_in);
    time_t group_generate;
    time_t group_propagate;
    time_t carries;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < TIME_BITS; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | time_t'((1 << span) - 1));
    end
    carries = (group_generate << 1) | ((group_propagate << 1) & {TIME_BITS{carry_in}});
    carries[0] = carry_in;
    return carries;
  endfunction

  function automatic time_t time_increment(input time_t value);
    return value ^ prefix_carries('0, value, 1'b1);
  endfunction

  // value + 1 for the 32-bit statistics, with the carries from an AND prefix tree
  function automatic logic [31:0] count_increment(input logic [31:0] value);
    logic [31:0] all_ones;
    all_ones = value;
    for (int span = 1; span < 32; span = span * 2) begin
      all_ones = all_ones & ((all_ones << span) | 32'((64'd1 << span) - 1));
    end
    return value ^ {all_ones[30:0], 1'b1};
  endfunction

  // a > b is the carry out of a + ~b
  function automatic logic time_greater(input time_t a, input time_t b);
    time_t carries;
    carries = prefix_carries(a & ~b, a ^ ~b, 1'b0);
    return (a[TIME_BITS-1] & ~b[TIME_BITS-1]) | ((a[TIME_BITS-1] ^ ~b[TIME_BITS-1]) & carries[TIME_BITS-1]);
  endfunction

  // (now - then) mod 2**TIME_BITS > limit, with one carry-save step and one carry tree instead
  // of a subtraction followed by a compare. With M = 2**TIME_BITS and s = now + ~then + ~limit + 1,
  // the age exceeds the limit exactly when s >= 2M for now >= then, and when s >= M otherwise.
  function automatic logic time_older(input time_t now, input time_t then, input time_t limit);
    time_t sum_bits;
    time_t carry_bits;
    time_t shifted;
    time_t carries;
    logic  carry_top;
    logic  bit_top;
    logic  carry_out;
    sum_bits = now ^ then ^ limit;
    carry_bits = (now & ~then) | (now & ~limit) | (~then & ~limit);
    shifted = carry_bits << 1;
    carries = prefix_carries(sum_bits & shifted, sum_bits ^ shifted, 1'b1);
    carry_top = (sum_bits[TIME_BITS-1] & shifted[TIME_BITS-1]) | ((sum_bits[TIME_BITS-1] ^ shifted[TIME_BITS-1]) & carries[TIME_BITS-1]);
    bit_top = carry_bits[TIME_BITS-1] ^ carry_top;
    carry_out = carry_bits[TIME_BITS-1] & carry_top;
    return time_greater(then, now) ? (carry_out | bit_top) : carry_out;
  endfunction

endpackage
