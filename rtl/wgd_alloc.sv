// Segment and record slot allocator of one core
module wgd_alloc
  import wgd_pkg::*;
#(
  // The core number only names the instance, so it is unused inside
  /* verilator lint_off UNUSEDPARAM */
  parameter int CORE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] reg_total,
  input  logic [6:0] shm_total,
  input  logic totals_write,
  input  logic pick_enable,
  input  logic [7:0] pick_reg_need,
  input  logic [6:0] pick_shm_need,
  input  logic [4:0] pick_waves,
  input  logic pick_barrier,
  input  logic [6:0] pick_dispatch,
  input  logic pick_reg_held,
  input  logic [7:0] pick_reg_base,
  input  logic pick_shm_held,
  input  logic [5:0] pick_shm_base,
  input  logic [7:0] hold_reg_base,
  input  logic [7:0] hold_reg_size,
  input  logic [6:0] hold_shm_base,
  input  logic [6:0] hold_shm_size,
  output logic result_valid,
  output logic [5:0] result_slot,
  output logic [7:0] result_reg_base,
  output logic [5:0] result_shm_base,
  output logic [7:0] reg_run,
  output logic [10:0] reg_run_applied,
  output logic [6:0] shm_run,
  output logic [10:0] shm_run_applied,
  input  logic read_enable,
  input  logic [5:0] read_slot,
  output logic slot_busy,
  output logic [63:0] read_record,
  output logic flag_miss
);

  logic [SUM_BITS-1:0] reg_applied;
  logic [SUM_BITS-1:0] shm_applied;

  localparam int REG_BITS = $clog2(REG_SEGMENTS);
  localparam int SHM_BITS = $clog2(SHM_SEGMENTS);
  localparam int SLOT_BITS = $clog2(RECORDS);
  localparam int REG_END_BITS = REG_NEED_BITS + 1;
  localparam int SHM_END_BITS = SHM_NEED_BITS + 1;

  // Every workgroup holds at least one register segment, so a core never has more records in
  // flight than REG_SEGMENTS. Slots from there up are never taken and read as free.
  localparam int SLOTS = (REG_SEGMENTS < RECORDS) ? REG_SEGMENTS : RECORDS;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);

  // Only with 32 slots of 64 does the slot field have a spare top bit, which then carries
  // each slot's generation. Other settings decode the whole field as before.
  localparam bit GENERATIONS = (SLOT_INDEX_BITS == SLOT_BITS - 1);

  logic reset;

  logic broadcast_valid;
  logic [REG_NEED_BITS-1:0] broadcast_reg_need;
  logic [SHM_NEED_BITS-1:0] broadcast_shm_need;
  logic [WAVE_BITS-1:0] broadcast_waves;
  logic broadcast_barrier;
  logic [6:0] broadcast_dispatch;
  logic broadcast_reg_held;
  logic [REG_BITS-1:0] broadcast_reg_base;
  logic broadcast_shm_held;
  logic [5:0] broadcast_shm_base;

  logic held_reg_open;
  logic [REG_BITS-1:0] held_reg_start;
  logic [REG_BITS:0] held_reg_end;
  logic held_shm_open;
  logic [SHM_BITS-1:0] held_shm_start;
  logic [SHM_BITS:0] held_shm_end;
  logic placing_reg;
  logic placing_shm;
  logic [REG_BITS-1:0] held_reg_low;
  logic [SHM_BITS-1:0] held_shm_low;
  logic unused_held;
  logic [REG_SEGMENTS-1:0] reg_held_range;
  logic [SHM_SEGMENTS-1:0] shm_held_range;

  logic [REG_SEGMENTS-1:0] reg_map;
  logic [SHM_SEGMENTS-1:0] shm_map;
  logic [SLOTS-1:0] slot_map;

  logic reg_taken;
  logic [REG_BITS-1:0] reg_taken_base;
  logic [REG_NEED_BITS-1:0] reg_taken_size;
  logic [REG_END_BITS-1:0] reg_taken_end;
  logic [REG_SEGMENTS-1:0] reg_taken_range;
  logic shm_taken;
  logic [SHM_BITS-1:0] shm_taken_base;
  logic [SHM_NEED_BITS-1:0] shm_taken_size;
  logic [SHM_END_BITS-1:0] shm_taken_end;
  logic [SHM_SEGMENTS-1:0] shm_taken_range;

  logic [REG_SEGMENTS-1:0] reg_view;
  logic [SHM_SEGMENTS-1:0] shm_view;
  logic [REG_SEGMENTS-1:0] reg_search;
  logic [SHM_SEGMENTS-1:0] shm_search;
  logic [REG_SEGMENTS-1:0] reg_search_fits;
  logic [SHM_SEGMENTS-1:0] shm_search_fits;
  logic reg_taken_open;
  logic signed [REG_END_BITS:0] reg_taken_low;
  logic shm_taken_open;
  logic signed [SHM_END_BITS:0] shm_taken_low;
  logic [REG_SEGMENTS-1:0] reg_meets;
  logic [SHM_SEGMENTS-1:0] shm_meets;
  logic [REG_SEGMENTS-1:0] reg_fits;
  logic [SHM_SEGMENTS-1:0] shm_fits;

  logic stage_valid;
  logic [REG_SEGMENTS-1:0] stage_reg_fits;
  logic [SHM_SEGMENTS-1:0] stage_shm_fits;
  logic [REG_NEED_BITS-1:0] stage_reg_need;
  logic [SHM_NEED_BITS-1:0] stage_shm_need;
  logic [WAVE_BITS-1:0] stage_waves;
  logic stage_barrier;
  logic [6:0] stage_dispatch;
  logic stage_reg_held;
  logic [REG_BITS-1:0] stage_reg_base;
  logic stage_shm_held;
  logic [SHM_BITS-1:0] stage_shm_base;

  logic signed [REG_END_BITS:0] reg_overlap_low;
  logic signed [SHM_END_BITS:0] shm_overlap_low;
  logic [REG_SEGMENTS-1:0] reg_candidates;
  logic [SHM_SEGMENTS-1:0] shm_candidates;
  logic reg_found;
  logic [REG_BITS-1:0] reg_position;
  logic shm_found;
  logic [SHM_BITS-1:0] shm_position;
  logic slot_found;
  logic [SLOT_INDEX_BITS-1:0] slot_index;
  logic [SLOT_BITS-1:0] slot_position;
  logic shm_none;
  logic reg_hit;
  logic [REG_END_BITS-1:0] stage_reg_end;
  logic [REG_SEGMENTS-1:0] stage_reg_range;
  logic [SHM_END_BITS-1:0] stage_shm_end;
  logic [SHM_SEGMENTS-1:0] stage_shm_range;
  logic shm_hit;
  logic miss;
  logic [REG_BITS-1:0] reg_base;
  logic [SHM_BITS-1:0] shm_base;
  logic [REG_NEED_BITS-1:0] reg_size;
  logic [SHM_NEED_BITS-1:0] shm_size;
  logic [63:0] record;
  logic record_write;
  logic [SLOTS-1:0] read_hit;
  logic [SLOTS-1:0] slot_current;
  logic [SLOT_BITS-1:0] record_read_address;
  logic [SLOT_BITS-1:0] slot_launched;
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0] slot_clear;

  logic free_read;
  logic free_pending;
  logic free_valid;
  logic [REG_BITS-1:0] free_reg_base;
  logic free_apply;
  logic [REG_BITS-1:0] apply_reg_base;
  logic [REG_NEED_BITS-1:0] apply_reg_size;
  logic [SHM_BITS-1:0] apply_shm_base;
  logic [SHM_NEED_BITS-1:0] apply_shm_size;
  logic [REG_NEED_BITS-1:0] free_reg_size;
  logic [SHM_BITS-1:0] free_shm_base;
  logic [SHM_NEED_BITS-1:0] free_shm_size;
  logic [63:0] record_data;
  logic [REG_END_BITS-1:0] reg_free_end;
  logic [SHM_END_BITS-1:0] shm_free_end;
  logic [REG_SEGMENTS-1:0] reg_free_range;
  logic [SHM_SEGMENTS-1:0] shm_free_range;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the pick broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= pick_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_enable) begin
      broadcast_reg_need <= pick_reg_need;
      broadcast_shm_need <= pick_shm_need;
      broadcast_waves <= pick_waves;
      broadcast_barrier <= pick_barrier;
      broadcast_dispatch <= pick_dispatch;
      broadcast_reg_held <= pick_reg_held;
      broadcast_reg_base <= REG_BITS'(pick_reg_base);
      broadcast_shm_held <= pick_shm_held;
      broadcast_shm_base <= pick_shm_base;
    end
  end

  // Register the held runs of the fit engine
  always_ff @(posedge clk) begin
    if (reset) begin
      held_reg_open <= 1'b0;
      held_shm_open <= 1'b0;
    end else begin
      held_reg_open <= hold_reg_size != '0;
      held_shm_open <= hold_shm_size != '0;
    end
  end

  // Keep only the bits that a map's positions need
  // A held range ends at most at the map's end. A base with its top bit set belongs to an
  // empty range, which the open flag disables.
  always_ff @(posedge clk) begin
    held_reg_start <= REG_BITS'(hold_reg_base);
    held_reg_end <= (REG_BITS+1)'(hold_reg_base) + (REG_BITS+1)'(hold_reg_size);
    held_shm_start <= SHM_BITS'(hold_shm_base);
    held_shm_end <= (SHM_BITS+1)'(hold_shm_base) + (SHM_BITS+1)'(hold_shm_size);
  end

  // Shift the unused high bits down, since a slice of them is empty at 128 segments
  assign unused_held = ^{pick_reg_base >> REG_BITS, hold_reg_base >> (REG_BITS + 1), hold_reg_size >> (REG_BITS + 1)};

  // Decode the held ranges, with a held placement in the broadcast
  // The fit engine moves the held base past a placement one edge before the placement reaches
  // stage 1, so the range keeps the placement's segments until the last range taken holds them.
  // Only the placement's own search and the report's snapshot read them in that cycle.
  assign placing_reg = broadcast_valid && broadcast_reg_held;
  assign placing_shm = broadcast_valid && broadcast_shm_held;
  assign held_reg_low = placing_reg ? broadcast_reg_base : held_reg_start;
  assign held_shm_low = placing_shm ? broadcast_shm_base : held_shm_start;

  always_comb begin
    for (int j = 0; j < REG_SEGMENTS; j++) begin
      reg_held_range[j] = (held_reg_open || placing_reg) && (REG_BITS'(j) >= held_reg_low) && ((REG_BITS+1)'(j) < held_reg_end);
    end
    for (int j = 0; j < SHM_SEGMENTS; j++) begin
      shm_held_range[j] = (held_shm_open || placing_shm) && (SHM_BITS'(j) >= held_shm_low) && ((SHM_BITS+1)'(j) < held_shm_end);
    end
  end

  // Decode the ranges taken by the last stage 2
  assign reg_taken_end = REG_END_BITS'(reg_taken_base) + REG_END_BITS'(reg_taken_size);
  assign shm_taken_end = SHM_END_BITS'(shm_taken_base) + SHM_END_BITS'(shm_taken_size);

  always_comb begin
    for (int j = 0; j < REG_SEGMENTS; j++) begin
      reg_taken_range[j] = reg_taken && (REG_BITS'(j) >= reg_taken_base) && (REG_END_BITS'(j) < reg_taken_end);
    end
    for (int j = 0; j < SHM_SEGMENTS; j++) begin
      shm_taken_range[j] = shm_taken && (SHM_BITS'(j) >= shm_taken_base) && (SHM_END_BITS'(j) < shm_taken_end);
    end
  end

  // Mark the last ranges taken and the held ranges used for the report
  assign reg_view = reg_map | reg_taken_range | reg_held_range;
  assign shm_view = shm_map | shm_taken_range | shm_held_range;

  // Test every start position against the maps with the held ranges
  assign reg_search = reg_map | reg_held_range;
  assign shm_search = shm_map | shm_held_range;

  wgd_window_fit #(
    .WIDTH(REG_SEGMENTS),
    .NEED_BITS(REG_NEED_BITS)
  ) u_reg_fit (
    .used(reg_search),
    .need(broadcast_reg_need),
    .fits(reg_search_fits)
  );

  wgd_window_fit #(
    .WIDTH(SHM_SEGMENTS),
    .NEED_BITS(SHM_NEED_BITS)
  ) u_shm_fit (
    .used(shm_search),
    .need(broadcast_shm_need),
    .fits(shm_search_fits)
  );

  // Remove the windows that meet the last range taken
  // A window [i, i + need) meets the range [base, end) when i < end and base < i + need. These
  // compares run beside the window test, which keeps the sum and decode of the range off its path.
  assign reg_taken_open = reg_taken && reg_taken_size != '0 && broadcast_reg_need != '0;
  assign reg_taken_low = signed'((REG_END_BITS+1)'(reg_taken_base)) - signed'((REG_END_BITS+1)'(broadcast_reg_need));
  assign shm_taken_open = shm_taken && shm_taken_size != '0 && broadcast_shm_need != '0;
  assign shm_taken_low = signed'((SHM_END_BITS+1)'(shm_taken_base)) - signed'((SHM_END_BITS+1)'(broadcast_shm_need));

  always_comb begin
    for (int i = 0; i < REG_SEGMENTS; i++) begin
      reg_meets[i] = reg_taken_open && (signed'((REG_END_BITS+1)'(i)) > reg_taken_low) && (REG_END_BITS'(i) < reg_taken_end);
    end
    for (int i = 0; i < SHM_SEGMENTS; i++) begin
      shm_meets[i] = shm_taken_open && (signed'((SHM_END_BITS+1)'(i)) > shm_taken_low) && (SHM_END_BITS'(i) < shm_taken_end);
    end
  end

  assign reg_fits = reg_search_fits & ~reg_meets;
  assign shm_fits = shm_search_fits & ~shm_meets;

  // Register stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= broadcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_valid) begin
      stage_reg_fits <= reg_fits;
      stage_shm_fits <= shm_fits;
      stage_reg_need <= broadcast_reg_need;
      stage_shm_need <= broadcast_shm_need;
      stage_waves <= broadcast_waves;
      stage_barrier <= broadcast_barrier;
      stage_dispatch <= broadcast_dispatch;
      stage_reg_held <= broadcast_reg_held;
      stage_reg_base <= broadcast_reg_base;
      stage_shm_held <= broadcast_shm_held;
      stage_shm_base <= broadcast_shm_base;
    end
  end

  // Remove positions that overlap the range that the last stage 2 took
  assign reg_overlap_low = signed'((REG_END_BITS+1)'(reg_taken_base)) - signed'((REG_END_BITS+1)'(stage_reg_need));
  assign shm_overlap_low = signed'((SHM_END_BITS+1)'(shm_taken_base)) - signed'((SHM_END_BITS+1)'(stage_shm_need));

  always_comb begin
    for (int i = 0; i < REG_SEGMENTS; i++) begin
      reg_candidates[i] = stage_reg_fits[i];
      if (reg_taken && (signed'((REG_END_BITS+1)'(i)) > reg_overlap_low) && (REG_END_BITS'(i) < reg_taken_end)) begin
        reg_candidates[i] = 1'b0;
      end
    end
    for (int i = 0; i < SHM_SEGMENTS; i++) begin
      shm_candidates[i] = stage_shm_fits[i];
      if (shm_taken && (signed'((SHM_END_BITS+1)'(i)) > shm_overlap_low) && (SHM_END_BITS'(i) < shm_taken_end)) begin
        shm_candidates[i] = 1'b0;
      end
    end
  end

  // Take the lowest position in each map and the lowest free slot
  wgd_lowest_index #(
    .WIDTH(REG_SEGMENTS),
    .INDEX_BITS(REG_BITS)
  ) u_reg_lowest (
    .request(reg_candidates),
    .found(reg_found),
    .index(reg_position)
  );

  wgd_lowest_index #(
    .WIDTH(SHM_SEGMENTS),
    .INDEX_BITS(SHM_BITS)
  ) u_shm_lowest (
    .request(shm_candidates),
    .found(shm_found),
    .index(shm_position)
  );

  wgd_lowest_index #(
    .WIDTH(SLOTS),
    .INDEX_BITS(SLOT_INDEX_BITS)
  ) u_slot_lowest (
    .request(~slot_map),
    .found(slot_found),
    .index(slot_index)
  );

  assign slot_position = SLOT_BITS'(slot_index);

  // Place a held placement at its base, and fall back to base 0 and take nothing on a miss
  assign shm_none = (stage_shm_need == '0);
  assign reg_hit = reg_found || stage_reg_held;
  assign shm_hit = (shm_found || stage_shm_held) && !shm_none;
  assign miss = !slot_found || !reg_hit || !(shm_hit || shm_none);
  assign reg_base = stage_reg_held ? stage_reg_base : (reg_found ? reg_position : '0);
  assign shm_base = !shm_hit ? '0 : (stage_shm_held ? stage_shm_base : shm_position);
  assign reg_size = reg_hit ? stage_reg_need : '0;
  assign shm_size = shm_hit ? stage_shm_need : '0;

  // Assemble the record
  always_comb begin
    record = '0;
    record[RECORD_REG_BASE +: 8] = 8'(reg_base);
    record[RECORD_REG_SIZE +: 8] = 8'(reg_size);
    record[RECORD_SHM_BASE +: 8] = 8'(shm_base);
    record[RECORD_SHM_SIZE +: 8] = 8'(shm_size);
    record[RECORD_WAVES +: WAVE_BITS] = stage_waves;
    record[RECORD_BARRIER] = stage_barrier;
    record[RECORD_DISPATCH +: 7] = stage_dispatch;
  end

  assign record_write = stage_valid && slot_found;

  // Hold the records
  wgd_sram_64x64 u_records (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(record_read_address),
    .read_data(record_data),
    .write_enable(record_write),
    .write_address(slot_position),
    .write_data(record)
  );

  assign read_record = record_data;

  // Register the result and the ranges taken
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      flag_miss <= 1'b0;
      reg_taken <= 1'b0;
      shm_taken <= 1'b0;
    end else begin
      result_valid <= stage_valid;
      flag_miss <= stage_valid && miss;
      reg_taken <= stage_valid && reg_hit;
      shm_taken <= stage_valid && shm_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      result_slot <= slot_launched;
      reg_taken_base <= reg_base;
      reg_taken_size <= stage_reg_need;
      shm_taken_base <= shm_base;
      shm_taken_size <= stage_shm_need;
    end
  end

  // Send the bases from the ranges taken, which hold the same values
  assign result_reg_base = 8'(reg_taken_base);
  assign result_shm_base = shm_taken_base;

  // Count the segments applied to each map
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_applied <= '0;
      shm_applied <= '0;
    end else if (stage_valid) begin
      reg_applied <= reg_applied + SUM_BITS'(stage_reg_need);
      shm_applied <= shm_applied + SUM_BITS'(stage_shm_need);
    end
  end

  // Decode the slot that retirement reads and the slot taken
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (GENERATIONS) begin
        read_hit[s] = read_slot[SLOT_INDEX_BITS-1:0] == SLOT_INDEX_BITS'(s);
      end else begin
        read_hit[s] = read_slot == SLOT_BITS'(s);
      end
      slot_set[s] = record_write && slot_index == SLOT_INDEX_BITS'(s);
    end
  end

  // Keep each slot's generation, which changes at every allocation
  // A completion frees its slot only while the slot's generation equals the top bit that
  // the completion returns, so a completion of an earlier occupant is a stray.
  generate
    if (GENERATIONS) begin : g_generation
      logic [SLOTS-1:0] slot_generation;

      always_ff @(posedge clk) begin
        if (reset) begin
          slot_generation <= '0;
        end else begin
          slot_generation <= slot_generation ^ slot_set;
        end
      end

      assign slot_current = ~(slot_generation ^ {SLOTS{read_slot[SLOT_BITS-1]}});
      assign slot_launched = {!slot_generation[slot_index], slot_index};
      assign record_read_address = {1'b0, read_slot[SLOT_INDEX_BITS-1:0]};
    end else begin : g_no_generation
      assign slot_current = '1;
      assign slot_launched = slot_position;
      assign record_read_address = read_slot;
    end
  endgenerate

  // Free the slot that retirement reads
  assign slot_busy = (slot_map & read_hit & slot_current) != '0;
  assign free_read = read_enable && slot_busy;
  assign slot_clear = free_read ? read_hit : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_map <= '0;
    end else begin
      slot_map <= (slot_map | slot_set) & ~slot_clear;
    end
  end

  // Register the freed record beside the register file
  always_ff @(posedge clk) begin
    if (reset) begin
      free_pending <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_pending <= free_read;
      free_valid <= free_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (free_pending) begin
      free_reg_base <= record_data[RECORD_REG_BASE +: REG_BITS];
      free_reg_size <= record_data[RECORD_REG_SIZE +: REG_NEED_BITS];
      free_shm_base <= record_data[RECORD_SHM_BASE +: SHM_BITS];
      free_shm_size <= record_data[RECORD_SHM_SIZE +: SHM_NEED_BITS];
    end
  end

  // Hold the freed record one more edge before the maps see it
  // The fit engine raises the bound by the whole freed run at edge 3. Clearing the maps
  // at edge 4 keeps the run out of every search decided before that raise.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_apply <= 1'b0;
    end else begin
      free_apply <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      apply_reg_base <= free_reg_base;
      apply_reg_size <= free_reg_size;
      apply_shm_base <= free_shm_base;
      apply_shm_size <= free_shm_size;
    end
  end

  // Decode the freed ranges
  assign reg_free_end = REG_END_BITS'(apply_reg_base) + REG_END_BITS'(apply_reg_size);
  assign shm_free_end = SHM_END_BITS'(apply_shm_base) + SHM_END_BITS'(apply_shm_size);

  always_comb begin
    for (int j = 0; j < REG_SEGMENTS; j++) begin
      reg_free_range[j] = free_apply && (REG_BITS'(j) >= apply_reg_base) && (REG_END_BITS'(j) < reg_free_end);
    end
    for (int j = 0; j < SHM_SEGMENTS; j++) begin
      shm_free_range[j] = free_apply && (SHM_BITS'(j) >= apply_shm_base) && (SHM_END_BITS'(j) < shm_free_end);
    end
  end

  // Apply the range taken and the range freed, holding bits above the totals used
  always_ff @(posedge clk) begin
    if (reset || totals_write) begin
      for (int j = 0; j < REG_SEGMENTS; j++) begin
        reg_map[j] <= (8'(j) >= reg_total);
      end
      for (int j = 0; j < SHM_SEGMENTS; j++) begin
        shm_map[j] <= (7'(j) >= shm_total);
      end
    end else begin
      reg_map <= (reg_map | reg_taken_range) & ~reg_free_range;
      shm_map <= (shm_map | shm_taken_range) & ~shm_free_range;
    end
  end

  // Report the longest free runs
  wgd_run_scan #(
    .WIDTH(REG_SEGMENTS),
    .RUN_BITS(8),
    .SUM_WIDTH(SUM_BITS)
  ) u_reg_scan (
    .clk(clk),
    .reset(reset),
    .used(reg_view),
    .taken(reg_taken_range),
    .applied(reg_applied),
    .run(reg_run),
    .run_applied(reg_run_applied)
  );

  wgd_run_scan #(
    .WIDTH(SHM_SEGMENTS),
    .RUN_BITS(7),
    .SUM_WIDTH(SUM_BITS)
  ) u_shm_scan (
    .clk(clk),
    .reset(reset),
    .used(shm_view),
    .taken(shm_taken_range),
    .applied(shm_applied),
    .run(shm_run),
    .run_applied(shm_run_applied)
  );

  // Decode a held placement's range for its check
  assign stage_reg_end = REG_END_BITS'(stage_reg_base) + REG_END_BITS'(stage_reg_need);
  assign stage_shm_end = SHM_END_BITS'(stage_shm_base) + SHM_END_BITS'(stage_shm_need);

  always_comb begin
    for (int j = 0; j < REG_SEGMENTS; j++) begin
      stage_reg_range[j] = stage_valid && stage_reg_held && (REG_BITS'(j) >= stage_reg_base) && (REG_END_BITS'(j) < stage_reg_end);
    end
    for (int j = 0; j < SHM_SEGMENTS; j++) begin
      stage_shm_range[j] = stage_valid && stage_shm_held && (SHM_BITS'(j) >= stage_shm_base) && (SHM_END_BITS'(j) < stage_shm_end);
    end
  end

  // Check that a search never misses, that a held placement takes only free segments, and that
  // ranges move between used and free
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(stage_valid && miss));
      assert (((reg_map | reg_taken_range) & stage_reg_range) == '0);
      assert (((shm_map | shm_taken_range) & stage_shm_range) == '0);
      assert ((reg_map & reg_taken_range) == '0);
      assert ((shm_map & shm_taken_range) == '0);
      assert ((reg_map & reg_free_range) == reg_free_range);
      assert ((shm_map & shm_free_range) == shm_free_range);
    end
  end

endmodule
