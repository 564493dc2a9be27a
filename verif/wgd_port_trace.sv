// Launch and completion port trace
module wgd_port_trace (
  input logic core_clk,
  input logic launch_valid,
  input logic launch_ready,
  input logic [95:0] launch_data,
  input logic cmp0_valid,
  input logic [8:0] cmp0_id,
  input logic cmp1_valid,
  input logic [8:0] cmp1_id,
  input logic [1:0] cmp_credit,
  input logic [7:0] pkt_credit
);

  int file;
  longint unsigned cycle;
  string path;

  // Open the trace named by +port_trace
  initial begin
    file = 0;
    cycle = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "wgd_port_trace: cannot open %s", path);
      end
    end
  end

  // Write one line for each core_clk edge with a transfer or pulse
  // Cycles count every edge from time 0, so that resets within a run keep
  // both designs' numbering alike.
  always @(posedge core_clk) begin
    string line;
    cycle++;
    if (file != 0) begin
      line = "";
      if ((launch_valid && launch_ready) !== 1'b0) begin
        line = {line, $sformatf(" launch %024h", launch_data)};
      end
      if (cmp0_valid !== 1'b0) begin
        line = {line, $sformatf(" cmp0 %03h", cmp0_id)};
      end
      if (cmp1_valid !== 1'b0) begin
        line = {line, $sformatf(" cmp1 %03h", cmp1_id)};
      end
      if (cmp_credit !== 2'b00) begin
        line = {line, $sformatf(" cmp_credit %b", cmp_credit)};
      end
      if (pkt_credit !== 8'h00) begin
        line = {line, $sformatf(" pkt_credit %02h", pkt_credit)};
      end
      if (line != "") begin
        $fwrite(file, "%0d%s\n", cycle, line);
      end
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

// Trace every instance of the block
bind wgd wgd_port_trace u_port_trace (
  .core_clk(core_clk),
  .launch_valid(launch_valid),
  .launch_ready(launch_ready),
  .launch_data(launch_data),
  .cmp0_valid(cmp0_valid),
  .cmp0_id(cmp0_id),
  .cmp1_valid(cmp1_valid),
  .cmp1_id(cmp1_id),
  .cmp_credit(cmp_credit),
  .pkt_credit(pkt_credit)
);
