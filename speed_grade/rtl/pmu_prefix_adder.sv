// Kogge-Stone adder with carry in and carry out
module pmu_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The carry in takes position 0 as a generate term, so every carry is a prefix of the
  // extended vector and an increment (b = 0) needs no extra stage.
  localparam int SPAN = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [SPAN-1:0] group_generate [LEVELS+1];
  logic [SPAN-1:0] group_propagate [LEVELS+1];

  assign group_generate[0] = {a & b, carry_in};
  assign group_propagate[0] = {a ^ b, 1'b0};

  // prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar position = 0; position < SPAN; position++) begin : g_position
      if (position >= DISTANCE) begin : g_merge
        assign group_generate[level+1][position] = group_generate[level][position]
            | (group_propagate[level][position] & group_generate[level][position-DISTANCE]);
        assign group_propagate[level+1][position] = group_propagate[level][position]
            & group_propagate[level][position-DISTANCE];
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // sum and carry out
  assign sum = group_propagate[0][SPAN-1:1] ^ group_generate[LEVELS][SPAN-2:0];
  assign carry_out = group_generate[LEVELS][SPAN-1];

endmodule
