// Fit engine candidates against release 1.1
module wgd_fit_candidates
  import wgd_pkg::*;
(
  input logic clk,
  input logic reset,

  // Totals, reports and credits
  input logic [CORES-1:0][7:0] reg_total,
  input logic [CORES-1:0][6:0] shm_total,
  input logic [CORES-1:0][6:0] wave_total,
  input logic [CORES-1:0][4:0] barrier_total,
  input logic [CORES-1:0] totals_write,
  input logic [CORES-1:0][7:0] reg_run,
  input logic [CORES-1:0][10:0] reg_run_applied,
  input logic [CORES-1:0][6:0] shm_run,
  input logic [CORES-1:0][10:0] shm_run_applied,
  input logic [1:0] credit_valid,
  input logic [1:0][3:0] credit_core,
  input logic [1:0][4:0] credit_waves,
  input logic [1:0] credit_barrier,
  input logic [1:0][7:0] credit_reg_size,
  input logic [1:0][6:0] credit_shm_size,
  input logic [1:0][7:0] credit_reg_base,
  input logic [1:0][5:0] credit_shm_base,

  // State registers
  input logic [CORES-1:0][6:0] free_waves,
  input logic [CORES-1:0][4:0] free_barriers,
  input logic [CORES-1:0][7:0] reg_bound,
  input logic [CORES-1:0][6:0] shm_bound,
  input logic [CORES-1:0][7:0] reg_hold_size,
  input logic [CORES-1:0][7:0] reg_hold_base,
  input logic [CORES-1:0][6:0] shm_hold_size,
  input logic [CORES-1:0][6:0] shm_hold_base,
  input logic [CORES-1:0][SUM_BITS-1:0] reg_sum,
  input logic [CORES-1:0][SUM_BITS-1:0] shm_sum,
  input logic [CORES-1:0][2:0] ignore_count,
  input logic [QUEUES-1:0][1:0][15:0] lane_count,
  input logic [CORES-1:0] after_last,
  input logic [2:0] visit,
  // Only the needs and the queue of each workgroup are read
  /* verilator lint_off UNUSEDSIGNAL */
  input workgroup_t head,
  input workgroup_t waiting,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic pick_valid,
  input logic [3:0] pick_core,
  input logic [7:0] pick_reg_need,
  input logic [6:0] pick_shm_need,
  input logic pick_reg_held,
  input logic [7:0] pick_reg_base,
  input logic pick_shm_held,
  input logic [5:0] pick_shm_base,
  input logic [15:0] close_count0,
  input logic [15:0] close_count1,
  input logic report_raised,

  // Fit tests and choice, the same logic in both releases
  input logic pick,
  input logic pick_head,
  input logic pick_wait,
  input logic close,
  input logic [CORES-1:0] head_chosen,
  input logic [CORES-1:0] wait_chosen,
  input logic [CORES-1:0] reg_search,
  input logic [CORES-1:0] shm_search,
  input logic [CORES-1:0] wait_reg_search,
  input logic [CORES-1:0] wait_shm_search,

  // Candidates of the pick
  input logic [CORES-1:0] picked_head,
  input logic [CORES-1:0] picked_wait,
  input logic [3:0] head_core,
  input logic [3:0] wait_core,
  input logic [3:0] chosen_core,
  input logic head_lane,
  input logic wait_lane,
  input logic [CORES-1:0] head_above,
  input logic [CORES-1:0] wait_above,
  input logic [7:0] head_reg_base,
  input logic [5:0] head_shm_base,
  input logic [7:0] wait_reg_base,
  input logic [5:0] wait_shm_base,
  input logic [7:0] chosen_reg_base,
  input logic [5:0] chosen_shm_base,
  input logic [1:0][15:0] head_count,
  input logic [1:0][15:0] wait_count,
  input logic [1:0][15:0] head_count_next,
  input logic [1:0][15:0] wait_count_next,
  input logic [1:0][15:0] queue_count_next,
  input logic [CORES-1:0][2:0] ignore_count_next,

  // Candidates of each lane's report and credit
  input logic [1:0][7:0] reg_report_bound,
  input logic [1:0][6:0] shm_report_bound,
  input logic [1:0][7:0] reg_visit_raised,
  input logic [1:0][6:0] shm_visit_raised,
  input logic [1:0][7:0] reg_credit_raised,
  input logic [1:0][6:0] shm_credit_raised,
  input logic [1:0][7:0] reg_visit_head,
  input logic [1:0][7:0] reg_visit_wait,
  input logic [1:0][6:0] shm_visit_head,
  input logic [1:0][6:0] shm_visit_wait,
  input logic [1:0][7:0] reg_credit_head,
  input logic [1:0][7:0] reg_credit_wait,
  input logic [1:0][6:0] shm_credit_head,
  input logic [1:0][6:0] shm_credit_wait
);

  localparam int IGNORE_VISITS = 4;
  localparam int FAILURE_LIMIT = 20;

  // Take each core's candidates from the fit engine
  logic [CORES-1:0][7:0] reg_raised;
  logic [CORES-1:0][6:0] shm_raised;
  logic [CORES-1:0][7:0] reg_lowered_head;
  logic [CORES-1:0][7:0] reg_lowered_wait;
  logic [CORES-1:0][6:0] shm_lowered_head;
  logic [CORES-1:0][6:0] shm_lowered_wait;

  for (genvar c = 0; c < CORES; c++) begin : g_core_values
    assign reg_raised[c] = wgd_fit.g_core[c].reg_raised;
    assign shm_raised[c] = wgd_fit.g_core[c].shm_raised;
    assign reg_lowered_head[c] = wgd_fit.g_core[c].reg_lowered_head;
    assign reg_lowered_wait[c] = wgd_fit.g_core[c].reg_lowered_wait;
    assign shm_lowered_head[c] = wgd_fit.g_core[c].shm_lowered_head;
    assign shm_lowered_wait[c] = wgd_fit.g_core[c].shm_lowered_wait;
  end

  // Release 1.1 expressions of a choice
  function automatic logic [3:0] core_of(input logic [CORES-1:0] choice);
    core_of = '0;
    for (int c = 0; c < CORES; c++) begin
      if (choice[c]) begin
        core_of = core_of | 4'(c);
      end
    end
  endfunction

  function automatic logic [7:0] reg_base_of(input logic [CORES-1:0] choice, input logic [CORES-1:0][7:0] bases);
    reg_base_of = '0;
    for (int c = 0; c < CORES; c++) begin
      if (choice[c]) begin
        reg_base_of = reg_base_of | bases[c];
      end
    end
  endfunction

  function automatic logic [5:0] shm_base_of(input logic [CORES-1:0] choice, input logic [CORES-1:0][6:0] bases);
    shm_base_of = '0;
    for (int c = 0; c < CORES; c++) begin
      if (choice[c]) begin
        shm_base_of = shm_base_of | bases[c][5:0];
      end
    end
  endfunction

  function automatic logic [CORES-1:0] above_of(input logic [CORES-1:0] choice);
    above_of[0] = 1'b0;
    for (int c = 1; c < CORES; c++) begin
      above_of[c] = above_of[c-1] || choice[c-1];
    end
  endfunction

  function automatic logic [1:0][15:0] count_next_of(input logic [1:0][15:0] count, input logic counted, input logic upper_lane);
    count_next_of[0] = (counted && !upper_lane) ? count[0] + 1'b1 : count[0];
    count_next_of[1] = (counted && upper_lane) ? count[1] + 1'b1 : count[1];
  endfunction

  function automatic logic [7:0] reg_less(input logic [7:0] bound, input logic [7:0] need);
    logic [8:0] difference;
    difference = 9'(bound) - 9'(need);
    reg_less = difference[8] ? '0 : difference[7:0];
  endfunction

  function automatic logic [6:0] shm_less(input logic [6:0] bound, input logic [6:0] need);
    logic [7:0] difference;
    difference = 8'(bound) - 8'(need);
    shm_less = difference[7] ? '0 : difference[6:0];
  endfunction

  // Release 1.1 pick
  // The fit tests and the choice of each candidate are the same text in both releases,
  // so they are read and not modelled.
  logic [2:0] ref_selected_queue;
  logic [7:0] ref_selected_reg_need;
  logic [6:0] ref_selected_shm_need;
  logic [4:0] ref_selected_waves;
  logic ref_selected_barrier;
  logic [CORES-1:0] ref_chosen;
  logic [CORES-1:0] ref_picked;
  logic [CORES-1:0] ref_reg_search_selected;
  logic [CORES-1:0] ref_shm_search_selected;
  logic [3:0] ref_chosen_core;
  logic [7:0] ref_chosen_reg_base;
  logic [5:0] ref_chosen_shm_base;
  logic ref_chosen_lane;
  logic [CORES-1:0] ref_chosen_above;
  logic [1:0][15:0] ref_queue_count;
  logic [1:0][15:0] ref_queue_count_next;

  assign ref_selected_queue = pick_wait ? waiting.queue : head.queue;
  assign ref_selected_reg_need = pick_wait ? waiting.reg_need : head.reg_need;
  assign ref_selected_shm_need = pick_wait ? waiting.shm_need : head.shm_need;
  assign ref_selected_waves = pick_wait ? waiting.waves : head.waves;
  assign ref_selected_barrier = pick_wait ? waiting.barrier : head.barrier;
  assign ref_chosen = pick_wait ? wait_chosen : head_chosen;
  assign ref_picked = pick ? ref_chosen : '0;
  assign ref_reg_search_selected = pick_wait ? wait_reg_search : reg_search;
  assign ref_shm_search_selected = pick_wait ? wait_shm_search : shm_search;
  assign ref_chosen_core = core_of(ref_chosen);
  assign ref_chosen_reg_base = reg_base_of(ref_chosen, reg_hold_base);
  assign ref_chosen_shm_base = shm_base_of(ref_chosen, shm_hold_base);
  assign ref_chosen_lane = |ref_chosen[CORES-1:LANE_CORES];
  assign ref_chosen_above = above_of(ref_chosen);
  assign ref_queue_count = lane_count[ref_selected_queue];
  assign ref_queue_count_next = count_next_of(ref_queue_count, pick, ref_chosen_lane);

  // Each candidate's launch counts, the waiting workgroup's as if it were picked
  logic [1:0][15:0] ref_head_count_next;
  logic [1:0][15:0] ref_wait_count_next;

  assign ref_head_count_next = count_next_of(lane_count[head.queue], pick_head, |head_chosen[CORES-1:LANE_CORES]);
  assign ref_wait_count_next = count_next_of(lane_count[waiting.queue], 1'b1, |wait_chosen[CORES-1:LANE_CORES]);

  // Release 1.1 report term, registered from the core that the next cycle visits
  logic [2:0] ref_visit_next;
  logic [1:0][7:0] ref_reg_report_term;
  logic [1:0][6:0] ref_shm_report_term;

  assign ref_visit_next = visit + 1'b1;

  function automatic logic [7:0] reg_term_of(input logic [3:0] core);
    logic [SUM_BITS-1:0] pending;
    logic [SUM_BITS:0] difference;
    pending = reg_sum[core] - reg_run_applied[core];
    difference = (SUM_BITS+1)'(reg_run[core]) - (SUM_BITS+1)'(pending);
    reg_term_of = ((ignore_count[core] != '0) || difference[SUM_BITS]) ? '0 : difference[7:0];
  endfunction

  function automatic logic [6:0] shm_term_of(input logic [3:0] core);
    logic [SUM_BITS-1:0] pending;
    logic [SUM_BITS:0] difference;
    pending = shm_sum[core] - shm_run_applied[core];
    difference = (SUM_BITS+1)'(shm_run[core]) - (SUM_BITS+1)'(pending);
    shm_term_of = ((ignore_count[core] != '0) || difference[SUM_BITS]) ? '0 : difference[6:0];
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      ref_reg_report_term[l] <= reg_term_of(4'(l * LANE_CORES) | 4'(ref_visit_next));
      ref_shm_report_term[l] <= shm_term_of(4'(l * LANE_CORES) | 4'(ref_visit_next));
    end
  end

  // Release 1.1 visit and credit of each lane
  logic [1:0][3:0] ref_visit_core;
  logic [1:0][3:0] ref_credit_target;
  logic [1:0] ref_visit_picked;
  logic [1:0] ref_visit_open;
  logic [1:0][8:0] ref_reg_report_corrected;
  logic [1:0][7:0] ref_shm_report_corrected;
  logic [1:0][7:0] ref_reg_report_bound;
  logic [1:0][6:0] ref_shm_report_bound;
  logic [1:0][7:0] ref_reg_visit_bound;
  logic [1:0][6:0] ref_shm_visit_bound;
  logic [1:0] ref_visit_raise;
  logic [1:0][7:0] ref_reg_credit_base;
  logic [1:0][6:0] ref_shm_credit_base;
  logic [1:0][7:0] ref_reg_credit_bound;
  logic [1:0][6:0] ref_shm_credit_bound;
  logic [1:0][7:0] ref_reg_credit_raised;
  logic [1:0][6:0] ref_shm_credit_raised;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      ref_visit_core[l] = 4'(l * LANE_CORES) | 4'(visit);
      ref_credit_target[l] = 4'(l * LANE_CORES) | 4'(credit_core[l][2:0]);

      // Debit the pick made since the term was taken, then raise the visited core's bound
      ref_visit_picked[l] = pick_valid && (pick_core == ref_visit_core[l]);
      ref_visit_open[l] = ignore_count[ref_visit_core[l]] == '0;
      ref_reg_report_corrected[l] = 9'(ref_reg_report_term[l]) - (ref_visit_picked[l] ? 9'(pick_reg_need) : 9'd0);
      ref_shm_report_corrected[l] = 8'(ref_shm_report_term[l]) - (ref_visit_picked[l] ? 8'(pick_shm_need) : 8'd0);
      ref_reg_report_bound[l] = (!ref_visit_open[l] || ref_reg_report_corrected[l][8]) ? '0 : ref_reg_report_corrected[l][7:0];
      ref_shm_report_bound[l] = (!ref_visit_open[l] || ref_shm_report_corrected[l][7]) ? '0 : ref_shm_report_corrected[l][6:0];
      ref_reg_visit_bound[l] = (ref_reg_report_bound[l] > reg_bound[ref_visit_core[l]]) ? ref_reg_report_bound[l] : reg_bound[ref_visit_core[l]];
      ref_shm_visit_bound[l] = (ref_shm_report_bound[l] > shm_bound[ref_visit_core[l]]) ? ref_shm_report_bound[l] : shm_bound[ref_visit_core[l]];
      ref_visit_raise[l] = (ref_reg_report_bound[l] > reg_bound[ref_visit_core[l]])
        || (ref_shm_report_bound[l] > shm_bound[ref_visit_core[l]]);

      // Raise the credited core's bound, taking the freed run whole while the core holds one
      ref_reg_credit_base[l] = (ref_credit_target[l] == ref_visit_core[l]) ? ref_reg_visit_bound[l] : reg_bound[ref_credit_target[l]];
      ref_shm_credit_base[l] = (ref_credit_target[l] == ref_visit_core[l]) ? ref_shm_visit_bound[l] : shm_bound[ref_credit_target[l]];
      ref_reg_credit_bound[l] = (credit_reg_size[l] > ref_reg_credit_base[l]) ? credit_reg_size[l] : ref_reg_credit_base[l];
      ref_shm_credit_bound[l] = (credit_shm_size[l] > ref_shm_credit_base[l]) ? credit_shm_size[l] : ref_shm_credit_base[l];
      ref_reg_credit_raised[l] = (reg_hold_size[ref_credit_target[l]] == '0) ? ref_reg_credit_base[l] : ref_reg_credit_bound[l];
      ref_shm_credit_raised[l] = (shm_hold_size[ref_credit_target[l]] == '0) ? ref_shm_credit_base[l] : ref_shm_credit_bound[l];
    end
  end

  // Release 1.1 raise, debit and release of each core
  logic [CORES-1:0] ref_credited;
  logic [CORES-1:0] ref_visited;
  logic [CORES-1:0][6:0] ref_waves_plus;
  logic [CORES-1:0][4:0] ref_barrier_plus;
  logic [CORES-1:0] ref_drained;
  logic [CORES-1:0] ref_reg_hold_take;
  logic [CORES-1:0] ref_shm_hold_take;
  logic [CORES-1:0] ref_reg_debit;
  logic [CORES-1:0] ref_shm_debit;
  logic [CORES-1:0] ref_reg_place;
  logic [CORES-1:0] ref_shm_place;
  logic [CORES-1:0] ref_reg_release;
  logic [CORES-1:0] ref_shm_release;
  logic [CORES-1:0][7:0] ref_reg_raised;
  logic [CORES-1:0][6:0] ref_shm_raised;
  logic [CORES-1:0][7:0] ref_reg_lowered;
  logic [CORES-1:0][6:0] ref_shm_lowered;
  logic [CORES-1:0][7:0] ref_reg_unheld;
  logic [CORES-1:0][6:0] ref_shm_unheld;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      ref_credited[c] = credit_valid[c / LANE_CORES] && (credit_core[c / LANE_CORES][2:0] == 3'(c % LANE_CORES));
      ref_visited[c] = visit == 3'(c % LANE_CORES);
      ref_waves_plus[c] = free_waves[c] + (ref_credited[c] ? 7'(credit_waves[c / LANE_CORES]) : 7'd0);
      ref_barrier_plus[c] = free_barriers[c] + 5'(ref_credited[c] && credit_barrier[c / LANE_CORES]);
      ref_drained[c] = !ref_picked[c] && (ref_waves_plus[c] == wave_total[c]);

      ref_reg_hold_take[c] = ref_credited[c] && (reg_hold_size[c] == '0) && !ref_drained[c];
      ref_shm_hold_take[c] = ref_credited[c] && (shm_hold_size[c] == '0) && !ref_drained[c];
      ref_reg_debit[c] = ref_picked[c] && ref_reg_search_selected[c];
      ref_shm_debit[c] = ref_picked[c] && ref_shm_search_selected[c];
      ref_reg_place[c] = ref_picked[c] && !ref_reg_search_selected[c];
      ref_shm_place[c] = ref_picked[c] && !ref_shm_search_selected[c];
      ref_reg_release[c] = (reg_bound[c] >= reg_hold_size[c]) || !ref_picked[c];
      ref_shm_release[c] = (shm_bound[c] >= shm_hold_size[c]) || !ref_picked[c];

      if (ref_credited[c]) begin
        ref_reg_raised[c] = (reg_hold_size[c] == '0) ? ref_reg_credit_base[c / LANE_CORES] : ref_reg_credit_bound[c / LANE_CORES];
        ref_shm_raised[c] = (shm_hold_size[c] == '0) ? ref_shm_credit_base[c / LANE_CORES] : ref_shm_credit_bound[c / LANE_CORES];
      end else if (ref_visited[c]) begin
        ref_reg_raised[c] = ref_reg_visit_bound[c / LANE_CORES];
        ref_shm_raised[c] = ref_shm_visit_bound[c / LANE_CORES];
      end else begin
        ref_reg_raised[c] = reg_bound[c];
        ref_shm_raised[c] = shm_bound[c];
      end
      ref_reg_lowered[c] = reg_less(ref_reg_raised[c], ref_selected_reg_need);
      ref_shm_lowered[c] = shm_less(ref_shm_raised[c], ref_selected_shm_need);
      ref_reg_unheld[c] = (reg_hold_size[c] > ref_reg_raised[c]) ? reg_hold_size[c] : ref_reg_raised[c];
      ref_shm_unheld[c] = (shm_hold_size[c] > ref_shm_raised[c]) ? shm_hold_size[c] : ref_shm_raised[c];
    end
  end

  // Release 1.1 next state, held for the check at the next edge
  logic expected_armed;
  longint unsigned expected_cycle;
  logic [CORES-1:0][6:0] expected_free_waves;
  logic [CORES-1:0][4:0] expected_free_barriers;
  logic [CORES-1:0][7:0] expected_reg_bound;
  logic [CORES-1:0][6:0] expected_shm_bound;
  logic [CORES-1:0][2:0] expected_ignore_count;
  logic [CORES-1:0][7:0] expected_reg_hold_size;
  logic [CORES-1:0][6:0] expected_shm_hold_size;
  logic [CORES-1:0][7:0] expected_reg_hold_base;
  logic [CORES-1:0][6:0] expected_shm_hold_base;
  logic [CORES-1:0][SUM_BITS-1:0] expected_reg_sum;
  logic [CORES-1:0][SUM_BITS-1:0] expected_shm_sum;
  logic [QUEUES-1:0][1:0][15:0] expected_lane_count;
  logic [15:0] expected_close_count0;
  logic [15:0] expected_close_count1;
  logic [CORES-1:0] expected_after_last;
  logic [3:0] expected_pick_core;
  logic expected_pick_reg_held;
  logic [7:0] expected_pick_reg_base;
  logic expected_pick_shm_held;
  logic [5:0] expected_pick_shm_base;
  logic expected_report_raised;
  logic [CORES-1:0][2:0] ref_ignore_count_next;

  // Count down the reports to ignore after a change of totals
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      if (reset || totals_write[c]) begin
        ref_ignore_count_next[c] = 3'(IGNORE_VISITS);
      end else if ((ignore_count[c] != '0) && (ref_visit_next == 3'(c % LANE_CORES))) begin
        ref_ignore_count_next[c] = ignore_count[c] - 1'b1;
      end else begin
        ref_ignore_count_next[c] = ignore_count[c];
      end
    end
  end

  // Free waves and barriers, bounds and ignore counts
  always @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      expected_ignore_count[c] <= ref_ignore_count_next[c];
      if (reset || totals_write[c]) begin
        expected_free_waves[c] <= wave_total[c];
        expected_free_barriers[c] <= barrier_total[c];
        expected_reg_bound[c] <= reg_total[c];
        expected_shm_bound[c] <= shm_total[c];
      end else begin
        if (ref_picked[c]) begin
          expected_free_waves[c] <= ref_waves_plus[c] - 7'(ref_selected_waves);
          expected_free_barriers[c] <= ref_barrier_plus[c] - 5'(ref_selected_barrier);
        end else begin
          expected_free_waves[c] <= ref_waves_plus[c];
          expected_free_barriers[c] <= ref_barrier_plus[c];
        end
        if (ref_reg_debit[c]) begin
          expected_reg_bound[c] <= ref_reg_lowered[c];
        end else if (ref_picked[c]) begin
          expected_reg_bound[c] <= ref_reg_raised[c];
        end else if (ref_drained[c]) begin
          expected_reg_bound[c] <= reg_total[c];
        end else begin
          expected_reg_bound[c] <= ref_reg_unheld[c];
        end
        if (ref_shm_debit[c]) begin
          expected_shm_bound[c] <= ref_shm_lowered[c];
        end else if (ref_picked[c]) begin
          expected_shm_bound[c] <= ref_shm_raised[c];
        end else if (ref_drained[c]) begin
          expected_shm_bound[c] <= shm_total[c];
        end else begin
          expected_shm_bound[c] <= ref_shm_unheld[c];
        end
      end
    end
  end

  // Held runs
  always @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      expected_reg_hold_size[c] <= reg_hold_size[c];
      expected_shm_hold_size[c] <= shm_hold_size[c];
      if (reset || totals_write[c]) begin
        expected_reg_hold_size[c] <= '0;
        expected_shm_hold_size[c] <= '0;
      end else begin
        if (ref_reg_hold_take[c]) begin
          expected_reg_hold_size[c] <= credit_reg_size[c / LANE_CORES];
        end else if (ref_reg_place[c]) begin
          expected_reg_hold_size[c] <= reg_hold_size[c] - ref_selected_reg_need;
        end else if (ref_reg_release[c]) begin
          expected_reg_hold_size[c] <= '0;
        end
        if (ref_shm_hold_take[c]) begin
          expected_shm_hold_size[c] <= credit_shm_size[c / LANE_CORES];
        end else if (ref_shm_place[c]) begin
          expected_shm_hold_size[c] <= shm_hold_size[c] - ref_selected_shm_need;
        end else if (ref_shm_release[c]) begin
          expected_shm_hold_size[c] <= '0;
        end
      end

      expected_reg_hold_base[c] <= reg_hold_base[c];
      expected_shm_hold_base[c] <= shm_hold_base[c];
      if (ref_reg_hold_take[c]) begin
        expected_reg_hold_base[c] <= credit_reg_base[c / LANE_CORES];
      end else if (ref_reg_place[c]) begin
        expected_reg_hold_base[c] <= reg_hold_base[c] + ref_selected_reg_need;
      end
      if (ref_shm_hold_take[c]) begin
        expected_shm_hold_base[c] <= 7'(credit_shm_base[c / LANE_CORES]);
      end else if (ref_shm_place[c]) begin
        expected_shm_hold_base[c] <= shm_hold_base[c] + ref_selected_shm_need;
      end
    end
  end

  // Running sums
  always @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (reset) begin
        expected_reg_sum[c] <= '0;
        expected_shm_sum[c] <= '0;
      end else if (ref_picked[c]) begin
        expected_reg_sum[c] <= reg_sum[c] + SUM_BITS'(ref_selected_reg_need);
        expected_shm_sum[c] <= shm_sum[c] + SUM_BITS'(ref_selected_shm_need);
      end else begin
        expected_reg_sum[c] <= reg_sum[c];
        expected_shm_sum[c] <= shm_sum[c];
      end
    end
  end

  // Launch counts of each queue's dispatch and the counts sent at its close
  always @(posedge clk) begin
    expected_lane_count <= lane_count;
    if (reset) begin
      expected_lane_count <= '0;
    end else if (close) begin
      expected_lane_count[ref_selected_queue] <= '0;
    end else if (pick) begin
      expected_lane_count[ref_selected_queue] <= ref_queue_count_next;
    end
    expected_close_count0 <= close ? ref_queue_count_next[0] : close_count0;
    expected_close_count1 <= close ? ref_queue_count_next[1] : close_count1;
  end

  // Round-robin position, pick registers and report release
  always @(posedge clk) begin
    if (reset) begin
      expected_after_last <= '0;
      expected_report_raised <= 1'b0;
    end else begin
      expected_after_last <= pick ? ref_chosen_above : after_last;
      expected_report_raised <= ref_visit_raise != '0;
    end
    if (pick) begin
      expected_pick_core <= ref_chosen_core;
      expected_pick_reg_held <= (ref_chosen & ~ref_reg_search_selected) != '0;
      expected_pick_reg_base <= ref_chosen_reg_base;
      expected_pick_shm_held <= (ref_chosen & ~ref_shm_search_selected) != '0;
      expected_pick_shm_base <= ref_chosen_shm_base;
    end else begin
      expected_pick_core <= pick_core;
      expected_pick_reg_held <= pick_reg_held;
      expected_pick_reg_base <= pick_reg_base;
      expected_pick_shm_held <= pick_shm_held;
      expected_pick_shm_base <= pick_shm_base;
    end
  end

  // Count checks and failures
  // A value whose 1.1 expression is still unknown, such as a held base before its first
  // credit, is left out rather than failed. The run stops at FAILURE_LIMIT failures, so that
  // one broken candidate does not flood the log.
  longint unsigned cycle;
  longint unsigned checks;
  int failures;

  initial begin
    cycle = 1;
    checks = 0;
    failures = 0;
    expected_armed = 1'b0;
    expected_cycle = 0;
  end

  task automatic compare(input string name, input string unit, input int index, input longint unsigned at_cycle,
                         input logic [31:0] actual, input logic [31:0] expected);
    string place;
    if (!$isunknown(expected)) begin
      checks++;
      if (actual !== expected) begin
        failures++;
        place = (unit == "") ? "" : $sformatf(" of %s %0d", unit, index);
        $error("fit candidates: %s%s in cycle %0d is 0x%0h, release 1.1 gives 0x%0h",
               name, place, at_cycle, actual, expected);
        if (failures >= FAILURE_LIMIT) begin
          $fatal(1, "fit candidates: stopped after %0d failures", failures);
        end
      end
    end
  endtask

  // Number the cycles by the edge that ends them, counting every edge from time 0
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    // Check this cycle's candidates
    if (!reset) begin
      compare("picked_head", "", 0, cycle, 32'(picked_head), 32'(pick_wait ? '0 : ref_picked));
      compare("picked_wait", "", 0, cycle, 32'(picked_wait), 32'(pick_wait ? ref_picked : '0));
      compare("head_core", "", 0, cycle, 32'(head_core), 32'(core_of(head_chosen)));
      compare("wait_core", "", 0, cycle, 32'(wait_core), 32'(core_of(wait_chosen)));
      compare("chosen_core", "", 0, cycle, 32'(chosen_core), 32'(ref_chosen_core));
      compare("head_lane", "", 0, cycle, 32'(head_lane), 32'(|head_chosen[CORES-1:LANE_CORES]));
      compare("wait_lane", "", 0, cycle, 32'(wait_lane), 32'(|wait_chosen[CORES-1:LANE_CORES]));
      compare("head_above", "", 0, cycle, 32'(head_above), 32'(above_of(head_chosen)));
      compare("wait_above", "", 0, cycle, 32'(wait_above), 32'(above_of(wait_chosen)));
      compare("head_reg_base", "", 0, cycle, 32'(head_reg_base), 32'(reg_base_of(head_chosen, reg_hold_base)));
      compare("head_shm_base", "", 0, cycle, 32'(head_shm_base), 32'(shm_base_of(head_chosen, shm_hold_base)));
      compare("wait_reg_base", "", 0, cycle, 32'(wait_reg_base), 32'(reg_base_of(wait_chosen, reg_hold_base)));
      compare("wait_shm_base", "", 0, cycle, 32'(wait_shm_base), 32'(shm_base_of(wait_chosen, shm_hold_base)));
      compare("chosen_reg_base", "", 0, cycle, 32'(chosen_reg_base), 32'(ref_chosen_reg_base));
      compare("chosen_shm_base", "", 0, cycle, 32'(chosen_shm_base), 32'(ref_chosen_shm_base));

      // The waiting workgroup's counts are formed as if it were picked, so they are checked
      // only in a cycle that picks it.
      for (int lane = 0; lane < 2; lane++) begin
        compare("head_count", "lane", lane, cycle, 32'(head_count[lane]), 32'(lane_count[head.queue][lane]));
        compare("wait_count", "lane", lane, cycle, 32'(wait_count[lane]), 32'(lane_count[waiting.queue][lane]));
        compare("head_count_next", "lane", lane, cycle, 32'(head_count_next[lane]), 32'(ref_head_count_next[lane]));
        if (pick_wait) begin
          compare("wait_count_next", "lane", lane, cycle, 32'(wait_count_next[lane]), 32'(ref_wait_count_next[lane]));
        end
        compare("queue_count_next", "lane", lane, cycle, 32'(queue_count_next[lane]), 32'(ref_queue_count_next[lane]));
      end

      // A credit to the visited core is taken by the visited value, so the credited
      // value is checked only for another core.
      for (int l = 0; l < 2; l++) begin
        compare("reg_report_bound", "lane", l, cycle, 32'(reg_report_bound[l]), 32'(ref_reg_report_bound[l]));
        compare("shm_report_bound", "lane", l, cycle, 32'(shm_report_bound[l]), 32'(ref_shm_report_bound[l]));
        compare("reg_visit_raised", "lane", l, cycle, 32'(reg_visit_raised[l]), 32'(ref_reg_raised[ref_visit_core[l]]));
        compare("shm_visit_raised", "lane", l, cycle, 32'(shm_visit_raised[l]), 32'(ref_shm_raised[ref_visit_core[l]]));
        compare("reg_visit_head", "lane", l, cycle, 32'(reg_visit_head[l]), 32'(reg_less(ref_reg_raised[ref_visit_core[l]], head.reg_need)));
        compare("reg_visit_wait", "lane", l, cycle, 32'(reg_visit_wait[l]), 32'(reg_less(ref_reg_raised[ref_visit_core[l]], waiting.reg_need)));
        compare("shm_visit_head", "lane", l, cycle, 32'(shm_visit_head[l]), 32'(shm_less(ref_shm_raised[ref_visit_core[l]], head.shm_need)));
        compare("shm_visit_wait", "lane", l, cycle, 32'(shm_visit_wait[l]), 32'(shm_less(ref_shm_raised[ref_visit_core[l]], waiting.shm_need)));
        if (ref_credit_target[l] != ref_visit_core[l]) begin
          compare("reg_credit_raised", "lane", l, cycle, 32'(reg_credit_raised[l]), 32'(ref_reg_credit_raised[l]));
          compare("shm_credit_raised", "lane", l, cycle, 32'(shm_credit_raised[l]), 32'(ref_shm_credit_raised[l]));
          compare("reg_credit_head", "lane", l, cycle, 32'(reg_credit_head[l]), 32'(reg_less(ref_reg_credit_raised[l], head.reg_need)));
          compare("reg_credit_wait", "lane", l, cycle, 32'(reg_credit_wait[l]), 32'(reg_less(ref_reg_credit_raised[l], waiting.reg_need)));
          compare("shm_credit_head", "lane", l, cycle, 32'(shm_credit_head[l]), 32'(shm_less(ref_shm_credit_raised[l], head.shm_need)));
          compare("shm_credit_wait", "lane", l, cycle, 32'(shm_credit_wait[l]), 32'(shm_less(ref_shm_credit_raised[l], waiting.shm_need)));
        end
      end

      for (int c = 0; c < CORES; c++) begin
        compare("reg_raised", "core", c, cycle, 32'(reg_raised[c]), 32'(ref_reg_raised[c]));
        compare("shm_raised", "core", c, cycle, 32'(shm_raised[c]), 32'(ref_shm_raised[c]));
        compare("reg_lowered_head", "core", c, cycle, 32'(reg_lowered_head[c]), 32'(reg_less(ref_reg_raised[c], head.reg_need)));
        compare("reg_lowered_wait", "core", c, cycle, 32'(reg_lowered_wait[c]), 32'(reg_less(ref_reg_raised[c], waiting.reg_need)));
        compare("shm_lowered_head", "core", c, cycle, 32'(shm_lowered_head[c]), 32'(shm_less(ref_shm_raised[c], head.shm_need)));
        compare("shm_lowered_wait", "core", c, cycle, 32'(shm_lowered_wait[c]), 32'(shm_less(ref_shm_raised[c], waiting.shm_need)));
        compare("ignore_count_next", "core", c, cycle, 32'(ignore_count_next[c]), 32'(ref_ignore_count_next[c]));
      end
    end

    // Check the registers against the next state of the cycle before
    if (expected_armed) begin
      for (int c = 0; c < CORES; c++) begin
        compare("free_waves", "core", c, expected_cycle, 32'(free_waves[c]), 32'(expected_free_waves[c]));
        compare("free_barriers", "core", c, expected_cycle, 32'(free_barriers[c]), 32'(expected_free_barriers[c]));
        compare("reg_bound", "core", c, expected_cycle, 32'(reg_bound[c]), 32'(expected_reg_bound[c]));
        compare("shm_bound", "core", c, expected_cycle, 32'(shm_bound[c]), 32'(expected_shm_bound[c]));
        compare("ignore_count", "core", c, expected_cycle, 32'(ignore_count[c]), 32'(expected_ignore_count[c]));
        compare("reg_hold_size", "core", c, expected_cycle, 32'(reg_hold_size[c]), 32'(expected_reg_hold_size[c]));
        compare("shm_hold_size", "core", c, expected_cycle, 32'(shm_hold_size[c]), 32'(expected_shm_hold_size[c]));
        compare("reg_hold_base", "core", c, expected_cycle, 32'(reg_hold_base[c]), 32'(expected_reg_hold_base[c]));
        compare("shm_hold_base", "core", c, expected_cycle, 32'(shm_hold_base[c]), 32'(expected_shm_hold_base[c]));
        compare("reg_sum", "core", c, expected_cycle, 32'(reg_sum[c]), 32'(expected_reg_sum[c]));
        compare("shm_sum", "core", c, expected_cycle, 32'(shm_sum[c]), 32'(expected_shm_sum[c]));
      end
      for (int q = 0; q < QUEUES; q++) begin
        compare("lane_count lane 0", "queue", q, expected_cycle, 32'(lane_count[q][0]), 32'(expected_lane_count[q][0]));
        compare("lane_count lane 1", "queue", q, expected_cycle, 32'(lane_count[q][1]), 32'(expected_lane_count[q][1]));
      end
      compare("close_count0", "", 0, expected_cycle, 32'(close_count0), 32'(expected_close_count0));
      compare("close_count1", "", 0, expected_cycle, 32'(close_count1), 32'(expected_close_count1));
      compare("after_last", "", 0, expected_cycle, 32'(after_last), 32'(expected_after_last));
      compare("pick_core", "", 0, expected_cycle, 32'(pick_core), 32'(expected_pick_core));
      compare("pick_reg_held", "", 0, expected_cycle, 32'(pick_reg_held), 32'(expected_pick_reg_held));
      compare("pick_reg_base", "", 0, expected_cycle, 32'(pick_reg_base), 32'(expected_pick_reg_base));
      compare("pick_shm_held", "", 0, expected_cycle, 32'(pick_shm_held), 32'(expected_pick_shm_held));
      compare("pick_shm_base", "", 0, expected_cycle, 32'(pick_shm_base), 32'(expected_pick_shm_base));
      compare("report_raised", "", 0, expected_cycle, 32'(report_raised), 32'(expected_report_raised));
    end

    expected_armed <= !reset;
    expected_cycle <= cycle;
  end

  // Report the count, which the make target requires above zero
  final begin
    $display("fit candidates: %0d checks, %0d failures", checks, failures);
  end

endmodule

// Bind the checks into every fit engine
bind wgd_fit wgd_fit_candidates u_fit_candidates (.*);
