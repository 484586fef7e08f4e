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

  // hash masks, bit j of the hash is the parity of key & HASH_MASK[j]
  parameter logic [KEY_BITS-1:0] HASH_MASK [10] = '{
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

endpackage
