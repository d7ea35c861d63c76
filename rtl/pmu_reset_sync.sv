// Reset synchronizer with asynchronous assertion, followed by a delay line
module pmu_reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic synchronized_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The delay line has no reset, so an assertion takes DELAY edges to reach the output.
  if (DELAY > 0) begin : g_delay
    logic [DELAY-1:0] delay_line;

    always_ff @(posedge clk) begin
      delay_line[0] <= stage2;
      for (int i = 1; i < DELAY; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end

    assign synchronized_n = delay_line[DELAY-1];
  end else begin : g_direct
    assign synchronized_n = stage2;
  end

  assign reset_out_n = test_mode ? reset_n : synchronized_n;

endmodule
