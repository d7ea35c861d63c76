// Critical-first arbitration as a patch on the routed event queue. The base arbiter keeps
// computing its round-robin winner and pointer update. We add a second round-robin over the
// banks that hold an event with the critical bit, from critical_pointer, and while there is
// one its winner replaces the base one and only critical_pointer moves. Inputs come straight
// from the flops (QN, so inverted) where the base has no net of that function.
module pmu_event_critical_patch #(
  parameter int NUM_BANKS = 16,
  parameter int POINTER_WIDTH = 4
) (
  input  logic [NUM_BANKS-1:0]     count_low_n,
  input  logic [NUM_BANKS-1:0]     count_high_n,
  input  logic [NUM_BANKS-1:0]     read_pointer_n,
  input  logic [NUM_BANKS-1:0]     slot0_critical_n,
  input  logic [NUM_BANKS-1:0]     slot1_critical_n,
  input  logic [POINTER_WIDTH-1:0] pointer_n,
  input  logic [POINTER_WIDTH-1:0] critical_pointer_n,
  input  logic                     take,
  input  logic                     rst_n,

  input  logic [NUM_BANKS-1:0]     base_winner,
  input  logic [POINTER_WIDTH-1:0] base_pointer_d,

  output logic [NUM_BANKS-1:0]     winner,
  output logic [POINTER_WIDTH-1:0] pointer_d,
  output logic [POINTER_WIDTH-1:0] critical_pointer_d
);

  // banks with a critical event
  // A count of 2 (bit 1) means that both slots hold an event, else only the head counts.
  logic [NUM_BANKS-1:0] critical_bank;
  logic                 critical;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      critical_bank[bank] =
          (~(count_low_n[bank] & count_high_n[bank])
              & ~(read_pointer_n[bank] ? slot0_critical_n[bank] : slot1_critical_n[bank]))
          | (~count_high_n[bank] & ~(slot0_critical_n[bank] & slot1_critical_n[bank]));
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
  // The base pointer's next value is right whenever no bank is critical, because the base
  // winner then stands. A critical grant holds pointer instead.
  assign winner = critical ? critical_winner : base_winner;
  assign pointer_d = critical ? ({POINTER_WIDTH{rst_n}} & ~pointer_n) : base_pointer_d;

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
