// Training stages T1 and T2 and the choice of one update per table bank.
module lap_train (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          walk_active,
  input  wire          walk_clear,

  // FLUSH KILL RANGE
  input  wire          kill_valid,
  input  wire [6:0]    kill_first,
  input  wire [6:0]    kill_tail,

  // TRAINING PORTS
  input  wire [3:0]    train_valid,
  input  wire [27:0]   train_lqid,
  input  wire [179:0]  train_addr,
  input  wire [159:0]  train_pc,

  // RECORD READ AFTER T1
  output reg  [511:0]  record_select,       // one-hot LQ index per port
  input  wire [3:0]    record_valid,
  input  wire [63:0]   record_context,
  input  wire [3:0]    record_apt_valid,
  input  wire [15:0]   record_apt_bank,
  input  wire [31:0]   record_apt_row,

  // LHT UPDATES AFTER T2
  output reg  [7:0]    lht_update_valid,
  output reg  [63:0]   lht_update_row,
  output reg  [95:0]   lht_update_tag,
  output reg  [95:0]   lht_update_input,
  output reg  [55:0]   lht_update_lqid,
  input  wire [7:0]    lht_update_drop,

  // APT UPDATES AFTER T2
  output reg  [15:0]   apt_update_valid,
  output reg  [127:0]  apt_update_row,
  output reg  [239:0]  apt_update_tag,
  output reg  [719:0]  apt_update_input,
  output reg  [111:0]  apt_update_lqid,
  input  wire [15:0]   apt_update_drop,

  output wire [3:0]    train_drop_count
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

  // T1 STAGE
  reg [3:0]   t1_valid;
  reg [27:0]  t1_lqid;
  reg [179:0] t1_addr;
  reg [159:0] t1_pc;
  integer p;

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!reset_n | walk_clear)
        t1_valid[p] <= 1'b0;
      else
        t1_valid[p] <= train_valid[p] & !flushed(train_lqid[7*p +: 7]);
    end
  end

  // The record index is registered decoded too, so that the 128:1 read is one AND-OR
  // with no decoder and no select net of hundreds of pins.
  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (train_valid[p]) begin
        t1_lqid[7*p +: 7] <= train_lqid[7*p +: 7];
        t1_addr[45*p +: 45] <= train_addr[45*p +: 45];
        t1_pc[40*p +: 40] <= train_pc[40*p +: 40];
        record_select[128*p +: 128] <= 128'd1 << train_lqid[7*p +: 7];
      end
    end
  end

  // REHASH WITH THE RECORD CONTEXT
  wire [43:0] lht_index;
  wire [47:0] lht_tag;
  wire [59:0] apt_tag;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : port
      lap_hash_lht u_lht_hash (
        .pc           (t1_pc[40*g +: 40]),
        .load_context (record_context[16*g +: 16]),
        .index        (lht_index[11*g +: 11]),
        .tag          (lht_tag[12*g +: 12])
      );

      lap_hash_apt_tag u_apt_hash (
        .pc           (t1_pc[40*g +: 40]),
        .load_context (record_context[16*g +: 16]),
        .tag          (apt_tag[15*g +: 15])
      );
    end
  endgenerate

  // WHOLE DROPS AT T2
  wire [3:0] accepted = t1_valid & record_valid & {4{!walk_active}};
  wire [3:0] whole_drop = t1_valid & ~accepted;

  // T2 STAGE
  reg [31:0]  t2_lht_request;          // one-hot bank per port, zero when idle
  reg [31:0]  t2_lht_row;
  reg [47:0]  t2_lht_tag;
  reg [63:0]  t2_apt_request;          // one-hot bank per port, zero when idle
  reg [31:0]  t2_apt_row;
  reg [59:0]  t2_apt_tag;
  reg [27:0]  t2_lqid;
  reg [179:0] t2_addr;
  reg [3:0]   t2_enter;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1)
      t2_enter[p] = accepted[p] & !flushed(t1_lqid[7*p +: 7]) & !walk_clear & reset_n;
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (t1_valid[p] | (|t2_lht_request[8*p +: 8]) | !reset_n) begin
        t2_lht_request[8*p +: 8] <= t2_enter[p] ? 8'h01 << lht_index[11*p +: 3] : 8'h00;
        t2_apt_request[16*p +: 16] <= t2_enter[p] & record_apt_valid[p] ? 16'h0001 << record_apt_bank[4*p +: 4] : 16'h0000;
      end
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (t1_valid[p]) begin
        t2_lht_row[8*p +: 8] <= lht_index[11*p+3 +: 8];
        t2_lht_tag[12*p +: 12] <= lht_tag[12*p +: 12];
        t2_apt_row[8*p +: 8] <= record_apt_row[8*p +: 8];
        t2_apt_tag[15*p +: 15] <= apt_tag[15*p +: 15];
        t2_lqid[7*p +: 7] <= t1_lqid[7*p +: 7];
        t2_addr[45*p +: 45] <= t1_addr[45*p +: 45];
      end
    end
  end

  // LOWEST PORT PER LHT BANK
  reg [3:0] lht_lost;
  integer b;
  integer q;

  always @(*) begin
    lht_update_valid = 8'h00;
    lht_update_row = 64'd0;
    lht_update_tag = 96'd0;
    lht_update_input = 96'd0;
    lht_update_lqid = 56'd0;
    for (b = 0; b < 8; b = b + 1) begin
      for (p = 3; p >= 0; p = p - 1) begin
        if (t2_lht_request[8*p + b]) begin
          lht_update_valid[b] = 1'b1;
          lht_update_row[8*b +: 8] = t2_lht_row[8*p +: 8];
          lht_update_tag[12*b +: 12] = t2_lht_tag[12*p +: 12];
          lht_update_input[12*b +: 12] = t2_addr[45*p +: 12];
          lht_update_lqid[7*b +: 7] = t2_lqid[7*p +: 7];
        end
      end
    end
    lht_lost = 4'b0000;
    for (p = 1; p < 4; p = p + 1)
      for (q = 0; q < p; q = q + 1)
        if (|(t2_lht_request[8*p +: 8] & t2_lht_request[8*q +: 8]))
          lht_lost[p] = 1'b1;
  end

  // LOWEST PORT PER APT BANK
  reg [3:0] apt_lost;

  always @(*) begin
    apt_update_valid = 16'h0000;
    apt_update_row = 128'd0;
    apt_update_tag = 240'd0;
    apt_update_input = 720'd0;
    apt_update_lqid = 112'd0;
    for (b = 0; b < 16; b = b + 1) begin
      for (p = 3; p >= 0; p = p - 1) begin
        if (t2_apt_request[16*p + b]) begin
          apt_update_valid[b] = 1'b1;
          apt_update_row[8*b +: 8] = t2_apt_row[8*p +: 8];
          apt_update_tag[15*b +: 15] = t2_apt_tag[15*p +: 15];
          apt_update_input[45*b +: 45] = t2_addr[45*p +: 45];
          apt_update_lqid[7*b +: 7] = t2_lqid[7*p +: 7];
        end
      end
    end
    apt_lost = 4'b0000;
    for (p = 1; p < 4; p = p + 1)
      for (q = 0; q < p; q = q + 1)
        if (|(t2_apt_request[16*p +: 16] & t2_apt_request[16*q +: 16]))
          apt_lost[p] = 1'b1;
  end

  // DROP COUNT
  // At most 4 whole drops and 8 lost updates meet at one edge, so 4 bits hold the sum.
  wire [35:0] drops = {whole_drop, lht_lost, apt_lost, lht_update_drop, apt_update_drop};
  reg  [1:0]  sum2 [0:17];
  reg  [2:0]  sum4 [0:8];
  reg  [3:0]  sum12 [0:2];
  integer d;

  always @(*) begin
    for (d = 0; d < 18; d = d + 1)
      sum2[d] = {1'b0, drops[2*d]} + {1'b0, drops[2*d+1]};
    for (d = 0; d < 9; d = d + 1)
      sum4[d] = {1'b0, sum2[2*d]} + {1'b0, sum2[2*d+1]};
    for (d = 0; d < 3; d = d + 1)
      sum12[d] = {1'b0, sum4[3*d]} + {1'b0, sum4[3*d+1]} + {1'b0, sum4[3*d+2]};
  end

  assign train_drop_count = sum12[0] + sum12[1] + sum12[2];

endmodule
