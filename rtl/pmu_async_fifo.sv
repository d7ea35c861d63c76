// Asynchronous FIFO between two clocks. Each side keeps a binary pointer and its Gray copy,
// and the Gray copy crosses to the other side through a two-flop pmu_sync. Full, empty and
// the write-side fill level are registered on their own side from the synchronized pointer,
// so they are conservative while the other side moves. DEPTH must be a power of two.
module pmu_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic scan_en,
  input  logic wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,
  output logic [$clog2(DEPTH):0] wr_level,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_pop,
  output logic rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [POINTER_WIDTH-1:0] wr_bin;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_bin_next;
  logic [POINTER_WIDTH-1:0] wr_level_next;
  logic [POINTER_WIDTH-1:0] wr_gray_synced;
  logic [POINTER_WIDTH-1:0] rd_bin;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] rd_bin_next;
  logic [POINTER_WIDTH-1:0] rd_gray_synced;
  logic [WIDTH-1:0] words [DEPTH];

  // write pointer, pushed only with room
  assign wr_bin_next = wr_bin + POINTER_WIDTH'(wr_push);
  assign wr_level_next = wr_bin_next - from_gray(rd_gray_synced);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_level <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
      wr_level <= wr_level_next;
      wr_full <= wr_level_next[ADDR_WIDTH];
    end
  end

  pmu_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .data_in(rd_gray),
    .data_out(rd_gray_synced)
  );

  // storage, one clock gate per word
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_write;
    logic word_clk;
    logic [WIDTH-1:0] word_data;

    assign word_write = wr_push && wr_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(word);

    pmu_clock_gate u_clock_gate (
      .clk(wr_clk),
      .enable(word_write),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= wr_data;
    end

    assign words[word] = word_data;
  end

  // read pointer, popped only when not empty
  assign rd_bin_next = rd_bin + POINTER_WIDTH'(rd_pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
      rd_empty <= to_gray(rd_bin_next) == wr_gray_synced;
    end
  end

  pmu_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .data_in(wr_gray),
    .data_out(wr_gray_synced)
  );

  // The read select is the read side's own pointer, which moves only on words that the
  // synchronized write pointer has shown as written.
  assign rd_data = words[rd_bin[ADDR_WIDTH-1:0]];

endmodule
