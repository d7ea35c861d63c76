// Critical-first arbitration as a patch on the routed event queue. The base arbiter keeps
// computing its round-robin winner and pointer update. We add a second round-robin over the
// banks whose FIFO head is critical, from critical_pointer, and while there is one its winner
// replaces the base one and only critical_pointer moves. A critical event written behind a
// lone normal event takes the head by a change of the FIFO's pointers. Inputs come straight
// from the flops (QN, so inverted) where the base has no net of that function.
module pmu_event_critical_patch #(
  parameter int NUM_BANKS = 16,
  parameter int POINTER_WIDTH = 4
) (
  input  logic [NUM_BANKS-1:0]     ready,
  input  logic [NUM_BANKS-1:0]     ready_n,
  input  logic [NUM_BANKS-1:0]     read_pointer_n,
  input  logic [NUM_BANKS-1:0]     slot0_critical_n,
  input  logic [NUM_BANKS-1:0]     slot1_critical_n,
  input  logic [NUM_BANKS-1:0]     push,
  input  logic [NUM_BANKS-1:0]     push_critical,
  input  logic [NUM_BANKS-1:0]     base_read_pointer_d,
  input  logic [NUM_BANKS-1:0]     base_write_pointer_d,
  input  logic [POINTER_WIDTH-1:0] pointer_n,
  input  logic [POINTER_WIDTH-1:0] critical_pointer_n,
  input  logic                     take,
  input  logic                     rst_n,

  input  logic [NUM_BANKS-1:0]     base_winner,
  input  logic [NUM_BANKS-1:0]     base_winner_n,
  input  logic [POINTER_WIDTH-1:0] base_pointer_d,

  output logic [NUM_BANKS-1:0]     winner,
  output logic [NUM_BANKS-1:0]     winner_n,
  output logic [POINTER_WIDTH-1:0] pointer_d,
  output logic [POINTER_WIDTH-1:0] critical_pointer_d,
  output logic [NUM_BANKS-1:0]     read_pointer_d,
  output logic [NUM_BANKS-1:0]     write_pointer_d
);

  // banks with a critical head
  // The ready flag comes in both polarities, from different nets of the base where it has
  // them, so that neither needs an inverter here.
  logic [NUM_BANKS-1:0] head_normal;
  logic [NUM_BANKS-1:0] critical_bank;
  logic                 critical;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_normal[bank] = read_pointer_n[bank] ? slot0_critical_n[bank] : slot1_critical_n[bank];
      critical_bank[bank] = ~(ready_n[bank] | head_normal[bank]);
    end
  end

  assign critical = critical_bank != '0;

  // round-robin among them
  logic [POINTER_WIDTH-1:0] critical_pointer;
  logic [NUM_BANKS-1:0]     upper_ready;
  logic [NUM_BANKS-1:0]     upper_first;
  logic [NUM_BANKS-1:0]     ready_first;
  logic [NUM_BANKS-1:0]     critical_winner;
  logic [POINTER_WIDTH-1:0] next_critical_pointer;

  assign critical_pointer = ~critical_pointer_n;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      upper_ready[bank] = critical_bank[bank] & (POINTER_WIDTH'(bank) >= critical_pointer);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      upper_first[bank] = upper_ready[bank] & ~|(upper_ready & ((NUM_BANKS'(1) << bank) - 1'b1));
      ready_first[bank] = critical_bank[bank]
          & ~|(critical_bank & ((NUM_BANKS'(1) << bank) - 1'b1));
    end
  end

  assign critical_winner = (upper_ready != '0) ? upper_first : ready_first;

  always_comb begin
    next_critical_pointer = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (critical_winner[bank]) begin
        next_critical_pointer = next_critical_pointer | POINTER_WIDTH'(bank + 1);
      end
    end
  end

  // winner and pointer updates
  // Each bank's winner comes in both polarities, from the base winner of the same polarity,
  // and the stage keeps the one that the bank's loads need. The base pointer's next value is
  // right whenever no bank is critical, because the base winner then stands. A critical grant
  // holds pointer instead.
  assign winner = critical ? critical_winner : base_winner;
  assign winner_n = critical ? ~critical_winner : base_winner_n;
  assign pointer_d = critical ? ({POINTER_WIDTH{rst_n}} & ~pointer_n) : base_pointer_d;

  // critical event behind a lone normal one
  // The read pointer moves to the new event. The write pointer takes the inverse of the
  // base's next read pointer, which covers a pop of the old head in the same cycle without
  // a tap on the late winner. push_critical is the slots' data input, which reset clears,
  // so the swap is off in reset and the base's next states stand.
  logic [NUM_BANKS-1:0] swap;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      swap[bank] = push[bank] & push_critical[bank] & ready[bank] & head_normal[bank];
      read_pointer_d[bank] = swap[bank] ? read_pointer_n[bank] : base_read_pointer_d[bank];
      write_pointer_d[bank] = swap[bank] ? ~base_read_pointer_d[bank] : base_write_pointer_d[bank];
    end
  end

  always_comb begin
    if (!rst_n) begin
      critical_pointer_d = '0;
    end else if (take & critical) begin
      critical_pointer_d = next_critical_pointer;
    end else begin
      critical_pointer_d = critical_pointer;
    end
  end

endmodule
