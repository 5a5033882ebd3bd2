// Load context from the path fold and the PC bits that training does not get.
module lap_hash_context (
  input  wire [15:0] path_fold,
  input  wire [5:0]  pc_high,          // PC[47:42]
  input  wire [1:0]  pc_low,           // PC[1:0]
  output wire [15:0] load_context
);

  assign load_context = path_fold ^ {pc_high, pc_low, 8'h00};

endmodule
