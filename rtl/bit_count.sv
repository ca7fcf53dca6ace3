module bit_count #(
  parameter int LEVELS = 6
) (
  input  logic [(1 << LEVELS)-1:0] bits,
  output logic [LEVELS:0]          count
);

  // balanced adder tree, so that the depth grows with the logarithm of the width
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [LEVELS:0] value [(1 << LEVELS) >> level];

    for (genvar node = 0; node < ((1 << LEVELS) >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign value[node] = {{LEVELS{1'b0}}, bits[node]};
      end else begin : g_sum
        assign value[node] = g_level[level-1].value[2*node] + g_level[level-1].value[2*node+1];
      end
    end
  end

  assign count = g_level[LEVELS].value[0];

endmodule
