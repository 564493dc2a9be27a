// Retirement
module wgd_retire
  import wgd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cmp0_valid,
  input  logic [8:0] cmp0_id,
  input  logic cmp1_valid,
  input  logic [8:0] cmp1_id,
  output logic [1:0] cmp_credit,
  output logic [CORES-1:0] read_enable,
  output logic [1:0][5:0] read_slot,
  input  logic [CORES-1:0] slot_busy,
  input  logic [CORES-1:0][63:0] read_record,
  output logic [1:0] record_valid,
  output logic [1:0][2:0] record_core,
  output logic [1:0] credit_valid,
  output logic [1:0][3:0] credit_core,
  output logic [1:0][4:0] credit_waves,
  output logic [1:0] credit_barrier,
  output logic [1:0][7:0] credit_reg_size,
  output logic [1:0][6:0] credit_shm_size,
  output logic [1:0][7:0] credit_reg_base,
  output logic [1:0][5:0] credit_shm_base,
  input  logic open_valid,
  input  logic [6:0] open_index,
  input  logic close_valid,
  input  logic [6:0] close_index,
  input  logic [15:0] close_count0,
  input  logic [15:0] close_count1,
  output logic [1:0] done_valid,
  output logic [1:0][6:0] done_index,
  output logic flag_stray
);

  localparam int LANES = 2;
  localparam int QUEUE_BITS = $clog2(CMP_CREDITS);

  // in-flight word: closed, launched count, retired count
  typedef struct packed {
    logic closed;
    logic [15:0] launched;
    logic [15:0] retired;
  } inflight_t;

  logic reset;

  // completion input and record read
  logic [LANES-1:0] completion_valid;
  logic [LANES-1:0][2:0] completion_core;
  logic [LANES-1:0][5:0] completion_slot;
  logic [LANES-1:0] completion_busy;
  logic [LANES-1:0] record_stray;
  logic [LANES-1:0][63:0] record;
  logic [LANES-1:0] push_valid;
  logic [LANES-1:0][6:0] push_dispatch;

  // in-flight queue
  logic [6:0] queue_dispatch [LANES][CMP_CREDITS];
  logic [LANES-1:0][QUEUE_BITS-1:0] queue_write;
  logic [LANES-1:0][QUEUE_BITS-1:0] queue_read;
  logic [LANES-1:0][QUEUE_BITS:0] queue_count;
  logic [LANES-1:0] queue_pop;

  // credits for strays
  logic [LANES-1:0][QUEUE_BITS:0] stray_count;
  logic [LANES-1:0] stray_credit;

  // opens and closes
  logic open_pending;
  logic [6:0] open_dispatch;
  logic close_pending;
  logic [6:0] close_dispatch;
  logic [LANES-1:0][15:0] close_count;

  // read-modify-write pipeline
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0][6:0] issue_index;
  logic [LANES-1:0][63:0] memory_read;
  logic [LANES-1:0][63:0] memory_write;
  inflight_t [LANES-1:0] memory_word;
  logic [LANES-1:0] update_valid;
  logic [LANES-1:0] update_close;
  logic [LANES-1:0][6:0] update_index;
  logic [LANES-1:0][15:0] update_count;
  inflight_t [LANES-1:0] update_old;
  inflight_t [LANES-1:0] update_new;
  logic [LANES-1:0] update_done;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][6:0] write_index;
  inflight_t [LANES-1:0] write_word;
  logic [LANES-1:0] write_done;
  logic [LANES-1:0] forward_valid;
  logic [LANES-1:0][6:0] forward_index;
  inflight_t [LANES-1:0] forward_word;

  // dispatch state
  logic [LANES-1:0][DISPATCHES-1:0] fresh;
  logic [LANES-1:0][DISPATCHES-1:0] lane_done;
  logic [LANES-1:0] report;
  logic [DISPATCHES-1:0] open_mask;
  logic [DISPATCHES-1:0] report_mask;
  logic [LANES-1:0][DISPATCHES-1:0] update_mask;
  logic [LANES-1:0][DISPATCHES-1:0] done_mask;

  logic unused_bits;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the completions beside the pins (edge 0)
  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= {cmp1_valid, cmp0_valid};
    end
  end

  always_ff @(posedge clk) begin
    completion_core[0] <= cmp0_id[2:0];
    completion_slot[0] <= cmp0_id[8:3];
    completion_core[1] <= cmp1_id[2:0];
    completion_slot[1] <= cmp1_id[8:3];
  end

  // Check the slot and read the record of the lane's core
  // The read is not gated by the slot check, so that the check stays off the SRAM's
  // enable. The allocator frees only a busy slot, and a stray's record is ignored.
  always_comb begin
    completion_busy = '0;
    read_enable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_slot[lane] = completion_slot[lane];
      for (int core = 0; core < LANE_CORES; core++) begin
        if (completion_core[lane] == 3'(core)) begin
          completion_busy[lane] = slot_busy[lane*LANE_CORES + core];
          read_enable[lane*LANE_CORES + core] = completion_valid[lane];
        end
      end
    end
  end

  // Note the read or the stray (edge 1)
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      record_stray <= '0;
    end else begin
      record_valid <= completion_valid & completion_busy;
      record_stray <= completion_valid & ~completion_busy;
    end
  end

  always_ff @(posedge clk) begin
    record_core <= completion_core;
  end

  // Select the record of the lane's core
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      record[lane] = '0;
      for (int core = 0; core < LANE_CORES; core++) begin
        if (record_core[lane] == 3'(core)) begin
          record[lane] = read_record[lane*LANE_CORES + core];
        end
      end
    end
  end

  // Register the credits to the fit engine and the dispatch to count off (edge 2)
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= '0;
      push_valid <= '0;
    end else begin
      credit_valid <= record_valid;
      push_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_core[lane] <= {1'(lane), record_core[lane]};
      credit_waves[lane] <= record[lane][RECORD_WAVES +: 5];
      credit_barrier[lane] <= record[lane][RECORD_BARRIER];
      credit_reg_size[lane] <= record[lane][RECORD_REG_SIZE +: 8];
      credit_shm_size[lane] <= record[lane][RECORD_SHM_SIZE +: 7];
      credit_reg_base[lane] <= record[lane][RECORD_REG_BASE +: 8];
      credit_shm_base[lane] <= record[lane][RECORD_SHM_BASE +: 6];
      push_dispatch[lane] <= record[lane][RECORD_DISPATCH +: 7];
    end
  end

  // Keep the opens and closes for one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      open_pending <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      open_pending <= open_valid;
      close_pending <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_dispatch <= open_index;
    close_dispatch <= close_index;
    close_count[0] <= close_count0;
    close_count[1] <= close_count1;
  end

  // Issue a close ahead of a completion. An open takes no memory cycle, because it only marks the word as cleared.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      queue_pop[lane] = !close_pending && queue_count[lane] != '0;
      issue_valid[lane] = close_pending || queue_pop[lane];
      issue_index[lane] = close_pending ? close_dispatch : queue_dispatch[lane][queue_read[lane]];
    end
  end

  // Push completed workgroups into the in-flight queue
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < CMP_CREDITS; entry++) begin
        if (push_valid[lane] && queue_write[lane] == QUEUE_BITS'(entry)) begin
          queue_dispatch[lane][entry] <= push_dispatch[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_write[lane] <= queue_write[lane] + QUEUE_BITS'(push_valid[lane]);
        queue_read[lane] <= queue_read[lane] + QUEUE_BITS'(queue_pop[lane]);
        queue_count[lane] <= queue_count[lane] + (QUEUE_BITS+1)'(push_valid[lane]) - (QUEUE_BITS+1)'(queue_pop[lane]);
      end
    end
  end

  // Return a credit for each entry that leaves the queue, and for a stray in a cycle without one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stray_credit[lane] = !queue_pop[lane] && stray_count[lane] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_count <= '0;
      cmp_credit <= '0;
      flag_stray <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        stray_count[lane] <= stray_count[lane] + (QUEUE_BITS+1)'(record_stray[lane]) - (QUEUE_BITS+1)'(stray_credit[lane]);
      end
      cmp_credit <= queue_pop | stray_credit;
      flag_stray <= |record_stray;
    end
  end

  // Place the fields of the in-flight words
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      memory_write[lane] = '0;
      memory_write[lane][INFLIGHT_RETIRED +: 16] = write_word[lane].retired;
      memory_write[lane][INFLIGHT_LAUNCHED +: 16] = write_word[lane].launched;
      memory_write[lane][INFLIGHT_CLOSED] = write_word[lane].closed;
      memory_word[lane].retired = memory_read[lane][INFLIGHT_RETIRED +: 16];
      memory_word[lane].launched = memory_read[lane][INFLIGHT_LAUNCHED +: 16];
      memory_word[lane].closed = memory_read[lane][INFLIGHT_CLOSED];
    end
  end

  // Read the in-flight words
  wgd_sram_128x64 u_inflight_0 (
    .clk(clk),
    .read_enable(issue_valid[0]),
    .read_address(issue_index[0]),
    .read_data(memory_read[0]),
    .write_enable(write_valid[0]),
    .write_address(write_index[0]),
    .write_data(memory_write[0])
  );

  wgd_sram_128x64 u_inflight_1 (
    .clk(clk),
    .read_enable(issue_valid[1]),
    .read_address(issue_index[1]),
    .read_data(memory_read[1]),
    .write_enable(write_valid[1]),
    .write_address(write_index[1]),
    .write_data(memory_write[1])
  );

  // Follow each read with its operation
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      update_close[lane] <= close_pending;
      update_index[lane] <= issue_index[lane];
      update_count[lane] <= close_count[lane];
    end
  end

  // Take the newest word: the one being written, the one written at the last edge, a cleared one, or the memory's.
  // The memory returns the old word for a read at the edge of a write to it, hence the second forward.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane] && write_index[lane] == update_index[lane]) begin
        update_old[lane] = write_word[lane];
      end else if (forward_valid[lane] && forward_index[lane] == update_index[lane]) begin
        update_old[lane] = forward_word[lane];
      end else if (fresh[lane][update_index[lane]]) begin
        update_old[lane] = '0;
      end else begin
        update_old[lane] = memory_word[lane];
      end
    end
  end

  // Close the word or count one more retired workgroup, and see whether the lane is done
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (update_close[lane]) begin
        update_new[lane].closed = 1'b1;
        update_new[lane].launched = update_count[lane];
        update_new[lane].retired = update_old[lane].retired;
        update_done[lane] = update_old[lane].retired == update_count[lane];
      end else begin
        update_new[lane].closed = update_old[lane].closed;
        update_new[lane].launched = update_old[lane].launched;
        update_new[lane].retired = update_old[lane].retired + 16'd1;
        update_done[lane] = update_old[lane].closed && (update_old[lane].retired + 16'd1 == update_old[lane].launched);
      end
    end
  end

  // Register the write and keep it one more cycle for forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      write_done <= '0;
      forward_valid <= '0;
    end else begin
      write_valid <= update_valid;
      write_done <= update_valid & update_done;
      forward_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= update_index;
    write_word <= update_new;
    forward_index <= write_index;
    forward_word <= write_word;
  end

  // Report a dispatch once both lanes are done with it, from lane 0 when both finish together
  assign report[0] = write_done[0] && (lane_done[1][write_index[0]] || (write_done[1] && write_index[1] == write_index[0]));
  assign report[1] = write_done[1] && lane_done[0][write_index[1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= '0;
    end else begin
      done_valid <= report;
    end
  end

  always_ff @(posedge clk) begin
    done_index <= write_index;
  end

  // Decode the dispatches that are opened, reported, updated and done
  always_comb begin
    open_mask = '0;
    report_mask = '0;
    if (open_pending) begin
      open_mask[open_dispatch] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      update_mask[lane] = '0;
      done_mask[lane] = '0;
      if (report[lane]) begin
        report_mask[write_index[lane]] = 1'b1;
      end
      if (update_valid[lane]) begin
        update_mask[lane][update_index[lane]] = 1'b1;
      end
      if (write_done[lane] && !report[lane]) begin
        done_mask[lane][write_index[lane]] = 1'b1;
      end
    end
  end

  // Mark words cleared after reset, at an open and once reported, so that an index reused without an open starts
  // from zero. A write of the word makes it current again.
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '1;
      lane_done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        fresh[lane] <= (fresh[lane] & ~update_mask[lane]) | open_mask | report_mask;
        lane_done[lane] <= (lane_done[lane] | done_mask[lane]) & ~(open_mask | report_mask);
      end
    end
  end

  // Leave the spare record bits and the upper memory bits unread
  always_comb begin
    unused_bits = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      unused_bits = unused_bits ^ (^memory_read[lane][63:INFLIGHT_CLOSED+1]);
    end
    for (int core = 0; core < CORES; core++) begin
      unused_bits = unused_bits ^ (^read_record[core][RECORD_SHM_BASE + 6 +: 2]);
      unused_bits = unused_bits ^ read_record[core][RECORD_SHM_SIZE + 7];
      unused_bits = unused_bits ^ (^read_record[core][RECORD_WAVES + 5 +: 3]);
      unused_bits = unused_bits ^ (^read_record[core][RECORD_BARRIER + 1 +: 7]);
      unused_bits = unused_bits ^ (^read_record[core][RECORD_DISPATCH + 7 +: 9]);
    end
  end

endmodule
