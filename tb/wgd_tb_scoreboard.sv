// Port scoreboard
`timescale 1ns/1ps

module wgd_tb_scoreboard (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pkt_valid,
  input  logic pkt_ready,
  input  logic [2:0] pkt_queue,
  input  logic pkt_last,
  input  logic [127:0] pkt_data,
  input  logic [7:0] pkt_credit,
  input  logic launch_valid,
  input  logic launch_ready,
  input  logic [95:0] launch_data,
  input  logic cmp0_valid,
  input  logic [8:0] cmp0_id,
  input  logic cmp1_valid,
  input  logic [8:0] cmp1_id,
  input  logic [1:0] cmp_credit,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic reg_ack
);

  localparam int RING = 16;
  localparam int SERIALS = 8192;
  localparam int LOG = 65536;
  localparam int REG_SEGMENTS = 32;
  localparam int SLOT_INDEX_BITS = 5;
  localparam int ENABLE_GRACE = 12;
  localparam int RECHECK_CYCLES = 16;
  localparam int CREDIT_BOUND = 256;

  // Dispatches by serial number
  typedef struct {
    int queue;
    logic [15:0] descriptor;
    int size_x;
    int size_y;
    int size_z;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    int reg_need;
    int shm_need;
    int waves;
    int barrier;
    int error;
    int total;
    int launched;
    int completed;
    bit ended;
    bit may_abort;
    bit may_need;
    bit aborted;
    bit doomed;
    int doom_launches;
    longint active_since;
    bit measured;
    longint arrival;
    longint first_launch;
  } dispatch_t;

  dispatch_t dispatches [SERIALS];
  int serial_next;
  int ring [8][$];
  int pending_framing [8];

  // Workgroups in flight, by core and record slot, and each slot's generation
  // The generation sits in the slot field's top bit, which 32 slots leave spare. It changes at every
  // launch into the slot and is 0 after a core reset.
  bit busy [1024];
  bit generation [1024];
  int flight_serial [1024];
  int flight_reg_base [1024];
  int flight_shm_base [1024];
  logic [127:0] reg_used [16];
  logic [63:0] shm_used [16];
  int waves_used [16];
  int barriers_used [16];
  int core_count [16];
  int flight_total;

  // Configuration seen at the register port
  logic [15:0] enable;
  logic [15:0] enable_pending;
  bit enable_write_open;
  logic [15:0] grace_mask;
  int grace_left;
  int total_reg [16];
  int total_shm [16];
  int total_waves [16];
  int total_barriers [16];
  bit access_applied;
  bit recheck_due;
  bit config_requested;
  longint config_request_cycle;
  longint config_cycle;
  int config_launches;

  // Framing state of the packet port
  bit first_held;
  logic [2:0] first_queue;
  logic [127:0] first_data;
  bit dropping;

  // Logs and counts for the tests
  logic [95:0] launch_log [LOG];
  longint launch_cycle [LOG];
  int launch_count;
  int completion_count;
  longint last_completion_cycle [16];
  longint last_free_cycle [16];
  int stray_count;
  int strays_allowed;
  longint last_stray_cycle;
  int overflow_count;
  int framing_count;
  int grid_count;
  int needs_count;
  int abort_count;
  int credit_count;
  logic [7:0] flags;
  bit measure_packets;
  int ready_stalls;
  int core_edges;
  realtime core_fall_time;
  realtime reg_fall_time;
  int core_fall_edges;
  int reg_fall_edges;
  bit trace;
  int worst_packet_latency;
  int packet_samples;
  longint cycle;
  int errors;
  logic [95:0] previous_launch;
  bit previous_stalled;
  int credit_wait [8];
  int credit_serial [8];

  initial begin
    cycle = 0;
    errors = 0;
    serial_next = 0;
    launch_count = 0;
    completion_count = 0;
    stray_count = 0;
    strays_allowed = 0;
    last_stray_cycle = -1;
    overflow_count = 0;
    framing_count = 0;
    grid_count = 0;
    needs_count = 0;
    abort_count = 0;
    credit_count = 0;
    measure_packets = 0;
    ready_stalls = 0;
    core_edges = 0;
    core_fall_time = 0;
    reg_fall_time = 0;
    core_fall_edges = 0;
    reg_fall_edges = 0;
    trace = $test$plusargs("trace");
    worst_packet_latency = 0;
    packet_samples = 0;
    previous_stalled = 0;
    access_applied = 0;
    clear_core_domain();
  end

  task automatic fail(input string message);
    $display("ERROR scoreboard t=%0t cycle %0d: %s", $time, cycle, message);
    errors++;
  endtask

  // Forget everything that a dispatch reset clears
  task automatic clear_core_domain();
    for (int queue = 0; queue < 8; queue++) begin
      ring[queue].delete();
      pending_framing[queue] = 0;
    end
    for (int index = 0; index < 1024; index++) begin
      busy[index] = 0;
      generation[index] = 0;
    end
    for (int core = 0; core < 16; core++) begin
      reg_used[core] = 0;
      shm_used[core] = 0;
      waves_used[core] = 0;
      barriers_used[core] = 0;
      core_count[core] = 0;
      total_reg[core] = REG_SEGMENTS;
      total_shm[core] = 64;
      total_waves[core] = 64;
      total_barriers[core] = 16;
      last_completion_cycle[core] = -1;
      last_free_cycle[core] = -1;
    end
    flight_total = 0;
    enable = 16'hFFFF;
    enable_pending = 16'hFFFF;
    enable_write_open = 0;
    grace_mask = 0;
    grace_left = 0;
    recheck_due = 0;
    config_requested = 0;
    config_request_cycle = 0;
    config_cycle = 0;
    config_launches = 0;
    for (int queue = 0; queue < 8; queue++) begin
      credit_wait[queue] = 0;
      credit_serial[queue] = -1;
    end
    first_held = 0;
    dropping = 0;
    flags = 0;
  endtask

  function automatic bit core_holds(input int core, input int reg_need, input int shm_need,
                                    input int waves, input int barrier);
    return enable[core] && reg_need <= total_reg[core] && shm_need <= total_shm[core]
        && waves <= total_waves[core] && barrier <= total_barriers[core];
  endfunction

  function automatic bit any_core_holds(input int reg_need, input int shm_need, input int waves, input int barrier);
    for (int core = 0; core < 16; core++) begin
      if (core_holds(core, reg_need, shm_need, waves, barrier)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pending_holds(input int reg_need, input int shm_need, input int waves, input int barrier);
    logic [15:0] kept;
    bit holds;
    kept = enable;
    enable = enable_pending;
    holds = any_core_holds(reg_need, shm_need, waves, barrier);
    enable = kept;
    return holds;
  endfunction

  // Walk position to coordinates
  function automatic logic [47:0] coordinates(input int serial, input int index);
    int i;
    int j;
    int k;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    i = index % dispatches[serial].size_x;
    j = (index / dispatches[serial].size_x) % dispatches[serial].size_y;
    k = index / (dispatches[serial].size_x * dispatches[serial].size_y);
    x = dispatches[serial].origin_x + 16'(i);
    y = dispatches[serial].origin_y + 16'(j);
    z = dispatches[serial].origin_z + 16'(k);
    return {z, y, x};
  endfunction

  function automatic bit is_next(input int serial, input logic [95:0] data);
    logic [47:0] position;
    if (dispatches[serial].ended || dispatches[serial].launched >= dispatches[serial].total) begin
      return 0;
    end
    position = coordinates(serial, dispatches[serial].launched);
    return data[28:13] == dispatches[serial].descriptor && data[76:29] == position
        && data[94:90] == 5'(dispatches[serial].waves) && data[95] == 1'(dispatches[serial].barrier);
  endfunction

  function automatic bit walk_done(input int serial);
    return dispatches[serial].ended || dispatches[serial].launched >= dispatches[serial].total;
  endfunction


  // Take a well-formed packet
  task automatic take_packet(input int queue, input logic [127:0] beat0, input logic [127:0] beat1);
    int serial;
    if (ring[queue].size() + pending_framing[queue] >= RING) begin
      overflow_count++;
      flags[1] = 1;
      $display("scoreboard: cycle %0d queue %0d packet beyond its credits dropped", cycle, queue);
      return;
    end
    serial = serial_next % SERIALS;
    serial_next++;
    dispatches[serial].queue = queue;
    dispatches[serial].descriptor = beat0[15:0];
    dispatches[serial].size_x = beat0[31:16];
    dispatches[serial].size_y = beat0[47:32];
    dispatches[serial].size_z = beat0[63:48];
    dispatches[serial].origin_x = beat0[79:64];
    dispatches[serial].origin_y = beat0[95:80];
    dispatches[serial].origin_z = beat0[111:96];
    dispatches[serial].reg_need = beat1[7:0];
    dispatches[serial].shm_need = beat1[15:8];
    dispatches[serial].waves = beat1[20:16];
    dispatches[serial].barrier = beat1[24];
    dispatches[serial].total = beat0[31:16] * beat0[47:32] * beat0[63:48];
    dispatches[serial].launched = 0;
    dispatches[serial].completed = 0;
    dispatches[serial].may_abort = 0;
    dispatches[serial].may_need = 0;
    dispatches[serial].aborted = 0;
    dispatches[serial].doomed = 0;
    dispatches[serial].doom_launches = 0;
    dispatches[serial].active_since = -1;
    dispatches[serial].arrival = cycle;
    dispatches[serial].first_launch = -1;
    dispatches[serial].measured = measure_packets && ring[queue].size() == 0;
    dispatches[serial].error = 0;
    if (dispatches[serial].total == 0) begin
      dispatches[serial].error = 1;
      grid_count++;
      flags[2] = 1;
    end else if (beat1[7:0] < 1 || beat1[7:0] > REG_SEGMENTS || beat1[15:8] > 64 || beat1[20:16] < 1
                 || beat1[20:16] > 16) begin
      dispatches[serial].error = 2;
      needs_count++;
      flags[3] = 1;
    end else if (!any_core_holds(beat1[7:0], beat1[15:8], beat1[20:16], beat1[24])) begin
      // The walker checks the totals when it loads the packet, which can wait while older packets of the
      // queue are held, so a packet behind them or beside an open CORE_ENABLE write may meet other cores.
      if (ring[queue].size() != 0 || (enable_write_open && pending_holds(beat1[7:0], beat1[15:8], beat1[20:16],
                                                                          beat1[24]))) begin
        dispatches[serial].may_abort = 1;
        dispatches[serial].may_need = 1;
      end else begin
        dispatches[serial].error = 2;
        needs_count++;
        flags[3] = 1;
      end
    end
    dispatches[serial].ended = dispatches[serial].error != 0;
    ring[queue].push_back(serial);
    if (trace) begin
      $display("trace: cycle %0d packet queue %0d descriptor 0x%04x size %0d %0d %0d needs %0d %0d %0d %0d%s", cycle,
               queue, beat0[15:0], beat0[31:16], beat0[47:32], beat0[63:48], beat1[7:0], beat1[15:8], beat1[20:16],
               beat1[24], dispatches[serial].error == 1 ? " GRID" : dispatches[serial].error == 2 ? " NEEDS" : "");
    end
  endtask

  // Frame packet beats
  always @(posedge core_clk) begin
    if (trace && core_rst_n && pkt_valid) begin
      $display("trace: cycle %0d beat queue %0d last %b %s", cycle, pkt_queue, pkt_last, pkt_ready ? "taken" : "held");
    end
    if (core_rst_n && pkt_valid && pkt_ready) begin
      if (dropping) begin
        dropping = !pkt_last;
      end else if (!first_held) begin
        if (pkt_last) begin
          pending_framing[pkt_queue]++;
          framing_count++;
          flags[0] = 1;
        end else begin
          first_held = 1;
          first_queue = pkt_queue;
          first_data = pkt_data;
        end
      end else begin
        first_held = 0;
        if (pkt_queue != first_queue) begin
          pending_framing[first_queue]++;
          framing_count++;
          flags[0] = 1;
        end else if (!pkt_last) begin
          pending_framing[first_queue]++;
          framing_count++;
          flags[0] = 1;
          dropping = 1;
        end else begin
          take_packet(pkt_queue, first_data, pkt_data);
        end
      end
    end
  end

  // Count cycles between the edges, so that every check at an edge reads one value
  always @(negedge core_clk) begin
    cycle++;
  end

  // Check each launch
  always @(posedge core_clk) begin
    if (core_rst_n && pkt_valid && !pkt_ready) begin
      ready_stalls++;
    end
    if (core_rst_n && launch_valid && launch_ready) begin
      check_launch(launch_data);
    end
    if (core_rst_n && previous_stalled && launch_valid && launch_data !== previous_launch) begin
      fail($sformatf("launch_data changed from %h to %h while launch_ready was low", previous_launch, launch_data));
    end
    previous_stalled = core_rst_n && launch_valid && !launch_ready;
    previous_launch = launch_data;
  end

  task automatic check_launch(input logic [95:0] data);
    int core;
    int slot;
    bit slot_generation;
    int queue;
    int serial;
    int found;
    int reg_base;
    int shm_base;
    logic [127:0] reg_range;
    logic [63:0] shm_range;
    if ($isunknown(data)) begin
      fail($sformatf("launch with unknown bits %h", data));
      return;
    end
    core = data[3:0];
    slot = data[SLOT_INDEX_BITS+3:4];
    slot_generation = data[9];
    queue = data[12:10];
    reg_base = data[83:77];
    shm_base = data[89:84];
    if (trace) begin
      $display("trace: cycle %0d launch core %0d slot %0d generation %0d queue %0d descriptor 0x%04x x %0d y %0d z %0d reg %0d shm %0d",
               cycle, core, slot, slot_generation, queue, data[28:13], data[44:29], data[60:45], data[76:61], reg_base,
               shm_base);
    end
    launch_log[launch_count % LOG] = data;
    launch_cycle[launch_count % LOG] = cycle;
    launch_count++;

    // Core enabled
    if (!enable[core] && !(enable_write_open && enable_pending[core])) begin
      if (grace_left > 0 && grace_mask[core]) begin
        grace_left--;
      end else begin
        fail($sformatf("launch to core %0d, which is not enabled (enable 0x%04x)", core, enable));
      end
    end

    // Dispatch and walk order
    found = -1;
    for (int position = 0; position < ring[queue].size(); position++) begin
      serial = ring[queue][position];
      if (found < 0 && !walk_done(serial)) begin
        if (is_next(serial, data)) begin
          found = serial;
        end else if (dispatches[serial].may_abort) begin
          continue;
        end else begin
          break;
        end
      end
    end
    if (found < 0) begin
      explain_launch(data);
      return;
    end
    if (dispatches[found].doomed && launch_count - 1 - dispatches[found].doom_launches >= ENABLE_GRACE) begin
      fail($sformatf("launch %h (queue %0d x %0d y %0d z %0d) of descriptor 0x%04x, whose walk a configuration write ended %0d launches earlier",
                     data, queue, data[44:29], data[60:45], data[76:61], dispatches[found].descriptor,
                     launch_count - 1 - dispatches[found].doom_launches));
    end
    for (int position = 0; position < ring[queue].size(); position++) begin
      serial = ring[queue][position];
      if (serial == found) begin
        break;
      end
      if (!walk_done(serial)) begin
        dispatches[serial].ended = 1;
        dispatches[serial].aborted = 1;
        abort_count++;
        if (dispatches[serial].may_need && dispatches[serial].launched == 0) begin
          flags[3] = 1;
        end else begin
          flags[4] = 1;
        end
      end
    end
    dispatches[found].launched++;
    if (dispatches[found].first_launch < 0) begin
      dispatches[found].first_launch = cycle;
      if (dispatches[found].measured) begin
        int latency;
        latency = int'(cycle - dispatches[found].arrival);
        packet_samples++;
        $display("scoreboard: packet latency %0d cycles (queue %0d)", latency, queue);
        if (latency > worst_packet_latency) begin
          worst_packet_latency = latency;
        end
      end
    end

    // Record slot and its generation
    if (busy[core * 64 + slot]) begin
      fail($sformatf("launch to core %0d record slot %0d, which is in flight", core, slot));
      return;
    end
    if (slot_generation == generation[core * 64 + slot]) begin
      fail($sformatf("launch to core %0d record slot %0d carries generation %0d, expected %0d", core, slot,
                     slot_generation, !generation[core * 64 + slot]));
      return;
    end

    // Resources of the core
    if (reg_base + dispatches[found].reg_need > total_reg[core]) begin
      fail($sformatf("core %0d register range %0d+%0d beyond its total %0d", core, reg_base,
                     dispatches[found].reg_need, total_reg[core]));
    end
    reg_range = ((128'd1 << dispatches[found].reg_need) - 128'd1) << reg_base;
    if ((reg_range & reg_used[core]) != 0) begin
      fail($sformatf("core %0d register range %0d+%0d overlaps a workgroup in flight", core, reg_base,
                     dispatches[found].reg_need));
    end
    shm_range = 0;
    if (dispatches[found].shm_need == 0) begin
      if (shm_base != 0) begin
        fail($sformatf("core %0d shared-memory base %0d for a workgroup with no need", core, shm_base));
      end
    end else begin
      if (shm_base + dispatches[found].shm_need > total_shm[core]) begin
        fail($sformatf("core %0d shared-memory range %0d+%0d beyond its total %0d", core, shm_base,
                       dispatches[found].shm_need, total_shm[core]));
      end
      shm_range = 64'((65'd1 << dispatches[found].shm_need) - 65'd1) << shm_base;
      if ((shm_range & shm_used[core]) != 0) begin
        fail($sformatf("core %0d shared-memory range %0d+%0d overlaps a workgroup in flight", core, shm_base,
                       dispatches[found].shm_need));
      end
    end
    if (waves_used[core] + dispatches[found].waves > total_waves[core]) begin
      fail($sformatf("core %0d waves in flight %0d beyond its total %0d", core,
                     waves_used[core] + dispatches[found].waves, total_waves[core]));
    end
    if (barriers_used[core] + dispatches[found].barrier > total_barriers[core]) begin
      fail($sformatf("core %0d barriers in flight beyond its total %0d", core, total_barriers[core]));
    end
    busy[core * 64 + slot] = 1;
    generation[core * 64 + slot] = slot_generation;
    flight_serial[core * 64 + slot] = found;
    flight_reg_base[core * 64 + slot] = reg_base;
    flight_shm_base[core * 64 + slot] = shm_base;
    reg_used[core] |= reg_range;
    shm_used[core] |= shm_range;
    waves_used[core] += dispatches[found].waves;
    barriers_used[core] += dispatches[found].barrier;
    core_count[core]++;
    flight_total++;
  endtask

  // Name the rule that a launch outside the walk order breaks
  function automatic bit inside_grid(input int serial, input logic [95:0] data);
    logic [15:0] i;
    logic [15:0] j;
    logic [15:0] k;
    i = data[44:29] - dispatches[serial].origin_x;
    j = data[60:45] - dispatches[serial].origin_y;
    k = data[76:61] - dispatches[serial].origin_z;
    return i < dispatches[serial].size_x && j < dispatches[serial].size_y && k < dispatches[serial].size_z;
  endfunction

  task automatic explain_launch(input logic [95:0] data);
    int queue;
    int serial;
    string where;
    queue = data[12:10];
    where = $sformatf("launch %h (queue %0d x %0d y %0d z %0d)", data, queue, data[44:29], data[60:45], data[76:61]);
    for (int position = 0; position < ring[queue].size(); position++) begin
      serial = ring[queue][position];
      if (dispatches[serial].descriptor == data[28:13]) begin
        if (dispatches[serial].error == 1) begin
          fail($sformatf("%s of descriptor 0x%04x, a packet that set GRID", where, data[28:13]));
          return;
        end
        if (dispatches[serial].error == 2) begin
          fail($sformatf("%s of descriptor 0x%04x, a packet that set NEEDS", where, data[28:13]));
          return;
        end
        if (!inside_grid(serial, data)) begin
          fail($sformatf("%s outside the grid of descriptor 0x%04x (origin %0d %0d %0d, size %0d %0d %0d)", where,
                         data[28:13], dispatches[serial].origin_x, dispatches[serial].origin_y,
                         dispatches[serial].origin_z, dispatches[serial].size_x, dispatches[serial].size_y,
                         dispatches[serial].size_z));
          return;
        end
      end
    end
    fail($sformatf("%s is not the next workgroup of its queue", where));
  endtask

  // Retire completions
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (cmp0_valid) begin
        retire(cmp0_id[2:0], cmp0_id[8:3]);
      end
      if (cmp1_valid) begin
        retire(8 + cmp1_id[2:0], cmp1_id[8:3]);
      end
    end
  end

  // A completion frees its slot only while the slot holds a workgroup of the generation it names
  task automatic retire(input int core, input logic [5:0] field);
    int slot;
    bit slot_generation;
    int serial;
    int reg_need;
    int shm_need;
    slot = field[SLOT_INDEX_BITS-1:0];
    slot_generation = field[5];
    completion_count++;
    last_completion_cycle[core] = cycle;
    if (trace) begin
      $display("trace: cycle %0d completion core %0d slot %0d generation %0d", cycle, core, slot, slot_generation);
    end
    if (!busy[core * 64 + slot] || generation[core * 64 + slot] != slot_generation) begin
      stray_count++;
      last_stray_cycle = cycle;
      flags[5] = 1;
      if (strays_allowed > 0) begin
        strays_allowed--;
      end else if (!busy[core * 64 + slot]) begin
        fail($sformatf("completion for core %0d slot %0d generation %0d, which holds no workgroup", core, slot,
                       slot_generation));
      end else begin
        fail($sformatf("completion for core %0d slot %0d generation %0d, which holds a workgroup of generation %0d",
                       core, slot, slot_generation, generation[core * 64 + slot]));
      end
      return;
    end
    last_free_cycle[core] = cycle;
    serial = flight_serial[core * 64 + slot];
    reg_need = dispatches[serial].reg_need;
    shm_need = dispatches[serial].shm_need;
    busy[core * 64 + slot] = 0;
    reg_used[core] &= ~(((128'd1 << reg_need) - 128'd1) << flight_reg_base[core * 64 + slot]);
    if (shm_need != 0) begin
      shm_used[core] &= ~(64'((65'd1 << shm_need) - 65'd1) << flight_shm_base[core * 64 + slot]);
    end
    waves_used[core] -= dispatches[serial].waves;
    barriers_used[core] -= dispatches[serial].barrier;
    core_count[core]--;
    flight_total--;
    dispatches[serial].completed++;
  endtask

  // Match queue credits to packets, oldest first
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int queue = 0; queue < 8; queue++) begin
        if (pkt_credit[queue]) begin
          take_credit(queue);
        end
      end
    end
  end

  task automatic take_credit(input int queue);
    int serial;
    credit_count++;
    if (ring[queue].size() > 0) begin
      serial = ring[queue][0];
      if (walk_done(serial) && dispatches[serial].completed == dispatches[serial].launched) begin
        void'(ring[queue].pop_front());
        return;
      end
    end
    if (pending_framing[queue] > 0) begin
      pending_framing[queue]--;
      return;
    end
    if (ring[queue].size() > 0) begin
      serial = ring[queue][0];
      if (dispatches[serial].may_abort && dispatches[serial].completed == dispatches[serial].launched) begin
        dispatches[serial].ended = 1;
        dispatches[serial].aborted = 1;
        abort_count++;
        if (dispatches[serial].may_need && dispatches[serial].launched == 0) begin
          flags[3] = 1;
        end else begin
          flags[4] = 1;
        end
        void'(ring[queue].pop_front());
        return;
      end
      fail($sformatf("credit of queue %0d before its oldest dispatch (descriptor 0x%04x) completed: %0d of %0d launched, %0d completed",
                     queue, dispatches[serial].descriptor, dispatches[serial].launched, dispatches[serial].total,
                     dispatches[serial].completed));
    end else begin
      fail($sformatf("credit of queue %0d with no packet held", queue));
    end
  endtask

  // Note when each queue's oldest dispatch with a walk left became active
  // The walker moves on at the pick of a last workgroup, before its launch, so this is never early.
  always @(posedge core_clk) begin
    for (int queue = 0; queue < 8; queue++) begin
      for (int position = 0; position < ring[queue].size(); position++) begin
        if (!walk_done(ring[queue][position])) begin
          if (dispatches[ring[queue][position]].active_since < 0) begin
            dispatches[ring[queue][position]].active_since = cycle;
          end
          break;
        end
      end
    end
  end

  // End the active dispatch that a configuration write has left no enabled core for
  // The block checks its current dispatches within a few cycles of the write's pulse, which comes
  // before the acknowledge, so a setting that stood for RECHECK_CYCLES after it has been checked. A
  // dispatch that became active after the write was requested is checked only when it was loaded.
  always @(posedge core_clk) begin
    if (core_rst_n && recheck_due && !enable_write_open && cycle >= config_cycle + RECHECK_CYCLES) begin
      recheck_due = 0;
      for (int queue = 0; queue < 8; queue++) begin
        for (int position = 0; position < ring[queue].size(); position++) begin
          int serial;
          serial = ring[queue][position];
          if (!walk_done(serial)) begin
            if (dispatches[serial].may_abort && !dispatches[serial].doomed
                && dispatches[serial].active_since >= 0 && dispatches[serial].active_since < config_request_cycle
                && !any_core_holds(dispatches[serial].reg_need,
                dispatches[serial].shm_need, dispatches[serial].waves, dispatches[serial].barrier)) begin
              dispatches[serial].doomed = 1;
              dispatches[serial].doom_launches = config_launches;
              if (trace) begin
                $display("trace: cycle %0d queue %0d descriptor 0x%04x ended by the configuration, active since %0d, write requested at %0d", cycle, queue,
                         dispatches[serial].descriptor, dispatches[serial].active_since, config_request_cycle);
              end
            end
            break;
          end
        end
      end
    end
  end

  // Bound the credit of each queue's oldest packet once it has nothing left to launch or complete
  // Only idle cycles count, with nothing in flight and no launch offered, because a bad or ended
  // dispatch's abort token waits behind the walk of higher priorities and any starving hold.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int queue = 0; queue < 8; queue++) begin
        int serial;
        serial = ring[queue].size() > 0 ? ring[queue][0] : -1;
        if (serial != credit_serial[queue]) begin
          credit_serial[queue] = serial;
          credit_wait[queue] = 0;
        end
        if (serial >= 0 && (walk_done(serial) || dispatches[serial].doomed)
            && dispatches[serial].completed == dispatches[serial].launched && flight_total == 0 && !launch_valid) begin
          credit_wait[queue]++;
          if (credit_wait[queue] == CREDIT_BOUND) begin
            fail($sformatf("credit of queue %0d's oldest packet (descriptor 0x%04x, %0d of %0d launched, %0d completed%s) not back after %0d idle cycles",
                           queue, dispatches[serial].descriptor, dispatches[serial].launched,
                           dispatches[serial].total, dispatches[serial].completed,
                           dispatches[serial].error == 1 ? ", GRID" : dispatches[serial].error == 2 ? ", NEEDS"
                           : dispatches[serial].doomed ? ", ended by a configuration write" : "",
                           CREDIT_BOUND));
          end
        end
      end
    end
  end

  // Follow configuration writes
  always @(posedge reg_clk) begin
    if (!reg_req) begin
      access_applied = 0;
      config_requested = 0;
    end
    if (reg_rst_n && reg_req && reg_write && !reg_ack && !access_applied && !config_requested
        && (reg_addr[7:2] == 6'h02 || reg_addr[7:6] == 2'b01)) begin
      config_requested = 1;
      config_request_cycle = cycle;
    end
    if (reg_rst_n && reg_req && reg_write && !reg_ack && !access_applied && reg_addr[7:2] == 6'h02) begin
      enable_pending = reg_wdata[15:0];
      enable_write_open = 1;
      recheck(reg_wdata[15:0]);
    end
    if (reg_rst_n && core_rst_n && reg_req && reg_ack && !access_applied) begin
      access_applied = 1;
      if (reg_write) begin
        apply_write({reg_addr[7:2], 2'b00}, reg_wdata);
      end
    end
  end

  task automatic apply_write(input logic [7:0] address, input logic [31:0] data);
    int core;
    if (address == 8'h08 || (address >= 8'h40 && address < 8'h80)) begin
      if (trace) begin
        $display("trace: cycle %0d write 0x%02x 0x%08x acknowledged", cycle, address, data);
      end
      recheck_due = 1;
      config_cycle = cycle;
      config_launches = launch_count;
    end
    if (address == 8'h08) begin
      grace_mask = enable & ~data[15:0];
      grace_left = ENABLE_GRACE;
      enable = data[15:0];
      enable_write_open = 0;
      recheck(enable);
    end else if (address == 8'h0C) begin
      flags &= ~data[7:0];
    end else if (address >= 8'h40 && address < 8'h80) begin
      core = (address - 8'h40) / 4;
      if (!enable[core] && core_count[core] == 0 && data[7:0] <= REG_SEGMENTS && data[14:8] <= 64
          && data[22:16] <= 64 && data[28:24] <= 16) begin
        total_reg[core] = data[7:0];
        total_shm[core] = data[14:8];
        total_waves[core] = data[22:16];
        total_barriers[core] = data[28:24];
      end else begin
        flags[7] = 1;
      end
      recheck(enable);
    end
  endtask

  // Mark dispatches that no enabled core can hold any more
  task automatic recheck(input logic [15:0] mask);
    int serial;
    logic [15:0] kept;
    kept = enable;
    enable = mask;
    for (int queue = 0; queue < 8; queue++) begin
      for (int position = 0; position < ring[queue].size(); position++) begin
        serial = ring[queue][position];
        if (!walk_done(serial) && !any_core_holds(dispatches[serial].reg_need, dispatches[serial].shm_need,
                                                  dispatches[serial].waves, dispatches[serial].barrier)) begin
          dispatches[serial].may_abort = 1;
        end
      end
    end
    enable = kept;
  endtask

  // Outputs stay quiet in reset
  always @(negedge core_rst_n) begin
    clear_core_domain();
    #0.01;
    if (core_edges > 3) begin
      check_reset_outputs();
    end
  end

  // Judge outputs only once the first reset has had three edges to act
  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n && core_edges > 3) begin
      check_reset_outputs();
    end
  end

  task automatic check_reset_outputs();
    if (!core_rst_n && (pkt_ready !== 1'b0 || pkt_credit !== 8'd0 || launch_valid !== 1'b0 || cmp_credit !== 2'd0)) begin
      fail($sformatf("in core reset: pkt_ready %b pkt_credit %b launch_valid %b cmp_credit %b",
                     pkt_ready, pkt_credit, launch_valid, cmp_credit));
    end
  endtask

  // Count reg_clk edges since each reset pin fell
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_time = $realtime;
    reg_fall_edges = 0;
  end

  // Judge reg_ack just after each edge, from the first edge after a pin fell
  always @(posedge reg_clk) begin
    if (!core_rst_n && $realtime > core_fall_time) begin
      core_fall_edges++;
    end
    if (!reg_rst_n && $realtime > reg_fall_time) begin
      reg_fall_edges++;
    end
    #0.5;
    if (((!core_rst_n && core_fall_edges > 0) || (!reg_rst_n && reg_fall_edges > 0)) && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high %0d reg_clk edges after core_rst_n fell, %0d after reg_rst_n fell (reg_rst_n %b, core_rst_n %b)",
                     core_rst_n ? 0 : core_fall_edges, reg_rst_n ? 0 : reg_fall_edges, reg_rst_n, core_rst_n));
    end
  end

  // Let reg_ack only fall while a reset pin is low
  always @(posedge reg_ack) begin
    if (!core_rst_n || !reg_rst_n) begin
      fail($sformatf("reg_ack rose while a domain is in reset (reg_rst_n %b, core_rst_n %b)", reg_rst_n, core_rst_n));
    end
  end

  // Let reg_ack rise only for a request
  always @(posedge reg_ack) begin
    if (!reg_req) begin
      fail("reg_ack rose while reg_req is low");
    end
  end

  // Longest run of free positions below a total
  function automatic int longest_free(input logic [127:0] used, input int total);
    int best;
    int current;
    best = 0;
    current = 0;
    for (int position = 0; position < total; position++) begin
      if (used[position]) begin
        current = 0;
      end else begin
        current++;
        if (current > best) begin
          best = current;
        end
      end
    end
    return best;
  endfunction

  // CORE_FREE as the workgroups in flight leave it, exact after the quiet time
  function automatic logic [31:0] core_free_word(input int core);
    int reg_run;
    int shm_run;
    reg_run = longest_free(reg_used[core], total_reg[core]);
    shm_run = longest_free({64'h0, shm_used[core]}, total_shm[core]);
    return {1'b0, 7'(shm_run), 8'(reg_run), 3'b0, 5'(total_barriers[core] - barriers_used[core]), 1'b0,
            7'(total_waves[core] - waves_used[core])};
  endfunction

  // Everything home: nothing held, nothing in flight
  function automatic bit drained();
    for (int queue = 0; queue < 8; queue++) begin
      if (ring[queue].size() != 0 || pending_framing[queue] != 0) begin
        return 0;
      end
    end
    return flight_total == 0;
  endfunction

  task automatic report_open();
    int serial;
    for (int queue = 0; queue < 8; queue++) begin
      for (int position = 0; position < ring[queue].size(); position++) begin
        serial = ring[queue][position];
        $display("scoreboard: queue %0d holds descriptor 0x%04x: %0d of %0d launched, %0d completed%s%s", queue,
                 dispatches[serial].descriptor, dispatches[serial].launched, dispatches[serial].total,
                 dispatches[serial].completed, dispatches[serial].ended ? ", ended" : "",
                 dispatches[serial].may_abort ? ", may abort" : "");
      end
      if (pending_framing[queue] != 0) begin
        $display("scoreboard: queue %0d owes %0d framing credits", queue, pending_framing[queue]);
      end
    end
    $display("scoreboard: %0d workgroups in flight", flight_total);
  endtask

endmodule
