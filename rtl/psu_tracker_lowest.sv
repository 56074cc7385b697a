module psu_tracker_lowest #(
  parameter int BITS = 8
) (
  input  logic [(1<<BITS)-1:0] request,
  output logic                 any,
  output logic                 several,
  output logic [BITS-1:0]      index
);

  // binary tree, each node keeping the lower of its two children, so that a
  // node at level n knows the low n bits of the index
  for (genvar level = 1; level <= BITS; level++) begin : g_level
    localparam int NODES = 1 << (BITS - level);
    logic [NODES-1:0] node_any;
    logic [NODES-1:0] node_several;
    logic [level-1:0] node_index [NODES];

    for (genvar i = 0; i < NODES; i++) begin : g_node
      logic low;
      logic high;
      if (level == 1) begin : g_leaf
        assign low = request[2*i];
        assign high = request[2*i+1];
        assign node_index[i] = !low;
        assign node_several[i] = low && high;
      end else begin : g_inner
        assign low = g_level[level-1].node_any[2*i];
        assign high = g_level[level-1].node_any[2*i+1];
        assign node_index[i] = low ? {1'b0, g_level[level-1].node_index[2*i]}
                                   : {1'b1, g_level[level-1].node_index[2*i+1]};
        assign node_several[i] = (low && high) || g_level[level-1].node_several[2*i]
                                 || g_level[level-1].node_several[2*i+1];
      end
      assign node_any[i] = low || high;
    end
  end

  assign any = g_level[BITS].node_any[0];
  assign several = g_level[BITS].node_several[0];
  assign index = g_level[BITS].node_index[0];

endmodule
