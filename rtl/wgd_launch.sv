// Launch pipeline
module wgd_launch
  import wgd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pick_valid,
  input  logic [3:0] pick_core,
  input  logic [2:0] pick_queue,
  input  logic [15:0] pick_descriptor,
  input  logic [15:0] pick_x,
  input  logic [15:0] pick_y,
  input  logic [15:0] pick_z,
  input  logic [4:0] pick_waves,
  input  logic pick_barrier,
  input  logic [CORES-1:0] result_valid,
  input  logic [CORES-1:0][5:0] result_slot,
  input  logic [CORES-1:0][7:0] result_reg_base,
  input  logic [CORES-1:0][5:0] result_shm_base,
  output logic launch_valid,
  input  logic launch_ready,
  output logic [95:0] launch_data,
  output logic launch_sent
);

  localparam int BUFFER_DEPTH = LAUNCH_SLOTS - 1;
  localparam int DELAY_STAGES = 3;

  // pick fields carried beside the allocators
  typedef struct packed {
    logic [3:0] core;
    logic [2:0] queue_index;
    logic [15:0] descriptor;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [4:0] waves;
    logic barrier;
  } pick_t;

  logic reset;
  logic [DELAY_STAGES-1:0] delay_valid;
  pick_t delay_pick [DELAY_STAGES];
  pick_t merge_pick;
  logic [5:0] merge_slot;
  logic [6:0] merge_reg_base;
  logic [5:0] merge_shm_base;
  logic [95:0] merge_data;
  logic [95:0] buffer_data [BUFFER_DEPTH];
  logic [95:0] head_data;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] buffer_count;
  logic buffer_empty;
  logic buffer_push;
  logic buffer_pop;
  logic output_transfer;
  logic unused_reg_base;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Delay the pick from edge 5 to edge 8
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_pick[0] <= '{
      core: pick_core,
      queue_index: pick_queue,
      descriptor: pick_descriptor,
      x: pick_x,
      y: pick_y,
      z: pick_z,
      waves: pick_waves,
      barrier: pick_barrier
    };
    for (int stage = 1; stage < DELAY_STAGES; stage++) begin
      delay_pick[stage] <= delay_pick[stage-1];
    end
  end

  // Select the result of the one allocator that holds it
  always_comb begin
    merge_slot = '0;
    merge_reg_base = '0;
    merge_shm_base = '0;
    for (int core = 0; core < CORES; core++) begin
      merge_slot = merge_slot | (result_slot[core] & {6{result_valid[core]}});
      merge_reg_base = merge_reg_base | (result_reg_base[core][6:0] & {7{result_valid[core]}});
      merge_shm_base = merge_shm_base | (result_shm_base[core] & {6{result_valid[core]}});
    end
  end

  // Register bases reach 127 at most, so bit 7 of the allocator's base is always 0
  always_comb begin
    unused_reg_base = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      unused_reg_base = unused_reg_base | result_reg_base[core][7];
    end
  end

  // Pack the launch word
  assign merge_pick = delay_pick[DELAY_STAGES-1];
  assign merge_data = {
    merge_pick.barrier,
    merge_pick.waves,
    merge_shm_base,
    merge_reg_base,
    merge_pick.z,
    merge_pick.y,
    merge_pick.x,
    merge_pick.descriptor,
    merge_pick.queue_index,
    merge_slot,
    merge_pick.core
  };

  // Move the buffer head into the output register when it is empty or taken at this edge.
  // launch_ready acts here directly, because a registered ready would send a launch twice or halve the rate.
  assign output_transfer = launch_valid && launch_ready;
  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_pop = !buffer_empty && (!launch_valid || launch_ready);
  assign buffer_push = delay_valid[DELAY_STAGES-1];

  // Write the merged launch at edge 9
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (buffer_push && write_pointer == 4'(entry)) begin
        buffer_data[entry] <= merge_data;
      end
    end
  end

  // Track the buffer pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else if (buffer_pop) begin
      launch_valid <= 1'b1;
    end else if (launch_ready) begin
      launch_valid <= 1'b0;
    end
  end

  // Select the buffer head over the entries that exist
  always_comb begin
    head_data = buffer_data[0];
    for (int entry = 1; entry < BUFFER_DEPTH; entry++) begin
      if (read_pointer == 4'(entry)) begin
        head_data = buffer_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      launch_data <= head_data;
    end
  end

  // Report each transfer to the fit engine
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_sent <= 1'b0;
    end else begin
      launch_sent <= output_transfer;
    end
  end

endmodule
