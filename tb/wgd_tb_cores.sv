// Compute core farm model
`timescale 1ns/1ps

module wgd_tb_cores (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic launch_valid,
  output logic launch_ready,
  input  logic [95:0] launch_data,
  output logic cmp0_valid,
  output logic [8:0] cmp0_id,
  output logic cmp1_valid,
  output logic [8:0] cmp1_id,
  input  logic [1:0] cmp_credit
);

  localparam int CMP_CREDITS = 4;

  // Workgroups running, by core and the slot field as launched
  // The field's top bit is the slot's generation, so one record slot has two entries.
  bit running [1024];
  longint due [1024];
  longint cycle;
  int credits [2];
  int errors;
  int in_flight;
  int completions;

  // Behaviour chosen by the test
  bit hold;
  int run_min;
  int run_max;
  int ready_percent;
  bit ready_forced_low;

  // Completions asked for by the test, sent ahead of due ones
  int forced_id [2][$];
  longint forced_sent_at [2];

  initial begin
    cycle = 0;
    errors = 0;
    in_flight = 0;
    completions = 0;
    hold = 0;
    run_min = 4;
    run_max = 16;
    ready_percent = 100;
    ready_forced_low = 0;
    credits[0] = CMP_CREDITS;
    credits[1] = CMP_CREDITS;
    forced_sent_at[0] = -1;
    forced_sent_at[1] = -1;
    launch_ready = 1;
    cmp0_valid = 0;
    cmp0_id = 0;
    cmp1_valid = 0;
    cmp1_id = 0;
    for (int index = 0; index < 1024; index++) begin
      running[index] = 0;
    end
  end

  task automatic fail(input string message);
    $display("ERROR cores t=%0t: %s", $time, message);
    errors++;
  endtask

  // Complete one workgroup or a made-up slot field at the next chance
  task automatic complete(input int core, input int slot);
    forced_id[core / 8].push_back(((slot & 63) << 3) | (core % 8));
  endtask

  // Complete the workgroup that runs in a record slot, with the field it was launched with
  task automatic complete_slot(input int core, input int slot);
    complete(core, running[core * 64 + 32 + (slot & 31)] ? 32 + (slot & 31) : slot & 31);
  endtask

  // Send one completion on each lane in the same cycle
  task automatic complete_pair(input int core0, input int slot0, input int core1, input int slot1);
    if (credits[0] == 0 || credits[1] == 0 || forced_id[0].size() != 0 || forced_id[1].size() != 0) begin
      fail("completion pair asked for while a lane has no credit or other completions wait");
    end
    forced_id[0].push_back(((slot0 & 63) << 3) | (core0 % 8));
    forced_id[1].push_back(((slot1 & 63) << 3) | (core1 % 8));
  endtask

  // Let every held workgroup run out
  task automatic release_all();
    for (int index = 0; index < 1024; index++) begin
      if (running[index] && due[index] > cycle) begin
        due[index] = cycle + $urandom_range(8, 1);
      end
    end
  endtask

  function automatic bit credits_home();
    return credits[0] == CMP_CREDITS && credits[1] == CMP_CREDITS;
  endfunction

  // Abandon everything on a dispatch reset
  always @(negedge core_rst_n) begin
    for (int index = 0; index < 1024; index++) begin
      running[index] = 0;
    end
    in_flight = 0;
    credits[0] = CMP_CREDITS;
    credits[1] = CMP_CREDITS;
    forced_id[0].delete();
    forced_id[1].delete();
    cmp0_valid <= 0;
    cmp1_valid <= 0;
  end

  // Accept launches, return completions
  always @(posedge core_clk) begin
    cycle++;
    cmp0_valid <= 0;
    cmp1_valid <= 0;
    if (!core_rst_n) begin
      launch_ready <= 0;
    end else begin
      // Take a launch
      if (launch_valid && launch_ready) begin
        int core;
        int slot;
        core = launch_data[3:0];
        slot = launch_data[9:4];
        if (running[core * 64 + slot] || running[core * 64 + (slot ^ 32)]) begin
          fail($sformatf("launch to core %0d slot field %0d, whose record slot still runs a workgroup", core, slot));
        end
        running[core * 64 + slot] = 1;
        if (hold) begin
          due[core * 64 + slot] = 64'h7FFF_FFFF_FFFF_FFFF;
        end else begin
          due[core * 64 + slot] = cycle + $urandom_range(run_max, run_min);
        end
        in_flight++;
      end

      // Count returned completion credits
      for (int lane = 0; lane < 2; lane++) begin
        if (cmp_credit[lane]) begin
          credits[lane]++;
          if (credits[lane] > CMP_CREDITS) begin
            fail($sformatf("lane %0d holds %0d completion credits", lane, credits[lane]));
          end
        end
      end

      // Send one completion per lane
      for (int lane = 0; lane < 2; lane++) begin
        int chosen;
        longint earliest;
        chosen = -1;
        earliest = cycle + 1;
        if (credits[lane] > 0 && forced_id[lane].size() > 0) begin
          int identifier;
          identifier = forced_id[lane].pop_front();
          if (running[(lane * 8 + identifier[2:0]) * 64 + (identifier >> 3)]) begin
            running[(lane * 8 + identifier[2:0]) * 64 + (identifier >> 3)] = 0;
            in_flight--;
          end
          chosen = identifier;
          forced_sent_at[lane] = cycle;
        end else if (credits[lane] > 0 && in_flight > 0) begin
          for (int index = lane * 512; index < lane * 512 + 512; index++) begin
            if (running[index] && due[index] < earliest) begin
              earliest = due[index];
              chosen = ((index % 64) << 3) | ((index / 64) % 8);
            end
          end
          if (chosen >= 0) begin
            running[(lane * 8 + chosen[2:0]) * 64 + (chosen >> 3)] = 0;
            in_flight--;
          end
        end
        if (chosen >= 0) begin
          credits[lane]--;
          completions++;
          if (lane == 0) begin
            cmp0_valid <= 1;
            cmp0_id <= chosen[8:0];
          end else begin
            cmp1_valid <= 1;
            cmp1_id <= chosen[8:0];
          end
        end
      end

      // Choose the next ready
      launch_ready <= !ready_forced_low && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
