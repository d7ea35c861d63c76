// Up to two end records a cycle are taken from the port input registers into two lane
// registers, with the log2 bin of their duration. Lane L reads partial SRAM 2L + phase[0] and
// writes the count plus one in the next cycle, so each SRAM reads in cycles of one parity
// and writes in the others. A configuration read or clear takes each SRAM's read cycle once,
// when its lane is idle or after a bounded wait, and the four partials are summed.
module pmu_histogram
  import pmu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic [NUM_PORTS-1:0]                      end_valid,
  input  logic [NUM_PORTS-1:0][3:0]                 end_victim,
  input  logic [NUM_PORTS-1:0][DURATION_WIDTH-1:0]  end_duration,

  output logic                                      sweep_busy,
  output logic                                      protocol_error,
  output logic [1:0]                                hist_dropped,

  input  logic                                      hist_access_valid,
  input  logic                                      hist_access_clear,
  input  logic [INDEX_WIDTH-1:0]                    hist_access_address,
  output logic                                      hist_response_valid,
  output logic [HIST_COUNT_WIDTH-1:0]               hist_response_data
);

  localparam int LANES = 2;
  localparam int WAIT_WIDTH = 4;

  function automatic logic [3:0] duration_bin(input logic [DURATION_WIDTH-1:0] duration);
    logic [3:0] bin;
    bin = '0;
    for (int bit_index = 1; bit_index < DURATION_WIDTH; bit_index++) begin
      if (duration[bit_index]) begin
        bin = 4'(bit_index);
      end
    end
    return bin;
  endfunction

  // reset sweep
  logic [INDEX_WIDTH-1:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_address != INDEX_WIDTH'(SWEEP_CYCLES - 1);
      sweep_address <= sweep_address + 1'b1;
    end
  end

  // phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // candidates in port order
  // Every port looks at the ports below it, so the first and second end and the counts come out
  // of one level of wide gates rather than a chain of priority stages.
  logic [NUM_PORTS-1:0]                  candidate;
  logic [NUM_PORTS-1:0]                  below_one;
  logic [NUM_PORTS-1:0]                  below_two;
  logic [NUM_PORTS-1:0]                  first;
  logic [NUM_PORTS-1:0]                  second;
  logic                                  one_or_more;
  logic                                  several;
  logic [NUM_PORTS-1:0][INDEX_WIDTH-1:0] port_address;
  logic [INDEX_WIDTH-1:0]                first_address;
  logic [INDEX_WIDTH-1:0]                second_address;

  assign candidate = end_valid & {NUM_PORTS{~sweep_busy}};

  always_comb begin
    below_one = '0;
    below_two = '0;
    for (int port = 1; port < NUM_PORTS; port++) begin
      for (int lower = 0; lower < port; lower++) begin
        below_one[port] = below_one[port] | end_valid[lower];
        for (int other = 0; other < lower; other++) begin
          below_two[port] = below_two[port] | (end_valid[lower] & end_valid[other]);
        end
      end
    end
  end

  assign first = end_valid & ~below_one;
  assign second = end_valid & below_one & ~below_two;
  assign one_or_more = candidate != '0;
  assign several = (candidate & below_one) != '0;
  assign protocol_error = (candidate & below_two) != '0;

  always_comb begin
    first_address = '0;
    second_address = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_address[port] = {end_victim[port], duration_bin(end_duration[port])};
      first_address = first_address | ({INDEX_WIDTH{first[port]}} & port_address[port]);
      second_address = second_address | ({INDEX_WIDTH{second[port]}} & port_address[port]);
    end
  end

  // lane registers
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_address <= '0;
    end else begin
      lane_valid[0] <= several | (one_or_more & ~phase[1]);
      lane_valid[1] <= several | (one_or_more & phase[1]);
      lane_address[0] <= first_address;
      lane_address[1] <= several ? second_address : first_address;
    end
  end

  // configuration access
  logic                    access_pending;
  logic                    access_clear;
  logic [INDEX_WIDTH-1:0]  access_address;
  logic [HIST_RAMS-1:0]    access_needed;
  logic [WAIT_WIDTH-1:0]   access_waited;
  logic                    access_forced;
  logic                    access_finish;
  logic [LANES-1:0]        serve;
  logic [LANES-1:0]        displaced;
  logic [HIST_RAMS-1:0]    served_rams;
  logic [HIST_RAMS-1:0]    next_needed;

  assign access_forced = access_waited >= WAIT_WIDTH'(HIST_WAIT_CYCLES);

  always_comb begin
    served_rams = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      serve[lane] = access_pending & access_needed[2 * lane + int'(phase[0])]
                    & (~lane_valid[lane] | access_forced);
      displaced[lane] = serve[lane] & lane_valid[lane];
      served_rams[2 * lane + int'(phase[0])] = serve[lane];
    end
  end

  assign next_needed = access_needed & ~served_rams;
  assign hist_dropped = 2'(displaced[0]) + 2'(displaced[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_clear <= 1'b0;
      access_address <= '0;
      access_needed <= '0;
      access_waited <= '0;
    end else if (hist_access_valid) begin
      access_pending <= 1'b1;
      access_clear <= hist_access_clear;
      access_address <= hist_access_address;
      access_needed <= '1;
      access_waited <= '0;
    end else if (access_pending) begin
      access_pending <= next_needed != '0;
      access_needed <= next_needed;
      access_waited <= access_waited + WAIT_WIDTH'(!access_forced);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_finish <= 1'b0;
    end else begin
      access_finish <= access_pending & (next_needed == '0);
    end
  end

  // write stage of each lane
  logic [LANES-1:0]                  write_valid;
  logic [LANES-1:0]                  write_zero;
  logic [LANES-1:0][INDEX_WIDTH-1:0] write_address;
  logic [LANES-1:0]                  add_valid;
  logic [LANES-1:0][INDEX_WIDTH-1:0] read_address;
  logic [LANES-1:0]                  read_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    assign read_address[lane] = serve[lane] ? access_address : lane_address[lane];
    assign read_enable[lane] = serve[lane] ? ~access_clear : lane_valid[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[lane] <= 1'b0;
        write_zero[lane] <= 1'b0;
        write_address[lane] <= '0;
        add_valid[lane] <= 1'b0;
      end else begin
        write_valid[lane] <= serve[lane] ? access_clear : lane_valid[lane];
        write_zero[lane] <= serve[lane] & access_clear;
        write_address[lane] <= read_address[lane];
        add_valid[lane] <= serve[lane] & ~access_clear;
      end
    end
  end

  // partial count SRAMs
  logic [HIST_RAMS-1:0][HIST_COUNT_WIDTH-1:0] read_data;

  for (genvar ram = 0; ram < HIST_RAMS; ram++) begin : g_ram
    localparam int LANE = ram / 2;
    localparam logic PARITY = 1'(ram % 2);

    logic                        chip_enable;
    logic                        write_enable;
    logic [INDEX_WIDTH-1:0]      address;
    logic [HIST_COUNT_WIDTH-1:0] write_data;

    always_comb begin
      if (sweep_busy) begin
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = sweep_address;
      end else if (phase[0] == PARITY) begin
        chip_enable = read_enable[LANE];
        write_enable = 1'b0;
        address = read_address[LANE];
      end else begin
        chip_enable = write_valid[LANE];
        write_enable = 1'b1;
        address = write_address[LANE];
      end
    end

    // The increment takes this SRAM's own output, so the loop from rd_out to wd_in holds
    // only the incrementer and the zero gate. The output is unknown outside write cycles.
    logic [HIST_COUNT_WIDTH-1:0] incremented;

    pmu_prefix_incrementer #(
      .WIDTH(HIST_COUNT_WIDTH)
    ) u_increment (
      .value   (read_data[ram]),
      .sum     (incremented),
      /* verilator lint_off PINCONNECTEMPTY */
      .all_ones()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign write_data = (sweep_busy | write_zero[LANE]) ? '0 : incremented;

    pmu_histogram_ram u_ram (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[ram])
    );
  end

  // sum of the partials
  localparam int SUM_LEVELS = $clog2(HIST_COUNT_WIDTH);

  logic [LANES-1:0][HIST_COUNT_WIDTH-1:0] lane_read_data;
  logic [HIST_COUNT_WIDTH-1:0]            sum;
  logic [HIST_COUNT_WIDTH-1:0]            save_sum;
  logic [HIST_COUNT_WIDTH-1:0]            save_carry;
  logic [HIST_COUNT_WIDTH-1:0]            sum_next;

  logic [SUM_LEVELS:0][HIST_COUNT_WIDTH-1:0]   carry_generate;
  logic [SUM_LEVELS-1:0][HIST_COUNT_WIDTH-1:0] carry_propagate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic [HIST_COUNT_WIDTH-1:0] last_read;

    assign last_read = phase[0] ? read_data[2 * lane] : read_data[2 * lane + 1];
    assign lane_read_data[lane] = add_valid[lane] ? last_read : '0;
  end

  // The read data comes late from the SRAMs, so the three operands go through one carry-save
  // stage and then a Kogge-Stone carry tree. Unlike the incrementers, the levels are not kept.
  // This path stays critical in synthesis, so the tree survives, and merging levels into
  // complex gates came out about 50 ps faster after the clock tree.
  assign save_sum = sum ^ lane_read_data[0] ^ lane_read_data[1];
  assign save_carry = {(sum[HIST_COUNT_WIDTH-2:0] & lane_read_data[0][HIST_COUNT_WIDTH-2:0])
                       | (sum[HIST_COUNT_WIDTH-2:0] & lane_read_data[1][HIST_COUNT_WIDTH-2:0])
                       | (lane_read_data[0][HIST_COUNT_WIDTH-2:0]
                          & lane_read_data[1][HIST_COUNT_WIDTH-2:0]), 1'b0};

  assign carry_generate[0] = save_sum & save_carry;
  assign carry_propagate[0] = save_sum ^ save_carry;

  for (genvar level = 1; level <= SUM_LEVELS; level++) begin : g_sum_level
    localparam int SPAN = 2 ** (level - 1);

    for (genvar index = 0; index < HIST_COUNT_WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign carry_generate[level][index] = carry_generate[level-1][index]
            | (carry_propagate[level-1][index] & carry_generate[level-1][index-SPAN]);
      end else begin : g_pass
        assign carry_generate[level][index] = carry_generate[level-1][index];
      end

      // the last level needs no propagate
      if (level < SUM_LEVELS && index >= SPAN) begin : g_merge_propagate
        assign carry_propagate[level][index] = carry_propagate[level-1][index]
            & carry_propagate[level-1][index-SPAN];
      end else if (level < SUM_LEVELS) begin : g_pass_propagate
        assign carry_propagate[level][index] = carry_propagate[level-1][index];
      end
    end
  end

  assign sum_next = carry_propagate[0]
                    ^ {carry_generate[SUM_LEVELS][HIST_COUNT_WIDTH-2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (hist_access_valid) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_response_valid <= 1'b0;
    end else begin
      hist_response_valid <= access_finish;
    end
  end

  assign hist_response_data = sum;

endmodule
