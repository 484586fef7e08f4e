module rpd_hash
  import rpd_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                head_valid_e0,
  input  logic [KEY_BITS-1:0] head_key_e0,
  output logic                valid_e1,
  output logic [SET_BITS-1:0] set_e1,
  output logic [WAYS-1:0]     way_valid_e1,
  output logic [SET_BITS-1:0] way_set_e1 [WAYS],
  output logic [SET_BITS-1:0] queue_set_e1 [WAYS],
  output logic [BANKS-1:0]    way_bank_e1 [WAYS]
);

  logic [SET_BITS-1:0] set_index;
  logic [BANKS-1:0]    bank_index;

  // parity of the key under each mask
  always_comb begin
    for (int j = 0; j < SET_BITS; j++) begin
      set_index[j] = ^(head_key_e0 & hash_mask(j));
    end
  end

  always_comb begin
    bank_index = '0;
    bank_index[set_index[BANK_BITS-1:0]] = head_valid_e0;
  end

  // the bank a lookup takes, decoded ahead so each way's bank arbitration starts from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e1 <= 1'b0;
      way_valid_e1 <= '0;
      for (int w = 0; w < WAYS; w++) begin
        way_bank_e1[w] <= '0;
      end
    end else begin
      valid_e1 <= head_valid_e0;
      way_valid_e1 <= {WAYS{head_valid_e0}};
      for (int w = 0; w < WAYS; w++) begin
        way_bank_e1[w] <= bank_index;
      end
    end
  end

  // one copy for the pipeline, and two beside each way: for the bank address and for the
  // match against the write queue
  always_ff @(posedge clk) begin
    set_e1 <= set_index;
    for (int w = 0; w < WAYS; w++) begin
      way_set_e1[w] <= set_index;
      queue_set_e1[w] <= set_index;
    end
  end

endmodule
