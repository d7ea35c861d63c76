// Round-robin arbiter over the eight ports of one bank
module pmu_rr_arbiter
  import pmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [NUM_PORTS-1:0] request,
  output logic [NUM_PORTS-1:0] grant
);

  localparam int POINTER_WIDTH = 3;

  logic [POINTER_WIDTH-1:0]              pointer;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   ahead;
  logic [NUM_PORTS-1:0]                  rotated_grant;
  logic [POINTER_WIDTH-1:0]              next_pointer;

  // priority order from the pointer
  // ahead[port][other] is set when other comes before port in the order pointer, pointer+1, ...
  // It depends on the pointer flops alone, so a request that arrives late passes one AND-OR
  // level on its way to the grants.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int other = 0; other < NUM_PORTS; other++) begin
        ahead[port][other] = POINTER_WIDTH'(other - pointer) < POINTER_WIDTH'(port - pointer);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant[port] = enable & request[port] & ~|(request & ahead[port]);
    end
  end

  // pointer moves past the granted port
  assign rotated_grant = {grant[NUM_PORTS-2:0], grant[NUM_PORTS-1]};

  always_comb begin
    next_pointer = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rotated_grant[port]) begin
        next_pointer = next_pointer | POINTER_WIDTH'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant != '0) begin
      pointer <= next_pointer;
    end
  end

endmodule
