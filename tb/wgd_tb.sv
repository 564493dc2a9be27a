// Sensillum-WGD top-level testbench
`timescale 1ns/1ps

module wgd_tb;

  // Ports of the block
  logic core_clk;
  logic core_rst_n;
  logic pkt_valid;
  logic pkt_ready;
  logic [2:0] pkt_queue;
  logic pkt_last;
  logic [127:0] pkt_data;
  logic [7:0] pkt_credit;
  logic launch_valid;
  logic launch_ready;
  logic [95:0] launch_data;
  logic cmp0_valid;
  logic [8:0] cmp0_id;
  logic cmp1_valid;
  logic [8:0] cmp1_id;
  logic [1:0] cmp_credit;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // Register offsets and flags
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] PRIORITY = 8'h04;
  localparam logic [7:0] CORE_ENABLE = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] CORE_IDLE = 8'h10;
  localparam logic [7:0] QUEUE_STATE = 8'h20;
  localparam logic [7:0] CORE_TOTALS = 8'h40;
  localparam logic [7:0] CORE_FREE = 8'h80;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_ABORTED = 4;
  localparam int FLAG_STRAY = 5;
  localparam int FLAG_ALLOC_MISS = 6;
  localparam int FLAG_REFUSED = 7;
  localparam int PICK_TO_PORT = 6;
  localparam int PACKET_LATENCY_BOUND = 12;
  localparam int FREE_LATENCY_BOUND = 5;
  localparam int ACK_FALL_EDGES = 3;
  localparam int QUIET_CYCLES = 32;
  localparam int CASE_WORDS = 4096;

  real period_ns;
  realtime fall_time;
  string test;
  int seed;
  longint watchdog_cycles;
  bit finishing;

  // Clocks
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    #0.2;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 0;
    #0.37;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  wgd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_queue(pkt_queue),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_credit(pkt_credit),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .cmp0_valid(cmp0_valid),
    .cmp0_id(cmp0_id),
    .cmp1_valid(cmp1_valid),
    .cmp1_id(cmp1_id),
    .cmp_credit(cmp_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wgd_tb_packets u_packets (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_queue(pkt_queue),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_credit(pkt_credit)
  );

  wgd_tb_cores u_cores (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .cmp0_valid(cmp0_valid),
    .cmp0_id(cmp0_id),
    .cmp1_valid(cmp1_valid),
    .cmp1_id(cmp1_id),
    .cmp_credit(cmp_credit)
  );

  wgd_tb_registers u_registers (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  wgd_tb_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_queue(pkt_queue),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_credit(pkt_credit),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .cmp0_valid(cmp0_valid),
    .cmp0_id(cmp0_id),
    .cmp1_valid(cmp1_valid),
    .cmp1_id(cmp1_id),
    .cmp_credit(cmp_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack)
  );

  // Errors of every checker
  int errors;
  int local_errors;
  assign errors = local_errors + u_packets.errors + u_cores.errors + u_registers.errors + u_scoreboard.errors;

  task automatic fail(input string message);
    $display("ERROR tb t=%0t cycle %0d: %s", $time, u_scoreboard.cycle, message);
    local_errors++;
  endtask

  // Stop at the first error
  always @(posedge core_clk) begin
    if (errors != 0 && !finishing) begin
      finishing = 1;
      repeat (4) @(posedge core_clk);
      u_scoreboard.report_open();
      $display("%0d errors in test %s", errors, test);
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test);
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (u_scoreboard.cycle > watchdog_cycles && !finishing) begin
      finishing = 1;
      u_scoreboard.report_open();
      $display("ERROR tb: watchdog expired after %0d cycles in test %s", watchdog_cycles, test);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Wait for whole cycles, ending just after an edge
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.05;
  endtask

  // Check that reg_ack has fallen three reg_clk edges into a reset
  task automatic check_ack_falls(input string what);
    int edges;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack not high as the %s falls", what));
    end
    edges = 0;
    while (edges < ACK_FALL_EDGES && reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #0.5;
      edges++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d reg_clk edges into a %s", ACK_FALL_EDGES, what));
    end else begin
      $display("tb: reg_ack low %0d reg_clk edges into the %s", edges, what);
    end
  endtask

  // Pulse the core reset, off the clock edges
  task automatic core_reset(input real low_ns);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
  endtask

  // Queue a packet by its fields
  task automatic send(input int queue, input int descriptor, input int size_x, input int size_y, input int size_z,
                      input int origin_x, input int origin_y, input int origin_z, input int reg_need,
                      input int shm_need, input int waves, input int barrier);
    u_packets.send(queue, descriptor, size_x, size_y, size_z, origin_x, origin_y, origin_z, reg_need, shm_need,
                   waves, barrier, 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_registers.write(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    u_registers.expect_read(address, expected, what);
  endtask

  function automatic logic [31:0] totals_word(input int reg_total, input int shm_total, input int wave_total,
                                              input int barrier_total);
    return {3'b0, 5'(barrier_total), 1'b0, 7'(wave_total), 1'b0, 7'(shm_total), 8'(reg_total)};
  endfunction

  // Wait until every packet, workgroup and credit is home
  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(u_scoreboard.drained() && u_packets.pending() == 0 && u_packets.all_credits_home()
             && u_cores.in_flight == 0 && u_cores.credits_home()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles (packets to send %0d, cores running %0d)", what, limit,
                     u_packets.pending(), u_cores.in_flight));
    end

    // Wait out the quiet time after which the fit bounds are exact
    cycles(QUIET_CYCLES);
  endtask

  // Wait for a launch count
  task automatic wait_launches(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_scoreboard.launch_count < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (u_scoreboard.launch_count < count) begin
      fail($sformatf("%s: %0d launches after %0d cycles, expected %0d", what, u_scoreboard.launch_count, limit,
                     count));
    end
  endtask

  // Compare STATUS with the flags that the traffic set
  task automatic check_status(input string what);
    expect_register(STATUS, {24'h0, u_scoreboard.flags}, what);
  endtask

  task automatic clear_status();
    write_register(STATUS, 32'hFF);
  endtask

  // Directed cases from the reference model
  logic [127:0] case_words [CASE_WORDS];

  task automatic run_cases(input string path);
    int position;
    int expected_count;
    int base;
    logic [95:0] expected [$];
    logic [7:0] operation;
    logic [127:0] item;
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    position = 0;
    base = u_scoreboard.launch_count;
    u_cores.hold = 1;
    forever begin
      item = case_words[position];
      operation = item[127:120];
      position++;
      case (operation)
        8'h00: begin
          break;
        end
        8'h01: begin
          core_reset(14.0);
          cycles(8);
          base = u_scoreboard.launch_count;
        end
        8'h02: begin
          write_register(item[119:112], item[31:0]);
        end
        8'h03: begin
          expect_register(item[119:112], item[31:0], $sformatf("%s word %0d", path, position - 1));
        end
        8'h04: begin
          u_packets.push_beat(item[2:0], 1'b0, case_words[position], 1'b1);
          u_packets.push_beat(item[2:0], 1'b1, case_words[position + 1], 1'b0);
          position += 2;
        end
        8'h05: begin
          expected.push_back(item[95:0]);
        end
        8'h06: begin
          expected_count = item[31:0];
          wait_launches(base + expected_count, 4000, path);
          for (int index = 0; index < expected_count; index++) begin
            logic [95:0] seen;
            seen = u_scoreboard.launch_log[base + index];
            if (seen !== expected[index]) begin
              fail($sformatf("%s launch %0d is %h, the model predicts %h", path, index, seen, expected[index]));
            end
          end
          cycles(64);
          if (u_scoreboard.launch_count != base + expected_count) begin
            fail($sformatf("%s: %0d launches, the model predicts %0d", path, u_scoreboard.launch_count - base,
                           expected_count));
          end
          $display("tb: %0d launches match the model", expected_count);
          expected.delete();
          base = u_scoreboard.launch_count;
        end
        8'h07: begin
          $display("tb: %s case %0d: cycle %0d", path, item[31:0], u_scoreboard.cycle);
        end
        8'h08: begin
          u_packets.push_beat(item[2:0], item[3], case_words[position], item[4]);
          position++;
        end
        8'h09: begin
          u_cores.hold = 0;
          u_cores.release_all();
          wait_drained(4000, path);
          u_cores.hold = 1;
          base = u_scoreboard.launch_count;
        end
        default: begin
          fail($sformatf("%s: unknown operation %h at word %0d", path, operation, position - 1));
          break;
        end
      endcase
    end
    u_cores.hold = 0;
    u_cores.release_all();
  endtask

  // Random packets within the reset totals
  task automatic send_random(input int count, input int queues, input int error_percent);
    for (int index = 0; index < count; index++) begin
      int queue;
      int size_x;
      int size_y;
      int size_z;
      int reg_need;
      int chance;
      queue = $urandom_range(queues - 1);
      size_x = $urandom_range(4, 1);
      size_y = $urandom_range(3, 1);
      size_z = $urandom_range(2, 1);
      reg_need = $urandom_range(12, 1);
      chance = $urandom_range(99);
      if (chance < error_percent) begin
        size_y = 0;
      end else if (chance < 2 * error_percent) begin
        reg_need = 65 + $urandom_range(100);
      end
      send(queue, 16'($urandom), size_x, size_y, size_z, 16'($urandom), 16'($urandom), 16'($urandom),
                              reg_need, $urandom_range(12), $urandom_range(8, 1), $urandom_range(1));
    end
  endtask

  // Sustained launch rate with long workgroups on many queues
  task automatic test_workload();
    int first;
    int last;
    real rate;
    u_cores.run_min = 700;
    u_cores.run_max = 1000;
    for (int round = 0; round < 4; round++) begin
      for (int queue = 0; queue < 8; queue++) begin
        send(queue, 16'(16 * queue + round), 4, 2, 2, 16'(100 * round), 16'(queue), 0, 1, 1, 2,
                                queue == 0);
      end
    end
    first = 32;
    last = 352;
    wait_launches(last + 1, 2000, "workload window");
    rate = real'(last - first) / real'(u_scoreboard.launch_cycle[last] - u_scoreboard.launch_cycle[first]);
    $display("tb: launches %0d to %0d in cycles %0d to %0d, %0d in flight at the end", first, last,
             u_scoreboard.launch_cycle[first], u_scoreboard.launch_cycle[last], u_scoreboard.flight_total);
    $display("FIGURE launch_rate %.3f", rate);
    if (u_scoreboard.launch_cycle[last] - u_scoreboard.launch_cycle[first] != longint'(last - first)) begin
      fail($sformatf("launch rate %.3f over the window, below 1.0", rate));
    end

    // Let the workgroups complete with ready falling at times
    u_cores.ready_percent = 90;
    wait_drained(6000, "workload");
  endtask

  // Streams of two-workgroup dispatches on one queue
  task automatic test_small_dispatches();
    for (int burst = 0; burst < 2; burst++) begin
      int base;
      real rate;
      longint span;
      base = u_scoreboard.launch_count;
      u_cores.hold = 1;
      for (int index = 0; index < 16; index++) begin
        send(3, 16'(16'h300 + 16 * burst + index), 2, 1, 1, 16'(2 * index), 16'(burst), 7, 1, 0, 1, 0);
      end
      wait_launches(base + 32, 1000, "small dispatches");
      span = u_scoreboard.launch_cycle[base + 31] - u_scoreboard.launch_cycle[base];
      rate = 31.0 / real'(span);
      $display("tb: burst %0d: 32 launches in cycles %0d to %0d, rate %.3f", burst, u_scoreboard.launch_cycle[base],
               u_scoreboard.launch_cycle[base + 31], rate);
      if (span != 31) begin
        for (int index = base + 1; index < base + 32; index++) begin
          if (u_scoreboard.launch_cycle[index] != u_scoreboard.launch_cycle[index - 1] + 1) begin
            $display("tb: gap of %0d cycles before launch %0d", u_scoreboard.launch_cycle[index]
                     - u_scoreboard.launch_cycle[index - 1] - 1, index - base);
          end
        end
        fail($sformatf("small dispatches launched at %.3f per cycle, below 1.0, with pkt_ready low in %0d cycles",
                       rate, u_scoreboard.ready_stalls));
      end
      u_cores.hold = 0;
      u_cores.release_all();
      wait_drained(2000, "small dispatches");
    end

    // Queue wide grids behind a long dispatch, so that they are read from the packet buffer
    $display("tb: grids 64 or more wide behind a long dispatch");
    send(4, 16'h0700, 40, 4, 1, 0, 0, 0, 1, 0, 1, 0);
    send(4, 16'h0701, 64, 1, 1, 16'hFFF0, 3, 5, 1, 0, 1, 0);
    send(4, 16'h0702, 100, 2, 1, 7, 0, 0, 2, 1, 2, 0);
    send(4, 16'h0703, 127, 1, 1, 0, 16'h8000, 0, 1, 0, 1, 1);
    send(4, 16'h0704, 65, 1, 2, 16'h0123, 0, 9, 1, 2, 1, 0);
    wait_drained(6000, "wide grids");
    for (int descriptor = 16'h0700; descriptor <= 16'h0704; descriptor++) begin
      if (launch_of(0, 16'(descriptor)) < 0) begin
        fail($sformatf("wide grid 0x%04x never launched", descriptor));
      end
    end
  endtask

  // Packet and free latency
  task automatic test_latency();
    int worst_free;
    int free_samples;
    int packet_latency;
    int never_launched;
    never_launched = 0;
    worst_free = 0;
    free_samples = 0;

    // Packet latency at each empty queue
    $display("tb: packet latency at empty queues");
    u_scoreboard.measure_packets = 1;
    u_cores.run_min = 2;
    u_cores.run_max = 6;
    for (int queue = 0; queue < 8; queue++) begin
      send(queue, 16'(16'h400 + queue), 1, 1, 1, 16'(queue), 0, 0, 4, 4, 4, 1);
      cycles(40);
    end
    wait_drained(1000, "packet latency");
    u_scoreboard.measure_packets = 0;
    packet_latency = u_scoreboard.worst_packet_latency;

    // Free latency on a full core with one waiting workgroup
    $display("tb: free latency on a full core");
    core_reset(14.0);
    cycles(8);
    write_register(CORE_ENABLE, 32'h0020);
    u_cores.hold = 1;
    send(1, 16'h0410, 10, 1, 1, 0, 0, 0, 8, 8, 16, 0);
    wait_launches(u_scoreboard.launch_count + 4, 200, "full core");
    cycles(40);
    for (int step = 0; step < 4; step++) begin
      int slot;
      int launches_before;
      int latency;
      slot = (step * 2 + 2) % 5;
      if (slot == 4) begin
        slot = 1;
      end
      launches_before = u_scoreboard.launch_count;
      u_cores.complete(5, slot);
      wait_launches(launches_before + 1, 200, "waiting workgroup");
      latency = int'(u_scoreboard.launch_cycle[launches_before] - u_scoreboard.last_completion_cycle[5]) - PICK_TO_PORT;
      $display("tb: completion of core 5 slot %0d at cycle %0d, waiting workgroup launched at cycle %0d, free latency %0d",
               slot, u_scoreboard.last_completion_cycle[5], u_scoreboard.launch_cycle[launches_before], latency);
      free_samples++;
      worst_free = latency > worst_free ? latency : worst_free;
      cycles(40);
    end
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "full core");

    // Free latency while the same core takes picks of another queue
    for (int offset = 0; offset <= 4; offset += 2) begin
      int waited;
      int filler_slot;
      int spacer_slot;
      int launches_before;
      int latency;
      longint arrival;
      longint target;
      $display("tb: free and picks on one core, completion %0d cycles after the first pick", offset);
      core_reset(14.0);
      cycles(8);
      write_register(CORE_ENABLE, 32'h0020);
      write_register(PRIORITY, (2 << 3) | (1 << 6));
      u_cores.hold = 1;

      // Hold segments 0 to 7, 8 to 19 and 20 to 31, then free 0 to 7 for the picks
      send(3, 16'h0423, 1, 1, 1, 0, 0, 0, 8, 0, 1, 0);
      wait_launches(u_scoreboard.launch_count + 1, 200, "spacer");
      spacer_slot = u_scoreboard.launch_log[u_scoreboard.launch_count - 1][9:4];
      send(0, 16'h0420, 1, 1, 1, 0, 0, 0, 12, 0, 1, 0);
      wait_launches(u_scoreboard.launch_count + 1, 200, "filler");
      filler_slot = u_scoreboard.launch_log[u_scoreboard.launch_count - 1][9:4];
      send(1, 16'h0421, 2, 1, 1, 0, 0, 0, 12, 0, 1, 0);
      wait_launches(u_scoreboard.launch_count + 1, 200, "blocked");
      cycles(10);
      u_cores.complete(5, spacer_slot);
      cycles(40);
      launches_before = u_scoreboard.launch_count;
      send(2, 16'h0422, 8, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      while (u_scoreboard.serial_next == 0 || u_scoreboard.dispatches[(u_scoreboard.serial_next - 1) % 8192].descriptor != 16'h0422) begin
        cycles(1);
      end
      arrival = u_scoreboard.dispatches[(u_scoreboard.serial_next - 1) % 8192].arrival;
      target = arrival + packet_latency - PICK_TO_PORT + offset;
      while (u_scoreboard.cycle < target - 2) begin
        cycles(1);
      end
      u_cores.complete(5, filler_slot);
      waited = 0;
      while (u_scoreboard.launch_count < launches_before + 9 && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (u_scoreboard.launch_count < launches_before + 9) begin
        $display("tb: the workgroup waiting for the freed run was not launched within 300 cycles");
        never_launched++;
      end
      if (u_scoreboard.last_completion_cycle[5] != target) begin
        $display("tb: completion sampled at cycle %0d, planned %0d", u_scoreboard.last_completion_cycle[5], target);
      end
      for (int index = launches_before; index < u_scoreboard.launch_count; index++) begin
        if (u_scoreboard.launch_log[index][28:13] == 16'h0421) begin
          latency = int'(u_scoreboard.launch_cycle[index] - u_scoreboard.last_completion_cycle[5]) - PICK_TO_PORT;
          $display("tb: waiting workgroup launched at cycle %0d, free latency %0d", u_scoreboard.launch_cycle[index],
                   latency);
          free_samples++;
          worst_free = latency > worst_free ? latency : worst_free;
        end
      end
      u_cores.hold = 0;
      u_cores.release_all();
      wait_drained(1000, "picks and free");
    end

    $display("FIGURE packet_latency_cycles %0d", packet_latency);
    $display("FIGURE free_latency_cycles %0d", worst_free);
    if (u_scoreboard.packet_samples < 8 || packet_latency > PACKET_LATENCY_BOUND) begin
      fail($sformatf("packet latency %0d over %0d samples, bound %0d", packet_latency, u_scoreboard.packet_samples,
                     PACKET_LATENCY_BOUND));
    end
    if (free_samples + never_launched < 7 || worst_free > FREE_LATENCY_BOUND) begin
      fail($sformatf("free latency %0d over %0d samples, bound %0d", worst_free, free_samples, FREE_LATENCY_BOUND));
    end
    if (never_launched != 0) begin
      fail($sformatf("%0d workgroups waiting for a freed run were never launched", never_launched));
    end

    // Fit bounds and first fit on fragmented maps
    wait_drained(4000, "latency");
    test_fragments(0, 15);
  endtask

  // Compare CORE_FREE with the bench's own view of the workgroups in flight
  task automatic check_core_free(input int core, input string what);
    expect_register(CORE_FREE + 8'(4 * core), u_scoreboard.core_free_word(core), $sformatf("core %0d %s", core, what));
  endtask

  // Find the launch of a descriptor
  function automatic int launch_of(input int first, input logic [15:0] descriptor);
    for (int index = first; index < u_scoreboard.launch_count; index++) begin
      if (u_scoreboard.launch_log[index][28:13] == descriptor) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Check the record slot and the first-fit bases of a launch
  task automatic expect_placement(input int first, input logic [15:0] descriptor, input int slot, input int reg_base,
                                  input int shm_base);
    int index;
    logic [95:0] data;
    index = launch_of(first, descriptor);
    if (index < 0) begin
      fail($sformatf("descriptor 0x%04x was not launched", descriptor));
      return;
    end
    data = u_scoreboard.launch_log[index];
    if (data[9:4] != 6'(slot) || data[83:77] != 7'(reg_base) || data[89:84] != 6'(shm_base)) begin
      fail($sformatf("descriptor 0x%04x on core %0d took slot %0d, register base %0d, shared-memory base %0d, %s",
                     descriptor, data[3:0], data[9:4], data[83:77], data[89:84],
                     $sformatf("expected %0d, %0d, %0d", slot, reg_base, shm_base)));
    end
  endtask

  // Complete the workgroup of a launch
  task automatic complete_launch(input int first, input logic [15:0] descriptor, input int position);
    int index;
    logic [95:0] data;
    index = launch_of(first, descriptor) + position;
    data = u_scoreboard.launch_log[index];
    u_cores.complete(data[3:0], data[9:4]);
  endtask

  // Fragment each core's maps, merge freed runs, and check placements and CORE_FREE
  task automatic test_fragments(input int first_core, input int last_core);
    for (int core = first_core; core <= last_core; core++) begin
      int base;
      logic [15:0] tag;
      tag = 16'h0A00 + 16'(core << 4);
      $display("tb: fragments on core %0d at cycle %0d", core, u_scoreboard.cycle);
      write_register(CORE_ENABLE, 32'(1 << core));
      u_cores.hold = 1;
      base = u_scoreboard.launch_count;

      // Fill both maps around two shared-memory runs of 16
      send(0, tag + 0, 1, 1, 1, 0, 0, 0, 1, 32, 1, 0);
      send(0, tag + 1, 1, 1, 1, 0, 0, 0, 1, 16, 1, 0);
      send(0, tag + 2, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      send(0, tag + 3, 1, 1, 1, 0, 0, 0, 1, 16, 1, 0);
      send(0, tag + 4, 1, 1, 1, 0, 0, 0, 24, 0, 1, 0);
      send(0, tag + 5, 2, 1, 1, 0, 0, 0, 2, 0, 1, 1);
      wait_launches(base + 7, 400, "fragments fill");
      expect_placement(base, tag + 0, 0, 0, 0);
      expect_placement(base, tag + 1, 1, 1, 32);
      expect_placement(base, tag + 2, 2, 2, 0);
      expect_placement(base, tag + 3, 3, 3, 48);
      expect_placement(base, tag + 4, 4, 4, 0);
      expect_placement(base, tag + 5, 5, 28, 0);
      expect_placement(base + 6, tag + 5, 6, 30, 0);
      cycles(QUIET_CYCLES + 8);
      check_core_free(core, "full");

      // Park a workgroup that fits only once the two freed runs merge
      send(1, tag + 6, 1, 1, 1, 0, 0, 0, 1, 32, 1, 0);
      cycles(60);
      if (u_scoreboard.launch_count != base + 7) begin
        fail($sformatf("core %0d took a workgroup while full", core));
      end
      complete_launch(base, tag + 1, 0);
      complete_launch(base, tag + 3, 0);
      wait_launches(base + 8, 300, "the workgroup that needs the merged run");
      expect_placement(base, tag + 6, 1, 1, 32);
      cycles(QUIET_CYCLES + 8);
      check_core_free(core, "after the merged run is taken");

      // Merge two register runs at the end of the map
      complete_launch(base, tag + 5, 0);
      complete_launch(base, tag + 5, 1);
      cycles(QUIET_CYCLES + 24);
      check_core_free(core, "after the register runs merge at the map end");
      u_cores.release_all();
      wait_drained(1000, "fragments");
      check_core_free(core, "idle");

      // Place a need of each power of two at base 10, after the freed run leaves hold
      base = u_scoreboard.launch_count;
      send(0, tag + 7, 1, 1, 1, 0, 0, 0, 1, 10, 1, 0);
      for (int step = 0; step < 6; step++) begin
        send(0, tag + 8 + 16'(step), 1, 1, 1, 0, 0, 0, 1, 1 << step, 1, 0);
        wait_launches(base + 2 + step, 300, "power-of-two need");
        expect_placement(base, tag + 8 + 16'(step), 1, 1, 10);
        complete_launch(base, tag + 8 + 16'(step), 0);
        cycles(QUIET_CYCLES + 16);
      end
      check_core_free(core, "with the run of 10");
      u_cores.release_all();
      wait_drained(1000, "fragments");

      // Free runs of 16 and 32 that a stream of picks without shared memory keeps in hold
      for (int length = 3; length <= 6; length++) begin
        base = u_scoreboard.launch_count;
        send(0, tag + 14, 1, 1, 1, 0, 0, 0, 16, 32, 1, 0);
        send(0, tag + 14, 1, 1, 1, 0, 0, 0, 16, 32, 1, 0);
        wait_launches(base + 2, 300, "held run fill");
        send(1, tag + 15, length, 1, 1, 0, 0, 0, 1, 0, 1, 0);
        cycles(40);
        complete_launch(base, tag + 14, 0);
        wait_launches(base + 2 + length, 300, "the stream behind the freed run");
        cycles(QUIET_CYCLES + 16);
        check_core_free(core, $sformatf("after a stream of %0d picks over a held run", length));
        u_cores.release_all();
        wait_drained(1000, "fragments");
      end
    end
    u_cores.hold = 0;
    write_register(CORE_ENABLE, 32'hFFFF);
  endtask

  // Contiguous first fit on every core, from back-to-back picks of mixed needs
  // With nothing freed, every map is used up to its tip, so each launch's slot and bases follow from the
  // needs before it, whatever the timing of the picks.
  int fit_counts [7] = '{6, 4, 3, 2, 1, 1, 2};
  int fit_reg_needs [7] = '{1, 2, 1, 3, 4, 1, 2};
  int fit_shm_needs [7] = '{1, 3, 0, 5, 7, 6, 9};

  task automatic test_first_fit();
    watchdog_cycles = u_scoreboard.cycle + 20000;
    for (int core = 0; core < 16; core++) begin
      int base;
      int slot;
      int reg_tip;
      int shm_tip;
      logic [15:0] tag;
      tag = 16'h0F00 + 16'(core << 4);
      $display("tb: first fit on core %0d at cycle %0d", core, u_scoreboard.cycle);
      write_register(CORE_ENABLE, 32'(1 << core));
      u_cores.hold = 1;

      // Fill both maps one segment per workgroup, each pick two after the one below it
      base = u_scoreboard.launch_count;
      send(0, tag + 15, 32, 1, 1, 0, 0, 0, 1, 1, 1, 0);
      wait_launches(base + 32, 400, "first fit stream");
      for (int position = 0; position < 32; position++) begin
        expect_placement(base + position, tag + 15, position, position, position);
      end
      cycles(QUIET_CYCLES + 8);
      check_core_free(core, "after the stream of single segments");
      u_cores.release_all();
      wait_home(600, "first fit stream");
      base = u_scoreboard.launch_count;

      // Send the needs one dispatch after another on one queue
      foreach (fit_counts[index]) begin
        send(0, tag + 16'(index), fit_counts[index], 1, 1, 0, 0, 0, fit_reg_needs[index], fit_shm_needs[index], 1,
             index % 2);
      end
      wait_launches(base + 19, 400, "first fit fill");

      // Check each launch against the tips of both maps
      slot = 0;
      reg_tip = 0;
      shm_tip = 0;
      foreach (fit_counts[index]) begin
        for (int position = 0; position < fit_counts[index]; position++) begin
          expect_placement(base + slot, tag + 16'(index), slot, reg_tip, fit_shm_needs[index] == 0 ? 0 : shm_tip);
          slot++;
          reg_tip += fit_reg_needs[index];
          shm_tip += fit_shm_needs[index];
        end
      end
      cycles(QUIET_CYCLES + 8);
      check_core_free(core, "after the contiguous fill");
      u_cores.release_all();
      wait_home(600, "first fit");
    end
    u_cores.hold = 0;
    write_register(CORE_ENABLE, 32'hFFFF);
    check_no_miss("the contiguous fills");
  endtask

  // Priority order past a parked low-priority queue
  task automatic test_priority();
    int base;
    int high_first;
    int high_last;
    int high_count;
    int medium_between;
    int blocked_count;
    write_register(CORE_ENABLE, 32'h000F);
    write_register(PRIORITY, (1 << 3) | (3 << 9) | (6 << 18));
    u_cores.hold = 1;
    u_scoreboard.measure_packets = 1;

    // Fill every core, then park a queue that fits nowhere
    send(0, 16'h0500, 4, 1, 1, 0, 0, 0, 1, 40, 1, 0);
    wait_launches(4, 200, "filler");
    send(1, 16'h0501, 3, 1, 1, 0, 0, 0, 1, 30, 1, 0);
    cycles(30);
    expect_register(QUEUE_STATE + 4 * 1, 32'h0001_0001, "blocked queue parked");

    // A medium stream, overtaken by a high one
    base = u_scoreboard.launch_count;
    send(3, 16'h0503, 8, 5, 1, 0, 0, 0, 1, 0, 1, 0);
    wait_launches(base + 6, 200, "medium stream");
    send(6, 16'h0506, 5, 4, 1, 0, 0, 0, 1, 0, 1, 0);
    wait_launches(base + 60, 400, "medium and high streams");
    cycles(20);
    high_first = -1;
    high_last = -1;
    high_count = 0;
    blocked_count = 0;
    for (int index = base; index < u_scoreboard.launch_count; index++) begin
      if (u_scoreboard.launch_log[index][28:13] == 16'h0506) begin
        high_first = high_first < 0 ? index : high_first;
        high_last = index;
        high_count++;
      end
      if (u_scoreboard.launch_log[index][28:13] == 16'h0501) begin
        blocked_count++;
      end
    end
    medium_between = 0;
    for (int index = high_first; index <= high_last && high_first >= 0; index++) begin
      if (u_scoreboard.launch_log[index][28:13] == 16'h0503) begin
        medium_between++;
      end
    end
    $display("tb: high stream launches %0d to %0d, %0d medium launches between, high latency %0d", high_first,
             high_last, medium_between, u_scoreboard.worst_packet_latency);
    if (high_count != 20 || medium_between != 0) begin
      fail($sformatf("priority 6 stream: %0d launches, %0d priority 3 launches inside it", high_count, medium_between));
    end
    if (u_scoreboard.launch_cycle[high_last] - u_scoreboard.launch_cycle[high_first] != 19) begin
      fail("priority 6 stream did not launch one workgroup per cycle past the parked queue");
    end
    if (u_scoreboard.worst_packet_latency > PACKET_LATENCY_BOUND) begin
      fail($sformatf("packet latency %0d past a parked queue", u_scoreboard.worst_packet_latency));
    end
    if (blocked_count != 0) begin
      fail("the blocked queue launched launches_before its resources were free");
    end
    u_scoreboard.measure_packets = 0;

    // Free the filler: the parked queue must follow
    base = u_scoreboard.launch_count;
    for (int core = 0; core < 4; core++) begin
      u_cores.complete(core, 0);
      cycles(5);
    end
    wait_launches(base + 3, 300, "released queue");
    for (int index = base; index < u_scoreboard.launch_count; index++) begin
      if (u_scoreboard.launch_log[index][28:13] != 16'h0501) begin
        fail("unexpected launch after the filler completed");
      end
    end
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(2000, "priority");
  endtask

  // Large workgroups against a stream of small ones at equal priority
  task automatic test_starvation();
    int base;
    int big_index;
    int small_after;
    longint starving_cycle;
    logic [31:0] state;
    write_register(CORE_ENABLE, 32'h0001);
    u_cores.run_min = 40;
    u_cores.run_max = 70;

    // Starve queue 5 at priority 2, then with the hold off, then queue 0 at priority 4 over a priority 3 stream too
    for (int pass = 0; pass < 3; pass++) begin
      int limit;
      int level;
      int large_queue;
      limit = (pass == 1) ? 0 : 4;
      level = (pass == 2) ? 4 : 2;
      large_queue = (pass == 2) ? 0 : 5;
      $display("tb: RETRY_LIMIT %0d, priority %0d, large workgroup on queue %0d", limit, level, large_queue);
      write_register(PRIORITY, (level << (3 * large_queue)) | (level << 6) | (3 << 3));
      write_register(CONTROL, limit << 8);
      base = u_scoreboard.launch_count;
      for (int index = 0; index < 6; index++) begin
        send((pass == 2 && index % 3 == 2) ? 1 : 2, 16'(16'h0620 + index), 8, 1, 1, 16'(8 * index), 0, 0, 8, 0, 1,
             0);
      end
      wait_launches(base + 8, 200, "small stream");
      send(large_queue, 16'h0650, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);

      // Watch the large queue's state
      starving_cycle = -1;
      while (starving_cycle < 0 && u_scoreboard.launch_count < base + 49) begin
        u_registers.read(QUEUE_STATE + 8'(4 * large_queue), state);
        if (state[17]) begin
          starving_cycle = u_scoreboard.cycle;
        end
      end
      wait_launches(base + 49, 3000, "starvation");
      big_index = -1;
      small_after = 0;
      for (int index = base; index < u_scoreboard.launch_count; index++) begin
        if (u_scoreboard.launch_log[index][28:13] == 16'h0650) begin
          big_index = index;
        end else if (big_index >= 0) begin
          small_after++;
        end
      end
      $display("tb: large workgroup is launch %0d of 49, %0d small ones after it, starving seen at cycle %0d",
               big_index - base, small_after, starving_cycle);
      if (limit == 0 && (small_after != 0 || starving_cycle >= 0)) begin
        fail("with RETRY_LIMIT 0 the small stream was held");
      end
      if (limit != 0 && (small_after < 16 || starving_cycle < 0)) begin
        fail($sformatf("the large workgroup starved with RETRY_LIMIT 4 at priority %0d", level));
      end
      if (limit != 0 && starving_cycle >= 0) begin
        for (int index = base; index < big_index; index++) begin
          if (u_scoreboard.launch_cycle[index] > starving_cycle + 10) begin
            fail($sformatf("small workgroup launched at cycle %0d while the large queue starved",
                           u_scoreboard.launch_cycle[index]));
          end
        end
      end
      wait_drained(4000, "starvation");
    end
  endtask

  // Random launch_ready
  task automatic test_ready();
    u_cores.run_min = 2;
    u_cores.run_max = 40;
    u_cores.ready_percent = 50;
    send_random(60, 4, 0);
    cycles(300);
    u_cores.ready_percent = 10;
    cycles(200);
    u_cores.ready_percent = 85;
    send_random(40, 8, 0);
    wait_drained(8000, "ready");
    $display("tb: %0d launches with launch_ready at random", u_scoreboard.launch_count);
  endtask

  // Core reset alone, in mid-traffic and mid-access
  task automatic test_core_reset();
    logic [31:0] data;
    int launches_before;
    longint rise_cycle;
    longint accepted_cycle;
    write_register(CONTROL, 32'h201);
    write_register(PRIORITY, 32'h00FA_CE12);
    u_cores.run_min = 10;
    u_cores.run_max = 60;
    u_cores.ready_percent = 90;
    u_packets.idle_percent = 20;
    send_random(150, 8, 0);
    cycles(150);
    launches_before = u_scoreboard.launch_count;
    $display("tb: core reset with %0d workgroups in flight, %0d packets to send", u_scoreboard.flight_total,
             u_packets.pending());
    if (u_scoreboard.flight_total == 0 || u_packets.pending() == 0) begin
      fail("no traffic in flight at the core reset");
    end

    // Reset, with a packet, a read and a completion waiting for its end
    u_packets.idle_percent = 0;
    u_cores.ready_percent = 100;
    fork
      begin
        core_reset(14.0);
        send(4, 16'h0704, 2, 1, 1, 0, 0, 0, 1, 0, 1, 0);
        u_scoreboard.strays_allowed = 1;

        // Number the edges from the reset's end, the first being edge 1
        cycles(1);
        rise_cycle = u_scoreboard.cycle - 1;
        cycles(4);
        u_cores.complete(3, 17);
        accepted_cycle = -1;
        while (accepted_cycle < 0 && u_scoreboard.cycle < rise_cycle + 40) begin
          cycles(1);
          if (u_scoreboard.serial_next > 0
              && u_scoreboard.dispatches[(u_scoreboard.serial_next - 1) % 8192].descriptor == 16'h0704) begin
            accepted_cycle = u_scoreboard.dispatches[(u_scoreboard.serial_next - 1) % 8192].arrival;
          end
        end
        while (u_scoreboard.cycle < rise_cycle + 9) begin
          cycles(1);
        end
        $display("tb: after the reset: packet's last beat at edge %0d, completion at edge %0d",
                 accepted_cycle - rise_cycle, u_scoreboard.last_completion_cycle[3] - rise_cycle);
        if (accepted_cycle < 0 || accepted_cycle - rise_cycle > 8) begin
          fail("packet presented at the end of the core reset not taken in the first cycles allowed");
        end
        if (u_scoreboard.last_completion_cycle[3] - rise_cycle != 7) begin
          fail("completion not sent at the seventh edge after the reset");
        end
      end
      begin
        #6.0;
        u_registers.read(CONTROL, data);
        if (data != 32'h400) begin
          fail($sformatf("CONTROL read across the core reset gave 0x%08x, expected the reset value 0x400", data));
        end
      end
    join
    wait_drained(2000, "after core reset");
    if (u_scoreboard.stray_count != 1) begin
      fail($sformatf("%0d strays after the reset, expected 1", u_scoreboard.stray_count));
    end
    check_status("after core reset");
    clear_status();

    // Traffic again, exact credits
    send_random(40, 8, 0);
    wait_drained(4000, "traffic after core reset");

    // Reset in the middle of a write and of a read
    $display("tb: core reset during a PRIORITY write");
    fork
      write_register(PRIORITY, 32'h0012_3456);
      begin
        @(posedge reg_req);
        #6.0;
        core_reset(14.0);
      end
    join
    expect_register(PRIORITY, 32'h0012_3456, "write repeated after the core reset");
    write_register(CONTROL, 32'h301);
    $display("tb: core reset during a CONTROL read");
    fork
      expect_register(CONTROL, 32'h400, "read repeated after the core reset");
      begin
        @(posedge reg_req);
        #6.0;
        core_reset(14.0);
      end
    join
    cycles(8);
    send_random(20, 8, 0);
    wait_drained(4000, "after core resets in accesses");

    // Reset while the acknowledge is high: it must fall within three reg_clk edges
    $display("tb: core reset while reg_ack is high");
    fork
      expect_register(CONTROL, 32'h400, "read acknowledged as the core reset falls");
      begin
        @(posedge reg_ack);
        #0.5;
        fall_time = $realtime;
        core_rst_n = 0;
        check_ack_falls("core reset");
        #(14.0 - ($realtime - fall_time));
        core_rst_n = 1;
      end
    join
    cycles(8);
  endtask

  // Register port reset alone
  task automatic test_reg_reset();
    logic [31:0] data;
    bit abandoned;
    write_register(CONTROL, 32'h301);
    write_register(PRIORITY, 32'h0012_3456);
    write_register(CORE_ENABLE, 32'hFF7F);
    write_register(CORE_TOTALS + 4 * 7, totals_word(31, 17, 9, 5));
    u_cores.run_min = 10;
    u_cores.run_max = 50;
    u_packets.idle_percent = 30;
    send_random(60, 8, 0);
    cycles(200);

    // Reset in the middle of reads and of a write
    for (int delay = 2; delay <= 14; delay += 6) begin
      $display("tb: register port reset %0d ns into an access", delay);
      fork
        begin
          u_registers.access(delay == 8, PRIORITY, 32'h0012_3456, data, abandoned);
          if (!abandoned) begin
            fail("access completed across a register port reset");
          end
        end
        begin
          @(posedge reg_req);
          #(real'(delay) + 0.3);
          reg_rst_n = 0;
          #13.4;
          reg_rst_n = 1;
        end
      join

      // Access in the first reg_clk cycle after the reset
      if (!reg_rst_n) begin
        @(posedge reg_rst_n);
      end
      expect_register(PRIORITY, 32'h0012_3456, "first access after the register port reset");
    end

    // Reset while the acknowledge is high: it must fall within three reg_clk edges
    $display("tb: register port reset while reg_ack is high");
    fork
      u_registers.access(0, PRIORITY, 0, data, abandoned);
      begin
        @(posedge reg_ack);
        #0.5;
        fall_time = $realtime;
        reg_rst_n = 0;
        check_ack_falls("register port reset");
        #(13.4 - ($realtime - fall_time));
        reg_rst_n = 1;
      end
    join
    expect_register(PRIORITY, 32'h0012_3456, "first access after the register port reset with reg_ack high");
    expect_register(CONTROL, 32'h301, "CONTROL kept");
    expect_register(CORE_ENABLE, 32'hFF7F, "CORE_ENABLE kept");
    expect_register(CORE_TOTALS + 4 * 7, totals_word(31, 17, 9, 5), "CORE_TOTALS kept");
    wait_drained(6000, "register port reset");
  endtask

  // Error cases beyond the model's
  task automatic test_errors();
    int base;
    int held_slot;
    run_cases("tests/cases/errors.hex");
    wait_drained(2000, "error cases");
    check_status("after the error cases");

    // Overflow
    $display("tb: packet beyond its queue's credits");
    core_reset(14.0);
    cycles(8);
    u_cores.hold = 1;
    for (int index = 0; index < 16; index++) begin
      send(2, 16'(16'h0800 + index), 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    end
    wait_launches(u_scoreboard.launch_count + 16, 300, "overflow fill");
    u_packets.send(2, 16'h08FF, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0, 1'b1);
    cycles(60);
    if (u_scoreboard.overflow_count != 1) begin
      fail("forced packet not seen beyond the credits");
    end
    check_status("overflow");
    expect_register(QUEUE_STATE + 4 * 2, 32'h10, "queue of the overflow holds 16");
    clear_status();
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "overflow");

    // Abort by disabling the only core that holds a dispatch, then lower its totals
    $display("tb: dispatch ended by a configuration write");
    core_reset(14.0);
    cycles(8);
    write_register(CORE_ENABLE, 32'h0001);
    for (int core = 1; core < 16; core++) begin
      write_register(CORE_TOTALS + 4 * core, totals_word(8, 64, 64, 16));
    end
    write_register(CORE_ENABLE, 32'hFFFF);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(4, 16'h0900, 6, 1, 1, 0, 0, 0, 20, 0, 1, 0);
    send(4, 16'h0901, 4, 1, 1, 0, 0, 0, 4, 0, 1, 0);
    wait_launches(base + 1, 200, "abort setup");
    cycles(30);
    if (u_scoreboard.launch_count != base + 1) begin
      fail("more than one workgroup of 20 segments on the only core that holds it");
    end
    held_slot = u_scoreboard.launch_log[base][9:4];
    write_register(CORE_ENABLE, 32'hFFFE);
    write_register(CORE_TOTALS, totals_word(16, 64, 64, 16));
    wait_launches(base + 5, 200, "dispatch after the aborted one");
    expect_register(STATUS, 32'h90, "aborted and refused");
    expect_register(CORE_TOTALS, totals_word(32, 64, 64, 16), "refused totals kept");
    cycles(40);
    if (u_scoreboard.ring[4].size() != 2) begin
      fail("credit of the aborted dispatch returned launches_before its workgroup completed");
    end
    u_cores.complete(0, held_slot);
    cycles(40);
    write_register(CORE_TOTALS, totals_word(16, 64, 64, 16));
    expect_register(CORE_TOTALS, totals_word(16, 64, 64, 16), "totals lowered");
    write_register(CORE_ENABLE, 32'hFFFF);
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "abort");
    if (u_scoreboard.abort_count != 1) begin
      fail("aborted dispatch not seen ending");
    end
    check_status("after the abort");
    clear_status();

    // Stray and repeated completions
    $display("tb: stray and repeated completions");
    u_scoreboard.strays_allowed = 2;
    u_cores.complete(9, 40);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(0, 16'h0A00, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    wait_launches(base + 1, 200, "repeat setup");
    held_slot = u_scoreboard.launch_log[base][9:4];
    u_cores.complete(u_scoreboard.launch_log[base][3:0], held_slot);
    cycles(20);
    u_cores.complete(u_scoreboard.launch_log[base][3:0], held_slot);
    u_cores.hold = 0;
    wait_drained(1000, "stray");
    if (u_scoreboard.stray_count != 2) begin
      fail($sformatf("%0d strays seen, expected 2", u_scoreboard.stray_count));
    end
    check_status("after the strays");
  endtask

  // Mixed random traffic
  task automatic test_random();
    logic [15:0] mask;
    int priorities;
    mask = 16'($urandom) | 16'h0101;
    priorities = $urandom & 32'hFFFFFF;
    $display("tb: seed %0d, enable 0x%04x, priorities 0x%06x", seed, mask, priorities);
    write_register(CONTROL, {20'h0, 4'($urandom_range(6)), 7'h0, 1'($urandom)});
    write_register(PRIORITY, priorities);
    write_register(CORE_ENABLE, {16'h0, mask});
    u_cores.run_min = 1;
    u_cores.run_max = 120;
    u_cores.ready_percent = 80;
    u_packets.idle_percent = 25;
    send_random(200, 8, 3);
    cycles(1500);
    u_cores.ready_percent = 100;
    send_random(100, 8, 3);
    wait_drained(20000, "random");
    $display("tb: %0d packets, %0d launches, %0d completions, %0d credits", u_scoreboard.serial_next,
             u_scoreboard.launch_count, u_scoreboard.completion_count, u_scoreboard.credit_count);
  endtask

  // Find the newest dispatch of a descriptor
  function automatic int serial_of(input logic [15:0] descriptor);
    for (int serial = u_scoreboard.serial_next - 1; serial >= 0 && serial >= u_scoreboard.serial_next - 256; serial--) begin
      if (u_scoreboard.dispatches[serial % 8192].descriptor == descriptor) begin
        return serial % 8192;
      end
    end
    return -1;
  endfunction

  // Wait for the launch of a descriptor
  task automatic wait_descriptor(input int first, input logic [15:0] descriptor, input int limit, output int index);
    int waited;
    waited = 0;
    index = launch_of(first, descriptor);
    while (index < 0 && waited < limit) begin
      cycles(1);
      waited++;
      index = launch_of(first, descriptor);
    end
  endtask

  // Wait until nothing is in flight and every credit is home, without the quiet time
  task automatic wait_home(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(u_scoreboard.drained() && u_packets.pending() == 0 && u_packets.all_credits_home()
             && u_cores.in_flight == 0 && u_cores.credits_home()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles (packets to send %0d, cores running %0d)", what, limit,
                     u_packets.pending(), u_cores.in_flight));
    end
  endtask

  // Fail on ALLOC_MISS now, so that the case that set it is named
  task automatic check_no_miss(input string what);
    logic [31:0] status;
    u_registers.read(STATUS, status);
    if (status[FLAG_ALLOC_MISS]) begin
      fail($sformatf("STATUS has ALLOC_MISS set after %s", what));
    end
  endtask

  // Fit bound after a freed run merges with a free neighbour
  task automatic test_bound_merge();
    int number;
    int gaps [4];
    watchdog_cycles = u_scoreboard.cycle + 14000;
    gaps = '{2, 3, 5, 8};
    write_register(CORE_ENABLE, 32'h0001);
    u_cores.hold = 1;
    number = 0;
    for (int map = 0; map < 2; map++) begin
      $display("tb: bound_merge on the %s map at cycle %0d", map == 0 ? "register" : "shared-memory",
               u_scoreboard.cycle);

      // P parked before the completion, Q offered 1 to 10 cycles after P's pick
      for (int gap = 1; gap <= 10; gap++) begin
        bound_merge_case(map, -1, gap, number);
        number++;
      end

      // P offered right after the completion, Q behind it on the packet port
      for (int offset = 0; offset <= 3; offset++) begin
        foreach (gaps[index]) begin
          if (offset % 2 == 0 || index % 2 == 0) begin
            bound_merge_case(map, offset, gaps[index], number);
            number++;
          end
        end
      end
      check_no_miss($sformatf("the merge cases on the %s map", map == 0 ? "register" : "shared-memory"));
    end
    u_cores.hold = 0;
    write_register(CORE_ENABLE, 32'hFFFF);
  endtask

  // One merge case: X 0-3, A 4-15, B 16-31 (twice that on the shared-memory map), A completes, P then Q offered
  task automatic bound_merge_case(input int map, input int p_offset, input int gap, input int number);
    int reg_need [5];
    int shm_need [5];
    logic [15:0] tag;
    int base;
    int p_push;
    int q_push;
    int first;
    int last;
    int p_index;
    int q_index;
    int p_serial;
    int q_serial;
    longint completion;
    bit q_waited;
    tag = 16'h1000 + 16'(number << 4);
    if (map == 0) begin
      reg_need = '{4, 12, 16, 6, 8};
      shm_need = '{0, 0, 0, 0, 0};
    end else begin
      reg_need = '{1, 1, 1, 1, 1};
      shm_need = '{8, 24, 32, 12, 16};
    end
    base = u_scoreboard.launch_count;

    // Place X, A and B by first fit
    for (int index = 0; index < 3; index++) begin
      send(0, tag + 16'(index), 1, 1, 1, 0, 0, 0, reg_need[index], shm_need[index], 1, 0);
    end
    wait_launches(base + 3, 200, "merge fill");
    expect_placement(base, tag + 0, 0, 0, 0);
    expect_placement(base, tag + 1, 1, map == 0 ? 4 : 1, map == 0 ? 0 : 8);
    expect_placement(base, tag + 2, 2, map == 0 ? 16 : 2, map == 0 ? 0 : 32);

    // Free X and let the bound settle on its run, turning the report's phase from case to case
    complete_launch(base, tag + 0, 0);
    cycles(QUIET_CYCLES + 8 + number % 8);

    // Park P ahead of the completion
    if (p_offset < 0) begin
      send(1, tag + 3, 1, 1, 1, 0, 0, 0, reg_need[3], shm_need[3], 1, 0);
      cycles(30);
      if (launch_of(base, tag + 3) >= 0) begin
        fail("P launched before A completed");
      end
    end

    // Complete A and offer P and Q at their cycles
    p_push = p_offset - 2;
    q_push = (p_offset < 0 ? 0 : p_offset) + gap - 2;
    first = q_push < 0 ? q_push : 0;
    if (p_offset >= 0 && p_push < first) begin
      first = p_push;
    end
    last = q_push > 0 ? q_push : 0;
    for (int step = first; step <= last; step++) begin
      if (step == 0) begin
        complete_launch(base, tag + 1, 0);
      end
      if (p_offset >= 0 && step == p_push) begin
        send(1, tag + 3, 1, 1, 1, 0, 0, 0, reg_need[3], shm_need[3], 1, 0);
      end
      if (step == q_push) begin
        send(2, tag + 4, 1, 1, 1, 0, 0, 0, reg_need[4], shm_need[4], 1, 0);
      end
      cycles(1);
    end

    // P fits the freed run
    wait_descriptor(base, tag + 3, 60, p_index);
    completion = u_scoreboard.last_completion_cycle[0];
    if (p_index < 0) begin
      fail($sformatf("P not launched 60 cycles after A freed its run at cycle %0d", completion));
      return;
    end

    // Q fits only once B completes, unless P went below the freed run
    cycles(30);
    q_index = launch_of(base, tag + 4);
    q_waited = q_index < 0;
    if (q_waited) begin
      complete_launch(base, tag + 2, 0);
      wait_descriptor(base, tag + 4, 100, q_index);
      if (q_index < 0) begin
        fail("Q not launched 100 cycles after B completed");
        return;
      end
    end
    p_serial = serial_of(tag + 3);
    q_serial = serial_of(tag + 4);
    $display("tb: merge case %0d: A freed at cycle %0d; P offered at +%0d, launched at +%0d, %s base %0d; Q offered at +%0d, launched at +%0d, %s base %0d, %s",
             number, completion, u_scoreboard.dispatches[p_serial].arrival + PICK_TO_PORT - 1 - completion,
             u_scoreboard.launch_cycle[p_index] - completion, map == 0 ? "register" : "shared-memory",
             map == 0 ? u_scoreboard.launch_log[p_index][83:77] : u_scoreboard.launch_log[p_index][89:84],
             u_scoreboard.dispatches[q_serial].arrival + PICK_TO_PORT - 1 - completion,
             u_scoreboard.launch_cycle[q_index] - completion, map == 0 ? "register" : "shared-memory",
             map == 0 ? u_scoreboard.launch_log[q_index][83:77] : u_scoreboard.launch_log[q_index][89:84],
             q_waited ? "after B completed" : "before B completed");
    u_cores.release_all();
    wait_home(400, "merge case");
  endtask

  // A parked queue woken by a raised bound alone
  task automatic test_parked_wake();
    int offsets [14];
    int pairs [6][2];
    int number;
    watchdog_cycles = u_scoreboard.cycle + 12000;
    offsets = '{-6, -3, -2, -1, 0, 1, 2, 3, 4, 6, 8, 11, 14, 18};
    pairs = '{'{-6, -3}, '{-3, 0}, '{0, 2}, '{2, 5}, '{5, 9}, '{-4, 12}};
    write_register(CORE_ENABLE, 32'h0001);
    u_cores.hold = 1;
    number = 0;
    for (int layout = 0; layout < 2; layout++) begin
      $display("tb: parked_wake, A at segments %s, one big workgroup, at cycle %0d", layout == 0 ? "16-31" : "0-15",
               u_scoreboard.cycle);
      foreach (offsets[index]) begin
        parked_wake_case(layout, offsets[index], 0, 0, number);
        number++;
      end
      $display("tb: parked_wake, A at segments %s, two big workgroups on queues 0 and 1, at cycle %0d",
               layout == 0 ? "16-31" : "0-15", u_scoreboard.cycle);
      foreach (pairs[index]) begin
        parked_wake_case(layout, pairs[index][0], pairs[index][1], 1, number);
        number++;
      end
    end
    check_no_miss("the wake cases");
    u_cores.hold = 0;
    write_register(CORE_ENABLE, 32'hFFFF);
  endtask

  // One wake case: X and A hold 16 segments each, X completes, then A, with 32-segment workgroups offered around it
  task automatic parked_wake_case(input int layout, input int first_offset, input int second_offset, input bit two,
                                  input int number);
    logic [15:0] tag;
    int base;
    int first;
    int last;
    int index;
    int other;
    int waited;
    longint completion;
    tag = 16'h2000 + 16'(number << 4);
    base = u_scoreboard.launch_count;

    // Place X and A, then free X
    if (layout == 0) begin
      send(3, tag + 0, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
      wait_launches(base + 1, 100, "wake X");
      send(0, tag + 1, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    end else begin
      send(0, tag + 1, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
      wait_launches(base + 1, 100, "wake A");
      send(3, tag + 0, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    end
    wait_launches(base + 2, 100, "wake fill");
    expect_placement(base, tag + 1, layout == 0 ? 1 : 0, layout == 0 ? 16 : 0, 0);
    complete_launch(base, tag + 0, 0);
    cycles(QUIET_CYCLES + 8);

    // Complete A, the last in flight, and send the big workgroups around it
    first = first_offset < 0 ? first_offset : 0;
    last = first_offset > 0 ? first_offset : 0;
    if (two) begin
      first = second_offset < first ? second_offset : first;
      last = second_offset > last ? second_offset : last;
    end
    for (int step = first; step <= last; step++) begin
      if (step == 0) begin
        complete_launch(base, tag + 1, 0);
      end
      if (step == first_offset) begin
        send(0, tag + 2, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
      end
      if (two && step == second_offset) begin
        send(1, tag + 3, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
      end
      cycles(1);
    end

    // Nothing else completes: the raised bound must release the parked queue
    waited = 0;
    index = -1;
    while (index < 0 && waited < 150) begin
      cycles(1);
      waited++;
      index = launch_of(base + 2, tag + 2);
      if (index < 0 && two) begin
        index = launch_of(base + 2, tag + 3);
      end
    end
    completion = u_scoreboard.last_completion_cycle[0];
    if (index < 0) begin
      fail($sformatf("wake case %0d: no 32-segment workgroup launched 150 cycles after A, the last in flight, completed at cycle %0d",
                     number, completion));
      return;
    end
    $display("tb: wake case %0d: A completed at cycle %0d, big workgroups sent at %0d%s, %s launched at +%0d, free latency %0d",
             number, completion, first_offset, two ? $sformatf(" and %0d", second_offset) : "",
             u_scoreboard.launch_log[index][28:13] == tag + 2 ? "queue 0's" : "queue 1's",
             u_scoreboard.launch_cycle[index] - completion,
             int'(u_scoreboard.launch_cycle[index] - completion) - PICK_TO_PORT);

    // The second big workgroup follows the first's completion
    if (two) begin
      u_cores.complete(0, u_scoreboard.launch_log[index][9:4]);
      wait_descriptor(base + 2, u_scoreboard.launch_log[index][28:13] == tag + 2 ? tag + 3 : tag + 2, 150, other);
      if (other < 0) begin
        fail($sformatf("wake case %0d: the second big workgroup not launched 150 cycles after the first completed",
                       number));
        return;
      end
    end
    u_cores.release_all();
    wait_home(400, "wake case");
  endtask

  // Two starving queues of equal priority
  task automatic test_starving_pair();
    watchdog_cycles = u_scoreboard.cycle + 15000;
    write_register(CONTROL, 32'h400);
    starving_pair_case(16'hFFFF, 2, 0, 0);
    starving_pair_case(16'hFFFF, 1, 0, 1);
    starving_pair_case(16'h0101, 2, 0, 2);
    starving_pair_case(16'h0203, 1, 0, 3);
    starving_pair_case(16'h0001, 2, 0, 4);
    starving_pair_case(16'h0101, 2, 1, 5);
    check_no_miss("the starving pairs");
  endtask

  // One pair: whole-core workgroups on queues 0 and 1 at priority 2 behind small ones of queue 2
  task automatic starving_pair_case(input logic [15:0] mask, input int small_priority, input bit by_waves,
                                    input int number);
    logic [15:0] tag;
    logic [31:0] state;
    int base;
    int big [2];
    bit starving [2];
    longint start;
    int small_after;
    tag = 16'h3000 + 16'(number << 8);
    $display("tb: starving pair %0d: cores 0x%04x, small queue at priority %0d, whole core by %s, at cycle %0d",
             number, mask, small_priority, by_waves ? "waves" : "register segments", u_scoreboard.cycle);

    // Whole core by waves: 16 wave slots on each enabled core
    if (by_waves) begin
      write_register(CORE_ENABLE, 32'h0000);
      for (int core = 0; core < 16; core++) begin
        if (mask[core]) begin
          write_register(CORE_TOTALS + 8'(4 * core), totals_word(32, 64, 16, 16));
        end
      end
    end
    write_register(PRIORITY, 32'(2 | (2 << 3) | (small_priority << 6)));
    write_register(CORE_ENABLE, {16'h0, mask});
    u_cores.hold = 0;
    u_cores.run_min = 30;
    u_cores.run_max = 60;
    base = u_scoreboard.launch_count;

    // Small work on every enabled core, then the two whole-core workgroups
    for (int index = 0; index < ($countones(mask) > 4 ? 10 : 3); index++) begin
      send(2, tag + 16'(index), 16, 1, 1, 16'(16 * index), 0, 0, by_waves ? 1 : 4, 0, 2, 0);
    end
    wait_launches(base + 8, 300, "small work");
    send(0, tag + 16, 1, 1, 1, 0, 0, 0, by_waves ? 1 : 32, 0, by_waves ? 16 : 1, 0);
    send(1, tag + 17, 1, 1, 1, 0, 0, 0, by_waves ? 1 : 32, 0, by_waves ? 16 : 1, 0);

    // Watch both queues until both launch
    start = u_scoreboard.cycle;
    starving = '{0, 0};
    big = '{-1, -1};
    while ((big[0] < 0 || big[1] < 0) && u_scoreboard.cycle < start + 3000) begin
      for (int queue = 0; queue < 2; queue++) begin
        if (big[queue] < 0) begin
          u_registers.read(QUEUE_STATE + 8'(4 * queue), state);
          starving[queue] |= state[17];
        end
        big[queue] = launch_of(base, tag + 16 + 16'(queue));
      end
    end
    for (int queue = 0; queue < 2; queue++) begin
      if (big[queue] < 0) begin
        u_registers.read(QUEUE_STATE + 8'(4 * queue), state);
        fail($sformatf("starving pair %0d: whole-core workgroup of queue %0d not launched 3000 cycles after it was sent, QUEUE_STATE 0x%08x",
                       number, queue, state));
      end
    end
    if (big[0] < 0 || big[1] < 0) begin
      return;
    end
    small_after = 0;
    for (int index = base; index < u_scoreboard.launch_count; index++) begin
      if (u_scoreboard.launch_log[index][12:10] == 3'd2
          && u_scoreboard.launch_cycle[index] > u_scoreboard.launch_cycle[big[0] > big[1] ? big[0] : big[1]]) begin
        small_after++;
      end
    end
    $display("tb: starving pair %0d: queue 0 launched at cycle %0d on core %0d (starving seen %0d), queue 1 at cycle %0d on core %0d (starving seen %0d), %0d small launches after both",
             number, u_scoreboard.launch_cycle[big[0]], u_scoreboard.launch_log[big[0]][3:0], starving[0],
             u_scoreboard.launch_cycle[big[1]], u_scoreboard.launch_log[big[1]][3:0], starving[1], small_after);
    wait_drained(3000, "starving pair");

    // Restore the totals
    if (by_waves) begin
      write_register(CORE_ENABLE, 32'h0000);
      for (int core = 0; core < 16; core++) begin
        if (mask[core]) begin
          write_register(CORE_TOTALS + 8'(4 * core), totals_word(32, 64, 64, 16));
        end
      end
    end
    write_register(CORE_ENABLE, 32'hFFFF);
  endtask

  // Reset both domains together, the handshake's clean start
  task automatic reset_both();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    reg_rst_n = 0;
    #14.0;
    reg_rst_n = 1;
    core_rst_n = 1;
    cycles(10);
  endtask

  // Pulse the register port reset
  task automatic register_reset(input real low_ns);
    reg_rst_n = 0;
    #(low_ns);
    reg_rst_n = 1;
  endtask

  // Start from both resets and end on the chosen parity of completed accesses, the last one a write or a read
  task automatic handshake_prepare(input bit odd, input bit last_write, input logic [31:0] priority_value);
    reset_both();
    write_register(CONTROL, 32'h301);
    write_register(PRIORITY, 32'h0012_3456);
    if (!odd) begin
      expect_register(8'h14, 32'h0010_1020, "BLOCK_INFO");
    end
    if (last_write) begin
      write_register(PRIORITY, priority_value);
    end else begin
      expect_register(CONTROL, 32'h301, "CONTROL before the reset");
    end
  endtask

  // Times of the last request, core reset and acknowledge edges
  realtime request_time;
  realtime ack_time;

  always @(posedge reg_ack) begin
    ack_time = $realtime;
  end

  // Register handshake across a reset of one domain
  task automatic test_handshake_reset();
    logic [31:0] data;
    bit abandoned;
    int delays [4];
    watchdog_cycles = u_scoreboard.cycle + 12000;
    delays = '{1, 5, 9, 13};
    for (int odd = 1; odd >= 0; odd--) begin
      string parity;
      parity = odd ? "odd" : "even";

      // Core reset alone while a write is open
      foreach (delays[index]) begin
        bit ack_seen;
        $display("tb: handshake (a): core reset %0d ns into a PRIORITY write after an %s count, cycle %0d",
                 delays[index], parity, u_scoreboard.cycle);
        handshake_prepare(odd, 0, 0);
        ack_seen = 0;
        fork
          u_registers.write(PRIORITY, 32'h00AB_C123);
          begin
            @(posedge reg_req);
            request_time = $realtime;
            #(real'(delays[index]));
            ack_seen = reg_ack;
            core_reset(14.0);
          end
        join
        $display("tb: handshake (a): reg_req rose at %.1f ns, core_rst_n fell %.1f ns later, reg_ack rose %.1f ns later",
                 request_time, u_scoreboard.core_fall_time - request_time, ack_time - request_time);
        if (ack_seen) begin
          $display("tb: handshake (a): the write was acknowledged before the reset fell");
        end
        expect_register(PRIORITY, 32'h00AB_C123, $sformatf("(a) %s count, %0d ns: write carried out after the core reset",
                                                           parity, delays[index]));
        expect_register(CONTROL, 32'h400, $sformatf("(a) %s count, %0d ns: CONTROL at its reset value", parity,
                                                    delays[index]));
      end

      // Core reset alone while idle, the last access a write of a value that the reset clears
      for (int late = 0; late < 2; late++) begin
        $display("tb: handshake (b): core reset while idle after an %s count, first access %s, cycle %0d", parity,
                 late ? "40 cycles later" : "in the first reg_clk cycle", u_scoreboard.cycle);
        handshake_prepare(odd, 1, 32'h00C0_FFEE);
        cycles(10);
        core_reset(14.0);
        if (late) begin
          cycles(40);
        end
        expect_register(PRIORITY, 32'h0, $sformatf("(b) %s count: PRIORITY at its reset value, no write repeated", parity));
        cycles(40);
        expect_register(PRIORITY, 32'h0, $sformatf("(b) %s count: PRIORITY still at its reset value", parity));
        expect_register(CONTROL, 32'h400, $sformatf("(b) %s count: CONTROL at its reset value", parity));
      end

      // Register port reset alone while idle, the pins driving a write with reg_req low
      for (int late = 0; late < 2; late++) begin
        $display("tb: handshake (c): register port reset while idle after an %s count, write pins driven, first access %s, cycle %0d",
                 parity, late ? "10 reg_clk cycles later" : "in the first reg_clk cycle", u_scoreboard.cycle);
        handshake_prepare(odd, 0, 0);
        u_registers.drive_idle(1, late ? CONTROL : PRIORITY, late ? 32'h0000_0F01 : 32'h00FE_DCBA);
        repeat (3) @(posedge reg_clk);
        #0.7;
        register_reset(14.0);
        if (late) begin
          repeat (10) @(posedge reg_clk);
          #0.3;
        end
        expect_register(PRIORITY, 32'h0012_3456, $sformatf("(c) %s count: first access after the register port reset",
                                                           parity));
        expect_register(CONTROL, 32'h301, $sformatf("(c) %s count: CONTROL kept", parity));
        cycles(40);
        expect_register(PRIORITY, 32'h0012_3456, $sformatf("(c) %s count: PRIORITY kept", parity));
        expect_register(CORE_ENABLE, 32'hFFFF, $sformatf("(c) %s count: CORE_ENABLE kept", parity));
      end

      // Register port reset alone during a write, then another write in the first reg_clk cycle
      for (int delay = 2; delay <= 14; delay += 6) begin
        $display("tb: handshake (d): register port reset %0d ns into a PRIORITY write after an %s count, cycle %0d",
                 delay, parity, u_scoreboard.cycle);
        handshake_prepare(odd, 0, 0);
        fork
          begin
            u_registers.access(1, PRIORITY, 32'h0055_AA55, data, abandoned);
            if (!abandoned) begin
              $display("tb: handshake (d): the write was acknowledged before the reset fell");
            end
          end
          begin
            @(posedge reg_req);
            #(real'(delay) + 0.3);
            register_reset(14.0);
          end
        join
        if (!reg_rst_n) begin
          @(posedge reg_rst_n);
        end
        write_register(PRIORITY, 32'h0066_9966);
        expect_register(PRIORITY, 32'h0066_9966, $sformatf("(d) %s count, %0d ns: write in the first cycle after the reset",
                                                           parity, delay));
        expect_register(CONTROL, 32'h301, $sformatf("(d) %s count, %0d ns: CONTROL kept", parity, delay));
      end
    end
    reset_both();
  endtask

  // Free latency samples of workgroups that waited, and those over the bound
  int free_worst;
  int free_samples;
  int free_over;

  task automatic record_free(input int latency, input string what);
    free_samples++;
    if (latency > free_worst) begin
      free_worst = latency;
    end
    if (latency > FREE_LATENCY_BOUND) begin
      free_over++;
      $display("tb: %s: free latency %0d, over the bound of %0d", what, latency, FREE_LATENCY_BOUND);
    end else begin
      $display("tb: %s: free latency %0d", what, latency);
    end
  endtask

  // Free latency of workgroups that waited in a parked queue
  task automatic test_parked_free();
    int number;
    int priorities [3];
    watchdog_cycles = u_scoreboard.cycle + 12000;
    free_worst = 0;
    free_samples = 0;
    free_over = 0;
    priorities = '{0, 4, 7};
    number = 0;

    // One core of each lane, the waiting queue at three priorities
    for (int core = 0; core < 16; core += 13) begin
      foreach (priorities[index]) begin
        parked_free_single(16'(1 << core), priorities[index], number);
        number++;
      end
    end

    // Four cores, two in each lane
    parked_free_single(16'h0303, 0, number);
    number++;
    parked_free_single(16'h0303, 7, number);
    number++;

    // Two queues waiting for one completion
    parked_free_pair(0, 0, 0, number);
    number++;
    parked_free_pair(2, 6, 0, number);
    number++;
    parked_free_pair(6, 2, 0, number);
    number++;
    parked_free_pair(0, 0, 1, number);
    number++;
    parked_free_pair(2, 6, 1, number);
    number++;
    parked_free_pair(6, 2, 1, number);
    number++;

    // Order the retries by a fit to a drained core, in each lane
    parked_free_drained(0, 1, number);
    number++;
    parked_free_drained(9, 8, number);
    number++;
    write_register(CORE_ENABLE, 32'hFFFF);

    $display("FIGURE free_latency_cycles %0d", free_worst);
    if (free_samples < 24 || free_over != 0) begin
      fail($sformatf("free latency %0d over %0d samples, %0d of them over the bound of %0d", free_worst, free_samples,
                     free_over, FREE_LATENCY_BOUND));
    end
    check_no_miss("the parked frees");
  endtask

  // One queue waits on full cores; three completions each let one of its workgroups in
  task automatic parked_free_single(input logic [15:0] mask, input int level, input int number);
    logic [15:0] tag;
    int base;
    int cores;
    int launches_before;
    int waited;
    cores = $countones(mask);
    tag = 16'h5000 + 16'(number << 4);
    $display("tb: parked free %0d: cores 0x%04x, waiting queue at priority %0d, cycle %0d", number, mask, level,
             u_scoreboard.cycle);
    write_register(CORE_ENABLE, {16'h0, mask});
    write_register(PRIORITY, 32'((level << 3) | (3 << 9)));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(3, tag + 0, 4 * cores, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    wait_launches(base + 4 * cores, 300, "parked free fill");
    send(1, tag + 1, 3, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    cycles(30);
    if (launch_of(base, tag + 1) >= 0) begin
      fail("the waiting workgroup launched on full cores");
    end
    for (int step = 0; step < 3; step++) begin
      logic [95:0] filler;
      filler = u_scoreboard.launch_log[base + (step * 5 + 1) % (4 * cores)];
      launches_before = u_scoreboard.launch_count;
      u_cores.complete(filler[3:0], filler[9:4]);
      waited = 0;
      while (u_scoreboard.launch_count == launches_before && waited < 60) begin
        cycles(1);
        waited++;
      end
      if (u_scoreboard.launch_count == launches_before) begin
        fail($sformatf("parked free %0d: no launch 60 cycles after core %0d freed 8 segments", number, filler[3:0]));
        return;
      end
      if (u_scoreboard.launch_log[launches_before][28:13] != tag + 1 || u_scoreboard.launch_log[launches_before][3:0] != filler[3:0]) begin
        fail($sformatf("parked free %0d: launch %h is not the waiting workgroup on core %0d", number,
                       u_scoreboard.launch_log[launches_before], filler[3:0]));
      end
      record_free(int'(u_scoreboard.launch_cycle[launches_before] - u_scoreboard.last_completion_cycle[filler[3:0]])
                  - PICK_TO_PORT, $sformatf("parked free %0d step %0d, core %0d completed at cycle %0d", number, step,
                                            filler[3:0], u_scoreboard.last_completion_cycle[filler[3:0]]));
      cycles(30);
    end
    u_cores.release_all();
    wait_home(600, "parked free");
  endtask

  // Queues 1 and 2 wait on core 0, queue 1 parked first; either both fit 8 freed segments or only queue 2's does
  task automatic parked_free_pair(input int first_level, input int second_level, input bit second_only,
                                  input int number);
    logic [15:0] tag;
    int base;
    int index;
    int other;
    int waited;
    bit second_first;
    longint completion;
    tag = 16'h5000 + 16'(number << 4);
    $display("tb: parked free %0d: two waiting queues at priorities %0d and %0d, %s, cycle %0d", number, first_level,
             second_level, second_only ? "only the second parked fits the freed run" : "both fit the freed run",
             u_scoreboard.cycle);
    write_register(CORE_ENABLE, 32'h0001);
    write_register(PRIORITY, 32'((first_level << 3) | (second_level << 6) | (3 << 9)));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(3, tag + 0, 4, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    wait_launches(base + 4, 300, "pair fill");
    for (int position = 0; position < 4; position++) begin
      expect_placement(base + position, tag + 0, position, 8 * position, 0);
    end
    send(1, tag + 1, 1, 1, 1, 0, 0, 0, second_only ? 16 : 8, 0, 1, 0);
    cycles(30);
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    cycles(30);
    if (u_scoreboard.launch_count != base + 4) begin
      fail("a waiting workgroup launched on a full core");
    end

    // Free segments 8 to 15
    complete_launch(base, tag + 0, 1);
    waited = 0;
    index = -1;
    while (index < 0 && waited < 60) begin
      cycles(1);
      waited++;
      index = launch_of(base + 4, tag + 2);
      if (index < 0 && !second_only) begin
        index = launch_of(base + 4, tag + 1);
      end
    end
    completion = u_scoreboard.last_completion_cycle[0];
    if (index < 0) begin
      fail($sformatf("parked free %0d: no waiting workgroup launched 60 cycles after 8 segments were freed at cycle %0d",
                     number, completion));
      return;
    end
    second_first = u_scoreboard.launch_log[index][28:13] == tag + 2;
    record_free(int'(u_scoreboard.launch_cycle[index] - completion) - PICK_TO_PORT,
                $sformatf("parked free %0d: queue %0d first, completion at cycle %0d", number, second_first ? 2 : 1,
                          completion));

    // Free more for the other
    cycles(20);
    if (second_only) begin
      complete_launch(base, tag + 0, 2);
      cycles(3);
      complete_launch(base, tag + 0, 3);
    end else begin
      complete_launch(base, tag + 0, 2);
    end
    wait_descriptor(base + 4, second_first ? tag + 1 : tag + 2, 100, other);
    if (other < 0) begin
      fail($sformatf("parked free %0d: the other waiting workgroup not launched 100 cycles after its segments were freed",
                     number));
      return;
    end
    completion = u_scoreboard.last_completion_cycle[0];
    $display("tb: parked free %0d: queue %0d second, free latency %0d after the last completion, for information",
             number, second_first ? 1 : 2, int'(u_scoreboard.launch_cycle[other] - completion) - PICK_TO_PORT);
    u_cores.release_all();
    wait_home(600, "parked free pair");
  endtask

  // Three queues wait, and only the lowest in priority fits the core that its last completion drains
  // The workgroup that fits the credited core must be tried ahead of the two of higher priority that fit no
  // core, so it still meets the free bound. The small core is cut to 8 register segments so that the
  // 16-segment workgroups can wait for the large core alone, and RETRY_LIMIT 0 keeps the starving hold out of
  // the order.
  task automatic parked_free_drained(input int small_core, input int large_core, input int number);
    logic [15:0] tag;
    logic [31:0] both;
    int base;
    int index;
    longint completion;
    tag = 16'h5000 + 16'(number << 4);
    both = 32'((1 << small_core) | (1 << large_core));
    $display("tb: parked free %0d: the lowest of three waiting queues fits drained core %0d, cycle %0d", number,
             small_core, u_scoreboard.cycle);
    write_register(CORE_ENABLE, 32'(1 << large_core));
    write_register(CORE_TOTALS + 8'(4 * small_core), totals_word(8, 64, 64, 16));
    write_register(CORE_ENABLE, both);
    write_register(CONTROL, 32'h0000);
    write_register(PRIORITY, 32'(3 | (7 << 3) | (6 << 6)));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Fill the large core with one workgroup and the small one with two of 4 segments
    send(0, tag + 0, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    send(0, tag + 1, 2, 1, 1, 0, 0, 0, 4, 0, 1, 0);
    wait_launches(base + 3, 300, "drained fill");
    expect_placement(base, tag + 1, 0, 0, 0);
    expect_placement(base + 2, tag + 1, 1, 4, 0);

    // Park two queues that only the large core can hold and one that needs all of the small core
    send(1, tag + 2, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    cycles(30);
    send(2, tag + 3, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    cycles(30);
    send(3, tag + 4, 1, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    cycles(30);

    // Free half of the small core, which holds none of them
    complete_launch(base, tag + 1, 0);
    cycles(60);
    if (u_scoreboard.launch_count != base + 3) begin
      fail($sformatf("parked free %0d: a waiting workgroup launched with half of core %0d free", number, small_core));
    end

    // Drain the small core
    complete_launch(base, tag + 1, 1);
    wait_descriptor(base + 3, tag + 4, 60, index);
    if (index < 0) begin
      fail($sformatf("parked free %0d: the workgroup of queue 3 not launched 60 cycles after core %0d drained", number,
                     small_core));
      return;
    end
    completion = u_scoreboard.last_completion_cycle[small_core];
    if (u_scoreboard.launch_log[index][3:0] != 4'(small_core)) begin
      fail($sformatf("parked free %0d: the workgroup of queue 3 launched on core %0d", number,
                     u_scoreboard.launch_log[index][3:0]));
    end
    record_free(int'(u_scoreboard.launch_cycle[index] - completion) - PICK_TO_PORT,
                $sformatf("parked free %0d: queue 3 behind two queues of higher priority, completion at cycle %0d",
                          number, completion));

    // Let the other two in on the large core and restore the small one
    complete_launch(base, tag + 0, 0);
    wait_launches(base + 6, 100, "the two workgroups of higher priority");
    u_cores.release_all();
    wait_home(600, "parked free drained");
    write_register(CORE_ENABLE, 32'(1 << large_core));
    write_register(CORE_TOTALS + 8'(4 * small_core), totals_word(32, 64, 64, 16));
    write_register(CONTROL, 32'h0400);
  endtask

  // Earliest completion after which a waiting need fits one of cores 0 to 7, by the bench's own maps
  bit fit_watch;
  int fit_reg_need;
  longint fit_cycle;

  always @(negedge core_clk) begin
    if (fit_watch && fit_cycle < 0) begin
      for (int core = 0; core < 8; core++) begin
        if (u_scoreboard.longest_free(u_scoreboard.reg_used[core], u_scoreboard.total_reg[core]) >= fit_reg_need
            && u_scoreboard.waves_used[core] < u_scoreboard.total_waves[core]
            && u_scoreboard.last_completion_cycle[core] > fit_cycle) begin
          fit_cycle = u_scoreboard.last_completion_cycle[core];
        end
      end
    end
  end

  // Completion credits of each lane, matched in order to the completions sent
  localparam int CREDIT_STUCK_CYCLES = 200;
  bit credit_watch;
  longint credit_due [2][$];
  int credit_worst [2];
  bit credit_stuck;

  always @(posedge core_clk) begin
    if (credit_watch && core_rst_n) begin
      if (cmp0_valid) begin
        credit_due[0].push_back(u_scoreboard.cycle);
      end
      if (cmp1_valid) begin
        credit_due[1].push_back(u_scoreboard.cycle);
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (cmp_credit[lane] && credit_due[lane].size() > 0) begin
          longint sent;
          sent = credit_due[lane].pop_front();
          if (u_scoreboard.cycle - sent > longint'(credit_worst[lane])) begin
            credit_worst[lane] = int'(u_scoreboard.cycle - sent);
          end
        end
        if (!credit_stuck && credit_due[lane].size() > 0
            && u_scoreboard.cycle - credit_due[lane][0] > CREDIT_STUCK_CYCLES) begin
          credit_stuck = 1;
          fail($sformatf("lane %0d: completion of cycle %0d has had no credit back for %0d cycles", lane,
                         credit_due[lane][0], CREDIT_STUCK_CYCLES));
        end
      end
    end
  end

  // Dispatch opens and closes beside a lane 0 completion stream
  task automatic test_open_close();
    watchdog_cycles = u_scoreboard.cycle + 12000;
    free_worst = 0;
    free_samples = 0;
    free_over = 0;
    credit_worst = '{0, 0};
    credit_stuck = 0;

    // Cores 0 to 7 take no barrier, cores 8 to 15 no workgroup of 8 register segments
    write_register(CONTROL, 32'h000);
    write_register(CORE_ENABLE, 32'h0000);
    for (int core = 0; core < 16; core++) begin
      write_register(CORE_TOTALS + 8'(4 * core), core < 8 ? totals_word(32, 64, 64, 0) : totals_word(7, 64, 64, 16));
    end
    write_register(CORE_ENABLE, 32'hFFFF);
    write_register(PRIORITY, 32'(7 | (1 << 3) | (0 << 6) | (1 << 9) | (2 << 12) | (3 << 15) | (0 << 18) | (1 << 21)));
    credit_watch = 1;
    open_close_round(0, 32, 0, 1);
    open_close_round(1, 32, 1, 1);
    open_close_round(2, 8, 1, 1);
    open_close_round(3, 8, 0, 1);
    open_close_round(4, 32, 0, 0);
    credit_watch = 0;
    $display("tb: open and close: worst free latency %0d over %0d samples, longest credit return %0d cycles on lane 0, %0d on lane 1",
             free_worst, free_samples, credit_worst[0], credit_worst[1]);
    if (free_samples < 4 || free_over != 0) begin
      fail($sformatf("free latency %0d beside opens and closes, %0d of %0d samples over the bound of %0d", free_worst,
                     free_over, free_samples, FREE_LATENCY_BOUND));
    end

    // Restore the totals
    write_register(CORE_ENABLE, 32'h0000);
    for (int core = 0; core < 16; core++) begin
      write_register(CORE_TOTALS + 8'(4 * core), totals_word(32, 64, 64, 16));
    end
    write_register(CORE_ENABLE, 32'hFFFF);
    check_no_miss("the open and close rounds");
  endtask

  // One round: fill cores 0 to 7, park W, start short dispatches, then complete the fillers one per cycle on lane 0
  // A round without the short dispatches is printed for comparison only
  task automatic open_close_round(input int round, input int need, input bit interleaved, input bit shorts);
    logic [15:0] tag;
    int base;
    int index;
    int order [$];
    tag = 16'h6000 + 16'(round << 8);
    $display("tb: open and close round %0d: W needs %0d segments, fillers complete %s, %s, cycle %0d", round, need,
             interleaved ? "across the cores" : "core by core", shorts ? "with short dispatches" : "alone",
             u_scoreboard.cycle);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(1, tag + 0, 32, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    wait_launches(base + 32, 300, "open and close fill");
    u_cores.hold = 0;
    u_cores.run_min = 2;
    u_cores.run_max = 12;
    send(0, tag + 1, 1, 1, 1, 0, 0, 0, need, 0, 1, 0);
    cycles(30);
    if (launch_of(base, tag + 1) >= 0) begin
      fail("W launched on full cores");
    end
    fit_reg_need = need;
    fit_cycle = -1;
    fit_watch = 1;

    // Short dispatches on queues 2 to 7
    for (int packet = 0; packet < (shorts ? 60 : 0); packet++) begin
      send(2 + packet % 6, tag + 16 + 16'(packet), 1 + packet % 2, 1, 1, 16'(packet), 0, 0, 1, 0, 1, 1);
    end
    cycles(24);

    // Complete the fillers, one per cycle as the lane's credits allow
    for (int rank = 0; rank < (interleaved ? 4 : 1); rank++) begin
      for (int core = 0; core < 8; core++) begin
        int seen;
        seen = 0;
        for (int position = base; position < base + 32; position++) begin
          if (u_scoreboard.launch_log[position][3:0] == 4'(core)) begin
            if (!interleaved || seen == rank) begin
              order.push_back(position);
            end
            seen++;
          end
        end
      end
    end
    if (order.size() != 32) begin
      fail($sformatf("open and close round %0d: %0d fillers ordered, expected 32", round, order.size()));
    end
    foreach (order[position]) begin
      u_cores.complete(u_scoreboard.launch_log[order[position]][3:0], u_scoreboard.launch_log[order[position]][9:4]);
    end
    wait_descriptor(base, tag + 1, 400, index);
    fit_watch = 0;
    if (index < 0) begin
      fail($sformatf("open and close round %0d: W not launched 400 cycles after the fillers' completions began", round));
      return;
    end
    if (fit_cycle < 0) begin
      fail($sformatf("open and close round %0d: W launched before the bench saw room for it", round));
      return;
    end
    if (shorts) begin
      record_free(int'(u_scoreboard.launch_cycle[index] - fit_cycle) - PICK_TO_PORT,
                  $sformatf("open and close round %0d: W fits from the completion at cycle %0d, launched at cycle %0d on core %0d",
                            round, fit_cycle, u_scoreboard.launch_cycle[index], u_scoreboard.launch_log[index][3:0]));
    end else begin
      $display("tb: open and close round %0d: W fits from the completion at cycle %0d, launched at cycle %0d on core %0d, free latency %0d, for comparison",
               round, fit_cycle, u_scoreboard.launch_cycle[index], u_scoreboard.launch_log[index][3:0],
               int'(u_scoreboard.launch_cycle[index] - fit_cycle) - PICK_TO_PORT);
    end
    wait_drained(3000, "open and close round");
    $display("tb: open and close round %0d: %0d launches, %0d completions so far", round, u_scoreboard.launch_count,
             u_scoreboard.completion_count);
  endtask

  // One process per test, so that each builds on its own
  bit started;
  bit done;
  int known;

  initial begin
    forever begin
      wait (started);
      if (test == "workload") begin
        test_workload();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "small_dispatches") begin
        test_small_dispatches();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "latency") begin
        test_latency();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "policy") begin
        run_cases("tests/cases/policy.hex");
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "registers") begin
        run_cases("tests/cases/registers.hex");
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "priority") begin
        test_priority();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "starvation") begin
        test_starvation();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "ready") begin
        test_ready();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "core_reset") begin
        test_core_reset();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "reg_reset") begin
        test_reg_reset();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "errors") begin
        test_errors();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "random") begin
        test_random();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "bound_merge") begin
        test_bound_merge();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "parked_wake") begin
        test_parked_wake();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "starving_pair") begin
        test_starving_pair();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "handshake_reset") begin
        test_handshake_reset();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "parked_free") begin
        test_parked_free();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "open_close") begin
        test_open_close();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "first_fit") begin
        test_first_fit();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      known = 0;
      known += test == "workload";
      known += test == "small_dispatches";
      known += test == "latency";
      known += test == "policy";
      known += test == "registers";
      known += test == "priority";
      known += test == "starvation";
      known += test == "ready";
      known += test == "core_reset";
      known += test == "reg_reset";
      known += test == "errors";
      known += test == "random";
      known += test == "bound_merge";
      known += test == "parked_wake";
      known += test == "starving_pair";
      known += test == "handshake_reset";
      known += test == "parked_free";
      known += test == "open_close";
      known += test == "first_fit";
      if (known == 0) begin
        fail($sformatf("unknown test %s", test));
        done = 1;
      end
      wait (!started);
    end
  end

  // Run the chosen tests
  // +test takes one test or several with commas between them. Each test of a list starts
  // after both domains have been reset, and ends with the common checks.
  logic [31:0] status_word;
  string test_list;
  string parts[$];

  task automatic split_tests(input string list);
    int start;
    parts.delete();
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        parts.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  task automatic end_checks();
    wait_drained(20000, "end of test");
    u_registers.read(STATUS, status_word);
    if (status_word[FLAG_ALLOC_MISS]) begin
      fail("STATUS has ALLOC_MISS set");
    end
    if (status_word !== {24'h0, u_scoreboard.flags}) begin
      fail($sformatf("STATUS is 0x%02x at the end, the traffic set 0x%02x", status_word, u_scoreboard.flags));
    end
    $display("tb: test %s: %0d cycles, %0d launches, %0d completions, %0d register accesses", test,
             u_scoreboard.cycle, u_scoreboard.launch_count, u_scoreboard.completion_count, u_registers.accesses);
  endtask

  initial begin
    finishing = 0;
    local_errors = 0;
    started = 0;
    done = 0;

    // Assert both resets after time zero, so that every flop sees the edge
    core_rst_n = 1;
    reg_rst_n = 1;
    #0.1;
    core_rst_n = 0;
    reg_rst_n = 0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    split_tests(test_list);
    test = parts[0];
    watchdog_cycles = 60000;
    $display("tb: tests %s, seed %0d, core_clk period %.3f ns", test_list, seed, period_ns);

    // Leave reset
    #20.0;
    reg_rst_n = 1;
    #3.0;
    core_rst_n = 1;
    cycles(10);

    // Run each test, resetting both domains before every one after the first
    foreach (parts[index]) begin
      if (index > 0) begin
        reset_both();
        test = parts[index];
        watchdog_cycles = u_scoreboard.cycle + 60000;
      end
      $display("tb: test %s", test);
      started = 1;
      wait (done);
      end_checks();
      started = 0;
      done = 0;
      #1.0;
    end
    cycles(4);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_list);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
