// Rotating pick of the allocation ports for fewer than four prediction lanes.
module lap_lane_select #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire [3:0]          alloc_valid,
  input  wire [159:0]        alloc_pc,        // PC[41:2] per port
  input  wire [63:0]         alloc_context,
  input  wire [27:0]         alloc_lqid,
  output reg  [LANES-1:0]    lane_valid,
  output reg  [2*LANES-1:0]  lane_port,
  output reg  [40*LANES-1:0] lane_pc,
  output reg  [16*LANES-1:0] lane_context,
  output reg  [7*LANES-1:0]  lane_lqid,
  output reg  [3:0]          port_picked
);

  localparam [2:0] LANE_COUNT = LANES[2:0];

  // PICK FROM THE POINTER
  reg [1:0] pointer;
  reg [1:0] port;
  reg [1:0] last_port;
  reg [2:0] picked_count;
  integer   j;
  integer   n;

  always @(*) begin
    lane_valid = {LANES{1'b0}};
    lane_port = {2*LANES{1'b0}};
    lane_pc = {40*LANES{1'b0}};
    lane_context = {16*LANES{1'b0}};
    lane_lqid = {7*LANES{1'b0}};
    port_picked = 4'b0000;
    picked_count = 3'd0;
    last_port = pointer;
    for (j = 0; j < 4; j = j + 1) begin
      port = pointer + j[1:0];
      if (alloc_valid[port] && picked_count < LANE_COUNT) begin
        for (n = 0; n < LANES; n = n + 1) begin
          if (picked_count == n[2:0]) begin
            lane_valid[n] = 1'b1;
            lane_port[2*n +: 2] = port;
            lane_pc[40*n +: 40] = alloc_pc[40*port +: 40];
            lane_context[16*n +: 16] = alloc_context[16*port +: 16];
            lane_lqid[7*n +: 7] = alloc_lqid[7*port +: 7];
          end
        end
        port_picked[port] = 1'b1;
        last_port = port;
        picked_count = picked_count + 3'd1;
      end
    end
  end

  // POINTER
  // It moves after every cycle with a valid port, whether or not the lanes take the loads.
  always @(posedge clk) begin
    if (!reset_n)
      pointer <= 2'd0;
    else if (|alloc_valid)
      pointer <= last_port + 2'd1;
  end

endmodule
