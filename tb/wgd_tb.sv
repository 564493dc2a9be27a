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
  localparam int QUIET_CYCLES = 32;
  localparam int CASE_WORDS = 4096;

  real period_ns;
  realtime fall_time;
  string test;
  string cases;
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

  // Check that reg_ack falls at the first reg_clk edge of a reset
  task automatic check_ack_falls(input string what);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack not high as the %s falls", what));
    end
    @(posedge reg_clk);
    #0.5;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high at the first reg_clk edge of a %s", what));
    end else begin
      $display("tb: reg_ack low at the first reg_clk edge of the %s", what);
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

  // Wait until every packet, workgroup and credit is home, then out the quiet time
  // The fit bounds are exact after the quiet time.
  task automatic wait_drained(input int limit, input string what);
    wait_home(limit, what);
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
    int handle;
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = '0;
    end

    // Fail on a missing file, which would otherwise read as an empty case list
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s (+cases=%s)", path, cases));
      return;
    end
    $fclose(handle);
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
      u_cores.complete_slot(5, slot);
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
  // The scoreboard checks the slot's generation in every launch, so only the slot number is compared here.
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
    if (data[8:4] != 5'(slot) || data[83:77] != 7'(reg_base) || data[89:84] != 6'(shm_base)) begin
      fail($sformatf("descriptor 0x%04x on core %0d took slot %0d, register base %0d, shared-memory base %0d, %s",
                     descriptor, data[3:0], data[8:4], data[83:77], data[89:84],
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
      u_cores.complete_slot(core, 0);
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

    // Reset while the acknowledge is high: it must fall at the first reg_clk edge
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

    // Reset while the acknowledge is high: it must fall at the first reg_clk edge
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
    run_cases({cases, "/errors.hex"});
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
      check_idle_queues(what);
      fail($sformatf("%s: not drained after %0d cycles (packets to send %0d, cores running %0d)", what, limit,
                     u_packets.pending(), u_cores.in_flight));
    end
  endtask

  // A queue with no packet held must read neither parked nor starving
  task automatic check_idle_queues(input string what);
    logic [31:0] state;
    for (int queue = 0; queue < 8; queue++) begin
      if (u_scoreboard.ring[queue].size() == 0) begin
        u_registers.read(QUEUE_STATE + 8'(4 * queue), state);
        if (state[4:0] == 0 && (state[16] || state[17])) begin
          fail($sformatf("%s: QUEUE_STATE of queue %0d is 0x%08x, %s with no packet held", what, queue, state,
                         state[17] ? "starving" : "parked"));
        end
      end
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

  // Slot field of a logged launch
  function automatic logic [5:0] launch_field(input int index);
    return u_scoreboard.launch_log[index][9:4];
  endfunction

  // Wait for a descriptor's launch and check its core, record slot and register base
  task automatic expect_launch(input int first, input logic [15:0] descriptor, input int core, input int slot,
                               input int reg_base, output int index);
    wait_descriptor(first, descriptor, 300, index);
    if (index < 0) begin
      fail($sformatf("descriptor 0x%04x was not launched within 300 cycles", descriptor));
      return;
    end
    if (u_scoreboard.launch_log[index][3:0] != 4'(core)) begin
      fail($sformatf("descriptor 0x%04x launched on core %0d, expected core %0d", descriptor,
                     u_scoreboard.launch_log[index][3:0], core));
    end
    expect_placement(index, descriptor, slot, reg_base, 0);
  endtask

  // Check that a descriptor stays waiting
  task automatic expect_waiting(input int first, input logic [15:0] descriptor, input int count, input string what);
    cycles(count);
    if (launch_of(first, descriptor) >= 0) begin
      fail($sformatf("descriptor 0x%04x launched while %s", descriptor, what));
    end
  endtask

  // Check the strays of the completions just sent, their credits and STATUS
  task automatic expect_strays(input int strays_before, input int strays, input string what);
    cycles(20);
    if (!u_cores.credits_home()) begin
      fail($sformatf("%s: completion credits not home 20 cycles later (lane 0 %0d, lane 1 %0d)", what,
                     u_cores.credits[0], u_cores.credits[1]));
    end
    if (u_scoreboard.stray_count != strays_before + strays) begin
      fail($sformatf("%s: %0d strays, the test expects %0d", what, u_scoreboard.stray_count - strays_before, strays));
    end
    u_scoreboard.strays_allowed = 0;
    check_status(what);
  endtask

  // Send one completion, a stray or not, from a clean STATUS
  task automatic complete_expecting(input int core, input logic [5:0] field, input int strays, input string what);
    int strays_before;
    clear_status();
    strays_before = u_scoreboard.stray_count;
    u_scoreboard.strays_allowed = strays;
    $display("tb: core %0d slot field %0d: %s", core, field, what);
    u_cores.complete(core, field);
    expect_strays(strays_before, strays, what);
  endtask

  // Send a completion on each lane in one cycle
  task automatic pair_expecting(input int core0, input logic [5:0] field0, input int core1, input logic [5:0] field1,
                                input int strays, input string what);
    int strays_before;
    longint before0;
    longint before1;
    clear_status();
    strays_before = u_scoreboard.stray_count;
    u_scoreboard.strays_allowed = strays;
    before0 = u_scoreboard.last_completion_cycle[core0];
    before1 = u_scoreboard.last_completion_cycle[core1];
    $display("tb: core %0d slot field %0d and core %0d slot field %0d in one cycle: %s", core0, field0, core1, field1,
             what);
    u_cores.complete_pair(core0, field0, core1, field1);
    expect_strays(strays_before, strays, what);
    if (u_scoreboard.last_completion_cycle[core0] == before0 || u_scoreboard.last_completion_cycle[core1] == before1
        || u_scoreboard.last_completion_cycle[core0] != u_scoreboard.last_completion_cycle[core1]) begin
      fail($sformatf("%s: completions sampled at cycles %0d and %0d, not in one cycle", what,
                     u_scoreboard.last_completion_cycle[core0], u_scoreboard.last_completion_cycle[core1]));
    end
  endtask

  // A completion repeated after its slot's first reuse
  task automatic test_stale_completion();
    watchdog_cycles = u_scoreboard.cycle + 4000;
    stale_completion_case(0);
    stale_completion_case(13);
    check_no_miss("the stale completions");
  endtask

  task automatic stale_completion_case(input int core);
    int base;
    int index;
    logic [15:0] tag;
    logic [5:0] first_field;
    logic [5:0] second_field;
    tag = 16'h2100 + 16'(core << 4);
    $display("tb: stale completion on core %0d at cycle %0d", core, u_scoreboard.cycle);
    write_register(CORE_ENABLE, 32'(1 << core));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Take slot 0 with A, complete A, and take the slot again with B
    send(0, tag + 0, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    expect_launch(base, tag + 0, core, 0, 0, index);
    first_field = launch_field(index);
    complete_expecting(core, first_field, 0, "A completes");
    send(1, tag + 1, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    expect_launch(base, tag + 1, core, 0, 0, index);
    second_field = launch_field(index);

    // Repeat A's completion, which must leave B booked and its dispatch open
    complete_expecting(core, first_field, 1, "A's completion repeated after B took its slot");

    // Take slot 1 above B with C, and hold D, which fits only in B's segments
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 8, 0, 1, 0);
    expect_launch(base, tag + 2, core, 1, 16, index);
    send(3, tag + 3, 1, 1, 1, 0, 0, 0, 16, 0, 1, 0);
    expect_waiting(base, tag + 3, 60, "B holds the only free run of 16");
    cycles(QUIET_CYCLES);
    check_core_free(core, "with B booked after the stray");

    // Free B by its own completion, and D takes its slot and segments
    complete_expecting(core, second_field, 0, "B completes");
    expect_launch(base, tag + 3, core, 0, 0, index);
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "stale completion");
  endtask

  // Completions of generation 1 free their slots
  int generation_one_slots [3] = '{31, 0, 17};

  task automatic test_generation_one();
    watchdog_cycles = u_scoreboard.cycle + 4000;
    generation_one_case(6);
    generation_one_case(9);
  endtask

  task automatic generation_one_case(input int core);
    int base;
    int index;
    int latency;
    logic [15:0] tag;
    tag = 16'h2200 + 16'(core << 4);
    $display("tb: generation 1 completions on core %0d at cycle %0d", core, u_scoreboard.cycle);
    write_register(CORE_ENABLE, 32'(1 << core));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Fill every slot for the first time since the reset
    send(0, tag + 0, 32, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    wait_launches(base + 32, 400, "generation 1 fill");
    for (int position = 0; position < 32; position++) begin
      expect_placement(base + position, tag + 0, position, position, 0);
      if (launch_field(base + position) != 6'(32 + position)) begin
        fail($sformatf("first launch into core %0d slot %0d has slot field %0d", core, position,
                       launch_field(base + position)));
      end
    end

    // Free single slots under a waiting queue, each taken by the next waiting workgroup
    send(1, tag + 1, 3, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    expect_waiting(base, tag + 1, 40, "every slot is in flight");
    foreach (generation_one_slots[step]) begin
      int first;
      first = u_scoreboard.launch_count;
      complete_expecting(core, 6'(32 + generation_one_slots[step]), 0, "generation 1 completes");
      expect_launch(first, tag + 1, core, generation_one_slots[step], generation_one_slots[step], index);
      latency = int'(u_scoreboard.launch_cycle[index] - u_scoreboard.last_completion_cycle[core]) - PICK_TO_PORT;
      $display("tb: slot %0d freed at cycle %0d, taken again at cycle %0d with slot field %0d, free latency %0d",
               generation_one_slots[step], u_scoreboard.last_completion_cycle[core], u_scoreboard.launch_cycle[index],
               launch_field(index), latency);
      if (latency > FREE_LATENCY_BOUND) begin
        fail($sformatf("free latency %0d after a generation 1 completion, bound %0d", latency, FREE_LATENCY_BOUND));
      end
    end
    cycles(QUIET_CYCLES);
    check_core_free(core, "with three slots taken again");
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "generation 1");
    check_core_free(core, "idle");
  endtask

  // A completion repeated after two reuses of its slot
  task automatic test_two_reuses();
    int base;
    int index;
    logic [15:0] tag;
    logic [5:0] first_field;
    logic [5:0] third_field;
    watchdog_cycles = u_scoreboard.cycle + 3000;
    tag = 16'h2330;
    $display("tb: slot 0 of core 3 taken three times");
    write_register(CORE_ENABLE, 32'h0008);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Take slot 0 with W1, W2 and W3 in turn, each on the whole register map
    send(0, tag + 0, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 0, 3, 0, 0, index);
    first_field = launch_field(index);
    complete_expecting(3, first_field, 0, "W1 completes");
    send(1, tag + 1, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 1, 3, 0, 0, index);
    complete_expecting(3, launch_field(index), 0, "W2 completes");
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 2, 3, 0, 0, index);
    third_field = launch_field(index);
    if (third_field != first_field) begin
      fail($sformatf("W3 has slot field %0d after two reuses, W1 had %0d", third_field, first_field));
    end

    // Repeat W1's completion, which names W3's generation, so W3 is freed and its dispatch counted off
    send(3, tag + 3, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_waiting(base, tag + 3, 40, "W3 holds the whole map");
    complete_expecting(3, first_field, 0, "W1's completion repeated after two reuses");
    expect_launch(base, tag + 3, 3, 0, 0, index);
    if (u_scoreboard.ring[2].size() != 0) begin
      fail("W3's dispatch credit did not return after the repeated completion freed it");
    end

    // Send W3's own completion, now a stray because P holds the slot
    complete_expecting(3, third_field, 1, "W3's own completion after P took the slot");
    send(4, tag + 4, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    expect_waiting(base, tag + 4, 40, "P holds the whole map");
    cycles(QUIET_CYCLES);
    check_core_free(3, "with P booked");
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "two reuses");
    check_no_miss("the two reuses");
  endtask

  // Completions on both lanes in one cycle, genuine and stale, on slot 0 of cores 2 and 10
  task automatic test_both_lanes();
    int base;
    int index;
    logic [15:0] tag;
    logic [5:0] field_a;
    logic [5:0] field_b;
    logic [5:0] field_c;
    logic [5:0] field_d;
    logic [5:0] field_e;
    logic [5:0] field_f;
    watchdog_cycles = u_scoreboard.cycle + 4000;
    tag = 16'h2400;
    write_register(CORE_ENABLE, 32'h0404);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Take both cores with A and B of one dispatch, and free both in one cycle
    send(0, tag + 0, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 0, 2, 0, 0, index);
    field_a = launch_field(index);
    expect_launch(index + 1, tag + 0, 10, 0, 0, index);
    field_b = launch_field(index);
    pair_expecting(2, field_a, 10, field_b, 0, "A and B of one dispatch complete");
    if (u_scoreboard.ring[0].size() != 0) begin
      fail("credit of the dispatch of A and B not returned");
    end

    // Take both again with C and D, then complete C with B's completion repeated
    send(1, tag + 1, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 1, 2, 0, 0, index);
    field_c = launch_field(index);
    expect_launch(index + 1, tag + 1, 10, 0, 0, index);
    field_d = launch_field(index);
    pair_expecting(2, field_c, 10, field_b, 1, "C completes, B's completion repeated over D");

    // Take core 2 with E, and hold F until D completes
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 2, 2, 0, 0, index);
    field_e = launch_field(index);
    send(3, tag + 3, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_waiting(base, tag + 3, 40, "D and E hold both cores");
    if (u_scoreboard.ring[1].size() != 1) begin
      fail("credit of the dispatch of C and D returned while D runs");
    end
    pair_expecting(2, field_c, 10, field_d, 1, "C's completion repeated over E, D completes");
    expect_launch(base, tag + 3, 10, 0, 0, index);
    field_f = launch_field(index);
    cycles(10);
    if (u_scoreboard.ring[1].size() != 0) begin
      fail("credit of the dispatch of C and D not returned");
    end

    // Repeat both stale completions in one cycle, then free E and F in one cycle
    pair_expecting(2, field_c, 10, field_d, 2, "C's and D's completions repeated over E and F");
    send(4, tag + 4, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_waiting(base, tag + 4, 40, "E and F hold both cores");
    cycles(QUIET_CYCLES);
    check_core_free(2, "with E booked");
    check_core_free(10, "with F booked");
    pair_expecting(2, field_e, 10, field_f, 0, "E and F complete");
    expect_launch(base, tag + 4, 2, 0, 0, index);
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "both lanes");
    check_no_miss("the completions on both lanes");
  endtask

  // Completions at each reset's end, and a completion repeated before its slot is reused
  task automatic test_generation_reset();
    int base;
    int index;
    int strays_before;
    longint rise_cycle;
    logic [15:0] tag;
    logic [5:0] field;
    logic [5:0] stale_field;
    logic [5:0] genuine_field;
    watchdog_cycles = u_scoreboard.cycle + 4000;
    tag = 16'h2500;
    write_register(CORE_ENABLE, 32'h0101);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;

    // Leave generation 1 in slot 0 of cores 0 and 8 with workgroups in flight
    send(0, tag + 0, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    wait_launches(base + 2, 300, "workgroups before the core reset");

    // Complete on both lanes at the first edge that takes a completion after the core reset
    $display("tb: completions at the end of a core reset at cycle %0d", u_scoreboard.cycle);
    core_reset(14.0);
    cycles(1);
    rise_cycle = u_scoreboard.cycle - 1;
    cycles(4);
    strays_before = u_scoreboard.stray_count;
    u_scoreboard.strays_allowed = 2;
    u_cores.complete_pair(0, 32, 8, 0);
    expect_strays(strays_before, 2, "completions of either generation after the core reset");
    if (u_scoreboard.last_completion_cycle[0] - rise_cycle != 7 || u_scoreboard.last_completion_cycle[8] - rise_cycle != 7) begin
      fail($sformatf("completions sampled at edges %0d and %0d after the core reset, expected 7",
                     u_scoreboard.last_completion_cycle[0] - rise_cycle, u_scoreboard.last_completion_cycle[8] - rise_cycle));
    end

    // Launch into the same slots, which start again from generation 0
    write_register(CORE_ENABLE, 32'h0101);
    base = u_scoreboard.launch_count;
    send(1, tag + 1, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 1, 0, 0, 0, index);
    field = launch_field(index);
    expect_launch(index + 1, tag + 1, 8, 0, 0, index);
    if (field != 6'd32 || launch_field(index) != 6'd32) begin
      fail($sformatf("first launches after the core reset have slot fields %0d and %0d", field, launch_field(index)));
    end
    pair_expecting(0, 32, 8, 32, 0, "first workgroups after the core reset complete");

    // Reuse slot 0 of core 0 and leave B on core 8, with W waiting for a whole core
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 2, 0, 0, 0, index);
    stale_field = launch_field(index);
    complete_expecting(0, stale_field, 0, "first occupant of core 0 completes");
    send(3, tag + 3, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 3, 0, 0, 0, index);
    expect_launch(index + 1, tag + 3, 8, 0, 0, index);
    genuine_field = launch_field(index);
    send(4, tag + 4, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_waiting(base, tag + 4, 40, "both cores are full");

    // Complete on both lanes at the first core_clk edge after a register port reset
    $display("tb: completions at the end of a register port reset at cycle %0d", u_scoreboard.cycle);
    clear_status();
    strays_before = u_scoreboard.stray_count;
    u_scoreboard.strays_allowed = 1;
    @(posedge core_clk);
    #0.3;
    reg_rst_n = 0;
    cycles(11);
    u_cores.complete_pair(0, stale_field, 8, genuine_field);
    @(posedge core_clk);
    #0.3;
    reg_rst_n = 1;

    // Number the next edge, as the scoreboard counts cycles at the falling edges
    rise_cycle = u_scoreboard.cycle + 1;
    expect_strays(strays_before, 1, "stale and genuine completions after the register port reset");
    if (u_scoreboard.last_completion_cycle[0] != rise_cycle || u_scoreboard.last_completion_cycle[8] != rise_cycle) begin
      fail($sformatf("completions sampled at cycles %0d and %0d, expected the first edge after the register port reset at cycle %0d",
                     u_scoreboard.last_completion_cycle[0], u_scoreboard.last_completion_cycle[8], rise_cycle));
    end

    // W takes core 8 with the next generation, which the register port reset left alone
    expect_launch(base, tag + 4, 8, 0, 0, index);
    if (launch_field(index) != (genuine_field ^ 6'd32)) begin
      fail($sformatf("slot field %0d after the register port reset, expected %0d", launch_field(index),
                     genuine_field ^ 6'd32));
    end
    cycles(QUIET_CYCLES);
    check_core_free(0, "booked after the stale completion");
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "register port reset");

    // Repeat a completion while its slot is still free, in either generation
    $display("tb: completions repeated before the slot is reused");
    write_register(CORE_ENABLE, 32'h0001);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(5, tag + 5, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 5, 0, 0, 0, index);
    field = launch_field(index);
    complete_expecting(0, field, 0, "completes");
    complete_expecting(0, field, 1, "repeated while the slot is free");
    complete_expecting(0, field ^ 6'd32, 1, "other generation while the slot is free");
    send(6, tag + 6, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 6, 0, 0, 0, index);
    if (launch_field(index) != (field ^ 6'd32)) begin
      fail($sformatf("slot field %0d after two strays, expected %0d", launch_field(index), field ^ 6'd32));
    end
    u_cores.hold = 0;
    u_cores.release_all();
    wait_drained(1000, "repeated before reuse");
    check_no_miss("the completions at each reset");
  endtask

  // A completion and a reuse of one slot in neighbouring cycles
  task automatic test_neighbour_reuse();
    int earliest;
    int latest;
    int nearest;
    int positions;
    watchdog_cycles = u_scoreboard.cycle + 20000;
    earliest = 1000;
    latest = -1000;
    for (int delay = 1; delay <= 14; delay++) begin
      repeat_around_reuse(4, delay, earliest, latest);
      repeat_around_reuse(12, delay, earliest, latest);
    end
    $display("tb: repeated completions sampled from %0d to %0d cycles from the reuse's launch", earliest, latest);
    if (earliest > -8 || latest < 2) begin
      fail($sformatf("repeated completions cover %0d to %0d cycles around the reuse's launch, not -8 to 2",
                     earliest, latest));
    end
    nearest = 1000;
    positions = 0;
    for (int delay = 5; delay <= 16; delay++) begin
      free_into_stream(delay, nearest, positions);
    end
    $display("tb: slot 0 launched again %0d cycles after its completion at the nearest, %0d times within the stream",
             nearest, positions);
    if (positions < 4) begin
      fail($sformatf("slot 0 freed within the stream %0d times, expected 4 or more", positions));
    end
    check_no_miss("the reuses in neighbouring cycles");
  endtask

  // Repeat A's completion some cycles after its first, while B waits to reuse the slot
  task automatic repeat_around_reuse(input int core, input int delay, inout int earliest, inout int latest);
    int base;
    int index;
    int strays_before;
    int offset;
    logic [15:0] tag;
    logic [5:0] field;
    tag = 16'h2600 + 16'(core << 4);
    write_register(CORE_ENABLE, 32'(1 << core));
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(0, tag + 0, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_launch(base, tag + 0, core, 0, 0, index);
    field = launch_field(index);
    send(1, tag + 1, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
    expect_waiting(base, tag + 1, 30, "A holds the whole map");

    // Send A's completion, and again after the delay
    clear_status();
    strays_before = u_scoreboard.stray_count;
    u_scoreboard.strays_allowed = 1;
    u_cores.complete(core, field);
    cycles(delay);
    u_cores.complete(core, field);
    expect_launch(base, tag + 1, core, 0, 0, index);
    expect_strays(strays_before, 1, $sformatf("A's completion repeated %0d cycles later", delay));
    offset = int'(u_scoreboard.last_stray_cycle - u_scoreboard.launch_cycle[index]);
    $display("tb: core %0d: A completed at cycle %0d and again at cycle %0d, B launched into its slot at cycle %0d",
             core, u_scoreboard.last_free_cycle[core], u_scoreboard.last_stray_cycle, u_scoreboard.launch_cycle[index]);
    earliest = offset < earliest ? offset : earliest;
    latest = offset > latest ? offset : latest;

    // Check that B stays booked
    send(2, tag + 2, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    expect_waiting(base, tag + 2, 30, "B holds the whole map");
    u_cores.hold = 0;
    u_cores.release_all();
    wait_home(1000, "repeat around a reuse");
  endtask

  // Free slot 0 while a stream of picks takes the slots above it
  task automatic free_into_stream(input int delay, inout int nearest, inout int positions);
    int base;
    int index;
    int taker;
    int distance;
    longint freed;
    logic [15:0] tag;
    logic [5:0] field;
    tag = 16'h2750;
    write_register(CORE_ENABLE, 32'h0020);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(0, tag + 0, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    expect_launch(base, tag + 0, 5, 0, 0, index);
    field = launch_field(index);

    // Send a stream of 12 and complete A some cycles later
    send(1, tag + 1, 12, 1, 1, 0, 0, 0, 1, 0, 1, 0);
    cycles(delay);
    u_cores.complete(5, field);
    wait_launches(base + 13, 300, "stream");
    cycles(4);
    freed = u_scoreboard.last_free_cycle[5];

    // Find the stream pick that took slot 0 with the other generation
    taker = -1;
    for (int position = base + 1; position < base + 13; position++) begin
      if (u_scoreboard.launch_log[position][8:4] == 5'd0) begin
        taker = position;
      end
    end
    if (taker >= 0) begin
      distance = int'(u_scoreboard.launch_cycle[taker] - freed);
      $display("tb: A completed at cycle %0d, stream workgroup %0d launched into slot 0 with slot field %0d %0d cycles later",
               freed, taker - base - 1, launch_field(taker), distance);
      if (launch_field(taker) != (field ^ 6'd32)) begin
        fail($sformatf("stream pick took slot 0 with slot field %0d, expected %0d", launch_field(taker),
                       field ^ 6'd32));
      end
      if (taker < base + 12) begin
        positions++;
      end
      nearest = distance < nearest ? distance : nearest;
    end else begin
      $display("tb: A completed at cycle %0d, after the stream's picks", freed);
    end

    // Repeat A's completion, a stray whether or not the slot was taken
    complete_expecting(5, field, 1, "A's completion repeated after the stream");
    cycles(QUIET_CYCLES);
    check_core_free(5, "after the stream and the repeated completion");
    u_cores.hold = 0;
    u_cores.release_all();
    wait_home(1000, "stream");
  endtask

  // Round-robin picks that come apart in time
  // Each pick must go to the core after the last one picked, however many cycles passed without a pick.
  int round_robin_gaps [8] = '{0, 1, 4, 7, 16, 23, 37, 60};

  task automatic test_round_robin_gaps();
    int base;
    int previous;
    int core;
    logic [15:0] tag;
    watchdog_cycles = u_scoreboard.cycle + 6000;
    tag = 16'h7000;
    write_register(CONTROL, 32'h401);
    u_cores.hold = 1;
    base = u_scoreboard.launch_count;
    send(0, tag, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0);
    wait_launches(base + 1, 200, "first round-robin pick");
    previous = u_scoreboard.launch_log[base][3:0];
    $display("tb: round-robin: first pick on core %0d at cycle %0d", previous, u_scoreboard.launch_cycle[base]);

    // Send one workgroup after each gap
    foreach (round_robin_gaps[index]) begin
      cycles(round_robin_gaps[index]);
      send(index % 2, tag + 16'(index + 1), 1, 1, 1, 0, 0, 0, 1 + index % 3, index % 4, 1, 0);
      wait_launches(base + index + 2, 200, "round-robin pick");
      core = u_scoreboard.launch_log[base + index + 1][3:0];
      $display("tb: round-robin: workgroup sent %0d cycles after the last launch went to core %0d at cycle %0d",
               round_robin_gaps[index], core, u_scoreboard.launch_cycle[base + index + 1]);
      if (core != (previous + 1) % 16) begin
        fail($sformatf("round-robin pick after a gap of %0d cycles went to core %0d, expected core %0d",
                       round_robin_gaps[index], core, (previous + 1) % 16));
      end
      previous = core;
    end
    u_cores.release_all();
    wait_home(600, "round-robin gaps");
    u_cores.hold = 0;
    write_register(CONTROL, 32'h400);
  endtask

  // Starving flag of queues that launched and never parked, at small retry limits
  task automatic test_starving_after_launch();
    int base;
    logic [31:0] state;
    logic [15:0] tag;
    watchdog_cycles = u_scoreboard.cycle + 6000;
    for (int limit = 1; limit <= 3; limit++) begin
      tag = 16'h8000 + 16'(limit << 4);
      $display("tb: starving after launch: RETRY_LIMIT %0d at cycle %0d", limit, u_scoreboard.cycle);
      write_register(CONTROL, 32'(limit << 8));
      u_cores.hold = 1;
      base = u_scoreboard.launch_count;

      // Launch on queue 0, then read its state
      send(0, tag + 0, 2, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      wait_launches(base + 2, 200, "queue 0 launches");
      cycles(8);
      u_registers.read(QUEUE_STATE, state);
      if (state[17:16] != 2'b00) begin
        fail($sformatf("QUEUE_STATE of queue 0 is 0x%08x after two launches and no park at RETRY_LIMIT %0d, starving %b parked %b",
                       state, limit, state[17], state[16]));
      end

      // Check that queue 1 at equal priority goes on
      send(1, tag + 1, 2, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      wait_launches(base + 4, 200, "queue 1 beside a queue that never parked");
      u_registers.read(QUEUE_STATE + 8'h4, state);
      if (state[17:16] != 2'b00) begin
        fail($sformatf("QUEUE_STATE of queue 1 is 0x%08x after two launches and no park at RETRY_LIMIT %0d", state,
                       limit));
      end
      u_cores.release_all();
      wait_home(600, "starving after launch");
    end
    u_cores.hold = 0;
    write_register(CONTROL, 32'h400);
  endtask

  // Retry counts of queues that never park, at small retry limits
  // Keep every queue at priority 0, where a starving queue would hold all the others.
  task automatic test_idle_starving();
    int base;
    longint span;
    logic [31:0] state;
    watchdog_cycles = u_scoreboard.cycle + 6000;
    write_register(PRIORITY, 32'h0);
    for (int limit = 1; limit <= 2; limit++) begin
      $display("tb: idle starving: RETRY_LIMIT %0d at cycle %0d", limit, u_scoreboard.cycle);
      write_register(CONTROL, 32'(limit << 8));

      // Read every queue's state before any traffic
      for (int queue = 0; queue < 8; queue++) begin
        u_registers.read(QUEUE_STATE + 8'(4 * queue), state);
        if (state[17:16] != 2'b00) begin
          fail($sformatf("QUEUE_STATE of idle queue %0d is 0x%08x at RETRY_LIMIT %0d, starving %b parked %b", queue,
                         state, limit, state[17], state[16]));
        end
      end

      // Send a burst on queue 3 that must launch one workgroup per cycle
      u_cores.hold = 1;
      base = u_scoreboard.launch_count;
      for (int index = 0; index < 16; index++) begin
        send(3, 16'(16'h9000 + 16'(limit << 8) + index), 2, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      end
      wait_launches(base + 32, 1000, "burst beside idle queues");
      span = u_scoreboard.launch_cycle[base + 31] - u_scoreboard.launch_cycle[base];
      $display("tb: idle starving: 32 launches in cycles %0d to %0d", u_scoreboard.launch_cycle[base],
               u_scoreboard.launch_cycle[base + 31]);
      if (span != 31) begin
        fail($sformatf("32 launches of queue 3 took %0d cycles at RETRY_LIMIT %0d with every other queue idle",
                       span + 1, limit));
      end

      // Read every queue's state again once the burst has launched
      for (int queue = 0; queue < 8; queue++) begin
        u_registers.read(QUEUE_STATE + 8'(4 * queue), state);
        if (state[17:16] != 2'b00) begin
          fail($sformatf("QUEUE_STATE of queue %0d is 0x%08x after the burst at RETRY_LIMIT %0d, starving %b parked %b",
                         queue, state, limit, state[17], state[16]));
        end
      end
      u_cores.release_all();
      u_cores.hold = 0;
      wait_home(1000, "idle starving");
    end
    write_register(CONTROL, 32'h400);
  endtask

  // Register fit bound of a free run that ends at the top of the map
  // A pick placed in a lower run lowers the bound for a while. After the quiet time the bound must hold the top
  // run again, and a workgroup that needs all of it must launch there.
  int top_run_lengths [3] = '{3, 4, 5};

  task automatic test_top_run();
    int base;
    int index;
    logic [15:0] tag;
    watchdog_cycles = u_scoreboard.cycle + 20000;
    u_cores.hold = 1;
    for (int core = 0; core < 16; core++) begin
      write_register(CORE_ENABLE, 32'(1 << core));
      foreach (top_run_lengths[length_index]) begin
        int length;
        length = top_run_lengths[length_index];
        tag = 16'hC000 + 16'(core << 8) + 16'(length << 4);
        $display("tb: top run of %0d register segments on core %0d at cycle %0d", length, core, u_scoreboard.cycle);
        base = u_scoreboard.launch_count;

        // Fill the map with runs of 3, the middle and the top run
        send(0, tag + 0, 1, 1, 1, 0, 0, 0, 3, 0, 1, 0);
        send(0, tag + 1, 1, 1, 1, 0, 0, 0, 29 - length, 0, 1, 0);
        send(0, tag + 2, 1, 1, 1, 0, 0, 0, length, 0, 1, 0);
        wait_launches(base + 3, 200, "top run fill");

        // Free 0-2 and the top run, then take 0-2 again
        complete_launch(base, tag + 0, 0);
        complete_launch(base, tag + 2, 0);
        cycles(QUIET_CYCLES + 8);
        check_core_free(core, $sformatf("with runs of 3 and %0d free", length));
        send(0, tag + 3, 1, 1, 1, 0, 0, 0, 3, 0, 1, 0);
        wait_launches(base + 4, 200, "pick below the top run");
        cycles(QUIET_CYCLES + 8);
        check_core_free(core, $sformatf("with the top run of %0d free", length));

        // Send a workgroup that needs the whole top run
        send(0, tag + 4, 1, 1, 1, 0, 0, 0, length, 0, 1, 0);
        wait_descriptor(base, tag + 4, 200, index);
        if (index < 0) begin
          fail($sformatf("core %0d: a workgroup of %0d register segments did not launch into the free top run", core,
                         length));
        end else if (u_scoreboard.launch_log[index][83:77] != 7'(32 - length)) begin
          fail($sformatf("core %0d: a workgroup of %0d register segments took base %0d, expected %0d", core, length,
                         u_scoreboard.launch_log[index][83:77], 32 - length));
        end
        u_cores.release_all();
        wait_home(600, "top run");
      end
    end
    u_cores.hold = 0;
    write_register(CORE_ENABLE, 32'hFFFF);
    check_no_miss("the top runs");
  endtask

  // Dispatches of a few single-wave workgroups on all 8 queues, sent as fast as the credits allow
  int feed_queue;
  int feed_descriptor;
  int feed_ring_limit = 16;
  int feed_skip = -1;
  bit feed_barriers = 0;

  // Queue the next packet once the command processor has nothing left to send, for the next queue with a credit
  // A queue that holds feed_ring_limit packets, and the queue feed_skip, are passed over.
  task automatic feed_packet(input int min_size, input int max_size);
    if (u_packets.tail != u_packets.head) begin
      return;
    end
    for (int step = 1; step <= 8; step++) begin
      int queue;
      queue = (feed_queue + step) % 8;
      if (queue != feed_skip && u_packets.credits[queue] > 16 - feed_ring_limit) begin
        send(queue, 16'(16'hB000 + feed_descriptor), $urandom_range(max_size, min_size), 1, 1, 16'($urandom),
             16'($urandom), 0, 1, 0, 1, feed_barriers ? $urandom_range(1) : 0);
        feed_queue = queue;
        feed_descriptor = (feed_descriptor + 1) % 4096;
        return;
      end
    end
  endtask

  task automatic feed_cycles(input int count, input int min_size, input int max_size);
    repeat (count) begin
      feed_packet(min_size, max_size);
      cycles(1);
    end
  endtask

  function automatic int packets_waiting();
    int count;
    count = 0;
    for (int queue = 0; queue < 8; queue++) begin
      count += u_scoreboard.ring[queue].size();
    end
    return count;
  endfunction

  // Hold launch_ready low while packets gather in the rings, then let it rise at the next edge
  // Every core keeps the reset totals, and each workgroup completes 20 to 60 cycles after its launch.
  task automatic gather_packets(input int hold, input int min_size, input int max_size, output int waiting);
    u_cores.hold = 0;
    u_cores.run_min = 20;
    u_cores.run_max = 60;
    u_cores.ready_percent = 100;
    u_cores.ready_forced_low = 1;
    u_packets.idle_percent = 0;
    feed_queue = 7;
    feed_cycles(hold, min_size, max_size);
    waiting = packets_waiting();
    u_cores.ready_forced_low = 0;
  endtask

  task automatic restore_traffic();
    u_cores.run_min = 4;
    u_cores.run_max = 16;
    feed_ring_limit = 16;
    feed_skip = -1;
    feed_barriers = 0;
  endtask

  // Packet port with packets waiting in the rings
  // The packet model fails any beat with a credit that pkt_ready holds back for two cycles in a row.
  task automatic test_port_open();
    int waiting;
    int hold;
    int min_size;
    int max_size;
    int first;
    string sizes;
    for (int round = 0; round < 3; round++) begin
      min_size = round == 2 ? 3 : 2;
      max_size = round == 1 ? 2 : 3;
      sizes = min_size == max_size ? $sformatf("%0d", min_size) : "2 or 3";
      hold = $urandom_range(400, 200);
      first = u_scoreboard.launch_count;
      u_packets.longest_hold = 0;
      gather_packets(hold, min_size, max_size, waiting);
      $display("tb: port round %0d: dispatches of %s workgroups, launch_ready low for %0d cycles, %0d packets waiting",
               round, sizes, hold, waiting);
      feed_cycles(1000, min_size, max_size);
      wait_drained(4000, "port round");
      $display("tb: port round %0d: %0d launches, longest wait of a beat with a credit %0d cycles", round,
               u_scoreboard.launch_count - first, u_packets.longest_hold);
    end
    restore_traffic();
  endtask

  // Launch rate of small dispatches with packets waiting in the rings
  // A packet that waits behind older ones of its queue is read from the packet buffer, whose one port also
  // takes its two beat writes, so while beats arrive the buffer passes one packet every four cycles. That
  // bounds dispatches of 2 and 3 workgroups to 0.5 and 0.75 launches per cycle, and their limits allow one
  // read less, lost at the window's edges. Dispatches of 4 must launch in every cycle of the window, with
  // full rings and with rings that the command processor keeps at 15 packets. Packets enter only as fast as
  // they are read, so the rings settle below full once launch_ready rises. Every ring must still hold
  // RING_LEAST packets throughout the window, so that every dispatch is loaded by a buffer read.
  localparam int GATHER_CYCLES = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam int RATE_WINDOW = 1500;
  localparam int BACKLOG_INPUTS = 3;
  localparam int SHALLOW_INPUTS = 2;
  localparam int SHALLOW_RING = 15;
  localparam int RING_LEAST = 8;
  localparam real BACKLOG_RATE_2 = 0.498;
  localparam real BACKLOG_RATE_3 = 0.748;

  // Count the packets that the command processor has sent and holds no credit back for
  function automatic int packets_held();
    int count;
    count = 0;
    for (int queue = 0; queue < 8; queue++) begin
      count += 16 - u_packets.credits[queue];
    end
    return count;
  endfunction

  // Gather, let the rate settle, then count the launches and the packets held over the window
  task automatic backlog_input(input int size, input int ring_limit, input int input_seed, output int launches,
                               output int held_least, output int held_most, output int ring_least);
    int waiting;
    int first;
    int held;
    void'($urandom(input_seed));
    feed_ring_limit = ring_limit;
    feed_barriers = 1;
    gather_packets(GATHER_CYCLES, size, size, waiting);
    feed_cycles(1, size, size);
    if (launch_ready !== 1'b1) begin
      fail("launch_ready still low after the gathering");
    end
    feed_cycles(SETTLE_CYCLES - 1, size, size);

    // Count over the window
    first = u_scoreboard.launch_count;
    held_least = 128;
    held_most = 0;
    ring_least = 16;
    repeat (RATE_WINDOW) begin
      feed_cycles(1, size, size);
      held = packets_held();
      held_least = held < held_least ? held : held_least;
      held_most = held > held_most ? held : held_most;
      for (int queue = 0; queue < 8; queue++) begin
        ring_least = 16 - u_packets.credits[queue] < ring_least ? 16 - u_packets.credits[queue] : ring_least;
      end
    end
    launches = u_scoreboard.launch_count - first;
    $display("tb: dispatches of %0d workgroups, rings of at most %0d, seed %0d: %0d packets gathered, %0d launches in %0d cycles, %0d to %0d packets held, at least %0d in each ring",
             size, ring_limit, input_seed, waiting, launches, RATE_WINDOW, held_least, held_most, ring_least);
    restore_traffic();
    wait_drained(4000, "backlog rate");
  endtask

  // Check every input once all are measured, so that a failing run still prints every figure
  task automatic test_backlog_rate();
    int launches;
    int held_least;
    int held_most;
    int ring_least;
    int worst;
    real rate;
    string misses [$];
    for (int kind = 0; kind < 4; kind++) begin
      int size;
      int ring_limit;
      int inputs;
      string name;
      size = kind < 3 ? kind + 2 : 4;
      ring_limit = kind < 3 ? 16 : SHALLOW_RING;
      inputs = kind < 3 ? BACKLOG_INPUTS : SHALLOW_INPUTS;
      name = kind < 3 ? $sformatf("%0d", size) : "4_shallow";
      worst = RATE_WINDOW;
      for (int index = 0; index < inputs; index++) begin
        // Seed each input from +seed, which the test's own process does not take
        backlog_input(size, ring_limit, 16 * seed + 4 * kind + index, launches, held_least, held_most, ring_least);
        worst = launches < worst ? launches : worst;
        if (ring_least < RING_LEAST) begin
          misses.push_back($sformatf("backlog_launch_rate_%s, input %0d: a ring fell to %0d packets in the window",
                                     name, index, ring_least));
        end
      end
      rate = real'(worst) / real'(RATE_WINDOW);
      $display("FIGURE backlog_launch_rate_%s %.3f", name, rate);

      // Compare at the figure's three decimals, and require a launch in every cycle for 4
      if (size == 4 ? worst != RATE_WINDOW : rate + 0.0005 < (size == 2 ? BACKLOG_RATE_2 : BACKLOG_RATE_3)) begin
        misses.push_back($sformatf("backlog_launch_rate_%s is %.3f (%0d launches in %0d cycles), below %.3f", name,
                                   rate, worst, RATE_WINDOW,
                                   size == 4 ? 1.0 : size == 2 ? BACKLOG_RATE_2 : BACKLOG_RATE_3));
      end
    end
    foreach (misses[index]) begin
      fail(misses[index]);
    end
  endtask

  // Wait until the scoreboard has taken the packet of a descriptor, feeding the other queues if largest is not 0
  task automatic wait_packet_taken(input logic [15:0] descriptor, input int smallest, input int largest,
                                   output int serial);
    while (u_scoreboard.serial_next == 0
           || u_scoreboard.dispatches[(u_scoreboard.serial_next - 1) % 8192].descriptor != descriptor) begin
      if (largest != 0) begin
        feed_packet(smallest, largest);
      end
      cycles(1);
    end
    serial = (u_scoreboard.serial_next - 1) % 8192;
  endtask

  // Wait up to 200 cycles for a dispatch's first launch and take its latency as the scoreboard counts it, or -1
  task automatic wait_first_launch(input int serial, input int smallest, input int largest, output int latency);
    int waited;
    waited = 0;
    while (u_scoreboard.dispatches[serial].first_launch < 0 && waited < 200) begin
      if (largest != 0) begin
        feed_packet(smallest, largest);
      end
      cycles(1);
      waited++;
    end
    latency = u_scoreboard.dispatches[serial].first_launch < 0 ? -1
              : int'(u_scoreboard.dispatches[serial].first_launch - u_scoreboard.dispatches[serial].arrival);
  endtask

  // Packet latency at an empty queue while the walker checks its dispatches again after a CORE_ENABLE write
  // Queue 5 has the top priority and the others walk long dispatches with more packets behind them, so
  // that every queue has a dispatch to check. Queue 5's packet is sent 0 to 23 cycles after reg_req rises,
  // each offset in two rounds.
  localparam int CONFIG_QUEUE = 5;
  localparam int CONFIG_ROUNDS = 48;
  localparam int CONFIG_OFFSETS = 24;
  localparam int CONFIG_HELD = 3;

  task automatic test_config_latency();
    logic [31:0] priorities;
    int level;
    int offset;
    int size;
    int serial;
    int latency;
    int worst;
    int over;
    int waited;
    int other;
    logic [15:0] descriptor;

    // Seed the test's own choices from +seed, which its process does not take
    void'($urandom(16 * seed + 15));
    priorities = 32'(7 << (3 * CONFIG_QUEUE));
    level = 0;
    for (int queue = 0; queue < 8; queue++) begin
      if (queue != CONFIG_QUEUE) begin
        priorities |= 32'(level << (3 * queue));
        level++;
      end
    end
    write_register(PRIORITY, priorities);
    u_cores.run_min = 5;
    u_cores.run_max = 40;
    u_cores.ready_percent = 100;
    u_packets.idle_percent = 0;
    worst = 0;
    over = 0;
    other = 0;
    for (int round = 0; round < CONFIG_ROUNDS; round++) begin
      offset = round % CONFIG_OFFSETS;
      size = $urandom_range(8, 1);
      descriptor = 16'(16'h0C00 + round);

      // Keep a long dispatch and packets behind it in every other queue
      for (int queue = 0; queue < 8; queue++) begin
        for (int held = 16 - u_packets.credits[queue]; queue != CONFIG_QUEUE && held < CONFIG_HELD; held++) begin
          send(queue, 16'(16'h0D00 + other % 256), $urandom_range(360, 120), 1, 1, 16'($urandom), 0, 0, 1, 0, 1,
               $urandom_range(1));
          other++;
        end
      end
      waited = 0;
      while ((u_packets.pending() != 0 || u_scoreboard.ring[CONFIG_QUEUE].size() != 0) && waited < 1000) begin
        cycles(1);
        waited++;
      end
      if (waited == 1000) begin
        fail($sformatf("round %0d: queue %0d not empty or packets not sent after 1000 cycles", round, CONFIG_QUEUE));
        break;
      end

      // Write CORE_ENABLE unchanged and send the packet some cycles after the request rises
      @(posedge reg_clk);
      #0.1;
      fork
        write_register(CORE_ENABLE, 32'hFFFF);
        begin
          @(posedge reg_req);
          cycles(offset);
          u_scoreboard.measure_packets = 1;
          send(CONFIG_QUEUE, descriptor, size, 1, 1, 16'($urandom), 16'($urandom), 0, 1, 0, 1, 0);
          wait_packet_taken(descriptor, 0, 0, serial);
          u_scoreboard.measure_packets = 0;
        end
      join

      // Wait for the first launch
      wait_first_launch(serial, 0, 0, latency);
      if (latency < 0) begin
        fail($sformatf("round %0d: queue %0d's packet not launched within 200 cycles", round, CONFIG_QUEUE));
        break;
      end
      $display("tb: round %0d: packet of %0d workgroups %0d cycles after reg_req rose, last beat at cycle %0d, latency %0d",
               round, size, offset, u_scoreboard.dispatches[serial].arrival, latency);
      worst = latency > worst ? latency : worst;
      over += latency > PACKET_LATENCY_BOUND;
    end

    $display("FIGURE config_latency_cycles %0d", worst);
    $display("FIGURE packet_latency_cycles %0d", u_scoreboard.worst_packet_latency);
    if (over != 0) begin
      fail($sformatf("packet latency over %0d in %0d of %0d rounds beside a CORE_ENABLE write, worst %0d",
                     PACKET_LATENCY_BOUND, over, CONFIG_ROUNDS, worst));
    end
    write_register(PRIORITY, 32'h0);
    restore_traffic();
  endtask

  // Packet latency at an empty queue while buffer reads of the other queues keep the packet buffer busy
  // The other seven queues, all at priority 0, walk short dispatches with packets behind them, so a dispatch
  // ends every few cycles and the next packet of its queue is read from the buffer. Dispatches of 4 to 6
  // workgroups keep the buffer near its bound of one read every four cycles, and dispatches of 8 to 12 leave
  // reads further apart. Queue 5, at priority 7, gets its packet 0 to 7 cycles after its last one returned its
  // credit, so that reads become ready beside either of its beats in the input register.
  localparam int CLASH_QUEUE = 5;
  localparam int CLASH_ROUNDS = 80;
  localparam int CLASH_OFFSETS = 8;
  localparam int CLASH_FILL = 300;
  localparam int CLASH_WAITING_LEAST = 2;

  // Count the packets of the other queues that have not launched, the fewest of any queue
  function automatic int clash_waiting_least();
    int least;
    int count;
    least = 16;
    for (int queue = 0; queue < 8; queue++) begin
      count = 0;
      for (int position = 0; position < u_scoreboard.ring[queue].size(); position++) begin
        count += u_scoreboard.dispatches[u_scoreboard.ring[queue][position]].launched == 0;
      end
      if (queue != CLASH_QUEUE && count < least) begin
        least = count;
      end
    end
    return least;
  endfunction

  task automatic test_read_clash();
    int smallest;
    int largest;
    int offset;
    int size;
    int serial;
    int latency;
    int worst;
    int kind_worst;
    int over;
    int kind_over;
    int waited;
    int waiting_least;
    int thin;
    logic [15:0] descriptor;

    // Seed the test's own choices from +seed, which its process does not take
    void'($urandom(16 * seed + 14));
    write_register(PRIORITY, 32'(7 << (3 * CLASH_QUEUE)));
    u_cores.run_min = 5;
    u_cores.run_max = 40;
    u_cores.ready_percent = 100;
    u_packets.idle_percent = 0;
    feed_skip = CLASH_QUEUE;
    feed_queue = 7;
    worst = 0;
    over = 0;
    thin = 0;
    for (int kind = 0; kind < 2; kind++) begin
      smallest = kind == 0 ? 4 : 8;
      largest = kind == 0 ? 6 : 12;
      kind_worst = 0;
      kind_over = 0;
      waiting_least = 16;

      // Fill the other rings with dispatches of this size
      feed_cycles(CLASH_FILL, smallest, largest);
      $display("tb: dispatches of %0d to %0d workgroups on the other queues, at least %0d packets not launched in each",
               smallest, largest, clash_waiting_least());

      for (int round = 0; round < CLASH_ROUNDS; round++) begin
        offset = round % CLASH_OFFSETS;
        size = $urandom_range(8, 1);
        descriptor = 16'(16'h0E00 + CLASH_ROUNDS * kind + round);

        // Wait for queue 5 to return its last credit, then for the offset, while the others keep reading
        waited = 0;
        while (u_scoreboard.ring[CLASH_QUEUE].size() != 0 && waited < 1000) begin
          feed_cycles(1, smallest, largest);
          waited++;
        end
        if (waited == 1000) begin
          fail($sformatf("round %0d: queue %0d not empty after 1000 cycles", round, CLASH_QUEUE));
          break;
        end
        feed_cycles(offset, smallest, largest);

        // Send the packet as soon as the command processor has nothing else to send
        while (u_packets.tail != u_packets.head) begin
          cycles(1);
        end
        waiting_least = clash_waiting_least() < waiting_least ? clash_waiting_least() : waiting_least;
        thin += clash_waiting_least() < CLASH_WAITING_LEAST;
        u_scoreboard.measure_packets = 1;
        send(CLASH_QUEUE, descriptor, size, 1, 1, 16'($urandom), 16'($urandom), 0, 1, 0, 1, 0);
        wait_packet_taken(descriptor, smallest, largest, serial);
        u_scoreboard.measure_packets = 0;

        // Wait for the first launch while the others keep reading
        wait_first_launch(serial, smallest, largest, latency);
        if (latency < 0) begin
          fail($sformatf("round %0d: queue %0d's packet not launched within 200 cycles", round, CLASH_QUEUE));
          break;
        end
        $display("tb: round %0d: packet of %0d workgroups %0d cycles after the queue drained, last beat at cycle %0d, latency %0d",
                 round, size, offset, u_scoreboard.dispatches[serial].arrival, latency);
        kind_worst = latency > kind_worst ? latency : kind_worst;
        kind_over += latency > PACKET_LATENCY_BOUND;
      end
      $display("tb: dispatches of %0d to %0d workgroups: worst latency %0d, %0d of %0d rounds over %0d, at least %0d packets not launched in each other queue as a packet was sent",
               smallest, largest, kind_worst, kind_over, CLASH_ROUNDS, PACKET_LATENCY_BOUND, waiting_least);
      worst = kind_worst > worst ? kind_worst : worst;
      over += kind_over;
    end

    $display("FIGURE read_clash_latency_cycles %0d", worst);
    $display("FIGURE packet_latency_cycles %0d", u_scoreboard.worst_packet_latency);
    if (thin != 0) begin
      fail($sformatf("in %0d rounds another queue had fewer than %0d packets not launched as the packet was sent", thin,
                     CLASH_WAITING_LEAST));
    end
    if (over != 0) begin
      fail($sformatf("packet latency over %0d in %0d of %0d rounds beside buffer reads, worst %0d",
                     PACKET_LATENCY_BOUND, over, 2 * CLASH_ROUNDS, worst));
    end
    write_register(PRIORITY, 32'h0);
    restore_traffic();
  endtask

  // Count the launches of a descriptor from a launch index on
  function automatic int launches_of(input int first, input logic [15:0] descriptor);
    int count;
    count = 0;
    for (int index = first; index < u_scoreboard.launch_count; index++) begin
      count += u_scoreboard.launch_log[index][28:13] == descriptor;
    end
    return count;
  endfunction

  // Wait for a reg_clk edge, then start a write and complete a workgroup some core_clk cycles later
  // The write's request rises at the next reg_clk edge, so the completion's place against the write's
  // pulse moves by one cycle for each step of the delay, whatever the phase of the clocks.
  task automatic write_with_completion(input logic [7:0] address, input logic [31:0] data, input int delay,
                                       input int core, input int slot);
    @(posedge reg_clk);
    #0.1;
    fork
      write_register(address, data);
      begin
        cycles(delay);
        u_cores.complete_slot(core, slot);
      end
    join
  endtask

  // A GRID or NEEDS packet that reaches the current slot as its queue resumes after a configuration write
  // Queue 7 holds A, bad B and C. A parks behind a filler of core 0, and the filler's completion is swept
  // across a write of CORE_ENABLE that keeps core 0, so that A's resume meets the re-check of queue 7.
  task automatic test_bad_after_resume();
    int base;
    int filler;
    watchdog_cycles = u_scoreboard.cycle + 30000;
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 24; delay++) begin
        core_reset(14.0);
        cycles(8);
        write_register(CORE_ENABLE, 32'h0001);
        u_cores.hold = 1;
        base = u_scoreboard.launch_count;
        send(0, 16'h0B00, 1, 1, 1, 0, 0, 0, 32, 0, 1, 0);
        wait_launches(base + 1, 200, "filler");
        filler = u_scoreboard.launch_log[base][9:4];
        send(7, 16'h0B10, 1, 1, 1, 100, 200, 300, 1, 0, 1, 0);
        if (kind == 0) begin
          send(7, 16'h0B11, 3, 0, 1, 2392, 51704, 51188, 1, 0, 1, 0);
        end else begin
          send(7, 16'h0B11, 3, 1, 1, 2392, 51704, 51188, 0, 0, 1, 0);
        end
        send(7, 16'h0B12, 2, 1, 1, 500, 600, 700, 1, 0, 1, 0);
        cycles(40);
        if (u_scoreboard.launch_count != base + 1) begin
          fail("A launched while the filler held core 0");
        end

        // Let A go around the write
        $display("tb: %s packet, completion %0d cycles after the write", kind == 0 ? "GRID" : "NEEDS", delay);
        write_with_completion(CORE_ENABLE, 32'h0001, delay, 0, filler);
        u_cores.hold = 0;
        u_cores.release_all();
        wait_launches(base + 4, 300, "A and C");
        cycles(20);
        if (launches_of(base, 16'h0B11) != 0 || launches_of(base, 16'h0B12) != 2
            || u_scoreboard.launch_count != base + 4) begin
          fail($sformatf("%s packet, completion %0d cycles after the write: %0d launches of B, %0d of C, %0d in all",
                         kind == 0 ? "GRID" : "NEEDS", delay, launches_of(base, 16'h0B11),
                         launches_of(base, 16'h0B12), u_scoreboard.launch_count - base));
        end
        wait_home(600, "bad packet after a resume");
      end
      $display("tb: %s packet behind a resumed dispatch: B launched nothing and C followed A at 24 delays",
               kind == 0 ? "GRID" : "NEEDS");
    end
  endtask

  // Set core 0 and core 1 to their own totals and enable only them
  task automatic two_cores(input logic [31:0] totals_a, input logic [31:0] totals_b);
    write_register(CORE_ENABLE, 32'h0000);
    write_register(CORE_TOTALS, totals_a);
    write_register(CORE_TOTALS + 4, totals_b);
    write_register(CORE_ENABLE, 32'h0003);
  endtask

  // A dispatch ended by a configuration write as its waiting workgroup resumes
  // Core 0 holds 16 wave slots and core 1 holds 8. The first of four 16-wave workgroups runs on core 0 and
  // the second waits. The first completes at a swept delay around a write that leaves core 1 alone.
  task automatic test_resume_abort();
    int base;
    int first;
    int launched;
    watchdog_cycles = u_scoreboard.cycle + 30000;
    for (int delay = 0; delay < 24; delay++) begin
      core_reset(14.0);
      cycles(8);
      two_cores(totals_word(32, 64, 16, 16), totals_word(32, 64, 8, 16));
      u_cores.hold = 1;
      base = u_scoreboard.launch_count;
      send(0, 16'h0C00, 4, 1, 1, 0, 0, 0, 1, 0, 16, 0);
      wait_launches(base + 1, 200, "first workgroup");
      first = u_scoreboard.launch_log[base][9:4];
      cycles(30);

      // End the dispatch around the first completion
      write_with_completion(CORE_ENABLE, 32'h0002, delay, 0, first);
      cycles(30);
      launched = u_scoreboard.launch_count - base;
      $display("tb: completion %0d cycles after the write, %0d launches", delay, launched);
      if (launched > 2) begin
        fail($sformatf("completion %0d cycles after the write: %0d launches of a dispatch that core 0 alone holds",
                       delay, launched));
      end
      u_cores.hold = 0;
      u_cores.release_all();
      wait_home(600, "dispatch ended as it resumed");
      write_register(CORE_ENABLE, 32'h0003);
      cycles(40);
      if (u_scoreboard.launch_count != base + launched) begin
        fail("the ended dispatch launched again once core 0 was enabled");
      end
    end
  endtask

  // A dispatch ended while launch_ready is low, beside a stream of equal priority
  // Queue 1's 16-wave workgroups fit only core 0, and queue 2's 1-wave ones fit both. A write that leaves
  // core 1 alone comes during a stall of 20 to 50 cycles, at several places in it.
  task automatic test_stall_abort();
    int base;
    int round;
    logic [31:0] state;
    watchdog_cycles = u_scoreboard.cycle + 60000;
    round = 0;
    for (int stall = 20; stall <= 50; stall += 5) begin
      for (int start = 0; start <= stall - 16; start += 4) begin
        int after;
        int late_first;
        int late_second;
        bit credit_back;
        core_reset(14.0);
        cycles(8);
        two_cores(totals_word(32, 64, 64, 16), totals_word(32, 64, 8, 16));
        u_cores.run_min = 20;
        u_cores.run_max = 60;
        send(1, 16'h0D00, 300, 1, 1, 0, 0, 0, 1, 0, 16, 0);
        send(2, 16'h0D01, 800, 1, 1, 0, 0, 0, 1, 0, 1, 0);
        cycles(150 + 5 * (round % 8));

        // Stall the launch port and write CORE_ENABLE within the stall
        u_cores.ready_forced_low = 1;
        fork
          begin
            cycles(start);
            write_register(CORE_ENABLE, 32'h0002);
          end
          begin
            cycles(stall);
            u_cores.ready_forced_low = 0;
          end
        join
        base = u_scoreboard.launch_count;

        // Queue 2 goes on, queue 1 launches only what was picked before the write
        credit_back = 0;
        for (int waited = 0; waited < 500; waited++) begin
          cycles(1);
          credit_back = credit_back || u_scoreboard.ring[1].size() == 0;
        end
        late_first = 0;
        late_second = 0;
        for (int index = base; index < u_scoreboard.launch_count; index++) begin
          if (u_scoreboard.launch_log[index][12:10] == 3'd1 && index >= base + 10) begin
            late_first++;
          end
          late_second += u_scoreboard.launch_log[index][12:10] == 3'd2;
        end
        u_registers.read(QUEUE_STATE + 4, state);
        $display("tb: stall %0d, write %0d cycles in: queue 2 launched %0d in 500 cycles, queue 1 %0d late, credit %s, QUEUE_STATE 0x%08x",
                 stall, start, late_second, late_first, credit_back ? "back" : "held", state);
        if (!credit_back || late_first != 0 || late_second < 50 || state[16] || state[17]) begin
          fail($sformatf("stall %0d, write %0d cycles in: queue 1's credit %s, %0d late launches, QUEUE_STATE 0x%08x, queue 2 launched %0d in 500 cycles",
                         stall, start, credit_back ? "back" : "held", late_first, state, late_second));
        end

        // Enable core 0 again
        after = u_scoreboard.launch_count;
        write_register(CORE_ENABLE, 32'h0003);
        cycles(150);
        late_first = 0;
        for (int index = after; index < u_scoreboard.launch_count; index++) begin
          late_first += u_scoreboard.launch_log[index][12:10] == 3'd1;
        end
        if (late_first != 0) begin
          fail($sformatf("stall %0d, write %0d cycles in: %0d launches of queue 1's ended dispatch after core 0 came back",
                         stall, start, late_first));
        end
        round++;
      end
    end
    core_reset(14.0);
    cycles(8);
    u_cores.run_min = 4;
    u_cores.run_max = 16;
  endtask

  // A failed retry that meets the abort token of a starving queue
  // With RETRY_LIMIT 1, queue qa's two whole-core workgroups park and starve beside a long stream of
  // queue qb at equal priority. A write that leaves only the half-size core 1 ends qa's dispatch. The write
  // is swept over the cycles after qa's packet.
  task automatic test_abort_starving();
    int base;
    int stream_base;
    int count;
    int qa;
    int qb;
    logic [31:0] state;
    watchdog_cycles = u_scoreboard.cycle + 50000;
    for (int variant = 0; variant < 32; variant++) begin
      qa = (variant % 2 == 0) ? 2 : 5;
      qb = (variant % 2 == 0) ? 3 : 1;
      core_reset(14.0);
      cycles(8);
      write_register(CONTROL, 32'h0100);
      write_register(PRIORITY, (3 << (3 * qa)) | (3 << (3 * qb)));
      two_cores(totals_word(32, 64, 64, 16), totals_word(16, 64, 64, 16));
      u_cores.run_min = 20;
      u_cores.run_max = 60;
      send(qb, 16'h0E01, 4000, 1, 1, 0, 0, 0, 1, 0, 1, 0);
      cycles(100);
      send(qa, 16'h0E00, 2, 1, 1, 0, 0, 0, 32, 0, 1, 0);
      cycles(10 + 3 * (variant / 2));
      write_register(CORE_ENABLE, 32'h0002);
      stream_base = u_scoreboard.launch_count;
      cycles(600);
      count = 0;
      for (int index = stream_base; index < u_scoreboard.launch_count; index++) begin
        count += u_scoreboard.launch_log[index][12:10] == 3'(qb);
      end
      u_registers.read(QUEUE_STATE + 8'(4 * qa), state);
      $display("tb: write %0d cycles after queue %0d's packet: queue %0d launched %0d in 600 cycles, QUEUE_STATE 0x%08x",
               10 + 3 * (variant / 2), qa, qb, count, state);
      if (count < 60 || state[16] || state[17]) begin
        fail($sformatf("write %0d cycles after queue %0d's packet: QUEUE_STATE 0x%08x, queue %0d launched %0d in 600 cycles",
                       10 + 3 * (variant / 2), qa, state, qb, count));
      end
    end
    core_reset(14.0);
    cycles(8);
    u_cores.run_min = 4;
    u_cores.run_max = 16;
  endtask

  // A queue whose ring stays full while its dispatches park, beside packets of every other queue
  // Core 0 alone holds queue 3's workgroups of 2 waves and 64 shared-memory segments, one at a time, and
  // has no barrier, so the other queues' single workgroups with a barrier go to cores 1 to 3. Queue 3's
  // next packet is queued as soon as it has a credit, and the other queues' packets fill every other gap,
  // so that staged packets meet the walker's buffer reads. Each of six rounds starts from a core reset
  // with its own random sizes and run times.
  task automatic test_full_ring_rewind();
    int base;
    int count;
    int queued;
    int others;
    int other_queue;
    longint last_launch;
    int last_count;
    int sent_before;
    logic [31:0] state;
    watchdog_cycles = u_scoreboard.cycle + 50000;
    for (int round = 0; round < 6; round++) begin
      core_reset(14.0);
      cycles(8);
      void'($urandom(round + 1));
      write_register(CORE_ENABLE, 32'h0000);
      write_register(CORE_TOTALS, totals_word(32, 64, 2, 0));
      for (int core = 1; core < 4; core++) begin
        write_register(CORE_TOTALS + 8'(4 * core), totals_word(32, 32, 64, 16));
      end
      write_register(CORE_ENABLE, 32'h000F);
      u_cores.run_min = 2 + round;
      u_cores.run_max = 12 + 2 * round;
      base = u_scoreboard.launch_count;
      queued = 0;
      sent_before = u_packets.packets_sent[3];
      others = 0;
      last_launch = u_scoreboard.cycle;
      last_count = base;
      while (queued < 120) begin
        if (u_packets.credits[3] > queued - (u_packets.packets_sent[3] - sent_before)) begin
          send(3, 16'(16'h1000 + queued), $urandom_range(3, 1), 1, 1, 16'($urandom), 16'($urandom),
               16'($urandom), 1, 64, 2, 0);
          queued++;
        end
        if (u_packets.tail - u_packets.head < 2) begin
          other_queue = others % 7;
          if (other_queue >= 3) begin
            other_queue++;
          end
          send(other_queue, 16'(16'h4000 + others), 1, 1, 1, 16'($urandom), 0, 0, 1, 0, 1, 1);
          others++;
        end
        cycles(1);

        // Fail a queue 3 that stops with packets held
        count = 0;
        for (int index = last_count; index < u_scoreboard.launch_count; index++) begin
          count += u_scoreboard.launch_log[index][12:10] == 3'd3;
        end
        last_count = u_scoreboard.launch_count;
        if (count != 0 || u_scoreboard.ring[3].size() == 0) begin
          last_launch = u_scoreboard.cycle;
        end else if (u_scoreboard.cycle > last_launch + 1000) begin
          u_registers.read(QUEUE_STATE + 12, state);
          fail($sformatf("round %0d: queue 3 launched nothing in 1000 cycles with %0d packets held, the oldest %0d of %0d launched, QUEUE_STATE 0x%08x",
                         round, u_scoreboard.ring[3].size(),
                         u_scoreboard.dispatches[u_scoreboard.ring[3][0]].launched,
                         u_scoreboard.dispatches[u_scoreboard.ring[3][0]].total, state));
          break;
        end
      end
      wait_home(4000, "full ring");
      count = 0;
      for (int index = base; index < u_scoreboard.launch_count; index++) begin
        count += u_scoreboard.launch_log[index][12:10] == 3'd3;
      end
      $display("tb: round %0d: %0d launches of queue 3 and %0d of the others, cycle %0d", round, count,
               u_scoreboard.launch_count - base - count, u_scoreboard.cycle);
    end
    core_reset(14.0);
    cycles(8);
    u_cores.run_min = 4;
    u_cores.run_max = 16;
  endtask

  // Random packets with zero grids and zero needs, sized for small cores
  task automatic send_random_small(input int count);
    for (int index = 0; index < count; index++) begin
      int size [3];
      int reg_need;
      int chance;
      size[0] = $urandom_range(4, 1);
      size[1] = $urandom_range(3, 1);
      size[2] = $urandom_range(2, 1);
      reg_need = $urandom_range(16, 1);
      chance = $urandom_range(99);
      if (chance < 5) begin
        size[$urandom_range(2)] = 0;
      end else if (chance < 10) begin
        reg_need = 0;
      end
      send($urandom_range(7), 16'($urandom), size[0], size[1], size[2], 16'($urandom), 16'($urandom), 16'($urandom),
           reg_need, $urandom_range(32), $urandom_range(16, 1), $urandom_range(1));
    end
  endtask

  // Random traffic on small cores under CORE_ENABLE writes
  // Four rounds from a core reset each, seeded from +seed and the round.
  task automatic test_random_config();
    logic [15:0] mask;
    logic [31:0] status;
    int writes;
    watchdog_cycles = u_scoreboard.cycle + 60000;
    for (int round = 0; round < 4; round++) begin
      core_reset(14.0);
      cycles(8);
      void'($urandom(4 * seed + round + 8));
      write_register(CONTROL, {20'h0, 4'($urandom_range(6)), 7'h0, 1'($urandom)});
      write_register(PRIORITY, $urandom & 32'hFFFFFF);
      write_register(CORE_ENABLE, 32'h0000);
      for (int core = 0; core < 16; core++) begin
        write_register(CORE_TOTALS + 8'(4 * core), totals_word($urandom_range(32, 4), $urandom_range(64, 8),
                                                              $urandom_range(64, 2), $urandom_range(16)));
      end
      write_register(CORE_ENABLE, 32'hFFFF);
      u_cores.run_min = 1;
      u_cores.run_max = 120;
      u_cores.ready_percent = 80;
      u_packets.idle_percent = 25;
      send_random_small(200);

      // Change the enabled cores while the packets go
      writes = 0;
      while (u_packets.pending() != 0 && writes < 40) begin
        cycles($urandom_range(250, 20));
        mask = 16'($urandom) & 16'($urandom);
        write_register(CORE_ENABLE, {16'h0, mask});
        writes++;
      end
      write_register(CORE_ENABLE, 32'hFFFF);
      u_cores.ready_percent = 100;
      wait_drained(8000, "random configuration");
      $display("tb: round %0d: %0d launches, %0d CORE_ENABLE writes, %0d aborts seen, cycle %0d", round,
               u_scoreboard.launch_count, writes, u_scoreboard.abort_count, u_scoreboard.cycle);

      // Compare GRID only, because the bench cannot tell an ABORTED dispatch from a later NEEDS one
      u_registers.read(STATUS, status);
      if (status[2] != u_scoreboard.flags[2] || status[FLAG_ALLOC_MISS]) begin
        fail($sformatf("STATUS 0x%02x after random configurations, the packets set 0x%02x", status[7:0],
                       u_scoreboard.flags));
      end
    end
    core_reset(14.0);
    cycles(8);
    u_cores.run_min = 4;
    u_cores.run_max = 16;
    u_packets.idle_percent = 0;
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
        run_cases({cases, "/policy.hex"});
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "registers") begin
        run_cases({cases, "/registers.hex"});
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
      if (test == "stale_completion") begin
        test_stale_completion();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "generation_one") begin
        test_generation_one();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "two_reuses") begin
        test_two_reuses();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "both_lanes") begin
        test_both_lanes();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "generation_reset") begin
        test_generation_reset();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "neighbour_reuse") begin
        test_neighbour_reuse();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "round_robin_gaps") begin
        test_round_robin_gaps();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "starving_after_launch") begin
        test_starving_after_launch();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "idle_starving") begin
        test_idle_starving();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "top_run") begin
        test_top_run();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "port_open") begin
        test_port_open();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "backlog_rate") begin
        test_backlog_rate();
        done = 1;
      end
      if (test == "config_latency") begin
        test_config_latency();
        done = 1;
      end
      if (test == "read_clash") begin
        test_read_clash();
        done = 1;
      end
      wait (!started);
    end
  end

  initial begin
    forever begin
      wait (started);
      if (test == "full_ring_rewind") begin
        test_full_ring_rewind();
        done = 1;
      end
      if (test == "random_config") begin
        test_random_config();
        done = 1;
      end
      if (test == "bad_after_resume") begin
        test_bad_after_resume();
        done = 1;
      end
      if (test == "resume_abort") begin
        test_resume_abort();
        done = 1;
      end
      if (test == "stall_abort") begin
        test_stall_abort();
        done = 1;
      end
      if (test == "abort_starving") begin
        test_abort_starving();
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
      known += test == "stale_completion";
      known += test == "generation_one";
      known += test == "two_reuses";
      known += test == "both_lanes";
      known += test == "generation_reset";
      known += test == "neighbour_reuse";
      known += test == "round_robin_gaps";
      known += test == "starving_after_launch";
      known += test == "top_run";
      known += test == "idle_starving";
      known += test == "port_open";
      known += test == "backlog_rate";
      known += test == "config_latency";
      known += test == "read_clash";
      known += test == "bad_after_resume";
      known += test == "random_config";
      known += test == "full_ring_rewind";
      known += test == "resume_abort";
      known += test == "stall_abort";
      known += test == "abort_starving";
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
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    void'($urandom(seed));
    split_tests(test_list);
    test = parts[0];
    watchdog_cycles = 60000;
    $display("tb: tests %s, seed %0d, core_clk period %.3f ns, cases in %s", test_list, seed, period_ns, cases);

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
    check_idle_queues("end of run");
    cycles(4);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_list);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
