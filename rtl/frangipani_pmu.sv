// Frangipani-PMU top level
module frangipani_pmu
  import pmu_pkg::*;
#(
  parameter int COALESCE_ENTRIES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  input  logic                    rec0_valid,
  input  logic [RECORD_WIDTH-1:0] rec0_data,
  input  logic                    rec1_valid,
  input  logic [RECORD_WIDTH-1:0] rec1_data,
  input  logic                    rec2_valid,
  input  logic [RECORD_WIDTH-1:0] rec2_data,
  input  logic                    rec3_valid,
  input  logic [RECORD_WIDTH-1:0] rec3_data,
  input  logic                    rec4_valid,
  input  logic [RECORD_WIDTH-1:0] rec4_data,
  input  logic                    rec5_valid,
  input  logic [RECORD_WIDTH-1:0] rec5_data,
  input  logic                    rec6_valid,
  input  logic [RECORD_WIDTH-1:0] rec6_data,
  input  logic                    rec7_valid,
  input  logic [RECORD_WIDTH-1:0] rec7_data,

  input  logic                    cfg_in_valid,
  output logic                    cfg_in_ready,
  input  logic [LINK_WIDTH-1:0]   cfg_in_data,
  output logic                    cfg_out_valid,
  input  logic                    cfg_out_ready,
  output logic [LINK_WIDTH-1:0]   cfg_out_data,

  output logic                    ev_valid,
  input  logic                    ev_ready,
  output logic [EVENT_WIDTH-1:0]  ev_data,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Scan chains are stitched in layout, so the ports only stand here.
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic link_close_n;
  logic link_cfg_rst_n;
  logic link_reset_n;

  assign link_reset_n = rst_n & cfg_rst_n;

  pmu_reset_sync #(.DELAY(8)) u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(core_rst_n)
  );

  pmu_reset_sync #(.DELAY(8)) u_link_reset (
    .clk        (clk),
    .reset_n    (link_reset_n),
    .test_mode  (test_mode),
    .reset_out_n(link_rst_n)
  );

  pmu_reset_sync #(.DELAY(0)) u_link_close (
    .clk        (cfg_clk),
    .reset_n    (link_reset_n),
    .test_mode  (test_mode),
    .reset_out_n(link_close_n)
  );

  pmu_reset_sync #(.DELAY(2)) u_link_cfg_reset (
    .clk        (cfg_clk),
    .reset_n    (link_reset_n),
    .test_mode  (test_mode),
    .reset_out_n(link_cfg_rst_n)
  );

  // record pins
  logic [NUM_PORTS-1:0]                   record_valid;
  logic [NUM_PORTS-1:0][RECORD_WIDTH-1:0] record_data;

  assign record_valid = {rec7_valid, rec6_valid, rec5_valid, rec4_valid,
                         rec3_valid, rec2_valid, rec1_valid, rec0_valid};
  assign record_data = {rec7_data, rec6_data, rec5_data, rec4_data,
                        rec3_data, rec2_data, rec1_data, rec0_data};

  // ports
  logic                                     sweep_busy;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]      head_request;
  logic [NUM_PORTS-1:0][INDEX_WIDTH-1:0]    head_index;
  logic [NUM_PORTS-1:0][STALL_WIDTH-1:0]    head_stall;
  logic [NUM_PORTS-1:0]                     head_end;
  logic [NUM_PORTS-1:0]                     port_grant;
  logic [NUM_PORTS-1:0]                     port_blocked_pop;
  logic [NUM_PORTS-1:0]                     port_dropped;
  logic [NUM_PORTS-1:0]                     port_blocked;
  logic [NUM_PORTS-1:0]                     end_valid;
  logic [NUM_PORTS-1:0][3:0]                end_victim;
  logic [NUM_PORTS-1:0][DURATION_WIDTH-1:0] end_duration;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    pmu_port u_port (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .sweep_busy  (sweep_busy),
      .record_valid(record_valid[port]),
      .record_data (record_data[port]),
      .head_request(head_request[port]),
      .head_index  (head_index[port]),
      .head_stall  (head_stall[port]),
      .head_end    (head_end[port]),
      .grant       (port_grant[port]),
      .blocked_pop (port_blocked_pop[port]),
      .dropped     (port_dropped[port]),
      .blocked_drop(port_blocked[port]),
      .end_valid   (end_valid[port]),
      .end_victim  (end_victim[port]),
      .end_duration(end_duration[port])
    );
  end

  // crossbar
  logic [NUM_BANKS-1:0]                   bank_ready;
  logic [NUM_BANKS-1:0]                   bank_blocked;
  logic [NUM_BANKS-1:0]                   switch_valid;
  logic [NUM_BANKS-1:0][INDEX_WIDTH-1:0]  switch_index;
  logic [NUM_BANKS-1:0][STALL_WIDTH-1:0]  switch_stall;
  logic [NUM_BANKS-1:0]                   switch_end;

  pmu_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_request    (head_request),
    .head_index      (head_index),
    .head_stall      (head_stall),
    .head_end        (head_end),
    .port_grant      (port_grant),
    .port_blocked_pop(port_blocked_pop),
    .bank_ready      (bank_ready),
    .bank_blocked    (bank_blocked),
    .switch_valid    (switch_valid),
    .switch_index    (switch_index),
    .switch_stall    (switch_stall),
    .switch_end      (switch_end)
  );

  // banks
  logic [NUM_BANKS-1:0]                        event_push;
  logic [NUM_BANKS-1:0][EVENT_WIDTH-1:0]       event_data;
  logic [NUM_BANKS-1:0]                        event_credit;
  logic [NUM_BANKS-1:0]                        bank_access_valid;
  logic                                        access_write;
  logic [INDEX_WIDTH-1:0]                      access_index;
  logic [ENTRY_USED_WIDTH-1:0]                 access_data;
  logic [NUM_BANKS-1:0]                        bank_response_valid;
  logic [NUM_BANKS-1:0]                        bank_response_busy;
  logic [NUM_BANKS-1:0][ENTRY_USED_WIDTH-1:0]  bank_response_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    pmu_bank #(
      .BANK_ID(bank),
      .ENTRIES(COALESCE_ENTRIES)
    ) u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .arrival_valid (switch_valid[bank]),
      .arrival_index (switch_index[bank]),
      .arrival_stall (switch_stall[bank]),
      .arrival_end   (switch_end[bank]),
      .ready         (bank_ready[bank]),
      .blocked       (bank_blocked[bank]),
      .event_push    (event_push[bank]),
      .event_data    (event_data[bank]),
      .event_credit  (event_credit[bank]),
      .access_valid  (bank_access_valid[bank]),
      .access_write  (access_write),
      .access_index  (access_index),
      .access_data   (access_data),
      .response_valid(bank_response_valid[bank]),
      .response_busy (bank_response_busy[bank]),
      .response_data (bank_response_data[bank])
    );
  end

  // event queue
  pmu_event_queue u_event_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_push  (event_push),
    .event_data  (event_data),
    .event_credit(event_credit),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data)
  );

  // histogram
  logic                        protocol_error;
  logic [1:0]                  hist_dropped;
  logic                        hist_access_valid;
  logic                        hist_access_clear;
  logic [INDEX_WIDTH-1:0]      hist_access_address;
  logic                        hist_response_valid;
  logic [HIST_COUNT_WIDTH-1:0] hist_response_data;

  pmu_histogram u_histogram (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .end_valid          (end_valid),
    .end_victim         (end_victim),
    .end_duration       (end_duration),
    .sweep_busy         (sweep_busy),
    .protocol_error     (protocol_error),
    .hist_dropped       (hist_dropped),
    .hist_access_valid  (hist_access_valid),
    .hist_access_clear  (hist_access_clear),
    .hist_access_address(hist_access_address),
    .hist_response_valid(hist_response_valid),
    .hist_response_data (hist_response_data)
  );

  // configuration
  pmu_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .link_rst_n         (link_rst_n),
    .cfg_clk            (cfg_clk),
    .link_close_n       (link_close_n),
    .link_cfg_rst_n     (link_cfg_rst_n),
    .scan_en            (scan_en),
    .sweep_busy         (sweep_busy),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .bank_access_valid  (bank_access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_data        (access_data),
    .bank_response_valid(bank_response_valid),
    .bank_response_busy (bank_response_busy),
    .bank_response_data (bank_response_data),
    .hist_access_valid  (hist_access_valid),
    .hist_access_clear  (hist_access_clear),
    .hist_access_address(hist_access_address),
    .hist_response_valid(hist_response_valid),
    .hist_response_data (hist_response_data),
    .port_dropped       (port_dropped),
    .port_blocked       (port_blocked),
    .protocol_error     (protocol_error),
    .hist_dropped       (hist_dropped)
  );

endmodule
