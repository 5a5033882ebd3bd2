// APT entry after one training address.
module lap_apt_update (
  input  wire [63:0] entry,
  input  wire [14:0] tag,
  input  wire [44:0] address,
  output wire [63:0] result
);

  wire       hit          = entry[63] & (entry[62:48] == tag);
  wire       same_address = entry[47:3] == address;
  wire       above_zero   = entry[2:0] != 3'd0;
  wire [2:0] raised       = (entry[2:0] == 3'd7) ? 3'd7 : entry[2:0] + 3'd1;
  wire [2:0] lowered      = above_zero ? entry[2:0] - 3'd1 : 3'd0;

  // NEW ENTRY
  // The stored address is kept on a hit with nonzero confidence. Where it equals the input the
  // choice does not matter, so the select waits for the tag compare only.
  assign result[63]    = 1'b1;
  assign result[62:48] = tag;
  assign result[47:3]  = (hit & above_zero) ? entry[47:3] : address;
  assign result[2:0]   = hit ? (same_address ? raised : lowered) : 3'd0;

endmodule
