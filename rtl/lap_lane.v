// One prediction lane, carrying a load from allocation to a probe candidate.
module lap_lane (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          test_enable,
  input  wire          walk_active,
  input  wire          walk_clear,
  input  wire [2:0]    lht_threshold,
  input  wire [2:0]    apt_threshold,
  input  wire          probe_enable,

  // FLUSH KILL RANGE
  input  wire          kill_valid,
  input  wire [6:0]    kill_first,
  input  wire [6:0]    kill_tail,

  // ALLOCATION, CYCLE 0
  input  wire          alloc_valid,     // allocation took this lane
  input  wire [1:0]    alloc_port,
  input  wire [39:0]   alloc_pc,        // PC[41:2]
  input  wire [15:0]   alloc_context,
  input  wire [6:0]    alloc_lqid,

  // LHT LOOKUP
  output wire [7:0]    lht_request,     // one-hot bank, zero when idle
  output wire [7:0]    lht_row,
  input  wire          lht_grant,
  input  wire [511:0]  lht_read_data,
  output wire          lht_drop,

  // IN-FLIGHT APT FIELDS
  output wire          record_write,
  output wire [6:0]    record_lqid,
  output wire [3:0]    record_apt_bank,
  output wire [7:0]    record_apt_row,

  // APT LOOKUP
  output wire [15:0]   apt_request,     // one-hot bank, zero when idle
  output wire [7:0]    apt_row,
  input  wire          apt_grant,
  input  wire [1023:0] apt_read_data,
  output wire          apt_drop,

  // PROBE CANDIDATE
  output wire          candidate,
  output wire          candidate_kill,
  output wire [44:0]   candidate_address,
  output wire [6:0]    candidate_lqid,
  output wire [1:0]    candidate_port
);

  // FLUSH RANGE CHECK
  wire kill_wrap = kill_first > kill_tail;

  function automatic flushed;
    input [6:0] index;
    begin
      if (kill_wrap)
        flushed = kill_valid & ((index >= kill_first) | (index < kill_tail));
      else
        flushed = kill_valid & (index >= kill_first) & (index < kill_tail);
    end
  endfunction

  // LANE CLOCK GATE
  // The E1 registers capture the allocation port on the free clock, so that the gate is
  // enabled from registers only.
  reg  e1_valid;
  reg  e2_valid;
  reg  e3_valid;
  reg  e4_valid;
  reg  e5_valid;
  reg  e6_valid;
  wire lane_clk;
  wire activity = e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid;

  lap_clock_gate u_gate (
    .clk         (clk),
    .enable      (activity | !reset_n | walk_active | walk_clear),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // E1 HASHES
  wire [10:0] lht_index;
  wire [11:0] lht_tag;
  wire [14:0] apt_tag;

  lap_hash_lht u_lht_hash (
    .pc           (alloc_pc),
    .load_context (alloc_context),
    .index        (lht_index),
    .tag          (lht_tag)
  );

  lap_hash_apt_tag u_apt_hash (
    .pc           (alloc_pc),
    .load_context (alloc_context),
    .tag          (apt_tag)
  );

  // E1 STAGE
  reg [6:0]  e1_lqid;
  reg [1:0]  e1_port;
  reg [11:0] e1_context;
  reg [7:0]  e1_request;
  reg [7:0]  e1_row;
  reg [11:0] e1_lht_tag;
  reg [14:0] e1_apt_tag;

  always @(posedge clk) begin
    if (!reset_n | walk_clear) begin
      e1_valid <= 1'b0;
      e1_request <= 8'h00;
    end else begin
      e1_valid <= alloc_valid;
      e1_request <= alloc_valid ? 8'h01 << lht_index[2:0] : 8'h00;
    end
  end

  always @(posedge clk) begin
    if (alloc_valid) begin
      e1_lqid <= alloc_lqid;
      e1_port <= alloc_port;
      e1_context <= alloc_context[11:0];
      e1_row <= lht_index[10:3];
      e1_lht_tag <= lht_tag;
      e1_apt_tag <= apt_tag;
    end
  end

  assign lht_request = e1_request;
  assign lht_row = e1_row;
  assign lht_drop = e1_valid & !lht_grant;

  // E2 STAGE
  // No flush check here: a load at E1 in the cycle after a flush was allocated in the flush
  // cycle, and so never took a lane.
  reg [6:0]  e2_lqid;
  reg [1:0]  e2_port;
  reg [11:0] e2_context;
  reg [7:0]  e2_select;
  reg [11:0] e2_lht_tag;
  reg [14:0] e2_apt_tag;

  always @(posedge lane_clk) begin
    if (!reset_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid & lht_grant & !walk_clear;
  end

  always @(posedge lane_clk) begin
    if (e1_valid) begin
      e2_lqid <= e1_lqid;
      e2_port <= e1_port;
      e2_context <= e1_context;
      e2_select <= e1_request;
      e2_lht_tag <= e1_lht_tag;
      e2_apt_tag <= e1_apt_tag;
    end
  end

  // E3 LHT DATA CROSSBAR
  // Only the fields that the lookup uses are carried (address[14:3] is left out).
  reg [51:0] lht_entry;
  integer b;

  always @(*) begin
    lht_entry = 52'd0;
    for (b = 0; b < 8; b = b + 1)
      lht_entry = lht_entry | ({52{e2_select[b]}} & {lht_read_data[64*b+15 +: 49], lht_read_data[64*b +: 3]});
  end

  // E3 STAGE
  reg [6:0]  e3_lqid;
  reg [1:0]  e3_port;
  reg [11:0] e3_context;
  reg [51:0] e3_entry;
  reg [11:0] e3_lht_tag;
  reg [14:0] e3_apt_tag;

  always @(posedge lane_clk) begin
    if (!reset_n)
      e3_valid <= 1'b0;
    else
      e3_valid <= e2_valid & !flushed(e2_lqid) & !walk_clear;
  end

  always @(posedge lane_clk) begin
    if (e2_valid) begin
      e3_lqid <= e2_lqid;
      e3_port <= e2_port;
      e3_context <= e2_context;
      e3_entry <= lht_entry;
      e3_lht_tag <= e2_lht_tag;
      e3_apt_tag <= e2_apt_tag;
    end
  end

  // E4 LHT CHECK AND APT INDEX
  wire        lht_entry_valid = e3_entry[51];
  wire [11:0] lht_entry_tag = e3_entry[50:39];
  wire [11:0] delta1 = e3_entry[38:27];
  wire [11:0] delta2 = e3_entry[26:15];
  wire [11:0] delta3 = e3_entry[14:3];
  wire [2:0]  lht_confidence = e3_entry[2:0];
  wire        lht_hit = lht_entry_valid & (lht_entry_tag == e3_lht_tag) & (lht_confidence >= lht_threshold);
  wire [11:0] apt_index = delta1 ^ {delta2[5:0], delta2[11:6]} ^ {delta3[2:0], delta3[11:3]} ^ e3_context;

  // A lane killed at this edge still writes the APT fields, since the same kill clears the
  // record, and the kill stays off the record's write path.
  wire lht_continue = e3_valid & lht_hit & !flushed(e3_lqid);

  assign record_write = e3_valid & lht_hit;
  assign record_lqid = e3_lqid;
  assign record_apt_bank = apt_index[3:0];
  assign record_apt_row = apt_index[11:4];

  // E4 STAGE
  reg [6:0]  e4_lqid;
  reg [1:0]  e4_port;
  reg [15:0] e4_request;
  reg [7:0]  e4_row;
  reg [14:0] e4_apt_tag;

  always @(posedge lane_clk) begin
    if (!reset_n | walk_clear) begin
      e4_valid <= 1'b0;
      e4_request <= 16'h0000;
    end else begin
      e4_valid <= lht_continue;
      e4_request <= lht_continue ? 16'h0001 << apt_index[3:0] : 16'h0000;
    end
  end

  always @(posedge lane_clk) begin
    if (e3_valid) begin
      e4_lqid <= e3_lqid;
      e4_port <= e3_port;
      e4_row <= apt_index[11:4];
      e4_apt_tag <= e3_apt_tag;
    end
  end

  assign apt_request = e4_request;
  assign apt_row = e4_row;
  assign apt_drop = e4_valid & !apt_grant & !flushed(e4_lqid);

  // E5 STAGE
  reg [6:0]  e5_lqid;
  reg [1:0]  e5_port;
  reg [15:0] e5_select;
  reg [14:0] e5_apt_tag;

  always @(posedge lane_clk) begin
    if (!reset_n)
      e5_valid <= 1'b0;
    else
      e5_valid <= e4_valid & apt_grant & !flushed(e4_lqid) & !walk_clear;
  end

  always @(posedge lane_clk) begin
    if (e4_valid) begin
      e5_lqid <= e4_lqid;
      e5_port <= e4_port;
      e5_select <= e4_request;
      e5_apt_tag <= e4_apt_tag;
    end
  end

  // E6 APT DATA CROSSBAR
  reg [63:0] apt_entry;

  always @(*) begin
    apt_entry = 64'd0;
    for (b = 0; b < 16; b = b + 1)
      apt_entry = apt_entry | ({64{e5_select[b]}} & apt_read_data[64*b +: 64]);
  end

  // E6 STAGE
  reg [6:0]  e6_lqid;
  reg [1:0]  e6_port;
  reg [63:0] e6_entry;
  reg [14:0] e6_apt_tag;

  always @(posedge lane_clk) begin
    if (!reset_n)
      e6_valid <= 1'b0;
    else
      e6_valid <= e5_valid & !flushed(e5_lqid) & !walk_clear;
  end

  always @(posedge lane_clk) begin
    if (e5_valid) begin
      e6_lqid <= e5_lqid;
      e6_port <= e5_port;
      e6_entry <= apt_entry;
      e6_apt_tag <= e5_apt_tag;
    end
  end

  // E7 APT CHECK
  wire apt_hit = e6_entry[63] & (e6_entry[62:48] == e6_apt_tag) & (e6_entry[2:0] >= apt_threshold);

  assign candidate = e6_valid & apt_hit & probe_enable;
  assign candidate_kill = flushed(e6_lqid);
  assign candidate_address = e6_entry[47:3];
  assign candidate_lqid = e6_lqid;
  assign candidate_port = e6_port;

endmodule
