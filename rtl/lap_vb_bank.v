// One value-buffer bank with its AGU check.
module lap_vb_bank (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_enable,
  input  wire        alloc_valid,
  input  wire [6:0]  alloc_lqid,
  input  wire        accept_valid,
  input  wire [6:0]  accept_lqid,
  input  wire [44:0] accept_addr,
  input  wire        response_valid,
  input  wire [6:0]  response_lqid,
  input  wire [63:0] response_data,
  input  wire        agu_valid,
  input  wire [6:0]  agu_lqid,
  input  wire [44:0] agu_addr,
  input  wire        forward_enable,
  input  wire        walk_clear,
  output wire        fwd_hit,
  output wire [63:0] fwd_data,
  output wire        hit_event,
  output wire        mismatch_event
);

  reg [63:0] row_valid;
  reg [63:0] row_pending;
  reg [63:0] row_upper;         // LQ index bit 6 of the row's load

  reg        check_valid;
  reg        check_match;       // row valid with the same bit 6 after edge 1
  reg [44:0] check_addr;
  reg        check_bypass;      // row's data written at edge 1

  reg [63:0] bypass_data;

  reg        hit_register;
  reg [63:0] data_register;

  wire [63:0] stored_addr_word;
  wire [63:0] stored_data;

  // CLOCK GATE
  wire gated_clk;
  wire gate_enable = alloc_valid | accept_valid | response_valid | agu_valid | check_valid | hit_register | !reset_n | walk_clear;

  lap_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // RESPONSE WRITE
  // The row flags use each row's own match. The single write enable selects
  // the row first, so that response_valid comes last.
  wire [5:0]  response_row  = response_lqid[5:0];
  wire [63:0] response_rows = {63'd0, response_valid} << response_row;
  wire [63:0] upper_equal   = row_upper ^ {64{~response_lqid[6]}};
  wire [63:0] data_rows     = response_rows & row_pending & upper_equal;
  wire        data_write    = response_valid & row_pending[response_row] & upper_equal[response_row];

  // ROW FLAGS
  // Allocation wins over acceptance, and acceptance over data. The macros are
  // written regardless, since a row that lost its write is neither valid nor
  // pending afterwards.
  wire [63:0] alloc_rows   = {63'd0, alloc_valid} << alloc_lqid[5:0];
  wire [63:0] accept_rows  = {63'd0, accept_valid} << accept_lqid[5:0];
  wire [63:0] alloc_upper  = alloc_rows & {64{alloc_lqid[6]}};
  wire [63:0] accept_upper = accept_rows & ~alloc_rows & {64{accept_lqid[6]}};

  always @(posedge gated_clk) begin
    if (!reset_n || walk_clear) begin
      row_valid <= 64'd0;
      row_pending <= 64'd0;
    end else begin
      row_valid <= (row_valid | data_rows) & ~alloc_rows & ~accept_rows;
      row_pending <= ((row_pending & ~data_rows) | accept_rows) & ~alloc_rows;
    end
  end

  always @(posedge gated_clk) begin
    if (!reset_n)
      row_upper <= 64'd0;
    else
      row_upper <= (row_upper & ~alloc_rows & ~accept_rows) | alloc_upper | accept_upper;
  end

  // MACROS
  // The AGU row goes to both read ports with no logic in front, for the input budget.
  lap_sram_64x64_1r1w u_addr_sram (
    .clk(gated_clk),
    .read_enable(agu_valid),
    .read_address(agu_lqid[5:0]),
    .read_data(stored_addr_word),
    .write_enable(accept_valid),
    .write_address(accept_lqid[5:0]),
    .write_data({19'd0, accept_addr})
  );

  lap_sram_64x64_1r1w u_data_sram (
    .clk(gated_clk),
    .read_enable(agu_valid),
    .read_address(agu_lqid[5:0]),
    .read_data(stored_data),
    .write_enable(data_write),
    .write_address(response_row),
    .write_data(response_data)
  );

  // AGU ROW STATE
  // The row's flags after edge 1 are formed in cycle 0 from its flags now and
  // the updates of this edge, so that cycle 1 holds only the address compare.
  // A response for the same LQ index writes the row at edge 1 exactly when the
  // row is pending with that bit 6, so the late response needs no row select.
  wire [5:0] agu_row       = agu_lqid[5:0];
  wire       upper_same    = row_upper[agu_row] == agu_lqid[6];
  wire       alloc_same    = alloc_valid & (alloc_lqid[5:0] == agu_row);
  wire       accept_same   = accept_valid & (accept_lqid[5:0] == agu_row);
  wire       stays_valid   = row_valid[agu_row] & upper_same;
  wire       becomes_valid = response_valid & (response_lqid == agu_lqid) & row_pending[agu_row] & upper_same;
  wire       match_next    = (stays_valid | becomes_valid) & !alloc_same & !accept_same & !walk_clear;

  always @(posedge gated_clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_match <= 1'b0;
      check_bypass <= 1'b0;
    end else begin
      check_valid <= agu_valid;
      check_match <= match_next;
      check_bypass <= becomes_valid;
    end
  end

  // The address loads without an enable, to keep agu_valid light.
  always @(posedge gated_clk) begin
    check_addr <= agu_addr;
  end

  // BYPASS REGISTER
  // The macro read of a row written at the same edge is undefined, so the
  // check takes that word from here.
  always @(posedge gated_clk) begin
    if (response_valid)
      bypass_data <= response_data;
  end

  // COMPARE
  wire        address_equal = stored_addr_word[44:0] == check_addr;
  wire        hit           = check_valid & check_match & address_equal & forward_enable;
  wire [63:0] check_data    = check_bypass ? bypass_data : stored_data;

  assign hit_event = hit;
  assign mismatch_event = check_valid & check_match & !address_equal;

  // FORWARD OUTPUTS
  always @(posedge gated_clk) begin
    if (!reset_n) begin
      hit_register <= 1'b0;
      data_register <= 64'd0;
    end else begin
      hit_register <= hit;
      data_register <= hit ? check_data : 64'd0;
    end
  end

  assign fwd_hit = hit_register;
  assign fwd_data = data_register;

endmodule
