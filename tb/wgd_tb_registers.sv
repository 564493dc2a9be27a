// Register port requester
`timescale 1ns/1ps

module wgd_tb_registers (
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic reg_req,
  output logic reg_write,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT = 2000;

  int errors;
  int accesses;
  bit busy;

  initial begin
    errors = 0;
    accesses = 0;
    busy = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  task automatic fail(input string message);
    $display("ERROR registers t=%0t: %s", $time, message);
    errors++;
  endtask

  // Requested access, served by one process
  bit pending;
  bit request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic [31:0] result_data;
  bit result_abandoned;

  // Serve requests with a four-phase handshake; a register port reset abandons the access
  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_RELEASE} phase_t;
  phase_t phase;
  int waited;

  initial begin
    pending = 0;
    phase = IDLE;
  end

  always @(posedge reg_clk) begin
    case (phase)
      IDLE: begin
        if (pending) begin
          result_abandoned = 0;
          busy = 1;
          reg_addr <= request_address;
          reg_write <= request_write;
          reg_wdata <= request_data;
          reg_req <= 1;
          waited = 0;
          phase = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        waited++;
        if (!reg_rst_n) begin
          result_abandoned = 1;
        end
        if (reg_ack || result_abandoned || waited >= TIMEOUT) begin
          if (waited >= TIMEOUT) begin
            fail($sformatf("no acknowledge for the access to 0x%02x", request_address));
          end
          result_data = reg_rdata;
          reg_req <= 0;
          waited = 0;
          phase = WAIT_RELEASE;
        end
      end
      default: begin
        waited++;
        if (!reg_ack || waited >= TIMEOUT) begin
          if (waited >= TIMEOUT) begin
            fail($sformatf("acknowledge of 0x%02x never fell", request_address));
          end
          accesses++;
          busy = 0;
          pending = 0;
          phase = IDLE;
        end
      end
    endcase
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit abandoned);
    request_write = write;
    request_address = address;
    request_data = data;
    pending = 1;
    wait (!pending);
    read_data = result_data;
    abandoned = result_abandoned;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit abandoned;
    access(1, address, data, ignored, abandoned);
    if (abandoned) begin
      fail($sformatf("write of 0x%02x abandoned by a register port reset", address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit abandoned;
    access(0, address, 0, data, abandoned);
    if (abandoned) begin
      fail($sformatf("read of 0x%02x abandoned by a register port reset", address));
    end
  endtask

  // Drive address, write and data while no access is open, as a requester may between accesses
  task automatic drive_idle(input bit write, input logic [7:0] address, input logic [31:0] data);
    if (phase != IDLE || pending) begin
      fail("idle pins driven during an access");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // Read and compare
  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%02x gave 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

endmodule
