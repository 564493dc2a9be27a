// Longest free run by a serial scan
module wgd_run_scan #(
  parameter int WIDTH = 64,
  parameter int RUN_BITS = 7,
  parameter int SUM_WIDTH = 11
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] used,
  input  logic [WIDTH-1:0] taken,
  input  logic [SUM_WIDTH-1:0] applied,
  output logic [RUN_BITS-1:0] run,
  output logic [SUM_WIDTH-1:0] run_applied
);

  localparam int CHUNKS = (WIDTH + 7) / 8;
  localparam int COUNT_BITS = $clog2(CHUNKS);
  localparam int LOW_BITS = (CHUNKS - 1) * 8;

  logic [CHUNKS*8-1:0] snapshot;
  logic [CHUNKS*8-1:0] used_padded;
  logic [CHUNKS*8-1:0] taken_padded;
  logic [7:0] top_chunk;
  logic prepare;
  logic [SUM_WIDTH-1:0] snapshot_applied;
  logic [COUNT_BITS-1:0] count;
  logic [RUN_BITS-1:0] current;
  logic [RUN_BITS-1:0] best;
  logic last;
  logic [7:0] chunk_free;
  logic [3:0] prefix;
  logic [3:0] suffix;
  logic [3:0] inner;
  logic [7:0] prefix_thermometer;
  logic [7:0] suffix_thermometer;
  logic [7:0] inner_thermometer;
  logic [7:0][7:0] window_free;
  logic [RUN_BITS-1:0] joined;
  logic [RUN_BITS-1:0] best_next;
  logic [RUN_BITS-1:0] current_next;

  // Select the chunk under scan
  assign used_padded = {{(CHUNKS * 8 - WIDTH){1'b1}}, used};
  assign taken_padded = {{(CHUNKS * 8 - WIDTH){1'b0}}, taken};
  assign prepare = (count == COUNT_BITS'(CHUNKS - 2));
  assign last = (count == COUNT_BITS'(CHUNKS - 1));
  assign chunk_free = ~snapshot[count*8 +: 8];

  // Measure the runs at both ends and inside the chunk
  assign prefix_thermometer[0] = chunk_free[0];
  assign suffix_thermometer[0] = chunk_free[7];
  assign window_free[0] = chunk_free;

  for (genvar i = 1; i < 8; i++) begin : g_chunk
    assign prefix_thermometer[i] = prefix_thermometer[i-1] & chunk_free[i];
    assign suffix_thermometer[i] = suffix_thermometer[i-1] & chunk_free[7-i];
    assign window_free[i] = window_free[i-1] & (chunk_free >> i);
  end

  for (genvar i = 0; i < 8; i++) begin : g_inner
    assign inner_thermometer[i] = |window_free[i];
  end

  always_comb begin
    prefix = '0;
    suffix = '0;
    inner = '0;
    for (int i = 0; i < 8; i++) begin
      prefix = prefix + 4'(prefix_thermometer[i]);
      suffix = suffix + 4'(suffix_thermometer[i]);
      inner = inner + 4'(inner_thermometer[i]);
    end
  end

  // Extend the open run and keep the longest
  always_comb begin
    joined = current + RUN_BITS'(prefix);
    best_next = best;
    if (joined > best_next) begin
      best_next = joined;
    end
    if (RUN_BITS'(inner) > best_next) begin
      best_next = RUN_BITS'(inner);
    end
    if (prefix_thermometer[7]) begin
      current_next = joined;
    end else begin
      current_next = RUN_BITS'(suffix);
    end
  end

  // Step through the chunks
  always_ff @(posedge clk) begin
    if (reset || last) begin
      count <= '0;
      current <= '0;
      best <= '0;
    end else begin
      count <= count + 1'b1;
      current <= current_next;
      best <= best_next;
    end
  end

  // Take a new snapshot in two steps as the scan ends
  // A pick in stage 2 when the snapshot is taken searched the map of two edges before, so the
  // snapshot leaves out the free of the previous edge as well and adds the last range taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= used_padded;
      top_chunk <= used_padded[LOW_BITS +: 8];
      snapshot_applied <= applied;
    end else if (prepare) begin
      snapshot[LOW_BITS-1:0] <= used_padded[LOW_BITS-1:0];
      top_chunk <= used_padded[LOW_BITS +: 8];
    end else if (last) begin
      snapshot[LOW_BITS-1:0] <= snapshot[LOW_BITS-1:0] | taken_padded[LOW_BITS-1:0];
      snapshot[LOW_BITS +: 8] <= top_chunk | taken_padded[LOW_BITS +: 8];
      snapshot_applied <= applied;
    end
  end

  // Publish the run with the applied sum of its snapshot
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= '0;
      run_applied <= '0;
    end else if (last) begin
      run <= best_next;
      run_applied <= snapshot_applied;
    end
  end

endmodule
