// Register block
module wgd_regs
  import wgd_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_ready,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic policy,
  output logic [3:0] retry_limit,
  output logic [QUEUES-1:0][2:0] queue_priority,
  output logic [CORES-1:0] core_enable,
  output logic [CORES-1:0][7:0] reg_total,
  output logic [CORES-1:0][6:0] shm_total,
  output logic [CORES-1:0][6:0] wave_total,
  output logic [CORES-1:0][4:0] barrier_total,
  output logic config_write,
  output logic [CORES-1:0] totals_write,
  input  logic flag_framing,
  input  logic flag_overflow,
  input  logic flag_grid,
  input  logic flag_needs,
  input  logic flag_aborted,
  input  logic flag_stray,
  input  logic [CORES-1:0] flag_miss,
  input  logic [CORES-1:0] core_idle,
  input  logic [CORES-1:0][6:0] free_waves,
  input  logic [CORES-1:0][4:0] free_barriers,
  input  logic [CORES-1:0][7:0] reg_bound,
  input  logic [CORES-1:0][6:0] shm_bound,
  input  logic [QUEUES-1:0][4:0] queue_held,
  input  logic [QUEUES-1:0][3:0] queue_oldest,
  input  logic [QUEUES-1:0] queue_parked,
  input  logic [QUEUES-1:0] queue_starving
);

  // word addresses, byte address bits [7:2]
  localparam logic [5:0] WORD_CONTROL = ADDR_CONTROL[7:2];
  localparam logic [5:0] WORD_PRIORITY = ADDR_PRIORITY[7:2];
  localparam logic [5:0] WORD_CORE_ENABLE = ADDR_CORE_ENABLE[7:2];
  localparam logic [5:0] WORD_STATUS = ADDR_STATUS[7:2];
  localparam logic [5:0] WORD_CORE_IDLE = ADDR_CORE_IDLE[7:2];
  localparam logic [5:0] WORD_BLOCK_INFO = ADDR_BLOCK_INFO[7:2];
  localparam logic [5:0] WORD_QUEUE_STATE = ADDR_QUEUE_STATE[7:2];
  localparam logic [5:0] WORD_CORE_TOTALS = ADDR_CORE_TOTALS[7:2];
  localparam logic [5:0] WORD_CORE_FREE = ADDR_CORE_FREE[7:2];

  // register domain handshake
  logic reg_reset;
  logic request;
  logic echo_seen;
  logic request_toggle;
  logic request_pending;
  logic request_write;
  logic [5:0] request_word;
  logic [31:0] request_data;

  // core domain access
  logic core_reset;
  logic request_seen;
  logic echo_toggle;
  logic access_start;
  logic access_busy;
  logic access_write;
  logic [5:0] access_word;
  logic [31:0] access_data;
  logic [31:0] read_word;
  logic [31:0] read_result;

  // writes
  logic write_control;
  logic write_priority;
  logic write_enable;
  logic write_status;
  logic write_totals;
  logic [3:0] totals_core;
  logic totals_in_range;
  logic totals_allowed;
  logic [CORES-1:0] totals_accept;
  logic totals_refused;

  // flags
  logic [7:0] flag_input;
  logic [7:0] status;

  // configuration clocks
  logic control_clock;
  logic priority_clock;
  logic enable_clock;
  logic [CORES-1:0] totals_clock;

  logic unused_bits;

  // Register the register domain's reset and request
  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Register the access beside the pins while no access is in flight, so that the word stays put until the
  // acknowledge. The core domain takes it from here rather than from the pins, whose 1.8 ns input delay leaves
  // no room for a crossing bounded by one core clock period.
  always_ff @(posedge reg_clk) begin
    if (!request_pending && !reg_ack) begin
      request_write <= reg_write;
      request_word <= reg_addr[7:2];
      request_data <= reg_wdata;
    end
  end

  // Bring the core domain's echo into the register domain
  wgd_sync u_echo_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(echo_toggle),
    .q(echo_seen)
  );

  // Force the request toggle to the echo's reset value while the core domain is in reset, so that a pending
  // access is sent again afterwards. A reset of the register domain alone keeps the toggle, and a new access
  // waits for the echo of any access still in the core domain.
  always_ff @(posedge reg_clk) begin
    if (!core_ready) begin
      request_toggle <= 1'b0;
    end else if (!reg_reset && !request_pending && !reg_ack && request && echo_seen == request_toggle) begin
      request_toggle <= !request_toggle;
    end
  end

  // Acknowledge when the echo matches, and drop the acknowledge after the request falls
  // Both resets act here from their asynchronously asserted synchronizer outputs. A core reset
  // seen only after a synchronizer would let an echo sent just before it acknowledge a write that
  // the reset then clears.
  always_ff @(posedge reg_clk) begin
    if (reg_reset || !reg_rst_n || !core_ready) begin
      request_pending <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request_pending) begin
      if (echo_seen == request_toggle) begin
        request_pending <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (reg_ack) begin
      if (!request) begin
        reg_ack <= 1'b0;
      end
    end else if (request && echo_seen == request_toggle) begin
      request_pending <= 1'b1;
    end
  end

  // Capture the read word held by the core domain
  always_ff @(posedge reg_clk) begin
    if (request_pending && echo_seen == request_toggle) begin
      reg_rdata <= read_word;
    end
  end

  // Register the core domain's reset
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // Bring the request toggle into the core domain
  wgd_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  // Take the access held in the register domain
  assign access_start = request_seen != echo_toggle && !access_busy;

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_word <= request_word;
      access_data <= request_data;
    end
  end

  // Perform the access in the next cycle and echo the toggle with the read word
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_busy <= 1'b0;
      echo_toggle <= 1'b0;
    end else if (access_busy) begin
      access_busy <= 1'b0;
      echo_toggle <= !echo_toggle;
    end else if (access_start) begin
      access_busy <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_busy) begin
      read_word <= read_result;
    end
  end

  // Decode the writes
  assign write_control = access_busy && access_write && access_word == WORD_CONTROL;
  assign write_priority = access_busy && access_write && access_word == WORD_PRIORITY;
  assign write_enable = access_busy && access_write && access_word == WORD_CORE_ENABLE;
  assign write_status = access_busy && access_write && access_word == WORD_STATUS;
  assign write_totals = access_busy && access_write && access_word[5:4] == WORD_CORE_TOTALS[5:4];
  assign totals_core = access_word[3:0];

  // Take a totals write only for a disabled, idle core and fields in range
  assign totals_in_range = access_data[7:0] <= 8'(REG_SEGMENTS)
    && access_data[14:8] <= 7'(SHM_SEGMENTS)
    && access_data[22:16] <= 7'd64
    && access_data[28:24] <= 5'd16;
  assign totals_allowed = !core_enable[totals_core] && core_idle[totals_core] && totals_in_range;
  assign totals_refused = write_totals && !totals_allowed;

  always_comb begin
    totals_accept = '0;
    totals_accept[totals_core] = write_totals && totals_allowed;
  end

  // Gate the configuration clocks, which load only at reset and on a write
  wgd_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(core_reset || write_control),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  wgd_clock_gate u_priority_gate (
    .clk(core_clk),
    .enable(core_reset || write_priority),
    .test_enable(scan_en),
    .gated_clk(priority_clock)
  );

  wgd_clock_gate u_enable_gate (
    .clk(core_clk),
    .enable(core_reset || write_enable),
    .test_enable(scan_en),
    .gated_clk(enable_clock)
  );

  for (genvar core = 0; core < CORES; core++) begin : g_totals
    logic [7:0] reg_total_held;
    logic [6:0] shm_total_held;
    logic [6:0] wave_total_held;
    logic [4:0] barrier_total_held;

    wgd_clock_gate u_totals_gate (
      .clk(core_clk),
      .enable(core_reset || totals_accept[core]),
      .test_enable(scan_en),
      .gated_clk(totals_clock[core])
    );

    // Load a core's totals
    always_ff @(posedge totals_clock[core]) begin
      if (core_reset) begin
        reg_total_held <= 8'(REG_SEGMENTS);
        shm_total_held <= 7'(SHM_SEGMENTS);
        wave_total_held <= 7'd64;
        barrier_total_held <= 5'd16;
      end else begin
        reg_total_held <= access_data[7:0];
        shm_total_held <= access_data[14:8];
        wave_total_held <= access_data[22:16];
        barrier_total_held <= access_data[28:24];
      end
    end

    assign reg_total[core] = reg_total_held;
    assign shm_total[core] = shm_total_held;
    assign wave_total[core] = wave_total_held;
    assign barrier_total[core] = barrier_total_held;
  end

  // Load CONTROL
  always_ff @(posedge control_clock) begin
    if (core_reset) begin
      policy <= 1'b0;
      retry_limit <= 4'd4;
    end else begin
      policy <= access_data[0];
      retry_limit <= access_data[11:8];
    end
  end

  // Load PRIORITY
  always_ff @(posedge priority_clock) begin
    if (core_reset) begin
      queue_priority <= '0;
    end else begin
      queue_priority <= access_data[3*QUEUES-1:0];
    end
  end

  // Load CORE_ENABLE
  always_ff @(posedge enable_clock) begin
    if (core_reset) begin
      core_enable <= '1;
    end else begin
      core_enable <= access_data[CORES-1:0];
    end
  end

  // Pulse the configuration writes
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_write <= 1'b0;
      totals_write <= '0;
    end else begin
      config_write <= write_enable || (write_totals && totals_allowed);
      totals_write <= totals_accept;
    end
  end

  // Register the flag pulses
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flag_input <= '0;
    end else begin
      flag_input[FLAG_FRAMING] <= flag_framing;
      flag_input[FLAG_OVERFLOW] <= flag_overflow;
      flag_input[FLAG_GRID] <= flag_grid;
      flag_input[FLAG_NEEDS] <= flag_needs;
      flag_input[FLAG_ABORTED] <= flag_aborted;
      flag_input[FLAG_STRAY] <= flag_stray;
      flag_input[FLAG_ALLOC_MISS] <= |flag_miss;
      flag_input[FLAG_REFUSED] <= totals_refused;
    end
  end

  // Clear the flags written with ones, keeping a flag that is set in the same cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status <= '0;
    end else if (write_status) begin
      status <= (status & ~access_data[7:0]) | flag_input;
    end else begin
      status <= status | flag_input;
    end
  end

  // Select the read word
  always_comb begin
    read_result = '0;
    case (access_word)
      WORD_CONTROL: begin
        read_result[0] = policy;
        read_result[11:8] = retry_limit;
      end
      WORD_PRIORITY: begin
        read_result[3*QUEUES-1:0] = queue_priority;
      end
      WORD_CORE_ENABLE: begin
        read_result[CORES-1:0] = core_enable;
      end
      WORD_STATUS: begin
        read_result[7:0] = status;
      end
      WORD_CORE_IDLE: begin
        read_result[CORES-1:0] = core_idle;
      end
      WORD_BLOCK_INFO: begin
        read_result[7:0] = 8'(REG_SEGMENTS);
        read_result[15:8] = 8'(CORES);
        read_result[23:16] = 8'(RING);
      end
      default: begin
        if (access_word[5:3] == WORD_QUEUE_STATE[5:3]) begin
          read_result[4:0] = queue_held[access_word[2:0]];
          read_result[11:8] = queue_oldest[access_word[2:0]];
          read_result[16] = queue_parked[access_word[2:0]];
          read_result[17] = queue_starving[access_word[2:0]];
        end else if (access_word[5:4] == WORD_CORE_TOTALS[5:4]) begin
          read_result[7:0] = reg_total[access_word[3:0]];
          read_result[14:8] = shm_total[access_word[3:0]];
          read_result[22:16] = wave_total[access_word[3:0]];
          read_result[28:24] = barrier_total[access_word[3:0]];
        end else if (access_word[5:4] == WORD_CORE_FREE[5:4]) begin
          read_result[6:0] = free_waves[access_word[3:0]];
          read_result[12:8] = free_barriers[access_word[3:0]];
          read_result[23:16] = reg_bound[access_word[3:0]];
          read_result[30:24] = shm_bound[access_word[3:0]];
        end
      end
    endcase
  end

  // Leave the byte offset and the write data bits that no register holds unread
  assign unused_bits = ^{reg_addr[1:0], access_data[31:29], access_data[23], access_data[15]};

endmodule
