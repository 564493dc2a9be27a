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

  // One process per test, so that each builds on its own
  bit started;
  bit done;
  int known;

  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "small_dispatches") begin
      test_small_dispatches();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "latency") begin
      test_latency();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "policy") begin
      run_cases("tests/cases/policy.hex");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "registers") begin
      run_cases("tests/cases/registers.hex");
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "priority") begin
      test_priority();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "starvation") begin
      test_starvation();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "ready") begin
      test_ready();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "core_reset") begin
      test_core_reset();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "reg_reset") begin
      test_reg_reset();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "errors") begin
      test_errors();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "random") begin
      test_random();
      done = 1;
    end
  end

  initial begin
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
    if (known == 0) begin
      fail($sformatf("unknown test %s", test));
      done = 1;
    end
  end

  // Run the chosen test
  logic [31:0] status_word;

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
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    watchdog_cycles = 60000;
    $display("tb: test %s, seed %0d, core_clk period %.3f ns", test, seed, period_ns);

    // Leave reset
    #20.0;
    reg_rst_n = 1;
    #3.0;
    core_rst_n = 1;
    cycles(10);

    started = 1;
    wait (done);

    // Common end checks
    wait_drained(20000, "end of test");
    u_registers.read(STATUS, status_word);
    if (status_word[FLAG_ALLOC_MISS]) begin
      fail("STATUS has ALLOC_MISS set");
    end
    if (status_word !== {24'h0, u_scoreboard.flags}) begin
      fail($sformatf("STATUS is 0x%02x at the end, the traffic set 0x%02x", status_word, u_scoreboard.flags));
    end
    $display("tb: %0d cycles, %0d launches, %0d completions, %0d register accesses", u_scoreboard.cycle,
             u_scoreboard.launch_count, u_scoreboard.completion_count, u_registers.accesses);
    cycles(4);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
