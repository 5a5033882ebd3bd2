// Simulation model of the fakeram_256x64 single-port macro view.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  wire address_known = ^addr_in !== 1'bx;
  wire read_known    = ce_in === 1'b1 && we_in === 1'b0 && address_known;
  wire write_known   = ce_in === 1'b1 && we_in === 1'b1 && address_known;
  wire write_maybe   = ce_in !== 1'b0 && we_in !== 1'b0;

  integer row;

  // READ PORT
  // A write, or an access with unknown controls, leaves the output undefined.
  always @(posedge clk) begin
    if (read_known)
      rd_out <= memory[addr_in];
    else if (ce_in !== 1'b0)
      rd_out <= 64'bx;
  end

  // WRITE PORT
  // A write with an unknown control or row spoils every row it might reach.
  always @(posedge clk) begin
    if (write_known)
      memory[addr_in] <= wd_in;
    else if (write_maybe && address_known)
      memory[addr_in] <= 64'bx;
    else if (write_maybe)
      for (row = 0; row < 256; row = row + 1)
        memory[row] <= 64'bx;
  end

endmodule
