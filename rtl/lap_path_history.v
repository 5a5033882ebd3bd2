// Path history with branch checkpoints, flush restore and the allocation tail.
module lap_path_history (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        br_valid,
  input  wire [5:0]  br_tag,
  input  wire [3:0]  br_target,
  input  wire        flush_valid,
  input  wire [5:0]  flush_tag,
  input  wire [6:0]  flush_lqid,
  input  wire [3:0]  flush_target,
  input  wire [3:0]  alloc_valid,
  input  wire [27:0] alloc_lqid,
  output wire [15:0] path_fold,        // fold of the history before this cycle's branch
  output wire        flush_window,     // allocations of this cycle are dropped
  output wire        next_kill_valid,  // kill range of this cycle's flush, for units that register it
  output wire [6:0]  next_kill_tail,
  output reg         kill_valid,
  output reg  [6:0]  kill_first,
  output reg  [6:0]  kill_tail
);

  // FLUSH PIPELINE
  reg       restore;                   // checkpoint word is at the macro output
  reg [3:0] restore_target;

  always @(posedge clk) begin
    if (!reset_n)
      restore <= 1'b0;
    else
      restore <= flush_valid;
  end

  always @(posedge clk) begin
    if (flush_valid)
      restore_target <= flush_target;
  end

  assign flush_window = flush_valid | restore;

  // CHECKPOINT MACRO
  reg  [63:0] history;
  // The restore shifts the oldest branch, checkpoint[63:60], out.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] checkpoint;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0] base = restore ? {checkpoint[59:0], restore_target} : history;
  wire        branch = br_valid & !flush_valid & reset_n;

  lap_sram_64x64_1r1w u_checkpoint (
    .clk           (clk),
    .read_enable   (flush_valid & reset_n),
    .read_address  (flush_tag),
    .read_data     (checkpoint),
    .write_enable  (branch),
    .write_address (br_tag),
    .write_data    (base)
  );

  // HISTORY AND FOLD
  wire [63:0] history_next = branch ? {base[59:0], br_target} : base;
  reg  [15:0] fold;

  always @(posedge clk) begin
    if (!reset_n) begin
      history <= 64'd0;
      fold <= 16'h0000;
    end else if (branch | restore) begin
      history <= history_next;
      fold <= history_next[15:0] ^ history_next[31:16] ^ history_next[47:32] ^ history_next[63:48];
    end
  end

  assign path_fold = fold;

  // ALLOCATION TAIL
  reg [6:0] tail;
  // The four increments, and their compares with the flush index, run beside the choice of
  // the youngest valid port.
  reg [3:0] youngest;
  reg [6:0] tail_after;
  reg       flush_at_tail;             // the flush index equals the tail after this cycle
  integer p;

  always @(*) begin
    tail_after = {7{!(|alloc_valid)}} & tail;
    flush_at_tail = !(|alloc_valid) & (flush_lqid == tail);
    for (p = 0; p < 4; p = p + 1) begin
      youngest[p] = alloc_valid[p] & !(|(alloc_valid >> (p + 1)));
      tail_after = tail_after | ({7{youngest[p]}} & (alloc_lqid[7*p +: 7] + 7'd1));
      flush_at_tail = flush_at_tail | (youngest[p] & (flush_lqid == alloc_lqid[7*p +: 7] + 7'd1));
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      tail <= 7'd0;
    else if (flush_valid)
      tail <= flush_lqid;
    else if (|alloc_valid)
      tail <= tail_after;
  end

  // KILL RANGE FOR EDGE C+2
  assign next_kill_valid = flush_valid & !flush_at_tail & reset_n;
  assign next_kill_tail = tail_after;

  always @(posedge clk) begin
    if (!reset_n)
      kill_valid <= 1'b0;
    else
      kill_valid <= next_kill_valid;
  end

  always @(posedge clk) begin
    if (flush_valid) begin
      kill_first <= flush_lqid;
      kill_tail <= tail_after;
    end
  end

endmodule
