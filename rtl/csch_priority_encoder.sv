// Lowest set bit of a request vector, found by a balanced tree.
module csch_priority_encoder #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic               several,   // two or more bits set
  output logic [INDEX_W-1:0] index
);

  localparam int LEAVES = 1 << INDEX_W;

  // Each level halves the node count and settles one more index bit
  for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]   node_found;
    logic [NODES-1:0]   node_several;

    if (level == 0) begin : g_leaves
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        if (leaf < WIDTH) begin : g_used
          assign node_found[leaf] = request[leaf];
        end else begin : g_pad
          assign node_found[leaf] = 1'b0;
        end
        assign node_several[leaf] = 1'b0;
      end
    end else begin : g_merge
      logic [INDEX_W-1:0] node_index [NODES];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_found;
        logic high_found;

        assign low_found  = g_level[level-1].node_found[2*node];
        assign high_found = g_level[level-1].node_found[2*node+1];

        assign node_found[node]   = low_found | high_found;
        assign node_several[node] = g_level[level-1].node_several[2*node] | g_level[level-1].node_several[2*node+1] | (low_found & high_found);

        for (genvar bit_index = 0; bit_index < INDEX_W; bit_index++) begin : g_bit
          if (bit_index < level - 1) begin : g_lower
            assign node_index[node][bit_index] = low_found ? g_level[level-1].g_merge.node_index[2*node][bit_index] : g_level[level-1].g_merge.node_index[2*node+1][bit_index];
          end else if (bit_index == level - 1) begin : g_this
            assign node_index[node][bit_index] = ~low_found;
          end else begin : g_upper
            assign node_index[node][bit_index] = 1'b0;
          end
        end
      end
    end
  end

  assign found   = g_level[INDEX_W].node_found[0];
  assign several = g_level[INDEX_W].node_several[0];
  assign index   = g_level[INDEX_W].g_merge.node_index[0];

endmodule
