// Top with a packet ready register that no reset reaches
module wgd (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pkt_valid,
  output logic pkt_ready,
  input  logic [2:0] pkt_queue,
  input  logic pkt_last,
  input  logic [127:0] pkt_data,
  output logic [7:0] pkt_credit,
  output logic launch_valid,
  input  logic launch_ready,
  output logic [95:0] launch_data,
  input  logic cmp0_valid,
  input  logic [8:0] cmp0_id,
  input  logic cmp1_valid,
  input  logic [8:0] cmp1_id,
  output logic [1:0] cmp_credit,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic ready;

  always_ff @(posedge core_clk) begin
    ready <= ready | pkt_valid;
  end

  assign pkt_ready = ready;
  assign pkt_credit = '0;
  assign launch_valid = 1'b0;
  assign launch_data = '0;
  assign cmp_credit = '0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
