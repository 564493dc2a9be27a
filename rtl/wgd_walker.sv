// Grid walker
module wgd_walker
  import wgd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [QUEUES-1:0][2:0] queue_priority,
  input  logic [3:0] retry_limit,
  input  logic [CORES-1:0] core_enable,
  input  logic [CORES-1:0][7:0] reg_total,
  input  logic [CORES-1:0][6:0] shm_total,
  input  logic [CORES-1:0][6:0] wave_total,
  input  logic [CORES-1:0][4:0] barrier_total,
  input  logic config_write,
  input  logic stage_valid,
  input  logic [2:0] stage_queue,
  input  logic [3:0] stage_slot,
  input  packet_t stage_packet,
  output logic read_request,
  output logic [2:0] read_queue,
  output logic [3:0] read_slot,
  input  logic read_ready,
  input  logic read_valid,
  input  logic [2:0] read_queue_out,
  input  logic [3:0] read_slot_out,
  input  packet_t read_packet,
  output logic wg_valid,
  input  logic wg_ready,
  output workgroup_t wg,
  input  logic rewind_valid,
  input  logic [2:0] rewind_queue,
  input  logic [3:0] rewind_slot,
  input  logic [15:0] rewind_x,
  input  logic [15:0] rewind_y,
  input  logic [15:0] rewind_z,
  input  logic picked_valid,
  input  logic [2:0] picked_queue,
  input  logic release_pulse,
  input  logic [QUEUES-1:0] waiting_queues,
  input  logic resume_valid,
  input  logic [2:0] resume_queue,
  input  logic retry_valid,
  input  logic [2:0] retry_queue,
  output logic open_valid,
  output logic [6:0] open_index,
  output logic flag_grid,
  output logic flag_needs,
  output logic flag_aborted,
  output logic [QUEUES-1:0] queue_parked,
  output logic [QUEUES-1:0] queue_starving,
  output logic [QUEUES-1:0] ended_queues
);

  // workgroup needs
  typedef struct packed {
    logic [REG_NEED_BITS-1:0] reg_need;
    logic [SHM_NEED_BITS-1:0] shm_need;
    logic [WAVE_BITS-1:0] waves;
    logic barrier;
  } needs_t;

  // fields of a dispatch that the walk keeps
  typedef struct packed {
    logic [15:0] descriptor;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] end_x;
    logic [15:0] end_y;
    logic [15:0] end_z;
    needs_t needs;
  } walk_t;

  // a loaded dispatch
  typedef struct packed {
    walk_t walk;
    logic [15:0] origin_z;
  } dispatch_t;

  // walk coordinates
  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
  } coord_t;

  localparam logic [7:0] REG_LIMIT = 8'(REG_SEGMENTS);
  localparam logic [6:0] SHM_LIMIT = 7'd64;
  localparam logic [4:0] WAVE_LIMIT = 5'd16;

  logic reset;

  // per-queue state
  logic [QUEUES-1:0] cur_valid;
  logic [QUEUES-1:0] cur_checked;
  logic [QUEUES-1:0] cur_bad;
  logic [QUEUES-1:0] cur_restore;
  logic [QUEUES-1:0][3:0] cur_slot;
  walk_t cur_walk [QUEUES];
  coord_t cur_coord [QUEUES];
  logic [QUEUES-1:0] pre_valid;
  logic [QUEUES-1:0] pre_checked;
  logic [QUEUES-1:0] pre_bad;
  dispatch_t pre_dispatch [QUEUES];
  logic [QUEUES-1:0][4:0] load_pointer;
  logic [QUEUES-1:0][4:0] written_pointer;
  logic [QUEUES-1:0] read_pending;
  logic [QUEUES-1:0] parked;
  logic [QUEUES-1:0] starving;
  logic [QUEUES-1:0][3:0] retry_count;
  logic [QUEUES-1:0] just_started;
  logic [QUEUES-1:0] just_released;
  logic [QUEUES-1:0] epoch;
  logic [QUEUES-1:0] resume_pending;
  logic [QUEUES-1:0] detached;
  logic [QUEUES-1:0] step;
  logic step_any;
  logic ready_seen;
  logic [2:0] grant_last;
  logic request_valid;
  logic [2:0] read_last;

  // feedback
  logic [QUEUES-1:0] resume_hit;
  logic [QUEUES-1:0] retry_hit;
  logic [QUEUES-1:0] kept;
  logic [QUEUES-1:0] step_wanted;
  logic [QUEUES-1:0] step_next;
  logic [QUEUES-1:0] step_now;
  logic [QUEUES-1:0] resume_taken;
  logic [QUEUES-1:0] retry_counted;
  logic [QUEUES-1:0] check_bad;

  // loads
  logic [QUEUES-1:0] rewind_hit;
  logic [QUEUES-1:0] has_space;
  logic stage_take;
  logic read_match;
  logic read_take;
  logic read_blocked;
  logic held_valid;
  logic [2:0] held_queue;
  logic [3:0] held_slot;
  packet_t held_packet;
  logic fetched_valid;
  logic [2:0] fetched_queue;
  logic [3:0] fetched_slot;
  packet_t fetched_packet;
  logic load_any;
  logic [2:0] load_queue;
  logic [3:0] load_slot;
  logic load_restore;
  packet_t load_packet;
  dispatch_t load_dispatch;
  logic load_zero;
  logic [QUEUES-1:0] load_to_cur;
  logic [QUEUES-1:0] load_to_pre;
  logic [QUEUES-1:0] load_pre_data;

  // reads
  logic request_ok;
  logic read_accept;
  logic [QUEUES-1:0] read_taken;
  logic [2:0] read_turn;
  logic [QUEUES-1:0] read_wanted;
  logic [QUEUES-1:0] read_choice;
  logic [2:0] read_choice_index;

  // check
  logic [QUEUES-1:0] recheck_wanted;
  logic [QUEUES-1:0] recheck_choice;
  logic recheck_now;
  logic stage_zero;
  logic read_zero;
  needs_t [2:0] source_needs;
  logic [2:0] source_range;
  logic [2:0][CORES-1:0] source_core;
  logic [2:0] source_fail;
  logic check_fail;
  logic recheck_fail;

  // arbitration and walk
  logic [QUEUES-1:0] held;
  logic [QUEUES-1:0] held_next;
  logic [QUEUES-1:0] starving_next;
  logic [7:0] starving_level;
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-1:0][3:0] score;
  logic [QUEUES-1:0][QUEUES-1:0] outranked;
  logic [QUEUES-1:0] candidate;
  logic [QUEUES-1:0] grant;
  logic [QUEUES-1:0] steer;
  logic grant_any;
  logic [2:0] grant_index;
  walk_t sel_walk;
  coord_t sel_coord;
  logic [3:0] sel_slot;
  logic sel_bad;
  logic sel_epoch;
  logic [QUEUES-1:0] queue_end_x;
  logic [QUEUES-1:0] queue_end_y;
  logic [QUEUES-1:0] queue_end_z;
  logic [QUEUES-1:0] queue_last;
  logic end_x;
  logic end_y;
  logic end_z;
  logic sel_last;
  coord_t step_coord;
  coord_t coord_bus;
  logic [QUEUES-1:0] ending;
  logic [QUEUES-1:0] token;
  logic [QUEUES-1:0] closing;
  logic [QUEUES-1:0] finish;
  logic [QUEUES-1:0] recheck_hit;
  logic [QUEUES-1:0] recheck_kept;
  logic recheck_void;
  logic [QUEUES-1:0] cur_bad_next;
  logic [QUEUES-1:0] cur_checked_next;
  logic [QUEUES-1:0] rewind_here;
  logic [QUEUES-1:0] advance;
  logic [QUEUES-1:0] cur_walk_load;
  logic [QUEUES-1:0] coord_from_bus;
  logic [QUEUES-1:0] coord_load;
  logic [4:0] rewind_count;
  logic [4:0] rewind_pointer;
  logic rewind_current;

  // Pick one request round-robin, starting after the last one served
  function automatic logic [QUEUES-1:0] pick_after(input logic [QUEUES-1:0] request, input logic [2:0] last);
    logic [QUEUES-1:0] upper;
    logic [QUEUES-1:0] pool;
    logic [QUEUES-1:0] choice;
    logic found;
    for (int q = 0; q < QUEUES; q++) begin
      upper[q] = request[q] && 3'(q) > last;
    end
    pool = upper != '0 ? upper : request;
    choice = '0;
    found = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      choice[q] = pool[q] && !found;
      found = found || pool[q];
    end
    return choice;
  endfunction

  // Encode a one-hot queue
  function automatic logic [2:0] encode(input logic [QUEUES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      index = index | (onehot[q] ? 3'(q) : 3'd0);
    end
    return index;
  endfunction

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Find the queue that a rewind names
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      rewind_hit[q] = rewind_valid && rewind_queue == 3'(q);
      has_space[q] = !cur_valid[q] || !pre_valid[q];
    end
  end

  // Decode the retry slots' feedback
  // A queue whose workgroup waits in its retry slot in the fit engine stays parked through releases,
  // and so does a resumed queue until its walk has stepped past the workgroup picked from the slot.
  // A resumed dispatch is stepped even when a check has failed it since, because the fit engine
  // counted the pick, and its abort token then closes it. Once a queue has sent an abort token, the
  // resumes and failed retries of its retry slot belong to the ended dispatch until the queue parks
  // again, so they are not taken.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      resume_hit[q] = resume_valid && resume_queue == 3'(q);
      retry_hit[q] = retry_valid && retry_queue == 3'(q);
      resume_taken[q] = resume_hit[q] && !detached[q] && !token[q];
      retry_counted[q] = retry_hit[q] && !detached[q];
      kept[q] = waiting_queues[q] || resume_pending[q] || resume_hit[q];
      step_now[q] = step[q] && !rewind_valid;
      step_wanted[q] = resume_pending[q] && cur_valid[q] && !step_now[q];
    end
    step_next = pick_after(step_wanted, 3'd7);
  end

  // Take the staged packet when the load pointer names it
  assign stage_take = stage_valid
                      && load_pointer[stage_queue] == written_pointer[stage_queue]
                      && load_pointer[stage_queue][3:0] == stage_slot
                      && !read_pending[stage_queue]
                      && has_space[stage_queue]
                      && !rewind_hit[stage_queue];

  // Offer the read packet, or the one held from the cycle before
  // A read that loses the load path to the staged packet is held and offered in the next cycle,
  // which brings neither a staged packet nor a read, because each packet's beats take two writes and
  // reads start at least two cycles apart.
  assign fetched_valid = held_valid || read_valid;
  assign fetched_queue = held_valid ? held_queue : read_queue_out;
  assign fetched_slot = held_valid ? held_slot : read_slot_out;
  assign fetched_packet = held_valid ? held_packet : read_packet;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= read_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (read_blocked) begin
      held_queue <= fetched_queue;
      held_slot <= fetched_slot;
      held_packet <= fetched_packet;
    end
  end

  // Check that a held read meets neither a new read nor a staged packet that takes the load path
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(held_valid && (read_valid || read_blocked)))
        else $error("wgd_walker: a held read met another read or lost the load path again");
    end
  end

  // Take a read packet that a queue waits for, unless the staged packet takes the load path
  assign read_match = fetched_valid
                      && read_pending[fetched_queue]
                      && fetched_slot == load_pointer[fetched_queue][3:0] - 4'd1
                      && !rewind_hit[fetched_queue];
  assign read_take = read_match && !stage_take;
  assign read_blocked = read_match && stage_take;

  // Build the loaded dispatch
  assign load_any = stage_take || read_take;
  assign load_queue = stage_take ? stage_queue : fetched_queue;
  assign load_slot = stage_take ? stage_slot : fetched_slot;
  assign load_restore = read_take && cur_restore[fetched_queue];
  assign load_packet = stage_take ? stage_packet : fetched_packet;
  assign stage_zero = stage_packet.size_x == 16'd0 || stage_packet.size_y == 16'd0 || stage_packet.size_z == 16'd0;
  assign read_zero = fetched_packet.size_x == 16'd0 || fetched_packet.size_y == 16'd0 || fetched_packet.size_z == 16'd0;
  assign load_zero = stage_take ? stage_zero : read_zero;

  always_comb begin
    load_dispatch.walk.descriptor = load_packet.descriptor;
    load_dispatch.walk.origin_x = load_packet.origin_x;
    load_dispatch.walk.origin_y = load_packet.origin_y;
    load_dispatch.walk.end_x = load_packet.origin_x + load_packet.size_x - 16'd1;
    load_dispatch.walk.end_y = load_packet.origin_y + load_packet.size_y - 16'd1;
    load_dispatch.walk.end_z = load_packet.origin_z + load_packet.size_z - 16'd1;
    load_dispatch.walk.needs.reg_need = load_packet.reg_need;
    load_dispatch.walk.needs.shm_need = load_packet.shm_need;
    load_dispatch.walk.needs.waves = load_packet.waves;
    load_dispatch.walk.needs.barrier = load_packet.barrier;
    load_dispatch.origin_z = load_packet.origin_z;
  end

  // Place a load in the current slot when both are free, else in the prefetch slot
  // A load that meets the current dispatch's last workgroup takes the current slot at once, so
  // that the next dispatch is walked in the following cycle without a gap.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      load_to_cur[q] = load_any && load_queue == 3'(q) && (!cur_valid[q] || ending[q]) && !pre_valid[q];
      load_to_pre[q] = load_any && load_queue == 3'(q) && !load_to_cur[q];
      load_pre_data[q] = load_any && load_queue == 3'(q) && (cur_valid[q] || pre_valid[q]);
    end
  end

  // Present the registered read request while it still holds for the current state
  // Only a rewind of its queue can void a request made in the cycle before, since the request's
  // queue loads nothing in between: a staged packet is taken only when the ring holds no other
  // packet for the walker, and a read is loaded only while it is pending.
  assign request_ok = read_pending[read_queue] == 1'b0
                      && load_pointer[read_queue][3:0] == read_slot
                      && load_pointer[read_queue] != written_pointer[read_queue]
                      && has_space[read_queue]
                      && !rewind_hit[read_queue];
  assign read_request = request_valid && request_ok;
  assign read_accept = read_request && read_ready;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(request_valid && !request_ok && !rewind_hit[read_queue]))
        else $error("wgd_walker: a read request was voided without a rewind of its queue");
    end
  end

  // Request the next buffer read, round-robin from the queue that was read last
  // The turn passes only when a read starts, so a queue that keeps wanting a read is read after at
  // most one read of each other queue.
  always_comb begin
    read_taken = '0;
    read_taken[read_queue] = read_accept;
    read_turn = read_accept ? read_queue : read_last;
    for (int q = 0; q < QUEUES; q++) begin
      read_wanted[q] = has_space[q]
                       && load_pointer[q] != written_pointer[q]
                       && !read_pending[q]
                       && !rewind_hit[q]
                       && !read_taken[q];
    end
    read_choice = pick_after(read_wanted, read_turn);
    read_choice_index = encode(read_choice);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_last <= 3'd7;
    end else begin
      request_valid <= read_wanted != '0;
      read_last <= read_turn;
    end
  end

  // Check the bound on a wanting queue's wait: at most seven reads of other queues, and at most 32
  // cycles since it began to want the read or since the last rewind, as a read starts within four
  // cycles of a request (front end)
  logic [QUEUES-1:0][3:0] wait_reads;
  logic [QUEUES-1:0][5:0] wait_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_reads <= '0;
      wait_cycles <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!read_wanted[q]) begin
          wait_reads[q] <= '0;
          wait_cycles[q] <= '0;
        end else begin
          wait_reads[q] <= wait_reads[q] + 4'(read_accept);
          wait_cycles[q] <= rewind_valid ? 6'd0 : wait_cycles[q] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (!(read_wanted[q] && wait_reads[q] + 4'(read_accept) > 4'd7))
          else $error("wgd_walker: queue %0d waits for an eighth read of other queues", q);
        assert (!(read_wanted[q] && wait_cycles[q] == 6'd32))
          else $error("wgd_walker: queue %0d has wanted a read for 32 cycles", q);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_queue <= read_choice_index;
    read_slot <= load_pointer[read_choice_index][3:0];
  end

  // Choose a dispatch to check again, one queue per cycle but in a rewind cycle
  // A current dispatch that has failed a check or waits to close has ended its walk, so the
  // prefetched dispatch behind it is the queue's active one and takes the check.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      recheck_wanted[q] = cur_valid[q] && (cur_bad[q] ? pre_valid[q] && !pre_checked[q] : !cur_checked[q]);
    end
  end

  always_comb begin
    recheck_choice = pick_after(recheck_wanted, 3'd7);
    recheck_now = !rewind_valid && recheck_wanted != '0;
  end

  // Check needs against the ranges and the totals of every enabled core
  // The staged packet, the packet read from the buffer and the re-check each have a checker, so
  // that the late read data and the choice of the load path only select a result, and a re-check
  // never waits for a load.
  always_comb begin
    source_needs[0] = {stage_packet.reg_need, stage_packet.shm_need, stage_packet.waves, stage_packet.barrier};
    source_needs[1] = {fetched_packet.reg_need, fetched_packet.shm_need, fetched_packet.waves, fetched_packet.barrier};
    source_needs[2] = '0;
    for (int q = 0; q < QUEUES; q++) begin
      source_needs[2] = source_needs[2] | (recheck_choice[q] ? (cur_bad[q] ? pre_dispatch[q].walk.needs : cur_walk[q].needs) : '0);
    end
    for (int s = 0; s < 3; s++) begin
      source_range[s] = source_needs[s].reg_need != 8'd0
                        && source_needs[s].reg_need <= REG_LIMIT
                        && source_needs[s].shm_need <= SHM_LIMIT
                        && source_needs[s].waves != 5'd0
                        && source_needs[s].waves <= WAVE_LIMIT;
      for (int c = 0; c < CORES; c++) begin
        source_core[s][c] = core_enable[c]
                            && source_needs[s].reg_need <= reg_total[c]
                            && source_needs[s].shm_need <= shm_total[c]
                            && {2'b00, source_needs[s].waves} <= wave_total[c]
                            && (!source_needs[s].barrier || barrier_total[c] != 5'd0);
      end
      source_fail[s] = !source_range[s] || source_core[s] == '0;
    end
  end

  assign check_fail = read_take ? source_fail[1] || read_zero : source_fail[0] || stage_zero;
  assign recheck_fail = source_fail[2];

  // Find the checks that fail a current dispatch
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      check_bad[q] = (check_fail && load_to_cur[q]) || (recheck_fail && recheck_kept[q]);
    end
  end

  // Mark a queue starving once its retries reach the limit, and hold the queues that it holds
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      starving_next[q] = retry_limit != 4'd0 && retry_count[q] >= retry_limit;
    end
    starving_level = '0;
    for (int q = 0; q < QUEUES; q++) begin
      starving_level[queue_priority[q]] = starving_level[queue_priority[q]] || starving_next[q];
    end
    for (int q = 0; q < QUEUES; q++) begin
      held_next[q] = 1'b0;
      for (int level = 0; level < 8; level++) begin
        held_next[q] = held_next[q] || (starving_level[level] && 3'(level) >= queue_priority[q]);
      end
      held_next[q] = held_next[q] && !starving_next[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starving <= '0;
      held <= '0;
    end else begin
      starving <= starving_next;
      held <= held_next;
    end
  end

  // Arbitrate by priority, then first turns, then round-robin
  // No queue is granted in a rewind cycle, so the rewind coordinates can share the coordinate bus,
  // nor in a cycle that steps a resumed queue, which uses the walk step without emitting.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = cur_valid[q] && cur_checked[q] && !parked[q] && !held[q] && ready_seen && !rewind_valid && !step_any;
      score[q] = {queue_priority[q], just_started[q] || just_released[q]};
    end
    for (int q = 0; q < QUEUES; q++) begin
      for (int r = 0; r < QUEUES; r++) begin
        outranked[q][r] = score[r] > score[q];
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      candidate[q] = eligible[q] && ((eligible & outranked[q]) == '0);
    end
    grant = pick_after(candidate, grant_last);
    grant_any = candidate != '0;
    grant_index = encode(grant);
    steer = grant | step_now;
  end

  // Select the granted queue's dispatch
  always_comb begin
    sel_walk = '0;
    sel_coord = '0;
    sel_slot = '0;
    sel_bad = 1'b0;
    sel_epoch = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      sel_walk = sel_walk | (steer[q] ? cur_walk[q] : '0);
      sel_coord = sel_coord | (steer[q] ? cur_coord[q] : '0);
      sel_slot = sel_slot | (grant[q] ? cur_slot[q] : 4'd0);
      sel_bad = sel_bad || (steer[q] && cur_bad[q]);
      sel_epoch = sel_epoch || (grant[q] && epoch[q]);
    end
  end

  // Compare each queue's coordinates with its ends beside the arbitration
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_end_x[q] = cur_coord[q].x == cur_walk[q].end_x;
      queue_end_y[q] = cur_coord[q].y == cur_walk[q].end_y;
      queue_end_z[q] = cur_coord[q].z == cur_walk[q].end_z;
      queue_last[q] = queue_end_x[q] && queue_end_y[q] && queue_end_z[q];
    end
  end

  // Step the walk, x fastest, then y, then z
  assign end_x = (steer & queue_end_x) != '0;
  assign end_y = (steer & queue_end_y) != '0;
  assign end_z = (steer & queue_end_z) != '0;
  assign sel_last = end_x && end_y && end_z;

  always_comb begin
    step_coord.x = end_x ? sel_walk.origin_x : sel_coord.x + 16'd1;
    step_coord.y = end_x ? (end_y ? sel_walk.origin_y : sel_coord.y + 16'd1) : sel_coord.y;
    step_coord.z = (end_x && end_y) ? sel_coord.z + 16'd1 : sel_coord.z;
  end

  assign coord_bus = rewind_valid ? {rewind_x, rewind_y, rewind_z} : step_coord;

  // Register the workgroup or abort token
  // A workgroup is loaded only while the registered wg_ready is high, and every cycle with wg_valid
  // transfers, so at most two workgroups leave after wg_ready falls.
  // Step one resumed queue per cycle once its dispatch is loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      step_any <= 1'b0;
    end else begin
      step <= step_next;
      step_any <= step_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      wg_valid <= 1'b0;
      grant_last <= 3'd0;
    end else begin
      ready_seen <= wg_ready;
      wg_valid <= grant_any;
      if (grant_any) begin
        grant_last <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      wg.queue <= grant_index;
      wg.slot <= sel_slot;
      wg.epoch <= sel_epoch;
      wg.last <= sel_bad || sel_last;
      wg.abort <= sel_bad;
      wg.descriptor <= sel_walk.descriptor;
      wg.x <= sel_coord.x;
      wg.y <= sel_coord.y;
      wg.z <= sel_coord.z;
      wg.reg_need <= sel_walk.needs.reg_need;
      wg.shm_need <= sel_walk.needs.shm_need;
      wg.waves <= sel_walk.needs.waves;
      wg.barrier <= sel_walk.needs.barrier;
    end
  end

  // End, advance and step each queue's dispatch
  // Only a grant ends a dispatch, with its last workgroup or its abort token. A step past the last
  // workgroup marks the dispatch to close with a token, because the fit engine leaves the close of
  // a resumed last workgroup to the walker so that a rewound ring slot stays held until it is reloaded.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      token[q] = grant[q] && cur_bad[q];
      ending[q] = grant[q] && (cur_bad[q] || queue_last[q]);
      closing[q] = step_now[q] && queue_last[q];
      finish[q] = ending[q] || closing[q];
      advance[q] = (ending[q] || !cur_valid[q]) && pre_valid[q] && !rewind_hit[q];
      cur_walk_load[q] = (load_to_cur[q] || advance[q]) && !rewind_hit[q];
      coord_from_bus[q] = rewind_hit[q] || (steer[q] && !ending[q]);
      coord_load[q] = coord_from_bus[q] || advance[q] || (load_to_cur[q] && !load_restore);
    end
  end

  // Hold the dispatch fields per queue
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (cur_walk_load[q]) begin
        cur_walk[q] <= advance[q] ? pre_dispatch[q].walk : load_dispatch.walk;
      end
    end

    always_ff @(posedge clk) begin
      if (coord_load[q]) begin
        if (coord_from_bus[q]) begin
          cur_coord[q] <= coord_bus;
        end else if (advance[q]) begin
          cur_coord[q] <= {pre_dispatch[q].walk.origin_x, pre_dispatch[q].walk.origin_y, pre_dispatch[q].origin_z};
        end else begin
          cur_coord[q] <= {load_dispatch.walk.origin_x, load_dispatch.walk.origin_y, load_dispatch.origin_z};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_pre_data[q]) begin
        pre_dispatch[q] <= load_dispatch;
      end
    end
  end

  // Count the ring slots from a rewound dispatch to the last one written
  always_comb begin
    rewind_count = {1'b0, written_pointer[rewind_queue][3:0] - rewind_slot};
    if (rewind_count == 5'd0) begin
      rewind_count = 5'd16;
    end
    rewind_current = cur_valid[rewind_queue] && cur_slot[rewind_queue] == rewind_slot;
    rewind_pointer = written_pointer[rewind_queue] - rewind_count + 5'(rewind_current);
  end

  // Apply a check to the dispatch that stays current, and keep a failed check
  // A check of a dispatch that ends or closes in the same cycle is void, so that it neither marks
  // the dispatch that advances nor flags ABORTED. A configuration write then marks every good
  // dispatch for another check but one that this cycle loads or checks, since the registers take
  // the write at the edge that raises config_write and this cycle's checks read the new values.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      recheck_hit[q] = recheck_now && recheck_choice[q];
      recheck_kept[q] = recheck_hit[q] && !finish[q];
      rewind_here[q] = rewind_hit[q] && cur_valid[q] && cur_slot[q] == rewind_slot;
      if (load_to_cur[q]) begin
        cur_bad_next[q] = check_fail;
        cur_checked_next[q] = 1'b1;
      end else if (advance[q]) begin
        cur_bad_next[q] = pre_bad[q];
        cur_checked_next[q] = pre_checked[q];
      end else if (closing[q]) begin
        cur_bad_next[q] = 1'b1;
        cur_checked_next[q] = 1'b1;
      end else if (recheck_kept[q]) begin
        cur_bad_next[q] = cur_bad[q] || recheck_fail;
        cur_checked_next[q] = 1'b1;
      end else begin
        cur_bad_next[q] = cur_bad[q];
        cur_checked_next[q] = cur_checked[q];
      end
      if (config_write && !load_to_cur[q] && !recheck_kept[q]) begin
        cur_checked_next[q] = cur_checked_next[q] && cur_bad_next[q];
      end
    end
    recheck_void = (recheck_choice & finish) != '0;
  end

  // Update the per-queue control state
  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid <= '0;
      cur_checked <= '0;
      cur_bad <= '0;
      cur_restore <= '0;
      cur_slot <= '0;
      pre_valid <= '0;
      pre_checked <= '0;
      pre_bad <= '0;
      load_pointer <= '0;
      written_pointer <= '0;
      read_pending <= '0;
      parked <= '0;
      retry_count <= '0;
      just_started <= '0;
      just_released <= '0;
      epoch <= '0;
      resume_pending <= '0;
      detached <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        // count staged packets
        if (stage_valid && stage_queue == 3'(q)) begin
          written_pointer[q] <= written_pointer[q] + 5'd1;
        end

        // end or advance the current dispatch
        if (grant[q]) begin
          just_started[q] <= 1'b0;
          just_released[q] <= 1'b0;
        end
        if (ending[q]) begin
          cur_valid[q] <= 1'b0;
        end
        cur_bad[q] <= cur_bad_next[q];
        cur_checked[q] <= cur_checked_next[q];
        if (advance[q]) begin
          cur_valid[q] <= 1'b1;
          cur_slot[q] <= cur_slot[q] + 4'd1;
          pre_valid[q] <= 1'b0;
          just_started[q] <= 1'b1;
        end

        // load a dispatch and record its check
        if (load_to_cur[q]) begin
          cur_valid[q] <= 1'b1;
          cur_slot[q] <= load_slot;
          cur_restore[q] <= 1'b0;
          just_started[q] <= !load_restore;
        end
        if (load_to_pre[q]) begin
          pre_valid[q] <= 1'b1;
          pre_checked[q] <= 1'b1;
          pre_bad[q] <= check_fail;
        end
        if (load_any && load_queue == 3'(q)) begin
          load_pointer[q] <= load_pointer[q] + 5'(stage_take);
          read_pending[q] <= 1'b0;
        end

        // start a buffer read
        if (read_accept && read_queue == 3'(q)) begin
          load_pointer[q] <= load_pointer[q] + 5'd1;
          read_pending[q] <= 1'b1;
        end

        // rewind to the parked workgroup and drop the later dispatches
        // A rewind to a current dispatch that a check has failed leaves the queue free to send the
        // abort token, which clears the retry slot.
        if (rewind_hit[q]) begin
          epoch[q] <= !epoch[q];
          parked[q] <= !(rewind_here[q] && cur_bad[q]);
          detached[q] <= 1'b0;
          pre_valid[q] <= 1'b0;
          read_pending[q] <= 1'b0;
          load_pointer[q] <= rewind_pointer;
          if (!rewind_current) begin
            cur_valid[q] <= 1'b0;
            cur_restore[q] <= 1'b1;
          end
        end

        // release parked queues, which retry first, but keep the queues with a waiting workgroup
        if (release_pulse && (parked[q] || rewind_hit[q]) && !kept[q]) begin
          parked[q] <= 1'b0;
          just_released[q] <= 1'b1;
        end

        // resume a queue one workgroup past the one picked from the retry slot
        if (resume_taken[q]) begin
          resume_pending[q] <= 1'b1;
        end
        if (step_now[q]) begin
          resume_pending[q] <= 1'b0;
          parked[q] <= 1'b0;
          just_released[q] <= 1'b1;
        end

        // let a parked dispatch that failed its check go, so that its abort token clears the retry slot
        if (check_bad[q] && !resume_pending[q] && !resume_hit[q]) begin
          parked[q] <= 1'b0;
        end

        // count retries since the last pick, and detach the retry slot at an abort token
        if (token[q]) begin
          detached[q] <= 1'b1;
        end
        if ((picked_valid && picked_queue == 3'(q)) || token[q]) begin
          retry_count[q] <= 4'(rewind_hit[q]);
        end else if ((rewind_hit[q] || retry_counted[q]) && retry_count[q] != 4'd15) begin
          retry_count[q] <= retry_count[q] + 4'd1;
        end

        // record a check of the prefetched dispatch behind an ended one
        if (recheck_hit[q] && cur_bad[q] && !finish[q]) begin
          pre_checked[q] <= 1'b1;
          pre_bad[q] <= pre_bad[q] || recheck_fail;
        end

        // check every good prefetched dispatch again after a configuration write, but one that this
        // cycle loads or checks
        if (config_write && !load_to_pre[q] && !(recheck_hit[q] && cur_bad[q] && !finish[q])) begin
          pre_checked[q] <= pre_checked[q] && pre_bad[q];
        end
      end
    end
  end

  // Open each dispatch loaded at its start, and raise the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      flag_grid <= 1'b0;
      flag_needs <= 1'b0;
      flag_aborted <= 1'b0;
    end else begin
      open_valid <= load_any && !load_restore;
      flag_grid <= load_any && !load_restore && load_zero;
      flag_needs <= load_any && !load_restore && !load_zero && check_fail;
      flag_aborted <= (load_restore && check_fail) || (recheck_now && !recheck_void && recheck_fail);
    end
  end

  always_ff @(posedge clk) begin
    if (load_any) begin
      open_index <= {load_queue, load_slot};
    end
  end

  assign queue_parked = parked;
  assign queue_starving = starving;

  // Name the queues whose current dispatch has failed a check, so that the fit engine retries none
  // of their waiting workgroups before the abort token clears the slot
  assign ended_queues = cur_valid & cur_bad;

endmodule
