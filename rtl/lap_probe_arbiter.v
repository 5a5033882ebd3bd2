// Probe grants, probe request registers and the steering of accepted probes.
module lap_probe_arbiter #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire                walk_clear,

  // CANDIDATES AT E7
  input  wire [LANES-1:0]    candidate,
  input  wire [LANES-1:0]    candidate_kill,
  input  wire [45*LANES-1:0] candidate_address,
  input  wire [7*LANES-1:0]  candidate_lqid,
  input  wire [2*LANES-1:0]  candidate_port,

  // PROBE PORTS
  output reg  [1:0]          probe_req_valid,
  output reg  [89:0]         probe_req_addr,
  output reg  [13:0]         probe_req_lqid,
  input  wire [1:0]          probe_req_ready,

  // ACCEPTED PROBES BY PIPE
  output reg  [3:0]          accept_valid,
  output reg  [3:0]          offer_valid,       // a probe is offered for the bank: accept_valid without the ready
  output reg  [27:0]         accept_lqid,
  output reg  [179:0]        accept_address,

  // PROBE ACCEPTED ON EACH PORT FOUR CYCLES BEFORE
  output wire [1:0]          response_expect_valid,
  output wire [3:0]          response_expect_pipe,
  output wire [13:0]         response_expect_lqid,

  output wire [1:0]          probe_events,
  output wire [5:0]          probe_drop_events
);

  localparam [2:0] LANE_COUNT = LANES[2:0];
  localparam [1:0] LAST_LANE = LANE_COUNT[1:0] - 2'd1;

  // CANDIDATES WIDENED TO FOUR LANES
  reg [3:0]   offer;
  reg [3:0]   offer_kill;
  reg [179:0] offer_address;
  reg [27:0]  offer_lqid;
  reg [7:0]   offer_port;

  always @(*) begin
    offer = 4'b0000;
    offer_kill = 4'b0000;
    offer_address = 180'd0;
    offer_lqid = 28'd0;
    offer_port = 8'd0;
    offer[LANES-1:0] = candidate;
    offer_kill[LANES-1:0] = candidate_kill;
    offer_address[45*LANES-1:0] = candidate_address;
    offer_lqid[7*LANES-1:0] = candidate_lqid;
    offer_port[2*LANES-1:0] = candidate_port;
  end

  // ROTATING GRANT OF TWO
  reg [1:0]       pointer;
  reg [2:0]       lane_sum;
  reg [1:0]       lane;
  reg [1:0]       grant_lane [0:1];
  reg [1:0]       grant_found;
  reg [3:0]       granted;
  reg [3:0]       grant_select [0:1];  // one-hot lane of each grant
  integer j;

  always @(*) begin
    grant_found = 2'b00;
    grant_lane[0] = 2'd0;
    grant_lane[1] = 2'd0;
    granted = 4'b0000;
    grant_select[0] = 4'b0000;
    grant_select[1] = 4'b0000;
    for (j = 0; j < LANES; j = j + 1) begin
      lane_sum = {1'b0, pointer} + j[2:0];
      if (lane_sum >= LANE_COUNT)
        lane_sum = lane_sum - LANE_COUNT;
      lane = lane_sum[1:0];
      if (offer[lane]) begin
        if (!grant_found[0]) begin
          grant_found[0] = 1'b1;
          grant_lane[0] = lane;
          grant_select[0][lane] = 1'b1;
          granted[lane] = 1'b1;
        end else if (!grant_found[1]) begin
          grant_found[1] = 1'b1;
          grant_lane[1] = lane;
          grant_select[1][lane] = 1'b1;
          granted[lane] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      pointer <= 2'd0;
    else if (grant_found[1])
      pointer <= grant_lane[1] == LAST_LANE ? 2'd0 : grant_lane[1] + 2'd1;
    else if (grant_found[0])
      pointer <= grant_lane[0] == LAST_LANE ? 2'd0 : grant_lane[0] + 2'd1;
  end

  // PROBE REQUEST REGISTERS
  // A killed lane keeps its grant but writes no request. The kill comes last, as a mask on the
  // muxed fields, since it is the latest input here.
  reg [1:0]  request;
  reg [44:0] request_address [0:1];
  reg [6:0]  request_lqid [0:1];
  reg [3:0]  request_pipe [0:1];
  reg [27:0] bank_lqid;
  reg [3:0]  pipe [0:1];                // one-hot pipe of each request, zero when idle
  reg [3:0]  accept_pipe [0:1];
  integer q;
  integer l;

  always @(*) begin
    for (q = 0; q < 2; q = q + 1) begin
      request[q] = (|(grant_select[q] & ~offer_kill)) & !walk_clear & reset_n;
      request_address[q] = 45'd0;
      request_lqid[q] = 7'd0;
      request_pipe[q] = 4'b0000;
      for (l = 0; l < 4; l = l + 1) begin
        request_address[q] = request_address[q] | ({45{grant_select[q][l]}} & offer_address[45*l +: 45]);
        request_lqid[q] = request_lqid[q] | ({7{grant_select[q][l]}} & offer_lqid[7*l +: 7]);
        request_pipe[q] = request_pipe[q] | ({4{grant_select[q][l]}} & (4'b0001 << offer_port[2*l +: 2]));
      end
      request_address[q] = request_address[q] & {45{request[q]}};
      request_lqid[q] = request_lqid[q] & {7{request[q]}};
      request_pipe[q] = request_pipe[q] & {4{request[q]}};
    end
    // Granted lanes are on different pipes, so each bank takes at most one lane's index.
    bank_lqid = 28'd0;
    for (l = 0; l < 4; l = l + 1)
      for (q = 0; q < 4; q = q + 1)
        if (offer_port[2*l +: 2] == q[1:0])
          bank_lqid[7*q +: 7] = bank_lqid[7*q +: 7] | ({7{grant_select[0][l] | grant_select[1][l]}} & offer_lqid[7*l +: 7]);
  end

  always @(posedge clk) begin
    for (q = 0; q < 2; q = q + 1)
      probe_req_valid[q] <= request[q];
  end

  always @(posedge clk) begin
    for (q = 0; q < 2; q = q + 1) begin
      if (request[q] | probe_req_valid[q] | !reset_n) begin
        probe_req_addr[45*q +: 45] <= request_address[q];
        probe_req_lqid[7*q +: 7] <= request_lqid[q];
        pipe[q] <= request_pipe[q];
        accept_pipe[q] <= request_pipe[q];
      end
    end
  end

  // ACCEPTANCE TO THE VALUE BUFFER
  // The accepted index is also kept steered by pipe, and the pipe register is doubled: these
  // copies feed the value-buffer row flags and clock gates behind the late ready, and the
  // original drives only the wide address mux.
  reg [27:0] accept_lqid_steered;
  wire [1:0] accepted = probe_req_valid & probe_req_ready;
  integer v;

  always @(posedge clk) begin
    if (request[0] | request[1])
      accept_lqid_steered <= bank_lqid;
  end

  always @(*) begin
    for (v = 0; v < 4; v = v + 1) begin
      accept_valid[v] = (accepted[0] & accept_pipe[0][v]) | (accepted[1] & accept_pipe[1][v]);
      offer_valid[v]  = (probe_req_valid[0] & accept_pipe[0][v]) | (probe_req_valid[1] & accept_pipe[1][v]);
      accept_lqid[7*v +: 7] = accept_lqid_steered[7*v +: 7];
      accept_address[45*v +: 45] = pipe[0][v] ? probe_req_addr[44:0] : probe_req_addr[89:45];
    end
  end

  // RESPONSE DELAY LINES
  // Each probe port keeps the pipe and LQ index of its accepted probes for four cycles, so
  // that the last stage holds the probe whose data is due at the port now.
  reg [3:0]  line_valid [0:1];
  reg [7:0]  line_pipe [0:1];
  reg [27:0] line_lqid [0:1];
  reg [1:0]  accept_pipe_number [0:1];
  integer    n;
  integer    m;

  always @(*) begin
    for (n = 0; n < 2; n = n + 1)
      accept_pipe_number[n] = {accept_pipe[n][3] | accept_pipe[n][2], accept_pipe[n][3] | accept_pipe[n][1]};
  end

  always @(posedge clk) begin
    for (n = 0; n < 2; n = n + 1) begin
      if (!reset_n)
        line_valid[n] <= 4'b0000;
      else
        line_valid[n] <= {line_valid[n][2:0], accepted[n]};
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 2; n = n + 1) begin
      if (accepted[n]) begin
        line_pipe[n][1:0] <= accept_pipe_number[n];
        line_lqid[n][6:0] <= probe_req_lqid[7*n +: 7];
      end
      for (m = 1; m < 4; m = m + 1) begin
        if (line_valid[n][m-1]) begin
          line_pipe[n][2*m +: 2] <= line_pipe[n][2*m-2 +: 2];
          line_lqid[n][7*m +: 7] <= line_lqid[n][7*m-7 +: 7];
        end
      end
    end
  end

  assign response_expect_valid = {line_valid[1][3], line_valid[0][3]};
  assign response_expect_pipe = {line_pipe[1][7:6], line_pipe[0][7:6]};
  assign response_expect_lqid = {line_lqid[1][27:21], line_lqid[0][27:21]};

  // EVENTS
  wire [3:0] not_granted = offer & ~granted & ~offer_kill;
  wire [1:0] refused = probe_req_valid & ~probe_req_ready;

  assign probe_events = accepted;
  assign probe_drop_events = {not_granted, refused};

endmodule
