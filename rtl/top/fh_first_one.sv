// Lowest set bit

module fh_first_one #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  // Pair the nodes of each level, the lower one first
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]                  node_found;
    logic [NODES-1:0][INDEX_WIDTH-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_found = bits;
      assign node_index = '0;
    end else begin : g_pair
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                   low_found;
        logic                   high_found;
        logic [INDEX_WIDTH-1:0] low_index;
        logic [INDEX_WIDTH-1:0] high_index;

        assign low_found  = g_level[level-1].node_found[2*node];
        assign high_found = g_level[level-1].node_found[2*node+1];
        assign low_index  = g_level[level-1].node_index[2*node];
        assign high_index = g_level[level-1].node_index[2*node+1];

        assign node_found[node] = low_found | high_found;
        assign node_index[node] = low_found ? low_index : (high_index | INDEX_WIDTH'(1 << (level - 1)));
      end
    end
  end

  assign found = g_level[INDEX_WIDTH].node_found[0];
  assign index = g_level[INDEX_WIDTH].node_index[0];

endmodule
