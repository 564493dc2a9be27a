// Sensillum-WGD workgroup dispatcher
module wgd
  import wgd_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pkt_valid,
  output logic pkt_ready,
  input  logic [2:0] pkt_queue,
  input  logic pkt_last,
  input  logic [127:0] pkt_data,
  output logic [7:0] pkt_credit,
  output logic launch_valid,
  input  logic launch_ready,
  output logic [95:0] launch_data,
  input  logic cmp0_valid,
  input  logic [8:0] cmp0_id,
  input  logic cmp1_valid,
  input  logic [8:0] cmp1_id,
  output logic [1:0] cmp_credit,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic core_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic reg_reset_n;
  logic north_core_reset_n;

  // configuration
  logic policy;
  logic [3:0] retry_limit;
  logic [QUEUES-1:0][2:0] queue_priority;
  logic [CORES-1:0] core_enable;
  logic [CORES-1:0][7:0] reg_total;
  logic [CORES-1:0][6:0] shm_total;
  logic [CORES-1:0][6:0] wave_total;
  logic [CORES-1:0][4:0] barrier_total;
  logic config_write;
  logic [CORES-1:0] totals_write;

  // front end and walker
  logic frontend_pkt_ready;
  logic [7:0] frontend_pkt_credit;
  logic stage_valid;
  logic [2:0] stage_queue;
  logic [3:0] stage_slot;
  packet_t stage_packet;
  logic read_request;
  logic [2:0] read_queue;
  logic [3:0] read_slot;
  logic read_ready;
  logic read_valid;
  logic [2:0] read_queue_out;
  logic [3:0] read_slot_out;
  packet_t read_packet;
  logic [QUEUES-1:0][4:0] queue_held;
  logic [QUEUES-1:0][3:0] queue_oldest;
  logic [QUEUES-1:0] queue_parked;
  logic [QUEUES-1:0] queue_starving;

  // walker and fit engine
  logic wg_valid;
  logic wg_ready;
  workgroup_t wg;
  logic rewind_valid;
  logic [2:0] rewind_queue;
  logic [3:0] rewind_slot;
  logic [15:0] rewind_x;
  logic [15:0] rewind_y;
  logic [15:0] rewind_z;
  logic picked_valid;
  logic [2:0] picked_queue;
  logic release_pulse;
  logic [QUEUES-1:0] waiting_queues;
  logic [QUEUES-1:0] ended_queues;
  logic resume_valid;
  logic [2:0] resume_queue;
  logic retry_valid;
  logic [2:0] retry_queue;
  logic open_valid;
  logic [6:0] open_index;

  // pick
  logic pick_valid;
  logic [CORES-1:0] pick_onehot;
  logic [3:0] pick_core;
  logic [2:0] pick_queue;
  logic [6:0] pick_dispatch;
  logic [15:0] pick_descriptor;
  logic [15:0] pick_x;
  logic [15:0] pick_y;
  logic [15:0] pick_z;
  logic [7:0] pick_reg_need;
  logic [6:0] pick_shm_need;
  logic [4:0] pick_waves;
  logic pick_barrier;
  logic pick_reg_held;
  logic [7:0] pick_reg_base;
  logic pick_shm_held;
  logic [5:0] pick_shm_base;
  logic [CORES-1:0][7:0] reg_hold_base;
  logic [CORES-1:0][7:0] reg_hold_size;
  logic [CORES-1:0][6:0] shm_hold_base;
  logic [CORES-1:0][6:0] shm_hold_size;

  // allocators
  logic [CORES-1:0] result_valid;
  logic [CORES-1:0][5:0] result_slot;
  logic [CORES-1:0][7:0] result_reg_base;
  logic [CORES-1:0][5:0] result_shm_base;
  logic [CORES-1:0][7:0] reg_run;
  logic [CORES-1:0][10:0] reg_run_applied;
  logic [CORES-1:0][6:0] shm_run;
  logic [CORES-1:0][10:0] shm_run_applied;
  logic [CORES-1:0] record_read_enable;
  logic [1:0][5:0] record_read_slot;
  logic [CORES-1:0] slot_busy;
  logic [CORES-1:0][63:0] read_record;
  logic [CORES-1:0] flag_miss;

  // retirement and launch
  logic [1:0] retire_cmp_credit;
  logic [1:0] record_valid;
  logic [1:0][2:0] record_core;
  logic [1:0] credit_valid;
  logic [1:0][3:0] credit_core;
  logic [1:0][4:0] credit_waves;
  logic [1:0] credit_barrier;
  logic [1:0][7:0] credit_reg_size;
  logic [1:0][6:0] credit_shm_size;
  logic [1:0][7:0] credit_reg_base;
  logic [1:0][5:0] credit_shm_base;
  logic close_valid;
  logic [6:0] close_index;
  logic [15:0] close_count0;
  logic [15:0] close_count1;
  logic [1:0] done_valid;
  logic [1:0][6:0] done_index;
  logic launch_output_valid;
  logic launch_sent;
  logic regs_ack;

  // status
  logic flag_framing;
  logic flag_overflow;
  logic flag_grid;
  logic flag_needs;
  logic flag_aborted;
  logic flag_stray;
  logic [CORES-1:0] core_idle;
  logic [CORES-1:0][6:0] free_waves;
  logic [CORES-1:0][4:0] free_barriers;
  logic [CORES-1:0][7:0] reg_bound;
  logic [CORES-1:0][6:0] shm_bound;

  logic unused_scan_in;

  // Synchronize the release of each domain's reset
  wgd_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  // Give the west and east ports a copy each for their output gates, so that the reset pin
  // reaches both edges within its bound less the ports' output budgets
  wgd_reset_sync u_west_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(west_reset_n)
  );

  wgd_reset_sync u_east_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(east_reset_n)
  );

  // Give the register port the core reset in its own clock, so that it drops the handshake
  // at the first reg_clk edge of a core reset
  wgd_reset_sync u_north_reset_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(north_core_reset_n)
  );

  wgd_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(reg_reset_n)
  );

  // Front end
  wgd_frontend u_frontend (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pkt_valid(pkt_valid),
    .pkt_ready(frontend_pkt_ready),
    .pkt_queue(pkt_queue),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_credit(frontend_pkt_credit),
    .stage_valid(stage_valid),
    .stage_queue(stage_queue),
    .stage_slot(stage_slot),
    .stage_packet(stage_packet),
    .read_request(read_request),
    .read_queue(read_queue),
    .read_slot(read_slot),
    .read_ready(read_ready),
    .read_valid(read_valid),
    .read_queue_out(read_queue_out),
    .read_slot_out(read_slot_out),
    .read_packet(read_packet),
    .done_valid(done_valid),
    .done_index(done_index),
    .flag_framing(flag_framing),
    .flag_overflow(flag_overflow),
    .queue_held(queue_held),
    .queue_oldest(queue_oldest)
  );

  // Walker
  wgd_walker u_walker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .queue_priority(queue_priority),
    .retry_limit(retry_limit),
    .core_enable(core_enable),
    .reg_total(reg_total),
    .shm_total(shm_total),
    .wave_total(wave_total),
    .barrier_total(barrier_total),
    .config_write(config_write),
    .stage_valid(stage_valid),
    .stage_queue(stage_queue),
    .stage_slot(stage_slot),
    .stage_packet(stage_packet),
    .read_request(read_request),
    .read_queue(read_queue),
    .read_slot(read_slot),
    .read_ready(read_ready),
    .read_valid(read_valid),
    .read_queue_out(read_queue_out),
    .read_slot_out(read_slot_out),
    .read_packet(read_packet),
    .wg_valid(wg_valid),
    .wg_ready(wg_ready),
    .wg(wg),
    .rewind_valid(rewind_valid),
    .rewind_queue(rewind_queue),
    .rewind_slot(rewind_slot),
    .rewind_x(rewind_x),
    .rewind_y(rewind_y),
    .rewind_z(rewind_z),
    .picked_valid(picked_valid),
    .picked_queue(picked_queue),
    .release_pulse(release_pulse),
    .waiting_queues(waiting_queues),
    .resume_valid(resume_valid),
    .resume_queue(resume_queue),
    .retry_valid(retry_valid),
    .retry_queue(retry_queue),
    .open_valid(open_valid),
    .open_index(open_index),
    .flag_grid(flag_grid),
    .flag_needs(flag_needs),
    .flag_aborted(flag_aborted),
    .queue_parked(queue_parked),
    .queue_starving(queue_starving),
    .ended_queues(ended_queues)
  );

  // Fit engine
  wgd_fit u_fit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .policy(policy),
    .queue_priority(queue_priority),
    .core_enable(core_enable),
    .reg_total(reg_total),
    .shm_total(shm_total),
    .wave_total(wave_total),
    .barrier_total(barrier_total),
    .config_write(config_write),
    .totals_write(totals_write),
    .wg_valid(wg_valid),
    .wg_ready(wg_ready),
    .wg(wg),
    .rewind_valid(rewind_valid),
    .rewind_queue(rewind_queue),
    .rewind_slot(rewind_slot),
    .rewind_x(rewind_x),
    .rewind_y(rewind_y),
    .rewind_z(rewind_z),
    .picked_valid(picked_valid),
    .picked_queue(picked_queue),
    .release_pulse(release_pulse),
    .waiting_queues(waiting_queues),
    .ended_queues(ended_queues),
    .resume_valid(resume_valid),
    .resume_queue(resume_queue),
    .retry_valid(retry_valid),
    .retry_queue(retry_queue),
    .pick_valid(pick_valid),
    .pick_onehot(pick_onehot),
    .pick_core(pick_core),
    .pick_queue(pick_queue),
    .pick_dispatch(pick_dispatch),
    .pick_descriptor(pick_descriptor),
    .pick_x(pick_x),
    .pick_y(pick_y),
    .pick_z(pick_z),
    .pick_reg_need(pick_reg_need),
    .pick_shm_need(pick_shm_need),
    .pick_waves(pick_waves),
    .pick_barrier(pick_barrier),
    .pick_reg_held(pick_reg_held),
    .pick_reg_base(pick_reg_base),
    .pick_shm_held(pick_shm_held),
    .pick_shm_base(pick_shm_base),
    .reg_hold_base(reg_hold_base),
    .reg_hold_size(reg_hold_size),
    .shm_hold_base(shm_hold_base),
    .shm_hold_size(shm_hold_size),
    .reg_run(reg_run),
    .reg_run_applied(reg_run_applied),
    .shm_run(shm_run),
    .shm_run_applied(shm_run_applied),
    .credit_next_valid(record_valid),
    .credit_next_core(record_core),
    .credit_valid(credit_valid),
    .credit_core(credit_core),
    .credit_waves(credit_waves),
    .credit_barrier(credit_barrier),
    .credit_reg_size(credit_reg_size),
    .credit_shm_size(credit_shm_size),
    .credit_reg_base(credit_reg_base),
    .credit_shm_base(credit_shm_base),
    .launch_sent(launch_sent),
    .close_valid(close_valid),
    .close_index(close_index),
    .close_count0(close_count0),
    .close_count1(close_count1),
    .core_idle(core_idle),
    .free_waves(free_waves),
    .free_barriers(free_barriers),
    .reg_bound(reg_bound),
    .shm_bound(shm_bound)
  );

  // Allocators, cores 0 to 7 on completion lane 0 and 8 to 15 on lane 1
  for (genvar core = 0; core < CORES; core++) begin : g_core
    wgd_alloc #(
      .CORE(core)
    ) u_alloc (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .reg_total(reg_total[core]),
      .shm_total(shm_total[core]),
      .totals_write(totals_write[core]),
      .pick_enable(pick_valid && pick_onehot[core]),
      .pick_reg_need(pick_reg_need),
      .pick_shm_need(pick_shm_need),
      .pick_waves(pick_waves),
      .pick_barrier(pick_barrier),
      .pick_dispatch(pick_dispatch),
      .pick_reg_held(pick_reg_held),
      .pick_reg_base(pick_reg_base),
      .pick_shm_held(pick_shm_held),
      .pick_shm_base(pick_shm_base),
      .hold_reg_base(reg_hold_base[core]),
      .hold_reg_size(reg_hold_size[core]),
      .hold_shm_base(shm_hold_base[core]),
      .hold_shm_size(shm_hold_size[core]),
      .result_valid(result_valid[core]),
      .result_slot(result_slot[core]),
      .result_reg_base(result_reg_base[core]),
      .result_shm_base(result_shm_base[core]),
      .reg_run(reg_run[core]),
      .reg_run_applied(reg_run_applied[core]),
      .shm_run(shm_run[core]),
      .shm_run_applied(shm_run_applied[core]),
      .read_enable(record_read_enable[core]),
      .read_slot(record_read_slot[core / LANE_CORES]),
      .slot_busy(slot_busy[core]),
      .read_record(read_record[core]),
      .flag_miss(flag_miss[core])
    );
  end

  // Retirement
  wgd_retire u_retire (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cmp0_valid(cmp0_valid),
    .cmp0_id(cmp0_id),
    .cmp1_valid(cmp1_valid),
    .cmp1_id(cmp1_id),
    .cmp_credit(retire_cmp_credit),
    .read_enable(record_read_enable),
    .read_slot(record_read_slot),
    .slot_busy(slot_busy),
    .read_record(read_record),
    .record_valid(record_valid),
    .record_core(record_core),
    .credit_valid(credit_valid),
    .credit_core(credit_core),
    .credit_waves(credit_waves),
    .credit_barrier(credit_barrier),
    .credit_reg_size(credit_reg_size),
    .credit_shm_size(credit_shm_size),
    .credit_reg_base(credit_reg_base),
    .credit_shm_base(credit_shm_base),
    .open_valid(open_valid),
    .open_index(open_index),
    .close_valid(close_valid),
    .close_index(close_index),
    .close_count0(close_count0),
    .close_count1(close_count1),
    .done_valid(done_valid),
    .done_index(done_index),
    .flag_stray(flag_stray)
  );

  // Launch pipeline
  wgd_launch u_launch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pick_valid(pick_valid),
    .pick_core(pick_core),
    .pick_queue(pick_queue),
    .pick_descriptor(pick_descriptor),
    .pick_x(pick_x),
    .pick_y(pick_y),
    .pick_z(pick_z),
    .pick_waves(pick_waves),
    .pick_barrier(pick_barrier),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_reg_base(result_reg_base),
    .result_shm_base(result_shm_base),
    .launch_valid(launch_output_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .launch_sent(launch_sent)
  );

  // Register block
  wgd_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_ready(north_core_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(regs_ack),
    .reg_rdata(reg_rdata),
    .policy(policy),
    .retry_limit(retry_limit),
    .queue_priority(queue_priority),
    .core_enable(core_enable),
    .reg_total(reg_total),
    .shm_total(shm_total),
    .wave_total(wave_total),
    .barrier_total(barrier_total),
    .config_write(config_write),
    .totals_write(totals_write),
    .flag_framing(flag_framing),
    .flag_overflow(flag_overflow),
    .flag_grid(flag_grid),
    .flag_needs(flag_needs),
    .flag_aborted(flag_aborted),
    .flag_stray(flag_stray),
    .flag_miss(flag_miss),
    .core_idle(core_idle),
    .free_waves(free_waves),
    .free_barriers(free_barriers),
    .reg_bound(reg_bound),
    .shm_bound(shm_bound),
    .queue_held(queue_held),
    .queue_oldest(queue_oldest),
    .queue_parked(queue_parked),
    .queue_starving(queue_starving)
  );

  // Hold the transfer outputs low from the moment a reset pin falls, because the units reset a few cycles later
  assign pkt_ready = frontend_pkt_ready && west_reset_n;
  assign pkt_credit = frontend_pkt_credit & {8{west_reset_n}};
  assign launch_valid = launch_output_valid && east_reset_n;
  assign cmp_credit = retire_cmp_credit & {2{east_reset_n}};

  // Leave the acknowledge ungated. The register block clears it at the first reg_clk edge
  // after either reset pin falls, from the two resets' asynchronously asserted synchronizer
  // outputs. A reset pin gating this output directly could never meet its 1.8 ns budget
  // within the 1.111 ns bound on asynchronous inputs.
  assign reg_ack = regs_ack;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
