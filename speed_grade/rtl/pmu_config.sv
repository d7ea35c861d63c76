// Configuration unit. On cfg_clk the link side registers each request beat, assembles a header
// and, for a counter write, its data beat into one request, and pushes it into the request FIFO.
// On clk the access controller takes one request at a time, sends it to a bank or the histogram
// unit or serves it from the status registers, and pushes one response beat into the response
// FIFO, from which the link side fills the output register.
module pmu_config
  import pmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic cfg_clk,
  input  logic link_close_n,
  input  logic link_cfg_rst_n,
  input  logic scan_en,
  input  logic sweep_busy,

  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [63:0] cfg_out_data,

  output logic [15:0] bank_access_valid,
  output logic access_write,
  output logic [7:0] access_index,
  output logic [57:0] access_data,
  input  logic [15:0] bank_response_valid,
  input  logic [15:0] bank_response_busy,
  input  logic [15:0][57:0] bank_response_data,

  output logic hist_access_valid,
  output logic hist_access_clear,
  output logic [7:0] hist_access_address,
  input  logic hist_response_valid,
  input  logic [31:0] hist_response_data,

  input  logic [7:0] port_dropped,
  input  logic [7:0] port_blocked,
  input  logic protocol_error,
  input  logic [1:0] hist_dropped
);

  localparam int FIFO_DEPTH = 4;
  localparam int LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 1;
  localparam int HEADER_WIDTH = 8 + KEY_WIDTH;
  localparam int REQUEST_WIDTH = HEADER_WIDTH + ENTRY_USED_WIDTH;
  localparam int COUNTERS = STATUS_REGISTERS - 1;

  // link side, cfg_clk
  logic clk_side_up;
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_is_write_header;
  logic header_held;
  logic [HEADER_WIDTH-1:0] held_header;
  logic request_push;
  logic [REQUEST_WIDTH-1:0] request_word;
  logic [LEVEL_WIDTH-1:0] request_level;
  logic request_room;
  logic response_empty;
  logic [63:0] response_head;
  logic response_take;

  // access controller, clk
  typedef enum logic [1:0] {
    IDLE,
    BANK_WAIT,
    HIST_WAIT,
    RESPOND
  } control_state_t;

  control_state_t state;
  logic link_open;
  logic request_empty;
  logic [REQUEST_WIDTH-1:0] request_head;
  logic [3:0] request_opcode;
  logic [3:0] request_tag;
  logic [KEY_WIDTH-1:0] request_address;
  logic [ENTRY_USED_WIDTH-1:0] request_data;
  logic [4:0] status_index;
  logic status_index_valid;
  logic start;
  logic access_pending;
  logic [BANK_WIDTH-1:0] access_bank;
  logic access_read;
  logic [3:0] access_tag;
  logic response_full;
  logic [NUM_BANKS-1:0] access_bank_select;
  logic bank_answer;
  logic bank_busy;
  logic [ENTRY_USED_WIDTH-1:0] bank_data;
  logic bank_finish;
  logic hist_finish;
  logic [63:0] start_beat;
  logic [63:0] bank_beat;
  logic [63:0] hist_beat;
  logic [63:0] next_beat;
  logic [63:0] response_beat;

  // status registers, clk
  logic [STATUS_REGISTERS-1:0] status_clear;
  logic [1:0] status_increment [COUNTERS];
  logic [STATUS_WIDTH-1:0] status_register [STATUS_REGISTERS];
  logic [STATUS_WIDTH-1:0] status_value;
  logic link_reset;

  // The clk side leaves reset after this side, so ready waits for it through a synchronizer.
  pmu_sync #(
    .WIDTH(1)
  ) u_clk_side_sync (
    .clk(cfg_clk),
    .rst_n(link_cfg_rst_n),
    .data_in(link_rst_n),
    .data_out(clk_side_up)
  );

  // input register
  always_ff @(posedge cfg_clk) begin
    if (!link_cfg_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_in_valid && cfg_in_ready;
    end
  end

  always_ff @(posedge cfg_clk) begin
    beat_data <= cfg_in_data;
  end

  // Ready is a flop and the level shows a push one edge late, so the beat in the input register
  // and the beat that may move at the coming edge are both counted as pushed.
  assign request_room = {1'b0, request_level} + (LEVEL_WIDTH + 1)'(beat_valid)
                        + (LEVEL_WIDTH + 1)'(cfg_in_ready) < (LEVEL_WIDTH + 1)'(FIFO_DEPTH);

  always_ff @(posedge cfg_clk) begin
    if (!link_close_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= clk_side_up && request_room;
    end
  end

  // request assembly
  assign beat_is_write_header = !header_held && beat_data[63:60] == OP_COUNTER_WRITE;
  assign request_push = beat_valid && !beat_is_write_header;

  always_ff @(posedge cfg_clk) begin
    if (!link_cfg_rst_n) begin
      header_held <= 1'b0;
    end else if (beat_valid) begin
      header_held <= beat_is_write_header;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (beat_valid && beat_is_write_header) begin
      held_header <= {beat_data[63:56], beat_data[11:0]};
    end
  end

  always_comb begin
    if (header_held) begin
      request_word = {held_header, beat_data[ENTRY_USED_WIDTH-1:0]};
    end else begin
      request_word = {beat_data[63:56], beat_data[11:0], ENTRY_USED_WIDTH'(0)};
    end
  end

  pmu_async_fifo #(
    .WIDTH(REQUEST_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_request_fifo (
    .wr_clk(cfg_clk),
    .wr_rst_n(link_cfg_rst_n),
    .scan_en(scan_en),
    .wr_push(request_push),
    .wr_data(request_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_full(),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_level(request_level),
    .rd_clk(clk),
    .rd_rst_n(link_rst_n),
    .rd_pop(start),
    .rd_empty(request_empty),
    .rd_data(request_head)
  );

  // output register
  assign response_take = !response_empty && (!cfg_out_valid || cfg_out_ready);

  always_ff @(posedge cfg_clk) begin
    if (!link_close_n) begin
      cfg_out_valid <= 1'b0;
    end else if (response_take) begin
      cfg_out_valid <= 1'b1;
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!link_cfg_rst_n) begin
      cfg_out_data <= '0;
    end else if (response_take) begin
      cfg_out_data <= response_head;
    end
  end

  // The cfg_clk side resets before the clk side, and its write pointer returns to zero while
  // the controller still runs. The controller stops on the synchronized link close to avoid
  // reading old words as new requests.
  pmu_sync #(
    .WIDTH(1)
  ) u_link_open_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .data_in(link_close_n),
    .data_out(link_open)
  );

  // request fields
  assign request_opcode = request_head[REQUEST_WIDTH-1 -: 4];
  assign request_tag = request_head[REQUEST_WIDTH-5 -: 4];
  assign request_address = request_head[ENTRY_USED_WIDTH +: KEY_WIDTH];
  assign request_data = request_head[ENTRY_USED_WIDTH-1:0];
  assign status_index = request_address[4:0];
  assign status_index_valid = status_index <= 5'(STATUS_FLAGS);

  assign start = state == IDLE && !request_empty && link_open && !sweep_busy && !response_full
                 && !access_pending;

  // controller state
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            case (request_opcode)
              OP_COUNTER_READ, OP_COUNTER_WRITE, OP_COUNTER_CLEAR: state <= BANK_WAIT;
              OP_HIST_READ, OP_HIST_CLEAR: state <= HIST_WAIT;
              default: state <= RESPOND;
            endcase
          end
        end
        BANK_WAIT: begin
          if (bank_answer) begin
            state <= RESPOND;
          end
        end
        HIST_WAIT: begin
          if (hist_response_valid) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // counter access
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      bank_access_valid <= '0;
      access_write <= 1'b0;
      access_index <= '0;
      access_data <= '0;
      access_bank <= '0;
    end else begin
      bank_access_valid <= '0;
      if (start && request_opcode inside {OP_COUNTER_READ, OP_COUNTER_WRITE, OP_COUNTER_CLEAR}) begin
        bank_access_valid <= 16'(1) << key_bank(request_address);
        access_write <= request_opcode != OP_COUNTER_READ;
        access_index <= key_index(request_address);
        access_data <= request_opcode == OP_COUNTER_WRITE ? request_data : '0;
        access_bank <= key_bank(request_address);
      end
    end
  end

  // histogram access
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      hist_access_valid <= 1'b0;
      hist_access_clear <= 1'b0;
      hist_access_address <= '0;
    end else begin
      hist_access_valid <= 1'b0;
      if (start && request_opcode inside {OP_HIST_READ, OP_HIST_CLEAR}) begin
        hist_access_valid <= 1'b1;
        hist_access_clear <= request_opcode == OP_HIST_CLEAR;
        hist_access_address <= request_address[7:0];
      end
    end
  end

  // A link reset returns the controller to idle while a bank or the histogram may still hold
  // its access. This flag is on the core reset, so the controller starts nothing until that
  // access answers, and the answer is dropped because nothing waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= |bank_access_valid || hist_access_valid
                        || (access_pending && !(|bank_response_valid || hist_response_valid));
    end
  end

  // answer of the accessed bank
  always_comb begin
    bank_answer = 1'b0;
    bank_busy = 1'b0;
    bank_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      access_bank_select[bank] = access_bank == BANK_WIDTH'(bank);
      bank_answer = bank_answer | (access_bank_select[bank] & bank_response_valid[bank]);
      bank_busy = bank_busy | (access_bank_select[bank] & bank_response_busy[bank]);
      bank_data = bank_data
                  | ({ENTRY_USED_WIDTH{access_bank_select[bank]}} & bank_response_data[bank]);
    end
  end

  // candidate beats
  always_comb begin
    if (request_opcode == OP_STATUS_READ && status_index_valid) begin
      start_beat = {RSP_OK, request_tag, 26'd0, status_value};
    end else if (request_opcode == OP_STATUS_CLEAR && status_index_valid) begin
      start_beat = {RSP_OK, request_tag, 58'd0};
    end else begin
      start_beat = {RSP_ERROR, request_tag, 58'd0};
    end
  end

  always_comb begin
    if (bank_busy) begin
      bank_beat = {RSP_BUSY, access_tag, 58'd0};
    end else if (access_read) begin
      bank_beat = {RSP_OK, access_tag, bank_data};
    end else begin
      bank_beat = {RSP_OK, access_tag, 58'd0};
    end
  end

  assign hist_beat = {RSP_OK, access_tag, 26'd0, access_read ? hist_response_data : 32'd0};

  // The state alone picks the candidate, because each load happens in one state only. The late
  // answers of the banks and the histogram unit then drive nothing but the load enable.
  always_comb begin
    case (state)
      IDLE: next_beat = start_beat;
      BANK_WAIT: next_beat = bank_beat;
      default: next_beat = hist_beat;
    endcase
  end

  assign bank_finish = state == BANK_WAIT && bank_answer;
  assign hist_finish = state == HIST_WAIT && hist_response_valid;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      access_read <= 1'b0;
      access_tag <= '0;
    end else if (start) begin
      access_read <= request_opcode inside {OP_COUNTER_READ, OP_HIST_READ};
      access_tag <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      response_beat <= '0;
    end else if (start || bank_finish || hist_finish) begin
      // counter and histogram responses replace the start beat when they arrive
      response_beat <= next_beat;
    end
  end

  pmu_async_fifo #(
    .WIDTH(LINK_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_response_fifo (
    .wr_clk(clk),
    .wr_rst_n(link_rst_n),
    .scan_en(scan_en),
    .wr_push(state == RESPOND),
    .wr_data(response_beat),
    .wr_full(response_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_level(),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk(cfg_clk),
    .rd_rst_n(link_cfg_rst_n),
    .rd_pop(response_take),
    .rd_empty(response_empty),
    .rd_data(response_head)
  );

  // status clear
  always_comb begin
    for (int index = 0; index < STATUS_REGISTERS; index++) begin
      status_clear[index] = start && request_opcode == OP_STATUS_CLEAR && status_index == 5'(index);
    end
  end

  // status counters
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_increment
    assign status_increment[STATUS_DROPPED + port] = {1'b0, port_dropped[port]};
    assign status_increment[STATUS_BLOCKED + port] = {1'b0, port_blocked[port]};
  end

  assign status_increment[STATUS_PROTOCOL_ERRORS] = {1'b0, protocol_error};
  assign status_increment[STATUS_HIST_DROPS] = hist_dropped;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic counter_enable;
    logic counter_clk;
    logic [2:0] low_sum;
    logic [STATUS_WIDTH-3:0] upper_sum;
    logic upper_full;
    logic [STATUS_WIDTH-1:0] count_next;
    logic [STATUS_WIDTH-1:0] count;

    // The gate stays open in reset so that the synchronous reset reaches the count.
    assign counter_enable = !rst_n || status_increment[counter] != 2'd0 || status_clear[counter];

    // The increment arrives late, so only the two low bits add it. The upper bits and their
    // all-ones test come from the count alone, and the low carry selects between them.
    assign low_sum = {1'b0, count[1:0]} + {1'b0, status_increment[counter]};

    pmu_prefix_incrementer #(
      .WIDTH(STATUS_WIDTH - 2)
    ) u_upper_increment (
      .value(count[STATUS_WIDTH-1:2]),
      .sum(upper_sum),
      .all_ones(upper_full)
    );

    // saturating select
    always_comb begin
      if (!low_sum[2]) begin
        count_next = {count[STATUS_WIDTH-1:2], low_sum[1:0]};
      end else if (upper_full) begin
        count_next = '1;
      end else begin
        count_next = {upper_sum, low_sum[1:0]};
      end
    end

    pmu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(counter_enable),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || status_clear[counter]) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign status_register[counter] = count;
  end

  // link reset flag
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      link_reset <= 1'b1;
    end else if (status_clear[STATUS_FLAGS]) begin
      link_reset <= 1'b0;
    end
  end

  assign status_register[STATUS_FLAGS] = {31'd0, link_reset};

  // status read
  always_comb begin
    status_value = '0;
    for (int index = 0; index < STATUS_REGISTERS; index++) begin
      status_value = status_value
                     | ({STATUS_WIDTH{status_index == 5'(index)}} & status_register[index]);
    end
  end

endmodule
