// Each bank writes its events into a 2-deep FIFO here, and a round-robin arbiter moves
// one head a cycle into the output register that drives ev_valid and ev_data. A credit pulse
// goes back to the bank one cycle after each pop. The winner is computed from flops only, so
// the late ev_ready does nothing but enable the load.
module pmu_event_queue
  import pmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_BANKS-1:0]                  event_push,
  input  logic [NUM_BANKS-1:0][EVENT_WIDTH-1:0] event_data,
  output logic [NUM_BANKS-1:0]                  event_credit,

  output logic                                  ev_valid,
  input  logic                                  ev_ready,
  output logic [EVENT_WIDTH-1:0]                ev_data
);

  localparam int POINTER_WIDTH = 4;
  localparam int COUNT_WIDTH = 2;

  // bank FIFOs
  logic [NUM_BANKS-1:0]                  fifo_pop;
  logic [NUM_BANKS-1:0]                  fifo_ready;
  logic [NUM_BANKS-1:0][EVENT_WIDTH-1:0] fifo_head;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_fifo
    logic [EVENT_FIFO_DEPTH-1:0][EVENT_WIDTH-1:0] slot;
    logic [COUNT_WIDTH-1:0]                       count;
    logic [COUNT_WIDTH-1:0]                       count_if_hold;
    logic [COUNT_WIDTH-1:0]                       count_if_pop;
    logic                                         write_pointer;
    logic                                         read_pointer;

    for (genvar entry = 0; entry < EVENT_FIFO_DEPTH; entry++) begin : g_slot
      logic                   slot_enable;
      logic                   slot_clk;
      logic [EVENT_WIDTH-1:0] stored;

      assign slot_enable = ~rst_n | (event_push[bank] & (write_pointer == 1'(entry)));

      pmu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (slot_enable),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= event_data[bank];
        end
      end

      assign slot[entry] = stored;
    end

    // The pop follows ev_ready late in the cycle, so both counts are ready before it selects one.
    assign count_if_hold = count + COUNT_WIDTH'(event_push[bank]);
    assign count_if_pop = count_if_hold - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= fifo_pop[bank] ? count_if_pop : count_if_hold;
        write_pointer <= write_pointer ^ event_push[bank];
        read_pointer <= read_pointer ^ fifo_pop[bank];
      end
    end

    assign fifo_ready[bank] = count != '0;
    assign fifo_head[bank] = slot[read_pointer];
  end

  // round-robin winner from flops
  logic [POINTER_WIDTH-1:0] pointer;
  logic [NUM_BANKS-1:0]     upper_mask;
  logic [NUM_BANKS-1:0]     upper_ready;
  logic [NUM_BANKS-1:0]     upper_first;
  logic [NUM_BANKS-1:0]     ready_first;
  logic [NUM_BANKS-1:0]     winner;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [EVENT_WIDTH-1:0]   winner_data;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      upper_mask[bank] = POINTER_WIDTH'(bank) >= pointer;
    end
  end

  assign upper_ready = fifo_ready & upper_mask;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      upper_first[bank] = upper_ready[bank] & ~|(upper_ready & ((NUM_BANKS'(1) << bank) - 1'b1));
      ready_first[bank] = fifo_ready[bank] & ~|(fifo_ready & ((NUM_BANKS'(1) << bank) - 1'b1));
    end
  end

  assign winner = (upper_ready != '0) ? upper_first : ready_first;

  always_comb begin
    next_pointer = '0;
    winner_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (winner[bank]) begin
        next_pointer = next_pointer | POINTER_WIDTH'(bank + 1);
      end
      winner_data = winner_data | ({EVENT_WIDTH{winner[bank]}} & fifo_head[bank]);
    end
  end

  // load enable, the only use of ev_ready
  logic load;
  logic take;

  assign load = ~ev_valid | ev_ready;
  assign take = load & (fifo_ready != '0);
  assign fifo_pop = {NUM_BANKS{take}} & winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take) begin
      pointer <= next_pointer;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (load) begin
      ev_valid <= fifo_ready != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_data <= '0;
    end else if (take) begin
      ev_data <= winner_data;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credit <= '0;
    end else begin
      event_credit <= fifo_pop;
    end
  end

endmodule
