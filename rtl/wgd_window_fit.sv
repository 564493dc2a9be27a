// Free window test at every start position
module wgd_window_fit #(
  parameter int WIDTH = 64,
  parameter int NEED_BITS = 7
) (
  input  logic [WIDTH-1:0] used,
  input  logic [NEED_BITS-1:0] need,
  output logic [WIDTH-1:0] fits
);

  // Positions past the map end read as used, so a window that crosses the end never fits
  localparam int SPAN = WIDTH + (1 << NEED_BITS);

  logic [NEED_BITS-1:0][SPAN-1:0] block_free;
  logic [NEED_BITS:0][SPAN-1:0] window_free;

  assign block_free[0] = {{(SPAN - WIDTH){1'b0}}, ~used};
  assign window_free[0] = '1;

  // Combine blocks of 2^k free bits for each set bit k of the need
  for (genvar k = 0; k < NEED_BITS; k++) begin : g_step
    if (k + 1 < NEED_BITS) begin : g_block
      assign block_free[k+1] = block_free[k] & (block_free[k] >> (1 << k));
    end
    assign window_free[k+1] = need[k] ? (block_free[k] & (window_free[k] >> (1 << k))) : window_free[k];
  end

  assign fits = window_free[NEED_BITS][WIDTH-1:0];

endmodule
