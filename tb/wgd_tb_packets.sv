// Command processor model
`timescale 1ns/1ps

module wgd_tb_packets (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic pkt_valid,
  input  logic pkt_ready,
  output logic [2:0] pkt_queue,
  output logic pkt_last,
  output logic [127:0] pkt_data,
  input  logic [7:0] pkt_credit
);

  localparam int RING = 16;
  localparam int DEPTH = 4096;
  localparam int LEAVE_RESET_CYCLES = 6;

  // Items waiting to be sent, in order: packets by field, or single beats
  bit item_packet [DEPTH];
  bit item_last [DEPTH];
  bit item_credit [DEPTH];
  logic [2:0] item_queue [DEPTH];
  logic [127:0] item_beat [DEPTH];
  logic [127:0] item_fields [DEPTH];
  int head;
  int tail;
  bit second_beat;
  int credits [8];
  int packets_sent [8];
  int credits_returned [8];
  int errors;
  int idle_percent;
  bit in_packet;

  // Whether a credit covers the beat on the port, and how long it has waited
  bit covered;
  int held_cycles;
  int longest_hold;
  int cycles_out_of_reset;

  initial begin
    head = 0;
    tail = 0;
    second_beat = 0;
    errors = 0;
    idle_percent = 0;
    in_packet = 0;
    covered = 0;
    held_cycles = 0;
    longest_hold = 0;
    cycles_out_of_reset = 0;
    pkt_valid = 0;
    pkt_queue = 0;
    pkt_last = 0;
    pkt_data = 0;
    for (int queue = 0; queue < 8; queue++) begin
      credits[queue] = RING;
      packets_sent[queue] = 0;
      credits_returned[queue] = 0;
    end
  end

  task automatic fail(input string message);
    $display("ERROR packets t=%0t: %s", $time, message);
    errors++;
  endtask

  // Queue one beat as it is
  task automatic push_beat(input logic [2:0] queue, input logic last, input logic [127:0] data,
                           input logic takes_credit);
    item_packet[tail % DEPTH] = 0;
    item_last[tail % DEPTH] = last;
    item_credit[tail % DEPTH] = takes_credit;
    item_queue[tail % DEPTH] = queue;
    item_beat[tail % DEPTH] = data;
    tail++;
  endtask

  // Queue a packet by its fields; a forced one goes without a credit
  task automatic send(input int queue, input int descriptor, input int size_x, input int size_y, input int size_z,
                      input int origin_x, input int origin_y, input int origin_z, input int reg_need,
                      input int shm_need, input int waves, input int barrier, input bit forced);
    item_packet[tail % DEPTH] = 1;
    item_credit[tail % DEPTH] = !forced;
    item_queue[tail % DEPTH] = 3'(queue);
    item_beat[tail % DEPTH] = {16'h0, 16'(origin_z), 16'(origin_y), 16'(origin_x), 16'(size_z), 16'(size_y),
                               16'(size_x), 16'(descriptor)};
    item_fields[tail % DEPTH] = {103'h0, 1'(barrier), 3'h0, 5'(waves), 8'(shm_need), 8'(reg_need)};
    tail++;
  endtask

  function automatic int pending();
    return tail - head + (pkt_valid ? 1 : 0);
  endfunction

  function automatic bit all_credits_home();
    for (int queue = 0; queue < 8; queue++) begin
      if (credits[queue] != RING) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Drop everything on a dispatch reset
  always @(negedge core_rst_n) begin
    head = tail;
    in_packet = 0;
    second_beat = 0;
    pkt_valid <= 0;
    for (int queue = 0; queue < 8; queue++) begin
      credits[queue] = RING;
    end
  end

  // Count returned credits
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int queue = 0; queue < 8; queue++) begin
        if (pkt_credit[queue]) begin
          credits[queue]++;
          credits_returned[queue]++;
          if (credits[queue] > RING) begin
            fail($sformatf("queue %0d holds %0d credits, more than the ring", queue, credits[queue]));
          end
        end
      end
    end
  end

  // Fail a beat that a credit covers when pkt_ready stays low for two cycles in a row
  // The count starts once the block has left a core reset, which takes up to 6 cycles after the pin rises.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles_out_of_reset = 0;
      held_cycles = 0;
    end else begin
      cycles_out_of_reset++;
      if (pkt_valid && !pkt_ready && covered && cycles_out_of_reset > LEAVE_RESET_CYCLES) begin
        held_cycles++;
        if (held_cycles > longest_hold) begin
          longest_hold = held_cycles;
        end
        if (held_cycles == 2) begin
          fail($sformatf("pkt_ready low for 2 cycles in a row while a beat of queue %0d with a credit waits (the queue holds %0d more credits)",
                         pkt_queue, credits[pkt_queue]));
        end
      end else begin
        held_cycles = 0;
      end
    end
  end

  // Present beats
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pkt_valid <= 0;
    end else begin
      if (pkt_valid && pkt_ready) begin
        in_packet = !pkt_last;
      end
      if (!pkt_valid || pkt_ready) begin
        int index;
        index = head % DEPTH;
        pkt_valid <= 0;
        if (second_beat) begin
          pkt_valid <= 1;
          pkt_last <= 1;
          pkt_data <= item_fields[index];
          second_beat = 0;
          head++;
        end else if (tail != head && (in_packet || $urandom_range(99) >= idle_percent)) begin
          logic [2:0] queue;
          queue = item_queue[index];
          if (!item_credit[index] || credits[queue] > 0) begin
            if (item_credit[index]) begin
              credits[queue]--;
              packets_sent[queue]++;
            end
            pkt_valid <= 1;
            pkt_queue <= queue;
            pkt_data <= item_beat[index];
            covered = item_credit[index] || (in_packet && covered);
            if (item_packet[index]) begin
              pkt_last <= 0;
              second_beat = 1;
            end else begin
              pkt_last <= item_last[index];
              head++;
            end
          end
        end
      end
    end
  end

endmodule
