// The key is hashed to its bank in front of the input register, which holds the record and its
// one-hot bank for one cycle. From there the record is dropped (sweep or full FIFO) or written
// into the port FIFO, whose head sits in its own register so that the crossbar sees the request
// straight from a flop. The FIFO pops on a grant, or on the blocked flag of the head's bank, in
// which case the record is counted as a blocked drop.
module pmu_port
  import pmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sweep_busy,

  input  logic                      record_valid,
  input  logic [RECORD_WIDTH-1:0]   record_data,

  output logic [NUM_BANKS-1:0]      head_request,
  output logic [INDEX_WIDTH-1:0]    head_index,
  output logic [STALL_WIDTH-1:0]    head_stall,
  output logic                      head_end,
  input  logic                      grant,
  input  logic                      blocked_pop,

  output logic                      dropped,
  output logic                      blocked_drop,

  output logic                      end_valid,
  output logic [3:0]                end_victim,
  output logic [DURATION_WIDTH-1:0] end_duration
);

  localparam int TAIL_DEPTH = PORT_FIFO_DEPTH - 1;
  localparam int TAIL_POINTER_WIDTH = 3;

  typedef struct packed {
    logic [BANK_WIDTH-1:0]  bank;
    logic [INDEX_WIDTH-1:0] index;
    logic [STALL_WIDTH-1:0] stall;
    logic                   last;
  } tail_entry_t;

  // hash and bank decode
  logic [BANK_WIDTH-1:0] record_bank;
  logic [NUM_BANKS-1:0]  record_bank_onehot;

  assign record_bank = key_bank(record_data[KEY_WIDTH-1:0]);

  always_comb begin
    record_bank_onehot = '0;
    record_bank_onehot[record_bank] = 1'b1;
  end

  // input register
  logic                      input_valid;
  logic [BANK_WIDTH-1:0]     input_bank;
  logic [NUM_BANKS-1:0]      input_bank_onehot;
  logic [INDEX_WIDTH-1:0]    input_index;
  logic [STALL_WIDTH-1:0]    input_stall;
  logic                      input_end;
  logic [3:0]                input_victim;
  logic [DURATION_WIDTH-1:0] input_duration;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_bank <= '0;
      input_bank_onehot <= '0;
      input_index <= '0;
      input_stall <= '0;
      input_end <= 1'b0;
      input_victim <= '0;
      input_duration <= '0;
    end else begin
      input_valid <= record_valid;
      input_bank <= record_bank;
      input_bank_onehot <= record_bank_onehot;
      input_index <= key_index(record_data[KEY_WIDTH-1:0]);
      input_stall <= record_data[22:12];
      input_end <= record_data[23];
      input_victim <= record_data[3:0];
      input_duration <= record_data[39:24];
    end
  end

  // end candidate for the histogram
  assign end_valid = input_valid & input_end;
  assign end_victim = input_victim;
  assign end_duration = input_duration;

  // write or drop
  // The fill level is kept as a thermometer (bit i set while more than i records are held), so
  // the flags come straight from flops and the late pop only selects between two shifted copies.
  logic [PORT_FIFO_DEPTH-1:0] occupancy;
  logic [PORT_FIFO_DEPTH-1:0] occupancy_if_pop;
  logic [PORT_FIFO_DEPTH-1:0] occupancy_if_hold;
  logic                       fifo_full;
  logic                       head_valid;
  logic                       tail_empty;
  logic                       write;
  logic                       pop;

  assign fifo_full = occupancy[PORT_FIFO_DEPTH-1];
  assign head_valid = occupancy[0];
  assign tail_empty = ~occupancy[1];

  assign dropped = input_valid & (sweep_busy | fifo_full);
  assign write = input_valid & ~sweep_busy & ~fifo_full;
  assign pop = grant | blocked_pop;

  assign occupancy_if_pop = write ? occupancy : occupancy >> 1;
  assign occupancy_if_hold = write ? {occupancy[PORT_FIFO_DEPTH-2:0], 1'b1} : occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= pop ? occupancy_if_pop : occupancy_if_hold;
    end
  end

  // The blocked flag comes a long way from the bank, so its count is registered here and
  // reaches the status counter one cycle after the pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_drop <= 1'b0;
    end else begin
      blocked_drop <= blocked_pop;
    end
  end

  // tail storage
  // A record that arrives while the head is full is always written into the tail slot, even
  // when a pop in the same cycle moves it straight into the head instead. The slot enable then
  // comes from flops alone and the late pop only decides whether the write pointer advances.
  tail_entry_t                   input_entry;
  tail_entry_t [TAIL_DEPTH-1:0]  tail;
  tail_entry_t                   tail_head;
  logic [TAIL_POINTER_WIDTH-1:0] write_pointer;
  logic [TAIL_POINTER_WIDTH-1:0] read_pointer;
  logic                          tail_write;
  logic                          tail_push;
  logic                          tail_pop;

  assign input_entry.bank = input_bank;
  assign input_entry.index = input_index;
  assign input_entry.stall = input_stall;
  assign input_entry.last = input_end;

  assign tail_write = write & head_valid;
  assign tail_push = tail_write & ~(pop & tail_empty);
  assign tail_pop = pop & ~tail_empty;

  for (genvar slot = 0; slot < TAIL_DEPTH; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    tail_entry_t entry;

    assign slot_enable = ~rst_n | (tail_write & (write_pointer == TAIL_POINTER_WIDTH'(slot)));

    pmu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot_enable),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= input_entry;
      end
    end

    assign tail[slot] = entry;
  end

  always_comb begin
    tail_head = '0;
    for (int slot = 0; slot < TAIL_DEPTH; slot++) begin
      if (read_pointer == TAIL_POINTER_WIDTH'(slot)) begin
        tail_head = tail[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (tail_push) begin
      write_pointer <= (write_pointer == TAIL_POINTER_WIDTH'(TAIL_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (tail_pop) begin
      read_pointer <= (read_pointer == TAIL_POINTER_WIDTH'(TAIL_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // head refill
  logic [NUM_BANKS-1:0]   tail_head_onehot;
  logic [NUM_BANKS-1:0]   refill_request;
  logic [INDEX_WIDTH-1:0] refill_index;
  logic [STALL_WIDTH-1:0] refill_stall;
  logic                   refill_end;

  always_comb begin
    tail_head_onehot = '0;
    tail_head_onehot[tail_head.bank] = 1'b1;
  end

  always_comb begin
    if (!tail_empty) begin
      refill_request = tail_head_onehot;
      refill_index = tail_head.index;
      refill_stall = tail_head.stall;
      refill_end = tail_head.last;
    end else begin
      refill_request = write ? input_bank_onehot : '0;
      refill_index = input_index;
      refill_stall = input_stall;
      refill_end = input_end;
    end
  end

  // head register
  // Both outcomes are ready from flops, so the late pop only selects between them.
  logic [NUM_BANKS-1:0]   hold_request;
  logic [INDEX_WIDTH-1:0] hold_index;
  logic [STALL_WIDTH-1:0] hold_stall;
  logic                   hold_end;

  assign hold_request = head_valid ? head_request : (write ? input_bank_onehot : '0);
  assign hold_index = head_valid ? head_index : input_index;
  assign hold_stall = head_valid ? head_stall : input_stall;
  assign hold_end = head_valid ? head_end : input_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
      head_index <= '0;
      head_stall <= '0;
      head_end <= 1'b0;
    end else begin
      head_request <= pop ? refill_request : hold_request;
      head_index <= pop ? refill_index : hold_index;
      head_stall <= pop ? refill_stall : hold_stall;
      head_end <= pop ? refill_end : hold_end;
    end
  end

endmodule
