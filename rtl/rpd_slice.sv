module rpd_slice
  import rpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WORD_BITS-1:0]   read_word,
  input  logic                   lookup_read_e2,
  input  logic                   bypass_hit_e2,
  input  logic [ENTRY_VALID:0]   bypass_word_e2,
  input  logic [KEY_BITS-1:0]    key_e2,
  input  logic                   aging_read,
  input  logic [TIME_BITS-1:0]   time_now,

  output logic                   hit_e3,
  output logic                   valid_e3,
  output logic [WORKER_BITS-1:0] worker_e3,
  output logic                   aging_valid,
  output logic [TIME_BITS-1:0]   aging_age
);

  logic [ENTRY_VALID:0] entry;
  logic                 key_equal;

  // a queued write to the set replaces the macro word
  assign entry = bypass_hit_e2 ? bypass_word_e2 : read_word[ENTRY_VALID:0];
  assign key_equal = entry[KEY_BITS-1:0] == key_e2;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_e3 <= 1'b0;
      valid_e3 <= 1'b0;
      aging_valid <= 1'b0;
    end else begin
      hit_e3 <= lookup_read_e2 && entry[ENTRY_VALID] && key_equal;
      valid_e3 <= lookup_read_e2 && entry[ENTRY_VALID];
      aging_valid <= aging_read && read_word[ENTRY_VALID];
    end
  end

  always_ff @(posedge clk) begin
    worker_e3 <= entry[ENTRY_WORKER_LSB +: WORKER_BITS];
  end

  // sweep read, taken without the queue, whose writes drop the invalidation instead
  always_ff @(posedge clk) begin
    if (aging_read) begin
      aging_age <= time_now - read_word[ENTRY_TIME_LSB +: TIME_BITS];
    end
  end

endmodule
