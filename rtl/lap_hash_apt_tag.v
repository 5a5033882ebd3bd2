// APT tag of a load from PC[41:2] and its context.
module lap_hash_apt_tag (
  input  wire [39:0] pc,
  input  wire [15:0] load_context,
  output wire [14:0] tag
);

  assign tag = pc[14:0] ^ pc[29:15] ^ {5'h00, pc[39:30]} ^ load_context[14:0] ^ {load_context[15], 14'h0000};

endmodule
