// One-read one-write 64x64 register-file wrapper with whole-word writes. Each clock pin has a
// gate of its own: the read clock's is enabled by the read enable, the write clock's by
// write_clock_enable, which is the write enable or a signal of the same cycle that is high
// whenever the write enable is, where the write enable comes too late for the gate.
module lap_sram_64x64_1r1w (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_clock_enable,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data
);

  wire read_clk;
  wire write_clk;

  lap_macro_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  lap_macro_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
