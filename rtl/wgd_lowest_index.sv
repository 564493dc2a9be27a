// Lowest set bit by a binary tree
module wgd_lowest_index #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SIZE = 1 << INDEX_BITS;

  logic [INDEX_BITS:0][SIZE-1:0] level_found;
  logic [INDEX_BITS:0][SIZE-1:0][INDEX_BITS-1:0] level_index;

  // Merge pairs, preferring the lower half
  always_comb begin
    level_found = '0;
    level_index = '0;
    level_found[0][WIDTH-1:0] = request;
    for (int l = 0; l < INDEX_BITS; l++) begin
      for (int n = 0; n < (SIZE >> (l + 1)); n++) begin
        level_found[l+1][n] = level_found[l][2*n] | level_found[l][2*n+1];
        if (level_found[l][2*n]) begin
          level_index[l+1][n] = level_index[l][2*n];
        end else begin
          level_index[l+1][n] = level_index[l][2*n+1] | INDEX_BITS'(1 << l);
        end
      end
    end
    found = level_found[INDEX_BITS][0];
    index = level_index[INDEX_BITS][0];
  end

endmodule
