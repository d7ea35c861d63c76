`timescale 1ns / 1ps

// Self-checking top-level testbench of frangipani_pmu
module tb_frangipani_pmu;

  import pmu_pkg::*;

  localparam real CFG_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int REPORT_LIMIT = 10;
  localparam int LATENCY_LIMIT = 10;
  localparam int STATUS_DROP_COUNTERS = 16;
  localparam int RECORDS_PROCESSED_AFTER = 265;

  // Outputs are judged only after the reset has acted, because gate-level runs
  // start from random flop values. The event port gets 12 cycles to fall, two
  // more than the synchronizer, delay line and output flop need.
  localparam int CORE_SETTLE_CYCLES = 16;
  localparam int EV_QUIET_CYCLES = 12;
  localparam int LINK_SETTLE_EDGES = 3;

  // cfg_clk rises on odd picoseconds, while clk edges and the input changes
  // after them land on even ones at 1.176 ns. This keeps the two clocks from
  // ever sharing a timestep, which would make the crossing order arbitrary.
  localparam real CFG_OFFSET_NS = 0.613;

  // pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [NUM_PORTS-1:0] rec_valid = '0;
  logic [RECORD_WIDTH-1:0] rec_data [NUM_PORTS] = '{default: '0};
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [LINK_WIDTH-1:0] cfg_in_data = '0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [LINK_WIDTH-1:0] cfg_out_data;
  logic ev_valid;
  logic ev_ready = 1'b1;
  logic [EVENT_WIDTH-1:0] ev_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  frangipani_pmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .rec0_valid   (rec_valid[0]),
    .rec0_data    (rec_data[0]),
    .rec1_valid   (rec_valid[1]),
    .rec1_data    (rec_data[1]),
    .rec2_valid   (rec_valid[2]),
    .rec2_data    (rec_data[2]),
    .rec3_valid   (rec_valid[3]),
    .rec3_data    (rec_data[3]),
    .rec4_valid   (rec_valid[4]),
    .rec4_data    (rec_data[4]),
    .rec5_valid   (rec_valid[5]),
    .rec5_data    (rec_data[5]),
    .rec6_valid   (rec_valid[6]),
    .rec6_data    (rec_data[6]),
    .rec7_valid   (rec_valid[7]),
    .rec7_data    (rec_data[7]),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data (cfg_out_data),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // trace contents
  typedef struct packed {
    int cycle;
    logic [NUM_PORTS-1:0] mask;
    logic [NUM_PORTS*RECORD_WIDTH-1:0] records;
  } record_item_t;

  typedef enum logic [1:0] {
    CONTROL_EVREADY,
    CONTROL_RST,
    CONTROL_CFGRST,
    CONTROL_OUTREADY
  } control_kind_e;

  typedef struct packed {
    int cycle;
    control_kind_e kind;
    logic level;
  } control_item_t;

  typedef struct packed {
    int cycle;
    logic [LINK_WIDTH-1:0] beat;
  } beat_item_t;

  typedef struct packed {
    int cycle;
    logic [EVENT_WIDTH-1:0] data;
  } event_item_t;

  record_item_t record_items[$];
  control_item_t control_items[$];
  beat_item_t request_beats[$];
  int end_cycle = -1;

  logic exact_mode = 1'b1;
  event_item_t expected_events[$];
  event_item_t bank_events[NUM_BANKS][$];
  logic [LINK_WIDTH-1:0] expected_responses[$];
  string figure_names[$];
  longint figure_values[$];

  // run state
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 1.176;
  int cycle = 0;
  int mismatches = 0;
  logic core_judged = 1'b0;
  logic link_judged = 1'b0;

  int record_index = 0;
  int control_index = 0;
  int event_index = 0;
  int bank_index[NUM_BANKS] = '{default: 0};
  int beat_index = 0;
  int response_index = 0;

  longint records_driven = 0;
  int first_record_cycle = -1;
  int last_record_cycle = -1;
  int first_event_cycle = -1;
  int events_seen = 0;

  logic expect_data_beat = 1'b0;
  logic [3:0] request_opcodes[$];
  logic [4:0] request_indices[$];
  int drop_counters_read = 0;
  logic [STATUS_WIDTH-1:0] status_values[STATUS_REGISTERS] = '{default: '0};
  logic [STATUS_REGISTERS-1:0] status_seen = '0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  // The simulator goes on after an assertion fails, so the run ends after a
  // few of them to keep the log short.
  int protocol_errors = 0;

  task automatic protocol_failed();
    protocol_errors++;
    if (protocol_errors >= REPORT_LIMIT) begin
      $display("BENCH FAIL stopped after %0d protocol errors", protocol_errors);
      $finish;
    end
  endtask

  // trace reading
  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r")) last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic int open_trace(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch($sformatf("cannot open %s", path));
    end
    return fd;
  endfunction

  function automatic void load_stimulus(string path);
    int fd;
    string line;
    string word;
    int fields;
    int line_number = 0;
    int previous_cycle = 0;
    int line_cycle;
    logic [NUM_PORTS-1:0] mask;
    logic [RECORD_WIDTH-1:0] data [NUM_PORTS];
    logic [LINK_WIDTH-1:0] beat;
    int level;
    record_item_t record_item;
    control_item_t control_item;
    beat_item_t beat_item;

    fd = open_trace(path);
    if (fd == 0) return;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;

      fields = $sscanf(line, "%d %s", line_cycle, word);
      if (fields != 2) begin
        mismatch($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      if (line_cycle < previous_cycle) begin
        mismatch($sformatf("%s:%0d: cycle %0d out of order", path, line_number, line_cycle));
      end
      previous_cycle = line_cycle;

      case (word)
        "rec": begin
          fields = $sscanf(line, "%d %s %h %h %h %h %h %h %h %h %h", line_cycle, word, mask,
                           data[0], data[1], data[2], data[3], data[4], data[5], data[6],
                           data[7]);
          if (fields != 11) begin
            mismatch($sformatf("%s:%0d: bad record line", path, line_number));
          end
          if (record_items.size() > 0 && record_items[$].cycle == line_cycle) begin
            mismatch($sformatf("%s:%0d: second record line for cycle %0d", path, line_number,
                               line_cycle));
          end
          record_item.cycle = line_cycle;
          record_item.mask = mask;
          for (int port = 0; port < NUM_PORTS; port++) begin
            record_item.records[port*RECORD_WIDTH+:RECORD_WIDTH] = data[port];
          end
          record_items.push_back(record_item);
        end
        "evready", "rst", "cfgrst", "outready": begin
          fields = $sscanf(line, "%d %s %d", line_cycle, word, level);
          if (fields != 3 || (level != 0 && level != 1)) begin
            mismatch($sformatf("%s:%0d: bad level line", path, line_number));
          end
          control_item.cycle = line_cycle;
          control_item.level = level[0];
          case (word)
            "evready": control_item.kind = CONTROL_EVREADY;
            "rst": control_item.kind = CONTROL_RST;
            "cfgrst": control_item.kind = CONTROL_CFGRST;
            default: control_item.kind = CONTROL_OUTREADY;
          endcase
          control_items.push_back(control_item);
        end
        "cfg": begin
          fields = $sscanf(line, "%d %s %h", line_cycle, word, beat);
          if (fields != 3) begin
            mismatch($sformatf("%s:%0d: bad cfg line", path, line_number));
          end
          beat_item.cycle = line_cycle;
          beat_item.beat = beat;
          request_beats.push_back(beat_item);
        end
        "end": end_cycle = line_cycle;
        default: mismatch($sformatf("%s:%0d: unknown item '%s'", path, line_number, word));
      endcase
    end
    $fclose(fd);
    if (end_cycle < 0) begin
      mismatch($sformatf("%s: no end line", path));
    end
  endfunction

  function automatic void load_expected(string path);
    int fd;
    string line;
    string word;
    string mode;
    string name;
    int fields;
    int line_number = 0;
    int event_cycle;
    logic [EVENT_WIDTH-1:0] event_data;
    logic [LINK_WIDTH-1:0] beat;
    longint value;
    logic mode_seen = 1'b0;
    event_item_t event_item;

    fd = open_trace(path);
    if (fd == 0) return;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;

      fields = $sscanf(line, "%s", word);
      case (word)
        "mode": begin
          fields = $sscanf(line, "%s %s", word, mode);
          if (mode_seen || fields != 2 || (mode != "exact" && mode != "bank")) begin
            mismatch($sformatf("%s:%0d: bad mode line", path, line_number));
          end
          exact_mode = (mode == "exact");
          mode_seen = 1'b1;
        end
        "ev": begin
          fields = $sscanf(line, "%s %d %h", word, event_cycle, event_data);
          if (fields != 3) begin
            mismatch($sformatf("%s:%0d: bad ev line", path, line_number));
          end
          if (exact_mode && expected_events.size() > 0 &&
              event_cycle <= expected_events[$].cycle) begin
            mismatch($sformatf("%s:%0d: ev cycle %0d out of order", path, line_number,
                               event_cycle));
          end
          event_item.cycle = event_cycle;
          event_item.data = event_data;
          expected_events.push_back(event_item);
        end
        "rsp": begin
          fields = $sscanf(line, "%s %h", word, beat);
          if (fields != 2) begin
            mismatch($sformatf("%s:%0d: bad rsp line", path, line_number));
          end
          expected_responses.push_back(beat);
        end
        "figure": begin
          fields = $sscanf(line, "%s %s %d", word, name, value);
          if (fields != 3) begin
            mismatch($sformatf("%s:%0d: bad figure line", path, line_number));
          end
          figure_names.push_back(name);
          figure_values.push_back(value);
        end
        default: mismatch($sformatf("%s:%0d: unknown item '%s'", path, line_number, word));
      endcase
      if (!mode_seen) begin
        mismatch($sformatf("%s:%0d: mode must come first", path, line_number));
        mode_seen = 1'b1;
      end
    end
    $fclose(fd);

    // Bank mode keeps one queue per bank, because only the order inside a
    // bank is fixed once configuration traffic shifts the crossing by a cycle.
    if (!exact_mode) begin
      foreach (expected_events[item]) begin
        bank_events[key_bank(expected_events[item].data[KEY_WIDTH-1:0])].push_back(
            expected_events[item]);
      end
    end
  endfunction

  // input drive for one cycle
  task automatic drive_cycle(int drive);
    rec_valid = '0;
    while (record_index < record_items.size() && record_items[record_index].cycle < drive) begin
      record_index++;
    end
    if (record_index < record_items.size() && record_items[record_index].cycle == drive) begin
      rec_valid = record_items[record_index].mask;
      for (int port = 0; port < NUM_PORTS; port++) begin
        rec_data[port] = record_items[record_index].records[port*RECORD_WIDTH+:RECORD_WIDTH];
      end
      if (rec_valid != '0) begin
        records_driven += $countones(rec_valid);
        if (first_record_cycle < 0) first_record_cycle = drive;
        last_record_cycle = drive;
      end
      record_index++;
    end

    while (control_index < control_items.size() &&
           control_items[control_index].cycle <= drive) begin
      case (control_items[control_index].kind)
        CONTROL_EVREADY: ev_ready = control_items[control_index].level;
        CONTROL_RST: rst_n = control_items[control_index].level;
        CONTROL_CFGRST: cfg_rst_n = control_items[control_index].level;
        default: cfg_out_ready = control_items[control_index].level;
      endcase
      control_index++;
    end
  endtask

  // clk side checks
  int reset_cycles = 0;
  int release_cycle = -1;
  logic held_valid = 1'b0;
  logic [EVENT_WIDTH-1:0] held_data = '0;

  task automatic check_event(int seen_cycle, logic [EVENT_WIDTH-1:0] seen_data);
    int bank;

    events_seen++;
    if (first_event_cycle < 0) first_event_cycle = seen_cycle;
    if ($isunknown(seen_data)) begin
      mismatch($sformatf("ev cycle %0d: data %h has unknown bits", seen_cycle, seen_data));
      return;
    end

    if (exact_mode) begin
      while (event_index < expected_events.size() &&
             expected_events[event_index].cycle < seen_cycle) begin
        mismatch($sformatf("ev cycle %0d: expected %h, seen none",
                           expected_events[event_index].cycle,
                           expected_events[event_index].data));
        event_index++;
      end
      if (event_index < expected_events.size() &&
          expected_events[event_index].cycle == seen_cycle) begin
        if (expected_events[event_index].data !== seen_data) begin
          mismatch($sformatf("ev cycle %0d: expected %h, seen %h", seen_cycle,
                             expected_events[event_index].data, seen_data));
        end
        event_index++;
      end else begin
        mismatch($sformatf("ev cycle %0d: expected none, seen %h", seen_cycle, seen_data));
      end
    end else begin
      bank = key_bank(seen_data[KEY_WIDTH-1:0]);
      if (bank_index[bank] >= bank_events[bank].size()) begin
        mismatch($sformatf("ev cycle %0d bank %0d: expected none, seen %h", seen_cycle, bank,
                           seen_data));
      end else begin
        if (bank_events[bank][bank_index[bank]].data[12:0] !== seen_data[12:0]) begin
          mismatch($sformatf("ev cycle %0d bank %0d event %0d: expected %h, seen %h",
                             seen_cycle, bank, bank_index[bank],
                             bank_events[bank][bank_index[bank]].data, seen_data));
        end
        bank_index[bank]++;
      end
    end
  endtask

  // Called at the edge that ends cycle seen_cycle, with the values of that cycle.
  task automatic check_clk_edge(int seen_cycle);
    logic in_sweep;

    if (rst_n == 1'b0) begin
      reset_cycles++;
    end else begin
      if (reset_cycles > 0) release_cycle = seen_cycle;
      reset_cycles = 0;
    end
    if (reset_cycles >= CORE_SETTLE_CYCLES) core_judged = 1'b1;
    if (!core_judged) return;

    assert (!$isunknown(ev_valid))
    else begin
      $error("BENCH FAIL ev_valid unknown in cycle %0d", seen_cycle);
      protocol_failed();
    end

    in_sweep = rst_n && release_cycle >= 0 &&
               seen_cycle <= release_cycle + RECORDS_PROCESSED_AFTER;
    if (reset_cycles >= EV_QUIET_CYCLES || in_sweep) begin
      assert (ev_valid !== 1'b1)
      else begin
        $error("BENCH FAIL ev_valid high in cycle %0d during the core reset or sweep",
               seen_cycle);
        protocol_failed();
      end
    end

    if (held_valid && rst_n) begin
      assert (ev_valid === 1'b1 && ev_data === held_data)
      else begin
        $error("BENCH FAIL ev_valid or ev_data changed in cycle %0d with ev_ready low",
               seen_cycle);
        protocol_failed();
      end
    end
    held_valid = (ev_valid === 1'b1) && !ev_ready && rst_n;
    held_data = ev_data;

    if (ev_valid === 1'b1 && ev_ready) begin
      check_event(seen_cycle, ev_data);
    end
  endtask

  // link side
  int link_reset_edges = 0;
  logic response_held = 1'b0;
  logic [LINK_WIDTH-1:0] response_held_data = '0;
  int requests_complete = 0;

  function automatic void take_request_beat(logic [LINK_WIDTH-1:0] beat);
    if (expect_data_beat) begin
      expect_data_beat = 1'b0;
      requests_complete++;
      return;
    end
    request_opcodes.push_back(beat[63:60]);
    request_indices.push_back(beat[4:0]);
    if (beat[63:60] == OP_COUNTER_WRITE) begin
      expect_data_beat = 1'b1;
    end else begin
      requests_complete++;
    end
  endfunction

  task automatic check_response(logic [LINK_WIDTH-1:0] beat);
    int request;

    request = response_index;
    assert (response_index < requests_complete)
    else begin
      $error("BENCH FAIL response %0d in cycle %0d with only %0d requests sent",
             response_index, cycle, requests_complete);
      protocol_failed();
    end

    if (response_index >= expected_responses.size()) begin
      mismatch($sformatf("rsp %0d cycle %0d: expected none, seen %h", response_index, cycle,
                         beat));
    end else if (expected_responses[response_index] !== beat) begin
      mismatch($sformatf("rsp %0d cycle %0d: expected %h, seen %h", response_index, cycle,
                         expected_responses[response_index], beat));
    end

    // last value read of each status register
    if (request < request_opcodes.size() && request_opcodes[request] == OP_STATUS_READ &&
        request_indices[request] < STATUS_REGISTERS && beat[63:62] == RSP_OK) begin
      status_values[request_indices[request]] = beat[STATUS_WIDTH-1:0];
      status_seen[request_indices[request]] = 1'b1;
    end

    // no drops in the sustained workload
    if (test_name == "workload" && request < request_opcodes.size() &&
        request_opcodes[request] == OP_STATUS_READ &&
        request_indices[request] < STATUS_DROP_COUNTERS) begin
      drop_counters_read++;
      if (beat[ENTRY_USED_WIDTH-1:0] != '0) begin
        mismatch($sformatf("rsp %0d cycle %0d: status %0d reads %0d, expected no drops",
                           response_index, cycle, request_indices[request],
                           beat[STATUS_WIDTH-1:0]));
      end
    end
    response_index++;
  endtask

  task automatic check_cfg_edge();
    if (rst_n && cfg_rst_n) begin
      link_reset_edges = 0;
    end else begin
      link_reset_edges++;
      expect_data_beat = 1'b0;
    end
    if (link_reset_edges >= LINK_SETTLE_EDGES) link_judged = 1'b1;
    if (!link_judged) return;

    assert (!$isunknown(cfg_in_ready))
    else begin
      $error("BENCH FAIL cfg_in_ready unknown in cycle %0d", cycle);
      protocol_failed();
    end
    assert (!$isunknown(cfg_out_valid))
    else begin
      $error("BENCH FAIL cfg_out_valid unknown in cycle %0d", cycle);
      protocol_failed();
    end

    if (link_reset_edges >= LINK_SETTLE_EDGES) begin
      assert (cfg_in_ready === 1'b0 && cfg_out_valid === 1'b0)
      else begin
        $error("BENCH FAIL link open in cycle %0d during a reset", cycle);
        protocol_failed();
      end
    end

    if (response_held && link_reset_edges == 0) begin
      assert (cfg_out_valid === 1'b1 && cfg_out_data === response_held_data)
      else begin
        $error("BENCH FAIL cfg_out_valid or cfg_out_data changed in cycle %0d, ready low", cycle);
        protocol_failed();
      end
    end
    response_held = (cfg_out_valid === 1'b1) && !cfg_out_ready && link_reset_edges == 0;
    response_held_data = cfg_out_data;

    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      take_request_beat(cfg_in_data);
      beat_index++;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      check_response(cfg_out_data);
    end
  endtask

  // end of run
  function automatic longint figure_rate();
    longint span;
    span = last_record_cycle - first_record_cycle + 1;
    return (1000 * records_driven + span / 2) / span;
  endfunction

  function automatic void check_figure(string name, longint expected, logic measured,
                                       longint value);
    if (!measured) begin
      mismatch($sformatf("figure %s: expected %0d, not measured in this run", name, expected));
    end else if (value != expected) begin
      mismatch($sformatf("figure %s: expected %0d, seen %0d", name, expected, value));
    end
  endfunction

  task automatic finish_run();
    longint rate;
    longint latency;
    longint dropped;
    logic has_rate;
    logic has_latency;
    logic has_dropped;
    string name;

    if (exact_mode) begin
      while (event_index < expected_events.size()) begin
        mismatch($sformatf("ev cycle %0d: expected %h, seen none by the end",
                           expected_events[event_index].cycle,
                           expected_events[event_index].data));
        event_index++;
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        while (bank_index[bank] < bank_events[bank].size()) begin
          mismatch($sformatf("ev bank %0d event %0d: expected %h, seen none by the end", bank,
                             bank_index[bank], bank_events[bank][bank_index[bank]].data));
          bank_index[bank]++;
        end
      end
    end
    while (response_index < expected_responses.size()) begin
      mismatch($sformatf("rsp %0d: expected %h, seen none by the end", response_index,
                         expected_responses[response_index]));
      response_index++;
    end
    if (beat_index < request_beats.size()) begin
      mismatch($sformatf("%0d request beats not taken by the end",
                         request_beats.size() - beat_index));
    end

    // figures
    has_rate = records_driven > 0;
    rate = has_rate ? figure_rate() : 0;
    has_latency = first_event_cycle >= 0 && first_record_cycle >= 0;
    latency = has_latency ? first_event_cycle - first_record_cycle : 0;
    has_dropped = &status_seen[STATUS_BLOCKED-1:STATUS_DROPPED];
    dropped = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (status_seen[STATUS_DROPPED+port]) dropped += status_values[STATUS_DROPPED+port];
    end

    if (test_name == "workload") begin
      if (!has_rate) mismatch("workload drives no records");
      $display("tb: workload read %0d drop counters", drop_counters_read);
      $display("FIGURE records_per_kcycle %0d", rate);
    end
    if (test_name == "latency") begin
      if (!has_latency) begin
        mismatch("latency: no event transfer");
      end else if (latency > LATENCY_LIMIT) begin
        mismatch($sformatf("latency: first event %0d cycles after the first record, limit %0d",
                           latency, LATENCY_LIMIT));
      end
      $display("FIGURE event_latency_cycles %0d", latency);
    end
    if (test_name == "dump" && has_dropped) begin
      $display("FIGURE dump_dropped_records %0d", dropped);
    end

    // A figure named *_dropped_records is the sum of the last reads of dropped[0..7]. Other
    // names that the bench cannot see at the ports are only listed.
    foreach (figure_names[item]) begin
      name = figure_names[item];
      if (name == "records_per_kcycle") begin
        check_figure(name, figure_values[item], has_rate, rate);
      end else if (name == "event_latency_cycles") begin
        check_figure(name, figure_values[item], has_latency, latency);
      end else if (name.len() > 16 && name.substr(name.len() - 16, name.len() - 1) ==
                                      "_dropped_records") begin
        check_figure(name, figure_values[item], has_dropped, dropped);
      end else begin
        $display("tb: figure %s %0d of the model is not measured at the ports", name,
                 figure_values[item]);
      end
    end

    $display("tb: test %s, %0d cycles, %0d records, %0d events, %0d responses", test_name,
             end_cycle + 1, records_driven, events_seen, response_index);
    if (mismatches > 0) begin
      $error("BENCH FAIL %0d mismatches", mismatches);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // setup
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      mismatch("no +test=NAME");
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 2.0 * DRIVE_DELAY_NS) begin
      mismatch($sformatf("period_ns %f too short", period_ns));
    end
    load_stimulus({cases_dir, "/", test_name, ".stim"});
    load_expected({cases_dir, "/", test_name, ".exp"});
    if (mismatches > 0) begin
      $display("BENCH FAIL cannot run %s", test_name);
      $finish;
    end
    drive_cycle(0);

    fork
      begin
        #(period_ns / 2.0);
        forever begin
          #(period_ns / 2.0) clk = 1'b1;
          #(period_ns / 2.0) clk = 1'b0;
        end
      end
      begin
        #(CFG_OFFSET_NS);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
      begin
        #((end_cycle + WATCHDOG_MARGIN) * period_ns);
        $display("BENCH FAIL watchdog at cycle %0d, the run should end at %0d", cycle, end_cycle);
        $finish;
      end
    join_none
  end

  // clk side
  initial begin
    wait (end_cycle >= 0);
    forever begin
      @(posedge clk);
      check_clk_edge(cycle);
      if (cycle == end_cycle) finish_run();
      cycle++;
      #(DRIVE_DELAY_NS);
      drive_cycle(cycle);
    end
  end

  // link outputs from flops
  // cfg_in_ready and cfg_out_valid must move only at a cfg_clk edge. A change at any other time
  // means that a reset pin reaches them without a register, which the neighbour can sample
  // inside its setup window.
  realtime last_cfg_edge = 0.0;

  always @(posedge cfg_clk) last_cfg_edge = $realtime;

  always @(cfg_in_ready or cfg_out_valid) begin
    if ($realtime > 0.0 && $realtime != last_cfg_edge) begin
      $error("BENCH FAIL cfg_in_ready or cfg_out_valid moved at %0.3f ns, off a cfg_clk edge",
             $realtime);
      protocol_failed();
    end
  end

  // cfg_clk side
  initial begin
    wait (end_cycle >= 0);
    forever begin
      @(posedge cfg_clk);
      check_cfg_edge();
      #(DRIVE_DELAY_NS);
      if (beat_index < request_beats.size() && request_beats[beat_index].cycle <= cycle) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = request_beats[beat_index].beat;
      end else begin
        cfg_in_valid = 1'b0;
      end
    end
  end

endmodule
