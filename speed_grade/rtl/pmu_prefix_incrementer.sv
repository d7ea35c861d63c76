// Incrementer with a Sklansky AND prefix, log2(WIDTH) levels deep
module pmu_prefix_incrementer #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] sum,
  output logic             all_ones
);

  localparam int LEVELS = $clog2(WIDTH);

  // After level L, bit I holds the AND of value[I] down to the start of its block of 2**L bits.
  // The levels are kept nets, because synthesis otherwise folds a tree that has slack by its
  // own estimate into a ripple chain, which is far too slow after placement.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = value;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** (level - 1);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if ((index / SPAN) % 2 == 1) begin : g_merge
        assign prefix[level][index] = prefix[level-1][index]
            & prefix[level-1][(index / SPAN) * SPAN - 1];
      end else begin : g_pass
        assign prefix[level][index] = prefix[level-1][index];
      end
    end
  end

  // sum bits
  assign sum[0] = ~value[0];

  for (genvar index = 1; index < WIDTH; index++) begin : g_sum
    assign sum[index] = value[index] ^ prefix[LEVELS][index-1];
  end

  assign all_ones = prefix[LEVELS][WIDTH-1];

endmodule
