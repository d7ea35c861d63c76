// Scan shift of the gate netlist: both clocks at 10 ns, scan_en and test_mode high
`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ev_valid;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire  [31:0] ev_data;
  wire  [63:0] cfg_out_data;

  frangipani_pmu dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .rec0_valid   (1'b0),
    .rec0_data    (40'd0),
    .rec1_valid   (1'b0),
    .rec1_data    (40'd0),
    .rec2_valid   (1'b0),
    .rec2_data    (40'd0),
    .rec3_valid   (1'b0),
    .rec3_data    (40'd0),
    .rec4_valid   (1'b0),
    .rec4_data    (40'd0),
    .rec5_valid   (1'b0),
    .rec5_data    (40'd0),
    .rec6_valid   (1'b0),
    .rec6_data    (40'd0),
    .rec7_valid   (1'b0),
    .rec7_data    (40'd0),
    .cfg_in_valid (1'b0),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (64'd0),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b0),
    .cfg_out_data (cfg_out_data),
    .ev_valid     (ev_valid),
    .ev_ready     (1'b0),
    .ev_data      (ev_data),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // Shift
  // Each chain gets its own LFSR sequence, so that the analysis can tell a chain's length
  // and whether its output carries another chain's data.
  int unsigned cycles;
  logic [31:0] lfsr [16];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 32'h9e3779b9 * (chain + 1);
    end
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule

// SRAM enables
// Counts the SRAM's clock edges in shift and those at which its chip enable was not low.
module scan_shift_sram_probe (
  input logic clk,
  input logic ce_in
);

  int unsigned edges = 0;
  int unsigned enabled = 0;

  always @(posedge clk) begin
    edges++;
    if (ce_in !== 1'b0) begin
      enabled++;
    end
  end

  final begin
    $display("SRAM %m %0d %0d", edges, enabled);
  end

endmodule

bind fakeram_256x64 scan_shift_sram_probe probe (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 scan_shift_sram_probe probe (.clk(clk), .ce_in(ce_in));
