// Simulation model of the fakeregfile_64x64 one-read one-write macro view.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  wire read_address_known  = ^raddr_in !== 1'bx;
  wire write_address_known = ^waddr_in !== 1'bx;
  wire write_known         = wen_in === 1'b1 && write_address_known;
  wire write_maybe         = wen_in !== 1'b0;

  // Both clocks come from one net in this design, so a write whose enable is
  // high at the read edge is a write at the same edge.
  wire read_collides = write_maybe && (!write_address_known || !read_address_known || waddr_in == raddr_in);

  integer row;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && read_address_known && !read_collides)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 64'bx;
  end

  // WRITE PORT
  // Mask bits select the bits written. An unknown control spoils every row it
  // might reach.
  always @(posedge wclk) begin
    if (write_known)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    else if (write_maybe && write_address_known)
      memory[waddr_in] <= 64'bx;
    else if (write_maybe)
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= 64'bx;
  end

endmodule
