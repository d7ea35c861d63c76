// Frangipani-PMU sizes, opcodes and status codes
package pmu_pkg;

  // block sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 16;
  localparam int BANK_WIDTH = 4;
  localparam int INDEX_WIDTH = 8;
  localparam int PORT_FIFO_DEPTH = 8;
  localparam int EVENT_FIFO_DEPTH = 2;
  localparam int SCAN_CHAINS = 16;

  // record fields
  localparam int RECORD_WIDTH = 40;
  localparam int KEY_WIDTH = 12;
  localparam int STALL_WIDTH = 11;
  localparam int DURATION_WIDTH = 16;

  // counter entry fields
  localparam int ENTRY_WIDTH = 64;
  localparam int ENTRY_USED_WIDTH = 58;
  localparam int STALL_COUNT_WIDTH = 32;
  localparam int EPISODE_COUNT_WIDTH = 24;
  localparam int ARM_BIT = 56;
  localparam int CRITICAL_BIT = 57;

  // coalescing entry fields
  localparam int SUM_WIDTH = 16;
  localparam int ENDS_WIDTH = 4;

  // events
  localparam int EVENT_WIDTH = 32;

  // reset sweep
  localparam int SWEEP_CYCLES = 256;

  // histogram
  localparam int HIST_RAMS = 4;
  localparam int HIST_COUNT_WIDTH = 32;
  localparam int HIST_WAIT_CYCLES = 8;

  // configuration link
  localparam int LINK_WIDTH = 64;
  localparam int STATUS_WIDTH = 32;
  localparam int STATUS_REGISTERS = 19;

  localparam logic [3:0] OP_COUNTER_READ = 4'd1;
  localparam logic [3:0] OP_COUNTER_WRITE = 4'd2;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd3;
  localparam logic [3:0] OP_HIST_READ = 4'd4;
  localparam logic [3:0] OP_HIST_CLEAR = 4'd5;
  localparam logic [3:0] OP_STATUS_READ = 4'd6;
  localparam logic [3:0] OP_STATUS_CLEAR = 4'd7;

  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_BUSY = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

  // status register indexes
  localparam int STATUS_DROPPED = 0;
  localparam int STATUS_BLOCKED = 8;
  localparam int STATUS_PROTOCOL_ERRORS = 16;
  localparam int STATUS_HIST_DROPS = 17;
  localparam int STATUS_FLAGS = 18;

  // bank of a key
  function automatic logic [BANK_WIDTH-1:0] key_bank(input logic [KEY_WIDTH-1:0] key);
    logic [3:0] victim;
    logic [3:0] blocker;
    logic [3:0] class_id;
    victim = key[3:0];
    blocker = key[7:4];
    class_id = key[11:8];
    return blocker ^ {victim[1:0], victim[3:2]} ^ class_id;
  endfunction

  // index of a key inside its bank
  function automatic logic [INDEX_WIDTH-1:0] key_index(input logic [KEY_WIDTH-1:0] key);
    return {key[3:0], key[11:8]};
  endfunction

  // key of a bank and index
  function automatic logic [KEY_WIDTH-1:0] index_key(input logic [BANK_WIDTH-1:0] bank,
                                                     input logic [INDEX_WIDTH-1:0] index);
    logic [3:0] victim;
    logic [3:0] class_id;
    victim = index[7:4];
    class_id = index[3:0];
    return {class_id, bank ^ {victim[1:0], victim[3:2]} ^ class_id, victim};
  endfunction

endpackage
