// Path history with branch checkpoints, flush restore and the allocation tail.
module lap_path_history (
  input  wire        clk,
  input  wire        test_enable,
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
  output reg         kill_valid,       // kill range applied at the coming edge
  output reg  [6:0]  kill_first,
  output wire [6:0]  kill_tail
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

  // HISTORY
  // A branch is registered first and shifted in during the next cycle, so that the branch and
  // flush ports drive no wide select. history holds the history before the registered branch.
  reg         branch_registered;
  reg  [3:0]  branch_target;
  reg  [63:0] history;
  wire [63:0] history_now = branch_registered ? {history[59:0], branch_target} : history;
  wire        branch = br_valid & !flush_valid & reset_n;

  always @(posedge clk) begin
    if (!reset_n)
      branch_registered <= 1'b0;
    else
      branch_registered <= branch;
  end

  always @(posedge clk) begin
    if (br_valid)
      branch_target <= br_target;
  end

  // CHECKPOINT MACRO
  // The restore shifts the oldest branch, checkpoint[63:60], out.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] checkpoint;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0] base = restore ? {checkpoint[59:0], restore_target} : history_now;

  lap_sram_64x64_1r1w u_checkpoint (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (flush_valid & reset_n),
    .read_address  (flush_tag),
    .read_data     (checkpoint),
    .write_clock_enable (branch),
    .write_enable  (branch),
    .write_address (br_tag),
    .write_data    (base)
  );

  always @(posedge clk) begin
    if (!reset_n)
      history <= 64'd0;
    else if (branch_registered | restore)
      history <= base;
  end

  assign path_fold = history_now[15:0] ^ history_now[31:16] ^ history_now[47:32] ^ history_now[63:48];

  // ALLOCATION TAIL
  // The allocations are registered first, each with the index after its own, and move the
  // tail in the next cycle, so that tail_now is one choice between registers. tail holds the
  // tail before the registered allocations, and a flush sets it at the edge after its own.
  reg [3:0]  alloc_registered;
  reg [27:0] alloc_registered_next;
  reg [6:0]  tail;
  reg [6:0]  tail_now;
  integer    p;

  always @(posedge clk) begin
    if (!reset_n)
      alloc_registered <= 4'b0000;
    else
      alloc_registered <= alloc_valid;
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1)
      if (alloc_valid[p])
        alloc_registered_next[7*p +: 7] <= alloc_lqid[7*p +: 7] + 7'd1;
  end

  always @(*) begin
    tail_now = tail;
    for (p = 0; p < 4; p = p + 1)
      if (alloc_registered[p])
        tail_now = alloc_registered_next[7*p +: 7];
  end

  always @(posedge clk) begin
    if (!reset_n)
      tail <= 7'd0;
    else if (restore)
      tail <= kill_first;
    else
      tail <= tail_now;
  end

  // KILL RANGE FOR EDGE C+2
  // The range ends at the tail after the flush cycle's allocations, which tail_now gives in
  // the next cycle. A range whose ends are equal is empty in every range test.
  always @(posedge clk) begin
    if (!reset_n)
      kill_valid <= 1'b0;
    else
      kill_valid <= flush_valid;
  end

  always @(posedge clk) begin
    if (flush_valid)
      kill_first <= flush_lqid;
  end

  assign kill_tail = tail_now;

endmodule
