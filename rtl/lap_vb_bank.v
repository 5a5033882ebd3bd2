// One value-buffer bank with its AGU check.
module lap_vb_bank (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_enable,
  input  wire        alloc_valid,
  input  wire [6:0]  alloc_lqid,
  input  wire        accept_valid,
  input  wire        offer_valid,       // a probe is offered for the bank: high whenever accept_valid is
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

  reg        alloc_registered;  // allocation of the last cycle, cleared at this edge
  reg [6:0]  alloc_registered_lqid;

  reg        accept_registered; // acceptance at the last edge, not lost to an allocation or walk
  reg [6:0]  accept_registered_lqid;

  reg        check_valid;
  reg [6:0]  check_lqid;
  reg [44:0] check_addr;

  reg        last_write;        // data macro written at the last edge
  reg [5:0]  last_write_row;
  reg [63:0] bypass_data;

  reg        hit_register;
  reg [63:0] data_register;

  wire [63:0] stored_addr_word;
  wire [63:0] stored_data;

  // CLOCK GATE
  // The allocation, acceptance and AGU registers and both macros run on the free clock, so
  // that the gate is enabled from registers only.
  wire gated_clk;
  wire gate_enable = alloc_registered | accept_registered | response_valid | check_valid | last_write | hit_register | !reset_n | walk_clear;

  lap_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // ALLOCATION REGISTER
  // The row is cleared one edge after the port, since the index has no time for its decode
  // in cycle 0.
  always @(posedge clk) begin
    if (!reset_n)
      alloc_registered <= 1'b0;
    else
      alloc_registered <= alloc_valid;
  end

  always @(posedge clk) begin
    if (alloc_valid)
      alloc_registered_lqid <= alloc_lqid;
  end

  // ACCEPTANCE REGISTER
  // The late ready reaches only this register. The row flags show an acceptance from its edge
  // on through the overlay below, and the stored flags take it at the next edge.
  wire alloc_same_row = alloc_registered & (alloc_registered_lqid[5:0] == accept_lqid[5:0]);

  always @(posedge clk) begin
    if (!reset_n)
      accept_registered <= 1'b0;
    else
      accept_registered <= accept_valid & !alloc_same_row & !walk_clear;
  end

  always @(posedge clk) begin
    accept_registered_lqid <= accept_lqid;
  end

  // ROW FLAGS AFTER THE LAST EDGE
  wire [63:0] accept_rows = {64{accept_registered}} & (64'd1 << accept_registered_lqid[5:0]);
  wire [63:0] valid_now   = row_valid & ~accept_rows;
  wire [63:0] pending_now = row_pending | accept_rows;
  wire [63:0] upper_now   = (row_upper & ~accept_rows) | (accept_rows & {64{accept_registered_lqid[6]}});

  // RESPONSE WRITE
  // The row flags use each row's own match. The single write enable selects
  // the row first, so that response_valid comes last.
  wire [5:0]  response_row  = response_lqid[5:0];
  wire [63:0] response_rows = {64{response_valid}} & (64'd1 << response_row);
  wire [63:0] upper_equal   = upper_now ^ {64{~response_lqid[6]}};
  wire [63:0] data_rows     = response_rows & pending_now & upper_equal;
  wire        data_write    = response_valid & pending_now[response_row] & upper_equal[response_row];

  // ROW FLAGS
  // Allocation wins over acceptance, and acceptance over data. The macros are
  // written regardless, since a row that lost its write is neither valid nor
  // pending afterwards.
  wire [63:0] alloc_rows  = {64{alloc_registered}} & (64'd1 << alloc_registered_lqid[5:0]);
  wire [63:0] alloc_upper = alloc_rows & {64{alloc_registered_lqid[6]}};

  always @(posedge gated_clk) begin
    if (!reset_n || walk_clear) begin
      row_valid <= 64'd0;
      row_pending <= 64'd0;
    end else begin
      row_valid <= (valid_now | data_rows) & ~alloc_rows;
      row_pending <= pending_now & ~data_rows & ~alloc_rows;
    end
  end

  always @(posedge gated_clk) begin
    if (!reset_n)
      row_upper <= 64'd0;
    else
      row_upper <= (upper_now & ~alloc_rows) | alloc_upper;
  end

  // MACROS
  // The AGU row goes to both read ports with no logic in front, for the input budget. The
  // write clocks are gated by registered signals of the same cycle, since the late ready and
  // the row decode of the data write leave their gates no setup: the offer of a probe for the
  // address macro, and the response for the data macro.
  lap_sram_64x64_1r1w u_addr_sram (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(agu_valid),
    .read_address(agu_lqid[5:0]),
    .read_data(stored_addr_word),
    .write_clock_enable(offer_valid),
    .write_enable(accept_valid),
    .write_address(accept_lqid[5:0]),
    .write_data({19'd0, accept_addr})
  );

  lap_sram_64x64_1r1w u_data_sram (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(agu_valid),
    .read_address(agu_lqid[5:0]),
    .read_data(stored_data),
    .write_clock_enable(response_valid),
    .write_enable(data_write),
    .write_address(response_row),
    .write_data(response_data)
  );

  // AGU CHECK REGISTERS
  always @(posedge clk) begin
    if (!reset_n)
      check_valid <= 1'b0;
    else
      check_valid <= agu_valid;
  end

  always @(posedge clk) begin
    if (agu_valid) begin
      check_lqid <= agu_lqid;
      check_addr <= agu_addr;
    end
  end

  // BYPASS REGISTER
  // The macro read of a row written at the same edge is undefined, so the
  // check takes that word from here.
  always @(posedge gated_clk) begin
    if (!reset_n)
      last_write <= 1'b0;
    else
      last_write <= data_write;
  end

  always @(posedge gated_clk) begin
    if (response_valid) begin
      last_write_row <= response_row;
      bypass_data <= response_data;
    end
  end

  // COMPARE
  // The row flags already hold their values after edge 1, so the row is selected in cycle 1
  // from the registered index.
  wire [5:0]  check_row     = check_lqid[5:0];
  wire        check_match   = valid_now[check_row] & (upper_now[check_row] == check_lqid[6]);
  wire        check_bypass  = last_write & (last_write_row == check_row);
  wire        address_equal = stored_addr_word[44:0] == check_addr;
  wire        hit           = check_valid & check_match & address_equal & forward_enable;
  wire [63:0] check_data    = check_bypass ? bypass_data : stored_data;

  assign hit_event = hit;
  assign mismatch_event = check_valid & check_match & !address_equal;

  // FORWARD OUTPUTS
  // The data register loads at every check and the output gate clears the word without a hit,
  // so the hit, which settles last, drives one register and not 64.
  always @(posedge gated_clk) begin
    if (!reset_n)
      hit_register <= 1'b0;
    else
      hit_register <= hit;
  end

  always @(posedge gated_clk) begin
    if (check_valid)
      data_register <= check_data;
  end

  assign fwd_hit = hit_register;
  assign fwd_data = data_register & {64{hit_register}};

endmodule
