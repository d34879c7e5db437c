// Lane match table lookup

module fh_lane_match #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           key_capture,
  input  logic [31:0]                    key_group,
  input  logic [15:0]                    key_port,
  input  logic [MATCH_ENTRIES-1:0][31:0] match_group,
  input  logic [MATCH_ENTRIES-1:0][15:0] match_port,
  input  logic [MATCH_ENTRIES-1:0][5:0]  match_channel,
  input  logic [MATCH_ENTRIES-1:0]       match_valid,
  output logic                           found,
  output logic [5:0]                     channel
);

  // The pick tree has 64 leaves, enough for any accepted table depth
  localparam int LEAVES = 64;
  localparam int LEVELS = 6;

  logic [MATCH_ENTRIES-1:0] hit;
  logic [LEAVES-1:0]        node_found;
  logic [LEAVES-1:0][5:0]   node_channel;

  // Compare every entry with the key
  always_comb begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      hit[entry] = match_valid[entry] & (match_group[entry] == key_group) & (match_port[entry] == key_port);
    end
  end

  // Pick the lowest hitting entry in a balanced tree, the lower half winning at each node
  always_comb begin
    node_found   = '0;
    node_channel = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      node_found[entry]   = hit[entry];
      node_channel[entry] = match_channel[entry];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < LEAVES / 2; node++) begin
        if (node < (LEAVES >> (level + 1))) begin
          node_channel[node] = node_found[2*node] ? node_channel[2*node] : node_channel[2*node+1];
          node_found[node]   = node_found[2*node] | node_found[2*node+1];
        end
      end
    end
  end

  // Register the result with the key.
  // The channel is taken in the same edge as the compare, so that a table write
  // during the frame gives it one entry, old or new, and never a mix of the two.
  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else if (key_capture) begin
      found <= node_found[0];
    end
  end

  always_ff @(posedge clk) begin
    if (key_capture) begin
      channel <= node_channel[0];
    end
  end

endmodule
