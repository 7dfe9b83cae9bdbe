// Binary tree priority encoder

module priority_encoder #(
  parameter int WIDTH = 256,
  parameter bit HIGHEST = 1'b0
) (
  input  logic [WIDTH-1:0] request,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int NODES = 2 * WIDTH - 1;

  // Level k of the tree starts at node 2 * WIDTH - 2 * (WIDTH >> k)
  logic [NODES-1:0] valid;
  logic [LEVELS-1:0] position [NODES];

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign valid[i] = request[i];
    assign position[i] = '0;
  end

  // Merge pairs, preferring the lower or the upper half
  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar n = 0; n < (WIDTH >> k); n++) begin : g_node
      localparam int NODE = 2 * WIDTH - 2 * (WIDTH >> k) + n;
      localparam int LOWER = 2 * WIDTH - 2 * (WIDTH >> (k - 1)) + 2 * n;
      localparam int UPPER = LOWER + 1;

      logic pick_upper;

      assign pick_upper = HIGHEST ? valid[UPPER] : !valid[LOWER];
      assign valid[NODE] = valid[LOWER] || valid[UPPER];
      assign position[NODE] = (pick_upper ? position[UPPER] : position[LOWER]) | (LEVELS'(pick_upper) << (k - 1));
    end
  end

  assign index = position[NODES-1];

endmodule
