// AXI4-Lite register slave in the AXI clock domain.
module lap_csr #(
  parameter LANES = 4
) (
  input  wire         axi_clk,
  input  wire         reset_n,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         predict_enable,
  output wire         probe_enable,
  output wire         forward_enable,
  output wire [2:0]   lht_threshold,
  output wire [2:0]   apt_threshold,
  output wire         invalidate_request,
  input  wire         invalidate_ack,
  input  wire [287:0] counters
);

  localparam [1:0] OKAY   = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  localparam [31:0] INFO = 32'h4C41_0000 | LANES;

  // SETTINGS REGISTERS
  reg       predict_register;
  reg       probe_register;
  reg       forward_register;
  reg [2:0] lht_register;
  reg [2:0] apt_register;
  reg       request_register;

  wire busy = request_register | invalidate_ack;

  // WRITE CHANNELS
  reg        awready_register;
  reg        wready_register;
  reg        bvalid_register;
  reg [1:0]  bresp_register;
  reg        address_held;
  reg        data_held;
  reg [11:0] write_address;
  reg [2:0]  write_low;         // data bits 2:0
  reg [2:0]  write_high;        // data bits 10:8
  reg [1:0]  write_strobe;

  wire address_accept = s_axi_awvalid & awready_register;
  wire data_accept    = s_axi_wvalid & wready_register;
  wire write_perform  = address_held & data_held;
  wire response_done  = bvalid_register & s_axi_bready;

  wire address_held_next = (address_held & !write_perform) | address_accept;
  wire data_held_next    = (data_held & !write_perform) | data_accept;
  wire bvalid_next       = (bvalid_register & !response_done) | write_perform;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      bvalid_register <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      awready_register <= !address_held_next & !bvalid_next;
      wready_register <= !data_held_next & !bvalid_next;
      bvalid_register <= bvalid_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
    end
  end

  always @(posedge axi_clk) begin
    if (address_accept)
      write_address <= s_axi_awaddr;
  end

  always @(posedge axi_clk) begin
    if (data_accept) begin
      write_low <= s_axi_wdata[2:0];
      write_high <= s_axi_wdata[10:8];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // WRITE DECODE
  wire write_aligned   = write_address[1:0] == 2'd0;
  wire write_mapped    = write_aligned & (write_address[11:2] <= 10'd12);
  wire write_ctrl      = write_perform & write_aligned & (write_address[11:2] == 10'd0);
  wire write_threshold = write_perform & write_aligned & (write_address[11:2] == 10'd1);
  wire write_request   = write_perform & write_aligned & (write_address[11:2] == 10'd2);

  always @(posedge axi_clk) begin
    if (!reset_n)
      bresp_register <= OKAY;
    else if (write_perform)
      bresp_register <= write_mapped ? OKAY : SLVERR;
  end

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      predict_register <= 1'b1;
      probe_register <= 1'b1;
      forward_register <= 1'b1;
    end else if (write_ctrl && write_strobe[0]) begin
      predict_register <= write_low[0];
      probe_register <= write_low[1];
      forward_register <= write_low[2];
    end
  end

  always @(posedge axi_clk) begin
    if (!reset_n)
      lht_register <= 3'd3;
    else if (write_threshold && write_strobe[0])
      lht_register <= write_low;
  end

  always @(posedge axi_clk) begin
    if (!reset_n)
      apt_register <= 3'd2;
    else if (write_threshold && write_strobe[1])
      apt_register <= write_high;
  end

  // The request stays set until the core acknowledges the finished walk. A
  // write while busy is dropped, so a stale acknowledge never ends a new walk.
  always @(posedge axi_clk) begin
    if (!reset_n)
      request_register <= 1'b0;
    else if (invalidate_ack)
      request_register <= 1'b0;
    else if (write_request && write_strobe[0] && write_low[0] && !busy)
      request_register <= 1'b1;
  end

  // READ CHANNELS
  reg        arready_register;
  reg        rvalid_register;
  reg [31:0] rdata_register;
  reg [1:0]  rresp_register;

  wire read_accept = s_axi_arvalid & arready_register;
  wire read_done   = rvalid_register & s_axi_rready;
  wire rvalid_next = (rvalid_register & !read_done) | read_accept;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      arready_register <= 1'b0;
      rvalid_register <= 1'b0;
    end else begin
      arready_register <= !rvalid_next;
      rvalid_register <= rvalid_next;
    end
  end

  // READ DECODE
  wire       read_aligned = s_axi_araddr[1:0] == 2'd0;
  wire [9:0] read_word    = s_axi_araddr[11:2];
  reg [31:0] read_value;

  always @(*) begin
    case (read_word)
      10'd0:   read_value = {29'd0, forward_register, probe_register, predict_register};
      10'd1:   read_value = {21'd0, apt_register, 5'd0, lht_register};
      10'd2:   read_value = {31'd0, busy};
      10'd3:   read_value = INFO;
      10'd4:   read_value = counters[31:0];
      10'd5:   read_value = counters[63:32];
      10'd6:   read_value = counters[95:64];
      10'd7:   read_value = counters[127:96];
      10'd8:   read_value = counters[159:128];
      10'd9:   read_value = counters[191:160];
      10'd10:  read_value = counters[223:192];
      10'd11:  read_value = counters[255:224];
      10'd12:  read_value = counters[287:256];
      default: read_value = 32'd0;
    endcase
  end

  wire read_mapped = read_aligned & (read_word <= 10'd12);

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      rdata_register <= 32'd0;
      rresp_register <= OKAY;
    end else if (read_accept) begin
      rdata_register <= read_mapped ? read_value : 32'd0;
      rresp_register <= read_mapped ? OKAY : SLVERR;
    end
  end

  // OUTPUTS
  assign s_axi_awready = awready_register;
  assign s_axi_wready = wready_register;
  assign s_axi_bvalid = bvalid_register;
  assign s_axi_bresp = bresp_register;
  assign s_axi_arready = arready_register;
  assign s_axi_rvalid = rvalid_register;
  assign s_axi_rdata = rdata_register;
  assign s_axi_rresp = rresp_register;

  assign predict_enable = predict_register;
  assign probe_enable = probe_register;
  assign forward_enable = forward_register;
  assign lht_threshold = lht_register;
  assign apt_threshold = apt_register;
  assign invalidate_request = request_register;

endmodule
