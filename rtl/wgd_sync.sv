// Two-stage synchronizer
module wgd_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic unused_rst_n;

  // The stages have no reset, so that nothing but the foreign signal reaches the first stage
  assign unused_rst_n = rst_n;

  // Retime through two stages
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
