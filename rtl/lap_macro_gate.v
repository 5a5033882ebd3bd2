// Clock gate of one macro clock pin: a gating cell of the second size, so that the group gates'
// cell stays theirs alone, and a clock buffer that drives the macro pin within the slew targets.
// The enable is the pin's own enable of the same cycle, or a signal of the same cycle that is
// high whenever the pin is used; test_enable opens the gate in scan shift.
module lap_macro_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  wire cell_clk;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(cell_clk)
  );

  BUFx12f_ASAP7_75t_R u_driver (
    .A(cell_clk),
    .Y(gated_clk)
  );

endmodule
