// Single-port 256x64 SRAM wrapper. The clock pin has a gate of its own, enabled by the
// macro's enable, so that the macro sees an edge only in a cycle that reads or writes.
module lap_sram_256x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire macro_clk;

  lap_macro_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
