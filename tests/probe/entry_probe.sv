// Coalescing entry states reached in a run, printed per bank and entry when the simulation ends.
// It is bound into every bank beside the testbench and reads only the bank's own signals.
module entry_probe #(
  parameter int BANK_ID = 0,
  parameter int ENTRIES = 6,
  parameter int SUM_WIDTH = 16,
  parameter int ENDS_WIDTH = 4
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [ENTRIES-1:0]    entry_valid,
  input logic [ENTRIES-1:0]    hit,
  input logic                  merge_overflow,
  input logic [SUM_WIDTH:0]    merged_sum,
  input logic [ENDS_WIDTH:0]   merged_ends
);

  int merges [ENTRIES];
  int max_ends [ENTRIES];
  int max_sum [ENTRIES];
  int sum_closes [ENTRIES];
  int end_closes [ENTRIES];
  int all_valid_cycles;

  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      merges[i] = 0;
      max_ends[i] = 0;
      max_sum[i] = 0;
      sum_closes[i] = 0;
      end_closes[i] = 0;
    end
    all_valid_cycles = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (&entry_valid === 1'b1) all_valid_cycles++;
      for (int i = 0; i < ENTRIES; i++) begin
        if (hit[i] === 1'b1 && merge_overflow === 1'b0) begin
          merges[i]++;
          if (int'(merged_ends[ENDS_WIDTH-1:0]) > max_ends[i]) max_ends[i] = int'(merged_ends[ENDS_WIDTH-1:0]);
          if (int'(merged_sum[SUM_WIDTH-1:0]) > max_sum[i]) max_sum[i] = int'(merged_sum[SUM_WIDTH-1:0]);
        end
        if (hit[i] === 1'b1 && merge_overflow === 1'b1) begin
          if (merged_sum[SUM_WIDTH] === 1'b1) sum_closes[i]++;
          else end_closes[i]++;
        end
      end
    end
  end

  final begin
    for (int i = 0; i < ENTRIES; i++)
      $display("probe bank %0d entry %0d: merges %0d, max merged ends %0d, max merged sum %0d, sum closes %0d, end closes %0d",
               BANK_ID, i, merges[i], max_ends[i], max_sum[i], sum_closes[i], end_closes[i]);
    $display("probe bank %0d: all %0d entries valid in %0d cycles", BANK_ID, ENTRIES, all_valid_cycles);
  end

endmodule

bind pmu_bank entry_probe #(.BANK_ID(BANK_ID), .ENTRIES(ENTRIES)) u_entry_probe (
  .clk(clk), .rst_n(rst_n), .entry_valid(entry_valid), .hit(hit), .merge_overflow(merge_overflow),
  .merged_sum(merged_sum), .merged_ends(merged_ends)
);
