package rpd_tb_pkg;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] AGE_TICK = 12'h008;
  localparam logic [11:0] AGE_LIMIT = 12'h00C;
  localparam logic [11:0] TIME = 12'h010;
  localparam logic [11:0] CMD = 12'h020;
  localparam logic [11:0] CMD_STATUS = 12'h024;
  localparam logic [11:0] STATISTICS = 12'h040;
  localparam logic [11:0] STAGE = 12'h080;

  // statistics, in address order
  localparam int HEADERS = 0;
  localparam int HITS = 1;
  localparam int ALLOCATIONS = 2;
  localparam int RELEASES = 3;
  localparam int UNPINNED = 4;
  localparam int ORPHANS = 5;
  localparam int AGED = 6;
  localparam int COMPLETIONS = 7;
  localparam int DISCARDED = 8;
  localparam int SATURATIONS = 9;
  localparam int STALLS = 10;
  localparam int STATISTIC_COUNT = 11;

  // responses, operations and decision status
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [1:0] TABLE_READ = 2'd0;
  localparam logic [1:0] COUNT_READ = 2'd1;
  localparam logic [1:0] MAP_READ = 2'd2;
  localparam logic [1:0] MAP_WRITE = 2'd3;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_NEW = 2'd1;
  localparam logic [1:0] STATUS_UNPINNED = 2'd2;
  localparam logic [1:0] STATUS_ORPHAN = 2'd3;

  // hash masks of the interface specification, section Table
  localparam logic [95:0] MASK [10] = '{
    96'h9585321a748d78f4722edf05,
    96'h5e1b2949936be3fbf332aafc,
    96'hbc07653b8473f0a9ab821d08,
    96'h9e1a0e6bcb975b32e0b8f904,
    96'ha2f1f00e6f8b49f63d72e2e5,
    96'h4f839995eb2c1e603489de5c,
    96'h7a01e2d22c9cdae082055b55,
    96'h567699f9427b24a37ef69a2a,
    96'he889eeef4bd4bd9e9115b365,
    96'h39ce3f8cebb1e14346b4b241
  };

  // run bookkeeping for every part of the bench
  int unsigned edge_count = 0;
  int errors = 0;
  int error_limit = 12;

  // release 1.4's rule for offers while disabled (+release=1.4), else release 1.3's
  bit release_14 = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count + 1, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [9:0] hash(input logic [95:0] key);
    logic [9:0] result;
    for (int j = 0; j < 10; j++)
      result[j] = ^(key & MASK[j]);
    return result;
  endfunction

  function automatic logic [127:0] header(input logic [95:0] key, input bit first, input bit last,
                                          input logic [5:0] group, input logic [3:0] tag,
                                          input logic [19:0] reserved);
    return {reserved, tag, group, last, first, key};
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_HIT: return "hit";
      STATUS_NEW: return "new";
      STATUS_UNPINNED: return "unpinned";
      default: return "orphan";
    endcase
  endfunction

  // xorshift generator, so that stimulus does not depend on the simulator's seeding
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [95:0] random_key();
    return {random32(), random32(), random32()};
  endfunction

endpackage
