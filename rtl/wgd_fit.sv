// Fit engine
module wgd_fit
  import wgd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic policy,
  input  logic [QUEUES-1:0][2:0] queue_priority,
  input  logic [CORES-1:0] core_enable,
  input  logic [CORES-1:0][7:0] reg_total,
  input  logic [CORES-1:0][6:0] shm_total,
  input  logic [CORES-1:0][6:0] wave_total,
  input  logic [CORES-1:0][4:0] barrier_total,
  input  logic config_write,
  input  logic [CORES-1:0] totals_write,
  input  logic wg_valid,
  output logic wg_ready,
  input  workgroup_t wg,
  output logic rewind_valid,
  output logic [2:0] rewind_queue,
  output logic [3:0] rewind_slot,
  output logic [15:0] rewind_x,
  output logic [15:0] rewind_y,
  output logic [15:0] rewind_z,
  output logic picked_valid,
  output logic [2:0] picked_queue,
  output logic release_pulse,
  output logic [QUEUES-1:0] waiting_queues,
  input  logic [QUEUES-1:0] ended_queues,
  output logic resume_valid,
  output logic [2:0] resume_queue,
  output logic retry_valid,
  output logic [2:0] retry_queue,
  output logic pick_valid,
  output logic [CORES-1:0] pick_onehot,
  output logic [3:0] pick_core,
  output logic [2:0] pick_queue,
  output logic [6:0] pick_dispatch,
  output logic [15:0] pick_descriptor,
  output logic [15:0] pick_x,
  output logic [15:0] pick_y,
  output logic [15:0] pick_z,
  output logic [7:0] pick_reg_need,
  output logic [6:0] pick_shm_need,
  output logic [4:0] pick_waves,
  output logic pick_barrier,
  output logic pick_reg_held,
  output logic [7:0] pick_reg_base,
  output logic pick_shm_held,
  output logic [5:0] pick_shm_base,
  output logic [CORES-1:0][7:0] reg_hold_base,
  output logic [CORES-1:0][7:0] reg_hold_size,
  output logic [CORES-1:0][6:0] shm_hold_base,
  output logic [CORES-1:0][6:0] shm_hold_size,
  input  logic [CORES-1:0][7:0] reg_run,
  input  logic [CORES-1:0][10:0] reg_run_applied,
  input  logic [CORES-1:0][6:0] shm_run,
  input  logic [CORES-1:0][10:0] shm_run_applied,
  input  logic [1:0] credit_next_valid,
  input  logic [1:0][2:0] credit_next_core,
  input  logic [1:0] credit_valid,
  input  logic [1:0][3:0] credit_core,
  input  logic [1:0][4:0] credit_waves,
  input  logic [1:0] credit_barrier,
  input  logic [1:0][7:0] credit_reg_size,
  input  logic [1:0][6:0] credit_shm_size,
  input  logic [1:0][7:0] credit_reg_base,
  input  logic [1:0][5:0] credit_shm_base,
  input  logic launch_sent,
  output logic close_valid,
  output logic [6:0] close_index,
  output logic [15:0] close_count0,
  output logic [15:0] close_count1,
  output logic [CORES-1:0] core_idle,
  output logic [CORES-1:0][6:0] free_waves,
  output logic [CORES-1:0][4:0] free_barriers,
  output logic [CORES-1:0][7:0] reg_bound,
  output logic [CORES-1:0][6:0] shm_bound
);

  localparam int IGNORE_VISITS = 4;
  localparam int COUNT_BITS = $clog2(LAUNCH_SLOTS + 1);

  logic reset;

  logic head_valid;
  workgroup_t head;
  logic [1:0] skid_count;
  workgroup_t [2:0] skid;
  logic incoming;
  logic head_free;
  logic take_skid;
  logic take_wire;
  logic push;
  logic [1:0] skid_kept;
  logic [1:0] skid_count_next;
  logic head_valid_next;

  logic [QUEUES-1:0] epoch;
  logic [COUNT_BITS-1:0] launch_count;
  logic drop;
  logic room;
  logic live;
  logic consume;
  logic take_abort;

  logic [CORES-1:0] fits;
  logic [CORES-1:0] reg_search;
  logic [CORES-1:0] reg_held;
  logic [CORES-1:0] shm_search;
  logic [CORES-1:0] shm_held;
  logic any_fit;
  logic pick;
  logic park;
  logic close;

  workgroup_t [QUEUES-1:0] slot_workgroup;
  logic [QUEUES-1:0] slot_valid;
  logic [QUEUES-1:0] slot_due;
  logic [QUEUES-1:0] slot_parked;
  logic [QUEUES-1:0] slot_tested;
  logic [QUEUES-1:0] slot_freed;
  logic [QUEUES-1:0] slot_valid_next;
  logic [QUEUES-1:0] slot_due_next;
  logic [QUEUES-1:0] stage_candidates;
  logic [QUEUES-1:0] credit_fit;
  logic [QUEUES-1:0][QUEUES-1:0] stage_ahead;
  logic [QUEUES-1:0][QUEUES-1:0] stage_beats;
  logic [QUEUES-1:0] stage_choice;
  logic [2:0] stage_queue;
  logic stage_found;
  logic stage_from_head;
  logic [1:0] lane_enable;
  logic [1:0][6:0] lane_free_waves;
  logic [1:0] lane_free_barrier;
  logic [1:0][7:0] lane_reg_bound;
  logic [1:0][6:0] lane_shm_bound;
  logic [1:0][6:0] lane_wave_total;
  logic [1:0][7:0] lane_reg_total;
  logic [1:0][6:0] lane_shm_total;
  logic [1:0][6:0] credit_waves_after;
  logic [1:0] credit_barrier_free;
  logic [1:0][7:0] credit_reg_room;
  logic [1:0][6:0] credit_shm_room;
  workgroup_t staged;
  workgroup_t waiting;
  logic [2:0] wait_index;
  logic retry_pending;
  logic retry_pending_next;
  logic release_now;
  logic [CORES-1:0] wait_fits;
  logic [CORES-1:0] wait_reg_search;
  logic [CORES-1:0] wait_reg_held;
  logic [CORES-1:0] wait_shm_search;
  logic [CORES-1:0] wait_shm_held;
  logic [CORES-1:0] reg_search_selected;
  logic [CORES-1:0] shm_search_selected;
  logic [7:0] chosen_reg_base;
  logic [5:0] chosen_shm_base;
  logic wait_any_fit;
  logic pick_wait;
  logic pick_head;
  logic retry_fail;
  logic wait_abort;
  workgroup_t selected;
  logic unused_selected;

  logic [CORES-1:0][CORES-1:0] ranked;
  logic [CORES-1:0][CORES-1:0] beats;
  logic [CORES-1:0] least_loaded;
  logic [CORES-1:0] after_last;
  logic [CORES-1:0] upper;
  logic [CORES-1:0] upper_first;
  logic [CORES-1:0] fits_first;
  logic [CORES-1:0] round_robin;
  logic [CORES-1:0] head_chosen;
  logic [CORES-1:0] wait_least_loaded;
  logic [CORES-1:0] wait_upper;
  logic [CORES-1:0] wait_upper_first;
  logic [CORES-1:0] wait_fits_first;
  logic [CORES-1:0] wait_round_robin;
  logic [CORES-1:0] wait_chosen;
  logic [CORES-1:0] chosen;
  logic [CORES-1:0] picked;
  logic [3:0] chosen_core;
  logic chosen_lane;
  logic [CORES-1:0] chosen_above;

  logic [QUEUES-1:0][1:0][15:0] lane_count;
  logic [1:0][15:0] queue_count;
  logic [1:0][15:0] queue_count_next;

  logic [CORES-1:0][SUM_BITS-1:0] reg_sum;
  logic [CORES-1:0][SUM_BITS-1:0] shm_sum;
  logic [CORES-1:0][2:0] ignore_count;
  logic [CORES-1:0] ignore_reports;
  logic [2:0] visit;
  logic [2:0] visit_next;
  logic [1:0][7:0] reg_visit_raised;
  logic [1:0][6:0] shm_visit_raised;
  logic [1:0][7:0] reg_credit_bound;
  logic [1:0][6:0] shm_credit_bound;
  logic [1:0][7:0] reg_credit_kept;
  logic [1:0][6:0] shm_credit_kept;
  logic [1:0] visit_raise;
  logic report_raised;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Take every workgroup that the walker sends
  // The walker loads its output register from a registered copy of wg_ready, so up
  // to two workgroups still arrive after ready falls. Ready is therefore high only
  // while at most one workgroup is held, and the skid buffer holds three.
  assign incoming = wg_valid;
  assign head_free = consume || !head_valid;
  assign take_skid = head_free && (skid_count != 2'd0);
  assign take_wire = head_free && (skid_count == 2'd0) && incoming;
  assign push = incoming && !take_wire;
  assign skid_kept = skid_count - 2'(take_skid);
  assign skid_count_next = skid_kept + 2'(push);
  assign head_valid_next = head_free ? (take_skid || take_wire) : 1'b1;

  // Count the held workgroups and register ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_count <= '0;
      wg_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_count <= skid_count_next;
      wg_ready <= (3'(head_valid_next) + 3'(skid_count_next)) <= 3'd1;
    end
  end

  // Move the workgroups along
  always_ff @(posedge clk) begin
    if (take_skid) begin
      head <= skid[0];
    end else if (take_wire) begin
      head <= wg;
    end
    for (int i = 0; i < 3; i++) begin
      if (push && (2'(i) == skid_kept)) begin
        skid[i] <= wg;
      end else if (take_skid && (i < 2)) begin
        skid[i] <= skid[i + 1];
      end
    end
  end

  // Check that the skid buffer never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && (skid_kept == 2'd3)))
        else $error("wgd_fit: workgroup stream overflowed the skid buffer");
    end
  end

  // Classify the head
  assign drop = head.epoch != epoch[head.queue];
  assign room = launch_count < COUNT_BITS'(LAUNCH_SLOTS);
  assign live = head_valid && !drop && !head.abort;
  assign take_abort = head_valid && !drop && head.abort && !pick_wait;
  assign consume = head_valid && (drop || (!pick_wait && (head.abort || room)));

  // Test the head against every core
  // A need fits a map by the bound, for a search, or by the held run, for a placement at its base.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      reg_search[c] = reg_bound[c] >= head.reg_need;
      reg_held[c] = reg_hold_size[c] >= head.reg_need;
      shm_search[c] = shm_bound[c] >= head.shm_need;
      shm_held[c] = shm_hold_size[c] >= head.shm_need;
      fits[c] = core_enable[c]
        && (free_waves[c] >= 7'(head.waves))
        && (!head.barrier || (free_barriers[c] != '0))
        && (reg_search[c] || reg_held[c])
        && (shm_search[c] || shm_held[c]);
    end
  end

  // Test the waiting workgroup against every core
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      wait_reg_search[c] = reg_bound[c] >= waiting.reg_need;
      wait_reg_held[c] = reg_hold_size[c] >= waiting.reg_need;
      wait_shm_search[c] = shm_bound[c] >= waiting.shm_need;
      wait_shm_held[c] = shm_hold_size[c] >= waiting.shm_need;
      wait_fits[c] = core_enable[c]
        && (free_waves[c] >= 7'(waiting.waves))
        && (!waiting.barrier || (free_barriers[c] != '0))
        && (wait_reg_search[c] || wait_reg_held[c])
        && (wait_shm_search[c] || wait_shm_held[c]);
    end
  end

  // Select the search tests of the picked workgroup
  assign reg_search_selected = pick_wait ? wait_reg_search : reg_search;
  assign shm_search_selected = pick_wait ? wait_shm_search : shm_search;

  // Pick the waiting workgroup ahead of the head in a retry cycle
  // A retry that finds no room in the launch buffer stays pending, and one that fails counts a retry.
  // A waiting last workgroup does not close its dispatch. The walker closes it with an abort token
  // after its resume, so that the dispatch's ring slot cannot be refilled before a rewind reloads it.
  assign any_fit = |fits;
  assign wait_any_fit = |wait_fits;
  assign pick_wait = retry_pending && room && wait_any_fit;
  assign retry_fail = retry_pending && room && !wait_any_fit;
  assign pick_head = live && room && any_fit && !pick_wait;
  assign pick = pick_head || pick_wait;
  assign park = live && room && !any_fit && !pick_wait;
  assign selected = pick_wait ? waiting : head;
  assign close = (pick_head && head.last) || take_abort;

  // Leave the epoch, abort and last flags of the selected workgroup unread
  assign unused_selected = selected.epoch ^ selected.abort ^ selected.last;

  // Rank the cores by free wave slots, ties to the lower core
  // Only the upper triangle is held, because core a beats core b exactly when b does not beat a.
  always_ff @(posedge clk) begin
    for (int a = 0; a < CORES; a++) begin
      for (int b = a + 1; b < CORES; b++) begin
        ranked[a][b] <= free_waves[a] >= free_waves[b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < CORES; a++) begin
      for (int b = 0; b < CORES; b++) begin
        if (a < b) begin
          beats[a][b] = ranked[a][b];
        end else if (a > b) begin
          beats[a][b] = !ranked[b][a];
        end else begin
          beats[a][b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < CORES; a++) begin
      least_loaded[a] = fits[a];
      wait_least_loaded[a] = wait_fits[a];
      for (int b = 0; b < CORES; b++) begin
        if (fits[b] && !beats[a][b]) begin
          least_loaded[a] = 1'b0;
        end
        if (wait_fits[b] && !beats[a][b]) begin
          wait_least_loaded[a] = 1'b0;
        end
      end
    end
  end

  // Take the first fitting core after the last one picked
  assign upper = fits & after_last;
  assign wait_upper = wait_fits & after_last;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      upper_first[c] = upper[c];
      fits_first[c] = fits[c];
      wait_upper_first[c] = wait_upper[c];
      wait_fits_first[c] = wait_fits[c];
      for (int b = 0; b < c; b++) begin
        if (upper[b]) begin
          upper_first[c] = 1'b0;
        end
        if (fits[b]) begin
          fits_first[c] = 1'b0;
        end
        if (wait_upper[b]) begin
          wait_upper_first[c] = 1'b0;
        end
        if (wait_fits[b]) begin
          wait_fits_first[c] = 1'b0;
        end
      end
    end
  end

  assign round_robin = (upper != '0) ? upper_first : fits_first;
  assign wait_round_robin = (wait_upper != '0) ? wait_upper_first : wait_fits_first;

  // Choose by the policy, for the head and for the waiting workgroup
  // The waiting workgroup's choice is made apart and selected last, so the retry adds only a
  // multiplexer to the pick loop.
  assign head_chosen = policy ? round_robin : least_loaded;
  assign wait_chosen = policy ? wait_round_robin : wait_least_loaded;
  assign chosen = pick_wait ? wait_chosen : head_chosen;
  assign picked = pick ? chosen : '0;

  always_comb begin
    chosen_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (chosen[c]) begin
        chosen_core = chosen_core | 4'(c);
      end
    end
  end

  assign chosen_lane = |chosen[CORES-1:LANE_CORES];

  // Take the held bases of the chosen core
  always_comb begin
    chosen_reg_base = '0;
    chosen_shm_base = '0;
    for (int c = 0; c < CORES; c++) begin
      if (chosen[c]) begin
        chosen_reg_base = chosen_reg_base | reg_hold_base[c];
        chosen_shm_base = chosen_shm_base | shm_hold_base[c][5:0];
      end
    end
  end

  assign chosen_above[0] = 1'b0;

  for (genvar c = 1; c < CORES; c++) begin : g_above
    assign chosen_above[c] = chosen_above[c-1] || chosen[c-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (pick) begin
      after_last <= chosen_above;
    end
  end

  // Count launches picked but not yet sent
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_count <= '0;
    end else if (pick && !launch_sent) begin
      launch_count <= launch_count + 1'b1;
    end else if (!pick && launch_sent) begin
      launch_count <= launch_count - 1'b1;
    end
  end

  // Toggle the epoch of a parked queue
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
    end else if (park) begin
      epoch[head.queue] <= !epoch[head.queue];
    end
  end

  // Send the pick
  // A report that raises a bound releases the parked queues one cycle after the bound rises, like a
  // credit, because a queue parked on the lower bound would otherwise wait for a completion that
  // may never come.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      picked_valid <= 1'b0;
      rewind_valid <= 1'b0;
      report_raised <= 1'b0;
      release_pulse <= 1'b0;
      resume_valid <= 1'b0;
      retry_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      pick_valid <= pick;
      pick_onehot <= picked;
      picked_valid <= pick;
      rewind_valid <= park;
      report_raised <= visit_raise != '0;
      release_pulse <= release_now;
      resume_valid <= pick_wait;
      retry_valid <= retry_fail;
      close_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_core <= chosen_core;
      pick_queue <= selected.queue;
      pick_dispatch <= {selected.queue, selected.slot};
      pick_descriptor <= selected.descriptor;
      pick_x <= selected.x;
      pick_y <= selected.y;
      pick_z <= selected.z;
      pick_reg_need <= selected.reg_need;
      pick_shm_need <= selected.shm_need;
      pick_waves <= selected.waves;
      pick_barrier <= selected.barrier;
      pick_reg_held <= (chosen & ~reg_search_selected) != '0;
      pick_reg_base <= chosen_reg_base;
      pick_shm_held <= (chosen & ~shm_search_selected) != '0;
      pick_shm_base <= chosen_shm_base;
      picked_queue <= selected.queue;
    end
  end

  // Keep the workgroup that parks its queue in that queue's retry slot
  // A queue parks only with its slot empty, because the walker keeps a queue with a waiting
  // workgroup parked and the epoch drops the rest of its stream. An abort token of the queue,
  // sent after a configuration write, clears the slot.
  assign release_now = (credit_valid != '0) || config_write || report_raised;
  assign wait_abort = take_abort && slot_valid[head.queue];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      slot_parked[q] = park && (head.queue == 3'(q));
      slot_tested[q] = retry_pending && (wait_index == 3'(q));
      slot_freed[q] = (slot_tested[q] && pick_wait) || (wait_abort && (head.queue == 3'(q)));
      slot_valid_next[q] = (slot_valid[q] && !slot_freed[q]) || slot_parked[q];
    end
  end

  // Mark every waiting workgroup for one retry after each release
  // A tested workgroup is done with its retry once the launch buffer had room, whether it was
  // picked or failed, unless the same cycle releases again.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      slot_due_next[q] = slot_valid_next[q]
        && (release_now || (slot_due[q] && !(slot_tested[q] && room)));
    end
  end

  // Take the counts of the cores that the next cycle credits
  // The core of each lane's credit is known a cycle ahead, so its counts are registered here,
  // one cycle old when the credit arrives. They only order the retries, so that a workgroup that
  // the freed resources can hold is tried first.
  for (genvar l = 0; l < 2; l++) begin : g_lane_counts
    localparam int BASE = l * LANE_CORES;

    always_ff @(posedge clk) begin
      if (credit_next_valid[l]) begin
        lane_enable[l] <= core_enable[BASE + int'(credit_next_core[l])];
        lane_free_waves[l] <= free_waves[BASE + int'(credit_next_core[l])];
        lane_free_barrier[l] <= free_barriers[BASE + int'(credit_next_core[l])] != '0;
        lane_reg_bound[l] <= reg_bound[BASE + int'(credit_next_core[l])];
        lane_shm_bound[l] <= shm_bound[BASE + int'(credit_next_core[l])];
        lane_wave_total[l] <= wave_total[BASE + int'(credit_next_core[l])];
        lane_reg_total[l] <= reg_total[BASE + int'(credit_next_core[l])];
        lane_shm_total[l] <= shm_total[BASE + int'(credit_next_core[l])];
      end
    end

    // Add the credit, and give a core with nothing left in flight its whole totals
    logic drained;
    logic [7:0] reg_largest;
    logic [6:0] shm_largest;

    assign credit_waves_after[l] = lane_free_waves[l] + 7'(credit_waves[l]);
    assign credit_barrier_free[l] = lane_free_barrier[l] || credit_barrier[l];
    assign drained = credit_waves_after[l] == lane_wave_total[l];
    assign reg_largest = (credit_reg_size[l] > lane_reg_bound[l]) ? credit_reg_size[l] : lane_reg_bound[l];
    assign shm_largest = (credit_shm_size[l] > lane_shm_bound[l]) ? credit_shm_size[l] : lane_shm_bound[l];
    assign credit_reg_room[l] = drained ? lane_reg_total[l] : reg_largest;
    assign credit_shm_room[l] = drained ? lane_shm_total[l] : shm_largest;
  end

  // Judge which waiting workgroups fit the credited cores
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      credit_fit[q] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        if (credit_valid[l]
            && lane_enable[l]
            && (credit_waves_after[l] >= 7'(slot_workgroup[q].waves))
            && (!slot_workgroup[q].barrier || credit_barrier_free[l])
            && (credit_reg_room[l] >= slot_workgroup[q].reg_need)
            && (credit_shm_room[l] >= slot_workgroup[q].shm_need)) begin
          credit_fit[q] = 1'b1;
        end
      end
    end
  end

  // Choose the next workgroup to retry
  // The candidates leave out the workgroup under test once the launch buffer had room for it,
  // the queue of an abort token at the head, and the queues whose dispatch a check has ended,
  // whose abort token is still to come, so the choice waits for no fit result. The
  // order by priority and queue number is formed from registers, and a fit to a credited core
  // decides first. A workgroup that parks in a releasing cycle with no other candidate is taken
  // from the head.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      stage_candidates[q] = slot_valid[q]
        && (slot_due[q] || release_now)
        && !(slot_tested[q] && room)
        && !(head_valid && head.abort && (head.queue == 3'(q)))
        && !ended_queues[q];
    end
    for (int p = 0; p < QUEUES; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        stage_ahead[p][q] = (queue_priority[p] > queue_priority[q]) || ((queue_priority[p] == queue_priority[q]) && (p < q));
        stage_beats[p][q] = (credit_fit[p] && !credit_fit[q]) || ((credit_fit[p] == credit_fit[q]) && stage_ahead[p][q]);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      stage_choice[q] = stage_candidates[q];
      for (int p = 0; p < QUEUES; p++) begin
        if ((p != q) && stage_candidates[p] && stage_beats[p][q]) begin
          stage_choice[q] = 1'b0;
        end
      end
    end
    stage_found = stage_candidates != '0;
    stage_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (stage_choice[q]) begin
        stage_queue = stage_queue | 3'(q);
      end
    end
  end

  assign stage_from_head = park && release_now && !stage_found;

  always_comb begin
    staged = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (stage_choice[q]) begin
        staged = staged | slot_workgroup[q];
      end
    end
  end
  assign retry_pending_next = stage_found || stage_from_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_due <= '0;
      retry_pending <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_due <= slot_due_next;
      retry_pending <= retry_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (slot_parked[q]) begin
        slot_workgroup[q] <= head;
      end
    end
    if (stage_from_head) begin
      waiting <= head;
      wait_index <= head.queue;
    end else begin
      waiting <= staged;
      wait_index <= stage_queue;
    end
    if (pick_wait) begin
      resume_queue <= wait_index;
    end
    if (retry_fail) begin
      retry_queue <= wait_index;
    end
  end

  assign waiting_queues = slot_valid;

  // Send a rewind for a parked workgroup
  always_ff @(posedge clk) begin
    if (park) begin
      rewind_queue <= head.queue;
      rewind_slot <= head.slot;
      rewind_x <= head.x;
      rewind_y <= head.y;
      rewind_z <= head.z;
    end
  end

  // Count the launches of each queue's dispatch on each lane
  assign queue_count = lane_count[selected.queue];
  assign queue_count_next[0] = (pick && !chosen_lane) ? queue_count[0] + 1'b1 : queue_count[0];
  assign queue_count_next[1] = (pick && chosen_lane) ? queue_count[1] + 1'b1 : queue_count[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_count <= '0;
    end else if (close) begin
      lane_count[selected.queue] <= '0;
    end else if (pick) begin
      lane_count[selected.queue] <= queue_count_next;
    end
  end

  // Close the dispatch with both counts
  always_ff @(posedge clk) begin
    if (close) begin
      close_index <= {selected.queue, selected.slot};
      close_count0 <= queue_count_next[0];
      close_count1 <= queue_count_next[1];
    end
  end

  // Visit one core of each lane per cycle for its report
  assign visit_next = visit + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      visit <= '0;
    end else begin
      visit <= visit_next;
    end
  end

  // Take the report term and the free term once per lane
  for (genvar l = 0; l < 2; l++) begin : g_lane
    localparam int BASE = l * LANE_CORES;

    logic [3:0] next_core;
    logic [3:0] visit_core;
    logic [3:0] credit_target;
    logic [SUM_BITS-1:0] reg_report_pending;
    logic [SUM_BITS-1:0] shm_report_pending;
    logic [SUM_BITS:0] reg_report_difference;
    logic [SUM_BITS:0] shm_report_difference;
    logic [7:0] reg_report_term;
    logic [6:0] shm_report_term;
    logic [8:0] reg_report_corrected;
    logic [7:0] shm_report_corrected;
    logic visit_picked;
    logic visit_open;
    logic [7:0] reg_report_bound;
    logic [6:0] shm_report_bound;
    logic [7:0] reg_visit_bound;
    logic [6:0] shm_visit_bound;
    logic [7:0] reg_free_bound;
    logic [6:0] shm_free_bound;
    logic [7:0] reg_credit_base;
    logic [6:0] shm_credit_base;

    assign next_core = 4'(BASE) | 4'(visit_next);
    assign visit_core = 4'(BASE) | 4'(visit);
    assign credit_target = 4'(BASE) | 4'(credit_core[l][2:0]);

    // Take the reported run less the segments picked since its snapshot, one cycle ahead
    assign reg_report_pending = reg_sum[next_core] - reg_run_applied[next_core];
    assign shm_report_pending = shm_sum[next_core] - shm_run_applied[next_core];
    assign reg_report_difference = (SUM_BITS+1)'(reg_run[next_core]) - (SUM_BITS+1)'(reg_report_pending);
    assign shm_report_difference = (SUM_BITS+1)'(shm_run[next_core]) - (SUM_BITS+1)'(shm_report_pending);

    always_ff @(posedge clk) begin
      reg_report_term <= (ignore_reports[next_core] || reg_report_difference[SUM_BITS]) ? '0 : reg_report_difference[7:0];
      shm_report_term <= (ignore_reports[next_core] || shm_report_difference[SUM_BITS]) ? '0 : shm_report_difference[6:0];
    end

    // Debit the pick made since, then raise the visited core's bound
    assign visit_picked = pick_valid && (pick_core == visit_core);
    assign visit_open = !ignore_reports[visit_core];
    assign reg_report_corrected = 9'(reg_report_term) - (visit_picked ? 9'(pick_reg_need) : 9'd0);
    assign shm_report_corrected = 8'(shm_report_term) - (visit_picked ? 8'(pick_shm_need) : 8'd0);
    assign reg_report_bound = (!visit_open || reg_report_corrected[8]) ? '0 : reg_report_corrected[7:0];
    assign shm_report_bound = (!visit_open || shm_report_corrected[7]) ? '0 : shm_report_corrected[6:0];
    assign reg_visit_bound = (reg_report_bound > reg_bound[visit_core]) ? reg_report_bound : reg_bound[visit_core];
    assign shm_visit_bound = (shm_report_bound > shm_bound[visit_core]) ? shm_report_bound : shm_bound[visit_core];
    assign visit_raise[l] = (reg_report_bound > reg_bound[visit_core]) || (shm_report_bound > shm_bound[visit_core]);

    // Take the freed run whole when the core already holds a run
    // The allocator clears the run from its maps one edge after this bound rises, so only
    // picks debited from this bound can be placed in it.
    assign reg_free_bound = credit_reg_size[l];
    assign shm_free_bound = credit_shm_size[l];

    // Raise the credited core's bound
    assign reg_credit_base = (credit_target == visit_core) ? reg_visit_bound : reg_bound[credit_target];
    assign shm_credit_base = (credit_target == visit_core) ? shm_visit_bound : shm_bound[credit_target];
    assign reg_credit_bound[l] = (reg_free_bound > reg_credit_base) ? reg_free_bound : reg_credit_base;
    assign shm_credit_bound[l] = (shm_free_bound > shm_credit_base) ? shm_free_bound : shm_credit_base;
    assign reg_credit_kept[l] = reg_credit_base;
    assign shm_credit_kept[l] = shm_credit_base;
    assign reg_visit_raised[l] = reg_visit_bound;
    assign shm_visit_raised[l] = shm_visit_bound;
  end

  // Keep the counts and bounds of each core
  for (genvar c = 0; c < CORES; c++) begin : g_core
    localparam int LANE = c / LANE_CORES;

    logic credited;
    logic visited;
    logic [6:0] waves_credit;
    logic [6:0] waves_plus;
    logic [4:0] barrier_plus;
    logic [8:0] reg_lowered_difference;
    logic [7:0] shm_lowered_difference;
    logic [7:0] reg_raised;
    logic [6:0] shm_raised;
    logic [7:0] reg_lowered;
    logic [6:0] shm_lowered;
    logic reg_hold_empty;
    logic shm_hold_empty;
    logic reg_hold_take;
    logic shm_hold_take;
    logic reg_debit;
    logic shm_debit;
    logic reg_place;
    logic shm_place;
    logic reg_release;
    logic shm_release;
    logic drained;
    logic [7:0] reg_unheld;
    logic [6:0] shm_unheld;

    // Match the credit and the visit of this core's lane
    assign credited = credit_valid[LANE] && (credit_core[LANE][2:0] == 3'(c % LANE_CORES));
    assign visited = visit == 3'(c % LANE_CORES);
    assign waves_credit = credited ? 7'(credit_waves[LANE]) : '0;
    assign waves_plus = free_waves[c] + waves_credit;
    assign barrier_plus = free_barriers[c] + 5'(credited && credit_barrier[LANE]);
    assign ignore_reports[c] = ignore_count[c] != '0;

    // Give a core that has nothing left in flight and takes no pick its whole totals
    // Every freed range of the core is then cleared from its maps by the next edge, before any
    // search that this bound can admit.
    assign drained = !picked[c] && (waves_plus == wave_total[c]);

    // Hold a freed run while the core holds none of its map
    assign reg_hold_empty = reg_hold_size[c] == '0;
    assign shm_hold_empty = shm_hold_size[c] == '0;
    assign reg_hold_take = credited && reg_hold_empty && !drained;
    assign shm_hold_take = credited && shm_hold_empty && !drained;

    // Place a pick by search or at the held base
    assign reg_debit = picked[c] && reg_search_selected[c];
    assign shm_debit = picked[c] && shm_search_selected[c];
    assign reg_place = picked[c] && !reg_search_selected[c];
    assign shm_place = picked[c] && !shm_search_selected[c];

    // Release a held run that the bound covers, or any in a cycle without a pick for the core
    assign reg_release = (reg_bound[c] >= reg_hold_size[c]) || !picked[c];
    assign shm_release = (shm_bound[c] >= shm_hold_size[c]) || !picked[c];

    // Raise each bound to the best lower bound, then debit a pick
    always_comb begin
      if (credited) begin
        reg_raised = reg_hold_empty ? reg_credit_kept[LANE] : reg_credit_bound[LANE];
        shm_raised = shm_hold_empty ? shm_credit_kept[LANE] : shm_credit_bound[LANE];
      end else if (visited) begin
        reg_raised = reg_visit_raised[LANE];
        shm_raised = shm_visit_raised[LANE];
      end else begin
        reg_raised = reg_bound[c];
        shm_raised = shm_bound[c];
      end
      reg_lowered_difference = 9'(reg_raised) - 9'(selected.reg_need);
      shm_lowered_difference = 8'(shm_raised) - 8'(selected.shm_need);
      reg_lowered = reg_lowered_difference[8] ? '0 : reg_lowered_difference[7:0];
      shm_lowered = shm_lowered_difference[7] ? '0 : shm_lowered_difference[6:0];
      reg_unheld = (reg_hold_size[c] > reg_raised) ? reg_hold_size[c] : reg_raised;
      shm_unheld = (shm_hold_size[c] > shm_raised) ? shm_hold_size[c] : shm_raised;
    end

    always_ff @(posedge clk) begin
      if (reset || totals_write[c]) begin
        free_waves[c] <= wave_total[c];
        free_barriers[c] <= barrier_total[c];
        reg_bound[c] <= reg_total[c];
        shm_bound[c] <= shm_total[c];
        ignore_count[c] <= 3'(IGNORE_VISITS);
      end else begin
        if (picked[c]) begin
          free_waves[c] <= waves_plus - 7'(selected.waves);
          free_barriers[c] <= barrier_plus - 5'(selected.barrier);
        end else begin
          free_waves[c] <= waves_plus;
          free_barriers[c] <= barrier_plus;
        end
        // Raise the bound to the held run that a cycle without a pick releases
        if (reg_debit) begin
          reg_bound[c] <= reg_lowered;
        end else if (picked[c]) begin
          reg_bound[c] <= reg_raised;
        end else if (drained) begin
          reg_bound[c] <= reg_total[c];
        end else begin
          reg_bound[c] <= reg_unheld;
        end
        if (shm_debit) begin
          shm_bound[c] <= shm_lowered;
        end else if (picked[c]) begin
          shm_bound[c] <= shm_raised;
        end else if (drained) begin
          shm_bound[c] <= shm_total[c];
        end else begin
          shm_bound[c] <= shm_unheld;
        end
        if (ignore_reports[c] && (visit_next == 3'(c % LANE_CORES))) begin
          ignore_count[c] <= ignore_count[c] - 1'b1;
        end
      end
    end

    // Keep the held runs
    // A held placement cannot coincide with a release, because its need exceeds the bound and
    // fits the held size. The shared-memory base has a seventh bit because it reaches 64 when a
    // placement takes the held run to the end of the map.
    always_ff @(posedge clk) begin
      if (reset || totals_write[c]) begin
        reg_hold_size[c] <= '0;
        shm_hold_size[c] <= '0;
      end else begin
        if (reg_hold_take) begin
          reg_hold_size[c] <= credit_reg_size[LANE];
        end else if (reg_place) begin
          reg_hold_size[c] <= reg_hold_size[c] - selected.reg_need;
        end else if (reg_release) begin
          reg_hold_size[c] <= '0;
        end
        if (shm_hold_take) begin
          shm_hold_size[c] <= credit_shm_size[LANE];
        end else if (shm_place) begin
          shm_hold_size[c] <= shm_hold_size[c] - selected.shm_need;
        end else if (shm_release) begin
          shm_hold_size[c] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reg_hold_take) begin
        reg_hold_base[c] <= credit_reg_base[LANE];
      end else if (reg_place) begin
        reg_hold_base[c] <= reg_hold_base[c] + selected.reg_need;
      end
      if (shm_hold_take) begin
        shm_hold_base[c] <= 7'(credit_shm_base[LANE]);
      end else if (shm_place) begin
        shm_hold_base[c] <= shm_hold_base[c] + selected.shm_need;
      end
    end

    // Sum the segments picked
    always_ff @(posedge clk) begin
      if (reset) begin
        reg_sum[c] <= '0;
        shm_sum[c] <= '0;
      end else if (picked[c]) begin
        reg_sum[c] <= reg_sum[c] + SUM_BITS'(selected.reg_need);
        shm_sum[c] <= shm_sum[c] + SUM_BITS'(selected.shm_need);
      end
    end

    assign core_idle[c] = free_waves[c] == wave_total[c];
  end

  // Check the lanes of the credits and that a pick fits
  always @(posedge clk) begin
    if (!reset) begin
      assert (!credit_valid[0] || !credit_core[0][3]);
      assert (!credit_valid[1] || credit_core[1][3]);
      assert ((picked & ~(pick_wait ? wait_fits : fits)) == '0);
      assert (!(pick_wait && !slot_valid[wait_index]));
      assert (!(park && slot_valid[head.queue]));
      assert (!pick || ((picked != '0) && ((picked & (picked - 1'b1)) == '0)));
    end
  end

endmodule
