module rpd_least_loaded
  import rpd_pkg::*;
(
  input  logic [16*COUNT_BITS-1:0] counts,
  output logic [15:0]              winner,
  output logic [3:0]               index
);

  logic [COUNT_BITS-1:0] count [16];
  logic [15:0]           not_above [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count[i] = counts[COUNT_BITS*i +: COUNT_BITS];
    end
  end

  // pairwise compares, so the choice is one wide AND after them rather than a four-level tree
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        not_above[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        not_above[i][j] = count[i] <= count[j];
        not_above[j][i] = !(count[i] <= count[j]);
      end
    end
  end

  // lowest index wins ties, so exactly one winner
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      winner[i] = &not_above[i];
    end
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (winner[i]) begin
        index = index | 4'(i);
      end
    end
  end

endmodule
