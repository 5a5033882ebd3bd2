// LHT index and tag of a load from PC[41:2] and its context.
module lap_hash_lht (
  input  wire [39:0] pc,
  input  wire [15:0] load_context,
  output wire [10:0] index,           // row [10:3], bank [2:0]
  output wire [11:0] tag
);

  assign index = pc[10:0] ^ pc[26:16] ^ {3'b000, pc[39:32]} ^ load_context[10:0];
  assign tag = pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ {8'h00, pc[39:36]} ^ load_context[15:4];

endmodule
