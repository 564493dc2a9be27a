# Unknown values on the control outputs
"""Run a short four-state simulation and look for X on the control outputs.

The bench, written into the work folder, holds both resets low from time 0
with every input at a known value, and from three reg_clk cycles on samples
pkt_ready, pkt_credit, launch_valid and cmp_credit at every falling core_clk
edge and reg_ack at every falling reg_clk edge. After the resets end, the
inputs stay idle for 100 cycles. A short burst of traffic follows: a
register read and write, one packet of three workgroups on queue 0, the
three launches taken with launch_ready high, a completion for each on its
lane, and the packet's credit. The simulation must end with no sample
unknown and with every expected transfer seen.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

import scan_shift

BENCH = r"""// Written by scripts/xprop_check.py for one simulation run
`timescale 1ns/1ps
module xprop_bench;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic pkt_valid = 0;
  logic [2:0] pkt_queue = 0;
  logic pkt_last = 0;
  logic [127:0] pkt_data = 0;
  logic launch_ready = 0;
  logic cmp0_valid = 0;
  logic [8:0] cmp0_id = 0;
  logic cmp1_valid = 0;
  logic [8:0] cmp1_id = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [16:0] scan_in = 0;
  wire pkt_ready;
  wire [7:0] pkt_credit;
  wire launch_valid;
  wire [95:0] launch_data;
  wire [1:0] cmp_credit;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  wgd dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;

  // Sample the control outputs
  bit checking = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown = 0;
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({pkt_ready, pkt_credit, launch_valid, cmp_credit})) begin
        unknown++;
        if (unknown <= 20)
          $display("XPROP unknown at %0t: pkt_ready %b pkt_credit %b launch_valid %b cmp_credit %b",
                   $realtime, pkt_ready, pkt_credit, launch_valid, cmp_credit);
      end
    end
  end
  always @(negedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 20)
          $display("XPROP unknown at %0t: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Count transfers and record launches
  int launches = 0;
  int completions = 0;
  int completion_credits = 0;
  int packet_credits = 0;
  int register_accesses = 0;
  logic [3:0] launch_core [$];
  logic [5:0] launch_slot [$];
  always @(posedge core_clk) begin
    if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
      launches++;
      launch_core.push_back(launch_data[3:0]);
      launch_slot.push_back(launch_data[9:4]);
      $display("XPROP launch %0d at %0t: core %0d slot %0d", launches, $realtime, launch_data[3:0], launch_data[9:4]);
    end
    if (cmp_credit[0] === 1'b1) completion_credits++;
    if (cmp_credit[1] === 1'b1) completion_credits++;
    for (int queue = 0; queue < 8; queue++)
      if (pkt_credit[queue] === 1'b1) packet_credits++;
  end

  // Run one register access
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    for (int cycle = 0; cycle < 100 && reg_ack !== 1'b1; cycle++)
      @(negedge reg_clk);
    if (reg_ack === 1'b1) begin
      register_accesses++;
      $display("XPROP register %s 0x%02h at %0t, read data 0x%08h", write ? "write" : "read", address, $realtime, reg_rdata);
    end
    reg_req = 0;
    for (int cycle = 0; cycle < 100 && reg_ack !== 1'b0; cycle++)
      @(negedge reg_clk);
  endtask

  // Send one packet beat
  task automatic packet_beat(input logic [2:0] queue, input logic last, input logic [127:0] data);
    @(negedge core_clk);
    pkt_valid = 1;
    pkt_queue = queue;
    pkt_last = last;
    pkt_data = data;
    @(posedge core_clk);
    for (int cycle = 0; cycle < 100 && pkt_ready !== 1'b1; cycle++)
      @(posedge core_clk);
    @(negedge core_clk);
    pkt_valid = 0;
    pkt_last = 0;
    pkt_data = 0;
  endtask

  initial begin
    // Hold both resets from time 0, then start sampling
    $timeformat(-9, 3, " ns", 0);
    #12;
    checking = 1;
    $display("XPROP sampling from %0t, resets low", $realtime);
    #8;
    @(negedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    $display("XPROP resets released at %0t", $realtime);

    // Stay idle
    repeat (100) @(negedge core_clk);
    $display("XPROP idle to %0t", $realtime);

    // Read BLOCK_INFO and write PRIORITY
    register_access(0, 8'h14, 0);
    register_access(1, 8'h04, 32'h7);

    // Send a packet of three workgroups and take its launches
    launch_ready = 1;
    packet_beat(3'd0, 0, {16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd1, 16'd3, 16'h0012});
    packet_beat(3'd0, 1, {103'd0, 1'b0, 5'd1, 8'd0, 8'd1});
    for (int cycle = 0; cycle < 200 && launches < 3; cycle++)
      @(negedge core_clk);

    // Complete each launch on its lane
    repeat (4) @(negedge core_clk);
    while (launch_core.size() > 0) begin
      logic [3:0] core;
      logic [5:0] slot;
      core = launch_core.pop_front();
      slot = launch_slot.pop_front();
      @(negedge core_clk);
      if (core[3]) begin
        cmp1_valid = 1;
        cmp1_id = {slot, core[2:0]};
      end else begin
        cmp0_valid = 1;
        cmp0_id = {slot, core[2:0]};
      end
      completions++;
      @(negedge core_clk);
      cmp0_valid = 0;
      cmp1_valid = 0;
      cmp0_id = 0;
      cmp1_id = 0;
    end
    for (int cycle = 0; cycle < 500 && packet_credits < 1; cycle++)
      @(negedge core_clk);

    // Stay idle again
    repeat (100) @(negedge core_clk);
    $display("XPROP SUMMARY core_samples %0d reg_samples %0d unknown %0d launches %0d completions %0d completion_credits %0d packet_credits %0d register_accesses %0d",
             core_samples, reg_samples, unknown, launches, completions, completion_credits, packet_credits, register_accesses);
    if (unknown != 0)
      $error("XPROP %0d unknown samples of the control outputs", unknown);
    $finish;
  end
endmodule
"""

EXPECTED = {"launches": 3, "completions": 3, "completion_credits": 3, "packet_credits": 1, "register_accesses": 2}


def finish(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} 0_unknown")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="four-state simulator command with its fixed options")
    parser.add_argument("--sources", nargs="+", required=True, type=pathlib.Path, help="design sources")
    parser.add_argument("--cell-models", nargs="*", default=[], type=pathlib.Path,
                        help="models of the kit's cells that the sources instantiate")
    parser.add_argument("--netlist", type=pathlib.Path,
                        help="a netlist to simulate in place of the RTL, with the macros' models as sources")
    parser.add_argument("--kit-models", type=pathlib.Path, help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the bench and the log")
    parser.add_argument("--name", default="xprop", help="name of the check in its result line")
    args = parser.parse_args()

    # Write the bench
    for path in [*args.sources, *args.cell_models]:
        if not path.is_file():
            print(f"xprop: missing file {path}")
            finish(args.name, False, "error")
    args.work.mkdir(parents=True, exist_ok=True)
    bench = args.work / "xprop_bench.sv"
    bench.write_text(BENCH)
    print(f"xprop: wrote {bench}")

    # Write the cell models of a netlist
    # The same models serve as in the scan shift simulation: the kit's for
    # logic, and state elements whose outputs change 10 ps after the clock.
    sources = list(args.sources)
    if args.netlist:
        if not args.netlist.is_file() or args.kit_models is None:
            print(f"xprop: missing netlist {args.netlist} or the folder of the kit's models")
            finish(args.name, False, "error")
        models = args.work / "xprop_cells.v"
        try:
            masters = {master for master, _, _ in scan_shift.read_netlist(args.netlist)[2]}
            scan_shift.write_cell_models(masters, args.kit_models, models)
        except scan_shift.NetlistError as error:
            print(f"xprop: {error}")
            finish(args.name, False, "error")
        sources = [models, args.netlist, *sources]
        print(f"xprop: simulating {args.netlist} with {len(masters)} cell models in {models}")

    # Run the simulation
    log = args.work / "xprop.log"
    command = [*shlex.split(args.sim), "--top", "xprop_bench", *map(str, sources), *map(str, args.cell_models), str(bench)]
    print(f"xprop: running the simulator on {len(sources)} sources, log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("XPROP"):
            print(f"xprop: {line[6:]}")

    # Judge the run
    summary = re.search(r"^XPROP SUMMARY (.*)$", text, re.M)
    if summary is None:
        print(text[-3000:])
        print(f"xprop: the simulation ended without its summary (exit {result.returncode})")
        finish(args.name, False, "error")
    figures = dict(re.findall(r"(\w+) (\d+)", summary.group(1)))
    figures = {key: int(value) for key, value in figures.items()}
    passed = result.returncode == 0 and figures.get("unknown") == 0
    if figures.get("core_samples", 0) < 100 or figures.get("reg_samples", 0) < 10:
        print("xprop: too few samples were taken")
        passed = False
    for key, wanted in EXPECTED.items():
        if figures.get(key) != wanted:
            print(f"xprop: {figures.get(key)} {key.replace('_', ' ')}, {wanted} expected, so the traffic did not run")
            passed = False
    print(f"xprop: simulator exit {result.returncode}")
    finish(args.name, passed, f"{figures.get('unknown')}_unknown")


if __name__ == "__main__":
    main()
