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
  output reg  [7:0]    lht_update_killed,   // the update's index is killed at the coming edge
  input  wire [7:0]    lht_update_drop,

  // APT UPDATES AFTER T2
  output reg  [15:0]   apt_update_valid,
  output reg  [127:0]  apt_update_row,
  output reg  [239:0]  apt_update_tag,
  output reg  [719:0]  apt_update_input,
  output reg  [111:0]  apt_update_lqid,
  output reg  [15:0]   apt_update_killed,
  input  wire [15:0]   apt_update_drop,

  output wire [35:0]   train_drop_events
);

  // FLUSH RANGE CHECK
  // A range whose ends are equal does not wrap, so it comes out empty.
  function automatic in_range;
    input [6:0] index;
    input [6:0] first;
    input [6:0] tail;
    begin
      if (first > tail)
        in_range = (index >= first) | (index < tail);
      else
        in_range = (index >= first) & (index < tail);
    end
  endfunction

  // T1 STAGE
  // The kill of the T1 edge is applied to the stage in the next cycle, from a copy of that
  // kill range, so that the training ports drive no range test.
  reg [3:0]   t1_valid;
  reg [27:0]  t1_lqid;
  reg [179:0] t1_addr;
  reg [159:0] t1_pc;
  reg         t1_kill;                 // a kill range was applied at the T1 edge
  reg [6:0]   t1_kill_first;
  reg [6:0]   t1_kill_tail;
  reg [3:0]   t1_live;
  integer p;

  always @(posedge clk) begin
    if (!reset_n | walk_clear)
      t1_valid <= 4'b0000;
    else
      t1_valid <= train_valid;
  end

  always @(posedge clk) begin
    if (!reset_n)
      t1_kill <= 1'b0;
    else
      t1_kill <= kill_valid;
  end

  always @(posedge clk) begin
    if (kill_valid) begin
      t1_kill_first <= kill_first;
      t1_kill_tail <= kill_tail;
    end
  end

  always @(*) begin
    for (p = 0; p < 4; p = p + 1)
      t1_live[p] = t1_valid[p] & !(t1_kill & in_range(t1_lqid[7*p +: 7], t1_kill_first, t1_kill_tail));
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
  wire [3:0] accepted = t1_live & record_valid & {4{!walk_active}};
  wire [3:0] whole_drop = t1_live & ~accepted;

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
      t2_enter[p] = accepted[p] & !(kill_valid & in_range(t1_lqid[7*p +: 7], kill_first, kill_tail)) & !walk_clear & reset_n;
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

  // T2 KILL
  // Each port tests its own index against the kill range, and a bank takes the test of the
  // port it chooses, so that no range test follows the choice.
  reg [3:0] t2_killed;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1)
      t2_killed[p] = kill_valid & in_range(t2_lqid[7*p +: 7], kill_first, kill_tail);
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
    lht_update_killed = 8'h00;
    for (b = 0; b < 8; b = b + 1) begin
      for (p = 3; p >= 0; p = p - 1) begin
        if (t2_lht_request[8*p + b]) begin
          lht_update_valid[b] = 1'b1;
          lht_update_row[8*b +: 8] = t2_lht_row[8*p +: 8];
          lht_update_tag[12*b +: 12] = t2_lht_tag[12*p +: 12];
          lht_update_input[12*b +: 12] = t2_addr[45*p +: 12];
          lht_update_lqid[7*b +: 7] = t2_lqid[7*p +: 7];
          lht_update_killed[b] = t2_killed[p];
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
    apt_update_killed = 16'h0000;
    for (b = 0; b < 16; b = b + 1) begin
      for (p = 3; p >= 0; p = p - 1) begin
        if (t2_apt_request[16*p + b]) begin
          apt_update_valid[b] = 1'b1;
          apt_update_row[8*b +: 8] = t2_apt_row[8*p +: 8];
          apt_update_tag[15*b +: 15] = t2_apt_tag[15*p +: 15];
          apt_update_input[45*b +: 45] = t2_addr[45*p +: 45];
          apt_update_lqid[7*b +: 7] = t2_lqid[7*p +: 7];
          apt_update_killed[b] = t2_killed[p];
        end
      end
    end
    apt_lost = 4'b0000;
    for (p = 1; p < 4; p = p + 1)
      for (q = 0; q < p; q = q + 1)
        if (|(t2_apt_request[16*p +: 16] & t2_apt_request[16*q +: 16]))
          apt_lost[p] = 1'b1;
  end

  // DROP EVENTS
  assign train_drop_events = {whole_drop, lht_lost, apt_lost, lht_update_drop, apt_update_drop};

endmodule
