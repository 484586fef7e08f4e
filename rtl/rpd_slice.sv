module rpd_slice
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WORD_BITS-1:0]   read_word,
  input  logic                   lookup_read_e2,
  input  logic                   bypass_hit_e2,
  input  logic                   bypass_valid,
  input  logic [1:0]             bypass_equal,
  input  logic [WORKER_BITS-1:0] bypass_worker,
  input  logic [KEY_BITS-1:0]    key_e2,
  input  logic                   aging_read,

  output logic                   hit_e3,
  output logic                   valid_e3,
  output logic [WORKER_BITS-1:0] worker_e3,
  output logic                   aging_valid,
  output logic [TIME_BITS-1:0]   aging_time
);

  logic [1:0] read_equal;
  logic [1:0] entry_equal;
  logic [1:0] equal_e3;

  // A queued write to the set replaces the macro word. Its key compare is made once in the
  // way, so the bypass choice is taken after both compares instead of ahead of the macro's.
  // Each half of the key is registered on its own and the halves meet after the register.
  assign read_equal[0] = read_word[KEY_BITS/2-1:0] == key_e2[KEY_BITS/2-1:0];
  assign read_equal[1] = read_word[KEY_BITS-1:KEY_BITS/2] == key_e2[KEY_BITS-1:KEY_BITS/2];
  assign entry_equal = bypass_hit_e2 ? bypass_equal : read_equal;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e3 <= 1'b0;
      aging_valid <= 1'b0;
    end else begin
      valid_e3 <= lookup_read_e2 && (bypass_hit_e2 ? bypass_valid : read_word[ENTRY_VALID]);
      aging_valid <= aging_read && read_word[ENTRY_VALID];
    end
  end

  always_ff @(posedge clk) begin
    equal_e3 <= entry_equal;
    worker_e3 <= bypass_hit_e2 ? bypass_worker : read_word[ENTRY_WORKER_LSB +: WORKER_BITS];
  end

  assign hit_e3 = valid_e3 && &equal_e3;

  // sweep read, taken without the queue, whose writes drop the invalidation instead; the way
  // works out the age in the next cycle
  always_ff @(posedge clk) begin
    if (aging_read) begin
      aging_time <= read_word[ENTRY_TIME_LSB +: TIME_BITS];
    end
  end

endmodule
