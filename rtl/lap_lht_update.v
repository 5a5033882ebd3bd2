// LHT entry after one training address.
module lap_lht_update (
  // The oldest delta, entry[26:15], is shifted out and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [11:0] tag,
  input  wire [11:0] address,
  output wire [63:0] result
);

  wire        hit        = entry[63] & (entry[62:51] == tag);
  wire [11:0] delta      = address - entry[14:3];
  wire [2:0]  confidence = (entry[2:0] == 3'd7) ? 3'd7 : entry[2:0] + 3'd1;

  // NEW ENTRY
  assign result[63]    = 1'b1;
  assign result[62:51] = tag;
  assign result[50:39] = hit ? delta : 12'd0;
  assign result[38:27] = hit ? entry[50:39] : 12'd0;
  assign result[26:15] = hit ? entry[38:27] : 12'd0;
  assign result[14:3]  = address;
  assign result[2:0]   = hit ? confidence : 3'd0;

endmodule
