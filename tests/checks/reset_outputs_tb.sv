// Control outputs of the RTL after reset, in four states from X
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int RESET_CFG_CYCLES = 20;
  localparam int SWEEP_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam logic [63:0] STATUS_READ_FLAGS = {4'd6, 4'd5, 44'd0, 12'd18};

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [7:0]  rec_valid = '0;
  logic [39:0] rec_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic [63:0] cfg_in_data = '0;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire  [63:0] cfg_out_data;
  wire         ev_valid;
  wire  [31:0] ev_data;
  wire  [15:0] scan_out;

  frangipani_pmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .rec0_valid   (rec_valid[0]),
    .rec0_data    (rec_data),
    .rec1_valid   (rec_valid[1]),
    .rec1_data    (rec_data),
    .rec2_valid   (rec_valid[2]),
    .rec2_data    (rec_data),
    .rec3_valid   (rec_valid[3]),
    .rec3_data    (rec_data),
    .rec4_valid   (rec_valid[4]),
    .rec4_data    (rec_data),
    .rec5_valid   (rec_valid[5]),
    .rec5_data    (rec_data),
    .rec6_valid   (rec_valid[6]),
    .rec6_data    (rec_data),
    .rec7_valid   (rec_valid[7]),
    .rec7_data    (rec_data),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .cfg_out_data (cfg_out_data),
    .ev_valid     (ev_valid),
    .ev_ready     (1'b0),
    .ev_data      (ev_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  // cfg_clk is offset by an odd picosecond count, so the two clocks never share a timestep.
  always #0.588 clk = ~clk;

  initial begin
    #0.613;
    forever #1.25 cfg_clk = ~cfg_clk;
  end

  // Unknown outputs
  // ev_ready stays low, so an unknown ev_valid cannot clear itself through a transfer.
  bit          checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  int unsigned responses = 0;
  string       first_unknown = "none";

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ev_valid)) begin
        unknown++;
        if (first_unknown == "none") first_unknown = $sformatf("ev_valid at %0t", $time);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      samples += 2;
      if ($isunknown(cfg_in_ready)) begin
        unknown++;
        if (first_unknown == "none") first_unknown = $sformatf("cfg_in_ready at %0t", $time);
      end
      if ($isunknown(cfg_out_valid)) begin
        unknown++;
        if (first_unknown == "none") first_unknown = $sformatf("cfg_out_valid at %0t", $time);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_out_valid === 1'b1) responses++;
  end

  // Reset, sweep, one request and a burst of records
  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    checking = 1'b1;

    repeat (SWEEP_CYCLES) @(posedge clk);
    @(posedge cfg_clk);
    #0.1;
    cfg_in_valid = 1'b1;
    cfg_in_data = STATUS_READ_FLAGS;
    for (int attempt = 0; attempt < 100; attempt++) begin
      @(posedge cfg_clk);
      if (cfg_in_ready === 1'b1) break;
    end
    #0.1 cfg_in_valid = 1'b0;

    @(posedge clk);
    #0.1;
    rec_valid = '1;
    rec_data = {16'd100, 1'b1, 11'd7, 4'd2, 4'd3, 4'd5};
    @(posedge clk);
    #0.1 rec_valid = '0;

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("RESET_OUTPUTS %0d %0d %0d %s", samples, unknown, responses, first_unknown);
    $finish;
  end

endmodule
