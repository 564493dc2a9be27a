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
  output logic read_busy,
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
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic fifo_head;
  logic fifo_tail;
  logic fifo_busy;
  logic fifo_push;
  logic fifo_pop;
  logic [1:0][7:0] fifo_address;
  logic [1:0][127:0] fifo_data;
  logic write_now;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic read_accept;
  logic read_phase0;
  logic read_phase1;
  logic read_phase2;
  logic read_cycle;
  logic [2:0] read_queue_held;
  logic [3:0] read_slot_held;
  logic buffer_enable;
  logic [7:0] buffer_address;
  logic [127:0] buffer_out;
  logic [2:0] ready_sum;
  logic ready_drain;
  logic [2:0] ready_worst;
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

  // Write the buffer from the queue head, or straight from the input register
  assign fifo_busy = fifo_count != 2'd0;
  assign write_now = !read_cycle && (fifo_busy || in_write);
  assign write_address = fifo_busy ? fifo_address[fifo_head] : in_address;
  assign write_data = fifo_busy ? fifo_data[fifo_head] : in_data;
  assign fifo_push = in_write && (read_cycle || fifo_busy);
  assign fifo_pop = fifo_busy && !read_cycle;
  assign fifo_tail = fifo_head ^ fifo_count[0];
  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_head <= fifo_head ^ fifo_pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_push && fifo_tail == 1'(entry)) begin
        fifo_address[entry] <= in_address;
        fifo_data[entry] <= in_data;
      end
    end
  end

  // Lower ready a cycle ahead when the write queue could overflow
  // The sum counts the beats held after this edge and a beat that the current ready may admit. A read
  // accepted in the next cycle is not yet known, so the next cycle is assumed to write nothing.
  assign ready_sum = {1'b0, fifo_count_next} + {2'b00, pkt_ready};
  assign ready_drain = !(read_accept || read_phase0) && ready_sum != 3'd0;
  assign ready_worst = ready_sum - {2'b00, ready_drain};

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= ready_worst <= 3'd1;
    end
  end

  // Accept a buffer read and read beat 0 then beat 1
  assign read_accept = read_request && !read_phase0 && !reset;
  assign read_busy = read_phase0;
  assign read_cycle = read_phase0 || read_phase1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase0 <= 1'b0;
      read_phase1 <= 1'b0;
      read_phase2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_phase0 <= read_accept;
      read_phase1 <= read_phase0;
      read_phase2 <= read_phase1;
      read_valid <= read_phase2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_queue_held <= read_queue;
      read_slot_held <= read_slot;
    end
  end

  // Drive the buffer
  assign buffer_enable = read_cycle || write_now;
  assign buffer_address = read_cycle ? {read_queue_held, read_slot_held, read_phase1} : write_address;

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
  always_ff @(posedge clk) begin
    if (read_phase1) begin
      {read_packet.descriptor, read_packet.size_x, read_packet.size_y, read_packet.size_z,
       read_packet.origin_x, read_packet.origin_y, read_packet.origin_z} <= decode_grid(buffer_out);
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase2) begin
      {read_packet.reg_need, read_packet.shm_need, read_packet.waves, read_packet.barrier} <= decode_needs(buffer_out);
      read_queue_out <= read_queue_held;
      read_slot_out <= read_slot_held;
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
