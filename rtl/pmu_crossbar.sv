// Each bank has a round-robin arbiter over the heads of the eight port FIFOs, an 8:1 switch and
// the switch register that drives the long wires to the bank. The grants go back to the ports
// as pops in the same cycle. While a bank is blocked it grants nothing, and every head for it is
// popped and counted by its port instead.
module pmu_crossbar
  import pmu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     head_request,
  input  logic [NUM_PORTS-1:0][INDEX_WIDTH-1:0]   head_index,
  input  logic [NUM_PORTS-1:0][STALL_WIDTH-1:0]   head_stall,
  input  logic [NUM_PORTS-1:0]                    head_end,
  output logic [NUM_PORTS-1:0]                    port_grant,
  output logic [NUM_PORTS-1:0]                    port_blocked_pop,

  input  logic [NUM_BANKS-1:0]                    bank_ready,
  input  logic [NUM_BANKS-1:0]                    bank_blocked,
  output logic [NUM_BANKS-1:0]                    switch_valid,
  output logic [NUM_BANKS-1:0][INDEX_WIDTH-1:0]   switch_index,
  output logic [NUM_BANKS-1:0][STALL_WIDTH-1:0]   switch_stall,
  output logic [NUM_BANKS-1:0]                    switch_end
);

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_grant;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        bank_request[bank][port] = head_request[port][bank];
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                   select_valid;
    logic [INDEX_WIDTH-1:0] select_index;
    logic [STALL_WIDTH-1:0] select_stall;
    logic                   select_end;

    pmu_rr_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (bank_ready[bank] & ~bank_blocked[bank]),
      .request(bank_request[bank]),
      .grant  (bank_grant[bank])
    );

    // AND-OR switch on the one-hot grant
    always_comb begin
      select_valid = 1'b0;
      select_index = '0;
      select_stall = '0;
      select_end = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        select_valid = select_valid | bank_grant[bank][port];
        select_index = select_index | ({INDEX_WIDTH{bank_grant[bank][port]}} & head_index[port]);
        select_stall = select_stall | ({STALL_WIDTH{bank_grant[bank][port]}} & head_stall[port]);
        select_end = select_end | (bank_grant[bank][port] & head_end[port]);
      end
    end

    // switch register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        switch_valid[bank] <= 1'b0;
        switch_index[bank] <= '0;
        switch_stall[bank] <= '0;
        switch_end[bank] <= 1'b0;
      end else begin
        switch_valid[bank] <= select_valid;
        switch_index[bank] <= select_index;
        switch_stall[bank] <= select_stall;
        switch_end[bank] <= select_end;
      end
    end
  end

  // pops back to the ports
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_grant[port] = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        port_grant[port] = port_grant[port] | bank_grant[bank][port];
      end
      port_blocked_pop[port] = |(head_request[port] & bank_blocked);
    end
  end

endmodule
