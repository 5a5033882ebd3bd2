// In-flight records of every LQ index, read by training.
module lap_inflight #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire               test_enable,
  input  wire               walk_active,
  input  wire               walk_clear,

  // ALLOCATION AT THE PORT, WRITTEN AT E2
  input  wire [3:0]         alloc_valid,
  input  wire [27:0]        alloc_lqid,
  input  wire [63:0]        alloc_context,
  input  wire [3:0]         alloc_lane,        // allocation took a lane

  // APT FIELDS AT E4
  input  wire [LANES-1:0]   apt_write,
  input  wire [7*LANES-1:0] apt_write_lqid,
  input  wire [4*LANES-1:0] apt_write_bank,
  input  wire [8*LANES-1:0] apt_write_row,

  // FLUSH KILL AT EDGE C+2
  input  wire               kill_valid,
  input  wire [6:0]         kill_first,
  input  wire [6:0]         kill_tail,
  output wire [7:0]         flush_kill_count,  // counted at edge c+3

  // TRAINING READ
  input  wire [511:0]       train_select,      // one-hot LQ index per port
  output reg  [3:0]         train_valid,
  output reg  [63:0]        train_context,
  output reg  [3:0]         train_apt_valid,
  output reg  [15:0]        train_apt_bank,
  output reg  [31:0]        train_apt_row
);

  // KILL RANGE
  // The circular range is the exclusive OR of the two decodes, inverted when it does not
  // wrap. A range whose ends are equal does not wrap, so it comes out empty.
  reg  [7:0]   first_high_above;
  reg  [7:0]   first_high_equal;
  reg  [15:0]  first_low_from;
  reg  [7:0]   tail_high_below;
  reg  [7:0]   tail_high_equal;
  reg  [15:0]  tail_low_below;
  reg  [127:0] from_first;
  reg  [127:0] below_tail;
  integer      r;

  always @(*) begin
    for (r = 0; r < 8; r = r + 1) begin
      first_high_above[r] = r[2:0] > kill_first[6:4];
      first_high_equal[r] = r[2:0] == kill_first[6:4];
      tail_high_below[r] = r[2:0] < kill_tail[6:4];
      tail_high_equal[r] = r[2:0] == kill_tail[6:4];
    end
    for (r = 0; r < 16; r = r + 1) begin
      first_low_from[r] = r[3:0] >= kill_first[3:0];
      tail_low_below[r] = r[3:0] < kill_tail[3:0];
    end
    for (r = 0; r < 128; r = r + 1) begin
      from_first[r] = first_high_above[r/16] | (first_high_equal[r/16] & first_low_from[r%16]);
      below_tail[r] = tail_high_below[r/16] | (tail_high_equal[r/16] & tail_low_below[r%16]);
    end
  end

  wire         kill_straight = kill_first <= kill_tail;
  wire [127:0] kill_range = (from_first ^ below_tail ^ {128{kill_straight}}) & {128{kill_valid}};

  // TABLE CLOCK GATE
  reg  [3:0] e1_valid;
  reg        kill_counting;            // partial kill sums are loaded
  wire       table_clk;

  lap_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|e1_valid) | (|apt_write) | kill_valid | kill_counting | walk_active | walk_clear | !reset_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // E1 ALLOCATION REGISTERS
  // The record write waits for E2, since the LQ index has no time for its decode in cycle 0.
  // A walk that begins at E1 leaves these registers alone, so the record is written at E2.
  // They capture the allocation ports on the free clock and enable the table gate.
  reg [3:0]  e1_lane;
  reg [27:0] e1_lqid;
  reg [63:0] e1_context;
  integer    q;

  always @(posedge clk) begin
    if (!reset_n)
      e1_valid <= 4'b0000;
    else
      e1_valid <= alloc_valid;
  end

  always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1) begin
      if (alloc_valid[q]) begin
        e1_lane[q] <= alloc_lane[q];
        e1_lqid[7*q +: 7] <= alloc_lqid[7*q +: 7];
        e1_context[16*q +: 16] <= alloc_context[16*q +: 16];
      end
    end
  end

  // WRITE SELECTS
  // Each port and lane decodes its index once into two one-hot groups. A younger port or lane
  // wins if two name one index, which the LQ rules exclude. The valid masks the decoded index
  // after the shift, so that the unknown index of an idle lane stays out of four-state runs.
  reg [63:0]         alloc_low;
  reg [31:0]         alloc_high;
  reg [16*LANES-1:0] apt_low;
  reg [8*LANES-1:0]  apt_high;

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin
      alloc_low[16*q +: 16] = {16{e1_valid[q]}} & (16'h0001 << e1_lqid[7*q +: 4]);
      alloc_high[8*q +: 8] = 8'h01 << e1_lqid[7*q+4 +: 3];
    end
    for (q = 0; q < LANES; q = q + 1) begin
      apt_low[16*q +: 16] = {16{apt_write[q]}} & (16'h0001 << apt_write_lqid[7*q +: 4]);
      apt_high[8*q +: 8] = 8'h01 << apt_write_lqid[7*q+4 +: 3];
    end
  end

  // RECORDS
  wire [127:0]  record_valid;
  wire [127:0]  record_apt_valid;
  wire [2047:0] record_context;
  wire [511:0]  record_apt_bank;
  wire [1023:0] record_apt_row;

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : record
      reg              valid;
      reg              apt_valid;
      reg [15:0]       load_context;
      reg [3:0]        apt_bank;
      reg [7:0]        apt_row;
      reg [3:0]        alloc_hit;
      reg [3:0]        alloc_select;
      reg [LANES-1:0]  apt_hit;
      reg [LANES-1:0]  apt_select;
      reg              alloc_took_lane;
      reg [15:0]       alloc_record_context;
      reg [3:0]        apt_write_bank_select;
      reg [7:0]        apt_write_row_select;
      integer          k;

      always @(*) begin
        for (k = 0; k < 4; k = k + 1)
          alloc_hit[k] = alloc_low[16*k + i%16] & alloc_high[8*k + i/16];
        for (k = 0; k < 4; k = k + 1)
          alloc_select[k] = alloc_hit[k] & ~(|(alloc_hit >> (k + 1)));
        alloc_took_lane = |(alloc_select & e1_lane);
        alloc_record_context = 16'h0000;
        for (k = 0; k < 4; k = k + 1)
          alloc_record_context = alloc_record_context | ({16{alloc_select[k]}} & e1_context[16*k +: 16]);

        for (k = 0; k < LANES; k = k + 1)
          apt_hit[k] = apt_low[16*k + i%16] & apt_high[8*k + i/16];
        for (k = 0; k < LANES; k = k + 1)
          apt_select[k] = apt_hit[k] & ~(|(apt_hit >> (k + 1)));
        apt_write_bank_select = 4'd0;
        apt_write_row_select = 8'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          apt_write_bank_select = apt_write_bank_select | ({4{apt_select[k]}} & apt_write_bank[4*k +: 4]);
          apt_write_row_select = apt_write_row_select | ({8{apt_select[k]}} & apt_write_row[8*k +: 8]);
        end
      end

      // FLAGS
      // The allocation wins over an APT write of the same edge.
      always @(posedge table_clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
          apt_valid <= 1'b0;
        end else begin
          if (walk_clear | kill_range[i]) begin
            valid <= 1'b0;
            apt_valid <= 1'b0;
          end else if (|alloc_hit) begin
            valid <= alloc_took_lane;
            apt_valid <= 1'b0;
          end else if (|apt_hit) begin
            apt_valid <= 1'b1;
          end
        end
      end

      // CONTEXT AND APT LOCATION
      always @(posedge table_clk) begin
        if (|alloc_hit)
          load_context <= alloc_record_context;
        if ((|apt_hit) & !(|alloc_hit)) begin
          apt_bank <= apt_write_bank_select;
          apt_row <= apt_write_row_select;
        end
      end

      assign record_valid[i] = valid;
      assign record_apt_valid[i] = apt_valid;
      assign record_context[16*i +: 16] = load_context;
      assign record_apt_bank[4*i +: 4] = apt_bank;
      assign record_apt_row[8*i +: 8] = apt_row;
    end
  endgenerate

  // TRAINING READS
  reg [29:0] read_word;
  integer    t;
  integer    j;

  always @(*) begin
    for (t = 0; t < 4; t = t + 1) begin
      read_word = 30'd0;
      for (j = 0; j < 128; j = j + 1)
        read_word = read_word | ({30{train_select[128*t + j]}} &
                    {record_valid[j], record_apt_valid[j], record_context[16*j +: 16], record_apt_bank[4*j +: 4], record_apt_row[8*j +: 8]});
      train_valid[t] = read_word[29];
      train_apt_valid[t] = read_word[28];
      train_context[16*t +: 16] = read_word[27:12];
      train_apt_bank[4*t +: 4] = read_word[11:8];
      train_apt_row[8*t +: 8] = read_word[7:0];
    end
  end

  // FLUSH KILL COUNT
  // Sixteen sums of 8 killed records are registered at edge c+2 and added in the next cycle.
  // The kill range is empty outside the kill cycle, so the sums return to zero at the next
  // edge, for which kill_counting keeps the clock running.
  wire [127:0] killed = record_valid & kill_range;
  reg  [1:0]   sum2 [0:63];
  reg  [2:0]   sum4 [0:31];
  reg  [3:0]   sum8 [0:15];
  reg  [63:0]  kill_sums;
  integer      s;

  always @(*) begin
    for (s = 0; s < 64; s = s + 1)
      sum2[s] = {1'b0, killed[2*s]} + {1'b0, killed[2*s+1]};
    for (s = 0; s < 32; s = s + 1)
      sum4[s] = {1'b0, sum2[2*s]} + {1'b0, sum2[2*s+1]};
    for (s = 0; s < 16; s = s + 1)
      sum8[s] = {1'b0, sum4[2*s]} + {1'b0, sum4[2*s+1]};
  end

  always @(posedge table_clk) begin
    if (!reset_n) begin
      kill_counting <= 1'b0;
      kill_sums <= 64'd0;
    end else begin
      kill_counting <= kill_valid;
      for (s = 0; s < 16; s = s + 1)
        kill_sums[4*s +: 4] <= sum8[s];
    end
  end

  reg [7:0] kill_total;

  always @(*) begin
    kill_total = 8'd0;
    for (s = 0; s < 16; s = s + 1)
      kill_total = kill_total + {4'h0, kill_sums[4*s +: 4]};
  end

  assign flush_kill_count = kill_total;

endmodule
