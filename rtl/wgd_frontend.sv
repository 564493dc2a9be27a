// Queue front end
module wgd_frontend
  import wgd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pkt_valid,
  output logic pkt_ready,
  input  logic [2:0] pkt_queue,
  input  logic pkt_last,
  input  logic [127:0] pkt_data,
  output logic [7:0] pkt_credit,
  output logic stage_valid,
  output logic [2:0] stage_queue,
  output logic [3:0] stage_slot,
  output packet_t stage_packet,
  input  logic read_request,
  input  logic [2:0] read_queue,
  input  logic [3:0] read_slot,
  output logic read_ready,
  output logic read_valid,
  output logic [2:0] read_queue_out,
  output logic [3:0] read_slot_out,
  output packet_t read_packet,
  input  logic [1:0] done_valid,
  input  logic [1:0][6:0] done_index,
  output logic flag_framing,
  output logic flag_overflow,
  output logic [QUEUES-1:0][4:0] queue_held,
  output logic [QUEUES-1:0][3:0] queue_oldest
);

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_FIRST = 2'd1;
  localparam logic [1:0] FRAME_DROP = 2'd2;

  // first beat fields of a packet
  typedef struct packed {
    logic [15:0] descriptor;
    logic [15:0] size_x;
    logic [15:0] size_y;
    logic [15:0] size_z;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
  } grid_t;

  // second beat fields of a packet
  typedef struct packed {
    logic [REG_NEED_BITS-1:0] reg_need;
    logic [SHM_NEED_BITS-1:0] shm_need;
    logic [WAVE_BITS-1:0] waves;
    logic barrier;
  } needs_t;

  logic reset;
  logic in_valid;
  logic [2:0] in_queue;
  logic in_last;
  logic [127:0] in_data;
  logic [1:0] frame_state;
  logic [1:0] frame_next;
  logic [2:0] first_queue;
  logic first_over;
  logic [QUEUES-1:0][3:0] write_slot;
  logic [QUEUES-1:0][3:0] oldest;
  logic [QUEUES-1:0][4:0] held;
  logic [QUEUES-1:0][4:0] pending;
  logic [QUEUES-1:0][RING-1:0] done_bits;
  logic [5:0] in_room;
  logic in_full;
  logic in_write;
  logic in_beat;
  logic in_accept;
  logic framing_error;
  logic overflow_error;
  logic pending_add;
  logic [2:0] pending_queue;
  logic [7:0] in_address;
  logic beat_held;
  logic hold_push;
  logic [7:0] held_address;
  logic [127:0] held_data;
  logic write_now;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic read_start;
  logic read_phase1;
  logic read_phase2;
  logic read_cycle;
  logic [2:0] read_queue_held;
  logic [3:0] read_slot_held;
  logic buffer_enable;
  logic [7:0] buffer_address;
  logic [127:0] buffer_out;
  logic ready_lower;
  logic [QUEUES-1:0] ring_credit;
  logic [QUEUES-1:0] pending_credit;
  logic [QUEUES-1:0][RING-1:0] done_set;
  logic [QUEUES-1:0][RING-1:0] done_clear;

  // Decode the first beat
  // The reserved bits of both beats are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic grid_t decode_grid(input logic [127:0] beat);
    grid_t grid;
    grid.descriptor = beat[15:0];
    grid.size_x = beat[31:16];
    grid.size_y = beat[47:32];
    grid.size_z = beat[63:48];
    grid.origin_x = beat[79:64];
    grid.origin_y = beat[95:80];
    grid.origin_z = beat[111:96];
    return grid;
  endfunction

  // Decode the second beat
  // A shared-memory field of 128 or more saturates to 127, so that the range check still rejects it.
  function automatic needs_t decode_needs(input logic [127:0] beat);
    needs_t needs;
    needs.reg_need = beat[7:0];
    needs.shm_need = beat[15] ? 7'h7F : beat[14:8];
    needs.waves = beat[20:16];
    needs.barrier = beat[24];
    return needs;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the packet inputs beside the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pkt_valid && pkt_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_queue <= pkt_queue;
    in_last <= pkt_last;
    in_data <= pkt_data;
  end

  // Check the room of the beat's queue
  assign in_room = {1'b0, held[in_queue]} + {1'b0, pending[in_queue]};
  assign in_full = in_room >= 6'(RING);

  // Check framing
  always_comb begin
    frame_next = frame_state;
    in_write = 1'b0;
    in_beat = 1'b0;
    in_accept = 1'b0;
    framing_error = 1'b0;
    overflow_error = 1'b0;
    pending_add = 1'b0;
    pending_queue = in_queue;
    if (in_valid) begin
      case (frame_state)
        FRAME_IDLE: begin
          if (in_last) begin
            overflow_error = in_full;
            framing_error = !in_full;
            pending_add = !in_full;
          end else begin
            frame_next = FRAME_FIRST;
            overflow_error = in_full;
            in_write = !in_full;
          end
        end
        FRAME_FIRST: begin
          pending_queue = first_queue;
          if (in_queue != first_queue || !in_last) begin
            framing_error = 1'b1;
            pending_add = !first_over;
            frame_next = in_last ? FRAME_IDLE : FRAME_DROP;
          end else begin
            frame_next = FRAME_IDLE;
            in_write = !first_over;
            in_beat = 1'b1;
            in_accept = !first_over;
          end
        end
        default: begin
          if (in_last) begin
            frame_next = FRAME_IDLE;
          end
        end
      endcase
    end
  end

  assign in_address = {in_queue, write_slot[in_queue], in_beat};

  // Hold the framing state
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
    end else begin
      frame_state <= frame_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && frame_state == FRAME_IDLE && !in_last) begin
      first_queue <= in_queue;
      first_over <= in_full;
    end
  end

  // Share the buffer between beat writes and reads
  // A beat is written from the input register in its own cycle, or from the hold register in the
  // next cycle when a read had the buffer. A read takes the buffer for two cycles, beat 0 in the
  // cycle that the walker requests it and beat 1 in the next, and starts only in a cycle with no
  // beat to write. No beat arrives in the read's first cycle and the hold register is free then, so
  // the one beat that can arrive in its second cycle waits there for one cycle, and every beat is
  // written at most one cycle after it reaches the input register. A requested read lowers
  // pkt_ready for the next cycle, whether it starts or not, so beats arrive at most every other
  // cycle while reads are requested and a requested read starts within four cycles. Ready is
  // lowered only from high, so it is never low for two cycles in a row.
  assign read_ready = !read_phase1 && !beat_held && !in_write && !reset;
  assign read_start = read_request && read_ready;
  assign read_cycle = read_start || read_phase1;
  assign write_now = !read_cycle && (beat_held || in_write);
  assign write_address = beat_held ? held_address : in_address;
  assign write_data = beat_held ? held_data : in_data;
  assign hold_push = in_write && (read_cycle || beat_held);
  assign ready_lower = pkt_ready && read_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= hold_push;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_push) begin
      held_address <= in_address;
      held_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= !ready_lower;
    end
  end

  // Check that a held beat never meets a read, and that a read held requested starts within four cycles
  logic [1:0] refused_cycles;

  always_ff @(posedge clk) begin
    if (reset || !read_request || read_start) begin
      refused_cycles <= 2'd0;
    end else begin
      refused_cycles <= refused_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(beat_held && read_cycle))
        else $error("wgd_frontend: a held beat met a buffer read");
      assert (!(read_request && !read_start && refused_cycles == 2'd3))
        else $error("wgd_frontend: a requested read has not started in four cycles");
    end
  end

  // Read beat 0 in the cycle that starts the read, then beat 1
  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase1 <= 1'b0;
      read_phase2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_phase1 <= read_start;
      read_phase2 <= read_phase1;
      read_valid <= read_phase2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_queue_held <= read_queue;
      read_slot_held <= read_slot;
    end
  end

  // Drive the buffer
  assign buffer_enable = read_cycle || write_now;
  always_comb begin
    if (read_start) begin
      buffer_address = {read_queue, read_slot, 1'b0};
    end else if (read_phase1) begin
      buffer_address = {read_queue_held, read_slot_held, 1'b1};
    end else begin
      buffer_address = write_address;
    end
  end

  wgd_sram_256x64 u_packet_low (
    .clk(clk),
    .enable(buffer_enable),
    .write(write_now),
    .address(buffer_address),
    .write_data(write_data[63:0]),
    .read_data(buffer_out[63:0])
  );

  wgd_sram_256x64 u_packet_high (
    .clk(clk),
    .enable(buffer_enable),
    .write(write_now),
    .address(buffer_address),
    .write_data(write_data[127:64]),
    .read_data(buffer_out[127:64])
  );

  // Return the read packet
  // Take the read's queue and slot before a back-to-back read replaces them
  always_ff @(posedge clk) begin
    if (read_phase1) begin
      read_queue_out <= read_queue_held;
      read_slot_out <= read_slot_held;
      {read_packet.descriptor, read_packet.size_x, read_packet.size_y, read_packet.size_z,
       read_packet.origin_x, read_packet.origin_y, read_packet.origin_z} <= decode_grid(buffer_out);
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase2) begin
      {read_packet.reg_need, read_packet.shm_need, read_packet.waves, read_packet.barrier} <= decode_needs(buffer_out);
    end
  end

  // Stage each packet as its beats are written
  always_ff @(posedge clk) begin
    if (write_now && !write_address[0]) begin
      {stage_packet.descriptor, stage_packet.size_x, stage_packet.size_y, stage_packet.size_z,
       stage_packet.origin_x, stage_packet.origin_y, stage_packet.origin_z} <= decode_grid(write_data);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && write_address[0]) begin
      {stage_packet.reg_need, stage_packet.shm_need, stage_packet.waves, stage_packet.barrier} <= decode_needs(write_data);
      stage_queue <= write_address[7:5];
      stage_slot <= write_address[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_now && write_address[0];
    end
  end

  // Choose each queue's credit, the oldest done packet first
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ring_credit[q] = held[q] != 5'd0 && done_bits[q][oldest[q]];
      pending_credit[q] = !ring_credit[q] && pending[q] != 5'd0;
    end
  end

  // Mark completed dispatches and clear credited ones
  always_comb begin
    done_set = '0;
    done_clear = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (done_valid[lane]) begin
        done_set[done_index[lane][6:4]][done_index[lane][3:0]] = 1'b1;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      done_clear[q][oldest[q]] = ring_credit[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_bits <= '0;
    end else begin
      done_bits <= (done_bits & ~done_clear) | done_set;
    end
  end

  // Count packets held and credits pending per queue
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      oldest <= '0;
      held <= '0;
      pending <= '0;
      pkt_credit <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        write_slot[q] <= write_slot[q] + 4'(in_accept && in_queue == 3'(q));
        oldest[q] <= oldest[q] + 4'(ring_credit[q]);
        held[q] <= held[q] + 5'(in_accept && in_queue == 3'(q)) - 5'(ring_credit[q]);
        pending[q] <= pending[q] + 5'(pending_add && pending_queue == 3'(q)) - 5'(pending_credit[q]);
      end
      pkt_credit <= ring_credit | pending_credit;
    end
  end

  // Raise the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_framing <= 1'b0;
      flag_overflow <= 1'b0;
    end else begin
      flag_framing <= framing_error;
      flag_overflow <= overflow_error;
    end
  end

  assign queue_held = held;
  assign queue_oldest = oldest;

endmodule
