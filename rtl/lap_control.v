// Core-domain settings, invalidate walk and event counters.
module lap_control (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_enable,
  input  wire         axi_predict_enable,
  input  wire         axi_probe_enable,
  input  wire         axi_forward_enable,
  input  wire [2:0]   axi_lht_threshold,
  input  wire [2:0]   axi_apt_threshold,
  input  wire         axi_invalidate_request,
  output wire         invalidate_ack,
  output wire         predict_enable,
  output wire         probe_enable,
  output wire         forward_enable,
  output wire [2:0]   lht_threshold,
  output wire [2:0]   apt_threshold,
  output wire         walk_active,
  output wire [7:0]   walk_row,
  output wire         walk_clear,
  input  wire [3:0]   lookup_events,       // one bit per event counted at the coming edge
  input  wire [3:0]   lane_drop_events,
  input  wire [7:0]   bank_drop_events,
  input  wire [1:0]   probe_events,
  input  wire [5:0]   probe_drop_events,
  input  wire [3:0]   hit_events,
  input  wire [3:0]   mismatch_events,
  input  wire [35:0]  train_drop_events,
  input  wire [7:0]   flush_kill_count,    // number counted at the coming edge
  output wire [287:0] counters
);

  // SETTINGS
  // The copies follow the AXI registers at every edge, in reset too, because
  // the AXI domain keeps its values through a core reset.
  reg       predict_copy;
  reg       probe_copy;
  reg       forward_copy;
  reg [2:0] lht_copy;
  reg [2:0] apt_copy;

  always @(posedge clk) begin
    predict_copy <= axi_predict_enable;
    probe_copy <= axi_probe_enable;
    forward_copy <= axi_forward_enable;
    lht_copy <= axi_lht_threshold;
    apt_copy <= axi_apt_threshold;
  end

  assign predict_enable = predict_copy;
  assign probe_enable = probe_copy;
  assign forward_enable = forward_copy;
  assign lht_threshold = lht_copy;
  assign apt_threshold = apt_copy;

  // INVALIDATE WALK
  // The walk is active through the reset, so the last reset edge acts as its
  // first edge and rows 0 to 255 follow.
  reg       walk_register;
  reg [7:0] row_register;
  reg       ack_register;

  wire walk_start = !walk_register & axi_invalidate_request & !ack_register;
  wire walk_end   = walk_register & (row_register == 8'd255);

  always @(posedge clk) begin
    if (!reset_n)
      walk_register <= 1'b1;
    else if (walk_start)
      walk_register <= 1'b1;
    else if (walk_end)
      walk_register <= 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n)
      row_register <= 8'd0;
    else if (walk_register)
      row_register <= row_register + 8'd1;
  end

  always @(posedge clk) begin
    if (!reset_n)
      ack_register <= 1'b0;
    else if (walk_end)
      ack_register <= axi_invalidate_request;
    else if (!axi_invalidate_request)
      ack_register <= 1'b0;
  end

  assign walk_active = walk_register;
  assign walk_row = row_register;
  // High through the reset as well, so that every consumer clears as at the
  // first edge of a walk.
  assign walk_clear = walk_start | !reset_n;
  assign invalidate_ack = ack_register;

  // COUNTERS
  // Events are registered on the free clock, one bit each, and summed behind the register, so
  // each counter adds them one edge after the edge at which they are counted, and the counter
  // clock gate is enabled from registers alone. The flush kills come as a number.
  wire [35:0] events [0:8];

  assign events[0] = {32'd0, lookup_events};
  assign events[1] = {32'd0, lane_drop_events};
  assign events[2] = {28'd0, bank_drop_events};
  assign events[3] = {34'd0, probe_events};
  assign events[4] = {30'd0, probe_drop_events};
  assign events[5] = {32'd0, hit_events};
  assign events[6] = {32'd0, mismatch_events};
  assign events[7] = train_drop_events;
  assign events[8] = {28'd0, flush_kill_count};

  wire [8:0] counter_pending;
  wire       counter_clk;

  lap_clock_gate u_counter_gate (
    .clk(clk),
    .enable((|counter_pending) | walk_register | !reset_n),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : counter
      localparam integer WIDTH = (k == 7) ? 36 : (k == 2 || k == 8) ? 8 : (k == 4) ? 6 : (k == 3) ? 2 : 4;

      reg [WIDTH-1:0] pending;
      reg [31:0]      value;
      wire [31:0]     increment;

      always @(posedge clk) begin
        if (!reset_n)
          pending <= {WIDTH{1'b0}};
        else
          pending <= events[k][WIDTH-1:0];
      end

      if (k == 8) begin : number
        assign increment = {24'd0, pending};
      end else begin : single
        reg     [31:0] event_sum;
        integer        e;

        always @(*) begin
          event_sum = 32'd0;
          for (e = 0; e < WIDTH; e = e + 1)
            event_sum = event_sum + {31'd0, pending[e]};
        end

        assign increment = event_sum;
      end

      always @(posedge counter_clk) begin
        if (!reset_n)
          value <= 32'd0;
        else
          value <= value + increment;
      end

      assign counter_pending[k] = |pending;
      assign counters[32*k+31:32*k] = value;
    end
  endgenerate

endmodule
