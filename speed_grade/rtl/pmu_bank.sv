// The bank engine merges records into coalescing entries and applies them to its counter SRAM.
// A record merges into the open entry of its index, or opens the lowest free entry when there is none
// or its sum would overflow. Entries drain oldest first, read in one cycle and written back updated in
// the next. An update that would raise an event while the event slot is full is not written, and its
// entry waits, blocked, while the others keep draining.
module pmu_bank #(
  parameter int BANK_ID = 0,
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arrival_valid,
  input  logic [7:0]  arrival_index,
  input  logic [10:0] arrival_stall,
  input  logic        arrival_end,
  output logic        ready,
  output logic        blocked,

  output logic        event_push,
  output logic [31:0] event_data,
  input  logic        event_credit,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [57:0] access_data,
  output logic        response_valid,
  output logic        response_busy,
  output logic [57:0] response_data
);

  import pmu_pkg::*;

  // Entry counts up to 12 fit the 4-bit free count.
  localparam int COUNT_WIDTH = 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam logic [BANK_WIDTH-1:0] BANK = BANK_ID[BANK_WIDTH-1:0];

  // Bit of the age order that holds whether entry first is older than entry second (first < second).
  function automatic int pair_bit(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // transport register
  logic                   transport_valid;
  logic [INDEX_WIDTH-1:0] transport_index;
  logic [STALL_WIDTH-1:0] transport_stall;
  logic                   transport_end;

  // coalescing entries
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_open;
  logic [ENTRIES-1:0]     entry_blocked;
  logic [INDEX_WIDTH-1:0] entry_index [ENTRIES];
  logic [SUM_WIDTH-1:0]   entry_sum [ENTRIES];
  logic [ENDS_WIDTH-1:0]  entry_ends [ENTRIES];
  logic [PAIRS-1:0]       age_order;

  // drain register
  logic                   drain_valid;
  logic [ENTRIES-1:0]     drain_entry;
  logic [INDEX_WIDTH-1:0] drain_index;

  // event slot
  logic                   slot_full;
  logic [EVENT_WIDTH-1:0] slot_data;
  logic [1:0]             credit;

  // pending counter access
  logic                   access_pending;
  logic                   pending_write;
  logic [INDEX_WIDTH-1:0] pending_index;
  logic [ENTRY_USED_WIDTH-1:0] pending_data;
  logic                   read_return;

  // reset sweep
  logic                   sweep_active;
  logic [INDEX_WIDTH-1:0] sweep_address;

  // counter SRAM port
  logic                   ram_enable;
  logic                   ram_write;
  logic [INDEX_WIDTH-1:0] ram_address;
  logic [INDEX_WIDTH-1:0] address_base;
  logic [ENTRY_WIDTH-1:0] ram_write_data;
  logic [ENTRY_WIDTH-1:0] ram_read_data;

  // merge
  logic [ENTRIES-1:0]     hit;
  logic [SUM_WIDTH-1:0]   hit_sum;
  logic [ENDS_WIDTH-1:0]  hit_ends;
  logic [SUM_WIDTH:0]     merged_sum;
  logic [ENDS_WIDTH:0]    merged_ends;
  logic                   merge_overflow;
  logic                   merge;
  logic [ENTRIES-1:0]     lowest_free;
  logic [ENTRIES-1:0]     allocate;

  // drain pick
  logic [ENTRIES-1:0]     pending_match;
  logic [ENTRIES-1:0]     candidate;
  logic [ENTRIES-1:0]     pick;
  logic [ENTRIES-1:0]     valid_pick;
  logic [ENTRIES-1:0]     unblocked_pick;
  logic                   pick_any;
  logic [INDEX_WIDTH-1:0] valid_pick_index;
  logic [INDEX_WIDTH-1:0] unblocked_pick_index;
  logic [INDEX_WIDTH-1:0] free_pick_index;
  logic [INDEX_WIDTH-1:0] pick_index;
  logic                   ram_free;

  // drain write
  logic [SUM_WIDTH-1:0]   drain_sum;
  logic [ENDS_WIDTH-1:0]  drain_ends;
  logic [SUM_WIDTH-1:0]   stall_low;
  logic                   stall_carry;
  logic [STALL_COUNT_WIDTH-SUM_WIDTH-1:0] stall_high_next;
  logic                   stall_high_full;
  logic [ENDS_WIDTH-1:0]  episode_low;
  logic                   episode_carry;
  logic [EPISODE_COUNT_WIDTH-ENDS_WIDTH-1:0] episode_high;
  logic [EPISODE_COUNT_WIDTH-ENDS_WIDTH-1:0] episode_high_next;
  logic [STALL_COUNT_WIDTH:0] stall_total;
  logic [EPISODE_COUNT_WIDTH-1:0] episode_total;
  logic                   armed_full;
  logic                   raises_event;
  logic                   slot_accepts;
  logic                   refuse;
  logic                   write_back;
  logic                   write_if_carry;
  logic                   slot_load;
  logic [ENTRY_WIDTH-1:0] updated_word;
  (* keep *)
  logic                   drain_write_select;
  logic [ENTRY_WIDTH-1:0] drain_write_data;
  logic [ENTRY_WIDTH-1:0] access_write_data;
  logic [EVENT_WIDTH-1:0] new_event;

  // access control and flags
  logic                   index_busy;
  logic                   access_go;
  logic                   pending_next;
  logic                   sweep_next;
  logic [COUNT_WIDTH-1:0] free_count;
  logic [COUNT_WIDTH-1:0] needed_count;

  // transport register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      transport_index <= '0;
      transport_stall <= '0;
      transport_end <= 1'b0;
    end else begin
      transport_valid <= arrival_valid;
      if (arrival_valid) begin
        transport_index <= arrival_index;
        transport_stall <= arrival_stall;
        transport_end <= arrival_end;
      end
    end
  end

  // merge compare and select
  always_comb begin
    hit_sum = '0;
    hit_ends = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = transport_valid & entry_open[i] & (entry_index[i] == transport_index);
      hit_sum = hit_sum | (entry_sum[i] & {SUM_WIDTH{hit[i]}});
      hit_ends = hit_ends | (entry_ends[i] & {ENDS_WIDTH{hit[i]}});
    end
  end

  // merge add
  pmu_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_merge_sum (
    .a         (hit_sum),
    .b         ({{(SUM_WIDTH - STALL_WIDTH){1'b0}}, transport_stall}),
    .carry_in  (1'b0),
    .sum       (merged_sum[SUM_WIDTH-1:0]),
    .carry_out (merged_sum[SUM_WIDTH])
  );

  pmu_prefix_adder #(
    .WIDTH (ENDS_WIDTH)
  ) u_merge_ends (
    .a         (hit_ends),
    .b         ('0),
    .carry_in  (transport_end),
    .sum       (merged_ends[ENDS_WIDTH-1:0]),
    .carry_out (merged_ends[ENDS_WIDTH])
  );

  assign merge_overflow = merged_sum[SUM_WIDTH] | merged_ends[ENDS_WIDTH];
  assign merge = (|hit) & ~merge_overflow;

  // lowest free entry
  always_comb begin
    logic seen_free;
    seen_free = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest_free[i] = ~entry_valid[i] & ~seen_free;
      seen_free = seen_free | ~entry_valid[i];
    end
  end

  assign allocate = lowest_free & {ENTRIES{transport_valid & ~merge}};

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      entry_blocked <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
          entry_open[i] <= 1'b1;
          entry_blocked[i] <= 1'b0;
        end else begin
          entry_valid[i] <= entry_valid[i] & ~(drain_entry[i] & write_back);
          entry_open[i] <= entry_open[i] & ~(hit[i] & merge_overflow) & ~pick[i];
          entry_blocked[i] <= entry_blocked[i] | (drain_entry[i] & refuse);
        end
      end
    end
  end

  // The lowest free entry takes the record's fields whenever one is present, so the late overflow
  // decision only reaches the valid, open and age bits. A free entry's fields are never read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_index[i] <= '0;
        entry_sum[i] <= '0;
        entry_ends[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (lowest_free[i] & transport_valid) begin
          entry_index[i] <= transport_index;
          entry_sum[i] <= {{(SUM_WIDTH - STALL_WIDTH){1'b0}}, transport_stall};
          entry_ends[i] <= {{(ENDS_WIDTH - 1){1'b0}}, transport_end};
        end else if (hit[i] & ~merge_overflow) begin
          entry_sum[i] <= merged_sum[SUM_WIDTH-1:0];
          entry_ends[i] <= merged_ends[ENDS_WIDTH-1:0];
        end
      end
    end
  end

  // age order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_order <= '0;
    end else begin
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (allocate[first]) begin
            age_order[pair_bit(first, second)] <= 1'b0;
          end else if (allocate[second]) begin
            age_order[pair_bit(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  // drain candidates
  assign ram_free = ~drain_valid & ~sweep_active;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending_match[i] = entry_valid[i] & (entry_index[i] == pending_index);
      candidate[i] = entry_valid[i] & (~entry_blocked[i] | ~slot_full)
                     & (~access_pending | pending_match[i]);
    end
  end

  // oldest candidate
  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] candidates,
                                                input logic [PAIRS-1:0] order);
    logic [ENTRIES-1:0] winner;
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = candidates[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] & ~(candidates[j] & order[pair_bit(j, i)]);
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        winner[i] = winner[i] & ~(candidates[j] & ~order[pair_bit(i, j)]);
      end
    end
    return winner;
  endfunction

  assign pick = oldest(candidate, age_order) & {ENTRIES{ram_free}};
  assign pick_any = |pick;

  // Index of the pick
  // With an access pending, every pick has the pending index. Otherwise the candidates do not
  // depend on the pending compare, so the index comes from picks made without it. These are made
  // both with and without the blocked entries, and slot_full chooses between them last.
  assign valid_pick = oldest(entry_valid, age_order);
  assign unblocked_pick = oldest(entry_valid & ~entry_blocked, age_order);

  always_comb begin
    valid_pick_index = '0;
    unblocked_pick_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_pick_index = valid_pick_index | (entry_index[i] & {INDEX_WIDTH{valid_pick[i]}});
      unblocked_pick_index = unblocked_pick_index | (entry_index[i] & {INDEX_WIDTH{unblocked_pick[i]}});
    end
  end

  assign free_pick_index = (slot_full ? unblocked_pick_index : valid_pick_index)
                           & {INDEX_WIDTH{ram_free & ~access_pending}};
  assign pick_index = access_pending ? pending_index : free_pick_index;

  // drain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_entry <= '0;
      drain_index <= '0;
    end else begin
      drain_valid <= pick_any;
      drain_entry <= pick;
      if (pick_any) begin
        drain_index <= pick_index;
      end
    end
  end

  // drained sum and ends
  always_comb begin
    drain_sum = '0;
    drain_ends = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_sum = drain_sum | (entry_sum[i] & {SUM_WIDTH{drain_entry[i]}});
      drain_ends = drain_ends | (entry_ends[i] & {ENDS_WIDTH{drain_entry[i]}});
    end
  end

  // stall count
  // The drained sum only reaches the low half. The high half is incremented from the read data
  // alone, and the low half's carry selects it at the end.
  pmu_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_stall_low (
    .a         (ram_read_data[SUM_WIDTH-1:0]),
    .b         (drain_sum),
    .carry_in  (1'b0),
    .sum       (stall_low),
    .carry_out (stall_carry)
  );

  pmu_prefix_adder #(
    .WIDTH (STALL_COUNT_WIDTH - SUM_WIDTH)
  ) u_stall_high (
    .a         (ram_read_data[STALL_COUNT_WIDTH-1:SUM_WIDTH]),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (stall_high_next),
    .carry_out (stall_high_full)
  );

  assign stall_total = {stall_carry & stall_high_full,
                        stall_carry ? stall_high_next : ram_read_data[STALL_COUNT_WIDTH-1:SUM_WIDTH],
                        stall_low};

  // episode count
  assign episode_high = ram_read_data[STALL_COUNT_WIDTH + ENDS_WIDTH +: EPISODE_COUNT_WIDTH - ENDS_WIDTH];

  pmu_prefix_adder #(
    .WIDTH (ENDS_WIDTH)
  ) u_episode_low (
    .a         (ram_read_data[STALL_COUNT_WIDTH +: ENDS_WIDTH]),
    .b         (drain_ends),
    .carry_in  (1'b0),
    .sum       (episode_low),
    .carry_out (episode_carry)
  );

  pmu_prefix_adder #(
    .WIDTH (EPISODE_COUNT_WIDTH - ENDS_WIDTH)
  ) u_episode_high (
    .a         (episode_high),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (episode_high_next),
    .carry_out ()
  );

  assign episode_total = {episode_carry ? episode_high_next : episode_high, episode_low};

  // event raise
  assign armed_full = stall_high_full & ram_read_data[ARM_BIT];
  assign raises_event = stall_carry & armed_full;

  assign updated_word = {{(ENTRY_WIDTH - ENTRY_USED_WIDTH){1'b0}},
                         ram_read_data[CRITICAL_BIT],
                         ram_read_data[ARM_BIT] & ~stall_total[STALL_COUNT_WIDTH],
                         episode_total,
                         stall_total[STALL_COUNT_WIDTH-1:0]};

  assign new_event = {episode_total[EVENT_WIDTH-KEY_WIDTH-2:0],
                      ram_read_data[CRITICAL_BIT],
                      index_key(BANK, drain_index)};

  // write or refuse
  assign event_push = slot_full & (credit != 2'd0);
  assign slot_accepts = ~slot_full | event_push;
  assign refuse = raises_event & (drain_valid & ~slot_accepts);
  assign write_back = drain_valid & ~refuse;
  assign slot_load = raises_event & (drain_valid & slot_accepts);

  // event slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_data <= '0;
    end else begin
      if (slot_load) begin
        slot_full <= 1'b1;
        slot_data <= new_event;
      end else if (event_push) begin
        slot_full <= 1'b0;
      end
    end
  end

  assign event_data = slot_data;

  // event queue credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - {1'b0, event_push} + {1'b0, event_credit};
    end
  end

  // Ready is always clear while an access is pending, so the access needs no test of it.
  assign index_busy = access_pending & slot_full & (|(pending_match & entry_blocked));
  assign access_go = access_pending & ram_free & ~transport_valid & ~arrival_valid & ~(|pending_match);
  assign pending_next = access_valid | (access_pending & ~index_busy & ~access_go);

  // pending access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      pending_write <= 1'b0;
      pending_index <= '0;
      pending_data <= '0;
      read_return <= 1'b0;
    end else begin
      access_pending <= pending_next;
      if (access_valid) begin
        pending_write <= access_write;
        pending_index <= access_index;
        pending_data <= access_data;
      end
      read_return <= access_go & ~pending_write;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_busy <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= index_busy | (access_go & pending_write) | read_return;
      response_busy <= index_busy;
      response_data <= ram_read_data[ENTRY_USED_WIDTH-1:0] & {ENTRY_USED_WIDTH{read_return}};
    end
  end

  // reset sweep
  assign sweep_next = sweep_active & (sweep_address != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_active <= sweep_next;
      if (sweep_active) begin
        sweep_address <= sweep_address + 1'b1;
      end
    end
  end

  // free entries against records in flight
  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + {{(COUNT_WIDTH - 1){1'b0}}, ~entry_valid[i]};
    end
  end

  assign needed_count = {{(COUNT_WIDTH - 1){1'b0}}, transport_valid}
                        + {{(COUNT_WIDTH - 1){1'b0}}, arrival_valid}
                        + {{(COUNT_WIDTH - 1){1'b0}}, ready}
                        + 1'b1;

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      blocked <= 1'b0;
    end else begin
      ready <= (free_count >= needed_count) & ~pending_next & ~sweep_next;
      blocked <= (&(entry_valid & entry_blocked)) & slot_full;
    end
  end

  // SRAM port
  assign ram_enable = sweep_active | drain_valid | pick_any | access_go;

  // The stall carry comes last, so the drained word's write enable is split on it. Without a carry
  // the word is always written, and with one it is written unless its event finds the slot full.
  assign write_if_carry = drain_valid & ~(armed_full & ~slot_accepts);
  assign ram_write = sweep_active | (access_go & pending_write) | write_if_carry
                     | (drain_valid & ~stall_carry);

  // The pick's index is zero unless the SRAM is free and no access is pending, so it joins the
  // address of the other cases in a final OR.
  always_comb begin
    if (sweep_active) begin
      address_base = sweep_address;
    end else if (drain_valid) begin
      address_base = drain_index;
    end else if (access_pending) begin
      address_base = pending_index;
    end else begin
      address_base = '0;
    end
  end

  assign ram_address = address_base | free_pick_index;

  // Write data as two AND legs into one OR, so that the short legs can take hold delay on their
  // own pins, off the updated word's path. The drain leg's select is kept as a net of its own, so
  // that delay put on it does not slow the pick and the address, which read drain_valid too. The
  // sweep writes zero with both legs off.
  assign drain_write_select = drain_valid;
  assign drain_write_data = updated_word & {ENTRY_WIDTH{drain_write_select}};
  assign access_write_data = {{(ENTRY_WIDTH - ENTRY_USED_WIDTH){1'b0}},
                              pending_data & {ENTRY_USED_WIDTH{ram_free}}};
  assign ram_write_data = drain_write_data | access_write_data;

  pmu_counter_ram u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

endmodule
