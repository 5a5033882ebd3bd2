// Two-stage reset synchronizer with a bypass for test mode.
module lap_reset_sync (
  input  wire clk,
  input  wire async_reset_n,
  input  wire test_mode,
  output wire reset_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
  end

  assign reset_n = test_mode ? async_reset_n : stage2;

endmodule
