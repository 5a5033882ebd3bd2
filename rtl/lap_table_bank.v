// One LHT or APT bank: its table macro, the bank arbitration and the two-entry update queue.
module lap_table_bank #(
  parameter LANES      = 4,
  parameter APT        = 0,
  parameter TAG_BITS   = 12,
  parameter INPUT_BITS = 12
) (
  input  wire                  clk,
  input  wire                  macro_clk,         // free clock, gated at the macro
  input  wire                  test_enable,
  input  wire                  reset_n,
  input  wire                  walk_active,
  input  wire [7:0]            walk_row,
  input  wire                  walk_clear,
  input  wire [LANES-1:0]      lookup_valid,
  input  wire [LANES*8-1:0]    lookup_row,
  output wire [LANES-1:0]      lookup_grant,
  output wire [63:0]           read_data,
  input  wire                  update_valid,
  input  wire [7:0]            update_row,
  input  wire [TAG_BITS-1:0]   update_tag,
  input  wire [INPUT_BITS-1:0] update_input,
  input  wire [6:0]            update_lqid,
  input  wire                  update_killed,     // the update's index is killed at the coming edge
  output wire                  update_drop,
  input  wire                  kill_valid,
  input  wire [6:0]            kill_first,
  input  wire [6:0]            kill_tail,
  output wire                  busy
);

  localparam [1:0] WAITING = 2'd0;
  localparam [1:0] READING = 2'd1;
  localparam [1:0] HOLDING = 2'd2;

  genvar k;
  genvar j;
  genvar s;
  integer lane;
  integer slot;

  // QUEUE REGISTERS
  // Slot s sits at the s-th field of each vector. Until its read returns, an entry keeps its
  // first input in the low bits of its word and its second in entry_input. An entry that holds
  // its word may keep one input in entry_input that is applied only when the word is written or
  // the next merge comes, so that no path runs through two update rules.
  reg  [1:0]              entry_valid;
  reg                     oldest;              // slot of the oldest entry
  reg  [3:0]              entry_state;
  reg  [1:0]              entry_second;        // the second input register is in use
  reg  [15:0]             entry_row;
  reg  [2*TAG_BITS-1:0]   entry_tag;
  reg  [13:0]             entry_lqid;          // youngest merged LQ index
  reg  [7:0]              entry_age;
  reg  [127:0]            entry_word;
  reg  [2*INPUT_BITS-1:0] entry_input;         // second input

  wire youngest = ~oldest;

  // SLOT STATUS
  wire [1:0] waiting;
  wire [1:0] reading;
  wire [1:0] holding;

  generate
    for (s = 0; s < 2; s = s + 1) begin : status
      assign waiting[s] = entry_valid[s] & (entry_state[2*s +: 2] == WAITING);
      assign reading[s] = entry_valid[s] & (entry_state[2*s +: 2] == READING);
      assign holding[s] = entry_valid[s] & (entry_state[2*s +: 2] == HOLDING);
    end
  endgenerate

  wire       oldest_waiting = waiting[oldest];
  wire       oldest_reading = reading[oldest];
  wire       oldest_holding = holding[oldest];
  wire       oldest_urgent  = (&entry_valid) | entry_age[4*oldest+3];
  wire [7:0] oldest_row     = entry_row[8*oldest +: 8];
  wire [7:0] youngest_row   = entry_row[8*youngest +: 8];

  // BANK DECISION
  wire any_lookup   = |lookup_valid;
  wire forced_write = ~walk_active & oldest_holding & oldest_urgent;
  wire forced_read  = ~walk_active & oldest_waiting & oldest_urgent;
  wire write_entry  = ~walk_active & oldest_holding & (oldest_urgent | ~any_lookup);
  wire lookup_read  = ~walk_active & ~forced_write & ~forced_read & any_lookup;
  wire idle_read    = ~walk_active & ~write_entry & ~forced_read & ~any_lookup & (|waiting);
  wire queue_read   = forced_read | idle_read;
  wire queue_slot   = oldest_waiting ? oldest : youngest;

  // LOOKUP LANES
  // Rows are compared pairwise, and with both entries, so that the grant and an entry's shared
  // read come two gates after a compare.
  wire [LANES-1:0] lookup_first;
  wire [LANES-1:0] lookup_share;
  wire [LANES-1:0] oldest_match;
  wire [LANES-1:0] youngest_match;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : lookup
      wire [LANES-1:0] lower = lookup_valid & ~({LANES{1'b1}} << k);
      wire [LANES-1:0] same_row;

      for (j = 0; j < LANES; j = j + 1) begin : pair
        if (j < k) begin : below
          assign same_row[j] = lookup_row[8*k +: 8] == lookup_row[8*j +: 8];
        end else begin : above
          assign same_row[j] = j == k;
        end
      end

      assign lookup_first[k]   = lookup_valid[k] & ~(|lower);
      assign lookup_share[k]   = lookup_valid[k] & (|(lookup_first & same_row));
      assign oldest_match[k]   = lookup_row[8*k +: 8] == oldest_row;
      assign youngest_match[k] = lookup_row[8*k +: 8] == youngest_row;
    end
  endgenerate

  reg [7:0] winner_row;

  always @* begin
    winner_row = 8'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      winner_row = winner_row | (lookup_row[8*lane +: 8] & {8{lookup_first[lane]}});
  end

  wire [LANES-1:0] forced_share = lookup_valid & oldest_match;

  assign lookup_grant = ({LANES{forced_read}} & forced_share) | ({LANES{lookup_read}} & lookup_share);

  // TABLE MACRO
  // An entry that is reading makes the younger one the only candidate for an idle read.
  wire [7:0]  queue_row    = oldest_reading ? youngest_row : oldest_row;
  wire        sram_enable  = walk_active | write_entry | queue_read | lookup_read;
  wire        sram_write   = walk_active | write_entry;
  wire [7:0]  sram_address = walk_active ? walk_row : (lookup_read ? winner_row : queue_row);
  wire [63:0] write_word;

  lap_sram_256x64 u_sram (
    .clk(macro_clk),
    .test_enable(test_enable),
    .enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(write_word & {64{~walk_active}}),
    .read_data(read_data)
  );

  // ENTRY OF AN UPDATE
  // Rules 1 and 2 see every entry that is not written at this edge. At most one entry can
  // match the row, since a second entry of a row is made only beside a write of the first.
  wire [1:0] written;
  wire [1:0] row_match;
  wire [1:0] merge;
  wire [1:0] start_read;

  generate
    for (s = 0; s < 2; s = s + 1) begin : match
      wire tag_match    = entry_tag[TAG_BITS*s +: TAG_BITS] == update_tag;
      wire pending_full = ~holding[s] & entry_second[s];
      wire shares_read  = waiting[s] & (|(lookup_first & (s == oldest ? oldest_match : youngest_match)));

      assign written[s]    = write_entry & (oldest == s);
      assign row_match[s]  = entry_valid[s] & ~written[s] & (entry_row[8*s +: 8] == update_row);
      assign merge[s]      = update_valid & ~walk_active & row_match[s] & tag_match & ~pending_full;
      assign start_read[s] = (queue_read & (queue_slot == s)) | (lookup_read & shares_read);
    end
  endgenerate

  wire room     = ~(&entry_valid) | write_entry;
  wire create   = update_valid & ~walk_active & ~(|row_match) & room;
  wire new_slot = entry_valid[youngest] ? oldest : youngest;

  assign update_drop = update_valid & ~(|merge) & ~create;

  // UPDATE RULES
  // The entry that is reading applies its first input to the macro output. Each slot applies
  // its second input to its word, for the write of the oldest entry and before a merge takes
  // the second input register. The reading slot is registered when its read starts, since at
  // most one slot reads at a time, so that the operand select comes straight from a flop.
  reg         read_slot;
  wire [63:0] read_result;
  wire [63:0] slot_result0;
  wire [63:0] slot_result1;

  generate
    if (APT) begin : apt_rule
      lap_apt_update u_update_read (
        .entry(read_data),
        .tag(entry_tag[TAG_BITS*read_slot +: TAG_BITS]),
        .address(entry_word[64*read_slot +: INPUT_BITS]),
        .result(read_result)
      );

      lap_apt_update u_update_slot0 (
        .entry(entry_word[63:0]),
        .tag(entry_tag[TAG_BITS-1:0]),
        .address(entry_input[INPUT_BITS-1:0]),
        .result(slot_result0)
      );

      lap_apt_update u_update_slot1 (
        .entry(entry_word[127:64]),
        .tag(entry_tag[2*TAG_BITS-1:TAG_BITS]),
        .address(entry_input[2*INPUT_BITS-1:INPUT_BITS]),
        .result(slot_result1)
      );
    end else begin : lht_rule
      lap_lht_update u_update_read (
        .entry(read_data),
        .tag(entry_tag[TAG_BITS*read_slot +: TAG_BITS]),
        .address(entry_word[64*read_slot +: INPUT_BITS]),
        .result(read_result)
      );

      lap_lht_update u_update_slot0 (
        .entry(entry_word[63:0]),
        .tag(entry_tag[TAG_BITS-1:0]),
        .address(entry_input[INPUT_BITS-1:0]),
        .result(slot_result0)
      );

      lap_lht_update u_update_slot1 (
        .entry(entry_word[127:64]),
        .tag(entry_tag[2*TAG_BITS-1:TAG_BITS]),
        .address(entry_input[2*INPUT_BITS-1:INPUT_BITS]),
        .result(slot_result1)
      );
    end
  endgenerate

  wire [127:0] slot_result = {slot_result1, slot_result0};
  wire [127:0] slot_word;

  generate
    for (s = 0; s < 2; s = s + 1) begin : applied
      assign slot_word[64*s +: 64] = entry_second[s] ? slot_result[64*s +: 64] : entry_word[64*s +: 64];
    end
  endgenerate

  assign write_word = slot_word[64*oldest +: 64];

  // FLUSH KILL
  // An entry goes by its LQ index after this edge's merge, a new entry by the update's. A
  // range whose ends are equal does not wrap, so it comes out empty.
  function automatic in_flush_range;
    input [6:0] index;
    input [6:0] first;
    input [6:0] tail;
    begin
      if (first <= tail)
        in_flush_range = (index >= first) & (index < tail);
      else
        in_flush_range = (index >= first) | (index < tail);
    end
  endfunction

  // NEXT QUEUE STATE
  wire [1:0] create_slot = {create & new_slot, create & ~new_slot};
  wire [1:0] take_update = create_slot | merge;
  wire [1:0] kept;

  generate
    for (s = 0; s < 2; s = s + 1) begin : survive
      wire stored_killed = kill_valid & in_flush_range(entry_lqid[7*s +: 7], kill_first, kill_tail);
      wire killed        = take_update[s] ? update_killed : stored_killed;

      assign kept[s] = ((entry_valid[s] & ~written[s]) | create_slot[s]) & ~killed;
    end
  endgenerate

  wire [1:0] next_valid = kept & {2{~walk_clear & ~walk_active}};

  // OLDEST POINTER
  // The pointer moves when the oldest entry leaves and the younger slot holds an entry after
  // the edge, either the younger entry or the new one. It is left as it is when the queue empties.
  wire [1:0] stays       = kept & ~create_slot;
  wire       next_oldest = oldest ^ (~stays[oldest] & (stays[youngest] | ~entry_valid[youngest]));

  // A free slot takes every update's fields, so that the late entry decision reaches only the
  // valid bits. Its contents matter only once an entry is made there.
  reg [3:0]              next_state;
  reg [1:0]              next_second;
  reg [15:0]             next_row;
  reg [2*TAG_BITS-1:0]   next_tag;
  reg [13:0]             next_lqid;
  reg [7:0]              next_age;
  reg [127:0]            next_word;
  reg [2*INPUT_BITS-1:0] next_input;

  always @* begin
    next_state  = entry_state;
    next_second = entry_second;
    next_row    = entry_row;
    next_tag    = entry_tag;
    next_lqid   = entry_lqid;
    next_age    = entry_age;
    next_word   = entry_word;
    next_input  = entry_input;
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (~entry_valid[slot] | written[slot]) begin
        if (update_valid) begin
          next_state[2*slot +: 2]             = WAITING;
          next_second[slot]                   = 1'b0;
          next_row[8*slot +: 8]               = update_row;
          next_tag[TAG_BITS*slot +: TAG_BITS] = update_tag;
          next_lqid[7*slot +: 7]              = update_lqid;
          next_age[4*slot +: 4]               = 4'd0;
          next_word[64*slot +: INPUT_BITS]    = update_input;
        end
      end else begin
        if (start_read[slot])
          next_state[2*slot +: 2] = READING;
        else if (reading[slot])
          next_state[2*slot +: 2] = HOLDING;

        if (merge[slot]) begin
          next_second[slot]      = 1'b1;
          next_lqid[7*slot +: 7] = update_lqid;
        end

        if (entry_age[4*slot +: 4] != 4'd15)
          next_age[4*slot +: 4] = entry_age[4*slot +: 4] + 4'd1;

        if (reading[slot])
          next_word[64*slot +: 64] = read_result;
        else if (merge[slot] & entry_second[slot])
          next_word[64*slot +: 64] = slot_result[64*slot +: 64];
      end

      if ((update_valid & ~entry_second[slot]) | merge[slot])
        next_input[INPUT_BITS*slot +: INPUT_BITS] = update_input;
    end
  end

  // REGISTERS
  always @(posedge clk) begin
    read_slot <= start_read[1];
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      oldest      <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      oldest      <= next_oldest;
    end
  end

  always @(posedge clk) begin
    entry_state  <= next_state;
    entry_second <= next_second;
    entry_row    <= next_row;
    entry_tag    <= next_tag;
    entry_lqid   <= next_lqid;
    entry_age    <= next_age;
    entry_word   <= next_word;
    entry_input  <= next_input;
  end

  assign busy = |entry_valid;

endmodule
